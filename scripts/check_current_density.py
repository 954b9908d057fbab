#!/usr/bin/env python3
"""DC current density on the supply nets against the long-life limits of the platform copy's technology LEF."""

import argparse
import csv
import os
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
BUCKET_UM = 20.0
# The solver's nodes at a via array lie up to a few um from the array itself.
VIA_REACH_UM = 3.0

# Supply shapes of the database: wires, vias with their cut counts, port pins and
# the supply pins of every instance.
DUMP = r"""
read_db $::env(CURRENT_DB)
set block [ord::get_db_block]
set out [open $::env(CURRENT_SHAPES) w]
puts $out "units [$block getDbUnitsPerMicron]"
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  set name [$net getName]
  puts $out "net $name"
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        puts $out "shape $name [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        continue
      }
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        set via [$box getBlockVia]
      }
      set cuts 0
      set metals {}
      foreach part [$via getBoxes] {
        if {[[$part getTechLayer] getType] eq "CUT"} {
          incr cuts
        } else {
          lappend metals [[$part getTechLayer] getName]
        }
      }
      puts $out "via $name [join [lsort -unique $metals] ,] $cuts [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        puts $out "shape $name [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      }
    }
  }
  foreach iterm [$net getITerms] {
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer box
      puts $out "shape $name [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
}
close $out
"""


def fail(message):
    print(f"FAIL current_density: {message}")
    sys.exit(1)


def read_lef_layers(path):
    """Name, type, minimum width and DC limit of each layer, in LEF order."""
    if not path.is_file():
        fail(f"no technology LEF {path}")
    layers = []
    layer = None
    for line in path.read_text().splitlines():
        line = line.split("#")[0].strip()
        if match := re.match(r"LAYER\s+(\S+)\s*$", line):
            layer = {"name": match.group(1), "type": None, "width": None, "limit": None}
            layers.append(layer)
        elif layer and re.match(rf"END\s+{re.escape(layer['name'])}\s*$", line):
            layer = None
        elif layer and (match := re.match(r"TYPE\s+(\w+)", line)):
            layer["type"] = match.group(1)
        elif layer and (match := re.match(r"WIDTH\s+([0-9.]+)\s*;", line)):
            layer["width"] = float(match.group(1))
        elif layer and "DCCURRENTDENSITY" in line:
            match = re.match(r"DCCURRENTDENSITY\s+AVERAGE\s+([0-9.eE+-]+)\s*;", line)
            if not match:
                fail(f"{path}: unread current limit: {line}")
            layer["limit"] = float(match.group(1))
    return [layer for layer in layers if layer["type"] in ("ROUTING", "CUT")]


def limits(platform_lef, kit_lef):
    layers = read_lef_layers(platform_lef)
    kit = {layer["name"]: layer for layer in read_lef_layers(kit_lef)}
    problems = []
    for layer in layers:
        original = kit.get(layer["name"], {}).get("limit")
        if layer["limit"] is None and original is None:
            continue
        if layer["limit"] is None or original is None or abs(layer["limit"] - original / 2) > 1e-9:
            problems.append(f"{layer['name']} {layer['limit']:g} is not half the kit's {original}")
    if problems:
        fail(f"long-life limits in {platform_lef}: {'; '.join(problems)}")
    return {layer["name"]: layer for layer in layers}, [layer["name"] for layer in layers]


def dump_shapes(database, work, order):
    if not database.is_file():
        fail(f"no database {database}")
    work.mkdir(parents=True, exist_ok=True)
    script = work / "supply_shapes.tcl"
    shapes = work / "supply_shapes.txt"
    script.write_text(DUMP)
    environment = dict(os.environ, CURRENT_DB=str(database), CURRENT_SHAPES=str(shapes))
    run = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(script)],
                         env=environment, capture_output=True, text=True)
    (work / "supply_shapes.log").write_text(run.stdout + run.stderr)
    if run.returncode or not shapes.is_file():
        fail(f"openroad could not read the supply shapes of {database}, see {work / 'supply_shapes.log'}")
    units = None
    nets = defaultdict(lambda: {"shapes": defaultdict(lambda: defaultdict(list)),
                                "vias": defaultdict(lambda: defaultdict(list))})
    for line in shapes.read_text().splitlines():
        words = line.split()
        if words[0] == "units":
            units = int(words[1])
        elif words[0] == "net":
            nets[words[1]]
        elif words[0] == "shape":
            box = tuple(int(value) for value in words[3:7])
            add(nets[words[1]]["shapes"][words[2]], box, box, units)
        elif words[0] == "via":
            box = tuple(int(value) for value in words[4:8])
            metals = words[2].split(",")
            if len(metals) != 2 or not set(metals) <= set(order):
                fail(f"{database}: a via of {words[1]} joins {words[2]}")
            add(nets[words[1]]["vias"][",".join(sorted(metals, key=order.index))], box, (box, int(words[3])), units)
    if not units or not nets:
        fail(f"no supply net in {database}")
    return units, nets


def buckets(box, units):
    size = BUCKET_UM * units
    for x in range(int(box[0] // size), int(box[2] // size) + 1):
        for y in range(int(box[1] // size), int(box[3] // size) + 1):
            yield x, y


def add(index, box, item, units):
    for key in buckets(box, units):
        index[key].append(item)


def inside(point, box, slack=2):
    return box[0] - slack <= point[0] <= box[2] + slack and box[1] - slack <= point[1] <= box[3] + slack


def near(index, point, units):
    size = BUCKET_UM * units
    return index.get((int(point[0] // size), int(point[1] // size)), [])


def segment_width(shapes, start, end, units):
    """Width of the wire that carries a segment, or None where no shape holds an end.

    The solver puts a wire's nodes on its centre line, so of the shapes that hold
    the whole segment the one whose centre line it follows carries it. Failing
    that, the narrowest shape that holds it is taken.
    """
    along_x = abs(end[0] - start[0]) >= abs(end[1] - start[1])
    low, high = sorted((start[1], end[1]) if along_x else (start[0], end[0]))

    def across(box):
        return box[3] - box[1] if along_x else box[2] - box[0]

    def centre(box):
        return (box[1] + box[3]) / 2 if along_x else (box[0] + box[2]) / 2

    holding = [box for box in near(shapes, start, units) if inside(start, box) and inside(end, box)]
    following = [across(box) for box in holding if low - 2 <= centre(box) <= high + 2]
    if following:
        return max(following)
    if holding:
        return min(across(box) for box in holding)
    ends = []
    for point in (start, end):
        widths = [across(box) for box in near(shapes, point, units) if inside(point, box)]
        if not widths:
            return None
        ends.append(min(widths))
    return min(ends)


def distance(point, box):
    return max(box[0] - point[0], point[0] - box[2], box[1] - point[1], point[1] - box[3], 0)


def via_cuts(vias, start, end, units):
    """Cuts of the via array nearest the resistor's ends, or None if none lies within VIA_REACH_UM."""
    size = BUCKET_UM * units
    found = []
    for point in (end, start):
        column, row = int(point[0] // size), int(point[1] // size)
        for key in [(column + dx, row + dy) for dx in (-1, 0, 1) for dy in (-1, 0, 1)]:
            found += [(distance(point, box), cuts) for box, cuts in vias.get(key, [])]
    if not found:
        return None
    gap, cuts = min(found)
    return cuts if gap <= VIA_REACH_UM * units else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ir", default="build/signoff/rainy_avg/ir", help="sign-off's ir folder")
    parser.add_argument("--db", default="build/rainy_avg/final.odb")
    parser.add_argument("--lef", default="build/platform/ihp-sg13g2/lef/sg13g2_tech.lef")
    parser.add_argument("--kit-lef", default=str(Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
                                                 / "platforms/ihp-sg13g2/lef/sg13g2_tech.lef"))
    parser.add_argument("--work", default="build/checks/current_density")
    args = parser.parse_args()

    layers, order = limits(Path(args.lef), Path(args.kit_lef))
    shown = ", ".join(f"{name} {layer['limit']:g}" for name, layer in layers.items() if layer["limit"] is not None)
    print(f"PASS limits: half the kit's, in mA per um of width or per cut: {shown}")

    ir = Path(args.ir)
    units, nets = dump_shapes(Path(args.db), Path(args.work), order)
    failures = 0
    for net in sorted(nets):
        path = ir / (re.sub(r"[^\w.!-]", "_", net) + ".current.csv")
        if not path.is_file():
            print(f"FAIL {net}: no {path}")
            failures += 1
            continue
        shapes, vias = nets[net]["shapes"], nets[net]["vias"]
        worst = {}
        over = defaultdict(list)
        guessed = defaultdict(int)
        rows = 0
        with open(path, newline="") as stream:
            table = csv.reader(stream)
            header = [field.strip() for field in next(table, [])]
            if header != HEADER:
                print(f"FAIL {net}: unexpected header in {path}: {','.join(header)}")
                failures += 1
                continue
            for number, row in enumerate(table, 2):
                try:
                    low, x0, y0, high, x1, y1, amperes = row
                    start = (round(float(x0) * units), round(float(y0) * units))
                    end = (round(float(x1) * units), round(float(y1) * units))
                    amperes = abs(float(amperes))
                except ValueError:
                    fail(f"{path} line {number} unread: {','.join(row)}")
                rows += 1
                if low == high:
                    if low not in layers or layers[low]["type"] != "ROUTING":
                        fail(f"{path} line {number}: {low} is no routing layer of the LEF")
                    name = low
                else:
                    if low not in layers or high not in layers:
                        fail(f"{path} line {number}: {low} or {high} is no layer of the LEF")
                    pair = sorted((low, high), key=order.index)
                    between = order[order.index(pair[0]) + 1:order.index(pair[1])]
                    if len(between) != 1 or layers[between[0]]["type"] != "CUT":
                        fail(f"{path} line {number}: no single cut layer between {low} and {high}")
                    name = between[0]
                if layers[name]["limit"] is None:
                    fail(f"{path} line {number}: the LEF gives {name} no current limit")
                if low == high:
                    width = segment_width(shapes[low], start, end, units)
                    # A segment that no wire or pin of the net holds is judged at the
                    # layer's minimum width.
                    if width is None:
                        guessed[name] += 1
                        width = layers[low]["width"] * units
                    limit = width / units * layers[name]["limit"] * 1e-3
                else:
                    # The kit gives a cut layer's limit per cut, and the solver has one
                    # resistor for each via array.
                    cuts = via_cuts(vias[",".join(pair)], start, end, units)
                    if cuts is None:
                        guessed[name] += 1
                        cuts = 1
                    limit = cuts * layers[name]["limit"] * 1e-3
                share = amperes / limit
                if name not in worst or share > worst[name][0]:
                    worst[name] = (share, amperes, limit, float(x1), float(y1))
                if amperes > limit:
                    over[name].append(f"{amperes * 1e3:.3g} mA at ({x1}, {y1})")
        if rows == 0:
            print(f"FAIL {net}: {path} holds no segment")
            failures += 1
            continue
        for name in sorted(worst, key=order.index):
            share, amperes, limit, x, y = worst[name]
            status = "FAIL" if over[name] else "PASS"
            failures += bool(over[name])
            unit = "per cut" if layers[name]["type"] == "CUT" else ""
            text = (f"worst {amperes * 1e3:.4g} mA against {limit * 1e3:.4g} mA ({100 * share:.0f}%) at ({x:g}, {y:g})"
                    f"{', limit ' + format(layers[name]['limit'], 'g') + ' mA ' + unit if unit else ''}")
            if over[name]:
                text += f"; {len(over[name])} over: {', '.join(over[name][:3])}"
            if guessed[name]:
                text += (f"; {guessed[name]} {'vias taken as one cut' if unit else 'segments at minimum width'},"
                         " found in no shape of the net")
            print(f"{status} {net} {name}: {text}")
        print(f"NOTE {net}: {rows} segments and vias read from {path}")
    print(f"check_current_density: {failures} failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()

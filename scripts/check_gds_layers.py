#!/usr/bin/env python3
"""Nothing on TopMetal2 in the block's GDS, in the top cell or any cell that the block draws itself."""

import argparse
import os
import re
import sys
from pathlib import Path

import klayout.db as db

# Rule of the specification, the kit's TM2.bR: lines wider than 5 um that run side by
# side for over 50 um stand at least 5 um apart.
TM2_WIDE_UM = 5.0
TM2_SPACE_UM = 5.0
TM2_RUN_UM = 50.0


def fail(message):
    print(f"FAIL gds_layers: {message}")
    sys.exit(1)


def topmetal2_layers(lyp):
    """(layer, datatype) of every TopMetal2 purpose that the kit's layer properties name."""
    if not lyp.is_file():
        fail(f"no layer properties {lyp}")
    found = re.findall(r"<name>\s*TopMetal2\.(\w+)\s*</name>\s*<source>\s*(\d+)/(\d+)", lyp.read_text())
    if not any(purpose == "drawing" for purpose, _, _ in found):
        fail(f"{lyp} names no TopMetal2.drawing")
    return {purpose: (int(layer), int(datatype)) for purpose, layer, datatype in found}


def kit_cell_names(paths):
    names = set()
    for path in paths:
        if not path.is_file():
            fail(f"no kit GDS {path}")
        layout = db.Layout()
        layout.read(str(path))
        names.update(cell.name for cell in layout.each_cell())
    return names


def spacing_violations(layout, top, indexes):
    """Pairs of TopMetal2 edges closer than the TM2.bR spacing along a run, at a line wider than 5 um."""
    metal = db.Region()
    for index in indexes:
        metal.insert(db.RecursiveShapeIterator(layout, top, index))
    metal.merge()
    half = round(TM2_WIDE_UM / 2 / layout.dbu)
    wide = metal.sized(-half).sized(half)
    pairs = metal.space_check(round(TM2_SPACE_UM / layout.dbu), False, db.Metrics.Projection, None,
                              round(TM2_RUN_UM / layout.dbu))
    found = []
    for pair in pairs.each():
        edges = db.Edges([pair.first, pair.second])
        if not edges.interacting(wide.sized(1)).is_empty():
            found.append(pair)
    return found


def main():
    kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2"
    parser = argparse.ArgumentParser()
    parser.add_argument("gds", nargs="?", default="build/rainy_avg/final.gds")
    parser.add_argument("--top", default="rainy_avg")
    parser.add_argument("--lyp", default=str(kit / "libs.tech/klayout/tech/sg13g2.lyp"))
    parser.add_argument("--kit-gds", nargs="*", default=[
        str(kit / "libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds"),
        str(kit / "libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds")])
    args = parser.parse_args()

    purposes = topmetal2_layers(Path(args.lyp))
    gds = Path(args.gds)
    if not gds.is_file():
        fail(f"no GDS {gds}")
    layout = db.Layout()
    layout.read(str(gds))
    top = layout.cell(args.top)
    if top is None:
        fail(f"{gds} has no cell {args.top}")
    others = [cell.name for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]
    if others:
        fail(f"{gds} has other top cells than {args.top}: {', '.join(others[:5])}")

    kit_names = kit_cell_names([Path(path) for path in args.kit_gds])
    cells = [top] + [layout.cell(index) for index in top.called_cells()]
    own = [cell for cell in cells if cell.cell_index() == top.cell_index() or cell.name not in kit_names]
    from_kit = [cell for cell in cells if cell not in own]
    print(f"PASS gds: {gds}, top cell {args.top}, {len(own)} cells drawn by the block and {len(from_kit)} from the kit")

    # Shapes on TopMetal2
    indexes = {purpose: layout.find_layer(*pair) for purpose, pair in purposes.items()}
    indexes = {purpose: index for purpose, index in indexes.items() if index is not None}
    numbers = ", ".join(sorted({f"{layer}" for layer, _ in purposes.values()}))
    numbers += " (datatypes " + ",".join(str(datatype) for _, datatype in sorted(purposes.values())) + ")"
    drawn = []
    for cell in own:
        for purpose, index in indexes.items():
            count = cell.shapes(index).size()
            if count:
                drawn.append(f"{count} on TopMetal2.{purpose} in {cell.name}")
    in_kit = sum(cell.shapes(index).size() for cell in from_kit for index in indexes.values())
    kit_note = f"; the kit's cells hold {in_kit}, which are not judged" if in_kit else ""
    if drawn:
        print(f"FAIL topmetal2: {'; '.join(drawn[:5])}{' and more' if len(drawn) > 5 else ''}"
              f" (layer {numbers}){kit_note}")
    else:
        print(f"PASS topmetal2: no shape on layer {numbers} in {len(own)} cells{kit_note}")

    # TM2.bR
    rule = (f"TM2.bR, {TM2_SPACE_UM:g} um between TopMetal2 lines wider than {TM2_WIDE_UM:g} um"
            f" that run side by side for over {TM2_RUN_UM:g} um")
    if not drawn and in_kit == 0:
        print(f"N/A  tm2_spacing: TopMetal2 is empty, so {rule} has nothing to judge")
        spacing_failed = False
    else:
        metal = [indexes[purpose] for purpose in ("drawing", "pin", "filler") if purpose in indexes]
        found = spacing_violations(layout, top, metal)
        spacing_failed = bool(found)
        places = ", ".join(f"({pair.bbox().left * layout.dbu:g}, {pair.bbox().bottom * layout.dbu:g})"
                           for pair in found[:3])
        print(f"{'FAIL' if found else 'PASS'} tm2_spacing: {len(found)} places break {rule}"
              f"{': ' + places if found else ''}")
    sys.exit(1 if drawn or spacing_failed else 0)


if __name__ == "__main__":
    main()

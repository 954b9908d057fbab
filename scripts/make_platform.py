#!/usr/bin/env python3
"""Build-time copy of the IHP SG13G2 platform for the long-life rules."""

import os
import re
import shutil
import sys
from pathlib import Path

DENSITY = re.compile(r"^(\s*DCCURRENTDENSITY\s+AVERAGE\s+)([0-9.eE+-]+)(\s*;.*)$")


def halve_limits(lef_path):
    lines = lef_path.read_text().splitlines(keepends=True)
    halved = 0
    for index, line in enumerate(lines):
        if "DCCURRENTDENSITY" not in line:
            continue
        # Only the scalar form is expected in this kit. A table form would need its own
        # parser, so stop rather than leave some limits at the kit's value.
        match = DENSITY.match(line)
        if not match:
            sys.exit(f"make_platform: unexpected DCCURRENTDENSITY form: {line.strip()}")
        value = float(match.group(2)) / 2
        lines[index] = f"{match.group(1)}{value:g}{match.group(3)}\n"
        halved += 1
    if halved == 0:
        sys.exit(f"make_platform: no DCCURRENTDENSITY in {lef_path}")
    lef_path.write_text("".join(lines))
    return halved


def fix_sram_load_limit(lib_path):
    # The SRAM's Liberty gives A_DOUT a max_capacitance of 6.4e-14 in a library whose
    # unit is the pF, which the resizer rejects (RSZ-0169). It is the 0.064 pF at the
    # end of the pin's load table written in farads, so the copy gets 0.064.
    text = lib_path.read_text()
    wrong = 'max_capacitance  : "6.4e-14" ;'
    if text.count(wrong) != 1:
        sys.exit(f"make_platform: expected one A_DOUT load limit of 6.4e-14 in {lib_path}")
    lib_path.write_text(text.replace(wrong, "max_capacitance : 0.064 ;"))


def main():
    source = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2"
    target = Path(sys.argv[1] if len(sys.argv) > 1 else "build/platform/ihp-sg13g2")
    if not source.is_dir():
        sys.exit(f"make_platform: no platform at {source}")

    if target.exists():
        shutil.rmtree(target)
    target.parent.mkdir(parents=True, exist_ok=True)
    shutil.copytree(source, target, symlinks=False)

    tech_lef = target / "lef" / "sg13g2_tech.lef"
    halved = halve_limits(tech_lef)
    libs = sorted((target / "lib").glob("RM_IHPSG13_1P_512x64_c2_bm_bist_*.lib"))
    if len(libs) != 3:
        sys.exit(f"make_platform: expected three SRAM corners, found {len(libs)}")
    for lib in libs:
        fix_sram_load_limit(lib)
    print(f"make_platform: {target} from {source}, {halved} current limits halved,"
          f" SRAM load limit set in {len(libs)} corners")


if __name__ == "__main__":
    main()

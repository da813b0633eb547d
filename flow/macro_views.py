#!/usr/bin/env python3
"""Run-time copies of the SRAM views for the flow: LEF with gate antenna area, Liberty without the pin slew limit."""

import re
import sys
from pathlib import Path

MACROS = ["sky130_sram_1kbyte_1rw1r_32x256_8", "sky130_sram_2kbyte_1rw1r_32x512_8"]
ANTENNA = "      ANTENNAGATEAREA 0.06 ;\n"


def patch_lef(text):
    # The shipped LEF has no antenna data, so the router never protects nets into the macro
    lines = []
    inputs = 0
    for line in text.splitlines(keepends=True):
        lines.append(line)
        if line.strip() == "DIRECTION INPUT ;":
            lines.append(ANTENNA)
            inputs += 1
    if inputs == 0:
        sys.exit("macro_views: no input pin found")
    return "".join(lines)


def patch_lib(text):
    # The 0.04 ns limit on address and mask pins stops repair_design at the slow corner,
    # so the flow sees only the library default and the SDC's limit
    patched, count = re.subn(r"^\s*max_transition\s*:\s*0\.04\s*;\s*\n", "", text, flags=re.M)
    if count == 0:
        sys.exit("macro_views: no pin max_transition found")
    return patched


def main():
    pdk = Path(sys.argv[1]) / "sky130A/libs.ref/sky130_sram_macros"
    out = Path(sys.argv[2])
    out.mkdir(parents=True, exist_ok=True)
    for name in MACROS:
        lef = (pdk / "lef" / f"{name}.lef").read_text()
        (out / f"{name}.lef").write_text(patch_lef(lef))
        lib = (pdk / "lib" / f"{name}_TT_1p8V_25C.lib").read_text()
        (out / f"{name}_TT_1p8V_25C.lib").write_text(patch_lib(lib))


if __name__ == "__main__":
    main()

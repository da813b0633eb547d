#!/usr/bin/env python3
"""SRAM Liberty for sign-off: the kit view with the address and mask pins held to 0.5 ns of slew."""

import re
import sys
from pathlib import Path

MACROS = ["sky130_sram_1kbyte_1rw1r_32x256_8", "sky130_sram_2kbyte_1rw1r_32x512_8"]
PINS = ["addr0", "addr1", "wmask0"]
SLEW_NS = "0.5"


def hold_pins(text, name):
    # The kit gives addr0, addr1 and wmask0 a 0.04 ns limit that no cell can drive. OpenSTA's set_max_transition
    # takes no pins, so the limit is written into the bus groups here, and every other pin keeps the kit's view.
    for pin in PINS:
        pattern = r"(bus\(" + pin + r"\)\{[^{}]*?max_transition\s*:\s*)0\.04(\s*;)"
        text, count = re.subn(pattern, r"\g<1>" + SLEW_NS + r"\g<2>", text)
        if count != 1:
            sys.exit(f"signoff_views: {name} has {count} 0.04 ns limits on {pin}, 1 expected")
    if re.search(r"max_transition\s*:\s*0\.04\s*;", text):
        sys.exit(f"signoff_views: {name} has a 0.04 ns limit outside {', '.join(PINS)}")
    return text


def main():
    kit = Path(sys.argv[1]) / "sky130A/libs.ref/sky130_sram_macros/lib"
    out = Path(sys.argv[2])
    out.mkdir(parents=True, exist_ok=True)
    for name in MACROS:
        view = f"{name}_TT_1p8V_25C.lib"
        (out / view).write_text(hold_pins((kit / view).read_text(), name))


if __name__ == "__main__":
    main()

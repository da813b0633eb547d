# Sign-off configuration of the flat block ltem; the locked targets come from the included limits file
include = "signoff/ltem.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/1_synth.v"
odb = "build/flow/results/6_final.odb"
gds = "build/flow/results/6_final.gds"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

[[mode]]
name = "func"
sdc = ["constraints/ltem_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ltem_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/ltem_capture.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan chains and the clock gates' test enables are connected in the flow after synthesis"

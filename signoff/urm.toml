# Sign-off configuration of block urm, following the implementation
include = "signoff/urm.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/urm/1_synth.v"
odb = "build/urm/6_final.odb"
gds = "build/urm/6_final.gds"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL declares the scan ports and ties scan_out low"

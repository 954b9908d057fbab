include = "signoff/rainy_avg.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/rainy_avg/synth.v"
odb = "build/rainy_avg/final.odb"
gds = "build/rainy_avg/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/rainy_avg_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rainy_avg_shift.sdc"]

# scan chains are stitched by the flow after synthesis
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after synthesis; functional mode holds scan_en and test_mode low"

include = "signoff/porthole_rx.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/orfs/results/ihp-sg13g2/porthole_rx/base/1_2_yosys.v"
odb = "build/orfs/results/ihp-sg13g2/porthole_rx/base/6_final.odb"
gds = "build/orfs/results/ihp-sg13g2/porthole_rx/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"
[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"
[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/porthole_rx_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/porthole_rx_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are stitched after placement; the scan ports stand in the RTL with outputs tied low"

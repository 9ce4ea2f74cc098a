include = "signoff/tqm_lane.limits.toml"
design = "designs/tqm_lane.json"

[[mode]]
name = "func"
sdc = ["constraints/tqm_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tqm_lane.shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/tqm_lane.capture.sdc"]

# Partition ports share the core cycle with the top's wires: half inside, half outside.
[[timing.port]]
name = "*"
input_pct = [0, 50]
output_pct = [0, 50]
driver = "sg13g2_buf_2"
load_ff = 25

[files]
synth = "build/pnr/tqm_lane/synth.v"
odb = "build/pnr/tqm_lane/8_placed.odb"
gds = "build/pnr/tqm_lane/final.gds"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# the top's memories, simulated by the top-level testbench around the partition
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "every flop becomes its scan twin in layout, and the chains are stitched there"

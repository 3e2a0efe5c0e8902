include = "signoff/dgr_tile_g1120.limits.toml"
design = "designs/dgr_tile_spare.json"

[files]
synth = "build/synth/dgr_tile_spare/dgr_tile_spare.v"
def = "build/dgr_tile_spare/results/6_final.def"
gds = "build/dgr_tile_spare/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/g1120/dgr_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/g1120/dgr_tile_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the flops after floorplan and are stitched into two chains after global placement"

# Tile bus budgets, derived in the constraints from the spine's row
# registers. The least input delay is the row register's own clock-to-output
# at the fast corner, in both modes.
[[timing.port]]
name = ["bc_*", "rst_n"]
modes = ["func"]
input_ns = [0.02, 0.47]

[[timing.port]]
name = ["bc_*", "rst_n"]
modes = ["shift"]
input_pct = [0.2, 40.0]

[[timing.port]]
name = ["res_*"]
modes = ["func"]
output_ns = [0.0, 0.47]

[[timing.port]]
name = ["scan_*"]
modes = ["func", "shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

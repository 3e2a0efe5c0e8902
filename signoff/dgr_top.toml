include = "signoff/dgr_top.limits.toml"
design = "designs/dgr_top.json"
patience = 3

[vars]
tile_views = "build/dgr_tile/views"

[files]
synth = "build/synth/dgr_top/dgr_top.v"
def = "build/dgr_top/results/6_final.def"
gds = "build/dgr_top/results/6_final.gds"

# The chip's bump array is taken as one bump per rail every 50 um in both
# directions, centred on the die, with VSS offset from VDD by 25 um each way.
# Each bump lands on a 16 um pad over the nearest M9 strap of its rail and
# feeds it at three points 7 um apart. The bump map and pads are planning
# assumptions for chip integration to confirm.
[power]
sources.VDD = [
    ["M9", 33.48, 30.65], ["M9", 33.48, 37.65], ["M9", 33.48, 44.65], ["M9", 33.48, 80.65], ["M9", 33.48, 87.65],
    ["M9", 33.48, 94.65], ["M9", 33.48, 130.65], ["M9", 33.48, 137.65], ["M9", 33.48, 144.65], ["M9", 33.48, 180.65],
    ["M9", 33.48, 187.65], ["M9", 33.48, 194.65], ["M9", 33.48, 230.65], ["M9", 33.48, 237.65], ["M9", 33.48, 244.65],
    ["M9", 33.48, 280.65], ["M9", 33.48, 287.65], ["M9", 33.48, 294.65], ["M9", 33.48, 330.65], ["M9", 33.48, 337.65],
    ["M9", 33.48, 344.65], ["M9", 87.48, 30.65], ["M9", 87.48, 37.65], ["M9", 87.48, 44.65], ["M9", 87.48, 80.65],
    ["M9", 87.48, 87.65], ["M9", 87.48, 94.65], ["M9", 87.48, 130.65], ["M9", 87.48, 137.65], ["M9", 87.48, 144.65],
    ["M9", 87.48, 180.65], ["M9", 87.48, 187.65], ["M9", 87.48, 194.65], ["M9", 87.48, 230.65], ["M9", 87.48, 237.65],
    ["M9", 87.48, 244.65], ["M9", 87.48, 280.65], ["M9", 87.48, 287.65], ["M9", 87.48, 294.65], ["M9", 87.48, 330.65],
    ["M9", 87.48, 337.65], ["M9", 87.48, 344.65], ["M9", 130.68, 30.65], ["M9", 130.68, 37.65], ["M9", 130.68, 44.65],
    ["M9", 130.68, 80.65], ["M9", 130.68, 87.65], ["M9", 130.68, 94.65], ["M9", 130.68, 130.65], ["M9", 130.68, 137.65],
    ["M9", 130.68, 144.65], ["M9", 130.68, 180.65], ["M9", 130.68, 187.65], ["M9", 130.68, 194.65], ["M9", 130.68, 230.65],
    ["M9", 130.68, 237.65], ["M9", 130.68, 244.65], ["M9", 130.68, 280.65], ["M9", 130.68, 287.65], ["M9", 130.68, 294.65],
    ["M9", 130.68, 330.65], ["M9", 130.68, 337.65], ["M9", 130.68, 344.65], ["M9", 184.68, 30.65], ["M9", 184.68, 37.65],
    ["M9", 184.68, 44.65], ["M9", 184.68, 80.65], ["M9", 184.68, 87.65], ["M9", 184.68, 94.65], ["M9", 184.68, 130.65],
    ["M9", 184.68, 137.65], ["M9", 184.68, 144.65], ["M9", 184.68, 180.65], ["M9", 184.68, 187.65], ["M9", 184.68, 194.65],
    ["M9", 184.68, 230.65], ["M9", 184.68, 237.65], ["M9", 184.68, 244.65], ["M9", 184.68, 280.65], ["M9", 184.68, 287.65],
    ["M9", 184.68, 294.65], ["M9", 184.68, 330.65], ["M9", 184.68, 337.65], ["M9", 184.68, 344.65], ["M9", 238.68, 30.65],
    ["M9", 238.68, 37.65], ["M9", 238.68, 44.65], ["M9", 238.68, 80.65], ["M9", 238.68, 87.65], ["M9", 238.68, 94.65],
    ["M9", 238.68, 130.65], ["M9", 238.68, 137.65], ["M9", 238.68, 144.65], ["M9", 238.68, 180.65], ["M9", 238.68, 187.65],
    ["M9", 238.68, 194.65], ["M9", 238.68, 230.65], ["M9", 238.68, 237.65], ["M9", 238.68, 244.65], ["M9", 238.68, 280.65],
    ["M9", 238.68, 287.65], ["M9", 238.68, 294.65], ["M9", 238.68, 330.65], ["M9", 238.68, 337.65], ["M9", 238.68, 344.65],
]
sources.VSS = [
    ["M9", 6.48, 5.65], ["M9", 6.48, 12.65], ["M9", 6.48, 19.65], ["M9", 6.48, 55.65], ["M9", 6.48, 62.65],
    ["M9", 6.48, 69.65], ["M9", 6.48, 105.65], ["M9", 6.48, 112.65], ["M9", 6.48, 119.65], ["M9", 6.48, 155.65],
    ["M9", 6.48, 162.65], ["M9", 6.48, 169.65], ["M9", 6.48, 205.65], ["M9", 6.48, 212.65], ["M9", 6.48, 219.65],
    ["M9", 6.48, 255.65], ["M9", 6.48, 262.65], ["M9", 6.48, 269.65], ["M9", 6.48, 305.65], ["M9", 6.48, 312.65],
    ["M9", 6.48, 319.65], ["M9", 6.48, 355.65], ["M9", 6.48, 362.65], ["M9", 6.48, 369.65], ["M9", 60.48, 5.65],
    ["M9", 60.48, 12.65], ["M9", 60.48, 19.65], ["M9", 60.48, 55.65], ["M9", 60.48, 62.65], ["M9", 60.48, 69.65],
    ["M9", 60.48, 105.65], ["M9", 60.48, 112.65], ["M9", 60.48, 119.65], ["M9", 60.48, 155.65], ["M9", 60.48, 162.65],
    ["M9", 60.48, 169.65], ["M9", 60.48, 205.65], ["M9", 60.48, 212.65], ["M9", 60.48, 219.65], ["M9", 60.48, 255.65],
    ["M9", 60.48, 262.65], ["M9", 60.48, 269.65], ["M9", 60.48, 305.65], ["M9", 60.48, 312.65], ["M9", 60.48, 319.65],
    ["M9", 60.48, 355.65], ["M9", 60.48, 362.65], ["M9", 60.48, 369.65], ["M9", 114.48, 5.65], ["M9", 114.48, 12.65],
    ["M9", 114.48, 19.65], ["M9", 114.48, 55.65], ["M9", 114.48, 62.65], ["M9", 114.48, 69.65], ["M9", 114.48, 105.65],
    ["M9", 114.48, 112.65], ["M9", 114.48, 119.65], ["M9", 114.48, 155.65], ["M9", 114.48, 162.65], ["M9", 114.48, 169.65],
    ["M9", 114.48, 205.65], ["M9", 114.48, 212.65], ["M9", 114.48, 219.65], ["M9", 114.48, 255.65], ["M9", 114.48, 262.65],
    ["M9", 114.48, 269.65], ["M9", 114.48, 305.65], ["M9", 114.48, 312.65], ["M9", 114.48, 319.65], ["M9", 114.48, 355.65],
    ["M9", 114.48, 362.65], ["M9", 114.48, 369.65], ["M9", 157.68, 5.65], ["M9", 157.68, 12.65], ["M9", 157.68, 19.65],
    ["M9", 157.68, 55.65], ["M9", 157.68, 62.65], ["M9", 157.68, 69.65], ["M9", 157.68, 105.65], ["M9", 157.68, 112.65],
    ["M9", 157.68, 119.65], ["M9", 157.68, 155.65], ["M9", 157.68, 162.65], ["M9", 157.68, 169.65], ["M9", 157.68, 205.65],
    ["M9", 157.68, 212.65], ["M9", 157.68, 219.65], ["M9", 157.68, 255.65], ["M9", 157.68, 262.65], ["M9", 157.68, 269.65],
    ["M9", 157.68, 305.65], ["M9", 157.68, 312.65], ["M9", 157.68, 319.65], ["M9", 157.68, 355.65], ["M9", 157.68, 362.65],
    ["M9", 157.68, 369.65], ["M9", 211.68, 5.65], ["M9", 211.68, 12.65], ["M9", 211.68, 19.65], ["M9", 211.68, 55.65],
    ["M9", 211.68, 62.65], ["M9", 211.68, 69.65], ["M9", 211.68, 105.65], ["M9", 211.68, 112.65], ["M9", 211.68, 119.65],
    ["M9", 211.68, 155.65], ["M9", 211.68, 162.65], ["M9", 211.68, 169.65], ["M9", 211.68, 205.65], ["M9", 211.68, 212.65],
    ["M9", 211.68, 219.65], ["M9", 211.68, 255.65], ["M9", 211.68, 262.65], ["M9", 211.68, 269.65], ["M9", 211.68, 305.65],
    ["M9", 211.68, 312.65], ["M9", 211.68, 319.65], ["M9", 211.68, 355.65], ["M9", 211.68, 362.65], ["M9", 211.68, 369.65],
    ["M9", 254.88, 5.65], ["M9", 254.88, 12.65], ["M9", 254.88, 19.65], ["M9", 254.88, 55.65], ["M9", 254.88, 62.65],
    ["M9", 254.88, 69.65], ["M9", 254.88, 105.65], ["M9", 254.88, 112.65], ["M9", 254.88, 119.65], ["M9", 254.88, 155.65],
    ["M9", 254.88, 162.65], ["M9", 254.88, 169.65], ["M9", 254.88, 205.65], ["M9", 254.88, 212.65], ["M9", 254.88, 219.65],
    ["M9", 254.88, 255.65], ["M9", 254.88, 262.65], ["M9", 254.88, 269.65], ["M9", 254.88, 305.65], ["M9", 254.88, 312.65],
    ["M9", 254.88, 319.65], ["M9", 254.88, 355.65], ["M9", 254.88, 362.65], ["M9", 254.88, 369.65],
]

[[macro]]
name = "dgr_tile"
lef = "$tile_views/dgr_tile.lef"
gds = "build/dgr_tile/results/6_final.gds"
lib = { slow = "$tile_views/dgr_tile_slow.lib", typical = "$tile_views/dgr_tile_typ.lib", fast = "$tile_views/dgr_tile_fast.lib" }

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[mode]]
name = "func"
sdc = ["constraints/dgr_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dgr_top_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's flops become scan flops after floorplan and form chains 8 and 9 after global placement; chains 0 to 7 run through the tiles"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_port.request", "u_regs.u_core.acknowledge"]
reason = "request and acknowledge of the register port's four-phase handshake, each through a two-flop synchronizer (dgr_sync)"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_port.request_write", "u_regs.u_port.request_address", "u_regs.u_port.request_data"]
reason = "held by the register port from the request until the acknowledge returns, and read by the compute domain only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_core.response_data", "u_regs.u_core.response_error"]
reason = "held by the compute domain with the acknowledge, and taken by the register port only after the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.u_first", "u_reset_sync.u_second", "reset_pipe_n"]
modes = ["func"]
reason = "compute reset, asserted asynchronously and released through dgr_reset_sync and two plain registers"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
to = ["u_cfg_reset_sync.u_first", "u_cfg_reset_sync.u_second", "cfg_reset_pipe_n"]
modes = ["func"]
reason = "configuration reset, asserted asynchronously and released through dgr_reset_sync and two plain registers"

include = "signoff/dgr_top.limits.toml"
design = "designs/dgr_top.json"
patience = 3

[vars]
tile_views = "build/dgr_tile/views"

[files]
synth = "build/synth/dgr_top/dgr_top.v"
def = "build/dgr_top/dgr_top_placed.def"
gds = "build/dgr_top/results/6_final.gds"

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

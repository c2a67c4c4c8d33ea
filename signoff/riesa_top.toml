include = "signoff/riesa_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/riesa_top/1_synth.v"
odb = "build/riesa_top/final.odb"
gds = "build/riesa_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/riesa_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/riesa_top/shift.sdc"]

# One clk period bounds the data that crosses with the register handshake:
# the clk side uses the held address one period after the request's first
# synchronizer stage can sample it.
[timing]
max_delay_ns = 0.888

[[macro]]
name = "riesa_tile"
lef = "build/riesa_tile/riesa_tile.lef"
gds = "build/riesa_tile/final.gds"
lib = { slow = "build/riesa_tile/riesa_tile_SS.lib", fast = "build/riesa_tile/riesa_tile_FF.lib", typical = "build/riesa_tile/riesa_tile_TT.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are swapped in and stitched by the flow after synthesis"

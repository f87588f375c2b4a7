# the feed points are generated from the grid stage's bump list (flow/top/power_sources.py)
include = ["signoff/vjet_top.limits.toml", "signoff/vjet_top_power.toml"]
design = "design.json"
patience = 4

[vars]
tile_views = "build/vjet_tile"

[files]
synth = "build/vjet_top/1_synth.v"
odb = "build/vjet_top/final.odb"
gds = "build/vjet_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/vjet_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vjet_top_shift.sdc"]

[[macro]]
name = "vjet_tile"
lef = "$tile_views/vjet_tile.lef"
gds = "build/vjet_tile/final.gds"
lib = { slow = "$tile_views/vjet_tile_slow.lib", typical = "$tile_views/vjet_tile_typical.lib", fast = "$tile_views/vjet_tile_fast.lib" }

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis"

[[rebuilt]]
committed = "signoff/vjet_top_power.toml"
built = "build/vjet_top/power_sources.toml"

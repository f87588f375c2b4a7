include = "signoff/vjet_tile.limits.toml"
design = "designs/vjet_tile.json"

# Release 1.3: the seed rule's ECO on release 1.2's routed tile. This file is read in the patched copy of the
# tree, whose build/ is the project's build folder.
[files]
synth = "build/eco/synth/vjet_tile/1_synth.v"
odb = "build/eco/vjet_tile/final.odb"
gds = "build/eco/vjet_tile/final.gds"

[frozen]
start = "build/vjet_tile/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "the seed rule's new term is added beside the seed tree and only its nets are routed again, on every signal layer of the tile, so no layer is frozen"

# the ECO's own targets, derived in the ECO's run record
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_added"
max = 112

# 198 nets that the change connects, and the nets that the router moved to clear the markers of the new
# routes, 60 on the first clean build's tile, whose layout the release's equals
[[goal]]
figure = "nets_rerouted"
max = 258

[[mode]]
name = "func"
sdc = ["constraints/vjet_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vjet_tile_shift.sdc"]

# tile port budgets: every port is registered on both sides, so half a cycle each way
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis"

# the hub's track banks stand in the bench's files only
[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

# Bit 55 of each candidate word on the bus is in the word format's reserved field, which the tile ignores
# (specification, section Word formats).
[[allow]]
what = "unread_input"
names = ["cbus_data[55]", "cbus_data[111]"]
reason = "reserved bit of each candidate word, ignored by the specification's word format"

# test_mode is high in shift mode, but the specification gives it no function inside the tile: scan_en alone
# selects the chains and is the clock gates' test enable (specification, section Scan).
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the specification's test_mode has no function in the tile; scan_en selects the chains and enables the clock gates"

# the feed points are generated from the grid stage's bump list (flow/top/power_sources.py)
include = ["signoff/vjet_top.limits.toml", "signoff/vjet_top_power.toml"]
design = "design.json"
patience = 4

# Release 1.3: the identifier's ECO on release 1.2's routed top, with the ECO tile's views. This file is read
# in the patched copy of the tree, whose build/ is the project's build folder.
[vars]
tile_views = "build/eco/vjet_tile"

[files]
synth = "build/eco/synth/vjet_top/1_synth.v"
odb = "build/eco/vjet_top/final.odb"
gds = "build/eco/vjet_top/final.gds"

[frozen]
start = "build/vjet_top/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
layers = ["V7", "M8", "V8", "M9"]
reason = "the identifier's new term is added beside the bridge's read data and only its nets are routed again, on the signal layers M2 to M7; the supply mesh above stays"

# the ECO's own targets, derived in the ECO's run record
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_added"
max = 17

[[goal]]
figure = "nets_rerouted"
max = 39

[[mode]]
name = "func"
sdc = ["constraints/vjet_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vjet_top_shift.sdc"]

[[macro]]
name = "vjet_tile"
lef = "$tile_views/vjet_tile.lef"
gds = "build/eco/vjet_tile/final.gds"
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

# Clock-domain crossings (specification, sections AHB-Lite slave and Clocks, resets and test)
# The request, the acknowledge and the core's reset state each pass a two-stage synchronizer into the other
# clock's domain.
[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.ack", "u_slave.req", "u_reset.hub_rst_n"]
reason = "four-phase handshake: request into clk and acknowledge into hclk, each through two stages; the core's reset state into hclk through two stages"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset.u_sync.stage1"]
reason = "the asynchronous core reset enters a two-stage synchronizer at the hub"

# Address, write data and read data are held stable while the request or the acknowledge is high, and are
# taken only once the synchronized handshake signal has arrived.
[[crossing]]
scheme = "qualified"
from = ["u_bridge.read_data"]
to = ["u_slave.ahb_hrdata"]
reason = "read data held while the acknowledge is high; the slave takes it after its synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_slave.write_data", "u_slave.index", "u_slave.write"]
reason = "address, direction and write data held while the request is high; the core takes them after its synchronized request"

# In func mode scan_en is low, so no flop takes its scan input, and the scan ports carry no functional data
# (specification, section Scan); their setup is timed in shift mode.
[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["g_tile[*].u_tile.scan_in"]
modes = ["func"]
reason = "scan data into the tiles' chains, taken only in shift mode, where it is timed"

# Inputs that the specification leaves without effect
# Writable register fields are 16 bits at most and unused bits ignore writes (interface, section Registers);
# only ahb_htrans[1] tells a NONSEQ or SEQ transfer from IDLE or BUSY (interface, section AHB-Lite transfers);
# bits 63:55 of every input word are reserved and ignored (specification, section Word formats); the
# vertex-time estimator reads a track's pt (a null word is pt zero), time and code, not its eta and phi (bits
# 38:16; specification, section Vertex-time estimator).
[[allow]]
what = "unread_input"
names = ["ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]",
  "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]",
  "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "no register field lies above bit 15, and unused bits ignore writes"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "only htrans[1] separates NONSEQ and SEQ from IDLE and BUSY, which the slave treats alike"

[[allow]]
what = "unread_input"
names = ["trk_data[55]", "trk_data[56]", "trk_data[57]", "trk_data[58]", "trk_data[59]", "trk_data[60]", "trk_data[61]",
  "trk_data[62]", "trk_data[63]", "cand0_data[55]", "cand0_data[56]", "cand0_data[57]", "cand0_data[58]", "cand0_data[59]",
  "cand0_data[60]", "cand0_data[61]", "cand0_data[62]", "cand0_data[63]", "cand1_data[55]", "cand1_data[56]",
  "cand1_data[57]", "cand1_data[58]", "cand1_data[59]", "cand1_data[60]", "cand1_data[61]", "cand1_data[62]",
  "cand1_data[63]"]
reason = "the reserved field of the word format, which the specification ignores"

[[allow]]
what = "unread_input"
names = ["trk_data[16]", "trk_data[17]", "trk_data[18]", "trk_data[19]", "trk_data[20]", "trk_data[21]", "trk_data[22]",
  "trk_data[23]", "trk_data[24]", "trk_data[25]", "trk_data[26]", "trk_data[27]", "trk_data[28]", "trk_data[29]",
  "trk_data[30]", "trk_data[31]", "trk_data[32]", "trk_data[33]", "trk_data[34]", "trk_data[35]", "trk_data[36]",
  "trk_data[37]", "trk_data[38]"]
reason = "a track's eta and phi: the vertex-time estimator weighs timed tracks by their resolution code alone"

# bits 63:55 of a jet word are zero (specification, section Word formats)
[[allow]]
what = "constant_output"
names = ["jet_data[55]", "jet_data[56]", "jet_data[57]", "jet_data[58]", "jet_data[59]", "jet_data[60]", "jet_data[61]",
  "jet_data[62]", "jet_data[63]"]
reason = "the jet word's bits 63:55 are zero by the word format"

# views
set tile_master vjet_tile
set bank_master fakeram7_128x64
set vts {L R}

# floorplan
set channel_width 12.0
set core_margin 2.16
set arm_east_margin 6.48
set notch_width_divisor 3
set notch_height_divisor 2
set tile_halo 0.54
set bank_halo 2.16
set bank_gap 10.8
set bank_lift 10.8
set tap_distance 25
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_layer_horizontal_upper M6
set pin_layer_vertical_upper M7

# power grid
set strap_layer M7
set strap_width 0.544
set strap_pitch 10.8
set mesh_layers {M8 M9}
set mesh_width 1.6
set mesh_pitch 25.0
set bump_pitch 50.0

# scan
# A synchronizer's first stage stays a plain flop, so that no chain ends on it.
set scan_keep_out {*_sync.stage1*}
set scan_limit 500

# placement
# Port and bus registers go on a lattice two rows apart, so that buffers fit between them.
set register_slot_width 2.16
set register_slot_height 0.54
set port_register_ports {trk_* cand0_* cand1_* rst_n jet_* vtx_* ahb_*}
set bus_pins {cbus_* vt_* cfg_* rst_n}
set min_signal_layer M2
set max_signal_layer M7
set place_density 0.60
set max_wire_length 80

# clock tree and repair
set min_clock_layer M4
set clock_rc_layer M5
set bank_clock_pin clk
set macro_cluster_size 2
set macro_cluster_diameter 20
# run P7 met setup by 2.7 ps after extraction, and no repair follows the route
set setup_margin 5
# run P6 missed hold by 5 ps at FF on extracted parasitics with a margin of 10
set hold_margin 15
# Registers whose data comes straight from a tile's output pin get this much more hold margin in the global
# route's repair. On runs P20 and P21 the merger's head registers behind tiles 6 and 7 read hold at +11.6 and
# +14.9 ps or better on the global route's estimate, -7.4 and -16.2 ps on the route's extraction, and -19.0
# and -21.9 ps in the final stage's flat sessions at FF, so each run needed hold-patch routes there.
set tile_output_hold_extra 35

# routing
set routing_adjustment 0.25
set fill_cells {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10}

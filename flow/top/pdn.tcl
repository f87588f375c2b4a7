set start_db $::env(TOP_BUILD)/2_floorplan.odb
source [file join [file dirname [info script]] load.tcl]

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rows, channel straps and the upper mesh
# Vias from M6 to M7 and from M8 to M9 are spread with -cut_pitch, because
# pdngen's default arrays break the V6 and V8 spacing rules.
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER -pins [lindex $mesh_layers end]
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width -pitch $strap_pitch \
  -offset [expr {$strap_pitch / 4}] -spacing [expr {$strap_pitch / 2 - $strap_width}]
lassign $mesh_layers lower_mesh upper_mesh
# Four strap pairs a mesh pitch, since the mesh carries a tag bank's current up to 40 um
# sideways to the nearest bump of its net. M8 cannot be widened instead, as its straps stop at 2 um.
set mesh_strap_pitch [expr {$mesh_pitch / 4}]
foreach layer $mesh_layers {
  add_pdn_stripe -grid core -layer $layer -width $mesh_width -pitch $mesh_strap_pitch \
    -offset [expr {$mesh_strap_pitch / 4}] -spacing [expr {$mesh_strap_pitch / 2 - $mesh_width}]
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers [list M6 $strap_layer] -cut_pitch 0.078
add_pdn_connect -grid core -layers [list $strap_layer $lower_mesh]
add_pdn_connect -grid core -layers [list $lower_mesh $upper_mesh] -cut_pitch 0.114

# tiles, from their M6 supply pins up to the M7 straps
define_pdn_grid -name tiles -macro -cells $tile_master -grid_over_boundary \
  -halo [list $tile_halo $tile_halo $tile_halo $tile_halo]
add_pdn_connect -grid tiles -layers [list M6 $strap_layer] -cut_pitch 0.078

# tag banks, from their M4 pins through M5, M6 and M7 straps of their own up to the mesh
# With only an M4 to M5 connection, sign-off's static drop at the first bank was 5.1% on VDD and 10.8% on
# VSS (run P6), against 2%.
define_pdn_grid -name banks -macro -cells $bank_master \
  -halo [list $bank_halo $bank_halo $bank_halo $bank_halo]
add_pdn_stripe -grid banks -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_stripe -grid banks -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513
# The channel straps leave one strap of each net over a bank, too few for its current.
add_pdn_stripe -grid banks -layer $strap_layer -width $strap_width -pitch 2.7 -offset 0.5 \
  -spacing [expr {1.35 - $strap_width}]
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}
add_pdn_connect -grid banks -layers [list M6 $strap_layer] -cut_pitch 0.078
add_pdn_connect -grid banks -layers [list $strap_layer $lower_mesh]

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net
}

# feed points
# One point per bump with an M9 strap of its net under it, on a grid at the bump pitch, at
# the M8 to M9 via of that net nearest the bump. A point part-way along an M9 strap puts that
# strap up to the next via in series with the bump, and sign-off's solver joins such a point
# only to the via north of it.
set sources [open $build/bumps.csv w]
puts $sources "net,layer,x_um,y_um"
set die [$block getDieArea]
set lower_layer [[ord::get_db_tech] findLayer $lower_mesh]
set upper_layer [[ord::get_db_tech] findLayer $upper_mesh]
set reach [expr {$bump_pitch * $dbu / 4}]
foreach net {VDD VSS} {
  set straps {}
  set crossings {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] } {
        if { [$box getTechLayer] eq $upper_layer } {
          lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
        }
        continue
      }
      set via [$box getTechVia]
      if { $via eq "NULL" } {
        set via [$box getBlockVia]
      }
      if { [$via getBottomLayer] eq $lower_layer } {
        lappend crossings [$box getViaXY]
      }
    }
  }
  set shift [expr {$net eq "VDD" ? 0 : $bump_pitch / 2}]
  for { set x [expr {$bump_pitch / 2 + $shift}] } { $x * $dbu < [$die xMax] } { set x [expr {$x + $bump_pitch}] } {
    for { set y [expr {$bump_pitch / 2}] } { $y * $dbu < [$die yMax] } { set y [expr {$y + $bump_pitch}] } {
      set covered 0
      foreach strap $straps {
        lassign $strap center bottom top
        if { abs($center - $x * $dbu) < $reach && $y * $dbu >= $bottom && $y * $dbu <= $top } {
          set covered 1
          break
        }
      }
      if { !$covered } {
        continue
      }
      set best ""
      foreach crossing $crossings {
        lassign $crossing via_x via_y
        set dx [expr {abs($via_x - $x * $dbu)}]
        set dy [expr {abs($via_y - $y * $dbu)}]
        if { $dx >= $reach || $dy >= $reach } {
          continue
        }
        set distance [expr {hypot($dx, $dy)}]
        if { $best eq "" || $distance < [lindex $best 0] } {
          set best [list $distance $via_x $via_y]
        }
      }
      if { $best ne "" } {
        lassign $best distance via_x via_y
        puts $sources [format "%s,%s,%.3f,%.3f" $net $upper_mesh [expr {$via_x / double($dbu)}] \
          [expr {$via_y / double($dbu)}]]
      }
    }
  }
}
close $sources

write_stage $build/3_pdn.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc snap {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

# SIZES
set channel_master [[ord::get_db] findMaster $partition]
set channel_width [microns [$channel_master getWidth]]
set channel_height [microns [$channel_master getHeight]]

set banks {}
set cell_area 0.0
set bank_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master getName] in $macros} {
    lappend banks $inst
    set bank_area [expr {$bank_area + $area}]
  } elseif {![$master isBlock]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set banks [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $banks]
set bank_master [[lindex $banks 0] getMaster]
set bank_width [microns [$bank_master getWidth]]
set bank_height [microns [$bank_master getHeight]]

# OUTLINE
# The die is two channels and the spine wide and two channels and the band
# high, each channel inside its halo, with the band and spine of the outline
# figures that sized the channel. The top region is the band across the die
# and the spine above it; its cells after scan replacement and the banks start
# below the requirements' 55% because both are set by their routing.
set die_width [snap [expr {2 * ($channel_width + $partition_halo) + $spine_width}] 0.96]  ;# centre line on a site edge
set die_height [snap [expr {2 * ($channel_height + $partition_halo) + $band_height}] 3.78]
set spine_width [expr {$die_width - 2 * ($channel_width + $partition_halo)}]
set band_height [expr {$die_height - 2 * ($channel_height + $partition_halo)}]
set band_bottom [expr {$channel_height + $partition_halo}]
set band_top [expr {$band_bottom + $band_height}]
set spine_left [expr {$channel_width + $partition_halo}]
set center_x [expr {$die_width / 2}]
set region_area [expr {$die_width * $band_height + $spine_width * ($die_height - $band_top)}]
set start_utilization [expr {($cell_area + $bank_area) / $region_area}]
if {$start_utilization > $start_utilization_max} {
  utl::error FLW 30 [format "top region starts at %.1f%%, above %.0f%%" \
    [expr {100 * $start_utilization}] [expr {100 * $start_utilization_max}]]
}

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height] -site $site
make_signal_tracks

set outline [open $report_dir/2_floorplan_outline.rpt w]
puts $outline [format "cells %.0f um2 after scan replacement, banks %.0f um2, region %.0f um2, start utilization %.1f%% (at most %.0f%%)" \
  $cell_area $bank_area $region_area [expr {100 * $start_utilization}] [expr {100 * $start_utilization_max}]]
puts $outline [format "channel %.2f x %.2f um, halo %.1f um" $channel_width $channel_height $partition_halo]
puts $outline [format "band %.2f um, spine %.2f um" $band_height $spine_width]
puts $outline [format "die %.2f x %.2f um, aspect %.3f" $die_width $die_height [expr {$die_width / $die_height}]]
close $outline

# CHANNELS
# Each channel's pins face the band on the 700 um nearest the spine.
set south_left [expr {$center_x - $south_gap / 2 - $channel_width}]
set south_right [expr {$center_x + $south_gap / 2}]
set channel_places [dict create \
  u_channel0 [list 0 [expr {$die_height - $channel_height}] R0] \
  u_channel3 [list [expr {$die_width - $channel_width}] [expr {$die_height - $channel_height}] MY] \
  u_channel1 [list [snap $south_left 0.48] 0 MX] \
  u_channel2 [list [snap $south_right 0.48] 0 R180]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $partition} continue
  lassign [dict get $channel_places [$inst getName]] x y orientation
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
}

# RESULT BANKS
# Unrotated in the outer halves of the band's arms, against the northern
# channels' halo, pins facing south into the band's rows.
set bank_y [expr {floor(($band_top - $bank_height) / 3.78) * 3.78}]
set bank_x [list 0 [expr {floor(($die_width - $bank_width) / 0.48) * 0.48}]]
foreach bank $banks x $bank_x {
  place_macro -macro_name [$bank getName] -location [list $x $bank_y] -orientation R0 -exact
}

# KEEP-OUTS
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set halo [expr {[[$inst getMaster] getName] eq $partition ? $partition_halo : $bank_halo}]
  set halo [expr {round($halo * $dbu)}]
  odb::dbBox_create $inst $halo $halo $halo $halo
  $inst setPlacementStatus FIRM
}
cut_rows -halo_width_x $partition_halo -halo_width_y $partition_halo

# Rows beside the southern channels are left empty, so that the top's cells
# stay in the band and the spine.
foreach row [$block getRows] {
  if {[[$row getBBox] yMin] < round($band_bottom * $dbu)} {
    odb::dbRow_destroy $row
  }
}

# NORTH PINS
set north_pins {}
foreach lane {0 2} {
  lappend north_pins lane_clk$lane
  for {set bit 0} {$bit < 12} {incr bit} { lappend north_pins lane_data$lane\[$bit\] }
  lappend north_pins lane_frame$lane
}
lappend north_pins cmd_valid cmd_ready
for {set bit 0} {$bit < 32} {incr bit} { lappend north_pins cmd_data\[$bit\] }
lappend north_pins res_valid res_ready
for {set bit 0} {$bit < 64} {incr bit} { lappend north_pins res_data\[$bit\] }
foreach lane {1 3} {
  lappend north_pins lane_clk$lane
  for {set bit 0} {$bit < 12} {incr bit} { lappend north_pins lane_data$lane\[$bit\] }
  lappend north_pins lane_frame$lane
}

set north_span [expr {([llength $north_pins] - 1) * $north_pin_pitch}]
set x [expr {floor(($center_x - $north_span / 2) / 0.48) * 0.48}]
foreach pin $north_pins {
  place_pin -pin_name $pin -layer Metal4 -location [list $x $die_height] -pin_size {0.20 1.00} \
    -force_to_die_boundary
  set x [expr {$x + $north_pin_pitch}]
}

# WEST PINS
# They enter the band below the west bank.
set west_pins {clk_core rst_core_n lane_rst0_n lane_rst1_n lane_rst2_n lane_rst3_n test_mode scan_en}
for {set bit 0} {$bit < 20} {incr bit} { lappend west_pins scan_in\[$bit\] }
for {set bit 0} {$bit < 20} {incr bit} { lappend west_pins scan_out\[$bit\] }
set west_span [expr {([llength $west_pins] - 1) * $west_pin_pitch}]
set y [expr {floor(($band_bottom + ($bank_y - $bank_halo - $band_bottom + $west_span) / 2) / 0.42) * 0.42}]
foreach pin $west_pins {
  place_pin -pin_name $pin -layer Metal3 -location [list 0 $y] -pin_size {1.00 0.20} -force_to_die_boundary
  set y [expr {$y - $west_pin_pitch}]
}

# POWER GRID
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The top's rows reach TopMetal2 through TopMetal1 straps, which stay off the
# channels because those carry their own TopMetal1 grid.
define_pdn_grid -name top -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid top -layer TopMetal1 -width 2.2 -pitch $rail_strap_pitch -offset 13.6
add_pdn_stripe -grid top -layer TopMetal2 -width $strap_width -pitch $strap_pitch \
  -spacing [expr {$strap_pitch / 2 - $strap_width}] -offset 10.0
add_pdn_connect -grid top -layers {Metal1 TopMetal1}
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# The top's straps come within 1 um of a channel instead of its 10 um
# placement halo. With the halo the straps stopped above the band's first VDD
# rail, which was then fed only from the die's edges.
define_pdn_grid -name channels -macro -cells $partition -grid_over_boundary -halo 1.0
add_pdn_connect -grid channels -layers {TopMetal1 TopMetal2}

# Metal5 straps cross the banks' upright Metal4 supply pins.
define_pdn_grid -name banks -macro -cells $macros -grid_over_boundary -halo $bank_halo
add_pdn_stripe -grid banks -layer Metal5 -width 2.0 -pitch 12.0 -offset 4.0
add_pdn_connect -grid banks -layers {Metal4 Metal5}
add_pdn_connect -grid banks -layers {Metal5 TopMetal1}

pdngen

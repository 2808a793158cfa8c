set design [ord::get_db_block]
set dbu [$design getDbUnitsPerMicron]

# DIE
# The channel's outline follows from the top's die, which is two channels and
# the spine wide and two channels and the band high, each channel inside its
# halo. With the band B and the spine S between the halos and h the halo,
# W = 2 (Wc + h) + S and H = 2 (Hc + h) + B at W = ratio x H give
# Wc = ratio x Hc + (ratio (B + 2h) - (S + 2h)) / 2, and the core at the
# starting utilization fixes Wc x Hc. The cells are those of the netlist after
# scan replacement, with no allowance for growth: the requirements' starting
# utilization is that of the cells and SRAMs at the floorplan. The rows are
# rounded down, and no more are taken than keep the die within the
# specification's die-area goals at both levels; the width follows them. The
# start then lies above the figure, by up to half a point for the rounding.
set cell_area 0.0
set macro_area 0.0
foreach inst [$design getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set row_height 3.78
set core_margin_x 0.96                 ;# two sites: the die is fixed, so the rows take its width
set core_margin_y [expr {$row_height}]
set needed [expr {($cell_area + $macro_area) / $target_utilization}]

set width_offset [expr {($die_ratio * ($band_height + 2 * $partition_halo) - ($spine_width + 2 * $partition_halo)) / 2}]
set a $die_ratio
set b [expr {$width_offset - 2 * $core_margin_x - 2 * $core_margin_y * $die_ratio}]
set c [expr {-($width_offset - 2 * $core_margin_x) * 2 * $core_margin_y - $needed}]
set height_estimate [expr {(-$b + sqrt($b * $b - 4 * $a * $c)) / (2 * $a)}]
set rows [expr {int(floor(($height_estimate - 2 * $core_margin_y) / $row_height))}]
set track 0.48
proc outline_for_rows {rows} {
  upvar row_height row_height core_margin_y core_margin_y die_ratio die_ratio \
    width_offset width_offset track track partition_halo partition_halo \
    spine_width spine_width band_height band_height
  set height [expr {$rows * $row_height + 2 * $core_margin_y}]
  set width [format %.2f [expr {ceil(($die_ratio * $height + $width_offset) / $track) * $track}]]
  set top_area [expr {(2 * ($width + $partition_halo) + $spine_width) *
    (2 * ($height + $partition_halo) + $band_height)}]
  return [list $width $height [expr {$width * $height}] $top_area]
}
# Fewer rows where the die would pass a die-area goal at either level; the
# start then lies above the figure.
while {$rows > 1} {
  lassign [outline_for_rows $rows] die_width die_height channel_area top_area
  if {$channel_area <= $channel_die_area_goal && $top_area <= $top_die_area_goal} break
  utl::info FLW 22 [format "%d rows give a die of %.0f um2 and a top of %.0f um2, over the goals %.0f and %.0f: one row fewer" \
    $rows $channel_area $top_area $channel_die_area_goal $top_die_area_goal]
  incr rows -1
}
lassign [outline_for_rows $rows] die_width die_height
set core_width [expr {$die_width - 2 * $core_margin_x}]
set core_area [expr {$core_width * $rows * $row_height}]
utl::info FLW 20 [format "cells %.0f um2, SRAMs %.0f um2, core needed %.0f um2 at %.0f%%, die %.2f x %.2f um, %d rows, core %.0f um2, start %.1f%%" \
  $cell_area $macro_area $needed [expr {100 * $target_utilization}] $die_width $die_height $rows \
  $core_area [expr {100 * ($cell_area + $macro_area) / $core_area}]]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$die_width - $core_margin_x}] \
    [expr {$die_height - $core_margin_y}]]
make_signal_tracks
set_routing_layers -signal [join $signal_layers -]

# MACROS
proc compare_names {a b} {
  return [string compare [$a getName] [$b getName]]
}

proc macros_like {master_pattern name_pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $master_pattern [[$inst getMaster] getName]] &&
        [string match $name_pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command compare_names $found]
}

set nco_tables [macros_like *_256x32_* *nco_table*]
set histogram [macros_like *_256x32_* *histogram*]
set centroids [macros_like *_64x64_* *centroid*]
if {[llength $nco_tables] != 2 || [llength $histogram] != 1 || [llength $centroids] != 1} {
  utl::error FLW 21 "expected two NCO tables, one histogram and one centroid SRAM"
}

set core [$design getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# The NCO tables stand on the south edge, mirrored so that their pins face the
# mixers, tone 0 at the west corner.
set x $core_left
foreach table $nco_tables {
  lassign [macro_size $table] width height
  place_macro -macro_name [$table getName] -location [list $x $core_bottom] -orientation MX
  set x [expr {$x + $width + 2 * $macro_side_halo}]
}
if {$x - 2 * $macro_side_halo > $core_left + 850.0} {
  utl::error FLW 22 "NCO tables reach past the outer 850 um of the south edge"
}

# The histogram and centroid SRAMs share the north edge, centred, with the
# centroids on the east side nearer the result pins.
lassign [macro_size $histogram] histogram_width histogram_height
lassign [macro_size $centroids] centroid_width centroid_height
set pair_width [expr {$histogram_width + 2 * $macro_side_halo + $centroid_width}]
set x [expr {($core_left + $core_right - $pair_width) / 2}]
place_macro -macro_name [$histogram getName] -location [list $x [expr {$core_top - $histogram_height}]] \
  -orientation R0
set x [expr {$x + $histogram_width + 2 * $macro_side_halo}]
place_macro -macro_name [$centroids getName] -location [list $x [expr {$core_top - $centroid_height}]] \
  -orientation R0

# HALOS
# Rows are cut around every SRAM, and the edge with the pins keeps a wider
# strip clear for their escape routes and the hold buffers beside them.
cut_rows -halo_width_x $macro_side_halo -halo_width_y $macro_side_halo
foreach inst [concat $nco_tables $histogram $centroids] {
  set box [$inst getBBox]
  set left [expr {max(0.0, [$box xMin] / double($dbu) - $macro_side_halo)}]
  set right [expr {min($die_width, [$box xMax] / double($dbu) + $macro_side_halo)}]
  if {[$inst getOrient] eq "MX"} {
    set low [expr {[$box yMax] / double($dbu)}]
  } else {
    set low [expr {[$box yMin] / double($dbu) - $macro_pin_halo}]
  }
  create_blockage -region [list $left $low $right [expr {$low + $macro_pin_halo}]]
}

# PINS
# All ports sit on the south edge within the stretch next to the spine, the
# lane first from the east end, then the result, configuration, shot and
# timebase buses, and the clock, reset and scan pins nearest the middle.
proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits $name\[$bit\]
  }
  return $bits
}
set lane_data [bus lane_data 12]
set lane [concat [lrange $lane_data 0 5] lane_clk [lrange $lane_data 6 11] lane_frame lane_rst_n]
set groups [list \
  $lane \
  [concat res_valid res_ready [bus res_data 64]] \
  [concat cfg_rvalid [bus cfg_rdata 32] cfg_valid cfg_ready cfg_write [bus cfg_space 2] cfg_tone \
    [bus cfg_addr 8] cfg_clear [bus cfg_wdata 64]] \
  [concat shot_valid [bus shot_ready 2] shot_tone [bus shot_context 5] [bus shot_window 13] \
    [bus shot_early 13] [bus shot_repeat 16]] \
  [concat timebase_load [bus timebase_value 32] [bus channel_id 2]] \
  [concat rst_core_n test_mode scan_en [bus scan_in 4] [bus scan_out 4] clk_core]]

set placed 0
foreach group $groups {
  incr placed [llength $group]
}
if {$placed != [llength [$design getBTerms]]} {
  utl::error FLW 23 "$placed pins in the plan, [llength [$design getBTerms]] ports in the netlist"
}
set group_gap [expr {17 * $track}]
set pin_pitch [expr {floor(($pin_stretch - 20.0 - $group_gap * [llength $groups]) / $placed / $track) * $track}]
set x [expr {floor(($die_width - 10.0) / $track) * $track}]
set layer_index 0
foreach group $groups {
  foreach pin $group {
    place_pin -pin_name $pin -layer [lindex {Metal2 Metal4} $layer_index] -location [list $x 0] \
      -pin_size {0.26 1.0} -force_to_die_boundary
    set layer_index [expr {1 - $layer_index}]
    set x [expr {$x - $pin_pitch}]
  }
  set x [expr {$x - $group_gap}]
}

# LANE CAPTURE FLOPS
# The capture flops are fixed in a block of two columns above the lane pins.
# Left to the placer, some stood beside the pins and others 190 um away next
# to the FIFO, and hold repair then gave their paths different delays, which
# spread the bits' arrival beyond the lane's window.
set capture_flops {}
foreach pin [concat $lane_data lane_frame] {
  set net [[$design findBTerm $pin] getNet]
  set loads [$net getITerms]
  if {[llength $loads] != 1 || ![string match sg13g2_sdf* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    utl::error FLW 24 "$pin does not drive exactly one capture flop"
  }
  set pin_box [[lindex [[$design findBTerm $pin] getBPins] 0] getBBox]
  lappend capture_flops [list [[lindex $loads 0] getInst] [$pin_box xMin]]
}
set capture_flops [lsort -integer -index 1 $capture_flops]
set flop_master [[lindex $capture_flops 0 0] getMaster]
set flop_width [$flop_master getWidth]
set row_height [$flop_master getHeight]
set site_width [[[lindex [$design getRows] 0] getSite] getWidth]
set core [$design getCoreArea]
set middle [expr {([lindex $capture_flops 0 1] + [lindex $capture_flops end 1]) / 2}]
set left_x [expr {(($middle - $flop_width) / $site_width - 1) * $site_width}]
set right_x [expr {($middle / $site_width + 1) * $site_width}]
set column_rows [expr {([llength $capture_flops] + 1) / 2}]
foreach entry $capture_flops index [lsearch -all $capture_flops *] {
  set inst [lindex $entry 0]
  if {$index < $column_rows} {
    set x $left_x
    set row $index
  } else {
    set x $right_x
    set row [expr {$index - $column_rows}]
  }
  set y [expr {[$core yMin] + $row * $row_height}]
  if {$x < [$core xMin] || $x + $flop_width > [$core xMax]} {
    utl::error FLW 25 "capture flop [$inst getName] at x [expr {$x / double($dbu)}] is outside the core"
  }
  set orient {}
  foreach site_row [$design getRows] {
    if {[[$site_row getBBox] yMin] == $y} {
      set orient [$site_row getOrient]
    }
  }
  if {$orient eq {}} {
    utl::error FLW 26 "no row at y [expr {$y / double($dbu)}] for capture flop [$inst getName]"
  }
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}
utl::info FLW 31 "[llength $capture_flops] lane capture flops fixed in two columns of $column_rows rows from x [expr {$left_x / double($dbu)}] um"

# POWER GRID
# Metal1 rails are fed by TopMetal1 straps, which are the supply pins that the
# top reaches from TopMetal2. Each SRAM's upright Metal4 supply pins are
# crossed by Metal5 straps of a macro grid that joins TopMetal1.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name Core -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains Core -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 50.0 -offset 10.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

define_pdn_grid -name sram -macro -cells $macros -orient {R0 MX} -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 10.0 -offset 2.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

foreach variable {MAP_DB MAP_LAYERS MAP_ADJUST MAP_AREA MAP_OUT MAP_CSV} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    puts "congestion map: $variable is not set"
    exit 1
  }
}
read_db $::env(MAP_DB)
set block [ord::get_db_block]

# GLOBAL ROUTE
# The route stage's layers and track adjustments, on the database after its
# repair, so the map shows the wires that detailed routing starts from.
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}
set_routing_layers -signal $::env(MAP_LAYERS) -clock $::env(MAP_LAYERS)
foreach {layer adjustment} $::env(MAP_ADJUST) {
  set_global_routing_layer_adjustment $layer $adjustment
}
tee -variable route_log {global_route -congestion_iterations 50 -verbose}
set table_start [string first "Final congestion report" $route_log]
if {$table_start < 0} {
  puts "congestion map: no congestion report from global_route"
  exit 1
}
set table [lrange [split [string range $route_log $table_start end] "\n"] 0 10]

# PICTURE
lassign $::env(MAP_AREA) x0 y0 x1 y1
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/Macro" visible true
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_heatmap Routing ShowLegend 1
save_image -area [list $x0 $y0 $x1 $y1] -width 900 $::env(MAP_OUT)

# WORST TILES
# The heat map's grid, in percent of each tile's capacity, inside the area.
set csv $::env(MAP_CSV)
gui::dump_heatmap Routing $csv
set macro_boxes {}
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend macro_boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]
}
set tiles {}
set over_macros 0
set handle [open $csv]
gets $handle header
while {[gets $handle line] >= 0} {
  lassign [split $line ,] tile_x0 tile_y0 tile_x1 tile_y1 value
  if {$tile_x1 <= $x0 || $tile_x0 >= $x1 || $tile_y1 <= $y0 || $tile_y0 >= $y1} continue
  set inside 0
  foreach box $macro_boxes {
    lassign $box macro_x0 macro_y0 macro_x1 macro_y1
    if {$tile_x1 > $macro_x0 && $tile_x0 < $macro_x1 && $tile_y1 > $macro_y0 && $tile_y0 < $macro_y1} {
      set inside 1
    }
  }
  if {$inside} {
    incr over_macros
    continue
  }
  lappend tiles [list $value $tile_x0 $tile_y0 $tile_x1 $tile_y1]
}
close $handle
if {![llength $tiles]} {
  puts "congestion map: no tile of the heat map inside $::env(MAP_AREA)"
  exit 1
}
set tiles [lsort -real -decreasing -index 0 $tiles]
set at_full 0
set above_90 0
foreach tile $tiles {
  if {[lindex $tile 0] >= 100.0} { incr at_full }
  if {[lindex $tile 0] >= 90.0} { incr above_90 }
}
set report [open [file rootname $::env(MAP_OUT)].rpt w]
puts $report "[file tail $::env(MAP_DB)], area $::env(MAP_AREA) um: [llength $tiles] tiles clear of macros\
  ($over_macros over macros left out), $above_90 at 90% or more of their capacity, $at_full at 100% or more"
puts $report "global route of the whole level:"
puts $report [join $table "\n"]
puts $report "worst tiles, usage in percent of capacity, x0 y0 x1 y1 in um:"
foreach tile [lrange $tiles 0 9] {
  puts $report [format "%6.1f%%  %9.2f %9.2f %9.2f %9.2f" {*}$tile]
}
close $report
puts "congestion map: worst tile [format %.1f [lindex $tiles 0 0]]% of [llength $tiles] in the area"
exit

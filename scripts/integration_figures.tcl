read_db $::env(FIGURES_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {double($value) / $::dbu}] }

# PIN GROUPS
set groups {
  north {lane_clk0 lane_data0* lane_frame0}
  north {lane_clk2 lane_data2* lane_frame2}
  north {cmd_valid cmd_ready cmd_data*}
  north {res_valid res_ready res_data*}
  north {lane_clk1 lane_data1* lane_frame1}
  north {lane_clk3 lane_data3* lane_frame3}
  west {clk_core rst_core_n lane_rst0_n lane_rst1_n lane_rst2_n lane_rst3_n}
  west {test_mode scan_en}
  west {scan_in*}
  west {scan_out*}
}
foreach {edge patterns} $groups {
  set values {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set hit 0
    foreach pattern $patterns { if {[string match $pattern $name]} { set hit 1 } }
    if {!$hit} continue
    set box [[lindex [$bterm getBPins] 0] getBBox]
    lappend values [expr {$edge eq "north" ? ([um [$box xMin]] + [um [$box xMax]]) / 2 : ([um [$box yMin]] + [um [$box yMax]]) / 2}]
  }
  set values [lsort -real $values]
  puts [format "%-5s %-45s %3d pins  %s %.2f-%.2f" $edge $patterns [llength $values] [expr {$edge eq "north" ? "x" : "y"}] [lindex $values 0] [lindex $values end]]
}

# TOPMETAL2 STRAPS
foreach net {VDD VSS} {
  set ys {}
  set width 0
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      if {[[$box getTechLayer] getName] ne "TopMetal2"} continue
      set height [expr {[um [$box yMax]] - [um [$box yMin]]}]
      set width_here [expr {[um [$box xMax]] - [um [$box xMin]]}]
      if {$width_here > $height} {
        lappend ys [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
        set width $height
      }
    }
  }
  set ys [lsort -real -unique $ys]
  puts [format "%s TopMetal2 straps %d, width %.2f, first %.2f, last %.2f, pitch %.2f" $net [llength $ys] $width [lindex $ys 0] [lindex $ys end] [expr {[llength $ys] > 1 ? [lindex $ys 1] - [lindex $ys 0] : 0}]]
}
set die [$block getDieArea]
puts [format "die %.2f x %.2f" [um [$die dx]] [um [$die dy]]]

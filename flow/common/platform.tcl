# KIT PATHS
set kit_root $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set tech_lef $kit_root/sg13g2_stdcell/lef/sg13g2_tech.lef
set cell_lef $kit_root/sg13g2_stdcell/lef/sg13g2_stdcell.lef

# Liberty corner suffixes of the cells and of the SRAMs
set corner_cells [dict create \
  slow slow_1p08V_125C \
  fast fast_1p32V_m40C \
  typ  typ_1p20V_25C]
set corner_macros [dict create \
  slow slow_1p08V_125C \
  fast fast_1p32V_m55C \
  typ  typ_1p20V_25C]

# WIRE RC FOR ESTIMATES
# Fitted to the kit's extraction rules on the routed channel (channel-route-5,
# 41,470 nets): per layer, the extracted capacitance and resistance against
# the routed length, and 20 ohm a via. The platform's table gives Metal5 a
# third of its extracted capacitance and Metal2 five times its resistance,
# so repair at global route left long Metal5 nets at twice the capacitance
# that it saw. The placement values count the routed channel's 0.09 vias a
# micron. Units are kohm and pF a micron, kohm a cut.
set layer_rc [dict create \
  Metal1 {0.84e-3 0.16e-3} \
  Metal2 {0.44e-3 0.159e-3} \
  Metal3 {0.44e-3 0.187e-3} \
  Metal4 {0.44e-3 0.168e-3} \
  Metal5 {0.44e-3 0.221e-3}]
set via_resistance 20e-3
set placement_wire_rc {2.23e-3 0.194e-3}

# Sign-off's pin loads at slow and fast read 12% above and below typical.
set corner_rc_scale [dict create slow 1.12 fast 0.88 typ 1.00]

set site CoreSite
set signal_layers {Metal2 Metal5}
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}
set fill_cells {sg13g2_fill_*}

# Kit cells kept out of synthesis and repair. The clock gate and the mux are
# instantiated by their wrappers only.
set dont_use_cells {
  sg13g2_lgcp_1
  sg13g2_slgcp_1
  sg13g2_sighold
  sg13g2_dfrbp_2
}

proc cell_liberty {corner} {
  global kit_root corner_cells
  return $kit_root/sg13g2_stdcell/lib/sg13g2_stdcell_[dict get $corner_cells $corner].lib
}

proc macro_liberty {macro corner} {
  global kit_root corner_macros
  return $kit_root/sg13g2_sram/lib/${macro}_[dict get $corner_macros $corner].lib
}

proc macro_lef {macro} {
  global kit_root
  return $kit_root/sg13g2_sram/lef/$macro.lef
}

proc read_kit_lefs {macros} {
  global tech_lef cell_lef
  read_lef $tech_lef
  read_lef $cell_lef
  foreach macro $macros {
    read_lef [macro_lef $macro]
  }
}

proc read_kit_liberty {macros corners} {
  foreach corner $corners {
    read_liberty [cell_liberty $corner]
    foreach macro $macros {
      read_liberty [macro_liberty $macro $corner]
    }
  }
}

proc library_names {macros corner} {
  global corner_cells corner_macros
  set names [list sg13g2_stdcell_[dict get $corner_cells $corner]]
  foreach macro $macros {
    lappend names ${macro}_[dict get $corner_macros $corner]
  }
  return $names
}

# Applies the fitted layer, via and placement RC to one scene, scaled for its
# corner.
proc set_scene_rc {scene corner} {
  global layer_rc via_resistance placement_wire_rc corner_rc_scale
  set scale [dict get $corner_rc_scale $corner]
  dict for {layer rc} $layer_rc {
    lassign $rc resistance capacitance
    set_layer_rc -layer $layer -resistance [expr {$resistance * $scale}] \
      -capacitance [expr {$capacitance * $scale}] -corner $scene
  }
  foreach via {Via1 Via2 Via3 Via4} {
    set_layer_rc -via $via -resistance [expr {$via_resistance * $scale}] -corner $scene
  }
  lassign $placement_wire_rc resistance capacitance
  foreach kind {-signal -clock} {
    set_wire_rc $kind -resistance [expr {$resistance * $scale}] \
      -capacitance [expr {$capacitance * $scale}] -corner $scene
  }
}

proc make_signal_tracks {} {
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
  }
  make_tracks TopMetal1
  make_tracks TopMetal2
}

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

# Wire RC against the platform's nominal values, near the extraction rules' spread
set corner_rc_scale [dict create slow 1.10 fast 0.90 typ 1.00]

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

# Applies the platform's layer and via RC to one scene, scaled for its corner.
# The platform file is read as data so that every scene gets its own values.
proc set_scene_rc {scene corner} {
  global platform_dir corner_rc_scale
  set scale [dict get $corner_rc_scale $corner]
  set file [open $platform_dir/setRC.tcl]
  set lines [split [read $file] "\n"]
  close $file
  foreach line $lines {
    set words [regexp -inline -all {\S+} $line]
    set command [lindex $words 0]
    if {$command ni {set_layer_rc set_wire_rc}} {
      continue
    }
    set arguments {}
    set scaled 0
    foreach word [lrange $words 1 end] {
      if {$scaled} {
        set word [expr {$word * $scale}]
      }
      set scaled [expr {$word in {-resistance -capacitance}}]
      lappend arguments $word
    }
    $command {*}$arguments -corner $scene
  }
}

proc make_signal_tracks {} {
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
  }
  make_tracks TopMetal1
  make_tracks TopMetal2
}

# Sign-off times an extracted SPEF at each corner with its capacitance unit
# scaled by the corner's factor (*C_UNIT 1.12 PF at slow, 0.88 at fast), and
# resistance as extracted. Reads SPEF into a scene with the same scaling, from
# a copy written beside it, so that repair sees sign-off's loads.
proc read_corner_spef {scene corner spef} {
  global corner_rc_scale
  set scale [dict get $corner_rc_scale $corner]
  set copy $spef.[pid].$corner
  set in [open $spef]
  set out [open $copy w]
  set found 0
  while {[gets $in line] >= 0} {
    if {[regexp {^\*C_UNIT\s+([0-9.eE+-]+)\s+(\S+)} $line -> unit name]} {
      puts $out "*C_UNIT [format %.6g [expr {$unit * $scale}]] $name"
      set found 1
      break
    }
    puts $out $line
  }
  fcopy $in $out
  close $in
  close $out
  if {!$found} {
    utl::error FLW 80 "$spef has no *C_UNIT line to scale"
  }
  read_spef -corner $scene $copy
  file delete $copy
}

# CORNER EXTRACTION
# Wires are extracted once and the SPEF is written again for each corner with that corner's
# capacitance scale (RC_CORNER_SCALE), since sign-off times the slow corner with 12% more wire
# capacitance and the fast one with 12% less. Each copy is read for its corner.
proc scale_spef {source target scale} {
  set header [exec head -n 40 $source]
  if {![regexp -line {^\*C_UNIT 1 PF$} $header]} {
    utl::error FLW 931 "$source has no C_UNIT of 1 PF to scale."
  }
  exec sed "1,40s/^\\*C_UNIT 1 PF\$/*C_UNIT $scale PF/" $source > $target
}

set ::extract_dir [file dirname [file normalize [info script]]]

proc extract_corners {stem} {
  source [file join $::extract_dir layer_rc.tcl]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $stem.spef
  foreach corner $::env(CORNERS) {
    scale_spef $stem.spef ${stem}_$corner.spef [dict get $::env(RC_CORNER_SCALE) $corner]
    read_spef -corner $corner ${stem}_$corner.spef
  }
}

# ----------------------------------------------------------------------------
# rc.tcl
# Wire parasitics of the layout stages, scaled for each corner
# ----------------------------------------------------------------------------

# The platform's layer values hold for the typical corner. Sign-off scales
# the extracted wire capacitance 12% up at the slow corner and 12% down at
# the fast one, so the placement and global-route estimates that repair
# judges are scaled the same way. Resistance and vias stay as they are.
set rc_file $::env(PLATFORM_DIR)/setRC.tcl
source $rc_file

set rc_scale {slow 1.12 fast 0.88}
set rc_lines 0
set rc_stream [open $rc_file]
foreach line [split [read $rc_stream] \n] {
  if { ![regexp {^\s*(set_layer_rc|set_wire_rc)\s+(.*)\s-capacitance\s+(\S+)\s*$} $line -> command options capacitance] } {
    continue
  }
  foreach name [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : {}}] {
    if { ![dict exists $rc_scale $name] } {
      continue
    }
    set scaled [expr {$capacitance * [dict get $rc_scale $name]}]
    $command -corner $name {*}$options -capacitance $scaled
  }
  incr rc_lines
}
close $rc_stream

# A platform file whose lines no longer parse would leave the estimates
# unscaled without a word
if { $rc_lines < 6 } {
  error "rc.tcl: $rc_lines capacitance lines parsed from $rc_file, expected Metal1 to Metal5 and the wire defaults"
}

# ----------------------------------------------------------------------------
# rc.tcl
# Wire parasitics of the layout stages, scaled for each corner
# ----------------------------------------------------------------------------

set rc_file $::env(PLATFORM_DIR)/setRC.tcl
source $rc_file

# Routing layers and vias
# Metal2 to Metal5 and Via1 to Via4 are fitted to OpenRCX extraction of
# run 17b's routed partition, on the 460 nets of its failing setup paths,
# per um of global-route wire and per global-route via. The platform's
# Metal5 capacitance was half of extraction's and its vias a tenth of the
# kit's 20 ohm a cut, so global route read the worst path 0.76 ns fast.
set rc_fit {
  Metal2  {5.25E-04  1.23E-04}
  Metal3  {4.03E-04  1.59E-04}
  Metal4  {5.20E-04  1.61E-04}
  Metal5  {4.58E-04  1.77E-04}
}
set rc_vias {
  Via1    1.55E-02
  Via2    1.34E-02
  Via3    1.58E-02
  Via4    2.29E-02
}
dict for {layer values} $rc_fit {
  set_layer_rc -layer $layer -resistance [lindex $values 0] -capacitance [lindex $values 1]
}
dict for {via resistance} $rc_vias {
  set_layer_rc -via $via -resistance $resistance
}

# The layer values hold for the typical corner. Sign-off scales the
# extracted wire capacitance 12% up at the slow corner and 12% down at the
# fast one, so the placement and global-route estimates that repair judges
# are scaled the same way. Resistance is not scaled.
set rc_scale {slow 1.12 fast 0.88}
set rc_lines 0
set rc_stream [open $rc_file]
foreach line [split [read $rc_stream] \n] {
  if { ![regexp {^\s*(set_layer_rc|set_wire_rc)\s+(.*)\s-capacitance\s+(\S+)\s*$} $line -> command options capacitance] } {
    continue
  }
  if { [regexp {\-layer\s+(\S+)} $options -> layer] && [dict exists $rc_fit $layer] } {
    lassign [dict get $rc_fit $layer] resistance capacitance
    set options "-layer $layer -resistance $resistance"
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

# ----------------------------------------------------------------------------
# eco_round6.tcl
# Partition edits ahead of the sixth ECO round's repair: a buffer in front
# of SRAM inputs of slow transition
# ----------------------------------------------------------------------------

# The fifth round's diodes lengthen the wires into the SRAM inputs, which
# it could judge only on placement estimates: its sign-off read six SRAM
# inputs over the SRAM's transition limit of 0.5952 ns at the slow corner
# (worst u_e1/u_macro/A_DIN[10], 0.6243 ns). A round that left them to
# repair_design, with 10% of margin, on the extracted wires mended five;
# A_DIN[10], whose sg13g2_buf_2 at y 559 um drives 340 um down to the
# SRAM's edge behind a sg13g2_buf_1 hold cell 735 um away, read 0.6388 ns
# after its route. So every SRAM input whose transition on the extracted
# wires exceeds 90% of 0.5952 ns gets a sg13g2_buf_4 in front of it, at
# its diode, which then drives the net's SRAM pins and their diodes alone.
# The ten SRAM inputs of the slowest transition are reported first (in
# ns; the enable and clock pins have limits of their own).
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set slew_limit [expr {0.9 * 0.5952}]
set worst {}
set slow_nets [dict create]
foreach macro [$block getInsts] {
  if { ![[$macro getMaster] isBlock] } {
    continue
  }
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if { [[$iterm getMTerm] getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
      continue
    }
    set pin  [get_pins [$macro getName]/[[$iterm getMTerm] getName]]
    set slew [get_property $pin slew_max]
    if { ![string is double -strict $slew] } {
      continue
    }
    lappend worst [list [get_full_name $pin] $slew]
    if { $slew > $slew_limit } {
      dict set slow_nets [$net getName] $net
    }
  }
}
if { [llength $worst] == 0 } {
  utl::error FLW 1040 "No SRAM input slew read"
}
foreach entry [lrange [lsort -real -decreasing -index 1 $worst] 0 9] {
  utl::info FLW 1041 [format "SRAM input %s: slew %.4f ns" {*}$entry]
}

set buffered 0
dict for {name net} $slow_nets {
  set loads {}
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set sram  [[$inst getMaster] isBlock]
    set diode [string match sram_antenna_* [$inst getName]]
    if { !$sram && !$diode } {
      continue
    }
    lappend loads [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    if { $diode } {
      lassign [$inst getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if { [llength $xs] == 0 } {
    utl::warn FLW 1042 "$name: no diode on the net, not buffered"
    continue
  }
  set x [expr {([tcl::mathop::+ {*}$xs] / double([llength $xs])) / $dbu}]
  set y [expr {([tcl::mathop::+ {*}$ys] / double([llength $ys])) / $dbu}]
  incr buffered
  insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $loads -location [list $x $y] \
    -buffer_name sram_slew_buffer_$buffered -net_name sram_slew_net_$buffered
  utl::info FLW 1043 [format "%s: %d SRAM pins and diodes behind sram_slew_buffer_%d at %.1f, %.1f um" \
    $name [llength $loads] $buffered $x $y]
}
utl::info FLW 1044 "$buffered SRAM input nets buffered at their pins"

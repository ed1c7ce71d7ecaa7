# ----------------------------------------------------------------------------
# eco_round6.tcl
# Partition report ahead of the sixth ECO round's repair
# ----------------------------------------------------------------------------

# The fifth round's diodes lengthen the wires into the SRAM inputs, which
# it could judge only on placement estimates: its sign-off read six SRAM
# inputs over the SRAM's transition limit of 0.5952 ns at the slow corner
# (worst u_e1/u_macro/A_DIN[10], 0.6243 ns). This round reads them on the
# fifth round's extracted wires, and its repair_design, with 10% of
# margin, mends them. The ten SRAM inputs of the slowest transition are
# reported here, ahead of the repair (in ns; the enable pins have a limit
# of their own).
set worst {}
foreach macro [[ord::get_db_block] getInsts] {
  if { ![[$macro getMaster] isBlock] } {
    continue
  }
  foreach pin [get_pins -quiet [$macro getName]/*] {
    if { [get_property $pin direction] ne "input" } {
      continue
    }
    set slew [get_property $pin slew_max]
    if { [string is double -strict $slew] } {
      lappend worst [list [get_full_name $pin] $slew]
    }
  }
}
if { [llength $worst] == 0 } {
  utl::error FLW 1040 "No SRAM input slew read"
}
foreach entry [lrange [lsort -real -decreasing -index 1 $worst] 0 9] {
  utl::info FLW 1041 [format "SRAM input %s: slew %.4f ns" {*}$entry]
}

# ----------------------------------------------------------------------------
# views.tcl
# Timing and abstract views of the partition, one corner
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ABSTRACT_SOURCE).odb $::env(ABSTRACT_SOURCE).sdc

# Parasitics
# Extracted ones from the final stage, placement estimates before it. The
# wire capacitance is scaled for the corner as sign-off scales it, 12% up at
# the slow corner and 12% down at the fast one.
set spef $::env(RESULTS_DIR)/$::env(ABSTRACT_SOURCE).spef
if { [file exists $spef] } {
  set scale [dict get {slow 1.12 typ 1 fast 0.88} $::env(CORNERS)]
  exec sed -e "s/^\\*C_UNIT 1 PF/*C_UNIT $scale PF/" $spef > $spef.$::env(CORNERS)
  read_spef $spef.$::env(CORNERS)
} else {
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# The top drives the ports with its own cells, so the views take no driving
# cell, which would otherwise count into every arc
set_drive 0 [all_inputs]

# Timing view
# The session has one corner only, because with several loaded the fast
# view gets the slow corner's clock-to-output times. Each corner's library
# has a name of its own, so that a tool may load all three.
write_timing_model -scene $::env(CORNERS) -library_name aradec_core_$::env(CORNERS) \
  $::env(RESULTS_DIR)/aradec_core_$::env(CORNERS).lib

# Output windows
# The timing view gives each output one arc, its latest clock-to-output
# time, so a top that times hold against it reads the outputs too late: in
# run 26 dq_data[8] arrived from 1.93 ns at the fast corner against an arc
# of about 2.5 ns, and flat timing of top run 25 missed hold at the
# merger's in_beat registers where the top's own timing passed them. Each
# output's earliest and latest arrival from the clock port are written
# beside the view, for the top's ECO to take the earliest as the arc's
# minimum delay (flow/aradec_top/windows.tcl).
proc path_time { port min_max } {
  set paths [find_timing_paths -to $port -path_delay $min_max]
  if { [llength $paths] != 1 } {
    return ""
  }
  set path [lindex $paths 0]
  # The path's pins run back from the output to the clock port, where a
  # register launches it; an output fed from a data input has no arc
  set start [lindex [[$path path] pins] end]
  if { [get_full_name $start] ne "dec_clk" } {
    return ""
  }
  # The path ends give seconds
  return [expr {[$path data_arrival_time] * 1e9}]
}
set windows_file $::env(RESULTS_DIR)/aradec_core_$::env(CORNERS).windows
set windows [open $windows_file w]
puts $windows "# Output arrival windows of aradec_core at the $::env(CORNERS) corner, in ns from the clock port:"
puts $windows "# port earliest latest. Written by flow/aradec_core/views.tcl from $::env(ABSTRACT_SOURCE).odb."
set count 0
foreach port [all_outputs] {
  set earliest [path_time $port min]
  set latest   [path_time $port max]
  if { $earliest eq "" || $latest eq "" } {
    continue
  }
  puts $windows [format "%s %.4f %.4f" [get_full_name $port] $earliest $latest]
  incr count
}
close $windows
if { $count == 0 } {
  utl::error FLW 995 "No output arrival windows written to $windows_file"
}
utl::info FLW 996 "$count output arrival windows written to $windows_file"

# Abstract
# Metal1 to Metal5 are covered whole but for a window at each pin, so that
# the abstract does not change when the partition is routed again and the
# top neither routes nor fills over it. One obstruction over each occupied
# layer, with no windows, left bist_cmd[0] of two instances without access.
# TopMetal1 keeps the supply straps' own shapes, bloated by one spacing.
write_abstract_lef -bloat_factor 1 $::env(RESULTS_DIR)/aradec_core.lef
exec python3 $::env(ARADEC_ROOT)/flow/lib/abstract.py $::env(RESULTS_DIR)/aradec_core.lef \
  --layers Metal1 Metal2 Metal3 Metal4 Metal5 >@ stdout

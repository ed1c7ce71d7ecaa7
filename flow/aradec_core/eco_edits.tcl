# ----------------------------------------------------------------------------
# eco_edits.tcl
# Partition edits ahead of the ECO repair
# ----------------------------------------------------------------------------

# Port register skew
# Sign-off holds the registers at ports within 0.5 ns of the mean clock
# arrival over every register. The tree left one of them 0.55 ns early in
# run 11 (g_slot[5].u_var/held[32]) and another 0.66 ns early in run 17b
# (held[13]), both behind the read path's clock gate, so every port
# register more than 0.45 ns ahead of the mean at the slow corner gets a
# delay cell ahead of its clock pin, sized to bring it within 0.3 ns,
# unless what it launches has no room for the delay. A threshold of 0.35 ns
# in a first ECO of run 23 delayed the zero flags' copies, which launch the
# worst setup path. The
# port registers are those that capture an input at D, at the scan data
# input (the first register of each chain, as held[13] was) or at the reset,
# and those in the fan-in of an output.
set port_flops [dict create]
foreach path [find_timing_paths -from [all_inputs -no_clocks] -path_delay max \
                -group_path_count 100000 -endpoint_path_count 1] {
  if { [regexp {/(D|SCD|RESET_B)$} [get_full_name [$path pin]]] } {
    set inst [sta::sta_to_db_inst [[$path pin] instance]]
    dict set port_flops [$inst getName] $inst
  }
}
foreach pin [get_fanin -to [all_outputs] -flat -startpoints_only] {
  if { ![$pin is_top_level_port] } {
    set inst [sta::sta_to_db_inst [$pin instance]]
    dict set port_flops [$inst getName] $inst
  }
}

set arrivals {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if { $arrival ne "" && $arrival ne "INF" } {
    lappend arrivals $arrival
  }
}
if { [llength $arrivals] == 0 || [dict size $port_flops] == 0 } {
  utl::error FLW 942 "No registers or port registers found"
}
set mean [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
utl::info FLW 943 [format "%d port registers, mean clock arrival of %d registers %.3f ns" \
  [dict size $port_flops] [llength $arrivals] $mean]

set dbu [$block getDbUnitsPerMicron]
set trims 0
dict for {name inst} $port_flops {
  if { [$inst findITerm CLK] eq "NULL" || ![regexp {^sg13g2_s?df} [[$inst getMaster] getName]] } {
    continue
  }
  set clock_pin [get_pins "$name/CLK"]
  set arrival [get_property $clock_pin arrival_max_rise]
  if { $arrival eq "" || $arrival eq "INF" || $mean - $arrival <= 0.45 } {
    continue
  }
  set need [expr {$mean - 0.3 - $arrival}]

  # A later clock delays what the register launches
  set launch [get_property [get_pins "$name/Q"] slack_max]
  if { $launch ne "INF" && $launch < $need + 0.1 } {
    utl::warn FLW 946 [format "%s clock arrival %.3f ns left, its launch slack is %.3f ns" $name $arrival $launch]
    continue
  }
  set cell sg13g2_dlygate4sd1_1
  if { $need > 0.3 } {
    set cell sg13g2_dlygate4sd2_1
  }
  if { $need > 0.5 } {
    set cell sg13g2_dlygate4sd3_1
  }
  lassign [$inst getLocation] flop_x flop_y
  incr trims
  insert_buffer -buffer_cell $cell -load_pins $clock_pin \
    -location [list [expr {$flop_x / double($dbu)}] [expr {$flop_y / double($dbu) + 3.78}]] \
    -buffer_name port_skew_buffer_$trims -net_name port_skew_net_$trims
  [[$inst findITerm CLK] getNet] setSigType CLOCK
  utl::info FLW 940 [format "%s clock arrival %.3f ns, %.3f ns with %s" \
    $name $arrival [get_property $clock_pin arrival_max_rise] $cell]
}
utl::info FLW 944 "$trims port registers trimmed"

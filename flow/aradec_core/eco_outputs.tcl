# ----------------------------------------------------------------------------
# eco_outputs.tcl
# Partition edits ahead of the second ECO round's repair
# ----------------------------------------------------------------------------

# Output hold window
# The partition's timing views give each output one clock-to-output arc,
# its latest arrival (write_timing_model), and the top times hold against
# that arc. In run 26 the earliest arrival at dq_data[8] was 1.93 ns and the
# latest 2.59 ns at the fast corner, and flat timing of top run 25 missed
# hold by 0.16 ns (fast) and 0.19 ns (slow) at the merger's in_beat
# registers, where the top's own timing passed them. Each output's earliest
# arrival is therefore held within OUTPUT_WINDOW of its latest at the fast
# corner: a minimum output delay, against the same reference pin as the
# port budget's, that hold repair then meets, with its own hold margin on
# top (0.05 ns by default). The latest arrival is not moved, so the views
# stay as they were for setup.
set window 0.10
if { [info exists ::env(OUTPUT_WINDOW)] } {
  set window $::env(OUTPUT_WINDOW)
}

# The reference pin of the port budgets, as the routed database's SDC
# names it
set sdc_file [open $::env(RESULTS_DIR)/5_0_routed.sdc]
set sdc_text [read $sdc_file]
close $sdc_file
if { ![regexp {set_output_delay \S+ -clock \[get_clocks \{(\S+)\}\] -min -add_delay -reference_pin \[get_pins \{(\S+)\}\]} \
         $sdc_text -> port_clock reference] } {
  utl::error FLW 981 "No minimum output delay with a reference pin in 5_0_routed.sdc"
}

# A search frees the path ends of the one before, so each figure is read
# before the next search.
proc fast_path { port min_max figure } {
  set paths [find_timing_paths -to $port -path_delay $min_max -scenes fast]
  if { [llength $paths] != 1 } {
    utl::error FLW 982 "Output [get_full_name $port] has no timed $min_max path at the fast corner"
  }
  # The path ends give seconds
  return [expr {[[lindex $paths 0] $figure] * 1e9}]
}

set held 0
set ports 0
foreach port [all_outputs] {
  set name [get_full_name $port]
  incr ports
  set latest   [fast_path $port max data_arrival_time]
  set earliest [fast_path $port min data_arrival_time]
  set required [fast_path $port min data_required_time]
  # Hold requires the arrival to be at least the reference's arrival less
  # the minimum output delay, so the delay that requires latest - window is
  set delay [expr {$required - ($latest - $window)}]
  if { $delay >= 0.0 } {
    continue
  }
  set_output_delay $delay -clock [get_clocks $port_clock] -min -reference_pin [get_pins $reference] $port
  set now [fast_path $port min data_required_time]
  if { abs($now - ($latest - $window)) > 0.002 } {
    utl::error FLW 983 [format "Output %s: hold required %.3f ns after the new delay, %.3f ns intended" \
      $name $now [expr {$latest - $window}]]
  }
  incr held
  utl::info FLW 984 [format "Output %s: earliest %.3f ns, latest %.3f ns, held from %.3f ns" \
    $name $earliest $latest [expr {$latest - $window}]]
}
utl::info FLW 985 "$held of $ports outputs get a minimum output delay"

# A tie net that extraction reads apart
# OpenRCX writes the SCD pin of spare_98_low as an island in run 26: the
# net's Metal2 segment that joins the SCD pin's via to the D pin's via is
# missing from its SPEF. The net is routed again here.
set ::eco_reroute {spare_98_low}

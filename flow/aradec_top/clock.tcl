# ----------------------------------------------------------------------------
# clock.tcl
# Port budgets and timing repair after the clock tree
# ----------------------------------------------------------------------------

source $::env(ARADEC_ROOT)/flow/aradec_top/rc.tcl

# The port budgets count from the mean clock arrival at the registers, so
# the constraints are read again once the tree exists
set ::clock_tree_built 1
read_sdc $::env(ARADEC_ROOT)/flow/aradec_top/flow.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

source $::env(ARADEC_ROOT)/flow/aradec_top/balance.tcl

# Long clock wires
balance_long_wires dec_clk 250
balance_long_wires hclk 250
balance_long_wires tck 250

# Latency trims
# Every register of each clock to within 0.2 ns of its latest port leaf,
# then the test clock's own registers and the fabric tree's test input to
# the decode tree's median in the test modes. Run 14 clocked the TAP 7 ns
# and the bus registers 4.8 ns ahead of the decode registers there, and
# the loader's input registers 1 ns behind the merger's output registers.
balance_port_leaves dec_clk [get_ports {sym_valid sym_sof sym_data[*] out_ready}] \
  [get_ports {sym_ready out_valid out_last out_fail out_data[*]}] 0.2
balance_port_leaves hclk [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready hresetn}] \
  [get_ports {hreadyout hresp hrdata[*]}] 0.2
balance_port_leaves tck [get_ports {tms tdi}] [get_ports tdo] 0.2
balance_test_clock tck dec_clk hclk

# The budgets follow the trimmed tree
read_sdc $::env(ARADEC_ROOT)/flow/aradec_top/flow.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew

# Toggle input gate
# Global placement left the gate ahead of the event synchronizer's toggle
# register 480 um away in the vertical channel, where its weak output drove
# 130 fF and took 1.4 ns of out_ready's path from the merger (run 20u). The
# gate is moved onto the register, so that the long wire ends at its input.
foreach register [get_cells {u_event_sync/toggle$*}] {
  set inst [sta::sta_to_db_inst $register]
  set driver [[[$inst findITerm D] getNet] getFirstOutput]
  if { $driver ne "NULL" && ![balance_is_register [$driver getInst]] } {
    lassign [$inst getLocation] x y
    [$driver getInst] setLocation $x $y
  }
}
estimate_parasitics -placement

# Input hold
# Hold on the input ports is short by the derates on 8 ns of latency, and
# is padded first at the pin of each short path that has the most setup
# slack, towards a margin where setup allows. The repair put its own hold
# buffers on the shared input nets in run 16, and cost out_ready's long
# paths to the merger's pointers 1.6 ns of setup. The margin also covers
# scan capture, where the loader's registers sit up to 0.2 ns later
# against the test clock's mean at the fast corner. Each pad leaves the
# repair's setup margin to the long paths through its pin, by the slack
# read just before it goes in, since other pads of the round can sit on
# the same paths. In run 18 two pads and a hold buffer of the repair put
# 1.6 ns on out_ready's path to the merger's write pointer.
proc pad_input_hold { margin reserve rounds } {
  for { set round 1 } { $round <= $rounds } { incr round } {
    set paths {}
    foreach path [find_timing_paths -from [all_inputs -no_clocks] -path_delay min -slack_max [expr {$margin - 0.05}] \
                    -group_path_count 1000 -endpoint_path_count 1] {
      set pins {}
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if { ![$pin is_top_level_port] && [get_property $pin direction] eq "input" } {
          lappend pins $pin
        }
      }
      lappend paths [list [expr {$margin - [get_property $path slack]}] $pins]
    }
    set needs [dict create]
    foreach entry $paths {
      lassign $entry need pins
      set best ""
      set room 0.0
      foreach pin $pins {
        set slack [get_property $pin slack_max]
        if { $slack > $room } {
          set room $slack
          set best $pin
        }
      }
      if { $best eq "" } {
        continue
      }
      set name [get_full_name $best]
      if { ![dict exists $needs $name] || [lindex [dict get $needs $name] 0] < $need } {
        dict set needs $name [list $need $best]
      }
    }
    dict for {name limits} $needs {
      lassign $limits need pin
      set room [expr {[get_property $pin slack_max] - $reserve}]
      set cell ""
      foreach {delay master} {0.7 sg13g2_dlygate4sd3_1 0.42 sg13g2_dlygate4sd2_1 0.3 sg13g2_dlygate4sd1_1} {
        if { $delay <= $room && ($delay <= $need || $master eq "sg13g2_dlygate4sd1_1") } {
          set cell $master
          break
        }
      }
      if { $cell eq "" } {
        continue
      }
      lassign [[sta::sta_to_db_inst [$pin instance]] getLocation] x y
      set dbu [[ord::get_db_block] getDbUnitsPerMicron]
      incr ::input_hold_count
      insert_buffer -buffer_cell $cell -load_pins $pin \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name input_hold_$::input_hold_count -net_name input_hold_net_$::input_hold_count
    }
    estimate_parasitics -placement
  }
  utl::info FLW 958 "$::input_hold_count delay cells on the input ports' hold paths"
}

set ::input_hold_count 0
pad_input_hold 0.45 $::env(SETUP_SLACK_MARGIN) 3

# Functional repair
# Slew and capacitance are repaired again after hold, since the delay cells
# that hold repair put on the BIST broadcast nets drove them alone (7.5 ns
# of slew at the partitions in run 12)
repair_design_helper
repair_timing_helper
repair_design_helper

# Input hold after repair
# Setup repair resized the loader's ready logic after the pads went in, and
# sym_valid into sym_ready missed hold by 0.16 ns at the fast corner in run
# 20u, so the short input paths are padded once more
pad_input_hold 0.45 $::env(SETUP_SLACK_MARGIN) 1
detailed_placement

# Test mode net
# test_mode is held at 0 in the functional view, and repair skips a net
# that case analysis holds, so run 14 left it one unbuffered net across the
# die (4.1 ns of slew at the partitions). It is repaired with the case
# analysis lifted, then held again.
unset_case_analysis [get_ports test_mode]
repair_design -verbose -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
set_case_analysis 0 [get_ports test_mode]

# Long wires
# Nets across the channels were routed longer than their estimates, and
# their drivers missed the capacitance limit by 25% in run 14 (a scan
# output's port buffer and a BIST command register)
repair_design -verbose -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -max_wire_length 600
detailed_placement

report_worst_slack -max
report_worst_slack -min

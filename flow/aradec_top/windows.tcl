# ----------------------------------------------------------------------------
# windows.tcl
# Partitions' earliest clock-to-output times in the top's ECO sessions
# ----------------------------------------------------------------------------

# The partition's timing view gives each output one arc, its latest
# clock-to-output time, and in flat timing of top run 25 the merger's
# in_beat registers missed hold by 0.16 ns (fast) and 0.19 ns (slow) behind
# the east partitions' output queue, where the top's own timing, on that
# arc, passed them. The views step writes each output's earliest and latest
# arrival at each corner (aradec_core_CORNER.windows, flow/aradec_core/
# views.tcl), and the ECO sessions take the earliest as the minimum delay of
# that output's arc on every partition instance, at each corner loaded, so
# that hold repair sees the early data. Setup keeps the view's arc.
proc annotate_output_windows { } {
  set block [ord::get_db_block]
  set instances {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] eq "aradec_core" } {
      lappend instances [$inst getName]
    }
  }
  if { [llength $instances] == 0 } {
    utl::error FLW 997 "No partition instances to annotate"
  }
  set count 0
  foreach corner $::env(CORNERS) {
    set file_name $::env(CORE_VIEWS)/aradec_core_$corner.windows
    if { ![file exists $file_name] } {
      utl::error FLW 998 "No output windows $file_name"
    }
    set stream [open $file_name]
    set lines [split [read $stream] "\n"]
    close $stream
    foreach line $lines {
      if { [string match "#*" $line] || [string trim $line] eq "" } {
        continue
      }
      if { [llength $line] != 3 } {
        utl::error FLW 999 "Unreadable line in $file_name: $line"
      }
      lassign $line port earliest latest
      foreach inst $instances {
        set_assigned_delay -cell -min -scene $corner \
          -from [get_pins $inst/dec_clk] -to [get_pins $inst/$port] $earliest
        incr count
      }
    }
  }
  if { $count == 0 } {
    utl::error FLW 1001 "No output windows annotated"
  }
  utl::info FLW 1000 "$count partition output arcs take their earliest time as their minimum delay"
}

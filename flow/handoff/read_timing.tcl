# ----------------------------------------------------------------------------
# read_timing.tcl
# Netlist, parasitics and constraints read into OpenSTA
# ----------------------------------------------------------------------------

# Each session reads one mode at one corner, because with several corners
# loaded the clock latencies of the corners mix
set design $::env(HANDOFF_DESIGN)
set folder $::env(HANDOFF_DIR)
set mode   $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set label  "$design $mode $corner"

proc fail { message } {
  puts "FAIL  hand-off $::label: $message"
  exit 1
}

# A read that warns has failed as well, since OpenSTA skips what it cannot
# find and goes on
proc read_clean { what script } {
  sta::redirect_string_begin
  set failed [catch { uplevel 1 $script } message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if { $failed } {
    fail "$what: $message"
  }
  set warnings [regexp -all -line -inline {^(?:Warning|Error).*$} $text]
  if { [llength $warnings] > 0 } {
    fail "$what: [llength $warnings] warnings, first [lindex $warnings 0]"
  }
}

set netlist $folder/$design.v
set spef    $folder/${design}_$corner.spef
set sdc     $folder/sdc/${design}_$mode.sdc
foreach file [concat $::env(HANDOFF_LIBERTY) $netlist $spef $sdc] {
  if { ![file readable $file] } {
    fail "no file $file"
  }
}

# ============================================================================
# Netlist
# ============================================================================

read_clean "Liberty" {
  foreach library $::env(HANDOFF_LIBERTY) {
    read_liberty $library
  }
}
read_clean "netlist $design.v" {
  read_verilog $netlist
  link_design $design
}
set instances [llength [get_cells *]]
set nets      [llength [get_nets *]]
if { $instances == 0 || $nets == 0 } {
  fail "netlist $design.v: $instances instances, $nets nets"
}

# ============================================================================
# Parasitics
# ============================================================================

read_clean "SPEF [file tail $spef]" { read_spef $spef }

# A driver without parasitics passes only where its net has no other pin:
# unused inputs, spare cells, clock tree dummy loads
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if { ![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
     || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial] } {
  fail "SPEF [file tail $spef]: annotation report not understood"
}
set missed {}
foreach line [split $annotation \n] {
  if { ![regexp {^ (\S+)$} $line -> name] } {
    continue
  }
  set pin [sta::find_pin $name]
  if { $pin eq "NULL" } {
    fail "SPEF [file tail $spef]: unannotated driver $name is not in the netlist"
  }
  set net [get_nets -quiet -of_objects $pin]
  if { $net eq "NULL" || [llength $net] != 1 } {
    continue
  }
  set ends [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]]}]
  if { $ends > 1 } {
    lappend missed $name
  }
}
if { [llength $missed] > 0 || $partial > 0 } {
  fail "SPEF [file tail $spef]: loaded nets without parasitics [llength $missed] ([lrange $missed 0 4]),\
    partly annotated $partial"
}

# ============================================================================
# Constraints
# ============================================================================

# The port budgets count from the propagated clock arrival at the
# registers. Sign-off leaves the macros' clock pins out of that mean, which
# the budget helper finds in the OpenROAD database alone, so they are hidden
# from the register list here while the constraints are read.
set macros {}
foreach cell [get_cells *] {
  if { [get_property $cell ref_name] in $::env(HANDOFF_MACROS) } {
    lappend macros [get_full_name $cell]
  }
}
rename ::sta::all_registers ::sta::all_registers_with_macros
proc ::sta::all_registers { args } {
  lmap object [::sta::all_registers_with_macros {*}$args] {
    set name [get_full_name $object]
    if { [lsearch -exact $::macros [lindex [split $name /] 0]] >= 0 } continue
    set object
  }
}

set ::clock_tree_built 1
read_clean "SDC [file tail $sdc]" { read_sdc $sdc }
set_propagated_clock [all_clocks]
rename ::sta::all_registers {}
rename ::sta::all_registers_with_macros ::sta::all_registers
set clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]
if { [llength $clocks] == 0 } {
  fail "SDC [file tail $sdc]: no clock"
}

set setup [sta::worst_slack -max]
set hold  [sta::worst_slack -min]
foreach value [list $setup $hold] {
  if { ![string is double -strict $value] } {
    fail "slack could not be read ($value)"
  }
}
puts [format "PASS  hand-off %s: %d instances, %d nets, every loaded net annotated, clocks %s, setup %.3f ns, hold %.3f ns" \
        $label $instances $nets [join $clocks {, }] $setup $hold]

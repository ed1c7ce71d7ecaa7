# ----------------------------------------------------------------------------
# timing_model.tcl
# Liberty view of one level at one corner
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(ARADEC_ROOT)/flow/handoff/names.tcl
load_design $::env(HANDOFF_DB).odb $::env(HANDOFF_DB).sdc
escape_dividers

set out    $::env(HANDOFF_DIR)
set design $::env(DESIGN_NAME)
set corner $::env(CORNERS)

# Parasitics of the hand-off, scaled for the corner. A net that the reader
# cannot find would be timed without wires, so a warning stops the view.
utl::redirectStringBegin
read_spef $out/${design}_$corner.spef
set messages [utl::redirectStringEnd]
puts -nonewline $messages
if { [regexp -line {^\[(WARNING|ERROR)} $messages] } {
  utl::error FLW 972 "${design}_$corner.spef does not fit the database"
}
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# The chip drives the ports with its own cells, so the view takes no
# driving cell, which would otherwise count into every arc
set_drive 0 [all_inputs]

# The session has one corner only, because with several loaded the fast
# view gets the slow corner's clock-to-output times. Each corner's library
# has a name of its own, so that all three can be read into one session.
write_timing_model -scene $corner -library_name ${design}_$corner $out/${design}_$corner.lib

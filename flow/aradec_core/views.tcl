# ----------------------------------------------------------------------------
# views.tcl
# Timing and abstract views of the partition, one corner
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ABSTRACT_SOURCE).odb $::env(ABSTRACT_SOURCE).sdc

# Parasitics
# Extracted ones from the final stage, placement estimates before it
if { [file exists $::env(RESULTS_DIR)/$::env(ABSTRACT_SOURCE).spef] } {
  read_spef $::env(RESULTS_DIR)/$::env(ABSTRACT_SOURCE).spef
} else {
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# Timing view
# The session has one corner only, because with several loaded the fast
# view gets the slow corner's clock-to-output times
write_timing_model -scene $::env(CORNERS) $::env(RESULTS_DIR)/aradec_core_$::env(CORNERS).lib

# Abstract
# Obstructions follow the partition's own shapes, bloated by one spacing.
# One obstruction over all of an occupied layer also covered the north
# edge pins and their surroundings, and the top's router then found no
# access to bist_cmd[0] of two of the four instances.
write_abstract_lef -bloat_factor 1 $::env(RESULTS_DIR)/aradec_core.lef

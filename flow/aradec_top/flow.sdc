# ----------------------------------------------------------------------------
# flow.sdc
# Top constraints as the flow reads them
# ----------------------------------------------------------------------------

# Functional mode with scan_en left free, so that placement and repair also
# see the scan enable's paths. Sign-off reads each mode's own file instead.
source $::env(ARADEC_ROOT)/constraints/aradec_top_func.sdc
unset_case_analysis [get_ports scan_en]

# The scan enable settles between shift and capture at the 50 ns test
# clock, which the shift mode's own constraints time. With the enable free
# here, its paths get three decode clock periods for setup, less than the
# shift mode allows, and keep hold on the launching edge so that hold is
# repaired.
set_multicycle_path -setup 3 -from [get_ports scan_en]
set_multicycle_path -hold 2 -from [get_ports scan_en]

# The chains cross clock domains, which only the shift mode's single test
# clock times correctly. Paths into scan inputs are timed and repaired in a
# pass with the shift constraints after the clock tree instead.
set_false_path -to [get_pins -hierarchical */SCD]

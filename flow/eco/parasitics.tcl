# ----------------------------------------------------------------------------
# parasitics.tcl
# Extracted parasitics for the ECO stages
# ----------------------------------------------------------------------------

# Sign-off reads the slow corner with 12% more wire capacitance and the
# fast one with 12% less, so each corner gets its own scaled copy
proc extract_and_report { stem } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$stem.spef
  foreach {corner scale} {slow 1.12 fast 0.88} {
    set spef $::env(RESULTS_DIR)/${stem}_$corner.spef
    exec sed -e "s/^\\*C_UNIT 1 PF/*C_UNIT $scale PF/" $::env(RESULTS_DIR)/$stem.spef > $spef
    read_spef -corner $corner $spef
  }
  # Counts of drivers without or with partial parasitics: unconnected
  # outputs (spares) have none, and a partial one is a net that extraction
  # read apart (spare_98_low in runs 23 to 28)
  report_parasitic_annotation
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_check_types -max_slew -max_capacitance -violators
}

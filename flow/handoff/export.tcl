# ----------------------------------------------------------------------------
# export.tcl
# Netlists, parasitics and abstract of one level
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(ARADEC_ROOT)/flow/handoff/names.tcl
load_design $::env(HANDOFF_DB).odb $::env(HANDOFF_DB).sdc
escape_dividers

set out    $::env(HANDOFF_DIR)
set design $::env(DESIGN_NAME)

# Netlists
# The timing netlist leaves out the cells without a signal pin (fill and
# decap, the kit has no tap cell) but keeps the antenna diodes, which load
# their nets and whose pins the parasitics name. The physical netlist holds
# every cell and the supply connections.
set fillers {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if { ![has_signal_pins $master] } {
      lappend fillers [$master getName]
    }
  }
}
puts "left out of the timing netlist: [lsort $fillers]"
write_verilog -remove_cells $fillers $out/$design.v
write_verilog -include_pwr_gnd $out/${design}_physical.v

# Parasitics
# One extraction with the kit's rules at the typical corner. The slow and
# fast files scale the wire capacitance 12% up and down, as sign-off does,
# by the unit in the header.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out/${design}_typ.spef
foreach {corner scale} {slow 1.12 fast 0.88} {
  set spef $out/${design}_$corner.spef
  exec sed -e "s/^\\*C_UNIT 1 PF/*C_UNIT $scale PF/" $out/${design}_typ.spef > $spef
  if { [catch { exec grep -c "^\\*C_UNIT $scale PF" $spef }] } {
    utl::error FLW 971 "$spef has no C_UNIT of $scale PF"
  }
}

# Abstract
if { $::env(HANDOFF_ABSTRACT) } {
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
}

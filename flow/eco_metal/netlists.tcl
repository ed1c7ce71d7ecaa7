# ----------------------------------------------------------------------------
# netlists.tcl
# Patched module and frozen netlist for the cone search
# ----------------------------------------------------------------------------

yosys -import

# ============================================================================
# Patched module
# ============================================================================

# Mapped to the functions that a spare group holds (NAND2, NOR2, inverter
# and mux), with each register named after its RTL variable as in the
# frozen synthesis. Enables become logic ahead of plain flops, as the
# kit's flops have none.
set rtl $::env(ECO_RTL)
set module $::env(ECO_MODULE)
read_liberty -lib $::env(ECO_CELL_LIB)
read_slang --top $module $rtl/lib/clk_gate.sv $rtl/top/$module.sv --blackboxed-module sg13g2_slgcp_1
hierarchy -top $module
synth -top $module -flatten -noabc
renames -wire
opt -purge
dfflegalize -cell {$_DFF_PN0_} x -cell {$_DFF_PN1_} x
abc -g NAND,NOR,MUX
opt_clean -purge
write_json $::env(ECO_RESULTS)/6_0_patched.json

# ============================================================================
# Frozen netlist
# ============================================================================

design -reset
foreach library $::env(ECO_LIBS) {
  read_liberty -lib $library
}
read_verilog $::env(ECO_NETLIST)
hierarchy -top aradec_top
write_json $::env(ECO_RESULTS)/6_0_frozen.json

# ----------------------------------------------------------------------------
# rdc.tcl
# Bit-level netlist of the top for the reset check
# ----------------------------------------------------------------------------

# Runs in the root of an RTL tree. RDC_SOURCES names the file list and
# RDC_NETLIST the JSON netlist written.
yosys -import

# ============================================================================
# Kit cells and SRAM macros
# ============================================================================

# The Yosys Verilog reader rejects the specify blocks of the kit's Verilog,
# and read_slang those of the cells, so the pins of the cells and macros are
# taken from their Liberty views, as blackboxes
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty -lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty -lib $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib
read_liberty -lib $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib

# ============================================================================
# RTL of the top and the partition
# ============================================================================

read_slang --threads 4 --top aradec_top -f $::env(RDC_SOURCES)
hierarchy -check -top aradec_top
yosys proc
flatten

# ============================================================================
# Functional mode
# ============================================================================

delete -input aradec_top/w:test_mode
connect -set test_mode 1'b0 aradec_top

# ============================================================================
# Bit-level logic
# ============================================================================

# Registers stay word-level cells, since those keep the names of the RTL
# variables that the crossing list refers to
memory
techmap {t:$*ff*} {t:$*dlatch*} %u {t:$sr} %u %n
opt_expr
opt_clean
check -assert

write_json $::env(RDC_NETLIST)

# ----------------------------------------------------------------------------
# pdn.tcl
# Power grid of the partition
# ----------------------------------------------------------------------------

# ============================================================================
# Supply nets
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground

# The SRAM array supply joins the periphery supply inside the partition
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Standard cell grid
# ============================================================================

# Metal1 rails under vertical TopMetal1 straps, which are the supply pins of
# the partition. Metal5 is left to signals here: straps on it over the whole
# core stall the via stacks from Metal1 to TopMetal1. The straps are 6 um
# wide, so that they alone give TopMetal1 30% of the area, above the kit's
# 25% minimum density (TM1.c), where 4 um straps gave 19.9% (run 15).
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1

add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 6.00 -pitch 40.0 -spacing 14.0 -offset 10.0

add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# ============================================================================
# SRAM grids
# ============================================================================

set memories {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}

# E0 to E2 keep their supply bars upright. Horizontal Metal5 straps at a
# 20 um pitch cross every bar, the shortest of which (the periphery VDD!)
# is 47 um long, and join the TopMetal1 straps above.
define_pdn_grid -name upright_memories -macro -cells $memories -orient {R0 MX MY R180}
add_pdn_stripe -grid upright_memories -layer Metal5 -width 2.00 -pitch 20.0 -spacing 8.0 -offset 5.0
add_pdn_connect -grid upright_memories -layers {Metal4 Metal5}
add_pdn_connect -grid upright_memories -layers {Metal5 TopMetal1}

# L and D are turned, so their bars run east to west. The TopMetal1 straps,
# 40 um apart for each net, cross them and drop onto them by via stacks.
define_pdn_grid -name turned_memories -macro -cells $memories -orient {R90 R270 MXR90 MYR90}
add_pdn_connect -grid turned_memories -layers {Metal4 TopMetal1}

# ----------------------------------------------------------------------------
# floorplan.tcl
# Macros, ports and scan flops of the partition
# ----------------------------------------------------------------------------

# Macros
source $::env(ARADEC_ROOT)/flow/aradec_core/macros.tcl

# Port groups
# Every port is on the north edge, clear of the macros' halos. West of E2
# lie the load port group, next to L, and the clock and reset. East of E2
# lie the BIST and test ports and then the output group, next to D.
set halo    $::env(MACRO_HALO)
set dbu     [[ord::get_db_block] getDbUnitsPerMicron]
set left    [expr {[[[macro_under u_l] getBBox] xMax] / double($dbu) + $halo}]
set right   [expr {[[[macro_under u_d] getBBox] xMin] / double($dbu) - $halo}]
set e2_west [expr {[[[macro_under u_e2] getBBox] xMin] / double($dbu) - $halo}]
set e2_east [expr {[[[macro_under u_e2] getBBox] xMax] / double($dbu) + $halo}]

set load_ports   [ports_matching {ld_* cfg_*}]
set output_ports [ports_matching {dq_*}]
set clock_ports  [ports_matching {dec_clk rst_n}]
set test_ports   [ports_matching {idle bist_* test_mode scan_*}]

set west_split [expr {$left + ($e2_west - $left) * 0.75}]
set east_split [expr {$e2_east + ($right - $e2_east) * 0.5}]
place_port_row $load_ports   north $left       $west_split Metal4
place_port_row $clock_ports  north $west_split $e2_west    Metal4
place_port_row $test_ports   north $e2_east    $east_split Metal4
place_port_row $output_ports north $east_split $right      Metal4

# Scan flops
# Every flop becomes its scan twin now, ahead of the power grid, so that
# placement and sizing see the final cells. The chains are stitched later.
scan_replace

# Every scan enable joins scan_en now. Until the chains are stitched, each
# scan input takes its own flop's output, so that no input floats and no
# endpoint goes untimed.
set block  [ord::get_db_block]
set enable [[$block findBTerm scan_en] getNet]
foreach inst [$block getInsts] {
  set scan_enable [$inst findITerm SCE]
  if { $scan_enable eq "NULL" || [$scan_enable getNet] ne "NULL" } {
    continue
  }
  $scan_enable connect $enable
  [$inst findITerm SCD] connect [[$inst findITerm Q] getNet]
}

# ----------------------------------------------------------------------------
# macros.tcl
# SRAM placement of the partition
# ----------------------------------------------------------------------------

# Core box and macro sizes
set block [ord::get_db_block]
set core  [$block getCoreArea]
set dbu   [$block getDbUnitsPerMicron]
set west  [expr {[$core xMin] / double($dbu)}]
set south [expr {[$core yMin] / double($dbu)}]
set east  [expr {[$core xMax] / double($dbu)}]
set north [expr {[$core yMax] / double($dbu)}]

set e0 [macro_under u_e0]
set e1 [macro_under u_e1]
set e2 [macro_under u_e2]
set l  [macro_under u_l]
set d  [macro_under u_d]

set edge_width  [expr {[[$e0 getMaster] getWidth] / double($dbu)}]
set edge_height [expr {[[$e0 getMaster] getHeight] / double($dbu)}]
set llr_long    [expr {[[$l getMaster] getWidth] / double($dbu)}]
set llr_short   [expr {[[$l getMaster] getHeight] / double($dbu)}]

# Edge memories
# E0 and E1 share the south edge, mirrored so that their pins face north.
# E2 is centred on the north edge, upright, with its pins facing south.
place_inst -name [$e0 getName] -location [list $west $south] \
  -orientation MX -status FIRM
place_inst -name [$e1 getName] -location [list [expr {$east - $edge_width}] $south] \
  -orientation MX -status FIRM
place_inst -name [$e2 getName] \
  -location [list [expr {($west + $east - $edge_width) / 2}] [expr {$north - $edge_height}]] \
  -orientation R0 -status FIRM

# LLR and decision memories
# L stands on the west edge and D on the east edge, both flush with the north
# edge. L is turned by 90 degrees so that its pins face east, D by 270 degrees
# so that its pins face west. D keeps one site (0.48 um) from the east edge.
# Flush with it, the Metal2 track through its pins fell on a boundary of the
# global routing tiles, the pins' access points landed in the tiles inside
# the macro, and 48 tiles along its pin edge overflowed.
set site [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]
place_inst -name [$l getName] -location [list $west [expr {$north - $llr_long}]] \
  -orientation R90 -status FIRM
place_inst -name [$d getName] \
  -location [list [expr {$east - $llr_short - $site}] [expr {$north - $llr_long}]] \
  -orientation R270 -status FIRM

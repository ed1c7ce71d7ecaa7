# ----------------------------------------------------------------------------
# names.tcl
# Escaped hierarchy dividers in the names of a flat block
# ----------------------------------------------------------------------------

# A SPEF read onto the top's database left the pins and nets of the two
# clock mux copies (clone_1_u_dec_clk_mux/u_cell) without parasitics
# (STA-1648, STA-1650). With the divider escaped in every flat name they
# are found. Only the SPEF changes, since the netlist writer escapes these
# names on its own.
proc escape_dividers { } {
  if { [[ord::get_db] hasHierarchy] } {
    utl::error FLW 970 "[[ord::get_db_block] getName] is hierarchical, its names are not flat"
  }
  set block [ord::get_db_block]
  set renamed 0
  foreach object [concat [$block getInsts] [$block getNets]] {
    set name [$object getName]
    if { [regsub -all {(^|[^\\])/} $name {\1\\/} escaped] } {
      $object rename $escaped
      incr renamed
    }
  }
  puts "escaped dividers in $renamed names"
}

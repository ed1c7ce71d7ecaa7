# ----------------------------------------------------------------------------
# parasitics.tcl
# Names and extracted wires of the top in its ECO sessions
# ----------------------------------------------------------------------------

# The clock tree step names its buffers in the top module with an escaped
# divider (clkbuf_0_u_ahb\/count_clk), but the timing repair's clones of
# the decode clock's root mux came out as clone_1_u_dec_clk_mux/u_cell and
# clone_2_u_dec_clk_mux/u_cell, unescaped. The timer reads such a name as a
# path into the hierarchy, so the extraction's reader found neither cell
# (STA-1648, STA-1650) and every ECO session of the top timed the clones'
# output nets, which take the decode and test clocks to the loader, without
# wire: in run 35's trial the sessions read no hold miss in scan capture
# where sign-off read 0.014 ns at u_loader/sym_ready. The first ECO session
# gives them the escaped form, which the later ones inherit.
proc escape_divider_names { } {
  set block [ord::get_db_block]
  set top [$block getTopModule]
  set renamed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [$inst getModule] ne $top || ![regexp {(^|[^\\])/} $name] } {
      continue
    }
    set escaped [regsub -all {(^|[^\\])/} $name {\1\\/}]
    if { [$block findInst $escaped] ne "NULL" } {
      utl::error FLW 1038 "Cannot rename $name: $escaped exists"
    }
    $inst rename $escaped
    utl::info FLW 1039 "$name renamed $escaped"
    incr renamed
  }
  utl::info FLW 1037 "$renamed top-module cell names with an unescaped divider renamed"
}

# The extraction of a routed database STEM, each corner's copy scaled as
# sign-off scales it (flow/eco/parasitics.tcl). A copy written before the
# renaming above names those cells unescaped; they are escaped as they are
# read.
proc read_top_parasitics { stem } {
  set block [ord::get_db_block]
  set top [$block getTopModule]
  set names {}
  foreach inst [$block getInsts] {
    if { [$inst getModule] eq $top && [string first "\\/" [$inst getName]] >= 0 } {
      lappend names [$inst getName]
    }
  }
  foreach corner {slow fast} {
    set spef $::env(RESULTS_DIR)/${stem}_$corner.spef
    if { ![file exists $spef] } {
      utl::error FLW 1030 "No extracted parasitics $spef"
    }
    set stream [open $spef]
    set text [read $stream]
    close $stream
    set escaped 0
    foreach name $names {
      # A name map line, *index name, with the name unescaped
      set plain [string map {"\\/" /} $name]
      regsub -all {[][\\.*+?(){}^$|/]} $plain {\\&} pattern
      set replacement [string map {\\ \\\\ & \\&} $name]
      incr escaped [regsub -all -line "^(\\*\[0-9\]+ )$pattern\$" $text "\\1$replacement" text]
    }
    set copy $::env(RESULTS_DIR)/${stem}_${corner}_escaped.spef
    set stream [open $copy w]
    puts -nonewline $stream $text
    close $stream
    utl::info FLW 1040 "$escaped unescaped cell names escaped in $copy"
    read_spef -corner $corner $copy
  }
  report_parasitic_annotation
}

# An instance by its name in timing: the database escapes the brackets of
# generate blocks (gen_entry\[0\].u_entry_gate), the timer does not. Run
# 33 stopped at a hold cell inside the merger's entry gates, the first on a
# failing path there.
proc db_inst { name } {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if { $inst eq "NULL" } {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  return $inst
}

# ----------------------------------------------------------------------------
# trim.tcl
# Procedures of the top's trim sessions (eco_trim_test.tcl, eco_trim.tcl)
# ----------------------------------------------------------------------------

# Endpoints within this much of failing are trimmed
set ::trim_margin 0.03

# A slack as a number, an unconstrained one as a large one
proc trim_number { value } {
  if { [string is double -strict $value] && abs($value) < 1e20 } {
    return $value
  }
  return 1e3
}

# The cells a trim may swap, from most to least drive
set ::trim_ladder {
  sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1
}

# Outputs of the top's own buffers and delay cells on data nets
proc trim_candidate_pins { } {
  set pins {}
  foreach master $::trim_ladder {
    foreach cell [get_cells -quiet -hierarchical -filter "ref_name == $master" *] {
      set net [[[sta::sta_to_db_inst $cell] findITerm X] getNet]
      if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
        continue
      }
      lappend pins [get_full_name $cell]/X
    }
  }
  if { [llength $pins] == 0 } {
    utl::error FLW 1031 "No buffer or delay cell found to trim"
  }
  return $pins
}

# Endpoints within the margin of failing, each as {endpoint slack pins},
# the path's pins from its start to its end
proc trim_failing_ends { min_max } {
  set ends {}
  foreach end [sta::find_timing_paths -path_delay $min_max -group_path_count 200 \
                 -endpoint_path_count 1 -slack_max $::trim_margin] {
    set pins {}
    foreach pin [[$end path] pins] {
      lappend pins [get_full_name $pin]
    }
    set pins [lreverse $pins]
    lappend ends [list [get_full_name [$end pin]] [expr {[$end slack] * 1e9}] $pins]
  }
  return $ends
}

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

# Logic gates are swapped within their family of drive strengths (nor3_1
# and nor3_2, say), where the kit has more than one that the flow may use.
# In trial 44t out_ready's path into the merger's entry clock gate held no
# buffer whose swap helped and missed by 0.21 ns behind a sg13g2_nor3_1
# (1.13 ns) and a sg13g2_nor2_2 (0.73 ns). Registers, latches, clock
# gates, tristate drivers and the ladder's cells have no family here.
set ::trim_families [dict create]
proc trim_family { master } {
  if { [dict exists $::trim_families $master] } {
    return [dict get $::trim_families $master]
  }
  set family {}
  if { [regexp {^(sg13g2_[a-z0-9]+)_\d+$} $master -> base] && \
       ![regexp {^sg13g2_(s?df|dl|s?lgcp|ebufn|einvn|fill|decap|antenna|tie|sighold|buf|dlygate)} $master] } {
    set dont_use [expr {[info exists ::env(DONT_USE_CELLS)] ? $::env(DONT_USE_CELLS) : {}}]
    foreach lib [[ord::get_db] getLibs] {
      foreach cell [$lib getMasters] {
        set name [$cell getName]
        if { [regexp "^${base}_\\d+\$" $name] && $name ni $dont_use } {
          lappend family $name
        }
      }
    }
    if { [llength $family] < 2 } {
      set family {}
    }
  }
  dict set ::trim_families $master $family
  return $family
}

# The masters a cell may be swapped for: the ladder, or its family
proc trim_trials { master } {
  if { $master in $::trim_ladder } {
    return $::trim_ladder
  }
  return [trim_family $master]
}

# A cell's output pin
proc trim_output { cell } {
  set pin [lindex [get_pins -quiet -of_objects [get_cells $cell] -filter "direction == output"] 0]
  if { $pin eq "" } {
    utl::error FLW 1053 "No output pin on $cell"
  }
  return [get_full_name $pin]
}

# Outputs of the top's own buffers, delay cells and sizable gates on data
# nets
proc trim_candidate_pins { } {
  set pins {}
  foreach cell [get_cells -quiet -hierarchical *] {
    if { [llength [trim_trials [get_property $cell ref_name]]] == 0 } {
      continue
    }
    set inst [sta::sta_to_db_inst $cell]
    set net "NULL"
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] } {
        set net [$iterm getNet]
      }
    }
    if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
      continue
    }
    lappend pins [trim_output [get_full_name $cell]]
  }
  if { [llength $pins] == 0 } {
    utl::error FLW 1031 "No buffer, delay cell or gate found to trim"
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

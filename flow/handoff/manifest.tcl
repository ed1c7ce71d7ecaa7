# ----------------------------------------------------------------------------
# manifest.tcl
# Manifest of one level's hand-off views
# ----------------------------------------------------------------------------

set design $::env(HANDOFF_DESIGN)
set folder $::env(HANDOFF_DIR)
set root   $::env(ARADEC_ROOT)

proc fail { message } {
  puts "FAIL  hand-off $::design manifest: $message"
  exit 1
}

proc sha1 { file } {
  return [lindex [exec sha1sum $file] 0]
}

# ============================================================================
# Sources
# ============================================================================

set database [file normalize $::env(HANDOFF_DB)]
if { ![file readable $database] } {
  fail "no database $database"
}
set database_sha1 [sha1 $database]

# The run is the work folder's own name behind the build links, which the
# normalized path resolves (WORK/results/PLATFORM/DESIGN/VARIANT/file)
set run [file tail [file dirname [file dirname [file dirname [file dirname [file dirname $database]]]]]]

set commit [exec git -C $root rev-parse HEAD]
set changes [split [string trim [exec git -C $root status --porcelain --untracked-files=no]] \n]
set changes [lsearch -all -inline -not $changes {}]
if { [llength $changes] == 0 } {
  set tree clean
} else {
  set tree "dirty, [llength $changes] tracked files changed:\
    [join [lmap line $changes { lindex $line end }] {, }]"
}

set rules [file normalize $::env(HANDOFF_RULES)]

# Copied views and their sources
set copies [dict create]
foreach pair $::env(HANDOFF_COPIES) {
  lassign [split $pair =] file source
  set source [file normalize $source]
  if { [sha1 $folder/$file] ne [sha1 $source] } {
    fail "$file differs from its source $source"
  }
  dict set copies $file $source
}

# ============================================================================
# Views
# ============================================================================

set kinds {
  {*.gds        GDS}
  {*.lef        LEF}
  {*.lib        Liberty}
  {*_physical.v "netlist, physical"}
  {*.v          "netlist, timing"}
  {*.spef       SPEF}
  {*.sdc        SDC}
}
set files [lsort [concat [glob -nocomplain -tails -directory $folder *.*] \
                         [glob -nocomplain -tails -directory $folder sdc/*.sdc]]]
set files [lsearch -all -inline -not $files manifest.txt]

set rows {}
foreach file $files {
  set kind ""
  foreach pair $kinds {
    if { [string match [lindex $pair 0] [file tail $file]] } {
      set kind [lindex $pair 1]
      break
    }
  }
  if { $kind eq "" } {
    fail "$file is no hand-off view"
  }
  if { [dict exists $copies $file] } {
    set source "copy of [dict get $copies $file]"
  } else {
    set source "written from the database"
  }
  lappend rows [list $kind $file [file size $folder/$file] [sha1 $folder/$file] $source]
}
foreach needed [list $design.gds $design.lef $design.v ${design}_physical.v \
                  ${design}_slow.lib ${design}_typ.lib ${design}_fast.lib \
                  ${design}_slow.spef ${design}_typ.spef ${design}_fast.spef \
                  sdc/${design}_func.sdc sdc/${design}_shift.sdc sdc/${design}_capture.sdc sdc/${design}_bist.sdc] {
  if { $needed ni $files } {
    fail "no view $needed"
  }
}

# ============================================================================
# Read-back
# ============================================================================

# In the order of the sessions: views, timing by mode, GDS
set sessions [glob -nocomplain -tails -directory $::env(HANDOFF_LOGS) *.log]
set ranked {}
foreach name {views_physical views_slow views_typ views_fast} {
  lappend ranked $name.log
}
foreach mode {func shift capture bist} {
  foreach corner {slow typ fast} {
    lappend ranked timing_${mode}_$corner.log
  }
}
lappend ranked gds.log
foreach log $sessions {
  if { $log ni $ranked } {
    fail "unknown read-back log $log"
  }
}

set verdicts {}
foreach name $ranked {
  if { $name ni $sessions } {
    continue
  }
  set log    $::env(HANDOFF_LOGS)/$name
  set stream [open $log]
  foreach line [split [read $stream] \n] {
    if { [string match "PASS  *" $line] } {
      lappend verdicts $line
    } elseif { [string match "FAIL*" $line] } {
      fail "[file tail $log]: $line"
    }
  }
  close $stream
}
if { [llength $verdicts] == 0 } {
  fail "no read-back verdicts in $::env(HANDOFF_LOGS)"
}

# ============================================================================
# Notes
# ============================================================================

set notes {
  "The slow and fast SPEF are estimates, made from the typical extraction\
   by scaling the wire capacitance by 1.12 and 0.88 in the header's C_UNIT,\
   as sign-off scales it. Resistance is the same at every corner. The kit's\
   OpenRCX files for a minimum, nominal and maximum corner\
   (ihp-sg13g2.*.magic.rules) were generated with open-source tools and are\
   left disabled in the kit's own flow settings, so they are not used."
  "The kit's two-port SRAM views are at -55 C in the fast corner, the\
   standard cells at -40 C."
}
if { $design eq "aradec_core" } {
  lappend notes \
    "The LEF and Liberty views are the ones the top was built on. They were\
     written from a copy of the database above (sha1 checked)." \
    "The Liberty views are timing models (write_timing_model) of the final\
     layout with its extracted wires, one session for each corner. They hold\
     the arcs between ports and clock pins only."
} else {
  lappend notes \
    "The Liberty views are timing models of the final layout, in which each\
     partition is timed by its own Liberty view, so the paths through the\
     partitions rest on an abstract and are estimates." \
    "The SPEF stops at the partitions' pins. Their own nets are in the\
     partition's SPEF, read under each instance." \
    "The abstract blocks every layer that the top uses over the whole\
     outline, so that the chip reaches the pins at the edge from outside."
}

# ============================================================================
# Manifest
# ============================================================================

set stream [open $folder/manifest.txt w]
puts $stream "$design hand-off views"
puts $stream ""
puts $stream [format "%-12s %s" Commit "$commit, tree $tree"]
puts $stream [format "%-12s %s" Run $run]
puts $stream [format "%-12s %s" Database $database]
puts $stream [format "%-12s %s" "" "sha1 $database_sha1"]
puts $stream [format "%-12s %s" Parasitics "OpenRCX with $rules"]
puts $stream [format "%-12s %s" "" "sha1 [sha1 $rules], one extraction at the typical corner, scaled for slow and fast"]
puts $stream ""
puts $stream [format "%-18s %-30s %11s  %-40s  %s" View File Bytes sha1 Source]
foreach pair $kinds {
  foreach row $rows {
    if { [lindex $row 0] eq [lindex $pair 1] } {
      puts $stream [format "%-18s %-30s %11d  %-40s  %s" {*}$row]
    }
  }
}
puts $stream ""
puts $stream "The SDC files source /opt/signoff/sdc.tcl (sha1 [sha1 /opt/signoff/sdc.tcl]), installed\
  with the sign-off command, for the port budgets against the mean clock arrival at the registers.\
  Set clock_tree_built to 1 before read_sdc. In OpenSTA alone, hide the macros' clock pins from\
  all_registers while the SDC is read, as the read-back does, since sign-off leaves them out of the\
  mean. Otherwise the port budgets, and the slack of port paths, differ from sign-off's."
puts $stream ""
puts $stream "Notes"
foreach note $notes {
  puts $stream "  [regsub -all {\s+} $note { }]"
}
puts $stream ""
puts $stream "Read back"
foreach verdict $verdicts {
  puts $stream "  $verdict"
}
close $stream

puts "PASS  hand-off $design manifest: [llength $rows] views, [llength $verdicts] read-back verdicts"

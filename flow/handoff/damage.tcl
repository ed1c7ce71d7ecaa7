# ----------------------------------------------------------------------------
# damage.tcl
# One damaged view in a copy of a hand-off
# ----------------------------------------------------------------------------

# The copy holds hard links to the hand-off's files, so the damaged view is
# written to a new file and renamed over its link, never opened in place
lassign $argv damage folder design

proc replace { file text } {
  set stream [open $file.damaged w]
  fconfigure $stream -translation binary
  puts -nonewline $stream $text
  close $stream
  file rename -force $file.damaged $file
}

proc slurp { file } {
  set stream [open $file]
  fconfigure $stream -translation binary
  set text [read $stream]
  close $stream
  return $text
}

switch $damage {
  spef {
    # The first net with a driver and a load loses its parasitics
    set file $folder/${design}_slow.spef
    set text [slurp $file]
    set start [string first "\n*D_NET " $text]
    while { $start >= 0 } {
      set end [string first "\n*END\n" $text $start]
      set net [string range $text $start $end]
      if { [regexp -all {\n\*[IP] } $net] >= 2 } {
        break
      }
      set start [string first "\n*D_NET " $text $end]
    }
    if { $start < 0 } {
      error "no net with two connections in $file"
    }
    puts "damage: [lindex [split [string trim $net] " "] 1] removed from $file"
    replace $file [string replace $text $start [expr {$end + 4}]]
  }
  lef {
    # The first signal pin goes
    set file  $folder/$design.lef
    set lines [split [slurp $file] \n]
    set first [lsearch -regexp $lines {^  PIN }]
    set last  [lsearch -regexp -start $first $lines {^  END }]
    if { $first < 0 || $last < 0 || [lsearch -regexp [lrange $lines $first $last] {USE SIGNAL}] < 0 } {
      error "no signal pin first in $file"
    }
    puts "damage: pin [lindex [lindex $lines $first] 1] removed from $file"
    replace $file [join [lreplace $lines $first $last] \n]
  }
  gds {
    # Half the stream
    set file $folder/$design.gds
    set size [file size $file]
    set stream [open $file]
    fconfigure $stream -translation binary
    set text [read $stream [expr {$size / 2}]]
    close $stream
    puts "damage: $file cut from $size to [string length $text] bytes"
    replace $file $text
  }
  default {
    error "unknown damage $damage, one of spef lef gds"
  }
}

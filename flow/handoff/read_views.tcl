# ----------------------------------------------------------------------------
# read_views.tcl
# Abstract, Liberty and physical netlist read into OpenROAD
# ----------------------------------------------------------------------------

set design $::env(HANDOFF_DESIGN)
set folder $::env(HANDOFF_DIR)
set corner $::env(HANDOFF_CORNER)
set label  "$design $corner"

proc fail { message } {
  puts "FAIL  hand-off $::label: $message"
  exit 1
}

# A read that warns has failed as well, since OpenROAD skips what it cannot
# place and goes on
proc read_clean { what script } {
  utl::redirectStringBegin
  set failed [catch { uplevel 1 $script } message]
  set text [utl::redirectStringEnd]
  puts -nonewline $text
  if { $failed } {
    fail "$what: $message"
  }
  set warnings [regexp -all -line -inline {^\[(?:WARNING|ERROR|CRITICAL).*$} $text]
  if { [llength $warnings] > 0 } {
    fail "$what: [llength $warnings] warnings, first [lindex $warnings 0]"
  }
}

if { $corner eq "physical" } {
  set files [list $folder/$design.lef $folder/${design}_physical.v]
} else {
  set files [list $folder/$design.lef $folder/${design}_$corner.lib]
}
foreach file $files {
  if { ![file readable $file] } {
    fail "no file $file"
  }
}

# ============================================================================
# Abstract
# ============================================================================

foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
read_clean "LEF $design.lef" { read_lef $folder/$design.lef }

set master ""
foreach library [[ord::get_db] getLibs] {
  set found [$library findMaster $design]
  if { $found ne "NULL" } {
    set master $found
  }
}
if { $master eq "" } {
  fail "LEF $design.lef holds no macro $design"
}
set dbu    [[ord::get_db_tech] getDbUnitsPerMicron]
set width  [expr {double([$master getWidth]) / $dbu}]
set height [expr {double([$master getHeight]) / $dbu}]

set lef_pins {}
set supplies 0
set bare     0
foreach term [$master getMTerms] {
  lappend lef_pins [$term getName]
  if { [$term getSigType] in {POWER GROUND} } {
    incr supplies
  }
  set shapes 0
  foreach pin [$term getMPins] {
    incr shapes [llength [$pin getGeometry]]
  }
  if { $shapes == 0 } {
    incr bare
  }
}
set lef_pins [lsort $lef_pins]
set signals  [expr {[llength $lef_pins] - $supplies}]
if { [$master getType] ne "BLOCK" || $width <= 0 || $signals == 0 || $supplies == 0 || $bare > 0 } {
  fail "LEF $design.lef: class [$master getType], $width x $height um,\
    $signals signal and $supplies supply pins, $bare pins without a shape"
}
puts [format "PASS  hand-off %s: LEF, %.2f x %.2f um, %d signal pins, %d supply pins" \
        $label $width $height $signals $supplies]

# ============================================================================
# Physical netlist
# ============================================================================

# Linked against the LEF masters alone, because with a Liberty view loaded
# the reader takes a cell's pins from the view, which has no supply pins.
# The link then reports every master without timing, which is expected.
if { $corner eq "physical" } {
  suppress_message ORD 2011
  read_clean "netlist ${design}_physical.v" {
    read_verilog $folder/${design}_physical.v
    link_design $design
  }
  set block     [ord::get_db_block]
  set instances [llength [$block getInsts]]
  set spacers   0
  set open      0
  foreach instance [$block getInsts] {
    if { [[$instance getMaster] getType] eq "CORE_SPACER" } {
      incr spacers
    }
    foreach term [$instance getITerms] {
      if { [$term getSigType] in {POWER GROUND} && [$term getNet] eq "NULL" } {
        incr open
      }
    }
  }
  if { $instances == 0 || $spacers == 0 || $open > 0 } {
    fail "netlist ${design}_physical.v: $instances instances, $spacers fill and decap, $open supply pins open"
  }
  puts [format "PASS  hand-off %s: netlist, %d instances, %d of them fill and decap, every supply pin connected" \
          $label $instances $spacers]
  exit 0
}

# ============================================================================
# Timing model
# ============================================================================

foreach library $::env(HANDOFF_LIBERTY) {
  read_liberty $library
}
set liberty $folder/${design}_$corner.lib
read_clean "Liberty ${design}_$corner.lib" { read_liberty $liberty }

# Nominal supply of the kit's corner
set stream [open $liberty]
set header [read $stream 4000]
close $stream
set voltage [dict get {slow 1.08 typ 1.20 fast 1.32} $corner]
if { ![regexp {nom_voltage\s*:\s*([0-9.]+)} $header -> nominal] || abs($nominal - $voltage) > 0.001 } {
  fail "Liberty ${design}_$corner.lib is not at $voltage V"
}

set cells [get_lib_cells -quiet */$design]
if { [llength $cells] != 1 } {
  fail "Liberty ${design}_$corner.lib holds [llength $cells] cells named $design"
}
set cell [lindex $cells 0]
set arcs [llength [$cell timing_arc_sets]]
if { $arcs == 0 } {
  fail "Liberty ${design}_$corner.lib: no timing arcs"
}

# Pins, bus members one by one
set lib_pins {}
set ports [$cell liberty_port_iterator]
while { [$ports has_next] } {
  set port [$ports next]
  if { [$port is_bus] || [$port is_bundle] } {
    set members [$port member_iterator]
    while { [$members has_next] } {
      lappend lib_pins [get_name [$members next]]
    }
    $members finish
  } else {
    lappend lib_pins [get_name $port]
  }
}
$ports finish
set lib_pins [lsort $lib_pins]

if { $lib_pins ne $lef_pins } {
  set only_lef {}
  foreach pin $lef_pins {
    if { $pin ni $lib_pins } {
      lappend only_lef $pin
    }
  }
  set only_lib {}
  foreach pin $lib_pins {
    if { $pin ni $lef_pins } {
      lappend only_lib $pin
    }
  }
  fail "pins of the LEF and the Liberty differ, LEF alone: [lrange $only_lef 0 4], Liberty alone: [lrange $only_lib 0 4]"
}
puts [format "PASS  hand-off %s: Liberty at %.2f V, %d pins as in the LEF, %d timing arc sets" \
        $label $nominal [llength $lib_pins] $arcs]

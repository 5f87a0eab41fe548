# INPUTS
foreach variable {CHECK_DEF SPARE_RADIUS SPARE_GROUPS_MIN} {
  if {![info exists ::env($variable)]} {
    puts "FAIL environment: $variable is not set"
    exit 1
  }
}
if {![file readable $::env(CHECK_DEF)]} {
  puts "FAIL input: cannot read $::env(CHECK_DEF)"
  exit 1
}

source [file dirname [info script]]/common/platform.tcl
source [file dirname [info script]]/common/spares.tcl
read_physical_views
if {[info exists ::env(LANE_LEF)]} {
  read_lef $::env(LANE_LEF)
}
read_def $::env(CHECK_DEF)

set failures 0
proc check {condition message} {
  set ok [uplevel 1 [list expr $condition]]
  puts "[expr {$ok ? "PASS" : "FAIL"}] $message"
  if {!$ok} {
    incr ::failures
  }
}

# GROUPS
set groups 0
set cells 0
set flops 0
set unplaced 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match spare_* [$inst getName]]} {
    continue
  }
  incr cells
  incr groups [string match spare_*_tie0 [$inst getName]]
  incr flops [expr {[[$inst getMaster] findMTerm CLK] ne "NULL"}]
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED FIXED}} {
    incr unplaced
  }
}
check {$groups >= $::env(SPARE_GROUPS_MIN) && $flops == $groups} \
  "$groups spare groups of $cells cells with $flops flops, at least $::env(SPARE_GROUPS_MIN) groups"
check {$unplaced == 0} "every spare placed ($unplaced not)"

# CELLS USED BY A CHANGE
# Each one listed as used must drive a net that something reads.
set used {}
if {[info exists ::env(SPARE_USED)]} {
  set channel [open $::env(SPARE_USED)]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^used (\S+)$} $line -> name]} {
      lappend used $name
    }
  }
  close $channel
  set idle {}
  foreach name $used {
    set inst [[ord::get_db_block] findInst $name]
    set loads 0
    if {$inst ne "NULL"} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          set loads [expr {[[$iterm getNet] getITermCount] - 1}]
        }
      }
    }
    if {$loads == 0} {
      lappend idle $name
    }
  }
  check {[llength $used] > 0 && [llength $idle] == 0} \
    "[llength $used] spare cells used by a change, each driving a load ([llength $idle] not: [lrange $idle 0 2])"
}

# TIES
set faults [spare_faults $used]
check {[llength $faults] == 0} "spare inputs tied, outputs open ([llength $faults] faults [lrange $faults 0 2])"

# REACH
set cover [spare_cover_um]
check {$cover <= $::env(SPARE_RADIUS)} [format "every row point within %.1f um of a group, limit %s" $cover $::env(SPARE_RADIUS)]

if {$failures > 0} {
  puts "spare check failed: $failures"
  exit 1
}
puts "spare check passed"

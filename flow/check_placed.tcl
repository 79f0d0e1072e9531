set failures {}

proc fail {message} {
  global failures
  puts "FAIL $message"
  lappend failures $message
}

# Collect the logger's lines of one command, warnings included.
proc logged {script} {
  utl::teeStringBegin
  set status [catch {uplevel 1 $script} message]
  set text [utl::teeStringEnd]
  if { $status } {
    append text "\n\[ERROR\] $message"
  }
  return $text
}

read_db $::env(FLOW_CHECK_ODB)
foreach lib $::env(FLOW_CHECK_LIBS) {
  read_liberty $lib
}
set block [ord::get_db_block]
set sdc $::env(FLOW_CHECK_SDC)
puts "checking [file tail $::env(FLOW_CHECK_ODB)] with [file tail $sdc]"

# CONSTRAINTS
# Every warning or error while the SDC is read fails, above all a name that matches nothing.
set text [logged { read_sdc $sdc }]
foreach line [split $text "\n"] {
  if { [regexp {\[(WARNING|ERROR)[^\]]*\]|^Error|^Warning} $line] } {
    fail "sdc: $line"
  }
}

# TIMING SETUP
if { $::env(FLOW_CHECK_TIMING) } {
  set text [logged {
    check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops \
      -generated_clocks
  }]
  # Spare flops have their clock tied until an ECO uses them, so a list of unclocked or
  # unconstrained pins passes when every pin in it belongs to a spare.
  set prefix spare_
  set header ""
  set listed 0
  set spares 0
  foreach line [concat [split $text "\n"] [list "end of report"]] {
    set item [string trim $line]
    if { $item eq "" } {
      continue
    }
    if { [regexp {^Warning: There (?:are|is) (\d+) } $item -> count] || $item eq "end of report" } {
      if { $header ne "" && ($spares != $listed || $spares != $header_count) } {
        fail "check_setup: $header ([expr {$listed - $spares}] of them not spares)"
      } elseif { $header ne "" } {
        puts "spare pins in check_setup: $header"
      }
      set header [expr {$item eq "end of report" ? "" : $item}]
      set header_count [expr {$header eq "" ? 0 : $count}]
      set listed 0
      set spares 0
    } elseif { $header ne "" } {
      incr listed
      if { [string match "${prefix}*" $item] } {
        incr spares
      } else {
        fail "check_setup: $item"
      }
    } else {
      fail "check_setup: $item"
    }
  }
}

# MACROS
set core [$block getCoreArea]
set grid [expr { max(1, [[ord::get_db_tech] getManufacturingGrid]) }]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
if { [llength $macros] != 12 } {
  fail "macros: [llength $macros] found, 12 expected"
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if { [$inst getPlacementStatus] ni {FIRM LOCKED COVER} } {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if { [$inst getOrient] ni {R0 R180 MX MY} } {
    fail "macro $name is turned to [$inst getOrient]"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
       || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    fail "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if { $x % $grid || $y % $grid } {
    fail "macro $name at ($x, $y) is off the manufacturing grid"
  }
}
foreach first $macros {
  set a [$first getBBox]
  foreach second [lrange $macros [expr { [lsearch $macros $first] + 1 }] end] {
    set b [$second getBBox]
    if { [$a xMin] < [$b xMax] && [$b xMin] < [$a xMax]
         && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax] } {
      fail "macros [$first getName] and [$second getName] overlap"
    }
  }
}

# SUPPLIES
# Every supply pin needs a supply net. Cells are not legalized after global placement, so only
# the fixed instances (macros, taps) are checked against the grid's shapes.
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { $type ni {POWER GROUND} } {
      continue
    }
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] ne $type } {
      fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} } {
    continue
  }
  set text [logged { check_power_grid -net [$net getName] -floorplanning }]
  foreach line [split $text "\n"] {
    if { [regexp {\[(WARNING|ERROR) PSM|^\[ERROR\]} $line] } {
      fail "grid [$net getName]: $line"
    }
  }
}

if { [llength $failures] } {
  puts "[llength $failures] failures"
  exit 1
}
puts "PASS constraints, timing setup, macros and supplies"

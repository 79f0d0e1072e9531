set failures 0
set lines {}
set details {}

proc say {line} {
  global lines
  puts $line
  lappend lines $line
}

proc judge {name value limit passed} {
  global failures
  if { !$passed } {
    incr failures
  }
  say [format "%-4s %-28s %-22s limit %s" [expr { $passed ? "PASS" : "FAIL" }] $name $value $limit]
}

proc write_report {} {
  global lines details
  if { [info exists ::env(CLOCK_REPORT)] && $::env(CLOCK_REPORT) ne "" } {
    file mkdir [file dirname $::env(CLOCK_REPORT)]
    set out [open $::env(CLOCK_REPORT) w]
    puts $out [join [concat $lines $details] "\n"]
    close $out
  }
}

proc stop {message} {
  say "FAIL $message"
  write_report
  exit 1
}

proc limit {name default} {
  if { [info exists ::env($name)] && $::env($name) ne "" } {
    if { ![string is double -strict $::env($name)] } {
      stop "$name is not a number: $::env($name)"
    }
    return $::env($name)
  }
  return $default
}

# INPUTS
foreach name {CLOCK_ODB CLOCK_SDC CLOCK_CORNER CLOCK_REPORT} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    stop "$name is not set"
  }
}
foreach name {CLOCK_ODB CLOCK_SDC} {
  if { ![file readable $::env($name)] } {
    stop "$name: no file $::env($name)"
  }
}
set corner $::env(CLOCK_CORNER)
if { $corner ni {SS TT FF} } {
  stop "CLOCK_CORNER is $corner, not SS, TT or FF"
}
set spef ""
if { [info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne "" } {
  set spef $::env(CLOCK_SPEF)
  if { ![file readable $spef] } {
    stop "CLOCK_SPEF: no file $spef"
  }
}
set platform [file normalize [file join [file dirname [info script]] .. build platform asap7_m7]]
if { [info exists ::env(CLOCK_PLATFORM)] && $::env(CLOCK_PLATFORM) ne "" } {
  set platform $::env(CLOCK_PLATFORM)
}
set insertion_limit [limit CLOCK_INSERTION_MAX_PS 350]
set skew_limit [limit CLOCK_SKEW_MAX_PS 80]
set slew_limit [limit CLOCK_SLEW_MAX_PS 60]
set offset_limit [limit CLOCK_PORT_OFFSET_MAX_PS 45]
say "clock tree of [file tail $::env(CLOCK_ODB)] at $corner with [file tail $::env(CLOCK_SDC)]"

# DATABASE AND LIBERTY
read_db $::env(CLOCK_ODB)
set block [ord::get_db_block]
set libraries {}
foreach vt {L R SL} {
  foreach family {AO_%s_211120 INVBUF_%s_220122 OA_%s_211120 SIMPLE_%s_211120 SEQ_%s_220123} {
    set stem [format $family ${vt}VT_${corner}_nldm]
    set found [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_$stem.lib*]
    if { [llength $found] != 1 } {
      stop "liberty asap7sc7p5t_$stem: [llength $found] files in $platform/lib/NLDM"
    }
    lappend libraries [lindex $found 0]
  }
}
lappend libraries $platform/lib/NLDM/fakeram_256x128.lib $platform/lib/NLDM/fakeram7_128x64.lib
foreach library $libraries {
  if { ![file readable $library] } {
    stop "no liberty $library"
  }
  read_liberty $library
}

# CONSTRAINTS
# The SDC takes its port references from the built tree only with this flag set.
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set clock [get_clocks -quiet core_clk]
if { [llength $clock] != 1 } {
  stop "the SDC defines no core_clk"
}
set_propagated_clock [all_clocks]
set period [get_property $clock period]
set scale [expr { [sta::unit_scale time] * 1e12 }]

# PARASITICS
set routed 0
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL" } {
    set routed 1
    break
  }
}
if { $spef ne "" } {
  read_spef $spef
  set parasitics "read from [file tail $spef]"
} elseif { $routed } {
  set rules $platform/rcx_patterns.rules
  if { ![file readable $rules] } {
    stop "no extraction rules $rules"
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rules
  # The timer takes extracted parasitics only through a SPEF.
  set extracted [file rootname $::env(CLOCK_REPORT)].spef
  file mkdir [file dirname $extracted]
  write_spef $extracted
  read_spef $extracted
  file delete $extracted
  set parasitics "extracted with [file tail $rules]"
} else {
  # The tree nets above the leaves are routed on M6 and M7, and the tree step builds with M6.
  set clock_layer M6
  if { [info exists ::env(CLOCK_WIRE_LAYER)] && $::env(CLOCK_WIRE_LAYER) ne "" } {
    set clock_layer $::env(CLOCK_WIRE_LAYER)
  }
  source $platform/setRC.tcl
  set_wire_rc -clock -layer $clock_layer
  estimate_parasitics -placement
  set parasitics "estimated from placement, clock wires as $clock_layer"
}
say "INFO parasitics $parasitics"

# TREE WALK
# Each sink keeps the parity of inverters above it, so that an inverted sink is timed from the
# falling source edge.
proc sta_pin {iterm} {
  set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  if { $pin eq "NULL" } {
    stop "the timer has no pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return $pin
}

set port [$block findBTerm core_clk]
if { $port eq "NULL" || [$port getNet] eq "NULL" } {
  stop "no core_clk port with a net"
}
set tree_pins [list [get_ports core_clk]]
set registers {}
set macros {}
set gates {}
set repeaters 0
set other_cells {}
set clock_as_data {}
set seen [dict create]
set frontier [list [list [$port getNet] 0]]
while { [llength $frontier] } {
  set next {}
  foreach entry $frontier {
    lassign $entry net parity
    if { [dict exists $seen [$net getId]] } {
      continue
    }
    dict set seen [$net getId] 1
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] && [[$iterm getMTerm] getIoType] ne "INPUT" } {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [sta_pin $iterm]
      if { [$master isBlock] } {
        lappend macros [list $pin $parity]
        lappend tree_pins $pin
      } elseif { [string match ICG* [$master getName]] } {
        if { [[$iterm getMTerm] getName] ne "CLK" } {
          lappend clock_as_data [get_full_name $pin]
          continue
        }
        lappend gates [list $pin $parity]
        lappend tree_pins $pin
        set output [$inst findITerm GCLK]
        lappend tree_pins [sta_pin $output]
        if { [$output getNet] ne "NULL" } {
          lappend next [list [$output getNet] $parity]
        }
      } elseif { [$master isSequential] } {
        if { [get_property $pin is_register_clock] } {
          lappend registers [list $pin $parity]
          lappend tree_pins $pin
        } else {
          lappend clock_as_data [get_full_name $pin]
        }
      } else {
        set name [$master getName]
        if { [regexp {^(BUF|HB|INV|CKINV)} $name] } {
          incr repeaters
        } else {
          lappend other_cells "[$inst getName] ($name)"
        }
        set inverted [expr { [regexp {^(INV|CKINV)} $name] ? !$parity : $parity }]
        lappend tree_pins $pin
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
            lappend tree_pins [sta_pin $output]
            lappend next [list [$output getNet] $inverted]
          }
        }
      }
    }
  }
  set frontier $next
}

# TREE AND SINKS
judge "tree built" "$repeaters repeaters" "at least 1" [expr { $repeaters > 0 }]
set block_count 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    incr block_count
  }
}
set timed [llength [all_registers -clock core_clk -clock_pins]]
set walked [expr { [llength $registers] + [llength $macros] }]
judge "sinks" "[llength $registers] regs [llength $macros] macros" "all $timed of the timer" \
  [expr { [llength $registers] > 0 && $walked == $timed }]
judge "macro clock pins on tree" "[llength $macros] of $block_count" "every macro" \
  [expr { [llength $macros] == $block_count }]
say "INFO clock gates on the tree: [llength $gates]"
if { [llength $other_cells] } {
  say "INFO logic cells on the tree: [llength $other_cells] ([lrange $other_cells 0 4])"
}
if { [llength $clock_as_data] } {
  say "INFO clock on data pins: [llength $clock_as_data] ([lrange $clock_as_data 0 4])"
}

# ARRIVALS
# An arrival is taken midway between its early and late value, as the SDC's mean arrival is, so
# the 5% derates do not enter the tree's figures. The latest late arrival is given beside it.
proc active_edge {pin} {
  set edges [[lindex [$pin vertices] 0] out_edge_iterator]
  set active ""
  while { [$edges has_next] } {
    set edge [$edges next]
    if { [$edge role] in {"Reg Clk to Q" setup "Latch En to Q"} } {
      set active [[lindex [$edge timing_arcs] 0] from_edge_name]
      break
    }
  }
  $edges finish
  return $active
}

proc arrival {pin parity} {
  global period scale unmeasured
  set edge [active_edge $pin]
  if { $edge ni {rise fall} } {
    lappend unmeasured "[get_full_name $pin] (no active edge)"
    return {}
  }
  set early [get_property $pin arrival_min_$edge]
  set late [get_property $pin arrival_max_$edge]
  if { ![string is double -strict $early] || ![string is double -strict $late]
       || abs($early) > 1e20 || abs($late) > 1e20 } {
    lappend unmeasured "[get_full_name $pin] ($early, $late)"
    return {}
  }
  # The SDC gives core_clk no waveform, so its falling edge is at half the period.
  set source [expr { ($edge eq "fall") != $parity ? $period / 2.0 : 0.0 }]
  return [list [expr { (($early + $late) / 2.0 - $source) * $scale }] \
            [expr { ($late - $source) * $scale }]]
}

# Insertion counts from the core_clk pin. The SDC's driving cell gives the pin its slew; any delay
# that the timer puts on the pin itself is taken off every arrival.
set clock_port [sta::find_pin core_clk]
set port_early [get_property $clock_port arrival_min_rise]
set port_late [get_property $clock_port arrival_max_rise]
if { ![string is double -strict $port_early] || ![string is double -strict $port_late]
     || abs($port_early) > 1e20 || abs($port_late) > 1e20 } {
  stop "no arrival at the core_clk pin"
}
set port_time [expr { ($port_early + $port_late) / 2.0 * $scale }]
set port_slew [expr { [get_property $clock_port slew_max_rise] * $scale }]
say [format "INFO core_clk pin arrival %.1f ps, slew %.1f ps" $port_time $port_slew]

set unmeasured {}
set times [dict create]
set late_worst -1e30
foreach entry [concat $registers $macros] {
  lassign $entry pin parity
  set measured [arrival $pin $parity]
  if { [llength $measured] } {
    dict set times [get_full_name $pin] [expr { [lindex $measured 0] - $port_time }]
    set late_worst [expr { max($late_worst, [lindex $measured 1] - $port_time) }]
  }
}
judge "sinks timed" "[dict size $times] of $walked" "every sink" [expr { [llength $unmeasured] == 0 }]
foreach item [lrange $unmeasured 0 9] {
  say "  untimed $item"
}
if { [dict size $times] == 0 } {
  stop "no sink with an arrival"
}

set register_names [lmap entry $registers { get_full_name [lindex $entry 0] }]
set register_times {}
foreach name $register_names {
  if { [dict exists $times $name] } {
    lappend register_times [dict get $times $name]
  }
}
set values [dict values $times]
set earliest [tcl::mathfunc::min {*}$values]
set latest [tcl::mathfunc::max {*}$values]
if { ![llength $register_times] } {
  stop "no register sink with an arrival"
}
set mean [expr { [tcl::mathop::+ {*}$register_times] / [llength $register_times] }]
say [format "INFO insertion earliest %.1f ps, register mean %.1f ps, latest late %.1f ps" \
       $earliest $mean $late_worst]
judge "insertion" [format "%.1f ps" $latest] "$insertion_limit ps" [expr { $latest <= $insertion_limit }]
judge "skew" [format "%.1f ps" [expr { $latest - $earliest }]] "$skew_limit ps" \
  [expr { $latest - $earliest <= $skew_limit }]

# SLEW
# The kit's limit of 60 ps on clock pins holds at the typical corner, the others are reported.
set slews {}
foreach pin $tree_pins {
  set slew [get_property $pin slew_max]
  if { ![string is double -strict $slew] || abs($slew) > 1e20 } {
    stop "no slew at [get_full_name $pin]: $slew"
  }
  lappend slews [list [expr { $slew * $scale }] [get_full_name $pin]]
}
set slews [lsort -real -decreasing -index 0 $slews]
set above 0
foreach entry $slews {
  if { [lindex $entry 0] > $slew_limit } {
    incr above
  }
}
set worst_slew [lindex $slews 0 0]
set slew_value [format "%.1f ps, %d above" $worst_slew $above]
if { $corner eq "TT" } {
  judge "clock slew" $slew_value "$slew_limit ps" [expr { $above == 0 }]
} else {
  say [format "INFO %-28s %-22s limit %s ps at TT" "clock slew" $slew_value $slew_limit]
}

# PORT REGISTERS
set inputs {}
set outputs {}
foreach interface [get_ports {bin_* ls_* desc_* out_*}] {
  if { [get_property $interface direction] eq "input" } {
    lappend inputs $interface
  } elseif { [get_property $interface direction] eq "output" } {
    lappend outputs $interface
  }
}
if { ![llength $inputs] || ![llength $outputs] } {
  stop "interface ports: [llength $inputs] inputs, [llength $outputs] outputs"
}
set clock_pins [dict create]
foreach name [dict keys $times] {
  regexp {^(.*)/[^/]+$} $name -> owner
  dict set clock_pins $owner $name
}
set port_sinks [dict create]
set port_gates {}
set ends [concat [get_fanout -from $inputs -endpoints_only -flat] \
            [get_fanin -to $outputs -startpoints_only -flat]]
foreach pin $ends {
  if { ![regexp {^(.*)/[^/]+$} [get_full_name $pin] -> owner] } {
    continue
  }
  if { [dict exists $clock_pins $owner] } {
    dict set port_sinks [dict get $clock_pins $owner] 1
  } else {
    lappend port_gates [get_full_name $pin]
  }
}
if { ![dict size $port_sinks] } {
  stop "no register found on the interface ports' paths"
}
set offsets {}
foreach name [dict keys $port_sinks] {
  set offset [expr { [dict get $times $name] - $mean }]
  lappend offsets [list [expr { abs($offset) }] $offset $name]
}
set offsets [lsort -real -decreasing -index 0 $offsets]
set worst_offset [lindex $offsets 0 0]
judge "port register offset" [format "%.1f ps, %d regs" $worst_offset [dict size $port_sinks]] \
  "$offset_limit ps" [expr { $worst_offset <= $offset_limit }]
# A port path into a clock gate's enable is checked against the gate's own clock pin, which lies
# higher in the tree than the registers. It is shown, not held.
set gate_clocks [dict create]
foreach entry $gates {
  lassign $entry pin parity
  regexp {^(.*)/[^/]+$} [get_full_name $pin] -> owner
  dict set gate_clocks $owner $entry
}
foreach name $port_gates {
  regexp {^(.*)/[^/]+$} $name -> owner
  if { [dict exists $gate_clocks $owner] } {
    set measured [arrival {*}[dict get $gate_clocks $owner]]
    if { ![llength $measured] } {
      stop "no arrival at the clock pin of $owner"
    }
    set measured [lmap value $measured { expr { $value - $port_time } }]
    say [format "INFO port path into clock gate %s, its clock at %.1f ps (%+.1f ps from the mean)" \
           $name [lindex $measured 0] [expr { [lindex $measured 0] - $mean }]]
  } else {
    say "INFO port path ends at $name, not at a tree sink"
  }
}

# TRUNK
# The nets from the port down to the first net that fans out, as the tree step marks them.
proc wire_layers {wire} {
  set lengths [dict create]
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set last {}
  while { 1 } {
    set op [$decoder next]
    if { $op == $odb::dbWireDecoder_END_DECODE } {
      break
    }
    if { $op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
                   $odb::dbWireDecoder_VWIRE] } {
      set last {}
    } elseif { $op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT] } {
      set layer [[$decoder getLayer] getName]
      set point [$decoder getPoint]
      if { [llength $last] && [lindex $last 0] eq $layer } {
        dict incr lengths $layer [expr { abs([lindex $point 0] - [lindex $last 1])
                                         + abs([lindex $point 1] - [lindex $last 2]) }]
      } elseif { ![dict exists $lengths $layer] } {
        dict set lengths $layer 0
      }
      set last [list $layer {*}[lrange $point 0 1]]
    } elseif { $op in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA] } {
      if { [llength $last] } {
        set last [list [[$decoder getLayer] getName] {*}[lrange $last 1 2]]
      }
    } elseif { $op == $odb::dbWireDecoder_RECT && ![dict exists $lengths [[$decoder getLayer] getName]] } {
      dict set lengths [[$decoder getLayer] getName] 0
    }
  }
  return $lengths
}

proc loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend found $iterm
    }
  }
  return $found
}

set micron [$block getDbUnitsPerMicron]
# The trunk is every net on the tree step's wide rule. A tree without one is followed down from
# the pin to the first net that fans out.
set trunk {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if { $rule ne "NULL" && [$rule getName] eq "foc_trunk" } {
    lappend trunk $net
  }
}
if { ![llength $trunk] } {
  set net [$port getNet]
  while { $net ne "NULL" } {
    lappend trunk $net
    set loads [loads $net]
    set net "NULL"
    if { [llength $loads] == 1 } {
      set inst [[lindex $loads 0] getInst]
      if { [regexp {^(BUF|CLKBUF)} [[$inst getMaster] getName]] } {
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
            set net [$output getNet]
          }
        }
      }
    }
  }
}

# Where a trunk driver stands: below the macro columns, east of them, or in the channel or band
# between two columns.
set macro_boxes {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
proc zone {x y} {
  global macro_boxes micron
  set west -1
  set east -1
  set south 1
  foreach box $macro_boxes {
    lassign $box x0 y0 x1 y1
    if { $y >= $y0 } {
      set south 0
    }
    if { $y < $y0 - 2 * $micron || $y > $y1 + 2 * $micron } {
      continue
    }
    if { $x >= $x0 && $x <= $x1 } {
      return "inside a macro"
    }
    if { $x1 <= $x && ($west < 0 || $x1 > $west) } {
      set west $x1
    }
    if { $x0 >= $x && ($east < 0 || $x0 < $east) } {
      set east $x0
    }
  }
  if { $south } {
    return "south of the columns"
  }
  if { $east < 0 } {
    return "east region"
  }
  if { $west < 0 } {
    return "west of the columns"
  }
  return [format "gap of %.1f um between columns" [expr { ($east - $west) / double($micron) }]]
}

set trunk_total 0
set trunk_upper 0
set misplaced 0
foreach net $trunk {
  set rule [$net getNonDefaultRule]
  set rule [expr { $rule eq "NULL" ? "default rule" : "rule [$rule getName]" }]
  set fanout [llength [loads $net]]
  if { [$net getWire] ne "NULL" } {
    set used {}
    dict for {layer length} [wire_layers [$net getWire]] {
      if { $length > 0 } {
        lappend used [format "%s %.1f um" $layer [expr { $length / double($micron) }]]
        incr trunk_total $length
        if { $layer in {M6 M7} } {
          incr trunk_upper $length
        }
      }
    }
    set routing "wires [join $used {, }]"
  } elseif { [llength [$net getGuides]] } {
    # A guide's long side stands for its wire, so a via stack counts as one gcell.
    set guides [dict create]
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      dict incr guides [[$guide getLayer] getName] [expr { max([$box dx], [$box dy]) }]
    }
    set routing "guide spans [join [lmap layer [lsort [dict keys $guides]] {
      format "%s %.1f um" $layer [expr { [dict get $guides $layer] / double($micron) }] }] {, }]"
  } else {
    set routing "not routed"
  }
  set driver [$net getFirstOutput]
  if { $driver ne "NULL" } {
    lassign [[$driver getInst] getLocation] x y
    set where [zone $x $y]
    if { $where eq "inside a macro" } {
      incr misplaced
    }
    set routing [format "%s, driver %s at %.1f %.1f, %s" $routing [[$driver getInst] getName] \
      [expr { $x / double($micron) }] [expr { $y / double($micron) }] $where]
  }
  say "INFO trunk [$net getName]: fanout $fanout, $rule, $routing"
}
judge "trunk drivers beside macros" "$misplaced inside" "none inside" [expr { $misplaced == 0 }]
# On a routed database the trunk's wires lie on M6 and M7, apart from the short runs at pins.
if { $trunk_total > 0 } {
  set share [expr { 100.0 * $trunk_upper / $trunk_total }]
  judge "trunk wire on M6 and M7" [format "%.1f%% of %.1f um" $share [expr { $trunk_total / double($micron) }]] \
    "90%" [expr { $share >= 90.0 }]
}

# REPORT
set ranked [lsort -real -decreasing -index 1 [lmap {name value} $times { list $name $value }]]
lappend details "" "latest sinks (ps)"
foreach entry [lrange $ranked 0 19] {
  lappend details [format "  %8.1f %s" [lindex $entry 1] [lindex $entry 0]]
}
lappend details "" "earliest sinks (ps)"
foreach entry [lrange [lreverse $ranked] 0 19] {
  lappend details [format "  %8.1f %s" [lindex $entry 1] [lindex $entry 0]]
}
lappend details "" "port registers farthest from the mean (ps, signed)"
foreach entry [lrange $offsets 0 19] {
  lappend details [format "  %+8.1f %s" [lindex $entry 1] [lindex $entry 2]]
}
lappend details "" "highest clock slews (ps)"
foreach entry [lrange $slews 0 19] {
  lappend details [format "  %8.1f %s" {*}$entry]
}
if { $failures } {
  stop "$failures clock figures missed at $corner"
}
say "PASS clock tree at $corner"
write_report

set start [clock seconds]
set platform $::env(VIEWS_PLATFORM)
source $platform/liberty_suppressions.tcl
read_db $::env(VIEWS_ODB)
foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
set block [ord::get_db_block]
set design [$block getName]

# ABSTRACT AND NETLIST
if { [info exists ::env(VIEWS_LEF)] } {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS_LEF)

  # Every pin must keep the layers of its shapes, and no shape may lie above the top layer.
  set top_level [[[ord::get_db_tech] findLayer $::env(VIEWS_TOP_LAYER)] getRoutingLevel]
  set stream [open $::env(VIEWS_LEF)]
  set section ""
  set written {}
  while { [gets $stream line] >= 0 } {
    if { [regexp {^\s*PIN\s+(\S+)} $line -> section] } {
      continue
    }
    if { [regexp {^\s*OBS\M} $line] } {
      set section ""
      continue
    }
    if { [regexp {^\s*LAYER\s+(\S+)} $line -> name] } {
      set layer [[ord::get_db_tech] findLayer $name]
      if { [$layer getRoutingLevel] > $top_level } {
        utl::error FLW 941 "abstract has a shape on $name, above $::env(VIEWS_TOP_LAYER)"
      }
      if { $section ne "" } {
        dict lappend written $section $name
      }
    }
  }
  close $stream
  foreach bterm [$block getBTerms] {
    set drawn {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend drawn [[$box getTechLayer] getName]
      }
    }
    set name [$bterm getName]
    set listed [expr { [dict exists $written $name] ? [dict get $written $name] : {} }]
    if { [lsort -unique $drawn] ne [lsort -unique $listed] } {
      utl::error FLW 942 "abstract pin $name is on [lsort -unique $listed], drawn on [lsort -unique $drawn]"
    }
  }
  puts "abstract: $::env(VIEWS_LEF), [dict size $written] pins on their own layers, nothing above $::env(VIEWS_TOP_LAYER)"
}

# Fill, decap and taps have no Liberty cell, and a cell that has signal pins but none is an
# error, because the netlist would then carry a cell that no timing view knows.
if { [info exists ::env(VIEWS_VERILOG)] } {
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if { [get_lib_cells -quiet */[$master getName]] ne {} } {
        continue
      }
      foreach mterm [$master getMTerms] {
        if { [$mterm getSigType] ni {POWER GROUND} } {
          utl::error FLW 940 "[$master getName] has signal pins but no Liberty cell"
        }
      }
      lappend physical [$master getName]
    }
  }
  set removed {}
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if { $name in $physical } {
      dict incr removed $name
    }
  }
  write_verilog -remove_cells $physical $::env(VIEWS_VERILOG)
  set count [tcl::mathop::+ 0 {*}[dict values $removed]]
  puts "netlist: $::env(VIEWS_VERILOG), $count physical cells left out ([join [lsort [dict keys $removed]] {, }])"
}

if { ![info exists ::env(VIEWS_LIB)] } {
  puts "elapsed: [expr { [clock seconds] - $start }] s"
  exit
}

# PARASITICS
# Extraction needs routed wires. A database from before detailed routing gets estimates from
# its global routes, or from placement when it has none, with the clock wires on M5's RC as
# in the tree step. The parasitics come before the SDC, whose port budgets pick their
# reference registers by clock arrival as the SDC is read.
set wired 0
set guided 0
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    continue
  }
  if { [$net getWire] ne "NULL" } {
    incr wired
  } elseif { [llength [$net getGuides]] } {
    incr guided
  }
}
set spef $::env(VIEWS_SPEF)
if { $wired } {
  puts "parasitics: $wired signal nets have wires, extracting"
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  file delete $design.totCap
  read_spef $spef
} elseif { $guided } {
  puts "parasitics: no signal wires, $guided nets with route guides, estimating from global routes"
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -global_routing -spef_file $spef
} else {
  puts "parasitics: no signal wires or route guides, estimating from placement"
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement -spef_file $spef
}

# CONSTRAINTS
# The views are written in functional mode, with scan enable held by case analysis. The models
# are read from a copy of the SDC without set_driving_cell, because write_timing_model would
# add the port driver's delay to every arc, and OpenSTA has no command that takes a driving
# cell off a port once it is set.
unset -nocomplain ::env(FOC_TEST_PORTS_FREE)
set ::clock_tree_built 1
set stream [open $::env(VIEWS_SDC)]
set text [read $stream]
close $stream
set driver_pattern {^[ \t]*set_driving_cell\M(?:[^\n]*\\\n)*[^\n]*$}
set drivers [regexp -all -inline -line $driver_pattern $text]
set dropped [regsub -all -line $driver_pattern $text {} text]
set view_sdc $::env(VIEWS_WORK)/views_$::env(VIEWS_CORNER).sdc
set stream [open $view_sdc w]
puts -nonewline $stream $text
close $stream
read_sdc $view_sdc
puts "constraints: $view_sdc, $dropped set_driving_cell dropped"

# TIMING MODEL
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
set lib $::env(VIEWS_LIB)
write_timing_model -library_name ${design}_$::env(VIEWS_CORNER) -cell_name $design $lib

# DERATED ARCS
# write_timing_model sets the SDC's derates aside while it times the block, so every setup,
# hold and clock-to-output value it writes is nominal, short by 5% of both the data and the
# clock path. Each is timed again here with the derates, the port exceptions and the boundary
# driver in force, from or to the edge at the clock pin and without uncertainty, and written
# over the tool's value. The reset ports' setup values then carry their one-period bound
# rather than a recovery check.
set stream [open $lib]
set text [read $stream]
close $stream
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]
foreach command $drivers {
  eval [string map {"\\\n" " "} $command]
}

# OpenSTA keeps each net's reduced parasitics, with the port loads and drivers that were set
# when they were first reduced. A set_load or set_driving_cell given after the first timing
# update then changes nothing, or changes only part of the load: on r12's ls_tready, set_load 0
# still timed the SDC's 5 fF and set_load 17.39 timed 17.4 fF of the 23.0 it meant. The
# parasitics are read again after every such change, which took the loads as set.
proc refresh_parasitics {} {
  read_spef $::spef
}
refresh_parasitics

# Timing groups with their pin, clock pin and type. The tool writes no group deeper than one
# level.
set pins [regexp -all -indices -inline {pin\("([^"]+)"\)} $text]
set arcs {}
foreach span [regexp -all -indices -inline {timing\(\) \{(?:[^{}]|\{[^{}]*\})*\}} $text] {
  lassign $span first last
  while { [llength $pins] > 2 && [lindex $pins 2 0] < $first } {
    set pins [lrange $pins 2 end]
  }
  set group [string range $text $first $last]
  regexp {related_pin : "([^"]+)"} $group -> related
  regexp {timing_type : (\w+)} $group -> type
  if { $type in {setup_rising hold_rising rising_edge} } {
    regexp -start [lindex $pins 0 1] {capacitance : ([0-9.]+)} $text -> capacitance
    lappend arcs [list $first $last [string range $text {*}[lindex $pins 1]] $related $type \
      $capacitance]
  }
}

# Port budgets from the edge at the clock pin
proc pin_clock {pin} {
  foreach clock [all_clocks] {
    if { [get_full_name [get_property $clock sources]] eq $pin } {
      return $clock
    }
  }
  utl::error FLW 944 "no clock is defined at $pin"
}
set budgets {}
foreach arc $arcs {
  lassign $arc - - pin related type
  if { [dict exists $budgets $pin $related] } {
    continue
  }
  set add [expr { [dict exists $budgets $pin] ? "-add_delay" : "" }]
  if { $type eq "rising_edge" } {
    set_output_delay 0 -clock [pin_clock $related] {*}$add [get_ports $pin]
  } else {
    set_input_delay 0 -clock [pin_clock $related] {*}$add [get_ports $pin]
  }
  dict set budgets $pin $related 1
}

# The chip's timer adds the driver's delay up to the model's pin, so the arrival at the pin's
# loads is taken off each value. It is taken off at its early figure and added back at its
# late one, which leaves the values a few ps on the safe side. A port without early paths, such
# as a reset with no hold check, has its late figure used for both.
proc pin_arrival {pin side edge} {
  set loads [get_pins -of_objects [get_nets $pin] -filter "direction==input"]
  foreach try [list $side [expr { $side eq "min" ? "max" : "min" }]] {
    set times {}
    foreach load $loads {
      set time [get_property $load arrival_${try}_$edge]
      if { abs($time) < 1e6 } {
        lappend times $time
      }
    }
    if { $times ne {} } {
      return [tcl::mathfunc::$side {*}$times]
    }
  }
  utl::error FLW 946 "no arrival at the loads of $pin"
}

proc arc_time {pin clock type edge side} {
  if { $type eq "rising_edge" } {
    set paths [find_timing_paths -from $clock -${edge}_to [get_ports $pin] -path_delay $side]
  } else {
    set paths [find_timing_paths -${edge}_from [get_ports $pin] -to $clock -path_delay $side]
  }
  if { $paths eq {} } {
    utl::error FLW 945 "no $side path for the $type arc of $pin"
  }
  set slack [get_property [lindex $paths 0] slack]
  set source [get_full_name [get_property $clock sources]]
  if { $type eq "rising_edge" && $side eq "min" } {
    return [expr { $slack - [pin_arrival $source max rise] }]
  }
  if { $type eq "rising_edge" } {
    return [expr { [get_property $clock period] - $slack - [pin_arrival $source min rise] }]
  }
  if { $type eq "setup_rising" } {
    return [expr { [get_property $clock period] - $slack - [pin_arrival $pin min $edge] \
      + [pin_arrival $source max rise] }]
  }
  return [expr { -$slack - [pin_arrival $source min rise] + [pin_arrival $pin max $edge] }]
}

# Clock to output
# A timer looks the table up at the external load plus the pin's own capacitance. Each output
# is timed without external load and at its own table's largest load less that capacitance,
# and the tool's table is stretched between the two. The tables' load index follows the
# output's driver (it ends at 23.04 fF behind an HB3xp67 and at 46.08 fF or more behind larger
# buffers), so each output takes the index of its own table. A Liberty arc has one table, so the
# late clock-to-output goes into the corner's model and the early one into a second model of
# the corner (the min view), which a chip's timer reads for its minimum delays (read_liberty -min
# in OpenSTA). The two models differ only in those tables.
set table_pattern {(cell_EDGE\(\w+\) \{\s*index_1\("([^"]+)"\);\s*values\(")([^"]+)}
set outputs [lsearch -all -inline -index 4 $arcs rising_edge]
proc table_loads {group} {
  regexp [string map {EDGE rise} $::table_pattern] $group -> - index
  return [split [string map {" " ""} $index] ,]
}
set times {}
foreach step {0 1} {
  foreach arc $outputs {
    lassign $arc first last pin related type capacitance
    set loads [table_loads [string range $text $first $last]]
    set_load [expr { $step * ([lindex $loads end] - $capacitance) }] [get_ports $pin]
  }
  refresh_parasitics
  foreach arc $outputs {
    lassign $arc first last pin related type
    set group [string range $text $first $last]
    foreach edge {rise fall} {
      if { [regexp [string map [list EDGE $edge] $table_pattern] $group] } {
        foreach side {max min} {
          dict lappend times [list $first $edge $side] \
            [arc_time $pin [pin_clock $related] $type $edge $side]
        }
      }
    }
  }
}

proc table_value {loads values load} {
  set index 1
  while { $index < [llength $loads] - 1 && [lindex $loads $index] < $load } {
    incr index
  }
  lassign [lrange $loads [expr { $index - 1 }] $index] x0 x1
  lassign [lrange $values [expr { $index - 1 }] $index] y0 y1
  return [expr { $y0 + ($load - $x0) * ($y1 - $y0) / ($x1 - $x0) }]
}

# Rewritten from the end of the file, so that the spans still to come stay in place. The min
# view starts from the same text and takes the same setup and hold values.
set constraint_pattern {(EDGE_constraint\(scalar\) \{\s*values\(")([-0-9.]+)}
set shifts {}
set min_text $text
foreach arc [lreverse $arcs] {
  lassign $arc first last pin related type capacitance
  set group [string range $text $first $last]
  set min_group $group
  foreach edge {rise fall} {
    if { $type eq "rising_edge" } {
      if { ![dict exists $times [list $first $edge max]] } {
        continue
      }
      set pattern [string map [list EDGE $edge] $table_pattern]
      regexp $pattern $group -> - index values
      set loads [split [string map {" " ""} $index] ,]
      set values [split [string map {" " ""} $values] ,]
      set base [table_value $loads $values $capacitance]
      foreach side {max min} name {"clock to output" "early clock to output"} {
        lassign [dict get $times [list $first $edge $side]] low high
        set scale [expr { ($high - $low) / ([lindex $values end] - $base) }]
        set scaled [lmap value $values { format %.5f [expr { $low + ($value - $base) * $scale }] }]
        if { $side eq "max" } {
          regsub $pattern $group "\\1[join $scaled ,]" group
        } else {
          regsub $pattern $min_group "\\1[join $scaled ,]" min_group
        }
        dict lappend shifts $name [expr { $low - $base }]
      }
    } else {
      set pattern [string map [list EDGE $edge] $constraint_pattern]
      if { [regexp $pattern $group -> - old] } {
        set check [lindex [split $type _] 0]
        set side [expr { $check eq "setup" ? "max" : "min" }]
        set new [arc_time $pin [pin_clock $related] $type $edge $side]
        regsub $pattern $group "\\1[format %.5f $new]" group
        regsub $pattern $min_group "\\1[format %.5f $new]" min_group
        dict lappend shifts $check [expr { $new - $old }]
      }
    }
  }
  set text [string replace $text $first $last $group]
  set min_text [string replace $min_text $first $last $min_group]
}
set min_lib $::env(VIEWS_MIN_LIB)
set library ${design}_$::env(VIEWS_CORNER)
if { ![regsub "^library \\($library\\)" $min_text "library (${library}_min)" min_text] } {
  utl::error FLW 947 "timing model does not open with library ($library)"
}
foreach {path content} [list $lib $text $min_lib $min_text] {
  set stream [open $path w]
  puts -nonewline $stream $content
  close $stream
}
set summary {}
dict for {name values} $shifts {
  set values [lsort -real $values]
  lappend summary [format "%s %+.1f to %+.1f ps" $name [lindex $values 0] [lindex $values end]]
}
puts "derated arcs: [llength $arcs] retimed, [join $summary {, }]"

# SUPPLY PINS
# write_timing_model gives the supply ports as signal inputs. They are rewritten as pg_pin
# groups at the library's voltage, so that the model's signal pins are the netlist's ports.
foreach path [list $lib $min_lib] {
  set stream [open $path]
  set text [read $stream]
  close $stream
  regexp {nom_voltage\s*:\s*([0-9.]+)} $text -> voltage
  set voltage_maps ""
  foreach bterm [$block getBTerms] {
    set type [$bterm getSigType]
    if { $type ni {POWER GROUND} } {
      continue
    }
    set name [$bterm getName]
    if { $type eq "POWER" } {
      append voltage_maps "  voltage_map (\"$name\", $voltage);\n"
      set pg_type primary_power
    } else {
      append voltage_maps "  voltage_map (\"$name\", 0.0);\n"
      set pg_type primary_ground
    }
    set group "pg_pin(\"$name\") {\n      voltage_name : \"$name\";\n      pg_type : $pg_type;\n    }"
    if { ![regsub "pin\\(\"$name\"\\) \\{\[^{}\]*\\}" $text $group text] } {
      utl::error FLW 943 "timing model has no pin $name"
    }
  }
  regsub {nom_voltage[^\n]*\n} $text "&$voltage_maps" text
  set stream [open $path w]
  puts -nonewline $stream $text
  close $stream
}
puts "timing model: $lib, min view $min_lib"
puts "elapsed: [expr { [clock seconds] - $start }] s"

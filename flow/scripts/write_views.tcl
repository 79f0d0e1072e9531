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
set dropped [regsub -all -line {^[ \t]*set_driving_cell\M(?:[^\n]*\\\n)*[^\n]*$} $text {} text]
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

# SUPPLY PINS
# write_timing_model gives the supply ports as signal inputs. They are rewritten as pg_pin
# groups at the library's voltage, so that the model's signal pins are the netlist's ports.
set stream [open $lib]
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
set stream [open $lib w]
puts -nonewline $stream $text
close $stream
puts "timing model: $lib"
puts "elapsed: [expr { [clock seconds] - $start }] s"

set side $::env(COMPARE_SIDE)
set corner $::env(COMPARE_CORNER)
set inputs {bin_tdata[0] bin_tvalid ls_tdata[0] ls_tvalid desc_tdata[0] desc_tvalid out_tready \
  ring_in_data[0] ring_in_valid}
set outputs {bin_tready ls_tready desc_tready out_tdata[0] out_tvalid ring_out_valid}

if { $side eq "block" } {
  source $::env(COMPARE_PLATFORM)/liberty_suppressions.tcl
}
foreach lib $::env(COMPARE_LIBS) {
  read_liberty $lib
}

# ROUTED BLOCK
# The func SDC as sign-off reads it, with the boundary driver and load that the chip is held to.
if { $side eq "block" } {
  read_db $::env(COMPARE_ODB)
  read_spef $::env(COMPARE_SPEF)
  unset -nocomplain ::env(FOC_TEST_PORTS_FREE)
  set ::clock_tree_built 1
  read_sdc $::env(COMPARE_SDC)
}

# TIMING MODEL
# An instance of the model in a wrapper with the same clocks, driver and load. The corner's
# model serves the late paths and its min view the early ones, as a chip's timer reads them.
if { $side eq "model" } {
  set lib $::env(COMPARE_LIB)
  read_liberty -max $lib
  read_liberty -min $::env(COMPARE_MIN_LIB)
  set stream [open $lib]
  set text [read $stream]
  close $stream
  set widths {}
  foreach {- name width} [regexp -all -inline {type \("(\w+)"\) \{[^\}]*?bit_width : (\d+);} $text] {
    dict set widths $name $width
  }
  set declarations {}
  set connections {}
  set names {}
  foreach {- kind name type direction} [regexp -all -inline \
      {\m(bus|pin)\("(\w+)"\) \{\s*(?:bus_type : (\w+);\s*)?direction : (\w+);} $text] {
    set range [expr { $kind eq "bus" ? "\[[expr { [dict get $widths $type] - 1 }]:0\] " : "" }]
    lappend declarations "  $direction $range$name;"
    lappend connections ".$name\($name\)"
    lappend names $name
  }
  set wrapper $::env(COMPARE_WORK)/foc_model_$corner.v
  set stream [open $wrapper w]
  puts $stream "module foc_model ([join $names {, }]);"
  puts $stream [join $declarations \n]
  puts $stream "  foc block ([join $connections {, }]);"
  puts $stream "endmodule"
  close $stream
  read_verilog $wrapper
  link_design foc_model

  create_clock -name core_clk -period 904.22 [get_ports core_clk]
  create_clock -name ring_clk -period 10000 [get_ports ring_clk]
  set_propagated_clock [all_clocks]
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
  set_load 5.0 [all_outputs]

  # OpenSTA puts the boundary driver's delay on the port's net, where the block's net derates
  # reach it, so the wrapper's nets get the same derates. The model's arcs are cell arcs.
  set_timing_derate -early -net_delay 0.95
  set_timing_derate -late -net_delay 1.05
}

# PORT ARCS
# Each port is timed from or to the edge at the clock pin, without clock uncertainty, so that
# its setup, hold and clock-to-output read straight from the slack.
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]
proc port_clock {port} {
  return [expr { [string match ring_* $port] ? "ring_clk" : "core_clk" }]
}
foreach port $inputs {
  set_input_delay 0 -clock [port_clock $port] [get_ports $port]
}
foreach port $outputs {
  set_output_delay 0 -clock [port_clock $port] [get_ports $port]
}

proc slack {direction port side} {
  set paths [find_timing_paths $direction [get_ports $port] -path_delay $side]
  if { [llength $paths] == 0 } {
    error "no $side path [string range $direction 1 end] $port"
  }
  return [get_property [lindex $paths 0] slack]
}

set figures {}
foreach port $inputs {
  set period [get_property [get_clocks [port_clock $port]] period]
  dict set figures $port setup [expr { $period - [slack -from $port max] }]
  dict set figures $port hold [expr { -[slack -from $port min] }]
}
foreach port $outputs {
  set period [get_property [get_clocks [port_clock $port]] period]
  dict set figures $port clock_to_output_max [expr { $period - [slack -to $port max] }]
  dict set figures $port clock_to_output_min [slack -to $port min]
}

# COMPARISON
# The block side leaves its figures for the model side, which prints both. Optimism is the
# model's slack less the block's on the same check, so a positive figure is a path that the
# model makes look better than the routed block.
if { $side eq "block" } {
  set stream [open $::env(COMPARE_BLOCK) w]
  puts $stream $figures
  close $stream
  exit
}
set optimism_max 2.0
set pessimism_max 20.0
set misses {}
set stream [open $::env(COMPARE_BLOCK)]
set block [read $stream]
close $stream
puts "views-compare: corner $corner, model [file tail $::env(COMPARE_LIB)],\
  min view [file tail $::env(COMPARE_MIN_LIB)], block $::env(COMPARE_BLOCK)"
puts [format "%-16s %-20s %10s %10s %10s" port arc "block ps" "model ps" "optimism"]
dict for {port arcs} $figures {
  dict for {arc model} $arcs {
    if { ![dict exists $block $port $arc] } {
      error "block figures have no $arc for $port"
    }
    set routed [dict get $block $port $arc]
    set optimism [expr { $arc eq "clock_to_output_min" ? $model - $routed : $routed - $model }]
    puts [format "%-16s %-20s %10.1f %10.1f %+10.1f" $port $arc $routed $model $optimism]
    if { $optimism > $optimism_max || $optimism < -$pessimism_max } {
      lappend misses "$port $arc [format %+.1f $optimism]"
    }
  }
}

# JUDGEMENT
# Setup, hold and the late and early clock-to-output must lie on the safe side, less an
# allowance for the views' own extraction against sign-off's SPEF, and no further than the
# pessimism bound from the routed block.
if { $misses ne {} } {
  puts "views-compare: FAIL, [llength $misses] arcs outside +$optimism_max to -$pessimism_max ps: [join $misses {, }]"
  exit 1
}
puts "views-compare: PASS, setup, hold and late and early clock-to-output within +$optimism_max to -$pessimism_max ps"

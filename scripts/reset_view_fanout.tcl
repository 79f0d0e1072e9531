# Lists the flops whose D input each cross-domain reset view reaches through logic alone, on a
# synthesized netlist, and fails when a view reaches more than one flop. The views are the
# second stages of the reset synchronizers that carry one domain's reset into the other; each
# asserts asynchronously, so exactly one flop may read it as data.
#
# Usage: NETLIST=build/flow/results/asap7/foc/base/1_2_yosys.v \
#        LIBDIR=build/platform/asap7_m7/lib/NLDM sta -exit scripts/reset_view_fanout.tcl
foreach f [glob $::env(LIBDIR)/*TT*.lib*] { read_liberty $f }
foreach f [glob $::env(LIBDIR)/fakeram*.lib] { read_liberty $f }
read_verilog $::env(NETLIST)
link_design foc
# Clocks only so that paths exist; the figures are not used.
create_clock -name core_clk -period 904 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_groups -asynchronous -group core_clk -group ring_clk

set failed 0
set found 0
foreach pattern {u_reset.u_ring_to_core_sync.second_stage* u_reset.u_core_to_ring_sync.second_stage*} {
  foreach inst [get_cells $pattern] {
    foreach pin [get_pins -of_objects $inst -filter "direction==output"] {
      incr found
      set paths [find_timing_paths -through $pin -group_path_count 10000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint]
      set ends {}
      foreach path $paths { lappend ends [get_full_name [get_property $path endpoint]] }
      set ends [lsort -unique $ends]
      puts "view [get_full_name $pin]: [llength $ends] flops"
      foreach end $ends { puts "  $end" }
      if {[llength $ends] != 1} { set failed 1 }
    }
  }
}
if {$found != 2} {
  puts "reset view fanout: FAIL, found $found view outputs, expected 2"
  exit 1
}
if {$failed} {
  puts "reset view fanout: FAIL"
  exit 1
}
puts "reset view fanout: PASS"

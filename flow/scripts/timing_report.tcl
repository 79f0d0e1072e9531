set start [clock seconds]
set mode $::env(REPORTS_MODE)
set corner $::env(REPORTS_CORNER)
puts "timing: mode $mode, corner $corner"
puts "database: $::env(REPORTS_ODB)"
puts "constraints: $::env(REPORTS_SDC)"

source $::env(REPORTS_PLATFORM)/liberty_suppressions.tcl
foreach lib $::env(REPORTS_LIBS) {
  read_liberty $lib
}
read_db $::env(REPORTS_ODB)

# PARASITICS
# The SPEF goes in before the SDC, whose port budgets pick their reference registers by clock
# arrival as the SDC is read. The tree builder's dummy loads, a few buffers left without a
# load and the reserved descriptor bits drive nothing and have no parasitics. Any other driver
# without them would be timed as a bare pin load, so it stops the report.
read_spef $::env(REPORTS_SPEF)
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
if { ![regexp {Found (\d+) unannotated drivers\.\n(.*)Found \d+ partially} $text -> count listed] } {
  error "no parasitic annotation summary after reading $::env(REPORTS_SPEF)"
}
set loaded {}
foreach name [split [string trim $listed] \n] {
  set name [string trim $name]
  set pin [get_pins -quiet $name]
  if { $pin ne "" } {
    set net [get_nets -quiet -of_objects $pin]
  } elseif { [get_ports -quiet $name] ne "" } {
    set net [get_nets -quiet $name]
  } else {
    lappend loaded $name
    continue
  }
  if { $net ni {"" NULL} && [get_pins -quiet -of_objects $net -filter "direction == input"] ne "" } {
    lappend loaded $name
  }
}
if { [llength $loaded] } {
  error "[llength $loaded] loaded drivers without parasitics from $::env(REPORTS_SPEF): [lrange $loaded 0 9]"
}
puts "parasitics: $::env(REPORTS_SPEF), $count drivers without a load left unannotated"

# CONSTRAINTS
# As in sign-off, the SDC holds scan enable and test mode by case analysis for its mode, and
# its port budgets count from the propagated clock arrivals.
unset -nocomplain ::env(FOC_TEST_PORTS_FREE)
set ::clock_tree_built 1
read_sdc $::env(REPORTS_SDC)
puts ""

# WORST PATHS
puts "SETUP"
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1
puts "HOLD"
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 1

# SUMMARY
set line "summary: $mode $corner"
foreach {check side} {setup max hold min} {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  set failing [sta::endpoint_violation_count $side]
  append line [format ", %s WNS %+.1f ps TNS %.1f ps %d violating" $check $worst $total $failing]
}
puts $line
puts "elapsed: [expr { [clock seconds] - $start }] s"

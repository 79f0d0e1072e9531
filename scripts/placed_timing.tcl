# Usage: openroad -exit scripts/placed_timing.tcl with PLACED_ODB, PLACED_SDC and PLATFORM_DIR set.
read_db $::env(PLACED_ODB)
foreach lib [glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_{L,R,SL}VT_SS_nldm_*.lib*] {
  read_liberty $lib
}
read_liberty $::env(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
read_liberty $::env(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib
read_sdc $::env(PLACED_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# SUMMARY
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

# FAILING ENDPOINTS BY UNIT
set units [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 20000 -endpoint_path_count 1 \
                -slack_max 0] {
  set pin [get_full_name [get_property $path endpoint]]
  set unit [lindex [split $pin "./"] 0]
  set slack [get_property $path slack]
  if { ![dict exists $units $unit] } {
    dict set units $unit [list 0 $slack]
  }
  lassign [dict get $units $unit] count worst
  dict set units $unit [list [expr { $count + 1 }] [expr { min($worst, $slack) }]]
}
puts "unit failing_endpoints worst_slack_ps"
dict for {unit figures} $units {
  puts [format "%-16s %6d %8.1f" $unit {*}$figures]
}

# WORST PATHS
report_checks -path_delay max -group_path_count 5 -format end -digits 1
report_checks -path_delay max -fields {fanout cap slew} -digits 1

# SCAN FLOPS
# Every DFFHQN becomes the SDFH of the same drive (DFFLQN likewise SDFL). Both have CLK, D and QN,
# and with SE low the scan flop is the plain one. The scan flop has two pins more, which
# swapMaster refuses, so each flop is made anew under its old name on the old nets. SE goes on the
# scan_en port's net. SI takes the flop's own QN until the chains are stitched after global
# placement: a driven value that costs no cell and no wire across the die. The stitching step
# finds every scan flop whose SI is on its own QN and takes SI from its chain instead.
#
# The reset synchronizers' DFFASRHQNx1 stay plain flops. No ASAP7 scan flop has an asynchronous
# set or reset, a mux ahead of one would break the asynchronous assertion, and in test mode
# their outputs are bypassed, so scan would gain nothing from them.

set block [ord::get_db_block]
set database [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped [dict create]
set kept [dict create]

foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QNx(\d)_(ASAP7_.*)$} $master -> edge drive flavour]} {
        if {[[$inst getMaster] isSequential] && [[$inst getMaster] getType] eq "CORE"
            && ![string match ICG* $master]} {
            dict incr kept $master
        }
        continue
    }
    set twin [$database findMaster SDF${edge}x${drive}_${flavour}]
    if {$twin eq "NULL"} {
        utl::error FLW 910 "no scan flop for [$inst getName] ($master)"
    }
    set name [$inst getName]
    set nets [dict create]
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    if {[dict get $nets QN] eq "NULL"} {
        dict set nets QN [odb::dbNet_create $block ${name}_qn]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable
    [$scan_flop findITerm SI] connect [dict get $nets QN]
    dict incr swapped [$twin getName]
}

# REPORT
set total 0
set report [open $::env(REPORTS_DIR)/scan_swap.rpt w]
dict for {master count} $swapped {
    puts $report "swapped $master $count"
    incr total $count
}
dict for {master count} $kept {
    puts $report "kept $master $count"
}
puts $report "swapped total $total"
close $report
utl::info FLW 912 "scan swap: $total flops swapped, kept as they are: $kept"

# CONSTRAINTS AFTER THE SWAP
# The crossing exceptions named pins of the flops just replaced. Having lost those pins they now
# cover every path from their clock (a 904 ps bound on the ring paths, no hold check on any core
# path), so they are removed and the constraints are read again on the new flops.
unset_path_exceptions -setup -from [get_clocks core_clk]
unset_path_exceptions -setup -from [get_clocks ring_clk]
unset_path_exceptions -hold -from [get_clocks core_clk]
unset_path_exceptions -hold -from [get_clocks ring_clk]
read_sdc $::env(FOC_SDC_FILE)

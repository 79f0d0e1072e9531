# INPUT
# HOLD_PROBE_SIDE selects the session. "flow" loads the flow's two corners from the platform copy,
# a stage database and its SDC, and estimates parasitics from placement or from the global
# routes (HOLD_PROBE_PARASITICS). "signoff" loads one corner of the kit's Liberty with sign-off's
# own sequential views, the final database, that corner's SPEF and one mode's SDC.
# HOLD_PROBE_OUTPUT receives one line per hold endpoint and corner.
foreach name {HOLD_PROBE_SIDE HOLD_PROBE_ODB HOLD_PROBE_OUTPUT} {
    if {![info exists ::env($name)]} {
        utl::error FLW 970 "$name is not set"
    }
}
set side $::env(HOLD_PROBE_SIDE)

proc require {names} {
    foreach name $names {
        if {![info exists ::env($name)]} {
            utl::error FLW 971 "$name is not set"
        }
    }
}

proc liberty_file {directory group vt tag date} {
    set path $directory/asap7sc7p5t_${group}_${vt}_${tag}_nldm_$date.lib
    if {![file exists $path]} {
        append path .gz
    }
    return $path
}

set groups {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}

# FLOW SESSION
# The corners, Liberty order, RC and clock wire layer of the post-tree hook.
if {$side eq "flow"} {
    require {HOLD_PROBE_PLATFORM HOLD_PROBE_SDC HOLD_PROBE_PARASITICS}
    set platform $::env(HOLD_PROBE_PLATFORM)
    source $platform/liberty_suppressions.tcl
    define_corners slow fast
    # The flow reads SIMPLE ahead of SEQ at the fast corner.
    set order(slow) $groups
    set order(fast) {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
    foreach {corner tag} {slow SS fast FF} {
        foreach vt {LVT RVT SLVT} {
            foreach {group date} $order($corner) {
                read_liberty -corner $corner [liberty_file $platform/lib/NLDM $group $vt $tag $date]
            }
        }
        read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x128.lib
        read_liberty -corner $corner $platform/lib/NLDM/fakeram7_128x64.lib
    }

    read_db $::env(HOLD_PROBE_ODB)
    set ::clock_tree_built 1
    read_sdc $::env(HOLD_PROBE_SDC)
    source $platform/setRC.tcl
    set_wire_rc -clock -layer M6

    # The database keeps no global routes, and parasitics cannot be estimated from guides read
    # back with read_guides. The stage's router is run again instead, with the pin access that
    # the database already holds and the layer settings of the platform.
    switch $::env(HOLD_PROBE_PARASITICS) {
        placement {
            estimate_parasitics -placement
        }
        global_routing {
            require {MIN_ROUTING_LAYER MIN_CLK_ROUTING_LAYER MAX_ROUTING_LAYER}
            source $platform/fastroute.tcl
            global_route -congestion_iterations 30 -verbose
            estimate_parasitics -global_routing
        }
        default {
            utl::error FLW 972 "unknown parasitics $::env(HOLD_PROBE_PARASITICS)"
        }
    }
    set scenes {slow fast}
}

# SIGN-OFF SESSION
# Liberty in sign-off's order (RVT, LVT, SLVT), the kit's views except the sequential ones,
# which sign-off keeps in its own copy. The SPEF is read before the SDC, so that the port
# references are chosen on extracted clock arrivals, and again after it, as sign-off does.
if {$side eq "signoff"} {
    require {HOLD_PROBE_LIBERTY HOLD_PROBE_SEQ_LIBERTY HOLD_PROBE_CORNER HOLD_PROBE_MODE
        HOLD_PROBE_SPEF HOLD_PROBE_ROOT}
    set corner $::env(HOLD_PROBE_CORNER)
    set mode $::env(HOLD_PROBE_MODE)
    suppress_message STA 1212
    foreach vt {RVT LVT SLVT} {
        foreach {group date} $groups {
            set directory [expr {$group eq "SEQ" ? $::env(HOLD_PROBE_SEQ_LIBERTY) : $::env(HOLD_PROBE_LIBERTY)}]
            read_liberty [liberty_file $directory $group $vt $corner $date]
        }
    }
    read_liberty $::env(HOLD_PROBE_LIBERTY)/fakeram_256x128.lib
    read_liberty $::env(HOLD_PROBE_LIBERTY)/fakeram7_128x64.lib

    read_db $::env(HOLD_PROBE_ODB)
    set spef $::env(HOLD_PROBE_SPEF)
    set divider [lindex [exec grep -m1 DIVIDER $spef] 1]
    sta::set_path_divider $divider
    read_spef $spef
    sta::set_path_divider /

    set ::clock_tree_built 1
    set ::env(SIGNOFF_CORNER) $corner
    set ::env(SIGNOFF_MODE) $mode
    set ::env(SIGNOFF_ROLE) [dict get {SS slow TT typical FF fast} $corner]
    set here [pwd]
    cd $::env(HOLD_PROBE_ROOT)
    source flow/constraints/$mode.sdc
    cd $here
    foreach clock [all_clocks] {
        if {![$clock is_virtual]} {
            set_propagated_clock $clock
        }
    }
    sta::set_analysis_type_cmd on_chip_variation
    sta::set_recovery_removal_checks_enabled 1
    sta::set_gated_clk_checks_enabled 1

    sta::set_path_divider $divider
    read_spef $spef
    sta::set_path_divider /
    set scenes {{}}
}

# ENDPOINT CLASSES
# The leaf of a register is the instance that drives its clock pin.
proc leaf_of_pin {pin} {
    if {$pin eq "NULL"} {
        return none
    }
    set net [$pin getNet]
    if {$net eq "NULL"} {
        return none
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return port
    }
    [$driver getInst] getName
}

proc clock_pin {inst} {
    foreach name {CLK clk} {
        set pin [$inst findITerm $name]
        if {$pin ne "NULL"} {
            return $pin
        }
    }
    return NULL
}

proc endpoint_kind {pin} {
    if {[$pin is_top_level_port]} {
        return port
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    set master [$inst getMaster]
    if {[$master isBlock]} {
        return macro
    }
    if {[string match ICG* [$master getName]]} {
        return gate
    }
    switch [lindex [split [get_full_name $pin] /] end] {
        SI {return si}
        D {return d}
    }
    return other
}

# ENDPOINT SLACKS
# One line per endpoint: corner, check, kind, slack (ps), endpoint, its leaf, startpoint and
# its leaf. The startpoint of an SI path is the previous flop of the chain.
set output [open $::env(HOLD_PROBE_OUTPUT) w]
foreach scene $scenes {
    set options {}
    if {$scene ne {}} {
        set options [list -scenes $scene]
    }
    set ends [sta::find_timing_paths -path_delay min -group_path_count 10000000 \
        -endpoint_path_count 1 -slack_max 1e6 {*}$options]
    set label [expr {$scene eq {} ? $::env(HOLD_PROBE_CORNER) : $scene}]
    foreach end $ends {
        set pin [$end pin]
        set kind [endpoint_kind $pin]
        set leaf port
        if {$kind ne "port"} {
            set leaf [leaf_of_pin [clock_pin [sta::sta_to_db_inst [$pin instance]]]]
        }
        set start [get_property $end startpoint]
        set start_leaf port
        if {![$start is_top_level_port]} {
            set start_leaf [leaf_of_pin [clock_pin [sta::sta_to_db_inst [$start instance]]]]
        }
        puts $output [join [list $label [$end check_role] $kind [format %.3f [expr {[$end slack] * 1e12}]] \
            [get_full_name $pin] $leaf [get_full_name $start] $start_leaf] \t]
    }
    set worst [tcl::mathfunc::min {*}[lmap end $ends {$end slack}]]
    utl::info FLW 973 [format "%s: %d hold endpoints, worst %.2f ps" $label [llength $ends] \
        [expr {$worst * 1e12}]]
}
close $output

# CELLS
# Every instance with its master and location, to find the cells that a later step added,
# resized, swapped or moved.
if {[info exists ::env(HOLD_PROBE_CELLS)]} {
    set cells [open $::env(HOLD_PROBE_CELLS) w]
    foreach inst [[ord::get_db_block] getInsts] {
        puts $cells [join [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation]] \t]
    }
    close $cells
}

# ENDPOINTS BEHIND CHANGED CELLS
# HOLD_PROBE_CHANGED lists instances that a later step added or swapped. Every timing endpoint
# in their fanout, or in the fanout of the cells that drive them, goes to
# HOLD_PROBE_CHANGED_ENDPOINTS, and so do their own data pins.
if {[info exists ::env(HOLD_PROBE_CHANGED)]} {
    set names [split [string trim [exec cat $::env(HOLD_PROBE_CHANGED)]] \n]
    set outputs {}
    set inputs {}
    foreach name $names {
        foreach pin [get_pins -quiet -of_objects [get_cells $name]] {
            if {[get_property $pin direction] eq "output"} {
                lappend outputs $pin
            } else {
                lappend inputs $pin
                # A new or resized cell also changes the load of the cell that drives it.
                set net [get_nets -quiet -of_objects $pin]
                if {$net ne {}} {
                    foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
                        lappend outputs $driver
                    }
                }
            }
        }
    }
    set reached [concat $inputs [get_fanout -from $outputs -endpoints_only -flat]]
    set changed [open $::env(HOLD_PROBE_CHANGED_ENDPOINTS) w]
    foreach pin [lsort -unique [lmap pin $reached {get_full_name $pin}]] {
        puts $changed $pin
    }
    close $changed
}

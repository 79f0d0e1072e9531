r03: placement repair stalled on a blanket exception
====================================================

Commit ``953fd2f`` (all timing fixes of r02), ``ITERATIONS`` = 1, eight threads. The new setup
repair after detailed placement started from::

       0* |  0 |   0 |  0 |  0 |  0 | +0.0% | -3434.386 | -112991.9 | -271351.8 | 555 | u_ring.ring_out_data\[7\]$_SDFF_PP0_/D
    1400* |  2 | 530 | 46 | 10 | 99 | +0.0% | -3333.651 | -110732.2 | -262237.5 | 555 | u_ring.hop_zero$_SDFFE_PP0P_/D

A ring register 3.4 ns short cannot come from the RTL, whose ring paths have 6 ns to spare. The
constraints the flow wrote at the floorplan showed the cause::

    set_max_delay -ignore_clock_latency\
        -from [get_clocks {ring_clk}] 904.2200
    set_false_path -hold\
        -from [get_clocks {core_clk}]

The crossing exceptions name the D pins of the synchronizers' first stages and of the held
handshake data. The scan swap replaces every flop with a new instance of the same name, and the
exceptions lost their pins and became blanket ones. So all ring paths were bound to one core
period, and no core-clock path had a hold check in the flow. Hold repair after the clock tree
would have skipped every core path. Signoff reads the SDC afresh on the final netlist and would
not have seen this.

Fix (``4441861``): the swap script removes the broken exceptions and reads the constraints again
on the new flops. A check in a scratch session on this run's database showed the ring paths back
at +5,973 ps and the core hold checks in place. The run was stopped and repeated from the
floorplan as r04, keeping its synthesis.

r12: hand-off reports
=====================

``make reports`` at ``72df41c`` on r12's ECO database (a copy of its ``7_eco.odb``), with the
sign-off run's SPEF of each corner and its IR solver output, after the views of that commit were
written from the same database. r12's own commit had no reports target. The full reports are
built under ``build/reports/``; these are excerpts.

Static IR drop (``ir.rpt``)::

    rail    supply V  worst mV  worst %  average mV  limit %  headroom mV  power mW  feed points
    VDD        0.700     16.63     2.38        5.64        3         4.37      77.4  50 on M7
    VSS        0.700     14.45     2.06        4.95        3         6.55      77.4  50 on M7

The worst VDD instances are the bank 0 macros (16.63 mV at ``u_bank0.u_sram0``), then tree cells
and flops in the bank 0 channel near y = 43 um. The macros' power is the typical view's, so the
drop is an estimate.

Timing summary per mode and corner (``timing_MODE_CORNER.rpt``)::

    summary: func SS, setup WNS +6.3 ps TNS 0.0 ps 0 violating, hold WNS +37.9 ps TNS 0.0 ps 0 violating
    summary: func TT, setup WNS +172.2 ps TNS 0.0 ps 0 violating, hold WNS +25.7 ps TNS 0.0 ps 0 violating
    summary: func FF, setup WNS +237.7 ps TNS 0.0 ps 0 violating, hold WNS +10.2 ps TNS 0.0 ps 0 violating
    summary: shift SS, setup WNS +6415.3 ps TNS 0.0 ps 0 violating, hold WNS +44.0 ps TNS 0.0 ps 0 violating
    summary: shift TT, setup WNS +6597.1 ps TNS 0.0 ps 0 violating, hold WNS +29.2 ps TNS 0.0 ps 0 violating
    summary: shift FF, setup WNS +6695.7 ps TNS 0.0 ps 0 violating, hold WNS +15.9 ps TNS 0.0 ps 0 violating

The func figures equal sign-off's. Shift hold reads 5 to 12 ps better than sign-off's (+31.8,
+22.5 and +10.2 ps), since the reports use the kit's Liberty, in which the clock gates' falling
arc keeps its ``when`` condition, and so pick another reference register for the port budgets.

Liberty models against the routed block (``views_compare_SS.rpt``, a few rows; optimism is the
model's figure less the block's, positive where the model is too kind)::

    port             arc                    block ps   model ps   optimism
    bin_tdata[0]     setup                     -28.3      -24.3       -3.9
    bin_tdata[0]     hold                      133.3      135.8       -2.5
    ring_in_valid    hold                      -57.1      -45.8      -11.3
    bin_tready       clock_to_output_max       435.6      451.3      -15.7
    bin_tready       clock_to_output_min       369.0      440.3      +71.3
    desc_tready      clock_to_output_max       554.7      846.1     -291.4
    desc_tready      clock_to_output_min       464.2      765.5     +301.4
    out_tvalid       clock_to_output_max       499.0      691.0     -192.0
    out_tvalid       clock_to_output_min       428.6      659.7     +231.1

Input setup and hold are conservative by 1 to 11 ps at every corner. Clock-to-output is not.
Every output of r12 is driven by an ``HB3xp67`` port buffer, and on most of them the model's single
arc is 120 to 290 ps above the block at SS (16 ps on ``bin_tready``): too pessimistic for setup and
too kind for hold by as much (TT: up to +197 ps, FF: up to +149 ps on the minimum). With r10's
``BUFx2`` port buffers the gap was under 100 ps. We take the delay cell's load dependence against
the two points at which the model's output tables are fitted (no load and the largest load) as
the likely cause; it was not confirmed. The chip must time these outputs flat (``foc.v`` with the
corner's SPEF) until the port buffers or the model's output tables are mended. This was found
after the run and is open.

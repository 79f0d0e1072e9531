r01: first synthesis and the sizing choice
==========================================

Run at commit ``a139213`` with the coefficient generator's working copy of that hour, flat and
hierarchical ORFS synthesis (``make synth``, ``make synth-units``) on the seven-layer platform, four
threads, once with ``ITERATIONS`` = 2 and once with 1. The counts are ASAP7 standard cells from
Yosys's ``stat`` after mapping, macros excluded.

.. list-table::
   :header-rows: 1

   * - Unit
     - ITERATIONS = 2
     - ITERATIONS = 1
     - Plan
   * - u_cancel
     - 30,421
     - 17,860
     - 22,000 / 13,000
   * - u_coef_table
     - 20,361
     - 20,292
     - 5,000
   * - u_estimator
     - 17,433
     - 17,632
     - 8,000
   * - u_coef_gen
     - 15,180
     - 14,910
     - 6,000
   * - u_desc
     - 4,452
     - 4,452
     - 2,500
   * - u_fifo
     - 2,519
     - 2,068
     - 2,000
   * - u_reader, u_writer, u_bank0, u_bank1
     - 4,973
     - 4,973
     - 3,000
   * - skids, ring node, core port, registers, reset
     - 3,163
     - 3,163
     - 3,000
   * - Total (hierarchical)
     - 98,502
     - 85,350
     - 52,000 / 43,000
   * - Total (flat)
     - 97,321
     - 84,168
     -

From the synthesis log (``ITERATIONS`` = 2, flat)::

       11444  3337.07   DFFHQNx1_ASAP7_75t_L
          35    9.185   ICGx1_ASAP7_75t_R
       97333 2.74E+04 cells
    Chip area for module '\foc': 27434.586080

The sizing rule takes the value whose placed standard-cell count comes nearest 50,000, so
``ITERATIONS`` is 1. Neither value is within 15% of 50,000: the first synthesis is 97% over with two
iterations and 68% over with one. The table shows where. The coefficient table (3,852 flops and
its read and write multiplexers) is four times the plan's figure, and the generator, which keeps
g, hp, hm and the phase of all 16 allocations, and the estimator, whose correlator has four 16 x 16
products over four stages, are about twice the plan's. We did not pad or cut function to reach
the size. The placed count is in r02.

At synthesis the slow corner missed the clock by 398 ps (ideal clocks), on a 36-cell chain into
``u_cancel.g_iteration[1].u_iteration.middle_re[27]``. The unit-level triage that followed
(``scripts/unit_timing.py``) led to the product slicing in the cancellation pipeline, the
four-stage correlator and the extra sequencer states in the slot-end pass, all without a change of
latency.

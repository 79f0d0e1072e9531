Verification of foc
===================

The testbench ``foc_tb`` is judged by the mutants group of the ``signoff`` command, which draws 30
mutants over all logic and 20 more in control logic. A mutant is caught when a bench run fails or
hangs with it. In r13 the testbench caught 26 of the 30 and 18 of the 20, so both rates pass.

Surviving mutants
-----------------

Six mutants survive, four of those drawn over all logic and two of those in control logic. We
read each one against the RTL and the specification and found no port or specified state that it
can change, so none has a new test. For mutants 18 and 20 a scratch Yosys proof agreed. It showed
that the reader's and writer's addresses stay at or below word 818, and that the derotation output
is unchanged from cycle 4 on. These proofs are not part of the project, and the other four rest
on reading alone.

.. list-table::
   :header-rows: 1
   :widths: 8 32 60

   * - Mutant
     - Change
     - Why nothing observable changes
   * - 14
     - Reset value of ``u_coef_gen.u_gain_divider.running`` inverted
     - After a core reset the divider shifts its unreset quotient for 15 cycles. Every start
       reloads remainder, quotient and step count. The only quotient sample that can precede a
       start feeds period 0's terms, whose products are first written in period 2, so no entry is
       written from it.
   * - 17
     - Enable of the estimator's clock gate stuck at 1
     - Whenever the enable would be low, every flop behind the gate keeps its value or takes one
       that is read only under a valid flag that is 0, and no macro is enabled. The gate only
       saves power.
   * - 18
     - Row bit 7 stuck at 0 on the address of ``u_bank0.u_sram3``
     - Macro 3 of a bank holds words 768 to 1,023. The writer's word count wraps after 818 and the
       reader stops at 818, so the macro is enabled only for rows 0 to 50, where bit 7 is 0.
   * - 20
     - ``u_cancel.u_derotation.slice0_re[3]`` stuck at 1
     - Every other term of the rounding sum is 0 in bits 3 to 0, so those bits of ``slice0`` never
       carry and are dropped by the rounding. Synthesis removes them.
   * - 92
     - Spacing reciprocal loaded during the slot-update pass instead of while idle
     - The spacing changes only at a slot end, which is held back until the pass finishes, and the
       pass spends at least three cycles before the reciprocal is first used.
   * - 102
     - Lane 2 of the DMRS store word loaded on every kept first-symbol estimate
     - Kept estimates have consecutive counts, so the lane holds the right estimate at every word
       write. It differs only in a word that ``ls_tlast`` closes early, in a lane beyond the
       symbol's estimate count, which the second symbol never reads.

Level-gate runs
---------------

Release 1.2 added two runs for the level gate, and release 1.3 folded them with the gate into
the testbench, the RTL and the model. Both are bit-exact against the model:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Run
     - Content
   * - ``+test=min_level +seed=10``
     - The case ``tests/cases/min_level``, first cut by a core reset in mid-update, then run
       whole. Levels one below, at and one above ``MIN_LEVEL`` at 3, 60, 120, 1000, 0x8000 and
       38,156, several UEs per slot on both sides; zero-sum UEs after strong and after weak UEs;
       a rejected slot with weak, strong and zero-sum UEs; ``MIN_LEVEL`` written between slots,
       during the second DMRS symbol and during a 100-UE update; ``MIN_LEVEL`` at 0xFFFF, and at
       0 with zero sums.
   * - ``+test=weak_count +seed=11``
     - A write and read-back of each new register in the first access that the interface accepts
       after a core reset, a ring reset and both (and a write one ring edge earlier, which must end
       with error), then ``WEAK_COUNT`` saturation with zero-sum UEs (467,843 cycles, about 2.3 s).

``model/gen_vectors.py`` writes the case with the seven others, which come out of it byte for
byte as before, and ``model/check_model.py`` replays all eight. In release 1.2 both runs failed on
release 1.1's RTL (``min_level`` on the first slot after a gated update, ``weak_count`` when
``WEAK_COUNT`` stays 0), and four single faults in a scratch copy of the gate (the level read live
during the pass, ``<=`` for ``<``, a stale weak flag on zero-sum UEs, a rejected slot counting)
were each caught by ``min_level``; that copy is not part of the project.

On the RTL of 5a3af2e ``signoff`` passed the bench (16 of 16 items, twelve runs), coverage
(99.8% of lines, 99.7% of branches) and mutants: 26 of 30 over all logic and 18 of 20 in control
logic, with the same six survivors as before (table above). The ring run (``+test=ring
+seed=4``) also drives ring ``OFFSET`` writes against the slot offset latch at 64 release points
and checks every allocation of the UE against one offset; it fails on the RTL of 180859f
(design review, D1).

Runs at two iterations
----------------------

The block is built with ``ITERATIONS`` = 1, and ``signoff`` runs the testbench, coverage and
mutants only at that default, because a bench run may not override a parameter. Two iterations
lengthen the cancellation pipeline by four stages, and the output FIFO then has 20 entries with
five-bit indices instead of 16 with four. ``tests/iterations`` (``make iterations``) runs the
testbench on a copy of the RTL whose ``foc`` defaults to two iterations, against vectors that
``model/gen_vectors.py --iterations 2`` writes into the build folder. Nine of the twelve runs are
used, and on the RTL of 5a3af2e all nine passed bit-exact against the model:

.. list-table::
   :header-rows: 1
   :widths: 35 25 40

   * - Run
     - Core cycles
     - Content
   * - ``+test=workload``
     - 114,328
     - 78,624 beats, 3,281 cycles per antenna-symbol in steady state
   * - ``+test=stalls +seed=1``, ``+seed=8``
     - 594,981 and 594,415
     - ten passes of 16,380 beats each, ``out_tready`` low for 34,844 and 34,969 cycles
   * - ``+test=desc_limits +seed=2``
     - 97,672
     - 26,208 beats
   * - ``+test=estimator +seed=3``
     - 111,989
     - 49,140 beats
   * - ``+test=count_limit +seed=9``
     - 73,090
     - 13,104 beats
   * - ``+test=ring +seed=4``
     - 523,386
     - 13,104 beats and the offset latch at 64 release points
   * - ``+test=reset_ring +seed=6``
     - 330,537
     - 26,208 beats, the ring reset sweep and race
   * - ``+test=weak_count +seed=11``
     - 479,224
     - first accesses after each reset, ``WEAK_COUNT`` saturation

``reset_core``, ``reset_both`` and ``min_level`` are not run at two iterations. Each asserts a
core reset while data is in the pipeline, and the testbench then expects ``out_tdata`` at 0 from
rising edge 10 of the reset, the figure for one iteration, whereas the interface allows edge 14
with two. All three stopped at that check (for example, ``out_tdata is 0f3a113f at rising edge 10
of a core reset``). The rest of those runs, and the ``out_tdata`` reset figure of 14, are
therefore not simulated at two iterations. Neither are the latency test and the four-state reset
test, which build the block at its default.

A fault that narrows the FIFO index, ``INDEX_WIDTH = DEPTH > 16 ? 4 : 4`` in place of
``DEPTH > 16 ? 5 : 4``, changes nothing at one iteration. ``DEPTH`` is 16 there and both arms give
four bits, so no output of the block as built can show it. At two iterations the FIFO then wraps
after four entries while the credit lets up to 20 subcarriers be held. ``make iterations-broken``
builds a copy of the RTL with this fault and runs ``+test=stalls +seed=1`` on it, which must fail.
On the RTL of 5a3af2e the run stopped at the watchdog, after 180 of 16,380 output beats of the
first pass, with ``bin_tready`` and ``out_tvalid`` both low. The workload run passes on the same
copy, since its ``out_tready`` stays high. ``make iterations`` runs in CI and in ``make signoff``.
``make iterations-broken`` is run by hand; it takes about three minutes.

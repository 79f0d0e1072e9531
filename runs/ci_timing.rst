CI timing
=========

CI calls ``make ci`` through ``.ci/run``. The target splits ``CI_CORES`` threads (15 by default)
between two lanes. The flow through global placement gets half of them, rounded up, and the
function checks get the rest. The checks on the placed database start when both lanes are done.
The project's own three (the func and shift constraint checks and the floorplan and scan check)
run in turn on one thread, and ``signoff run --early`` runs beside them on all cores but two. Each
part writes ``build/ci/PART.log``, which is printed when the part ends. A failed part fails CI
after the others have run, and the last lines list every part with its verdict and time.

CI places without the timing- and routability-driven modes of the sign-off flow (since
``c583c72``), because none of its checks depends on them.

What ran
--------

- The runs at two iterations: a fresh clone at ``11c2d79`` with an empty HOME ran ``.ci/run``
  with the default 15 cores on an otherwise idle machine. It passed in 849 s (14.2 minutes). The
  function lane took 604 s (mutants 296 s, the new ``iterations`` part 165 s, coverage 62 s, the
  bench 42 s, the latency test 34 s) beside synthesis 109 s, floorplan 167 s and global placement
  183 s, so it is now the longer lane at 15 cores. The checks on the placed database took 245 s
  (the floorplan, scan and spare check 105 s and the spare check's broken copy 100 s, beside the
  early run's 98 s).

- The RTL mends of 5a3af2e: a fresh clone at ``9f9338a`` with an empty HOME ran ``.ci/run`` with
  ``CI_CORES=6`` beside a sign-off flow at eight threads (r29). It passed in 1,265 s (21.1
  minutes): mutants 668 s beside synthesis 146 s, floorplan 211 s and global placement 316 s, then
  the floorplan, scan and spare check 211 s, the spare check's broken copy 159 s and the early
  run 143 s. With 15 cores and nothing beside it, CI has taken 15.8 minutes (b7ba33a, below).

- Release 1.3: a fresh clone at ``7bac64e`` with an empty HOME ran ``.ci/run`` with
  ``CI_CORES=6`` beside a sign-off flow at eight threads (r27). It passed in 774 s (12.9 minutes):
  mutants 431 s beside synthesis 95 s, floorplan 141 s and global placement 180 s, then the
  floorplan, scan and spare check 101 s, the spare check's broken copy 97 s and the early run
  95 s. The release 1.2 lane is gone, and the spare checks are new. A fresh clone at
  ``87f8b5f`` (tie nets renamed) passed the same way in 822 s, beside r28.

- A fresh clone at ``b7ba33a`` with an empty HOME and ``CI=true`` ran ``.ci/run`` with the default
  15 cores on an otherwise idle machine. It passed in 947 s (15.8 minutes).
- An earlier clone at ``38fe404`` with an empty HOME ran with ``CI_CORES=7`` while a sign-off flow
  ran beside it on the same machine. It passed in 18.1 minutes.

.. list-table:: Minutes per part
   :header-rows: 1

   * - Part
     - ``b7ba33a``, 15 cores
     - ``38fe404``, ``CI_CORES=7``
   * - Synthesis
     - 3.3
     - 3.3
   * - Floorplan
     - 4.1
     - 4.2
   * - Global placement
     - 4.4
     - 5.2
   * - Mutants, beside the flow
     - 5.9
     - 10.6
   * - Coverage, beside the flow
     - 1.2
     - not recorded
   * - Bench, beside the flow
     - 0.8
     - not recorded
   * - Checks on the placed database
     - 4.1 (the own three in turn, beside the early run's 2.0)
     - 3.4 (the early run)
   * - Whole ``.ci/run``
     - 15.8
     - 18.1

At 15 cores the flow ran on eight threads and the function checks on seven.

Before placement dropped those modes, a fresh clone at ``02bf6c9`` passed in 29.7 minutes with
``CI_CORES=7`` while other flows ran on the machine, and synthesis, floorplan and global placement
took 26.5 minutes of it.

Not checked
-----------

The ``38fe404`` and ``02bf6c9`` runs shared the machine with other flows, so their times do not
measure CI alone. The times of the model's self-check, the latency test and the four-state reset
test were not recorded in either run.

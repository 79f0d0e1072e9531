r15: make signoff at b9f200c on r13's flow results
==================================================

r14 built the min views with ``flow/views.mk`` and ``flow/reports.mk`` called directly. r15 ran
the whole ``make signoff`` target at ``b9f200c``, the commit after the min views and their
records, so that every step after the ECO ran at one commit through the top-level makefile.

What ran
--------

- A fresh clone of ``b9f200c``. Its ``build/`` held a copy of r13's ``flow/`` and ``platform/``
  folders, every file dated after the checkout, and nothing else: no sign-off, own-check, view,
  report or simulation output.
- ``make signoff`` with the pinned eight threads, not touched while it ran; 98 minutes, exit
  code 0.
- ORFS found synthesis and every stage up to date. Its ``finish`` target merged the GDS again
  (25 s): ``6_final.gds`` has r13's size and differs from r13's only in 1,616 bytes of the date
  fields. ``make eco`` had nothing to do, so ``7_eco.odb``, ``7_eco.gds`` and ``7_eco.v`` are
  r13's files, which is also r12's database.
- Everything after the ECO ran at ``b9f200c``: ``signoff run`` on both modes, the own checks, the
  floorplan check, latency, the four-state reset run, the scan shift runs, ``make views`` and
  ``make reports``.

This is not a run from an empty ``build/``: the release run is still r13 (``runs/r13_release.rst``),
and the layout picture is r13's (``runs/r13_release.png``).

Results
-------

- ``signoff``: ``SIGNOFF PASS foc: 29 passed; not applicable: frozen, antenna, rebuilt, levels,
  faults``, with ``record`` 16 of 16 against ``runs/signoff.csv`` (2,648 s on eight threads).
- Own checks: insertion 308.5 / 242.2 / 208.5 ps, skew 58.4 / 44.8 / 39.1 ps and port-register
  offset 20.4 / 13.5 / 15.6 ps at SS / TT / FF, clock slew 59.4 ps at TT, trunk 97.5% of 474.4 um
  on M6 and M7; nothing above M7 in the database and the GDS; SLVT 15.5% (15,925 of 102,886
  cells); floorplan 59 passed, 0 failed; latency worst lane 15 cycles (limit 27); reset_x PASS;
  scan shift PASS on all eight chains of ``7_eco.v`` and FAIL on the copy with one cut chain, as
  it must.
- Views: ``PASS 14 views``. All six Liberty files, the abstract, the netlist and the GDS are byte
  for byte r14's.
- Reports: the IR report and the six timing reports are r13's except the paths they name and
  the elapsed lines, and the three model comparisons are r14's except the path of the block
  figures. Timing summaries::

    summary: func SS, setup WNS +6.3 ps TNS 0.0 ps 0 violating, hold WNS +37.9 ps TNS 0.0 ps 0 violating
    summary: func TT, setup WNS +172.2 ps TNS 0.0 ps 0 violating, hold WNS +25.7 ps TNS 0.0 ps 0 violating
    summary: func FF, setup WNS +237.7 ps TNS 0.0 ps 0 violating, hold WNS +10.2 ps TNS 0.0 ps 0 violating
    summary: shift SS, setup WNS +6415.3 ps TNS 0.0 ps 0 violating, hold WNS +44.0 ps TNS 0.0 ps 0 violating
    summary: shift TT, setup WNS +6597.1 ps TNS 0.0 ps 0 violating, hold WNS +29.2 ps TNS 0.0 ps 0 violating
    summary: shift FF, setup WNS +6695.7 ps TNS 0.0 ps 0 violating, hold WNS +15.9 ps TNS 0.0 ps 0 violating

- IR (``ir.rpt``): VDD 16.63 mV (2.38%), VSS 14.45 mV (2.06%) at 77.4 mW, 50 feed points a rail
  on M7.

``signoff run --release`` was not run on this database again; r13's release run stands.

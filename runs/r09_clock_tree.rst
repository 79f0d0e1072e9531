r09: own tree for core_clk at the tree stage
============================================

With ``FOC_CLOCK_TREE = own`` the tree of ``core_clk`` is built by ``flow/scripts/clock_tree.tcl``,
which ``flow/pre_cts.tcl`` sources before the CTS stage, and the tree builder of the flow serves
``ring_clk`` alone. The trials ran on the flow of ``f32a6fd``, where the own tree was the only one;
it came into main as an option, and the tree builder stays the default until the own tree has been
routed. All figures below are at the tree stage, on r07's stitched placement (``3_place.odb`` of
that run), with parasitics estimated from placement and every clock wire taken at M5's resistance
and capacitance, as ``scripts/clock_tree_check.tcl`` does on an unrouted database. No trial was
routed.

Cause
-----

On r07 the stock tree builder put the 31 clock gates on a tree of their own, balanced it against
the registers with 37 delay buffers and used seven to eight levels below three trunk repeaters.
The macros, taken off for the tree step and hung on the nearest register leaf afterwards, came
last on long leaf nets, and the bin and LS port registers at the west edge sat 60 to 90 ps after
the mean. Rerun on the same placement at the tree stage (trial t0 below) the stock tree reads::

    FAIL insertion                    584.7 ps               limit 350 ps
    FAIL skew                         129.6 ps               limit 80 ps
    FAIL port register offset         70.4 ps, 161 regs      limit 45 ps

Construction
------------

- A spine of BUFx24 repeaters runs from the south-west pin: one at the south end of the
  estimator channel, one in the bank 0 channel (40 um up), one in the bank 1 channel (70 um
  up) and two at the west edge of the east region, one for the free registers and one for the
  clock gates. Each channel repeater drives a tap buffer beside it, so that the branches of the
  channels do not load the spine. The spine nets get the ``foc_trunk`` rule in ``post_cts.tcl``.
- Flops are split by recursive bisection into leaves of at most 40 within 60 um (half
  perimeter), leaves into region buffers of at most 16 within 80 um, and those into roots of
  four. Every macro clock pin (25 fF) gets a BUFx12 of its own beside it, so the macros stay on
  the register tree.
- Each clock gate gets its own levels first and then stands at the level of the free tree that
  has as many stages below it: gates with one level beside the region buffers, with two on the
  east repeater for gates, with three on a tap buffer. The gates are moved to the centre of
  their branches and resized to ICGx4 or ICGx8DC in LVT. Where its branches load a gate with
  more than 35 fF, it drives them through BUFx24 buffers of up to five branches each.
- A load more than 80 um from its driver is reached through repeaters along the way.
- One timing pass at the slow corner then pads every branch that is more than one step
  (26 ps) ahead of its latest sibling with a chain of BUFx4. On the final tree that took 41
  buffers, six of them in front of the west tap at the pin.

The tree has 490 LVT buffers (65 BUFx4, 54 BUFx8, 245 BUFx12, 95 BUFx16f, 31 BUFx24), where the
stock tree of t0 had 2,873. The tree builder's own wire repair is off, because it also buffered our
spine, with an SLVT BUFx12f (seen in the database of t2).

Results
-------

``scripts/clock_tree_check.tcl`` on ``4_1_cts.odb`` of each trial, tree only (``POST_CTS_TCL``
without the repair):

.. list-table::
   :header-rows: 1

   * - Corner
     - Insertion (ps, limit 350)
     - Skew (ps, limit 80)
     - Port-register offset (ps, limit 45)
     - Worst tree slew (ps, limit 60 at TT)
   * - SS, r07 options (t0)
     - 584.7
     - 129.6
     - 70.4
     - 169.3
   * - SS, own tree (t6)
     - 390.3
     - 49.8
     - 19.0
     - 66.6
   * - TT, r07 options (t0)
     - 451.1
     - 111.8
     - 63.2
     - 159.5
   * - TT, own tree (t6)
     - 300.6
     - 41.7
     - 16.7
     - 59.6
   * - FF, r07 options (t0)
     - 376.6
     - 101.6
     - 58.9
     - 154.6
   * - FF, own tree (t6)
     - 251.5
     - 39.4
     - 21.1
     - 59.4

On main at ``5d1811b``, with ``FOC_CLOCK_TREE=own`` on the command line, the tree alone on the same
placement gave the same SS figures (390.3, 49.8 and 19.0 ps), so the option builds the committed
tree.

Every figure is within its limit except the insertion at SS, which is 40 ps over. The latest
register before padding is about 388 ps at SS in each of the four large groups (pipeline gate,
estimator gate, coefficient halves, free flops in the north-east). Each has eight stages of 45
to 55 ps from the pin: the port and the first repeater (56 ps), two spine hops of about 100 um
(53 and 55 ps), the east repeater, then root or gate, region or branch, and leaf. A spine with
fewer hops fails the slew limit on M5 wire: in the scratch session single runs of 163 to 197 um
from the first repeater took about 105 ps and arrived with 125 to 180 ps of slew at SS.

Trials
------

Each trial is a flow run of ``orfs-do-4_1_cts`` from the same placement. Between them the
construction was changed in a scratch session on the same database (slow corner only, before
legalization), reading the arrivals along the latest path of each group.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - SS insertion / skew / offset (ps)
     - TT slew (ps)
   * - t0
     - r07's tree options
     - 584.7 / 129.6 / 70.4
     - 159.5
   * - t1
     - own tree, spine along the macro seam through the reader band, roots on the spine nets
     - 413.9 / 57.3 / 28.1
     - 109.2 (48 pins over)
   * - t2
     - tap buffers, repeaters on branches over 70 um, wide gates with a drive buffer
     - 442.0 / 71.9 / 35.6
     - 73.6 (5 over)
   * - t3
     - spine through the bank channels, drive buffer above 25 fF, tree builder's wire repair off
     - 397.8 / 60.7 / 23.1
     - 61.5 (2 over)
   * - t4
     - gated branches as region buffers, drive above 35 fF, three-level gates on a tap buffer
     - 390.8 / 49.5 / 19.1
     - 60.8 (1 over)
   * - t5
     - bank 0 repeater at 40 um, regions within 70 um
     - 390.2 / 54.9 / 23.8
     - 65.5 (5 over)
   * - t6
     - bank 0 repeater at 40 um, regions within 80 um (committed)
     - 390.3 / 49.8 / 19.0
     - 59.6

In t5 the roots of the east region took 65.5 ps of slew at TT, so the regions were left at 80 um.

The committed tree (t6) and the t3 tree were also run through the whole CTS stage with its repair
(``post_cts.tcl``, variants full2 and full1). The clock check on each repaired database gave the
same figures as its tree alone.

.. list-table::
   :header-rows: 1

   * - CTS stage with repair
     - Setup WNS (ps) / endpoints
     - Hold buffers
     - Worst hold (ps)
   * - r07
     - -32.4 / 31
     - 13,043
     - -73.3
   * - t3 tree (full1)
     - -29.5 / 8
     - 7,854
     - -60.3
   * - t6 tree, committed (full2)
     - -29.2 / 59
     - 11,608
     - -49.7

The worst hold path in both runs ends at a scan input (``u_cancel.u_derotation.slice2_re[1]/SI``).
For a while the worst setup path of full1 ended at the enable of ``u_reader.u_copy_gate``, because
the gates now stand two to three stages above their registers.

Not checked
-----------

- No trial was routed or extracted, so the routed insertion, skew and slew are open. The spine
  nets carry the ``foc_trunk`` rule but their layers are not restricted. A global route of the
  full2 database in a scratch session (clock layers M4 to M7, no repair) put the spine's guides
  mostly on M4 and M5, 47 and 64 um of two spine nets on M6 and none on M7. With its parasitics
  our scratch arrival report (midway between early and late, as the check takes them) read
  407 ps for the latest register and 63 ps of spread at SS, the latest now being a padded west
  branch. Keeping the spine on M6 and M7 needs either own guides for those nets or routing them
  ahead of the rest.
- The swap of the 31 gates from ICGx1 (RVT) to ICGx4 and ICGx8DC (LVT) was not run through the
  gate-level testbench or the equivalence check.
- The port budgets were not timed by sign-off on the new tree, only the offsets above.

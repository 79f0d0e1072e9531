r05: scan chains stitched and flushed
=====================================

``make scan`` (``flow/scripts/scan_stitch.tcl``, commit ``8f44436``) on a copy of the r02 placed
database (commit ``6ec21dd``, ``ITERATIONS`` = 1), then ``make -C tests/scan_shift run`` on the
stitched netlist in Icarus with both clocks at 10 ns, ``test_mode`` and ``scan_en`` high. It has
not yet run on the database of r04.

From ``scan_chains.rpt``::

    chain length crossings  first flop / last flop
    0       1538       245  u_bin_skid.entry\[2\]\[6\]$_DFFE_PP_ / u_cancel.u_derotation.held_re\[1\]$_DFF_P_
    ...
    6       1539       601  u_cancel.g_iteration\[1\].u_iteration.middle_im\[20\]$_DFF_P_ / ...
    7         79         0  u_ring.read_data\[14\]$_SDFFE_PP0P_ / u_ring.read_data\[9\]$_SDFFE_PP0P_

Chain 7 holds the 79 ``ring_clk`` flops and nothing else; chains 0 to 6 split the 10,769
``core_clk`` flops by location into strips of 1,538 or 1,539. No chain ends on a synchronizer's
first stage. The eight reset-synchronizer flops stay non-scan, since no ASAP7 scan flop has an
asynchronous set or reset and test mode bypasses them. Crossings count changes between clock-gate
branches of ``core_clk``; no chain mixes the two clocks, so no lockup latch was placed, and hold
on the shift paths after the clock tree is still to be checked.

The shift simulation passed: on every chain a walking one arrived after exactly the chain length
and the 0011 pattern came out with 0 errors (inverted on the odd-length chains, since SDFH has QN
only). With one SI cut in a copy of the netlist (``make -C tests/scan_shift broken``) chain 5
reported 771 errors from cycle 1,540 and its walking one never arrived; that cut was made on an
earlier ordering of the same chains.

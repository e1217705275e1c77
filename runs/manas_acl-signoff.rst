manas_acl, whole sign-off
=========================

Run: ``signoff run signoff/manas_acl.toml -j 4 --record`` at commit
``46bc107``, on the layout of ``make manas_acl-final`` at commit ``3ef9a5e``
(the same flow), with the routed partitions of ``acl_match-signoff`` and
``acl_counter-signoff``. Then ``make check-flat``, ``make check-scan-manas_acl``
and ``make check-slvt`` on the same layouts.

First whole run: drop in the gaps
---------------------------------

A first whole run, on the layout of ``manas_acl-eco`` and stopped after its
IR check, read a static drop of 19.6% on VDD and 23.1% on VSS, the worst at a
clock tap in the middle of the north gap::

    fail drop/VDD: 19.648 % (at most 1.5), 138 mV at load_slew4276 (178.281, 336.15)
    fail drop/VSS: 23.1 % (at most 1.5), 162 mV at clk_tap_north_east (181.224, 336.42)

The gaps beside the counter had been kept free of M5 and M6 straps to save
their tracks, so the rails of their rows were fed only from the band ends, about
110 um away. The gaps now carry the M5 and M6 straps of the band. A trial layout
with them read 0.87% and 0.90% in ``signoff run --only ir,slack``, routed with no
overflow and no router violations, and met setup and hold.

Second whole run
----------------

Report lines::

    PASS  lvs          7 of 7 items passed, 1005 s
    PASS  crossings    5 of 5 items passed, 1175 s
    PASS  slack        36 of 36 items passed, 1225 s
    PASS  placement    4 of 4 items passed, 1515 s
    PASS  clocks       16 of 16 items passed, 1650 s
    PASS  power        4 of 4 items passed, 1688 s
    PASS  coverage     3 of 3 items passed, 2126 s
    FAIL  ir           0 of 2 items passed, 2298 s
    PASS  bench        16 of 16 items passed, 2508 s
    PASS  routing      6 of 6 items passed, 2667 s
    FAIL  gatesim      22 of 24 items passed, 2727 s

Lock, size, structure, design, equivalence, RTL, parasitics, electrical,
corners, grid, constraints, exceptions, SDC and macros passed as well. Mutants (27 of 30, 19 of 20 in control logic)
and DRC (no marker, 94 minutes) passed at the end of the run, which took 99
minutes::

    PASS  mutants      2 of 2 items passed, 4494 s
    PASS  drc          3 of 3 items passed, 5635 s
    FAIL  levels       0 of 2 items passed, 0 s
            fail acl_counter: no run of its own has judged this GDS
            fail acl_match: .../so_full_match/report.json says OPEN
    SIGNOFF FAIL manas_acl (not signed off): 26 passed; failed: gatesim, ir, levels

The levels check wants each partition's own whole run to have passed on the GDS
that the top merges. The match partition's run stood open on mutants, judged
with the bench of its commit, and the counter's GDS had been written again by a
later rebuild of the same layout after its whole run, so no run of its own has
judged the present file. For the same reason the drop analysis of the top gave
the counter instance no power. Both partitions need a whole run again on the
present GDS with the present bench.

.. list-table::
   :header-rows: 1
   :widths: 50 30

   * - Figure
     - Value
   * - cells placed at the top, partitions as blocks
     - 9,435
   * - die
     - 366.660 x 549.990 um
   * - setup slack, func, SS
     - +20.9 ps
   * - hold slack, func, FF
     - +9.3 ps
   * - static IR drop (limit 1.5%)
     - 2.16% (VDD), 2.72% (VSS), at the match partitions
   * - worst drop at a cell of the top
     - 1.52% (VSS), 1.41% (VDD)
   * - gate-level runs passed
     - 22 of 24
   * - power in the workload
     - 270.5 mW, the counter given 0 W
   * - DRC, router violations
     - 0, 0
   * - ECO: slow reference, chip mean, correction, delay cells
     - 500.9 ps, 475.8 ps, 25.1 ps, 303

Static drop
-----------

The worst points are the four match partitions, well above the worst cell of
the top (1.52% on VSS, in a row of the strip along the north edge, and 1.41% on
VDD): 15.1 mV at ``u_match1`` on VDD and 19.1 mV at
``u_match0`` on VSS. The analysis loads each partition with its whole power,
65.8 mW, as one instance, and reports it at the partition's centre, where the
current reaches the top's M7 straps through the partition's M6 pins. The
``acl_counter`` instance was given 0 W in this analysis, so its 130 mW is
missing from these figures, and the counter's share of drop was not judged.
The fix is a denser M8 and M9 mesh, at the 2 um width that M8 allows and half
the 20 um pitch. A trial of that mesh moved the clock balance of the top so
that the chip's mean clock arrival lay 43 ps below the top's reference, and the
ECO could then no longer pad the port paths to the hold margin. It was not
taken. The item stands in ``signoff/pending``.

Gate-level simulation
---------------------

The ``burst`` run failed from two of the three start states::

    fail synth/test=burst: fails from seed1, ones: BENCH FAIL at cycle 21765:
    no rule of stage 1 on bank 0 for the close test

The last phase of ``burst`` looks among the installed rules for one on each
bank, and which rules are installed depends on the design's timing, which the
start state of the unreset flops shifts by a few cycles. The testbench now
installs a rule with a key of its own on a bank that has none, and ``signoff run
signoff/manas_acl.toml --only bench,gatesim`` on the same layouts then passed
16 of 16 bench items and 24 of 24 gate-level runs.

Flat timing and own checks
--------------------------

On the same layouts, ``make check-flat`` passed in both modes at all three
corners::

    PASS setup top   wns  20.1 ps   failing 0 of 3840 endpoints   (func, slow)
    PASS hold  top   wns   9.2 ps   failing 0 of 3617 endpoints   (func, slow)
    PASS hold  top   wns   3.7 ps   failing 0 of 3596 endpoints   (shift, slow)
    PASS insertion clk  549.6 ps, limit 595 ps
    PASS sram hold checked at 60 srams, 0 below the 10 ps target

The ECO padded 302 of the 487 port paths below its 10 ps margin. The other 185
have less than 60 ps of setup slack at every pin, so they stay between 1.3 and
10 ps, and the shift-mode hold of the top in flat timing is the thinnest figure,
3.7 ps. ``make check-scan-manas_acl`` shifted all 124 chains (22,753 flops), and
``make check-slvt`` found no SLVT cell at any level.

manas_acl, first route on the routed partitions
===============================================

Run: ``make manas_acl-final`` on the routed partitions' abstracts, views and
GDS, 4 threads, then ``signoff run signoff/manas_acl.toml --only
slack,electrical,clocks,placement,routing,grid``. The flow from floorplan to GDS
takes about 83 s.

The outline comes from the partitions' real sizes (match 169.452 x 203.580 um,
counter 220.482 x 110.430 um): 366.660 x 549.990 um, aspect 1.5000. The channels
are 11.988 um between the pairs and 11.880 um in the four gaps beside the
counter, all under the 12 um limit (``scripts/check_channels.tcl`` passes). The
width left over at 1.5:1 stands as margins of 7.8 um west and 8.0 um east. Strips
of 4.32 um with rows run along the north and south edges: without them, scan and
ring wires over the partitions had to jog where no horizontal track exists, and
global routing overflowed by 170 to 260 tracks.

Gaps beside the counter (DR-10), at global route with no overflow on any layer:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20

   * - Gap
     - M4
     - M6
     - M4 and M6
   * - north
     - 45.3%
     - 45.4%
     - 45.4%
   * - south
     - 32.0%
     - 31.9%
     - 31.9%

Both lie under the 65% budget, so the result feedthrough and the serial config
ports (second review, case 4) leave the gaps room.

Timing by stage, WNS and TNS in ps, ``func`` mode:

.. list-table::
   :header-rows: 1
   :widths: 30 20 15 15 15

   * - Stage
     - setup slow
     - hold slow
     - setup fast
     - hold fast
   * - placement
     - -238.8 / -5,156
     -
     -
     -
   * - global route
     - -186.4 / -3,374
     - +30.3
     - +122
     - +11.9
   * - final, flow's extraction
     - -65.2 / -791
     - +24.9
     - +159.1
     - +8.5
   * - sign-off
     - -73.5 / -466
     - +26.0
     - +158
     - +11.4

Every failing endpoint is a scan data path between a top scan port and a
partition pin: 14 into ``u_counter``, 3 into ``u_match1``, 2 into ``u_match0``,
and 7 counter scan outputs to ports. These wires run 215 to 340 um on M7 over
the partitions, where no repeater can stand, and the budgets gave the top only
170 ps for them (400 ps at the top port and 600 ps outside at the partition pin).
The fix that followed gives the partitions' scan data ports 700 ps outside
(``doc/budgets.rst``). Shift mode passes, worst setup +587 ps at the slow
corner.

Sign-off also found 4 pins over the 0.32 ns slew limit at the slow corner (worst
``load_slew4164/A`` at 0.378 ns) on wires of about 210 um over the partitions,
which the flow's own extraction did not show. They are open.

The clock trunk starts at a root at the west band end, with a tap at the west
mouth of each gap and one halfway along each gap. Each partition's insertion is
read from its Liberty view at the actual pin slew (242 to 253 ps at the slow
corner), and the top's taps are balanced to it. Top insertion is 471 ps at the
slow corner and 252 ps at the fast corner, skew 34 ps, and the flat estimate is
482 to 502 ps at the slow corner, under the 595 ps limit. IR drop, DRC and LVS
were not run here.

Picture: ``manas_acl-place.png``.

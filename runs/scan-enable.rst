Scan enable in shift mode
=========================

Up to release 1.0 both modes held ``scan_en`` by case analysis, so sign-off
never timed its tree or held it to the slew and capacitance limits, and no
timing view had an arc for it. The shift constraints of all three levels now
leave it free and time it against the shift clocks (``doc/budgets.rst``, Shift
mode budgets). The layouts were the release layouts rebuilt from a clean
checkout, and each check below is ``signoff run --only
slack,electrical,sdc,constrained,exceptions,clocks`` of one level.

First pass on the release layouts
---------------------------------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Level
     - Result
   * - ``acl_counter``
     - ``fail hold/shift/FF: -0.005242 ns (at least 0), scan_en to
       g_flip[1].u_flip_queue.g_lane[0].g_row[0].entry_data[7]$_DFF_P_/SE``,
       2 of 44,430 endpoints
   * - ``acl_match``
     - ``fail hold/shift/SS: -0.010618 ns``, ``scan_en to
       u_key.key[57]$_DFF_P_/SE``, 4 of 8,031 endpoints at each corner, and
       ``fail port_buffers: 1 ports meet logic with no buffer or pad between:
       scan_en``
   * - ``manas_acl``
     - with a false path each way between the clocks through ``scan_en``:
       ``fail crossings/shift: clk to ring_clk: no bound on the paths to
       u_reset.u_ring_sync.meta$_DFF_P_/SE ...``; with a bound of one shift
       period instead: ``fail limits/shift: set_max_delay: 10 (at most 1)``

The route had left ``scan_en`` untimed, and the match partition's hold repair
had hung four scan flops and four of its buffers on the port net itself. The
hold misses lie on the earliest scan enable paths of both partitions against a
port delay of 0, while flat timing of the same layouts showed at least 243 ps
of the top's tree ahead of every partition pin at the fast corner. A budget of
100 ps at the partitions was refused (``min at most 0``), so the partitions
keep 0.

At the top, ``scan_en`` timed against both clocks left the pairing of one
clock's delay with the other clock's flops, a crossing that sign-off wants
bounded by at most 1 ns. The tester drives ``scan_en`` and both shift clocks
from one timing set, so the shift constraints now time ``scan_en`` against
``clk`` alone, also into the ring node's flops, and the 1 ns crossing bound
covers only register crossings.

Fix
---

A routed ECO stage (stage ``5_2_eco`` of both partitions, in
``flow/lib/routed_eco.tcl`` since release 1.2 added its hold steps) puts one
``BUFx4`` at the ``scan_en`` pin, which takes over every load of the port net,
places it alone and routes the touched nets again. The router reported no
violations. The partitions' views changed with it, so the
top was placed and routed again on them. Its first sign-off then missed
``setup/func/SS`` by 0.555 ps on ``tick`` to ``tick_q``, through six hold
buffers of the flow whose path still had 88 ps of hold at the fast corner. The
top's ECO stage now also sizes cells for setup at the slow corner, with delay
cells kept, and resized four cells.

Result
------

All six checks pass at every level. Slacks are in ns, sign-off's, ``shift``
mode, on the paths from ``scan_en``. The slew is the worst at any input pin of
the scan enable tree at the slow corner, against the 320 ps limit.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - Level
     - Setup SS
     - Setup FF
     - Hold SS
     - Hold FF
     - Pins
     - Slew (ps)
   * - ``acl_match``
     - +3.651
     - +4.195
     - +0.036
     - +0.009
     - 1,877
     - 136
   * - ``acl_counter``
     - +3.451
     - +4.142
     - +0.050
     - +0.012
     - 14,469
     - 142
   * - ``manas_acl``
     - +4.320
     - +5.113
     - +0.274
     - +0.114
     - 1,793
     - 138

The functional figures moved only at the top, which was routed again.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Level, ``func``
     - Setup SS, release 1.0
     - Setup SS, now
     - Hold FF, release 1.0 and now
   * - ``acl_match``
     - +66.8 ps
     - +66.8 ps
     - +9.1 ps, +9.1 ps
   * - ``acl_counter``
     - +3.9 ps
     - +3.9 ps
     - +8.5 ps, +8.5 ps
   * - ``manas_acl``
     - +21.8 ps
     - +26.2 ps
     - +5.4 ps, +4.5 ps

Not run here: the whole sign-off of each level, flat timing on the final
layouts and the hand-off; the release run covers them.

Release 1.0, make signoff from a clean checkout
===============================================

Run: a detached checkout of commit ``0677ad0`` with an empty ``build/``,
``make -j 2 THREADS=4 SIGNOFF_JOBS=8 signoff SIGNOFF_ARGS=--record``, started
at 18:46 and ended at 21:21 (2 h 35 min). Before the top's whole run began, the
checkout's ``signoff/pending`` was emptied as in commit ``caa8711``, the only
source file of that checkout that differs from it. The rebuild from RTL to GDS
took about 9 minutes, the three whole runs 43, 49 and 44 minutes, and the
project's own checks about 10 minutes. ``--record`` wrote the figures of each
run to ``runs/signoff.csv``, which is committed. Later commits change no input
of the layouts: the top's synthesis command of ``01501eb`` is the one that a
clean build of ``0677ad0`` already ran.

The layouts are the same bytes as those of ``runs/closure.rst`` after its last
change (DEF and GDS of all three levels compared with ``cmp``), and ``make
handoff`` on them wrote 75 files, passed its manifest and its six flat runs
(``doc/integration.rst``, Views).

Verdicts
--------

.. list-table::
   :header-rows: 1
   :widths: 18 32 50

   * - Level
     - Verdict
     - Report lines
   * - ``acl_match``
     - SIGNOFF PASS, 43 minutes
     - ``SIGNOFF PASS acl_match: 28 passed; not applicable: frozen, antenna,
       rebuilt, levels, faults, record``
   * - ``acl_counter``
     - SIGNOFF PASS, 49 minutes
     - ``SIGNOFF PASS acl_counter: 28 passed; not applicable: frozen,
       antenna, rebuilt, levels, faults, record``
   * - ``manas_acl``
     - SIGNOFF PASS, 44 minutes
     - ``SIGNOFF PASS manas_acl: 29 passed; not applicable: frozen, antenna,
       rebuilt, faults, record``
   * - ``make check-own``
     - FAIL, one item
     - scan, four-state and SLVT pass; flat timing passes setup and hold in all six contexts and misses the clock insertion limit in ``func`` at the slow corner by 1.7 ps

The top's levels check found both partitions' runs of the same GDS and RTL::

    PASS  levels       2 of 2 items passed, 0 s
    PASS  ir           2 of 2 items passed, 1862 s
          drop/VDD  0.91714 % (at most 1.5), 6.42 mV at clkbuf_leaf_6_clk_registers_west (15.768, 286.47)
          drop/VSS  0.82329 % (at most 1.5), 5.76 mV at clkbuf_leaf_6_clk_registers_west (15.768, 286.2)
    PASS  drc          3 of 3 items passed, 2612 s
    PASS  mutants      2 of 2 items passed, 2290 s

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - ``acl_match``
     - ``acl_counter``
     - ``manas_acl``
   * - setup slack, ``func``, slow corner
     - +66.8 ps
     - +3.9 ps
     - +21.8 ps
   * - hold slack, fast corner
     - +9.1 ps
     - +8.5 ps
     - +5.3 ps
   * - setup slack, ``shift``, slow corner
     - +5.49 ns
     - +5.48 ns
     - +0.60 ns
   * - static drop, worst rail
     - 0.261% (1.83 mV)
     - 0.458% (3.20 mV)
     - 0.917% (6.42 mV, VDD), 0.823% (VSS)
   * - power, workload run
     - 65.9 mW
     - 129.9 mW
     - 400.5 mW, partitions included
   * - placed cells
     - 11,012
     - 50,371
     - 8,911 (103,330 with the partitions)
   * - utilization
     - 53.2%
     - 57.6%
     - 81.2% (partitions counted whole)
   * - DRC markers, router violations
     - 0, 0
     - 0, 0
     - 0, 0
   * - lines and branches covered
     - 100%, 100%
     - 100%, 99.2%
     - 99.5%, 98.9%
   * - gate-level runs
     - 24 of 24
     - 24 of 24
     - 24 of 24
   * - clock latency to the registers, slow
     - 250 ps
     - 257 ps
     - 509 ps (top's own registers)

Scan shift (``make check-own``): 124 chains of 121 to 221 flops, 22,756 flops
in all, every chain shifts. Four-state reset run: 409 ``clk`` samples and 100
``ring_clk`` samples with no unknown control output. SLVT: 0.0% at the match
partition and the top, 20 of 50,371 cells (0.04%) at the counter.

Flat timing (``make check-flat`` inside ``make check-own``), every
``acl_match`` instance and ``acl_counter`` with its own netlist and parasitics
from its whole run, under the top:

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Mode, corner
     - top setup / hold
     - partitions' worst hold
     - clock insertion, limit 595 ps
   * - func slow
     - +11.4 / +16.6 ps
     - +32.7 ps (counter)
     - **596.7 ps, FAIL**
   * - func typical
     - +98.2 / +24.8 ps
     - +19.1 ps (counter)
     - 446.7 ps
   * - func fast
     - +135.6 / +12.1 ps
     - +8.5 ps (counter)
     - 361.3 ps
   * - shift slow
     - +601.8 / +9.1 ps
     - +32.7 ps (counter)
     - 580.5 ps
   * - shift typical
     - +738.3 / +24.8 ps
     - +19.1 ps (counter)
     - 437.7 ps
   * - shift fast
     - +811.5 / +12.1 ps
     - +8.5 ps (counter)
     - 356.5 ps

Every one of the 60 SRAMs has 10 ps of hold or more at its inputs at the fast
corner. The insertion figure is the latest clock arrival at any register with
the constraints' 5% late derate, at a queue flop of ``u_counter``
(``g_bank[7].u_bank.u_queue.g_lane[3].g_row[1].entry_data[22]``). The clock
balance now sets each partition's mean register arrival at the top's
(``runs/closure.rst``), and the counter's latest flops come about 45 ps after
its own mean, so this flop stands 1.7 ps past the limit. The hand-off's flat
run on the same layout, with the router's own extraction, read 591.3 ps. The
miss stands in ``signoff/pending`` as ``flat_insertion``.

The fix belongs in the top's routed ECO stage. The counter's pin is reached
through four ``BUFx4f`` delay cells behind ``clk_tap_north_west``. Swapping the
one at the pin for another master in a timing session of the routed top (with
its own extraction, slow corner) moved the arrival at ``u_counter/clk`` from
327.8 ps to 323.3 ps with ``BUFx6f`` and to 322.4 ps with ``BUFx12f``, and
taking one delay cell out moves it about 30 ps. A swap alone would leave about
3 ps of margin. Taking a cell out unbalances the counter against the other
branches by a stage, and the hold of the paths that leave the counter would
then have to be timed again; paths that end in the counter have 89.5 ps of
setup slack in flat timing. Neither was done in this run.

Mutants
-------

Each level's mutants were drawn from its own RTL and caught by the top's
testbench, with the dense rule set run as an extra bench. At a release only the
design's own bench counts, and it alone catches 27 of 30 at the match
partition (control 18 of 20), 27 of 30 at the counter (control 19 of 20) and
28 of 30 at the top (control 19 of 20).

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 56

   * - Level
     - All
     - Control
     - Survivors
   * - ``acl_match``
     - 27 of 30
     - 18 of 20
     - 25, 29, 30, 104, 107, each argued below
   * - ``acl_counter``
     - 28 of 30
     - 20 of 20
     - 5 (a miss), 8 (argued below)
   * - ``manas_acl``
     - 30 of 30
     - 19 of 20
     - control 95 (argued below)

The arguments below hold at the top's ports under the interface specification.
A forced copy of each fault also passed every run in the simulator, which
agrees with the argument but proves nothing.

``acl_match`` 25, ``match_key_extract.sv:56``, ``key_enable`` stuck at 1
   The field SRAMs then also read in empty slots. Their output only reaches the
   match register, whose result is used through ``winner_hit``, which
   ``slot_valid`` gates, so those reads are discarded. Writes are decided by
   ``key_write``, which the mutant leaves alone.

``acl_match`` 29, ``match_burst_flags.sv:29``, ``flip_kind[1]`` stuck at 0 in the clear decode
   The decode then differs only for kind 3, which it takes as a clear. The
   counter partition sends only flips, clears and closes (kinds 0 to 2).

``acl_match`` 30, ``match_burst_flags.sv:43``, ``group_enable`` stuck at 1
   The group's clock then also runs for a flip of another epoch and in cycles
   without a message. Without a message the counter drives ``flip_index`` 0,
   which addresses group 0 only, and a flip of another epoch arrives after the
   close that cleared its rule, so the flag it clears is already 0. In group 0
   the idle index would clear rule 0's flag, which the ``flags`` run catches,
   so the surviving draw is in another group.

``acl_match`` control 104, ``cfg_tx.sv:27``, bit 1 of the nibble count inverted
   The partition's response then has 19 nibbles. The hub's receiver delivers
   its word at the 17th and restarts its count when valid falls, and the next
   request on that port follows only after a ring round trip.

``acl_match`` control 107, ``match_action.sv:39``, reset of ``access_cycle`` held off
   ``access_cycle`` is loaded with ``access_taken`` at every edge, and the
   request behind it is cleared at the first edge of the reset interval, which
   lasts at least two cycles, so both designs agree from its second edge on.

``acl_counter`` 8, ``cfg_rx.sv:26``, ``last`` stuck at 0 as the condition of the count's clear
   Every request from the hub is exactly 21 nibbles and valid falls after it,
   which clears the count in both designs. A frame of more than 21 nibbles
   never reaches the partition, because the next request follows the response.

``acl_counter`` 5, ``acl_counter.sv:251``, ``!hold`` stuck at 0 in ``flip_full``
   Not equivalent, and a listed miss. A copy that drops every issue reservation
   is caught by the dense run (the flip queue reaches 19 of 16 places), but the
   drawn mutant survives. It matters only when a flip queue reaches its last
   place, and the testbench's hold rounds reach 12 of 16.

``manas_acl`` control 95, ``top_config_hub.sv:109``, ``!response_busy`` inverted
   The hub then returns to idle one cycle after it sends a response instead
   of after the handshake ends. The next request reaches the hub only after the
   node has sent that response and taken a new frame, at least nine
   ``ring_clk`` cycles after it captured the response, while the handshake ends
   within about four ``ring_clk`` and four ``clk`` cycles, so the hub never
   meets a busy handshake in either design.

After the insertion ECO
-----------------------

Commit ``f4962ef`` adds a step to the top's routed ECO stage
(``runs/manas_acl-insertion.rst``). In the build of this run, from a detached
checkout of that commit, ``make manas_acl-final`` reran the top from
``5_3_eco`` (the partitions' views were written again, the same bytes), then
``signoff run signoff/manas_acl.toml -j 8 --record`` and ``make check-own``:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Run
     - Result
   * - ``manas_acl`` whole run, 37 minutes
     - ``SIGNOFF PASS manas_acl: 29 passed; not applicable: frozen, antenna,
       rebuilt, faults, record``; setup +21.8 ps, hold +5.4 ps, drop 0.917%
       (VDD), levels 2 of 2 (the partitions' runs above)
   * - ``make check-own``
     - pass, exit 0 in 763 s: scan, four-state and SLVT as above; flat timing
       in all six contexts, top setup +20.3 ps and hold +13.0 ps (``func``,
       slow), worst top hold +8.8 ps (``shift``, slow), counter hold +8.5 ps
       and match hold +14.8 ps (``func``, fast), every SRAM at 10 ps or more,
       insertion 587.0 ps (``func``, slow) and 573.2 ps (``shift``, slow)

The ECO step changed the delay cells at the clock pins of ``u_counter``,
``u_match2`` and ``u_match3``, and its port hold step placed the same one delay
cell as before. The top's DEF and GDS from an incremental build of the same
commit are the same bytes.

What failed or went unchecked
-----------------------------

- ``make signoff`` ended with status 2: the three whole runs passed, and
  ``make check-own`` failed on the flat clock insertion above. After the ECO
  the top's run and the own checks were repeated as above; a single
  ``make signoff`` of commit ``f4962ef`` from a clean checkout was not run.
- ``signoff run --release`` was not run for any level: each whole run takes 43
  to 49 minutes, and the time left after this run was spent on its record.
- The counter's mutant 5 is a miss (above).
- The hand-off's Liberty views cover ``func`` only, and ``scan_en`` has no arc.
- Figures that rest on the SRAMs' typical-only views (paths through the SRAMs,
  and the SRAMs' power in the drop analysis) are estimates, as sign-off notes.
- Continuous integration was not run again on a clean clone in this pass.

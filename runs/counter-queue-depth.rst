Counter queues for a held bank
==============================

A bank that holds for flip queue room makes no entry for as long as the hold
lasts. With a window length of 1 and a tick in every cycle the hold has no
end, because every close refills the flip queue place that the queue frees.
``upd_stall`` rises when a queue reaches its stall level, but the ten headers
already issued still arrive, and each can put four updates into one bank. The
plan's depth of 48 assumed that the bank takes one entry a cycle meanwhile, so
a held queue could be offered up to 7 + 4 + 40 updates and one configuration
operation, 52 entries. The queue then dropped and repeated updates and answered
a counter read out of order.

Test
----

The ``bank_stall`` run ends with ``run_held_flood``: in each of six banks, one
rule per stage on that bank, threshold 0, window length 1 and a tick in every
cycle. Headers that hit only the stage 0 rule come first, so the banks hold,
then headers that hit all four rules until the ingress stops, with 1, 2, 3, 5,
6 or 7 updates of the first kind still waiting at the switch. A counter read
is sent once the ingress has stopped, ``hdr_ready`` must stay low for 100
cycles, the ticks then slow to one in 100 or stop, and the four counter words
are read back against the model.

On the RTL with 48 entries (``make build/bench/run.bank_stall.log``, default
seed) the run stops at the error limit::

    BENCH FAIL at cycle 104890: counter read stage 0 rule 255: packets 10 bytes 11230, expected one of (17, 16909) ...
    BENCH FAIL at cycle 105033: bank 7, 15 headers of one update first: stage 0 rule 255 counter 0000025000007d8e, expected 00000270000087c5
    BENCH FAIL: too many errors

Seeds 1, 2, 3, 17 and 123456 stop the same way. The case adds about 56,000
cycles to the run, most of them in rewriting the rule tables.

Fix
---

The bank queues hold 54 entries, six lanes of nine rows (``QUEUE_DEPTH`` in
``acl_pkg``). The depth is derived in ``doc/plan.rst`` (Queues and
throughput). The stall level, ``upd_stall`` and both latencies are unchanged.
The 1,120 new flops, 1,104 of storage and 16 of row pointers, take the
counter's scan chains from 221 to 238 flops, so its stitch limit was raised
from 225 to 240, below the limit of 250.

With 54 entries the run passes on the default seed and on seeds 1, 2, 3, 17
and 123456, and with ``RULES`` at 160 on seeds 1 to 4. A probe of the queue
storage count, run beside the testbench and not committed, read these peaks
on the default seed: 50 to 52 in the six flooded banks of ``bank_stall``, 48
in every bank in ``idle_windows``, where the ``dense`` phase holds one bank at
a time, and 4 to 5 in ``workload``.

Layout
------

The threshold change of release 1.3, which was an ECO on the routed counter,
is now in the RTL, and the counter and the top are laid out again from it
with ``make flow-final flow-views manas_acl-final`` (about 3 minutes on four
threads a job). The match partition's DEF, GDS, netlist, abstract and slow
view are the same bytes as those of a clean build of ``bd03ea4``, and so is
the counter's abstract, pins and obstructions included. In the table, the
layout figures before come from the release 1.2 counter of that clean build,
and the sign-off slacks before from the record of release 1.3
(``runs/signoff.csv`` at ``bd03ea4``, the ECO counter and the top with it).
The slacks after come from ``signoff run --only slack,electrical`` on this
build.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Before
     - 54-entry queues
   * - synthesized cells, registers
     - 42,507, 14,090
     - 44,119, 15,210
   * - placed utilization (floorplan check)
     - 55.9%
     - 58.1%
   * - final cells, cell area
     - 51,086, 9,047.4 um\ :sup:`2`
     - 53,318, 9,620.7 um\ :sup:`2`
   * - longest scan chain
     - 221
     - 238
   * - counter setup and hold slack, sign-off
     - +8.1 ps, +9.4 ps
     - +23.1 ps, +9.7 ps
   * - top setup and hold slack, sign-off
     - +27.4 ps, +8.4 ps
     - +20.4 ps, +7.3 ps

What is open
------------

The counter's outline is fixed at RTL freeze, so its placed utilization rose
from 55.9% to 58.1%, past the 54% target by more than the 3 points that the
floorplan check allows. The check fails and the miss is listed in
``signoff/pending``. No smaller queue serves: a bank takes five writes a cycle,
so it needs at least five lanes, and of the shapes that hold 52 entries six
lanes of nine rows is the smallest.

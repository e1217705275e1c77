Release 1.3 ECO, the flip test at equality
==========================================

Release 1.3 changes one rule: a rule flips when its window bytes reach its
threshold (``window_bytes >= threshold``), where release 1.2 flips only above it
(``doc/interface.rst``, Counters and bursts). The change is carried as an ECO on
the routed release 1.2 counter partition, whose RTL, constraints and flow stay
as they are, so that make still rebuilds release 1.2 byte for byte. The RTL,
model and testbench change is the one patch ``eco/threshold_equal.patch``,
which make applies to a copy under ``build/eco/src``. The plan of the ECO is in
``doc/plan.rst`` (Threshold ECO of release 1.3) and its review in
``doc/design_review.rst`` (EC-1 to EC-10).

In the RTL the patch changes two lines of ``counter_rmw``: the compare of the
sum before saturation becomes ``>=``, and the reachable thresholds become those
below 2\ :sup:`31` instead of below 2\ :sup:`31` - 1, since the saturated window
now reaches a threshold of 2\ :sup:`31` - 1. The equivalence checker, run on
the two synthesized netlists, found the next state of 40 registers changed and
no other: the flip_sent bit of the result register (``result_burst[63]``) and
the four flip message valids of every bank.

Steps
-----

The stage is ``make acl_counter_eco``, which runs in about two minutes on four
threads:

1. the patched copy is synthesized with the unchanged script and options
   (``build/acl_counter_eco/1_synth.v``);
2. ``flow/lib/functional_eco.tcl`` reads the routed release 1.2 database
   (``build/acl_counter/6_final.odb``), removes the fill, and writes its
   netlist;
3. ``flow/lib/eco_cones.py`` copies the whole D cones of the 40 registers from
   the resynthesized netlist beside the routed cells, 3,757 cells in all, with
   the routed registers, SRAM outputs and ports as their inputs;
4. the router's netlist update reads that netlist back. It keeps every routed
   net that its solver proves equal to a copied one, which trims the copies to
   where the two netlists differ, and sweeps the cells that fall dead;
5. the new cells are placed with every start cell locked, their nets lose
   their wires, and the router routes them again on M2 to M6;
6. cells on paths through the patch with less than 60 ps of setup at the slow
   corner take the SLVT flavour in place, from the endpoint back, while hold
   at the fast corner keeps 10 ps, in rounds until none is left (ten rounds);
7. fill, final files, extraction, GDS, and the abstract and timing views, each
   corner in a session of its own, under ``build/acl_counter_eco``.

The abstract is the same bytes as release 1.2's, so no pin
moved and the top keeps its routed layout. Its GDS is merged again with the
ECO counter (``build/manas_acl_eco/6_final.gds``).

The update printed::

    [INFO ECO-0020] Of 60347 inputs of registers, blocks and output ports 12 get another signal.
      305 gates of the new netlist come, 1 signals are mended by a few gates, 97 inputs of gates
      move. The solver proved 1042 nets equal and gave up on 0.
    [INFO ECO-0023] Of 55283 cells 179 go and 515 come; 66 pins of cells that stay change nets;
      1090 nets have other pins.

.. list-table:: Changes, sign-off's frozen check against the release 1.2 layout
   :header-rows: 1
   :widths: 40 20 40

   * - Figure
     - ECO
     - Goal
   * - cells added
     - 515
     - 1,000 or fewer
   * - cells removed
     - 179
     - 1,000 or fewer
   * - start cells resized in place
     - 249
     - recorded
   * - start cells moved
     - 0
     - 0
   * - nets rerouted
     - 1,268
     - recorded

Of the cells added, 305 are gates of the resynthesized netlist, 153 are
inverters and 57 are tie cells that the update uses to mend gates it keeps. The
cells removed are the old compare's gates, and the frozen placement check
excepts exactly those (``signoff/acl_counter_eco.frozen.toml``, written from
the stage's list by ``scripts/eco_frozen.py``). The resized cells changed only
their flavour, whose footprint is the same, and 249 of the 515 new cells took
it too. The ECO stage itself counted 1,091
nets routed again, sign-off 1,268, since it also counts nets whose wires the
router touched beside them. Design area rose from 13,664 to 13,690 um\ :sup:`2`.

Timing of the loop
------------------

The figures come from the sign-off runs' layouts, parasitics and effective
constraints of release 1.2 (record run of ``d134ee1``) and of the ECO (whole
run of ``acl_counter_eco``), read by ``scripts/loop_timing.tcl``
(``make eco-loop-timing``), ``func`` mode, setup at the slow corner and hold at
the fast one.

.. list-table:: Read-modify-write loop, worst slack in ps
   :header-rows: 1
   :widths: 34 16 16 16 18

   * - Registers
     - Setup, 1.2
     - Setup, ECO
     - Hold, 1.2
     - Hold, ECO
   * - flip message valids
     - +55.9
     - +66.3
     - +52.3
     - +20.5
   * - flip_sent (``result_burst[63]``)
     - +92.2
     - +100.5
     - +53.8
     - +53.5
   * - burst word, every bit
     - +92.2
     - +100.5
     - +29.1
     - +24.4
   * - counter word
     - +98.0
     - +97.8
     - +39.6
     - +39.6
   * - the partition's worst (scan input paths)
     - +8.0
     - +8.1
     - +9.3
     - +9.4

The worst setup path of the loop was ``g_bank[1].u_bank.forward_new`` through
the forwarding select, the window add and the compare to ``message_valid[2]``
(+55.9 ps). After the ECO it is ``g_bank[0].u_bank.compute_updated`` through the
window's clear select, the routed window add and the new compare to
``message_valid[3]`` (+66.3 ps). No setup slack of the loop fell by more than
0.2 ps.

Hold lost more than 2 ps in two places, and both keep over 20 ps:

- The flip message valids, +52.3 to +20.5 ps. The resynthesized message logic
  takes the stage of the entry two gates before the register
  (``compute_entry[5]`` through ``eco_c948``, an ``OR4x1``, and ``eco_c949``,
  a ``NOR2x1``, into ``message_valid[3]`` of bank 1), where the routed logic
  took it through the whole flip term.
- The burst word, +29.1 to +24.4 ps, at ``result_burst[47]`` of bank 1 (+31.3
  ps before). Its threshold select ``_50497_`` drove six pins, four of them in
  the old compare, and drives two after the sweep, so its delay fell from 26.3
  to 21.6 ps and the rest of the path follows.

The patch first cost setup. It joins the loop at the routed window add's sum
and partial terms, which the release flow left in RVT because the burst
word's window bits had some 90 ps to spare, and the new compare chain of about
ten gates follows them. Without the flavour swaps the ECO missed setup by
147.3 ps at the flow's slow corner. With a 20 ps aim and four rounds the
message valids reached +14.9 ps at sign-off. With a 60 ps aim and four rounds
flip_sent rose to +100.5 ps, but seven endpoints were still under the aim when
the rounds ran out, and the message valids stayed at +14.7 ps: a round swaps
only the cells of each endpoint's worst path at its start, and the next path
of an endpoint waits for the next round. With rounds until none is left (ten)
the message valids came to +66.3 ps.

Trials
------

- A patch of the project's own, matching nets of the new netlist to routed nets
  by function over at most 8 or 12 inputs, copied 1,843 or 1,787 cells, since
  the resynthesized netlist shares almost no structure with the routed one
  (12,068 of 14,090 registers had a cone of another build) and the compare
  then came in with its own window add. That is over the goal of 1,000 cells,
  and was not kept.
- The router's timing repair of the new cells alone, with every start cell
  marked untouchable, gained 14 ps of the 176 ps miss at placement, since the
  path runs mostly through start cells.

Sign-off
--------

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Configuration
     - Verdict
     - Report line
   * - ``acl_counter_eco``
     - SIGNOFF PASS, 23 minutes
     - ``SIGNOFF PASS acl_counter_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record``
   * - ``manas_acl_eco``
     - SIGNOFF PASS, 17 minutes
     - ``SIGNOFF PASS manas_acl_eco: 30 passed; not applicable: antenna, rebuilt, faults, record``

Both are whole runs with ``--record`` on the ECO build of ``79b8535``, whose
layouts the configuration fix of ``8238589`` left alone; they wrote the
configurations' rows of ``runs/signoff.csv``. A first run of the top stopped
with ``ERROR frozen ... frozen.start is the final layout itself``: its
``[frozen]`` table named release 1.2's DEF as the start, which is also the
top's final layout, since the top is not laid out again. The table now compares
the ports, netlist, clock tree and logic of the top with its release netlist.

Lines of the counter's report::

    PASS  frozen       7 of 7 items passed, 273 s
            note: placement: frozen.except allows 179 changes
    PASS  equiv        6 of 6 items passed, 320 s
    PASS  slack        36 of 36 items passed, 326 s
    PASS  rtl          7 of 7 items passed, 594 s
    PASS  mutants      2 of 2 items passed, 1399 s
    PASS  goals        5 of 5 items passed, 0 s

Lines of the top's report::

    PASS  frozen       4 of 4 items passed, 51 s
    PASS  levels       2 of 2 items passed, 0 s
    PASS  goals        7 of 7 items passed, 0 s

``equiv`` compares the ECO netlist with the resynthesized patched netlist and
``rtl`` with the patched RTL. The top's ``levels`` check reads the whole run of
``acl_counter_eco``. The mutants, drawn from the patched RTL and caught by the
patched bench, are 29 of 30 and 20 of 20 at the counter, with the same survivor
8 as release 1.2, and 30 of 30 and 19 of 20 at the top, with control survivor
95. Static drop is 0.259% in the counter and 0.802% (VDD) and 0.755% (VSS) at
the top, as in release 1.2, and the counter's workload power 46.3 mW.

The project's own checks on the ECO build (``make check-own-eco``, run on the
record layouts and again in the release run) passed: 64 chains of 220 to 221
flops in the counter and 124 of 121 to 221 in the chip all shift, the
four-state run of the patched RTL leaves no control output unknown, the
counter's SLVT share is 1.0% (498 of 51,422 cells, against 121 in release
1.2), and flat timing with the ECO counter passes in all six contexts, with a
clock insertion of 578.8 ps, every SRAM input at 10 ps of hold or more at the
fast corner, the top's worst setup +39.3 ps (``func``, slow) and hold +11.1 ps,
and the counter's worst flat hold +9.4 ps.

What failed or went unchecked
-----------------------------

- The flip message valids lost 31.8 ps of hold and the burst word 4.7 ps, as
  above; no setup slack of the loop fell.
- The update mends kept gates with tie cells on some inputs, so a few kept
  gates now have a constant input. Sign-off's structure check passes them.
- The tree's testbench passes every run on the patched RTL (``make
  eco-cross``): release 1.2's bench never reaches a window exactly at its
  threshold. The patched bench fails the burst run on the release 1.2 RTL.
- The patched bench's burst run saturates a window with 131,081 updates, which
  brings the twelve runs to 36 to 42 s in Verilator under load, against the
  40 s that sign-off advises.

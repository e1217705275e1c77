Releases
========

Each release is one ``make signoff`` with the release bars from a clean clone
of its commit, followed by ``make handoff`` in the same checkout. The newest
comes first, and the records of earlier releases are kept as they were
written.

Release 1.4, make signoff with the release bars
-----------------------------------------------

Run: a clone of commit ``b510d6a`` beside the folder that holds the
specification's lock, with an empty ``build/``, ``make -j 2 THREADS=4
SIGNOFF_JOBS=10 signoff SIGNOFF_ARGS=--release``, from 00:43 to 01:57
(1 h 14 min), exit 0. The rebuild of every level from RTL to GDS and views
took about 4 minutes, the three whole runs about 14, 17 and 24 minutes, and
``make check-own`` 15 minutes. In the same checkout ``make handoff`` ran beside
the sign-off runs, from 00:47 to 01:06 (19 minutes), and its six flat runs and
its manifest passed::

    PASS manifest: 84 files, commit b510d6a491776f9b30e4a5b23edb42f781cd780a, build/handoff/manifest.tsv

Release 1.4 deepens the counter's bank queues from 48 to 54 entries, so that a
bank held for flip queue room takes every update behind a stall
(``runs/counter-queue-depth.rst``), and takes the flip test at equality of
release 1.3 into the RTL, model and testbench. The counter and the top are laid
out again from the RTL, and the match partition's layout is unchanged. The
figures were first written by a whole run with ``--record`` on the same design
in the working checkout (``ff14756``, whose figures ``b510d6a`` commits), and
the record check of this run passed at every level against them.

Verdicts
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - Configuration
     - Verdict
     - Report line
   * - ``acl_match``
     - SIGNOFF PASS, 14 minutes
     - ``SIGNOFF PASS acl_match: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``
   * - ``acl_counter``
     - SIGNOFF PASS, 17 minutes
     - ``SIGNOFF PASS acl_counter: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``
   * - ``manas_acl``
     - SIGNOFF PASS, 24 minutes
     - ``SIGNOFF PASS manas_acl: 30 passed; not applicable: frozen, antenna, rebuilt, faults``
   * - ``make check-own``
     - pass
     - scan, four-state, SLVT and flat timing in all six contexts

Slack at the slow corner in ``func``, hold at the fast corner and the power of
sign-off's workload:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Configuration
     - Setup (ps)
     - Hold (ps)
     - Workload power (mW)
   * - ``acl_match``
     - +74.0
     - +14.3
     - 38.1
   * - ``acl_counter``
     - +23.1
     - +9.7
     - 46.5
   * - ``manas_acl``
     - +20.4
     - +7.3
     - 206.0

Every chain shifts (124 chains of 121 to 238 flops, 23,876 flops; the counter's
64 of 237 to 238), the four-state run leaves no control output unknown, and the
SLVT share is 0.1%, 0.1% and 0.0%. Flat timing passes in all six contexts, with
the top's worst setup +13.1 ps (``func``, slow), its worst hold +13.2 ps and
the counter's +9.7 ps (fast), the clock insertion 585.2 ps, and every SRAM input
at 10 ps of hold or more at the fast corner.

Layouts
~~~~~~~

The DEF, GDS and netlist of every level are the same bytes as those of the
build in the working checkout on which the record run was made. The match
partition's DEF, GDS, netlist, abstract and slow view, and the counter's
abstract, are the same bytes as those of a clean build of ``bd03ea4``, so the
top takes the counter in the same place with the same pins.

Mutants
~~~~~~~

Only the design's twelve bench runs count, with the release bars: match 27 of
30 and control 18 of 20, counter 29 of 30 and 20 of 20, top 30 of 30 and 19 of
20. The survivors are those argued under release 1.2 below: match 25, 29, 30
and control 104 and 107, counter 8 and top control 95. The counter's draw
comes from its changed RTL, and its survivor is the same mutant of
``cfg_rx``.

What failed or went unchecked
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The floorplan check is not part of ``make signoff``. Run on the counter's
  placement, it fails on a placed utilization of 58.1% against 54% within 3
  points, which ``signoff/pending`` lists.
- The hand-off was not compared file by file with release 1.3's.
- The idle power of ``make idle-power`` was not measured.


Release 1.3, make signoff with the release bars
-----------------------------------------------

Run: a clone of commit ``bd03ea4`` beside the folder that holds the
specification's lock, with an empty ``build/`` on a machine that held no
earlier build of the project, ``make -j 2 THREADS=4 SIGNOFF_JOBS=10 signoff
SIGNOFF_ARGS=--release``, from 05:32 to 07:51 (2 h 19 min), exit 0. The
rebuild of every level from RTL to GDS and views, the ECO stage on the routed
counter and the top's merge with it took 5 minutes. The five whole runs took
14, 17, 25, 20 and 26 minutes, ``make check-own`` 16 minutes and ``make
check-own-eco`` 16 minutes. The lock check was applied and passed in
every configuration. In the same checkout ``make handoff`` ran beside the
sign-off runs, from 05:43 to 06:05 (22 minutes), and its six flat runs and its
manifest passed::

    PASS manifest: 84 files, commit bd03ea4b4494d23f791f4ce496765f3f62a76cb7, build/handoff/manifest.tsv

Release 1.3 carries one change of the specification as an ECO on release 1.2:
a rule flips when its window bytes reach its threshold. The frozen design's
RTL, constraints and flow are those of release 1.2, and the patch, the ECO
stage and its sign-off configurations are described in ``runs/eco.rst``. The
testbench gained the field read test below, and the patch adds the directed
cases of the new flip test to the ECO's copy of it.

Verdicts
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - Configuration
     - Verdict
     - Report line
   * - ``acl_match``
     - SIGNOFF PASS, 14 minutes
     - ``SIGNOFF PASS acl_match: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``
   * - ``acl_counter``
     - SIGNOFF PASS, 17 minutes
     - ``SIGNOFF PASS acl_counter: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``
   * - ``manas_acl``
     - SIGNOFF PASS, 25 minutes
     - ``SIGNOFF PASS manas_acl: 30 passed; not applicable: frozen, antenna, rebuilt, faults``
   * - ``acl_counter_eco``
     - SIGNOFF PASS, 20 minutes
     - ``SIGNOFF PASS acl_counter_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults``
   * - ``manas_acl_eco``
     - SIGNOFF PASS, 26 minutes
     - ``SIGNOFF PASS manas_acl_eco: 31 passed; not applicable: antenna, rebuilt, faults``
   * - ``make check-own``
     - pass
     - scan, four-state, SLVT and flat timing in all six contexts, release
       1.2's layouts
   * - ``make check-own-eco``
     - pass
     - the same checks with the ECO counter and the patched RTL

The ECO configurations' own lines::

    PASS  frozen       7 of 7 items passed, 241 s
            note: placement: frozen.except allows 179 changes
    PASS  equiv        6 of 6 items passed, 249 s
    PASS  rtl          7 of 7 items passed, 430 s
    PASS  goals        5 of 5 items passed, 0 s

for ``acl_counter_eco``, and for ``manas_acl_eco``::

    PASS  frozen       4 of 4 items passed, 76 s
    PASS  levels       2 of 2 items passed, 0 s
    PASS  goals        7 of 7 items passed, 0 s

The own checks read the same on both builds where the layout is shared. Every
chain shifts (124 of 121 to 221 flops in the chip, 64 of 220 to 221 in the
counter), the four-state run leaves no control output unknown, and the flat
clock insertion is 578.8 ps with every SRAM input at 10 ps of hold or more at
the fast corner. The SLVT share of the counter is 0.2% in release 1.2 and
1.0% (498 of 51,422 cells) with the ECO. Flat timing passes in all six
contexts:

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure (flat timing)
     - ``check-own``
     - ``check-own-eco``
   * - top setup, ``func`` slow
     - +35.2 ps
     - +39.3 ps
   * - counter setup, ``func`` slow
     - +55.8 ps
     - +66.2 ps
   * - top hold, fast
     - +11.1 ps
     - +11.1 ps
   * - counter hold, fast
     - +9.3 ps
     - +9.4 ps

Every figure of the five runs equals that of ``runs/signoff.csv`` to the
digits that sign-off prints, the simulations' wall time apart. The rows of the
ECO configurations there come from whole runs with ``--record`` on the ECO
build of ``79b8535``, and those of the release levels from the record of
release 1.2. Slack at the slow corner in ``func`` and hold at the fast corner:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Configuration
     - Setup (ps)
     - Hold (ps)
     - Workload power (mW)
   * - ``acl_match``
     - +74.0
     - +14.3
     - 38.1
   * - ``acl_counter``
     - +8.0
     - +9.3
     - 46.3
   * - ``manas_acl``
     - +27.4
     - +8.4
     - 205.8
   * - ``acl_counter_eco``
     - +8.1
     - +9.4
     - 46.3
   * - ``manas_acl_eco``
     - +27.4
     - +8.4
     - 205.8

Layouts
~~~~~~~

The earlier machine's builds were not kept, so the layouts of this run were
compared with two builds made on the same machine:

- the layouts alone (``make`` of every level's final DEF and GDS, the ECO
  stage and the top's merge, two jobs of two threads, 5 minutes) from the
  working checkout at ``15502a1``, whose RTL, constraints, flow and patch are
  those of ``bd03ea4``: the DEF, GDS and netlist of every level and of the ECO
  counter, and the top's merged GDS, are the same bytes;
- ``make handoff`` in a clean clone of release 1.2 (``fc032f4``), which
  rebuilt its layouts from RTL in the same make (27 minutes in all): the DEF,
  GDS and netlist of all three levels, and the counter's database, are the same
  bytes as release 1.3's release levels, so the frozen design still rebuilds
  byte for byte.

Of the 84 files of the two hand-offs, 26 are the same bytes: the 14 of the
match partition, the counter's abstract and constraints, the top's abstract,
netlist, parasitics and constraints, and the flat timing summaries of the fast
corner in both modes. The other 58 are the counter's GDS, netlist, parasitics
and timing views, the top's GDS and timing views, and the top's flat timing
reports. The hand-off's flat summaries with the ECO counter, against release
1.2's:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (hand-off flat timing)
     - Release 1.2
     - Release 1.3
   * - top setup, ``func`` slow
     - +35.3 ps
     - +40.7 ps
   * - counter setup, ``func`` slow
     - +50.1 ps
     - +60.6 ps
   * - top hold, ``func`` slow and ``shift`` slow
     - +8.6 ps
     - +14.1 ps
   * - match setup, ``func`` typical, worst instance
     - +318.9 ps
     - +321.1 ps
   * - every figure at the fast corner
     - the same
     - the same

Mutants
~~~~~~~

Only the design's twelve bench runs count, with the release bars: match 27 of
30 and control 18 of 20, counter 29 of 30 and 20 of 20, top 30 of 30 and 19
of 20, and at the ECO levels, drawn from the patched RTL and caught by the
patched bench, counter 29 of 30 and 20 of 20 and top 30 of 30 and 19 of 20.
The survivors are those argued under release 1.2 below: match 25, 29, 30 and
control 104 and 107, counter 8 and top control 95, at both builds. Top mutant
27, the survivor that release 1.2 left open, is caught by the field read test.

What failed or went unchecked
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The bench check of ``acl_counter_eco`` noted that its runs took 48 s against
  the 40 s that sign-off advises, with the machine loaded by the hand-off. The
  patched bench's burst run saturates a window with 131,081 updates.
- The release 1.2 testbench still passes every run on the patched RTL (``make
  eco-cross``, last run on ``7fde2b6``, not repeated here). Only the patched
  bench tells the two builds apart.
- The ``same_index`` run fails its throughput check with ``+seed=6`` and
  ``+seed=13`` (0.4560 packets and 1.8267 updates a cycle), of seeds 1 to 16
  run in the simulator. The record of the field read test below saw the same
  figure with ``+seed=8``, which passes in the simulator. The run makes every
  header hit its chosen rule in every stage, but another rule of the stage can
  match those headers too. With seed 6 the chosen rule is 42, and stage 3
  reports index 20 (``act_index`` ``142a2a2a``), a rule of lower index that
  wins there. Its bank, (4 + 2 x 3) mod 8 = 2, is also stage 0's, so bank 2
  takes two updates a cycle and the ingress stalls as specified. The reference
  model agrees with every result, so the design is not at fault, but the run
  does not ensure what it measures. Sign-off runs seed 1, which passes. The
  testbench is left as it is in this release.
- The record of the ECO gave the counter's SLVT share as 0.8%, and this run
  reads 1.0% on the ECO layout. The 0.8% most likely came from the earlier
  ECO layout with swaps in four rounds (170 start cells swapped, against 249
  now), which was not kept, so the README and ``runs/eco.rst`` now give 1.0%.
- Figures that rest on the SRAMs' typical-only views are estimates, as
  sign-off notes.


Field read test after release 1.2
---------------------------------

The testbench gained a field read test at the end of the ``same_index`` run
in commit ``e8d2507``, to close the miss of top mutant 27. No RTL changed.
The test gives every stage a profile in which all 40 fields of the four stages
take nibble offsets of their own, offset 63 included. Three headers differ in
two bits of their own at every offset, and in each stage rule *k* accepts only
the field values of header *k*, while a catch-all rule at a higher index
accepts those of all three. The headers then hit rule *k* in every stage. A
header that takes one field from another header hits the catch-all in that
stage alone. 360 such headers run back to back with ``hdr_ready`` checked high
throughout, then 60 more with up to three empty cycles between them. The
bench first checks that every header decides the winners this way in the
reference model, and then checks every result against the model as before.
The set-up takes 192 ring requests, and in sign-off's bench the run grew
from 53,549 to 76,845 cycles.

The mutant turned out to do more than the record above says. A field SRAM
write is made in one empty slot, and with the inverted pin a write gets a
clock edge only when the slot before it also enabled the SRAM. The set-up
writes run with no traffic, so none of them reaches field SRAM 4 of
``u_match3``, which keeps its start contents (all ones in the mutant runs) and
accepts every value. The headers with one field from another header catch
that. A field SRAM whose writes land but whose reads follow the next header is
caught by the back-to-back headers alone.

The reference model now reads a field at offset 63 from the header padded
with two zero bits, as the interface specification (Lookup) gives it. It read
that field with a part-select past bit 255, which Verilator fills from
whatever lies past the vector, and the old rule set never used offset 63.

Check on scratch RTL
~~~~~~~~~~~~~~~~~~~~

A copy of the RTL outside the repository takes a plusarg that selects one
field SRAM of one stage and clocks its macro either from the inverted gated
clock, as mutant 27 does, or from the inverted core clock without the gate,
which keeps the writes and moves only the reads. Both benches were built in
Verilator with sign-off's options and run with ``+verilator+rand+reset+1``, as
the mutant runs are:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Fault, 40 places (4 stages, fields 0 to 9)
     - Bench of release 1.2, twelve runs
     - New bench, ``same_index`` alone
   * - inverted gated clock (mutant 27)
     - 32 caught, misses stage 1 fields 4, 5, 7 and 8, stage 2 field 9 and
       stage 3 fields 4, 7 and 9
     - 40 caught
   * - inverted core clock, ungated
     - run at stage 3 field 4 only, caught by ``workload``, ``same_index``,
       ``bank_stall`` and ``read_race``
     - 40 caught

With the bench of release 1.2, stage 3 field 4 passed all twelve runs, as in
sign-off, and stage 0 field 9 failed only ``install``. With the new bench both
fail ``same_index``, with 10 and 7 errors such as::

    BENCH FAIL at cycle 74216: packet 2621 accepted 74204: seen hit 1111 index 1d251d25 action 8e4070db; [version 468: expected hit 1111 index 3d251d25]

Sign-off with the new bench
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/LEVEL.toml --only design,bench,mutants`` on commit
``e8d2507``, with ``-j 4`` for both partitions side by side (13 and 8
minutes) and then ``-j 6`` for the top (9 minutes), each into its own folder.
Every check passed at every level, and the draw is that of release 1.2. The
top's report and its line for mutant 27::

    PASS  design       14 of 14 items passed, 33 s
    PASS  bench        16 of 16 items passed, 157 s
            note: the runs took 45 s in all; over 40 s makes gatesim and mutants slow
    PASS  mutants      2 of 2 items passed, 511 s
    27,all,caught,test=same_index,rtl/sram_64x256.sv:21: u_match3.u_fields.g_field[4].u_sram.u_gate.gated_clk inverted at pin clk of u_match3.u_fields.g_field[4].u_sram.u_macro

.. list-table::
   :header-rows: 1
   :widths: 16 24 24 36

   * - Level
     - Release 1.2, all and control
     - New bench, all and control
     - Survivors of the new bench
   * - ``acl_match``
     - 27 of 30, 18 of 20
     - 27 of 30, 18 of 20
     - 25, 29, 30, control 104 and 107, as argued above; 9 and 11 set aside
   * - ``acl_counter``
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
     - 8, as argued above
   * - ``manas_acl``
     - 29 of 30, 19 of 20
     - 30 of 30, 19 of 20
     - control 95, as argued above

No survivor is new. A coverage run of the top (``--only coverage``) gave the
figures of release 1.2, 807 of 811 lines (99.5%) and 372 of 376 branches
(98.9%). The gate-level runs (``--only gatesim``) passed 24 of 24 at every
level on the netlists of the working build, in 221, 332 and 701 s for the
top, the match partition and the counter partition.

What failed or went unchecked
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The twelve runs took 30.7 s and 32.8 s in two runs of the top's bench check,
  against 28.6 s in the last whole sign-off run of the top. In the mutant
  runs of the top, the match partition and the counter partition they took
  45.5, 42.8 and 39.5 s while the machine carried other sign-off runs, and the
  first two noted the 40-second bar. Measured one run after another on a
  quieter machine, the test adds about 0.8 s to ``same_index``.
- No whole sign-off run was made with the new bench, and the gate-level runs
  used the working build's netlists rather than a clean rebuild.
- The test uses the run's fixed seed only. With ``+seed=8`` the ``same_index``
  run fails its throughput check before the new test (0.456 headers a cycle),
  with the bench of release 1.2 as well.

Release 1.2, make signoff with the release bars
-----------------------------------------------

The record of release 1.2 is kept as it was written.

Run: a clone of commit ``fc032f4`` beside the folder that holds the
specification's lock, with an empty ``build/``, ``make -j 2 THREADS=4
SIGNOFF_JOBS=8 signoff SIGNOFF_ARGS=--release``, from 00:11 to 01:32
(1 h 20 min), exit 0. The rebuild from RTL to GDS and views took about
3 minutes, the three whole runs 16, 18 and 27 minutes, and ``make check-own``
16 minutes. The lock check was applied and passed at every level. The DEF and
GDS of every level are the same bytes as those of the build of ``d134ee1`` in
which a whole run with ``--record`` renewed ``runs/signoff.csv`` before this
one, and every figure but the simulations' wall time equals that run's. In
the same checkout ``make handoff`` then wrote 84 files in 19 minutes, and its
six flat runs and its manifest passed::

    PASS manifest: 84 files, commit fc032f43f89e3d2bbec82785b03f8969fed19106, build/handoff/manifest.tsv

Release 1.2 changes the RTL, the flow and the plan, but not the testbench,
which the specification's lock holds from this release on, nor the constraints
or the outlines:

- every SRAM port is clocked through a clock gate in its wrapper, enabled by
  the register that drives the port's enable (plan, Power, and CG-1 to CG-4 in
  ``doc/design_review.rst``);
- each gate is the leaf of its SRAM's clock, sized for one SRAM pin at the
  floorplan, and the partitions' outlines are the frozen ones instead of being
  derived from the netlist area again;
- the partitions' routed ECO stage adds delay cells where hold at the fast
  corner fell below 10 ps, and takes hold buffers on setup-missing scan input
  paths to the SLVT flavour while their hold keeps 10 ps (``runs/power.rst``).

The power and the layouts of both releases are compared in ``runs/power.rst``.

Verdicts
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - Level
     - Verdict
     - Report line
   * - ``acl_match``
     - SIGNOFF PASS, 16 minutes
     - ``SIGNOFF PASS acl_match: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``
   * - ``acl_counter``
     - SIGNOFF PASS, 18 minutes
     - ``SIGNOFF PASS acl_counter: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``
   * - ``manas_acl``
     - SIGNOFF PASS, 27 minutes
     - ``SIGNOFF PASS manas_acl: 30 passed; not applicable: frozen, antenna, rebuilt, faults``
   * - ``make check-own``
     - pass
     - scan, four-state, SLVT and flat timing in all six contexts

Mutants
~~~~~~~

Only the design's twelve bench runs count, with the release bars: match 27 of
30 and control 18 of 20, counter 29 of 30 and 20 of 20, top 29 of 30 and 19 of
20. The draw follows the RTL, so the changed wrappers moved some draws. At the
match partition two mutants were set aside as not drawable and replaced
(``addr[5]`` of field SRAM 0 and the action SRAM's ``ce`` at the macro pins).
The survivors are match 25, 29, 30 and control 104 and 107, counter 8, and
top 27 and control 95. The arguments for all but top 27 under release 1.1 and
1.0 below were read again against this RTL. Match 25 holds ``key_enable``
high, which now also keeps the field SRAMs' clock gates open in every cycle.
The SRAMs then read in idle cycles too, as in release 1.1, and nothing at the
ports changes, so its argument holds.

``manas_acl`` 27, ``sram_64x256.sv:21``, the gated clock of field SRAM 4 of
``u_match3`` inverted at the macro's clock pin. This mutant changes results,
so it is a miss of the testbench and not an equivalent. The SRAM then reads
at the falling edge in the middle of the cycle in which the key register holds
a header, and again half a cycle into the next one. The AND tree's register
therefore takes field 4 of stage 3 as read for the following header whenever
headers arrive back to back. The testbench's rules test fields 4 to 9 only by
rejecting one value each, for 10 to 20% of the rules, and a lookup of stage 3
changes only where a rule that matches the header's other fields rejects the
field 4 value of exactly one of the two headers. None of the twelve runs met
that case. A better test
needs the testbench, which the specification's lock holds in this release, so
the miss is left open in the README.

What failed or went unchecked
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The first trial of the counter with the larger ``ICGx6p67DC`` gates lost
  30 ps of SRAM clock lead and missed setup at the clock tree stage by
  10.9 ps in the flow. The first routed build with ``ICGx5`` gates missed
  setup by 36 ps at sign-off on scan input paths over-buffered for hold, and
  held 7.4 ps at the fast corner on one scan path. The ECO steps above cured
  both (``runs/power.rst``).
- Figures that rest on the SRAMs' typical-only views are estimates, as
  sign-off notes.
- CI from a clean clone of the release record ``d3aadb9`` passed in 10 minutes
  32 seconds (``runs/ci-clean-clone.rst``).


Release 1.1, make signoff with the release bars
-----------------------------------------------

The record of release 1.1 is kept as it was written.

Run: a clone of commit ``9f949ae`` with an empty ``build/``, ``make -j 2
THREADS=4 SIGNOFF_JOBS=8 signoff SIGNOFF_ARGS=--release``, from 17:14 to
18:35 (1 h 21 min), exit 0. The rebuild from RTL to GDS and views took
about 3 minutes, the three whole runs about 15, 19 and 28 minutes, and ``make
check-own`` 16 minutes. In the same checkout ``make handoff`` then wrote 84
files in 18 minutes, and its six flat runs and its manifest passed::

    PASS manifest: 84 files, commit 9f949ae1d0aea41dc013eb74ab8398a0377ba6c8, build/handoff/manifest.tsv

The clone lay outside the folder that holds the specification's lock, so
sign-off reported its lock check as not applicable. ``signoff lock`` in the
working checkout, whose limit files are those of ``9f949ae``, gave ``LOCK
PASS``. The run was therefore repeated the same way from a second clone of
``9f949ae`` beside the lock, from 19:51 to 21:09 (1 h 18 min), exit 0. There
the lock check was applied and passed at every level, and all other verdicts
and figures were as below::

    SIGNOFF PASS acl_match: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS acl_counter: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS manas_acl: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Its DEF and GDS are the same bytes as those of the first clone at every
level, ``make check-own`` passed with the same flat insertion (588.0 ps), and
``make handoff`` in that checkout passed its manifest (84 files, 11 minutes). The figures of every level lie within 2% of ``runs/signoff.csv``,
which a whole run of its own with ``--record`` renewed before this one
(``9f949ae``).

Release 1.1 changes the testbench, the specification, the shift constraints
and the layouts, but not the RTL:

- the ``dense`` phases moved into the ``idle_windows`` run, so the twelve
  design runs catch every mutant that the extra bench caught, and the extra
  bench is gone;
- every reset pulse of the bench lasts at least two periods of its clock, and
  resets of exactly two periods are tested, idle and in traffic;
- the specification gives the outcome of a request around a core reset and
  the close rate up to which the throughput holds, and the bench checks both
  exactly (RR-1, RR-2 in ``doc/design_review.rst``);
- ``scan_en`` is timed in ``shift`` at every level, with a routed ECO buffer
  at each partition's pin and the top placed and routed again on the new
  partition views (``runs/scan-enable.rst``);
- every bench run runs in a fork of its own, which cut CI to 10 minutes
  48 seconds (``runs/ci-clean-clone.rst``).

Verdicts
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - Level
     - Verdict
     - Report line
   * - ``acl_match``
     - SIGNOFF PASS
     - ``SIGNOFF PASS acl_match: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults``
   * - ``acl_counter``
     - SIGNOFF PASS
     - ``SIGNOFF PASS acl_counter: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults``
   * - ``manas_acl``
     - SIGNOFF PASS
     - ``SIGNOFF PASS manas_acl: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults``
   * - ``make check-own``
     - pass
     - scan, four-state, SLVT and flat timing in all six contexts

Mutants
~~~~~~~

Only the design's twelve bench runs count, with the release bars and now
without an extra bench: match 27 of 30 and control 18 of 20, counter 29 of 30
and 20 of 20, top 30 of 30 and 19 of 20. The RTL is that of release 1.0, so the
draw is the same, and the survivors are match 25, 29, 30 and control 104 and
107, counter 8 and top control 95. Their arguments under release 1.0 below
were read again against this draw and this bench and still hold. The argument
for match control 107 rests on a reset interval of at least two cycles, which
every reset of the bench now keeps.

What failed or went unchecked
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The whole run with ``--record`` before this one failed ``gatesim`` at
  ``acl_match``, and with it ``levels`` at the top: from random starts (seeds
  2 and 3) the ``idle_windows`` run drew a set of four target rules with no
  header. The bench now draws another set, and ran from seeds 1 to 8 and from
  all ones before this run.
- Figures that rest on the SRAMs' typical-only views are estimates, as
  sign-off notes.
- After ``9f949ae`` the Resets section of the interface specification was
  corrected to give the edge at which each domain takes its reset: the fourth
  ``clk`` edge after the pin changes, which the outcome table and the bench
  already used, and the third ``ring_clk`` edge. Its old text gave two edges
  for both. No RTL, bench, constraint or script changed.


Release 1.0, make signoff with the release bars
-----------------------------------------------

The record of release 1.0 is kept as it was written.

Run: a detached checkout of commit ``13252c9`` with an empty ``build/``,
``make -j 2 THREADS=4 SIGNOFF_JOBS=8 signoff SIGNOFF_ARGS=--release``, from
00:40 to 02:20 (1 h 40 min), exit 0. The rebuild from RTL to GDS and views
took about 3 minutes, the three whole runs 22, 27 and 33 minutes, and ``make
check-own`` 14 minutes. With ``--release`` an open item fails, and only the
design's own twelve bench runs count for coverage and mutants. In the same
checkout ``make handoff`` then wrote 84 files in 9 minutes, and its six flat
runs and its manifest passed::

    PASS manifest: 84 files, commit 13252c9f52fd2bd13c3fc5b18b0df0e26f1cd7f1, build/handoff/manifest.tsv

The layouts of every level (DEF, GDS and netlist) are the same bytes as those
of the clean build of ``a9a147c`` below and of the build in which the
insertion ECO was made. Commit ``13252c9`` differs from ``a9a147c`` in the
hand-off's shift views and one phase of the ``dense`` run.

Verdicts
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - Level
     - Verdict
     - Report line
   * - ``acl_match``
     - SIGNOFF PASS, 22 minutes
     - ``SIGNOFF PASS acl_match: 29 passed; not applicable: frozen, antenna,
       rebuilt, levels, faults``
   * - ``acl_counter``
     - SIGNOFF PASS, 27 minutes
     - ``SIGNOFF PASS acl_counter: 29 passed; not applicable: frozen,
       antenna, rebuilt, levels, faults``
   * - ``manas_acl``
     - SIGNOFF PASS, 33 minutes
     - ``SIGNOFF PASS manas_acl: 30 passed; not applicable: frozen, antenna,
       rebuilt, faults``
   * - ``make check-own``
     - pass, 14 minutes
     - scan, four-state, SLVT and flat timing in all six contexts

Lines of the top's report::

    PASS  ir           2 of 2 items passed, 966 s
    PASS  gatesim      24 of 24 items passed, 1111 s
    PASS  mutants      2 of 2 items passed, 1653 s
    PASS  drc          3 of 3 items passed, 1978 s
    PASS  levels       2 of 2 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS manas_acl: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Its drop items in ``report.json``::

    0.91714 % (at most 1.5), 6.42 mV at clkbuf_leaf_6_clk_registers_west (15.768, 286.47)
    0.82329 % (at most 1.5), 5.76 mV at clkbuf_leaf_6_clk_registers_west (15.768, 286.2)

Figures
~~~~~~~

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
     - +5.4 ps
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
   * - die area, goal
     - 34,497 um\ :sup:`2`, 34,400 to 34,600
     - 24,348 um\ :sup:`2`, 24,280 to 24,420
     - 201,660 um\ :sup:`2`, 201,200 to 202,100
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
   * - mutants caught by the design's bench, all and control
     - 27 of 30, 18 of 20
     - 27 of 30, 19 of 20
     - 28 of 30, 19 of 20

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
     - ``clk`` insertion, limit 595 ps
   * - func slow
     - +20.3 / +13.0 ps
     - +32.7 ps (counter)
     - 587.0 ps
   * - func typical
     - +100.0 / +24.8 ps
     - +19.1 ps (counter)
     - 440.9 ps
   * - func fast
     - +138.0 / +12.1 ps
     - +8.5 ps (counter)
     - 357.8 ps
   * - shift slow
     - +601.8 / +8.8 ps
     - +32.7 ps (counter)
     - 573.2 ps
   * - shift typical
     - +738.3 / +22.6 ps
     - +19.1 ps (counter)
     - 431.9 ps
   * - shift fast
     - +811.5 / +12.1 ps
     - +8.5 ps (counter)
     - 353.0 ps

Every one of the 60 SRAMs has 10 ps of hold or more at its inputs at the fast
corner. The insertion figure is the latest clock arrival at any register with
the constraints' 5% late derate, at a queue flop of ``u_counter`` in ``func``
and at a flop of ``u_match3`` in ``shift`` at the slow corner.

Mutants
~~~~~~~

Each level's mutants are drawn from its own RTL and caught by the top's
testbench. Outside a release the ``dense`` run counts too, as an extra bench
(the design check allows twelve runs, and the design's bench has twelve).

.. list-table::
   :header-rows: 1
   :widths: 16 20 20 44

   * - Level
     - Release, design's bench
     - With ``dense``
     - Survivors of the design's bench
   * - ``acl_match``
     - 27 of 30, control 18 of 20
     - 27 of 30, control 18 of 20
     - 25, 29, 30, control 104 and 107, each argued below; 9 and 11 set
       aside by sign-off's rule for RAM pins
   * - ``acl_counter``
     - 27 of 30, control 19 of 20
     - 29 of 30, control 20 of 20
     - 0, 5 and control 107, caught by ``dense``; 8, argued below
   * - ``manas_acl``
     - 28 of 30, control 19 of 20
     - 30 of 30, control 19 of 20
     - 20 and 28, caught by ``dense``; control 95, argued below

The counter's figure with ``dense`` comes from ``signoff run
signoff/acl_counter.toml --only bench,mutants`` on commit ``13252c9``, and the
top's from the whole run of ``0677ad0`` below, whose draw is the same. Mutant
5 of the counter, ``'!hold'`` stuck at 0 in ``flip_full`` (``acl_counter.sv``,
the flip queue's place count), drops bank 0's issue reservation of stage 0.
It matters only when the count of that queue stands at exactly nine as the
banks are released. The ``dense`` run's new phase holds the banks on stage 1,
lets every bank queue three rounds of updates, and leaves out five ticks so
that stage 0 holds one message with eight stage-0 updates at issue. The design
then holds again and the queue peaks at 12; with the mutant the queue takes 17
messages, a close is read twice, and the burst check of the next window fails
(``crossing_latency``). Counter 0 and control 107 (a lane write of a bank
queue and a flip queue gate, ``counter_queue.sv:82``) and the top's 20 (one
AND input of ``u_match1``) and 28 (a flip queue gate of ``u_counter``) are
caught by ``dense`` alone, which fills every bank queue and drives every field
of every stage near a miss.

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

``manas_acl`` control 95, ``top_config_hub.sv:109``, ``!response_busy`` inverted
   The hub then returns to idle one cycle after it sends a response instead
   of after the handshake ends. The next request reaches the hub only after the
   node has sent that response and taken a new frame, at least nine
   ``ring_clk`` cycles after it captured the response, while the handshake ends
   within about four ``ring_clk`` and four ``clk`` cycles, so the hub never
   meets a busy handshake in either design.

Earlier runs toward the release
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``0677ad0``, ``make signoff`` from a clean checkout, 2 h 35 min
   ``make -j 2 THREADS=4 SIGNOFF_JOBS=8 signoff SIGNOFF_ARGS=--record``, with
   the checkout's ``signoff/pending`` emptied before the top's run. The three
   whole runs gave SIGNOFF PASS (43, 49 and 44 minutes) and wrote
   ``runs/signoff.csv``. ``make check-own`` then failed on one item, a flat
   ``clk`` insertion of 596.7 ps in ``func`` at the slow corner against 595 ps,
   at a queue flop of ``u_counter``. The clock balance sets each partition's
   mean register arrival at the top's (``runs/closure.rst``), and the
   counter's latest flops come about 45 ps after its own mean.

``f4962ef``, insertion ECO in the same build
   A step of the top's routed ECO stage gives the delay cell at a partition's
   clock pin a stronger master where the partition's estimated latest register
   passes the limit less 30 ps (``runs/manas_acl-insertion.rst``). It changed
   the cells at ``u_counter``, ``u_match2`` and ``u_match3``. The top was rerun
   from ``5_3_eco``, its whole run gave SIGNOFF PASS again (37 minutes, hold
   +5.4 ps), and ``make check-own`` passed with the insertion at 587.0 ps. The
   partitions' runs were those of ``0677ad0``, so no single ``make signoff``
   covered that commit.

``a9a147c``, ``make signoff`` with the release bars from a clean checkout, 1 h 46 min
   The first call, with ``SIGNOFF_ARGS="--release --record"``, rebuilt every
   level from RTL to GDS in about 2 minutes and then stopped each whole run at
   once (``SIGNOFF ERROR: CI and releases compare figures with the record;
   write it in a run of your own``), and it was stopped during its own checks.
   The second call, with ``--release`` alone in the same build, gave SIGNOFF
   PASS at ``acl_match`` (23 minutes), ``acl_counter`` (26) and ``manas_acl``
   (33), and ``make check-own`` passed (13), exit 0 in 1 h 36 min. Its figures
   are those of the tables above, and its mutant draw and survivors under the
   release bars are those of the release run. The record check passed at
   every level against ``runs/signoff.csv``.

What failed or went unchecked
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Under the release bars the design's own bench leaves counter mutants 0, 5
  and control 107 and the top's 20 and 28 to the ``dense`` run, which stands
  outside the design's twelve runs.
- Figures that rest on the SRAMs' typical-only views (paths through the SRAMs,
  and the SRAMs' power in the drop analysis) are estimates, as sign-off notes.
- Continuous integration was not run again on a clean clone in this pass; the
  landing runs it.

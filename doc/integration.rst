Integration
===========

Manas-ACL is delivered as one hardened block, ``manas_acl``. It holds four
instances of the match partition ``acl_match`` and one of the counter partition
``acl_counter``, each hardened on its own, with the 60 SRAMs inside them. The
die carries eight instances of the block, one per ingress pipeline. The
register ring is daisy-chained through all eight, and the ring node of each
instance is one hop of it.


Outline and layers
------------------

The block is a rectangle of 366.660 um by 549.990 um, taller than wide, and is
placed unrotated so that its pins face the edges listed below. It uses M1 to M7
for signals and M7 to M9 for power. Its abstract obstructs M1 to M9 and the
threshold-voltage layers over the whole area, so no chip wire or cell may stand
over the block, and chip wires reach only its edge pins.


Pins and edges
--------------

The table gives the pins as the abstract of the hand-off (``manas_acl.lef``)
places them. Positions are pin centres in um from the block's south-west
corner, measured along the edge. On the west and east edges the pins alternate
between M4 and M6. The port functions are given in the interface specification
(Top-level ports).

.. list-table::
   :header-rows: 1
   :widths: 44 10 10 36

   * - Pins
     - Edge
     - Layer
     - Position (um)
   * - ``clk``
     - west
     - M4
     - 303.6
   * - ``rst_n``
     - west
     - M4
     - 330.2
   * - ``hdr_valid``, ``hdr_ready``, ``hdr_data[255:0]``, ``hdr_len[13:0]``
     - west
     - M4, M6
     - 274.6 to 322.1
   * - ``act_valid``, ``act_action[31:0]``, ``act_hit[3:0]``,
       ``act_index[31:0]``
     - east
     - M4, M6
     - 219.8 to 330.2
   * - ``ring_clk``, ``ring_rst_n``, ``ring_in_*``, ``ring_out_*``, ``tick``
     - north
     - M7
     - 296.5 to 357.6
   * - ``scan_en``
     - south
     - M7
     - 182.9
   * - ``scan_in`` and ``scan_out`` [5:0]
     - west
     - M4, M6
     - 219.8 to 329.8
   * - ``scan_in`` and ``scan_out`` [23:12]
     - west
     - M4, M6
     - 340.5 to 342.0
   * - ``scan_in`` and ``scan_out`` [47:36]
     - west
     - M4, M6
     - 207.9 to 209.5
   * - ``scan_in`` and ``scan_out`` [11:6]
     - east
     - M4, M6
     - 220.9 to 277.5
   * - ``scan_in`` and ``scan_out`` [35:24]
     - east
     - M4, M6
     - 340.5 to 342.0
   * - ``scan_in`` and ``scan_out`` [59:48]
     - east
     - M4, M6
     - 207.9 to 209.5
   * - ``scan_in`` and ``scan_out`` [123:60]
     - east
     - M4, M6
     - 215.1 to 334.5

The ring and tick pins lie above the north-east match partition, and
``scan_en`` lies below the split between the two southern match partitions.


Power
-----

VDD and VSS are M9 straps 2 um wide that run the full height of the block, each
net every 10 um, with VDD centred at x = 9 + 10\ *k* um and VSS at
x = 5 + 10\ *k* um (36 VDD and 37 VSS straps). The abstract also shows the
ends of the block's rails and straps on M1, M2, M6 and M8 at its edge, but the
chip connects to the block only through flip-chip bumps on the M9 straps. The
block has one supply domain and no power switches.

M7, M8 and M9 carry the block's own grid over its whole area, and the chip
must leave M8 and M9 to it. M7 reaches down to the partitions' M6 supply pins.
The grid below is set in ``flow/manas_acl/setup.tcl`` and built by
``flow/manas_acl/floorplan.tcl``.

.. list-table::
   :header-rows: 1
   :widths: 16 20 22 42

   * - Layer
     - Strap width
     - Pitch of each net
     - Direction
   * - M7
     - 0.544 um
     - 10.8 um
     - vertical
   * - M8
     - 2 um
     - 20 um
     - horizontal
   * - M9
     - 2 um
     - 10 um
     - vertical, the supply pins

Each supply has a bump on a square grid of 40 um pitch, and the two grids are
offset by half a pitch in both directions. A pad is 16 um wide and feeds the
straps of its net whose centres lie under it. Bumps stand wherever a whole pad
fits inside the outline.

.. list-table::
   :header-rows: 1
   :widths: 14 46 20 20

   * - Net
     - Bump centres (um)
     - Bumps
     - Straps per bump
   * - VDD
     - x = 10 + 40\ *i*, y = 10 + 40\ *j*
     - 126 (9 x 14)
     - 1
   * - VSS
     - x = 30 + 40\ *i*, y = 30 + 40\ *j*
     - 117 (9 x 13)
     - 2

The block was signed off with the bump list ``signoff/manas_acl.bumps.toml``,
written from the routed top by ``flow/manas_acl/bumps.tcl``. It gives each bump
as source points every 2 um along the straps under its pad. The chip's bumps
over the block must match that list, or the drop figures below no longer
hold.

Static drop is limited to 2% per rail from the bumps to the cells, of which
1.5% is the top's and 0.5% each partition's. The shares are derived in the plan
(Power). The drop in the package and the bumps lies outside that limit. At
0.7 V the top's share is 10.5 mV.

.. list-table:: Static drop
   :header-rows: 1
   :widths: 34 16 14 14 22

   * - Path
     - Limit
     - VSS
     - VDD
     - Run
   * - bumps to the pins of ``u_counter``
     - 10.5 mV
     - 4.0 mV
     - 5.4 mV
     - ``runs/manas_acl-ir.rst``
   * - bumps to the pins of the worst match partition
     - 10.5 mV
     - 1.7 mV
     - 2.5 mV
     - ``runs/manas_acl-ir.rst``
   * - bumps to the top's cells
     - 10.5 mV
     - 5.9 mV
     - 6.8 mV
     - ``runs/manas_acl-ir.rst``
   * - inside ``acl_match``
     - 0.5%
     - 0.245%
     - \-
     - ``runs/acl_match-signoff.rst``
   * - inside ``acl_counter``
     - 0.5%
     - 0.458%
     - 0.411%
     - ``runs/acl_counter-signoff.rst``

The table was measured on the layouts of release 1.1, in which each partition
drew the power of its own sign-off run on the workload, 65.8 mW a match
partition and 129.9 mW the counter, and the top's cells the remaining 7.2 mW
(``runs/manas_acl-ir.rst``). The match partition's record gives one drop
figure for both rails.

Release 1.2 clocks each SRAM port only in the cycles that access it, so the
power depends on the traffic. The figures below are estimates, because they
rest on the kit's abstract SRAM views, and come from ``runs/power.rst``.
Sign-off's workload run installs the rules over the ring and then passes 4,232
packets at one a cycle, and its figure is the average over the whole run. Idle
means both resets released, the clocks running, and no header and no ring
traffic.

.. list-table:: Power at 1.0 GHz, TT corner (mW)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Case
     - ``acl_match``, each
     - ``acl_counter``
     - block
   * - sign-off's workload
     - 38.1
     - 46.3
     - 205.8
   * - idle, Liberty power
     - 3.2
     - 10.7
     - 26.5
   * - idle, with the specification's fixed SRAM figures
     - 34.7
     - 42.7
     - 184.5

Sustained traffic draws more than the workload average. At one packet a cycle
every match SRAM runs and each register file port runs in half of the cycles,
about 66 mW a match partition and 86 mW the counter. This is an estimate from
the SRAM clock pin energy, not a run. Both are at or below the release 1.1
figures on which the drop table above was measured, so that table bounds the
drop of sustained traffic. The counter has the highest density, over its
outline of 220.482 x 110.430 um in the middle of the block. Sign-off's static drop on the
release 1.2 layouts is 0.802% (VDD) and 0.755% (VSS) at the top, 0.259% in the
counter and 0.107% in the match partition, all below the release 1.1 figures
above. The sign-off figures of the final layout are in ``runs/release.rst``.


Clocks
------

``clk`` has a period of 1.0 ns and ``ring_clk`` of 4.0 ns, and they are
asynchronous to each other. In ``shift`` both run at 10 ns. The ring node is
the only logic on ``ring_clk``, and every crossing between the two clocks is
synchronized inside the block.

The timing views carry the insertion delay of each clock as the
``max_clock_tree_path`` and ``min_clock_tree_path`` arcs of its pin, as a
function of the clock's transition at the pin. The port arcs of the views count
from the clock pin with the insertion included, so a chip timing run with the
views needs no other figure. The table gives the range of each arc over
transitions from 0 to about 300 ps, rise and fall, in the views of the
hand-off.

.. list-table:: Insertion delay (ps)
   :header-rows: 1
   :widths: 34 22 22 22

   * - View
     - ``clk``, latest
     - ``clk``, earliest
     - ``ring_clk``, latest
   * - ``manas_acl_slow.lib``
     - 490 to 604
     - 334 to 407
     - 182 to 249
   * - ``manas_acl_typical.lib``
     - 375 to 446
     - 261 to 324
     - 138 to 194
   * - ``manas_acl_fast.lib``
     - 312 to 370
     - 219 to 266
     - 112 to 155

Flat timing of the whole hierarchy checks that the latest insertion of ``clk``
stays within 595 ps at the slow corner, with the clock pin driven by the
constraints' ``BUFx4``, 578.8 ps in release 1.2. The arcs pass 595 ps only for
a transition near 300 ps at the pin. The figure of the final layout is in
``runs/release.rst``.

The block was closed with a clock uncertainty of 30 ps for setup and 8 ps for
hold on both clocks in both modes (``constraints/manas_acl.func.sdc`` and
``constraints/manas_acl.shift.sdc``). The uncertainty is taken from the block's
side of each port path, so the time outside given under Port budgets is free
of it. The jitter and skew of the chip's clocks between a neighbour and the
block must come out of that time.


Port budgets
------------

Each pin is timed with a ``BUFx4_ASAP7_75t_R`` driver and a 10 fF load, clocks
included, and the chip must drive and load it no worse. A port's budget is the
time the chip may use outside the block in one cycle, counted from the mean
clock arrival of all registers in the block, those of the partitions included.
For an input, the neighbour's data must reach the pin no later than the budget
after that mean arrival. For an output, the block's data is valid at the pin by
the period less the budget, and the neighbour has the budget to carry it to its
register, setup included.

.. list-table:: Budgets in ``func``
   :header-rows: 1
   :widths: 32 8 12 10 38

   * - Ports
     - Dir
     - Clock
     - Outside
     - Meaning for the neighbour
   * - ``hdr_valid``, ``hdr_data``, ``hdr_len``
     - in
     - ``clk``
     - 650 ps
     - The parser's register launches the header, and its clock to output
       and the wire to the west pins take at most 650 ps.
   * - ``hdr_ready``
     - out
     - ``clk``
     - 650 ps
     - ``hdr_ready`` is valid at the pin by 350 ps after the mean arrival,
       and the parser has 650 ps for the wire, its logic and its setup.
   * - ``act_*``
     - out
     - ``clk``
     - 450 ps
     - The result is valid at the pin by 550 ps after the mean arrival, and
       the action receiver has 450 ps for the wire and its setup.
   * - ``tick``
     - in
     - ``clk``
     - 500 ps
     - The tick source's clock to output and wire take at most 500 ps.
   * - ``ring_in_*``
     - in
     - ``ring_clk``
     - 1.8 ns
     - The ring register ahead of the instance has 1.8 ns for its clock to
       output and the wire.
   * - ``ring_out_*``
     - out
     - ``ring_clk``
     - 1.8 ns
     - The flit is valid at the pin by 2.2 ns after the mean arrival, and
       the ring register behind the instance has 1.8 ns for the wire and its
       setup.
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, out
     -
     - 40%
     - 400 ps on ``clk`` and 1.6 ns for chains [11:10] on ``ring_clk``.
       ``scan_en`` has no arc in ``func``, which holds it at 0. In
       ``shift`` every scan port has 4.0 ns, and ``scan_en`` is timed
       against ``clk``.
   * - ``rst_n``, ``ring_rst_n``
     - in
     - async
     -
     - No budget outside. Inside, each is bounded at 1.0 ns to its
       synchronizer.

The minimum delay of all ports is 0. An input must therefore not change
before the block's mean clock arrival, and an output can change right at it,
so the wire between the block and a neighbour must cover the neighbour's hold
time and the clock skew between them. In ``shift`` each port has 40% of the
10 ns period outside, 4 ns.


Register ring
-------------

The ring outputs are valid up to 2.2 ns after ``ring_clk`` and the ring inputs
must arrive within 1.8 ns, so two instances cannot be joined directly. The chip
puts a register of its own on ``ring_clk`` between the ``ring_out`` of one
instance and the ``ring_in`` of the next, 18 bits wide for ``valid``, ``sof``
and the 16 data bits. The ring master at the ends of the chain addresses the
node of the *k*-th instance with a hop count of *k*, counting from 0 at the
first. The 4-bit hop field covers the eight instances. A flit passes each node
in 1 to 7 ``ring_clk`` cycles (interface specification, Register ring) and each
chip register in one.


Resets
------

``rst_n`` and ``ring_rst_n`` are active low and asynchronous at the pins, and
each reaches only its own synchronizer inside the block. Each pin must be held
low for at least two periods of its clock. Both resets must be applied after
power-up, since a control output is known only from the end of the first reset
of its domain.

After power-up and after a shift, ``rst_n`` must rise no earlier than four
``ring_clk`` periods after ``ring_rst_n`` falls (interface specification,
Resets). Until the ring reset has reached the ``clk`` domain, the crossing into
the hub holds registers that no reset has set, and the hub could take a request
made of the node's power-up state. In every other case the two domains need no
order between them, and either edge may come at any time. Traffic can start
once the core reset has ended and ``hdr_ready`` has risen, even while the ring
domain is still held in reset. Configuration over the ring waits until both
domains are out of reset and the ring domain has acknowledged the core reset,
because the block passes every core reset to the ring domain as an event and
takes no request until it is acknowledged.

Either reset may also be given alone. A core reset alone leaves the ring
running, and the request that the node holds is answered with status 1. After it
the block keeps ``hdr_ready`` low for its 128-cycle reset walk, which clears the
counters. The field SRAMs and action SRAMs keep their contents, but all rules
are disabled until software enables them again. A ring reset alone leaves the
traffic running and drops the frames inside the node. The port behaviour over
each reset is given in the interface specification (Resets).


Scan
----

Scan is full, with 124 chains on ``scan_in`` and ``scan_out`` [123:0]. Each
chain is clocked by one clock and stays within one level. ``scan_en`` is held
at 1 to shift and at 0 in functional mode, and it is also the test enable of
every clock gate. In ``shift`` both clocks run at 10 ns (100 MHz). Chains 10 and
11 shift on ``ring_clk`` and all others on ``clk``. The lengths below are
counted along the chains in the hand-off netlists.

.. list-table::
   :header-rows: 1
   :widths: 30 30 20 20

   * - Bits
     - Chains
     - Clock
     - Flops a chain
   * - [9:0]
     - top
     - ``clk``
     - 146 to 147
   * - [11:10]
     - top, ring node
     - ``ring_clk``
     - 121 to 122
   * - [12\ *s*\ +23:12\ *s*\ +12]
     - ``u_match``\ *s*, chains 0 to 11
     - ``clk``
     - 144 to 145
   * - [123:60]
     - ``u_counter``, chains 0 to 63
     - ``clk``
     - 237 to 238

The chains hold 23,876 flops. The top's and the match partition's are stitched
to at most 225 flops, and the counter's to at most 240 (``setup.tcl`` of each
level under ``flow/``), below the limit of 250. A load or unload takes 238
shift cycles, the length of the longest chain. Both resets must be applied after a shift before traffic resumes, in
the order given in `Resets`_.

``func`` holds ``scan_en`` at 0 by case analysis. In ``shift`` it is timed like
the other scan ports. A change between shift and capture must reach every scan
flop and clock gate test input within one 10 ns shift period, and the block
takes 60% of it. The tester side must therefore deliver ``scan_en`` at the pin
within 4.0 ns of the shift clock's edge at the block's mean register clock
arrival, and hold it for 0 ns after the edge. The constraints time it against
``clk``, also into the ring node's flops, because both shift clocks are taken
to come from the tester's one timing set. Inside, the top's buffer tree
carries ``scan_en`` to the partitions, whose constraints give it up to 5.3 ns
(``acl_match``) and 5.1 ns (``acl_counter``) outside.


Views
-----

The chip is built from the hand-off folder, which ``make handoff`` writes from
the final database of each level into ``build/handoff/`` (``HANDOFF_DIR`` names
another folder). The folder is built and never committed. Rebuilding it runs
the flow first where a level's database or views are out of date. The
partitions' abstracts and timing views are the ones the top was built on, and
the top's own are written by the same script with the partitions' views of the
same corner. The ``shift`` timing views of every level are written in the
hand-off by that script, the top's with the partitions' ``shift`` views of the
same corner. The chip needs the views of the top, and the partitions' views
serve a hierarchical timing run.

Each level is handed off from its own build. The counter partition's outline,
pins, pin order and supply pins are those of every earlier release, so the top
takes it in the same place. Its layout, netlist, parasitics and timing views
are new in release 1.4, which lays it out again with 54-entry bank queues, and
the top is laid out again with its views.

Each level has a folder of its own, named after the level, with the files
below. *corner* is ``slow``, ``typical`` or ``fast`` and *mode* is ``func`` or
``shift``.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - File
     - Contents
   * - *level*\ ``.gds``
     - Layout. The top's holds the partitions' layout, and the SRAMs stay
       black boxes.
   * - *level*\ ``.lef``
     - Abstract, with signal and supply pins and every occupied layer
       obstructed over the whole block.
   * - *level*\ ``_``\ *corner*\ ``.lib``
     - Timing view, written in a session with that corner alone from the
       ``func`` constraints without ``set_driving_cell``. ``scan_en`` has no
       arc, because ``func`` holds it by case analysis.
   * - *level*\ ``_``\ *corner*\ ``_shift.lib``
     - Timing view of ``shift``, written in the same way from the ``shift``
       constraints, in which ``scan_en`` has setup and hold arcs.
       The library keeps the name of the ``func`` view of the corner, so a
       session reads one mode at a time.
   * - *level*\ ``.v``
     - Netlist after routing, with the scan chains stitched and without fill
       and tap cells.
   * - *level*\ ``_``\ *corner*\ ``.spef``
     - Parasitics, extracted in a session of their own with the corner's
       extraction rules. The kit has one set of rules for all corners, so the
       three files are the same.
   * - *level*\ ``.``\ *mode*\ ``.sdc``
     - Constraints of the mode, with the history of the partition budgets.
   * - ``timing/``\ *mode*\ ``_``\ *corner*\ ``/`` (top only)
     - Flat timing of the whole hierarchy from the hand-off's netlists and
       parasitics: ``summary.txt`` with the verdict of each check,
       ``setup.rpt`` and ``hold.rpt`` with the worst paths of each instance
       and of the top, and one report for each match instance
       (``u_match0.rpt`` to ``u_match3.rpt``) with the worst setup and hold
       paths that start or end in it.

The ``shift`` views differ from the ``func`` views by at most 0.5 ps, in the
latest insertion arc of ``clk``, and by no more than 0.01 ps in any other arc.
The kit's scan flops check D and SI whatever the value of the scan enable, and
the arcs of a view do not depend on the clock period or on the port budgets, so
the ``func`` views time the scan ports as well. The table gives scan arcs of
the ``shift`` views at 20 ps transition on clock and data and a 10 fF load, the
larger of rise and fall, and for a clock to output the latest. The figures come
from the ``make handoff`` of the release run (``runs/release.rst``), in the
checkout of commit ``13252c9``, whose manifest passed.

.. list-table:: Scan arcs of the ``shift`` views (ps)
   :header-rows: 1
   :widths: 52 16 16 16

   * - Arc
     - slow
     - typical
     - fast
   * - ``manas_acl``, ``clk`` to ``scan_out[0]``
     - 695.7
     - 477.1
     - 352.5
   * - ``manas_acl``, ``ring_clk`` to ``scan_out[10]``
     - 435.7
     - 306.0
     - 229.7
   * - ``manas_acl``, setup of ``scan_in[0]`` to ``clk``
     - -285.6
     - -199.9
     - -153.7
   * - ``manas_acl``, hold of ``scan_in[0]`` to ``clk``
     - 401.7
     - 282.2
     - 215.1
   * - ``acl_match``, ``clk`` to ``scan_out[0]``
     - 355.0
     - 246.9
     - 185.8
   * - ``acl_match``, setup of ``scan_in[0]`` to ``clk``
     - -63.0
     - -49.0
     - -42.3
   * - ``acl_match``, hold of ``scan_in[0]`` to ``clk``
     - 142.5
     - 103.1
     - 82.5

A flat timing run is kept whether it passes or not, and the last line of its
summary gives the verdict. Figures that rest on the typical-only SRAM views are
estimates.

Identical inputs give identical views. The GDS carries zero time stamps, and
no other view carries a date. Logs and intermediate files are kept in
``work/`` inside the hand-off folder, which the manifest does not list.

``manifest.tsv`` at the top of the folder lists every file, one a line, with
the columns below. It is written last. ``make handoff`` fails and writes no
manifest when a file is missing, empty or not part of the hand-off, when a GDS
carries a time stamp, when the pins of a level's abstract or timing views
differ from the ports of its netlist, when a port has no arc (``scan_en`` in
the ``func`` views aside), or when the checkout moved to another commit during
the build.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Column
     - Contents
   * - ``file``
     - Path in the hand-off folder
   * - ``level``
     - ``manas_acl``, ``acl_match`` or ``acl_counter``
   * - ``kind``
     - ``gds``, ``lef``, ``liberty``, ``netlist``, ``spef``, ``sdc``,
       ``flat summary``, ``flat setup``, ``flat hold`` or
       ``flat instance paths``
   * - ``corner``
     - Corner, or ``-``
   * - ``mode``
     - Mode, or ``-``
   * - ``sha256``
     - Checksum of the file
   * - ``commit``
     - Commit of the checkout when the build started, with ``-dirty`` when
       the checkout had changes


Open items
----------

The release run of release 1.1 (``runs/release.rst``) passed sign-off at every
level with the release bars, and left these items thin:

- The latest ``clk`` arrival in flat timing is 588.0 ps with the 5% late
  derate in ``func`` at the slow corner, against 595 ps.
- The top's hold slack at sign-off is +4.5 ps, and the counter's setup slack
  is +3.9 ps on scan input paths.

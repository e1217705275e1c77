Integration
===========

Manas-ACL is delivered as one hardened block, ``manas_acl``, with its two
hardened partitions ``acl_match`` and ``acl_counter`` inside. The die carries
eight instances, one per ingress pipeline. The register ring is daisy-chained,
and the ring node of each instance is one hop of it.


Views
-----

The Makefile builds every view from a clean checkout. The chip needs the views
of the top, and the partitions' views serve a hierarchical timing run.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - View
     - Contents
   * - GDS
     - Layout of each level, the partitions merged into the top.
   * - LEF
     - Abstract of each level, with pins, obstructions and supply pins.
   * - Liberty
     - Timing view of each level at the slow, typical and fast corners, each
       written in a session with that corner alone. Beside each partition's
       view, a one-line summary gives its register count and their mean clock
       arrival from the ``clk`` pin at that corner.
   * - netlist
     - Verilog netlist of each level after routing, with the scan chains
       stitched.
   * - SPEF
     - Extracted parasitics of each level at each corner.
   * - SDC
     - Constraints of each level per mode (``func`` and ``shift``) with the
       history of the partition budgets.

Figures that rest on the typical-only SRAM views are estimates.


Outline and layers
------------------

The block is a rectangle of 366.660 um by 549.990 um, taller than wide, and is
placed unrotated so that its pins face the edges listed below. It uses M1 to M7
for signals and M7 to M9 for power, and obstructs every layer over its whole
area. Chip wires reach only its edge pins.


Pins and edges
--------------

Each pin is timed with a ``BUFx4_ASAP7_75t_R`` driver and a 10 fF load, and the
chip must drive and load it no worse. Delays are the time the chip may use
outside the block, from the mean clock arrival of all registers inside it,
those of the partitions included. The port functions
are given in the interface specification (Top-level ports).

.. list-table::
   :header-rows: 1
   :widths: 34 10 14 42

   * - Pins
     - Edge
     - Clock
     - Delay outside the block (``func``)
   * - ``clk``, ``rst_n``
     - west
     -
     - ``rst_n`` asynchronous
   * - ``hdr_valid``, ``hdr_data[255:0]``, ``hdr_len[13:0]``, ``hdr_ready``
     - west
     - ``clk``
     - 650 ps in and out
   * - ``act_valid``, ``act_action[31:0]``, ``act_hit[3:0]``,
       ``act_index[31:0]``
     - east
     - ``clk``
     - 450 ps out
   * - ``tick``
     - north
     - ``clk``
     - 500 ps in
   * - ``ring_clk``, ``ring_rst_n``
     - north
     -
     - ``ring_rst_n`` asynchronous
   * - ``ring_in_valid``, ``ring_in_sof``, ``ring_in_data[15:0]``,
       ``ring_out_valid``, ``ring_out_sof``, ``ring_out_data[15:0]``
     - north
     - ``ring_clk``
     - 1.8 ns in and out
   * - ``scan_en``
     - south
     -
     - 40% of the clock period
   * - ``scan_in`` and ``scan_out`` [5:0], [23:12], [47:36]
     - west
     -
     - 40% of the clock period
   * - ``scan_in`` and ``scan_out`` [11:6], [35:24], [123:48]
     - east
     -
     - 40% of the clock period

In ``shift`` every port has 40% of the 10 ns period outside. The ring outputs
are valid up to 2.2 ns after ``ring_clk`` and the ring inputs are budgeted to
arrive within 1.8 ns, so two instances cannot be joined directly. The chip puts
a register of its own on ``ring_clk`` between the ``ring_out`` of one instance
and the ``ring_in`` of the next. The ring master at the ends of the chain
addresses the node of the *k*-th instance with a hop count of *k*, counting from
0 at the first.


Clocks
------

``clk`` has a period of 1.0 ns and ``ring_clk`` of 4.0 ns, and they are
asynchronous to each other. In ``shift`` both run at 10 ns. The block's
insertion delay from the clock pin to its registers is at most 595 ps at the
slow corner, and its Liberty view gives the figure at each corner for balancing
the chip's tree. The ring node is the only logic on ``ring_clk``, and every
crossing between the two clocks is synchronized inside the block.


Resets
------

``rst_n`` and ``ring_rst_n`` are active low and asynchronous at the pins, and
each reaches only its own synchronizer inside the block. Either edge may come at
any time, and each pin must meet the minimum low time of the interface
specification (Resets).
Either reset may be given alone. A core reset alone leaves the ring running, and
a ring reset alone leaves the traffic running. After a core reset the block
keeps ``hdr_ready`` low for its 128-cycle reset walk. The field SRAMs and action
SRAMs keep their contents, but every rule is disabled until software enables it
again.


Scan
----

Scan is full, with 124 chains of at most 225 flops. Chains [11:0] belong to the
top, with [9:0] on ``clk`` and [11:10] on ``ring_clk``, then twelve chains per
match partition in stage order from bit 12, and the counter's 64 chains in
[123:60]. Each chain is clocked by one clock and shifts at 100 MHz. ``scan_en``
is held at 1 to shift and at 0 in functional mode, and it is also the test
enable of every clock gate. Both resets must be applied after a shift before
traffic resumes.


Power
-----

VDD and VSS enter from flip-chip bumps on M9, each on a 40 um grid over the
whole block. The block's grid is designed for a static IR drop of at most 2% per
rail from the bumps to the cells, of which 1.5% is the top's and 0.5% each
partition's. The drop in the package and bumps is outside that budget. The
block draws about 175 mW at 1.0 GHz on the workload (estimate), of which the
counter partition's region has the highest density, about 1.7 W/mm\ :sup:`2`.
The block has one supply domain and no power switches.

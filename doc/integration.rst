Integration
===========

Manas-ACL is delivered as one hardened block, ``manas_acl``, with its two
hardened partitions ``acl_match`` and ``acl_counter`` inside. The die carries
eight instances, one per ingress pipeline. The register ring is daisy-chained,
and the ring node of each instance is one hop of it.


Views
-----

The chip is built from the hand-off folder, which ``make handoff`` writes from
the final database of each level into ``build/handoff/`` (``HANDOFF_DIR`` names
another folder). The folder is built and never committed. Rebuilding it runs
the flow first where a level's database or views are out of date. The
partitions' abstracts and timing views are the ones the top was built on, and
the top's own are written by the same script with the partitions' views of the
same corner. The chip needs the views of the top, and the partitions' views
serve a hierarchical timing run.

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
differ from the ports of its netlist, when a port other than ``scan_en`` has no
arc, or when the checkout moved to another commit during the build.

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

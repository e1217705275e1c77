Port budgets
============

Every port of a partition carries an input or output delay in the partition's
own constraints (``constraints/acl_match.func.sdc`` and
``constraints/acl_counter.func.sdc``). The delay is the part of the clock period
spent outside the partition, counted from the mean clock arrival at the
registers. What remains after the 30 ps setup uncertainty is the partition's
own share, so the outside and inside budgets of a port add up to 970 ps. One
``acl_match`` constraint set serves all four instances, which means that each
``acl_match`` budget is set by the instance that needs most time outside.

The budgets below are the first ones, derived from the top floorplan before any
layout. They were revised once, from the first flat run with extracted
parasitics across both levels, and both sets are kept under `Budget history`_.


Floorplan used for the budgets
------------------------------

The top is 364 um wide and 546 um tall, as derived in the plan (Floorplan).
Coordinates are in um from the south-west corner of the die.

.. list-table:: Placements
   :header-rows: 1
   :widths: 20 30 20 30

   * - Instance
     - Area (x, y)
     - Orientation
     - Pin edge
   * - ``u_match0``
     - 0 to 176, 334 to 546
     - MX
     - south
   * - ``u_match1``
     - 188 to 364, 334 to 546
     - MX
     - south
   * - ``u_match2``
     - 0 to 176, 0 to 212
     - R0
     - north
   * - ``u_match3``
     - 188 to 364, 0 to 212
     - R0
     - north
   * - ``u_counter``
     - 83.5 to 280.5, 223.5 to 322.5
     - R0
     - north and south

The middle band runs from y = 212 to y = 334, and its west end lies at x below
83.5. The units at the band ends and the pin order of a match partition are
given in the plan (Floorplan). The ``hdr_*`` pins take the 40 um at the west
end of a match partition's pin edge.


Wire delay
----------

A buffered wire on M4 to M6 is taken at 60 ps per 100 um at the slow corner
(0.63 V, 100 C). That is a BUFx4 every 75 um or so, at about 35 ps a stage with
its wire segment (20 ohm/um and 0.19 fF/um on M4). A register's clock to output
is taken at 70 ps and every estimate carries the 5% derate. Wires in the 12 um
gaps beside the counter may detour, since the gaps are filled to 65% of their
tracks.


Header budget
-------------

The issue register sits at the west end of the middle band, at about
x = 40 to 80, y = 273. Its outputs fan out to the ``hdr_*`` pins of all four
match partitions.

.. list-table:: Header wire to each instance
   :header-rows: 1
   :widths: 25 35 40

   * - Instance
     - Route
     - Length
   * - ``u_match0``, ``u_match2``
     - 61 um north or south
     - about 100 um with the pin spread
   * - ``u_match1``, ``u_match3``
     - 110 to 150 um east in a gap, 61 um north or south
     - about 230 um

The farthest placement (``u_match1`` or ``u_match3``) gives 70 ps of clock to
output, 140 ps of wire and 30 ps for the four-way split, 252 ps with the
derate. The ``hdr_*`` input delay is 550 ps, which leaves about 300 ps for
detours in the gaps and for skew between the top register and the partition.
Inside the partition 420 ps remain for a pin to header register path of one or
two buffers. The first flat run moved this budget to 650 ps, which
``constraints/acl_match.func.sdc`` now carries (see `Budget history`_).


Links between partitions
------------------------

Where one partition drives another, the driver's inside budget, the top wire
and the receiver's inside budget add up to 970 ps. The driver's output delay is
the wire plus the receiver's share, and the receiver's input delay is the
driver's share plus the wire. Every such link spans the 12 um channel and at
most about 150 um along the partition edges, which is about 100 ps of wire.
Each link is given 180 ps.

.. list-table:: Partition to partition links (ps)
   :header-rows: 1
   :widths: 34 22 12 22

   * - Link
     - Driver inside
     - Wire
     - Receiver inside
   * - ``upd_*``, ``acl_match`` to ``acl_counter``
     - 320
     - 180
     - 470
   * - ``res_*``, ``u_match0`` and ``u_match2`` to the counter feedthrough
     - 320
     - 180
     - 470
   * - ``flip_*``, ``acl_counter`` to ``acl_match``
     - 170
     - 180
     - 620

A burst flag is set directly from the ``flip_*`` pins, through the 8-bit index
decode to 256 flags, so the match partition gets 620 ps for it. The counter
must then drive ``flip_*`` from its flip registers placed at the pins.


Functional mode budgets
-----------------------

Every partition port is on ``clk``, with a period of 1000 ps. The ``hdr_*``
row gives the first budget, now 650 ps outside and 320 ps inside.

.. list-table:: ``acl_match`` (ps)
   :header-rows: 1
   :widths: 34 8 12 12 34

   * - Ports
     - Dir
     - Outside
     - Inside
     - Other end
   * - ``rst_n``
     - in
     - 350
     - 620
     - reset register of this partition in the top
   * - ``hdr_valid``, ``hdr_data``
     - in
     - 550
     - 420
     - issue register, farthest placement
   * - ``flip_valid``, ``flip_kind``, ``flip_index``, ``flip_epoch``
     - in
     - 350
     - 620
     - counter flip registers
   * - ``cfg_in_valid``, ``cfg_in_data``
     - in
     - 500
     - 470
     - hub, about 300 um away for ``u_match0`` and ``u_match2``
   * - ``res_valid``, ``res_hit``, ``res_index``, ``res_action``
     - out
     - 650
     - 320
     - counter feedthrough or top delay register
   * - ``upd_valid``, ``upd_index``
     - out
     - 650
     - 320
     - counter input register
   * - ``cfg_out_valid``, ``cfg_out_data``
     - out
     - 650
     - 320
     - hub
   * - ``scan_en``
     - in
     - 400
     - 570
     - top scan port, 40% of the period
   * - ``scan_in``, ``scan_out``
     - in, out
     - 700
     - 270
     - top scan ports, 40% of the period, and the top's wire

.. list-table:: ``acl_counter`` (ps)
   :header-rows: 1
   :widths: 34 8 12 12 34

   * - Ports
     - Dir
     - Outside
     - Inside
     - Other end
   * - ``rst_n``
     - in
     - 350
     - 620
     - reset register of the counter in the top
   * - ``upd_valid``, ``upd_index``
     - in
     - 500
     - 470
     - match update registers
   * - ``upd_len``
     - in
     - 500
     - 470
     - length line at the west end of the band
   * - ``tick``, ``cfg_window``
     - in
     - 500
     - 470
     - tick register, hub
   * - ``res_in_valid``, ``res_in_hit``, ``res_in_index``, ``res_in_action``
     - in
     - 500
     - 470
     - result registers of ``u_match0`` and ``u_match2``
   * - ``cfg_in_valid``, ``cfg_in_data``
     - in
     - 400
     - 570
     - hub, next to the east end of the counter
   * - ``upd_stall``
     - out
     - 650
     - 320
     - ingress at the west end of the band
   * - ``flip_valid``, ``flip_kind``, ``flip_index``, ``flip_epoch``
     - out
     - 800
     - 170
     - burst flags of the four match partitions
   * - ``res_out_valid``, ``res_out_hit``, ``res_out_index``, ``res_out_action``
     - out
     - 650
     - 320
     - merge register at the east end of the band
   * - ``cfg_out_valid``, ``cfg_out_data``
     - out
     - 650
     - 320
     - hub
   * - ``scan_en``
     - in
     - 400
     - 570
     - top scan port, 40% of the period
   * - ``scan_in``, ``scan_out``
     - in, out
     - 700
     - 270
     - top scan ports, 40% of the period, and the top's wire

``rst_n`` of a partition fans out to several thousand registers, so the
partition keeps 620 ps for its buffer tree. Its reset register in the top is
placed at the partition's pin.

Scan data runs from a top port straight to a partition pin, with no register
in the top. The top's own port share of 400 ps comes first, and then 215 to
340 um of M7 over the partitions, where no repeater can stand. The first top
route on the routed partitions missed setup by 73.5 ps on these paths with
600 ps outside at the partitions (``runs/manas_acl-route.rst``), so the
partitions' scan data ports have 700 ps outside. The first or last flop of a
chain sits near the pin, and the partitions' views show about 200 ps used
inside, within the 270 ps left.

Shift mode budgets
------------------

In shift mode every port of both partitions has 4000 ps outside, 40% of the
10 ns shift period, as the top's own ports do. ``scan_en`` is the exception.
It is timed in shift mode alone, where a change between shift and capture must
reach every scan flop and clock gate within one shift period. The top takes its
4000 ps port share against ``clk``, which also times its path into the ring
node's flops, because the tester drives ``scan_en`` and both shift clocks from
one timing set. The top's own buffer tree then carries ``scan_en`` to the
partitions' pins. A partition's latest input delay is therefore the port share
plus that tree to its farthest instance with some margin. Its earliest is 0,
the lower limit that sign-off allows, although the tree gives at least 243 ps.

.. list-table:: ``scan_en`` in shift mode (ps)
   :header-rows: 1
   :widths: 25 25 25 25

   * - Level
     - Latest outside
     - Earliest outside
     - Top tree, latest at slow and earliest at fast
   * - ``manas_acl``
     - 4000
     - 0
     - \-
   * - ``acl_match``
     - 5300
     - 0
     - 1093 (``u_match0``), 243 (``u_match1``)
   * - ``acl_counter``
     - 5100
     - 0
     - 955, 421

The tree figures come from flat timing in shift mode of the layouts of
``runs/scan-enable.rst``, as the arrival at the partition pin after the top
port's own delay.


Top ports
---------

The top's own port delays, and the bound on its resets and clock crossings,
stand in its locked limits and are given in the plan (Constraints).


Budget history
--------------

.. list-table:: ``acl_match`` input and output delays, functional mode (ps)
   :header-rows: 1
   :widths: 40 30 30

   * - Ports
     - Before
     - After
   * - ``rst_n``
     - 350
     - 350 (231)
   * - ``hdr_*``
     - 550
     - 650 (620)
   * - ``flip_*``
     - 350
     - 350 (160)
   * - ``cfg_in_*``
     - 500
     - 500 (466)
   * - ``res_*``, ``upd_*``, ``cfg_out_*``
     - 650
     - 650 (435, 318, 556)

.. list-table:: ``acl_counter`` input and output delays, functional mode (ps)
   :header-rows: 1
   :widths: 40 30 30

   * - Ports
     - Before
     - After
   * - ``rst_n``
     - 350
     - 350 (234)
   * - ``upd_*`` inputs, ``tick``, ``cfg_window``, ``res_in_*``
     - 500
     - 500 (302, 319, 233)
   * - ``cfg_in_*``
     - 400
     - 400 (352)
   * - ``upd_stall``, ``res_out_*``, ``cfg_out_*``
     - 650
     - 650 (114, 561, 260)
   * - ``flip_*``
     - 800
     - 800 (529)

The "after" column comes from the first flat run with extracted parasitics
across both levels, ``func`` mode at the slow corner, on the layouts of
``runs/manas_acl-signoff.rst``. In parentheses is the worst time measured
outside the partition over its instances: for an input, the latest arrival at
the pin after the partition's mean register clock arrival, and for an output,
the period less the earliest required time at the pin, counted from the same
mean. Every budget kept its value where the measured time stayed below it.

Only ``hdr_*`` moved. The header reaches ``u_match3`` 620 ps after its mean
clock arrival and ``u_match1`` 588 ps after it, more than the 550 ps given,
because the east pair lies farthest from the parser ports and its registers
are clocked earliest of the four. The path inside is one register stage, so the
partition gives the 70 ps up with ease: the flat run shows 199 ps of setup slack
through the pins of ``u_match3``, which leaves about 169 ps against the new
650 ps budget. ``constraints/acl_match.func.sdc`` and
``signoff/acl_match.toml`` carry 650 ps from the layout pass of
``runs/closure.rst`` on, which placed and routed every level again with it.

Until release 1.1 both modes held ``scan_en`` by case analysis, at 0 in
``func`` and at 1 in ``shift``, so no path from it was timed and no view had an
arc for it. The shift constraints of every level now time it as given in
`Shift mode budgets`_, so that its tree to the scan flops and clock gates is
held to one shift period and to the slew and capacitance limits, and the shift
views carry its arcs. ``func`` still holds it at 0.

Before this revision the scan data ports of both partitions had already
changed twice. They started at 400 ps outside, as ``scan_en`` has, went to
600 ps because the top passes them straight from its own 400 ps ports, and went
to 700 ps after the first top route (``runs/manas_acl-route.rst``), for the
reason given under `Functional mode budgets`_.

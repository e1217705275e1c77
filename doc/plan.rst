Plan
====

Manas-ACL is the stateful ingress ACL of one 800 Gb/s switch pipeline, built in
ASAP7 for 1.0 GHz. It classifies one 256-bit lookup header a cycle against four
ACL stages, merges the four results into one 32-bit action, and keeps a packet
count, a byte count and a burst state for every rule. Its ports and registers
are specified in the interface specification.


Levels and names
----------------

.. list-table::
   :header-rows: 1
   :widths: 16 14 22 22 13 13

   * - Level
     - Module
     - Instances
     - Macros
     - First estimate (cells)
     - Planned from first synthesis (cells)
   * - top
     - ``manas_acl``
     - one
     - the five partitions
     - 10,000
     - 5,220
   * - match partition
     - ``acl_match``
     - ``u_match0`` to ``u_match3``, stage 0 to 3
     - ten ``fakeram7_64x256``, one ``fakeram_256x64``
     - 21,000
     - 7,532
   * - counter partition
     - ``acl_counter``
     - ``u_counter``
     - sixteen ``fakeregfile_128x64``
     - 32,000, corrected for the queues
     - 44,783

The first estimates add up to about 117,000 placed cells, with the counter at
23,000 before its correction for the queues. The first synthesis at
``RULES`` = 256 (``runs/synth-first.rst``) gave the planned sizes in the last
column, 80,131 cells in all, and layout adds the clock trees, scan, hold and
repair buffers, about 102,000 placed cells in all. The match partition is far
below the first estimate because its AND tree maps to wide AND and AO cells,
about three cells for each rule and field pair. The counter is above it because
of the 48-entry conflict queues with five write ports a bank, which are 54
entries since release 1.4 (44,119 cells at synthesis). ``RULES`` is
already at its upper bound, and no logic is added to reach the estimate.

Every size comes from the package ``acl_pkg``, and the partitions are
instantiated with no parameter override. ``RULES`` is 256 and may be set from 160
to 256 after trial synthesis without a change in throughput. The clocks are
``clk`` and ``ring_clk``, and the modes are ``func`` and ``shift``. Each level
has its own sign-off configuration, which includes the locked limits of that
level.

SRAMs, clock gates and synchronizers are instantiated only through the wrappers
``sram_64x256``, ``sram_256x64``, ``sram_2p_128x64``, ``clock_gate`` and
``sync_ff``. Behavioural models of the macros, written for this project, serve
simulation.


Units
-----

.. list-table:: Top
   :header-rows: 1
   :widths: 18 82

   * - Unit
     - Function
   * - ingress
     - Two-entry skid buffer with a registered ``hdr_ready``, the issue
       register at the west end that feeds all four match partitions, the stop
       on a counter stall, and the empty slots for SRAM accesses.
   * - length line
     - Delays ``hdr_len`` so that it reaches the counter input register with
       the four updates of its packet.
   * - merge
     - Delay registers for the results of ``u_match1`` and ``u_match3``, the
       merge register and the ``act_*`` register at the east end.
   * - ring node
     - ``ring_clk`` domain. Register-insertion node with a bypass FIFO of one
       longest frame.
   * - config hub
     - ``clk`` domain. Takes requests from the ring node by a tagged
       request and acknowledge handshake, holds the default action and the
       window length, and runs one access at a time on each partition's
       nibble-serial port.
   * - reset
     - One synchronizer per domain, one reset register per partition, and the
       latch that holds a core reset event for the ring domain.

.. list-table:: Match partition
   :header-rows: 1
   :widths: 18 82

   * - Unit
     - Function
   * - lookup
     - Header register, key extract, ten field SRAMs, AND tree with the
       rule-enable register, two-stage priority encoder.
   * - action
     - Action SRAM, burst-flag register with its epoch bit, result register.
   * - config node
     - Staging register, profiles, rule enables, the SRAM accesses in empty
       slots, and the nibble-serial port.

.. list-table:: Counter partition
   :header-rows: 1
   :widths: 18 82

   * - Unit
     - Function
   * - input
     - Input register for four updates and the length, and the crossbar to the
       banks.
   * - bank (eight)
     - Conflict queue, counter SRAM, burst SRAM, and the read-modify-write logic
       with forwarding.
   * - window
     - Tick count, touched flags of all entries, epoch bit.
   * - flip queues
     - One per stage, toward the flip ports.
   * - config node
     - Nibble-serial port and the counter operations, and the reset walk.
   * - feedthrough
     - One register stage for the results of ``u_match0`` and ``u_match2``.


Pipeline and latencies
----------------------

Cycle numbers count register loads from the edge that accepts the header.

.. list-table::
   :header-rows: 1
   :widths: 10 70 20

   * - Cycle
     - Register loaded
     - Level
   * - 0
     - skid buffer
     - top
   * - 1
     - issue register at the west end
     - top
   * - 2
     - header register
     - match
   * - 3
     - key register, which drives the ten field SRAM addresses
     - match
   * - 4
     - field SRAM read data
     - match
   * - 5
     - match vector, the AND of ten words and the rule enables
     - match
   * - 6
     - priority encoder, first stage
     - match
   * - 7
     - winner and hit, which drive the action SRAM address
     - match
   * - 8
     - action SRAM read data and the winner's burst flag, ``upd_*``
     - match
   * - 9
     - ``res_*`` and the counter input register
     - match, counter
   * - 10
     - result feedthrough (``u_match0``, ``u_match2``) or delay register
       (``u_match1``, ``u_match3``)
     - counter, top
   * - 11
     - merge register
     - top
   * - 12
     - ``act_*``
     - top

Header to action is therefore 12 cycles against the limit of 13. The feedthrough
register costs one of the two spare cycles, and the other stays free for a
register that timing may need.

The crossing latency counts from the update register of the hit that crosses
(U0, cycle 8 of its header) to the ``act_*`` register of the first later header
that carries the burst action. With the bank queue empty the update passes
straight to issue.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Step
     - Register loaded
   * - U1
     - counter input register
   * - U2
     - bank issue register, which drives the read address of both SRAMs
   * - U3
     - SRAM read data, and the update is computed in this cycle
   * - U4
     - result register, which drives the SRAM write ports
   * - U5
     - flip output register of the stage
   * - U6
     - burst flag register in the match partition, loaded from the flip pins
   * - U7
     - winner's flag beside the action SRAM (cycle 8) of the header seven
       cycles behind the crossing one
   * - U8 to U11
     - that header's ``res_*``, feedthrough or delay, merge and ``act_*``

The crossing latency is 11 cycles against the limit of 12. The testbench
measures 11 cycles for back-to-back hits on the crossing rule. No top-level
register stands between the partitions on this path, because the update and flip
pins of every match partition face the counter across one channel.

The read-modify-write loop of a bank runs from the result register through the
forwarding select and the adders back to the result register in one cycle. It
cannot be pipelined, because back-to-back hits on one rule must count exactly.
The select takes the SRAM data, the result register (the newer operation) or
the write-in-progress register (the older one), because the two-port SRAM
returns old data for a read in the cycle of a write to the same word. The
31-bit window add and the 33-bit threshold compare run beside the 36-bit
counter add. The compare ends at flip_sent in the result register and at the
four message valids of the bank, which load in the same cycle as the result
register but are not fed back.

The first estimate gave the loop 545 ps at the slow corner: 155 ps of SRAM read
data (218 ps with the 10% derate, less the 85 ps lead of Clocks), 30 ps of
select, 300 ps of add and compare, and 60 ps of setup and uncertainty. It took
the read data as the longest part, so each bank's logic stands at its SRAM
pins. The routed release 1.2 layout, as timed in its record run, splits the
path differently. Its worst loop path starts at ``forward_new``, the compute
register that steers the select, and ends at ``message_valid[2]`` of bank 1
through the window add and the compare. The burst SRAM's read data reaches
``message_valid[2]`` of bank 2 with 143.1 ps to spare.

.. list-table:: Worst loop path, routed release 1.2 (``func``, slow corner)
   :header-rows: 1
   :widths: 60 20

   * - Step
     - ps
   * - launch clock at ``forward_new``
     - 291
   * - register, clock to output
     - 125
   * - forward select with its buffer
     - 205
   * - low bits of the window add
     - 150
   * - carry and compare chain, nine cells
     - 342
   * - arrival at the D pin
     - 1,113
   * - required, the capture clock at 1,220 ps less uncertainty and setup
     - 1,168.9
   * - slack
     - +55.9

In the counter laid out again for release 1.4, the worst loop path has the same
ends, ``forward_new`` to ``message_valid[1]`` of bank 7, with +64.6 ps in flat
timing at the slow corner.


Queues and throughput
---------------------

Every header gives up to four updates, and the entry of stage *s* and rule *r*
lies in bank (*r*\ [2:0] + 2\ *s*) mod 8. On random hits each update lands in
any bank with probability 1/8, so a bank receives 0.5 entries a cycle and
drains one. Computed from that arrival law, a bank queue holds 9 or more entries
in about 2.3e-6 of cycles, and one of the eight banks in about 1.8e-5. The
adding of 2\ *s* spreads one rule index hit in all four stages over four banks.

The counter raises ``upd_stall`` in the cycle in which a queue holds 9 or more
entries, counted as in the interface specification (Counter partition ports).
The queue storage then holds 8 or more (``STALL_LEVEL``), because one entry has
already been taken for the bank's next operation. A stall on random hits costs fewer than about 15 issue slots, because the
headers still arriving add half an entry a cycle to a bank that drains one, so
stalls take about 0.03% of the cycles, and the design keeps 0.999 headers and
3.996 updates a cycle. The workload run measures both figures.

The queue depth follows from the stall loop and from the hold for flip queue
room. While a bank holds, it takes no entry from its queue, and a hold lasts as
long as a flip queue lacks room. With a close in every cycle a hold has no
bound, so the depth must take every entry that can arrive after the stall, with
none taken. Entries are counted here in the queue storage, without the one that the
bank has already taken for its next operation.

In the cycle before the one in which a queue reaches the stall level, its
storage holds at most 7 entries, and in that cycle it gains at most 4 updates.
``upd_stall`` is high in that same cycle, and the issue register stops two
cycles later. A header's updates are counted in a queue from the ninth cycle
after its issue, so the headers still to arrive are those issued in the 9
cycles up to the one in which the queue reached the level and in the cycle after
it, 10 in all. Each adds at most 4 entries to one bank. Only one configuration
operation is queued in the whole counter at a time, and the next one is issued
only after the bank has made it. While the bank holds, the storage only grows,
so ``upd_stall`` stays high and no further header is issued. The same count
holds after every later rise of the stall.

.. list-table:: Queue depth
   :header-rows: 1
   :widths: 70 30

   * - Term
     - Entries
   * - storage before the cycle in which the stall level is reached
     - 7
   * - updates of that cycle
     - 4
   * - 10 headers still arriving, 4 each, none taken while the bank holds
     - 40
   * - configuration operation
     - 1
   * - peak
     - 52
   * - depth (``QUEUE_DEPTH``, 6 lanes of 9 rows)
     - 54

Without a hold the bank takes one entry a cycle, so the ten headers add 3 net
each and the peak is 42. The 54 entries leave two spare at the peak of a hold,
which the ``bank_stall`` run reaches. A bank takes up to five writes a cycle,
one a lane, so the queue keeps its six lanes and grows by whole rows. An entry
has 7 bits of entry address, 14 of length and 2 of kind, so the queues hold
8 x 54 x 23 = 9,936 flops, which set the counter's size.

A write to a field SRAM or the action SRAM, and an action read, take one lookup
slot. While such an access is pending, the hub asks the ingress for empty slots,
and the ingress leaves one slot in every 8 empty. The match partition makes the
access in the first empty slot that reaches the SRAM, whatever caused the gap.
Accesses therefore cost at most one eighth of the headers while they run, and
none without configuration traffic.


Windows and flips
-----------------

The window length is a number of ticks in the hub, passed to the counter on
``cfg_window``. Each bank keeps one touched flag per entry, 1,024 flops in all,
and a close clears all of them in one cycle. An operation on an untouched entry
takes its window bytes and flip_sent bit as 0. No idle time can then alias an
old window, and no kind of operation can carry old burst state into a new one.
At the close edge the clear of the flags wins over the flag that an operation
computed in the close cycle would set, so that operation's bytes stay in the old
window.

The counter and every match partition hold an epoch bit, 0 after reset, which
each close toggles. A flip carries the counter's epoch, and a match partition
ignores a flip whose epoch differs from its own, so a flip made before a close
never sets a flag in the next window. A bank's message enters the flip queue
from the result register, one cycle after its operation is made, while the
close enters from the close register in the cycle that makes the close. The
queue writes the bank messages of a cycle ahead of the close, so a close lies
ahead of the flips made in its own cycle and behind those made in the cycle
before. Every flip then reaches its stage before the close of its window or
between that close and the next, also with closes at consecutive edges, and one
epoch bit is enough.

Each stage's flip queue holds 16 messages and sends one a cycle. In one cycle it
can receive a message from each of the eight banks and the close. A bank
reserves a place in the queue of its operation's stage when it issues an
update, threshold write or rule clear, and fills or releases the place when the
result register loads. Banks issue only while every flip queue has at least 9
places neither filled nor reserved, so the eight banks and the close always find
room. On random hits a stage sees about one operation a cycle, which keeps about
3 places reserved. The banks hold after a burst of flips for one stage, and for
a few cycles when most banks issue operations of one stage at once, as after a
stall, at any close rate.

A rule clear sends its clear message through the same queue behind the flips
already there, and its response waits until that message has left, so the
install sequence sets the enable bit only after the stage has cleared the flag.
The clear writes an all-ones threshold, and the install sequence writes the real
threshold before the enable.


Configuration path
------------------

The node forwards through a bypass FIFO of 6 flits, the longest frame, and
starts its own response only between frames with the FIFO empty, so forwarding
takes 1 to 7 ``ring_clk`` cycles and no frame is cut. The hub crosses each
request from the node with a tagged request and acknowledge handshake, and the
data stays stable until it is acknowledged. The hub drops a response owed to a
node that has been reset.

Each partition port is nibble-serial, with 5 wires each way, instead of the 154
wires of a parallel request and response. A request takes 21 cycles and a
response 17. A write request spends 6 flits, 24 ns, on the ring, which is longer
than the 21 ns of its nibbles, so the serial port never limits configuration
throughput. The narrow ports free the gaps beside the counter.


Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 15 15 15 20 35

   * - Clock
     - ``func``
     - ``shift``
     - Source
     - Domain
   * - ``clk``
     - 1.0 ns
     - 10 ns
     - west edge
     - everything but the ring node
   * - ``ring_clk``
     - 4.0 ns
     - 10 ns
     - north edge
     - ring node, asynchronous to ``clk``

Uncertainty is 30 ps for setup and 8 ps for hold in every mode. ``clk`` enters at
the west end of the middle band and runs as a buffered trunk along the band,
through the north gap beside the counter, with taps at each partition's clock
pin and at the top's register groups. The top tree is balanced to the
partitions' own insertion delays taken from their timing views.

.. list-table:: Insertion delay budget at the slow corner
   :header-rows: 1
   :widths: 60 20

   * - Part
     - ps
   * - top trunk and taps
     - 250
   * - partition tree
     - 300
   * - total against 595
     - 550

Every SRAM is clocked ahead of the registers around it. The lead must make hold
at the SRAM inputs pass at the fast corner with 10 ps to spare, without a delay
buffer per pin. The SRAM hold of 50 ps with the 10% derate of a
typical-only view is 55 ps, the hold uncertainty adds 8 ps and the spare 10 ps,
which makes 73 ps. The launching register's clock to output and its short wire
give about 28 ps at the fast corner (estimate), so the lead must be at least
45 ps there. Buffer delay grows by about 1.9 from the fast to the slow corner,
which gives a lead of about 85 ps at the slow corner. The read paths gain those
85 ps, and the address and data paths into the SRAMs, which start at registers
beside them, lose them. The counter's SRAMs get the same lead.

Every SRAM port is clocked through its own clock gate in the SRAM wrapper,
enabled only in cycles that access that port (Power). The gate stands at the
SRAM clock pin and is the leaf of that clock. In layout each gate is taken off
the register tree before the tree is built and hung where the lead leaves 10 ps
of hold at the fast corner. The launch paths came out at about 55 ps, not
28 ps, so in the match partition the SRAMs hang on level 2 of the four-level
tree, which gave a lead of 20 to 57 ps at the slow corner with leaf buffers
(``runs/partitions-route.rst``). The counter's
register files stand at the east and west ends, far from the clock pin, so the
counter's clock pin sits near the middle of its north edge and each end has its
own buffered branch from the port, which ends at the clock gates of that end's
register files. With an SLVT leaf buffer per register file the lead was 97 to
105 ps at the slow corner and 52 to 58 ps at the fast one, and the register
insertion 253 ps (``runs/partitions-fixes.rst``).

The gate is sized to drive one SRAM pin of 25 fF about as fast as the leaf
buffer that it replaced, and the register tree does not change. In the match
partition an SLVT ``ICGx4`` drives the pin in 50 ps at the slow corner and
28 ps at the fast one, where the RVT ``BUFx8`` leaf took 64 and 36 ps, so the
SRAMs are clocked up to 14 ps earlier. Each gate is still hung on the level of
the tree that leaves 10 ps of hold at its SRAM's inputs, and the address and
data paths into the SRAMs, which have over 60 ps of setup to spare, give up the
difference. A register file has a gate on each port, 16 at each end of the
counter, so the branch end drives twice as many clock inputs as before. An
SLVT ``ICGx5`` (2.1 fF of clock input, 47 ps at the slow corner, where the
SLVT ``BUFx16f`` leaf took 38 ps on two pins) keeps that load near the old
one. The larger gates switch faster but have three times its input
capacitance, which delayed the branch and cost the counter 30 ps of lead at
the slow corner in a trial build. The routed leads are given in
``runs/power.rst`` beside those of release 1.1.

Clock gates, always through ``clock_gate`` with ``scan_en`` as test enable,
serve every SRAM port, the staging and configuration registers, the rule-enable
and burst-flag registers, and the queue storage.


Resets and modes
----------------

Every flip-flop has a synchronous reset or none, because no ASAP7 scan flop has
an asynchronous one. ``rst_n`` and ``ring_rst_n`` are asynchronous at the pins
and reach only the two-flop synchronizer of their domain. The synchronized core
reset goes through one register per partition into that partition, so each
partition's reset leaves from a register beside its pin. The port behaviour over
each reset interval is given in the interface specification (Resets).

After a core reset, every bank walks its 128 entries in 128 cycles. The walk
writes a counter word of 0 and a burst word with an all-ones threshold.
``upd_stall`` stays high during it, which keeps ``hdr_ready`` low, and
configuration requests to the counter wait for its end. A core reset
raises an event toward the ring domain that stays raised until that domain
acknowledges it, so a pulse shorter than a ``ring_clk`` period is still seen
there. The event is raised only while the acknowledge of the last one is
low, and a core reset that comes before then is kept pending and raised once it
is low, so that a stale acknowledge never clears a new event. The ring
domain withdraws the node's request when it takes the event, one cycle before it
acknowledges, so that the hub never makes an access that was answered with
status 1.

Mode ``func`` holds ``scan_en`` at 0. Mode ``shift`` holds it at 1 and times
both clocks at 10 ns.


Scan
----

Scan is full, and every chain holds at most 225 flops, which leaves room for ECO
flops under the limit of 250. The counter's chains are stitched to at most 240
flops, because its queues grew from 48 to 54 entries after its chains were
planned, which leaves room for about 10 ECO flops a chain. A chain has one clock domain and stays within one
level. Each partition's chains end at its own ``scan_in`` and ``scan_out``
ports, which the top connects to its own (interface specification, Scan). Flops
are swapped to scan flops after the floorplan and stitched by location after a
first global placement. The chain lengths as laid out are given in the
integration notes (Scan).

.. list-table:: Chains (flop counts are estimates before synthesis, the counter's from its synthesis with 54-entry queues)
   :header-rows: 1
   :widths: 22 22 18 18 20

   * - Level
     - Flops
     - Chains
     - Capacity
     - Per chain
   * - match partition
     - about 1,900
     - 12
     - 2,700
     - about 160
   * - counter partition
     - 15,210
     - 64
     - 15,360
     - 237 to 238
   * - top, ``clk``
     - about 2,100
     - 10
     - 2,250
     - about 210
   * - top, ``ring_clk``
     - about 430
     - 2
     - 450
     - about 215

The counter's flops are the queues (9,936), the touched flags (1,024), about
330 per bank in the issue, read, result and write-in-progress registers, the
flip queues (about 750) and the feedthrough (84). The top's chains 0 to 9 are
clocked by ``clk`` and chains 10 and 11 by ``ring_clk``.


Floorplan
---------

Utilization counts cells and macros over the core, as the sign-off figure does,
and cells are taken at about 0.15 um\ :sup:`2` each. The counter's cells are
taken as 8,832 queue flops at about 0.36 um\ :sup:`2` and about 23,000 other
cells at about 0.12 um\ :sup:`2`.

.. list-table:: Outlines
   :header-rows: 1
   :widths: 28 24 24 24

   * -
     - ``acl_match``
     - ``acl_counter``
     - ``manas_acl``
   * - SRAM area
     - 10 x 1,556.1 + 702.2 = 16,263 um\ :sup:`2`
     - 16 x 280.9 = 4,494 um\ :sup:`2`
     - the partitions
   * - cell area
     - 3,150 um\ :sup:`2`
     - 6,000 um\ :sup:`2`
     - 1,500 um\ :sup:`2`
   * - utilization
     - 52%
     - 54%
     - set by the arrangement
   * - core area
     - 37,330 um\ :sup:`2`
     - 19,430 um\ :sup:`2`
     - 199,100 um\ :sup:`2`
   * - aspect, height to width
     - 1.2
     - 0.5
     - 1.5
   * - outline (width x height)
     - 176.4 x 211.7 um
     - 197.1 x 98.6 um
     - 364.7 x 545.8 um

The top is a portrait rectangle. Its rows are the north pair ``u_match0`` (west)
and ``u_match1`` (east), a middle band, and the south pair ``u_match2`` (west)
and ``u_match3`` (east). Every channel is 11.88 um wide, below the limit of
12 um and a whole number of rows and of sites. The top's width is two match
widths and one channel, 364.7 um. The band is the counter's height and two
channels, 122.4 um, so the height is 545.8 um, 1.497 times the width. The
outlines are recomputed from the first placed cell area and fixed at RTL freeze.

The south pair is placed R0 with the pin edge on its north side, and the north
pair is placed MX so that its pin edge also faces the band. One abstract serves
all four. On the pin edge the ``hdr_*`` pins sit at the west end, the ``res_*``
pins at the east end, and the ``upd_*``, ``flip_*`` and ``cfg_*`` pins between
them, facing the counter. The counter is placed in the middle of the band with
pins on its north and south edges. The top logic fills the band on either side
of it. The skid buffer, issue register, length line and reset synchronizer stand
at the west end, and the config hub, ring node, merge and ``act_*`` register at
the east end. Ring and tick wires run south on M7 over ``u_match1`` into the
east band end, and ``scan_en`` comes north up the split between the south pair.
The scan data ports stand on the west and east edges of the band, those of a
partition at the height of the gap that holds its scan pins, so that every scan
data wire runs through rows where it can be repeated.

The gaps above and below the counter are the only east-west routes past it,
because the partitions own M1 to M6 and M7 runs vertically. A gap of 11.88 um
has 247 M4 tracks and 185 M6 tracks, 432 in all, and is budgeted at 65% of them,
280 tracks. The header to ``u_match1`` or ``u_match3`` crosses a gap
from the counter's west end to that partition's header pins. The results of
``u_match0`` and ``u_match2`` drop into the counter's feedthrough register, and
those of the east pair leave at the east end, so no result crosses a gap.

.. list-table:: Busiest cross-sections of the gaps
   :header-rows: 1
   :widths: 46 18 18 18

   * - Wires
     - North, at the length pins
     - North, east of them
     - South
   * - header to the east partition (``hdr_valid``, ``hdr_data``)
     - 257
     - 257
     - 257
   * - reset to the east partition and to the east end
     - 2
     - 2
     - 1
   * - clock trunk, double width and spacing
     - 3
     - 3
     - 0
   * - length line into the counter's west end
     - 14
     - 0
     - 0
   * - ``upd_stall`` from the counter's west end
     - 0
     - 0
     - 1
   * - configuration port of the west partition
     - 0
     - 10
     - 10
   * - tracks used, of 432
     - 276 (63.9%)
     - 272 (63.0%)
     - 269 (62.3%)

The west partition's configuration pins stand east of the counter's length pins,
so the two never share a cross-section. East of the header pins a gap carries
only the configuration ports of the west partition and the counter,
``cfg_window`` and ``tick``, about 40 wires.

Inside a match partition the logic strip runs along the pin edge and holds the
header register, key extract, config node, priority encoder and result
registers. The field SRAMs stand below it in four columns of three, two, two and
three, in facing pairs (one MY, one R0) around two vertical channels, because
all their pins are on one edge on M4. Each channel takes the read data of five
SRAMs, forms a five-input partial AND per rule beside the read pins, and sends
256 partial products to the final AND at the priority encoder. With the 256-bit
write data, a channel carries about 512 vertical wires. A channel of 20 um has
555 M3 and 416 M5 tracks, so those wires take about half of them and the 256
AND gates fit beside them. Four columns of 33.25 um and two channels make 173 um
of the 176.4 um width, and a three-SRAM column is 140.4 um tall, which leaves a
strip of 71 um. The action SRAM stands below the two SRAMs of the column next to
the priority encoder. Macros are never turned by 90 degrees.

Inside the counter the input register, crossbar and queues sit at the centre
near the update pins, and four banks stand at each of the east and west ends,
each with its two SRAMs facing the bank's read-modify-write logic. The flip
queues stand by the flip pins of their stage.

RTL freeze and outlines
-----------------------

The RTL is frozen at commit ``31ffee7``, and from then on an RTL change needs
a written reason. One change followed, in the top's ring crossing (commit
``bc2463f``), and the layout pass of ``runs/closure.rst`` took it up. The
outlines below were fixed from the placed cell area of the frozen RTL and are
the ones that every later run uses. Release 1.3 changed the flip test without
touching the frozen RTL, by the ECO of `Threshold ECO of release 1.3`_. Release
1.4 takes that change into the RTL and deepens the bank queues from 48 to 54
entries (`Queues and throughput`_), and the counter and the top are laid out
again from the RTL in the same outlines.

.. list-table:: Fixed outlines
   :header-rows: 1
   :widths: 22 26 18 16 18

   * - Level
     - Width x height
     - Area
     - Aspect
     - Utilization
   * - ``acl_match``
     - 169.452 x 203.580 um
     - 34,497 um\ :sup:`2`
     - 1.20 : 1
     - 53.1% (target 52%)
   * - ``acl_counter``
     - 220.482 x 110.430 um
     - 24,348 um\ :sup:`2`
     - 2.00 : 1
     - 58.1% placed (target 54%), 55.9% with 48-entry queues
   * - ``manas_acl``
     - 366.660 x 549.990 um
     - 201,659 um\ :sup:`2`
     - 1.50 : 1
     - channels 11.880 to 11.988 um (limit 12)

The match partition is smaller than the plan's 176.4 x 211.7 um because its cell
area came out at about 1,600 um\ :sup:`2` instead of 3,150. The counter is
larger than the plan's 197.1 x 98.6 um because its queues and read-modify-write
logic came out at about 9,000 um\ :sup:`2` instead of 6,000. The top follows
from the partitions and the channels. The 54-entry queues add 1,120 flops and
about 530 um\ :sup:`2` of placed cells to the counter in its fixed outline, so it
places at 58.1%, outside the 3 points that the floorplan check allows around
the 54% target. Its scan flops alone take 5,544 um\ :sup:`2`, and the queue
storage 3,878 um\ :sup:`2` of that. The target needs about 270 um\ :sup:`2`
less, which no queue that holds 52 entries gives, so the miss is open.


Power
-----

Partitions use M1 to M6. M1 and M2 carry the rails, M5 and M6 the straps, M5
straps reach the SRAMs' M4 supply pins, and the supply pins of a partition are
on M6. The top routes signals up to M7 and carries power on M7, M8 and M9,
reaching the partitions' M6 pins through M7. Power enters from flip-chip bumps
on M9, VDD and VSS each on a 40 um grid, and the top's sign-off configuration
lists each bump as several source points across its pad.

.. list-table:: Power estimate at 1.0 GHz
   :header-rows: 1
   :widths: 28 24 24 24

   * - Level
     - SRAM
     - Density with logic
     - Per instance
   * - match partition
     - 10 x 3.0 + 1.5 = 31.5 mW
     - about 0.9 W/mm\ :sup:`2`
     - about 34 mW
   * - counter partition
     - 16 x 2.0 = 32 mW
     - about 1.7 W/mm\ :sup:`2`
     - about 33 mW

Static IR drop is limited to 2% per rail. The drop from a bump to a partition's
M6 pins and the drop from those pins to a cell add, so the limit is shared
between the levels. The top carries the current of the whole die from the bumps
through M9, M8 and M7, while inside a partition the current travels only from
the nearest M7 crossing down to the cells. The top therefore gets 1.5% and each
partition 0.5%. The counter draws about twice the current density of a match
partition, and its region sets the top's grid. M8 and M9 are 2 um wide over
the whole top, the kit's widest, with M9 every 10 um and M8 every 20 um
(``runs/manas_acl-ir.rst``). The measured power and drop are given in the
integration notes (Power).

The kit's SRAM views charge 1.345 pJ on every rising and every falling edge of
a clock pin, whatever the enables, so an SRAM clock pin that runs every cycle
draws 2.7 mW at 1.0 GHz. Release 1.1 clocked all 60 SRAMs in every cycle. Of
the counter's 129.9 mW under the workload, 86.1 mW were the clock pins of its
16 register files, with two each, against 2.1 mW of register file leakage,
5.5 mW of registers, 3.7 mW of clock tree and clock gates, 0.6 mW of logic and
the 32 mW that sign-off adds for the register files as a fixed figure. A match partition's 65.9 mW held 29.6 mW of SRAM clock pins
(``runs/power.rst``). These figures rest on the kit's abstract SRAM views and
are estimates.

Each SRAM port is therefore clocked through a clock gate in its wrapper, with
the register that already drives the port's enable pin as the gate's enable.

.. list-table:: SRAM clock gates
   :header-rows: 1
   :widths: 26 10 30 34

   * - SRAM
     - Pin
     - Gate enable
     - Loaded by
   * - field SRAMs, 10 in each match partition
     - ``clk``
     - a header or a write to that field
     - key register, cycle 3, the cycle before the read
   * - action SRAM
     - ``clk``
     - a hit or a configuration access
     - winner register, cycle 7
   * - counter and burst-state register files, 2 in each bank
     - ``rclk``
     - an entry in the bank issue register
     - bank issue register, U2
   * - the same
     - ``wclk``
     - a result of any operation: update, read, threshold write, rule
       clear, or a clear of the reset walk
     - result register, U4

An SRAM therefore sees exactly the edges at which its enable was high, which
are the only edges at which it reads or writes, and no cycle or result changes.
Every operation writes both words of its entry back, a read included, because
the write enable of both register files is the result register's valid bit. A
read of an untouched entry therefore writes window_bytes 0 and flip_sent 0 with
the stored threshold, and the counter word as it was. The reset walk's clears
pass the bank issue, compute and result registers like any update, so they open
the write clock too. A gate's enable is timed like any
other path. It leaves its register at the register insertion and is captured at
the gate's clock pin, which comes the SRAM lead and the gate's own delay
earlier, at most about 155 ps at the slow corner. The enable therefore has the
cycle less that and the gate's setup, through no logic. Hold at the gate's
enable gains the same time. Hold at the SRAM inputs keeps its rule (Clocks), with
the gate's delay now inside the lead. In ``shift`` the gates' test enable
``scan_en`` opens them, so every SRAM clock runs as before. No flip-flop stands
behind the new gates, so the scan chains do not change.

While packets flow at one a cycle, each bank takes 0.5 updates a cycle, so each
register file port runs in half of the cycles, and the match SRAMs are read by
every packet. In every other cycle the SRAM clocks stop: between packets, while
rules are installed over the ring, and with no header and no ring traffic at
all. Sign-off's workload figure is the average over the testbench's whole
workload run, 64,681 cycles in which the rules are installed and then 4,232
packets pass at one a cycle, so most of its SRAM clock power goes.

Register groups and wide data were weighed against the same breakdown. The
bank's updated flags, its write-in-progress registers and the read-modify-write
result registers load in every cycle and draw 1.2, 1.2 and 1.5 mW. Gating them
would save under 2 mW, about 2% of the counter after the SRAM gates, and would
put gated branches into
the paths around the read-modify-write loop, which has the least setup margin of
the design, so they are left ungated. Logic draws 0.6 mW in the counter and
1.1 mW in a match partition under the workload, so holding data still in
invalid slots cannot pay either.


Constraints
-----------

Each level has one SDC per mode, arranged by clock and interface. Port delays
count from the mean clock arrival at the registers. Cells and nets are derated
by 5% early and late, and the SRAMs, which have only a typical view, by 10%.
Every top port has a ``BUFx4_ASAP7_75t_R`` driver and a 10 fF load. Every
exception has a written reason in the SDC. The crossings between ``clk`` and
``ring_clk`` and the paths from ``rst_n`` and ``ring_rst_n`` to their
synchronizers are bounded by ``set_max_delay -ignore_clock_latency`` of 1.0 ns
with ``set_false_path -hold``, because their data is held until acknowledged and
only its skew matters. No clock groups and no other false paths are used.

The top's port delays stand in its locked limits. The outside takes 650 ps of
the cycle at the parser ports in both directions, 450 ps at the results, 500 ps
at the tick and 1.8 ns of the ring's 4.0 ns, so the parser leaves 35% of the
cycle inside. Scan ports get 40% of the clock period in each mode, and in
``shift`` every other port of every level does too.

The partitions' budgets are derived from the top floorplan in Port budgets,
which also keeps their revision after the first flat run with extracted
parasitics across both levels.

The targets that the sign-off command does not measure are held by the
project's own scripts: utilization and outline aspect, channel width, SLVT share
per level (at most 28%), flat clock insertion delay, flat setup and hold in both
modes at every corner with all four match instances, scan chain length by a
shift simulation, and a four-state simulation in which no control output is
unknown after reset.


Verification
------------

The interface specification and a SystemVerilog reference model come before the
RTL. The top-level testbench is self-checking against that model and is
written from the specification.

.. list-table:: Testbench runs
   :header-rows: 1
   :widths: 22 78

   * - Run
     - Cases
   * - ``workload``
     - Random hits at full rate. Prints the throughput figures and gives the
       activity for power.
   * - ``same_index``
     - One rule index hit in every stage at full rate.
   * - ``same_rule``
     - Back-to-back hits on one rule.
   * - ``bank_stall``
     - Bank conflicts up to the stall, then flips in every stage with a close
       every three ticks, and a quiet window in which every rule must burst.
   * - ``install``
     - Installs and rule clears during traffic, and the reinstall of a flipped
       rule.
   * - ``read_race``
     - Counter reads racing updates to the same entry.
   * - ``burst``
     - Threshold crossings, a threshold lowered below the bytes counted, window
       closes with flips in flight, a second window length, and old-window
       bytes across a close in every bank.
   * - ``flags``
     - 128 rules a stage at every place of every burst-flag group, each index
       in two stages. Half of them cross their threshold in each of two
       windows, every rule's action is checked after each, then a core reset
       clears every flag, and every register is written and read back.
   * - ``idle_windows``
     - A rule idle over many windows. Then a dense rule set: near misses in
       every field of every stage, crossings of every rule in all four stages
       at once, every bank queue filled, and a flip queue held at nine
       messages as the banks are released. Window closes exactly 257 cycles
       apart with every hit rule flipping, at one header and four updates a
       cycle, and closes every cycle, which must stop the ingress, both with
       exact counts.
   * - ``core_reset``
     - Core reset alone in mid-traffic, an access in the first cycle after it,
       a request pending across it, and a threshold write during the reset
       walk. Resets of exactly two periods, idle and in traffic, with a write
       whose last flit arrives in the first cycle after the interval. Writes
       raced against resets, each checked against the row of the outcome
       table that the ring edge of its last flit selects.
   * - ``ring_reset``
     - Ring reset alone in mid-traffic with a read pending, and resets of
       exactly two periods, idle and with frames on the ring, each followed
       by a frame start in the first ring cycle after the interval.
   * - ``ring_chain``
     - Frames through a chain of nodes, with responses between passing frames,
       on a ring clock of 4.3 ns so that the crossings meet the core clock at
       every phase.

The assertion ``crossing_latency`` at ``act_*`` checks the crossing latency in
every run.


Threshold ECO of release 1.3
----------------------------

This section is the plan of release 1.3, which carried the change as an ECO.
Since release 1.4 the change is in the RTL, model and testbench, and the
counter is laid out again from them. The patch, the ECO stage and its sign-off
configurations stay in the tree outside the build, and run at commit
``bd03ea4``.

Release 1.3 changes one rule: a rule flips when its window bytes reach the
threshold instead of when they pass it (interface specification, Counters and
bursts). Every update, flip and close keeps its cycle. The RTL, constraints and
flow scripts of release 1.2 stay as they are, so make still rebuilds the release
1.2 databases byte for byte. The changes to the RTL, the reference model and the
testbench are kept as one patch, ``eco/threshold_equal.patch``, which make
applies to a copy of the sources under ``build/``. A scripted ECO stage then
takes the routed release 1.2 database of ``acl_counter`` to the release 1.3
layout in a build folder of its own. The match partitions and the top keep
their release 1.2 layouts, and only the top's merged GDS takes the ECO counter.

RTL change
~~~~~~~~~~

Two assignments of ``counter_rmw`` change, the same in all eight banks.

.. list-table:: Flip test in ``counter_rmw``
   :header-rows: 1
   :widths: 24 38 38

   * - Signal
     - Release 1.2
     - Release 1.3
   * - ``threshold_reachable``
     - ``threshold < 32'h7fff_ffff``
     - ``threshold < 32'h8000_0000``, threshold bit 31 clear
   * - ``crossed``
     - reachable and the 33-bit sum ``>`` ``{1'b0, threshold}``
     - reachable and the 33-bit sum ``>=`` ``{1'b0, threshold}``

The test compares the sum of the window bytes and the length before
saturation, which keeps the saturation out of the loop. That sum runs up to
2\ :sup:`31` + 16,382, while the saturated window bytes stop at
2\ :sup:`31` - 1, and the two agree on every threshold that the saturated count
can reach. With ``>=`` the saturated count reaches a threshold of exactly
2\ :sup:`31` - 1, so the bound of reachable thresholds moves up by one, to every
threshold with bit 31 clear. A patch of the compare alone would never flip at
2\ :sup:`31` - 1, and one without the bound would flip at thresholds of
2\ :sup:`31` and more, which the specification disables.

The gate around the test does not change. ``flip`` is ``crossed`` and not
``sent_in``, and only an update or a threshold write can raise it. A read makes
no test and sends nothing. A rule clear sends a clear message instead, and the
clears of the reset walk send no message at all.

Registers and cells that change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``crossed`` reaches registers only through ``flip``, which feeds two groups in
each bank's ``u_rmw``.

.. list-table:: Registers whose next state changes, in each bank
   :header-rows: 1
   :widths: 24 10 26 40

   * - Register
     - Bits
     - Next state
     - Read by
   * - ``result_burst[63]``, flip_sent
     - 1
     - ``sent_in`` or ``flip``
     - the burst SRAM's write data, the forward select of the next operation
       on the entry (as its ``sent_in``), ``write_burst[63]``, and the
       counter's read response
   * - ``message_valid``
     - 4, one a stage
     - a flip, or a rule clear outside the walk, for that stage
     - the flip queue of that stage, whose count also sets the banks' hold

That makes 40 registers in the eight banks. The rest of ``result_burst`` (the
threshold and ``window_next``), ``result_counter``, ``message``, whose kind
follows the clear alone, and the result's valid, kind, walk and entry keep their
next state, as does every register outside the ``u_rmw`` units. The readers of
the 40 registers keep their logic.

The cells that change are the 33-bit compare, the reachability term and the
gates from ``crossed`` through ``flip`` to the five registers, in each bank. The
forward select and the window add feed the compare and keep their function, so
the patch takes their outputs as they stand. Nothing changes in the bank queues,
the input register and crossbar, the window unit and its touched flags, the
config node, the flip queues, the feedthrough, the scan chains, the clock tree
or the SRAM wrappers.

A 33-bit compare with its reachability term maps to about 100 cells with the
project's synthesis script and library (98 with ``>=`` and 100 with ``>``,
synthesized as a unit of its own). The patch was therefore expected at about
100 new cells a bank, 800 in all, with about as many old cells swept. The ECO's
sign-off goals bound it at 1,000 cells added and 1,000 removed, with no start
cell moved. A start cell that takes another flavour in place keeps its
footprint, so resized cells are counted on their own and have no bound. A patch
that has to bring the window add along with the compare, about 1,600 cells,
misses the goals and is taken as a failed cut, to be examined before layout.
The start database, the routed release 1.2 counter, is at 57.8% utilization in
its sign-off record (55.9% at placement, before the clock tree and repair), so
a patch within the goals fits in its free area.

Synthesis of the whole partition is not structurally stable against this
change. A trial synthesis of the patched copy with the unchanged script gave
42,254 cells against 42,507, and 12,382 of the 14,090 registers had a
differently built fan-in cone, although only the 40 above change function. The
patch is therefore derived by function. Its registers are those whose next
state differs, and their cones are cut where a net of the new netlist is proved
equal to a net of the routed one.

What the ECO keeps
~~~~~~~~~~~~~~~~~~

The ECO build is signed off with configurations of its own,
``signoff/acl_counter_eco.toml`` and ``signoff/manas_acl_eco.toml``. Each
includes the same locked limits file as its release 1.2 level, and adds a
``[frozen]`` table against the release 1.2 layout and the ECO's goals. The
counter's ``[frozen]`` table is generated from the ECO stage's list of changes
into ``signoff/acl_counter_eco.frozen.toml``, and make fails when the committed
table differs from the stage's.

.. list-table::
   :header-rows: 1
   :widths: 20 46 34

   * - Item
     - Rule
     - Held by
   * - Ports and pins
     - Every port, pin shape, layer and pin order. The abstract's pins are
       identical to those of release 1.2.
     - ``[frozen]`` ports, pins and pin_order
   * - Outline
     - 220.482 x 110.430 um
     - ``[frozen]`` outline
   * - Power grid
     - As routed. The stage routes signal nets only.
     - the ECO stage
   * - Clock tree
     - Every clock buffer and clock gate, so the SRAM clock leads and the
       register insertion stay as in release 1.2.
     - ``[frozen]`` clock_tree
   * - Start cells
     - Every cell of the routed database keeps its place, apart from the
       cells that the patch removes. A cell may take another flavour of the
       same footprint in place.
     - ``[frozen]`` placement, excepting the 179 removed cells, and the goal
       of 0 cells moved. Cells resized are reported.
   * - Patch
     - At most 1,000 cells added and 1,000 removed.
     - goals on cells added and removed. Nets routed again are reported.
   * - Scan
     - No flop is added or removed, so the 64 chains keep their order and
       length.
     - the project's scan check
   * - Top
     - Ports, netlist, clock tree, placement, base layers on every layer
       from V0 to V9, pins, pin order and outline, with no cell added,
       removed or moved. Only its merged GDS takes the ECO counter.
     - the top's ``[frozen]`` table and its goals of 0 cells added,
       removed and moved
   * - Match partitions
     - Their release 1.2 layouts and views.
     - the top's configuration, which names the release 1.2 views

ECO stage
~~~~~~~~~

The stage runs on the routed release 1.2 database of the counter:

1. Apply the patch to a copy of the sources and synthesize the RTL with the
   unchanged script and options.
2. Prove the new netlist equal to the patched RTL.
3. Copy the 40 registers' next-state cones whole from the new netlist beside
   the routed cells. The router's netlist update keeps every routed net that
   it proves equal to a copied one, so the forward selects and the adders stay
   as routed and only the new compare comes in. Cells left without a load are
   removed.
4. Place the new cells with every start cell locked.
5. Route the nets whose pins changed again, incrementally.
6. Take the cells of paths through the patch with less than 60 ps of setup at
   the slow corner to the SLVT flavour in place, from the endpoint back, while
   hold at the fast corner keeps 10 ps.
7. Fill, extract, and write the GDS, netlist, SPEF, timing views and abstract.
8. Sign off ``acl_counter`` on the ECO build, then the top on its release 1.2
   layout with the new counter views and its GDS merged again.

.. list-table:: Checks of the ECO build
   :header-rows: 1
   :widths: 50 50

   * - Check
     - Bar
   * - ECO netlist against the patched RTL
     - proved equal
   * - ECO netlist against the routed release 1.2 netlist
     - differs at the 40 registers and nowhere else
   * - start cells moved
     - none (goal)
   * - cells added and removed
     - 1,000 each or fewer (goals)
   * - cells resized in place, nets routed again
     - reported
   * - abstract pins against release 1.2
     - identical (``[frozen]``)
   * - hold on new cells and changed nets, fast corner
     - 10 ps or more, the rule of the partitions' routed ECO stage
   * - sign-off of ``acl_counter``
     - SIGNOFF PASS, with DRC markers and router violations at 0
   * - sign-off of ``manas_acl``
     - SIGNOFF PASS, with no cell added, removed or moved (goals)

.. list-table:: Patch of the ECO build
   :header-rows: 1
   :widths: 60 20

   * - Figure
     - Count
   * - nets proved equal by the router's netlist update
     - 1,042
   * - gates brought from the new netlist
     - 305
   * - signals mended by the netlist update
     - 1
   * - gate inputs moved by the netlist update
     - 97
   * - cells added, with 57 tie cells and 153 inverters
     - 515
   * - cells removed
     - 179
   * - start cells resized in place (flavour swaps of the same footprint)
     - 249
   * - start cells moved
     - 0
   * - nets routed again by the stage, and counted by sign-off
     - 1,091, 1,268

The patch reuses the routed window add, so the case of about 1,600 cells did
not arise.

Verification of the change
~~~~~~~~~~~~~~~~~~~~~~~~~~

The patch changes the reference model's flip test to ``>=`` in one function.
Its ``burst`` run takes directed cases on one rule, each checked against the
model at ``act_*`` and by a read of the burst word:

* an update reaching the threshold exactly, after one that stops one byte
  short of it
* the threshold reached on the second or third of back-to-back updates,
  through both forwarding registers, and by updates two empty cycles apart
* a close with the old window reaching the threshold before it, an update
  made in cycle *t* + 2 reaching it alone after it, and an update made in
  cycle *t* + 1 reaching it in the old window, whose flag no header may read
* the threshold reached before a rule clear, on the first update after it,
  and with a clear right behind the flipping update
* threshold writes above, at and below the window bytes and of 0, writes of
  1 and 0 on an untouched entry and of 0 at 0 bytes, an update of length 0 at
  threshold 0, and a read first in a window at threshold 0
* a window saturated at 2\ :sup:`31` - 1 bytes, against a threshold of
  2\ :sup:`31` - 1, which flips on the update that reaches it, and one of
  2\ :sup:`31` + 5, which does not, then further saturating updates and
  threshold writes of 2\ :sup:`31` and all ones, which never flip, and of
  2\ :sup:`31` - 1, which does

Every run of the testbench is also run on the patched sources. The patched
testbench must fail on the release 1.2 RTL, and the release 1.2 testbench on
the patched RTL, so that each is seen to tell the two releases apart.

Read-modify-write loop timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The figures before the ECO come from the routed release 1.2 layout as timed in
its record run, whose worst loop path is given under Pipeline and latencies.
The worst ``message_valid`` paths of the other banks had 57.5 to 122.6 ps of
slack.

The ``>=`` compare has the depth of ``>``. Where ``a > b`` is the carry out of
``a`` + ~\ ``b`` with a carry in of 0, ``a >= b`` takes a carry in of 1, so the
change sits at the low end of the carry chain, or as an equality term beside
it, and not in the chain's length. The reachability term shrinks from a 32-bit
compare against 2\ :sup:`31` - 1 to bit 31 alone. The loop was therefore
expected to keep its slack within one cell delay, about 35 ps at the slow
corner, at about +56 ps and no less than +21 ps on the message registers.

The figures after come from the whole sign-off run of ``acl_counter_eco`` on
the ECO layout of commit ``79b8535``. The timing
of both runs is read from the sign-off run's layout, parasitics and effective
constraints by ``scripts/loop_timing.tcl``. Each figure is the worst over the
register group in all eight banks, setup in ``func`` at the slow corner and
hold at the fast corner.

.. list-table:: Loop slack before and after the ECO (ps)
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Registers
     - Setup, release 1.2
     - Setup, release 1.3
     - Hold, release 1.2
     - Hold, release 1.3
   * - flip messages, ``u_rmw.message_valid``
     - +55.9
     - +66.3
     - +52.3
     - +20.5
   * - flip_sent, ``u_rmw.result_burst[63]``
     - +92.2
     - +100.5
     - +53.8
     - +53.5
   * - burst word, every bit of ``result_burst``
     - +92.2
     - +100.5
     - +29.1
     - +24.4
   * - counter word, ``result_counter``
     - +98.0
     - +97.8
     - +39.6
     - +39.6
   * - the partition's worst, on scan input paths
     - +8.0
     - +8.1
     - +9.3
     - +9.4

No setup slack of the loop fell by more than 0.2 ps. The derived patch joins
the loop at the routed window adder's sum nets and the old compare's partial
terms, which the release flow left in RVT because they had slack to spare, and
the new compare chain of about ten gates of the resynthesized netlist follows
them, so before its flavour swaps the ECO missed setup by 147.3 ps at the
flow's slow corner. The stage takes the cells of every patch path under 60 ps
of setup to the SLVT flavour in rounds until none is left, while hold at the
fast corner keeps 10 ps.

Hold fell by more than 2 ps in two places, both still over 20 ps. The
resynthesized message logic takes the entry's stage two gates before the
message registers, where the routed logic took it through the whole flip term
(+52.3 to +20.5 ps). The threshold select of ``result_burst[47]`` in bank 1
lost four of its six loads to the sweep of the old compare, so it became
faster (+31.3 to +24.4 ps at that register).

Hazards
~~~~~~~

A threshold of 0 flips at its own write, even with no bytes counted, and on the
first update or threshold write of every window, an update of length 0
included. A rule installed with threshold 0 is therefore in burst before its
enable bit is set. The change still gives at most one flip per rule between two
closes, apart from a rule that is cleared, so the close rate up to which the
flip queues never fill is unchanged, even with every rule at 0
(interface specification, Counter partition ports).

Software that carries its release 1.2 thresholds over adds 1 to each, except
to all ones, which stays all ones. All ones plus one wraps to 0, which would put
the rule in burst in every window.

The reset walk and the rule clear still write an all-ones threshold, which
never flips under either test, so the faults that the design review found with
zero thresholds after the walk and after a clear stay fixed. A zero threshold in
either place would now burst every rule on its first update of every window,
whatever its length.

The bound of reachable thresholds and the compare change together. Only a
saturated window tells them apart, and saturating one takes 2\ :sup:`31` - 1
bytes with no close between them, such as 131,080 updates of 16,383 bytes and
one of 7. The testbench's model takes the test of the release it runs against,
since a model of the other release fails at every case of exact equality.

A read is the one operation without a flip test. A read that comes first in a
window on an entry with threshold 0 leaves window bytes at the threshold with
flip_sent 0 until the next update or threshold write, so a check that takes one
for the other fails there.

Before release 1.3 the specification placed the update made in the cycle after
a close is counted in the new window, where the RTL of every release keeps it
in the old one. The corrected edge holds for both releases. An update made in
that cycle that reaches the threshold flips in the old window, and its flip
arrives after the close message and is ignored (interface specification,
Counters and bursts).

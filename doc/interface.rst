Interface
=========

Manas-ACL looks up one 256-bit header a cycle in four ACL stages and returns
one action for every header, in the order the headers were accepted. The top,
``manas_acl``, holds four instances of the match partition ``acl_match``
(``u_match0`` to ``u_match3`` for stages 0 to 3) and one counter partition
``acl_counter`` (``u_counter``). The counter partition keeps a packet count, a
byte count and a burst state for every rule of every stage. Software reads and
writes the registers over a 16-bit register ring on its own clock.

The number of rules per stage is ``RULES`` in the package ``acl_pkg`` (256,
accepted range 160 to 256). A rule index is always 8 bits wide.


Conventions
-----------

Edges are rising edges of the clock that the port belongs to. A register loaded
at edge *n* drives its output in cycle *n*, the clock period that follows edge
*n*. An input driven in cycle *n* is sampled at edge *n* + 1. A header is
accepted at edge *a* when ``hdr_valid`` and ``hdr_ready`` are both high in the
cycle that ends at edge *a*. All fields are unsigned, and bit ranges are given
as [msb:lsb].

Latencies in this document hold when no stop of the ingress intervenes and the
bank queue and flip queue concerned are empty. An entry waiting ahead in a
queue, a cycle in which a bank holds, and a cycle of a stop each delay what
follows by one cycle.


Top-level ports
---------------

.. list-table:: Ports of ``manas_acl``
   :header-rows: 1
   :widths: 22 8 8 14 48

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - Core clock.
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low. Asynchronous at the pin.
   * - ``hdr_valid``
     - in
     - 1
     - ``clk``
     - A header is offered.
   * - ``hdr_data``
     - in
     - 256
     - ``clk``
     - Lookup header.
   * - ``hdr_len``
     - in
     - 14
     - ``clk``
     - Packet length in bytes, counted by every stage that hits.
   * - ``hdr_ready``
     - out
     - 1
     - ``clk``
     - The header is taken at the next edge. Driven by a register.
   * - ``act_valid``
     - out
     - 1
     - ``clk``
     - One cycle for every accepted header. Driven by a register.
   * - ``act_action``
     - out
     - 32
     - ``clk``
     - Merged action.
   * - ``act_hit``
     - out
     - 4
     - ``clk``
     - Bit *s* is set when stage *s* hits.
   * - ``act_index``
     - out
     - 32
     - ``clk``
     - Winning rule of stage *s* in [8s+7:8s], 0 when stage *s* misses.
   * - ``tick``
     - in
     - 1
     - ``clk``
     - Every cycle with ``tick`` high is one tick of the window timer.
   * - ``ring_clk``
     - in
     - 1
     -
     - Ring clock, asynchronous to ``clk``.
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - Ring reset, active low. Asynchronous at the pin.
   * - ``ring_in_valid``
     - in
     - 1
     - ``ring_clk``
     - A flit is present.
   * - ``ring_in_sof``
     - in
     - 1
     - ``ring_clk``
     - The flit is the first of a frame.
   * - ``ring_in_data``
     - in
     - 16
     - ``ring_clk``
     - Flit data.
   * - ``ring_out_valid``
     - out
     - 1
     - ``ring_clk``
     - A flit is present. Driven by a register.
   * - ``ring_out_sof``
     - out
     - 1
     - ``ring_clk``
     - The flit is the first of a frame. Driven by a register.
   * - ``ring_out_data``
     - out
     - 16
     - ``ring_clk``
     - Flit data. Driven by a register.
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable, also the test enable of every clock gate.
   * - ``scan_in``
     - in
     - 124
     -
     - Scan chain inputs.
   * - ``scan_out``
     - out
     - 124
     -
     - Scan chain outputs.

``act_action``, ``act_hit`` and ``act_index`` carry meaning only in cycles with
``act_valid`` high. The control outputs are ``hdr_ready``, ``act_valid``,
``ring_out_valid`` and ``ring_out_sof``, and none of them is unknown from the
end of the first reset of its domain on, provided that the resets after
power-up keep the order given in `Resets`_.


Header and action
-----------------

The parser offers a header with ``hdr_valid``, and the transfer takes place at
an edge where ``hdr_valid`` and ``hdr_ready`` are both high. ``hdr_data`` and
``hdr_len`` are sampled at that edge. Only transfers count, so the parser may
raise, drop or change ``hdr_valid`` and the data in any cycle. Any length from 0
to 16,383 is accepted.

``hdr_ready`` is low from the start of a core reset until the reset walk has
ended. Otherwise it falls only when the ingress stops issuing and its two-entry
skid buffer could overflow. The ingress stops for a counter stall (see
`Counter partition ports`_) and leaves one empty slot in every 8 cycles while a
configuration access to a match partition offset from 0x0400 to 0x0fff is
pending. Such an access is pending from the last nibble of its request on the
partition's configuration port until the first nibble of the response, so an
access can take more than one empty slot. Window closes at most once every 257
cycles never stop it while no rule is cleared (see `Counter partition ports`_).

Every accepted header produces exactly one cycle with ``act_valid`` high, and
actions leave in the order of acceptance. A header accepted at edge *a* drives
``act_*`` in cycle *a* + 12. On random hits in all four stages, without
configuration traffic, the design sustains at least 0.999 accepted headers and
3.996 counter updates per cycle.

.. list-table:: Action merge
   :header-rows: 1
   :widths: 25 75

   * - Output
     - Value
   * - ``act_hit[s]``
     - 1 when stage *s* has a winning rule.
   * - ``act_index[8s+7:8s]``
     - Winning rule of stage *s*, or 0 when stage *s* misses.
   * - ``act_action``
     - Action of the lowest-numbered stage that hits. When no stage hits, the
       default action register of the hub.


Lookup
------

Each stage has a profile of ten nibble offsets, one per key field. Key field *f*
is ``hdr_data[4p+5:4p]``, where *p* is the offset of field *f*. Offsets run from
0 to 63, and bits above bit 255 are taken as 0, so offset 63 gives a field whose
two upper bits are 0.

A stage has ten field SRAMs of 64 words of 256 bits. Bit *r* of word *v* of field
SRAM *f* is 1 when rule *r* accepts value *v* in field *f*. Rule *r* matches a
header when its rule-enable bit is set and its bit is 1 in the word that every
key field selects. Bits at or above ``RULES`` never match. The winner is the
matching rule with the lowest index.

The action SRAM of a stage holds one 64-bit word per rule, with the burst action
in [63:32] and the normal action in [31:0]. Each rule also has a burst flag in
the match partition. A stage that hits gives the burst action of its winner when
that rule's burst flag is set and the normal action otherwise. A stage that
misses gives action 0 and index 0 to the merge.


Counters and bursts
-------------------

The counter partition holds one entry per stage and rule. Every stage that hits
sends one update for its winner, with the packet's ``hdr_len``, so a header
makes up to four updates. An entry consists of a counter word and a burst word.

.. list-table:: Counter word
   :header-rows: 1
   :widths: 20 20 60

   * - Bits
     - Field
     - Meaning
   * - [63:36]
     - packets
     - Updates counted. Wraps modulo 2\ :sup:`28`.
   * - [35:0]
     - bytes
     - Sum of the lengths. Wraps modulo 2\ :sup:`36`.

.. list-table:: Burst word
   :header-rows: 1
   :widths: 20 20 60

   * - Bits
     - Field
     - Meaning
   * - [63]
     - flip_sent
     - A flip was sent for this entry in the current window.
   * - [62:31]
     - threshold
     - Bytes in a window at which the rule flips. Any value of 2\ :sup:`31`
       or more, all ones included, disables the burst, because window_bytes
       saturates at 2\ :sup:`31` - 1.
   * - [30:0]
     - window_bytes
     - Sum of the lengths in the current window. Saturates at
       2\ :sup:`31` - 1.

An entry is untouched in a window until the first operation on it in that
window. Every operation on an untouched entry (update, read, threshold write or
rule clear) first takes window_bytes and flip_sent as 0, whatever the SRAM
holds, and then makes the entry touched. The four operations act as follows.

.. list-table:: Counter operations
   :header-rows: 1
   :widths: 18 82

   * - Operation
     - Effect
   * - update
     - packets + 1, bytes + length, window_bytes + length (saturating). Then
       the flip test.
   * - threshold write
     - threshold = data[31:0]. Then the flip test.
   * - rule clear
     - Counter word 0. Burst word with flip_sent 0, threshold all ones and
       window_bytes 0. Sends a clear for the rule to its stage.
   * - read
     - Returns the counter word or the burst word. An untouched entry's burst
       word reads with window_bytes 0, flip_sent 0 and the stored threshold.
       A read makes no flip test.

The flip test sets flip_sent and sends a flip for the rule to its stage when
window_bytes >= threshold and flip_sent is 0. This is the test since release
1.3, and threshold values in this document are those of release 1.3 and later.
Release 1.2 flips only when window_bytes > threshold, so there a threshold of
*T* acts as *T* + 1 wherever it is compared, apart from all ones, which disables
the burst in both. In release 1.2 a threshold write therefore flips the rule
only when it is below window_bytes, a threshold write to an untouched entry
never flips, and a threshold of 0 flips on the first update of at least one
byte.

Between two closes a rule flips at most once, unless it is cleared. A rule
clear sets flip_sent to 0, so the rule can flip once more in the same window
after its threshold is written again. Raising the threshold after a flip does
not end the burst, and the burst ends at the next window close or rule clear.
A match partition sets the rule's burst flag on a flip and clears it on a
clear.

.. list-table:: Flip test at its limits
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - An update brings window_bytes to exactly the threshold.
     - The update flips the rule. Release 1.2 flips only on a later update
       that adds at least one byte.
   * - Threshold 2\ :sup:`31` - 1, and an update takes window_bytes to its
       saturated value of 2\ :sup:`31` - 1.
     - The update flips the rule, and the burst word reads flip_sent 1 and
       window_bytes 2\ :sup:`31` - 1. Release 1.2 never flips at this
       threshold.
   * - Threshold 2\ :sup:`31` or more, all ones included.
     - The rule never flips, whatever the traffic and however long the
       window.
   * - A threshold write at or below window_bytes, 0 included.
     - The write flips the rule unless it has already flipped in the window.
       The new threshold is stored and window_bytes is unchanged.
   * - A threshold write to an untouched entry.
     - window_bytes is taken as 0, so only a threshold of 0 flips. The entry
       then holds flip_sent 1, threshold 0 and window_bytes 0, and its stage
       receives a flip (kind 0) for the rule with the epoch of the current
       window. Any other value is stored with flip_sent 0 and window_bytes 0,
       and nothing is sent.
   * - Threshold 0.
     - The first update or threshold write on the entry in each window flips
       the rule, an update of length 0 included. A read that comes first
       leaves the entry touched with flip_sent 0, and the next update or
       threshold write of the window flips it.

The window length is the hub register at offset 0x0001, in ticks. While it is 0
no window closes and the tick count stays 0. Otherwise each tick adds one to the
tick count, and the tick that makes the count reach or pass the window length
closes the window and sets the count to 0. A close makes every entry of every
stage untouched and clears the burst flag of every rule in all four stages.

A tick is sampled at edge *t* when ``tick`` is high in the cycle before it. The
following table gives the timing of traffic around a crossing and a close.

.. list-table:: Timing of updates, flips and closes
   :header-rows: 1
   :widths: 45 55

   * - Event
     - Effect
   * - header accepted at edge *a* hits
     - Its updates are made in cycle *a* + 11 and fall in the window of that
       cycle.
   * - an update of the header accepted at edge *a* sends a flip
     - Headers accepted at edge *a* + 7 or later take the burst action until
       the flag is cleared. This is 11 cycles from the hit leaving its
       partition to ``act_*``.
   * - the tick sampled at edge *t* closes a window
     - Updates made in cycle *t* + 1 or earlier fall in the old window, and
       those made in cycle *t* + 2 or later in the new one. Headers accepted
       at edge *t* - 4 or later see no flag of the old window. The header
       accepted at edge *t* - 5 reads its burst flag at the edge at which the
       close clears the flags, so it still sees the old flag.

A flip belongs to the window in which its update or threshold write was made,
and a flip made in one window never sets a burst flag in a later window. The
cases below follow from the table, with threshold 300 and empty queues.

.. list-table:: Flips in sequence
   :header-rows: 1
   :widths: 40 60

   * - Traffic
     - Outcome
   * - Headers accepted at edges *a*, *a* + 1 and *a* + 2 hit the rule with
       lengths 100, 200 and 50, from window_bytes 0.
     - The updates are made in cycles *a* + 11 to *a* + 13, each taking the
       one before through the forwarding path. The second reaches 300 and
       flips, and headers accepted at edge *a* + 8 or later take the burst
       action. The third finds flip_sent set and sends nothing, and
       window_bytes ends at 350. In release 1.2 the third update flips, and
       the burst starts with the header accepted at edge *a* + 9.
   * - 250 bytes are counted, the tick sampled at edge *t* closes the window,
       and the headers accepted at edges *t* - 10 and *t* - 9 hit the rule
       with lengths 50 and 300.
     - The first update is made in cycle *t* + 1 and reaches 300 in the old
       window. Its flip carries the old epoch and reaches the stage after
       the close message, so the stage ignores it. The second update is made
       in cycle *t* + 2, is the first of the new window, reaches 300 on its
       own and flips with the new epoch. Headers accepted at edge *t* - 2 or
       later take the burst action. Each window has one flip. In release 1.2
       neither update flips.
   * - The window length is 1, 250 bytes are counted, ``tick`` is high in
       cycles *t* - 1 and *t*, so that the ticks sampled at edges *t* and
       *t* + 1 each close a window, and the header accepted at edge *t* - 10
       hits the rule with length 50.
     - The update is made in cycle *t* + 1 and reaches 300 in the old window.
       Its flip leaves behind the first close message and ahead of the
       second, so the stage ignores it, and no header sees the flag. In
       release 1.2 the update does not flip.
   * - An update reaches 300 and flips, and a rule clear follows it in the
       bank queue.
     - The clear sends its message behind the flip, so the stage ends with
       the flag clear. Later updates count from 0 against the all-ones
       threshold and never flip until a threshold is written.


Register ring
-------------

The ring carries flits of ``valid``, ``sof`` and 16 data bits on ``ring_clk``. A
frame is a run of flits in consecutive cycles with ``valid`` high, the first of
them with ``sof`` set. A cycle with ``valid`` low, or a flit with ``sof`` set,
ends the frame before it.

.. list-table:: Request frame
   :header-rows: 1
   :widths: 12 28 60

   * - Flit
     - Bits
     - Field
   * - 0
     - [15:12]
     - hops
   * - 0
     - [11:10]
     - type (0 read request, 1 write request)
   * - 0
     - [9:8]
     - 0, ignored by the node
   * - 0
     - [7:0]
     - tag, returned in the response
   * - 1
     - [15:0]
     - address
   * - 2 to 5
     - [15:0]
     - write data [63:48], [47:32], [31:16] and [15:0] (write requests only)

.. list-table:: Response frame
   :header-rows: 1
   :widths: 12 28 60

   * - Flit
     - Bits
     - Field
   * - 0
     - [15:12]
     - 0
   * - 0
     - [11:10]
     - type 2
   * - 0
     - [9:8]
     - status (0 OK, 1 aborted by a core reset, 2 bad address, 3 not used)
   * - 0
     - [7:0]
     - tag of the request
   * - 1 to 4
     - [15:0]
     - read data [63:48], [47:32], [31:16] and [15:0], 0 for writes and errors

The design contains one ring node, from ``ring_in`` to ``ring_out``. The node
takes a request frame whose hop count is 0 and forwards a request with a hop
count above 0 with the count reduced by one. Responses and frames of type 3 are
forwarded unchanged, whatever their hop count. A taken request leaves nothing on
``ring_out``.

A taken request must have exactly 2 flits (read) or 6 flits (write). A shorter
one is discarded. Flits beyond those of a taken request are discarded until the
next frame. A request taken while the node still owes a response is discarded
and gets no response, so the master waits for each response before it sends the
next request to the same node. The node owes a response until the last flit of
that response is on ``ring_out``. A valid flit with ``sof`` clear that does not
continue a frame is discarded.

The node holds one request at a time and accepts from the hub only the response
that carries that request's tag. A response with another tag, or one that
arrives while the node holds no request, is dropped, and nothing is sent on the
ring for it. The node's answer to a request is therefore always the response to
that request or status 1 (see `Resets`_).

Forwarding goes through a bypass FIFO of 6 flits, the longest frame. The node
starts its own response only between frames and with the FIFO empty, and frames
that arrive meanwhile wait in the FIFO. A flit is therefore forwarded 1 to 7
``ring_clk`` cycles after it arrives, and every frame leaves with its flits in
consecutive cycles.

Address bits [15:13] select the target and bits [12:0] are the offset within it.

.. list-table:: Targets
   :header-rows: 1
   :widths: 20 80

   * - Address [15:13]
     - Target
   * - 0
     - Hub
   * - 1 to 4
     - Match partition of stage 0 to 3
   * - 5
     - Counter partition
   * - 6, 7
     - None, answered with status 2


Register map
------------

Every offset and direction not listed is answered with status 2 (bad address)
and writes nothing. Write data bits above a register's width are ignored, and
read data bits above it are 0. Accesses marked as slot accesses use an empty
lookup slot (see `Match partition ports`_). A read of a field SRAM word, or an
access to an unlisted match partition offset from 0x0400 to 0x0fff, is answered
with status 2 but leaves empty slots while it is pending, as a slot access
does.

.. list-table:: Hub
   :header-rows: 1
   :widths: 14 10 12 64

   * - Offset
     - Access
     - Reset
     - Register
   * - 0x0000
     - RW
     - 0
     - Default action [31:0], used by the merge when no stage hits.
   * - 0x0001
     - RW
     - 0
     - Window length in ticks [15:0]. 0 means that no window closes.

.. list-table:: Match partition of stage *s*
   :header-rows: 1
   :widths: 20 10 12 58

   * - Offset
     - Access
     - Reset
     - Register
   * - 0x0000 + *i*, *i* 0 to 3
     - RW
     - none
     - Staging register, piece *i* holds bits [64i+63:64i]. Its value before
       the first write is undefined.
   * - 0x0010 + *f*, *f* 0 to 9
     - RW
     - 0
     - Profile, nibble offset of key field *f* [5:0].
   * - 0x0020 + *i*, 64\ *i* < ``RULES``
     - RW
     - 0
     - Rule enable, piece *i* holds the bits of rules 64i to the lower of
       64i+63 and ``RULES`` - 1.
   * - 0x0400 + 64\ *f* + *v*
     - W
     - none
     - Writes the staging register into word *v* of field SRAM *f* (*f* 0 to
       9, *v* 0 to 63). The write data is ignored. Slot access.
   * - 0x0800 + *r*, *r* < ``RULES``
     - RW
     - none
     - Action word of rule *r*, burst action [63:32] and normal action
       [31:0]. Slot access.

The field SRAMs cannot be read through the ring. Every word holds one bit of
each rule, so software keeps a copy of each stage's table and rewrites whole
words through the staging register.

Counter offsets are made of op [12:10], stage [9:8] and rule [7:0].

.. list-table:: Counter partition
   :header-rows: 1
   :widths: 12 10 78

   * - Op
     - Access
     - Operation on the entry of the stage and rule
   * - 0
     - R
     - Read the counter word.
   * - 1
     - R
     - Read the burst word.
   * - 2
     - W
     - Threshold write, with the threshold in data[31:0].
   * - 3
     - W
     - Rule clear. The write data is ignored.

Ops 4 to 7, a write to op 0 or 1, a read of op 2 or 3 and a rule at or above
``RULES`` are bad addresses. A counter operation is answered after it has been
made. A rule clear is answered only after the clear for the rule has been sent
to its stage, so every flip sent before it has been applied too.

A rule is installed in this order, each step after the response to the one
before it:

1. Clear the rule's enable bit.
2. Write the field SRAM words and the action word.
3. Clear the rule with counter op 3.
4. Write the rule's threshold with counter op 2.
5. Set the rule's enable bit.

No lookup sees a half-written rule, because the rule cannot match until step 5.
Every update from a hit before step 1 reaches the bank queue ahead of the clear
of step 3, so the new rule starts with zero counts and a clear burst flag, and it can
flip only after its threshold is written in step 4. A threshold of 0 flips the
rule at step 4 itself, so such a rule takes its burst action from its first
hit in the window of step 4. In every later window the close clears the flag,
the first hit of the window flips the rule again with its own update, and the
burst action starts with the header accepted 7 edges after that hit.


Match partition ports
---------------------

The four instances are identical, and stage *s* is the instance number.

.. list-table:: Ports of ``acl_match``
   :header-rows: 1
   :widths: 20 8 8 64

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - Core clock.
   * - ``rst_n``
     - in
     - 1
     - Synchronous reset, active low, from a register in the top.
   * - ``hdr_valid``
     - in
     - 1
     - A header is in this slot. Low marks an empty slot.
   * - ``hdr_data``
     - in
     - 256
     - Lookup header.
   * - ``res_valid``
     - out
     - 1
     - One cycle for every slot with ``hdr_valid`` high. Registered.
   * - ``res_hit``
     - out
     - 1
     - The stage hits. Registered.
   * - ``res_index``
     - out
     - 8
     - Winning rule, 0 on a miss. Registered.
   * - ``res_action``
     - out
     - 32
     - Normal or burst action of the winner, 0 on a miss. Registered.
   * - ``upd_valid``
     - out
     - 1
     - The winner's counter update. Registered.
   * - ``upd_index``
     - out
     - 8
     - Rule to update. Registered.
   * - ``flip_valid``
     - in
     - 1
     - A message from the counter partition.
   * - ``flip_kind``
     - in
     - 2
     - 0 flip, 1 clear, 2 close, 3 not used.
   * - ``flip_index``
     - in
     - 8
     - Rule of a flip or clear.
   * - ``flip_epoch``
     - in
     - 1
     - Window epoch of a flip.
   * - ``cfg_in_valid``
     - in
     - 1
     - Request nibble present.
   * - ``cfg_in_data``
     - in
     - 4
     - Request nibble.
   * - ``cfg_out_valid``
     - out
     - 1
     - Response nibble present. Registered.
   * - ``cfg_out_data``
     - out
     - 4
     - Response nibble. Registered.
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable.
   * - ``scan_in``
     - in
     - 12
     - Scan chain inputs.
   * - ``scan_out``
     - out
     - 12
     - Scan chain outputs.

A slot is presented on ``hdr_valid`` and ``hdr_data`` in cycle *h*. The
partition drives ``upd_*`` for it in cycle *h* + 7 and ``res_*`` in cycle *h* +
8. ``upd_valid`` is high only for a hit.

A message on ``flip_*`` in cycle *m* is applied at edge *m* + 1. A slot
presented in cycle *h* reads its winner's burst flag at edge *h* + 7, so it sees
every message up to cycle *h* + 5. The partition keeps one epoch bit, which is 0
after reset.

.. list-table:: Flip messages
   :header-rows: 1
   :widths: 15 85

   * - Kind
     - Action in the match partition
   * - 0 flip
     - Sets the burst flag of ``flip_index`` when ``flip_epoch`` equals the
       partition's epoch bit, and is ignored otherwise.
   * - 1 clear
     - Clears the burst flag of ``flip_index``.
   * - 2 close
     - Clears every burst flag and toggles the partition's epoch bit.
   * - 3
     - Ignored.

A field SRAM write, an action SRAM write or an action SRAM read is made in the
first empty slot that reaches that SRAM after the request has arrived. Lookups in
slots ahead of it use the old contents and those behind it the new ones.


Counter partition ports
-----------------------

.. list-table:: Ports of ``acl_counter``
   :header-rows: 1
   :widths: 20 8 8 64

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - Core clock.
   * - ``rst_n``
     - in
     - 1
     - Synchronous reset, active low, from a register in the top.
   * - ``upd_valid``
     - in
     - 4
     - Bit *s* is the update of stage *s*.
   * - ``upd_index``
     - in
     - 32
     - Rule of stage *s* in [8s+7:8s].
   * - ``upd_len``
     - in
     - 14
     - Packet length, in the cycle of the updates of that packet.
   * - ``upd_stall``
     - out
     - 1
     - Asks the ingress to stop issuing. Registered.
   * - ``tick``
     - in
     - 1
     - Tick, from a register in the top.
   * - ``cfg_window``
     - in
     - 16
     - Window length in ticks, from the hub register.
   * - ``flip_valid``
     - out
     - 4
     - Bit *s* carries a message to stage *s*. Registered.
   * - ``flip_kind``
     - out
     - 8
     - Kind for stage *s* in [2s+1:2s]. Registered.
   * - ``flip_index``
     - out
     - 32
     - Rule for stage *s* in [8s+7:8s]. Registered.
   * - ``flip_epoch``
     - out
     - 4
     - Epoch for stage *s* in bit *s*. Registered.
   * - ``res_in_valid``
     - in
     - 2
     - Result feedthrough, bit 0 from ``u_match0``, bit 1 from ``u_match2``.
   * - ``res_in_hit``
     - in
     - 2
     - As above.
   * - ``res_in_index``
     - in
     - 16
     - ``u_match0`` in [7:0], ``u_match2`` in [15:8].
   * - ``res_in_action``
     - in
     - 64
     - ``u_match0`` in [31:0], ``u_match2`` in [63:32].
   * - ``res_out_valid``, ``res_out_hit``, ``res_out_index``, ``res_out_action``
     - out
     - 2, 2, 16, 64
     - The matching ``res_in_*`` one cycle later. Registered.
   * - ``cfg_in_valid``
     - in
     - 1
     - Request nibble present.
   * - ``cfg_in_data``
     - in
     - 4
     - Request nibble.
   * - ``cfg_out_valid``
     - out
     - 1
     - Response nibble present. Registered.
   * - ``cfg_out_data``
     - out
     - 4
     - Response nibble. Registered.
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable.
   * - ``scan_in``
     - in
     - 64
     - Scan chain inputs.
   * - ``scan_out``
     - out
     - 64
     - Scan chain outputs.

The entry of stage *s* and rule *r* lies in bank (*r*\ [2:0] + 2\ *s*) mod 8 at
word {*s*, *r*\ [7:3]}. Updates presented in cycle *u* enter their bank queues
at edge *u* + 2, in the order stage 0, 1, 2, 3. A configuration operation
enters its bank queue behind the updates of the same edge. Each bank takes the
oldest entry of its queue and makes one operation a cycle. An update presented
in cycle *u* to an empty queue is made in cycle *u* + 3, and a flip it sends is
on ``flip_*`` in cycle *u* + 5.

The tick on ``tick`` in cycle *t* is counted at edge *t* + 1, and the close
is made in cycle *t* + 1. It makes the entries untouched for operations made in
cycle *t* + 2 and later, and its close message is on ``flip_*`` of every stage
in cycle *t* + 2. An operation made in cycle *t* + 1 still falls in the old
window. The close message carries the new epoch in ``flip_epoch``. A flip
carries the epoch of the window in which its operation was made, and the epoch
is 0 after reset.

Each stage has a flip queue of 16 messages. The messages of a stage leave in the
order of the cycles in which they were made, one a cycle. A close goes ahead of
the flips and clears made in its own cycle, and behind those made in the cycle
before it. Flips and clears made in the same cycle concern different rules, and
their order is free. A clear leaves behind every flip made before it. Banks
hold their operations while a flip queue lacks room, so no message is lost.

A flip therefore reaches its stage either ahead of the close of its window, or
after that close and ahead of the next one. In the second case the epochs
differ and the stage ignores it. This holds for closes at consecutive edges
too, so no flip sets a flag in a later window.

Between two closes a stage makes one close message and, for each rule that is
not cleared, at most one flip, and its flip queue sends one message a cycle.
When successive closes are at least 257 cycles apart and no rule is cleared,
the messages of a window never exceed its cycles, so the flip queues never fill,
whatever the thresholds. The banks can still hold for a few cycles at any close
rate, because every update, threshold write and rule clear reserves a place in
the flip queue of its stage from its issue until its message is queued, and
operations of one stage issued by most banks at once reserve more places than
are kept free. A rule clear adds its clear message and
lets its rule flip once more, so with rule clears the banks may hold for a few
cycles even at this close rate. Up to this close rate the throughput of
`Header and action`_ holds with every rule flipping in every window. At a
higher close rate, such as a window length of 1 with a tick in every cycle, a
flip queue can fill and hold the banks. Their queues then fill
and ``upd_stall`` stops the ingress until the ticks slow down. No header,
update, flip, clear or close is lost or repeated, and every count stays exact.

``upd_stall`` is high in cycle *n* when any bank queue holds 9 or more entries
in cycle *n*. An entry is counted from the edge at which it enters its queue
through the cycle in which its bank starts the entry's read-modify-write, which
a hold delays. During a hold for flip queue space,
and in the cycle after it, a queue that was empty when the hold began raises
``upd_stall`` at 8 entries. A held bank makes no entry, so once one of its
queues has raised ``upd_stall`` it stays high until the hold ends, however long
the hold lasts. Each bank queue takes every update that can still arrive then.
``upd_stall`` is also high in reset and during the reset walk. When
``upd_stall`` is high in cycle *c*, the top issues no header in cycle *c* + 2.


Configuration ports
-------------------

The hub talks to each partition over a nibble-serial port in the ``clk``
domain. A request is 21 nibbles, most significant first, of {op[3:0],
offset[15:0], data[63:0]}, with ``cfg_in_valid`` high in each of the 21
consecutive cycles. Op 0 is a read and op 1 a write, and offset bits [15:13] are
0. The response is 17 nibbles of {status[3:0], data[63:0]}, most significant
first, with ``cfg_out_valid`` high in each of 17 consecutive cycles. A partition
returns status 0 or 2 and zero data for writes and errors.

The response starts one cycle or more after the last request nibble. The hub
sends the next request on a port only after the last nibble of the previous
response, and a partition never starts a response without a request.


Requests on one address or resource
-----------------------------------

Traffic and configuration accesses meet in the partitions. An access is made at
one edge after its request's last flit has entered the ring node and before the
first flit of its response leaves it. A header whose ``act_valid`` cycle ended
before the request's first flit entered the node is ordered before the access,
and a header accepted after the response's first flit has left is ordered after
it. A header in between may fall on either side, but it sees the whole access or
none of it. The cases below refine this rule.

Back-to-back hits on one rule
   Every update is counted, in the order of the headers, with no loss and no
   double count, and at most one flip is sent in a window. Hits on the same
   rule number in different stages update different entries.

Read against updates to the same entry
   A read enters the bank queue behind every update already in it, and behind
   updates that enter at the same edge. It returns the word after all of those
   updates and before any later one. The counter word is read in one operation,
   so packets and bytes always come from the same set of updates. A read of the
   counter word and a read of the burst word are two accesses.

Rule clear against updates to the same entry
   The clear is ordered with the updates in the same way. Updates ahead of it are
   lost with the old counts, and updates behind it count from zero against the
   all-ones threshold. The clear message reaches the stage after every flip
   already queued for it, so the burst flag ends clear.

Install write against lookups
   A field SRAM word or an action word changes in one empty slot, and each
   lookup sees the whole old word or the whole new word. A lookup may combine old
   and new words of different fields, which is why the install order clears the
   enable bit first. A write to a rule-enable piece or a profile takes effect at
   one edge for every bit of it.

Threshold write against updates
   The write is ordered with the updates to the entry as a read is. Updates ahead
   of it are tested against the old threshold and updates behind it against the
   new one. The write itself makes the flip test, so a threshold at or below
   window_bytes flips the rule at once unless it has already flipped in the
   window. A threshold write to an untouched entry finds window_bytes 0, so it
   flips only with a threshold of 0.

Window close against flips in flight
   A flip made before the close carries the old epoch. If it reaches the stage
   before the close message, the close clears the flag it set. If it arrives
   after the close message, the stage ignores it because the epochs differ. An
   operation made in the cycle after the edge at which the close is counted
   falls in the old window, and the entry is untouched in the new one. A flip
   made after the close carries the new epoch and always reaches its stage
   after the close message.

Two frames at one ring node
   A frame that arrives while the node sends its response waits in the bypass
   FIFO and leaves whole after the response. A response waits while the FIFO
   holds flits or a frame passes. A request for the node that arrives while the
   node owes a response is discarded. Frames are never interleaved or cut.

Configuration against the hub registers
   The default action follows the general rule above. A new window length is
   used from the next tick on, and a nonzero length at or below the current
   tick count closes the window at that tick.


Resets
------

The design has two reset domains. Each reset pin reaches only its own
two-flop synchronizer. In the ``ring_clk`` domain the registers take the
synchronized reset at the third rising edge after the pin changes. In the
``clk`` domain it is registered once more for the top and for each partition,
so the registers take it at the fourth rising edge after the pin changes. The
synchronizer may add one edge to each figure. A domain's reset interval is the
span of cycles in which its registers are held at their reset values. Each
pin must be held low for at least two periods of its clock. After power-up and
after a shift, ``rst_n`` must rise no earlier than four ``ring_clk`` periods
after ``ring_rst_n`` falls, so that the ring reset reaches the ``clk`` domain
during the core reset.

A core reset clears every register in the ``clk`` domain apart from the core
reset event handshake described below, and then starts the reset walk. The walk
writes entries 0 to 127 of every bank, one a cycle, with a counter word of 0 and
a burst word with flip_sent 0, threshold all ones and window_bytes 0. The field
SRAMs and action SRAMs keep their contents, but every rule-enable bit is 0, so
no rule matches until software enables it again.

.. list-table:: Port behaviour over a core reset alone
   :header-rows: 1
   :widths: 22 39 39

   * - Ports
     - Over the reset interval
     - In the first cycle after it
   * - ``hdr_*``
     - ``hdr_ready`` low, inputs ignored.
     - ``hdr_ready`` stays low until the walk has ended, and rises at the
       134th ``clk`` edge after ``rst_n`` rises, or at the 135th when the
       synchronizer adds an edge. The first header
       accepted after that is looked up with all rules disabled unless they
       have been enabled.
   * - ``act_*``
     - ``act_valid`` low. Headers in the pipeline are dropped without an
       action.
     - ``act_valid`` low until the first header accepted after the walk comes
       out.
   * - ``tick``
     - Ignored.
     - Counted. The tick count is 0 and the window length 0, so no window
       closes until the length is written.
   * - ``ring_*``
     - Frames are forwarded as before. The request that the node holds when
       the core reset event reaches it is answered with status 1 and zero
       data. Its access may have been made before the core reset, and it is
       never made afterwards. The table below gives the outcome of a request
       by the cycle in which it arrives.
     - A new request waits in the node until the ring domain has acknowledged
       the event. A counter request then waits for the end of the walk.
   * - ``scan_*``
     - Unaffected.
     - Unaffected.

The ``clk`` domain passes every core reset to the ring domain as an event, over
a four-phase handshake of its own. A core reset never forces this handshake, so
an acknowledge always answers the event that it belongs to. The event stays
raised until the core reset has ended and the ring domain has acknowledged it,
and the hub takes no request from the start of a core reset until then.

.. list-table:: Core reset event
   :header-rows: 1
   :widths: 40 60

   * - Step
     - Timing
   * - The ``clk`` domain raises the event.
     - At the first edge of the reset interval. If the previous event is
       still returning to zero, at the fourth ``clk`` edge after its
       acknowledge falls.
   * - The node aborts its request with status 1 and withdraws it from the
       hub.
     - At the third ``ring_clk`` edge after the raise.
   * - The ring domain acknowledges.
     - One ``ring_clk`` edge later.
   * - The hub takes requests again.
     - From the fourth ``clk`` edge after the acknowledge rises, and not
       before the end of the reset interval.
   * - The acknowledge falls.
     - At the second ``ring_clk`` edge after the synchronized event has
       fallen.

Each synchronizer may add one edge of its destination clock to these figures.
The node takes an event only on a rise that follows two low samples. Because
the request is withdrawn one ``ring_clk`` period before the acknowledge, the hub
never takes a request that the node has answered with status 1. A response
from the hub reaches the node no later than the event. If it arrives first it
answers its request as usual, and if both arrive in the same cycle the request
is answered with status 1.

The outcome of a request for the hub around a core reset follows from the
``ring_clk`` edge *e* at which the node samples its last flit. The raise is the
first edge of the reset interval, the edge at which ``hdr_ready`` falls. It is
the fourth ``clk`` edge after ``rst_n`` falls, or the fifth when the reset
synchronizer adds one. Let *R* be the third ``ring_clk`` edge after the raise.

.. list-table:: Request outcome around a core reset
   :header-rows: 1
   :widths: 25 75

   * - Last flit sampled at
     - Outcome
   * - *e* before *R*
     - Made before the reset interval, or never made. Status 0 means that
       it was made. With status 1 it may have been made, because the hub's
       response can reach the node in the same cycle as the event.
   * - *e* at *R*
     - Waits in the node, is made after the reset and answered with status 0.
       When the event synchronizer adds an edge, the request is never made
       and is answered with status 1.
   * - *e* after *R*
     - Waits in the node, is made after the reset and answered with status 0.

A request that waits is made once the hub takes requests again, and a counter
request also after the walk. A write answered with status 0 therefore reads back
the value that the reset leaves when its last flit came before *R*, and its own
value when it came at *R* or later. The value that the reset leaves is the
Reset column of the `Register map`_, the walk's value for a counter entry, and
the written value for a register without a reset value.

Every core reset reaches the ring domain as an event, including one shorter than
a ``ring_clk`` period. A core reset that begins while an event is still raised
shares that event, because the hub has taken no request since the reset that
raised it. A later core reset, including one that comes while the handshake
returns to zero, gets an event of its own. Two core resets closer together than
one handshake therefore give the node one event when the second begins before
the acknowledge of the first has reached the ``clk`` domain, and two events
otherwise. In both cases the request that the node holds at the last event is
answered with status 1, and a request that reaches the node after it is made
after both resets.

.. list-table:: Port behaviour over a ring reset alone
   :header-rows: 1
   :widths: 22 39 39

   * - Ports
     - Over the reset interval
     - In the first cycle after it
   * - ``ring_in_*``
     - Ignored at the edges at which the ring registers take the reset, and
       sampled normally from the next edge on. Frames in the node and its
       FIFO are dropped.
     - Flits are discarded until one with ``ring_in_sof`` set, which starts a
       frame. A frame start in the last cycle of the interval or in this
       first cycle is taken.
   * - ``ring_out_*``
     - ``ring_out_valid`` low.
     - ``ring_out_valid`` low until a frame is forwarded or a response is
       sent.
   * - ``hdr_*``, ``act_*``, ``tick``
     - Unaffected. Traffic keeps running.
     - Unaffected.

A request handed to the hub before a ring reset is still made, and its response
is dropped. A request still inside the node is lost. After a ring reset the
master treats every request without a response as made or not made. When both
resets are asserted together, each domain behaves as in its own table.

A ring reset clears the core reset event handshake on both sides. An event that
the ring domain has not acknowledged by then is raised again after the ring
reset, and the hub stays closed until it has been acknowledged.

Within a partition, ``rst_n`` low at an edge loads the reset value of every
register that has one.
During the partition's reset interval ``res_valid``, ``upd_valid``,
``flip_valid`` and ``cfg_out_valid`` are low, ``upd_stall`` is high, and the
inputs are ignored. In the first cycle after it the match partition accepts
slots and requests. The counter partition accepts requests, but holds them out
of the bank queues until the walk has ended, so that the walk cannot overwrite
an acknowledged threshold write.


Scan
----

``scan_en`` high shifts every chain, and the functional state is lost. A ring
reset and a core reset must follow a shift before traffic resumes, in the order
given in `Resets`_. In shift both clocks run at 10 ns from one tester timing
set, and ``scan_en`` is timed like the scan data. It may change from a rising
edge of the shift clocks up to 4.0 ns after it, and is settled at every scan
flop and clock gate by the next edge. Chains are numbered on ``scan_in`` and
``scan_out`` as follows.

.. list-table:: Scan chains of ``manas_acl``
   :header-rows: 1
   :widths: 30 70

   * - Bits
     - Chains
   * - [11:0]
     - Top
   * - [12s+23:12s+12]
     - ``u_match`` *s*, chains 0 to 11
   * - [123:60]
     - ``u_counter``, chains 0 to 63

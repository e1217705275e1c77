Design review
=============

The plan was reviewed twice by readers who had no part in it and had only the
requirements and the plan. They worked concrete cases through it and reported
the faults they could show. The first review found DR-1 to DR-13, and the second,
made after the architecture changed, found SR-1 to SR-5. A third review, of the
design as frozen together with its measured power, found AR-1 to AR-4. The
open items of release 1.0 gave RR-1 to RR-4, which changed the specification
or the constraints for release 1.1. The clock gates that release 1.2 puts on
every SRAM port were reviewed in the same way, from the requirements and the
plan alone, and gave CG-1 to CG-4. The threshold ECO of release 1.3 gave EC-1
to EC-10, and the deeper bank queues of release 1.4 QD-1 to QD-8. Every fault
is fixed in the plan and the interface specification, or listed as open.

Testbench runs are named by their ``+test`` argument, and ``crossing_latency`` is
the assertion on the crossing latency at ``act_*``. Layout runs are named by
their record under ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 7 37 8 32 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Rule 17 flips in a window and is reinstalled in the same window. The new
       rule inherits the burst flag, the 1,200 window bytes and the old counts,
       so it takes its burst action from its first packet.
     - serious
     - A rule clear goes through the bank queue behind the old rule's updates,
       zeroes both words and sends a clear to the stage behind any queued flip.
       The enable bit is set only after the clear is answered.
     - ``install``
   * - DR-2
     - A node starts a 6-flit response on an idle cycle, and a frame for a
       node further on arrives two cycles later while the response still
       drives the output. A flit is lost.
     - serious
     - Register insertion. The bypass FIFO holds one longest frame, and a
       response starts only between frames with the FIFO empty.
     - ``ring_chain``
   * - DR-3
     - An 8-bit stored epoch aliases. A rule with 900 bytes in window 3 stays
       idle until window 259, resumes at 900 bytes and flips after 200 more.
     - serious
     - A flag per entry marks it as touched in the current window and is
       cleared at every close. An untouched entry starts from 0 bytes.
     - ``idle_windows``
   * - DR-4
     - With the bank taken from ``rule[2:0]`` alone, 30% of packets hitting
       index 255 in all four stages load bank 7 with 1.55 entries a cycle, and
       throughput falls to about 0.65.
     - serious
     - Bank = (``rule[2:0]`` + 2 x stage) mod 8, so one index spreads over four
       banks.
     - ``same_index``
   * - DR-5
     - Window bytes 800, threshold lowered from 1,000 to 500. Later updates go
       from above to above the threshold, so the rule never flips.
     - minor
     - A flip_sent bit in the burst word. A rule flips whenever its bytes
       exceed the threshold and the bit is clear, and a threshold write makes
       the same test.
     - ``burst``
   * - DR-6
     - A synchronous reset acts two or three edges after the pin. A frame in
       progress when ``ring_rst_n`` rises loses its first flits, and flit 3 is
       read as a header.
     - serious
     - The port behaviour is specified over the synchronized reset interval.
       Frames carry a start bit, and after reset the node discards flits until
       a frame start.
     - ``core_reset``, ``ring_reset``
   * - DR-7
     - A ring reset while a counter read waits in a deep bank queue. The late
       acknowledge closes the next request, a threshold write, with the read's
       status, and the write is never made.
     - serious
     - Tagged requests and responses. Each domain's reset is passed to the
       other, a request pending across a core reset is answered with status 1,
       and the hub drops a response owed to a reset node.
     - ``ring_reset``, ``core_reset``
   * - DR-8
     - The reset walk zeroes every burst word, so every threshold is 0 and
       every rule flips on its first hit in every window.
     - minor
     - The walk writes all-ones thresholds, which disable the burst.
     - ``core_reset``
   * - DR-9
     - 8 x 48 queue entries of 23 bits are about 8,800 flops, nearly all the
       cell area planned for the counter, which would be placed at 71%.
     - serious
     - The counter is estimated at about 32,000 cells and given a 197 x 99 um
       outline at 54%.
     - ``runs/acl_counter-place.rst`` (55.9% placed against the outline),
       ``runs/acl_counter-signoff.rst`` (57.6% routed)
   * - DR-10
     - East-west top wires past the counter run only in the gaps beside it. As
       first drawn, header, results, ring and scan needed 77 to 88% of their M4
       and M6 tracks.
     - serious
     - Header pins at the west end of the match pin edge and result pins at the
       east end. Ring, tick and scan run on M7 over the partitions. Each gap is
       budgeted at 65% of its M4 and M6 tracks.
     - ``runs/manas_acl-route.rst`` and ``runs/manas_acl-scanfix.rst`` (the
       gaps at 47.0% and 32.9%, no overflow)
   * - DR-11
     - Counted to the ``act_*`` register of the first packet with the burst
       action, the crossing latency was 13 cycles against 12.
     - serious
     - An empty bank queue passes straight to issue, the flag is set from the
       flip pins and read beside the action SRAM. The latency is 11 cycles with
       the result feedthrough of SR-4.
     - ``crossing_latency`` in ``burst``
   * - DR-12
     - Over the counter each bump feeds about 6.5 mA, which with one source
       point per bump gives about 2.8% of drop against a top share of 1.4%.
     - serious
     - Shares of 1.5% for the top and 0.5% for each partition, several source
       points per bump, and wider M8 and M9 straps over the counter.
     - ``runs/manas_acl-signoff.rst`` (bump sources), ``runs/acl_match-signoff.rst``,
       ``runs/acl_counter-signoff.rst``
   * - DR-13
     - A 60 ps SRAM clock lead set at the slow corner shrinks to about 32 ps at
       the fast one and leaves about 0 ps of hold at the SRAM address pins.
     - minor
     - The lead is set so that hold at every SRAM input passes at the fast
       corner with 10 ps to spare. Each SRAM gets its own clock buffer, hung
       early enough in the tree, and the counter's two ends get their own
       branches.
     - ``runs/partitions-fixes.rst``, and the flat SRAM hold at all 60 SRAMs
       in ``runs/manas_acl-eco.rst`` (``make check-flat``)
   * - SR-1
     - Rule 40 of stage 2 is cleared and installed again. The clear left a
       threshold of 0, so the first 64-byte packet makes window_bytes exceed it
       and the new rule bursts at once.
     - serious
     - The rule clear writes an all-ones threshold, and the install sequence
       writes the threshold before it sets the enable bit.
     - ``install``
   * - SR-2
     - Rule 9 flips in a window and its flip_sent bit is set. In the next
       window a threshold write comes first, sees the old window's bytes, flips
       the rule with no bytes in the new window and leaves flip_sent set. The
       rule never bursts again.
     - serious
     - Every bank operation takes an untouched entry as having 0 window bytes
       and flip_sent clear, and then marks it touched.
     - ``burst``
   * - SR-3
     - A 3 ns core reset pulse falls between two ``ring_clk`` edges. The ring
       domain never sees it and waits forever for the response to a request
       that the hub has forgotten.
     - serious
     - The core reset event is held until the ring domain acknowledges it, and
       the hub takes no new request until then.
     - ``core_reset``
   * - SR-4
     - At the gap beside the counter the 257 header wires and the 42 result
       wires of one west partition already need 299 of 418 M4 and M6 tracks
       (72%), before any configuration wire.
     - serious
     - Results of ``u_match0`` and ``u_match2`` pass through a register in
       ``acl_counter``, and the configuration ports are nibble-serial. The
       recount in the plan (Floorplan) gives at most 64% of the tracks.
     - ``runs/manas_acl-scanfix.rst`` (47.0% north, 32.9% south)
   * - SR-5
     - A threshold write arrives in the first cycles after a core reset and is
       answered. The reset walk then reaches that entry and writes the all-ones
       threshold over it.
     - serious
     - Counter configuration requests are held until the walk has ended.
     - ``core_reset``
   * - AR-1
     - Measured power is 66 mW per match partition and 130 mW for the counter,
       against 34 and 33 mW planned, about 12 mA per 40 um bump over the
       counter. The top's M8 and M9 mesh of 1.6 um straps every 20 um reads
       2.72% of static drop with the counter at 0 W.
     - serious
     - Each partition is loaded with the power of its own sign-off run. The
       drop split by layer showed that most of it came from each partition's
       current leaving the top's grid at the centre of every supply pin. The
       partitions' abstracts give their supply straps in pieces of the top's
       strap pitch, and M8 and M9 are 2 um wide every 10 um.
     - ``runs/manas_acl-ir.rst``, sign-off ir of ``manas_acl``
   * - AR-2
     - A second short core reset comes while the ring domain's acknowledge of
       the first is still high. The stale acknowledge clears the new event, so
       the request taken between the two resets gets neither status 1 nor a
       response, and the node waits for it until a ring reset.
     - serious
     - The event is raised only with the acknowledge low and held until it
       rises. A core reset that finds the last event still returning to zero
       is kept pending and raised after it.
     - ``core_reset``, its phase of two short resets 2 to 24 cycles apart
   * - AR-3
     - A request is raised at the node just before a core reset is
       synchronized. The ring domain answers it with status 1, the hub opens
       after its walk, finds it still requested, makes it and sends a second
       response with the same tag.
     - serious
     - The ring domain withdraws the request when it takes the event and
       acknowledges one cycle later. The specification states that an access
       answered with status 1 is never made afterwards, and that the node drops
       a response whose tag it does not wait for.
     - ``core_reset``, its phase of raced writes
   * - AR-4
     - The interface gave the close timing one cycle early. The header
       accepted at *t* - 5 reads its burst flag at the edge of the clear, so a
       testbench written from the table would fail a correct design.
     - minor
     - The table now gives *t* - 4, and the burst run hits a flagged rule with
       the headers accepted at *t* - 5 and *t* - 4.
     - ``burst``
   * - RR-1
     - A ring write answered with status 0 around a core reset could read back
       its own value or the reset value, so a testbench could not tell a
       correct outcome from a wrong one.
     - minor
     - The specification gives the outcome by the ``ring_clk`` edge of the
       request's last flit against the third edge after the raise. Before
       it a status-0 write was made ahead of the reset, and from it on the
       write waits and is made after the reset. A status-1 request before it
       may have been made, because the hub's response can meet the event.
       The edge at which each domain takes its reset is given exactly.
     - ``core_reset``, its raced writes, each held to its row
   * - RR-2
     - A window length of 1 with a tick every cycle fills a flip queue and
       holds the banks, and the specification did not say up to which close
       rate the stated throughput holds.
     - minor
     - The specification states that closes at least 257 cycles apart never
       hold the banks, because a stage makes at most one flip per rule and
       one close message a window and its queue sends one message a cycle.
       Above that rate the banks hold, and nothing is lost.
     - ``idle_windows``, its phases at the bound and above it, and
       ``bank_stall``, its held banks flooded with updates (QD-1)
   * - RR-3
     - Both modes held ``scan_en`` by case analysis, so its tree to the scan
       flops and clock gates was never timed or held to the slew limits, and
       no timing view had an arc for it.
     - serious
     - The shift constraints of every level time ``scan_en`` against the
       shift clock, at 4.0 ns at the top and with the top's tree in the
       partitions' budgets. Each partition takes a buffer at its pin by a
       routed ECO, which the match partition's port rule and both
       partitions' hold asked for. The shift views carry the arc.
     - sign-off slack and electrical in ``shift`` at every level, flat timing
       in ``shift``, ``runs/scan-enable.rst``
   * - RR-4
     - The ``core_reset`` run applied one ``rst_n`` pulse of a single
       ``clk`` period, below the two periods that the pin asks for.
     - minor
     - Every pulse is now at least two periods, a monitor fails any shorter
       pulse on either pin, and resets of exactly two periods are tested.
     - ``core_reset``, ``ring_reset``
   * - CG-1
     - The plan opened a register file's write clock only for a result of the
       bank's result register and did not say that the reset walk writes
       through it. Had the walk's clears bypassed that register, the write
       clocks would stay shut for the whole walk, and a counter read after a
       core reset would return the old count.
     - serious
     - The walk's clears pass the bank issue, compute and result registers
       like any update and set the result register's valid bit, which is the
       write port's gate enable. The plan's table now says so.
     - ``core_reset``, its burst word read in the first cycle after the reset
       and its exact counts after traffic, on RTL and netlists
   * - CG-2
     - The gates are faster than the leaf buffers that they replace in the
       match partition, by 14 ps at the slow corner, so the SRAMs are clocked
       earlier and their input paths lose setup. The plan claimed that the
       lead was unchanged, and gave no new lead for the counter.
     - minor
     - The plan gives each gate's delay beside the old leaf's, keeps the rule
       that hangs each gate where 10 ps of hold remain at its SRAM's inputs,
       and the routed leads of both partitions are recorded before and after.
     - sign-off slack of both partitions, flat hold at every SRAM input,
       ``runs/power.rst``
   * - CG-3
     - The window of a gate's enable was given as the cycle less the lead. The
       gate's clock pin comes earlier than the SRAM pin by the gate's own
       delay too, up to about 155 ps in all at the slow corner.
     - minor
     - Corrected in the plan. The enables come straight from registers, so
       the paths keep about 700 ps.
     - sign-off slack, which times every gate enable
   * - CG-4
     - The counter's power breakdown left 2.2 mW unassigned, and the share of
       the ungated register groups was given against the old total.
     - minor
     - The breakdown names the register files' leakage and the clock gates,
       and the share is given against the power after the change.
     - ``runs/power.rst``

Two suggestions of the first review were not taken as made. Storing each
packet's length once in a shared buffer would save about 3,000 flops in the
queues, but it needs eight read ports on that buffer, so the queues keep full
entries and the counter's size was corrected instead (DR-9). A background scrub
for DR-3 was replaced by the per-entry flag, which needs no minimum window
length.


Review of the threshold ECO
---------------------------

The specification and the plan of release 1.3 were reviewed in one independent
pass, from the requirements, the specification and the plan alone, and gave
EC-1 to EC-10. EC-1 is not a fault of either release, and EC-2 and EC-7 are
gaps of the plan's wording that the RTL already covers. The specification and
the plan have been corrected for every row.

.. list-table::
   :header-rows: 1
   :widths: 7 37 8 32 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - EC-1
     - Window length 1, and ``tick`` high in two consecutive cycles, so that
       closes are counted at edges *t* + 1 and *t* + 2. An update made in
       cycle *t* + 1 flips in the old window. Taking the second close to go
       ahead of that flip, the flip reaches the stage after both close
       messages, finds its epoch equal again and sets the flag in the window
       after next.
     - minor, wording
     - Not a fault of either release. The flip is made in cycle *t* + 1 and
       the second close in cycle *t* + 2. A bank's message enters the flip
       queue one cycle after its operation and the close in its own cycle,
       and the queue writes the bank messages of a cycle ahead of the close,
       so the flip leaves between the two close messages and is ignored. The
       specification now says in which cycle a close is made, that a close
       goes behind the flips made in the cycle before it, and gives this case
       among the flips in sequence. The design is not changed.
     - No run tests two closes at consecutive edges with a flip between
       them. Open.
   * - EC-2
     - The plan did not limit ``flip`` to updates and threshold writes.
       Without that gate, a burst word read first in a window at threshold 0
       would find 0 >= 0, return flip_sent 1 and send a flip.
     - minor, wording
     - The RTL already gates it. ``flip`` is ``crossed`` and not
       ``sent_in``, for an update or a threshold write only. A rule clear
       sends a clear message outside the walk, and a read never flips. The
       plan's RTL change now states the gate.
     - ``burst`` of the patched testbench, its read first in a window at
       threshold 0
   * - EC-3
     - No planned run exercised what the ECO changes: an update reaching the
       threshold exactly, threshold writes at and below the window bytes,
       threshold 0 on an untouched entry, and a saturated window, which takes
       131,081 updates with no close.
     - serious
     - The patched testbench's ``burst`` run takes directed cases of
       equality, threshold writes above, at and below the bytes, threshold 0
       on untouched entries and with updates of length 0, back-to-back
       updates, a close and a clear. Each testbench must fail on the other
       release's RTL. The plan lists the cases.
     - ``burst`` run of the patched testbench (``eco/threshold_equal.patch``),
       the saturated window included, which passes on the patched RTL in
       ``make bench-eco`` and in the bench of the whole sign-off runs of
       ``acl_counter_eco`` and ``manas_acl_eco``. The patched testbench fails
       that run on the release 1.2 RTL, but the release 1.2 testbench passes
       on the patched RTL, since it never reaches a window at its threshold
       (``make eco-cross``, ``runs/eco.rst``).
   * - EC-4
     - A rule installed with threshold 0 was said to burst from its first
       hit. After a close the flag is clear, and the first hit of the new
       window reads its flag before its own update flips the rule.
     - minor
     - The specification now gives the first hit in the window of step 4, and
       in a later window the header accepted 7 edges after that window's
       first hit.
     - ``bank_stall`` and ``idle_windows``, with thresholds from 0 checked at
       ``act_*`` by the model. No run installs a rule with threshold 0 across
       a close.
   * - EC-5
     - "At most one flip per rule a window" and the 257-cycle close rate
       failed with a rule clear, which resets flip_sent. 256 rules at
       threshold 0 and one reinstall give 259 messages in 257 cycles.
     - minor
     - At most one flip per rule between two closes unless the rule is
       cleared. The 257-cycle bound is given without rule clears, in the
       specification and the plan.
     - ``idle_windows``, its closes 257 cycles apart. The bound with rule
       clears is not tested.
   * - EC-6
     - "Everything else in this document holds for both releases" was false
       for the sentences that give threshold values: a threshold write at or
       below the bytes, 0 on an untouched entry, and install step 4 with 0.
     - minor
     - The specification states that threshold values are those of release
       1.3, that *T* acts as *T* + 1 in release 1.2, and what that makes of
       the three cases.
     - the release 1.2 testbench, and each testbench failing on the other
       release's RTL
   * - EC-7
     - The plan opened a register file's write clock only for an update or
       the walk, while a read on an untouched entry must write back its
       masked burst word.
     - minor, wording
     - Every operation, reads included, writes both words back, since the
       write enable is the result register's valid bit. The plan's gate table
       now lists update, read, threshold write, rule clear and the walk's
       clears.
     - ``read_race``, and ``burst`` of the patched testbench, its read first
       at threshold 0
   * - EC-8
     - Figures disagreed: the counter at 55.9% and 57.8%, a loop estimate
       with the SRAM read data as its longest part against a routed worst
       path from ``forward_new`` (+55.9 ps, the read data at +143.1 ps), a
       32-bit compare that is 33 bits wide, and a loop said to close at the
       result register whose worst path ends at ``message_valid``.
     - minor
     - The plan gives the routed breakdown of the worst loop path beside the
       first estimate, the 33-bit compare, the message valids as ends of the
       compare outside the loop, and 55.9% as placed and 57.8% as the
       sign-off figure of the routed release 1.2 counter.
     - the release 1.2 record run, ``runs/acl_counter-place.rst``
   * - EC-9
     - The expected loop slack covered only a patch of about 800 cells, about
       1,600 cells was both an accepted outcome and a failed cut, and
       resizes counted against the same limit.
     - minor
     - The limits are the ECO's sign-off goals: at most 1,000 cells added and
       1,000 removed, no start cell moved, resizes counted on their own. A
       patch that brings the window add is a failed cut. The ECO build added
       515 cells, removed 179, resized 249 in place and moved none, and it
       reuses the routed window add.
     - goals of the counter's ECO sign-off
   * - EC-10
     - The ECO's sign-off was not planned as the requirements ask: its own
       configuration with the same limits, a ``[frozen]`` table, its own
       targets, and the test change as a patch in ``eco/``.
     - minor
     - The plan maps what the ECO keeps to the ``[frozen]`` tables of
       ``signoff/acl_counter_eco.toml`` (ports, pins, pin order, outline,
       clock tree, and placement but for the 179 removed cells) and
       ``signoff/manas_acl_eco.toml`` (the top's ports, netlist, clock tree and
       logic against its release netlist, since its DEF is release 1.2's own), the checks'
       bars to the goals (at most 0 moved, 1,000 added and 1,000 removed in
       the counter, 0 of each at the top), and the model and testbench
       change to ``eco/threshold_equal.patch``.
     - sign-off of both ECO configurations, and the check that the committed
       ``[frozen]`` table is the ECO stage's


Review of the queue depth
-------------------------

QD-1 is the fault that release 1.4 fixes, found in a simulation of release
1.3. The deeper queues were then reviewed in one independent pass, from the
requirements, the plan and the interface specification alone, which gave QD-2
to QD-8.

.. list-table::
   :header-rows: 1
   :widths: 7 37 8 32 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - QD-1
     - Window length 1 and a tick in every cycle, threshold 0, and headers
       that hit one stage 0 rule of bank 0, so that the banks hold for flip
       queue room as long as the ticks run. Headers that hit a rule of bank 0
       in all four stages follow. The held bank takes no entry, so its queue
       is offered up to 7 + 4 + 40 updates and a counter read, 52 entries
       against 48, and counts are lost.
     - serious
     - The queues hold 54 entries, six lanes of nine rows. The plan derives
       the depth with no entry taken during a hold, which has no bound in
       time. The stall level and both latencies are unchanged.
     - ``bank_stall``, its held flood in six banks, which fails on 48 entries
       (``runs/counter-queue-depth.rst``)
   * - QD-2
     - The plan described no layout with 54-entry queues, since the release
       1.3 counter is an ECO that keeps every flop of the routed 48-entry
       counter.
     - serious
     - Release 1.4 takes the threshold change into the RTL and lays out the
       counter and the top again in the fixed outlines. The plan's RTL freeze
       section says so, and marks the ECO as the build of release 1.3.
     - sign-off of every level at release 1.4
   * - QD-3
     - The counter's utilization in its fixed outline was not given, and
       1,120 more flops take it past the 54% target by more than 3 points.
     - serious
     - The plan gives 58.1% placed. The outline stays, since it is fixed at
       RTL freeze, and the miss is listed in ``signoff/pending``. Three
       attempts to reduce the cell area reached 58.06% at best.
     - the floorplan check, which prints the item as open. Open.
   * - QD-4
     - The counter's chains were estimated at about 230 flops, where the
       plan's own register count gives about 238.
     - minor
     - The plan gives the synthesized 15,210 flops and 237 to 238 a chain,
       stitched to at most 240.
     - the floorplan check and the scan shift check
   * - QD-5
     - The size of the first synthesis was credited to the 54-entry queues,
       which came after it.
     - minor, wording
     - The plan gives 48 entries for the first synthesis and the count with
       54.
     - \-
   * - QD-6
     - With no closes and no flips, updates of stage 3 issued in most banks
       at once reserve more flip queue places than are kept free, so the
       banks hold. The specification said the flip queues never hold the
       banks at the 257-cycle close rate, whatever the thresholds.
     - minor
     - The specification and the plan say that the flip queues never fill at
       that rate, and that reservations can hold the banks for a few cycles
       at any close rate.
     - ``workload``, whose throughput at the 257-cycle close rate includes
       any such hold. No run shows one.
   * - QD-7
     - "Until the cycle in which its bank makes it" could be read to count an
       entry one cycle longer than ``upd_stall`` does.
     - minor, wording
     - An entry is counted through the cycle in which its bank starts its
       read-modify-write.
     - No run checks the cycle in which ``upd_stall`` rises. Open.
   * - QD-8
     - The ``bank_stall`` run sends no configuration operation at the rise of
       the stall, so it was taken to reach 51 entries, not the peak of 52.
     - minor
     - Not a fault. Its counter read enters once the ingress has stopped,
       within the bound's one configuration operation. A probe of the
       storage count beside the testbench read 52 in two banks.
     - ``bank_stall``, which checks the counts, not the storage level

Counter utilization in its fixed outline
========================================

The 54-entry bank queues of release 1.4 place the counter at 58.1% of its core,
against the specification's 54% with the 3 points that the floorplan check
allows. The outline is fixed at RTL freeze (220.482 x 110.430 um, die area
locked at 24,280 to 24,420 um\ :sup:`2`), so only less cell area can bring the
figure down. To reach 57.0% the cells, taps and macros must come to
13,473.6 um\ :sup:`2` of the 23,637.7 um\ :sup:`2` core.

Where the area is
-----------------

Read from the placed counter of release 1.4 (``build/acl_counter/3_place.odb``
of commit ``62d6b04``):

.. list-table::
   :header-rows: 1
   :widths: 52 16 32

   * - Part
     - Count
     - Area (um\ :sup:`2`)
   * - register files
     - 16
     - 4,494.3
   * - scan flops, every one ``SDFHx1``
     - 15,210
     - 5,544.2
   * - of these, queue storage (bank queues 9,936, flip queues 704)
     - 10,640
     - 3,878.3
   * - clock gates
     - 528
     - 140.4
   * - taps and end caps
     - 4,181
     - 121.9
   * - other cells
     - 33,046
     - 3,443.0
   * - total, 58.14% of the core
     -
     - 13,743.8

The smallest scan flop of the kit is already used throughout, and the queue
storage has one clock gate per entry, so no multiplexer holds its data. The
outputs of the storage flops feed the read multiplexers directly: of 10,640,
none drives an inverter. Reaching 57.0% takes 270 um\ :sup:`2` off, about 740
scan flops. The queue must hold 52 entries (``doc/plan.rst``, Queues and
throughput), and its two spare places per bank are 368 flops in all, so even a
queue of exactly 52 entries would miss. Such a queue needs 13 lanes of 4 rows,
since a bank takes five writes a cycle, and its wider write select would cost
more than the flops save.

Three attempts
--------------

Each attempt ran in a clean clone of ``62d6b04`` with only the change named,
synthesis and the counter's flow through placement, then ``make
acl_counter-check-floorplan``.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Attempt
     - Synthesized area (um\ :sup:`2`, macros included)
     - Placed utilization
     - Setup slack at placement
   * - release 1.4 as built
     - 12,054.5
     - 58.14%
     - +9.30 ps
   * - A: synthesis at high effort
     - 12,054.5
     - 58.14%
     - +9.30 ps
   * - B: tie cells grouped behind buffers in synthesis, taps at the kit's
       25 um pitch
     - 12,059.3
     - 58.07%
     - +9.08 ps
   * - C: synthesis for area, taps at the kit's 25 um pitch
     - 12,054.5
     - 58.06%
     - +8.65 ps

In A and C synthesis wrote the netlist of its default build, cell for cell (at
high effort it also builds at the default effort and keeps the better). The
25 um tap
pitch takes 269 taps off (1,203 to 934), 7.8 um\ :sup:`2`. In B the grouped tie
cells added 66 buffers in synthesis, and placement still gave each of the
1,024 tied write-mask pins of the register files a tie cell of its own::

    [INFO RSZ-9912] Tie cells held too many pins or too much wire: added 1023, moved 1, removed 0 buffers behind them.

The best figure, 58.06%, misses the target as the release does, so none of
these changes was taken into the flow, and the counter keeps the layout of
release 1.4.

Floorplan check and the open item
---------------------------------

The miss stays listed in ``signoff/pending`` under
``acl_counter-floorplan-utilization``, with its best figure and cause. The
floorplan check now reads that list as the sign-off command reads its own rows:
a failing item whose key ``LEVEL-floorplan-ITEM`` is listed is printed as open
and does not fail the check, a listed row whose item passes or that names no
item fails, and with ``OPEN_FAILS`` set every open item fails. ``make signoff``
sets it under the release bars, and ``make check-own`` now runs the floorplan
check of both partitions. On the release 1.4 placement::

    open  utilization 58.1% (cells, taps and macros over the core), target 54.0% within 3.0 points (listed in signoff/pending as acl_counter-floorplan-utilization)
    check_floorplan acl_counter: passed but for 1 open item(s) in signoff/pending

The check was run once on each bad input, and failed each time (exit 2 from
make):

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Input
     - Output
   * - ``OPEN_FAILS=1``
     - ``FAIL  utilization 58.1% ...``, ``1 failed, 0 open``
   * - the row taken out of ``signoff/pending``
     - ``FAIL  utilization 58.1% ...``, ``1 failed, 0 open``
   * - no ``signoff/pending``
     - ``FAIL  no list of open items at .../signoff/pending``
   * - a row ``acl_match-floorplan-utilization``
     - ``FAIL  pending: acl_match-floorplan-utilization is listed, but its
       item passes, so the row must go``
   * - a row ``acl_counter-floorplan-aspect``
     - ``FAIL  pending: acl_counter-floorplan-aspect names no item of this
       check``, beside the open utilization

``make check-own`` with the scripts of ``6fa83e6``, on the layouts of release 1.4
built from that checkout, passed in 23 minutes 47 seconds, with the same open item and every other check passing.
Continuous integration from a clean clone of ``f36ff5a`` passed in 15 minutes 49
seconds (``runs/ci-clean-clone.rst``).

What is open
------------

The counter's utilization target is missed after three attempts, and the
design is not signed off on it. Release 1.4 passed ``make signoff`` with the
release bars before the floorplan check joined ``make check-own``. Under those
bars the check now fails on the open item, so a release run would fail.

First synthesis of every level
==============================

Run: ``make synth`` on each level's RTL as it was first completed (the RTL
landed in commits ``3ed4266``, ``8b2f970`` and ``31ffee7``), slow
corner (SS), RVT cells, 1000 ps clock. The partitions are black boxes at the
top. Cell counts are mapped standard cells without the macros.

.. list-table::
   :header-rows: 1
   :widths: 22 16 16 16 30

   * - Level
     - Cells
     - Registers
     - Worst slack (ps)
     - Plan estimate (cells)
   * - ``acl_match``
     - 7,532
     - 1,739
     - -161.9
     - 21,000
   * - ``acl_counter``
     - 44,783
     - 13,792
     - -76.8
     - 23,000 (32,000 after DR-9)
   * - ``manas_acl``
     - 5,220
     - 1,693
     - -25.7
     - 10,000

The slack is that of the unbuffered netlist, before layout repair. The worst
match path runs from the staging register, which drives ten SRAM write-data
buses with no buffers yet. Layout repair buffers it and meets it with margin
(``acl_match-place``).

Sizing choice
-------------

The specification estimates about 117,000 placed cells. At ``RULES`` = 256, the
largest accepted value, the design synthesizes to 4 x 7,532 + 44,783 + 5,220 =
80,131 cells, and the rule count can only lower that figure. ``RULES`` therefore
stays at 256, the value nearest that estimate. The match partition is far
smaller than the plan's estimate because its AND tree maps to wide AND and AO
cells (about 3 cells a rule and field pair), and the counter is larger because
of the 48-entry queues with five write ports a bank (DR-9). No logic was added
to reach a size.

The counter's count of 44,783 lies under the locked bar of 46,000 cells, and
every level lies under the size check's 1.5 times its planned cells.

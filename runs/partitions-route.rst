Partitions, first route to GDS
==============================

Run: ``make acl_match-final acl_counter-final`` on the placed partitions,
4 threads each, then ``signoff run signoff/LEVEL.toml --only slack,electrical``
on each.

.. list-table::
   :header-rows: 1
   :widths: 40 25 25

   * - Figure
     - ``acl_match``
     - ``acl_counter``
   * - setup WNS / TNS, slow, flow's extraction (ps)
     - +92.3 / 0
     - -26.1 / -167.6 (flip outputs)
   * - setup WNS, fast (ps)
     - +210.9
     - +69.3
   * - hold WNS, slow / fast (ps)
     - +34.3 / +8.0
     - +21.5 / +8.8
   * - register clock insertion, slow / fast (ps)
     - 286 / 148
     - 333 / 185
   * - skew (ps)
     - 26.5
     - 42.8
   * - SRAM input pins given a hold buffer
     - 8 of 2,725
     - 223 of 2,336
   * - global-route overflow (tracks)
     - 6,815, mostly M6
     - 63
   * - router violations
     - 0
     - 6
   * - cells (no taps or fill), cell area
     - 11,010, 1,582 um2
     - 51,754, 9,110 um2
   * - hold buffers
     - 815
     - 4,016
   * - sign-off slack and electrical
     - pass, setup +102 ps, hold +6.7 ps
     - pass, setup +15 ps, hold +6.1 ps

The SRAM clock pins are taken off the register net before the tree is built,
and each SRAM gets its own buffer on the deepest level of the register tree that
still leaves 10 ps of hold at its inputs at the fast corner (DR-13). In the
match partition all 11 SRAMs sit on level 2 of 4, a lead of 20 to 57 ps at the
slow corner. The plan's 45 ps at the fast corner assumed 28 ps launch paths,
and the real ones are about 55 ps. In the counter even the earliest tap left 11
of the 16 register files with 1.9 to -28 ps of hold, because the banks stand at
the east and west ends far from the root, so repair buffered 223 SRAM pins. The
fix taken next is a buffered branch from the clock port to each end.

The match partition's overflow comes from synthesis flattening the two
five-input partial ANDs, so that read data crosses between the two SRAM
channels. The router still finished clean. The counter's 6 violations sit at two
register-file pins where the pin wire runs into the macro's own VDD metal.

The first whole sign-off of ``acl_match`` on this layout passed lock, design,
size, DRC (72 of 357 windows), LVS, grid, placement, routing, macros, slack,
clocks, electrical, corners and the constraint checks. It could not read the
final netlist: a clock buffer and its output net both carried the name
``macro_clock_leaf_0``, which the netlist reader refuses, so the netlist checks,
gate simulation, power and IR drop did not run, and the 11 SRAM clock leaf nets
had no parasitics.

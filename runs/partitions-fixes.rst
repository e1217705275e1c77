Partitions, clock lead, router violations, overflow and flip ports
==================================================================

Run: ``make acl_match-final acl_counter-final`` after the changes below, then
``signoff run signoff/LEVEL.toml --only
slack,electrical,clocks,placement,routing,antenna,grid`` on each.

Counter register-file clock lead
--------------------------------

The register-file leaves hung on one branch buffer at the middle of the
partition and drove wires of about 200 um to both ends, with the clock pin at
the far west of the north edge. Wire delay does not shrink at the fast corner
as buffer delay does, so the lead collapsed there. The clock pin moved near the
middle of the north edge, the root buffer stands at the port, each end has its
own branch from the port, and each register file has its own leaf buffer. The
branch buffers are SLVT, since only a faster cell wins lead against the wire at
the fast corner.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - before
     - after
   * - register-file input hold, fast
     - 11 of 16 at 1.9 to -28 ps
     - worst +28.8 ps, no repair
   * - register-file pins behind hold buffers
     - 223
     - 0
   * - lead, slow / fast (ps)
     - 21 to 52 / 5 to 30
     - 97 to 105 / 52 to 58
   * - register insertion, slow / fast (ps)
     - 332.8 / 184.9
     - 253.6 / 155.1
   * - hold buffers
     - 4,024
     - 2,940

Counter router violations
-------------------------

The register file's LEF leaves M4 open only for the first 0.1 um inside its pin
edge, and its VDD straps on M4 start 48 nm from that edge, level with some pins.
The grid's M5 straps left the track 36 nm inside the edge as the only M5 access,
and a via landing there overlapped the strap. The floorplan now keeps M5 out of
a strip 0.1 um inside and 0.05 um outside each register file's pin edge, so the
pins are reached on M4 from outside. Router violations went from 6 to 0.

Match global-route overflow
---------------------------

Synthesis had flattened the two five-input partial ANDs, so read data crossed
between the two SRAM channels. Synthesis now keeps ``match_partial_and`` as a
unit, and the floorplan places each instance in a region between the read pins
of its five SRAMs. The netlist stays equal to the RTL (``make
equivalence-acl_match``).

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - before
     - after
   * - global-route overflow, all layers (M6)
     - 6,815 (6,025)
     - 799 (239)
   * - routed wire (um)
     - 544,609
     - 345,272
   * - sign-off setup slow / hold fast (ps)
     - +102 / +6.7
     - +146 / +5.4

Counter flip outputs
--------------------

The flip registers and the cells behind them are held within 5 um of their
pins, and after the tree each stage's flip registers get a leaf buffer of their
own. The flow's WNS at the slow corner went from -26.1 ps (flip ports) to
+5.1 ps, and sign-off's worst counter setup from +15.3 ps to +46.0 ps, now on an
internal path. Sign-off hold at the fast corner is +9.5 ps.

The final netlist also named each clock buffer and its output net alike, which
the netlist reader of the sign-off checks refused; the nets are now named
apart. The match partition's clock lead was left as it was (20 to 57 ps at the
slow corner, 10 SRAM pins behind hold buffers).

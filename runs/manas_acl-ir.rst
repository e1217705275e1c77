manas_acl, static drop of the top's grid
========================================

Runs: ``flow/manas_acl/ir_split.tcl`` in OpenROAD, on the DEF of the top that
sign-off read in ``manas_acl-signoff`` and on trial floorplans of the top with
the grid changes below, at commit ``80a256b`` with the scripts of this record.
Every partition draws the power of its own whole sign-off run (65.8 mW a match
partition, 129.9 mW the counter) and the top's own cells share the remaining
7.2 mW. The bump sources are those of ``flow/manas_acl/bumps.tcl``. The drop
is the worst at each partition's supply pins and over the top's cells, in mV
against 0.7 V, so 10.5 mV is the top's share of 1.5%.

Cause
-----

Sign-off's whole run of the top read 2.16% (VDD) and 2.72% (VSS) at the match
partitions with the counter at 0 W. With the counter loaded the same analysis
reads 51.0 mV (7.3%) there. To find where the drop accrues, the script takes
the resistance of one group of layers out at a time (scaled by 10\ :sup:`-4`)
and reads the drop again. VSS, before any change:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Resistance taken out
     - ``u_counter``
     - ``u_match0``
     - top cells
   * - none
     - 51.0
     - 19.1
     - 12.3
   * - M9
     - 42.4
     - 15.9
     - 8.5
   * - V8
     - 49.9
     - 18.6
     - 11.5
   * - M8
     - 37.5
     - 10.7
     - 6.5
   * - V7
     - 49.5
     - 18.6
     - 11.5
   * - M7
     - 27.2
     - 14.2
     - 7.9
   * - V6
     - 50.0
     - 18.9
     - 12.5
   * - M1 to M6, with the partitions' supply pins
     - 4.9
     - 2.0
     - 2.0

Most of the drop lies in M6, which at the top is nothing but the partitions'
supply pins. The currents of the failing run show why. In ``u_match0`` every
M6 pin strap carries its current toward one point at x = 92.502 um, the
centre of the strap and of the partition (2.5 mA through the last 3 um of one
strap), and the V6 vias next to that line carry nearly all of the partition's
94 mA. The drop analysis joins a hardened block's current to the centre of
each of its supply pin shapes, and the abstracts gave each M6 strap, which
runs across the whole partition, as one shape. Each partition's current
therefore left the top's grid along one vertical line through its centre, and
the counter's 186 mA fell on the two M7 straps beside that line and the M8
straps that feed them. No width of M8 or M9 alone mends that: with the mesh at
2 um every 10 um the counter still read 33.3 mV (VSS) and 46.6 mV (VDD).

Fix
---

The partitions' abstracts now give every supply strap as abutting pieces of
10.8 um, the pitch of the top's M7 straps (``flow/lib/views.tcl``). The metal
is the same, and the analysis then draws the current along each strap, one
point a piece, as the partition draws it from the top's straps. M8 and M9 are
2 um wide, the kit's widest, M9 every 10 um and M8 every 20 um, a bump feeds
every strap of its net under its pad, and the top's clock trunk was balanced
again on the new grid (``runs/closure.rst``).

M8 was first taken every 10 um as well. That layout met timing, but sign-off's
electrical check found the ring wire from ``ring_in_valid`` across ``u_match1``
at 366 ps of slew against 320 ps: the 205 um M7 wire over a partition cannot
be repeated, and twice the M8 above it raised its capacitance to 56.9 fF. With
M8 every 20 um the worst slew in the top is 232 ps.

.. list-table:: Drop in mV, VSS / VDD
   :header-rows: 1
   :widths: 40 20 20 20

   * - Grid
     - ``u_counter``
     - match, worst
     - top cells
   * - before (1.6 um at 20 um, whole pins)
     - 51.0 / \-
     - 19.1 / \-
     - 12.3 / \-
   * - 2 um at 10 um, whole pins
     - 33.3 / 46.6
     - 11.1 / 8.4
     - 4.7 / 5.8
   * - 1.6 um at 20 um, pins in pieces
     - 7.4 / 6.8
     - 3.1 / 2.9
     - 5.4 / 3.6
   * - 2 um at 10 um, pins in pieces, trial floorplan
     - 2.4 / 3.3
     - 1.0 / 1.4
     - 1.1 / 1.5
   * - 2 um, M8 at 20 um and M9 at 10 um, pins in pieces, routed (taken)
     - 4.0 / 5.4
     - 1.7 / 2.5
     - 5.9 / 6.8

On the routed top the top's own cells read more than on the floorplans, since
their share now lands on placed cells and their rails: on the final top
(``make manas_acl-ir``) taking out the resistance of M1 to M6 brings them from
6.8 to 1.4 mV (VDD), while M7, M8 and M9 each take about 1 mV off. With the pieces alone
the counter's drop splits as 2.9 mV in M9, 4.5 mV in M8,
4.7 mV in M7 and 2.6 mV in M1 to M6 (each figure the fall when that group's
resistance is taken out, so they overlap), which the wider mesh then cuts.

The router's own drop analysis read 7.45 mV at ``u_match0`` (VSS) on the
unchanged floorplan where sign-off's analysis reads 19.05 mV, so the estimate
runs in OpenROAD on the DEF (``make manas_acl-ir``).

acl_match placement
===================

Run: ``make acl_match-place`` on the netlist of ``make synth-acl_match``
(7,635 cells), with ``constraints/acl_match.func.sdc``, ideal clocks and
placement parasitics at the slow corner.

The outline was sized from the netlist's cell area, with every flop counted at
its scan size, at 52% utilization and 1.2:1. The partition came out at
169.452 x 203.580 um, smaller than the plan's 176 x 212 um, because the cell area
is about 1,230 um2 against 3,200 um2 planned. To keep 52% the two SRAM channels
were narrowed from about 20 um to 16.7 um and the macro keep-out set to 1.5 um.

.. list-table::
   :header-rows: 1
   :widths: 40 30

   * - Figure
     - Value
   * - utilization (cells, taps and macros over the core)
     - 53.2%
   * - worst setup slack, slow corner
     - +121.7 ps
   * - total negative slack
     - 0
   * - scan flops, chains, longest chain
     - 1,739, 12, 145 flops
   * - floorplan check (``scripts/check_floorplan.tcl``)
     - pass

Report lines::

    [INFO DPL-0009] Utilization: 53.2%
    Design area 17800 um^2 53% utilization.
    worst slack max 121.72
    tns max 0.00

The floorplan check was seen to fail on a damaged copy of this placement (an
SRAM turned R90, ``hdr_data[7]`` moved to the south edge, chain 3 broken, a flop
in a keep-out): seven failures, exit 1.

Picture: ``acl_match-place.png``.

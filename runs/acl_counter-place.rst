acl_counter placement
=====================

Run: ``make acl_counter-place`` on the netlist of ``make synth-acl_counter``
(42,474 cells), with ``constraints/acl_counter.func.sdc``, ideal clocks and
placement parasitics at the slow corner.

The counter is larger than planned (about 8,200 um2 of cells against 6,000 um2
after DR-9), so at 54% and 2:1 its outline is 220.482 x 110.430 um, not
197 x 99 um. This answers DR-9: the queues of 48 entries set the counter's size,
and the placed utilization is 55.9% against the 54% target (the floorplan check
allows 3 points).

.. list-table::
   :header-rows: 1
   :widths: 40 30

   * - Figure
     - Value
   * - utilization (cells, taps and macros over the core)
     - 55.9%
   * - worst setup slack, slow corner
     - +15.8 ps
   * - total negative slack
     - 0
   * - scan flops, chains, longest chain
     - 14,090, 64, 221 flops
   * - floorplan check
     - pass

Report lines::

    [INFO DPL-0009] Utilization: 55.9%
    Design area 13191 um^2 56% utilization.
    worst slack max 15.83
    tns max 0.00

The chains hold up to 221 flops against the flow's limit of 225. About 2% more
flops would stop the stitch, which leaves little room for an ECO.

Picture: ``acl_counter-place.png``.

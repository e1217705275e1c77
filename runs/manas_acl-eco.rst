manas_acl, port hold in flat timing and the routed ECO
======================================================

Run: ``make manas_acl-final`` at commit ``52e992f`` on the routed partitions,
4 threads, then ``make check-flat`` and ``make check-scan-manas_acl``.

Cause
-----

Flat timing across the hierarchy (``make check-flat`` on the layout of
``manas_acl-scanfix``) missed hold at the slow corner on paths from the parser
and scan ports into ``u_ingress``::

    FAIL hold  top   wns  -5.6 ps  tns  -7.1 ps  failing  3 of 3617 endpoints   (func, slow)
    FAIL hold  top   wns -10.7 ps  tns -74.5 ps  failing 32 of 3596 endpoints   (shift, slow)

    Startpoint: scan_in[3] (input port clocked by clk)
    Endpoint: u_ingress.slot_data[0][39]$_DFFE_PP_
                          427.4  427.4   clock network delay (propagated)
                            0.0  427.4 v input external delay
                          531.8  531.8   clock network delay (propagated)
                                 -10.7   slack (VIOLATED)

The port delays count from the registers' mean clock arrival. On the top alone
that is the mean of the top's own registers, which the balance sets at the
partitions' latest insertion. In the whole chip the 22,900 partition registers
are clocked earlier and pull the mean down, so the ports' data arrive earlier
against the ingress registers than the top's own timing shows. On that layout
the difference was 17 ps in ``func`` and 22 ps in ``shift`` at the slow corner.
The fast corner passed, because there the top's reference lies at or below the
chip's mean.

Fix
---

Each partition's timing view now has a small summary beside it with the
register count and their mean clock arrival from the ``clk`` pin, written in
the same one-corner session. The top estimates the chip's mean from these and
from the partitions' pin arrivals. A new stage, ``5_3_eco``, runs on the routed
top with the slow corner alone: it extracts the layout, times the ``clk`` input
ports from the chip's mean, puts a delay cell on each port path below the
10 ps hold margin (at the first pin back from the endpoint that keeps 60 ps of
setup slack), legalizes only the new cells, and routes the changed nets again.

Two runs before this one tightened the port delays in the tree and global-route
repairs, where both corners are loaded. A fixed 25 ps stopped the hold repair
(RSZ-0064) and left the top at -15.0 ps of hold at the slow corner. Measured at
the tree stage, the slow corner needed 44 ps while the fast corner needed none
(its reference lay 6 ps below the chip's mean), and tightening both corners gave
10.9 ns of hold TNS at the fast corner. A fixed 12 ps left flat func slow at
-6.9 ps, because the top's registers came out 16 ps later in that run. The
correction is therefore measured on each layout and applied at the slow corner
only.

Result
------

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - before
     - after
   * - ECO: slow reference, chip mean, correction
     - none
     - 481.5, 458.0, 23.5 ps
   * - delay cells, router violations after the ECO
     - none
     - 328, 0
   * - top alone, setup slow / hold slow / hold fast (ps)
     - +21.7 / +26.0 / +6.0 (sign-off)
     - +27.9 / +32.5 / +8.8 (flow)
   * - flat hold of the top, func slow / typical / fast (ps)
     - -5.6 / +17.0 / +9.0
     - +16.8 / +19.5 / +9.0
   * - flat hold of the top, shift slow / typical / fast (ps)
     - -10.7 / +14.0 / +9.0
     - +11.7 / +19.5 / +9.0
   * - flat setup of the top, func slow (ps)
     - +47.8
     - +46.0
   * - flat clock insertion, slow (limit 595 ps)
     - 532.8 ps
     - 532.8 ps

Every chain of the top shifts (124 chains, 22,753 flops). The scan check had
reported chain 6 as broken: its ``scan_in`` reaches the first flop through a
port buffer and twelve hold buffers, more than the eight buffers that the
check's tracer followed. It now follows 32.

The partitions' hold and setup in flat timing are unchanged (match +40.2 ps,
counter +31.5 ps of hold at the slow corner, SRAM inputs at least 10 ps at the
fast corner at all 60 SRAMs).

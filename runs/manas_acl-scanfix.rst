manas_acl, scan ports at the band ends
======================================

Run: ``make manas_acl-final`` on the partitions of ``runs/partitions-fixes.rst``,
then ``signoff run signoff/manas_acl.toml --only slack,electrical,clocks``.

The top routed after the partition fixes missed setup at the slow corner in
``func`` only on scan data paths::

    scan_out[61] (output)                1066.88 1173.34 -106.47 (VIOLATED)
    u_counter/scan_in[9] (acl_counter)   1253.54 1328.18  -74.64 (VIOLATED)
    u_match1/scan_in[7] (acl_match)      1285.70 1324.46  -38.76 (VIOLATED)

The scan ports stood on the south edge, so each of these wires ran 215 to 550 um
on M7 over hard partitions, where no repeater can stand, about 444 ps from port
to pin. The 400 ps outside at the top ports and 700 ps outside at the partition
pins leave the top about 300 ps. The scan data ports moved to the band ends of
the west and east edges: the counter's 64 chains to the east edge, ``u_match0``
and ``u_match2`` to the west edge at the height of their gap, ``u_match1`` and
``u_match3`` to the east edge, and the top's own chains to the band end that
holds their flops (chains 10 and 11, on ``ring_clk``, beside the ring node).
Each scan wire now runs along a gap and through a band end, where rows hold
repeaters. None of the 472 scan nets runs over a partition, and the longest
unbuffered one is 136 um. ``scan_en`` stays on the south edge.

The ring ports had stood above the east margin, where the router took M5 for
about 210 um and broke the 0.32 ns slew limit at 4 pins. They now sit above
``u_match1`` and stay on M7.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - before
     - after
   * - setup WNS slow, sign-off (ps)
     - -73.5
     - +21.7
   * - setup WNS slow, flow (ps)
     - -106.5
     - +27.9
   * - worst scan_out / counter scan_in, slow (ps)
     - -106.5 / -74.6
     - +137.6 / +96.7
   * - hold WNS fast, sign-off (ps)
     - +11.4
     - +6.0
   * - worst slew, slow (ns)
     - 0.378
     - 0.227
   * - north gap, M4 and M6
     - 45.4%
     - 47.0%
   * - south gap, M4 and M6
     - 31.9%
     - 32.9%

Shift mode meets setup with 611.7 ps at the slow corner. The channels check
passes (widest 11.988 um). Hold at the fast corner is thin, 6.0 ps in sign-off on
``u_ingress`` shift paths.

Picture: ``manas_acl-final.png``.

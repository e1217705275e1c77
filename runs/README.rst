Runs
====

Each run that decided something has a record in this folder. The table gives
its main figures: worst setup slack (WNS) and total negative slack (TNS) at the
slow corner in ``func`` mode, worst hold slack at the fast corner,
global-route overflow in tracks, router violations after detailed routing, and
area. Area is the flow's design area, cells and macros, in um\ :sup:`2`. A
dash means that the run did not give the figure. Sign-off figures come from
``signoff run``, flow figures from the flow's own timing with its estimate or
extraction.

.. list-table::
   :header-rows: 1
   :widths: 22 12 16 10 10 10 10 8 12

   * - Run
     - Level
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
   * - ``synth-first``
     - match
     - synthesis
     - -161.9
     - \-
     - \-
     - \-
     - \-
     - \-
   * - ``synth-first``
     - counter
     - synthesis
     - -76.8
     - \-
     - \-
     - \-
     - \-
     - \-
   * - ``synth-first``
     - top
     - synthesis
     - -25.7
     - \-
     - \-
     - \-
     - \-
     - \-
   * - ``acl_match-place``
     - match
     - placement
     - +121.7
     - 0
     - \-
     - \-
     - \-
     - 17,800
   * - ``acl_counter-place``
     - counter
     - placement
     - +15.8
     - 0
     - \-
     - \-
     - \-
     - 13,191
   * - ``partitions-route``
     - match
     - final, flow
     - +92.3
     - 0
     - +8.0
     - 6,815
     - 0
     - \-
   * - ``partitions-route``
     - counter
     - final, flow
     - -26.1
     - -167.6
     - +8.8
     - 63
     - 6
     - \-
   * - ``partitions-fixes``
     - match
     - sign-off
     - +146
     - 0
     - +5.4
     - 799
     - 0
     - \-
   * - ``partitions-fixes``
     - counter
     - sign-off
     - +46.0
     - 0
     - +9.5
     - 57
     - 0
     - \-
   * - ``manas_acl-route``
     - top
     - placement
     - -238.8
     - -5,156
     - \-
     - \-
     - \-
     - \-
   * - ``manas_acl-route``
     - top
     - sign-off
     - -73.5
     - -466
     - +11.4
     - 0
     - \-
     - \-
   * - ``manas_acl-scanfix``
     - top
     - sign-off
     - +21.7
     - 0
     - +6.0
     - 0
     - \-
     - \-
   * - ``acl_match-signoff``
     - match
     - sign-off
     - +58.8
     - 0
     - +11.1
     - 848
     - 0
     - 17,880
   * - ``acl_counter-signoff``
     - counter
     - sign-off
     - +3.9
     - 0
     - +8.5
     - 57
     - 0
     - 13,622
   * - ``manas_acl-eco``
     - top
     - placement
     - +119.0
     - 0
     - \-
     - \-
     - \-
     - 163,611
   * - ``manas_acl-eco``
     - top
     - final, flow
     - +27.9
     - 0
     - +8.8
     - 0
     - 0
     - 163,740
   * - ``manas_acl-signoff``
     - top
     - placement
     - +70.9
     - 0
     - \-
     - \-
     - \-
     - 163,614
   * - ``manas_acl-signoff``
     - top
     - sign-off
     - +20.9
     - 0
     - +9.3
     - 0
     - 0
     - 163,749
   * - ``manas_acl-ir``
     - top
     - drop estimate
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - ``closure``
     - match
     - final, flow
     - +57.0
     - 0
     - +14.7
     - 783
     - 0
     - 17,916
   * - ``closure``
     - counter
     - final, flow
     - -0.8
     - -0.8
     - +8.2
     - 57
     - 0
     - 13,622
   * - ``closure``
     - top
     - final, flow, views read
     - +30.4
     - 0
     - +3.8
     - 2
     - 0
     - 163,710
   * - ``closure``
     - top
     - final, flow, black boxes
     - +13.6
     - 0
     - +3.1
     - 1
     - 0
     - 163,690
   * - ``release``
     - match
     - sign-off, ``0677ad0``
     - +66.8
     - 0
     - +9.1
     - 783
     - 0
     - 17,916
   * - ``release``
     - counter
     - sign-off, ``0677ad0``
     - +3.9
     - 0
     - +8.5
     - 57
     - 0
     - 13,622
   * - ``release``
     - top
     - sign-off, ``0677ad0``
     - +21.8
     - 0
     - +5.3
     - 1
     - 0
     - 163,690
   * - ``manas_acl-insertion``
     - top
     - sign-off
     - +21.8
     - 0
     - +5.4
     - 1
     - 0
     - 163,690
   * - ``release``
     - match
     - sign-off, release bars, ``13252c9``
     - +66.8
     - 0
     - +9.1
     - 783
     - 0
     - 17,916
   * - ``release``
     - counter
     - sign-off, release bars, ``13252c9``
     - +3.9
     - 0
     - +8.5
     - 57
     - 0
     - 13,622
   * - ``release``
     - top
     - sign-off, release bars, ``13252c9``
     - +21.8
     - 0
     - +5.4
     - 1
     - 0
     - 163,690
   * - ``ci-clean-clone``
     - all
     - source checks
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - ``scan-enable``
     - match
     - sign-off timing, ``func`` and ``shift``
     - +66.8
     - 0
     - +9.1
     - 783
     - 0
     - 17,916
   * - ``scan-enable``
     - counter
     - sign-off timing, ``func`` and ``shift``
     - +3.9
     - 0
     - +8.5
     - 57
     - 0
     - 13,622
   * - ``scan-enable``
     - top
     - sign-off timing, ``func`` and ``shift``
     - +26.2
     - 0
     - +4.5
     - 9
     - 0
     - 163,705
   * - ``ci-clean-clone``
     - all
     - source checks, third run
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - ``release``
     - match
     - sign-off, release bars, ``9f949ae``
     - +66.8
     - 0
     - +9.1
     - 783
     - 0
     - 17,916
   * - ``release``
     - counter
     - sign-off, release bars, ``9f949ae``
     - +3.9
     - 0
     - +8.5
     - 57
     - 0
     - 13,622
   * - ``release``
     - top
     - sign-off, release bars, ``9f949ae``
     - +26.2
     - 0
     - +4.5
     - 9
     - 0
     - 163,705
   * - ``power``
     - counter
     - clock tree, trial with SLVT ``ICGx6p67DC`` gates
     - -10.9
     - \-
     - \-
     - \-
     - \-
     - \-
   * - ``power``
     - match
     - sign-off, record, ``d134ee1``
     - +74.0
     - 0
     - +14.3
     - 718
     - 0
     - 17,922
   * - ``power``
     - counter
     - sign-off, record, ``d134ee1``
     - +8.0
     - 0
     - +9.3
     - 30
     - 0
     - 13,664
   * - ``power``
     - top
     - sign-off, record, ``d134ee1``
     - +27.4
     - 0
     - +8.4
     - 1
     - 0
     - 163,712
   * - ``eco``
     - counter
     - ECO stage, flow timing before the flavour swaps
     - -147.3
     - -1770.0
     - \-
     - \-
     - 0
     - 13,690
   * - ``eco``
     - counter
     - sign-off, record, ECO with swaps in four rounds
     - +8.1
     - 0
     - +9.4
     - \-
     - 0
     - 13,690
   * - ``eco``
     - counter
     - sign-off, record, ``79b8535``
     - +8.1
     - 0
     - +9.4
     - \-
     - 0
     - 13,690
   * - ``eco``
     - top
     - sign-off, record, ``8238589``
     - +27.4
     - 0
     - +8.4
     - \-
     - 0
     - 163,712
   * - ``release``
     - match
     - sign-off, release bars, ``bd03ea4``
     - +74.0
     - 0
     - +14.3
     - 718
     - 0
     - 17,922
   * - ``release``
     - counter
     - sign-off, release bars, ``bd03ea4``
     - +8.0
     - 0
     - +9.3
     - 30
     - 0
     - 13,664
   * - ``release``
     - top
     - sign-off, release bars, ``bd03ea4``
     - +27.4
     - 0
     - +8.4
     - 1
     - 0
     - 163,712
   * - ``release``
     - counter
     - sign-off, release bars, ECO, ``bd03ea4``
     - +8.1
     - 0
     - +9.4
     - \-
     - 0
     - 13,690
   * - ``release``
     - top
     - sign-off, release bars, ECO, ``bd03ea4``
     - +27.4
     - 0
     - +8.4
     - \-
     - 0
     - 163,712
   * - ``counter-queue-depth``
     - counter
     - final, flow
     - +11.7
     - 0
     - +10.1
     - 86
     - 0
     - 14,237
   * - ``counter-queue-depth``
     - top
     - final, flow
     - +13.9
     - 0
     - +1.2
     - 9
     - 0
     - 163,717
   * - ``release``
     - match
     - sign-off, record, ``ff14756``
     - +74.0
     - 0
     - +14.3
     - 718
     - 0
     - 17,922
   * - ``release``
     - counter
     - sign-off, record, ``ff14756``
     - +23.1
     - 0
     - +9.7
     - 86
     - 0
     - 14,237
   * - ``release``
     - top
     - sign-off, record, ``ff14756``
     - +20.4
     - 0
     - +7.3
     - 9
     - 0
     - 163,717
   * - ``release``
     - match
     - sign-off, release bars, ``b510d6a``
     - +74.0
     - 0
     - +14.3
     - 718
     - 0
     - 17,922
   * - ``release``
     - counter
     - sign-off, release bars, ``b510d6a``
     - +23.1
     - 0
     - +9.7
     - 86
     - 0
     - 14,237
   * - ``release``
     - top
     - sign-off, release bars, ``b510d6a``
     - +20.4
     - 0
     - +7.3
     - 9
     - 0
     - 163,717
   * - ``counter-utilization`` A, high effort
     - counter
     - placement, from ``62d6b04``
     - +9.3
     - 0
     - \-
     - \-
     - \-
     - 13,744
   * - ``counter-utilization`` B, grouped ties, 25 um taps
     - counter
     - placement, from ``62d6b04``
     - +9.1
     - 0
     - \-
     - \-
     - \-
     - 13,727
   * - ``counter-utilization`` C, area goal, 25 um taps
     - counter
     - placement, from ``62d6b04``
     - +8.7
     - 0
     - \-
     - \-
     - \-
     - 13,725

The top's area includes its partitions' outlines. Flat timing across the
hierarchy is recorded in ``manas_acl-eco``, ``closure`` and, for the release
layouts, ``release``. The flow's own hold figure of the top at the fast corner is taken
with both corners loaded; sign-off reads each corner alone. ``signoff.csv`` holds the main
figures of the last whole sign-off run of each level, written by ``signoff run
--record``.

acl_match, whole sign-off
=========================

Run: ``signoff run signoff/acl_match.toml -j 4 --record`` at commit
``3ef9a5e``, on the layout of ``make acl_match-final`` at that commit, 42
minutes. An earlier whole run on the layout of ``runs/partitions-fixes.rst``
gave the same figures, but wrote no record.

Every check passed except mutants, which stood open under its pending row. The
record check wrote the run's figures to ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1
   :widths: 50 30

   * - Figure
     - Value
   * - placed cells
     - 10,561
   * - die
     - 169.452 x 203.580 um
   * - utilization
     - 53.1%
   * - setup slack, func, SS
     - +58.8 ps
   * - hold slack, func, FF
     - +11.1 ps
   * - setup slack, shift, SS
     - +5,440 ps
   * - clock latency, skew, port skew
     - 248 ps, 34.7 ps, 20.3 ps
   * - clock slew at the registers (typical)
     - 23.7 ps
   * - static IR drop (limit 0.5%)
     - 0.245%
   * - power in the workload
     - 65.8 mW, of which 62.5 mW in the SRAMs
   * - DRC, router violations
     - 0, 0
   * - RTL lines and branches covered
     - 100%, 100%
   * - mutants caught, all and control
     - 17 of 30 (56.7%), 11 of 20 (55%)

Report lines of the earlier run::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 31 s
    PASS  design       14 of 14 items passed, 49 s
    PASS  lvs          7 of 7 items passed, 153 s
    PASS  grid         7 of 7 items passed, 504 s
    PASS  electrical   13 of 13 items passed, 572 s
    PASS  corners      11 of 11 items passed, 574 s
    PASS  slack        36 of 36 items passed, 574 s
    PASS  placement    4 of 4 items passed, 577 s
    PASS  clocks       10 of 10 items passed, 704 s
    PASS  exceptions   3 of 3 items passed, 704 s
    PASS  constrained  19 of 19 items passed, 704 s
    PASS  sdc          20 of 20 items passed, 705 s
    PASS  macros       11 of 11 items passed, 1122 s
    PASS  routing      6 of 6 items passed, 1432 s
    PASS  bench        14 of 14 items passed, 1478 s
    PASS  drc          3 of 3 items passed, 1867 s
    OPEN  mutants      0 of 2 items passed, 2035 s

The surviving mutants sat in the per-rule burst-flag bits, the config
read-back and the partial AND of high rule indexes. The bench that followed
(the ``flags`` run and the stronger ``bank_stall``, ``burst`` and
``core_reset``) catches 27 of 30, and 18 of 20 in control logic, in ``signoff
run signoff/acl_match.toml --only mutants``. The three that survive are a read
enable held high, which only adds SRAM reads that no output uses, a flip kind
that the counter never sends, and a flag enable that ignores the valid bit while
the index rests at 0.

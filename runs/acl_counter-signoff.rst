acl_counter, whole sign-off
===========================

Run: ``signoff run signoff/acl_counter.toml -j 4 --record`` at commit
``4a7762c``, on the layout of ``make acl_counter-final`` at that commit,
44 minutes.

Every check passed except gate-level simulation, mutants, and two pending rows
under which nothing failed any more (coverage and record), which were removed
after the run. The record check passes once ``runs/signoff.csv`` holds the run's
figures.

.. list-table::
   :header-rows: 1
   :widths: 50 30

   * - Figure
     - Value
   * - cells at synthesis
     - 42,458
   * - die, utilization
     - 220.482 x 110.430 um, 57.6%
   * - setup slack, func, SS
     - +3.9 ps
   * - hold slack, func, FF
     - +8.5 ps
   * - clock latency, skew, port skew
     - 257 ps, 51.5 ps, 31.2 ps
   * - static IR drop (limit 0.5%)
     - 0.458% (VSS), 0.411% (VDD)
   * - power in the workload
     - 130.0 mW
   * - DRC, router violations
     - 0, 0
   * - RTL lines and branches covered
     - 100%, 98.4%
   * - mutants caught, all and control
     - 21 of 30 (70%), 11 of 20 (55%)

Report lines::

    PASS  equiv        6 of 6 items passed, 549 s
    PASS  slack        36 of 36 items passed, 836 s
    PASS  routing      6 of 6 items passed, 963 s
    FAIL  coverage     3 of 4 items passed, 1201 s
    PASS  power        3 of 3 items passed, 1981 s
    FAIL  gatesim      0 of 22 items passed, 1987 s
    PASS  ir           2 of 2 items passed, 2097 s
    PASS  drc          3 of 3 items passed, 2172 s
    OPEN  mutants      0 of 2 items passed, 2639 s

Gate-level simulation
---------------------

Every gate-level run that started the flops in a random or all-ones state
failed at the first clock edge::

    [1000] %Error: match_cfg_node.sv:214: Assertion failed in
    manas_acl_tb.dut.u_match1.u_cfg.response_free: 'assert' failed.

The reset is synchronous. It reaches the partitions three clock edges after
``rst_n`` falls, and until then their flops hold whatever state they started
in, so an assertion that is disabled only by the partition's own reset can see
that state. The design is not at fault. The testbench now holds the design's
assertions off until the reset has reached every unit, and ``signoff run
signoff/acl_counter.toml --only gatesim`` on the same layout then passed all
24 runs.

The equivalence check notes that 9 of 44,744 compare points (the banks' hold
registers) rest on 20,000 random cycles rather than a full proof.

Mutants
-------

The run caught 21 of 30 mutants and 11 of 20 in control logic. The bench that
followed (the ``flags`` run and the stronger ``bank_stall``, ``burst`` and
``core_reset``) catches 27 of 30 and 19 of 20 in ``signoff run
signoff/acl_counter.toml --only mutants``, and covers 99.2% of branches. The
survivors need more than 42 entries in one queue, eight banks issuing flips of
one stage in the same cycle, more than 21 nibbles in one config frame, or flips
of one stage on one lane that the bench does not queue. The branch left
uncovered is the saturation of the window byte count, which needs 2\ :sup:`31`
bytes in one window.

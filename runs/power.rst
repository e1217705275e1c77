Power of release 1.1
====================

Release 1.1 (9f949ae) draws 400.6 mW under sign-off's workload, and 129.9 mW
of that is the counter partition, four times the plan's estimate. This record
takes the release's own layouts apart before anything is changed. The figures
rest on the kit's abstract SRAM views and are estimates.

Both breakdowns read the layouts of the release-bar run of 9f949ae, built from
a clean clone. ``make power-breakdown`` reads sign-off's own power tables
(``build/signoff/NAME/power/instances.tsv``: TT corner, extracted parasitics,
activity of the testbench's workload run) and sums them by group and by unit.
Each table adds up to sign-off's ``power_mw`` to within 0.1%, or the script
fails. ``make idle-power`` runs the three routed netlists together in the
simulator from a random two-state start, releases both resets, waits for the
counter's reset walk (135 ``clk`` edges, bound 136), and records 1,200 cycles
with no header, no ring traffic, ``tick`` low and ``scan_en`` low. It then
times that window in OpenSTA with each level's TT parasitics. Both were seen
to fail on a bad input: a table cut mid-line, a missing netlist, a walk bound
of 100 and a window of 500 cycles.

Workload
--------

Sign-off's power figure is the sum of every cell's power from Liberty and a
fixed figure per SRAM from the specification's limits (2.0 mW per register
file, 3.0 mW per 64x256 and 1.5 mW per 256x64). The kit's SRAM views charge
1.345 pJ on every rising and every falling edge of a clock pin, whatever the
enables. No SRAM clock was gated, so each clock pin drew 2.69 mW in every
cycle.

.. list-table:: Workload power by group, release 1.1 (mW)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Group
     - ``acl_counter``
     - ``acl_match``
     - ``manas_acl`` own cells
   * - SRAMs, Liberty
     - 88.16
     - 31.02
     - 0
   * - SRAMs, fixed figure
     - 32.00
     - 31.50
     - 0
   * - clock network and clock gates
     - 3.69
     - 0.88
     - 0.95
   * - registers
     - 5.47
     - 1.38
     - 2.36
   * - combinational
     - 0.59
     - 1.12
     - 3.81
   * - total
     - 129.90
     - 65.89
     - 7.11

The chip's 400.6 mW are the top's own 7.1 mW and the partitions' figures,
129.9 + 4 x 65.9 mW.

Of the SRAMs' Liberty power in the counter, 86.09 mW are the 32 clock pins of
its 16 register files and 2.06 mW their leakage. By unit, the counter's
remaining 9.7 mW split into the read-modify-write registers and logic
(3.35 mW), the burst state and window logic with the updated flags (1.27), the
bank queues (0.48), the flip queues (0.27), the config node (0.20), the result
feedthrough (0.11), the crossbar and input registers (0.07), and the flow's
clock tree (3.53), repair (0.38) and port buffers (0.04). In a match partition
the field SRAMs take 28.25 mW and the action SRAM 2.82 mW, then the key
extract (0.69), the header register (0.53), the AND tree (0.31), the config
node (0.21), the priority encoder (0.10), the action and update registers
(0.09), and the flow's clock tree (0.86), repair (0.21), hold (0.20) and port
buffers (0.10).

::

   acl_counter workload power by group
     sram macros, Liberty                             88.158   67.86%
     sram macros, fixed allowance                     32.000   24.63%
     clock network                                     3.690    2.84%
     registers                                         5.469    4.21%
     combinational                                     0.585    0.45%
     sum                                             129.902
     report power_mw                                 129.902

Idle
----

With no traffic the SRAM clock pins draw as much as under the workload, so the
idle chip draws 232.1 mW of Liberty power, 58% of the workload figure.

.. list-table:: Idle power, release 1.1 (mW)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Level
     - SRAMs
     - clock
     - registers
     - total
   * - ``manas_acl`` own cells
     - 0
     - 0.95
     - 1.85
     - 2.80
   * - each ``u_matchN``
     - 31.01
     - 0.88
     - 1.10
     - 32.99
   * - ``u_counter``
     - 88.14
     - 3.68
     - 5.50
     - 97.34
   * - chip
     - 212.17
     - 8.14
     - 11.76
     - 232.10

::

   window: 139.000 ns to 1339.000 ns, 1200 clk cycles
   annotation: 0 of 449363 pins unannotated (0.000%, limit 0.5%), 31883 behind sram outputs (7.095%, limit 10.0%)
   idle chip, Liberty power:                   232.099 mW
   idle chip, with sign-off macro allowances:  390.099 mW (232.099 + 158.000 mW fixed)
   PASS idle power: chip 232.099 mW, with allowances 390.099 mW, 1200 cycles, 0.000% of pins unannotated

The idle figure is the Liberty power of the window. Sign-off's fixed SRAM
figures (158 mW for the chip) do not depend on activity, so they are given
beside it and not in it. OpenSTA carries no activity through an SRAM's
outputs, so the 7.1% of pins behind them count as idle. The testbench fails if
any SRAM output changes in the window, and none did.

Not measured: glitch power (the activity comes from runs without cell delays),
and the slow and fast corners, whose parasitics are the same as the typical
one's.

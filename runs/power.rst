Power
=====

Release 1.1 (9f949ae) draws 400.6 mW under sign-off's workload, and 129.9 mW
of that is the counter partition, four times the plan's estimate. This record
takes the release's own layouts apart, gives the cause, and compares the
release 1.2 layouts, whose SRAM ports are clocked through clock gates (plan,
Power). The figures rest on the kit's abstract SRAM views and are estimates.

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

Release 1.2
-----------

Every SRAM port is now clocked through a clock gate in its wrapper, enabled by
the register that already drives the port's enable pin (plan, Power, and
review CG-1 to CG-4). Each gate stands at its SRAM's clock pin as the leaf of
that clock, in place of the leaf buffer. The layouts were built again from the
changed RTL on the same outlines and signed off with ``make signoff
SIGNOFF_ARGS=--record`` (``runs/release.rst``).

Sign-off's workload run lasts 64,681 cycles. The rules are installed over the
ring first, and then 4,232 packets pass at one a cycle, each with four counter
updates. An SRAM clock now runs only in the cycles that access its port, so
most of the SRAM clock power goes.

.. list-table:: Workload power, sign-off's power check (mW)
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Group
     - counter 1.1
     - counter 1.2
     - match 1.1
     - match 1.2
   * - SRAMs, Liberty
     - 88.16
     - 5.08
     - 31.02
     - 3.36
   * - SRAMs, fixed figure
     - 32.00
     - 32.00
     - 31.50
     - 31.50
   * - clock network and clock gates
     - 3.69
     - 3.18
     - 0.88
     - 0.71
   * - registers
     - 5.47
     - 5.47
     - 1.38
     - 1.39
   * - combinational
     - 0.59
     - 0.60
     - 1.12
     - 1.13
   * - total
     - 129.90
     - 46.33
     - 65.89
     - 38.09

The clock network draws less although it holds 76 clock gates more, since each
gate replaced a leaf buffer of the same or larger drive and switches its
SRAM's clock wire only when enabled. Registers and logic are unchanged to
within 0.02 mW.

::

   acl_counter workload power by group
     sram macros, Liberty                              5.077   10.96%
     sram macros, fixed allowance                     32.000   69.07%
     clock network                                     3.183    6.87%
     registers                                         5.471   11.81%
     combinational                                     0.599    1.29%
     sum                                              46.330
     report power_mw                                  46.330

At idle no SRAM port is accessed, so every SRAM clock stops and the SRAMs draw
their leakage alone. The same ``make idle-power`` on the layouts of the record
run reads 26.5 mW, 11.4% of release 1.1's 232.1 mW. With sign-off's fixed SRAM
figures added to both, the chip goes from 390.1 to 184.5 mW, 47.3%.

.. list-table:: Idle power, release 1.1 and 1.2 (mW)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Level
     - SRAMs 1.1
     - SRAMs 1.2
     - total 1.1
     - total 1.2
   * - ``manas_acl`` own cells
     - 0
     - 0
     - 2.80
     - 2.84
   * - each ``u_matchN``
     - 31.01
     - 1.42
     - 32.99
     - 3.22
   * - ``u_counter``
     - 88.14
     - 2.06
     - 97.34
     - 10.73
   * - chip
     - 212.17
     - 7.73
     - 232.10
     - 26.46

::

   level              sram      clock   register  combinational      total
   manas_acl        0.0000     0.9872     1.8475         0.0042     2.8390
   u_match0         1.4179     0.6978     1.1030         0.0027     3.2214
   u_counter        2.0624     3.1556     5.5033         0.0124    10.7336
   chip             7.7340     6.9338    11.7628         0.0275    26.4580
   idle chip, Liberty power:                   26.458 mW
   idle chip, with sign-off macro allowances:  184.458 mW (26.458 + 158.000 mW fixed)
   PASS idle power: chip 26.458 mW, with allowances 184.458 mW, 1200 cycles, 0.000% of pins unannotated

What remains at idle is the ungated clock trees and the registers that load in
every cycle, 18.7 mW for the chip. The static drop fell with the power: the
top's worst rail from 0.836% to 0.802%, the counter from 0.458% to 0.259% and
the match partition from 0.261% to 0.107%.

The clock lead of the SRAMs over the mean register arrival moved with the new
leaves. In the match partition the gate is 14 ps faster at the slow corner
than the leaf buffer it replaced, and each gate is hung on the tree level that
keeps 10 ps of hold at its SRAM's inputs, so the lead rose. In the counter the
16 gates at each branch end load it with 34 fF where the 8 leaf buffers took
19 fF, and the gate is 9 ps slower, so the lead fell by up to 5 ps at the slow
corner. The register tree of the counter came out 12.6 ps later at the slow
corner than in release 1.1, from the new placement.

.. list-table:: SRAM clock lead over the mean register arrival, routed (ps)
   :header-rows: 1
   :widths: 34 22 22 22

   * - Partition, corner
     - 1.1
     - 1.2
     - SRAM inputs behind hold buffers, 1.1 and 1.2
   * - match, slow
     - -5.6 to 42.3
     - 7.7 to 61.7
     - 25 and 8
   * - match, fast
     - -19.8 to 22.6
     - -17.4 to 30.8
     -
   * - counter, slow
     - 97.5 to 107.4
     - 92.9 to 106.2
     - 0 and 8
   * - counter, fast
     - 51.6 to 59.8
     - 50.8 to 63.4
     -

A first counter build with SLVT ``ICGx6p67DC`` gates, which switch faster but
take 5.9 fF of clock input each, lost 30 ps of lead at the slow corner: its
branch ends drove 94 fF of gate inputs. Its register files then needed hold
buffers on 254 input pins. The ``ICGx5`` took that back.

The counter's routed ECO stage now does two more things. Scan input paths
kept up to 32 ps of hold at the fast corner behind the hold buffers that repair
set at global route, while their setup missed by up to 21 ps at the slow corner
in the flow and by 36 ps at sign-off. Sign-off times port paths from a register
clocked 17 ps after the flow's mean arrival. The stage therefore takes such
hold buffers to the SLVT flavour, one at a time from the endpoint, while the
endpoint keeps 10 ps of hold and until setup has 25 ps. The flavours share a
footprint, so the wires stay. It swapped 85 buffers. Endpoints below 10 ps of
hold at the fast corner get a delay cell first, where setup can spare 60 ps
(11 cells). Four scan input paths could not spare it and keep 6 to 9 ps in the
flow's own reading, which sign-off reads higher.

.. list-table:: Sign-off slack, ``func`` (ps)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Level
     - setup 1.1
     - setup 1.2
     - hold 1.1
     - hold 1.2
   * - ``acl_match``
     - +66.8
     - +74.0
     - +9.1
     - +14.3
   * - ``acl_counter``
     - +3.9
     - +8.0
     - +8.5
     - +9.3
   * - ``manas_acl``
     - +26.2
     - +27.4
     - +4.5
     - +8.4

Not measured: glitch power (the activity comes from runs without cell delays),
and the slow and fast corners, whose parasitics are the same as the typical
one's.

Closure layout pass of every level
==================================

Runs: ``make acl_match-final acl_match-views``, ``make acl_counter-final
acl_counter-views`` and ``make manas_acl-final`` at 4 threads on the commits
from ``a8fcc27`` to ``c7990e6``, then ``make check-flat`` and quick
``signoff run --only`` checks on the results. Every level was placed and routed
again from its floorplan: the match partition for the 650 ps header budget and
a hold repair margin of 20 ps, the counter for the supply pins of its abstract
(its layout came out as before), and the top for the new RTL of the ring
crossing, its new grid (``runs/manas_acl-ir.rst``) and a clock balance on the
partitions' mean register arrival.

Match partition
---------------

With the header at 650 ps and the hold margin of 10 ps, sign-off's slack check
missed hold by 0.3 ps at the fast corner, on the path from ``scan_in[11]`` into
the first flop of a chain (``u_cfg.u_rx.word[32]``), whose clock leaf is also
the reference of the port delays. The router had read that path at +7.0 ps. The
hold repair now keeps 20 ps, and sign-off reads +9.1 ps of hold and +66.8 ps
of setup (``--only slack,electrical``).

Top: clock balance
------------------

The first run on the new grid closed setup at +15 ps after global routing but
read -31.3 ps after detailed routing, on ``tick`` into ``tick_q``::

    clk_trunk_east/Y (BUFx12f)      39.1  1210.1
    clk_tap_east/Y (BUFx12f)       110.7  1320.8
    tick_q$_DFF_P_/CLK                    1423.9   (west reference 562.8)
                                          -31.3   slack (VIOLATED)

The east band end is fed by one buffer from the north gap over 230 um of wire.
The balance on the global routes had set the east registers 6 ps from the west
ones, and the extracted layout put them 140 ps earlier, because the detailed
router took other layers for that wire. The feed now has a repeater every
70 um (``trunk_step``), which keeps each wire short enough that its delay does
not depend on the layer.

The same run padded 551 port paths for hold against the chip's mean clock
arrival and could not reach 544 of them. The balance had set the top's
registers at the partitions' latest insertion from their timing views, while
the port budgets count from the mean register arrival, which lies about 60 ps
earlier in a partition. The balance now aims at the partitions' mean arrival
from the summary beside each view, so the top's registers sit at the chip's
mean.

The top's synthesis read the partitions' slow views when they existed. A clean
build synthesizes the top before the partitions are laid out, so the clean
checkout of ``make signoff`` gave another top netlist than the incremental
builds of this pass, and another layout. The top now reads the partitions as
black boxes without timing in every build (``tools/README.rst``). After that
change, the top, the match partition and the counter of the incremental build
and of the clean build are the same bytes (DEF and GDS compared).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure (flow, slow corner unless named)
     - first run on the new grid
     - with the top's synthesis reading the views
     - final, black boxes
   * - reference against chip mean at the ECO
     - 504.1 / 459.9 ps
     - 515.4 / 501.6 ps
     - 520.5 / 514.8 ps
   * - port paths below 10 ps, delay cells, left after the ECO
     - 551, 405, 544
     - 187, 187, 0
     - 1, 1, 0
   * - setup after the ECO
     - -10.0 ps
     - +30.4 ps
     - +13.6 ps
   * - hold at the fast corner, flow's own view
     - +8.6 ps
     - +3.8 ps
     - +3.1 ps

Quick sign-off of the middle layout (``--only slack,electrical``): setup
+38.5 ps, hold +8.4 ps, worst slew 232 ps against 320 ps. The run before it,
with M8 every 10 um, met timing but failed the slew limit on one wire across
``u_match1`` (``runs/manas_acl-ir.rst``). The final layout's sign-off figures
are in ``runs/release.rst``.

Flat timing
-----------

``make check-flat`` on the middle layout of the top, every ``acl_match``
instance and ``acl_counter`` with its own parasitics under the top, passed in
all six contexts (the final layout's flat figures are in ``runs/release.rst``):

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Mode, corner
     - top setup / hold (ps)
     - partitions' worst hold (ps)
     - clock insertion (ps)
   * - func slow
     - +37.7 / +18.2
     - +31.5 (counter)
     - 574.1
   * - func typical
     - +107.7 / +22.8
     - \-
     - \-
   * - func fast
     - +139.1 / +9.5
     - \-
     - 349.8
   * - shift slow
     - +593.7 / +7.2
     - +31.5 (counter)
     - 568.8
   * - shift typical
     - +732.6 / +21.9
     - \-
     - 423.2
   * - shift fast
     - +807.3 / +9.5
     - \-
     - \-

At the fast corner every one of the 60 SRAMs has at least 10 ps of hold at its
inputs. The insertion is 574.1 ps against 595 ps, 24.5 ps more than before,
because the partitions' latest registers now stand that much after the top's.

Timing margins
--------------

The counter's 20 worst setup paths at the slow corner fall into two classes.
Fourteen run from a ``scan_in`` port to the ``SI`` pin of the first flop of a
chain (-0.8 to +18.8 ps in the router's view, +3.9 ps at sign-off). Each carries
three or four hold buffers, which the fast corner needs against the port's
minimum delay of 0, and the port's maximum delay of 700 ps leaves only the rest
of the cycle for them.
The other six are the ``flip_*`` outputs (+14.8 ps and more). Every functional
path into a ``D`` pin has at least 84 ps. The first class would move only with
a chain order that puts early-clocked flops at the chain heads; that was not
done, since the bar of positive slack at every corner and mode is met.

The top's worst hold paths in ``shift`` mode at the slow corner are the parser
and scan ports into the ingress registers (``scan_in[1]`` to
``u_ingress.issue_data[7]`` +7.2 ps, ``hdr_len[3]`` +7.5 ps,
``hdr_data[138]`` +7.6 ps). The ECO pads these ports against the chip's mean at
the slow corner in ``func`` mode, and in ``shift`` mode the mean lies a few
picoseconds later. They were at +3.7 ps before this pass.

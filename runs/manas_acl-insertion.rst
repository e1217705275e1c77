manas_acl, clock insertion ECO
==============================

Runs: ``make manas_acl-final`` at commit ``f4962ef``, which reruns the top from
its routed ECO stage, in the build of the release run, then the top's whole
sign-off run and ``make check-own`` there (``runs/release.rst``).

Cause
-----

The release run's flat timing put the latest ``clk`` arrival at 596.7 ps in
``func`` at the slow corner, against 595 ps, at a queue flop of ``u_counter``
behind one of its clock gates. The clock balance sets each partition's mean
register arrival at the top's, and the counter's gated queue flops come about
45 ps after its mean. The counter's pin is reached through four ``BUFx4f``
delay cells, which the balance put there to match the other branches.

Fix
---

The top's routed ECO stage (``flow/manas_acl/eco.tcl``) now estimates each
partition's latest register from its pin's arrival and the
``max_clock_tree_path`` arc of its view, with the constraints' late derate.
Where the estimate passes the limit less a margin, the delay cell at the pin
takes a stronger master, which clocks the pin a few picoseconds earlier and
keeps the balance within half a stage. The view's arc leaves out the branches
behind clock gates: on the release layout it gave the counter 573.1 ps where
flat timing read 596.7 ps, so the margin is 30 ps::

    eco: u_counter latest register 573.1 ps
    eco: u_counter with BUFx12f_ASAP7_75t_R at its pin, latest register 563.5 ps
    eco: u_match2 with BUFx6f_ASAP7_75t_R at its pin, latest register 561.7 ps
    eco: u_match3 with BUFx12f_ASAP7_75t_R at its pin, latest register 563.7 ps

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - release run
     - after the ECO
   * - flat insertion, ``func`` slow, the router's extraction
     - 591.3 ps
     - 581.4 ps
   * - flat insertion, ``func`` slow, sign-off's extraction
     - 596.7 ps
     - 587.0 ps
   * - top setup / hold at sign-off
     - +21.8 / +5.3 ps
     - +21.8 / +5.4 ps

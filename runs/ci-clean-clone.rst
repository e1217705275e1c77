Continuous integration from a clean clone
=========================================

Release 1.4, with the floorplan check reading ``signoff/pending``: ``bash
.ci/run`` with an empty ``HOME`` in a fresh clone of ``f36ff5a`` beside the
specification's lock, with an empty ``build/``, passed (exit 0) in 949 s, 15
minutes 49 seconds, on an otherwise idle machine. The lock check was applied
and passed at every level. The counter's floorplan check printed its listed
item as open and passed::

    open  utilization 58.1% (cells, taps and macros over the core), target 54.0% within 3.0 points (listed in signoff/pending as acl_counter-floorplan-utilization)
    check_floorplan acl_counter: passed but for 1 open item(s) in signoff/pending

Every other check passed as in the run below. The bench took 270 to 413 s
and the mutants 747 to 868 s per level, and the run was about four minutes
longer than the one below, for a cause that was not looked into.

Release 1.4, after the release run: ``HOME= bash .ci/run`` in a fresh clone
of ``68be5dd`` with an empty ``build/`` failed (exit 2) in 713 s, 11 minutes 53
seconds, on an otherwise idle machine, on one check alone. The floorplan check
of the counter's placement stopped at its utilization::

    FAIL  utilization 58.1% (cells, taps and macros over the core), target 54.0% within 3.0 points
    check_floorplan acl_counter: 1 failed

This is the miss that ``signoff/pending`` lists. Since ``.ci/run`` now calls
make with ``-k``, every other check ran and passed: the source checks of the
three levels (lock not applicable outside the specification's folder), the
equivalence of the three levels' netlists with their RTL, early sign-off of
every level, and the match partition's floorplan check.

Release 1.3, after the release run: ``HOME= bash .ci/run`` in a fresh clone
of ``3b555a1`` with an empty ``build/`` passed (exit 0) in 691 s, 11 minutes
31 seconds, on an otherwise idle machine. The checks are those of the run on
``8de5212`` below, with the ECO configurations' lock, design and bench, and
their configurations of ``8238589``.

Release 1.3: ``HOME= bash .ci/run`` in a fresh clone of ``8de5212`` with an
empty ``build/`` passed (exit 0) in 1,029 s, 17 minutes 9 seconds, on a
machine that was also running a whole sign-off of the ECO counter (load
average about 22 on 15 cores). Besides the checks of release 1.2 it applied the
ECO patch to a copy and ran the lock, design and bench checks of
``acl_counter_eco`` and ``manas_acl_eco`` on it, side by side with the three
levels' source checks; both gave ``2 passed; not applicable: lock``, since a
clone outside the specification's folder has no lock to compare. The ECO
configurations' mutants are left to the whole runs of ``make signoff``, since
the counter's alone took 23 minutes in its whole run.

Release 1.2: ``HOME= bash .ci/run`` in a fresh clone of ``d3aadb9`` with an
empty ``build/`` passed (exit 0) in 632 s, 10 minutes 32 seconds, on an
otherwise idle machine. Its equivalence step proved the match partition's
placed netlist, with the SRAM clock gates, equal to the RTL. The earlier runs
follow.

Run: ``HOME= bash .ci/run`` in a fresh clone of commit ``45b1afb`` with an
empty ``build/``, on a machine busy with a whole sign-off run of the top.
It passed (exit 0) in 28 minutes 55 seconds.

Two earlier tries from clean clones failed and were fixed before this one. The
first stopped because no rule made ``build/acl_match/3_place.def`` by name, and
the second because the script that writes the placed netlist of the match
partition did not read the level's setup, which names its SRAM views.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Step
     - Result
   * - lock, design, bench, coverage, mutants, three levels side by side
     - pass at every level: bench 15 or 16 items, coverage 3 of 3, mutants
       2 of 2, in 17 to 27 minutes each
   * - synthesis of the three levels
     - done
   * - flow of both partitions through placement, views from the placement
     - done
   * - floorplan check of both partitions
     - ``check_floorplan acl_match: all passed``, ``check_floorplan
       acl_counter: all passed``
   * - equivalence of each level's netlist with its RTL
     - proved equal at all three levels (exit 0; the checker's lines are in
       ``tools/README.rst``)
   * - early sign-off, match on its placed DEF, counter and top on their
       netlists
     - 3 or 4 checks passed at each level, none failed

The run took longer than the 20 minutes aimed at, because the three mutant
checks shared the machine with a whole sign-off run. The mutant check of the top
is the longest step.


Second run, with the source checks side by side
-----------------------------------------------

Run: ``bash .ci/run`` with an empty ``HOME`` in a fresh clone of commit
``e6229b9``, on a machine that ran a whole sign-off run of the top with 8 jobs
beside it for most of the time. It passed (exit 0) in 33 minutes 44 seconds.
The top's source checks had 7 jobs and each partition's 3.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Level
     - coverage done
     - mutants done
   * - ``manas_acl``, 7 jobs
     - 581 s
     - 1,071 s
   * - ``acl_counter``, 3 jobs
     - 1,366 s
     - 1,677 s
   * - ``acl_match``, 3 jobs
     - 1,360 s
     - 1,955 s

The match partition's mutants were now the longest step, so the jobs were
shared out again as 5 for the top, 5 for the match partition and 4 for the
counter. That share has not been timed, and the 20 minutes aimed at were not
reached in either run; both ran on a loaded machine.


Third run, with the bench built in parts
----------------------------------------

Run: ``HOME= bash .ci/run`` in a fresh clone of commit ``c3532ff`` with an
empty ``build/``, alone on the machine. It passed (exit 0) in 10 minutes
48 seconds (648 s).

Two changes brought it under the 20 minutes aimed at. Every bench run now
runs in a fork of its own. Before, the simulator inlined all twelve runs into
one process, whose one C++ function of about 92,600 lines took some 260 s of a
268 s compile at ``-O1``, and each level builds the bench five times (bench,
two for coverage, two for mutants). Each build now takes about 50 s. Early
sign-off also runs with 4 jobs instead of every core, beside the source
checks. The ``dense`` run left with the extra bench, so every check runs the
twelve design runs alone.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Level
     - bench done
     - coverage done
     - mutants done
   * - ``manas_acl``, 5 jobs
     - 149 s
     - 152 s
     - 477 s
   * - ``acl_counter``, 4 jobs
     - 224 s
     - 230 s
     - 477 s
   * - ``acl_match``, 5 jobs
     - 144 s
     - 149 s
     - 577 s

Mutants in this run, from the twelve design runs alone: match 27 of 30 and
control 18 of 20, counter 29 of 30 and 20 of 20, top 30 of 30 and 19 of 20.

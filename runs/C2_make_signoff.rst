C2: make signoff on the benches of run M1
=========================================

C2 is ``make signoff`` on a fresh clone of commit ``c7c6029``, with an empty
home folder, no build folder, the default eight layout threads and the tool
versions of ``tools/README.rst``. Against C1 (commit ``12c6727``) it carries the benches of run M1 and changes to
documents and report scripts; RTL, constraints and layout scripts are the
same. It synthesized both levels, laid them out to GDS, wrote the slice's
views, ran the sign-off command whole on the slice and then on the top, and
ran the project's own checks on the result. It ended with exit status 0 after
198 minutes, from 12:12 to 15:30 UTC on 2026-12-21.

The clone had no folder of locked limits beside it, so the whole runs report
the lock check as not applicable. The lock check was then run alone on the
same clone with the locked limits beside it (``signoff run ... --only lock``
at each level, each with its own output folder) and passed at both levels:
2 of 2 items each.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS harq_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS harq_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Excerpt of the top's run (the checks that took longest, in seconds from the
run's start):

.. code-block:: text

   PASS  crossings    7 of 7 items passed, 1102 s
   PASS  mutants      2 of 2 items passed, 1134 s
   PASS  lvs          7 of 7 items passed, 3770 s
   PASS  power        3 of 3 items passed, 4746 s
   PASS  slack        45 of 45 items passed, 5750 s
   PASS  drc          3 of 3 items passed, 5818 s
   PASS  grid         7 of 7 items passed, 6967 s
   PASS  macros       11 of 11 items passed, 7812 s
   PASS  ir           2 of 2 items passed, 9318 s
   PASS  routing      6 of 6 items passed, 9904 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s

Figures, from each level's ``report.json``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice
     - Top
   * - Setup at SS (func)
     - +72.3 ps
     - +26.6 ps
   * - Hold at FF
     - +16.5 ps
     - +16.8 ps
   * - Setup at SS (shift)
     - +4,483.8 ps
     - +1,960.8 ps
   * - Static IR drop
     - 0.147%
     - 2.13% (VDD, in ``u_slice3``), 2.20% (VSS, in ``u_slice5``)
   * - Power
     - 46.9 mW
     - 385.0 mW
   * - DRC windows
     - 54 of 266, 0 violations
     - 602 of 3,010, 0 violations
   * - Cells synthesized, placed
     - 33,420, 39,629
     - 21,829, 41,169
   * - Cells at all levels
     -
     - 289,127
   * - Lines and branches covered
     - 100%, 99.1%
     - 99.8%, 97.9%
   * - Mutants caught (all, control)
     - 27 of 30, 20 of 20
     - 28 of 30, 19 of 20

Timing, cell counts, DRC and coverage equal those of C1. The mutant figures
are those that run M1 found with ``--only`` runs, now in whole runs. Power
and IR differ from C1 (47.1 and 386.3 mW, 2.14% and 2.21%) because the
power check takes its activity from a bench run, and the benches of M1 run
other stimulus; the record check kept both within its 2% of
``runs/signoff.csv``.

Own checks
----------

.. code-block:: text

   cells 358201, SLVT 14970, share 4.18% (limit 35%)
   flat func ss: setup WNS 23.6 ps, TNS 0.0 ps; hold WNS 37.3 ps, TNS 0.0 ps
   flat func ff: setup WNS 154.4 ps, TNS 0.0 ps; hold WNS 16.5 ps, TNS 0.0 ps
   flat shift ss: setup WNS 1865.7 ps, TNS 0.0 ps; hold WNS 37.3 ps, TNS 0.0 ps
   flat shift ff: setup WNS 2375.8 ps, TNS 0.0 ps; hold WNS 16.5 ps, TNS 0.0 ps
   PASS keep_out         0 instances, 0 shapes of 0 other signal nets, 0 supply shapes below M8, in the 56.0 x 56.0 um around u_pll
   PASS clk_out ss       1.35 fF (pins 0.50, wire 0.85), at most 20 fF; slew 0.44 ps, at most 30 ps, over 2 pins of _08276_
   PASS drop VDD         1.86 mV (0.27%) at the PLL pins, at most 14.0 mV (2%)
   PASS drop VSS         2.96 mV (0.42%) at the PLL pins, at most 14.0 mV (2%)
   PASS scan shift
   PASS four-state

More DRC windows
----------------

The sign-off command runs the DRC deck on a draw of windows. A second draw
of the top (``signoff run signoff/harq_top.toml --only drc --seed 2 -j 4``,
with its own output folder) ran on C2's layout, beside the whole run:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 11022 s
           note: the deck ran on 602 of the die's 3010 windows; --seed draws others
           note: 477457 markers lie in 16 rules that stock blocks break too, and are not judged

It took 183 minutes at four cores. With the whole run's draw, 1,204 window
draws of the top's 3,010 have passed; the two draws may share windows, and
the windows that neither drew were not checked.

What was not run
----------------

The run did not use ``--record``, so ``runs/signoff.csv`` keeps the figures of
F1 and F5. The clone's netlists and GDS were not compared with those of C1,
whose build folder was not kept when the machine was replaced; the figures
above are the same to the last digit where the inputs are the same.

Run E2: partial sign-off of the ECO eco1's top
==============================================

A build of commit ``0f8ef09`` on a replaced machine (release 1.0 rebuilt to
GDS, then the ECO ``eco1``, its GDS and the hand-off views), followed by
``signoff run signoff/harq_top_eco1.toml --only
lock,structure,design,slack,electrical,clocks,sdc,frozen,goals,crossings -j 3``
in 1,655 s. It is not a sign-off of release 1.1: the verdict is ``SIGNOFF
FAIL``, from the goals check, and most checks were not run.

Verdicts
--------

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  structure    7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  frozen       6 of 6 items passed
   PASS  crossings    7 of 7 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        45 of 45 items passed
   PASS  clocks       13 of 13 items passed
   PASS  sdc          21 of 21 items passed
   ERROR goals        5 of 10 items passed
   SIGNOFF FAIL harq_top_eco1 (not signed off): 9 passed; failed: goals

The goals check failed on five goals whose figures only checks left out of
this run measure (``die_area_um2`` and the four bench figures); its five
goals on the frozen figures passed. The selection of checks was wrong for the
goals check, not the design; a whole run judges them all.

Not run: bench, coverage, mutants, gatesim, size, equiv, rtl, placement,
macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics,
constrained, exceptions, rebuilt, levels, faults, record.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - ``func`` setup at SS, TT, FF
     - +6.1, +92.2, +137.8 ps
   * - ``func`` hold at SS, TT, FF
     - +27.8, +22.4, +16.2 ps
   * - ``shift`` setup at SS, TT, FF
     - +1,894.6, +2,234.7, +2,410.0 ps
   * - ``shift`` hold at SS, TT, FF
     - +37.3, +24.2, +16.8 ps
   * - ``clk_core`` mean arrival at SS, TT, FF
     - 584.4, 444.0, 366.5 ps
   * - Frozen: cells added, removed, resized, moved; nets rerouted
     - 72, 0, 0, 0; 185

Release 1.0's top had +26.6 ps of ``func`` setup at SS in run R1. The ECO's
worst path, from ``event_timeout_id[3]`` into dispatch, lost the 15 ps of the
chip clock window on its input.

Own checks on the same build
----------------------------

``make check_flat_timing check_chip_clock check_pin_tracks clock_report``
passed in 157 s:

* flat timing with the flow's extraction: ``func`` setup +14.6 ps at SS,
  hold +14.8 ps at FF; ``shift`` setup +1,770.9 ps at SS, hold +17.0 ps at
  FF;
* the stand-in chip clock: 21 x ``BUFx4_ASAP7_75t_SL``, offsets +12.1,
  +4.3 and -1.8 ps at SS, TT and FF, worst setup +16.0 ps (SS) and hold
  +27.5 ps (FF);
* ``core_clk`` at the pin: slew 39.6, 26.8 and 19.9 ps at SS, TT and FF;
  high and low 563.5 and 551.3 ps at SS, 574.6 and 571.3 ps at FF;
* the two tracks either side of ``core_clk`` empty.

The checks' bad cases were not run in E2; CI runs them. CI, rehearsed on a
clean clone of ``0f8ef09`` with an empty home, passed 9 steps of 9 in 791 s.

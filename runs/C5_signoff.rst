C5: the slice and the ECO top with the first leaf buffer
========================================================

C5 is a fresh clone of commit ``def571f``, with the locked limits beside it
as CI has them, an empty home folder and no build folder. Against run C4's
commit it carries the first way of run T13, a leaf buffer of its own for
``north_open`` fed from the level of the clock tree above its old leaf, the
new buffer in the frozen check's list, the empty pending list, the proofs of
run M2 and documents. The run rebuilt every level from the sources with the
targets that ``make signoff`` builds (657 s), then ran ``signoff run`` with
``--record`` on the slice (14 jobs) and after it on the ECO top alone (14
jobs), and then ``make own_checks`` with the flat timing on the sign-off's
extraction. The top before the ECO was not signed off again: its netlist and
DEF in this build are byte for byte those of run C4, whose sign-off of it
stands. So are the slice's.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS harq_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL harq_top_eco1 (not signed off): 30 passed; failed: goals; not applicable: antenna, faults, record

The slice took 633 s and the ECO top 5,557 s. The slice's figures are those
of C4. The ECO top passed every check, ``clocks`` included (``north_open``
at 49.2 ps of transition at TT), and failed one of its own goals:

.. code-block:: text

   FAIL  goals        9 of 10 items passed, 0 s
           fail nets_rerouted: 228 (at most 200)

Against C4's ECO, 86 more routed nets of the top changed their wires. The
level of the tree that now fed the new buffer, ``clknet_9_7__f_clock_trunk_5``,
carries the tree's rule of double spacing, and routing it again among the
routed nets moved its neighbours. Run T13 records the second way, which hangs
the buffer on the old leaf, and run C6 signs it off.

Figures of the ECO top, from its ``report.json``: setup +1.3 ps at SS and
hold +7.9 ps at FF (``func``), static IR drop 2.135% at ``VDD`` and 2.225% at
``VSS``, 386.9 mW, coverage 100% of lines and 99.0% of branches, mutants 27
of 30 and 19 of 20, DRC on 602 of 3,010 windows with no marker, 42,422
placed cells, 0 cells moved, removed or resized and 67 added (at most 80).

The own checks passed (exit status 0): flat timing setup +1.4 ps (``func``,
SS) and hold +7.7 ps (FF), 373,014 cells with an SLVT share of 2.23%, the
PLL checks, scan shift, four-state simulation, hand-off timing, the chip
clock window and the pin tracks, on this layout of the ECO top.

C1: make signoff from a clean checkout
======================================

C1 is ``make signoff`` on a fresh clone of commit ``12c6727``, with an empty
home folder, no build folder and the default eight layout threads. It
synthesized both levels, laid them out to GDS, wrote the slice's views, ran the
sign-off command on the slice and then on the top, and ran the project's own
checks on the result, with the flat timing reading the sign-off's extraction.
It ended with exit status 0 after 209 minutes.

Rebuild
-------

The layouts came out the same as those of F1 (slice) and F5 (top), which were
built step by step in a working tree. For both levels the routed netlist and
DEF are identical byte for byte, and the GDS files hold the same layout
(KLayout's layout comparison). The GDS files differ only in the time stamps
that GDS records.

.. list-table::
   :header-rows: 1

   * - Step
     - Minutes
   * - Synthesis of the slice
     - 0.3
   * - Slice layout, GDS and views
     - 3.3
   * - Synthesis of the top
     - 0.4
   * - Top layout, GDS and views
     - 9.1
   * - Sign-off of the slice
     - 18
   * - Sign-off of the top
     - 170
   * - Own checks
     - 8

The top's sign-off shared the machine with other jobs for much of its time.
Its routing check is the longest step.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS harq_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS harq_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The figures are those of F1 and F5:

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
     - 2.14% (VDD), 2.21% (VSS), inside the slices
   * - Power
     - 47.1 mW
     - 386.3 mW
   * - DRC windows
     - 54 of 266
     - 602 of 3,010
   * - Cells synthesized, placed
     - 33,420, 39,629
     - 21,829, 41,169
   * - Mutants caught (all, control)
     - 26 of 30, 18 of 20
     - 27 of 30, 16 of 20

The mutant figures are those of the benches of ``12c6727``. The benches were
strengthened afterwards (run M1). The top's levels check found the slice's
run of C1 to say PASS on the same GDS and RTL.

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
   PASS drop VSS         2.97 mV (0.42%) at the PLL pins, at most 14.0 mV (2%)
   PASS scan shift
   PASS four-state

More DRC windows
----------------

The sign-off command runs the DRC deck on a draw of windows. Two more draws of
the slice (``--only drc --seed 2`` and ``--seed 3``, 54 windows each) passed
on C1's layout. A draw of the top with ``--seed 2`` on C1's layout was cut
off when the machine stopped, before it reported; the same draw passed on the
layout of run C2.

What was not run
----------------

The run did not use ``--record``, so ``runs/signoff.csv`` keeps the figures of
F1 and F5, which are the same. The benches of run M1 came after C1; run C2
ran them whole.

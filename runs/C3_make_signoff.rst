C3: make signoff against the locked limits with the outline goals
=================================================================

C3 is ``make signoff SIGNOFF_FLAGS=--record`` on a fresh clone of commit
``60235a4``, with the locked limits beside the clone as CI has them, an empty
home folder, no build folder, the default eight layout threads and the tool
versions of ``tools/README.rst``. Against C2 (commit ``c7c6029``) the commit
carries the locked limits with the outline goals on die area, the PLL views
generated again and compared under ``rebuilt``, the hand-off views in
``build/views`` with their own timing check, and documents. RTL, constraints
and layout scripts are the same. The run synthesized both levels, laid them
out to GDS, wrote the hand-off views, ran the sign-off command whole on the
slice and then on the top, each with ``--record``, and ran the project's own
checks. It ended with exit status 0 after 192 minutes, from 16:41 to 19:53
UTC on 2026-12-21.

Both levels rebuilt to the netlists and DEF of C2, byte for byte, and to GDS
files that hold the same layout (KLayout's layout comparison); they differ
only in GDS time stamps. C2's netlists and DEF are those of runs F1 and F5.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS harq_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS harq_top: 30 passed; not applicable: frozen, antenna, faults, record

The checks that C2 left not applicable now run: ``lock`` at both levels,
``goals`` at the slice and ``rebuilt`` at the top. ``record`` is not
applicable in a run that writes the record.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 1491 s
   PASS  drc          3 of 3 items passed, 4658 s
   PASS  slack        45 of 45 items passed, 5206 s
   PASS  ir           2 of 2 items passed, 7397 s
   PASS  routing      6 of 6 items passed, 8853 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared

The goals read ``24703 (at most 24950)`` for the slice's die area and
``2.9325e+05 (at most 2.962e+05)`` for the top's, beside the top's four bench
goals. ``rebuilt`` compared the committed PLL LEF and three Liberty files with
those that ``pll/make_views.py`` wrote under ``build/pll``, with no entry
differing.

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
   * - Die area
     - 24,703 um2 (187.488 x 131.760 um)
     - 293,246 um2 (853.848 x 343.440 um)
   * - Placed cells, synthesized cells
     - 39,629, 33,420
     - 41,169, 21,829
   * - Power at TT
     - 46.9 mW
     - 385.0 mW
   * - Static IR drop, VDD and VSS
     - 0.144% and 0.147%
     - 2.13% and 2.20%
   * - Lines and branches covered
     - 100% and 99.1%
     - 99.8% and 97.9%
   * - Mutants caught, all and control
     - 27 of 30, 20 of 20
     - 28 of 30, 19 of 20
   * - DRC windows
     - 54 of 266, no marker
     - 602 of 3,010, no marker

The record, ``runs/signoff.csv``, changes from F1's and F5's figures in the
power alone: the slice's from 47.08 to 46.91 mW and the top's from 386.29 to
384.98 mW, since the power check's activity comes from the benches of run M1.

Own checks
----------

All passed in the same run, after the sign-off, with the flat timing on the
sign-off's extraction:

.. code-block:: text

   flat func ss: setup WNS 23.6 ps, TNS 0.0 ps; hold WNS 37.3 ps, TNS 0.0 ps; 32 s
   flat func ff: setup WNS 154.4 ps, TNS 0.0 ps; hold WNS 16.5 ps, TNS 0.0 ps; 36 s
   flat shift ss: setup WNS 1865.7 ps, TNS 0.0 ps; hold WNS 37.3 ps, TNS 0.0 ps; 36 s
   flat shift ff: setup WNS 2375.8 ps, TNS 0.0 ps; hold WNS 16.5 ps, TNS 0.0 ps; 35 s
   cells 358201, SLVT 14970, share 4.18% (limit 35%)
   PASS keep_out         0 instances, 0 shapes of 0 other signal nets, 0 supply shapes below M8, in the 56.0 x 56.0 um around u_pll
   PASS clk_out ss       1.35 fF (pins 0.50, wire 0.85), at most 20 fF; slew 0.44 ps, at most 30 ps, over 2 pins of _08276_
   PASS drop VDD         1.86 mV (0.27%) at the PLL pins, at most 14.0 mV (2%); worst over the grid 5.54 mV (0.79%); 279 mW from 270 sources
   PASS drop VSS         2.96 mV (0.42%) at the PLL pins, at most 14.0 mV (2%); worst over the grid 4.30 mV (0.61%); 279 mW from 270 sources
   PASS chain 15: 4529 flops, inverting, 1200 bits intact
   PASS scan shift
   PASS four-state
   harq_top    func   ss     setup       24.9      26.6    -1.7
   4 constraint files read, 24 figures compared, tolerance 5.0 ps
   PASS hand-off timing

The hand-off timing check read only ``build/views``, as in run H1, and its 24
figures are those of H1. The extraction handed off (``L.ss.rcx.spef``) equals
the sign-off's ``SS.spef`` of each level but for the date line, and the
sign-off's SS and FF files are the same file, since the kit has one RC set.

Not run
-------

* The sign-off's release runs (``signoff run --release``) were not part of
  this run, since a run that writes the record cannot be a release run. The
  slice's was run afterwards on C3's clone and build, with the record that C3
  wrote, in an output folder of its own, and passed in 14 minutes:
  ``SIGNOFF PASS harq_slice: 29 passed; not applicable: frozen, antenna,
  rebuilt, levels, faults``, with ``record`` at 20 of 20 items. The top's
  release run, about two and a half hours, has not been run.
* DRC covered the windows that the whole runs drew, 54 of the slice's 266 and
  602 of the top's 3,010. Other draws are listed in the README.
* The cases of the own checks (``make own_check_cases``) were not part of
  this run. The new case, ``check_handoff_timing_case``, was seen to fail as
  it must in run H1.

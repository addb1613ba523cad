C4: make signoff of release 1.2 with the record
===============================================

C4 is ``make signoff SIGNOFF_FLAGS=--record`` on a fresh clone of commit
``037dba7``, with the locked limits beside the clone as CI has them, an empty
home folder, no build folder, the default eight layout threads and the tool
versions of ``tools/README.rst``. Against release 1.1 the commit carries the
repaired RTL and benches of run B2, the PLL's dedicated straps, the clock
tree and ECO changes of run T12, the CI steps of the top that is handed off,
and documents. The run synthesized both levels, laid them out to GDS, applied
the ECO ``eco1`` to the routed top, wrote the hand-off views, and ran the
sign-off command on the slice and then on both tops side by side. It started
at 01:03 UTC on 2026-12-23.

The ECO top's sign-off died about 22 minutes into its run, at 01:25, with no
verdict: the kernel killed it for lack of memory while two of our own runs
(a partial sign-off and own checks on another build) shared the machine with
the two tops' sign-offs. The top before the ECO finished, and ``make`` then
ran the own checks, two of which failed for want of the ECO top's sign-off
output. ``make`` ended with exit status 2 after 6,229 s. We then ran
``signoff run signoff/harq_top_eco1.toml --record -j 14`` alone on the same
clone and build, at 02:56, and after it ``make own_checks`` as ``make
signoff`` runs them. Its log replaced the killed one, which is kept beside
the build. The layouts are those of the last build of run T12, rebuilt from
the same sources.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS harq_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS harq_top: 30 passed; not applicable: frozen, antenna, faults, record
   SIGNOFF FAIL harq_top_eco1 (not signed off): 30 passed; failed: clocks; not applicable: antenna, faults, record

The ECO top's run took 5,378 s alone with 14 jobs. Its one failure:

.. code-block:: text

   FAIL  clocks       11 of 13 items passed, 4586 s
           fail slew/func/TT: 75.892 ps (at most 60), north_open$_DFF_P_/CLK; 1 of 6444 pins over
           fail slew/shift/TT: 75.892 ps (at most 60), north_open$_DFF_P_/CLK; 1 of 6444 pins over

``north_open`` is the register of the ECO that opens the north port
handshakes. The ECO moves it next to its output gates, whose paths to the pins
are short of time, and it keeps its trunk clock, whose wire then runs to it.
Run T12 records the two fixes tried after C4. Neither kept setup, so the item
stands in ``signoff/pending``. The longest checks of the two tops:

.. code-block:: text

   harq_top (beside the killed run):
   PASS  mutants      2 of 2 items passed, 1489 s
   PASS  slack        45 of 45 items passed, 3190 s
   PASS  drc          3 of 3 items passed, 4085 s
   PASS  ir           2 of 2 items passed, 4566 s
   PASS  routing      6 of 6 items passed, 4958 s
   harq_top_eco1 (alone):
   PASS  mutants      2 of 2 items passed, 1121 s
   PASS  slack        45 of 45 items passed, 3126 s
   PASS  ir           2 of 2 items passed, 3529 s
   PASS  goals        10 of 10 items passed, 0 s

Figures, from each level's ``report.json``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice
     - Top before the ECO
     - Top handed off (ECO)
   * - Setup at SS (func)
     - +62.1 ps
     - +19.6 ps
     - +0.9 ps
   * - Hold at FF (func)
     - +14.4 ps
     - +17.5 ps
     - +9.7 ps
   * - Setup at SS (shift)
     - +4,482.4 ps
     - +1,893.2 ps
     - +1,868.8 ps
   * - Static IR drop, worst rail
     - 0.281%
     - 2.225%
     - 2.135% (VDD), 2.225% (VSS)
   * - Power
     - 47.1 mW
     - 386.8 mW
     - 386.9 mW
   * - Coverage, lines and branches
     - 100%, 99.4%
     - 99.8%, 98.3%
     - 100%, 99.0%
   * - Mutants caught, all and control
     - 27 of 30, 20 of 20
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20
   * - Die area
     - 24,874 um2
     - 295,026 um2
     - 295,026 um2
   * - Placed cells
     - 41,324
     - 42,355
     - 42,421
   * - DRC windows drawn, markers
     - 54 of 266, none
     - 602 of 3,010, none
     - 602 of 3,010, none

The goals read 24,874 um2 (at most 24,950) for the slice's die area and
295,026 um2 (at most 296,200) for each top's, beside the tops' four bench
goals and the ECO's goals on the frozen layout. The ECO's goals read 0 cells moved, removed or resized, 66 added (at most 80) and 141 nets routed again (at most 200). The slice's
outline is 76 um2 inside its goal, because the rebuild walker's write-back
added 289 registers to each slice.

Surviving mutants
-----------------

The slice keeps its three known survivors (``runs/M1_mutant_survivors.rst``).
The ECO's top sample left four, two of them in the repaired rebuild walker:

* ``back_first`` stuck at 0 in the write-back's bank request (control). It
  was first taken for a gap in the top bench. Run M2 proved it equal to the
  design from reset: ``back_first`` is never high while ``back_rest`` is low,
  so the request does not change, and no test can catch it.
* ``back_total[23]`` stuck at 0, a high bit of a list's total size that no
  bench list reaches.
* The allocator's bank wrap and a reset value of the append engine that is
  never read, as in run M1.

Own checks
----------

``make own_checks`` ran after the ECO top's second sign-off, on the same
build, with the flat timing on the sign-off's extraction, and passed (exit
status 0; in the first pass, beside the killed run, the flat timing and the
hand-off timing had failed for want of that sign-off's output):

.. code-block:: text

   cells 373013, SLVT 8316, share 2.23% (limit 35%)
   flat func ss: setup WNS 1.3 ps, TNS 0.0 ps; hold WNS 21.8 ps, TNS 0.0 ps
   flat func ff: setup WNS 147.7 ps, TNS 0.0 ps; hold WNS 9.3 ps, TNS 0.0 ps
   flat shift ss: setup WNS 1765.4 ps, TNS 0.0 ps; hold WNS 36.9 ps, TNS 0.0 ps
   flat shift ff: setup WNS 2299.7 ps, TNS 0.0 ps; hold WNS 16.4 ps, TNS 0.0 ps
   PASS straps           30 M9 straps on 4 supply bars through 30 vias, 0 passing across the keep-out, 0 other supply shapes in it
   PASS drop VDD         2.47 mV (0.35%) at the PLL pins, at most 14.0 mV (2%)
   PASS drop VSS         5.06 mV (0.72%) at the PLL pins, at most 14.0 mV (2%)
   PASS scan shift       slice 2 chains of 4,248 flops, top 16 chains of 4,633 to 4,667
   PASS four-state
   PASS hand-off timing  24 figures compared, largest difference 0.8 ps (top func TT)
   PASS chip clock ss, tt, ff   22 x BUFx4_ASAP7_75t_SL, offsets +13.1, +4.3, -1.1 ps
   PASS core_clk: its cleared tracks are empty

Of the own checks' bad cases only the PLL check's ran on this build (``make
check_pll_case``), and it passed by rejecting each damaged copy, the new one
with a mesh strap laid across the PLL again included::

   FAIL straps           31 M9 straps on 4 supply bars through 30 vias, 1 passing across the keep-out, 0 other supply shapes in it

Not run or not judged
---------------------

* The release run with the sign-off's release bars was not made for release
  1.2, and the ECO top's ``clocks`` check fails, as above.
* ``make own_check_cases`` was not run whole on this build, only the PLL
  check's case.
* The two tops' sign-offs side by side need most of the machine's 47 GB; the
  killed run shows that nothing else may run beside them.
* DRC is judged on the sign-off's draw of windows (54 of 266 in the slice and
  602 of 3,010 at each top); windows that no draw took were not checked.
* The other figures that the sign-off marks as estimates stay so: SRAM timing
  on the kit's typical-only view, and SRAM power from the stated figures.

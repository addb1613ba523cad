R1: release 1.0
===============

Release 1.0 of the HARQ buffer manager is commit ``aad70da``. Run R1 is
``make signoff SIGNOFF_FLAGS=--release`` on a fresh clone of that commit, with
the locked limits beside the clone as CI has them, an empty home folder, no
build folder, the default eight layout threads and the tool versions of
``tools/README.rst``. The run synthesized both levels, laid them out to GDS,
wrote the hand-off views, ran the sign-off command whole on the slice and then
on the top, each with ``--release``, and ran the project's own checks. It ended
with exit status 0 after 204 minutes, from 21:04 UTC on 2026-12-21 to 00:28
UTC on 2026-12-22.

``--release`` applies the sign-off's release bars: nothing may be open, and
the ``record`` check compares each recorded figure with ``runs/signoff.csv``,
which run C3 wrote at ``d32e009``. Against C3 (commit ``60235a4``) the
release commit changes the cell breakdown script, the record and documents;
RTL (frozen at ``073a321``), constraints, layout scripts and settings are
the same.

Both levels rebuilt to the synthesized netlists, routed netlists and DEF of
C3, byte for byte, and to GDS files that hold the same layout (KLayout's
layout comparison). Of the hand-off views in ``build/views``, the Liberty,
LEF, netlists, SDC, the layout tool's SPEF and the PLL's views equal C3's byte
for byte; the sign-off's extraction differs in its date line alone, and the
GDS in its time stamps alone. C3's layouts are those of runs F1 (slice) and F5
(top).

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS harq_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS harq_top: 31 passed; not applicable: frozen, antenna, faults

Beside C3's checks, ``record`` now runs, at both levels:

.. code-block:: text

   harq_slice
   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   harq_top
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 1480 s
   PASS  drc          3 of 3 items passed, 5481 s
   PASS  slack        45 of 45 items passed, 6048 s
   PASS  ir           2 of 2 items passed, 9277 s
   PASS  routing      6 of 6 items passed, 9941 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s

The slice took 15 minutes and the top 166. The release bars raised nothing:
``signoff/pending`` is empty, and no check failed at either level. The figures
lines that the sign-off printed:

.. code-block:: text

   harq_slice: synth_cells=33420 die_area_um2=24703 core_area_um2=24019 cell_area_um2=6004.5
     wire_length_um=3.6213e+05 power_mw=46.913 period_ns=1.1765 setup_slack_ns=0.0723
     hold_slack_ns=0.016521 timed_endpoints=43098 exceptions=1 excepted_endpoints=0
   harq_top: bench_egress_per_cycle=1 bench_free_per_cycle=1 bench_nack_latency_cycles=10
     bench_events_per_cycle=3 synth_cells=21829 die_area_um2=2.9325e+05 core_area_um2=2.9066e+05
     cell_area_um2=5383 wire_length_um=7.6696e+05 power_mw=384.98 period_ns=10
     setup_slack_ns=0.026578 hold_slack_ns=0.016799 timed_endpoints=35510 exceptions=9
     excepted_endpoints=82 max_delays_ns=3.176

The slice's line also carries its six append bench figures (1 cycle a segment
in five runs, 6 in the interleaved run). ``period_ns`` of the top is that of
its slowest clock, the 100 MHz reference.

Figures, from each level's ``report.json``; they are C3's, to the digits
given:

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
     - 24,703 um2 (goal at most 24,950)
     - 293,246 um2 (goal at most 296,200)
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

Own checks
----------

All passed in the same run, after the sign-off, with the flat timing on the
sign-off's extraction:

.. code-block:: text

   flat func ss: setup WNS 23.6 ps, TNS 0.0 ps; hold WNS 37.3 ps, TNS 0.0 ps; 39 s
   flat func ff: setup WNS 154.4 ps, TNS 0.0 ps; hold WNS 16.5 ps, TNS 0.0 ps; 39 s
   flat shift ss: setup WNS 1865.7 ps, TNS 0.0 ps; hold WNS 37.3 ps, TNS 0.0 ps; 34 s
   flat shift ff: setup WNS 2375.8 ps, TNS 0.0 ps; hold WNS 16.5 ps, TNS 0.0 ps; 30 s
   cells 358201, SLVT 14970, share 4.18% (limit 35%)
   PASS keep_out         0 instances, 0 shapes of 0 other signal nets, 0 supply shapes below M8, in the 56.0 x 56.0 um around u_pll
   PASS clk_out ss       1.35 fF (pins 0.50, wire 0.85), at most 20 fF; slew 0.44 ps, at most 30 ps, over 2 pins of _08276_
   PASS clk_out ff       1.46 fF (pins 0.61, wire 0.85), at most 20 fF; slew 0.49 ps, at most 30 ps, over 2 pins of _08276_
   PASS drop VDD         1.86 mV (0.27%) at the PLL pins, at most 14.0 mV (2%); worst over the grid 5.54 mV (0.79%); 279 mW from 270 sources
   PASS drop VSS         2.96 mV (0.42%) at the PLL pins, at most 14.0 mV (2%); worst over the grid 4.30 mV (0.61%); 279 mW from 270 sources
   PASS every scan flop of harq_slice lies on one of its 2 chains
   PASS every scan flop of harq_top lies on one of its 16 chains
   PASS scan shift
   PASS four-state
   harq_top    func   ss     setup       24.9      26.6    -1.7
   4 constraint files read, 24 figures compared, tolerance 5.0 ps
   PASS hand-off timing

The hand-off timing check read only ``build/views``; its 24 figures equal
C3's, the largest difference being the top's func setup at SS, +24.9 ps on
the views against the sign-off's +26.6 ps.

Bad cases of the own checks
---------------------------

``make own_check_cases`` ran afterwards on R1's clone and build, from 00:28
to 00:35 UTC, and ended with exit status 0: each own check failed, as it must,
on its bad input.

.. code-block:: text

   check_slvt_case             SLVT SHARE FAIL (66.67% of a netlist of 54 cells, limit 35%)
   check_flat_timing_case      FAIL flat timing func ss (a faster core clock); FAIL unannotated nets (the slice's SPEF on the top)
   check_pll_case              FAIL keep_out (a probe net beside the PLL), clk_out ss and ff (23.21 and 27.53 fF, ten BUFx24 loads added); FAIL drop VDD 7.60% (sources moved away)
   check_scan_shift_case       rejected the swap, cut and reset cases of harq_slice and the swap case of harq_top
   check_four_state_case       rejected a register without reset (egress_valid unknown at 100.848 ns)
   check_handoff_timing_case   FAIL harq_slice func ss hold: -118.4 ps against the sign-off's 45.1 ps (reference pins removed)

DRC draws
---------

The sign-off's DRC runs its deck on a draw of windows. Beside the whole runs'
draw (the default seed, the same windows in C3 and R1), the top's GDS of C3,
which equals R1's layout, passed a third draw: ``signoff run
signoff/harq_top.toml --only drc --seed 3 -j 5`` in an output folder of its
own, started during R1 at a lower priority, 162 minutes. It read 602 of the
3,010 windows with no marker (``SIGNOFF PARTIAL``, since ``--only`` is no
sign-off):

.. code-block:: text

   PASS  drc          3 of 3 items passed, 9721 s
   note: the deck ran on 602 of the die's 3010 windows; --seed draws others

The draws overlap, and windows that no draw took were not checked. The top
has now passed the draws of the default seed, seed 2 (on C2) and seed 3; the
slice those of the default seed, seed 2 and seed 3 (on C1).

CI
--

CI is not part of R1. The landing of the release commit ``aad70da`` passed
CI in 1,102 s.

Not run
-------

* A tag ``v1.0`` was set on ``aad70da`` in the working repository, but the
  landed repository holds no tag. Release 1.0 is named by its commit.
* SRAM timing rests on the kit's typical-only SRAM view, so paths through the
  SRAMs are estimates, as the sign-off notes.
* Windows that no DRC draw took were not checked.
* Area and power recovery was not tried; the corrected size of about 358,000
  cells as placed is the design note's (Cell count), against the estimate of
  about 206,000.
* Six mutants survive (``runs/M1_mutant_survivors.rst``).

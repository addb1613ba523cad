Runs
====

Each row is one run that reached the stage given. Timing is at SS for setup
and at FF for hold, in ps. Runs P1 to T11 were made on netlists of the first
RTL; F1 is the build of commit ``fffb3ec``, F2 that of ``a6e3238``, F3 that
of ``24e96fb``, F4 that of ``d489643``, G that of ``4fce68d`` and F5 that of
``6ee12f2``, as their records say. C1 is ``make signoff`` on a clean
checkout of ``12c6727``, which rebuilt F1 and F5, and C2 the same on
``c7c6029``, with the benches of M1. H1 times the hand-off views of C2's
layouts on their own, at ``ad76c26``. C3 is ``make signoff`` on a clean
checkout of ``60235a4`` with the locked limits beside it and the outline
goals, which wrote ``signoff.csv``. R1 is the release run, ``make signoff``
with the sign-off's release bars on a clean checkout of ``aad70da``, release
1.0, which rebuilt C3's layouts. E1 is the ECO ``eco1`` of release 1.0,
which forwards the core clock, on release 1.0 rebuilt from its sources, at
the commit that its record names. B2 holds the bench runs of three RTL
repairs, T12 the layout of both levels from the repaired RTL with the ECO on
the new top, and C4 is ``make signoff`` with the record on a clean checkout
of ``037dba7``, which rebuilt T12's last layouts, with the ECO top's sign-off
run again on the same build after the kernel killed it. T13 gives
``north_open`` a clock buffer of its own, M2 proves a surviving mutant equal
to the design, C5 rebuilds every level on a clean checkout of ``def571f`` and
signs off the slice and the ECO top with the record, and C6 signs off the ECO
top again on C5's clone after the second way of T13, at ``4fed2c8``. T14 lays
both levels and the ECO out again after the write-back repair of ``cd5f632``,
M3 proves the equal mutant of the repaired RTL, and C7 is ``make signoff``
with the record on a clean checkout of ``c8e4949``, whose ECO top's sign-off
the kernel killed. C8 signs off the ECO top of ``73e9160`` alone in a
development build and had not ended at a stop. C9 is ``make signoff`` with
the record on a clean checkout of ``3c35297``, release 1.3, and signed off
every level. Area is the die. The top's rows up to C1
give 293,232 um2, which its outline of 853.848 by 343.440 um does not give;
C2's row gives 293,246 um2, the DEF's outline as the sign-off reads it.

RTL freeze
----------

The RTL is frozen at commit ``073a321``, the RTL of run F2. Its last change
came from a failing test, the four-state simulation of the routed top. From
here on an RTL change needs a reason from a report, a review or a failing
test, and the run record that shows it. Coverage from the sign-off command's
bench runs is part of CI from this point.

Three defects found at the ports changed the RTL after the freeze, at
commits ``bc43695``, ``ba956f2`` and ``2d83a12``. Each has a bench run that
fails on the RTL before it and passes after it (run B2).

Table
-----

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow (edges)
     - Router DRC
     - Area (um2)
     - Record
   * - P1
     - slice
     - placement
     - +49.5
     - 0
     - +8.9
     - 0
     - 
     - 23,911
     - P1_first_placement
   * - P1
     - top
     - placement
     - -228.7
     - -1,150
     - +25.8
     - 0
     - 
     - 285,454
     - P1_first_placement
   * - S1
     - slice
     - route
     - +7.5 (placement)
     - 
     - 0.0
     - 50
     - 0
     - 24,018
     - S_slice_routing
   * - S2
     - slice
     - GDS
     - +70.7
     - 0
     - +11.3
     - 2
     - 0
     - 24,018
     - S_slice_routing
   * - S3
     - slice
     - GDS
     - +53.8
     - 0
     - +16.8
     - 2
     - 0
     - 24,018
     - S_slice_routing
   * - S5
     - slice
     - GDS, partial sign-off
     - +73.7
     - 0
     - +16.5
     - 0
     - 0
     - 24,018
     - S_slice_routing
   * - T1 to T3
     - top
     - route
     - 
     - 
     - 
     - 
     - 136
     - 285,454
     - T_top_routing
   * - T4
     - top
     - CTS
     - -254
     - 
     - 
     - 
     - 
     - 285,454
     - T_top_routing
   * - T10
     - top
     - GDS
     - -88.0
     - -203
     - +18.2
     - 18
     - 0
     - 285,454
     - T_top_routing
   * - T11
     - top
     - GDS
     - -180.9
     - -670
     - +17.3
     - 9
     - 0
     - 285,454
     - T_top_routing
   * - F1
     - slice
     - GDS, sign-off
     - +72.3
     - 0
     - +16.5
     - 0
     - 0
     - 24,703
     - F1_both_levels
   * - F1
     - top
     - GDS, partial sign-off
     - +0.8 (layout tool)
     - 0
     - +17.9
     - 18
     - 0
     - 293,232
     - F1_both_levels
   * - F2
     - top
     - GDS, flat timing
     - +11.1
     - 0
     - +17.0
     - 0
     - 0
     - 293,232
     - F2_top_shift
   * - F3
     - top
     - GDS, flat timing
     - +1.5
     - 0
     - +17.0
     - 0
     - 0
     - 293,232
     - F4_top_signoff
   * - F4
     - top
     - GDS, sign-off
     - +2.8 (flat)
     - 0
     - +17.0
     - 0
     - 0
     - 293,232
     - F4_top_signoff
   * - G
     - top
     - GDS, sign-off
     - +26.6 (flat, sign-off extraction)
     - 0
     - +16.5
     - 0
     - 0
     - 293,232
     - F5_top_signoff
   * - F5
     - top
     - GDS, sign-off
     - +23.6 (flat, sign-off extraction)
     - 0
     - +16.5
     - 0
     - 0
     - 293,232
     - F5_top_signoff
   * - C1
     - both
     - GDS, sign-off
     - +23.6 (flat, sign-off extraction)
     - 0
     - +16.5
     - 0
     - 0
     - 293,232
     - C1_make_signoff
   * - M1
     - both
     - bench, mutants, gatesim
     - 
     - 
     - 
     - 
     - 
     - 
     - M1_mutant_survivors
   * - C2
     - both
     - GDS, sign-off
     - +23.6 (flat, sign-off extraction)
     - 0
     - +16.5
     - 0
     - 0
     - 293,246
     - C2_make_signoff
   * - H1
     - both
     - hand-off views
     - +24.9 (top, views alone)
     - 
     - +16.8 (top, views alone)
     - 
     - 
     - 
     - H1_handoff_views
   * - C3
     - both
     - GDS, sign-off, views
     - +23.6 (flat, sign-off extraction)
     - 0
     - +16.5
     - 0
     - 0
     - 293,246
     - C3_make_signoff
   * - R1
     - both
     - GDS, release sign-off, views
     - +23.6 (flat, sign-off extraction)
     - 0
     - +16.5
     - 0
     - 0
     - 293,246
     - R1_release
   * - E1
     - top
     - ECO to GDS, views, trial sign-off
     - +14.9 (layout tool)
     - 0
     - +17.2
     - 0
     - 0
     - 293,246
     - E1_eco1
   * - E2
     - top
     - ECO's partial sign-off (lock, structure, design, frozen, crossings, electrical, slack, clocks, sdc; goals failed on figures of checks left out)
     - +6.1 (sign-off)
     - 0
     - +16.2
     - 
     - 
     - 293,246
     - E2_eco1_partial
   * - B2
     - both
     - bench runs of the repaired RTL
     - 
     - 
     - 
     - 
     - 
     - 
     - B2_defect_repairs
   * - T12
     - top
     - new layout and ECO
     - +6.8 (ECO, layout tool)
     - 0
     - +8.3
     - 0
     - 0
     - 
     - T12_top_timing_eco
   * - C4
     - both
     - GDS, sign-off with the record, views (ECO top: clocks failed)
     - +1.3 (flat, sign-off extraction)
     - 0
     - +9.3
     - 0
     - 0
     - 295,026
     - C4_make_signoff
   * - T13
     - top
     - ECO with a leaf buffer for ``north_open``, partial sign-off (slack, frozen, clocks)
     - +1.3 (sign-off)
     - 0
     - +7.9
     - 
     - 
     - 295,026
     - T13_north_open_clock
   * - M2
     - slice RTL
     - proof of an equal mutant
     - 
     - 
     - 
     - 
     - 
     - 
     - M2_equal_mutant
   * - C5
     - both
     - GDS, sign-off of the slice and the ECO top with the record, views (ECO top: one goal failed)
     - +1.4 (flat, sign-off extraction)
     - 0
     - +7.7
     - 0
     - 0
     - 295,026
     - C5_signoff
   * - C6
     - top
     - ECO to GDS, sign-off of the ECO top with the record, views
     - +0.9 (flat, sign-off extraction)
     - 0
     - +9.6
     - 0
     - 0
     - 295,026
     - C6_eco1_signoff
   * - T14
     - both
     - new layout of both levels and the ECO after the write-back repair, partial sign-off of the ECO top (slack, frozen, clocks, goals)
     - +10.5 (sign-off)
     - 0
     - +7.6
     - 
     - 
     - 
     - T14_top_after_write_back_repair
   * - M3
     - slice RTL
     - proof of an equal mutant after the write-back repair
     - 
     - 
     - 
     - 
     - 
     - 
     - M3_equal_mutant
   * - C7
     - both
     - GDS, sign-off of the slice and the top before the ECO with the record, views (ECO top's sign-off killed, pin track check failed)
     - +14.9 (top before the ECO, sign-off)
     - 0
     - +9.5
     - 
     - 
     - 295,026
     - C7_make_signoff
   * - C8
     - top
     - sign-off of the ECO top alone, not ended (routing and goals missing)
     - +10.5 (sign-off)
     - 0
     - +7.6
     - 
     - 
     - 295,026
     - C7_make_signoff
   * - C9
     - both
     - GDS, sign-off of all three levels with the record, views, own checks
     - +5.5 (flat, sign-off extraction)
     - 0
     - +8.5
     - 0
     - 0
     - 295,026
     - C9_make_signoff

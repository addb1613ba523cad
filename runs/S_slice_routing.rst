S1 to S5: first routing of the slice
====================================

The slice went to GDS five times on the netlists of 14:43 (S1, S2) and 15:00
(S3 to S5), both from the first slice RTL. Figures are sign-off's or the
flow's at SS after extraction unless the table says otherwise.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - WNS / TNS (ps)
     - Hold (ps)
     - Overflow
     - Router DRC
     - Cause and fix
   * - S1
     - route
     - +7.5 (placement estimate)
     - 0.0
     - 50 edges
     - 0
     - Filling failed for want of an SLVT filler; fillers of all three
       thresholds, and lower routing adjustments.
   * - S2
     - GDS
     - +70.7 / 0
     - +11.3
     - 2 edges
     - 0
     - Sign-off found 68 ports without a buffer, and 147 ps of clock slew at
       65 flops, because the SRAM clock pins hung on leaf nets. Ports are now
       buffered, and each SRAM has its own buffer from the register tree.
   * - S3
     - GDS
     - +53.8 / 0
     - +16.8
     - 2 edges
     - 0
     - Sign-off found 440 ps of slew at 7 pins driven by weak delay cells.
       The ECO now repairs slew, and delay cells serve only hold.
   * - S5
     - GDS
     - +73.6 / 0
     - +17.2
     - 0
     - 0
     - 12,827 um2 of cells and macros at 55%, 3,374 hold buffers, clock
       latency 183 to 201 ps.

On S5, ``signoff run --only slack,electrical,clocks,placement,routing``
(run ``g2_slice_run3``) passed every item:

.. code-block:: text

   setup_slack_func_SS_ns 0.073712    hold_slack_func_FF_ns 0.016468
   hold_slack_shift_FF_ns 0.016468    router_violations 0
   clock_skew_ns 0.022107             clock_latency_ns 0.176572
   port_skew_ns 0.011411              clock_slew_ps 34.264
   utilisation_pct 54.95              placed_cells 37450

Each group still printed FAIL, only because its row in the pending list had
nothing left under it. Equivalence, DRC, LVS, IR and gate simulation were not
run on S5.

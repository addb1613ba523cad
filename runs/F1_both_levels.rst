F1: both levels from the current RTL
====================================

F1 is ``make gds`` on commit ``fffb3ec``: the slice RTL with the 16-entry
release queue, rebuild-first bank priority and the eight-slot reserve for
appends on their way, and the top with the port-strip reset synchronizers and
``egress_done``. Synthesis gave 33,426 slice cells (8,206 registers) and
21,987 top cells (6,407 registers). Both levels reached GDS with no overflow
left at detailed routing and no router violation.

Slice
-----

A whole ``signoff run signoff/harq_slice.toml --record`` on the routed slice
ended in ``SIGNOFF PASS harq_slice: 27 passed; not applicable: frozen,
antenna, rebuilt, levels, goals, faults, record``, and wrote
``runs/signoff.csv``. Every check of the function, logic, timing and layout
groups passed, DRC and LVS included.

.. code-block:: text

   PASS  bench        10 of 10 items passed      PASS  equiv        6 of 6 items passed
   PASS  coverage     3 of 3 items passed        PASS  rtl          6 of 6 items passed
   PASS  mutants      2 of 2 items passed        PASS  slack        36 of 36 items passed
   PASS  gatesim      14 of 14 items passed      PASS  clocks       10 of 10 items passed
   PASS  crossings    4 of 4 items passed        PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed        PASS  lvs          7 of 7 items passed

   setup_slack_func_SS_ns 0.0723      hold_slack_func_FF_ns 0.016521
   setup_slack_shift_SS_ns 4.4838     hold_slack_shift_FF_ns 0.016521
   clock_skew_ns 0.0256               clock_latency_ns 0.1885
   port_skew_ns 0.0190                clock_slew_ps 31.24
   placed_cells 39629                 utilisation_pct 54.68
   power_mw 47.077                    ir_drop_pct 0.1467
   lines_percent 100                  branches_percent 99.11
   mutants_percent 86.67              control_mutants_percent 90
   drc_violations 0                   router_violations 0

What was left out or estimated, as sign-off noted it: equivalence with
``scan_en`` at 0 and without the scan outputs; the SRAM paths on the kit's
typical-only SRAM view with a 10% derate, so their slack is an estimate; DRC
on 54 of the die's 266 windows of 10 um, as sign-off draws them; no LVS deck
for ASAP7, so the GDS's metal was traced to the cells' pins and no device was
extracted; the SRAMs as black boxes taken by their LEF pins. Utilization
ended at 54.7% against the 53% that sized the core, because repair and 3,400
hold buffers came after the floorplan.

Top
---

The top was routed with the slice's views from this run. The layout tool's
final timing, on its own extraction and the slice Liberty views, was +0.8 ps
setup at SS and +17.9 ps hold at FF, with 945 hold buffers from the routed
ECO. The floorplan check passed on the routed top: outline 853.8 x 343.4 um
(2.49:1), channels 11.66 um, strips 11.88 um, lane 11.82 um, spine 56.16 um,
no cell or wire below M8 in the PLL or its ring, 16 chains of 393 to 406 top
flops.

A partial sign-off run (``--only size,structure,crossings,placement,macros,
grid,routing,corners,parasitics,slack,clocks,electrical,sdc,constrained,
exceptions,equiv,lvs``) passed size, structure, crossings, placement, grid
and LVS. Equivalence failed:

.. code-block:: text

   fail macros: 16 of 1442 macro inputs differ from the synthesised netlist:
   u_slice7/scan_in[0], u_slice7/scan_in[1], u_slice6/scan_in[0], ...

The stitch feeds each slice's ``scan_in`` from the last top flop of its chain
share, while the RTL ties it to the ``scan_in`` port. Stitching each chain as
port, slice chain, top share keeps the slice pins on the ports. The timing,
routing and electrical checks were still running when this record was
written, and DRC, power, IR and gate simulation were not run at the top.

Two earlier top builds of this RTL taught two fixes: a clock trunk buffer
named like its net stopped sign-off's netlist reader, and a lock-up latch on
the relock request synchronizer's first stage failed the crossing check. The
trunk buffers now carry their own names, and the synchronizer first stages
stay off the chains.

Cell count
----------

``scripts/slvt_share.py`` counts 359,311 standard cells as placed (the top's
42,279 and eight slices of 39,629, without fill and taps), of which 12,411 or
3.45% are SLVT. The requirement's estimate is about 206,000 cells as placed.
The count is 74% over it, mainly because every one of the slice's 8,206
registers has a synchronous reset and a scan twin, and because of the hold
buffers at the SRAM inputs. The planned size is therefore to be corrected, not
the function.

# HARQ buffer manager

This is the HARQ retransmission buffer manager of a 5G small-cell baseband SoC,
in ASAP7 at 850 MHz. It keeps the transport blocks of eight cells as linked
lists of 128-bit segment descriptors, one hardened slice (`harq_slice`, six
SRAMs) per cell, under a top (`harq_top`) that holds event dispatch, ingress
distribution, the egress and free-return arbiters, the AXI4-Lite registers and
the PLL. A nack rebuilds a list for the retransmission and streams it to the
downlink DMA; an ack or a timeout frees the list and returns every payload
reference to the L2 buffer manager.

![harq_top after routing: eight slices in two rows around the spine, the PLL at its west end](runs/harq_top_layout.png)

**Both levels are signed off.** `make signoff` on a clean checkout of commit
`12c6727` rebuilt both levels to GDS, gave `SIGNOFF PASS harq_slice` and
`SIGNOFF PASS harq_top`, and passed the project's own checks (run C1, in
`runs/C1_make_signoff.rst`), with nothing on the pending list. Its layouts are
those of runs F1 (slice) and F5 (top), rebuilt to the same netlists, DEF and
GDS content. `make signoff` on a clean checkout of `c7c6029`, which adds the
stronger benches of run M1, passed the same way in 198 minutes (run C2, in
`runs/C2_make_signoff.rst`). Open points are listed under Status.

## Targets and results

Run F5 is the build of commit `6ee12f2`, whose RTL (frozen at `073a321`) and
layout scripts are those of this tree. The slice is the one of run F1, rebuilt
from the same inputs to the same GDS. Run C1 rebuilt both levels from a clean
checkout and gave the same sign-off figures. Bench figures come from the sign-off
command's bench runs, and run names refer to the records in `runs/`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock 850 MHz at SS, 0.63 V, 100 C | 1.17647 ns | slice setup +72.3 ps, hold +16.5 ps (sign-off); top setup +26.6 ps and hold +16.8 ps (sign-off) | F1, F5 |
| Both modes at both corners, across the levels | no negative slack | flat timing of both routed netlists with the sign-off's extraction: setup +23.6 ps (func, SS), hold +16.5 ps (FF), shift setup +1,865.7 ps and hold +16.5 ps | F5, `make check_flat_timing` |
| Setup and hold uncertainty | 35 ps and 8 ps | in both levels' constraints; sign-off's constraint checks pass | F5 |
| Event port budget | 765 ps in and out | in the top's constraints; sign-off's constraint checks pass | F5 |
| Ingress and egress, free-return, AXI | 530, 590, 940 ps | as above | F5 |
| Nack to first rebuilt descriptor | at most 12 cycles | 10 cycles | top bench, latency run |
| Events accepted | 3 per cycle | 3.000 | top bench, burst run |
| Rebuilt descriptors and freed references | 1 per cycle each | 1.000 and 1.000 | top bench, workload run |
| Top outline | about 2.5:1 | 853.8 x 343.4 um, 2.49:1 | F5, floorplan check |
| Plain channels | at most 12 um | channels 11.66, strips 11.88, lane 11.82 um | F5, floorplan check |
| Slice utilization | 53% | 53.4% placed, 54.7% routed | F1 |
| Routing layers | slice M1 to M6, top M1 to M7 | slice M2 to M6, top M2 to M7 | F5 |
| SLVT share | at most 35% | 4.18% of 358,201 cells | F5, `make check_slvt` |
| Static IR drop | 0.5% in a slice, 2.5% at the top | slice 0.147% (sign-off); top 2.21% (VSS) and 2.14% (VDD) at worst, inside the slices, at 386 mW (sign-off); our own analysis, at 280 mW, reads 0.80% over the top's grid | F1, F5 |
| PLL supply drop | 2% | 0.27% at VDD, 0.42% at VSS | F5, `make check_pll` |
| PLL keep-out | no cell or signal wire within 8 um, M1 to M7 | none on the routed top | F5, `make check_pll` |
| PLL clock load | at most 20 fF at 30 ps | 1.35 fF, 0.44 ps (SS) | F5, `make check_pll` |
| Full scan | 2 chains a slice, 16 at the top | shifted through every chain of the routed netlists: slice chains of 4,103 flops, top chains of 4,476 to 4,529 | F5, `make check_scan_shift` |
| No unknown control output after reset | four-state simulation | none at either level | F5, `make check_four_state` |
| Coverage | 90% of lines and branches at each level | slice 100% and 99.1%; top 99.8% and 97.9% | F1, F5 |
| Mutants | 26 of 30, 14 of 20 in control logic | slice 27 and 20; top 28 and 19, on the benches of `4c614a9` (F1 and F5: slice 26 and 18, top 27 and 16) | M1, C2 |
| Cells as placed | about 206,000, 48 SRAMs, 1 PLL | 358,201, 48 SRAMs, 1 PLL (74% over); 289,127 logic cells by the sign-off's count | F5, `make check_slvt`, `make cell_breakdown` |

## Status

* `harq_slice`: signed off at its level. The whole run passed every check
  that applies (run F1 in `runs/F1_both_levels.rst`, figures in
  `runs/signoff.csv`). SRAM timing rests on the kit's typical-only SRAM view
  and is an estimate.
* `harq_top`: signed off at its level. The whole run on F5 (record
  `runs/F5_top_signoff.rst`, figures in `runs/signoff.csv`) passed every
  check that applies: setup +26.6 ps at SS and hold +16.8 ps at FF, DRC on
  the 602 windows that the command drew, routing, LVS, IR, grid, crossings,
  electrical, clocks, power, levels and goals. The static drop leaves
  0.29% of its 2.5% at the top. The grid's via stacks from M5 to M8 were the
  cause of the two DRC rules that run F4 broke, and the event-port setup miss
  of F4 is gone with the new placement.
* Own checks, all passing on F5 and each seen to reject its bad input
  (`make own_checks`, `make own_check_cases`): flat timing across both levels,
  which reads the sign-off's extraction after `make signoff`, the scan shift
  simulation with a capture cycle, the four-state simulation, the PLL
  keep-out, clock load and supply drop, the SLVT share, and the floorplan and
  scan targets. The clock report (`make clock_report`) gives insertion delay
  and port register skew at both levels.
* The mutants that survived F1 and F5 were answered with new bench checks
  where they change what the ports show; the six left are two bank-number
  bits that four banks never set, a long counter, an equivalent mutant whose
  proof did not finish on the top, and two resets whose values are never
  read (`runs/M1_mutant_survivors.rst`). Run C2 ran these benches in whole
  sign-off runs of both levels, which passed.
* The layout tool's extraction and the sign-off command's read different
  parasitics from the same layout, rules and via resistances: the sign-off's
  has about 13% less capacitance and 2% more resistance per net (medians,
  `make compare_extraction`), and reads the top's worst path about 9 ps
  slower (F4 and F5). The layout tool gives the same SPEF when it takes the
  slice over from its DEF as the sign-off does (`make extraction_probe`), so
  the difference lies in the two extraction engines; which is nearer the
  silicon is not known here. The flow's timing and the SPEF handed off are
  the layout tool's; the flat timing reads the sign-off's after `make
  signoff`. An earlier note put the difference down to missing via
  resistance, which the flow's database in fact carries.
* `make signoff` ran whole from a clean checkout of `12c6727` in 209
  minutes (run C1), and of `c7c6029` in 198 minutes (run C2). The commits
  between them change benches, documents, report scripts and a comment in
  the flat timing script, not the RTL, constraints or layout scripts. C2's
  clone had no locked limits beside it, so its whole runs report the lock
  check as not applicable; the lock check run alone on that clone passed at
  both levels. In C2 the top's power reads 385.0 mW and its drop 2.13% (VDD)
  and 2.20% (VSS), against C1's 386.3 mW, 2.14% and 2.21%, since the power
  check's activity comes from the new benches.
* DRC is judged on a draw of windows. Besides the whole runs' draws, the
  slice passed two more (`--seed 2` and `--seed 3`, 54 windows each, on C1)
  and the top one more (`--seed 2`, 602 windows, on C2); windows that no
  draw took were not checked.
* RTL freeze is declared at commit `073a321` (see `runs/index.rst`). From
  there an RTL change needs a reason from a report, a review or a failing
  test. CI runs coverage at both levels.
* The placed cell count, 358,201, is 74% above the requirement's estimate of
  about 206,000. In each slice the 8,206 flops, the inverters on their
  inverted outputs and the AO32 gates at their data pins make about half the
  cells; at the top, 17,265 buffers come from layout, 9,046 of them
  for nets into or over the slices (`make cell_breakdown`, design review
  R11). Clock gates already serve 74 register groups in each slice and 27 at
  the top. Gating more of the enabled registers is the first remedy and has
  not been tried.
* CI passed in 1,150 s, 19 minutes, on the landing of commit `12c6727`,
  within the 20 it aims at, and took 1,270 s in the rehearsal before it. A
  rehearsal on a clean clone of `c7c6029`, with an empty home, passed in
  1,038 s beside run C2's layout. The
  top's mutants take most of it, beside the other steps.

## Building and testing

The flow needs the machine's installed tools and kit: synthesis, layout,
simulation and equivalence tools (named, with their versions and the step each
runs, in [tools/README.rst](tools/README.rst)), OpenROAD, KLayout, Verilator,
the ASAP7 platform under `$FLOW_HOME`, and the `signoff` command, which is the
project's sign-off and is required.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: installs what it uses and runs `make ci` |
| `make ci` | both benches with their mutants, the slice through placement, equivalence of the placed slice against the RTL, the early sign-off checks of both levels, the floorplan check and the checks' bad cases |
| `make synth` | synthesis of both levels into `build/synth/` |
| `make gds` | both levels from the RTL to GDS, the slice first because the top reads its views |
| `make views` | the hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) |
| `make signoff` | everything to GDS, then `signoff run` on each level and the project's own checks |
| `make model` | the Murphi models (outside CI; needs the `rumur` package) |

`build/` is a link to a folder under `/var/cache` on the development machine
and an empty folder in CI. A stage reruns when the content of its inputs
changes.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL: `slice/`, `top/`, and `common/` with the wrappers of SRAMs, clock gates, clock muxes and synchronizers |
| `pll/` | the PLL's LEF, Liberty (SS, TT, FF) and behavioural model, generated by `pll/make_views.py` |
| `tb/` | the reference model package and the two testbenches; `tb/models` holds SRAM simulation models |
| `model/` | the Murphi models of the per-process protocol and the slice interlock |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | the layout stages, one Tcl script each, and their make rules |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `doc/` | the specification (`plan.rst`), the interface, the design review, the model-check note and the integration notes |
| `runs/` | the run table, run records and layout pictures |
| `tests/cases/` | bad inputs on which the project's own checks must fail |

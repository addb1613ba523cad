# HARQ buffer manager

This is the HARQ retransmission buffer manager of a 5G small-cell baseband SoC,
in ASAP7 at 850 MHz. It keeps the transport blocks of eight cells as linked
lists of 128-bit segment descriptors, one hardened slice (`harq_slice`, six
SRAMs) per cell, under a top (`harq_top`) that holds event dispatch, ingress
distribution, the egress and free-return arbiters, the AXI4-Lite registers and
the PLL. A nack rebuilds a list for the retransmission and streams it to the
downlink DMA; an ack or a timeout frees the list and returns every payload
reference to the L2 buffer manager. From release 1.1 the block forwards its
core clock on `core_clk`, so that the chip can clock its side of the data
ports.

![harq_top after routing: eight slices in two rows around the spine, the PLL at its west end](runs/harq_top_layout.png)

**Release 1.1 is release 1.0 with the forwarded core clock, built as the
functional ECO `eco1` on release 1.0's routed top. It is built but not yet
signed off:** its sources stand at commit `0f8ef09` (later commits change
only the README and the run records), and no whole `make signoff` of it has
been made, neither the record run nor the release run. Run E2
(`runs/E2_eco1_partial.rst`), a partial sign-off of the ECO's top on a build
of that commit, passed these checks (lock, structure, design, frozen, crossings, electrical, slack, clocks and sdc; its goals check failed only on the five goals whose figures come from checks it left out), and the project's
own checks of the forwarded clock and the flat timing passed on the same
build. What changed from release 1.0 is in run E1 (`runs/E1_eco1.rst`): the
output `core_clk` through a clock gate of its own, the port handshakes and
the PLL reset that close and open with it, and a window of 15 ps either side
of the reference on every data port's constraints. Nothing else in the
function changed, and the slices are release 1.0's.

Release 1.0 is commit `aad70da` (run R1, `runs/R1_release.rst`). Its RTL,
benches, constraints and scripts are unchanged, so make still rebuilds its
netlists, DEF and GDS; `signoff run signoff/harq_top.toml` on its top is
part of `make signoff`, which has not been run whole since. The repository
holds no tag for it. Open points are listed
under Status.

## Targets and results

The figures of release 1.0 are those of run R1, the release run: `make signoff` with the
sign-off's release bars on a clean checkout of `aad70da`, unless a row names
another run. They equal those of run C3 to the digits given. The RTL is frozen
at `073a321`, and the layouts are those of runs F1 (slice) and F5 (top). Bench
figures come from the sign-off command's bench runs, and run names refer to
the records in `runs/`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock 850 MHz at SS, 0.63 V, 100 C | 1.17647 ns | slice setup +72.3 ps, hold +16.5 ps; top setup +26.6 ps, hold +16.8 ps (sign-off) | R1 |
| Both modes at both corners, across the levels | no negative slack | flat timing of both routed netlists with the sign-off's extraction: setup +23.6 ps (func, SS), hold +16.5 ps (FF), shift setup +1,865.7 ps and hold +16.5 ps | R1, `make check_flat_timing` |
| Hand-off views time as signed off | a plain timing session reads them alone | 24 figures of both levels, modes and corners within 1.7 ps of the sign-off's | H1, R1, `make check_handoff_timing` |
| Setup and hold uncertainty | 35 ps and 8 ps | in both levels' constraints; sign-off's constraint checks pass | R1 |
| Event port budget | 765 ps in and out | in the top's constraints; sign-off's constraint checks pass | R1 |
| Ingress and egress, free-return, AXI | 530, 590, 940 ps | as above | R1 |
| Nack to first rebuilt descriptor, counted to the edge after which `egress_valid` is high | at most 12 cycles | 10 cycles | R1, top bench, latency run |
| Events accepted | 3 per cycle | 3.000 | R1, top bench, burst run |
| Rebuilt descriptors and freed references | 1 per cycle each | 1.000 and 1.000 | R1, top bench, workload run |
| Outline | slice at most 24,950 um2, top at most 296,200 um2 | slice 24,703 um2 (187.488 x 131.760 um), top 293,246 um2 (853.848 x 343.440 um) | R1, goals |
| Top outline | about 2.5:1 | 853.8 x 343.4 um, 2.49:1 | F5, floorplan check |
| Plain channels | at most 12 um | channels 11.66, strips 11.88, lane 11.82 um | F5, floorplan check |
| Slice utilization | 53% | 53.4% placed, 54.7% routed | F1 |
| Routing layers | slice M1 to M6, top M1 to M7 | slice M2 to M6, top M2 to M7 | F5 |
| SLVT share | at most 35% | 4.18% of 358,201 cells | R1, `make check_slvt` |
| Static IR drop | 0.5% in a slice, 2.5% at the top | slice 0.147%; top 2.13% (VDD) and 2.20% (VSS) at worst, inside the slices, at 385 mW (sign-off); our own analysis, at 279 mW, reads 0.79% (VDD) over the top's grid (`make check_pll`) | R1 |
| PLL supply drop | 2% | 0.27% at VDD, 0.42% at VSS | R1, `make check_pll` |
| PLL keep-out | no cell or signal wire within 8 um, M1 to M7 | none on the routed top | R1, `make check_pll` |
| PLL clock load | at most 20 fF at 30 ps | 1.35 fF, 0.44 ps (SS) | R1, `make check_pll` |
| Full scan | 2 chains a slice, 16 at the top | shifted through every chain of the routed netlists: slice chains of 4,103 flops, top chains of 4,476 to 4,529 | R1, `make check_scan_shift` |
| No unknown control output after reset | four-state simulation | none at either level | R1, `make check_four_state` |
| Coverage | 90% of lines and branches at each level | slice 100% and 99.1%; top 99.8% and 97.9% | R1 |
| Mutants | 26 of 30, 14 of 20 in control logic | slice 27 and 20; top 28 and 19 | M1, R1 |
| Cells as placed | about 206,000 (estimate); corrected plan about 358,000 (top 41,200 and 8 slices of 39,600), 48 SRAMs, 1 PLL | 358,201 (top 41,169 and 8 slices of 39,629), 48 SRAMs, 1 PLL; 289,127 synthesized logic cells by the sign-off's count | R1, `make check_slvt`; C3, `make cell_breakdown` |

### Release 1.1 (ECO `eco1`), not yet signed off

These figures come from run E1 (the ECO's build and trial sign-off), from
run E2 (a partial sign-off of the ECO's top) and from the project's own
checks on E2's build of commit `0f8ef09`. No whole sign-off of release 1.1
has been run, so none of them is a release figure yet.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Top timing with the chip clock window | no negative slack, both modes, every corner | func setup +6.1 ps (SS), hold +16.2 ps (FF); shift setup +1,894.6 ps (SS), hold +16.8 ps (FF); release 1.0 had +26.6 ps of func setup | E2, slack |
| Both modes across the levels, with the window | no negative slack | flat timing with the flow's extraction: func setup +14.6 ps (SS), hold +14.8 ps (FF); shift setup +1,770.9 ps (SS), hold +17.0 ps (FF) | E2 build, `make check_flat_timing` |
| Layout tool's timing of the top, before and after the ECO | no negative slack | func setup at SS +26.1 to +14.9 ps, hold at FF +17.2 to +17.2 ps | E1 |
| `core_clk` slew at the pin, 10 fF | at most 60 ps at TT | 26.8 ps (SS 39.6, FF 19.9); high and low 563.5 and 551.3 ps at SS, 574.6 and 571.3 ps at FF | E1, E2 build, `make clock_report` |
| Chip clock window | the chip's registers within 15 ps of the mean arrival | stand-in chip registers after 21 x `BUFx4_ASAP7_75t_SL`: offsets +12.1, +4.3, -1.8 ps at SS, TT, FF; worst setup +16.0 ps (SS), hold +27.5 ps (FF); its bad case fails | E1, E2 build, `make check_chip_clock` |
| Pin of `core_clk` | M4, west edge beside `axi_clk`, next tracks empty | y 141.900 um, two tracks either side empty along 2.3 um of wire | E1, E2 build, `make check_pin_tracks` |
| Frozen layout | no cell of release 1.0 moved, removed or resized; added cells and rerouted nets within the ECO record's estimate | 0 moved, removed, resized; 72 added (goal at most 80), 185 nets rerouted (goal at most 200) | E1, E2, frozen and goals |

## Status

* Release 1.1 (the ECO `eco1`) is open: it has no whole sign-off run. The
  record run (`make signoff SIGNOFF_FLAGS=--record`, which also renews
  `runs/signoff.csv` with the ECO's rows) and then the release run on the
  release commit are still to be made; each takes about 3.3 hours, with both
  tops signed off side by side, and a record run begun in an earlier session
  was lost with its machine. `runs/signoff.csv` is still release 1.0's, and
  it holds no row of `harq_top_eco1`. Checks of the ECO's whole sign-off
  that E2 did not run (among them equivalence, gate-level simulation, the
  top bench under the sign-off, coverage, mutants, routing, DRC, LVS, IR,
  power and the record) have not been judged on release 1.1 by the
  sign-off command in this repository's records. The ECO kept every
  released cell in place and at its size, added 72 cells (goal at most 80)
  and routed 185 nets again (goal at most 200), as the frozen check
  measured in E1 and E2. The forwarded clock's own checks pass: slew 26.8 ps
  at the pin at TT (limit 60 ps), the stand-in chip clock inside the window
  at SS, TT and FF with no negative slack, and the pin's neighbouring tracks
  empty. The top bench's forward test checks relock, loss of lock, `rst_n`
  and `scan_mode` with traffic at every port, and its known weaknesses are
  listed in run E1.
* Release 1.0 is commit `aad70da`. Run R1 (`runs/R1_release.rst`), a whole
  `make signoff` with the sign-off's release bars on a clean checkout of it
  with the locked limits beside it, passed at both levels (slice 29 checks,
  top 31), the record check included, and every own check passed. CI passed
  in 1,102 s on the landing of that commit. SRAM timing rests on the kit's
  typical-only SRAM view and is an estimate. Open at release 1.0 and still
  open, each in an item below: area and power recovery, the DRC windows that
  no draw took, the SRAM timing estimate, six surviving mutants, one
  integration point and the IR margin. The size estimate is corrected in the
  design note (Cell count); the placed count stays above the requirement's
  estimate.
* `make views` gathers the hand-off views of both levels in `build/views`:
  GDS, LEF, Liberty at SS, TT and FF, the routed netlist, the sign-off's
  extraction under each corner's name beside the layout tool's, and one SDC
  per mode that a plain timing session reads with nothing else. A timing
  session on the views alone gives the sign-off's slack within 1.7 ps at both
  levels, in both modes and at every corner (run H1, and `make
  check_handoff_timing` in C3). The chip's side is described in the
  integration notes.
* Own checks, all passing in C3 and each seen to reject its bad input (`make
  own_checks`, `make own_check_cases`): flat timing across both levels on the
  sign-off's extraction, timing of the hand-off views alone, the scan shift
  simulation with a capture cycle, the four-state simulation, the PLL
  keep-out, clock load and supply drop, the SLVT share, and the floorplan and
  scan targets. The clock report (`make clock_report`) gives insertion delay
  and port register skew at both levels.
* The placed cell count, 358,201, is 74% above the requirement's estimate of
  about 206,000. The specification's Cell count section keeps the estimate
  and gives the corrected plan, about 358,000, from its sources: the register
  count, the flop library's inverted outputs and AO32 hold gates, and layout
  repair (the top's route-stage buffers and delay cells, most of them on scan
  connections). Area and power recovery is open work on the released design,
  and no run has tried it. Gating more of the enabled registers would remove
  about 17,600 AO32 gates that hold a flop's value, and the flop output
  inverters (about 44,800) and the top's 9,046 route-stage buffers are the
  other parts to recover (estimates from the cell counts, design review R11).
* The static drop leaves 0.30% of its 2.5% at the top (VSS, 2.20%).
* The Liberty views of both levels are built from the layout tool's
  extraction. The sign-off's extraction of the same layout has about 13% less
  capacitance and 2% more resistance per net and reads the top's worst path
  about 9 ps slower (`make compare_extraction`). The flat timing and the SPEF
  handed off are the sign-off's; which extraction is nearer the silicon is
  not known here.
* One integration point stays open. The top's Liberty views carry no arcs on
  the data and AXI ports, whose clocks start inside the block, so the chip
  times those ports from the hand-off constraints or flat. The other point of
  release 1.0, a clock for the chip's side of the data ports, is closed by
  `core_clk` in release 1.1, and the integration notes give the clock
  definitions, the insertion that the chip's tree must add at each corner and
  the window it must keep.
* DRC is judged on a draw of windows. Besides the whole runs' draws, the
  slice passed two more (`--seed 2` and `--seed 3`, 54 windows each, on C1)
  and the top two more (`--seed 2`, 602 windows, on C2; `--seed 3`, 602
  windows, on C3's GDS, beside R1); the draws overlap, and windows that no
  draw took were not checked.
* Six mutants survive: two bank-number bits that four banks never set, a long
  counter, an equivalent mutant whose proof did not finish on the top, and
  two resets whose values are never read (`runs/M1_mutant_survivors.rst`).
* RTL freeze is declared at commit `073a321` (see `runs/index.rst`). From
  there an RTL change needs a reason from a report, a review or a failing
  test. CI runs coverage at both levels.
* CI passed in 791 s, 9 steps of 9, rehearsed on a clean clone of commit
  `0f8ef09` with an empty home (run E2's record), within the 20 minutes it
  aims at; it took 1,102 s on the landing of commit `aad70da`. The top's mutants take most of it, beside the other
  steps.

## Building and testing

The flow needs the machine's installed tools and kit: synthesis, layout,
simulation and equivalence tools (named, with their versions and the step each
runs, in [tools/README.rst](tools/README.rst)), OpenROAD, KLayout, Verilator,
the ASAP7 platform under `$FLOW_HOME`, and the `signoff` command, which is the
project's sign-off and is required.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: installs what it uses and runs `make ci` |
| `make ci` | the benches of the slice and of the top that is handed off (the ECO's, on its patched RTL) with their mutants and coverage, release 1.0's top bench, the slice through placement, equivalence of the placed slice against the RTL, the early sign-off of the slice on its placement and of both tops (release 1.0's and the ECO's) on their synthesized netlists with their own constraints, the floorplan check and the checks' bad cases |
| `make synth` | synthesis of both levels into `build/synth/` |
| `make gds` | both levels from the RTL to GDS, the slice first because the top reads its views |
| `make eco1_source` | the ECO's patch applied to a copy of the RTL and benches, in `build/eco1/src` |
| `make eco1_gds` | the ECO `eco1` on release 1.0's routed top, to GDS and pictures, in `build/eco1/layout` |
| `make views` | the hand-off views of release 1.1 in `build/views` (GDS, LEF, Liberty, netlist, SPEF per corner, SDC per mode) |
| `make signoff` | everything to GDS, the ECO included, then `signoff run` on the slice and then on both tops side by side (`harq_top`, release 1.0, and `harq_top_eco1`), and the project's own checks on release 1.1; `SIGNOFF_FLAGS=--record` writes `runs/signoff.csv`, and `SIGNOFF_FLAGS=--release` applies the release bars, which hold the figures to it |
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
| `eco/` | the ECO `eco1`: its patch to the RTL and benches, its design file and its make rules |
| `model/` | the Murphi models of the per-process protocol and the slice interlock |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | the layout stages, one Tcl script each, and their make rules |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `doc/` | the specification (`plan.rst`), the interface, the design review, the model-check note and the integration notes (`integration.rst`) |
| `runs/` | the run table, run records and layout pictures |
| `tests/cases/` | bad inputs on which the project's own checks must fail |

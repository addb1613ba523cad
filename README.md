# HARQ buffer manager

This is the HARQ retransmission buffer manager of a 5G small-cell baseband SoC,
in ASAP7 at 850 MHz. It keeps the transport blocks of eight cells as linked
lists of 128-bit segment descriptors, one hardened slice (`harq_slice`, six
SRAMs) per cell, under a top (`harq_top`) that holds event dispatch, ingress
distribution, the egress and free-return arbiters, the AXI4-Lite registers and
the PLL. A nack rebuilds a list for the retransmission and streams it to the
downlink DMA; an ack or a timeout frees the list and returns every payload
reference to the L2 buffer manager. The block forwards its core clock on
`core_clk`, so that the chip can clock its side of the data ports.

![harq_top after routing: eight slices in two rows around the spine, the PLL at its west end](runs/harq_top_layout.png)

**Release 1.3 is signed off at every level.** Run C9
(`runs/C9_make_signoff.rst`) is `make signoff SIGNOFF_FLAGS=--record` on a
clean checkout of commit `3c35297`, the release commit. It rebuilt every
level from the RTL and gave SIGNOFF PASS for the slice (`harq_slice`), the
top before the ECO (`harq_top`) and the ECO's top that is handed off
(`harq_top_eco1`), and the project's own checks passed. Release 1.3 repairs
the egress rate after lists whose only emitted descriptor is split: two such
slices now give one descriptor per cycle. Release 1.2 is commit `4fed2c8`
(runs C4 to C6). Release 1.0 is commit `aad70da` (run R1).

## Targets and results

The figures are those of release 1.3, the routed slice under the ECO's top,
from run C9, unless a row names another run. Bench figures come from the
sign-off command's bench runs, and run names refer to the records in
`runs/`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock 850 MHz at SS, 0.63 V, 100 C | 1.17647 ns | slice setup +69.0 ps, hold +16.0 ps; ECO top (handed off) +10.5 ps at SS and +7.6 ps at FF, with the chip clock window; the top before the ECO +14.9 ps and +9.5 ps (sign-off) | C9 |
| Both modes at both corners, across the levels | no negative slack | flat, on the sign-off's extraction: `func` setup +5.5 ps (SS), hold +8.5 ps (FF); `shift` +1,529.9 ps and +8.5 ps | C9, `make check_flat_timing` |
| Hand-off views time as signed off | a plain timing session reads them alone | 24 figures of both levels, modes and corners within 1.1 ps of the sign-off's | C9, `make check_handoff_timing` |
| Clock transition | at most 60 ps at TT at every clock pin | within it at every level; ECO top 24.5 ps | C9, clocks |
| Setup and hold uncertainty | 35 ps and 8 ps | in both levels' constraints; sign-off's constraint checks pass | C9 |
| Event port budget | 765 ps in and out | in the top's constraints, with 15 ps more either side for the chip clock window, before and after the ECO; sign-off's constraint checks pass | C9 |
| Ingress and egress, free-return, AXI | 530, 590, 940 ps | as above | C9 |
| Nack to first rebuilt descriptor, counted to the edge after which `egress_valid` is high | at most 12 cycles | 10 cycles | C9, top bench, latency run |
| Events accepted | 3 per cycle | 3.000 | C9, top bench, burst run |
| Rebuilt descriptors and freed references | 1 per cycle each; free-return while remainders do not outnumber the other descriptors (interface specification, Throughput and latency) | 1.000 and 1.000 | C9, top bench, workload run |
| Egress after split lists | one descriptor per cycle from two busy slices; one idle cycle at most after a split list, one more where a part's bank or the table write meets the walker's or the remainder's bank was allocated the cycle before (interface specification, Throughput and latency) | two slices: 48 beats in 48 cycles (lists cut in their second descriptor), 128 in 128 (one-descriptor lists, each split); one slice: at most one idle cycle after a split list, one after each one-descriptor list | C9, both benches, split_gap and split_single runs |
| Free-return of short lists | one word per cycle from two busy slices, while remainders do not outnumber the other descriptors (interface specification, Throughput and latency) | 180 words in 180 cycles (one-descriptor lists), 120 in 120 (lists split in half) | C9, top bench, free_rate run |
| Commands for one slice in acceptance order | also at a full slice | a nack and an ack behind two segments taken at a full slice see all five descriptors | C9, top bench, full_order run |
| Outline | slice at most 24,950 um2, top at most 296,200 um2 | slice 24,874 um2 (188.784 x 131.760 um), top 295,026 um2 (859.032 x 343.440 um) | C9, goals |
| Top outline | about 2.5:1 | 859.0 x 343.4 um, 2.50:1 | C9, floorplan check |
| Plain channels | at most 12 um | channels 11.66, strips 11.88, lane 11.82 um | C9, floorplan check |
| Slice utilization | 53% | 53.8% placed | C9, floorplan check |
| Routing layers | slice M1 to M6, top M1 to M7 | slice M2 to M6, top M2 to M7 | C9, floorplan check |
| SLVT share | at most 35% | 2.39% of 365,339 cells | C9, `make check_slvt` |
| Static IR drop | 0.5% in a slice, 2.5% at the top | slice 0.237%; ECO top 2.136% (`VDD`) and 2.226% (`VSS`) at 386.7 mW, as before the ECO | C9 |
| PLL supply drop | 2% | 0.35% at VDD, 0.72% at VSS | C9, `make check_pll` |
| PLL supply straps | dedicated straps from M9 | the 15 M9 straps over the PLL, each cut at its middle, feed its bars alone: none passes across the PLL's keep-out, and no other supply shape lies in it | C9, `make check_pll` |
| PLL keep-out | no cell or signal wire within 8 um, M1 to M7 | none on the routed top | C9, `make check_pll` |
| PLL clock load | at most 20 fF at 30 ps | 1.34 fF, 0.43 ps (SS) | C9, `make check_pll` |
| Full scan | 2 chains a slice, 16 at the top | shifted through every chain of the routed netlists: slice chains of 4,248 flops, top chains of 4,600 to 4,700 | C9, `make check_scan_shift` |
| No unknown control output after reset | four-state simulation | none at either level | C9, `make check_four_state` |
| Coverage | 90% of lines and branches at each level | slice 100% and 99.4%; ECO top 100% and 99.0%; top before the ECO 99.8% and 98.3% | C9 |
| Mutants | 26 of 30, 14 of 20 in control logic | slice 27 and 20; both tops 27 and 19 | C9 |
| Cells as placed | about 206,000 (estimate); corrected plan about 373,000 (top 42,400 and 8 slices of 41,300), 48 SRAMs, 1 PLL | 365,339 (top 41,435 and 8 slices of 40,488), 48 SRAMs, 1 PLL | C9, `make check_slvt` |
| `core_clk` slew at the pin, 10 fF | at most 60 ps at TT | 27.2 ps (SS 40.0, FF 20.3); high and low 563.8 and 551.3 ps at SS, 574.7 and 571.5 ps at FF | C9, `make clock_report` |
| Chip clock window | the chip's registers within 15 ps of the mean arrival | stand-in chip registers after 20 x `BUFx4_ASAP7_75t_SL`: offsets +3.0, -4.5, -9.4 ps at SS, TT, FF; worst setup +1.1 ps (SS, `event_ack_ready`), hold +11.3 ps (FF) | C9, `make check_chip_clock` |
| Pin of `core_clk` | M4, west edge beside `axi_clk`, next tracks empty | y 141.900 um, two tracks either side empty | C9, `make check_pin_tracks` |
| The ECO on the routed top | no cell of the routed top moved, removed or resized; added cells and rerouted nets within the ECO record's estimate | 61 cells added (at most 80), 0 moved, removed or resized, 105 nets routed again (at most 200) | C9, goals and frozen |

## Status

* Release 1.3 is commit `3c35297`; its sources stand at `73e9160`, and the
  commits between change only the order of `make signoff`'s runs, run
  records, documents and `runs/signoff.csv`. Later commits change only run
  records, documents, `runs/signoff.csv` and the pictures. Run C9 on a clean
  checkout of it signed off all three levels in one `make signoff` of 3 h 21
  min, with the levels one after the other (`runs/C9_make_signoff.rst`).
  `runs/signoff.csv` holds C9's figures. `signoff/pending` is empty. No
  release run with the sign-off's release bars has been made for 1.3, and no
  tag is set. On C9's build, `make own_check_cases` saw every own check
  reject its bad input.
* Margins are thin: the ECO top meets setup by +10.5 ps at SS in sign-off and
  by +5.5 ps in the flat timing, whose worst path runs from the north reset
  synchronizer to the output `event_ack_ready`; hold by +7.6 ps (sign-off)
  and +8.5 ps (flat) at FF. The chip clock stand-in meets setup at
  `event_ack_ready` by only +1.1 ps at SS. The top before the ECO is laid out
  against the chip clock window and keeps 30 ps of setup in its last repair
  (run T14); each rebuild of the top moves its worst paths, which run between
  the event ports and dispatch, by several picoseconds.
* CI ran on `3c35297` when it landed and passed in 1,104 s. Rehearsed on a
  clean clone of `fb991f8` (C9's records), with an empty home and CI=true, it
  passed 11 steps of 11 in 1,133 s.
* The ECO `eco1` is part of the flow: `make signoff` lays out the top from the
  RTL and then applies the ECO to the routed top. No ECO or metal-change
  script was left out of the build.
* The PLL's dedicated straps take 0.67% of the `VSS` drop at its pins, above
  the 0.5% that the design note planned for them, because no `VSS` bump stands
  over the PLL. The drop at the pins, 0.72%, is within its 2%.
* Open at release 1.0 and still open: area and power recovery (not tried;
  estimates in the design note's Cell count section and review row R11), the
  DRC windows that no draw took, SRAM timing on the kit's typical-only SRAM
  view (an estimate), surviving mutants (listed by the sign-off and in
  `runs/M1_mutant_survivors.rst`; the survivor 111, the wait queue's entries
  without reset, is proved equal to the design from reset by `make
  mutant_proofs`, run M3), the IR margin at the top, and the top's Liberty
  views, which carry no arcs on the data and AXI ports, so the chip times them
  from the hand-off constraints or flat. The placed count, 365,339, is 77%
  above the requirement's estimate of about 206,000; the design note gives the
  corrected plan.
* Weaknesses not closed: the slice survivors 3 and 17 take bit 2 of a bank
  number, which is 0 with four banks; they are equal at the slice's ports by
  reasoning, not by a proof, since the bank module alone takes any slot. The
  split_single phase that catches survivor 106 needs the whole nack to wait
  while the split list is handed over; no bench observes that the hazard
  occurred. The Murphi model of the slice interlock abstracts the walkers'
  credits and the allocator's timing, and a hand-over while the write-back is
  busy is caught only by its liveness check (Model checking of the slice
  protocol, What is left out).
* The Liberty views of both levels are built from the layout tool's
  extraction, while the flat timing and the SPEF handed off are the
  sign-off's (`make compare_extraction` compares the two).

## Building and testing

The flow needs the machine's installed tools and kit: synthesis, layout,
simulation and equivalence tools (named, with their versions and the step each
runs, in [tools/README.rst](tools/README.rst)), OpenROAD, KLayout, Verilator,
the ASAP7 platform under `$FLOW_HOME`, and the `signoff` command, which is the
project's sign-off and is required.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: installs what it uses and runs `make ci` |
| `make ci` | the benches of the slice and of the top that is handed off (the ECO's, on its patched RTL) with their mutants and coverage, the bench of the top before the ECO, the slice through placement, equivalence of the placed slice against the RTL, the proofs of the mutants that no bench can catch, the early sign-off of the slice on its placement and of both tops (before and after the ECO) on their synthesized netlists with their own constraints, the floorplan check and the checks' bad cases |
| `make synth` | synthesis of both levels into `build/synth/` |
| `make gds` | both levels from the RTL to GDS, the slice first because the top reads its views |
| `make eco1_source` | the ECO's patch applied to a copy of the RTL and benches, in `build/eco1/src` |
| `make eco1_gds` | the ECO `eco1` on the routed top, to GDS and pictures, in `build/eco1/layout` |
| `make views` | the hand-off views of the release in `build/views` (GDS, LEF, Liberty, netlist, SPEF per corner, SDC per mode) |
| `make signoff` | everything to GDS, the ECO included, then `signoff run` on the slice, the top before the ECO (`harq_top`) and the ECO's top (`harq_top_eco1`), one after the other, and the project's own checks on the release; `SIGNOFF_FLAGS=--record` writes `runs/signoff.csv`, and `SIGNOFF_FLAGS=--release` applies the release bars, which hold the figures to it |
| `make pictures` | the small layout pictures in `runs/` from the release's pictures |
| `make mutant_proofs` | proofs that the mutants in `tests/mutants` are equal to the design from reset, and the bad case that must be found unequal |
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
| `tests/mutants/` | surviving mutants that no bench can catch, as patches to the RTL, each proved equal to the design |

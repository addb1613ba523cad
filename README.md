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

**The design is not signed off.** The slice passed a whole sign-off run
(`SIGNOFF PASS harq_slice`, run F1). The top reaches GDS from a clean
checkout but has had only a partial sign-off run, and its open items are
listed in `signoff/pending` and below.

## Targets and results

Run F1 is the build of commit `fffb3ec`, whose RTL and layout scripts are
those of this tree; later commits changed documents and sign-off settings
only. Bench figures come from the sign-off command's bench runs, and run names
refer to the records in `runs/`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock 850 MHz at SS, 0.63 V, 100 C | 1.17647 ns | slice setup +72.3 ps, hold +16.5 ps (sign-off); top setup +0.8 ps, hold +17.9 ps in the layout tool with the slice's timing views; sign-off's timing of the top was still running when this was written | F1 |
| Setup and hold uncertainty | 35 ps and 8 ps | in both levels' constraints; sign-off's constraint check passes on both | F1, CI |
| Event port budget | 765 ps in and out | in the top's constraints; sign-off's constraint check passes | CI |
| Ingress and egress, free-return, AXI | 530, 590, 940 ps | as above | CI |
| Nack to first rebuilt descriptor | at most 12 cycles | 10 cycles | top bench, latency run |
| Events accepted | 3 per cycle | 3.000 | top bench, burst run |
| Rebuilt descriptors and freed references | 1 per cycle each | 1.000 and 1.000 | top bench, workload run |
| Top outline | about 2.5:1 | 853.8 x 343.4 um, 2.49:1 | F1, floorplan check |
| Plain channels | at most 12 um | channels 11.66, strips 11.88, lane 11.82 um | F1, floorplan check |
| Slice utilization | 53% | 53.4% placed, 54.7% routed | F1 |
| Routing layers | slice M1 to M6, top M1 to M7 | slice M2 to M6, top M2 to M7 | F1 |
| SLVT share | at most 35% | 3.45% of 359,311 cells | F1, `make check_slvt` |
| Static IR drop | 0.5% in a slice, 2.5% at the top | slice 0.147%; top not run | F1 |
| PLL supply drop | 2% | not measured: the script is not written | |
| PLL keep-out | no cell or foreign wire within 8 um | none, on the routed top | F1, floorplan check |
| Full scan | 2 chains a slice, 16 at the top | stitched: 4,103 flops in each slice chain, 393 to 406 top flops in each top chain; no shift simulation yet | F1 |
| Cells as placed | about 206,000, 48 SRAMs, 1 PLL | 359,311, 48 SRAMs, 1 PLL | F1, `make check_slvt` |

## Status

* `harq_slice`: signed off at its level. The whole run passed every check
  that applies (run F1 in `runs/F1_both_levels.rst`, figures in
  `runs/signoff.csv`). SRAM timing rests on the kit's typical-only SRAM view
  and is an estimate.
* `harq_top`: routed to GDS. A partial sign-off run on F1 passed size,
  structure, crossings, placement, grid and LVS. Equivalence misses on 16 slice
  `scan_in` pins, which the scan stitch feeds from top flops where the RTL
  ties them to the ports, and the top bench catches 19 of 30 mutants (12 of
  20 in control logic). Sign-off's timing, routing, DRC, power, IR and
  gate simulation have not yet been judged at the top, and `make views`
  writes no LEF or Liberty of the top yet.
* The project's own scripts for the scan shift simulation (with a capture
  cycle, for review row S4), the four-state simulation, flat timing across
  both levels and the drop at the PLL supply pins are not written yet. The
  floorplan check (`scripts/check_floorplan.tcl`) and the SLVT share
  (`scripts/slvt_share.py`) run and are seen to fail on the bad inputs in
  `tests/cases/`.
* RTL freeze is not declared.
* The placed cell count, 359,311, is 74% above the requirement's estimate of
  about 206,000. Every slice register has a synchronous reset and a scan
  twin, and the SRAM inputs carry hold buffers. The planned size is to be
  corrected rather than the function.
* CI takes about 40 minutes, over the 20 it aims at: the top's mutants alone
  take about 27 minutes at 12 jobs.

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

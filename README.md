# Glassfish-ADU

Glassfish-ADU is the accelerator dispatch unit of a packet processor's core cluster. It takes coprocessor commands from eight cores, parks each one until its source register is no longer pending, queues it to one of four accelerators (hash lookup, checksum, pattern match, crypto) and writes the 64-bit result back into the issuing core's register file. It is built in ASAP7 at 850 MHz as a top level (`adu_top`) with four copies of the thread slice partition (`adu_slice`), one accelerator queue partition (`adu_queue`), 20 register-file macros and a droop and thermal sensor as a black box.

![adu_slice routed through both rounds of the ECO stage](runs/adu_slice/routed.png)

The design is not signed off. In the first full pass every level was routed in detail with the router's passes capped, finished, streamed and judged by a whole sign-off run (`runs/first_full_pass.rst`). The ECO stage now repairs on the routed wires' extraction in two rounds, the second on the first's own wires (`runs/eco_rounds.rst`). With it the slice's whole run (03:34) meets setup and hold in both modes at every corner (+15.9 ps and +3.1 ps) and leaves slew on 12 pins, 3 shorts, 6 deck markers and 52 router markers. The queue partition's first ECO round routed every net again from the global routes and left 9,066 router markers after four passes; on those routes its whole run (06:42) reads setup -433.8 ps and hold -121.5 ps, since its repairs were judged on the earlier wires and its second round has not run. The top was rebuilt through both rounds on the queue partition's route-stage views. Flat timing on the finished layouts reads setup -429.7 ps and hold -120.3 ps, every miss inside the queue partition. On a new machine both partitions were then rebuilt from synthesis (2026-12-22, from 12:37): the queue partition's route stage now runs ten router passes and left 179 markers, against 9,066 after the full reroute above, and the ECO rounds on those routes, the slice's finished layout with the new slew split and the top's stages after placement had not ended when this record was written (`runs/route_passes.rst`). The figures below that name earlier runs come from the earlier machine's layouts. Every miss stands in `signoff/pending` by class with its figure.

RTL freeze: the RTL is frozen at commit 8b7937f. A later change to `rtl/` needs a reason from a report, a review or a failing test, given in its commit message. Changed since: commit 1a42b66, the top's two assertions judged only once reset has acted (signoff's gate-level runs failed on them at the first clock edge); synthesis removes both, and the top's layout of the first full pass keeps its netlist from before that change.

## Targets and measured results

Figures come from the runs in `runs/runs.rst`, from signoff's bench, coverage and mutant runs on the RTL of commit 8b7937f, and from the own checks in `tests/`.

| target | specification | measured | run |
|---|---|---|---|
| commands issued per 1,000 cycles | at least 3,990 | 3,991 | bench workload, seed 1 |
| write-backs per 1,000 cycles | at least 3,990 | 3,991 | bench workload, seed 1 |
| core command to accelerator port | at most 11 cycles | 9 | bench latency |
| accelerator result to core write-back | at most 7 cycles | 6 | bench latency |
| droop alarm to one issue per cycle | at most 4 cycles | 4 | bench alarm |
| line and branch coverage | at least 90% at each level | 100% and 100% at each level | signoff coverage |
| mutants caught | 26 of 30, 14 of 20 in control | slice 28 and 18, queue 27 and 19, top 27 and 18 | signoff mutants |
| setup at SS, 850 MHz, slice | no negative slack | -16 ps on 3 endpoints in the first full pass; +15.9 ps with the ECO stage on extracted wires; +15.9 ps with its second round | signoff, adu_slice whole runs 07:33 (first full pass), 22:31 and 03:34 |
| setup at SS, 850 MHz, queue partition | no negative slack | -170 ps on 1,496 endpoints in the first full pass; -433.8 ps on 1,122 endpoints after one ECO round that routed every net again (its repairs read +0.4 ps on the earlier wires) | signoff, adu_queue whole runs 09:16 (first full pass) and 06:42 |
| setup at SS, 850 MHz, top | no negative slack | met at the top alone (+13.5 ps at its finishing stage); flat -429.7 ps, the queue partition's own miss | adu_top finishing stage 04:38; flat timing 07:03 |
| hold at FF | no negative slack | slice +3.1 ps with the ECO stage's second round (was -14.7 ps on a scan link after one round); queue -120.3 ps at FF (-121.5 ps at SS) on scan links in its input buffers; top -27.5 ps at FF on 61 endpoints at the queue partition's pins, read against that partition's finished views; flat -120.3 ps | signoff, adu_slice whole run 03:34, adu_queue whole run 06:42, adu_top whole run 06:43 (stopped at drc); flat timing 07:03 |
| boundary registers against the top's registers | within 30 ps | worst 65.2 ps at SS and 49.8 ps at FF on a scratch clock tree of the trial top's placement with the boundary-register figures (`runs/extracted_eco.rst`); before them, slow +8 to +24 ps, fast -5 to +8 ps against the top's registers beside each partition, on the slice's global-route and the queue partition's clock-tree views; +91 to +184 ps at SS against the mean of the top's port registers, on a top tree built from the slice's route views and the queue partition's global-route views | adu_top clock tree 04:37; own check `clock_skew`, trial top clock tree of the pass with the ECO stage |
| static IR drop | 1.5% top, 0.5% partition | slice 0.499% (at a register file); queue 0.33%; top VDD 2.55% and VSS 4.22% with each partition's current at one node (VSS 18.7% before the grid fix); top VDD 1.07% and VSS 0.94% with the currents spread along the partitions' pins, on the placed top | signoff, adu_slice whole run 03:34, adu_queue 06:42, adu_top 06:43 (stopped at drc); own check `top_ir_drop`, top placement of the pass with the ECO stage |
| DRC and LVS | clean | slice 6 deck markers and 3 shorts; queue 220 deck markers in 10 rules and 385 shorts where its router left 9,066 markers | signoff whole runs 03:34 and 06:42 |
| SLVT share | at most 28% | 0% at every level | own check, placement |
| starting utilization | 54% slice, 52% queue | 53.4%, 52.3% | floorplan with scan flops |
| channels between partitions | at most 12 um | 10.8 um | own check, top placement |
| south pins in spine order, west pins | 2,480 and 52 | 2,480 and 52, in order | own check, top placement |
| scan chains | 4 per partition, 24 at the top | every chain shifts at 100 MHz | own check, placement |
| M6 over slice 3 | below about 70% of its tracks | 22% | adu_top global route 01:10 |
| placed cells | about 118,000 | 219,509 | see `runs/first_placement.rst` |

## Status

Open, in order of weight:
- The queue partition's layout. Its route stage now runs ten router passes and left 179 markers (72,310 after the first pass; `runs/route_passes.rst`), and its ECO stage now reroutes only the nets that it changes, in two rounds. Those rounds had not ended when this record was written, so the partition has no finished layout on the new routes. Its last finished layout, from an ECO round that routed every net again (`runs/eco_rounds.rst`), read setup -433.8 ps, hold -121.5 ps, 8,512 router-rule markers, 1,896 shorts, 385 LVS shorts and 220 deck markers in its whole run (06:42).
- The top has no complete whole run. Its run of 2026-12-22 06:43 was killed by the kernel for memory at its drc step (35 GB in signoff's process, beside the queue partition's run); up to there it passed structure, equiv, rtl, electrical and macros, and read hold -27.5 ps at FF on 61 endpoints at the queue partition's pins, port skew 69.9 ps at SS against 58.8, 33 router markers and 3 shorts, and drop VDD 2.55% and VSS 4.22% against 1.5%; the drc, lvs and levels items stand as not judged in `signoff/pending`. That layout's machine is gone; the top has been rebuilt through placement since (14:14), and its clock tree and later stages wait for both partitions' finished views.
- The top's static drop: VDD 2.55% and VSS 4.22% against 1.5% in signoff's drop analysis, which draws each partition's whole current at one node (VSS was 18.7% before the grid fix); the own check `top_ir_drop` spreads it along the partition's supply pins and read VDD 1.07% and VSS 0.94% on the placed top (`runs/eco_pass.rst`).
- Clocks across the levels: the top's tree balances on the clock's arrival at each partition's boundary registers (3.5 to 13.4 ps after the top's registers beside them at SS in this build); the own measure's worst was 65.2 ps at SS on a trial tree, against 30, since the top's port registers span 77 ps and the queue partition's boundary registers 65 ps (`runs/extracted_eco.rst`). Port skew: top 69.9 ps and queue partition 92.9 ps at SS against 58.8.
- Slew: the slice keeps 12 pins up to 0.382 ns against 0.32 on one 29-load net that a BUFx24 drives over about 160 um of wire; the queue partition 298 pins up to 1.478 ns. The ECO stage's slew repair judges a net on its placement estimate (the detailed-routing source stopped its repairs with RSZ-0074), which reads such nets as met. The stage now also splits each net whose slew misses on the extracted wires, with a buffer for each group of loads over 20 um from the driver (the slice's first round on the new machine: 15 nets, 20 buffers; the queue partition's: 53 nets, 122 buffers). No finished layout has been judged with it yet.
- Supply via stacks. Many of the slice's router markers and shorts lie against the via stacks from the M2 rails to the M5 straps on M3 and M4 (972 of the route's 2,399 markers have VDD or VSS among their sources; 52 markers and 23 shorts at sign-off). Each stack takes four M3 tracks, and they stand every 1.08 um along straps 2.16 um apart. A sparser core grid halves the stacks: OpenROAD's drop of the placed slice then reads 0.167% at the cells (0.148% now) and 0.733% at the memories (0.376%), so the memories need straps of their own, and no such grid has been routed (`runs/route_passes.rst`).
- Memory: the queue partition's router takes 33 GB of 47 at its peak, so it runs alone, and the top's whole run took 35 GB at its drc step; a router that would not fit beside another is held stopped (SIGSTOP) outside the flow until the other ends; the flow itself does not schedule them.
- The ECO stage's router can stop with DRT-1231 on a pin of an unchanged cell; the stage then takes the named cell's nets' wires off and routes again from the start. The slice's first round on the new machine stopped so in its third pass, 40 minutes in, on a register's scan input (`runs/route_passes.rst`); the queue partition's three earlier stops were on the one-pass route's wires (`runs/extracted_eco.rst`).
- The own check `scan_shift` walks from a partition's scan input back to the top's port through buffers and hold delay cells; no bad case exercises that walk (its bad case adds an inverter on a chain).
- The workload meets its throughput goal at the bench's seed only, with no margin (3,983 to 3,991 over five seeds). Review items 5.2 and 5.5 stay open in `doc/design_review.rst`.
- Surviving mutants, each within the bars: in the queue partition, three input-buffer mutants at entries 9 and 5 that no run reaches exactly, and one on `leaving_any` that only delays a credit inside the specification's window; in the slice, two on the pass counter (visible in principle with a configuration command as the oldest ready entry and five younger ones behind it, a case the bench does not build), one that keeps the counter in oldest-first mode and one on the input buffer's ready history under reset; at the top, one on the pass counter, one on a preferred-target bit, one on slice 1's oldest select at entry 17 and one on ready over-commit.
- The unit is about twice the planned cell count. The cause is in `runs/first_placement.rst`; nothing was padded or cut.
- The top's clock-tree and global-route scripts repeat the partitions' repair steps.

Closed: the specification set in `doc/`, the Murphi models (`make model`), the RTL of every level (frozen), the self-checking testbench (every run passes), coverage and mutants within their bars at every level, global routes without overflow at every level, the floorplans of the queue partition and the top, a stream at every level, whole sign-off runs of the slice and the queue partition, the slice's timing in both modes at every corner, and flat timing across the levels on the finished layouts.

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking testbench and its reference model |
| `model/` | Murphi models of the register dependency rules |
| `macros/` | register-file models, the sensor's abstract, Liberty and model |
| `constraints/` | SDC by level and mode |
| `flow/` | Yosys and OpenROAD scripts by stage |
| `designs/`, `signoff/` | sign-off configuration of each level, and the pending list |
| `doc/` | specification, interface, integration notes, review table |
| `runs/` | run table, run records and layout pictures |
| `tests/` | the project's own checks and the CI driver |

## Building

The tools are those of the machine: Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and the `signoff` command, which is the project's sign-off. `make model` needs the Debian package rumur.

Each stage keeps its database in `build/<level>/` and runs again only when the content of its inputs changes. A stage runs a copy of its script taken when it starts, so that an edit in the tree does not reach a run under way.

| command | result |
|---|---|
| `make adu_slice-place`, `make adu_queue-place` | a partition through synthesis, floorplan, scan, grid and placement |
| `make adu_slice-final`, `make adu_queue-final` | a partition on through clock tree, global route, detailed route (three router passes in the slice, ten in the queue partition), the ECO stage's two rounds, fill and GDS |
| `make adu_slice-views`, `make adu_queue-views` | a partition's abstract and timing views, from its latest stage |
| `make adu_top-groute` | partition views, then the top through clock tree and global route |
| `make adu_top-final` | the top through detailed route, two ECO rounds and fill, and its GDS with both partitions' |
| `make model` | both Murphi models |
| `make signoff` | every level to GDS, each level's whole sign-off run with `--record`, then the own checks on the finished layouts; it takes hours and runs outside CI |
| `make own-checks` | scan shift, four-state reset, flat timing and the measurements of `tests/` (`FLAT_SOURCE=final` times the flow's own routed netlists) |
| `signoff run signoff/<level>.toml` | the sign-off of one level; with `--record` it writes its figures to `runs/signoff.csv` |

Test command: `bash tests/ci.sh`

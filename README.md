# Glassfish-ADU

Glassfish-ADU is the accelerator dispatch unit of a packet processor's core cluster. It takes coprocessor commands from eight cores, parks each one until its source register is no longer pending, queues it to one of four accelerators (hash lookup, checksum, pattern match, crypto) and writes the 64-bit result back into the issuing core's register file. It is built in ASAP7 at 850 MHz as a top level (`adu_top`) with four copies of the thread slice partition (`adu_slice`), one accelerator queue partition (`adu_queue`), 20 register-file macros and a droop and thermal sensor as a black box.

![adu_slice routed and finished from the ECO stage's first round, 2026-12-22 20:24](runs/adu_slice/routed.png)

The design is not signed off. In the first full pass every level was routed in detail with the router's passes capped, finished, streamed and judged by a whole sign-off run (`runs/first_full_pass.rst`). The ECO stage repairs on the routed wires' extraction in two rounds, the second on the first's own wires (`runs/eco_rounds.rst`). On a new machine (2026-12-22) every level was built again from synthesis: the queue partition's route stage now runs ten router passes (179 markers, against 9,066 after an earlier ECO round that routed every net again), and the ECO stage reroutes only the nets that it changes and splits nets whose slew misses on the extracted wires (`runs/route_passes.rst`). For time, that pass finished the queue partition from its route stage (its ECO round's incremental global route did not end) and the slice and the top from their ECO stage's first round. Every level then had a complete whole run: the slice (20:27) meets setup and slew and misses hold by 15.0 ps; the queue partition (18:55) misses setup by 164.5 ps and hold by 65.6 ps, with 146 router markers and 31 LVS shorts; the top (22:18) meets setup and misses hold by 26.4 ps, port skew by 33 ps and static drop. Every miss stands in `signoff/pending` by class with its figure.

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
| setup at SS, 850 MHz, slice | no negative slack | -16 ps on 3 endpoints in the first full pass; +15.9 ps with both ECO rounds on the earlier machine; +11.7 ps after the first ECO round on the new machine | signoff, adu_slice whole runs 07:33 (first full pass), 03:34 and 2026-12-22 20:27 |
| setup at SS, 850 MHz, queue partition | no negative slack | -170 ps on 1,496 endpoints in the first full pass; -433.8 ps after an ECO round that routed every net again; -164.5 ps on 1,565 endpoints (TNS -72.55 ns) on the ten-pass route with no ECO round | signoff, adu_queue whole runs 09:16 (first full pass), 06:42 and 2026-12-22 18:55 |
| setup at SS, 850 MHz, top | no negative slack | met at the top alone in both modes at every corner; flat -159.4 ps, inside the queue partition (its own run: -164.5 ps) | signoff, adu_top whole run 2026-12-22 22:18; flat timing 2026-12-22 22:51 on signoff's netlists and extractions |
| hold at FF | no negative slack | slice -15.0 ps on 46 endpoints after the first ECO round (+3.1 ps after both rounds on the earlier machine); queue -65.6 ps on 1,144 endpoints, scan links in its input buffers, with no ECO round; top -26.4 ps on 40 endpoints, scan links between its own registers; flat -65.6 ps in functional mode and -14.7 ps in shift mode, both inside the queue partition | signoff, whole runs of 2026-12-22: adu_slice 20:27, adu_queue 18:55, adu_top 22:18; flat timing 2026-12-22 22:51 on signoff's netlists and extractions |
| boundary registers against the top's registers | within 30 ps | finished layouts: worst 129.1 ps at SS and 90.9 ps at FF, at slice 2, whose clock pin the top's tree reaches 55 to 62 ps after the other slices' (463.1 ps at SS against 401.2 to 408.3); the queue partition's boundary registers -68.1 to -3.2 ps at SS; worst 65.2 ps at SS on an earlier trial tree (`runs/extracted_eco.rst`) | own check `clock_skew` on the finished layouts of 2026-12-22 (23:19) |
| static IR drop | 1.5% top, 0.5% partition | slice 0.499% (at a register file); queue 0.367%; top VDD 2.55% and VSS 4.22% with each partition's current at one node (VSS 18.7% before the grid fix); the own check `top_ir_drop` on the finished top, with the currents spread along the partitions' pins, reads VDD 1.26% and VSS 1.31%; the own sum of the top's and a partition's drop reads 4.72% against 2.0% | signoff, whole runs of 2026-12-22: adu_slice 20:27, adu_queue 18:55, adu_top 22:18; own checks `top_ir_drop` and `ir_drop` on the finished layouts (23:19) |
| DRC and LVS | clean | slice 13 deck markers in 4 rules and 10 shorts; queue 6 deck markers in 3 rules and 31 shorts; top 23 deck markers in 6 rules (195 of 972 windows) and 10 shorts | signoff, whole runs of 2026-12-22: adu_slice 20:27, adu_queue 18:55, adu_top 22:18 |
| SLVT share | at most 28% | 0% at every level | own check, placement |
| starting utilization | 54% slice, 52% queue | 53.4%, 52.3% | floorplan with scan flops |
| channels between partitions | at most 12 um | 10.8 um | own check, top placement |
| south pins in spine order, west pins | 2,480 and 52 | 2,480 and 52, in order | own check, top placement |
| scan chains | 4 per partition, 24 at the top | every chain shifts at 100 MHz | own check, placement |
| M6 over slice 3 | below about 70% of its tracks | 22% | adu_top global route 01:10 |
| placed cells | about 118,000 | 219,509 at placement; 270,564 on the finished layouts (slice 43,831 each, queue 71,078, top 24,162) | see `runs/first_placement.rst`; own check `cell_count` (23:19) |

## Status

Open, in order of weight:
- The queue partition's timing. Finished from its ten-pass route with no ECO round, its whole run (2026-12-22 18:55) reads setup -164.5 ps at SS on 1,565 endpoints, hold -65.6 ps at FF on 1,144 scan links, slew on 313 pins up to 0.495 ns and clock slew 216.6 ps on 24 pins. Its ECO round's repairs reach setup +0.5 ps and hold -35.9 ps on placement estimates, but its incremental global route stayed in its congestion iterations for over 90 minutes; with three iterations it took 193 s (`runs/route_passes.rst`), and the ECO stage now bounds it so for this partition. No detailed route has followed that global route yet. The worst path is clocked 96 ps later at launch than at capture.
- Hold after one ECO round: the slice (-15.0 ps, 46 scan links) and the top (-26.4 ps, 40 scan links) were finished from their ECO stage's first round for time; the second round, which repairs on the first round's own wires, mended the slice's like miss on the earlier machine (-14.7 ps to +3.1 ps). The committed flow finishes every level from the second round; the layouts of this pass were finished with `ECO_LAST_adu_queue=5_route ECO_LAST_adu_slice=5_eco ECO_LAST_adu_top=5_eco` on make's command line.
- Wiring: the slice keeps 110 router markers, 30 shorts, 13 deck markers and 10 LVS shorts; the queue partition 146, 52, 6 and 31; the top 13, 4, 23 (on the fifth of its windows that the deck ran on) and 10. Among the top's LVS shorts are groups of four neighbouring partition pins joined (`cfg_req_data[112]` to `[115]` on the queue partition's edge, `slice0_iss_data[112]` to `[115]`), whose cause was not traced. The router's own reports after the ECO round read 2,562 markers in the slice and 590 at the top, against 2,399 and 240 after their route stages: the slice's route stage runs three passes, against the queue partition's ten.
- The top's static drop: VDD 2.55% and VSS 4.22% against 1.5% in signoff's drop analysis, which draws each partition's whole current at one node (VSS was 18.7% before the grid fix); the own check `top_ir_drop` spreads it along the partition's supply pins and read VDD 1.07% and VSS 0.94% on the placed top (`runs/eco_pass.rst`).
- Clocks across the levels: port skew at the top 92.2 ps at SS against 58.8 on 29 of 2,513 port registers (the queue partition's passes now at 45.8 ps). The top's tree balances on the clock's arrival at each partition's boundary registers, yet on the finished layouts the own check `clock_skew` reads 129.1 ps at SS against 30: the top's tree reaches slice 2's clock pin 55 to 62 ps after the other slices', and the queue partition's boundary registers lie up to 68.1 ps before the top's port registers.
- The levels check fails at the top while the partitions' own runs are not signed off.
- Supply via stacks. Many of the slice's router markers and shorts lie against the via stacks from the M2 rails to the M5 straps on M3 and M4 (972 of the route's 2,399 markers have VDD or VSS among their sources). Each stack takes four M3 tracks, and they stand every 1.08 um along straps 2.16 um apart. A sparser core grid halves the stacks: OpenROAD's drop of the placed slice then reads 0.167% at the cells (0.148% now) and 0.733% at the memories (0.376%), so the memories need straps of their own, and no such grid has been routed (`runs/route_passes.rst`).
- The ECO stage's router can stop with DRT-1231 on a pin of an unchanged cell; the stage then takes the named cell's nets' wires off and routes again from the first pass. In this pass the slice's first round stopped so in its third pass on the same register's scan input as before, and the top's on `core2_wb_data[14]_reg/SI`; each route then took twice its time (`runs/route_passes.rst`).
- Memory: the queue partition's router takes 33 GB of 47 at its peak, so it runs alone; a router that would not fit beside another is held stopped (SIGSTOP) outside the flow until the other ends; the flow itself does not schedule them. The top's whole run completed alone on the machine in 31 minutes.
- The own check `scan_shift` walks from a partition's scan input back to the top's port through buffers and hold delay cells; no bad case exercises that walk (its bad case adds an inverter on a chain).
- The workload meets its throughput goal at the bench's seed only, with no margin (3,983 to 3,991 over five seeds). Review items 5.2 and 5.5 stay open in `doc/design_review.rst`.
- Surviving mutants, each within the bars: in the queue partition, three input-buffer mutants at entries 9 and 5 that no run reaches exactly, and one on `leaving_any` that only delays a credit inside the specification's window; in the slice, two on the pass counter (visible in principle with a configuration command as the oldest ready entry and five younger ones behind it, a case the bench does not build), one that keeps the counter in oldest-first mode and one on the input buffer's ready history under reset; at the top, one on the pass counter, one on a preferred-target bit, one on slice 1's oldest select at entry 17 and one on ready over-commit.
- The unit is about twice the planned cell count. The cause is in `runs/first_placement.rst`; nothing was padded or cut.
- The top's clock-tree and global-route scripts repeat the partitions' repair steps.

Closed: the specification set in `doc/`, the Murphi models (`make model`), the RTL of every level (frozen), the self-checking testbench (every run passes), coverage and mutants within their bars at every level, global routes without overflow at every level, the floorplans of the queue partition and the top, a stream at every level, complete whole sign-off runs of every level (2026-12-22), and flat timing across the levels on the finished layouts.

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

### Hand-off

`make handoff` takes every level through its finishing stage and writes the views that chip integration reads into `build/handoff/<level>/`, which is not committed. `make adu_slice-handoff`, `make adu_queue-handoff` and `make adu_top-handoff` do the same for one level (the top's takes the partitions' first). A view that cannot be written fails the target.

| file | contents |
|---|---|
| `<level>.gds` | finished layout, the top's with both partitions' merged |
| `<level>.lef` | abstract, from the finished database |
| `<level>_slow.lib`, `<level>_typical.lib`, `<level>_fast.lib` | timing model at SS, TT and FF, one OpenROAD session for each corner, from the functional SDC without `set_driving_cell`; the top's reads its partitions' and the sensor's models of the same corner |
| `<level>.v` | final netlist without fillers and taps, the top's with the partitions as instances |
| `<level>_slow.spef`, `<level>_typical.spef`, `<level>_fast.spef` | parasitics of the finishing stage's extraction, the top's of its own wires only |
| `<level>.func.sdc`, `<level>.shift.sdc` | constraints of both modes, as in `constraints/` |
| `adu_top.pins` | the top's pins with edge, layer and centre in um, along the south edge from west to east, then the west edge from south to north |

The ASAP7 platform's extraction rules describe one corner, so the three SPEF files of a level hold the same parasitics. The SDC files source `/opt/signoff/sdc.tcl`, whose `at_mean_arrival` gives the port delays their reference, so they need that file where they are read.

`doc/adu_top.pins` is the pin list of the finished top as written by `flow/handoff/pins.tcl`. `make check-pins` compares it with the list written from `build/adu_top/6_final.odb` and fails on any difference (`make check-pins-bad` shows it failing on two swapped pins), so the committed list must be copied again whenever the top's pins move.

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

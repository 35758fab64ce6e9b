# Glassfish-ADU

Glassfish-ADU is the accelerator dispatch unit of a packet processor's core cluster. It takes coprocessor commands from eight cores, parks each one until its source register is no longer pending, queues it to one of four accelerators (hash lookup, checksum, pattern match, crypto) and writes the 64-bit result back into the issuing core's register file. It is built in ASAP7 at 850 MHz as a top level (`adu_top`) with four copies of the thread slice partition (`adu_slice`), one accelerator queue partition (`adu_queue`), 20 register-file macros and a droop and thermal sensor as a black box.

![adu_slice routed in seven passes and finished from its route stage, 2026-12-24 11:34](runs/adu_slice/routed.png)

The design is not signed off. In the first full pass every level was routed in detail, finished, streamed and judged by a whole sign-off run (`runs/first_full_pass.rst`, `runs/route_passes.rst`). The closure pass moved the fixes upstream of the router (`runs/closure_pass.rst`), and the pass of 2026-12-23 that followed did every repair on the global routes with the margins that extraction takes away (`runs/repairs_before_routing.rst`). The global-route repairs now keep a margin for each kind of path: setup on the scaled capacitance and hold on the platform's, the input ports' registers and the slice's functional paths with margins of their own, and slew repaired again after the timing repairs (`runs/groute_margins.rst`). With the constraints read again on the estimated clock wires, so that the input budgets count from the reference register that sign-off uses, the slice's whole run of 2026-12-24 14:34 gives SIGNOFF PASS (`runs/groute_margins.rst`). The queue partition's earlier scaled repairs had set the signal layers' capacitance without their resistance, which explains much of its whole run of 2026-12-23 18:15 (setup -50.7 ps at SS on 223 endpoints, hold -11.0 ps on 139 scan links, slew on 46 pins, one short to VSS); the scale now keeps the resistance, and the queue partition's global routes of 2026-12-24 13:19 read setup -19.1 ps on the scaled capacitance (3 endpoints) and hold +3.5 ps; it has not been routed on these settings. The top's tree balances its own port registers and its global route meets setup and hold on the partitions' new views (`runs/top_clock_balance.rst`, 2026-12-24 00:50); its finished layout is still that of 2026-12-22.

RTL freeze: the RTL is frozen at commit 8b7937f. A later change to `rtl/` needs a reason from a report, a review or a failing test, given in its commit message. Changed since: commit 1a42b66, the top's two assertions judged only once reset has acted (signoff's gate-level runs failed on them at the first clock edge); synthesis removes both, and the top's layout of the first full pass keeps its netlist from before that change. Commit f41d96e: the queue partition ranks slices by the slot of the selecting cycle (review item 5.2). Commit 9c03c47: in the queue partition's input buffers a configuration command holds back the slot's class only when it is the oldest stored command (review item 5.7, from the independent review of the slot change).

## Targets and measured results

Figures come from the runs in `runs/runs.rst`, from signoff's bench, coverage and mutant runs, and from the own checks in `tests/`. Each row names its run; figures of 2026-12-22 come from commit 8637bed's RTL and flow, those of 2026-12-23 from the RTL of commit 9c03c47. Figures marked estimate rest on the memories' abstract models: timing through the register files on their typical-corner Liberty models, and the drop on their fixed supply currents (specification, section Layers and power).

| target | specification | measured | run |
|---|---|---|---|
| commands issued per 1,000 cycles | at least 3,990 | 3,995 to 3,999 over seeds 1 to 5 (3,999 at seed 1) | bench workload, seeds 1 to 5, RTL of 9c03c47, signoff's bench build |
| write-backs per 1,000 cycles | at least 3,990 | 3,996 to 4,000 over seeds 1 to 5 (3,998 at seed 1) | bench workload, seeds 1 to 5, RTL of 9c03c47, signoff's bench build |
| core command to accelerator port | at most 11 cycles | 9 | bench latency |
| accelerator result to core write-back | at most 7 cycles | 6 | bench latency |
| droop alarm to one issue per cycle | at most 4 cycles | 4 | bench alarm |
| line and branch coverage | at least 90% at each level | 100% and 100% at each level | signoff coverage |
| mutants caught | 26 of 30, 14 of 20 in control | slice 30 and 19, queue 30 and 20, top 30 and 19, on the RTL of 9c03c47 with the buffer_refill and queue_claim runs | signoff bench and mutants of each level with the same draw, 2026-12-25 19:40 (queue with coverage, slice and top) |
| setup at SS, 850 MHz, slice | no negative slack | estimate: +38.6 ps (+36.8 ps at 2026-12-24 00:17) | signoff, adu_slice whole run 2026-12-24 14:34, commit b6110ec |
| setup at SS, 850 MHz, queue partition | no negative slack | estimate: -50.7 ps on 223 endpoints (TNS -3.00 ns), its global routes with the scaled capacitance having read +10.2 ps; -81.9 ps on 603 endpoints at 12:18 before the scale | signoff, adu_queue whole run 2026-12-23 18:15, commit 373712f |
| setup at SS, 850 MHz, top | no negative slack | estimate: met at the top alone in both modes at every corner; flat -159.4 ps, inside the queue partition (its own run: -164.5 ps) | signoff, adu_top whole run 2026-12-22 22:18; flat timing 2026-12-22 22:51 on signoff's netlists and extractions |
| hold at FF | no negative slack | estimate: slice +1.1 ps (-0.9 ps on 3 input-port endpoints at 2026-12-24 00:17); queue -11.0 ps on 139 scan links (-2.2 ps on 24 at 12:18); top -26.4 ps on 40 endpoints, scan links, on its layout of 2026-12-22 | signoff, whole runs adu_slice 2026-12-24 14:34, adu_queue 2026-12-23 18:15, adu_top 2026-12-22 22:18 |
| boundary registers against the top's registers | within 30 ps | finished layouts: worst 129.1 ps at SS and 90.9 ps at FF, at slice 2, whose clock pin the top's tree reaches 55 to 62 ps after the other slices' (463.1 ps at SS against 401.2 to 408.3); the queue partition's boundary registers -68.1 to -3.2 ps at SS; worst 65.2 ps at SS on an earlier trial tree (`runs/extracted_eco.rst`); the top's clock-tree stage on the partitions' new views (2026-12-23 02:19) balances them on the mean of its port registers, +3.4 to +17.6 ps from it at SS, while those registers spread from 590.0 to 666.5 ps | own check `clock_skew` on the finished layouts of 2026-12-22 (23:19) |
| static IR drop | 1.5% top, 0.5% partition | estimate: slice passes with its east strap pair (0.501% VSS at 2026-12-23 09:00 before it); queue 0.442% on VDD and VSS; top VDD 2.55% and VSS 4.22% on its layout of 2026-12-22, where the own check `top_ir_drop` read VDD 1.26% and VSS 1.31% and the own sum 4.72% against 2.0% | signoff, whole runs adu_slice 2026-12-24 14:34, adu_queue 2026-12-23 18:15, adu_top 2026-12-22 22:18; own checks 2026-12-22 23:19 |
| DRC and LVS | clean | slice clean (no router marker, no deck marker in its windows, no LVS short, whole run 2026-12-24 14:34); queue no deck marker, one router marker and one LVS short (an M3 short to VSS); top 23 deck markers (195 of 972 windows) and 10 shorts on its layout of 2026-12-22 | signoff, whole runs adu_slice 2026-12-24 00:17, adu_queue 2026-12-23 18:15, adu_top 2026-12-22 22:18 |
| SLVT share | at most 28% | 0% at every level | own check, placement |
| starting utilization | 54% slice, 52% queue | 53.4%, 52.3% | floorplan with scan flops |
| channels between partitions | at most 12 um | 10.8 um | own check, top placement |
| south pins in spine order, west pins | 2,480 and 52 | 2,480 and 52, in order | own check, top placement |
| scan chains | 4 per partition, 24 at the top | every chain shifts at 100 MHz | own check, placement |
| M6 over slice 3 | below about 70% of its tracks | 25.6% at its western cut | adu_top global route 2026-12-23 08:53 (first route of the stage) |
| placed cells | about 118,000 in the first plan; the specification now gives the measured size | slice 43,531 on its layout of 2026-12-24 11:34 (runs table); queue 75,285 after its tree of 2026-12-23; 270,564 on the finished layouts of 2026-12-22 | `runs/first_placement.rst`, `runs/closure_pass.rst`; own check `cell_count` (2026-12-22 23:19) |

## Status

Open, in order of weight:
- The queue partition. Its global routes of 08:09 read setup +3.4 ps and its whole run of 12:18 read -81.9 ps. Its global-route repairs then read the signal layers' capacitance scaled by 1.25 (`runs/estimate_gap.rst`), and its whole run of 18:15 misses setup by 50.7 ps at SS on 223 endpoints (the result buffers' paths to the slices' result ports), hold by 11.0 ps at FF on 139 scan links, slew on 46 pins up to 0.405 ns, and routing and LVS on one M3 short to VSS; clocks, drop and the deck pass. That scale was set with `set_layer_rc -capacitance` alone, which left the signal layers without their resistance: on the same global routes setup reads +17.8 ps so and -43.2 ps with the resistance. The scale now keeps each layer's resistance, hold is repaired on the platform's values, and the setup margin is 10 ps (`runs/groute_margins.rst`). On the new scale the repairs met setup +10.1 ps and hold +3.0 ps, and a second slew repair then mended 13 pins up to 0.406 ns, whose buffers' legalization left setup -41.1 ps and hold -14.1 ps (01:14). The stage now repairs timing again after it, and still ends at setup -41.3 ps on the scaled capacitance (02:27): a memory hold delay cell on a write-data input is kept on the setup slack read on the platform's capacitance. The memory and input delay cells are now judged again on the scaled capacitance and taken out below 10 ps of setup; the global routes of 2026-12-24 13:19 so read setup -19.1 ps on 3 endpoints (TNS -0.04 ns) and hold +3.5 ps. The last miss comes from the generic hold repair, which judges setup on the platform's capacitance (`runs/groute_margins.rst`). On those global routes the worst path ends at a pin flop that placement put 161 um from its pin, where the specification has it next to its pin. A trial that holds the input ports' flops at their pins during global placement (`place_port_flops` in `flow/place.tcl`) read setup +27.7 ps at placement (+24.0 ps without) and -49.9 ps after the clock tree, whose hold repair put three delay cells on the worst port path where one or two would do; its global-route stage routed without overflow, but its incremental route after the first slew repair stopped with GRT-0232 (congestion too high), and no level uses it yet (`runs/groute_margins.rst`). Next: trace that hold repair, then judge the generic hold repair's setup on the scale too, then route. The queue partition has not been routed on these settings: its route stage on the global routes of 13:19 was stopped in its third pass (19,869 markers after the second), since it could not end in this pass; it takes about three and a half hours and 33 GB on 11 threads when alone.
- The top. Its tree now balances its own port registers (30.1 ps at SS, was 82 ps) and its global route, with the partitions' repairs, meets setup +24.8 ps and hold on the partitions' clock-tree and global-route views (`runs/top_clock_balance.rst`). It was not routed in this pass, since it waits for the partitions' finished views; its finished layout of 2026-12-22 predates the tie-cell fix and keeps its 10 LVS shorts, 23 deck markers, hold -26.4 ps and port skew 92.2 ps. On 2026-12-24 it was built again from synthesis on the slice's finished views and the queue partition's clock-tree views: its global route met setup and hold (00:50), its route stage left 279 markers after three passes (41 minutes on 6 threads, peak 15.7 GB), and its ECO stage's first round read setup -28.3 ps and hold -38.9 ps on the extracted wires, repaired them to +20.5 ps and +5.0 ps on estimates and changed 5,640 nets; that round's route was stopped when this pass ended, and no whole run was made on that layout.
- Clocks across the levels. With the top balanced, the queue partition's own boundary registers spread over 73 ps after its clock pin (248.1 to 321.5 ps at SS), so they read -36 to +37 ps from the top's port-register mean against 30 ps. The partitions' clock-tree stage now balances their boundary registers with the top's procs, now shared in `flow/repair.tcl`: on the stage's estimates the queue's spread fell from 66.0 to 34.6 ps at SS, and the slice's stayed at about 22 ps (`runs/partition_clock_balance.rst`). The slice has been routed with it (figures above); the queue partition only to global route, so its figures above come from the flow before it (commit 373712f). The top's stage, whose script now calls the shared procs, ran again on 2026-12-24 (00:30) on the slice's finished views and the queue partition's clock-tree views; the own check `clock_skew` was not run on it.
- The top's static drop: VDD 2.55% and VSS 4.22% against 1.5% in signoff's analysis on the layout of 2026-12-22; the top grid was not changed in this pass. The own check `top_ir_drop` reads VDD 1.26% and VSS 1.31% with the currents spread along the partitions' pins.
- The top's deck runs on a fifth of its windows by the command's rule (36 windows or a fifth, whichever is more); windows of other seeds have not been run.
- The levels check fails at the top while the partitions' own runs are not signed off.
- The ECO stage's router can stop with DRT-1231 on a pin of an unchanged cell; it then routes again from its first pass (once more in the slice on 2026-12-23). Its incremental route did not converge on the slice's layout of 2026-12-24 00:12 either (1,151 markers after its first pass for 34 changed nets). In OpenROAD's public source of the detailed router (the main loop of FlexDR, read in a version that may differ from the one installed), the router runs the first three passes of a database that holds wires in an incremental mode that routes only the nets without wires and leaves every other net as it is; only from the fourth pass does it rip up nets at the markers, and the stage's last pass is the fourth. A run of the stage on the slice's layout of 2026-12-24 11:31 with its last pass at 14 (one delay cell, two nets changed, 4 threads) was at 70% of its first pass after 44 minutes with 416 markers, and was stopped there for memory: an incremental pass costs about as much as a pass of the full route. The partitions therefore finish from their route stage.
- Memory: the queue partition's router takes about 33 GB on 11 threads. On 2026-12-23 the slice's router ran beside it at a lower priority with a swap file as a guard, held stopped from 09:32 to 11:31 while the two did not fit; that is outside the flow.
- The own check `scan_shift` walks from a partition's scan input back to the top's port through buffers and hold delay cells; no bad case exercises that walk.
- Review item 5.5 stays open (low): an accelerator command can wait behind older configuration commands of its slice, up to 12 cycles behind one and 8 more for each further one. Items 5.6 and 5.7 are covered by the bench runs `slot_phase` and `config_order`, which pass at every level and fail on RTL copies with the partition slot one cycle early and with the input buffer's old condition (`doc/design_review.rst`).
- Surviving mutants, each within the bars: in the slice the ready history's reset in the slice input buffer, and at the top `committed == DEPTH` stuck at 1 in a slice input buffer's ready, both equivalent by the specification's reset and ready rules. The queue partition's survivor in slice 1's input buffer (entry 9 left out of the test for the oldest stored command at entry 4) is caught by the bench run `buffer_refill`, and the queue partition's mutant check of 2026-12-24 14:48 catches 30 of 30 and 20 of 20 (chapter Design review, section Bench runs for surviving mutants). The bench run `queue_claim` checks that an input buffer offers a younger stored command when its oldest one's queue is claimed, in 16 episodes where a pin command makes the claim and 16 where a stored command alone makes it; on RTL copies with the OR of the buffer's `queue_wanted` made an AND, or cut to its pin term, it fails the episodes of the claim that the change removes, where every other run passes (chapter Design review, section Bench run for queue claims).

Closed: the slice, signed off by its whole run of 2026-12-24 14:34 (SIGNOFF PASS), the specification set in `doc/`, with the measured size, the Murphi models (`make model`), the RTL of every level (frozen, with the changes listed above), review item 5.2, the self-checking testbench (every run passes), coverage and mutants within their bars at every level, global routes without overflow at every level, the floorplans of the queue partition and the top, a stream at every level, complete whole sign-off runs of every level (2026-12-22), flat timing across the levels on the finished layouts, and the slice's routing, DRC, LVS and static drop with its new grid.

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
| `make adu_slice-final`, `make adu_queue-final` | a partition on through clock tree, global route with its repairs, detailed route (up to ten router passes at the slice and fifteen at the queue partition), fill and GDS; `make adu_slice-eco` and `-eco2` run the ECO stage's rounds on the routed database, which the finishing stage does not read |
| `make adu_slice-views`, `make adu_queue-views` | a partition's abstract and timing views, from its latest stage |
| `make adu_top-groute` | partition views, then the top through clock tree and global route |
| `make adu_top-final` | the top through detailed route, two ECO rounds and fill, and its GDS with both partitions' |
| `make model` | both Murphi models |
| `make signoff` | every level to GDS, each level's whole sign-off run with `--record`, then the own checks on the finished layouts; it takes hours and runs outside CI |
| `make own-checks` | scan shift, four-state reset, flat timing and the measurements of `tests/` (`FLAT_SOURCE=final` times the flow's own routed netlists) |
| `signoff run signoff/<level>.toml` | the sign-off of one level; with `--record` it writes its figures to `runs/signoff.csv` |

Test command: `bash tests/ci.sh`

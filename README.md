# Glassfish-ADU

Glassfish-ADU is the accelerator dispatch unit of a packet processor's core cluster. It takes coprocessor commands from eight cores, parks each one until its source register is no longer pending, queues it to one of four accelerators (hash lookup, checksum, pattern match, crypto) and writes the 64-bit result back into the issuing core's register file. It is built in ASAP7 at 850 MHz as a top level (`adu_top`) with four copies of the thread slice partition (`adu_slice`), one accelerator queue partition (`adu_queue`), 20 register-file macros and a droop and thermal sensor as a black box.

![adu_slice routed through the ECO stage on extracted wires](runs/adu_slice/routed.png)

The design is not signed off. In the first full pass every level was routed in detail with the router's passes capped, finished, streamed and judged by a whole sign-off run: the slice's and the queue partition's runs ended (SIGNOFF FAIL), and the top's was stopped before drc, lvs and levels. Every miss found stands in `signoff/pending` (`runs/first_full_pass.rst`). Flat timing across the levels fails (setup -165 ps, hold -115 ps). The pass with the ECO stage (`runs/eco_pass.rst`) rebuilt the slice through its ECO stage and the top on interim partition views; the queue partition has not yet been rebuilt past its global route, so the top has no whole run on a consistent build. With the ECO stage repairing on the extracted wires (`runs/extracted_eco.rst`), the slice's whole run passes setup at every corner and leaves hold on one input (-25.4 ps), slew on 7 pins by 5.5 ps, 13 shorts, 10 deck markers and 127 router markers; the queue partition's ECO stage stopped after three router attempts, each on DRT-1231 at a register pin in its first pass.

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
| setup at SS, 850 MHz, slice | no negative slack | -16 ps on 3 endpoints in the first full pass; -40.7 ps on 26 endpoints with the ECO stage; +15.9 ps with the ECO stage on extracted wires | signoff, adu_slice whole run 07:33; signoff slack alone, slice of the pass with the ECO stage 18:53; signoff, adu_slice whole run 22:31 |
| setup at SS, 850 MHz, queue partition | no negative slack | -170 ps on 1,496 endpoints, extracted, without repair on the global routes | signoff, adu_queue whole run 09:16 |
| setup at SS, 850 MHz, top | no negative slack | met at the top alone; -165 ps flat, the queue partition's own miss | signoff, adu_top whole run 09:27; flat timing 09:27 |
| hold at FF | no negative slack | slice -28 ps (input ports), -22.8 ps with the ECO stage, -25.4 ps on the input preferred_target[1] with the ECO stage on extracted wires, queue -65 ps at SS (scan links), top -109 ps at FF and -134 ps at SS (partition pins), flat -115 ps | as above |
| boundary registers against the top's registers | within 30 ps | worst 65.2 ps at SS and 49.8 ps at FF on a scratch clock tree of the trial top's placement with the boundary-register figures (`runs/extracted_eco.rst`); before them, slow +8 to +24 ps, fast -5 to +8 ps against the top's registers beside each partition, on the slice's global-route and the queue partition's clock-tree views; +91 to +184 ps at SS against the mean of the top's port registers, on a top tree built from the slice's route views and the queue partition's global-route views | adu_top clock tree 04:37; own check `clock_skew`, trial top clock tree of the pass with the ECO stage |
| static IR drop | 1.5% top, 0.5% partition | slice 0.499% (VDD, at a register file); queue 0.29% on VDD and 0.36% on VSS (read from its solver logs); top VDD 2.55% and VSS 18.7% with each partition's current at one node; top VDD 1.07% and VSS 0.94% with the currents spread along the partitions' pins, on the placed top with the corrected grid | signoff whole runs of the first full pass, and signoff ir of the top alone; own check `top_ir_drop`, top placement of the pass with the ECO stage |
| DRC and LVS | clean | slice 131 deck markers and 77 shorts in the first full pass, 10 deck markers and 13 shorts with the ECO stage on extracted wires; queue 14 rules with at least 2,738 markers in 47 of 234 windows, and 1,743 shorts, where the capped routes left markers | signoff whole runs |
| SLVT share | at most 28% | 0% at every level | own check, placement |
| starting utilization | 54% slice, 52% queue | 53.4%, 52.3% | floorplan with scan flops |
| channels between partitions | at most 12 um | 10.8 um | own check, top placement |
| south pins in spine order, west pins | 2,480 and 52 | 2,480 and 52, in order | own check, top placement |
| scan chains | 4 per partition, 24 at the top | every chain shifts at 100 MHz | own check, placement |
| M6 over slice 3 | below about 70% of its tracks | 22% | adu_top global route 01:10 |
| placed cells | about 118,000 | 219,509 | see `runs/first_placement.rst` |

## Status

Open, in order of weight:
- Every level's whole run of the first full pass fails; the misses stand in `signoff/pending` by class with their figures. Most come from the capped detailed routes: the slice left 2,399 router markers after pass 2, the queue partition 72,310 after its one pass (most on M2, where it keeps the platform's 0.25 in global routing), the top 315 (`runs/detailed_route.rst`, `runs/first_full_pass.rst`).
- The top has no whole run on a consistent build. Its scan tie net, the buffer on `test_mode` and its hold repair in rounds are in the flow since the first full pass but have not been judged by a whole run, and its first run did not reach drc, lvs and levels.
- The queue partition and the slice do not fit in memory as two detailed routers at once (26.7 GB and 16 GB of 47), so their routes and ECO stages run one after the other (in this pass the queue partition's ECO router was held stopped while the slice's ran). The queue partition's route stage runs one router pass (47,403 markers) and leaves the rest to the ECO stage.
- The top's static drop: the first full pass read VDD 2.55% and VSS 18.7% against 1.5%. The ground fault is fixed in the grid stage (the own check on the placed top reads VDD 1.07% and VSS 0.94%) and not yet in a finished layout. Sign-off's drop analysis draws each partition's whole current at one node; the own check `top_ir_drop` spreads it along the partition's supply pins (`runs/eco_pass.rst`).
- Clocks across the levels: on the trial top's tree the own measure read the partitions' boundary registers 91 to 184 ps after the mean of the top's port registers, against 30. The causes found (the timing view's clock tree path figures, views estimated before the clock was propagated, and the measure's port driver on a partition's clock) are fixed, and the top's tree now balances on the clock's arrival at each partition's boundary registers, written with each view; no top has yet been routed with it. On the trial top's placement the tree built with it reads the own measure's worst at 65.2 ps at SS (was 183.5 ps); what is left is spread, since the top's port registers span 77 ps and the queue partition's boundary registers 65 ps, each over the 30 ps limit alone (`runs/extracted_eco.rst`). The top's port skew was 112 ps against 59 in the first full pass.
- The slice's detailed route converges slowly on M3: 804 of its 2,399 markers are spacing against the via stacks from the M2 rails to the M5 straps, which stand every 1.08 um along each strap. A sparser grid has not been tried against the slice's 0.5% drop limit, which its grid meets by 0.001%.
- Queue partition: setup -170 ps extracted in the first full pass. Its routed database of this pass read -201 ps extracted (TNS -51.9 ns) before the ECO stage's repairs and +0.4 ps after them (385 cells swapped to a faster flavour, 36 sized up), with 51 endpoints left at -26.3 ps of hold (RSZ-0064); its ECO route then stopped three times on DRT-1231 at register pins in its first pass, and the stage ended (it now allows ten attempts). Its input paths carry hold buffers forced by the 0% minimum input budget.
- The slice with the ECO stage on extracted wires (whole run 22:31): setup passes at every corner; hold -25.4 ps on the input preferred_target[1] (31 endpoints at FF), since the stage read its port budgets against a reference register chosen before any parasitics, which is fixed in the stage and the finishing stage but not yet run; slew 0.3255 ns on 7 pins at FF against 0.32; 13 shorts, 10 deck markers and 127 router markers, most of them against the supply shapes near x 32 um, y 108 to 124 um.
- The ECO stage's repairs read the extraction, but a net that they change is estimated on placement, since the detailed-routing source that OpenROAD picks on a routed database stopped them with RSZ-0074; slew repair therefore judges the nets it would buffer on their estimates. On the queue partition's routed database 84 pins kept up to 0.50 ns of slew at SS after the repair; the four worst are loads of one 41-load net.
- The workload meets its throughput goal at the bench's seed only, with no margin (3,983 to 3,991 over five seeds). Review items 5.2 and 5.5 stay open in `doc/design_review.rst`.
- Surviving mutants, each within the bars: in the queue partition, three input-buffer mutants at entries 9 and 5 that no run reaches exactly, and one on `leaving_any` that only delays a credit inside the specification's window; in the slice, two on the pass counter (visible in principle with a configuration command as the oldest ready entry and five younger ones behind it, a case the bench does not build), one that keeps the counter in oldest-first mode and one on the input buffer's ready history under reset; at the top, one on the pass counter, one on a preferred-target bit, one on slice 1's oldest select at entry 17 and one on ready over-commit.
- The unit is about twice the planned cell count. The cause is in `runs/first_placement.rst`; nothing was padded or cut.
- The top's clock-tree and global-route scripts repeat the partitions' repair steps.
- The ECO stage's router can stop with DRT-1231 on a pin of an unchanged cell; the stage routes the nets of cells beside new ones afresh and retries on the named cell, which costs a whole ECO route each time (`runs/eco_pass.rst`). The slice stopped on the same scan pin (window_data[93]_reg/SI) in its third pass in two rebuilds; the queue partition's route stopped in its first pass on five registers in three attempts, which ended the stage, and the stage now makes up to ten (`runs/extracted_eco.rst`).

Closed: the specification set in `doc/`, the Murphi models (`make model`), the RTL of every level (frozen), the self-checking testbench (every run passes), coverage and mutants within their bars at every level, global routes without overflow at every level, the floorplans of the queue partition and the top, and a stream at every level, with whole sign-off runs of the slice and the queue partition in the first full pass.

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
| `make adu_slice-final`, `make adu_queue-final` | a partition on through clock tree, global route, detailed route, the ECO stage's rounds (two for the slice, one for the queue partition for now), fill and GDS |
| `make adu_slice-views`, `make adu_queue-views` | a partition's abstract and timing views, from its latest stage |
| `make adu_top-groute` | partition views, then the top through clock tree and global route |
| `make adu_top-final` | the top through detailed route, two ECO rounds and fill, and its GDS with both partitions' |
| `make model` | both Murphi models |
| `make signoff` | every level to GDS, each level's whole sign-off run with `--record`, then the own checks on the finished layouts; it takes hours and runs outside CI |
| `make own-checks` | scan shift, four-state reset, flat timing and the measurements of `tests/` (`FLAT_SOURCE=final` times the flow's own routed netlists) |
| `signoff run signoff/<level>.toml` | the sign-off of one level; with `--record` it writes its figures to `runs/signoff.csv` |

Test command: `bash tests/ci.sh`

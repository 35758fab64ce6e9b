# Glassfish-ADU

Glassfish-ADU is the accelerator dispatch unit of a packet processor's core cluster. It takes coprocessor commands from eight cores, parks each one until its source register is no longer pending, queues it to one of four accelerators (hash lookup, checksum, pattern match, crypto) and writes the 64-bit result back into the issuing core's register file. It is built in ASAP7 at 850 MHz as a top level (`adu_top`) with four copies of the thread slice partition (`adu_slice`), one accelerator queue partition (`adu_queue`), 20 register-file macros and a droop and thermal sensor as a black box.

![adu_slice routed, supplies hidden](runs/adu_slice/routed.png)

The design is not signed off. In the first full pass every level has been routed in detail with the router's passes capped, finished and streamed. The slice partition's whole sign-off run has ended (SIGNOFF FAIL); the queue partition's and the top's whole runs were still going when this state was committed, and the checks that had ended by then are listed. Every miss found stands in `signoff/pending` (`runs/first_full_pass.rst`). Flat timing across the levels has run on the flow's own extraction and fails (setup -165 ps, hold -115 ps).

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
| setup at SS, 850 MHz, slice | no negative slack | -16 ps on 3 endpoints, extracted | signoff, adu_slice whole run 07:33 |
| setup at SS, 850 MHz, queue partition | no negative slack | -170 ps on 1,496 endpoints, extracted, without repair on the global routes | signoff, adu_queue whole run 09:16 |
| setup at SS, 850 MHz, top | no negative slack | met at the top alone; -165 ps flat, the queue partition's own miss | signoff, adu_top whole run 09:27; flat timing 09:27 |
| hold at FF | no negative slack | slice -28 ps (input ports), queue -65 ps at SS (scan links), top -109 ps at FF and -134 ps at SS (partition pins), flat -115 ps | as above |
| boundary registers against the top's registers | within 30 ps | slow +8 to +24 ps, fast -5 to +8 ps against the top's registers beside each partition, on the slice's global-route and the queue partition's clock-tree views | adu_top clock tree 04:37 |
| static IR drop | 1.5% top, 0.5% partition | slice 0.499% (VDD, at a register file); queue 0.29% on VDD and 0.36% on VSS (read from its solver logs); the top's had not ended, and the sum is not taken | signoff whole runs |
| DRC and LVS | clean | slice 131 deck markers and 77 shorts; queue 14 rules with at least 2,738 markers in 47 of 234 windows, and 1,743 shorts, where the capped routes left markers | signoff whole runs |
| SLVT share | at most 28% | 0% at every level | own check, placement |
| starting utilization | 54% slice, 52% queue | 53.4%, 52.3% | floorplan with scan flops |
| channels between partitions | at most 12 um | 10.8 um | own check, top placement |
| south pins in spine order, west pins | 2,480 and 52 | 2,480 and 52, in order | own check, top placement |
| scan chains | 4 per partition, 24 at the top | every chain shifts at 100 MHz | own check, placement |
| M6 over slice 3 | below about 70% of its tracks | 22% | adu_top global route 01:10 |
| placed cells | about 118,000 | 219,509 | see `runs/first_placement.rst` |

## Status

Open, in order of weight:
- Every level's whole run fails; the misses stand in `signoff/pending` by class with their figures. The queue partition's run had not finished clocks, constrained, exceptions and sdc, and the top's had not finished drc, lvs, IR drop and levels, when this state was committed. Most come from the capped detailed routes: the slice left 2,399 router markers after pass 2, the queue partition 72,310 after its one pass (most on M2, where it keeps the platform's 0.25 in global routing), the top 315 (`runs/detailed_route.rst`, `runs/first_full_pass.rst`).
- The top's scan stitching drives `scan_out[0]` from chain 0 while the tie-low net of that name, which synthesis shared with `u_queue`'s `cfg_rep_tag[3:0]`, keeps its tie: two drivers, and four partition pins that follow the chain. structure, equiv and rtl fail at the top on it.
- Hold at the top: -134 ps at SS on partition pins, since the top's tree was balanced on the partitions' earlier views and its finishing ran on the finished ones; the hold repair inside the top's stages stops after 17 buffers (RSZ-0066) where the same repair in a session of its own meets hold. Port skew at the top is 112 ps at SS against 59 on the accelerator ports' late registers, which hang on a long clock wire. `test_mode` has no input buffer.
- Queue partition: setup -170 ps extracted; its incremental global route after timing repair does not end, so this pass ran without that repair. Its input paths carry hold buffers forced by the 0% minimum input budget.
- The slice's inputs miss hold by up to 28 ps, four of its clock pins see 131 ps of slew at TT against 60, and 74 pins exceed the slew limit.
- The top's finishing, stream and whole run used its clock tree and routes from the partitions' earlier views and the slice's earlier abstract (macros fails on it), with its stage signatures renewed by hand (`runs/first_full_pass.rst`); a rebuild with `make` redoes them on the finished views.
- The workload meets its throughput goal at the bench's seed only, with no margin (3,983 to 3,991 over five seeds). Review items 5.2 and 5.5 stay open in `doc/design_review.rst`.
- Surviving mutants, each within the bars: in the queue partition, three input-buffer mutants at entries 9 and 5 that no run reaches exactly, and one on `leaving_any` that only delays a credit inside the specification's window; in the slice, two on the pass counter (visible in principle with a configuration command as the oldest ready entry and five younger ones behind it, a case the bench does not build), one that keeps the counter in oldest-first mode and one on the input buffer's ready history under reset; at the top, one on the pass counter, one on a preferred-target bit, one on slice 1's oldest select at entry 17 and one on ready over-commit.
- The unit is about twice the planned cell count. The cause is in `runs/first_placement.rst`; nothing was padded or cut.
- The top's clock-tree and global-route scripts repeat the partitions' repair steps.

Closed: the specification set in `doc/`, the Murphi models (`make model`), the RTL of every level (frozen), the self-checking testbench (every run passes), coverage and mutants within their bars at every level, global routes without overflow at every level, the floorplans of the queue partition and the top, and a stream at every level, with the slice partition's whole sign-off run.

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
| `make adu_slice-final`, `make adu_queue-final` | a partition on through clock tree, global route, detailed route, fill and GDS |
| `make adu_slice-views`, `make adu_queue-views` | a partition's abstract and timing views, from its latest stage |
| `make adu_top-groute` | partition views, then the top through clock tree and global route |
| `make adu_top-final` | the top through detailed route and fill, and its GDS with both partitions' |
| `make model` | both Murphi models |
| `make signoff` | every level to GDS, each level's whole sign-off run with `--record`, then the own checks on the finished layouts; it takes hours and runs outside CI |
| `make own-checks` | scan shift, four-state reset, flat timing and the measurements of `tests/` (`FLAT_SOURCE=final` times the flow's own routed netlists) |
| `signoff run signoff/<level>.toml` | the sign-off of one level; with `--record` it writes its figures to `runs/signoff.csv` |

Test command: `bash tests/ci.sh`

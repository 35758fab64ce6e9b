# Glassfish-ADU

Glassfish-ADU is the accelerator dispatch unit of a packet processor's core cluster. It takes coprocessor commands from eight cores, parks each one until its source register is no longer pending, queues it to one of four accelerators (hash lookup, checksum, pattern match, crypto) and writes the 64-bit result back into the issuing core's register file. It is built in ASAP7 at 850 MHz as a top level (`adu_top`) with four copies of the thread slice partition (`adu_slice`), one accelerator queue partition (`adu_queue`), 20 register-file macros and a droop and thermal sensor as a black box.

![adu_top placed, cell density](runs/adu_top/placed.png)

The design is not signed off. Every level has been placed at full size. No level has a clock tree, routing or GDS yet, so no sign-off run has judged timing, layout or the decks.

## Targets and measured results

Figures come from the runs in `runs/runs.rst` and from signoff's bench run on the RTL of commit 8b7937f.

| target | specification | measured | run |
|---|---|---|---|
| commands issued per 1,000 cycles | at least 3,990 | 3,991 | bench workload, seed 1 |
| write-backs per 1,000 cycles | at least 3,990 | 3,991 | bench workload, seed 1 |
| core command to accelerator port | at most 11 cycles | 9 | bench latency |
| accelerator result to core write-back | at most 7 cycles | 6 | bench latency |
| droop alarm to one issue per cycle | at most 4 cycles | 4 | bench alarm |
| setup at SS, 850 MHz, slice | no negative slack | +85 ps at placement | adu_slice place 18:10 |
| setup at SS, 850 MHz, queue partition | no negative slack | -37 ps at placement | adu_queue place 18:43 |
| setup at SS, 850 MHz, top | no negative slack | +164 ps at global route | adu_top global route 18:13 |
| hold at FF, extracted parasitics | no negative slack | not run | |
| static IR drop | 1.5% top, 0.5% partition | not run | |
| DRC and LVS | clean | not run | |
| SLVT share | at most 28% | 0% at every level | own check, placement |
| starting utilization | 54% slice, 52% queue | 53.4%, 52.3% | floorplan with scan flops, 18:02 and 18:06 |
| channels between partitions | at most 12 um | 10.8 um | own check, top placement |
| south pins in spine order, west pins | 2,480 and 52 | 2,480 and 52, in order | own check, top placement |
| scan chains | 4 per partition, 24 at the top | every chain shifts at 100 MHz | own check, placement |
| placed cells | about 118,000 | 219,509 | see `runs/first_placement.rst` |

## Status

Open, in order of weight:
- The queue partition misses setup by 37 ps at placement (TNS -0.50 ns), inside the trial bound of -60 ps, on paths from its slot flops into its input buffers' offer flops (`runs/throughput.rst`).
- The workload meets its throughput goal at the bench's seed only, with no margin (3,983 to 3,991 over five seeds).
- The top's first global route has a total overflow of 23,350 above the slices, at the east end of slice 3 and in the south strip (`runs/top_global_route.rst`).
- The queue partition's mutants: 25 of 30 caught against 26 (`signoff/pending`).
- The unit is about twice the planned cell count. The cause is in `runs/first_placement.rst`; nothing was padded or cut.
- Clock trees, routing, GDS, hand-off views, flat timing with parasitics, coverage and the whole sign-off run at each level have not run.

Closed: the specification set in `doc/`, the Murphi models of the register dependency rules (`make model`), the RTL of every level, the self-checking testbench (every run passes), mutants within their bars at the slice and top levels, the flow through placement at every level, and the first global route of the top.

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking testbench and its reference model |
| `model/` | Murphi models of the register dependency rules |
| `macros/` | register-file models, the sensor's abstract, Liberty and model |
| `constraints/` | SDC by level and mode |
| `flow/` | Yosys and OpenROAD scripts by stage |
| `designs/`, `signoff/` | sign-off configuration of each level |
| `doc/` | specification, interface, integration notes, review table |
| `runs/` | run table, run records and layout pictures |
| `tests/` | the project's own checks and the CI driver |

## Building

The tools are those of the machine: Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and the `signoff` command, which is the project's sign-off. `make model` needs the Debian package rumur.

| command | result |
|---|---|
| `make adu_slice-place`, `make adu_queue-place` | a partition through synthesis, floorplan, scan, grid and placement in `build/<level>/` |
| `make adu_top-groute` | partition views, then the top through global route |
| `make model` | both Murphi models |
| `make own-checks` | scan shift, four-state reset, flat timing and the measurements of `tests/` |
| `signoff run signoff/<level>.toml` | the sign-off of one level |

Test command: `bash tests/ci.sh`

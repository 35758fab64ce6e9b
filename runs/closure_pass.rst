Closure pass: causes upstream of the router
===========================================

Runs of 2026-12-22 23:56 to 2026-12-23 (times below are of the 23rd unless
they say otherwise). The first full pass had left every level OPEN, and most
of its misses had been left to the ECO stage. This pass moves the fixes to the
stages that cause them: synthesis, the grids, the clock trees and the repair
order before detailed routing. The slice and the queue partition were built
again from synthesis. The top was not built again in this pass, so its figures
below are trials on its placement of 2026-12-22.

Constant output ports
---------------------

The top's LVS of 2026-12-22 22:18 joined groups of four neighbouring
partition pins (``cfg_req_data[112]`` to ``[115]``, ``slice0_iss_data[112]``
to ``[115]``). In the partitions' finished netlists those ports are one net::

    TIELOx1_ASAP7_75t_L _66068_ (.L(iss_data[112]));
    ...
    .wdata_in({iss_data[112], iss_data[112], iss_data[112], ...

Synthesis mapped every constant to one tie cell a level (``hilomap
-singleton``), so the constant bits of the command format (``iss_data[115:112]``
and ``[127:126]`` at the slice, ``cfg_req_data[115:112]`` at the queue
partition) left the partition on one net through four to six pins, which the
top then joined. Synthesis now gives every constant bit its own tie cell, so
each output port has its own driver. That costs 172 tie cells in the slice and
534 in the queue partition. The top's case analysis on the slices' constant
pins stays, since the timing views still show those outputs without arcs.

Outlines
--------

The partitions' floorplans sized their outlines from the synthesized cells at
the starting utilization, so that any change of the netlist moved them. They
now take the outlines fixed at RTL freeze from ``flow/partitions.tcl`` (slice
76.032 x 146.880 um, queue partition 172.800 x 129.600 um, 11,167.6 and
22,394.9 um2 against the goals of 11,200 and 22,400) and report the starting
utilization against them (slice 53.4%, queue partition 51.8% with scan flops).

Supply via stacks and the partition grids
-----------------------------------------

Each stack from an M2 rail to an M5 strap takes four M3 tracks
(``route_passes.rst``), and 972 of the slice route's 2,399 markers of
2026-12-22 had VDD or VSS among their sources. ``flow/scripts/grid_trial.tcl``
read OpenROAD's static drop of VDD on the placed partitions for other strap
pitches (a trial, not sign-off's figure)::

    level       M5 straps                      VDD stacks   cells    memories
    adu_slice   2.16 um (before)                   8,724    0.148%   0.376%
    adu_slice   4.32 um, one more pair over the     4,533    0.163%   0.376%
                memories' column (now)
    adu_queue   2.16 um (before)                  16,070    0.180%   0.175%
    adu_queue   2.976 um                          11,604    0.503%   0.267%
    adu_queue   3.24 um (now)                     10,792    0.207%   0.271%
    adu_queue   4.32 um                            8,186    0.350%   0.306%

The slice's memories stand in one column on the west edge, so one more strap
pair there keeps their M4 rails joined every 2.16 um while the rest of the
slice has half the stacks. The queue partition's memories are spread over its
north half, and at 4.32 um its cells' drop doubles, so it takes 3.24 um. The
2.976 um pitch of the platform's own grid lines up badly with the queue
partition's M6 straps and left some cells on long rails. Sign-off read about
twice OpenROAD's drop on the finished partitions of 2026-12-22 (queue 0.367%
against 0.180%), so the 0.5% limit is judged again by the whole runs below.

Wire in the queue partition
---------------------------

``flow/scripts/wire_by_module.py`` counts each routed net against the module
of its driver; synthesis flattens the partition, so gates take their module
from their named neighbours. On the finished layouts of 2026-12-22 the slice
carries 248,973 um of signal wire over 10,753 um2 of core (23.2 um per um2)
and the queue partition 745,206 um over 21,801 um2 (34.2 um per um2)::

    queue partition module       wire (um)   share
    result buffers (4)             336,780   45.2%
    input buffers (4)              209,393   28.1%
    registers of the partition's    114,458   15.4%
      own level (pin and port
      registers)
    command queues (4)              64,646    8.7%
    ports and unlabelled            13,056    1.8%
    configuration path, arbiters     3,900    0.5%

The largest flows between modules are from one result buffer to another
(12,590 um from result buffer 2 to 3) and from the command queues and input
buffers to the port registers (about 11,000 um each). The wire therefore lies
inside the result buffers, whose eight entries each feed eight channel words,
and not on a bus between structures. The ten-pass route of 2026-12-22 took it
to 179 markers, and the route of this pass, with a third fewer via stacks,
judges again whether it blocks closure. Until a route shows that it does, the
RTL stays as it is.

Clock trees
-----------

The queue partition's worst path of 2026-12-22 was launched 96 ps later than
it was captured, and its clock-tree stage spread the registers' insertion delay
from 291 to 382 ps at SS. Leaf clusters of at most 12 sinks within 30 um and
levels balanced across the clock gates (``-balance_levels``) gave, on that same
placement::

    tree                                  SS min   mean   max    setup after repair
    default clusters (2026-12-22)          291.0  324.4  381.5   -0.064 ns
    12 sinks, 30 um, balanced levels       287.9  321.7  344.0   met

Both partitions now build their trees so. On this pass's placements the slice
reads 240.3 to 301.5 ps (mean 275.5) and the queue partition 298.2 to 381.7 ps
(mean 337.8): on its new placement the queue partition's spread came back to
84 ps, which the trial had not shown.

The top's tree reached slice 2's clock pin 55 to 62 ps after the others. Its
clock-tree stage balanced each partition on the mean of the top's registers
beside it, while the cross-level check compares with the mean of the top's
port registers. A trial of the stage on the top's placement of 2026-12-22
(its clock-tree stage balanced on the port registers' mean) put the
partitions' boundary registers +5.3 to +19.5 ps from that mean at SS and
+2.2 to +21.7 ps at FF. The top's own port registers still spread from 588.2
to 679.2 ps at SS: the tree builder put chains of delay buffers
(``delaybuf_*``) ahead of the clock gates of cores 4 and 5, whose 285 port
registers were then clocked about 60 ps after the rest. A second trial fed
each gate or buffer whose registers were late by more than half a delay
buffer from that buffer's input instead (19 moves in three rounds); its hold
repair then stopped with RSZ-0060 at the buffer limit (4,457 hold buffers,
-28.4 ps left) against 2,318 buffers that met hold before. That step is not in
the flow.

Repair order
------------

Hold misses at the end of the first pass were scan links: the slice -15.0 ps
on 46, the top -26.4 ps on 40, the queue partition -65.6 ps on 1,144. They
were repaired at no margin on estimated wires. The global-route stage now
puts a delay cell (``HB1xp67``) in front of each scan input whose hold slack
is below 5 ps, on the scan path alone, so no functional path loses setup.
Every partition also repairs setup and hold on its global routes; the queue
partition had skipped that repair because its incremental global route had
stalled. The route stage starts only within 25 ps of setup at every level,
against 150 ps for the queue partition before.

The slice's route
-----------------

With half the via stacks and the repairs done on its global routes (setup
-6 ps and hold -3 ps there, 685 hold buffers and 1,493 scan delay cells, no
overflow), the slice's router converged by itself (00:33 to 01:39, 8
threads)::

    pass       0        1       2     3    4    5    6 to 9
    before  16,180   2,934   2,399   (stopped after three passes)
    now     12,004   1,804   1,050   24    7    7    0

    [INFO DRT-0267] cpu time = 07:59:53, elapsed time = 01:06:37, memory = 13876.33 (MB), peak = 16663.19 (MB)

Its ECO stage then read setup +21.8 ps and hold -11.2 ps on the extraction of
the routed wires and repaired 1,897 nets (396 hold buffers, 12 slew-split
buffers), of which 1,438 lost their wires. Its router stopped once more with
DRT-1231, on ``u_pool.entry_operand[1427]_reg/SE``, and started again from
its first pass, as the stage provides. On 4 threads its passes then left
9,212, 4,212 and 10,043 markers (01:40 to 03:43), against none on the route
stage's wires, and the round was stopped there: with four passes at most it
would have ended far from the route stage's clean wires. The slice was
therefore finished from its route stage (``ECO_LAST_adu_slice=5_route`` on
make's command line; the committed flow finishes from the second ECO round),
whose hold miss (-11.2 ps on the
stage's extraction) stands in its whole run below. Hold must be met before
detailed routing, with the margin that the extraction takes away, so that the
ECO stage has next to nothing to reroute.

The slice's whole run
---------------------

Finished from its route stage (03:45) and judged by its whole run of 03:46
(run again at 03:57 with the pending list updated, ending OPEN)::

    item                      2026-12-22 20:27          2026-12-23 03:46
                              (first ECO round)         (route stage)
    routing                   110 markers, 30 shorts    passes
    drc                       13 deck markers           passes (36 of 120 windows)
    lvs                       10 shorts                 passes
    setup at SS               +11.7 ps                  +21.8 ps
    hold at FF                -15.0 ps, 46 endpoints    -11.2 ps, 30 endpoints
    slew                      passes                    35 pins, up to 0.394 ns
    clock slew at TT          passes                    110.7 ps on one pin
    static drop               0.499%                    0.498% VDD, 0.45% VSS
    cells                     43,831                    43,582

    fail hold/func/FF: -0.011223 ns (at least 0), g_channel[1].u_input.head_data[108]_reg/QN to g_ram[2].u_ram.u_macro/wdata_in[16]; 30 of 14235 endpoints miss

The hold misses are now at the register files' write data, which need about
50 ps of hold at every corner, rather than at scan links. The slew and clock
slew misses are those that the ECO stage's first round repaired on the
layout of 2026-12-22; here that round did not run to its end.

The own check ``scan_shift`` passes on this layout: every chain delivers its
pattern after exactly its length (``make check-scan-shift-adu_slice
CHECK_STAGE=6_final``, 2026-12-23 04:12).

The queue partition's global route
----------------------------------

The queue partition was built again from synthesis with the RTL changes below
(62,376 cells synthesized, 65,150 placed, 75,285 after the tree; 285.3 to
363.7 ps at SS, setup -1 ps after the tree). Its global-route stage stopped
in its setup repair: at -486.9 ps on 1,104 endpoints, ``repair_timing`` had
not finished its first iteration after 37 minutes. The worst paths ended at
the command queues' memory write data::

     2   57.8  356.1   67.9 1366.2 ^ place8938/Y (BUFx2_ASAP7_75t_L)
     2    8.6  322.9  534.5 1900.6 v _093478_/Y (INVx1_ASAP7_75t_L)
                25.9    0.1 1976.2 v u_command_queue2.g_stage[1].data[21]_reg/D (SDFHx1_ASAP7_75t_L)

``place8938`` stands at (39.1, 110.7) um and its loads at (98.4, 104.8) um,
65 um apart, but the net's global route took 499 um of guides. Both ends lie
in the row of memories along the north edge, over which only M5 and M6 are
free, and with 15% of both kept back the router went round the row. With M5
and M6 given in full, the raw global route read -37.0 ps instead of -193.2,
and -69.4 ps after the slew repair instead of -497.1 (trials on the clock-tree
database). The stage's run with that setting (02:32) repaired setup to
+10.2 ps (160 endpoints) and hold with 510 buffers, and put 1,907 delay cells
in front of scan inputs; its incremental global route then ended with
congestion (GRT-0116), so no database was written and the partition was not
routed in this pass. The 1,907 scan delay cells, a sixth of the partition's
registers, are the largest share of what the repair added, and the next run
must place fewer of them or give the incremental route room.

The top on the new views
------------------------

The top was built again from synthesis (02:14) on the slice's route-stage
views and the queue partition's clock-tree-stage views, so its figures are
those of a trial of its flow, not of finished partitions. Its tree now
balances the partitions on the mean of its port registers::

    SS                       port registers        partitions' boundary registers
                             min    mean    max     against that mean
    2026-12-22 (neighbours)  (not measured)         +4.6 to +18.7, slice 2 +72.7 from the top's mean
    now                      590.0  620.8  666.5    +3.4 to +17.6

The port registers still spread over 76 ps (91 ps before), from the delay
buffers ahead of cores 4 and 5 (section Clock trees). Its global route met
setup only to -26.2 ps, after 2,756 hold buffers (hold -31.5 ps left, 3,546
endpoints at -105.3 ps before the repair, most of them inputs from the
partitions), so its route stage refused to start at its 25 ps floor and the
top was not routed in this pass. With the slew limit on the wires between
the partitions, the placement's slew repair found 607 nets against 37 on
2026-12-22 (1,558 buffers against 1,327). The top had 25,420 cells after its
global route, against 20,612 on 2026-12-22, most of the difference in hold
buffers (2,217 in the clock-tree stage and 2,756 in the global-route stage).

RTL changes
-----------

Two changes to the queue partition entered this pass, each with its review
item as the reason (``doc/design_review.rst``):

- item 5.2: the partition ranks slices by the slot of the selecting cycle
  (``slot <= issue_slot + 2'd1``). The workload reads 3,995 to 3,999 issued
  and 3,996 to 4,000 written back per 1,000 cycles over seeds 1 to 5, against
  3,986 to 3,993 before, in signoff's bench build.
- item 5.7, found by the independent review of that change: a configuration
  command holds back the slot's class only when it is the oldest stored
  command. The input buffer tested the oldest eligible command, so a slice's
  stream of configuration commands held an older accelerator command back for
  as long as it lasted (a unit test of the input buffer wrote that command in
  cycle 49 behind 20 configuration commands, and in cycle 5 with the change).
  Item 5.6 of the same review corrected the documents' definition of the slot
  that the partitions see.

Signoff's bench, coverage and mutant runs on that RTL: every bench run
passes, coverage 100% of lines and branches at the queue partition and the
top, mutants 27 of 30 and 19 of 20 in control at the queue partition, 27 of
30 and 18 of 20 at the top.

The top's deck windows
----------------------

The top's whole run of 2026-12-22 ran the deck on 195 of its 972 windows.
That is the command's own rule for ASAP7: a die of over 36 windows of 10 um
is checked on 36 of them or a fifth, whichever is more, and ``--seed`` draws
others (its report notes "the deck ran on 195 of the die's 972 windows").
A run passes only with no marker in the windows it draws, so the router's
markers must be gone everywhere; the windows of other seeds have not been
run.

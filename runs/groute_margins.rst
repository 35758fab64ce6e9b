Global-route margins by kind of path
====================================

Runs of 2026-12-23 from 21:04 on a new machine, every level built again from
synthesis on commits ``8abb4f4`` to ``fb0e758``. The partitions' stages up to
the clock tree gave the figures of the earlier runs (slice 41,383 cells and
queue partition 75,444 cells after the tree, as at 15:36 and 15:28).

Cause
-----

Three misses of the whole runs of 18:15 (queue partition) and 20:12 (slice)
were each a kind of path that the global-route repairs judged with one margin
for all:

- The queue partition's scan links missed hold by 11.0 ps at FF on 139 links
  with a 10 ps scan margin, where they had missed by 2.2 ps on 24 links with
  5 ps before the signal layers' capacitance was scaled by 1.25. The scale,
  which fits the long wires of setup paths, had been applied to the hold
  repair too, and sign-off's extraction reads the short nets of hold paths at
  0.64 times the estimate (median of the nets under 2 fF,
  ``estimate_gap.rst``). So hold was judged on wires about twice as slow as
  the extracted ones.
- The queue partition's setup read +10.2 ps on the scaled estimates and
  -50.7 ps at sign-off on the same layout, 61 ps apart, on the result
  buffers' paths to the result port registers.
- The slice's input ports' registers read hold -1 ps on the global routes and
  -3.4 ps at FF at sign-off on 12 endpoints. The repair loop runs again only
  while more than 1 ps of hold is missed, and the input ports' paths had no
  margin of their own.
- The queue partition's slew was repaired once, before the timing repairs,
  whose buffers and smaller cells it then did not see; the whole run of 18:15
  read slew up to 0.405 ns at SS on 46 pins.

Fix
---

``flow/repair.tcl`` and ``flow/groute.tcl``:

- setup is repaired on the scaled capacitance and hold on the platform's
  (``signal_cap_scale``), and the repair loop judges each the same way;
- the queue partition's setup repair aimed 40 ps above the limit in the run
  of 23:13 (10 ps before, and again after it, see below); the slice keeps 10
  ps;
- the registers that the input ports reach get delay cells in front of their
  inputs while their hold slack is below a margin (``repair_input_hold``): 6
  ps at the slice, none at the queue partition;
- the slice's functional hold margin is 2 ps (none before): at no margin its
  repairs left -0.64 ps on a path from a pin register with 51 ps of clock
  skew (21:55);
- slew is repaired once more after the timing repairs, on the scaled
  capacitance.

Global routes
-------------

::

    level       run     setup (SS)   hold (FF)   overflow   cells    setup repair
    adu_slice   18:48   met          -1 ps       0          43,493   10 ps margin
    adu_slice   22:17   +28.9 ps     +2.1 ps     0          43,507   10 ps margin
    adu_queue   19:16   +10.2 ps     +4.1 ps     0          79,231   10 ps margin, hold on the scale
    adu_queue   23:13   +23.8 ps     +4.1 ps     0          79,700   40 ps margin, hold unscaled

The slice's input ports' registers took 4 delay cells (4 inputs below 6 ps).
The queue partition's setup repair met its 40 ps margin in its first round
(35 minutes, 893 cells resized and 71 buffers, from -121.6 ps), and the
legalization of 2,568 scan delay cells and 732 hold buffers moved cells up to
17.8 um, after which its second round ended at +23.8 ps. Repaired on the
platform's capacitance, the scan links took 2,568 delay cells at a 10 ps
margin.

The scale without the resistance
--------------------------------

The queue partition's route stage refused the global routes of 23:13: on the
platform's wire values it read setup -43.2 ps, below its 25 ps floor, where
the global-route stage had ended at +23.8 ps. The same database, loaded
again, reads::

    wire values set                                              worst setup (SS)   TNS
    platform's, from use_routing_layers                          -43.2 ps           -0.16 ns
    the platform's capacitance again with set_layer_rc -capacitance   +17.8 ps
    platform's resistance, capacitance x 1.1                     -81.3 ps           -0.50 ns
    platform's resistance, capacitance x 1.25                    -141.7 ps          -2.51 ns

Setting a layer's capacitance alone with ``set_layer_rc`` left the signal
layers without their resistance. Every repair on the scaled capacitance,
since commit ``373712f``, therefore ran on resistance-free wires, at the
queue partition only (the slice keeps the platform's values and never called
it). That accounts for the queue partition's whole run of 18:15: its worst
path's long last nets read about 1.5 times the estimate, and slew was missed
on 46 pins where the estimates had met it.

Fix (commit ``fb0e758``): ``signal_cap_scale`` sets each layer's resistance
with its capacitance, and fails unless it finds the six signal layers M2 to M7 in
the platform's file. With the resistance kept, the scale of 1.25 moves the
worst path by 99 ps on these routes, about the whole gap of the run of 12:18
(+3.4 ps on the platform's values at global route, -81.9 ps at sign-off), so
the queue partition's setup margin is 10 ps again.

Queue partition on the scale with the resistance
------------------------------------------------

Global routes of 2026-12-24 01:14 (commit ``0633507``). The setup repair
started at -126.2 ps on the scaled capacitance with the resistance and met its
10 ps margin in its first round (650 cells resized, 62 buffers); hold, scan
hold (2,594 delay cells) and memory hold followed, and two more rounds held
setup at +10.1 ps and hold at +3.0 ps. The second slew repair then found 13
pins over the limit (up to 0.406 ns at SS, the figure of the whole run of
18:15) and added 24 buffers, whose legalization moved cells by up to 19.7 um,
after which setup read -41.1 ps on the scaled capacitance and hold -14.1 ps.
The stage now repairs timing again where the slew repair changed a cell
(commit ``637993a``). Run so (02:27), the repeated rounds read +10.1 ps in
each repair and hold +3.0 ps, but the stage ended at setup -41.3 ps on the
scaled capacitance (TNS -0.13 ns). The worst path ends at a memory's write
data (``u_command_queue2.u_ram_high.u_macro/wdata_in[38]``) through a hold
buffer and a memory hold delay cell (``memory_hold929681``, 82.6 ps at SS
with a 97.6 ps slew). The memory and scan delay cells are kept or taken out
on the setup slack that the hold repair reads, which is now on the
platform's capacitance, so a cell that costs setup only on the scaled one is
kept. Next: judge the delay cells' setup floor on the scaled capacitance.
The queue partition was not routed in this pass: its route stage takes
about three and a half hours.

Slice: whole run and ECO round
------------------------------

The slice, routed to no marker in ten passes (00:10, 1 h 48 min on 8 threads
beside the queue partition's stages), was finished from its route stage and
judged by a whole run at 00:17 (recorded): 27 checks pass, setup +36.8 ps at
SS, and hold misses by 0.9 ps at FF on 3 input ports' paths (res1_tag[3] to
``g_channel[1].u_input.result_tag[3]_reg/D`` the worst; -3.4 ps on 12 at
20:12). Sign-off's input budgets count from its reference register
(``u_pool.entry_operand[1114]_reg``, clocked 20 ps before the capturing
register at FF), and the global-route stage reads the constraints, and with
them its reference register, before any wire is estimated.

The ECO stage's round on that layout (commit ``387f628``) repairs only the
input ports' registers, to 3 ps on the constraints read again on the
extracted wires. Read so, the worst hold went from +0.455 ps to -1.014 ps;
9 inputs took a delay cell, and 34 nets changed (25 with wires). Its router
stopped once with DRT-1231 on an unchanged register's scan enable
(``u_pool.entry_operand[1427]_reg/SE``) in its first pass, and the stage's
retry took that cell's nets' wires up and routed again.
Its router then left 1,151 markers after its first pass and 1,145 at 40% of
its second (02:12), so the round was stopped as not converging and the slice
finishes from its route stage; the hold miss stays open. The cause of so many
markers from 25 rerouted nets was not traced. The next step is upstream: read
the constraints again on the estimated wires in the global-route stage, where
the input margin is applied.

The top on these views
----------------------

The top was built again from synthesis on the slice's finished views (00:12)
and the queue partition's clock-tree views (00:01):

- global route (00:50): setup and hold met, no overflow, 22,652 cells;
- route stage (01:34): 279 markers after three passes, 41 minutes on 6
  threads, peak 15.7 GB;
- ECO stage, first round: setup -28.3 ps and hold -38.9 ps on the extracted
  wires, +20.5 ps and +5.0 ps on estimates after its repairs, 5,640 nets
  changed (3,341 with wires); its route had not ended when this pass
  ended, and no whole run was made on the top.

Constraints on the estimated wires, delay cells on the scale
------------------------------------------------------------

Runs of 2026-12-24 from 08:45 on a new machine, every partition built again
from synthesis (commits ``5b7b751`` to ``b6110ec``).

The global-route stage now reads the constraints again once the clock's
wires are estimated, as sign-off reads them on the extracted wires, so that
the input budgets count from the same reference register. On the slice's
global routes (09:19) that found 23 input ports' register inputs below the
6 ps margin, where the stage of 22:17 had found 4, and each took a delay
cell. Setup read +32.6 ps and hold +2.1 ps (43,531 cells).

The queue partition's memory and input delay cells are judged again on the
scaled capacitance after the hold repairs (``release_hold_cells``), and taken
out where a load's setup slack is below 10 ps. Its first run stopped with
signal 11 in OpenSTA's required-time search (10:52) right after the memory
hold repair, where the cells were taken out one at a time through odb with
timing read between. On the slice's placement the same odb removal of 7
memory delay cells left the worst hold at -10.421 ps, against -3.985 ps
before they were inserted, so the timing graph did not match the netlist.
The cells are now all judged first and taken out by ``remove_buffers``, which
gives back -3.985 ps; ``repair_pin_hold`` takes its own cells out the same
way. Both were tested on the slice's placement with setup floors that keep
every cell and none.

The slice routed to no marker in seven passes (12,152, 1,627, 1,112, 10, 2,
2 and 0; 1 h 58 min on 8 threads, peak 16.5 GB, 11:31) and was finished from
its route stage (11:34): setup +38.6 ps and hold +1.1 ps on the finishing
stage's extraction, scan links +1.1 ps.

The queue partition's global routes of 13:19 (commit ``b6110ec``), after 3 h
20 min with its tree (setup repair from -126.2 ps, 2,594 scan delay cells):

::

    run     setup (SS, scaled)   TNS        hold (FF)   cells
    02:27   -41.3 ps             -0.13 ns   +3.0 ps     80,976
    13:19   -19.1 ps             -0.04 ns   +3.5 ps     80,983

Each round of the repair loop took out 18 to 30 memory delay cells (of 378
to 412) on the scaled capacitance, and each round's setup repair met its
10 ps margin (+10.1 ps in the last). The stage still ends at -19.1 ps on 3
endpoints (``pin_word[110]_reg/D`` the worst), since the last round's
``repair_timing -hold``, which judges setup on the platform's capacitance,
mended 1 ps of hold there by resizing 2 cells and one hold buffer. The next
step is to judge that repair's setup on the scale as well, for example by
giving it the scale's gap as its setup margin. The queue partition was not
routed in this pass, since its route stage takes about three and a half
hours.

The slice's whole run of 14:34 (recorded) gives SIGNOFF PASS: 28 checks
pass, setup +38.6 ps at SS and hold +1.1 ps at FF in both modes, no router
or deck marker and no LVS short. Its first whole run on this layout (started 13:58)
failed only on the stale pending row for the input hold miss, which no
longer failed, and was stopped once that showed; the row was removed.

Input ports' flops at their pins (trial)
----------------------------------------

Read on the queue partition's global routes of 13:19 (a session of its own,
signal layers' capacitance scaled by 1.25): the worst path runs from the pin
``slice3_iss_data[110]`` on the west edge through a repeater and a hold
delay cell (``HB2xp67``, 147.6 ps at SS into 10.4 fF) to
``pin_word[110]_reg``, which placement put at x = 161.9 um, beside its loads
and 161 um from its pin. On the platform's capacitance the same endpoint
reads setup +13.9 ps and hold +49.0 ps at FF. The specification has every
partition input captured by a flop next to its pin (chapter Partition
boundaries, section Timing convention).

The placement stage can now hold each flop that an input port drives alone
(D pin, no other load; 869 in the queue partition) at the nearest point of
the core to its pin during global placement (``place_port_flops``). A trial
of the queue partition with it, in a build folder of its own on commit
``014985f`` with that change:

::

    stage        run     setup (SS)           TNS        hold (FF)   cells
    placement    17:33   +27.7 ps             0          +9.4 ps     63,777
    clock tree   17:58   -49.9 ps             -0.28 ns   -11.1 ps    74,131

    placement of 09:01 without it: setup +24.0 ps, 65,150 cells
    clock tree of 11:18 without it: setup -1.0 ps, 3,766 hold delay cells

At the clock tree the hold repair put 7,103 delay cells, and the worst setup
paths are the port paths: ``slice3_iss_data[43]`` reaches its flop through
three ``HB2xp67`` cells and the port buffer, 253 ps at SS. Read again on the
tree's database with the constraints read after it, that path has hold
+74.1 ps at FF and setup -54.6 ps at SS; without the three cells its hold
would be about -32 ps by the sum of its other delays, so one or two cells
would do. Why the stage's repair put three was not traced. Its global-route
stage routed without overflow (957,033 um of wire against 985,136 um without
the trial, M2 at 59.1% against 64.1%), but the incremental route after its
first slew repair (159 buffers in 93 nets) stopped with GRT-0232 (routing
congestion too high) after 2 h 50 min (20:49), so the trial has no figure
past the tree. Where that congestion stood was not read. No level sets
``place_port_flops``.

The queue partition's route stage on the global routes of 13:19 was started
at 15:56 beside the trial and the ECO trial below, and stopped at 19:36 in its
third pass (58,736 markers after the first, 19,869 after the second), since
its passes and the whole run could not end in this pass.

The ECO stage on the slice's layout of 11:31 (a build folder of its own, its
last router pass at 14 in place of 3): one input-hold delay cell, two nets
changed. Its router's first pass stood at 70% after 44 minutes on 4 threads
with 416 markers, and it was stopped there, since the machine's memory ran
short beside the queue partition's route.

The queue partition's route in ten passes, and the slew split
=============================================================

Runs of 2026-12-22, from 12:37, on a new machine whose build folder began
empty: every stage of both partitions ran again from synthesis, the router's
threads pinned as before.

Rebuild
-------

The stages up to the route stage gave the figures of the earlier runs: the
slice's global route had no overflow and its router left 16,180, 2,934 and
2,399 markers after passes 0 to 2 (13:47); the queue partition's global route
read setup -93 ps (TNS -13.02 ns) and hold -74 ps (13:02), and its router's
first pass left 72,310 markers, as in the first full pass. Each stage ran
about three times faster than on the earlier machine (the slice's route pass
in 15 minutes on 8 threads, against 45).

The queue partition's route
---------------------------

Before: the route stage ran one router pass (72,310 markers), and the ECO
stage's first round repaired on those wires and then routed every net again,
which left 9,066 markers after four passes; the whole run read setup -433.8
ps and hold -121.5 ps, since the repairs had been judged on wires that the new
route replaced (``eco_rounds.rst``).

Fix: the route stage runs ten passes (``-droute_end_iter 9``) on 11 threads,
and the ECO stage reroutes only the nets that it changes, at every level.

Run (13:02 to 16:24, held stopped from 13:15 to 13:47 while the slice's router
ran, since the two do not fit in memory together)::

    pass   markers   minutes
    0       72,310   24
    1       28,521   33
    2       25,861   30
    3        4,443   24
    4        1,296   15
    5          652   11
    6          381    7
    7          259    5
    8          198    7
    9          179    9

    [INFO DRT-0267] cpu time = 24:03:59, elapsed time = 03:17:31, memory = 25540.02 (MB), peak = 32771.85 (MB)

179 markers are left (``flow/scripts/drc_markers.py``): 24 M3 spacing, 21
M3 shorts, 21 M3 end-of-line keep-out, 20 M2 shorts, 19 M4 end-of-line
keep-out and smaller counts; 16 of them have VDD or VSS among their sources.
Timing is that of the global route (setup -92.8 ps, hold -74.0 ps on the
routes' estimates), which the ECO stage repairs on the extraction.

Supply via stacks and a sparser grid
------------------------------------

``flow/scripts/drc_markers.py`` on the slice's route (2,399 markers after
pass 2) counts 972 markers with VDD or VSS among their sources, 627 of the
688 M3 spacing markers among them. Each stack from an M2 rail to an M5 strap
(8,724 on VDD in the slice, 16,070 in the queue partition) has a 92 nm M3 pad
(the V3 cut's enclosure, two cuts) across M3 tracks 36 nm apart, so it takes
four M3 tracks where it stands, and the stacks stand every 1.08 um along each
strap. The pads' place against the tracks does not change that count: a pad
centred anywhere takes four tracks, five when centred on one. So the fix is
fewer stacks, which is a sparser core grid.

``flow/scripts/grid_trial.tcl`` builds the core grid again on the placed
database with another M5 strap pitch and reads OpenROAD's static drop of VDD
at the standard cells and at the memories apart (a trial, not sign-off's
figure; sign-off read 0.499% on the slice's finished layout of the first full
pass, at a register file, against 0.5%)::

    level       M5 pitch   VDD stacks   cells     memories
    adu_slice   2.16 um     8,724       0.148%    0.376%
    adu_slice   4.32 um     4,362       0.167%    0.733%
    adu_queue   2.16 um    16,070       0.180%    0.175%
    adu_queue   4.32 um     8,186       0.350%    0.306%

With half the stacks, the slice's standard cells read 0.02 points more
drop, while its memories lose half their M4-to-M5 joins and their drop doubles. A
sparser core grid therefore needs straps of its own over the memories. A
first try with M5 stripes in the memories' macro grid left those stripes
unconnected (PSM-0069) and was not pursued further. In the queue
partition the drop of the cells doubles as well. Neither grid has been
routed; the next trial routes the slice with a 4.32 um core pitch and 2.16 um
straps over its memories, and compares the router's markers with 16,180,
2,934 and 2,399.

ECO rounds on the new routes
----------------------------

The ECO stage now reroutes only the nets that it changes at every level, and
its first round also splits signal nets whose slew misses on the extracted
wires: loads over 20 um from the driver get a BUFx4f for each group of at
most 12 um, which the repairs then size. ``repair_design`` judges every net on
its placement estimate, which had read the slice's 29-load ``net9131`` as met
where sign-off read 0.382 ns at FF.

Slice, first round (from 14:05): on the extraction of its route, setup -16.4
ps (TNS -17.6 ps), hold -6.7 ps, and 75 pins over the slew limit (up to
0.392 ns). 25 clock leaves took 26 clock buffers; 15 signal nets had loads
over 20 um and took 20 split buffers. After the repairs, on placement
estimates for the changed nets: setup +19.7 ps, hold +5.0 ps; 6,494 nets
changed, 4,856 of them with wires. Its router was held while the queue
partition's ran, and resumed at 16:25. It left 14,934 and 2,801 markers after
passes 0 and 1, then stopped in pass 2, 40 minutes in, with the stage's known
DRT-1231::

    [ERROR DRT-1231] Pin g_channel\[1\].u_input.window_data\[93\]_reg/SI does not have access point

The stage took the wires off that register's four nets and routed again from
the first pass (17:26). That route ended with the working session, unfinished.
Run again from the route stage's database (18:20), the round repaired to the
same figures and stopped with the same DRT-1231 on the same pin in its third
pass (after 14,934 and 2,801 markers, as before); routed again from the
first pass it left 17,360, 5,207, 4,824 and 2,562 markers after passes 0 to 3
and ended at 20:21, two hours in.

Queue partition, first round (from 16:25): on the extraction of the ten-pass
route, setup -164.5 ps (TNS -68.8 ns) and hold -46.5 ps, against -93 ps and
-74 ps on the global routes' estimates. 246 clock leaves took 329 clock
buffers and 53 signal nets took 122 split buffers. After the repairs: setup
+0.5 ps, hold -35.9 ps (TNS -0.46 ns, RSZ-0064 in both hold rounds); 16,988
nets changed, 12,819 of them with wires. Its incremental global route had
not ended after more than 90 minutes, when the working session ended (see
below for the cause).

Finished layouts and whole runs
-------------------------------

For this pass each level was finished from the last round that could end in
the time left, named on make's command line (``ECO_LAST_adu_queue=5_route
ECO_LAST_adu_slice=5_eco ECO_LAST_adu_top=5_eco``); the committed flow still
finishes every level from the ECO stage's second round, which none of these
layouts had.

Queue partition, finished from its route stage (18:21), with no ECO round;
whole run 18:55 (25 minutes)::

    setup at SS        -164.5 ps on 1,565 endpoints (TNS -72.55 ns); met at TT and FF
    output setup       -5.5 ps at SS on cfg_req_valid
    hold               -57.7 ps at SS, -62.6 ps at TT, -65.6 ps at FF (1,144 endpoints),
                       scan links in the input buffers, both modes
    slew               313 pins at SS up to 0.495 ns against 0.32
    clock slew         216.6 ps at TT against 60 on 24 input-buffer clock pins
    port skew          45.8 ps at SS against 58.8 (passes)
    router markers     146 in 18 rule items, 52 shorts
    deck               6 markers in 3 M4 rules
    LVS                31 shorts
    static drop        0.367% against 0.5 (passes)

Against the earlier layout (an ECO round that routed every net again: 9,066
router markers, 220 deck markers, 385 LVS shorts, setup -433.8 ps), the ten
router passes took the wiring close to clean. The timing misses are those of
the route before any repair. The worst path is clocked 96 ps later at its
launch register (``u_input_fifo3.offer_entry[9]_reg``, 388 ps) than at its
capture register (``acc2_cmd_data[11]_reg``, 292 ps) and has a 219 ps stage
through an AO221x1 behind two placement buffers.

Slice, finished from its first ECO round (20:24); whole run 20:27 (24
minutes)::

    setup              +11.7 ps at SS, met in both modes at every corner
    hold               -15.0 ps at FF on 46 endpoints (scan links in the operand pool)
    slew and load      met (12 pins up to 0.382 ns on the earlier machine's layout)
    clock slew         37.5 ps; port skew 35.1 ps (both pass)
    router markers     110 in 16 rule items, 30 shorts
    deck               13 markers in 4 rules (M4 bends and spacing, V4 spacing)
    LVS                10 shorts
    static drop        0.499% against 0.5 (passes)

The slew split mended the slew misses that the earlier layouts kept. The hold
miss is the one that the second round repaired on the earlier machine's
layout (-14.7 ps after one round, +3.1 ps after two). Hold read -6.7 ps on
the route's extraction and -40.1 ps at a memory's write-data input once the
clock-leaf buffers, the slew split and the slew repair were in, and the hold
repair then added 1,563 buffers; which of the three moved that memory's clock
was not traced.

Top, on the slice's first-round views and the queue partition's route-stage
views (its stages up to placement kept from 14:14, since both abstracts were
unchanged): clock tree 20:26 (setup -14 ps, hold -1 ps), global route 20:37
(no overflow; setup +6.4 ps, hold -37.3 ps), detailed route 21:10 (5,227, 514
and 240 markers after passes 0 to 2, the first in 13 minutes on 6 threads).
Its first ECO round read setup +25.7 ps and hold -61.6 ps on the route's
extraction; 14 clock leaves took 36 clock buffers and 40 slew nets 40 split
buffers; after the repairs setup +14.7 ps and hold +5.0 ps, with 9,101 nets
changed, 5,551 of them with wires. Its router stopped with DRT-1231 in pass 2
on ``core2_wb_data[14]_reg/SI`` (after 6,311 and 571 markers) and, routed
again from the first pass, left 6,885, 1,139, 1,080 and 590 markers (22:15).
Finished from that round (22:18): setup +8.6 ps, hold -26.4 ps on scan links.

Whole run 22:18 to 22:49, alone on the machine (the run of 06:43 on the
earlier machine was stopped by memory at drc beside another level's run)::

    setup              met in both modes at every corner
    hold               -26.4 ps at FF on 40 endpoints, -13.1 ps at TT on 6 (scan links
                       between the top's registers)
    port skew          92.2 ps at SS against 58.8 on 29 of 2,513 port registers
    router markers     13 (9 M6 spacing against VDD straps, 3 M2 shorts, 1 M6 short), 4 shorts
    deck               23 markers in 6 rules on 195 of 972 windows
    LVS                10 shorts, among them groups of four neighbouring partition pins
                       (cfg_req_data[112] to [115], slice0_iss_data[112] to [115]), cause not traced
    static drop        VDD 2.55%, VSS 4.22% against 1.5 (each partition's current at one node)
    levels             fails while the partitions' own runs are not signed off
    structure, equiv, rtl, gatesim, electrical, macros, power, grid, crossings,
    mutants and coverage passed

Every level now has a GDS and a complete whole run; none is signed off.

Flat timing (``make check-flat-timing``, 2026-12-22 22:51, on signoff's
netlists and extractions of these three runs)::

    mode   corner check     flat ps   top alone ps   gap ps
    func   slow  setup      -159.4            9.1   -168.5
    func   fast  hold        -65.6          -26.4    -39.2
    shift  slow  setup       601.6          601.6      0.0
    shift  fast  hold        -14.7           -9.2     -5.5

The worst flat setup path is the queue partition's own
(``u_input_fifo3.offer_entry[9]_reg``), and so are the worst flat hold paths
(``u_input_fifo2.entry_data[870]_reg`` to a scan input in functional mode,
``u_result_buffer3.pin_data[27]_reg`` in shift mode).

Own checks on the finished layouts (2026-12-22 23:03 to 23:24,
``CHECK_STAGE=6_final TREE_STAGE=6_final``): ``scan_shift`` passed at every
level (every chain delivers its pattern after exactly its length);
``clock_skew`` failed with 129.1 ps at SS and 90.9 ps at FF against 30, at
slice 2, whose clock pin the top's tree reaches at 463.1 ps against 401.2 to
408.3 ps for the other slices; ``ir_drop`` failed with 4.72% (the top's 4.22%
and the slice's 0.50%) against 2.0%; ``top_ir_drop`` passed with VDD 1.26%
and VSS 1.31%; utilization, channels, SLVT share (at most 0.9%) and pins
passed; ``cell_count`` reported 270,564 cells, against a plan of 118,000.
The slice's whole run was made again at 23:01 with the updated pending list
and ended OPEN with the same figures.

The queue partition's incremental global route
-----------------------------------------------

The queue partition's first ECO round (above) stayed in the global router's
maze stage for more than 90 minutes, and so did both earlier repairs on its
global routes (``flow/groute.tcl``). A probe on its route-stage database
(outside the flow, OpenROAD on 2 threads) moved 4,776 cells by one site, took
the wires off their nets and ended the incremental global route, which then
rerouted 1,699 nets:

- with the default 50 congestion iterations, it had not ended after 24
  minutes (stopped there), with and without the route stage's layer
  adjustments;
- with ``-congestion_iterations 3 -allow_congestion`` it ended in 196 s and
  reported 665 overflow across M2 to M6 at 10.4% usage, so the overflow sits
  in a few cells that the iterations cannot clear, and the router spends its
  time on them.

The demand that it reports (112,336 gcell edges) is of the order of the
rerouted nets' own wire (86,739 um on gcells of about 0.57 um), which
suggests that the session does not load the unchanged nets' routes, and that
the overflow lies where capacity is blocked.

The ECO stage's first round on the queue partition was then run again
(20:57, 3 threads, outside the flow and stopped after its global route) with
``-congestion_iterations 3 -allow_congestion`` on its incremental route. Its
repairs gave the same figures as before (246 clock leaves, 329 clock buffers,
53 slew nets, 122 split buffers; setup +0.5 ps and hold -35.9 ps after the
repairs; 16,988 nets changed, 12,819 with wires) in 19 minutes, and the
incremental route rerouted 8,170 nets in 193 s, leaving 2,425 overflow at
11.6% usage. The ECO stage now bounds the queue partition's incremental
route so (``flow/eco.tcl``); no detailed route has followed it yet.

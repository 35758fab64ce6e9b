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
the first pass (17:26). That route had not ended when this record was
written.

Queue partition, first round (from 16:25): on the extraction of the ten-pass
route, setup -164.5 ps (TNS -68.8 ns) and hold -46.5 ps, against -93 ps and
-74 ps on the global routes' estimates. 246 clock leaves took 329 clock
buffers and 53 signal nets took 122 split buffers. After the repairs: setup
+0.5 ps, hold -35.9 ps (TNS -0.46 ns, RSZ-0064 in both hold rounds); 16,988
nets changed, 12,819 of them with wires. Its incremental global route was
still running an hour later, and its router is held until the slice's rounds
end.

Neither partition reached its finishing stage in these runs, so no whole
sign-off run judged the new routes or the slew split, and the top went no
further than placement (14:14) on the partitions' route-stage abstracts.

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

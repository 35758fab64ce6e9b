The ECO stage in two rounds
===========================

Runs of 2026-12-22. The ECO stage now runs twice (``ECO_ROUND``): the first
round on the route stage's database, the second on the first's. The first
round estimates each net that it changes on placement (OpenROAD's
detailed-routing source stopped its repairs with RSZ-0074), so its
routes can differ from what it judged; the second reads the extraction of
those routes. The finishing stage reads the second round's database.

Slice
-----

Before the change, the slice's whole run (02:04, ``extracted_eco.rst``) left
hold -14.7 ps at FF on a scan link that the first round had given two hold
buffers, where that round had read +5.0 ps after its repairs.

Second round (02:42 to 03:30, 8 router threads). On its extraction of the
first round's routes it read hold -14.7 ps and setup +15.2 ps, once the
constraints had been read again (-26.5 ps before, with the port budgets'
reference register of the first read). Repairs: 22 slew violations, 2
buffers; 236 hold endpoints, 236 hold buffers, in one call; 1,043 nets
changed, 805 of them with wires, and 209 cells beside new ones. The router
left 3,484, 646, 562 and 75 markers after passes 0 to 3 (79 in its report;
the first round had left 2,476). No DRT-1231 stop. The finishing stage
(03:32) read setup +15.4 ps at SS, hold +3.1 ps at FF, and scan links +3.1
ps.

Whole sign-off run (03:34 to 03:52, 4 cores)::

    FAIL  slack        36 of 37 items passed   nothing fails under the pending
                                               row adu_slice:slack (removed since)
    OPEN  electrical   7 of 13 items passed    slew up to 0.382 ns on 12 pins at FF
    OPEN  lvs          6 of 7 items passed     3 shorts
    OPEN  routing      4 of 12 items passed    52 router-rule markers, 23 shorts
    OPEN  drc          3 of 5 items passed     6 markers (4 M4 bends, 2 M4 spacing)

Setup +15.9 ps at SS and hold +3.1 ps at FF: timing is met in both modes at
every corner. The slew misses are loads of ``net9131``, 29 loads on a
BUFx24 that an earlier slew repair placed (``load_slew9135``). Most router
markers and shorts are signal wires against the VDD and VSS via stacks from
the M2 rails to the M5 straps, on M3 and M4.

The layout picture is ``adu_slice/routed.png``.

Top
---

The top was rebuilt from its clock tree on the trial placement (its
partition abstracts had not changed), with the slice's views of its first ECO
round for the clock tree, global and detailed route, the slice's views of its
second round for the two ECO rounds and the finishing stage, and the queue
partition's views of its route stage throughout (its ECO stage had not ended).
A rebuild by make from the committed files balances the top's tree on both
partitions' finished views instead.

- Clock tree (02:41): the boundary-register figures put the partitions'
  boundary registers 3.5 to 13.4 ps after the top's registers beside them at
  SS, and -0.5 to +17.2 ps at FF.
- Global route: the first run stopped (02:47) with GRT-0116 in the
  incremental route after ``repair_design`` (3 buffers, 7 cells resized), on
  one overflow on M6, where the whole route before the repairs had none. The
  stage now routes whole again after its repairs; the second run (02:55) had
  no overflow.
- Detailed route (02:56 to 03:28, 6 threads): 2,788, 326 and 237 markers
  after passes 0 to 2 (380 in its report).
- ECO, first round (03:35 to 04:07): 14 clock leaves reached over 25 um, 33
  clock buffers added; on the extraction setup +7.3 ps and hold -92.8 ps;
  2,153 hold endpoints, 257 hold buffers; 7,863 nets changed; 34 markers
  after four passes, no DRT-1231 stop.
- ECO, second round (04:08 to 04:36): on its extraction setup +36.9 ps and
  hold -31.8 ps; 112 hold endpoints repaired; 432 nets changed; 34 markers.
- Finishing stage (04:38): setup +13.5 ps at SS, hold +0.3 ps at FF, scan
  links +0.3 ps, on the views named above.

The layout picture is ``adu_top/routed.png``.

Queue partition
---------------

Its ECO stage's first round (``runs/extracted_eco.rst`` for the session that
stopped on DRT-1231) now routes every net again from the global routes, since
its route stage ends after one router pass. Two attempts were stopped by hand
before the one that ended, and the flow was changed after each:

- The first (02:40) had the router's threads at 8; it was stopped at 03:00,
  before its router had started, to run the router on 11 threads while it
  runs alone.
- The second (03:00) took every net's wires off before the incremental global
  route. That route then rerouted every net as a changed one
  (``GlobalRouter::updateDirtyRoutes`` in ``mazeRouteMSMD``, read with gdb),
  and had not ended 25 minutes later (the partition's whole global route takes
  four). It was stopped at 03:39, and the stage now takes the other nets'
  wires off after the incremental global route.

The third (03:40 to 06:33): on the extraction of the one-pass route, setup
-201.0 ps (TNS -51.9 ns) and hold -26.3 ps. 246 clock leaves reached over 25
um and took 329 clock buffers. Repairs: 200 slew violations, 175 buffers
(84 pins kept up to 0.50 ns, their repair judged on placement estimates);
1,391 setup endpoints, 438 cells resized, setup +10.1 ps; 3,112 hold
endpoints, hold left at -22.5 ps on 39 endpoints (RSZ-0064) with setup +0.4
ps. 14,945 nets changed; the incremental global route took about 30 minutes;
then 58,902 more nets lost their wires. The router (04:36 to 06:33, 11
threads, 33 GB at its peak) left 74,230, 33,959, 30,332 and 9,066 markers
after passes 0 to 3, with no DRT-1231 stop. It was held stopped from 04:30 to
04:36 while the top's router ran.

The finishing stage (06:38) read setup -433.8 ps at SS (TNS -51.5 ns) and
hold -121.5 ps, where the repairs had read +0.4 ps and -22.5 ps on the old
wires. The worst path, ``pin_word[366]_reg`` to ``acc2_cmd_data[24]_reg``,
has an INVx1 of 457 ps and a BUFx2 of 81 ps on rerouted wires, and its
capturing register is clocked 50 ps before the launching one; the worst hold
is on scan links between input-buffer registers whose clocks differ by 205
ps (327 and 532 ps at FF). The routes of a congested partition after four passes, not the
repairs, set these figures; the stage's second round would repair on them
and has not run on this partition.

Whole sign-off run (06:42 to 07:19, 4 cores)::

    OPEN  slack        28 of 36 items passed  setup -433.8 ps at SS (1,122 endpoints),
                                              -101.6 ps at TT; hold -121.5 ps (both modes)
    OPEN  electrical   1 of 13 items passed   slew up to 1.478 ns on 298 pins at SS,
                                              capacitance up to 51.5 fF on 3 pins
    OPEN  clocks       5 of 10 items passed   port skew 92.9 ps at SS against 58.8,
                                              clock slew 188 ps at TT on 8 pins
    OPEN  routing      4 of 33 items passed   8,512 router-rule markers, 1,896 shorts
    OPEN  drc          3 of 13 items passed   220 markers in 10 judged rules
    OPEN  lvs          6 of 7 items passed    385 shorts

22 checks passed, among them equiv, rtl, gatesim (24 of 24), ir, power
(88.0 mW), crossings, mutants and coverage.

Flat timing
-----------

``make check-flat-timing FLAT_SOURCE=final`` (06:52 to 07:03) on the three
finished netlists and the flow's own extractions, the top on the queue
partition's finished layout::

    mode   corner check     flat ps   top alone ps   gap ps
    func   slow  setup      -429.7            9.9   -439.6
    func   fast  hold       -120.3          -27.5    -92.8
    shift  slow  setup       601.8          601.8      0.0
    shift  fast  hold        -44.5           10.6    -55.1

Every flat miss read lies inside the queue partition: its own setup and scan
link hold, and in shift mode hold at a register file's address pins in
``u_command_queue0``. The top alone reads its hold against the queue
partition's finished views, which differ from the route-stage views that its
repairs read.

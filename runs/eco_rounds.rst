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

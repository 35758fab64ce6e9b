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

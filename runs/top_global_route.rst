Top level placement and first global route
==========================================

The top was placed with both partitions as abstracts written from their
placed databases, and routed globally on M1 to M7 to see the buses that cross
the slices before the floorplan is fixed.

The die is 531.8 x 175.0 um (3.04:1), against the first estimate of 390 x 124
um, because the partitions came out larger than planned (slice 75.6 x 144.7
um, queue 174.1 x 129.6 um). The four channels between partitions are 10.8 um
wide. All 2,480 core and accelerator pins sit on the south edge in the
spine's order, alternating M5 and M7, and the 52 clock, reset and scan pins
on the west edge.

M6 over slice 3
---------------

The plan expected about 850 wires over slice 3 on M6 and set a trigger of
70% of the tracks. The router's guides give::

    M6 over u_slice3 (144.7 um high), cut at x = 307.8 um
    153 M6 guides cross the cut, against 2261 tracks (6.8%) or 1695 after the 0.25 adjustment (9.0%)

M6 over the slices is far below the trigger, so the floorplan stays. Where the
rest of the bus wires cross that cut (other layers, or the strips beside the
slices) was not traced.

Congestion
----------

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M3              890286        167213           18.78%             0 /  3 / 1153
    M4              693526        138032           19.90%             6 /  0 / 3322
    M5              657911        118622           18.03%             0 / 10 / 4796
    M6              872934        157299           18.02%             5 /  0 / 2602
    M7             1276860        109067            8.54%             0 /  5 / 2291
    Total          5103086        767048           15.03%            12 / 18 / 14188

Usage is low, but the total overflow is 14,188. The congestion picture
(``adu_top/groute_congestion.png``, all layers) shows the demand in the strip
north of slices 1 to 3 and around the channel between slice 3 and the queue
partition, where the slices' buses turn towards the queue partition's west
edge. Detailed routing must not start on this.

Timing
------

Setup at SS after global route is -72 ps (TNS -0.14 ns), on ``scan_out[20]``
to ``scan_out[22]`` in the functional mode, where the queue partition's scan
outputs cross the die to the west edge under a 470 ps output budget, and on
``u_queue/scan_in[3]``. The functional paths have 130 ps or more.

Open
----

The channel and south-strip overflow, and the scan outputs' timing in the
functional mode. The top has not had a clock tree or detailed routing.

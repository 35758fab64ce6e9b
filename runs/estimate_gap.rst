Global-route estimates against extraction
=========================================

The queue partition's global routes of 2026-12-23 08:09 read setup +3.4 ps
at SS, and its whole run of 12:18 on the routed layout read -81.9 ps on 603
endpoints. This record traces that gap and the slice's last two misses of
its run of 12:31. Times are of 2026-12-23.

Queue partition: wire capacitance
---------------------------------

The worst path at sign-off, replayed in OpenROAD on the global-route
database (estimates) and on the finished one with sign-off's SS
extraction, gives the same cells with different loads. Its clock arrivals
differ by a few ps only (launch 379.7 and 360.5 ps, capture 327.7 and
315.6 ps), and its data path is 116 ps longer on extraction::

    stage                         estimate            extraction
                                  load     delay      load     delay
    place11985 (BUFx2)            23.5 fF  57.1 ps    26.6 fF  53.8 ps
    _081454_ (AND2x2)             2.0 fF   84.9 ps    1.9 fF   99.5 ps
    _084126_ (AND2x2)             12.6 fF  107.9 ps   19.6 fF  137.5 ps
    _084136_ (OR3x1)              13.5 fF  104.2 ps   20.5 fF  140.5 ps
    slack                         +31.4 ps            -81.9 ps

The two last nets of the path, each a small gate on a long wire to a result
port register, carry about 1.5 times their estimated capacitance.
``flow/scripts/wire_estimates.tcl`` writes every signal net's wire
capacitance on both, and ``flow/scripts/wire_estimates.py`` compares them
(77,422 nets; global-route database of 08:09 against the finished database of
12:12 with sign-off's SS extraction of 12:18)::

    total wire capacitance: estimate 147333.6 fF, extraction 161948.1 fF, ratio 1.099
    estimate fF   nets   median    p10    p90
     0.05 to 2      61315    0.643  0.267  1.087
        2 to 5       7317    1.095  0.920  1.271
        5 to 10      4196    1.148  0.821  1.314
       10 to 20      3779    1.215  1.024  1.430
       20 to inf      547    1.232  1.089  1.364

The platform's layer values, which the repairs on the global routes used,
read the long nets' capacitance about a fifth low in this partition, whose
wires are a third denser than the slice's. Short nets read high, which
makes hold on the estimates look worse than it is and setup better.

With every signal layer's capacitance scaled by 1.25 on the same global
routes, before any repair, setup read -50.4 ps (TNS -4.0 ns); scaled by 1.4,
-109.1 ps (TNS -35.8 ns). Sign-off read -81.9 ps and -10.7 ns, so no single
scale reproduces every path, and 1.25, the medians of the long nets, is the
one taken.

Fix
---

The global-route stage (``flow/groute.tcl``) now scales the signal layers'
capacitance by 1.25 at the queue partition before its repairs, after the
clock sinks are judged on the platform's values. The slice keeps the
platform's values, since its whole runs met setup. At the queue partition
the stage also repairs functional hold with 3 ps of margin (the scale makes
short nets read still higher) and scan links with 10 ps (5 ps left -2.2 ps
on 24 links). Its route stage runs up to fifteen passes (ten left 28
markers with the count still falling).

Global route on the new settings (13:53)::

    repair                        before       after
    setup at SS (scaled)          -117.7 ps    +10.2 ps, 211 cells resized (51 up, 160 to a faster flavour), 41 buffers
    hold                          -18.5 ps     +3.0 ps, 871 buffers
    scan delay cells              2,384 + 3
    memory delay cells            248 + 4
    overflow                      0

Slice: slew and hold
--------------------

The slice's run of 12:31 missed slew at FF on the 14 loads of one net and
hold by 0.3 ps on one endpoint.

- Slew. ``net3128`` is a BUFx10 with 50 loads spread 25 to 33 um north of
  it. Routed, it holds 88 um of wire (21 um of M2, 52 um of M3, 15 um of M4)
  and a via stack at every load. Its extracted wire capacitance (18.8 fF) is
  no more than the estimate (20.1 fF), but its slew at the far loads is
  0.315 ns at SS and 0.334 ns at FF, where the global routes read 0.098 ns.
  No margin on the estimates covers a factor of three. The ECO stage splits
  such a net by groups of far loads on its extracted wires.
- Hold. ``command_data_pin[0][131]_reg`` to
  ``g_channel[1].u_input.g_entry[1].operand[3]_reg`` is three gates long,
  launched 144 ps and captured 190 ps after the clock pin at FF. Functional
  hold is repaired at no margin on the global routes.

Both are left to the ECO stage's first round on the routed database
(``make adu_slice-eco``), which reads the extraction and repairs hold with
5 ps of margin.

Queue partition rebuilt
-----------------------

The queue partition was built again from its clock tree with these
settings. Its clock-tree database was byte-identical to the one before
(md5 a8c6c8b1...). The route stage started at 13:53 on 11 threads and ended
at 17:36 with one marker after fifteen passes (3 h 38 min, of which 20
minutes it was held stopped while the slice's route stage ran beside it; peak
32.6 GB)::

    pass      0       1       2      3     4    5    6    7    8    9   10   11   12   13   14
    markers   57,679  17,318  15,385 1,946 725  504  419  356  236  155  78   63   63   1    1

The whole run of 18:15 (commit 373712f) against that of 12:18::

    item                  12:18                            18:15
    setup at SS           -81.9 ps, 603 endpoints          -50.7 ps, 223 endpoints (TNS -3.00 ns)
    hold at FF            -2.2 ps, 24 scan links           -11.0 ps, 139 scan links
    hold at TT            not kept                         -3.1 ps, 4 scan links
    slew at SS            18 pins, up to 0.3446 ns         46 pins, up to 0.405 ns
    clocks, drop          pass                             pass (VDD and VSS 0.442%)
    router markers        26                               1 (M3 short to VSS)
    DRC                   2 deck markers                   pass
    LVS                   6 shorts                         1 short (the router's marker)

    fail setup/func/SS: -0.050727 ns (at least 0), u_result_buffer0.entry_valid[7]_reg/QN to slice3_res0_data[51]_reg/D; 223 of 23329 endpoints miss, by 3.003 ns in all
    fail hold/func/FF: -0.010966 ns (at least 0), u_command_queue3.g_stage[0].data[59]_reg/QN to u_input_fifo0.entry_data[931]_reg/SI; 139 of 23329 endpoints miss, by 0.3286 ns in all
    fail slew/func/SS: 46 pins over; worst _083833_/B1 0.4051 ns (at most 0.32)

The scale took setup from -81.9 to -50.7 ps, and the extra passes took the
routing misses to one short. The result buffers' paths to the slices' result
ports are still the worst, so the estimate still reads them short. Scan-link
hold got worse with 10 ps of margin than with 5, and slew got worse; neither
was traced in this pass. The run's whole verdict was FAIL only because the
pending row for the deck, which now passes, had not been removed.

Slice: ECO stage
----------------

The ECO stage's first round ran on the slice's routed database (byte-identical
to that of 12:21, md5 262ec4c2...) at 17:07. On the extraction it split the
one slow net by 3 buffers, added 7 slew buffers and 193 hold buffers (hold
margin 5 ps, where one endpoint missed by 0.3 ps), and took the wires off 812
nets. Its router stopped once with DRT-1231 on an unchanged register's scan
enable (``u_pool.entry_operand[1205]_reg/SE``), routed again, and read 5,924
markers after its first pass and 5,190 halfway through the second. It was
stopped there for time, so the slice is still finished from its route stage
and its run of 12:31 stands.

Not run
-------

- The cause of the remaining 51 ps at the queue partition, of its scan-link
  hold and of its slew pins.
- A second scale or a per-layer fit of the estimates.
- The slice's ECO round to its end, and its second round.

Full pass with the ECO stage
============================

Every level was built again from the committed files, on a machine that had
none of the earlier results, with the ECO stage (``5_eco``) between detailed
routing and finishing. The stage repairs slew, setup and hold on the routed
database, splits clock leaves whose registers lie far from their driver, and
routes the changed nets again with further router passes over the markers
that the route left.

Rebuild
-------

The slice repeated the first full pass exactly up to its route. Its router
on 8 threads left 16,180, 2,934 and 2,399 markers after passes 0 to 2, the
figures of ``runs/detailed_route.rst``, in 19, about 27 and about 30 minutes
(the last two beside the queue partition's router).

The queue partition's global route read -131 ps of setup (TNS -9.16 ns) and
-38 ps of hold, where the first full pass had read -93 ps, -13.02 ns and -74
ps. The cause of the difference was not traced. The route stage refuses to
start below its floor, which was -100 ps for the queue partition, and the
floor is now -150 ps, since the ECO stage repairs setup on the routed
database. The slice's route had already started from a copy of the stage's
script, so its stamp was renewed for the new script, in which only the queue
partition's floor differs.

The queue partition's first router was stopped by the kernel at 80% of pass
0, with 26.7 GB in use, while the slice's ECO router held 15 GB and trials
of the top's grid held about 8::

    Out of memory: Killed process 22490 (openroad.bin) total-vm:27285356kB,
    anon-rss:26656820kB

It was started again once 32 GB were free.

Slice partition
---------------

The ECO stage found 25 clock leaves with registers over 25 um from their
driver and gave them 26 buffers. On placement estimates before its repairs,
setup read +62 ps and hold -10.5 ps. Hold repair with its 5 ps margin added
1,720 buffers, so that 3,479 nets changed and 1,733 of them lost their wires.
Its router then left 4,913 markers after its first pass and 2,720 after the
second, and stopped at 90% of the third::

    [ERROR DRT-1231] Pin g_channel\[0\].u_input.watch_value\[57\]_reg/SE does not have access point
    [ERROR DRT-1231] Pin g_channel\[1\].u_input.window_data\[93\]_reg/SI does not have access point
    Error: 5_eco.tcl, 221 DRT-1231

Neither register had changed, and their nets kept their wires. The router
found no access point on those pins once a pass ripped their nets up. The
ECO stage now takes the wires off every net of the cells that abut a new or
changed cell in its row, and should the router still stop with DRT-1231, it
takes the wires off every net of the named pin's cell and routes again. The
stage database was not written, so the ECO stage ran again from the start.

That second run took the wires off 4,900 nets instead of 1,733 (1,292 cells
abut a new or changed one), left 13,433 markers after its first pass and
2,967 after its second, and stopped on the same pin in its third pass, so the
rule for abutting cells did not prevent it here. The retry then took the
wires off that register's four nets and routed again from the start, which
left 15,921 markers after its first pass and 5,450 after its second. The
trial top below stopped the same way in the third pass of its ECO route, on
``u_acc1_port.u_fifo.g_tail\[0\].entry_data\[71\]_reg/SI``, and its retry
ran as well. Every pin named so far is a scan pin (SI or SE) of an unchanged
register, and every stop came in the third pass.

Its third pass ended at 2,635 markers, against 2,399 after the route stage,
and the stage read setup +38 ps and hold +5.0 ps on placement estimates. The
flow's own extraction of the finished slice then read:

.. list-table::
   :header-rows: 1

   * - figure
     - route stage, estimates
     - ECO stage, estimates
     - finished, extracted
   * - setup at SS
     - +10.8 ps
     - +38.0 ps
     - -40.7 ps (TNS -0.27 ns)
   * - hold at FF
     - -5.5 ps
     - +5.0 ps
     - -18.9 ps
   * - router markers
     - 2,399
     - 2,635
     - 2,635

The repairs read placement estimates, and the gap between them and the
extracted wires is now 79 ps of setup, against 39 ps in the first full pass,
where the margin of 40 ps came from. The 1,720 hold buffers and the nets
routed again lengthened wires that the estimates do not see. The ECO stage
must repair on extracted parasitics of the routed database instead, which it
does not yet do.

Sign-off's slack, clocks, electrical and routing checks alone
(``signoff run signoff/adu_slice.toml --only slack,clocks,electrical,routing``,
18:41 to 18:53, in a folder of its own) judged the finished slice:

.. list-table::
   :header-rows: 1

   * - check
     - first full pass
     - pass with the ECO stage
   * - clocks
     - clock slew 131 ps at TT on 4 pins (at most 60)
     - passed, clock slew 36.6 ps, port skew 34.7 ps
   * - routing
     - 1,893 router-rule markers
     - 104, the largest classes M3 spacing against supply shapes (25) and
       M2 and M4 end-of-line keep-outs (12 and 11)
   * - slack
     - setup -16 ps at SS on 3 endpoints, hold -28 ps at FF on 106
     - setup -40.7 ps at SS on 26 endpoints, hold -22.8 ps at FF on 81
       (input ``preferred_target[0]``)
   * - electrical
     - slew up to 0.392 ns on 74 pins at SS
     - slew up to 0.393 ns on 73 pins at SS

The clock-leaf buffers cured the clock slew, and the router's extra passes
cut the markers that sign-off's checker finds by a factor of 18, although the
router's own count rose from 2,399 to 2,635. Setup got worse and slew did not
improve, both for the estimates that the repairs read. drc, lvs and the other
checks were not run on this layout.

Markers on M3
~~~~~~~~~~~~~

The slice's route converges slowly on M3. Of the 2,399 markers left after
pass 2 of its route, 804 lie on M3 between a signal wire and a supply shape,
and 688 of the M3 markers are spacing. The slice has no supply strap on M3,
so those shapes are the landing pads of the via stacks from the M2 rails to
the M5 straps. With the straps every 2.16 um and the rails every 0.54 um,
the stacks stand every 1.08 um along each strap::

    violation type: Metal Spacing
        srcs: net:net3613 net:VSS
        bbox = (23.4180, 107.9830) - (23.4190, 108.0170) on Layer M3

The strap pitch was chosen for the slice's drop, which the first full pass
measured at 0.499% against 0.5%, so a sparser grid must be judged against
both limits. That trial was not run.

Top grid
--------

The own drop check of the top (``tests/measure/top_ir_drop.tcl``) spreads
each partition's current along its supply pins, where the sign-off drop
analysis draws it at one node linked to the pins. On the placed top of this
pass, with the partitions' own runs' power (slice 32.2 mW, queue 87.3 mW), it
read:

.. list-table::
   :header-rows: 1

   * - grid
     - VDD
     - VSS
   * - the first full pass's, ground straps joined
     - 1.07%, 7.5 mV at ``u_slice1``
     - 2.47%, 17.3 mV at ``acc3_cmd_data[43]_reg`` (496.3, 2.2)
   * - dense M8 over the south strip, dense mesh over the queue partition
     - 1.07%, 7.5 mV at ``u_slice1``
     - 0.94%, 6.6 mV at the third accelerator port's FIFO (487.5, 4.3)

The same solver with each partition's current at PSM's own block node gave
17.9 mV at ``u_slice1``, the figure of the sign-off run, so the VDD gap
between the two is the point load. The ground fault was real. The south strip
had one ground strap on M8, 9 um of M5 from its southern cells, and its
two-cut stacks to M8 carried 4 mV. The second strap set over the queue
partition, in the script since the floorplan, had never been built, since
pdngen leaves out a later set on a layer whose straps fall between those of an
earlier set. Each layer over the queue partition is now one group of four
straps, and six M8 straps at a quarter pitch cross the south strip. The
placement did not change.

The grid stage now also fills strap gaps up to 20 um, which the ECO stage
did on the routed database before.

Trial top
---------

While the slice's ECO stage ran, the top was built on interim views: the
slice's from its route and the queue partition's from its global route. Its
stages up to the global route took 20 minutes, with no overflow, setup met
and hold at -1 ps on estimates. The dense straps over the south strip and
the queue partition cost no overflow. Its router left 5,587, 573 and 330
markers after passes 0 to 2, against 5,531, 500 and 315 in the first full
pass. The ECO stage then found 14 clock leaves reaching over 25 um (33
buffers), added 57 hold buffers, and took the wires off 3,052 nets, 930
cells beside new ones among them.

The own measure of clock arrival at the boundary registers (``clock_skew``,
slow corner, on the clock-tree stages) read::

    REPORT measure/clock_skew: adu_slice slow: insertion delay to 685 boundary registers min 262.1, mean 269.0, max 296.1 ps
    REPORT measure/clock_skew: adu_queue slow: insertion delay to 2117 boundary registers min 291.4, mean 324.4, max 358.6 ps
    FAIL measure/clock_skew: slow: worst 183.5 ps (limit 30); top port registers 2464, mean 620.6 ps,
      spread -29.4 to +47.7; u_queue clock pin 420.1 + insertion 324.4, boundary +90.8 to +158.0; ...
      u_slice2 clock pin 508.0 + insertion 269.0, boundary +149.5 to +183.5

The top's tree balances each partition's clock pin against the top's
registers beside that partition, while the measure compares it with the mean
of the top's port registers. The two references differ by more than 100 ps on
this tree. Which of them the interface timing needs, and whether the tree
meets its own aim on these views, was not checked.

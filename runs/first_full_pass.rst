First full pass
===============

Every level was taken from its placement to a stream and through a whole
sign-off run, however dirty, so that every class of violation is known. The
detailed routes were capped by level (``runs/detailed_route.rst``), so the
streams carry the router's markers that were left.

Slice partition
---------------

Route, finishing and views: the capped route of the record above (2,399
router markers after pass 2), fillers, extraction, then the abstract and one
timing view a corner. The first finishing run stopped in the filler placer::

    [ERROR DPL-0050] No fillers found for RVTN.

The placer matches each gap to the threshold implant of the cells beside it,
and only the first flavour's fillers were offered. Every flavour's fillers are
offered now.

Whole run, ``signoff run signoff/adu_slice.toml`` (06:53 to 07:33, 4 jobs)::

    SIGNOFF FAIL adu_slice (not signed off): 20 passed; failed: gatesim,
    structure, routing, drc, lvs, slack, clocks, electrical

.. list-table::
   :header-rows: 1

   * - check
     - result
     - cause
   * - gatesim
     - 0 of 24 runs pass, each at the first clock edge
     - the configuration block's target assertion read registers that the
       run starts at random values, before reset; fixed in the RTL, and a
       run of gatesim alone then passed 24 of 24
   * - structure
     - 6 constant outputs, 1 unread input
     - the return tag's slice field and zero bits, and ``test_mode``, which
       the slice does not use; listed with their reasons, and a run of
       structure alone then passed 7 of 7
   * - routing
     - 22 of 26 rule items fail; 1,893 router-rule markers
     - the route was capped at pass 2
   * - drc
     - 131 deck markers: M4 bends (44) and spacing (62), V4 spacing (21),
       M5 spacing (4)
     - at the router's markers
   * - lvs
     - 77 shorts, no open among 42,152 nets
     - at the router's short markers
   * - slack
     - setup -16 ps at SS on 3 endpoints; hold -28 ps on input ports, 106
       endpoints at FF
     - setup: ``preferred_target_pin`` to ``issue_thread``; hold: inputs
       arrive at the register mean with a 0% minimum budget and reach
       registers clocked after it
   * - clocks
     - clock slew 131 ps at TT on 4 register clock pins (at most 60)
     - worst at ``u_pool.entry_thread[15]_reg``; not yet read further
   * - electrical
     - slew up to 0.392 ns on 74 pins at SS (at most 0.32)
     - nets of about 16 loads; the flow's last slew repair ran on global-route estimates

Passed: lock, design, size, placement, grid, crossings, macros, equiv,
parasitics, corners, exceptions, constrained, sdc, bench, coverage, rtl,
power (32.2 mW), IR drop (0.499% on VDD against 0.5%, at a register file),
mutants and goals. Port skew was 26 ps at SS against 59, insertion 267 ps.

The routed slice, supplies hidden (``runs/adu_slice/routed.png``, from the
finishing run of 06:50):

.. image:: adu_slice/routed.png

Queue partition
---------------

The global-route stage repairs setup and hold on the global routes and then
routes the changed nets again. In the queue partition that incremental route
stayed in the maze router for over 45 minutes, in two runs, without ending::

    grt::FastRouteCore::mazeRouteMSMD
    grt::FastRouteCore::run()
    grt::GlobalRouter::updateDirtyRoutes(bool)
    grt::GlobalRouter::endIncremental(bool)

A full route after the repair in its place had not converged after 23 rip-up
rounds (one minute each), where the route before the repair converges in 12.
For this pass the queue partition goes to detailed routing without the repair
on its global routes (07:32): no overflow, setup -93 ps (TNS -13.0 ns, 693
endpoints) and hold -74 ps, on estimated wires, inside the -100 ps floor that
this pass allows it. Its detailed route runs one pass on 8 threads; the
router took 17 GB in the slice and 15 GB at the top, so two routers at a time
fit in memory and the queue partition's waited for the slice's.

Its one pass (07:43 to 08:55 on 8 threads, 27.9 GB at its peak) left 72,310
markers, four and a half times the slice's first pass, most of them on M2::

    [INFO DRT-0199]   Number of violations = 72310.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
    CutSpcTbl            0      0      0      0   1456      0    806      0    151      0
    EOL                  0   4268      0   1345      0   1089      0    137      0     11
    Metal Spacing      722   1858      0   4405      0   2620      0    434      0    104
    Recheck              6   4001      0   2932      0   1063      0    343      0     42
    Short                0   6528    328   3314    100   3331     82    529     22    223
    eolKeepOut           0  19434      0   4211      0   5633      0    726      0     54

The queue partition keeps the platform's 0.25 on M2 and M3 in global routing,
where the slice keeps half of them free; M2 end-of-line keep-outs alone are
19,434 markers. Its floorplan or its layer adjustments must change before the
route can converge.

Top
---

Clock tree (04:37): the register tree's insertion was 588 to 709 ps at SS and
354 to 456 ps at FF. Hold after the tree's repair was -52 ps. The latest
registers are the accelerator ports' at the east end of the south strip
(x 442 to 489 um): they hang on a repeater 90 um away from their branch's
buffer, which sits in the north strip, and its wire alone takes 77 ps at FF::

    30.8  409.1 ^ wire5278/Y (BUFx6f_ASAP7_75t_L)
    77.5  486.6 ^ queue_acc2_cmd_credit_reg/CLK (SDFHx1_ASAP7_75t_L)

The tree builder's -obstruction_aware and -balance_levels options gave the
same tree to the picosecond. The hold repair in the stage inserted 17 buffers
and stopped (RSZ-0066); the same repair run again on the saved database in a
session of its own inserted 544 and met hold, with setup at +1.6 ps, and a
setup repair ahead of it, as in the stage, did not stop it either (782
buffers, once the slice's finished views were in). Why the stage's repair
stops is open. With the slice's finished views in place of its global-route
views, hold on the same database read -101 ps against -70 ps: the top's tree
must be balanced again on the partitions' finished views.

Global route (05:07): no overflow, setup -8 ps, hold -98 ps on 3,141 endpoints
before repair and -22 ps after it (17 buffers, RSZ-0066 again). Detailed route
(06:35): 315 markers after pass 2 (``runs/detailed_route.rst``). Fill and
extraction on the partitions' earlier views (06:55, a trial outside the
stage): setup -12 ps, hold -41 ps.

The top, supplies hidden, partitions as abstracts (``runs/adu_top/routed.png``,
from that trial):

.. image:: adu_top/routed.png

Not reached in this pass
------------------------

The queue partition's stream, views and whole run, and so the top's stream
(which merges both partitions' streams), its whole run, flat timing across the
levels and the summed IR drop, wait for the queue partition's detailed route.

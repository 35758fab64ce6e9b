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

Finishing on the finished views
-------------------------------

The queue partition's fill and extraction (09:06): setup -170 ps (TNS -62.8
ns) and hold -74 ps. Its abstract and views then came from that database.

The top's stages after placement had been run on the slice's global-route
views and the queue partition's clock-tree views. The abstracts of the
finished partitions keep the same pins; the slice's obstructions reach 0.4 um
higher (to y = 146.237 um against 145.823). For this pass the top's clock
tree, global and detailed routes were kept, and its finishing stage and
stream were made on the finished views (09:23): setup -12 ps, hold -127 ps
against -41 ps on the earlier views. The top's tree is balanced to the
partitions' insertion as their views give it, and the finished views move it.
The stream (09:25) merges both partitions' streams into the top's.

To keep them, the top's stage signatures from synthesis to detailed route were
renewed by hand over the finished views, the changed assertions of the RTL and
the finished slice's abstract, so that make did not rebuild them. A rebuild
from the committed files redoes those stages: the top's tree is then balanced
on the finished views, and its netlist is synthesised from the RTL with the
new assertions, which synthesis removes; a trial synthesis of that RTL gave
10,631 cells against 10,645, with the same 4,377 flip-flops and 41 clock gates.

Queue partition's whole run
---------------------------

``signoff run signoff/adu_queue.toml`` was started at 09:16 and stopped with
its clocks, constrained, exceptions and sdc checks unfinished when the last
state was committed. It ran again whole, ``-j 6 --record``, from 10:19 to
11:32 the next morning, on the same database: SIGNOFF FAIL, 22 checks passed.
Its figures are in ``runs/signoff.csv``.

- routing: 34 of 38 rule items, from the 72,310 router markers of the one
  pass.
- drc: 14 of 17 rules fail, 976 M4 bends and 831 M4 vertical spacing among
  the printed ones.
- lvs: 1,743 shorts, no open.
- slack: setup -170 ps at SS on 1,496 endpoints (TNS -63.1 ns), output
  setup -16 ps on ``cfg_req_valid``; hold -65 ps at SS, -74 ps at FF on 1,233
  endpoints, on scan links inside the input buffers.
- electrical: slew up to 0.541 ns at SS on 270 pins, the input buffers'
  entry registers' data pins.
- clocks (not listed before, so the verdict is FAIL rather than OPEN): clock
  slew 236 ps at TT on 24 register clock pins against 60. The worst pin,
  ``u_input_fifo2.entry_data[491]_reg/CLK``, sits 46 um from the driver of its
  leaf (10 registers). Port skew passed.

Passed: lock, design, size, structure (7 of 7), placement, equiv, grid,
bench, crossings, coverage, macros, parasitics, corners, rtl, power
(87.3 mW), IR drop, gatesim (24 of 24), mutants, constrained, sdc, exceptions
and goals.

Top's whole run
---------------

``signoff run signoff/adu_top.toml`` (from 09:27, 8 jobs), whose drc, lvs,
IR drop and levels checks had not ended when this record was written.
Passed so far: lock, design, size, bench, coverage, gatesim, placement, grid,
parasitics, corners, power, constrained, sdc, exceptions and mutants. Failed
so far:

- structure: ``scan_out[0]`` has two drivers. Synthesis drove the tied-off
  ``scan_out[3:0]`` and ``u_queue``'s ``cfg_rep_tag[3:0]`` from one tie-low
  net named ``scan_out[0]``; the scan stitching drove the port from chain 0
  through an output buffer and left the tie on that net, so the queue
  partition's four pins follow the chain's end. equiv and rtl fail on those
  four pins for the same cause.
- crossings: the synchronizer entry named ``temp_word`` where the crossing
  starts at the sensor's pin ``u_sensor.temp_word``; renamed, and a run of
  crossings alone then passed.
- slack: hold -134 ps at SS on 1,401 endpoints, mostly partition pins; setup
  met.
- electrical: ``test_mode`` has no input buffer (0.588 ns of slew at SS).
- routing: the 315 router markers of the capped route.
- macros: the slice's abstract from its finished layout differs from the one
  that the top's layout read (implant and routing obstructions), since the top
  kept its earlier routes.
- clocks: port skew 112 ps at SS against 59 on 21 of the accelerator ports'
  registers, the late ones at the east end of the south strip; clock slew 157
  ps at TT on 36 register clock pins against 60.

The whole run was started again at 10:19 on the same database and stopped at
11:07, with drc just begun, to free its 13.6 GB for the top's rebuild
(below); lvs and levels did not run. The checks that ended gave the figures
above again, and two more:

- ir: an error, not a figure. The bump feed points in the configuration had
  been taken from an earlier grid, and none lay on a strap (``power.sources:
  ['M9', 13.5, 11.48] lies on no wire of VDD``). Generated again from the
  current grid (``make adu_top-sources``), all 454 points lie on the finished
  top's M9 straps, and ir alone (``--only ir``, 10:38 to 10:55) failed: VDD
  2.55% (17.9 mV at ``u_slice1``), VSS 18.7% (131 mV at the east end of the
  south strip), limit 1.5%.
- The VSS figure is a fault of the top's grid. Under the queue partition's
  south edge the top's ground straps on M9 stop 14.5 um short of the
  partition grid's, and the grid stage joins ends only under 10 um apart, so
  the south strip east of x = 358 um hangs on one M8 strap; the drop rises
  from 21 mV at x = 325 um to 131 mV at x = 506 um. The power straps there
  stop 9.1 um short and were joined.
- The VDD figure lies at the centre of each slice: the drop analysis draws a
  partition's whole current at one node there (``u_slice1,VDD,M1,135.328,
  91.872`` in its voltage file; 9.7 mA in the M9 segment beside it).

Flat timing
-----------

``make check-flat-timing FLAT_SOURCE=final`` reads the flow's own finished
netlists and one extraction for both corners (``tests/flat_timing``)::

    mode   corner check     flat ps   top alone ps   gap ps
    func   slow  setup      -164.8            7.8   -172.6
    func   fast  hold       -115.0         -108.6     -6.4
    shift  slow  setup       605.6          605.6      0.0
    shift  fast  hold       -114.8         -108.6     -6.2
    FAIL flat_timing: negative slack in 3 of the runs (netlists with extracted parasitics, propagated clocks)

Flat setup is the queue partition's own miss; flat hold is 6 ps worse than
the top alone reads it through the partitions' views.

``make check-flat-timing`` (11:15 to 11:45) then read signoff's own netlists
and its SS and FF extractions from the three whole runs (the top's from its
stopped run, whose netlist and parasitics steps had ended). Its four runs
gave the same figures to 0.1 ps: func setup -164.8 ps flat against +7.8 ps
for the top alone, func hold -115.0 against -108.6 ps, shift setup +605.6 ps,
shift hold -114.8 against -108.6 ps, FAIL.

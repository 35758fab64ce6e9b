Runs
====

One row for each run that reached a stage. Slack is setup at SS with 35 ps of
uncertainty and 5% derates, and hold at FF, with ideal clocks before the tree
and propagated ones after it, on estimated wires up to detailed route and on
the flow's own extraction after fill, where area and cells are those before
the fillers. Overflow is the global placer's density overflow at placement and
the global router's total overflow at global route (with no rip-up rounds
where the row says so). DRC is the count of the detailed router's markers.
Area is the standard cell area without taps. The records beside this table
give the cause and the fix of each run that decided something.

A figure in parentheses is the worst endpoint's slack where the flow reports
WNS as zero. Cell counts are placed cells without taps, and include the
buffers that placement adds.

.. list-table::
   :header-rows: 1

   * - date
     - level
     - RTL
     - stage
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (um2)
     - cells
     - record
   * - 2026-12-20 16:00
     - adu_slice
     - first complete slice
     - place
     - 0
     - 0
     - +0.004
     - 0.100
     - not run
     - 5,295
     - 36,049
     - ``first_placement.rst``
   * - 2026-12-20 15:28
     - adu_queue
     - input FIFOs
     - place
     - 0 (+0.049)
     - 0
     - +0.009
     - 0.100
     - not run
     - 9,288
     - 61,160
     - ``first_placement.rst``
   * - 2026-12-20 17:48
     - adu_top
     - input FIFOs
     - global route
     - -0.072
     - -0.14
     - +0.010
     - 14,188
     - not run
     - 2,327
     - 13,765
     - ``top_global_route.rst``
   * - 2026-12-20 18:13
     - adu_top
     - per-target input buffers
     - global route
     - 0 (+0.164)
     - 0
     - +0.010
     - 23,350
     - not run
     - 2,242
     - 13,149
     - ``top_global_route.rst``
   * - 2026-12-20 18:10
     - adu_slice
     - PARK_PER_THREAD 4, 10 issue credits
     - place
     - 0 (+0.085)
     - 0
     - +0.004
     - 0.099
     - not run
     - 5,330
     - 36,480
     - ``first_placement.rst``
   * - 2026-12-20 18:11
     - adu_queue
     - per-target input buffers
     - place
     - -0.262
     - -384.4
     - +0.007
     - 0.098
     - not run
     - 9,820
     - 69,117
     - ``throughput.rst``
   * - 2026-12-20 18:43
     - adu_queue
     - offer chosen a cycle ahead
     - place
     - -0.037
     - -0.50
     - +0.008
     - 0.100
     - not run
     - 9,103
     - 60,440
     - ``throughput.rst``
   * - 2026-12-20 22:45
     - adu_queue
     - memories in one row, pins by bit
     - place
     - -0.031
     - -0.27
     - +0.009
     - 0.100
     - not run
     - 9,073
     - 60,087
     - ``queue_floorplan.rst``
   * - 2026-12-20 23:19
     - adu_queue
     - memories in one row, pins by bit
     - clock tree
     - -0.084
     - -1.28
     - -0.005
     - 4,028 (no rip-up)
     - not run
     - 10,353
     - 70,199
     - ``queue_floorplan.rst``
   * - 2026-12-20 23:52
     - adu_queue
     - routability-driven placement
     - place
     - -0.035
     - -0.43
     - +0.009
     - 0.100; 1,995 (no rip-up)
     - not run
     - 9,124
     - 60,578
     - ``queue_floorplan.rst``
   * - 2026-12-20 23:11
     - adu_top
     - queue pins by bit
     - place
     - 0 (+0.291)
     - 0
     - +0.009
     - 0.099; 25,601 (10 rounds)
     - not run
     - 2,222
     - 12,945
     - ``top_global_route.rst``
   * - 2026-12-20 23:57
     - adu_top
     - queue pins by bit
     - clock tree
     - 0 (+0.007)
     - 0
     - -0.015
     - -
     - not run
     - 2,909
     - 19,742
     - ``top_global_route.rst``
   * - 2026-12-21 00:11
     - adu_top
     - M6 and M7 without reserve
     - global route
     - -0.014
     - -0.03
     - -0.000
     - 0
     - not run
     - 2,962
     - 20,469
     - ``top_global_route.rst``
   * - 2026-12-21 00:23
     - adu_queue
     - routability-driven placement
     - clock tree
     - -0.064
     - -0.56
     - -0.008
     - -
     - not run
     - 10,445
     - 71,030
     - ``queue_floorplan.rst``
   * - 2026-12-21 00:52
     - adu_top
     - sensor pins clear
     - place
     - 0 (+0.305)
     - 0
     - +0.009
     - 0.099
     - not run
     - 2,223
     - 12,954
     - ``top_global_route.rst``
   * - 2026-12-21 00:58
     - adu_top
     - sensor pins clear
     - clock tree
     - 0
     - 0
     - -0.052
     - -
     - not run
     - 2,937
     - 20,077
     - ``top_global_route.rst``
   * - 2026-12-21 01:02
     - adu_slice
     - M2 and M3 half free
     - global route
     - 0
     - 0
     - -0.006
     - 0
     - not run
     - 6,090
     - 42,193
     - ``detailed_route.rst``
   * - 2026-12-21 01:31
     - adu_top
     - sensor pins clear
     - global route
     - 0
     - 0
     - -0.047
     - 0
     - not run
     - 3,146
     - 22,934
     - ``top_global_route.rst``
   * - 2026-12-21 02:31
     - adu_top
     - first detailed pass, stopped
     - detailed route
     - -
     - -
     - -
     - 0
     - 5,206 after pass 0
     - 3,146
     - 22,934
     - ``detailed_route.rst``
   * - 2026-12-21 03:55
     - adu_slice
     - M2 and M3 half free, 3 passes
     - detailed route (database lost)
     - 0
     - 0
     - -0.006
     - 0
     - 2,399
     - 6,090
     - 42,193
     - ``detailed_route.rst``
   * - 2026-12-21 05:07
     - adu_top
     - tree balanced to the registers beside each partition; partitions' global-route and tree views
     - global route
     - -0.008
     - -0.02
     - -0.022
     - 0
     - not run
     - 3,238
     - 24,187
     - ``first_full_pass.rst``
   * - 2026-12-21 06:35
     - adu_top
     - as above, 6 threads, capped at pass 2
     - detailed route
     - -0.008
     - -0.02
     - -0.022
     - -
     - 315
     - 3,238
     - 24,187
     - ``detailed_route.rst``
   * - 2026-12-21 06:37
     - adu_slice
     - M2 and M3 half free, 3 passes, run again
     - detailed route
     - 0
     - 0
     - -0.006
     - -
     - 2,399
     - 6,090
     - 42,193
     - ``detailed_route.rst``
   * - 2026-12-21 06:50
     - adu_slice
     - first full pass
     - fill and extraction
     - -0.016
     - -0.03
     - -0.007
     - -
     - -
     - 6,090
     - 42,193
     - ``first_full_pass.rst``
   * - 2026-12-21 06:55
     - adu_top
     - first full pass, trial on the partitions' earlier views
     - fill and extraction
     - -0.012
     - -0.02
     - -0.041
     - -
     - -
     - 3,238
     - 24,187
     - ``first_full_pass.rst``
   * - 2026-12-21 07:32
     - adu_queue
     - no repair on the global routes
     - global route
     - -0.093
     - -13.02
     - -0.074
     - 0
     - not run
     - 10,451
     - 71,078
     - ``first_full_pass.rst``
   * - 2026-12-21 08:55
     - adu_queue
     - no repair on the global routes, one pass, 8 threads
     - detailed route
     - -0.093
     - -13.02
     - -0.074
     - -
     - 72,310
     - 10,451
     - 71,078
     - ``first_full_pass.rst``
   * - 2026-12-21 09:06
     - adu_queue
     - first full pass
     - fill and extraction
     - -0.170
     - -62.75
     - -0.074
     - -
     - -
     - 10,451
     - 71,078
     - ``first_full_pass.rst``
   * - 2026-12-21 09:23
     - adu_top
     - first full pass, on the partitions' finished views
     - fill and extraction
     - -0.012
     - -0.02
     - -0.127
     - -
     - -
     - 3,238
     - 24,187
     - ``first_full_pass.rst``
   * - 2026-12-21 13:17
     - adu_slice
     - full pass with the ECO stage, rebuilt
     - global route
     - 0
     - 0
     - -0.006
     - 0
     - -
     - 6,090
     - 42,193
     - ``eco_pass.rst``
   * - 2026-12-21 13:33
     - adu_queue
     - full pass with the ECO stage, rebuilt
     - global route
     - -0.131
     - -9.16
     - -0.038
     - 0
     - -
     - 10,451
     - 71,076
     - ``eco_pass.rst``
   * - 2026-12-21 14:44
     - adu_slice
     - full pass with the ECO stage, rebuilt
     - detailed route
     - +0.011
     - 0
     - -0.006
     - -
     - 2,399
     - 6,090
     - 42,193
     - ``eco_pass.rst``
   * - 2026-12-21 16:18
     - adu_top
     - trial on the slice's route and the queue partition's global-route views
     - global route
     - 0
     - 0
     - -0.001
     - 0
     - -
     - 3,047
     - 21,598
     - ``eco_pass.rst``
   * - 2026-12-21 18:38
     - adu_slice
     - full pass with the ECO stage, rebuilt
     - ECO
     - +0.038
     - 0
     - +0.005
     - -
     - 2,635
     - 6,222
     - 43,939
     - ``eco_pass.rst``
   * - 2026-12-21 18:44
     - adu_slice
     - full pass with the ECO stage, rebuilt
     - fill and extraction
     - -0.041
     - -0.27
     - -0.019
     - -
     - -
     - 6,222
     - 43,939
     - ``eco_pass.rst``
   * - 2026-12-21 17:18
     - adu_top
     - trial on the slice's route and the queue partition's global-route views
     - detailed route
     - +0.014
     - 0
     - -0.001
     - -
     - 330
     - 3,047
     - 21,598
     - ``eco_pass.rst``
   * - 2026-12-21 19:57
     - adu_queue
     - ECO stage on extracted wires
     - detailed route, one pass
     - -0.131
     - -9.16
     - -0.038
     - -
     - 47,403
     - 10,451
     - 71,076
     - ``extracted_eco.rst``
   * - 2026-12-21 22:28
     - adu_slice
     - ECO stage on extracted wires
     - ECO
     - +0.020
     - 0
     - +0.005
     - -
     - 2,581
     - 6,217
     - 43,803
     - ``extracted_eco.rst``
   * - 2026-12-21 22:29
     - adu_slice
     - ECO stage on extracted wires
     - fill and extraction
     - +0.016
     - 0
     - -0.016
     - -
     - -
     - 6,217
     - 43,803
     - ``extracted_eco.rst``
   * - 2026-12-22 02:01
     - adu_slice
     - ECO stage, constraints read after extraction
     - ECO
     - +0.020
     - 0
     - +0.005
     - -
     - 2,476
     - 6,218
     - 43,814
     - ``extracted_eco.rst``
   * - 2026-12-22 02:02
     - adu_slice
     - ECO stage, constraints read after extraction
     - fill and extraction
     - +0.015
     - 0
     - -0.015
     - -
     - -
     - 6,218
     - 43,814
     - ``extracted_eco.rst``
   * - 2026-12-22 03:30
     - adu_slice
     - ECO stage in two rounds
     - ECO, second round
     - +0.015
     - 0
     - +0.005
     - -
     - 79
     - 6,236
     - 44,052
     - ``eco_rounds.rst``
   * - 2026-12-22 03:32
     - adu_slice
     - ECO stage in two rounds
     - fill and extraction
     - +0.015
     - 0
     - +0.003
     - -
     - -
     - 6,236
     - 44,052
     - ``eco_rounds.rst``
   * - 2026-12-22 02:41
     - adu_top
     - ECO stage in two rounds, on the queue partition's route-stage views
     - clock tree
     - +0.010
     - 0
     - -0.002
     - -
     - -
     - 2,883
     - 19,428
     - ``eco_rounds.rst``
   * - 2026-12-22 02:55
     - adu_top
     - ECO stage in two rounds, on the queue partition's route-stage views
     - global route
     - +0.015
     - 0
     - -0.023
     - 0
     - -
     - 2,936
     - 20,145
     - ``eco_rounds.rst``
   * - 2026-12-22 03:28
     - adu_top
     - ECO stage in two rounds, on the queue partition's route-stage views
     - detailed route
     - +0.015
     - 0
     - -0.023
     - -
     - 380
     - 2,936
     - 20,145
     - ``eco_rounds.rst``
   * - 2026-12-22 04:07
     - adu_top
     - ECO stage in two rounds, on the queue partition's route-stage views
     - ECO, first round
     - +0.025
     - 0
     - +0.005
     - -
     - 34
     - 3,164
     - 23,173
     - ``eco_rounds.rst``
   * - 2026-12-22 04:36
     - adu_top
     - ECO stage in two rounds, on the queue partition's route-stage views
     - ECO, second round
     - +0.009
     - 0
     - +0.005
     - -
     - 34
     - 3,172
     - 23,279
     - ``eco_rounds.rst``
   * - 2026-12-22 04:38
     - adu_top
     - ECO stage in two rounds, on the queue partition's route-stage views
     - fill and extraction
     - +0.014
     - 0
     - +0.000
     - -
     - -
     - 3,172
     - 23,279
     - ``eco_rounds.rst``
   * - 2026-12-22 06:33
     - adu_queue
     - ECO stage in two rounds, one run on this partition
     - ECO, first round, every net routed again
     - +0.000
     - 0
     - -0.023
     - -
     - 9,066
     - 10,790
     - 74,652
     - ``eco_rounds.rst``
   * - 2026-12-22 06:38
     - adu_queue
     - ECO stage in two rounds, one run on this partition
     - fill and extraction
     - -0.434
     - -51.49
     - -0.122
     - -
     - -
     - 10,790
     - 74,652
     - ``eco_rounds.rst``
   * - 2026-12-22 16:24
     - adu_queue
     - ten router passes, new machine
     - detailed route
     - -0.093
     - -13.02
     - -0.074
     - -
     - 179
     - 10,451
     - 71,078
     - ``route_passes.rst``
   * - 2026-12-22 18:21
     - adu_queue
     - finished from the ten-pass route, no ECO round
     - fill and extraction
     - -0.165
     - -72.51
     - -0.066
     - -
     - 179
     - 10,451
     - 71,078
     - ``route_passes.rst``
   * - 2026-12-22 20:21
     - adu_slice
     - ECO stage's first round with the slew split, routed twice (DRT-1231)
     - ECO round 1
     - 0 (+0.020)
     - 0
     - +0.005
     - -
     - 2,562
     - 6,220
     - 43,831
     - ``route_passes.rst``
   * - 2026-12-22 20:24
     - adu_slice
     - finished from the first ECO round
     - fill and extraction
     - 0 (+0.012)
     - 0
     - -0.015
     - -
     - 2,562
     - 6,220
     - 43,831
     - ``route_passes.rst``
   * - 2026-12-22 20:26
     - adu_top
     - on the slice's first-round and the queue partition's route-stage views
     - clock tree
     - -0.014
     - -0.04
     - -0.001
     - -
     - -
     - 2,902
     - 19,676
     - ``route_passes.rst``
   * - 2026-12-22 20:37
     - adu_top
     - as above
     - global route
     - 0 (+0.006)
     - 0
     - -0.037
     - 0
     - -
     - 2,971
     - 20,612
     - ``route_passes.rst``
   * - 2026-12-22 21:10
     - adu_top
     - as above, 6 threads, passes 0 to 2
     - detailed route
     - 0 (+0.006)
     - 0
     - -0.037
     - -
     - 240
     - 2,971
     - 20,612
     - ``route_passes.rst``
   * - 2026-12-22 22:15
     - adu_top
     - ECO stage's first round, routed twice (DRT-1231)
     - ECO round 1
     - 0 (+0.015)
     - 0
     - +0.005
     - -
     - 590
     - 3,247
     - 24,162
     - ``route_passes.rst``
   * - 2026-12-22 22:18
     - adu_top
     - finished from the first ECO round
     - fill and extraction
     - 0 (+0.009)
     - 0
     - -0.026
     - -
     - 590
     - 3,247
     - 24,162
     - ``route_passes.rst``
   * - 2026-12-22 23:59
     - adu_slice
     - per-bit ties, grid at 4.32 um
     - place
     - 0
     - 0
     - +0.004
     - 0.100
     - not run
     - 5,338
     - 36,675
     - ``closure_pass.rst``
   * - 2026-12-23 00:12
     - adu_slice
     - clusters of 12, balanced levels
     - cts
     - 0
     - 0
     - -0.004
     - -
     - not run
     - 6,011
     - 41,369
     - ``closure_pass.rst``
   * - 2026-12-23 00:23
     - adu_slice
     - repair and scan hold margin on global routes
     - groute
     - -0.006
     - -0.01
     - -0.003
     - 0
     - not run
     - 6,155
     - 43,582
     - ``closure_pass.rst``
   * - 2026-12-23 01:39
     - adu_slice
     - ten router passes
     - route
     - -0.006
     - -0.01
     - -0.003
     - -
     - 0
     - 6,155
     - 43,582
     - ``closure_pass.rst``
   * - 2026-12-23 00:28
     - adu_queue
     - RTL before item 5.2, grid at 3.24 um (superseded)
     - cts
     - -0.033
     - -0.05
     - -0.007
     - -
     - not run
     - 10,453
     - 71,068
     - ``closure_pass.rst``
   * - 2026-12-23 01:22
     - adu_queue
     - items 5.2 and 5.7
     - place
     - 0
     - 0
     - +0.009
     - 0.099
     - not run
     - 9,503
     - 65,150
     - ``closure_pass.rst``
   * - 2026-12-23 01:31
     - adu_queue
     - items 5.2 and 5.7
     - cts
     - -0.001
     - -0.00
     - -0.004
     - -
     - not run
     - 10,872
     - 75,285
     - ``closure_pass.rst``
   * - 2026-12-23 03:00
     - adu_queue
     - M5 and M6 in full over the memories
     - groute, stopped with congestion after the repairs
     - +0.010 before the incremental route
     - -
     - -
     - GRT-0116
     - not run
     - -
     - -
     - ``closure_pass.rst``
   * - 2026-12-23 02:17
     - adu_top
     - slew limit between partitions, slice route-stage views
     - place
     - 0
     - 0
     - +0.009
     - 0.100
     - not run
     - 2,307
     - 13,910
     - ``closure_pass.rst``
   * - 2026-12-23 02:19
     - adu_top
     - tree on the port registers' mean
     - cts
     - -0.001
     - -0.00
     - -0.002
     - -
     - not run
     - 2,969
     - 20,458
     - ``closure_pass.rst``
   * - 2026-12-23 02:53
     - adu_top
     - same
     - groute, route refused at -26.2 ps
     - -0.026
     - -0.07
     - -0.031
     - 0
     - not run
     - 3,361
     - 25,420
     - ``closure_pass.rst``
   * - 2026-12-23 03:45
     - adu_slice
     - finished from the route stage
     - fill and extraction
     - 0 (+0.022)
     - 0
     - -0.011
     - -
     - 0
     - 6,155
     - 43,582
     - ``closure_pass.rst``
   * - 2026-12-23 07:42
     - adu_slice
     - repairs on global routes with margins
     - groute
     - 0 (+0.005)
     - 0
     - -0.000
     - 0
     - not run
     - 6,167
     - 43,746
     - ``repairs_before_routing.rst``
   * - 2026-12-23 08:09
     - adu_queue
     - same
     - groute
     - 0 (+0.003)
     - 0
     - +0.000
     - 0
     - not run
     - 11,108
     - 78,803
     - ``repairs_before_routing.rst``
   * - 2026-12-23 08:32
     - adu_top
     - shared repairs, tree on the partitions
     - groute
     - 0 (+0.002)
     - 0
     - -0.001
     - 0
     - not run
     - 3,215
     - 23,059
     - ``top_clock_balance.rst``
   * - 2026-12-23 08:44
     - adu_slice
     - repairs on global routes with margins
     - route
     - 0 (+0.005)
     - 0
     - -0.000
     - -
     - 0
     - 6,167
     - 43,746
     - ``repairs_before_routing.rst``
   * - 2026-12-23 08:53
     - adu_top
     - tree on its port registers
     - groute
     - 0 (+0.025)
     - 0
     - +0.000
     - 0
     - not run
     - 3,214
     - 22,706
     - ``top_clock_balance.rst``
   * - 2026-12-23 09:00
     - adu_slice
     - same
     - fill and extraction, whole run
     - 0 (+0.011)
     - 0
     - +0.001
     - -
     - 0
     - 6,167
     - 43,746
     - ``repairs_before_routing.rst``
   * - 2026-12-23 09:13
     - adu_slice
     - east strap pair, slow clock pins buffered
     - groute
     - 0 (+0.016)
     - 0
     - +0.000
     - 0
     - not run
     - 6,177
     - 43,883
     - ``repairs_before_routing.rst``
   * - 2026-12-23 11:31
     - adu_queue
     - repairs on global routes with margins
     - route (ten passes)
     - 0 (+0.003)
     - 0
     - +0.000
     - -
     - 28
     - 11,108
     - 78,803
     - ``repairs_before_routing.rst``
   * - 2026-12-23 12:18
     - adu_queue
     - repairs on global routes with margins
     - fill and extraction, whole run
     - -0.082
     - -10.74
     - -0.002
     - -
     - 28
     - 11,108
     - 78,803
     - ``repairs_before_routing.rst``
   * - 2026-12-23 12:31
     - adu_slice
     - east strap pair, slow clock pins buffered
     - route, fill and extraction, whole run
     - 0 (+0.014)
     - 0
     - -0.000
     - -
     - 0
     - 6,177
     - 43,883
     - ``repairs_before_routing.rst``
   * - 2026-12-23 13:53
     - adu_queue
     - capacitance scaled by 1.25 for the repairs, hold margins 3 ps and 10 ps on scan
     - global route
     - 0 (+0.010)
     - 0
     - +0.004
     - 0
     - -
     - 11,116
     - 78,950
     - ``estimate_gap.rst``
   * - 2026-12-23 17:36
     - adu_queue
     - as above, 11 threads, fifteen passes
     - detailed route
     - 0
     - 0
     - -0.014
     - -
     - 1
     - 11,116
     - 78,950
     - ``estimate_gap.rst``
   * - 2026-12-23 17:52
     - adu_queue
     - finished from the route stage (whole sign-off run 18:15)
     - fill and extraction
     - -0.051
     - -2.99
     - -0.011
     - -
     - 1
     - 11,116
     - 78,950
     - ``estimate_gap.rst``
   * - 2026-12-23 17:07
     - adu_slice
     - ECO stage's first round on the route stage of 12:21, stopped in its router's second pass
     - ECO round 1
     - -
     - -
     - -
     - -
     - 5,924
     - -
     - -
     - ``estimate_gap.rst``
   * - 2026-12-23 13:37
     - adu_slice
     - boundary registers not balanced
     - clock tree
     - 0 (+0.027)
     - 0
     - -0.004
     - -
     - not run
     - 6,011
     - 41,369
     - ``partition_clock_balance.rst``
   * - 2026-12-23 13:46
     - adu_queue
     - boundary registers not balanced
     - clock tree
     - -0.001
     - -0.00
     - -0.004
     - -
     - not run
     - 10,872
     - 75,285
     - ``partition_clock_balance.rst``
   * - 2026-12-23 13:56
     - adu_slice
     - boundary registers to the latest twentieth
     - clock tree
     - 0 (+0.027)
     - 0
     - -0.003
     - -
     - not run
     - 6,006
     - 41,274
     - ``partition_clock_balance.rst``
   * - 2026-12-23 14:09
     - adu_queue
     - boundary registers to the latest twentieth
     - clock tree
     - -0.016
     - -0.04
     - -0.004
     - -
     - not run
     - 10,924
     - 75,624
     - ``partition_clock_balance.rst``
   * - 2026-12-23 15:28
     - adu_queue
     - boundary registers to half a stage below the latest
     - clock tree
     - -0.001
     - -0.00
     - -0.004
     - -
     - not run
     - 10,896
     - 75,444
     - ``partition_clock_balance.rst``
   * - 2026-12-23 15:36
     - adu_slice
     - boundary registers to half a stage below the latest
     - clock tree
     - 0 (+0.027)
     - 0
     - -0.003
     - -
     - not run
     - 6,017
     - 41,383
     - ``partition_clock_balance.rst``
   * - 2026-12-23 18:48
     - adu_slice
     - boundary registers balanced in the clock-tree stage
     - global route
     - 0
     - 0
     - -0.001
     - 0
     - -
     - 6,153
     - 43,493
     - ``partition_clock_balance.rst``
   * - 2026-12-23 19:53
     - adu_slice
     - as above, 8 threads, seven passes
     - detailed route
     - 0
     - 0
     - -0.001
     - -
     - 0
     - 6,153
     - 43,493
     - ``partition_clock_balance.rst``
   * - 2026-12-23 19:55
     - adu_slice
     - finished from the route stage (sign-off runs 19:56 and 20:12)
     - fill and extraction
     - 0
     - 0
     - -0.004
     - -
     - 0
     - 6,153
     - 43,493
     - ``partition_clock_balance.rst``
   * - 2026-12-23 19:16
     - adu_queue
     - boundary registers balanced in the clock-tree stage
     - global route
     - 0 (+0.010)
     - 0
     - +0.004
     - 0
     - -
     - 11,148
     - 79,231
     - ``partition_clock_balance.rst``
   * - 2026-12-23 22:17
     - adu_slice
     - margins by kind of path (commit fdf44e8)
     - global route
     - 0 (+0.029)
     - 0
     - +0.002
     - 0
     - -
     - 6,160
     - 43,507
     - ``groute_margins.rst``
   * - 2026-12-24 00:10
     - adu_slice
     - as above, 8 threads, ten passes
     - detailed route
     - 0
     - 0
     - +0.002
     - -
     - 0
     - 6,160
     - 43,507
     - ``groute_margins.rst``
   * - 2026-12-24 00:12
     - adu_slice
     - finished from the route stage (sign-off run 00:17)
     - fill and extraction
     - 0
     - 0
     - -0.001
     - -
     - 0
     - 6,160
     - 43,507
     - ``groute_margins.rst``
   * - 2026-12-23 23:13
     - adu_queue
     - margins by kind of path, setup margin 40 ps, scale without resistance
     - global route
     - 0 (+0.024 scaled; -0.043 with the resistance)
     - 0
     - +0.004
     - 0
     - -
     - 11,182
     - 79,700
     - ``groute_margins.rst``
   * - 2026-12-24 01:14
     - adu_queue
     - scale with the resistance (commit 0633507)
     - global route
     - -0.041 (scaled, after the second slew repair)
     - -0.14
     - -0.014
     - 0
     - -
     - 11,283
     - 80,974
     - ``groute_margins.rst``
   * - 2026-12-24 00:50
     - adu_top
     - partition views of the slice's finished layout and the queue partition's tree
     - global route
     - 0
     - 0
     - 0.000
     - 0
     - -
     - 3,217
     - 22,652
     - ``groute_margins.rst``
   * - 2026-12-24 02:27
     - adu_queue
     - timing repaired again after the second slew repair (commit 637993a)
     - global route
     - -0.041 (scaled)
     - -0.13
     - +0.003
     - 0
     - -
     - 11,283
     - 80,976
     - ``groute_margins.rst``
   * - 2026-12-24 09:19
     - adu_slice
     - constraints read again on the estimated clock wires (commit 5b7b751)
     - global route
     - +0.033
     - 0
     - +0.002
     - 0
     - -
     - 6,162
     - 43,531
     - ``groute_margins.rst``
   * - 2026-12-24 10:52
     - adu_queue
     - delay cells judged on the scaled capacitance, taken out through odb (commit 5b7b751)
     - global route, stopped by signal 11
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - ``groute_margins.rst``
   * - 2026-12-24 11:31
     - adu_slice
     - as at 09:19, 8 threads, seven passes
     - detailed route
     - 0
     - 0
     - +0.002
     - -
     - 0
     - 6,162
     - 43,531
     - ``groute_margins.rst``
   * - 2026-12-24 11:34
     - adu_slice
     - finished from the route stage (sign-off run 14:34)
     - fill and extraction
     - +0.039
     - 0
     - +0.001
     - -
     - 0
     - 6,162
     - 43,531
     - ``groute_margins.rst``
   * - 2026-12-24 13:19
     - adu_queue
     - delay cells taken out with remove_buffers (commit b6110ec)
     - global route
     - -0.019 (scaled)
     - -0.04
     - +0.003
     - 0
     - -
     - 11,285
     - 80,983
     - ``groute_margins.rst``
   * - 2026-12-24 17:33
     - adu_queue
     - trial: input ports' flops held at their pins (place_port_flops)
     - place
     - 0 (+0.028)
     - 0
     - +0.009
     - 0.0995
     - -
     - 9,355
     - 63,777
     - ``groute_margins.rst``
   * - 2026-12-24 17:58
     - adu_queue
     - trial: input ports' flops held at their pins (place_port_flops)
     - clock tree
     - -0.050
     - -0.28
     - -0.011
     - -
     - -
     - 10,705
     - 74,131
     - ``groute_margins.rst``

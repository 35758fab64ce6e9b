Top clock tree on its port registers
====================================

Trials of 2026-12-23 on the top's placement of that day (07:47), with the
partitions' views from their clock-tree and global-route stages of the same
build. They judge the top's tree and global route; the top was not routed.

Cause
-----

The top's clock-tree stage balanced each partition on the mean of the top's
port registers, but the registers themselves spread over 82 ps at SS::

    slow port registers: min 588.6 ps, mean 619.0 ps, max 670.3 ps over 2464 of 2464 registers

Walking the clock paths on the stage's database (placement estimates, SS):

- The writeback gates of cores 4 and 5 stand behind a repeater that the
  tree's net repair put on a long wire (``wire7148``, 55 ps), after the tree
  builder had balanced its levels, so their 285 registers read 653 ps.
  Core 0's writeback registers, behind the same number of gates, read 630 ps.
- Single registers at the ends of long leaves (``acc3_res_credit_reg``, 49
  to 103 um from their leaf driver) read 645 to 670 ps.
- The result trees of accelerator port 2 read 590 to 594 ps, the earliest.

The tree builder's other settings did not narrow the spread, each run as a
trial of the stage's tree alone::

    setting                                        port registers at SS
    as built                                       589.8 to 669.9 ps   80 ps
    -delay_buffer_derate 0 (no delay buffers)      589.8 to 669.9 ps   80 ps
    -no_insertion_delay                            464.3 to 665.0 ps   201 ps
    -distance_between_buffers 60, no net repair    663.8 to 786.4 ps   123 ps

Buffering the far leaves, as the partitions do from 40 um, made the latest
registers later (691.1 ps), since it puts one more buffer in their path.

Fix
---

After the tree, the stage now brings the early port registers up to the
latest twentieth of them (648.9 ps at SS here). Each register's need is
counted in stages of 17 ps, and a stage is placed as high in the register
tree as every port register below it still needs one, so that one buffer
serves a whole subtree. Three rounds placed 53, 59 and 2 stages. The
partitions are then balanced on the new mean, twice, since legalizing the
delay stages that stand at the clock port moved the partitions 3 to 11 ps
later::

    SS                      port registers                partitions' boundary registers
                            min     mean    max           against that mean
    before (07:47)          588.6   619.0   670.3         +5.9 to +17.8
    after (08:38)           655.9   666.8   686.0         -2.4 to +8.7

    FF                      port registers
    before                  364.4   379.4   424.2
    after                   400.9   412.7   437.8

Global route
------------

The global-route stage now repairs as the partitions do (shared procs of
``flow/repair.tcl``: slew with a fifth of the limit kept, delay cells on
scan inputs, repair rounds while setup or more than 1 ps of hold is missed),
with hold repaired in rounds::

    run                              tree             setup      hold      cells    overflow
    2026-12-23 02:53 (closure pass)  partitions only  -26.2 ps   -31.5 ps  25,420   0
    2026-12-23 08:32                 partitions only  +1.7 ps    -0.6 ps   23,059   0
    2026-12-23 08:53                 port registers   +24.8 ps   +0.0 ps   22,706   0

The worst setup path of the 08:32 run ended at a clock gate's enable in
accelerator port 3's buffer (``u_acc3_port.u_fifo.g_tail[1].u_gate.u_icg/ENA``,
+1.7 ps), as in the closure pass. M6 over slice 3 carries 25.6% of its
tracks at its western cut.

Left
----

- The cross-level check compares every boundary register of a partition
  with the top's port-register mean. The queue partition's own boundary
  registers spread from 248.1 to 321.5 ps after its clock pin at SS (73 ps),
  so with the top balanced they still read -36 to +37 ps from that mean,
  against 30 ps. The same balancing inside the queue partition's tree is the
  next step; it needs the partition's tree, global route and route again.
- The top was not routed on this tree; its route stage waits for the
  partitions' finished views.

Partition clock trees on their boundary registers
=================================================

Clock-tree stages of both partitions of 2026-12-23 on their placements of that
day, before and after the balancing of commit ``7f420de``. The stages ran
with 3 threads. Neither partition was taken past its clock-tree stage.

Cause
-----

The top places each partition as a whole against its own port registers, so
a partition's boundary registers must agree among themselves. The tree
builder balances every register of a partition alike, and the queue
partition's boundary registers spread over 66 ps at SS on its stage::

    slow insertion delay: min 285.3 ps, mean 330.0 ps, max 363.7 ps over 11306 registers
    boundary registers at SS: min 285.3 ps, mean 328.7 ps, max 351.3 ps over 2116 registers

The slice's spread over 22.1 ps (262.8 to 284.9 ps) on its stage.

Fix
---

The top's port-register balancing now stands in ``flow/repair.tcl`` and both
partitions call it right after their tree, before the repairs. A boundary
register is one that a port other than ``clk``, ``scan_*`` and
``test_mode`` reaches through buffers and inverters alone, as the cross-level
check counts them. Delay stages go in front of the early ones, each as high in
the tree as every boundary register below it is early.

The top's target, the latest twentieth of the registers, was tried first on
the queue partition (14:09). It brought the spread to 28.5 ps, but the input
registers at 336 ps took one stage and reached 363 ps. Their input ports then
needed hold delay at FF, which left setup at -16.2 ps on the ports
``slice*_iss_data``::

    -16.224   slack (VIOLATED)   slice2_iss_data[37] to pin_word[165]_reg, three HB2xp67 cells in the path

The partitions therefore aim half a stage below their latest boundary
register, with a stage taken as 19 ps, the median of the 147 stages of that
trial (14.6 to 25.2 ps at SS).

Results
-------

Clock arrival at the boundary registers as the stage reports it (its own
constraints, placement estimates, propagated clock). Slack is the stage's
own, setup at SS and hold at FF.

.. list-table::
   :header-rows: 1

   * - run
     - stages
     - SS min, mean, max (ps)
     - SS spread
     - FF spread
     - setup WNS, TNS (ps)
     - hold WNS (ps)
     - cells
     - area (um2)
   * - adu_slice 13:37, before
     - 0
     - 262.8, 271.4, 284.9
     - 22.1
     - 21.7
     - +26.6, 0
     - -4.4
     - 41,369
     - 6,011
   * - adu_slice 13:56, latest twentieth
     - 8
     - 269.0, 277.0, 287.9
     - 18.9
     - 18.3
     - +26.7, 0
     - -3.4
     - 41,274
     - 6,006
   * - adu_slice 15:36, half a stage below the latest
     - 24
     - 265.3, 274.3, 288.1
     - 22.8
     - 18.4
     - +26.6, 0
     - -3.4
     - 41,383
     - 6,017
   * - adu_queue 13:46, before
     - 0
     - 285.3, 328.7, 351.3
     - 66.0
     - 48.1
     - -1.0, -1.0
     - -4.2
     - 75,285
     - 10,872
   * - adu_queue 14:09, latest twentieth
     - 147
     - 335.1, 345.2, 363.6
     - 28.5
     - 22.4
     - -16.2, -39.0
     - -4.3
     - 75,624
     - 10,924
   * - adu_queue 15:28, half a stage below the latest
     - 67
     - 332.6, 339.5, 367.2
     - 34.6
     - 23.8
     - -1.0, -1.0
     - -4.2
     - 75,444
     - 10,896

The timing views that the top's tree is built against read the clock pin
without its driving cell, and give::

    view (min to max, ps)     SS before        SS after         FF before        FF after
    adu_slice                 224.1 to 246.0   227.8 to 249.2   144.9 to 166.7   148.2 to 166.7
    adu_queue                 246.6 to 310.1   292.2 to 328.5   162.4 to 210.9   191.7 to 215.4

Left
----

The queue partition misses 25 ps at SS. Its latest 1% of boundary registers
are 20 registers of ``acc3_cmd_data`` on the gated tree of
``u_command_queue3``, which read 312 ps before the balancing and 364.5 to
367.2 ps after it. Each took one stage high in that tree in the first round
and one of its own at the leaf in the second (22.8 ps), and they ended about
23 ps past the target of 344.3 ps. Without them the spread is 21 ps (332.6 to 353.6 ps).
Why the second round still saw them early was not found.

The slice meets 25 ps, but its latest register also moved later (284.9 to
288.1 ps), so its spread is 0.7 ps wider than before the balancing. The
latest twentieth gave it 18.9 ps. The stage delay of 19 ps was taken from the
queue partition and was not measured on the slice.

Hold at the stage was repaired in one call, as before. The stage's figures
for the wires of global route, routing and extraction were not taken, and the
top's clock-tree stage was not run on the new partition trees.

Routed slice and global-routed queue partition
----------------------------------------------

Both partitions were built again from their clock trees with the flow of
commit 6e76da2 (make's 4 threads; the trees above ran with 3 and read the same
figures). The slice's global route (18:48) met setup and read hold -1 ps, with
no overflow; its router converged to no marker in seven passes (12,252, 1,666,
1,190, 8, 1, 1, 0), against four before. Its sign-off run of 19:56 (the whole
run of 20:12 repeats it with ``--record``) passes routing, DRC, LVS, clocks,
drop and, now, slew, and misses hold on the input ports' paths only::

    item                 12:31 (before)                19:56 (balanced)
    setup at SS          +13.9 ps                      +44.0 ps
    hold at FF           -0.3 ps, 1 endpoint           -3.4 ps, 12 endpoints
    hold at SS / TT      not kept                      -1.4 ps on 3 / -0.2 ps on 2
    slew                 14 pins at FF, 0.3336 ns      passes

    fail hold/func/FF: -0.003395 ns (at least 0), res0_data[2] to g_channel[0].u_input.result_data[2]_reg/D; 12 of 14235 endpoints miss, by 0.01731 ns in all

The balancing clocks the input registers later, and the port budgets count
from the mean arrival at the boundary registers, so hold on the input ports
is a few ps tighter than the repairs on the global routes left it. The
queue partition's global route (19:16) read setup +10.2 ps and hold +4.1 ps
with no overflow (79,231 cells); it was not routed. The boundary registers'
spread on the routed slice was not measured apart from sign-off's clock
checks, which pass.

Partition budgets
=================

Each partition is hardened on its own against the budgets below, and the top
level is built to meet them. They follow from the top's structure. Every
partition pin is registered next to it inside the partition, the top puts
repeaters but no register on the wires between partitions, and the top's own
port registers stand in the south strip under the partitions. A path across a
boundary therefore starts at a register on one side and ends at a register on
the other within one period of 1,176 ps. The period is divided as 0.3 inside
the launching side, 0.4 on the top's wire and 0.3 inside the capturing side.
A partition thus sees 0.7 of the period outside each of its pins.

Budgets are limits that the partition's own sign-off holds it to. Measured
figures name the run that produced them. Timing of the partitions rests on
the register files' views, which exist for one typical corner only and are
derated by 10%, so every figure on a path through a memory is an estimate.

Port budgets
------------

Every input and output delay counts from the mean clock arrival at the
partition's boundary registers, not from its clock pin. The figures stand in
``constraints/adu_slice.*.sdc`` and ``constraints/adu_queue.*.sdc`` and, as
``input_pct`` and ``output_pct`` of 70, in each partition's sign-off
configuration (``signoff/adu_slice.toml``, ``signoff/adu_queue.toml``).

.. list-table::
   :header-rows: 1

   * - mode
     - period
     - outside a pin, max
     - outside a pin, min
     - inside a partition, after 35 ps uncertainty
   * - ``func``
     - 1,176 ps
     - 70%, 823.2 ps
     - 0 ps
     - 317.8 ps
   * - ``shift``
     - 10,000 ps
     - 70%, 7,000 ps
     - 0 ps
     - 2,965 ps

The 823.2 ps outside a pin hold 352.8 ps for the other partition's side and
470.4 ps for the top's wire and repeaters. Each partition charges its own
35 ps of setup uncertainty, so flat timing across the boundary, which charges
it once, keeps 35 ps in hand. The minimum delay of 0 ps lets a pin change at
the mean clock arrival of the boundary registers, so hold is closed inside
the partition against the 10 ps hold uncertainty alone.

Every group of ports has the same budget, in both directions. The groups
differ in where their other end stands.

.. list-table:: ``adu_slice``
   :header-rows: 1

   * - group
     - ports
     - pins
     - other end
   * - core side
     - ``chK_cmd_valid``, ``chK_cmd_fire``, ``chK_cmd_data``,
       ``chK_cmd_ready``, ``chK_wb_valid``, ``chK_wb_data``, ``chK_wb_reg``,
       ``chK_wb_thread`` (K = 0, 1)
     - 410
     - the top's port registers for cores 2S and 2S+1, in the south strip
       under the slice
   * - queue side
     - ``iss_valid``, ``iss_data``, ``iss_credit``, ``queue_space``,
       ``resK_valid``, ``resK_data``, ``resK_tag``
     - 283
     - the queue partition's west edge, up to about 270 um east (slice 0)
   * - control
     - ``clk``, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in[3:0]``,
       ``scan_out[3:0]``, ``preferred_target``, ``issue_stop``,
       ``issue_oldest``
     - 16
     - the top's reset fan-out, slot and throttle registers, and the scan pins
       on the die's west edge

.. list-table:: ``adu_queue``
   :header-rows: 1

   * - group
     - ports
     - pins
     - other end
   * - slice side
     - ``sliceS_iss_valid``, ``sliceS_iss_data``, ``sliceS_iss_credit``,
       ``sliceS_resK_valid``, ``sliceS_resK_data``, ``sliceS_resK_tag``
       (S = 0 to 3), ``queue_space``
     - 1,117
     - the slices' east edges, from the channel beside slice 3 to about
       270 um west (slice 0)
   * - accelerator side
     - ``accM_cmd_valid``, ``accM_cmd_data``, ``accM_cmd_credit``,
       ``accM_res_valid``, ``accM_res_data``, ``accM_res_credit``
     - 848
     - the top's port FIFOs and result port registers, in the south strip
       under the partition
   * - configuration
     - ``cfg_req_valid``, ``cfg_req_data``, ``cfg_rep_valid``,
       ``cfg_rep_data``, ``cfg_rep_tag``
     - 210
     - the configuration block, in the north strip over the partition
   * - control
     - ``clk``, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in[3:0]``,
       ``scan_out[3:0]``, ``issue_slot``
     - 14
     - the top's reset fan-out and slot registers, and the scan pins on the
       die's west edge

The top's own ports keep the specification's budgets (470 ps on core ports and
590 ps on accelerator ports), which the partitions never see, because the top
registers those ports itself. ``rst_n`` is synchronous at the partitions, so
it is budgeted like any other pin. ``clk`` is the reference of every budget.

Measured against the budgets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's whole sign-off run of 2026-12-22 22:18 times every path that
crosses a partition pin, with the partitions by their timing views (the
slice's from its first ECO round, the queue partition's from its route
stage). The worst slack of each group is given below. Each figure covers the
whole path, from the launching register through the top's wire to the
capturing register, so a positive figure means that the group fits in the
period with both sides' own parts as the views give them.

.. list-table::
   :header-rows: 1

   * - level
     - group
     - setup at SS, inputs
     - setup at SS, outputs
     - hold at FF, inputs
     - hold at FF, outputs
   * - ``adu_slice``
     - core side
     - +727.1 ps
     - +644.9 ps
     - +0.4 ps
     - +10.0 ps
   * - ``adu_slice``
     - queue side
     - +308.6 ps
     - +307.3 ps
     - +9.1 ps
     - +63.3 ps
   * - ``adu_slice``
     - control
     - +463.9 ps
     - +525.6 ps
     - -4.8 ps
     - +109.5 ps
   * - ``adu_queue``
     - slice side
     - +307.3 ps
     - +308.6 ps
     - +63.3 ps
     - +9.1 ps
   * - ``adu_queue``
     - accelerator side
     - +692.6 ps
     - +650.0 ps
     - +3.6 ps
     - +48.2 ps
   * - ``adu_queue``
     - configuration
     - +716.0 ps
     - +573.7 ps
     - +9.0 ps
     - +62.6 ps
   * - ``adu_queue``
     - control
     - +361.8 ps
     - +361.8 ps
     - +48.5 ps
     - +356.9 ps

The hold miss on the slice's control pins is ``u_slice2/scan_in[2]``, fed
from the top's ``scan_in[14]`` pin, one of the 40 endpoints of the top's hold
miss at FF in that run.

The two worst buses were timed again, in a timing session outside the flow,
on the top's finished layout (finishing stage 2026-12-22 22:18) with the
flow's own extraction at SS. It gives the same slacks and splits them:

.. list-table::
   :header-rows: 1

   * - path
     - launch, clock pin to output pin
     - top's wire
     - slew at the receiving pin
     - slack
   * - ``u_slice0/iss_data[72]`` to ``u_queue/slice0_iss_data[72]``
     - 411.8 ps into 9.3 fF
     - 378.2 ps, one repeater driving 56.6 fF
     - 922 ps
     - +307.3 ps
   * - ``u_queue/slice0_res1_valid`` to ``u_slice0/res1_valid``
     - 514.9 ps into 73.6 fF
     - 433.8 ps, no repeater
     - 1,315 ps
     - +308.6 ps

The top's wire thus stays inside its 470.4 ps on the longest buses. The
launch arcs include each partition's clock insertion (225.1 ps in the slice
and 293.8 ps in the queue partition at SS, from their views), which leaves
about 187 ps and 221 ps from the boundary register to the pin, inside the
352.8 ps share.

Drivers and loads
-----------------

Both partitions assume that every input is driven by a
``BUFx4_ASAP7_75t_L`` and that every output drives 4 fF, a repeater or port
register of the top a few um away. This holds on the short groups and not on
the buses between the slices and the queue partition. On the top's finished
layout (finishing stage 2026-12-22 22:18, the flow's own extraction, read in
the same session) the partition outputs drive:

.. list-table::
   :header-rows: 1

   * - outputs
     - nets
     - median load
     - largest load
     - nets with a repeater
   * - slice core side
     - 600
     - 1.1 fF
     - 4.4 fF
     - 0
   * - slice issue bus (``iss_*``, constant bits aside)
     - 492
     - 26.9 fF
     - 81.2 fF
     - 87
   * - queue result buses and ``queue_space``
     - 601
     - 38.3 fF
     - 82.3 fF
     - 5
   * - queue accelerator side
     - 520
     - 1.6 fF
     - 4.8 fF
     - 0
   * - queue configuration side, constant bits aside
     - 125
     - 1.0 fF
     - 6.0 fF
     - 0

The constant bits (``iss_data[127:126]`` and ``[115:112]`` of each slice,
``cfg_req_data[115:112]``) are left out. Each partition drives its own group
of them from one net, and its view gives every such pin that net's
capacitance (147.4 fF in the slice, 118.6 fF in the queue partition).

The top's wires on the buses are mostly left unrepeated, so the partitions'
output registers drive them directly and the receiving pins see slews of up
to about 1.3 ns. The partitions' timing views give their inputs scalar setup
and hold figures with no slew limit, so the top's own run does not see what
such a slew does inside the receiving partition. Flat timing does, since it
reads the partitions' netlists with their extracted wires. Its run of
2026-12-22 22:51 on sign-off's netlists and extractions put the worst setup
and hold paths inside the queue partition, not on these buses. The budgets
hold the load at 4 fF, so the figures above are a departure of the top's
layout from the budget, not a change of it.

Clock arrival at the partition pins
-----------------------------------

Each partition's boundary registers are clocked a fixed time after its clock
pin, which each timing view records as the earliest, mean and latest arrival
(``build/NAME/views/NAME_CORNER.clock``). The top must reach the partition's
clock pin earlier by that mean, so that the boundary registers and the top's
port registers agree within the specification's 30 ps. The expected arrival
at a clock pin is therefore the mean arrival at the top's port registers less
the partition's mean insertion. The table takes both from the own check
``clock_skew`` on the finished layouts of 2026-12-22 (23:19), which times the
clock on wire estimates.

.. list-table::
   :header-rows: 1

   * - instance
     - insertion, SS
     - expected pin, SS
     - measured pin, SS
     - insertion, FF
     - expected pin, FF
     - measured pin, FF
   * - ``u_slice0``
     - 233.5 ps
     - 391.3 ps
     - 404.5 ps
     - 154.9 ps
     - 227.9 ps
     - 235.5 ps
   * - ``u_slice1``
     - 233.5 ps
     - 391.3 ps
     - 401.2 ps
     - 154.9 ps
     - 227.9 ps
     - 236.4 ps
   * - ``u_slice2``
     - 233.5 ps
     - 391.3 ps
     - 463.1 ps
     - 154.9 ps
     - 227.9 ps
     - 278.0 ps
   * - ``u_slice3``
     - 233.5 ps
     - 391.3 ps
     - 408.3 ps
     - 154.9 ps
     - 227.9 ps
     - 247.3 ps
   * - ``u_queue``
     - 286.0 ps
     - 338.8 ps
     - 302.6 ps
     - 192.6 ps
     - 190.2 ps
     - 184.8 ps

The top's 2,464 port registers are clocked 624.8 ps after the clock pin on
average at SS (382.8 ps at FF), spread over -34.3 to +62.7 ps around that
mean. Slice 2 is reached 72 ps late at SS. The top's clock-tree stage
balances each partition against the mean of the top's registers beside it,
not against the mean of all port registers, and at that stage (2026-12-22
20:26) slice 2 read +18.7 ps from its neighbours but +72.7 ps from the
top's mean.

The views' own means (225.1 ps for the slice and 293.8 ps for the queue
partition at SS) are what the top's tree is built against. The check finds
233.5 ps and 286.0 ps on the same layouts, because it estimates the wires
differently. A partition's boundary registers spread over 66.2 ps in the
slice (224.5 to 290.7 ps) and 64.9 ps in the queue partition (254.1 to
319.0 ps) at SS. Each spread is wider than the 60 ps window that 30 ps either
side of the top's mean allows, so at SS no arrival at the clock pin can bring
every boundary register of a partition within the window. At FF both spreads
are under 50 ps.

Static drop
-----------

The static drop on ``VDD``, ``VSS`` and ``VDDQ`` is limited to 2% in all, of
which the top takes 1.5% and each partition 0.5%, since a cell in a partition
sees the drop of both levels. Sign-off's drop analysis runs at a 0.7 V supply,
so the shares are 10.5 mV at the top and 3.5 mV in a partition. ``VDDQ``
exists only at the top and is held to the top's share.

.. list-table::
   :header-rows: 1

   * - level
     - nets
     - share
     - measured
     - run
   * - ``adu_top``
     - ``VDD``, ``VSS``, ``VDDQ``
     - 1.5%, 10.5 mV
     - ``VDD`` 2.55% (17.9 mV), ``VSS`` 4.22% (29.6 mV), ``VDDQ`` 0.09%
       (0.63 mV)
     - whole run 2026-12-22 22:18
   * - ``adu_top``
     - ``VDD``, ``VSS``
     - 1.5%
     - ``VDD`` 1.26%, ``VSS`` 1.31%
     - own check ``top_ir_drop``, finished layout, 2026-12-22 23:19
   * - ``adu_slice``
     - ``VDD``, ``VSS``
     - 0.5%, 3.5 mV
     - ``VDD`` 0.50% (3.49 mV), ``VSS`` 0.40% (2.83 mV)
     - whole run 2026-12-22 20:27, again 23:01
   * - ``adu_queue``
     - ``VDD``, ``VSS``
     - 0.5%, 3.5 mV
     - ``VDD`` 0.30% (2.07 mV), ``VSS`` 0.37% (2.57 mV)
     - whole run 2026-12-22 18:55

Sign-off's analysis at the top draws each partition's whole current at one
node, which overstates the top's drop. The own check spreads that current
along the partitions' supply pins. The top's ``VDD`` and ``VSS`` figures of
either kind are over its share, and the own check ``ir_drop`` sums the top's
and the slice's figures of the whole runs to 4.72% against 2.0%. The sensor's
0.4 mW on ``VDDQ`` is the specification's figure, not a measured one, so the
``VDDQ`` drop is an estimate.

Layers and pin edges
--------------------

Signals are routed from M2 up, and M1 carries only cell pins and rails. The
clock is routed from M4 up at every level.

.. list-table::
   :header-rows: 1

   * - level
     - signals
     - supply pins
     - pin edges and layers
   * - ``adu_slice``
     - M2 to M5
     - ``VDD`` and ``VSS`` straps on M5 across the partition, 34 of each
     - core side on the south edge (M5), queue side on the east edge (M4),
       control on the west edge below the memories (M4)
   * - ``adu_queue``
     - M2 to M6
     - ``VDD`` and ``VSS`` straps on M6, 30 of each
     - slice side and control on the west edge (M4 and M6 alternating, each
       group of four pins one bit of slices 0 to 3, control at the south
       end), accelerator side on the south edge (M5), configuration on the
       north edge west of the first memory (M5)
   * - ``adu_top``
     - M2 to M7
     - M8 and M9 mesh, bumps on M9
     - core and accelerator ports on the south edge (M5 and M7 alternating),
       clock, reset, mode and scan pins on the west edge beside slice 0 (M4
       and M6 alternating)

The pin edges and layers are set in ``flow/adu_slice/settings.tcl``,
``flow/adu_queue/settings.tcl`` and ``flow/adu_top/settings.tcl``, and the
order along each edge in the ``pins.tcl`` beside them. The edges face the
other end of each group, so that the slices' queue buses run straight east
on the top's M6 and every core and accelerator port path stays in the south
strip.

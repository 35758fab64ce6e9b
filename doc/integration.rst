Integration notes
=================

``adu_top`` is delivered as one hardened block for the cluster. It contains
four copies of ``adu_slice`` and one ``adu_queue``, each hardened on its own
and placed as a macro, and the droop and thermal sensor as a black box. Its
ports are given in the chapter Interface, its floorplan, power and clock
structure in the chapter Specification, and the budgets of the partitions in
the chapter Partition budgets.

The design is not signed off. The last section says what was run on the
layouts of 2026-12-22 and what is still open.

Hierarchy
---------

.. list-table::
   :header-rows: 1

   * - instance
     - module
     - kind
   * - (top)
     - ``adu_top``
     - hardened block with its own standard cells
   * - ``u_slice0`` to ``u_slice3``
     - ``adu_slice``
     - hardened partition, placed 4 times
   * - ``u_queue``
     - ``adu_queue``
     - hardened partition
   * - ``u_sensor``
     - ``droop_thermal_sensor``
     - black box
   * - memories in each slice
     - ``adu_ram_32x46``
     - 3 wrappers, each around ``fakeregfile_32x46`` (``u_macro``)
   * - memories in ``u_queue``
     - ``adu_ram_128x64``
     - 8 wrappers, each around ``fakeregfile_128x64`` (``u_macro``)
   * - reset synchronizer
     - ``adu_reset_sync``
     - two flops, outside the scan chains
   * - temperature synchronizers
     - ``adu_sync``
     - one for each bit of ``temp_word``
   * - clock gates
     - ``adu_clock_gate``
     - at every level, mapped onto the kit's integrated clock gate

The slices are instantiated without a parameter override, so
``PARK_PER_THREAD`` takes its default of 4 in all four.

Clock and reset at the boundary
-------------------------------

``clk`` enters on the west edge at the south end of the pin group beside
slice 0, driven as by a ``BUFx2_ASAP7_75t_R``. The core and accelerator port
budgets (470 ps and 590 ps) count from the mean clock arrival at the
block's registers, not from the ``clk`` pin. The cluster must therefore allow for
the block's insertion delay when it budgets these ports. The top's whole
sign-off run of 2026-12-22 22:18 reads that mean as 559.1 ps at SS, 424.6 ps
at TT and 349.1 ps at FF.

Inside the block, each partition's clock pin is fed from a buffer beside the
``clk`` port by a buffer chain of its own, along the south strip and up the
channel west of the partition, and delay stages at the head of each chain set
its arrival. On the finished top there are 60 such stages of about 16.9 ps at
SS (10 before slice 3, 15 before slice 1, 16 before slice 2, 18 before slice
0 and 1 before the queue partition). The sensor's clock pin has a buffer of
its own, fed from the leaf net of the register tree nearest to it, so that
its alarm launches with the flops there. The arrival expected and measured at
each partition's clock pin is given in the chapter Partition budgets,
section Clock arrival at the partition pins.

``rst_n`` is asserted asynchronously. Its wire from the pin to the two flops
of the synchronizer is bounded to 600 ps and has no hold requirement. The
release passes the synchronizer, one fan-out flop for each partition and the
partition's pin flop, so at the partition pins ``rst_n`` is synchronous and is
budgeted like any other pin. It must stay low for at least three rising edges
of ``clk``, and the cycles of the release are given in the chapter Interface,
section Reset.

Scan
----

The top's 24 chains are stitched by placement within each level and do not
cross a partition boundary.

.. list-table::
   :header-rows: 1

   * - top pins
     - chains of
     - flops in each chain
   * - ``scan_in[3:0]``, ``scan_out[3:0]``
     - the top's own logic
     - 1,094, 1,094, 1,094 and 1,093
   * - ``scan_in[4+4S+3:4+4S]``, ``scan_out[4+4S+3:4+4S]``
     - ``u_sliceS`` (S = 0 to 3, bits [7:4] to [19:16])
     - 1,747 each
   * - ``scan_in[23:20]``, ``scan_out[23:20]``
     - ``u_queue``
     - 2,827, 2,827, 2,827 and 2,825

The lengths are those that the placement stages of 2026-12-22 stitched. The
longest chain takes 28.27 us to load at 100 MHz. The scan flop of the kit has
only an inverted output, so every chain inverts its data at each flop. Every
flop is on a chain except the two flops of the reset synchronizer, and every
clock gate is open while ``scan_en`` is 1.

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_en``
     - ``test_mode``
     - ``clk`` period
     - ``scan_in`` and ``scan_out`` delay outside the block
   * - ``func``
     - 0
     - 0
     - 1.176 ns
     - 100 ps
   * - ``shift``
     - 1
     - 1
     - 10 ns
     - 3,000 ps

The scan inputs are driven as by a ``BUFx2_ASAP7_75t_R`` and the outputs load
4 fF. In mode ``shift`` the core and accelerator ports keep their functional
budgets. In mode ``shift`` every flop holds scan data and no functional rule
holds, so mode ``func`` begins with a reset.

Pins
----

All 2,480 core and accelerator pins are on the south edge, and the 52 pins of
``clk``, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in`` and ``scan_out`` are
on the west edge. The south pins run from west to east in the order core 0
to 7 and then accelerator 0 to 3, the ports of one core or accelerator in the
order of its port list in the chapter Interface, each bus in ascending bit
order. The pins of each slice's two cores are spread under that slice, and
the accelerator pins under the queue partition, alternating between M5 and
M7. The west pins alternate between M4 and M6, in the order ``clk``,
``rst_n``, ``scan_en``, ``test_mode``, then ``scan_in[N]`` and ``scan_out[N]``
for each chain N from 0. The LEF of ``adu_top`` and the pin-order file of the
hand-off give every pin's position.

Supplies and bumps
------------------

.. list-table::
   :header-rows: 1

   * - net
     - use
     - feed
   * - ``VDD``
     - core supply of every level
     - 52 bumps on the staggered array
   * - ``VSS``
     - ground of every level and the sensor
     - 51 bumps on the staggered array
   * - ``VDDQ``
     - sensor supply, at core voltage
     - one bump of its own, over the sensor
   * - ``VSENSE``
     - sensor sense pin
     - joined to ``VDD`` at the macro

The bump sites stand 20 um apart in both directions over the die. ``VDD``
takes the sites whose column and row are both even and ``VSS`` those whose
column and row are both odd, so bumps of one net are 40 um apart and the two
nets alternate on the diagonal. The ``VDDQ`` bump is centred on the sensor,
and array sites whose 16 um pads would come within 4 um of its pad are left
out, which removes one ``VSS`` site. Each bump is modelled in the drop
analysis as feed points on the M9 straps of its net under its pad, at the
pad's centre line and 6 um either side. ``flow/adu_top/sources.tcl`` writes
these points from the grid into ``signoff/adu_top.toml``.

The mesh is of 1.6 um straps on M8 and M9 at a pitch of 10.8 um, with one
strap of each net in every pitch. Over the queue partition it is doubled to
two straps of each net, and M7 straps join it to the partition's M6 supply
pins. Over the south strip the M8 straps are doubled as well. The slices'
M5 supply pins meet the M8 straps through via stacks. The share of the static
drop limit taken by each level is given in the chapter Partition budgets,
section Static drop. The drop check runs at each level against its own
share, since the drops of the levels add.

Sensor
------

The sensor is an analog macro delivered as a black box with a sheet of
figures (the unit's Requirements, section Sensor integration). The project
writes its abstract, timing views and simulation model from that sheet. The
sheet gives:

- an outline of 24 x 16 um
- ``droop_alarm`` launched 200 ps after the rising edge of ``clk``
- a temperature word that is asynchronous to ``clk``
- a quiet supply at core voltage with a bump of its own (``VDDQ``), a sense
  pin joined to the core ``VDD`` grid at the macro (``VSENSE``), and ground
  (``VSS``)
- a power of 0.4 mW for the drop analysis

Everything else in the views is the project's own choice and is an estimate:
the pin places and layers, the pin capacitance, the output transitions, the
width of the temperature word (10 bits, from the chapter Specification), and
the use of one launch delay at every corner.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - contents
   * - LEF
     - ``macros/droop_thermal_sensor.lef``
     - A block of 24 x 16 um. ``clk``, ``droop_alarm`` and ``temp_word[9:0]``
       are on M5 along the south edge, between 9.6 and 12.3 um. ``VDDQ`` (4),
       ``VSS`` (4) and ``VSENSE`` (2) are straps across the macro on M6. M1 to
       M6 are obstructed over the whole macro except the M5 access to the
       pins.
   * - Liberty
     - ``macros/droop_thermal_sensor_slow.lib``, ``_typical.lib``,
       ``_fast.lib``
     - ``droop_alarm`` follows the rising edge of ``clk`` by 200 ps at every
       slew, load and corner, with transitions of 10 to 80 ps over 1 to 50 fF.
       ``temp_word`` has no arc. ``clk`` loads 1 fF. The leakage is 400 uW,
       the sheet's 0.4 mW. ``VSENSE`` is a supply pin at the voltage of
       ``VDD``.
   * - model
     - ``macros/droop_thermal_sensor_model.sv``
     - The alarm is registered on the rising edge of ``clk`` and driven
       200 ps later. The temperature word is driven without a clock. The
       testbench sets both.

The sensor has no layout in this block, and the stream holds it as an empty
cell.

The top treats the sensor as follows, as the floorplan and grid stages build
it (``flow/adu_top/floorplan.tcl``, ``flow/adu_top/pdn.tcl``):

- It is placed against the north edge of the core, centred over the queue
  partition's memories, at (450.144, 155.712) um, which is east of the die's
  centre where the memories' current peaks.
- A placement blockage 5 um wide surrounds it, and the taps that fall inside
  are removed.
- The LEF's obstructions keep every signal off M1 to M6 over it. M7 over the
  sensor carries its supply straps.
- ``VDDQ`` has straps of its own on M7 over the sensor, one on M8 over its
  north half and M9 straps under its bump, and the M9 straps are the block's
  ``VDDQ`` pin.
- ``VSENSE`` and ``VSS`` reach one ``VDD`` and one ``VSS`` strap of the M8
  mesh that cross the sensor's south half, through M7 straps between the
  ``VDDQ`` straps.
- ``droop_alarm`` is captured by one top register, and each bit of
  ``temp_word`` by a two-stage synchronizer. The wires of ``temp_word`` are
  bounded to 1,176 ps without a hold check.
- Timing derates the sensor's cells by 10% either way, as a view with a
  typical corner only, so the alarm launches between 180 and 220 ps after
  the edge in the analysis.

On the finished top (DEF of 2026-12-22 22:18), no cell and no filler stands
in the halo, and no signal wire crosses the sensor on M1 to M7 except its
own 12 pin wires, which enter on M5 at its south edge. The layout differs
from the rule in two places. The sensor's north edge lies on the core's north
boundary, 1.09 um from the die edge, so the halo has no north part. The
``VDDQ`` bump stands directly over the sensor instead of on a separate site
with a strap to the macro, so the dedicated strap is the sensor's own
straps on M7 to M9.

The ``VDDQ`` drop of the top's whole run of 2026-12-22 22:18 is 0.09%. That
run's analysis of ``VDDQ`` draws 0.8 mW, twice the sensor's 0.4 mW, so the
figure errs high. The alarm-to-throttle bound (at most 4 cycles) is met in
simulation with the model (4 cycles in the bench's alarm run). The sheet's
figures have not been checked against the sensor itself.

Hand-off views
--------------

``make handoff`` writes the views of every level into
``build/handoff/<level>/``. None is committed.

.. list-table::
   :header-rows: 1

   * - view
     - ``adu_top``
     - ``adu_slice`` and ``adu_queue``
   * - GDS
     - the assembled block, with the partitions' layouts merged and the
       sensor and register files as empty cells
     - the finished partition, with the register files as empty cells
   * - LEF
     - abstract with the south and west pins and the supply pins on M9
     - abstract with the supply pins on M5 (slice) or M6 (queue)
   * - Liberty
     - SS, TT and FF
     - SS, TT and FF
   * - netlist
     - Verilog, with the partitions and the sensor as instances
     - Verilog
   * - SPEF
     - one file for each corner, top-level wires only
     - one file for each corner
   * - SDC
     - modes ``func`` and ``shift``
     - modes ``func`` and ``shift``, with the budgets
   * - pin order
     - ``adu_top.pins``, generated from the finished layout; the committed
       copy is ``doc/adu_top.pins`` and ``make check-pins`` compares the two
     -

ASAP7 has one set of extraction rules, so the SPEF files of the three corners
hold the same parasitics. The register files' Liberty models exist for one
typical corner only and are used at every corner, so every timing figure
through a memory is an estimate, and so is every figure that rests on the
sensor's views. The SDC files read a procedure of the sign-off installation
(``at_mean_arrival``) that counts the port delays from the mean clock arrival
at the registers. A tool that lacks it must be given that reference itself.

Flat timing of the whole block reads every level's netlist, links the top
and reads each level's SPEF at its instance, so that paths across the
partition boundaries are timed with extracted parasitics at both ends. The
top's own sign-off run reads the partitions through their Liberty views,
which give the partitions' inputs scalar setup and hold figures, so only flat
timing sees the effect of a slow input slew inside a partition (see the
chapter Partition budgets, section Drivers and loads).

Port timing rules
-----------------

The cores and accelerators must keep the rules of the chapter Interface,
sections Handshakes and Credits, in particular the core timing rule and the
accelerators' 8 result credits after their own reset. The port delays,
drivers, loads and corners are given in the chapter Specification, section
Timing targets.

Make targets
------------

.. list-table::
   :header-rows: 1

   * - target
     - builds
   * - ``make adu_slice-place``, ``make adu_queue-place``
     - a partition through synthesis, floorplan, scan, grid and placement
   * - ``make adu_slice-final``, ``make adu_queue-final``
     - a partition on to its finished layout and GDS
   * - ``make adu_top-groute``, ``make adu_top-final``
     - the partitions' views, then the top to its global route or to its
       assembled GDS
   * - ``make handoff``
     - the hand-off views above for every level, and the top's pin list
   * - ``make signoff``
     - every level from a clean checkout to GDS, then the sign-off command at
       each level and the project's own checks
   * - ``make model``
     - the Murphi models of the register dependence rules

What was run
------------

Every level was built again from synthesis on 2026-12-22 and judged by a
whole sign-off run. For time, the queue partition was finished from its
route stage, and the slice and the top from the first round of their ECO
stage. Every run ended OPEN, with its misses on the pending list
(``signoff/pending``):

.. list-table::
   :header-rows: 1

   * - level
     - whole run
     - open classes
   * - ``adu_queue``
     - 2026-12-22 18:55
     - routing, drc, lvs, slack, clocks, electrical
   * - ``adu_slice``
     - 2026-12-22 20:27, again 23:01
     - routing, drc, lvs, slack
   * - ``adu_top``
     - 2026-12-22 22:18
     - routing, ir, drc, lvs, slack, clocks, levels

Flat timing on the three runs' netlists and extractions (2026-12-22 22:51)
reads -159.4 ps of setup and -65.6 ps of hold in mode ``func``, both inside
the queue partition. The own checks on the finished layouts (2026-12-22
23:03 to 23:24) passed scan shift through every chain, the top's spread drop
(``VDD`` 1.26%, ``VSS`` 1.31%), utilization, channels, SLVT share and pins,
and failed the clock skew across the levels (129.1 ps at SS against 30) and
the summed drop (4.72% against 2.0%).

Not run: the second ECO round at any level in that pass, a detailed route
after the queue partition's ECO round, and any check of the hand-off views
by a tool outside this flow. The sensor's figures rest on its sheet alone.

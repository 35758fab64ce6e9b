Integration notes
=================

``adu_top`` is delivered as one hardened block for the cluster. It contains
four copies of ``adu_slice`` and one ``adu_queue``, each hardened on its own
and placed as a macro, and the droop and thermal sensor as a black box. Its
ports are given in the chapter Interface, and its floorplan, power and clock
structure in the chapter Specification.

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

Views
-----

The flow writes every view under ``build/``, and none is committed.

.. list-table::
   :header-rows: 1

   * - view
     - ``adu_top``
     - ``adu_slice`` and ``adu_queue``
   * - GDS
     - the assembled block, with the partitions' layouts merged
     - the routed partition
   * - LEF
     - abstract with the south and west pins and the bumps' supply layers
     - abstract with supply pins on M5 (slice) or M6 (queue)
   * - Liberty
     - one file for each corner, SS, TT and FF
     - one file for each corner, SS, TT and FF
   * - netlist
     - Verilog, with the partitions as instances
     - Verilog
   * - SPEF
     - one file for each corner, top-level wires only
     - one file for each corner
   * - SDC
     - modes ``func`` and ``shift``
     - modes ``func`` and ``shift``, with the port budgets

Flat timing of the whole block reads every level's netlist, links the top
and reads each level's SPEF at its instance, so that paths across the
partition boundaries are timed with extracted parasitics at both ends. The
memories' views (LEF, GDS and a Liberty model for one typical corner) are
taken from the ASAP7 platform at build time.

Sensor
------

The sensor is a 24 x 16 um black box. Its LEF abstract, Liberty timing and
simulation model are written by the project from the sensor's data sheet. It
has no GDS in this block.

.. list-table::
   :header-rows: 1

   * - pin
     - direction
     - meaning
   * - ``clk``
     - in
     - clock, from the top's tree
   * - ``droop_alarm``
     - out
     - droop alarm, launched 200 ps after the rising edge of ``clk``
   * - ``temp_word[9:0]``
     - out
     - temperature word, asynchronous
   * - ``VDDQ``
     - supply
     - quiet supply at core voltage, from its own bump
   * - ``VSENSE``
     - supply
     - sense pin, joined to the VDD grid at the macro
   * - ``VSS``
     - ground
     - common ground

The views stand in ``macros/``, a Liberty file for each of the slow, typical
and fast corners, the LEF and the model. The Liberty view gives
``droop_alarm`` a 200 ps arc from ``clk`` and gives ``temp_word`` no arc, since
it is captured only by synchronizers. The LEF places the clock and signal pins
on M5 along the macro's south edge and the supply pins on M6, and blocks M1 to
M6 over the rest of the macro.

Pins
----

All 2,480 core and accelerator pins are on the south edge, and the 52 pins of
``clk``, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in`` and ``scan_out`` are
on the west edge. The order of the south pins and their layers are given in
the chapter Specification, section Floorplan. The LEF of ``adu_top`` gives
every pin's shape, and the pin list ``doc/adu_top.pins``, generated from the
finished top, gives every pin's edge, layer and centre in the order along each
edge.

Supplies and bumps
------------------

.. list-table::
   :header-rows: 1

   * - net
     - use
     - feed
   * - ``VDD``
     - core supply of every level
     - bumps on M9, on the staggered array
   * - ``VSS``
     - ground of every level and the sensor
     - bumps on M9, on the staggered array
   * - ``VDDQ``
     - sensor supply, at core voltage
     - its own bump on a site of its own, and a dedicated strap to the
       sensor
   * - ``VSENSE``
     - sensor sense pin
     - joined to ``VDD`` at the macro

The bump pitch, the modelling of the bumps in IR analysis, the mesh and the
share of the static drop limit taken by each level are given in the chapter
Specification, section Layers and power. The IR check runs at each level
against its own share, since the drops of the levels add.

Clocking
--------

``clk`` enters on the west edge. Each partition builds its own tree. With
each corner's timing view, written from its latest database, the view
session writes the earliest, mean and latest clock arrival at the registers
next to the partition's ports (``views/NAME_CORNER.clock``, in ps after the
partition's clock pin, with the pin undriven and the clock propagated before
any wire estimate). The top's tree is then built to reach each partition's
clock pin earlier by that mean, to the skew given in the chapter
Specification, section Clocking. The timing view's own clock tree path
figures span every clock pin, the memories' too, and are not used for this:
on the slice's finished layout they read 194 to 317 ps at SS, where its port
registers are clocked 218 to 276 ps after its pin. A change to a partition's
tree or to its parasitics therefore needs the top's tree to be built again,
and the top's flow rebuilds it whenever a partition's timing view or these
figures change.

Scan
----

The top's 24 chains are stitched by placement within each level and do not
cross a partition boundary.

.. list-table::
   :header-rows: 1

   * - top pins
     - chains of
   * - ``scan_in[3:0]``, ``scan_out[3:0]``
     - the top's own logic
   * - ``scan_in[4+4S+3:4+4S]``, ``scan_out[4+4S+3:4+4S]``
     - ``u_sliceS`` (S = 0 to 3, bits [7:4] to [19:16])
   * - ``scan_in[23:20]``, ``scan_out[23:20]``
     - ``u_queue``

Each partition has its own ``scan_in[3:0]`` and ``scan_out[3:0]``. The chain
lengths follow from the flop counts of the first synthesis.

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_en``
     - ``test_mode``
     - ``clk`` period
   * - ``func``
     - 0
     - 0
     - 1.176 ns
   * - ``shift``
     - 1
     - 1
     - 10 ns

Port timing rules
-----------------

The cores and accelerators must keep the rules of the chapter Interface,
sections Handshakes and Credits, in particular the core timing rule and the
accelerators' 8 result credits after their own reset. The port delays,
drivers, loads and corners are given in the chapter Specification, section
Timing targets.

Make targets
------------

The target names below are to be confirmed with the flow.

.. list-table::
   :header-rows: 1

   * - target
     - builds
   * - ``make synth``
     - each level's netlist, with scan inserted
   * - ``make place``
     - each level's floorplan, power grid and placement
   * - ``make handoff``
     - the views above for every level, and the top's pin list
   * - ``make signoff``
     - every level from a clean checkout to GDS, then the sign-off command at
       each level and the project's own checks
   * - ``make model``
     - the Murphi models of the register dependence rules

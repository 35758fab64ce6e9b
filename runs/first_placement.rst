First synthesis and placement of the partitions
===============================================

Both partitions were synthesized from the complete RTL, floorplanned at the
starting utilization, given scan flops and a grid, and placed at 850 MHz.
Both place with no negative slack at SS. Their output ports are the worst
endpoints, since each partition gives 70% of the period to the top's side of
every pin.

Size against the plan
---------------------

The plan put the unit at about 118,000 placed cells. The first placements
are far above it.

.. list-table::
   :header-rows: 1

   * - level
     - plan
     - synthesized
     - placed
     - flops
   * - ``adu_slice`` (each of 4)
     - 22,000
     - 37,447 (PARK_PER_THREAD 2)
     - 36,049
     - 6,988
   * - ``adu_queue``
     - 20,000 + 2,048 flops
     - 60,456 (55,000 without buffers)
     - 61,160
     - 12,527
   * - ``adu_top``
     - 10,000
     - 10,702
     - 13,765
     - 4,385
   * - all
     - 118,000
     - 
     - 219,121
     - 

The cause in the slice is the plan's own structures: the 32 x 64 operand
registers with their capture and read multiplexers and the two age matrices
come to about 15,500 cells, and the 16 x 64 scoreboard with its lookups to
about 6,400. In the queue partition the result side dominates, since any
buffered result may leave to any free channel: eight channel multiplexers of
37 candidates of 73 bits. Nothing was padded or cut. Every level stays within
the sign-off size check (1.5 times the locked planned cells).

PARK_PER_THREAD was swept at synthesis of the slice: 37,740 (1), 37,447 (2),
37,549 (3) and 37,373 (4) cells. The parameter only sizes per-thread
counters, and the 1% spread is the mapper's own. It is set to 4, the value
nearest the planned size.

Worst endpoints
---------------

From ``4_place_worst.txt`` of the slice at 18:10 (ps)::

    85.2  u_pool.g_entry[3].g_pair[31].parked_before_reg/QN -> scan_out[0]
   111.3  ch0_cmd_ready_reg/QN -> ch0_cmd_ready
   124.1  ch1_cmd_ready_reg/QN -> ch1_cmd_ready

The queue partition's worst before the input buffer change (15:28) were its
``slice*_res*_data`` outputs at 49 to 81 ps, and internally
``u_input_fifo1.count`` to ``acc2_cmd_data``.

Not run
-------

Clock tree, routing, DRC and hold repair had not run. Hold is with ideal
clocks. Placement pictures: ``adu_slice/placed.png``.

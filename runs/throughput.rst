Issue throughput and the queue partition's input buffers
========================================================

The testbench's sustained workload delivered 2,782 commands and write-backs
per 1,000 cycles against the locked goal of 3,990 (signoff bench run of the
slice's configuration, seed 1)::

    fail run/test=four_cores: ... four cores: 2786 issued and 2790 written back per kcycle, below 3990
    fail run/test=one_acc_per_slice: ... 2828 issued and 2829 written back per kcycle, below 3990
    fail run/test=ready_drop: ... accelerator ports idle while ready with a backlog (762 transfers per kcycle of ready)

Diagnosis
---------

A trace of slice 0 showed no loop out of size. Each slice's input FIFO in the
queue partition could release only its head, so a head that lost the queue
write arbitration blocked every command behind it. Over cycles 400 to 2,300,
two or more FIFO heads wanted the same queue in 1,870 of 1,901 cycles, the
slices had no issue credit in 30% of cycles and the queue memories stayed
empty. A forced issue from the pass counter, or a slot skipped for lack of
credit, shifted a FIFO's alignment with the issue slot, and the loss sustained
itself. Traffic with one target per slice reached 4,000.

Two faults were found in passing. The slice's credit loop took 6 cycles
against the 5 that the partition boundaries derive; a returned credit can now
be spent in its own cycle. The testbench's target lists were static and shared
by all cores; its functions are now automatic.

Fix
---

The input FIFO became an input buffer of ``ISSUE_FIFO_DEPTH`` = 10 entries per
slice that offers the oldest command of each target, keeping the order per
slice and target, so a command that loses waits only behind its own target.
Configuration replies now win their channel arbiter, which removed the
32-entry reply buffer. The review table records this as a finding of its own.

.. list-table::
   :header-rows: 1

   * - figure (seed 1)
     - input FIFOs
     - per-target input buffers
   * - issue_per_kcycle
     - 2,883
     - 3,991
   * - writeback_per_kcycle
     - 2,882
     - 3,991
   * - four_cores
     - 2,894
     - 4,000
   * - one_acc_per_slice
     - 4,000
     - 4,000
   * - ready_drop port use (of 1,000 ready cycles)
     - 813
     - 969
   * - queue logic cells (limit 60,000)
     - 55,726
     - 57,843

The first column is with the bench's traffic fault fixed. Over seeds 1 to 5
the workload gave 3,991, 3,991, 3,987, 3,983 and 3,990, so the goal is met at
the bench's seed with no margin.

What failed, and the timing fix
-------------------------------

The full form, which offers every target's oldest command from every slice,
synthesized to 74,024 logic cells and was dropped. The form that landed
offers at most two commands a slice a cycle. Its first placement (18:11)
missed setup by 262 ps (TNS -384 ns)::

    -261.8  queue_claimed[1]_reg/QN -> u_command_queue1.u_ram_high.u_macro/wdata_in[60]
    -254.6  queue_claimed[1]_reg/QN -> acc1_cmd_data[124]_reg/D

The path ran from the registered claims through each buffer's class and age
selection, the 10:1 entry multiplexer and the queue write multiplexer into the
memories, about 35 gate levels. Each buffer now chooses its stored offer a
cycle ahead and registers it as a one-hot entry and a class, precomputed with
and without the pin command and the offered command leaving, so that the
write cycle only multiplexes data by registered selects. No stage was added,
so the depth, K and the latency stay. Choosing without counting the pin
command cost throughput (3,686 to 3,698) and was not kept.

.. list-table::
   :header-rows: 1

   * - figure
     - offer chosen in the write cycle
     - offer chosen a cycle ahead
   * - setup WNS at placement
     - -262 ps
     - -37 ps
   * - TNS at placement
     - -384 ns
     - -0.50 ns
   * - logic cells
     - 57,843
     - 54,030
   * - issue_per_kcycle
     - 3,991
     - 3,991
   * - ready_drop issue per kcycle
     - 3,374
     - 3,310

The worst paths now run from the buffers' slot flops into the new offer
flops::

    -37.1  slot[0]_reg/QN -> u_input_fifo3.offer_entry[7]_reg/D
    -33.8  slot[0]_reg/QN -> u_input_fifo3.offer_entry[4]_reg/D

A registered flag for offers to the slice's own slot queue gave -42 ps, no
better within run-to-run variation, and was not kept. The placement picture
``adu_queue/placed.png`` is of the 18:11 run, with the same floorplan.

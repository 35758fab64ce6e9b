Partition boundaries
====================

The unit is built as one top level (``adu_top``), four copies of the thread
slice (``adu_slice``, instances ``u_slice0`` to ``u_slice3``) and one
accelerator queue partition (``adu_queue``, instance ``u_queue``). This
chapter fixes the signals between them and the cycle in which each one moves.
The port lists themselves stand in the module headers of ``rtl/adu_slice.sv``,
``rtl/adu_queue.sv`` and ``rtl/adu_top.sv``. Shared field positions and sizes
are in ``rtl/adu_pkg.sv``.

Timing convention
-----------------

Cycle *n* is the clock period that follows rising edge *n*. A flop that sees a
value in cycle *n* holds it from edge *n+1*. Every partition input is captured
by a flop next to its pin, and every partition output is driven straight from
a flop. The top level puts no register on the wires between partitions, only
repeaters. A value driven by a partition in cycle *n* is therefore visible to
the logic of the receiving partition in cycle *n+1*.

Slice S serves cores 2S and 2S+1 as its channels 0 and 1.

Top level to slice
------------------

.. list-table::
   :header-rows: 1

   * - signal
     - meaning
   * - ``chK_cmd_valid``, ``chK_cmd_data``
     - the command presented on the core port in the previous cycle, captured
       by the top's port register whenever valid is high
   * - ``chK_cmd_fire``
     - the command was transferred (valid and ready both high at the port)
   * - ``chK_cmd_ready``
     - slice to top, registered again by the top onto ``coreN_cmd_ready``
   * - ``preferred_target``
     - the accelerator that this slice prefers in the next cycle,
       (S + T) mod 4 with the slot T of that cycle
   * - ``issue_stop``
     - the unit is throttled and the next cycle's slot belongs to another
       slice, so this slice issues nothing in that cycle
   * - ``issue_oldest``
     - the unit is throttled and this slice holds the next cycle's slot, so it
       then issues the oldest ready entry with room, whatever its target
   * - ``chK_wb_valid``, ``_data``, ``_reg``, ``_thread``
     - slice to top, registered by the top onto the core's write-back port

A command transferred at the core port in cycle *t* appears on the slice pins
in cycle *t+1* with ``chK_cmd_fire`` high. A command that is presented but not
transferred appears with ``chK_cmd_fire`` low, in every cycle that it waits.
The core holds valid and the command stable from the cycle that it raises
valid until the transfer. A new presentation is therefore seen at the slice as
valid in a cycle whose predecessor had valid low or fire high.

Ready takes two registers, so a ready flop that the slice sets in cycle *u*
lets a transfer happen at the core port in cycle *u+1*, which the slice sees
in cycle *u+2*. The slice reserves an input buffer entry for every cycle in
which its ready output is high, and releases the reservation when that cycle's
fire arrives low.

The write-back port has no back-pressure. A write-back driven by the slice in
cycle *w* is on the core port in cycle *w+1*.

The top counts the issue slot from 0 after reset, one step a cycle, and
derives ``preferred_target``, ``issue_stop`` and ``issue_oldest`` for every
slice in one flop stage, so that all four slices see the same slot in the same
cycle. The queue partition receives the count on ``issue_slot`` from the same
stage. Each partition uses the count from its pin flop, so the slot T of a
cycle is the top's count of the cycle before, 0 in cycles 4 and 5 after reset
(chapter Specification, section Issue slot). The queue partition registers
``issue_slot`` + 1 and ranks the slices by (T + 1) mod 4, the slot under which
the commands that reach its pin flops in that cycle were selected. The alarm
path is the exception. ``droop_alarm`` is captured by one top flop in the
cycle after its launch edge, and ``issue_stop`` and ``issue_oldest`` are formed
from that flop with gates only, so that the slices' pin flops hold them two
edges after the launch edge.

Core timing rule
----------------

A command presented on a core port in cycle *t* carries register values that
include every write-back driven on that core's write-back port in cycle *t-1*
or earlier, as the chapter Interface states in section Handshakes. The
write-back window of the slice covers the write-backs of later cycles.

Slice to queue partition
------------------------

.. list-table::
   :header-rows: 1

   * - signal
     - meaning
   * - ``iss_valid``, ``iss_data``
     - one issued command, with the return tag in [127:112] (slice bits zero)
       and the 112-bit payload below it
   * - ``iss_credit``
     - queue to slice, one pulse for each command of this slice that leaves
       for a queue or the configuration path, whether from the pin register
       or from a stored entry, at most one a cycle
   * - ``queue_space[3:0]``
     - queue M has room for every command that the four slices may have
       selected for it and not yet written
   * - ``queue_space[4]``
     - the configuration path has room, high in every cycle after reset
   * - ``resK_valid``, ``resK_data``, ``resK_tag``
     - one result for channel K, with thread [8:6] and ``rd`` [5:0] in the
       tag

Each slice holds ``ISSUE_FIFO_DEPTH`` (10) issue credits after reset and
spends one for every command that it selects. The queue partition fills the
slice bits of the tag from the input buffer that the command arrived in. The
credit loop is 5 cycles long. A command that leaves the buffer in cycle *p*
gives a credit pulse in cycle *p+1*, which the slice's pin flop holds in cycle
*p+2*, where it may already enable a select. The selected command is read in
cycle *p+3*, is on ``iss_data`` in cycle *p+4* and can leave the buffer's pin
register in cycle *p+5*. Five entries therefore sustain one command per cycle.
The other five hold commands that wait for arbitration at the queues, and
commands whose pulse is delayed because two commands left in one cycle (the
pin command and a stored one) and the pulses go out one a cycle.

A slice's buffer can pass a waiting command with a command for another
target, as the chapter Specification states in section Input buffers, so the
commands of one slice can reach the accelerators in an order other than their
issue order. The order of one slice's commands for one target is kept.

A slice selects a command for target M only while ``queue_space[M]`` is high
(``queue_space[4]`` for targets 4 to 7).

Queue partition to top level
----------------------------

.. list-table::
   :header-rows: 1

   * - signal
     - meaning
   * - ``accM_cmd_valid``, ``accM_cmd_data``
     - queue to top, written into the 4-entry port FIFO beside the
       accelerator command port
   * - ``accM_cmd_credit``
     - top to queue, one pulse for each entry popped from that FIFO
   * - ``accM_res_valid``, ``accM_res_data``
     - the result port, after the top's port register
   * - ``accM_res_credit``
     - queue to top, one pulse for each result that leaves the queue's result
       buffer, registered again by the top onto the port
   * - ``cfg_req_valid``, ``cfg_req_data``
     - one configuration or reserved-target command to the configuration
       block, at most one a cycle, always accepted
   * - ``cfg_rep_valid``, ``cfg_rep_data``, ``cfg_rep_tag``
     - the reply, with the request's return tag [127:112]
   * - ``issue_slot``
     - top to queue, the slot count from the same flop stage as the slices'
       ``preferred_target``, which is the slot T of the next cycle, registered
       by the queue partition as (T + 1) mod 4

The port FIFO head is a register that drives the port. A command that the
queue drives in cycle *q* is on the accelerator port in cycle *q+1*. A pop in
cycle *p* gives a credit pulse on the queue's pin in cycle *p+1*, which the
queue may spend in cycle *p+2* to drive a command in cycle *p+3*, written into
the FIFO at the end of that cycle. Each FIFO entry thus serves one command
every 4 cycles at best, and the queue must keep its next command ready in an
output stage, since a memory read in this loop would cost the full rate.

The queue partition holds ``ACC_PORT_FIFO_DEPTH`` (4) credits for each port
FIFO after reset. The accelerator holds ``RESULT_CREDITS`` (8) result credits
after its own reset, and the unit sends no start-up pulses.

The configuration block in the top takes every request in the cycle after
the queue drives it. It reads or writes the register in the cycle in which it
takes the request and drives the reply from a flop in the next cycle.

Latency budgets
---------------

With no contention, through empty queues and with the source register not
pending:

.. list-table::
   :header-rows: 1

   * - path
     - top
     - slice
     - queue
     - total (limit)
   * - core command to accelerator port
     - 1 (port register) + 1 (port FIFO)
     - 5 (pin to ``iss_data``)
     - 2 (pin to ``accM_cmd_data``)
     - 9 (11)
   * - accelerator result to core write-back port
     - 1 (port register) + 1 (write-back register)
     - 2 (pin to ``chK_wb_data``)
     - 2 (pin to ``sliceS_resK_data``)
     - 6 (7)

A partition's figure counts from the cycle in which a value is on its input
pin to the cycle in which the result is on its output pin.

Reset
-----

``rst_n`` is synchronous at the partitions. The top releases it through its
two-stage synchronizer and one flop of fan-out for each partition, all of
equal depth, so the five partitions leave reset in the same cycle. Each
partition captures ``rst_n`` in a pin flop before use. While in reset a
partition drives every valid, ready and credit output low. What a reset does
at the ports is given in the chapter Interface, section Reset.

Specification
=============

The accelerator dispatch unit (ADU) connects the eight cores of a packet
processor cluster to the cluster's four accelerators (hash lookup, checksum,
pattern match and crypto). A core sends a coprocessor command on its command
port. The unit parks the command until its source register is no longer
pending, queues it to its accelerator and writes the accelerator's 64-bit
result into the core's register file through the core's write-back port. A
thread that waits on a result thus wakes when the result returns. The unit is
built in ASAP7 with one clock ``clk`` of 850 MHz (1.176 ns).

The unit is one top level with two kinds of hardened partition and an analog
black box. The plan put it at about 118,000 placed cells. The cells measured
by the whole sign-off runs of 2026-12-22 are given beside the plan, as
synthesized (all cells, and in parentheses without buffers and ties) and as
finished (placed cells without fill, taps or decaps).

.. list-table::
   :header-rows: 1

   * - module
     - instances
     - contents
     - planned
     - synthesized
     - finished
   * - ``adu_top``
     - the top level
     - port registers, port FIFOs, configuration block, sensor interface,
       issue slot counter, clock, reset and scan
     - about 10,000
     - 10,625 (10,253)
     - 24,162
   * - ``adu_slice``
     - ``u_slice0`` to ``u_slice3``
     - input buffers, scoreboard, 32 parked entries, select and issue,
       write-back queues, three 32x46 memories
     - about 22,000 each
     - 37,725 (34,325)
     - 43,831 each
   * - ``adu_queue``
     - ``u_queue``
     - input buffers, four command queues in eight 128x64 memories, result
       buffers, channel arbiters
     - about 20,000
     - 59,472 (54,030)
     - 71,078
   * - ``droop_thermal_sensor``
     - ``u_sensor``
     - droop alarm and temperature word
     - black box
     -
     -

The runs are the queue partition's of 18:55, the slice's of 20:27 (again at
23:01) and the top's of 22:18. In all, the finished unit holds 270,564 cells,
about 270,000 against the plan's 118,000. Where the first estimate went wrong
and how the outlines were fixed is given in section Floorplan.

The signals between the partitions and the cycle in which each one moves are
fixed in the chapter Partition boundaries. Everything seen at the ports and
registers is given in the chapter Interface.

The RTL is frozen at commit 8b7937f. A later change to ``rtl/`` needs a reason
from a report, a review or a failing test, given in its commit message.

Normal operation
----------------

Slice S serves cores 2S and 2S+1. A command is registered at the core port by
the top and passed to its slice. The slice holds it in the input buffer of
that core, accepts it into its pool of parked entries, marks its destination
register ``rd`` pending and checks its source register ``rs``. When the source
is available the entry is ready. The slice then selects it, reads its payload
from the memories and issues it to the queue partition with a return tag. The
queue partition writes the command into the queue of its accelerator, and the
top's port FIFO presents it on the accelerator's command port.

The accelerator returns its result with the tag. The queue partition routes
the result to the slice and core channel named in the tag. The slice
broadcasts it, which clears the pending bit and wakes every entry that waits
on that register, and writes it back on the core's write-back port.

Every command gets exactly one result, including configuration commands and
commands to reserved targets, whose replies come from the configuration block
in the top.

Pipeline
--------

Cycle *n* is the clock period that follows rising edge *n*, as in the chapter
Partition boundaries. Without contention, through empty queues and with
``rs`` not pending, a command moves as follows. Cycle 0 is the transfer at the
core port.

.. list-table::
   :header-rows: 1

   * - cycle
     - partition
     - stage
   * - 0
     - core port
     - transfer (``coreN_cmd_valid`` and ``coreN_cmd_ready`` high)
   * - 1
     - top
     - port register, on the slice's pins with ``chK_cmd_fire`` high
   * - 2
     - slice
     - pin flop, compared with the write-back window, written into the input
       buffer
   * - 3
     - slice
     - input buffer head, accept, source check, payload written into the
       memories
   * - 4
     - slice
     - entry ready, select, read address to the memories
   * - 5
     - slice
     - payload read, operand A replaced, issue register loaded
   * - 6
     - slice
     - on ``iss_data``
   * - 7
     - queue
     - pin flop and input buffer, queue write arbitration, bypass of the
       empty queue into the output stage
   * - 8
     - queue
     - output stage on ``accM_cmd_data``, written into the port FIFO
   * - 9
     - top
     - port FIFO head on ``accM_cmd_data`` with ``accM_cmd_valid`` high

A result moves as follows. Cycle 0 is the cycle in which ``accM_res_valid`` is
high.

.. list-table::
   :header-rows: 1

   * - cycle
     - partition
     - stage
   * - 0
     - accelerator port
     - result
   * - 1
     - top
     - port register, on the queue partition's pins
   * - 2
     - queue
     - pin flop and result buffer, channel arbiter
   * - 3
     - queue
     - on ``sliceS_resK_data``
   * - 4
     - slice
     - result input register, broadcast, scoreboard clear, wakeup, window
   * - 5
     - slice
     - write-back queue output on ``chK_wb_data``
   * - 6
     - top
     - write-back register on ``coreN_wb_data`` with ``coreN_wb_valid`` high

The command path thus takes 9 cycles and the result path 6. Their split
between the partitions is the latency budget of the chapter Partition
boundaries.

An entry that waits on a result compares its tag with the broadcast in cycle
4 of the result path and is ready from cycle 5, in which it can be selected.
It is read in cycle 6 and is on ``iss_data`` in cycle 7. The queue partition
takes cycles 8 and 9, as for any command, and the command is on its
accelerator port in cycle 10 of the result path. The select of a woken entry
and the read that follows are the slice's critical path and set the clock.
Before synthesis this path is estimated at about 0.8 of the period.

Thread slice
------------

Input buffer
~~~~~~~~~~~~

Each channel has an input buffer of five commands. The slice sets
``chK_cmd_ready`` for a cycle only when a buffer entry is free for it, and it
reserves one entry for each cycle in which ready is high until that cycle's
``chK_cmd_fire`` arrives. The ready loop runs from the slice's ready flop
through the top's ready register, the transfer, the top's port register and
the slice's pin flop to the accept, five cycles in all. Five entries therefore
let a single core transfer one command in every cycle. A command is never held
where the slice cannot see it.

While a command waits in the buffer, it compares its thread and ``rs`` with
every broadcast of its channel. On a match it overwrites its own operand A in
place and is marked captured.

Port watch
~~~~~~~~~~

A command that a core presents while ready is low stays in the top's port
register and is seen by the slice in every cycle that it waits, with
``chK_cmd_fire`` low. The slice watches it. When a presentation is first seen
(valid in a cycle whose predecessor had valid low or fire high), its thread and
``rs`` are compared with the channel's write-back window and with the
broadcast of that cycle, and the youngest match is held as the watched
command's captured value. In every later cycle of the wait, a matching
broadcast replaces the captured value. The transfer carries the captured value
into the input buffer as operand A. A stall of any length at the port cannot
therefore leave a stale operand A.

The comparisons of the port watch and the input buffer are made only for
commands with the source-valid bit [115] set.

Accept
~~~~~~

The slice accepts at most one command per cycle from its two buffer heads,
alternating between the channels when both heads can be accepted. A head is
accepted when the pool has a free entry, its thread holds fewer than
``PARK_PER_THREAD`` parked entries and its ``rd`` is not pending. An entry stops
counting against ``PARK_PER_THREAD`` from the cycle after its select. The ``rd``
check reads the scoreboard as it stands at the start of the cycle, so a bit
cleared by a broadcast lets the head be accepted from the next cycle. This
keeps the result compare out of the accept decision and is one cycle later
than the source check below. A head that cannot be accepted stays, and the
commands behind it in the same buffer wait.

At accept the payload (target, opcode, operand B and operand A as held in the
buffer) is written into the three 32x46 memories at the entry's address.
Thread, ``rd``, source-valid bit, ``rs`` and target go into the entry's flops,
and ``rd`` is marked pending.

Source check
~~~~~~~~~~~~

For a command with the source-valid bit set, the source check at accept runs
in this order.

1. The scoreboard bit of (thread, ``rs``) is read, with the bits cleared by
   this cycle's broadcasts already clear. If it is set, the entry waits on
   the tag (thread, ``rs``), and any value that the command captured is left
   to be replaced at wakeup.
2. Otherwise the entry is ready, with operand A as held in the buffer. That is
   the captured value if the command matched the window when first seen or
   matched a broadcast later, the youngest such value winning, and the value
   sent otherwise. A broadcast in the accept cycle itself is taken as well.

A command with the source-valid bit clear is ready at accept with operand A
as sent. The ``rs`` bit is read before the command's own ``rd`` is marked, so
one register may be both source and destination of a command.

Scoreboard
~~~~~~~~~~

The scoreboard holds one pending bit for each of the slice's 16 threads and
64 registers. A bit is set when a command with that ``rd`` is accepted and
cleared when the result for that thread and register is broadcast. Where a set
and a clear of one bit meet in one cycle, the bit stays set. Because a command
is accepted only when its ``rd`` is not pending, each pending bit stands for
exactly one command.

Entries
~~~~~~~

The pool holds 32 entries. Each entry keeps in flops its valid and ready bits,
thread, ``rd``, ``rs``, target, a 64-bit operand register and the bit that says
whether the operand register holds a woken value. An age matrix orders every
entry against every other. The 112-bit payload sits in the three memories at
the entry's address (138 bits, of which 26 are unused). An entry is freed in
the cycle in which it is selected and can be accepted again from the next
cycle, after its payload has been read.

Wakeup and select
~~~~~~~~~~~~~~~~~

The two result input registers broadcast one result each per cycle, one for
each channel. A waiting entry whose tag matches copies the value into its
operand register and is ready from the next cycle.

One select for each of the targets 0 to 3, and one for the targets 4 to 7 that
share the configuration path, finds the oldest ready entry of its target. A
target has room when its ``queue_space`` bit is high (``queue_space[4]`` for
targets 4 to 7). The slice issues at most one command per cycle, and only
while it holds an issue credit. It holds ``ISSUE_FIFO_DEPTH`` (10) credits after
reset, spends one for every command that it selects and regains one for every
``iss_credit`` pulse.

The issue policy depends on the slot signals from the top.

- In normal mode the slice issues the oldest ready entry of its preferred
  target (``preferred_target`` from its pin flop, (S + T) mod 4) if that
  target has room, and otherwise the oldest ready entry of any target with
  room.
- A pass counter counts every issue that passed over an older ready entry
  whose target had room. When it reaches 4, the next issue takes the oldest
  ready entry with room, whatever its target, and the counter clears, which it
  does only then and at reset.
- With ``issue_oldest`` high the slice issues the oldest ready entry with
  room.
- With ``issue_stop`` high the slice issues nothing in that cycle.

A lone command, or one that has just woken, never waits for its slot, and the
oldest ready entry with room is passed over at most four times.

Read and issue
~~~~~~~~~~~~~~

The selected entry's address goes to the memories' read port in the cycle of
the select. In the next cycle the payload is read, operand A is replaced from
the operand register if the entry woke on a broadcast, and the command is
loaded into the issue register. The return tag above the payload holds zeros
for the slice bits, the channel, the thread, ``rd`` and four zero bits. The
issued command is on ``iss_data`` in the cycle after.

Write-back queue and window
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each broadcast result is written back to its core through the write-back queue
of its channel, one cycle after its broadcast. The queue partition sends each
channel at most one result per cycle and the core port takes one per cycle, so
the write-back queue needs no credits and never holds a result back.

The write-back window covers results that a core may not yet hold in the
register values of a command that it presents. By the core timing rule (see
the chapter Interface, section Handshakes), a command presented in cycle *c*
includes every write-back that was on the core's write-back port in cycle
*c-1* or earlier. A result that the slice drives in cycle *w* is on the core
port in cycle *w+1*, so a command presented up to cycle *w+1* may lack it.
Such a command is first seen in the slice's pin flop two cycles after it is
presented, in cycle *w+3* at the latest. The window therefore holds each
result from its broadcast until D = 3 cycles after the slice drives it, one
cycle for each of the top's write-back register, the top's command port
register and the slice's pin flop.

A result broadcast in cycle *b* is driven in cycle *b+1* and leaves the window
after cycle *b+4*. Each channel's window thus holds at most five results, the
one in the result input register and four in the write-back queue. A command
is compared only with the window of its own channel, and the youngest match
wins. From the cycle in which a command is first seen, the port watch and the
input buffer follow every broadcast, however long the command waits.

Accelerator queue partition
---------------------------

Partition slot
~~~~~~~~~~~~~~

The queue partition ranks the slices by the slot under which the commands on
its pin flops were selected. A command selected in cycle *n* is read in cycle
*n+1*, is on ``iss_data`` in cycle *n+2* and on the partition's pin flop in
cycle *n+3*. In a cycle with slot T the arriving commands were therefore
selected under slot (T - 3) mod 4, which is (T + 1) mod 4. The partition
registers ``issue_slot`` + 1 in its pin flop and uses that value, the
partition slot U, wherever this section names a slot. Like the slices' pin
flops, it takes the top's count one cycle late, so U is (T + 1) mod 4 in every
cycle, which is 1 in cycles 4 and 5 and (c - 4) mod 4 in cycle *c* from
cycle 5 on. Slice S holds the slot for queue (S + U) mod 4, which is the queue
that it preferred when its arriving command was selected.

Input buffers
~~~~~~~~~~~~~

Each slice's commands enter an input buffer of ``ISSUE_FIFO_DEPTH`` (10)
entries behind the partition's pin flop. Each entry holds the command, its
target class as a one-hot field and its age against every other entry. There
are five classes: accelerators 0 to 3, and the configuration path for targets
4 to 7. Commands of one class leave in the order in which they arrived. The
queue partition fills the slice bits of the return tag from the buffer that
the command arrived in.

In every cycle the buffer offers up to two commands, of different classes:

- the command on the pin flop, when its class holds no stored command (it
  takes no entry if it is written in that cycle);
- one stored command, the oldest of the class whose queue this slice holds
  the slot for, queue (S + U) mod 4, since that queue takes it for certain.
  When that class holds nothing, or when the oldest stored command is a
  configuration command, the oldest eligible stored command is offered
  instead, and failing that the oldest stored command of all. A stored
  command is eligible when it is a configuration command or when the slice
  that holds its queue's slot in the cycle of the offer had no command for
  that queue, stored or on its pin flop, two cycles before the offer.

The stored offer is chosen in the cycle before, from the buffer's contents in
that cycle, and held in a register as a one-hot entry index and its class, so
that the cycle that writes a queue only selects data by registered selects.
Whether the pin command and the offered stored command leave in the choosing
cycle is known too late for the choice. The choice is therefore made both with
and without the pin command stored, and for each the entry is precomputed both
with and without the offered command. The arbitration result only picks
among them. An offer to the queue whose slot the slice holds is always
granted, so that command is left out of the choice at once. Any other offered
command that leaves can leave its class empty for the next cycle, in which
case the buffer offers no stored command. Eligibility is taken from
registers, because it only steers the choice.

A command that loses the queue write arbitration therefore does not hold back
the commands of other classes. A stored command for an accelerator is offered
at the latest when the slot reaches its queue, one cycle in four, behind the
older commands of its class, unless a configuration command is then the oldest
stored command. A configuration command is offered at the latest from the
cycle after the one in which it is the oldest stored command, and it stays
offered until the configuration path takes it.

Only a configuration command that arrived before an accelerator command can
hold it back. The configuration path takes at most one command in every other
cycle, round-robin over the slices, so at most three commands of other slices
go ahead of an offered one. Every round-robin choice in the unit gives the
lowest priority to the requester granted last and moves on every grant that it
makes, the slot holder's included; after reset the lowest index comes first. A
configuration reply's grant does not move a channel arbiter's order. A configuration command that is the oldest stored
command in cycle *n* therefore leaves by cycle *n+7*, and the next one of
the same slice at most 8 cycles after it. The leaving command still counts in
the choice made in its own cycle, so the slot's class is offered again from
the second cycle after it leaves, and the accelerator command is written at
the next slot of its queue, at most 5 cycles after the last configuration
command ahead of it has left. With *k* configuration commands stored ahead of
it, an accelerator command is written by cycle *n+8k+4*, where *n* is
the cycle in which the first of them is the oldest stored command.

A configuration command in turn waits while older accelerator commands of its
slice are stored. The slice holds the slot of every queue once in four cycles
and that offer is always granted, so each of them adds at most 4 cycles to
the wait, 36 cycles when they fill the other nine entries.

One stored command per cycle, rather than one per class, keeps the buffer to a
single 10-entry read multiplexer, which the partition's cell budget requires.

The buffer sends one ``iss_credit`` pulse for each command that leaves, at
most one pulse per cycle, and counts the pulses that are still owed. A pulse
for a command that leaves in cycle *p* goes out in cycle *p+1* unless an
older pulse is owed.

The depth follows from the credit loop of the chapter Partition boundaries.
Five entries cover the 5-cycle loop at one command per cycle. The other five
hold commands that wait up to three cycles for their slot or lose an
arbitration, and commands whose pulse waits behind another. A slice never
has more commands on its pin flop, in its buffer and on their way to the
partition than it has credits, so an entry is always free for the command on
the pin flop.

Queue write arbitration
~~~~~~~~~~~~~~~~~~~~~~~

Each queue writes one offered command per cycle. It takes first the slice
whose slot points at it, slice (M - U) mod 4 for queue M with the partition
slot U, and the other slices round-robin. That slice selected its arriving
command while queue M was its preferred target, so at full load the command
on its pin flop is most often one for queue M. One slice can write into two
queues, or a queue and the configuration path, in the same cycle.

Queues
~~~~~~

Each accelerator has a queue of 128 commands of 128 bits, held in two 128x64
memories (bits [127:64] and [63:0]). A command that finds its queue and output
stage empty bypasses the memories and goes straight to the output stage, which
gives the 2-cycle path through the partition.

Output stage
~~~~~~~~~~~~

The output stage of each queue holds the next command in flops and reads the
one after it from the memories ahead of need. It drives a command towards the
top's port FIFO in every cycle in which it holds a command and a port FIFO
credit. It holds ``ACC_PORT_FIFO_DEPTH`` (4) credits after reset and regains one
for every ``accM_cmd_credit`` pulse, in the loop that the chapter Partition
boundaries counts.

Space flags
~~~~~~~~~~~

``queue_space[M]`` tells every slice that queue M has room for any command that
the slices may still select for it. The flag is computed from the queue's
contents after the writes of cycle *q-1*, is on the slices' pins in cycle *q*
and governs their selects in cycle *q+1*. A slice regains an issue credit only
when one of its commands leaves its input buffer, and a credit for a write in
cycle *q-1* is usable no earlier than cycle *q+1*, and later when its pulse is
queued. Every command that has been selected but is not yet counted in the
queue therefore still holds a credit, so the four slices can have at most
4 x 10 = 40 such commands. The flag is high when at least
K = 4 x ``ISSUE_FIFO_DEPTH`` = 40 entries of the queue are free.

Result buffers and channel arbiters
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each accelerator's results enter a result buffer of ``RESULT_CREDITS`` (8)
entries. Any buffered result may leave as soon as its core channel is free, so
one busy channel does not hold up results for the others. A buffer can release
results for several channels in one cycle. It counts the credit pulses that it
owes and sends one in every cycle while any is owed, so a pulse reaches
``accM_res_credit`` 2 cycles after its release at the earliest.

One arbiter for each of the eight core channels takes at most one result per
cycle and drives it to the slice as ``sliceS_resK`` with the thread and ``rd``
of its tag. A configuration reply goes first. Otherwise the arbiter takes the
four result buffers round-robin. A result that waits stays in its buffer,
whose entries the accelerator's credits cover.

Configuration path
~~~~~~~~~~~~~~~~~~

Commands for targets 4 to 7 leave their buffers for the configuration block,
at most one in every other cycle, taking an offered command in every cycle
that does not follow one in which it took one, round-robin over the slices,
and the
configuration block takes every one. The block replies after a fixed delay,
so replies reach the partition at least two cycles apart. A reply wins
its channel arbiter in the cycle in which it is on the partition's pin flop,
so it needs no storage, and ``queue_space[4]`` is high in every cycle after
reset. Because replies are spaced, a channel is free for results in at least
every other cycle, so a core that sends only configuration commands cannot
hold results back for long.

Top level
---------

Port registers
~~~~~~~~~~~~~~

Every core and accelerator port has its register in the top, placed along the
south edge. A core command is captured in every cycle in which its valid is
high, together with a fire bit that records the transfer. The top registers
each slice's ready onto ``coreN_cmd_ready`` and each slice's write-back onto
the core's write-back port. Results are captured from the accelerator's result
port, and the queue partition's credit pulses are registered onto
``accM_res_credit``.

Port FIFOs
~~~~~~~~~~

Each accelerator command port is driven from a FIFO of
``ACC_PORT_FIFO_DEPTH`` (4) commands whose head is a register. The port's ready
input pops the FIFO directly. Each pop sends one ``accM_cmd_credit`` pulse to
the queue partition from a flop.

Configuration block
~~~~~~~~~~~~~~~~~~~

The configuration block answers every request with a reply that carries the
request's return tag, at the times given in the chapter Partition boundaries.
Opcode 1 writes the register at operand B [71:64]
with operand A, and every other opcode reads it. A command to a reserved
target (4 to 6) sets the sticky target error and gets a reply of zero. The
registers and their access rules are given in the chapter Interface, section
Registers.

Sensor interface
~~~~~~~~~~~~~~~~

``droop_alarm`` is captured by one top register beside the sensor. Each bit of
the asynchronous 10-bit ``temp_word`` passes a two-stage synchronizer
(``adu_sync``). A stability filter loads the readable temperature only when
the synchronized word has held one value for 4 cycles, so a word sampled while
its bits change is never read.

Issue slot
~~~~~~~~~~

The top holds a 2-bit slot count, 0 in the first cycle after reset and one
higher in every cycle. It drives the count on ``issue_slot`` to the queue
partition and derives ``preferred_target`` for every slice in one flop stage,
so that all four slices and the queue partition capture the same count at the
same edge. Every partition takes the count through its pin flop, so the slot T
of a cycle, as the partitions use it, is the top's count of the cycle before.
T is 0 in cycles 4 and 5, the first two cycles out of reset (section Reset),
and (c - 5) mod 4 in cycle *c* from cycle 5 on. Wherever this specification
names T, it means this slot. At full load the four slices then prefer four
different accelerators. The queue partition ranks the slices three cycles
later, when their commands arrive, and therefore uses the partition slot
(T + 1) mod 4 (section Partition slot).

The throttle is active when the registered alarm is high and the alarm
response is enabled (``CONTROL[0]``), or when forced throttle
(``CONTROL[1]``) is set. ``issue_stop`` and ``issue_oldest`` are formed from
the count and pass the slices' pin flops like ``preferred_target``. While the
throttle is active, slice S holds ``issue_stop`` in every cycle whose slot T
differs from S and ``issue_oldest`` in every cycle whose slot T equals S.
Only the slot's owner issues, one command in each cycle at most, and it takes
the oldest ready entry with room. A configuration write that clears the forced
throttle is therefore issued like any other command in its slice's slot. A
write of ``CONTROL`` governs the selects from the second cycle after it acts,
as the alarm does from E+2.

Alarm path
~~~~~~~~~~

``issue_stop`` and ``issue_oldest`` are formed from the alarm register with
gates only, to keep the path within 4 cycles. Edge E is the clock edge after
which the alarm rises.

.. list-table::
   :header-rows: 1

   * - cycle
     - event
   * - E
     - the sensor raises ``droop_alarm`` 200 ps after edge E
   * - E+1
     - the alarm register holds it, and ``issue_stop`` and ``issue_oldest``
       are formed and driven to the slices
   * - E+2
     - the slices' pin flops hold them, and the selects obey them
   * - E+3
     - the selected payload is read in at most one slice
   * - E+4
     - at most one slice drives ``iss_valid``

From cycle E+4 on, total issue is at most one command per cycle, and the
commands reach the accelerator ports three cycles later. The path has no spare
cycle, so no register may be added to it.

Reset
-----

``rst_n`` is asserted asynchronously at ``adu_top`` and released through the
two-stage synchronizer ``adu_reset_sync``. One fan-out flop for each partition
carries the synchronized reset to the partition, where a pin flop captures it
before use. The top's own logic has a fan-out flop and a local flop of the
same depth. It enters reset with its fan-out flop, one cycle ahead of the
partitions, so that no port offers a transfer in the first cycle that a
partition spends in reset, and it leaves reset with its local flop, in the
same cycle as the partitions. The reset is synchronous everywhere behind the
synchronizer, since the kit's scan flops have no asynchronous reset.

A reset empties every input buffer, pool, FIFO, queue, result buffer and
write-back queue, clears every scoreboard bit, the pass counters and the slot
counter, restores the slices' issue credits and the queue partition's port
FIFO credits, and sets the configuration registers to their reset values. The
memories are not cleared, because no entry is read before it is written.
Commands and results in flight are lost, which is why the cores and
accelerators are reset with the unit. There is one clock domain, so a reset
always covers the whole unit.

After ``rst_n`` falls, the fan-out flops go low at the first rising edge. The
top's output registers and the partitions' pin flops go low at the second, and
every state register of the partitions at the third. The release takes the
synchronizer's two edges, the fan-out flop and the pin flop, so the top and
all partitions leave reset in the same cycle. That is cycle 4 when edge 1 is
the first edge at which the synchronizer samples ``rst_n`` high. In that first
cycle the top's slot count is 0 and everything listed above holds its reset
value. The partitions see the count one cycle late through their pin flops,
so the slot T is 0 in cycles 4 and 5 and the partition slot U is 1 in both
(section Issue slot). The shortest reset, the outputs during reset and the
first transfer that each port can make are given in the chapter Interface,
section Reset.

PARK_PER_THREAD
---------------

``PARK_PER_THREAD`` is a parameter of ``adu_slice`` from 1 to 4, set to 4. The
top instantiates the slices without an override, so the parameter's default
sets all four. A thread that holds this many parked entries stops its channel's
buffer head until one of them issues. With 1, a thread waiting on a result
stalls its core's later commands sooner. With 3 or 4, the pool rather than the
thread limit stops acceptance when many threads are busy. Only the width of the
per-thread counters depends on it.

The value was chosen from the first synthesis, as the one whose slice comes
nearest the planned 22,000 cells. The four values gave 37,740 (1), 37,447 (2),
37,549 (3) and 37,373 (4) cells, a spread of 1% that is within the mapper's
own variation, so the count does not really separate them. The slice is about
1.7 times the planned size at every value. Most of it is in structures of the
plan itself: the 32 x 64 operand registers with their capture and read
multiplexers, the two age matrices and the 16 x 64 scoreboard with its lookups.

Model checking
--------------

The register dependence rules are checked in Murphi by two models that
``make model`` runs. The messages model covers the commands, results,
write-backs and credits between a core, the unit and an accelerator, and
flags any message that a state does not expect. The pipeline model follows the
slice cycle by cycle, with the port watch, input buffer, scoreboard, entries,
write-back window and the commands and results in flight, at one thread, two
registers and two entries. Both check that every issued command carries the
value of the latest earlier write to its source, that no entry waits for ever
and that no result or credit is lost. Each model has variants that leave out
one fix and must fail.

Floorplan
---------

The outlines are sized from the synthesized netlist of each partition and
were fixed at RTL freeze as goals on the die area. The sizes below are those
of the finished layouts of 2026-12-22.

::

     north                                         [sensor]
     +---------+---------+---------+---------+---------------+
     | slice 0 | slice 1 | slice 2 | slice 3 | configuration |
     |         |         |         |         +---------------+
     |         |         |         |         |   adu_queue   |
     |         |         |         |         |               |
     +---------+---------+---------+---------+---------------+
     | core 0-1  core 2-3  core 4-5  core 6-7  accelerator 0-3 port registers
     south pins

Each slice stands over the pins of its two cores, and the queue partition over
the accelerator pins, so port paths are short and alike.

The floorplan stage sizes each partition from its synthesized netlist. The
standard cells, with every flop counted at the size of its scan twin, and the
memories are divided by the starting utilization, and the core takes the
partition's aspect ratio and is rounded up to 0.432 um across and 2.16 um up.
Utilization counts standard cells and memories over the core area.

.. list-table::
   :header-rows: 1

   * - partition
     - cells
     - memories
     - utilization
     - core needed
     - aspect
     - die
   * - ``adu_slice``
     - 5,385.0 um2
     - 3 x 6.08 x 16.8 um, 306.4 um2
     - 54%
     - 10,539.6 um2
     - 1.93
     - 76.032 x 146.880 um
   * - ``adu_queue``
     - 8,971.8 um2
     - 8 x 8.36 x 33.6 um, 2,247.2 um2
     - 52%
     - 21,575.0 um2
     - 0.74
     - 172.800 x 129.600 um

The die of ``adu_top`` follows from the partitions. A margin of 10.8 um at the
west edge, the four slices, channels of 10.8 um between the partitions, which
hold repeaters, the clock feeds and the reset, and the queue partition give
531.792 um. A south strip of 17.28 um for the port registers and port FIFOs,
the queue partition and a north strip of 24 um over it for the configuration
block, the sensor interface and the sensor give 172.800 um, a ratio of 3.08
to 1.

.. list-table::
   :header-rows: 1

   * - level
     - die area goal at RTL freeze
     - finished layout
   * - ``adu_slice``
     - at most 11,200 um2
     - 11,167.6 um2
   * - ``adu_queue``
     - at most 22,400 um2
     - 22,394.9 um2
   * - ``adu_top``
     - at most 91,900 um2
     - 91,893.7 um2

The finished areas are ``die_area_um2`` of the whole sign-off runs of
2026-12-22 (queue 18:55, slice 20:27, top 22:18). The goals stand in each
level's limits (``signoff/NAME.limits.toml``).

The first estimate, made before any synthesis, counted about 22,000 cells for
a slice, 20,000 for the queue partition and 10,000 for the top, at about
0.14 um2 a cell, and gave a slice core of about 57 x 110 um, a queue partition
of about 112 x 87 um and a die of about 390 x 124 um. The area per cell held
(0.143 um2 in the slice's netlist), but the counts did not. In the slice, the
32 x 64 operand registers with their capture and read multiplexers and the two
age matrices come to about 15,500 cells, and the 16 x 64 scoreboard with its
lookups to about 6,400, all structures of the plan that the estimate left out
at one flop for every stored bit. In the queue partition the result side
dominates, since any buffered result may leave for any free channel, which
takes eight channel multiplexers of 37 candidates of 73 bits. The top grows
after synthesis, from 10,625 to 24,162 cells, by its clock tree with the
partitions' clock feeds and delay stages, its repeaters and its hold repair.
Nothing was padded or cut to reach a size. Each outline was then sized again
from the synthesized netlist at the starting utilization, as above.

The south edge carries 2,480 pins. Each core has 204 (command 130, write-back
74) and each accelerator 212 (command 130, result 81, credit 1). They run from
west to east in the order core 0 to 7 and then accelerator 0 to 3. Within one
core or accelerator the ports follow the order of the port list in the chapter
Interface, each bus in ascending bit order. Consecutive pins alternate between
M5 and M7, starting with M5 at the west end. The 408 pins of each slice's two
cores are spread over the slice's 76.0 um, one every 0.19 um or 0.37 um between
pins of one layer, close to 8 tracks of M5 or 6 of M7. The 848 accelerator pins
are spread over the queue partition's 172.8 um, one every 0.20 um. The west
edge carries the 52 clock, reset, mode and scan pins.

The sensor (24 x 16 um) sits against the north edge over the queue
partition's memories, off the die's center, where the current peaks. A halo
of 5 um around it is kept free of cells, and no signal is routed over it below
M7. Its clock and signal pins are on M5 at its south edge, facing the queue
partition, so they are reached without crossing it. With its south halo it
takes 21 um of the 23.7 um between the queue partition and the core's north
edge.

In each slice the three 32x46 memories stand in the slice's north half. The
queue partition's eight 128x64 memories stand in one row along its north edge,
as four back-to-back pairs, one for each queue in the order of the accelerator
pins. Every memory has its pins, which are on M4 along one long side, turned
towards the logic. A single row leaves the wires from the input buffers on the
west side to the four queues a band of one memory's height to cross, where two
rows stacked in columns left the router with two and a half times the overflow.

The queue partition's slice pins on its west edge are interleaved by bit, each
group of four holding one bit of slices 0 to 3 at the height of that bit on the
slices' east edges, so that the buses run straight east over the slices.

The buses between the slices and the queue partition run east over the slices
on M6, the only horizontal layer that the top has there, and are registered at
both ends with repeaters in the channels. Each slice has about 283 such wires
(issue 130, two result channels of 74, five space flags), so about 850 cross
slice 3. The first estimate gave slice 3 about 1,290 usable M6 tracks, which
the buses would fill to about 66%. The top's global route must show this
before the floorplan is fixed, and the floorplan is changed if M6 over slice 3
is above about 70%. On the finished outline slice 3 is 146.9 um tall, 2,295 M6
tracks, and the top's global route of 2026-12-22 20:37 put 428 to 478 wires on
them at three cuts across the slice, 18.6% to 20.8% of the tracks.

Layers and power
----------------

.. list-table::
   :header-rows: 1

   * - level
     - signal layers
     - supply pins
   * - ``adu_slice``
     - M1 to M5
     - M5
   * - ``adu_queue``
     - M1 to M6
     - M6
   * - ``adu_top``
     - M1 to M7
     - M8 and M9 mesh, bumps on M9

The top's M8 and M9 mesh reaches the partitions' supply pins through via
stacks. VDD and VSS are fed from bumps on a staggered array with 40 um between
bumps of one net, 52 for ``VDD`` and 51 for ``VSS`` over the die. Each bump is
modelled as feed points on the M9 straps under its 16 um pad. The queue
partition's memories draw 8 x 3 mW = 24 mW, 1.1 W/mm2 over the partition and
several times that in the row of about 119 x 34 um where they stand, so the
mesh is densest over the partition, with four M8 and four M9 straps every
10.8 um. The M8
straps are also doubled over the top's south strip, where the port registers
and FIFOs stand densely along the die's south edge, below the first row of
ground bumps.

The sensor has its own supply ``VDDQ`` at core voltage, fed from a bump on a
site of its own by a dedicated strap. Its sense pin ``VSENSE`` is joined to
the VDD grid at the macro.

The static drop on VDD, VSS and ``VDDQ`` is limited to 2%. Since the drops of
the levels add, the limit is shared as 1.5% at the top and 0.5% in each
partition. Besides the cells' power from the workload's activity, each 128x64
memory adds 3 mW, each 32x46 memory 1.5 mW (4.5 mW a slice) and the sensor
0.4 mW.

Clocking
--------

The unit has one clock ``clk``, 850 MHz (1.176 ns) in the functional mode
``func``. In the scan shift mode ``shift`` (``scan_en`` = 1, ``test_mode`` = 1)
it runs at 100 MHz (10 ns). ``clk`` enters on the west edge.

Each partition builds its own clock tree, with its buffers and clock flops in
LVT. The top's tree reaches each partition's clock pin earlier by that
partition's insertion delay, so that the top's port registers and the
partitions' boundary registers agree within 30 ps. The insertion delays are
taken from each partition's built tree, as the mean clock arrival at the
registers next to its ports, which is written with each timing view. Each partition's clock runs from the west edge on a
buffer chain of its own, and delay stages at the head of each chain set its
arrival, since the top's register tree spans the die's width and arrives
about 610 ps after the clock pin at SS.

Every register with an enable is clock-gated through ``adu_clock_gate``, whose
test enable is ``scan_en``, so that every gate is open during shift.

Scan
----

Every flop is a scan flop, except the two flops of the reset synchronizer.
Each partition has 4 chains and the top's own logic 4, which gives 24 chains
at the top's pins. The chains are stitched by placement at each level. Their
ports are given in the chapter Integration notes, section Scan.

Timing targets
--------------

Setup is signed off at the SS corner (0.63 V, 100 C) and hold at FF, with 5%
OCV, 35 ps setup uncertainty and 10 ps hold uncertainty, in both modes.

Core ports have 470 ps of input and output delay and accelerator ports 590 ps,
with a ``BUFx2_ASAP7_75t_R`` driver on inputs and loads of 4 fF on core ports
and 8 fF on accelerator ports. Inside the top this leaves 671 ps from a core
pin to its port register or back, and 551 ps on the accelerator ports,
including the path by which ``accM_cmd_ready`` pops the port FIFO.

Every partition port is registered inside the partition, next to its pin, and
the top's wires between partitions carry repeaters but no register. The
period is divided as 0.3 inside each partition and 0.4 on the top's wire, so
each partition port is budgeted at 0.7 of the period (823.2 ps) of external
delay, counted from the mean clock arrival at the partition's boundary
registers. The first estimate, which put the longest bus at about 250 ps and
each port at about 710 ps, is replaced by this split. On the finished top the
longest buses, between slice 0 and the queue partition, take 378.2 ps and
433.8 ps of the top's 470.4 ps. The budgets stand in each partition's own
configuration and are derived in the chapter Partition budgets.

LVT cells may be used freely, and SLVT cells are at most 28% of each level's
cells. The cell counts, utilization and slack reached are set from the first
synthesis and recorded with the runs. The memories' Liberty models are for one
typical corner only, so timing through the memories is an estimate.

RTL freeze
----------

The RTL is frozen at commit 8b7937f. A later change to ``rtl/`` needs a reason
from a report, a review or a failing test, given in its commit message. One
change has been made since: commit 1a42b66 makes the top's two assertions judge
only once reset has acted, since the gate-level runs of sign-off failed on them
at the first clock edge. Synthesis removes both assertions, so the netlists do
not change.

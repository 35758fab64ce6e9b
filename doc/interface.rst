Interface
=========

``adu_top`` has one clock, ``clk``, and every port except ``rst_n`` is
synchronous to its rising edge. Each of the eight cores has a command port
with valid and ready and a write-back port with valid only. Each of the four
accelerators has a command port with valid and ready and a result port with
credits. Accelerators 0 to 3 are the hash lookup, checksum, pattern match and
crypto units. Slice S serves cores 2S and 2S+1, and a thread belongs to one
core.

Ports
-----

The input and output delays, drivers and loads of the core and accelerator
ports are given in the chapter Specification, section Timing targets.

.. list-table:: Core N, N = 0 to 7
   :header-rows: 1

   * - port
     - direction
     - width
     - timing
     - meaning
   * - ``coreN_cmd_valid``
     - in
     - 1
     - core input delay
     - a command is presented
   * - ``coreN_cmd_ready``
     - out
     - 1
     - core output delay
     - the unit can take a command in this cycle
   * - ``coreN_cmd_data``
     - in
     - 128
     - core input delay
     - command, see Command format
   * - ``coreN_wb_valid``
     - out
     - 1
     - core output delay
     - a write-back is present, with no back-pressure
   * - ``coreN_wb_data``
     - out
     - 64
     - core output delay
     - result value
   * - ``coreN_wb_reg``
     - out
     - 6
     - core output delay
     - destination register
   * - ``coreN_wb_thread``
     - out
     - 3
     - core output delay
     - thread within the core

.. list-table:: Accelerator M, M = 0 to 3
   :header-rows: 1

   * - port
     - direction
     - width
     - timing
     - meaning
   * - ``accM_cmd_valid``
     - out
     - 1
     - accelerator output delay
     - a command is presented
   * - ``accM_cmd_ready``
     - in
     - 1
     - accelerator input delay
     - the accelerator can take a command in this cycle
   * - ``accM_cmd_data``
     - out
     - 128
     - accelerator output delay
     - issued command, see Issued command format
   * - ``accM_res_valid``
     - in
     - 1
     - accelerator input delay
     - a result is present
   * - ``accM_res_data``
     - in
     - 80
     - accelerator input delay
     - result, see Result and write-back formats
   * - ``accM_res_credit``
     - out
     - 1
     - accelerator output delay
     - one pulse returns one result credit

.. list-table:: Clock, reset and scan
   :header-rows: 1

   * - port
     - direction
     - width
     - timing
     - meaning
   * - ``clk``
     - in
     - 1
     - reference
     - clock, 1.176 ns in mode ``func``, 10 ns in mode ``shift``
   * - ``rst_n``
     - in
     - 1
     - asserted asynchronously, released through a synchronizer
     - reset, active low
   * - ``scan_en``
     - in
     - 1
     - held in each mode
     - scan shift enable, 1 in mode ``shift``, 0 in mode ``func``
   * - ``test_mode``
     - in
     - 1
     - held in each mode
     - test mode, 1 in mode ``shift``, 0 in mode ``func``
   * - ``scan_in``
     - in
     - 24
     - mode ``shift``
     - scan chain inputs
   * - ``scan_out``
     - out
     - 24
     - mode ``shift``
     - scan chain outputs

Command format
--------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - [127:125]
     - target
     - 0 to 3 accelerator, 7 configuration, 4 to 6 reserved
   * - [124:122]
     - thread
     - thread within the core
   * - [121:116]
     - ``rd``
     - destination register
   * - [115]
     - source valid
     - ``rs`` names a source register whose value operand A carries
   * - [114:109]
     - ``rs``
     - source register
   * - [108:104]
     - opcode
     - passed to the accelerator
   * - [103:64]
     - operand B
     - passed to the accelerator
   * - [63:0]
     - operand A
     - the value of ``rs`` as the core read it, replaced by the unit where
       the core's value may be out of date

Every command gets exactly one result, which is written back to the core that
sent it with the command's thread and ``rd``.

Issued command format
---------------------

The command on ``accM_cmd_data`` carries a 16-bit return tag above the
112-bit payload.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [127:126]
     - slice
   * - [125]
     - channel (core within the slice)
   * - [124:122]
     - thread
   * - [121:116]
     - ``rd``
   * - [115:112]
     - zero
   * - [111:109]
     - target
   * - [108:104]
     - opcode
   * - [103:64]
     - operand B
   * - [63:0]
     - operand A, after any replacement

The command comes from core 2 x slice + channel.

Result and write-back formats
-----------------------------

.. list-table::
   :header-rows: 1

   * - port
     - bits
     - field
   * - ``accM_res_data``
     - [79:64]
     - return tag, exactly as received in [127:112] of the command
   * - ``accM_res_data``
     - [63:0]
     - result value
   * - ``coreN_wb_data``
     - [63:0]
     - result value
   * - ``coreN_wb_reg``
     - [5:0]
     - ``rd`` of the command
   * - ``coreN_wb_thread``
     - [2:0]
     - thread of the command

Handshakes
----------

A command port transfers a command in a cycle in which valid and ready are
both high. Once valid is high, valid and data stay stable until the transfer.
The unit keeps this rule on the accelerator command ports and the cores must
keep it on the core command ports. A ready may rise or fall in any cycle,
whether valid is high or not.

The write-back port has no ready. A write-back is present in each cycle in
which ``coreN_wb_valid`` is high, and the core must take it.

A thread's commands are presented in program order. A command presented in
cycle *t* must carry register values that include every write-back driven on
that core's write-back port in cycle *t-1* or earlier. This is the core timing
rule. Later write-backs are covered by the unit, which replaces operand A when
the source-valid bit is set.

Credits
-------

Each accelerator holds ``RESULT_CREDITS`` (8) result credits after its own
reset. It may raise ``accM_res_valid`` only while it holds a credit, and it
spends one for each result. An accelerator may return its results in any
order. The unit returns one credit by a one-cycle pulse
on ``accM_res_credit`` for each result that leaves its result buffer, at most
one per cycle. A credit returned by a pulse in cycle *p* may be spent from
cycle *p*. The unit sends no pulses at start-up or during reset. An
accelerator that leaves its own reset after the unit still starts with its 8
credits. An accelerator must never be reset without the unit.

The accelerator command port is driven from a FIFO of ``ACC_PORT_FIFO_DEPTH``
(4) commands. ``accM_cmd_valid`` is high whenever the FIFO holds a command, and
the head stays on ``accM_cmd_data`` until it is taken. The accelerator may hold
``accM_cmd_ready`` low for any number of cycles. Commands then wait in the
unit, and none is lost or reordered.

Configuration
-------------

A command with target 7 is a configuration command. It is parked, issued and
answered like any other command, so its ``rd`` is scoreboarded and its reply is
written back like any result.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - [127:125]
     - target
     - 7
   * - [124:109]
     - thread, ``rd``, source valid, ``rs``
     - as for any command
   * - [108:104]
     - opcode
     - 1 writes, every other value reads
   * - [103:72]
     - operand B
     - ignored
   * - [71:64]
     - operand B
     - register address
   * - [63:0]
     - operand A
     - write data, after any replacement

A read replies with the register's value, a write with zero. A command to a
reserved target (4 to 6) is not decoded. It replies with zero and sets the
sticky target error.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - contents
     - reset
   * - 0x00
     - ID
     - read only
     - 64'h0000_0001_4144_5501
     - the same
   * - 0x01
     - CONTROL
     - read and write
     - [0] alarm response enable, [1] forced throttle, other bits read 0
     - 0x1
   * - 0x02
     - STATUS
     - read, write 1 to clear
     - [0] alarm live (read only, the registered alarm), [1] sticky alarm,
       [2] sticky target error, other bits read 0
     - 0x0, with [0] following the alarm
   * - 0x03
     - TEMPERATURE
     - read only
     - [9:0] the filtered temperature word, other bits read 0
     - 0x0
   * - 0x04
     - ALARM_COUNT
     - read, any write clears
     - [31:0] rising edges of the registered alarm, saturating at
       0xFFFF_FFFF, other bits read 0
     - 0x0
   * - 0x05
     - SCRATCH
     - read and write
     - [63:0]
     - 0x0
   * - others
     -
     - read 0, write ignored
     - no error
     -

The sticky alarm is set in every cycle in which the registered alarm is high.
A rising edge is a cycle in which the registered alarm is high after a cycle in
which it was low. The registered alarm is not reset, so an alarm that is
already high when reset ends counts no edge. An access acts on its register 6
cycles before its reply is on the core's write-back port. A read returns the register's value before any change made in the same
cycle. A write to a read-only register is ignored.

Where a hardware event and a clearing write meet in one cycle, the event wins.

.. list-table::
   :header-rows: 1

   * - register
     - event and write in one cycle
     - result
   * - STATUS[1]
     - alarm high, write of 1 to bit 1
     - bit stays set
   * - ALARM_COUNT
     - rising edge, any write
     - count becomes 1

A reserved-target command acts on STATUS[2] in the cycle in which the
configuration block takes it, like an access, so it and a clearing write act
in the order in which they reach the block.

Sensor interface
----------------

The sensor ``u_sensor`` is inside ``adu_top``. Its ``droop_alarm`` output is
high while a supply droop is sensed and changes 200 ps after a rising edge of
``clk``. The registered alarm is readable as ``STATUS[0]``. With
``CONTROL[0]`` set it throttles issue, as does ``CONTROL[1]`` alone. While the
throttle is active the unit issues at most one command per cycle in total, and
each slice issues in one cycle of four.

Its 10-bit ``temp_word`` output is asynchronous. The unit synchronizes each
bit in two stages. A value that first appears at the synchronizers' outputs in
cycle *n* and holds through cycle *n+3* is readable in TEMPERATURE from cycle
*n+4*, and a value that holds for fewer cycles is never readable.

Throughput and latency
----------------------

The bench prints the named figures. Cycle counts are given for no contention,
through empty queues and with ``rs`` not pending, unless a line says
otherwise.

.. list-table::
   :header-rows: 1

   * - item
     - guarantee
     - figure
   * - command intake
     - a core port takes up to one command per cycle, and a slice accepts up
       to one per cycle from its two cores together
     -
   * - issue
     - one command per cycle from each slice, 4 per cycle for the unit when
       threads are independent, each core's commands are spread evenly over
       the four accelerators (each group of four consecutive commands of a
       core, counted from its first, names every accelerator once) and each
       accelerator takes one per cycle, at
       least 3,990 per 1,000 cycles over a steady window
     - ``issue_per_kcycle``
   * - write-back
     - one result per cycle on each core port, 4 per cycle for the unit when
       threads are independent, at least 3,990 per 1,000 cycles
     - ``writeback_per_kcycle``
   * - command latency
     - 9 cycles (limit 11) from the transfer at the core port to the first
       cycle in which ``accM_cmd_valid`` shows the command, for a lone command
       at any slot phase
     - ``cmd_latency_cycles``
   * - result latency
     - 6 cycles (limit 7) from ``accM_res_valid`` high to ``coreN_wb_valid``
       showing the result
     - ``result_latency_cycles``
   * - dependent command
     - 10 cycles from ``accM_res_valid`` high to the first cycle in which a
       parked command waiting on that result is on its accelerator's command
       port. The result is broadcast in the slice in cycle 4, the command is
       selected in cycle 5 and takes 5 cycles from select to the port.
     -
   * - alarm
     - at most 4 cycles from edge E, after which ``droop_alarm`` rises, to
       the first cycle *i* from which total slice issue is at most one per
       cycle, at every slot phase. It is measured at the accelerator ports,
       where a command issued in cycle *i* appears in cycle *i+3*, less that
       offset.
     - ``alarm_throttle_cycles``
   * - credit return
     - a result on the port in cycle *r* returns its credit on
       ``accM_res_credit`` in cycle *r+4* at the earliest, later if it waits
       for its core channel or behind the pulses of results released before
       it or with it
     -

Reset
-----

A reset empties the unit, restores its credits and sets every register to its
reset value. Commands and results in flight are lost, so cores and
accelerators are reset with the unit. ``rst_n`` must stay low for at least
three rising edges of ``clk``, which clear every partition's state. From the
second rising edge after ``rst_n`` falls until the release below, every ready, valid and credit output is low and
every core and accelerator input is ignored, so no port accepts a transfer
while the logic behind it is in reset.

The release runs from ``rst_n`` through two synchronizer stages, one fan-out
flop and one partition pin flop to the ready flops. Edge 1 is the first rising
edge at which the synchronizer samples ``rst_n`` high, and cycle *n* follows
edge *n*. The unit's logic leaves reset in cycle 4. The partitions take the
top's slot count through their pin flops, so the issue slot T that they use
is 0 in cycles 4 and 5 and (c - 5) mod 4 in cycle *c* from cycle 5 on. The
cycles below follow from that path. The reset run measures each of them, with
a transfer in the first cycle that the table gives.

.. list-table::
   :header-rows: 1

   * - port
     - during reset
     - first transfer after the release
   * - ``coreN_cmd_ready``
     - low
     - high from cycle 6, so a command can transfer in cycle 6
   * - ``coreN_cmd_valid``, ``coreN_cmd_data``
     - ignored
     - cycle 6
   * - ``coreN_wb_valid``
     - low
     - with the first result
   * - ``accM_cmd_valid``
     - low
     - cycle 15 at the earliest, for a command transferred in cycle 6
   * - ``accM_cmd_ready``
     - ignored
     - with the first command
   * - ``accM_res_valid``, ``accM_res_data``
     - ignored
     - a result is taken from cycle 4
   * - ``accM_res_credit``
     - low
     - with the credit of the first result (see Throughput and latency)

Ordering and conflicts
----------------------

Where two requests meet on one register, resource or port, the outcome is as
follows.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - two commands of one thread with the same ``rd``
     - the second waits at its input buffer head, with the commands behind
       it, until the first one's result is broadcast, and may be accepted
       from the cycle after that broadcast
   * - a command that reads ``rs`` while a command that writes ``rs`` is parked
       or in flight
     - the reader is parked and waits, then captures the result when it is
       broadcast and issues with it
   * - a command presented while the write-back of its ``rs`` is on its way to
       the core
     - operand A is replaced by the youngest such result (Specification,
       section Write-back queue and window)
   * - a command stalled at the core port with ready low while its ``rs`` is
       written back
     - the stalled command is watched, and the transfer carries the youngest
       result into the unit
   * - two slices writing into one accelerator's queue in one cycle
     - in cycle *c*, from cycle 5 on, queue M takes slice (M - c) mod 4 first,
       which is slice (M - T - 1) mod 4 with the issue slot T of that cycle,
       the slice that preferred M when the commands then arriving were
       selected. The others follow round-robin, one command per cycle. Cycle
       *c* is cycle 7 of the command path (chapter Specification, section
       Pipeline), so commands transferred at the core ports in cycle *c* - 7
       meet there when nothing holds them, and the first of them shows on
       ``accM_cmd_valid`` in cycle *c* + 2
   * - one slice's commands for different targets waiting in the queue
       partition
     - a command that waits for its queue holds back the later commands for
       its own target. A configuration command that waits for the
       configuration path also holds back the slice's accelerator commands,
       but only while it is the oldest command that the slice has stored, so
       never one that arrived before it (chapter Specification, section
       Input buffers). Up to two commands of one slice for different targets
       are written in one cycle
   * - results of the four accelerators for one core in one cycle
     - round-robin, one result per cycle on the core's write-back port
   * - a configuration reply and results for one core in one cycle
     - the reply goes first, and the results wait in their result buffers
   * - configuration commands from several slices
     - one goes to the configuration block in every other cycle at most,
       round-robin over the slices
   * - commands of both cores of one slice at accept
     - round-robin between the cores, one accept per cycle
   * - a configuration write and a hardware event on one register in one cycle
     - the event wins (see Registers)
   * - a configuration read and a hardware update of one register in one cycle
     - the read returns the value before the update
   * - configuration commands, of one thread or of different threads
     - executed in the order in which they reach the configuration block,
       which within one slice is that slice's issue order and across slices
       is free, so a thread orders two of its own configuration commands
       only through a register dependence
   * - results of different threads
     - the order is free
   * - results of one thread
     - written back in the order that the dependences impose and otherwise
       free, so a result is never written back before that of an earlier
       command of the thread with the same ``rd``
   * - commands at one accelerator
     - commands from one slice arrive in the order in which that slice issued
       them, which is not program order, and the order across slices is free

Design review
=============

Before design work began, the plan and the requirements alone were given to
reviewers who had no part in the plan. They worked concrete cases through it
cycle by cycle, recomputed its area, pin, timing, power and routing budgets,
and reported only faults that they could show with a failing case. Findings
R1 to R9 came from that review, and cases 1 to 4 from a second review of the
fixed plan. Item 5 records a later change to the queue partition, made when
the sustained workload run fell short of its figure, and items 5.1 to 5.5 the
review of that change, given the requirements and the specification alone.
Items 5.6 and 5.7 came from a review of item 5.2 against the RTL. Every fix
below is part of the specification. Any later change to the architecture is
reviewed in the same way.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A command held before accept, behind a thread at its limit, outlives
       the fixed write-back window and issues with the old value of its
       source.
     - high
     - An input buffer for each core port inside the slice, whose commands
       follow every broadcast. The window covers only the fixed path into the
       buffer.
     - pipeline model, hazards run (a command waits at a full thread while
       its source's write-back passes)
   * - R2
     - Thread 0 sends A and B, both writing r5, then C reading r5. C takes A's
       result from the window while B's write is pending.
     - high
     - The scoreboard is checked first, with this cycle's broadcasts already
       cleared, and a captured or window value is used only when ``rs`` is not
       pending.
     - pipeline model, hazards run (A, B and C at every spacing from 0 to 6
       cycles)
   * - R3
     - With exclusive issue slots a lone command misses its slot and reaches
       its port after 12 cycles, a woken command waits for its slot, and
       slices that each use one accelerator issue one command per cycle in
       all.
     - high
     - The slot is only a preference. Each slice has an input FIFO in the
       queue partition, and each queue writes one FIFO head per cycle, the
       slot's owner first.
     - latency run at every slot phase, hazards run (a dependent command
       issues after its source's broadcast), one_acc_per_slice run
   * - R4
     - A configuration reply went straight to the write-back queue and was
       never broadcast, so its ``rd`` stayed pending and the next write of
       that register blocked the core.
     - high
     - Configuration and reserved-target commands pass through the queue
       partition to the configuration block, and every reply returns through
       the core channel arbiters like a result.
     - config run (a reply read into a register, then read and overwritten,
       for each target 4 to 7)
   * - R5
     - With one active core per slice, 4 write-back credits over a 5-cycle
       loop allow 3.2 results per cycle, and in-order result buffers block
       behind a busy channel.
     - medium
     - The write-back queue needs no credits, and a buffered result leaves as
       soon as its channel is free.
     - four_cores and workload runs with varied accelerator latencies
       (``writeback_per_kcycle``)
   * - R6
     - A one-cycle drop of ``accM_cmd_ready`` reaches the queue three
       registers later, with two commands already sent to a one-entry stage.
       ``coreN_cmd_ready`` has the same loop.
     - high
     - A 4-entry port FIFO beside each accelerator command port, popped by
       ready and filled against credits, and a slice input buffer sized to
       the core port's ready loop.
     - ready_drop run (single-cycle drops and random bursts)
   * - R7
     - The queue partition's memories draw 2.5 W/mm2, which gives about 2%
       static drop at the top with bumps 50 um apart, over its 1.5% share.
     - high
     - Bumps 40 um apart for each net, modelled as feed points under each
       pad, a dense M8 and M9 mesh over the queue partition, and the
       ``VDDQ`` bump on a site of its own.
     - signoff ir check at the top (1.5%) and at each partition (0.5%),
       and the own drop check of the top with each partition's current
       spread over its supply pins (``make check-measure``)
   * - R8
     - About 1,070 wires crossed slice 3 on M6, against 1,289 usable tracks
       before the power via stacks.
     - medium
     - Configuration replies and write-back credits no longer cross the
       slices, which leaves about 850. The floorplan is changed if M6 over
       slice 3 exceeds about 70%.
     - the top's first global route, with its congestion map, before the
       floorplan is fixed
   * - R9
     - The alarm reaches the slices' issue registers in exactly 4 cycles, so
       one added register would break the requirement.
     - low
     - None needed. The path is kept free of added registers.
     - alarm run at every slot phase (``alarm_throttle_cycles`` at most 4)
   * - 1
     - A command stalled at the core port with ready low keeps its operand A.
       If the write-back of its source passes and the window closes before
       the transfer, it is accepted with a stale operand.
     - high
     - The port watch compares the stalled command with the window when it
       is first seen and with every broadcast while it waits, and the
       transfer carries the captured value.
     - pipeline model and its variant without the watch, which must fail,
       hazards run with a stall at the core port
   * - 2
     - Slot preference can pass over a ready command for ever while other
       targets have work. Under forced throttle this can hold back the very
       configuration write that ends the throttle.
     - high
     - A pass counter forces the oldest ready entry with room after four
       passes, and a throttled slice in its slot issues its oldest ready
       entry.
     - full run, config run (forced throttle cleared under load), alarm run
   * - 3
     - The unit granted the initial result credits by pulses after its own
       reset, so an accelerator that left reset later lost them and could
       never return a result.
     - high
     - Each accelerator holds its 8 result credits after its own reset, and
       the unit pulses only for results that leave its result buffer, never
       during reset.
     - messages model and its variant with start-up pulses, which must fail,
       reset run with an accelerator released after the unit
   * - 4
     - A 4-entry input FIFO per slice in the queue partition, stopped by an
       almost-full flag, cannot cover its 5-cycle stop loop, so a slice
       cannot issue one command in every cycle.
     - medium
     - Input buffers with credits (``iss_credit``), one credit for each entry
       after reset. Item 5 sets the depth.
     - workload run (``issue_per_kcycle``), one_acc_per_slice and full runs
   * - 5
     - Each slice's input FIFO in the queue partition releases only its
       head, so a head that loses the queue write arbitration holds back
       every command behind it. Two or more heads want the same queue in
       nearly every cycle, the misalignment sustains itself, and the unit
       issues about 2.8 commands per cycle.
     - high
     - An input buffer per slice that keeps one order per target class and
       offers, in every cycle, the pin command to an empty class and the
       oldest stored command for the queue whose slot the slice holds,
       10 entries and 10 credits, owed credit pulses counted and sent one per
       cycle. Configuration replies take their channel first, which removes
       the 32-entry reply FIFO and keeps the partition within its cell
       budget.
     - workload, four_cores, one_acc_per_slice and ready_drop runs
   * - 5.1
     - The boundary chapter promised a credit pulse for each freed entry, but
       a command written straight from the pin register frees none, so a
       partition built to that text would stop a slice after 10 commands.
     - high
     - The text now gives one pulse for each command that leaves, from the
       pin register or from an entry. The RTL already did so.
     - every bench run (a slice that lost credits would hang its threads)
   * - 5.2
     - The queue partition ranks slices by the slot T of the cycle in which
       a command arrives, three cycles after the slices selected with it, so
       the slot holder at a queue is seldom the slice whose preferred command
       is arriving. A random target mix then reaches about 3,720 commands
       per 1,000 cycles, by the review's own model.
     - medium
     - The queue partition registers ``issue_slot`` + 1 and ranks the slices
       by that slot. A command selected in cycle *n* is on the partition's
       pin flop in cycle *n+3*, so (T + 1) mod 4 is exactly the slot of the
       selecting cycle. No flop is added.
     - workload run at seeds 1 to 5 (Verilator), per 1,000 cycles: 3,999,
       3,996, 3,998, 3,995 and 3,999 issued, 3,998, 3,997, 3,998, 3,996 and
       4,000 written back, against 3,986 to 3,993 before the fix. Signoff
       bench, coverage and mutants of ``adu_queue`` and ``adu_top``: every
       run passes, 100% of lines and branches, mutants 27 of 30 and 19 of 20
       (queue partition), 27 of 30 and 18 of 20 (top)
   * - 5.3
     - The throughput guarantee does not state the traffic behind it, and
       with random targets every queue's demand equals its capacity, so no
       finite buffer reaches 4 per cycle.
     - medium
     - The interface now states the figure for each core's commands spread
       evenly over the four accelerators, as the workload run sends.
     - workload run
   * - 5.4
     - The alarm figure is measured at the accelerator ports with a fixed
       offset of 3 cycles from issue, which a stored command breaks.
     - medium
     - The alarm run sends slice S to accelerator S only, so no command is
       stored, and fails as not measurable if any command is late.
     - alarm run
   * - 5.5
     - While a configuration command is the oldest stored command of a
       slice, its slot class is not offered. With four slices holding
       configuration commands, an accelerator command stored behind one is
       written up to 12 cycles after the configuration command became the
       oldest, 7 for the configuration path and 5 for the queue's next slot,
       and 8 cycles more for each further configuration command stored ahead
       of it. The depth argument assumed a wait of at most 3 cycles.
     - low
     - Open. The wait is bounded and nothing starves. A configuration command
       never holds back an accelerator command that arrived before it (item
       5.7). The workload sends no configuration command, so its figure does
       not depend on this wait.
     - full run (configuration under load), workload run (3,995 to 3,999
       issued and 3,996 to 4,000 written back per 1,000 cycles over seeds 1
       to 5 with items 5.2 and 5.7 fixed), and the mixed-class and
       configuration-flood phases of the one_acc_per_slice run, which check
       only that every command is written back. No run measures the wait.
   * - 5.6
     - The documents put the issue slot T at 0 in cycle 4 and one higher in
       every cycle, but the slices and the queue partition take the top's
       count through their pin flops, so the slot they use is 0 in cycles 4
       and 5 and (c - 5) mod 4 in cycle *c* from cycle 5 on. The interface's
       rule that queue M takes slice (M - T - 1) mod 4 first then names the
       wrong slice in every contended cycle from cycle 5. In cycle 20, for
       example, the RTL's partition slot U is 0 and queue 3 takes slice 3
       first, where the text named slice 2.
     - medium
     - T is defined as the partitions see it, one cycle after the top's
       count, and U is (T + 1) mod 4 in every cycle. The chapter
       Specification (sections Wakeup and select, Partition slot, Issue slot
       and Reset), the chapter Interface (section Reset, and the ranking row
       of Ordering and conflicts, now in cycle numbers) and the chapter
       Partition boundaries are corrected. RTL unchanged.
     - slot_phase run. Lone commands of all four slices, or of the slot
       holder and the slice on either side of it, are transferred in one
       cycle and meet at queue M in cycle *c*, at every queue and slot phase,
       before and after a reset that ends two cycles later in the bench's
       count of four. Slice (M - T - 1) mod 4 must show first, in cycle
       *c* + 2, and every other one later. All 96 meetings pass on the
       current RTL. A copy of the RTL outside the repository whose partition
       slot takes ``issue_slot`` without the increment of commit f41d96e
       fails each of the first 20 meetings, from "queue 0, slices met in
       cycle 25 after the release with slot T 0: slice 0 shown first in
       cycle 27, expected slice 3 in cycle 27", and the run stops at the
       bench's error limit. Signoff bench of ``adu_slice``, ``adu_queue``
       and ``adu_top`` with slot_phase and config_order in their lists: every
       run passes.
   * - 5.7
     - The input buffer chose the class of its stored offer by the oldest
       eligible stored command, not the oldest stored command as the text
       said, so a configuration command could hold back an older
       accelerator command of its slice. A for queue 1 reaches slice 0's
       buffer in cycle 2, a configuration command C in cycle 3 and B for
       queue 2 in cycle 4, while the other slices want every queue and the
       configuration path is busy until cycle 7. In cycle 5 slice 0 holds
       queue 1's slot and A is its oldest command, yet C was offered, and A
       was written in cycle 9. Behind a configuration command arriving in
       every other cycle, A waited until the last of them had left, in cycle
       49 after twenty.
     - medium
     - The input buffer holds back the slot's class only when the oldest
       stored command is a configuration command, or the pin command when
       nothing else is stored (commit 9c03c47, one condition in the choice
       of the next offer). An accelerator command is thus never held back by
       a younger configuration command. The chapter Specification (section
       Input buffers) states the rule and bounds the remaining wait, the
       interface's row on one slice's commands for different targets follows
       it, and item 5.5 is narrowed to configuration commands that arrived
       first. In the case above A is now written in cycle 5 and B, which
       arrived after C, in cycle 10, and behind the stream A is written in
       cycle 5.
     - config_order run. Slices 1 to 3 park four configuration reads each
       in their input buffers, which keeps the configuration path busy, and
       then send one lone command in every cycle for the queue whose slot
       they hold when it arrives, so every queue has its slot holder's
       command in every cycle except slice 0's. Slice 0 sends A for queue 1
       on the partition's pin flop in cycle *a*, then a configuration read
       C in *a* + 1 and B for queue 2 in *a* + 2, or eight reads in every
       other cycle behind A, at each of the four slot phases of *a*. A must
       be written by the first cycle from *a* on in which slice 0 holds
       queue 1's slot, at most *a* + 3, and B by cycle *n+8k+4* with *k* = 1,
       where *n* is the first cycle in which C is the oldest stored command
       (chapter Specification, section Input buffers). A queue
       keeps the order of its writes, so each is checked against the slot
       holders' commands written into its queue after its bound, which must
       show after it. Every episode passes on the current RTL, and A shows
       2 cycles after its bound in each. A copy of the RTL outside the
       repository with the buffer's old condition (the oldest eligible
       command's class, as before commit 9c03c47) fails the episodes whose
       slot phase puts queue 1's slot after C is stored. With U = 2 in cycle
       *a* (cycle 202 after the release) A was due by cycle 205 and shown in
       211, after a command written in 208, and with U = 3 it was shown 22
       cycles after its bound. Behind eight reads it was shown 40 and 41
       cycles after its bound. With U = 0 and 1 A leaves before C is stored,
       and both rules pass. The
       one_acc_per_slice and full runs reach the rule too but pass with
       either rule. Signoff bench of ``adu_slice``, ``adu_queue`` and
       ``adu_top`` with the run: every run passes. Signoff bench, coverage
       and mutants of ``adu_queue`` and ``adu_top`` with the change, before
       this run: every run passes, 100%
       of lines and branches, mutants 27 of 30 and 19 of 20 (queue
       partition), 27 of 30 and 18 of 20 (top).


Bench runs for surviving mutants
--------------------------------

Signoff's mutant check left nine survivors at the three levels with the
runs above. The runs below were extended or added for them. Each was run on
the current RTL and on a copy of the RTL outside the repository with the
mutant's change put back by hand. The copy is not kept.

The pass_counter run repeats its sixteen episodes with the configuration read
C parked in pool entry 11. Eleven commands from threads 1 to 3 of both cores
first wait in entries 0 to 10 on held results of accelerator 3, so entry 11 is
the lowest free entry when C is accepted, and they stay parked until the eight
woken entries have issued. The check is that of the first episodes: C is
passed over at most four times, and the order fits one preferred target and
one starting pass count. On the current RTL every episode passes. With bit 0
or bit 1 of entry 11's preferred-target match inverted, passes over C are not
counted, and 14 of the 16 episodes fail ("slice 0 passed over its oldest ready
entry 5 times").

The same run then parks ten commands in each slice, twice, behind three held
sources. Their targets by age are 2, 3, 2, 0, C, 0, 1, 1, 0 and 3, and the
results are released so that the first select prefers target 0. A channel
broadcasts one result per cycle, so the third source's two entries are ready
a cycle after the others. For every starting pass count the specification
gives an order that no pool reaches if it counts an issue of the oldest ready
entry as a pass. On the current RTL all eight episodes fit with preferred
target 0. With every preferred issue counted as a pass (the survivor on the
pool's ``passed``, which is in slice 0 at the top), put back in every slice,
all eight fail, both of slice 0's among them ("slice 0 issued ten ready
entries in an order that no preferred target and pass count explain").

The buffer_drain run fills the input buffer of slice 0 or 1 in the queue
partition behind two or three configuration reads. The other slices park six reads each,
which keeps the configuration path busy, and hold the tested queue with their
slot commands around the arrival of its first command. While a read is the
oldest stored command nothing else stored leaves, so the commands for the
queue take the free entries in order of arrival and drain one per cycle once
the reads have gone. The oldest eligible stored command is offered in every
cycle and nothing else wants the queue, so the drained commands must show at
the accelerator port in consecutive cycles. A queue keeps the order of its
writes, so the bench's order check at the port also sees a command that
leaves ahead of an older one of its class. In eight episodes for each of
slices 0 and 1, eight commands for queue 3 drain past entries 7 and 8. In 112
more episodes four commands of slice 1 for queue 2 drain while a command for
queue 3 arrives at one of 14 later cycles and leaves from the pin flop. All
128 episodes pass on the current RTL. With entry 7 of class 3 left out of the
offered class in slice 1's buffer, all eight of its long episodes fail
("accelerator 3 order: id 319 after id 320 of core 2"). With bit 9 of the
rest mask inverted for entry 8 in slice 0's buffer, the next command is not
offered for a cycle and all eight of slice 0's long episodes fail ("slice 0's
8 commands for queue 3 not shown in consecutive cycles"). With entry 5 read as
absent from the offered class in slice 1's buffer while the pin command
leaves, three episodes fail ("slice 1's 4 commands for queue 2 not shown in
consecutive cycles while a command for queue 3 left beside them"). In those
three the fourth command sits in entry 5 and the command for queue 3 arrives
in the cycle in which the third leaves.

Signoff's bench and mutant checks were run at each level before and after
these runs, with the same draw of mutants.

.. list-table::
   :header-rows: 1

   * - level
     - caught before, all and control
     - caught after, all and control
     - survivors after
   * - ``adu_queue``
     - 27 of 30, 20 of 20
     - 29 of 30, 20 of 20
     - entry 9 left out of the test for the oldest stored command at entry
       4 in slice 1's input buffer
   * - ``adu_slice``
     - 28 of 30, 19 of 20
     - 30 of 30, 19 of 20
     - the ready history's reset in the slice input buffer
   * - ``adu_top``
     - 29 of 30, 18 of 20
     - 30 of 30, 19 of 20
     - ``committed == DEPTH`` stuck at 1 in the ready of a slice input
       buffer

The survivor in the queue partition's input buffer leaves entry 9 out when it
decides whether entry 4 holds the oldest stored command. It changes the
outcome only while entry 9 holds the oldest stored command and entry 4 the
next oldest. If entry 4 then holds a configuration command and entry 9 an
accelerator command whose queue its slot holder claims, the buffer holds back
the slot's class as if the configuration command were the oldest, so the
accelerator command waits past its slot. It is not equivalent. Entry 9 is
written only while entries 0 to 8 are in use, and entry 4 must then be
emptied and written again while entries 0 to 3 stay in use and the command in
entry 9 outlasts every other older one. None of the runs above builds that
history. A monitor in a copy of the bench counted no cycle with an
accelerator command in entry 9 as the oldest and a configuration command in
entry 4 as the next oldest over their whole list.

The buffer_refill run builds that history in slice 1's buffer. A lone read of
slice 1 finds the configuration path idle and leaves from the pin flop in the
cycle in which it arrives, so its reply gives the block's fixed delay. The
other slices then keep the path busy with reads of their own, and slice 1's
reads leave one in every eighth cycle. Ten reads fill entries 0 to 8, three
more take entries 1 to 3 once the reads there have left, X for queue K takes
entry 9, and the read C takes entry 4 once the read there has left. When the
last read ahead of X leaves, X is the oldest stored command and C the next
oldest. The other slot holders of queue K write a command into it in each of
their slots, so X can be written only in a slot of slice 1. By the chapter
Specification (section Input buffers) it must be written in the first of them
from the second cycle after that read left. The bench finds that cycle from
the read's reply and checks that X shows before every command written into
queue K after it. Twelve episodes cover every queue at every slot phase,
except the four in which X arrives in its own slot and leaves from the pin
flop.

On the current RTL all twelve episodes pass with X written in the cycle in
which it is due, and a monitor in a copy of the bench saw X in entry 9 as the
oldest and C in entry 4 as the next oldest stored command in each of them.
With entry 9 left out of the test for entry 4 in slice 1's buffer, all twelve
fail with X written 8 cycles late, the first with "buffer refill: X for queue
0, due by cycle 131 after the release, shown in cycle 141 after a command of
slice 2 written in cycle 134". Signoff's checks with the run added to every
level's list of runs gave the following, with the same draw of mutants as
above. The bench runs together take 5.4 to 6.6 seconds at each level.

.. list-table::
   :header-rows: 1

   * - level
     - signoff run, 2026-12-24
     - bench and coverage
     - mutants caught, all and control
     - survivors
   * - ``adu_queue``
     - 14:48, bench, coverage and mutants
     - every run passes, 100% of lines and branches
     - 30 of 30, 20 of 20
     - none
   * - ``adu_slice``
     - 14:59, bench and mutants
     - every run passes
     - 30 of 30, 19 of 20
     - the ready history's reset in the slice input buffer
   * - ``adu_top``
     - 15:02, bench and mutants
     - every run passes
     - 30 of 30, 19 of 20
     - ``committed == DEPTH`` stuck at 1 in the ready of a slice input
       buffer

The survivor in the slice input buffer drops the reset of the ready history,
the last three values of ``chK_cmd_ready``. The chapter Interface (section
Reset) keeps ``rst_n`` low for at least three rising edges, and the release
runs through the synchronizer, the fan-out flop and the pin flop, so the
slice's registers see reset at five or more consecutive edges. Ready is held
low from the first of them and the history shifts it in at every edge, so the
history is zero when reset ends, as it is with its reset. The mutant is
equivalent for every reset that the specification allows. The reset run
includes the shortest one, and a monitor in a copy of the bench found the
history zero at every release, with and without the change.

The survivor at the top sets ``chK_cmd_ready`` whenever the buffer head is
accepted, also when the count of held and reserved entries exceeds five. The
count never exceeds five. A transfer enters the buffer in the cycle in which
the ready that allowed it leaves the history, so each entry is counted once,
and ready is set only while the count is below five, or at five when an entry
leaves. The comparison with five is therefore only ever met as equality, where
both versions set the same ready, and the mutant is equivalent. A monitor in a
copy of the bench saw a count of at most five in every run.

Bench run for queue claims
--------------------------

An input buffer's ``queue_wanted`` flags the queues for which its slice has a
command, stored or on the pin flop, and the queue partition registers them as
the claims of the slices that hold each queue's slot two cycles later. The
claims only steer which stored command a buffer offers (chapter
Specification, section Input buffers), and the checks of the other runs bound
orders and waits that hold with either choice of offer.

The queue_claim run builds cases in which the choice shows at the
accelerator ports. Slice S sends P for queue K, which reaches the partition's
pin flop in cycle *a*, and Q for queue J in cycle *a* + 1, where J is the
queue whose slot S holds in cycle *a* and K the one it holds in cycle
*a* + 3. The slot holders of K in cycles *a* and *a* + 1 and the holder of J
in cycle *a* + 1 send commands that arrive in those cycles, so P and Q both
lose and are stored. The holder of K in cycle *a* + 2 has a command C for K in
cycle *a*, so K is claimed for cycle *a* + 2, while the holder of J in that
cycle had nothing for J. S holds neither queue in cycle *a* + 2, so Q is its
oldest eligible stored command and must be written then. The holder of J in
cycle *a* + 3 writes R into J in that cycle, and a queue keeps the order of
its writes, so the bench checks that Q shows at its port before R. Offering P
instead loses it to the holder of K and leaves Q for the slot of S at J in
cycle *a* + 4, after R.

The claim comes in two kinds of episode. In a pin episode C is on the pin flop
of its slice in cycle *a*. In a stored episode C arrives in cycle *a* - 1,
together with P0 of S for K; S holds K then and writes P0, so C is stored and,
with nothing for K on its slice's pin flop in cycle *a*, claims K as a stored
command alone. The run has 32 episodes, each kind at every slice and every
slot phase, and each episode first checks that its commands were transferred
in their planned cycles.

On the current RTL every episode passes, with Q shown in cycle *a* + 4 and R
in cycle *a* + 5. On copies of the RTL outside the repository, changing one
line of the input buffer module (so all four buffers), the top's and the queue
partition's benches fail this run and pass every other. With the OR of
``queue_wanted`` made an AND no queue is claimed: the 16 pin episodes and the
first 4 stored ones fail, and the bench stops there at its limit of 20 errors.
With the flag cut to its pin term (``queue_wanted = pin_first[3:0]``) the 16
stored episodes fail and the 16 pin episodes pass. A failed episode shows Q in
cycle *a* + 6, after R. Signoff's checks with the run in the last run of every
level's list gave the following on 2026-12-25, with the draw of mutants of the
runs above. With the stored episodes, that run ends at 12 us of simulated time
instead of 11 us; the bench runs of a level together took 5.0 to 6.8 seconds
of wall time, read from the simulator's own report with the three levels'
checks running side by side.

.. list-table::
   :header-rows: 1

   * - level
     - signoff run, 2026-12-25
     - bench and coverage
     - mutants caught, all and control
     - survivors
   * - ``adu_queue``
     - 19:40, bench, coverage and mutants
     - every run passes, 100% of lines and branches
     - 30 of 30, 20 of 20
     - none
   * - ``adu_slice``
     - 19:40, bench and mutants
     - every run passes
     - 30 of 30, 19 of 20
     - the ready history's reset in the slice input buffer
   * - ``adu_top``
     - 19:40, bench and mutants
     - every run passes
     - 30 of 30, 19 of 20
     - ``committed == DEPTH`` stuck at 1 in the ready of a slice input
       buffer

The draw of mutants does not hold these changes, so the counts above do not
show the run at work; the copies of the RTL do.

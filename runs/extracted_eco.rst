ECO stage on extracted wires, and the top's clock balance
==========================================================

This pass changed two things before the levels were built again: the ECO
stage repairs on the routed wires' extraction, and the top's clock tree
balances each partition on the clock's arrival at its boundary registers.
Figures below name the run that made them; times are of 2026-12-21.

Slice on the layout of the pass with the ECO stage
--------------------------------------------------

Before the rebuild, the slice's finished layout of ``runs/eco_pass.rst``
(ECO stage on placement estimates) had its first whole sign-off run (19:31,
23 minutes on 4 cores): 23 checks passed, five open::

    OPEN  lvs          6 of 7 items passed   11 shorts (77 in the first full pass)
    OPEN  electrical   7 of 13 items passed  slew 0.393 ns on 73 pins at SS against 0.32
    OPEN  slack        29 of 36 items passed setup -40.7 ps on 26 endpoints at SS,
                                             hold -22.6 ps on preferred_target[0]
    OPEN  routing      4 of 20 items passed  104 router-rule markers
    OPEN  drc          3 of 5 items passed   4 markers in 2 rules (M4 bend, M4 spacing)
                                             on 36 of the die's 120 windows

drc had found 131 markers on the first full pass's layout. The shorts and
most router markers lie in two places (about 32, 120 um and 47.5, 43.9 um).

ECO stage on extracted wires
----------------------------

The stage now extracts the routed database (the flow's own extraction, as in
the finishing stage) and reads it at both corners before any repair. A net
that a repair changes is estimated on placement; every other net keeps its
extraction. On the slice's routed database, with the same 26 clock-leaf
buffers as before (repairs alone, in a scratch folder, 19:20)::

    before the repairs, on the extracted wires:   setup -16.4 ps   hold -6.7 ps
    after the repairs, changed nets on placement: setup +19.7 ps   hold +5.0 ps
    slew repair: 64 violations, 17 cells resized, 31 buffers in 58 nets
    setup repair: 8 endpoints, 6 resized, 1 buffer
    hold repair: 1,527 endpoints, 1,552 hold buffers

On placement estimates alone the same database had read +62.4 ps before the
repairs. Two tool limits shaped the stage:

- OpenROAD's ``repair_timing`` takes the detailed-routing parasitics source
  whenever the database is routed. That source builds a changed net's tree
  from the global routes, and stopped ``repair_design`` with RSZ-0074 ('found
  route to 1 pins, expected 2', net ``_31912_``, whose driver and one load lie
  in one routing cell), on the saved routes and on a fresh global route
  alike. The stage therefore answers the routed-database check with no while
  the repairs run, so that changed nets take placement estimates.
- OpenRCX takes the router's patch wires off the database that it
  extracts. With the extraction in the stage's own session, the slice's ECO
  router found 685,864 markers at 60% of its first pass (8,498 at the same
  point once the extraction ran in a session of its own, ``flow/extract.tcl``).
- Buffer removal during setup repair merges two nets' global routes, and
  stopped the queue partition's repair with GRT-0703 ('No segment was found
  in the routing that connects to the pin position'), twice, at -200 ps on
  1,368 endpoints. Setup repair in the stage keeps buffers. The slice's
  repair had removed none.
- The setup margin is 10 ps at every level (it was 30 to 50 ps for the gap
  between placement estimates and extraction).

Top clock balance
-----------------

The own measure ``clock_skew`` on the trial top of ``runs/eco_pass.rst``
read the partitions' boundary registers 91 to 184 ps after the mean of the
top's port registers, where the top's own clock-tree report read them within
25 ps of the top's registers beside each partition. Three causes were found:

1. The top's tree took each partition's insertion as the mean of its timing
   view's earliest and latest clock tree path. Those figures span every
   clock pin, the memories' too: on the slice's finished layout (slow corner)
   the view reads 194 to 317 ps, where the registers next to its ports are
   clocked 218 to 276 ps after its pin (mean 226 ps).
2. The views of a stage without extraction estimated the wires before the
   clock was propagated, so the tree's nets took the signal wire RC. On the
   queue partition's routed stage (slow) its boundary registers read 146 to
   201 ps that way, and 254 to 319 ps with the clock propagated first. The
   trial top's slice views came from such a stage (134 to 192 ps).
3. The measure read each partition with its SDC's BUFx4 driver on ``clk``,
   where the top drives the pin with a clock buffer that the top's arrival
   already counts: the slice's boundary registers read 38 ps later on its
   clock-tree stage (269 against 231 ps mean) and 28 ps later on its
   finished layout.

Fixes: each corner's view session writes the min, mean and max clock arrival
at the registers next to the partition's ports (``views/NAME_CORNER.clock``)
with the clock propagated before the wires are estimated, the top's
clock-tree stage balances on those means, and the measure reads a partition
without the SDC's port drivers. On the trial top's placement, with the
slice's figures from its finished layout and stand-in queue figures, the
top's clock-tree stage put 59 delay stages in front of the partitions' feeds
and read every partition within 15 ps of the top's registers beside it at the
slow corner (scratch run, 19:29).

The top's clock-tree stage was then run once more in a scratch folder on the
trial top's placement, with the slice's views from its finished layout of
this pass and the queue partition's views from its routed stage (23:33). It
put 59 delay stages in front of the partitions' feeds and read each partition
within 14 ps of the top's registers beside it at the slow corner and within
18 ps at the fast one. The own measure ``clock_skew`` on that tree, with the
partitions' figures from their clock-tree stages::

    FAIL measure/clock_skew: slow: worst 65.2 ps (limit 30); top port registers 2464,
      mean 618.5 ps, spread -29.4 to +47.6; u_queue boundary -46.9 to +17.7;
      u_slice0 +8.7 to +42.7; u_slice1 +4.8 to +38.8; u_slice2 +31.2 to +65.2; ...
    FAIL measure/clock_skew: fast: worst 49.8 ps (limit 30); ...

against 183.5 ps on the trial top of ``runs/eco_pass.rst``. What is left is
spread, not offset: the top's own port registers span 77 ps at SS, the
queue partition's boundary registers 65 ps (252 to 317 ps) and the slice's
34 ps, each more than the 30 ps limit alone. u_slice2 is balanced against the
top's registers beside it, which are 41 ps after the mean of the top's port
registers. Meeting the limit needs tighter trees at both levels, not a
different offset.

Slice with the ECO stage on extracted wires
-------------------------------------------

The slice's ECO stage ran from its routed database of ``runs/eco_pass.rst``
(20:22 to 22:28, 8 router threads). The repairs matched the scratch run
above. The router stopped with DRT-1231 on ``window_data[93]_reg/SI`` in its
third pass, the pin of the previous rebuild's stop, and routed again from the
start after taking the wires off that cell's nets; it then left 15,223,
4,684 and 2,556 markers after passes 0, 2 and 3 (2,581 in its report). The
finishing stage read setup met at SS (+15.9 ps) and hold -15.8 ps at FF on
its own extraction. Its stamp was renewed by hand for the stage's later
``-skip_buffer_removal``: its setup repair had removed no buffer.

Whole sign-off run (22:31, 26 minutes on 4 cores): 23 checks passed, five
open::

    OPEN  lvs          6 of 7 items passed   13 shorts
    OPEN  electrical   11 of 13 items passed slew 0.3255 ns on 7 pins at FF against 0.32
    OPEN  slack        30 of 36 items passed hold -25.4 ps on preferred_target[1], 31 endpoints at FF;
                                             setup passes at every corner (+15.9 ps at SS)
    OPEN  routing      4 of 21 items passed  127 router-rule markers
    OPEN  drc          3 of 5 items passed   10 markers in 2 rules (8 M4 bends, 2 M4 spacing)
                                             on 36 of the die's 120 windows

Most router markers lie near x 32 um, y 108 to 124 um and at x 51.8 um,
against supply shapes (M3 spacing 28, M4 end-of-line keep-out 25, M2
end-of-line keep-out 15).

The input hold miss comes from the port budgets' reference register, which
the SDC finds when it is read (the mean clock arrival at the registers). The
ECO stage and the finishing stage read the SDC before any parasitics. On the
slice's finished layout, read that way, the path from ``preferred_target[1]``
read +9.5 ps of hold at FF; read after the extraction, -25.4 ps, sign-off's
figure, whose reference register is clocked 38 ps before the capturing one.
Both stages now read the constraints again on the extracted wires; neither
has run since.

The slice's ECO and finishing stages were run again with the constraints read
after extraction (ECO 00:04 to 02:01, one DRT-1231 stop in the third router
pass, again on ``window_data[93]_reg/SI``, routed on the second attempt;
finishing 02:02). The finishing stage read setup +15.2 ps at SS and hold
-14.7 ps at FF on its own extraction. Whole sign-off run (02:04 to 02:30, 4
cores): 23 checks passed, five open::

    OPEN  slack        hold -14.7 ps at FF on a scan link, 40 endpoints,
                       both modes; setup +15.8 ps at SS
    OPEN  electrical   slew up to 0.381 ns on 12 pins at FF (0.357 ns on
                       10 pins at SS) against 0.32
    OPEN  lvs          3 shorts
    OPEN  routing      60 router-rule markers in 10 rule items and 20 shorts,
                       signal wires against VDD and VSS on M3 and M4
    OPEN  drc          6 markers (4 M4 bends, 2 M4 vertical spacing)

The input hold miss is gone: ``preferred_target[1]`` no longer appears. The
hold miss left is on the scan link from
``u_pool.entry_operand[832]_reg/QN`` to ``u_pool.entry_operand[1801]_reg/SI``,
which carries two hold buffers; its capturing register is clocked 87 ps after
the launching one (139 against 227 ps at FF). The ECO stage read hold met
(+5.0 ps) after its repairs, on placement estimates of the nets that it
changed. A second round of the stage, on its own routed wires' extraction,
was added for that reason.

Queue partition
---------------

Its route stage (19:13 to 19:57) ran its one pass and left 47,403 markers,
with setup -131 ps on the global routes. The ECO stage read -201 ps of setup
on the extraction (TNS -51.9 ns, 1,368 endpoints) and -26.3 ps of hold. The
repairs took it to +10.1 ps of setup (421 cells: 385 swapped to a faster
flavour, 36 sized up, 2 buffers), then hold repair left 51 endpoints at
-26.3 ps (RSZ-0064, unable to repair within the margin) and setup at +0.4 ps.
After the slew repair (200 violations, 175 buffers) 84 pins still read up to
0.50 ns at SS on the extraction; the four worst are loads of one 41-load net
(``net9769``, a BUFx10 from placement), whose repair is judged on its
placement estimate.

Its router was held stopped (SIGSTOP) from 21:29 until the slice's router had
ended at 22:28, since the two do not fit in memory together. It then stopped
with DRT-1231 in its first pass on the D pins of two result-buffer registers
(``u_result_buffer1.entry_data[268]_reg``, ``[430]_reg``), and on the next
attempt on the SI pins of two others in ``u_result_buffer3``, each about 10
minutes in. The third attempt stopped at 90% of its first pass (210,051
markers) on ``u_command_queue2.g_stage[0].data[98]_reg/D``, and the stage
ended with DRT-1231, since it allowed three attempts (23:46). It now allows
ten. Every stop was on a register's D or SI pin; the route stage had left
this layout with 47,403 markers after its one pass, and how far that dirt
blocks the pins' access points was not traced.

Not run in this pass: the queue partition's finishing stage and whole run, a
top on these views, the top's whole run, flat timing and the own checks on
finished layouts.

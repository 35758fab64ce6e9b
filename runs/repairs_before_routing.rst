Repairs before detailed routing
===============================

The closure pass left the slice's finished layout with three misses that the
ECO stage had repaired on earlier layouts but could not route again: hold at
the register files' write data, slew on 35 pins and clock slew on one
register. The queue partition's global-route stage had ended with congestion
after its repairs. This pass moves each of those repairs into the
global-route stage, with the margins that extraction takes away, so that the
route stage's wires are the finished ones. Both partitions were built again
from synthesis on 2026-12-23 (times below are of that day).

Causes
------

The slice's whole run of 03:46 on its route-stage layout read::

    fail hold/func/FF: -0.011223 ns (at least 0), g_channel[1].u_input.head_data[108]_reg/QN to g_ram[2].u_ram.u_macro/wdata_in[16]; 30 of 14235 endpoints miss

- Hold. The register files' data, address and enable inputs need about 50 ps
  of hold at every corner. They were repaired at no margin on the global
  routes, and the extracted wires are shorter in delay than the estimates.
- Slew. ``repair_design`` ran at no margin, and the router's detours
  lengthen some nets beyond what the global routes showed (35 pins up to
  0.394 ns at SS against 0.32).
- Clock slew. The tree builder hung one register (``iss_valid_reg``) 67 um
  from its leaf driver, and only the ECO stage's leaf buffers mended it
  (110.7 ps at TT against 60).

Fixes
-----

The global-route stage (``flow/groute.tcl``, procs in ``flow/repair.tcl``):

- buffers every clock leaf whose registers lie more than 40 um from its
  driver before the first global route, so that the router and the repairs
  see the buffer (one leaf in the slice, 61 buffers in the queue partition);
- repairs slew with a fifth of the limit kept (``-slew_margin 20``);
- puts delay cells (``HB1xp67``) in front of the register files' inputs until
  each has 20 ps of hold, and takes a cell out again where the pin's setup
  slack would drop below 10 ps;
- repeats the timing repairs (setup with 10 ps of margin, hold, 5 ps on scan
  inputs, 20 ps on the memories) while setup or more than 1 ps of hold is
  missed, at most three times, and routes the repaired nets incrementally;
- routes the whole design again and repairs once more only where the
  incremental route ends with congestion (GRT-0116).

The finishing stage reads the route stage's database at both partitions, so
the ECO stage's reroute of changed nets, which converged at neither partition
in the closure pass, is out of their build.

Two trial settings were dropped before the stage was committed:

- Clock leaves buffered from 25 um. After a full reroute one gated leaf in
  the slice took a 40 um detour, and hold read -81 ps on its registers.
- Memory delay cells without the setup floor. A cell at the end of a 116 um
  wire to a register-file input took 350 ps at SS, since the wire gives it a
  slow input edge, and setup read -149 ps.

Global routes
-------------

::

    level       stage run        setup      hold      overflow   hold buffers   scan cells   memory cells
    adu_slice   07:42            +5.4 ps    -0.2 ps   0          10             1,345        143
    adu_queue   08:09            +3.4 ps    +0.1 ps   0          894            2,054        377

Both stages read the same figures on the machine before this one (slice
+5.445 and -0.166 ps, queue partition +3.351 and +0.057 ps), where the slice's
database was byte-identical on a rerun. The first round of the slice's hold
repair stopped with RSZ-0066 after 10 buffers at -10.6 ps on a scan input,
and the scan delay cells then met those links. The queue partition needed a
second round: the first left setup -18.9 ps and hold -9.9 ps on input ports,
after the delay cells' legalization had moved other cells by up to 18 um.
Its incremental routes after the repairs ended without congestion, so the
full-route branch did not run.

Detailed routes and whole runs
------------------------------

The slice's router converged by itself in its ten passes (07:49 to 08:44,
8 threads; 1,708 markers after the first pass, then 1,019, 10 and 0). Its
whole run of 09:00 (recorded in ``runs/signoff.csv``) met every timing item
that the route stage had missed::

    item                      03:46 (closure pass)      09:00 (this pass)
    setup at SS               +21.8 ps                  +10.7 ps
    hold at FF                -11.2 ps, 30 endpoints    +0.8 ps
    slew                      35 pins, up to 0.394 ns   passes
    clock slew at TT          110.7 ps on one pin       137.6 ps on 3 pins
    static drop, VDD / VSS    0.498% / 0.45%            0.499% / 0.501%
    routing, DRC, LVS         pass                      pass

    fail drop/VSS: 0.501 % (at most 0.5), 3.51 mV at clkbuf_4_1__f_issue_clk (73.926, 103.14)
    fail slew/func/TT: 137.57 ps (at most 60), u_pool.entry_thread[47]_reg/CLK; 3 of 6988 pins over

Two new misses, each with its own cause:

- Clock slew. ``u_pool.entry_thread[47]_reg`` and two other registers sit on
  a gated leaf of nine registers (``field_clk`` of pool entry 16) that spans
  40 um around its driver, each about 23 um from it, so the 40 um rule did
  not reach them. Its extracted wire is 5.2 kohm and 22 fF. The global routes
  already read 187 ps at SS on those three pins, against at most 46 ps on
  every other clock pin. The stage now buffers, after its first global
  route, every register clock pin whose slew exceeds 80 ps at SS (60 ps at TT
  times the 1.36 that the same pin reads between the two), by groups, as the
  far leaves. On the rebuilt slice no pin reached that limit (43 ps at most
  on the final global routes), since the new grid moved the placement.
- VSS drop. The M5 straps stand every 4.32 um from 1.0 um inside the core,
  so the last pair leaves 4 um of rails to the core's east edge, where the
  tree had put four clock buffers side by side (bins of 4 um across the die
  read at most 1.5 mV, and 3.5 mV in the easternmost). One more strap pair
  stands half a pitch east of the last.

The slice was built again from its grid with both changes (global route
09:14: setup +15.8 ps, hold +0.2 ps, no overflow). Its route stage ran beside the queue partition's on 8 threads at a lower
priority, held stopped while the two did not fit in memory (09:32 to 11:31),
and converged to no marker in its ten passes. Its whole run of 12:31 passed
clock slew and the drop (the two fixes held) and left two misses of its own::

    fail hold/func/FF: -0.000307 ns (at least 0), command_data_pin[0][131]_reg/QN to g_channel[1].u_input.g_entry[1].operand[3]_reg/D; 1 of 14235 endpoints miss
    fail slew/func/FF: 14 pins over; worst _52665_/B 0.3336 ns (at most 0.32)

Functional hold is repaired at no margin on the global routes, and slew
with a fifth of its limit kept on the estimates; both are met on the
estimates and missed on extraction by these few pins. They were not
traced further in this pass.

The queue partition's route stage started at 08:59 on 11 threads.
It ran ten passes in 2 h 32 min (peak 32.9 GB) and left 28 markers::

    pass        0       1       2      3     4     5     6     7     8    9
    markers  56,876  17,334  15,356  2,044   668   331   274   227   121   28

    Viol/Layer          M2     M3     V3     M4     V4     M5
    CutSpcTbl            0      0      1      0      1      0
    Metal Spacing        0      3      0      5      0      0
    Recheck              4      1      0      0      0      0
    Short                5      1      0      6      0      1

The count was still falling in the last passes, so the ten-pass cap ended
the route, not a stall. The finishing stage read this database as it is,
and the partition's whole run of 12:18 read::

    item                  2026-12-22 18:55               2026-12-23 12:18
    setup at SS           -164.5 ps, 1,565 endpoints     -81.9 ps, 603 endpoints (TNS -10.74 ns)
    hold at FF            -65.6 ps, 1,144 endpoints      -2.2 ps, 24 scan links
    slew at SS            313 pins, up to 0.495 ns       18 pins, up to 0.3446 ns
    clock slew            216.6 ps on 24 pins            passes
    static drop           0.367%                         0.439% VDD, 0.442% VSS
    router markers        146, 52 shorts                 17 in 8 rule items, 9 shorts
    DRC                   6 deck markers                 2 (M4 bends)
    LVS                   31 shorts                      6 shorts

    fail setup/func/SS: -0.081895 ns (at least 0), u_result_buffer0.entry_valid[5]_reg/QN to slice3_res1_data[0]_reg/D; 603 of 23329 endpoints miss, by 10.74 ns in all

Its global routes had read +3.4 ps, so the extraction reads 85 ps worse than
the estimates on the result buffers' paths to the slices' result ports. That
gap is not yet traced. The global-route stage's rerun with the commit that
added the slow clock pin buffers wrote a byte-identical database for this
partition (md5 37722831...), so its route stage was not run again.

Not run
-------

- The branch that routes the whole design again after congestion has not
  run at either partition on this build.
- The queue partition's route with more than ten passes, and the cause of
  its 85 ps gap between global-route estimate and extraction.
- The ECO stage's rounds (``make <level>-eco``) were not run in this pass.

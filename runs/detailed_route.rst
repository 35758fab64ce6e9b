First detailed routes
=====================

The slice partition was the first level to reach detailed routing, on the
platform's layer adjustments (0.25 on M2 and M3, 0.15 above). Its global route
had no overflow, with M3 at 59% of its resource and M4 and M5 below 30%::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              254513        109871           43.17%             0 /  0 /  0
    M3              348385        204203           58.61%             0 /  0 /  0
    M4              307368         65884           21.43%             0 /  0 /  0
    M5              279688         79489           28.42%             0 /  0 /  0

The router converged slowly. On 8 threads each pass took 47 to 68 minutes,
and the markers fell from 16,328 to 3,403 and then only to 2,863::

    [INFO DRT-0199]   Number of violations = 2863.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
    CutSpcTbl            0      0      0      0     80      0     49      0
    EOL                  0     83      0     72      0     26      0      4
    Metal Spacing       32     38      0    989      0     76      0     20
    Recheck              2    148      0    150      0     31      0      1
    Short                0     51      2    211      0     59      1      4
    eolKeepOut           0    384      0    184      0    150      0     15

Diagnosis
---------

Two thirds of the markers that survived the third pass were on M3 and M2,
the layers that the global route had filled most, while M4 and M5 carried
little. At that rate the router's 64 passes would not end within a working
day, and the pass was stopped after the third.

Fix
---

The slice's global route now keeps half of M2 and M3 for the router
(adjustments 0.5 and 0.45). The same route then has no overflow, with the
demand moved up::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              168741         87691           51.97%             0 /  0 /  0
    M3              240557        162314           67.47%             0 /  0 /  0
    M4              307368        109341           35.57%             0 /  0 /  0
    M5              279688        123985           44.33%             0 /  0 /  0

M3 carries 162,314 against 204,203 before and M4 and M5 take the rest, for
5% more wire. The queue partition keeps the platform's adjustments, since its
route did not converge in 27 rip-up rounds with the higher ones.

With M2 and M3 kept half free, the slice's first two passes left 16,180 and
2,934 markers, against 16,328 and 3,403 before, a seventh fewer. M3 spacing
still dominates (847 markers after the second pass)::

    [INFO DRT-0199]   Number of violations = 2934.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
    CutSpcTbl            0      0      0      0     89      0    110      0
    EOL                  0     67      0     42      0     60      0      8
    Metal Spacing       33     39      0    847      0    140      0     41
    Recheck              0    212      0    166      0     23      0      0
    Short                0     48      3    141      1    132      1     10
    eolKeepOut           0    318      0    112      0    258      0     33

So that every level can reach a stream in this first full pass, the router's
last pass is capped by level (pass 2 in the slice, 1 in the queue partition
and 4 at the top, counted from 0), and the antenna rounds run only on a route
without markers. The cause of the slow convergence on M3 is open; the markers
that are left will stand in the pending list by class once a whole sign-off
run has judged the stream.

Top
---

The top's first pass (4 threads, 50 minutes) left 5,206 markers, most of
them on M2 in the south strip and the channels, where the port registers,
port FIFOs, clock delay stages and hold buffers stand at high density::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0     51      0     66      0      9      0     30      0
    EOL                  0    114      0     47      0     22      0      2      0      6      0      0
    Metal Spacing        4    121      0    219      0    105      0     21      0    114      0     10
    Recheck              4   1015      0    635      0    192      0     52      0    250      0    136
    Short                0    453     15    127      3     93     15     61      0     34      0      6
    eolKeepOut           0    891      0    152      0     98      0     27      0      6      0      0

M6, the only horizontal layer over the slices, had about 400 markers, a
twelfth of the total. Whether they clear in later passes is open. The run was
stopped
after the first pass to leave the machine to the slice's route, since four
passes would not have ended in time for a stream of the top in this pass.

The third pass of that route ended at 2,399 markers, M3 spacing still the
largest class (688)::

    [INFO DRT-0199]   Number of violations = 2399.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
    CutSpcTbl            0      0      0      0     75      0     78      0
    EOL                  0     58      0     41      0     32      0      6
    Metal Spacing       40     23      0    688      0    108      0     30
    Recheck              1    194      0    143      0     20      0      0
    Short                0     44      4    132      0     94      1      5
    eolKeepOut           0    285      0     99      0    174      0     24

Its database was not written. The stage's script was edited while the run
was going, and OpenROAD reads its script as it executes it, so after the
route it resumed in the middle of a line and stopped::

    Error: route.tcl, 76 invalid command name "-verbose"

The route must run again from the global route. A stage now runs a copy of
its script taken when it starts, so that an edit in the tree cannot reach it.

Second capped route of the slice, and the top's route
-----------------------------------------------------

The slice's route ran again from the same global route on the same 8
threads and repeated the earlier figures exactly: 16,180, 2,934 and 2,399
markers after passes 0 to 2, in 33, 51 and 48 minutes. Its database was
written this time.

The top routed beside it on 6 threads, with its three passes capped at pass 2.
It converged far faster than the slice: 5,531 markers after pass 0 (30
minutes), 500 after pass 1 (38 minutes) and 315 after pass 2 (9 minutes)::

    [INFO DRT-0199]   Number of violations = 315.
    Viol/Layer          M1     M2     M3     V3     M4     V4     V5     M6     V6
    CutSpcTbl            0      0      0     15      0      5      1      0      3
    EOL                  0      3      4      0      3      0      0      0      0
    Metal Spacing        4      3     32      0      5      0      0     53      0
    Recheck              0     59     42      0      4      0      0      0      0
    Short                0      2      8      0      5      0      0      9      0
    eolKeepOut           0     24     15      0     16      0      0      0      0

Of the 400 markers on M6 over the slices after the first pass of the earlier
4-thread run, 62 are left (53 spacing, 9 shorts). Pass 0 left 5,531 markers
on 6 threads against 5,206 on 4: the router's result follows its thread
count, which is why the count is pinned by level. The router peaked at 15.4
GB at the top and 16.8 GB in the slice.

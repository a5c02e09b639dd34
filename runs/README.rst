Runs
====

Every run of the flow that decided something, newest last. Timing is at the slow corner with
5% derates, 10% on the SRAMs and 30 ps of setup uncertainty. Placement runs use ideal clocks
and placement parasitics. Area is standard cells plus macros, after the stage. A dash means
the figure was not measured at that stage. Tree and global-route runs use propagated clocks;
hold is at the fast corner. Runs after detailed routing use parasitics extracted by the flow
(OpenRCX); the sign-off figures of the routed layout are in ``signoff_frozen.rst``.

===  =======  =====  ============  ========  ========  =============  ========  ===  ==========  ====================
Run  Commit   Slots  Stage         WNS (ps)  TNS (ps)  Hold WNS (ps)  Overflow  DRC  Area (um2)  Record
===  =======  =====  ============  ========  ========  =============  ========  ===  ==========  ====================
1    2e10259  12     synthesis     -         -         -              -         -    35,350      synth_slot_count.rst
2    7d04856  8      synthesis     -         -         -              -         -    33,648      synth_slot_count.rst
3    2e10259  12     placement     -68.5     -277.6    -              -         -    37,349      place_cycle_b.rst
4    d3e269a  8      placement     -137.0    -1,200.9  -              -         -    35,644      place_cycle_b.rst
5    028a7de  8      placement     -25.8     -25.8     -              -         -    35,630      place_cycle_b.rst
6    e81a42f  8      grid only     -         -         -              -         -    -           grid_static_drop.rst
7    e81a42f  8      tree          -175.7    -53,724   -24.6          -         -    36,664      cts_leaf_balance.rst
8    e81a42f  8      global route  -263.3    -94,223   7.0            0         -    -           route_base.rst
9    c973dd0  8      placement     -19.3     -22.6     -              -         -    35,623      README.rst
10   1940974  8      synthesis     -         -         -              -         -    34,595      README.rst
11   1940974  8      placement     20.7      0.0       -              -         -    35,667      cts_early_launch.rst
12   1940974  8      tree          11.1      0.0       12.3           -         -    36,647      cts_early_launch.rst
13   9f3c0dc  8      tree          13.8      0.0       9.1            -         -    36,653      cts_early_launch.rst
14   9f3c0dc  8      tree moves    -76.6     -5,143    -              -         -    -           cts_early_launch.rst
15   9f3c0dc  8      tree moves    -98.6     -21,276   -              -         -    -           cts_early_launch.rst
16   9f3c0dc  8      global route  -34.1     -906.3    3.9            0         -    -           route_base.rst
17   f4a4e86  8      tree          13.8      0.0       9.1            -         -    36,653      equiv_scan_tail.rst
18   819f49c  8      global route  -32.9     -319.4    2.1            0         -    -           route_base.rst
19   2aa11e8  8      global route  -8.9      -9.6      2.7            0         0    -           route_base.rst
20   815d647  8      placement     23.4      0.0       -              -         -    35,644      rtl_register_matching.rst
21   63c3907  8      tree          11.1      0.0       5.6            -         -    -           README.rst
22   24db482  8      global route  7.2       0.0       9.9            0         -    -           route_frozen.rst
23   24db482  8      detail route  -24.2     -140.2    2.2            0         0    36,601      route_frozen.rst
24   0990a92  8      route ECO     5.4       0.0       2.2            0         0    36,601      route_frozen.rst
25   0990a92  8      sign-off      8.2       -         2.2            -         -    -           signoff_frozen.rst
26   831fb00  8      lvs and drc   -         -         -              -         -    -           signoff_frozen.rst
27   4f3f33e  8      placement     18.2      0.0       -              -         -    35,695      closure_rebuild.rst
28   ad60f31  8      tree          -18.6     -18.6     7.9            -         -    36,569      closure_rebuild.rst
29   ad60f31  8      global route  -3.4      -7.1      2.1            0         -    -           closure_rebuild.rst
30   ad60f31  8      detail route  1.7       0.0       0.4            0         0    36,626      closure_rebuild.rst
31   1422810  8      route ECO     7.2       0.0       0.4            0         0    36,626      closure_rebuild.rst
32   09abf51  8      sign-off      7.2       -         -12.9          -         -    -           signoff_closure.rst
33   be7aa57  8      route fix     -         -         -              -         0    -           signoff_closure.rst
34   be7aa57  8      sign-off      2.0       -         2.0            -         5    -           signoff_closure.rst
35   be7aa57  8      route fix     -         -         -              -         0    -           signoff_closure.rst
37   7f4a345  8      global route  -3.4      -7.1      2.1            0         -    -           signoff_closure.rst
38   7f4a345  10     detail route  1.7       0.0       0.4            0         0    36,626      signoff_closure.rst
39   7f4a345  8      route fix     7.2       0.0       -              -         0    -           signoff_closure.rst
41   7f4a345  8      eco1 ECO      -238.7    -         -              -         -    -           eco1_timing.rst
42   7f4a345  8      eco1 ECO      -232.4    -         -              -         -    -           eco1_timing.rst
43   7f4a345  8      eco1 ECO      -274.5    -         -              -         -    -           eco1_timing.rst
44   9d9e1d0  8      global route  -3.4      -7.1      2.1            0         -    -           signoff_closure.rst
45   9d9e1d0  10     detail route  1.7       0.0       -15.8          0         0    -           signoff_closure.rst
46   9d9e1d0  8      route fix     7.2       0.0       -              -         0    -           signoff_closure.rst
47   9d9e1d0  10     sign-off      2.0       -         1.7            -         5    -           signoff_closure.rst
48   9d9e1d0  8      ECO route     -         -         -              -         262  -           signoff_closure.rst
49   85aa783  8      ECO route     -         -         -              -         -    -           signoff_closure.rst
50   7e8a0c7  10     route fix     7.2       0.0       -              -         0    -           signoff_closure.rst
51   7e8a0c7  8      sign-off      1.3       -         1.9            -         7    -           signoff_closure.rst
52   602d027  8      SRAM trim     -         -         -              -         0    -           signoff_closure.rst
53   602d027  8      sign-off      1.3       -         1.9            -         7    -           signoff_closure.rst
54   e8acd69  6      eco1 ECO      -343.9    -149,002  -30.1          -         0    -           eco1_timing.rst
55   5be13ab  8      eco1 ECO      -342.2    -147,249  -30.1          -         0    -           eco1_timing.rst
56   5be13ab  12     eco1 sign-off -343.8    -         -              -         65   -           eco1_timing.rst
57   47205cd  8      ECO route     -         -         -              -         1521 -           signoff_closure.rst
59   6d55b15  8      ECO route     -         -         -              -         0    -           signoff_closure.rst
60   6d55b15  6      sign-off      -0.9      -         1.3            -         0    -           signoff_closure.rst
62   813de0a  8      setup trim    5.1       -         1.3            -         -    -           signoff_closure.rst
65   813de0a  8, 10  whole flow    5.1       -         1.3            0         0    -           signoff_closure.rst
66   813de0a  6      sign-off      5.1       -         1.6            -         0    -           signoff_closure.rst
67   813de0a  8, 10  whole flow    5.1       -         1.3            0         0    -           signoff_closure.rst
68   ba27d63  8      eco1 ECO      -325.2    -129,191  -30.1          -         0    -           eco1_timing.rst
69   ba27d63  12     eco1 sign-off -293.8    -         pass           -         -    -           eco1_timing.rst
70   6d65ecc  8      eco2 ECO      -342.2    -147,491  -30.1          -         0    -           eco2.rst
71   6d65ecc  7      eco1 sign-off -293.8    -         1.4            -         -    -           eco1_timing.rst
72   6060576  7      eco2 sign-off -         -         -              -         -    -           eco2.rst
73   10df0f5  8      eco2 ECO      -341.0    -146,207  -30.1          -         0    -           eco2.rst
74   ede82b6  12     eco2 sign-off -         -         -              -         -    -           eco2.rst
75   27038ea  8      eco2 ECO      -347.9    -153,621  -30.1          -         0    -           eco2.rst
76   c6423cd  12     eco2 sign-off -314.5    -144,300  1.1            -         -    -           eco2.rst
77   4a20622  8      eco2 ECO      -326.6    -130,978  -30.1          -         0    -           eco2.rst
78   c45a296  12     eco2 sign-off -296.7    -127,700  2.3            -         -    -           eco2.rst
79   -        8      global route  5.4       0.0       5.1            0         -    -           reset_mend.rst
80   97e8438  8      global route  7.0       0.0       5.8            0         -    -           reset_mend.rst
80   9f9bfcf  8      whole flow    0.2       -         5.2            0         0    -           reset_mend.rst
81   9f9bfcf  8      sign-off      0.2       -         5.2            -         0    -           reset_mend.rst
83   77b3c0e  8      trim, final   3.1       -         5.2            -         -    -           port_trim.rst
86   76f1df0  8      trim, final   3.1       -         5.2            -         -    -           port_trim.rst
87   76f1df0  8      sign-off      3.1       -         5.1            -         0    -           port_trim.rst
88   76f1df0  8      eco1 ECO      -315.5    -140,447  -39.0          -         0    -           eco1_timing.rst
89   0aa06b8  8      eco1 sign-off -314.5    -128,000  pass           -         -    -           eco1_timing.rst
90   76f1df0  8      eco2 ECO      -317.0    -141,879  -39.0          -         0    -           eco2.rst
91   06be5dc  8      eco2 sign-off -314.9    -129,400  pass           -         -    -           eco2.rst
92   77f308f  8      eco1 sign-off -314.5    -128,000  4.1            -         0    -           eco1_timing.rst
93   77f308f  8      eco2 sign-off -314.9    -129,400  4.1            -         0    -           eco2.rst
95   f78284f  8      rtl only      -         -         -              -         -    -           rtl_register_matching.rst
96   6d22732  8      bench only    -         -         -              -         -    -           mutants.rst
===  =======  =====  ============  ========  ========  =============  ========  ===  ==========  ====================

Run 5 was repeated by CI in a fresh clone at commit 1d189df, with the same thread count,
and gave the same figures to the last digit (``worst slack max -25.79``, ``Design area 35630
um^2``).

Run 3 was made from the 12-slot netlist of the first synthesis, before the slot count was
set. Runs 3 to 5 took 6 to 7 minutes of synthesis and about 30 minutes of placement on 8
threads.

Runs 7 and 8 used the grid of run 5, before run 6's grid was adopted. Run 8's detailed
routing was stopped at 10% of its first iteration, since setup was far from met.

Run 9 is the placement that CI made in a fresh clone at commit c973dd0, the first with run
6's grid; the grid moved the result by a few picoseconds (``worst slack max -19.27``,
``tns max -22.55``).

Run 10 is the synthesis of the RTL with ``CONTROL`` and the SRAM scan gating (54,885
cells). Runs 11 to 16 build on it. Run 12's tree used the script of run 13 before the reset
stage got the port window; its database was not written. Runs 14 and 15 tried two other
searches for the clock taps on run 11's placement and were stopped after their clock moves,
before repair (figures before repair). Run 16 is run 13's tree routed; its figures are after
the repair at global route. Run 17 repeats run 13 with the scan restitch fixed, after the
equivalence check had found three nets moved by it. Run 18 routes run 17's tree; its detailed
routing was stopped unfinished at the end of the working session.

At the start of the next working session the build folder was empty, and synthesis,
floorplan, grid, placement and the tree were made again from commit f374023: synthesis gave
54,885 cells as in run 10, placement repeated run 11 to the last digit (``worst slack max
20.68``, ``Design area 35667 um^2``, 19 min 47 s on 8 threads), and the tree repeated run 17
(setup +13.8 ps, hold +18.4 ps at SS and +9.1 ps at FF, 5,118 hold cells, 19 min 37 s).
Run 19 routes that tree with the second bounded setup repair at global route, on 10 threads.
Its detailed routing reached 0 violations after 3 h 21 min, and the stage then stopped at
filler placement before writing a database, so its DRC column counts the router's last pass
and no routed database exists.
Run 20 is a placement, on 4 threads and in a scratch copy, of the RTL without merged
registers that ``rtl_register_matching.rst`` describes (54,847 cells synthesized); that RTL
was committed afterwards, in the commit that the column names. CI placed the same RTL on 8
threads in a fresh clone at commit f7a8f76 and got the same figures (``worst slack max
23.40``, ``Design area 35644 um^2``), as did the flow in the working copy. Run 21 is the tree of that placement, with the
committed tree script unchanged since run 17: setup +11.1 ps, hold +28.8 ps at SS and +5.6
ps at FF, 4,645 hold cells (5,118 in run 17). Its global routing and detailed routing were
started at the end of the working session and could not finish within it.

In the next working session the tree of run 21 was still in the build folder and was routed
from it. Run 22 is its global route (setup met, +7.2 ps). Run 23 is detailed routing on 10
threads and fill; its timing is on parasitics extracted from the routing. Run 24 is the
repair on the routed database by Vt swap in place, which took setup from -24.2 to +5.4 ps
without touching the routing. Detailed routing spent most of its time in the crossbar
cluster, not at the SRAM pin edges (``route_frozen.rst``). Run 25 is the first whole
``signoff`` run, on run 24's final layout; its slack is sign-off's own, and it failed on the
wires and patches that run 24's ECO had dropped, on the grid's M6 pads and on clock skew and
slew (``signoff_frozen.rst``). Run 26 checks in part the database that the fixed ECO of
commit 831fb00 makes from run 23's routing: ``lvs`` passes, and of ``drc`` only the grid's
M6.W.2 stays in quantity.

Runs 27 to 30 rebuild the frozen RTL from the floorplan on with the fixes for run 25's
failures: a grid whose M6 pads meet M6.W.2, the outline as fixed numbers, placement at a
target density of 0.38, slew margins at placement and global route, and the tree's fixes for
port skew, clock slew and scan hold cells (``closure_rebuild.rst``). Run 27 includes the new
grid's drop, measured before placement on run 24's routing. Run 30 is detailed routing on 10
threads; its first pass left 23,923 violations (run 23: 28,813) after 51 minutes, and its
second 4,794 (run 23: 7,353) after 71 more; it ended with 0 violations in 3 h 8 min. Run 31
is the route ECO on it: 4 Vt swaps took setup from +1.7 to +7.2 ps at SS, and no slew
driver needed one. Its hold figure is from one corner at a time (FF +0.4 ps, SS +2.2 ps,
shift mode at FF +10.3 ps), because the ECO's own session, with both corners loaded, reads
-15.8 ps at FF on the same parasitics.

Run 32 is the whole ``signoff`` run on run 31's layout. Run 33 is the route fix on it: own
buffers for five registers on level-4 clock nets and 60 hold buffers at the ``upd_data``
inputs, with only the changed nets routed again in a scratch copy (two rounds, 0 router
violations); its DRC column is the router's. Run 34 is the whole ``signoff`` run on run 33's
layout; its slack is sign-off's own, and its DRC column counts the deck's markers (corner
spacing on M2 and M3 beside the new wires, which were routed without the held nets'
patches in view). Run 35 routes the same changes again with the patches held. Run 36, the whole ``signoff``
run on run 35's layout, was cut off with its machine before it ended; its build folder was
lost, so it has no verdict and no row.

Runs 37 to 40 build the base again from an empty build folder, because the folder of runs 31
to 36 was lost with its machine. Synthesis (54,847 cells), placement (``worst slack max
18.17``, ``Design area 35695 um^2``), the tree (setup -18.6 ps, hold +7.9 ps at FF) and the
global route (run 37) repeated runs 27 to 29 to the last digit, and detailed routing (run
38) repeated run 30's violation counts pass by pass (23,923 after the first) and ended with
0 violations and 0 antenna faults. It took 1 h 23 min on 10 threads (the router's elapsed
time), against 3 h 8 min for run 30, which had shared the machine with other runs; the
other runs beside run 38 used 4 to 7 threads. Run 39 is the route ECO (the same 4 Vt
swaps as run 31) and the route fix (the same 5 clock buffers and 60 hold buffers as run 33),
routed again with the held nets' patches as in run 35 (two rounds, 0 violations); its layout
picture is byte for byte that of run 35 (``final_run35.png``). Run 40, the whole
``signoff`` run on run 39's layout, was cut off with its machine after its first four
checks (lock, rebuilt, structure, design, all passed); the build folder was lost again, so it
has no verdict and no row.

Runs 41 to 43 place revision ``eco1``'s ECO on run 37's tree database, with the committed RTL
(run 41) and with two changes of its RTL that were not committed (runs 42 and 43), with the
ECO planner of commit 04d1d79; they are described in ``eco1_timing.rst``.

Runs 44 to 47 build the base a third time from an empty build folder, since the folder of
runs 37 to 40 was lost as well, and sign it off as a whole (``make signoff``). They repeat runs
37 to 39 exactly. Run 45's hold figure is the route ECO's reading at FF before the route
fix, which repairs it. Run 47's DRC count is that of ``drc``'s drawn windows; ``routing``
found 18 corner-spacing faults over the whole layout. Run 48 is an ECO route with an
uncommitted change, judged by sign-off's ``drc`` (262 markers in its windows) and ``routing`` (444 faults) alone.
Run 49 is four detailed routes of the ECO in the full database, each stopped in the router's
first pass. Run 50 builds the base again from run 45's routed database with the SRAM branch
sizing, and run 51 signs it off as a whole; its DRC count is ``drc``'s, and ``routing`` found
20 corner-spacing faults. Run 52 adds the SRAM clock trim to run 50's route fix, and run 53
signs it off as a whole (SIGNOFF OPEN, own checks pass). Run 54 is revision ``eco1`` made on
run 52's routed base; its timing is at placement parasitics after the ECO's repair, and its
DRC count is the ECO route's. Run 55 makes ``eco1`` again with the mended planner, and run 56
is its sign-off run (SIGNOFF FAIL; its DRC count is ``drc``'s).

Run 11 was repeated by CI in a fresh clone at commit 819f49c with the same thread count, and
gave the same figures (``worst slack max 20.68``, ``Design area 35667 um^2``).

Run 6 rebuilt only the power grid on run 5's placement, candidate by candidate, and judged
each with the project's drop check.

The bench figures and the mutation runs are recorded in ``mutants.rst``.

Runs 57 to 66 are in ``signoff_closure.rst``. Run 64's sign-off was cut off when its machine
was shut down; on the replaced machine run 65 rebuilt every stage from an empty build folder
and run 66 signed it off: SIGNOFF OPEN, with only the rows of ``signoff/pending`` open.

Run 67 is the whole flow once more from an empty build folder on a replaced machine, at the
content of commit 813de0a for every stage to GDS. Its stages print the same figures as run 65's,
in 4 h 33 min against 2 h 40 min; its layout was not signed off, and it is the start of
revision ``eco1`` in run 68 (``eco1_timing.rst``).
Run 68 is revision ``eco1`` made on run 67's layout; its timing is at placement parasitics
after the ECO's repair, and its DRC count is the ECO route's.
Run 69 is the sign-off run of run 68's layout; its slack figures are sign-off's, and its
verdict was not read when it was recorded (``eco1_timing.rst``).
Run 70 is revision ``eco2`` made on run 68's layout; its timing is at placement parasitics
after the ECO's repair, and its DRC count is the ECO route's. Its layout reads the new flag
wrong, and run 72, its sign-off, was stopped once ``equiv`` and ``gatesim`` had found that
(``eco2.rst``). Run 71 is the whole sign-off run of run 68's layout (``eco1``), with a verdict
and a record row.
Run 73 is eco2 made again with the plan mended for run 72's fault; run 74, its sign-off, was
stopped when ``gatesim`` and ``equiv`` found a second fault of the plan (the count's clear),
and run 75 makes eco2 a third time (``eco2.rst``).
Run 76 is the whole sign-off run of run 75's layout: SIGNOFF FAIL on ``slack`` alone (eco1's
listed miss, 21 ps worse through six new loads on the core reset net), with ``equiv`` and
``gatesim`` passing; run 77 makes eco2 a fourth time with those loads behind one buffer, and run 78, its sign-off
run, ends SIGNOFF OPEN with eco1's listed miss (``eco2.rst``).
Runs 79 to 81 rebuild the base on the mended RTL and sign it off (``reset_mend.rst``).
Run 83 makes the trims and final files of run 80's routed layout again, and run 86 adds the
port-register trim; run 87 signs run 86's layout off (``port_trim.rst``). Run 84, the sign-off
of run 83's layout, was stopped after ten minutes once run 83's clock report had failed, and
run 85, eco1's edits on that layout, was not carried on; neither has a row.
Runs 88 and 90 make eco1 and eco2 again by ECO on run 86's base; their timing is at
placement parasitics after the ECO's repair. Runs 89 and 91, their sign-off runs, were stopped
once ``slack`` had failed on pending rows under which nothing failed any more, and have no
verdict; runs 92 and 93 are the whole runs (``eco1_timing.rst``, ``eco2.rst``).
Run 94 judged eco2's own setup in the ECO timing stage on run 90's layout, with a bad input
that must fail (``eco2.rst``).
Run 95 tried the ``rtl`` row again alone on run 86's layout (``rtl_register_matching.rst``).


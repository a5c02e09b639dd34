Routing of the base revision
============================

The tree database from the clock-tree run (``make cts``, 14 to 16 minutes on 8 threads)
went to ``make route`` unchanged. Global routing uses M2 to M7 for signals and M4 to M7
for clocks, with 25% of every layer held back.

Global route
------------

The first pass routed without overflow, in 2 minutes 9 seconds::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1332786        278564           20.90%             0 /  0 /  0
    M3             1690814        675981           39.98%             0 /  0 /  0
    M4             1308185        176643           13.50%             0 /  0 /  0
    M5             1552720        299338           19.28%             0 /  0 /  0
    Total          8718226       1530146           17.55%             0 /  0 /  0
    global route overflow: 0 in all, no congestion report

So the macro channels carry no overflow either. The wire length is 1,005,720 um over 65,539
nets. With global-route parasitics the slow corner read ``setup WNS -264.3 ps, TNS
-92200.5 ps`` and hold ``-11.6 ps`` at SS and ``-32.6 ps`` at FF, against -175.7 ps of
setup after the tree on placement estimates. The setup misses are those of the tree stage
(cycle A into the SRAM inputs, with the early SRAM clock and the late walker request gates),
now with real wire lengths on the request crossbar. Setup is not repaired at this stage for
that reason.

Repair and detailed route
-------------------------

On global-route parasitics, ``repair_design`` inserted 31 buffers on 19 nets with slew
misses, and hold repair 220 buffers (137 endpoints, worst -32.6 ps at FF on a scan input).
After it::

    global route repair, slow corner: setup WNS -263.3 ps, TNS -94223.2 ps, hold WNS 29.2 ps, TNS 0.0 ps
    global route repair, fast corner: setup WNS 35.9 ps, TNS 0.0 ps, hold WNS 7.0 ps, TNS 0.0 ps

The incremental global route again had no overflow. Detailed routing started on 8 threads
after 4 minutes of pin access, and reached ``Completing 10% with 0 violations`` of its first
iteration after 3 minutes 6 seconds, at 13.4 GB. The job was then stopped on purpose
(``make: *** [flow/backend.mk:24: build/base/route/teulon_urpf.odb] Terminated``), because
the flow starts detailed routing only once timing is nearly met at global route, and setup
was 263 ps short there. No routed database, final database, GDS or views exist from this
run.

Diagnosis for the next run
--------------------------

The worst path is cycle A, from a walker's request register to an SRAM address pin
(-145 ps after the tree). Its walker request gate sits behind three delay buffers that the
builder added, so those flops are clocked 79 ps late, and the SRAM pin is clocked 100 ps
early, 114 ps of it in one BUFx2 branch buffer. Cycle A had only 50 ps of slack at placement,
so the early SRAM edge alone uses it up. Cycle D, which ends at the same walker request
registers, had 685 ps to spare and cycle C 302 ps. The next tree should clock the walker
request registers early rather than late (useful skew that cycle D can pay for), and hold the
SRAM offset near the low end of its window, chosen after any gate moves are settled.

==========================================  ==================  ====================
Figure                                      After the tree      After GRT repair
==========================================  ==================  ====================
setup WNS / TNS at SS (ps)                  -175.7 / -53,724    -263.3 / -94,223
hold WNS at SS / FF (ps)                    -11.7 / -24.6       29.2 / 7.0
overflow, total and in macro channels       -                   0 and 0
cells added by repair                       5,398 hold          31 slew, 220 hold
==========================================  ==================  ====================

Not run: detailed routing to the end, the antenna check, fill, ``make final``, ``make views``
and the sign-off timing and layout runs.

Run 16: routing of the early-launch tree
----------------------------------------

Run 13's tree went to ``make route`` on 8 threads. Global routing again had no overflow, in
1 minute 15 seconds, and setup at SS read -34.9 ps, TNS -850.3 ps, with hold -27.4 ps at SS
and -29.1 ps at FF. The bounded setup repair reached +5.2 ps, but the hold repair that
followed, and the incremental global route after it, left::

    global route repair, slow corner: setup WNS -34.1 ps, TNS -906.3 ps, hold WNS 4.9 ps, TNS 0.0 ps
    global route repair, fast corner: setup WNS 126.8 ps, TNS 0.0 ps, hold WNS 3.9 ps, TNS 0.0 ps

Detailed routing then took 58 minutes for its first pass and ended it with 30,646
violations, most of them on M2::

    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5
    EOL                  0      0   2497      0    521      0    133      0     17
    Metal Spacing       37      0    891      0   2349      0    290      0    138
    Short                0      1   2903    120    750     12    267     22    110
    eolKeepOut           0      0  12801      0   1675      0    622      0     78
    [INFO DRT-0267] cpu time = 07:26:35, elapsed time = 00:58:02, memory = 30596.91 (MB), peak = 33693.68 (MB)

The second pass took 90 minutes and left 8,083, and the run was stopped there. Meanwhile the
equivalence check showed that the tree database it started from carries three nets moved by
a flow fault (``equiv_scan_tail.rst``), so this routing can't be signed off, and it ran on
only for its convergence figures. Two things follow for the next routing: the hold repair at
global route must keep the setup repair's result (it cost 39 ps here; the paths it lengthened
were not analysed), and M2 is crowded enough to slow detailed routing.

Run 18 routed run 17's corrected tree with the same script. Global routing again had no
overflow. The setup repair reached -1.5 ps, then the hold repair resized 533 cells, and after
the incremental global route::

    global route repair, slow corner: setup WNS -32.9 ps, TNS -319.4 ps, hold WNS 6.1 ps, TNS 0.0 ps
    global route repair, fast corner: setup WNS 126.1 ps, TNS 0.0 ps, hold WNS 2.1 ps, TNS 0.0 ps

Its detailed routing was stopped unfinished.

Run 19: routing of the rebuilt tree
-----------------------------------

The tree of run 17 was made again from an empty build folder and repeated run 17's figures.
``make route`` ran on 10 threads with one change to the script (commit 2aa11e8): a second
bounded setup repair on the routes that the hold repair and its incremental route left. Pin
access took 2 minutes 47 seconds, and global routing again had no overflow (1,028,336 um;
M2 at 21.0% of its derated resource). From the log::

    global route, slow corner: setup WNS -38.8 ps, TNS -1168.6 ps, hold WNS -27.9 ps, TNS -852.7 ps
    global route, fast corner: setup WNS 125.0 ps, TNS 0.0 ps, hold WNS -29.7 ps, TNS -1436.8 ps
    [INFO RSZ-0038] Inserted 16 buffers in 14 nets.
    [INFO RSZ-0051] Resized 339 instances: 7 up, 0 up match, 0 down, 332 VT
    [INFO RSZ-0032] Inserted 540 hold buffers.
    global route repair, slow corner: setup WNS -29.0 ps, TNS -351.6 ps, hold WNS 12.6 ps, TNS 0.0 ps
    global route repair, fast corner: setup WNS 115.3 ps, TNS 0.0 ps, hold WNS 2.7 ps, TNS 0.0 ps
    [INFO RSZ-0051] Resized 437 instances: 8 up, 0 up match, 0 down, 429 VT
    global route second repair, slow corner: setup WNS -8.9 ps, TNS -9.6 ps, hold WNS 12.6 ps, TNS 0.0 ps
    global route second repair, fast corner: setup WNS 125.6 ps, TNS 0.0 ps, hold WNS 2.7 ps, TNS 0.0 ps

The second round took back 20 ps of the 22 that the hold repair and rerouting had cost, almost
all by moving cells to SLVT, and left hold alone. The first pass of detailed routing took
50 minutes on 10 threads (58 on 8 in run 16) and ended with 30,805 violations, at a peak of
33.6 GB::

    [INFO DRT-0199]   Number of violations = 30805.
    [INFO DRT-0267] cpu time = 07:58:19, elapsed time = 00:50:13, memory = 30646.23 (MB), peak = 33557.18 (MB)

The passes that followed, from the log (violations, then wall time of the pass)::

    pass 1   7,884   71 min  (peak 36.5 GB)
    pass 2   6,788   45 min
    pass 3     297   24 min
    pass 4      13    6 min
    pass 5       5    1 min
    pass 6       5    0 min
    pass 7       0    4 min
    [INFO DRT-0267] cpu time = 31:22:07, elapsed time = 03:21:08, memory = 28390.78 (MB), peak = 36481.04 (MB)
    [INFO ANT-0002] Found 0 net violations.
    [INFO ANT-0001] Found 0 pin violations.
    [ERROR DPL-0050] No fillers found for SLVTN.

After the third pass the violations were, by kind and layer::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6
    CutSpcTbl            0      0      0      0     94      0     78      0      3      0      2
    EOL                  0    679      0    159      0     56      0      7      0      1      0
    Metal Spacing        7    183      0    983      0     44      0     13      0      4      0

So detailed routing converges, with no antenna fault, but slowly: passes 1 and 2 took two of
its three and a half hours, and the fourth pass's change of costs cleared 96% of what they
left. A count of standard-cell area in 10 um bins of the repaired database (a scratch script,
not committed) found no bin above 73% and only 14 above 50%, so placement density is not the
cause. The five faults left after pass 4 were end-of-line spacing between two nets of the
response crossbar on M2 and one M3 spacing to VSS (``route_drc.rpt-5.rpt``).

The stage then stopped at filler placement, which was given the LVT fillers only, before it
wrote a database: the rows hold SLVT cells too, and each row segment between cells of one Vt
takes fillers of that Vt. The routing was lost. The filler list now has both Vt (tested on
this run's global-route database: 1,256,127 fillers placed), and the stage is split so that
the routed database is written right after ``detailed_route`` (``flow/scripts/route.tcl``),
with fill a stage of its own (``flow/scripts/fill.tcl``) and global routing with its repairs
another (``flow/scripts/grt.tcl``). The router now writes its markers after every pass.

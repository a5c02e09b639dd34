Routing of the frozen RTL
=========================

Runs 22 to 24 take the tree of run 21 (the RTL of commit 815d647) through global routing,
detailed routing, fill and the repair on the routed database. The scripts are those of
commit 63c3907, with routing split into ``make grt`` and ``make route`` so that each stage
writes its database.

Run 22: global route
--------------------

Global routing had no overflow on the first pass (1,012,887 um, M3 the busiest layer at
39.4% of its derated resource), so the macro channels carry none either::

    M2             1337671        280140           20.94%             0 /  0 /  0
    M3             1661105        654573           39.41%             0 /  0 /  0
    global route overflow: 0 in all, no congestion report
    global route, slow corner: setup WNS -26.8 ps, TNS -560.2 ps, hold WNS 23.8 ps, TNS 0.0 ps
    global route, fast corner: setup WNS 172.0 ps, TNS 0.0 ps, hold WNS 5.1 ps, TNS 0.0 ps

The bounded setup repair, the hold repair (26 buffers) and the second setup repair after the
incremental route left::

    global route second repair, slow corner: setup WNS 7.2 ps, TNS 0.0 ps, hold WNS 28.2 ps, TNS 0.0 ps
    global route second repair, fast corner: setup WNS 177.4 ps, TNS 0.0 ps, hold WNS 9.9 ps, TNS 0.0 ps

The stage took 20 minutes on 8 threads. It is the first global route with setup met, since
the frozen RTL's tree needed 26 hold buffers here against 540 in run 19.

Run 23: detailed route and fill
-------------------------------

Detailed routing on 10 threads reached 0 violations in 3 h 16 min, at a peak of 33.6 GB, and
``check_antennas`` found no fault::

    pass 0   28,813   50 min
    pass 1    7,353   82 min
    pass 2    6,149   42 min
    pass 3      183   19 min
    pass 4       11    2 min
    pass 5        0
    [INFO DRT-0267] cpu time = 30:27:06, elapsed time = 03:16:03, memory = 26840.05 (MB), peak = 33611.32 (MB)
    [INFO ANT-0002] Found 0 net violations.

The routed database was written right after ``detailed_route``, and fill placed fillers of
both Vt in 30 seconds (36,601 um2, 49% of the core).

Where the router's work goes. The markers that the router wrote after each pass were
summarized by ``scripts/drc_markers.py``. After pass 1, 7,353 markers, 3,264 of them M2
end-of-line keep-out and 974 M3 spacing. Only 48 (0.7%) lie within 2 um of a macro, 23 of
them at the SRAM pin edges, so the 12.9 um channels are not the cause, as was first
suspected. The nets named in the markers are 6,777 times in ``u_rsp_xbar`` and 3,747 times in
``u_req_xbar``, and the densest 10 um tiles lie between x = 100 and 160 um and y = 110 and
200 um, which is the crossbar cluster in the middle of the band. After pass 2 the picture
is the same (6,208 and 3,135 mentions). The crossbars' 16:1 selects put many pins on few
rows, so M2 and M3 are crowded locally while global routing, which averages over a gcell,
sees 21% and 39% usage. The next layout should give the crossbar cells placement padding or
a local M2 and M3 adjustment in global routing over that region. This is judged at global
route and in pass 0's wall time, not yet tried.

Run 24: repair on the routed database
-------------------------------------

On parasitics extracted from the routing, setup missed by 24 ps at SS, on the node banks'
decode-mask registers::

    detailed route, slow corner: setup WNS -24.2 ps, TNS -140.2 ps, hold WNS 13.0 ps, TNS 0.0 ps
    detailed route, fast corner: setup WNS 188.6 ps, TNS 0.0 ps, hold WNS 2.2 ps, TNS 0.0 ps

The first ECO script repaired with every move (22 cells resized, 4 hold buffers), destroyed
the wires of the 59 nets it touched, ended the incremental global route and called
``detailed_route``. The router then started again from track assignment over every net, as
in the first routing, and reported ``Completing 30% with 1333241 violations`` after 17
minutes at 39.5 GB, so it was stopped. A rerouting ECO costs as much as the routing here.

The repair is now a Vt swap in place (``repair_timing -sequence vt_swap``). The three Vt of
each cell share one layout, so no pin or wire moves, and the script stops if a cell changed
size, place or number. The resizer reports each swap to the global router, and a swap with
the router not started stops with a segmentation fault in ``grt::GlobalRouter::addDirtyNet``
(seen twice). The script therefore starts the incremental global route and never ends it::

    [INFO RSZ-0051] Resized 22 instances: 0 up, 0 up match, 0 down, 22 VT
    route eco: 22 cells moved to another Vt, routing unchanged
    route eco, slow corner: setup WNS 5.4 ps, TNS 0.0 ps, hold WNS 13.0 ps, TNS 0.0 ps
    route eco, fast corner: setup WNS 188.6 ps, TNS 0.0 ps, hold WNS 2.2 ps, TNS 0.0 ps

==================================  ===============  ===============  ===============
Figure                              Global route     Detailed route   Route ECO
==================================  ===============  ===============  ===============
setup WNS / TNS at SS (ps)          7.2 / 0.0        -24.2 / -140.2   5.4 / 0.0
hold WNS at SS / FF (ps)            28.2 / 9.9       13.0 / 2.2       13.0 / 2.2
overflow / DRC / antenna            0 / - / -        0 / 0 / 0        0 / 0 / 0
parasitics                          global route     extracted        extracted
==================================  ===============  ===============  ===============

These are the flow's own figures (OpenRCX with the kit's rules, 5% derates). The sign-off
figures are in ``signoff_frozen.rst``.

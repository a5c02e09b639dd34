Closure rebuild of the frozen RTL (runs 27 to 30)
=================================================

Run 25 failed sign-off on the power grid's M6 pads, slew, clock skew and clock slew, and
run 26 showed that everything else it failed came from the dropped patches of run 24's ECO.
Runs 27 to 30 rebuild the frozen RTL (commit 815d647, synthesized netlist unchanged) from the
floorplan on, with every fix that those reports justified, and route it once: run 27 is the
grid and placement, run 28 the tree, run 29 the global route and run 30 detailed routing.
The flow commits are 4f3f33e (grid, outline, placement, margins, tree and scan fixes) and ad60f31
(tree trim). All stages ran on 8 threads, detailed routing on 10.

Grid
----

The M5 to M8 stacks of the core grid left M6 pads as tall as the 1.6 um M8 straps, against
the 0.64 um limit of M6.W.2 (491 markers in run 25). Each stack now keeps eight rows of cuts
(``add_pdn_connect -max_rows 8``), so its pads are 0.59 um tall (0.61 um on the SRAM grid's
narrower straps). The straps and their pitches are unchanged, and M6 and M7 still carry no
strap, so the crossbar wires keep their tracks.

=============================  ===============  ===============
Grid                           run 25           run 27
=============================  ===============  ===============
M6 pads over 640 nm            6,144 of 6,144   0 of 6,144
Densest tile drop, VDD / VSS   1.13% / 1.07%    1.27% / 1.22%
Worst point, VDD / VSS         1.14% / 1.47%    1.30% / 1.75%
=============================  ===============  ===============

The drop figures of the new grid were measured before placement went on, on run 24's routed
layout with its grid replaced by the new one (``scripts/ir_tile.tcl``, typical corner, the
committed feed points): densest tile (100, 150) to (150, 200) um at 2.70 W/mm2. The fewer
cuts cost 0.16 and 0.28 points at the worst points, well inside the 3% limit. Sign-off's
``ir`` on the new grid belongs to the whole run and had not been run when this was written.

Outline
-------

The floorplan now takes the frozen die and core as numbers: die 236.088 x 328.86 um, core
231.768 x 324.54 um (4,292 sites by 1,202 rows). Its database is identical to the one that
the derived outline gave (the DEFs differ in no line). The README had quoted the derived
figures rounded up (236.14 x 329.13 um), which would have put the die over the 77,700 um2
bound of the locked outline goal; the README now gives the database's figures.

Placement
---------

At a target density of 0.45 the crossbars and walkers packed into one cluster where detailed
routing spent most of its three hours, while the east half of the band stayed nearly empty
(``route_frozen.rst``). Run 27 places at a target density of 0.38. The cluster spreads a little further east and
the global-route wire grows 3.6%. Slew is
repaired at placement with a 20% margin.

================================  ===========  ===========
Placement                         run 20       run 27
================================  ===========  ===========
Setup WNS at SS (ideal clocks)    +23.4 ps     +18.2 ps
Design area                       35,644 um2   35,695 um2
================================  ===========  ===========

Tree
----

Three causes from run 25's clock misses were fixed in the tree stage (``cts.tcl``,
``scan.tcl``):

* Port skew of 66.1 ps at SS came from the scan restitch, which cut chains 5 and 6 inside
  the early-clocked request gate of ``g_slot[6]``'s source walker, so ``req[3]`` drove
  ``scan_out[5]`` and ``scan_in[6]`` fed ``req[2]``. No functional port reaches an early
  register. The restitch now keeps the 417 early flops off every chain end.
* Clock slew of 135.8 ps at TT on 48 update-port pins came from the gated tree below
  ``u_upd_port/u_word_gate``, whose level-4 buffers the builder left on the H-tree points up
  to 80 um from their flops. Every buffer below a clock gate that stands more than 15 um from
  the centre of its loads is moved there (74 in run 28).
* Of the 4,645 hold cells of run 21's tree, 2,872 sat on scan links, 1,790 of them between
  abutting flops of one leaf that met hold by 13.6 ps against the stage's 15 ps margin. The
  restitch now orders each leaf's flops with hops of at least 5 um where the leaf allows it.

In a first tree of run 27's placement, centring the word gate's buffers made its 137 port
registers 36 to 62 ps early, and the
old rule that undid every leaf move when together they moved a port register further from
the mean threw away the gate's own move. Leaf moves are now undone one by one, and a port
group still outside its window gets BUFx2 stages ahead of its gate while early, or its leaf
buffer in SLVT while late (commit ad60f31), and run 28 is that tree.

=====================================  ================  ================
Tree (placement estimate)              run 21            run 28
=====================================  ================  ================
Hold cells                             4,645             3,508
Setup WNS at SS after repair           +11.1 ps          -18.6 ps
Hold WNS at FF                         +5.6 ps           +7.9 ps
Port registers from the mean, SS       -                 -17.9 / +46.7 ps
=====================================  ================  ================

The late port registers are three flops on two leaves of the register tree whose buffers
sit far from their driver (``u_req_intake/input_valid`` at +50.5 ps in the clock report on
the tree's database). The leaf buffers are in SLVT, which took 17 ps off.

Global route
------------

The global router leaves M2 more room (adjustment 0.40) and M3 (0.30), and repairs slew
and load with 35% and 25% margins, twice, the second time on the routes of the hold cells.
The 35% follows from run 25, where extracted slew on the long M5 runs out of the macro
channels came out up to 1.49 times the global-route estimate, mostly from capacitance (0.23
fF/um extracted against 0.17 estimated).

=====================================  ==============  ==============
Global route                           run 22          run 29
=====================================  ==============  ==============
Overflow                               0               0
Wire length                            1,012,887 um    1,049,625 um
M2 / M3 usage                          20.9% / 39.4%   25.7% / 42.9%
Setup WNS at SS after repair           +7.2 ps         -3.4 ps
Hold WNS at FF                         +9.9 ps         +2.1 ps
Slew violations left (estimate)        1               0
=====================================  ==============  ==============

Detailed routing started with setup 3.4 ps short at SS (TNS -7.1 ps), left to the route
ECO's Vt swaps, which recovered 30 ps in run 24.

Detailed routing
----------------

Run 30 routed the global-route database of run 29 on 10 threads to 0 violations and 0
antenna faults, in 3 h 8 min (run 23: 3 h 16 min), with a peak of 33.0 GB. Spreading the
cluster and giving M2 and M3 more room cut the violations of each pass by a sixth to
two fifths, but the second pass, which repairs the first pass's violations region by region, still
took 71 minutes, so the aim of two hours was not met.

=================  ===============  ===============
Router pass        run 23           run 30
=================  ===============  ===============
0                  28,813, 50 min   23,923, 51 min
1                  7,353, 82 min    4,794, 71 min
2                  6,149, 42 min    3,717, 39 min
3                  183, 19 min      118, 23 min
4 and on           11, then 0       0, 3 min
Total              3 h 16 min       3 h 8 min
=================  ===============  ===============

Fill and the design area: 36,626 um2 (49% of the core).

Route ECO
---------

Run 31 is the route ECO on run 30's routing (flow at commit 1422810, whose ECO scripts equal
those of ad60f31 but for the slew swaps). On the flow's own extraction, detailed routing gave
setup +1.7 ps at SS, and 4 Vt swaps in place took it to +7.2 ps, with no net losing its
wires. No pin was over the slew or load limit, so no slew driver was swapped.

The ECO's session, with the slow and fast corners loaded together, read hold -15.8 ps at FF
and -4.5 ps at SS. Timed one corner at a time on the same SPEF, as sign-off does, hold is
+0.37 ps at FF and +2.18 ps at SS in mode func, and +10.3 ps at FF in mode shift, with no
violating endpoint. The two-corner figure mixes the corners' clock latencies and is not used.

First whole sign-off run
========================

Run 25 is the first ``signoff run signoff/teulon_urpf.toml`` with every check, on the layout
of run 24 (the frozen RTL, routed, Vt-swapped, filled, streamed to GDS by ``make final``),
at commit 0990a92 with ``-j 10 --record``. The project's own checks ran on the same final
database beside it.

Verdict and checks
------------------

The run took 1 h 59 min and ended::

    SIGNOFF FAIL teulon_urpf-base (not signed off): 22 passed; failed: routing, drc, lvs, parasitics, clocks, electrical; open: rtl; not applicable: frozen, antenna, levels, faults, record

From its output::

    PASS  size         2 of 2 items passed
            note: the design has 49655 of the 100000 cells planned
    PASS  structure    7 of 7 items passed
    PASS  design       14 of 14 items passed
    PASS  bench        15 of 15 items passed
    PASS  equiv        6 of 6 items passed
    PASS  coverage     3 of 3 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  crossings    5 of 5 items passed
    PASS  mutants      2 of 2 items passed
    PASS  grid         7 of 7 items passed
    PASS  placement    4 of 4 items passed
    OPEN  rtl          5 of 6 items passed
    FAIL  lvs          5 of 7 items passed
    PASS  macros       7 of 7 items passed
    FAIL  drc          2 of 10 items passed
    PASS  power        4 of 4 items passed
    FAIL  parasitics   0 of 3 items passed
    FAIL  electrical   7 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  corners      11 of 11 items passed
    PASS  ir           2 of 2 items passed
    FAIL  clocks       13 of 16 items passed
    PASS  constrained  19 of 19 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  sdc          21 of 21 items passed
    FAIL  routing      4 of 23 items passed
    PASS  goals        5 of 5 items passed
    figures: ... setup_slack_ns=0.008202 hold_slack_ns=0.002232 ... power_mw=118.12 ...

The figures went to ``runs/signoff.csv`` (written by ``signoff run --record``). The ``ir``
check's logs give 1.25% on VDD and 2.47% on VSS at the worst point.

Setup and hold are met in both modes at SS, TT and FF on sign-off's own extraction
(``slack`` 36 of 36).

What failed, and why
--------------------

**The route ECO dropped 64 nets' wires.** ``lvs`` (``opens: 64 of 65479 nets open``),
``parasitics`` (``64 of 65262 loaded nets have no or partial parasitics``) and the opens of
``routing`` come from one fault. The ECO script of commit 0990a92 swapped the Vt of 22
cells inside a session where the incremental global router was started, and the router
destroyed the wires of every net on a swapped cell. A count of nets without wires gave 0 on
the filled database and 64 on the ECO's. The ECO now runs in two sessions (commit 831fb00):
the first finds the swaps, the second makes them on the routed database with odb alone and
stops if any net loses its wires. On run 23's database that second session reported
``22 cells moved to another Vt, 0 nets without wires before and after`` and the same slack
(+5.4 ps at SS, +2.2 ps hold at FF).

**The route ECO dropped the router's patches.** ``routing`` finds 28,722 M2 minimum-area
faults (and 2,322 to 96 on M3 to M6) and corner-spacing faults on M2 to M7 (1,503, 5,528,
1,936, 106, 6, 1), though detailed routing ended with 0 violations. The check notes that
``no wire has a patch: extract_parasitics drops them``. The ECO script of commit 0990a92
extracted parasitics and then wrote the database, so the small patches that the router adds
for minimum area and corners were gone. The two-session ECO of commit 831fb00 writes a
database that was never extracted, so this fault should go with it; the ``routing`` check
has not been run on it yet. ``drc``'s V1.M2.EN.2, M2.S.6 and M3.S.6 markers are probably the
same fault seen in the GDS.

**Ten M2 shapes missing from the GDS** (``lvs`` item ``gds/wires``), at (104.874, 89.145),
(166.434, 104.031), (70.674, 140.823), (50.736, 162.117) and (50.736, 171.837) um among
others. Not yet diagnosed.

**drc**, on 159 of the 792 windows that the check drew, fails seven rules that stock blocks
don't break:

======================  =======  ===================================================================
Rule                    Markers  Where and probable cause
======================  =======  ===================================================================
V1.M2.EN.2              24,961   everywhere; V1 enclosure by M2 on one side, not in the router's rules
M3.S.6                  3,195    corner-to-corner M3 spacing, in the crossbar cluster
M2.S.6                  1,056    corner-to-corner M2 spacing, in the crossbar cluster
M6.W.2                  491      M6 wider than 640 nm, at y = 183.34 um and the other M8 straps
V1.S.3                  7        V1 corner spacing without M2 end-cap
M4.S.2                  2        M4 spacing at (152.8, 117.3) um
M2.S.2                  1        M2 spacing at (29.15, 197.74) um
======================  =======  ===================================================================

M6.W.2 comes from the power grid. M6 carries only the via stacks from the 0.12 um M5 straps
up to the 1.6 um M8 straps, and each stack lands on an M6 pad as tall as the M8 strap. The
grid needs M6 pads within 640 nm (narrower stacks, or M6 and M7 straps of their own), which
changes the grid and so every stage after it. The corner-to-corner faults on M2 and M3 gather
where detailed routing had most of its work (``route_frozen.rst``), in the crossbar cluster,
and with V1.M2.EN.2, which is spread over the whole core, they match the patches that the ECO
dropped.

**clocks**: port skew at SS in ``func`` is 66.1 ps against 50 (2 of 388 port registers
over, the walker request registers that the tree clocks early, such as
``g_slot[6].u_walk_slot/u_source_walker/req[3]``), and clock slew at TT is 135.8 ps against 60
on 48 of 5,907 pins (``u_upd_port/write_row[4]`` first) in both modes. Not yet diagnosed.

**electrical**: 39 pins over the 0.32 ns slew limit at SS (worst
``g_bank[0].u_node_bank/u_node_decoder/_0954_/A2`` at 0.368 ns), 10 at TT and 13 at FF. They
were first taken to sit on the nets that lost their wires, but run 26 shows the same pins on
the fixed database, so they need a repair of their own.

Run 26: the fixed ECO, checked in part
--------------------------------------

The ECO of commit 831fb00 was run on run 23's database into a scratch revision, ``make
final`` wrote its GDS, and ``signoff run --only lock,lvs,parasitics,electrical,clocks`` and
``--only lock,drc`` judged it (``-D rev=eco2``, with a scratch
revision file). ``lvs`` now passes every item; its only miss was the pending row that no
longer had anything under it, which was then removed::

    FAIL  lvs          7 of 8 items passed, 458 s
            fail pending/*: nothing fails under the pending row teulon_urpf:lvs: remove the row

So the 64 opens and the 10 M2 shapes missing from the GDS both came from run 24's ECO.

The ``drc`` run draws the same windows. Counting the markers of its first 85 windows in both
runs' reports:

===========  ======  ======
Rule         Run 25  Run 26
===========  ======  ======
V1.M2.EN.2   22,017  21
M3.S.6       3,361   0
M2.S.6       1,181   1
M6.W.2       352     352
===========  ======  ======

So the patches that run 24's ECO dropped explain V1.M2.EN.2, M2.S.6 and M3.S.6, and M6.W.2
is the grid's alone. ``parasitics`` passes on the fixed database (its pending row was then
removed). ``electrical`` still finds 40 pins over the slew limit at SS, 10 at TT and 13 at
FF, the same pins as in run 25, so those misses are not from the lost wires. On all 159
windows ``drc`` fails only M6.W.2 now::

    OPEN  drc          3 of 4 items passed, 2339 s
            fail rule/M6.W.2: 491 of 'Max. vertical width of M6 : 640nm' at (113.16, 183.34) in teulon_urpf, ...

The ``clocks`` check of run 26 had not reported when this session's work was landed, and no
``routing`` check has run on the fixed database.

Project checks on the same database
-----------------------------------

==============  ======  ===================================================================
Check           Result  Figures
==============  ======  ===================================================================
floorplan       pass    ``scripts/check_floorplan.py`` on the placed database
Vt mix          pass    ``scripts/vt_mix.py`` on the final netlist
four-state      pass    ``scripts/reset_xcheck.sh`` on the final netlist
scan shift      pass    16 chains through the final netlist, SRAM words kept
static drop     pass    densest 50 um tile (100, 150) to (150, 200) um, 2.70 W/mm2: 1.13% VDD,
                        1.07% VSS; worst point 1.14% VDD, 1.47% VSS (limit 3%)
clock report    fail    port registers within 30 ps at every corner (27.5 ps at SS, 20.2 at
                        TT, 16.2 at FF); SRAM clock pins 32.3 to 85.8 ps ahead of the mean at
                        SS against 40 to 80, 5 of 20 outside (33.0, 35.2, 35.2, 82.8, 85.8)
==============  ======  ===================================================================

Trie-step timing of the routed layout (``make step-paths``, extracted parasitics, SS)::

    A: request to SRAM           slack    10.7 ps
    A: request to bank register  slack    13.4 ps
    B: SRAM to decode register   slack    11.3 ps
    C: decode to walker          slack   207.7 ps
    D: walker answer to request  slack   611.8 ps
    west inputs                  slack    91.8 ps
    west outputs                 slack    76.2 ps

Cycle C keeps 208 ps on the routed layout, against 302 ps at placement, so merging C and D
would still fail, as the plan says.

Not run: the hand-off views were written (``make views``) but not compared with anything, and
the model view's hold at FF reads -15.9 ps at the ports without a driving cell (explained in the
integration notes, Timing views); ``rtl`` on
the final netlist stays a ``tool:`` row.

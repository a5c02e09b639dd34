Sign-off of the closure rebuild
===============================

Run 32: whole sign-off run on run 31's layout
---------------------------------------------

``signoff run signoff/teulon_urpf.toml --record -j 8`` (signoff 1.6d) on the final database of
run 31 (``build/base/final``), at commit 09abf51 with the pending rows of that commit. It took
1 h 54 min on 8 threads, beside other work. The tool's lines:

.. code-block:: text

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      1 of 1 items passed, 0 s
    PASS  size         2 of 2 items passed, 100 s
    PASS  structure    7 of 7 items passed, 105 s
    PASS  design       14 of 14 items passed, 110 s
    OPEN  bench        15 of 16 items passed, 242 s
    PASS  equiv        6 of 6 items passed, 243 s
    OPEN  coverage     1 of 2 items passed, 254 s
    PASS  placement    4 of 4 items passed, 484 s
    OPEN  mutants      0 of 1 items passed, 506 s
    FAIL  gatesim      22 of 24 items passed, 636 s
    PASS  grid         7 of 7 items passed, 843 s
    PASS  crossings    5 of 5 items passed, 908 s
    PASS  macros       7 of 7 items passed, 986 s
    PASS  lvs          7 of 7 items passed, 999 s
    OPEN  rtl          5 of 6 items passed, 1183 s
    FAIL  drc          3 of 4 items passed, 2714 s
    FAIL  electrical   13 of 14 items passed, 3577 s
    PASS  parasitics   3 of 3 items passed, 3577 s
    FAIL  slack        30 of 36 items passed, 3578 s
    PASS  corners      11 of 11 items passed, 3578 s
    PASS  power        4 of 4 items passed, 3820 s
    PASS  exceptions   3 of 3 items passed, 5228 s
    PASS  constrained  19 of 19 items passed, 5228 s
    OPEN  clocks       14 of 16 items passed, 5228 s
    PASS  sdc          21 of 21 items passed, 5229 s
    PASS  ir           2 of 2 items passed, 6026 s
    FAIL  routing      6 of 7 items passed, 6839 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF FAIL teulon_urpf-base (not signed off): 19 passed; failed: gatesim, routing, drc,
    slack, electrical; open: bench, coverage, mutants, rtl, clocks; not applicable: frozen,
    antenna, levels, faults, record

What failed, item by item:

* ``drc``, ``electrical`` and ``routing`` failed only on ``pending/*``: nothing failed under
  their pending rows any more, so the rows were removed. The whole GDS passes the deck (no
  M6.W.2 marker), no pin is over slew, load or fanout at any corner in either mode, and the
  routing has no open, short, minimum-area or corner-spacing fault.
* ``slack``: hold at input ports, ``upd_data`` to ``u_upd_port/write_data``, -12.9 ps at FF
  (19 endpoints), -8.1 ps at SS and -7.4 ps at TT (7 endpoints), in both modes. Setup passes
  at +7.2 ps. The capturing registers hang on the word gate's tree and are clocked about 30
  ps after the register that the port budgets count from, and the input path is one buffer.
  The route ECO of run 31 read +0.4 ps here because it read the constraints before the
  parasitics, so its budgets counted from a register picked on unextracted arrivals.
* ``clocks``: port skew passes (run 25 failed it at 66.1 ps). Clock-pin slew is 109.6 ps at
  TT against 60 on 3 of 5,907 pins (run 25: 135.8 ps on 48). The three are among five
  registers that the tree stage moved from their leaf buffer up to a level-4 net, which runs
  between the leaf buffers, to clock them earlier.
* ``gatesim``: run ``scan_reset`` fails on the synthesized and the final netlist at "res_valid
  at edge 1 of a core reset", as it does on the RTL (the base's erratum, fixed in eco1). Two
  pending rows now name these items.
* ``bench``, ``coverage``, ``mutants``: the same erratum, under their pending rows.
* ``rtl``: the ``tool:`` row, tried again: 16 of 5,680 registers (``lookup_ctx`` of each node
  bank) differ on the final netlist, as on run 24's; ``equiv`` of the final netlist passes
  (6 of 6).
* ``ir``: static drop 1.49% on VDD and 2.78% on VSS with the bump pattern of
  ``signoff/power_sources.toml``, on the grid of run 27.

Before and after, by class, against run 25 (run 24's layout):

=============  =====================================  ====================================
Check          Run 25                                 Run 32
=============  =====================================  ====================================
routing        FAIL, 4 of 23 (64 opens, 28,722 M2     PASS on the layout (only the stale
               minimum-area, 5,528 M3 corner-spacing) pending row failed)
drc            FAIL, 2 of 10 (M6.W.2 491 markers and  PASS on the layout (only the stale
               six rules from the lost ECO patches)   pending row failed)
lvs            FAIL, 5 of 7                           PASS, 7 of 7
parasitics     FAIL, 0 of 3                           PASS, 3 of 3
electrical     FAIL, 7 of 13 (slew on 40 pins at SS)  PASS on the layout (only the stale
                                                      pending row failed)
clocks         FAIL, 13 of 16 (port skew 66.1 ps,     OPEN, 14 of 16 (port skew passes;
               clock slew 135.8 ps on 48 pins)        clock slew 109.6 ps on 3 pins)
slack          PASS, 36 of 36 (setup +8.2, hold +2.2) FAIL, 30 of 36 (setup +7.2, hold
                                                      -12.9 ps at FF at upd_data ports)
ir             PASS                                   PASS (1.49% VDD, 2.78% VSS)
gatesim        PASS, 22 of 22                         FAIL, 22 of 24 (the new scan_reset
                                                      run, base erratum)
=============  =====================================  ====================================

Run 33: clock-pin slew and hold repair on the routed layout
-----------------------------------------------------------

The base's route ECO is now three sessions (``flow/backend.mk``): the Vt swaps of run 31
(``eco/swapped.odb``), then ``flow/scripts/route_fix.tcl``, then ``flow/scripts/eco_route.tcl``,
which routes only the nets that the fix changed.

``route_fix.tcl`` reads the parasitics that it extracts before the constraints, and times one
corner, FF. It then reads the same 12.9 ps miss at ``upd_data[32]`` that sign-off read, where
the route ECO had read +0.4 ps. It gives each register on a net that also drives clock
buffers (five registers) a BUFx4 of its own beside it, and then puts BUFx2 (LVT) buffers in
front of every data pin under 4 ps of hold, up to four each: 60 buffers on 23 endpoints, all
``u_upd_port/write_data`` inputs. New cells are placed with every other cell locked, and the
fill around them is taken out and put back.

Routing only the changed nets took three attempts. The router routes every net that has a
guide: with the guides of the routed nets kept, its track assignment took all 567,000 wires
of the layout, and with them cleared it took the routed nets' wires as unguided. Both times
it reported 1.26 million violations at 30% of its first pass and held 36 GB, and both runs
were stopped. ``flow/scripts/eco_route.sh`` now writes the edited layout as DEF, turns every
routed net outside the changed set into a special net with the same shapes
(``scripts/eco_route_def.py hold``), routes the changed nets in that scratch copy, and
splices their routes into the full DEF, which is read back. A held net that the router's
violations name is routed again in the next round, up to three rounds. On run 33 the first
round routed the 92 changed nets in about ten minutes and left five shorts on M2 between new
buffers' pins and held wires. The second round routed those five held nets again, and a
clock net (``clknet_4_6_0_u_upd_port/word_clk``) whose escaped name the first version of the
script had mangled; it ended with 0 violations, and ``check_antennas`` found none.

The first final database of run 33 failed ``lvs`` in the whole sign-off run (4 shapes of the
database missing from the GDS). ``route_fix.tcl`` extracts parasitics before it writes its
database, which drops the router's patches: 495 RECT patches were left of 117,292. The run
was stopped after ``rtl``. The splice now takes the held nets' wires from the routed start
layout (``eco/swapped.odb``), which has its patches, and the final DEF has 117,417. The
routes of the changed nets were made in the scratch copy with the held nets' shapes without
their patches; ``eco_route.sh`` now holds the start layout's wires in the scratch copy too,
which was not run again here.

The database read back from the DEF is flat: the 428 module instances of the synthesized
hierarchy are gone, and the cells keep their full names. A timing session that writes a
SPEF from it and reads it back could not find 1,001 of the SPEF's net and pin names
(``u_apb_regs`` and ``g_bank[3]`` nets among them), and read +41.0 ps of setup and -25.5 ps
of hold at SS, against +7.2 ps and positive hold on run 31's hierarchical database. These
figures are not used.

Run 34: whole sign-off run on run 33's layout
---------------------------------------------

``signoff run signoff/teulon_urpf.toml --record -j 12`` on run 33's final database, at
commit be7aa57 with the pending rows of that commit (1 h 1 min). The tool's lines:

.. code-block:: text

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      1 of 1 items passed, 0 s
    PASS  size         2 of 2 items passed, 74 s
    PASS  structure    7 of 7 items passed, 77 s
    PASS  design       14 of 14 items passed, 87 s
    PASS  equiv        6 of 6 items passed, 158 s
    OPEN  coverage     1 of 2 items passed, 168 s
    OPEN  bench        15 of 16 items passed, 174 s
    N/A   antenna      the kit has no antenna rules
    OPEN  mutants      0 of 1 items passed, 235 s
    PASS  crossings    5 of 5 items passed, 242 s
    PASS  placement    4 of 4 items passed, 358 s
    OPEN  gatesim      22 of 24 items passed, 470 s
    PASS  grid         7 of 7 items passed, 565 s
    PASS  lvs          7 of 7 items passed, 750 s
    OPEN  rtl          5 of 6 items passed, 875 s
    PASS  macros       7 of 7 items passed, 1020 s
    PASS  electrical   13 of 13 items passed, 1377 s
    PASS  parasitics   3 of 3 items passed, 1382 s
    PASS  corners      11 of 11 items passed, 1383 s
    PASS  slack        36 of 36 items passed, 1383 s
    PASS  power        4 of 4 items passed, 1464 s
    FAIL  drc          3 of 5 items passed, 1502 s
    PASS  constrained  19 of 19 items passed, 1900 s
    FAIL  clocks       16 of 17 items passed, 1900 s
    PASS  exceptions   3 of 3 items passed, 1900 s
    PASS  sdc          21 of 21 items passed, 1901 s
    PASS  ir           2 of 2 items passed, 2401 s
    FAIL  routing      5 of 7 items passed, 3677 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       22 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL teulon_urpf-base (not signed off): 21 passed; failed: routing, drc, clocks; open: bench, coverage, mutants, gatesim, rtl; not applicable: frozen, antenna, levels, faults, record

* ``slack`` passes 36 of 36: setup +2.0 ps at SS, hold +2.0 ps at FF, +14.1 ps at SS and
  +8.4 ps at TT, the same in shift mode.
* ``clocks`` passes every item of the layout (port skew and clock-pin slew); it failed only
  on its stale pending row, which is removed.
* ``drc`` fails on 2 M2.S.6 and 3 M3.S.6 corner-spacing markers, and ``routing`` on 4 M2 and
  14 M3 corner-spacing faults, all between nets that the route fix routed again (the hold
  buffers' nets and the level-4 clock nets that lost a register) and their neighbours. The
  scratch copy of run 33 held the neighbours' wires without their patches.
* The other fails and opens are the listed pending items: the ``res_valid`` erratum (bench,
  coverage, mutants, gatesim) and the ``rtl`` ``tool:`` row (16 of 5,680 registers).

Run 35 routes the same changes again with the held nets' wires and patches taken from the
routed start layout in the scratch copy (``eco_route.sh`` as committed): two rounds, 0 router
violations, 0 antenna faults, 117,417 patches in the final DEF.

Run 36, the whole ``signoff`` run on run 35's layout, was started and then cut off with its
machine before any check had ended. The build folder was lost with it, so run 35's layout
was not judged, and the base is built again from the committed flow.

Runs 44 to 47: the base built again and signed off as a whole
-------------------------------------------------------------

The build folder of runs 37 to 40 was lost with its machine, so the base was built once more
from an empty build folder at commit 9d9e1d0, whose flow files are those of run 35. Global
route (run 44) repeated runs 29 and 37 to the last digit::

    global route second repair, slow corner: setup WNS -3.4 ps, TNS -7.1 ps, hold WNS 20.2 ps, TNS 0.0 ps
    global route second repair, fast corner: setup WNS 104.5 ps, TNS 0.0 ps, hold WNS 2.1 ps, TNS 0.0 ps

Detailed routing (run 45, 10 threads) went through 23,923, 4,794, 3,717 and 118 violations to
0, in 1 h 28 min of the router's elapsed time (run 38: 1 h 23 min). Run 46 is the route ECO
(the same 4 Vt swaps, setup 1.7 to 7.2 ps at SS), the route fix (the same 5 clock buffers and
60 hold buffers), the ECO route of the changed nets (6 violations after the first round, 0
after the second), the final files and the views. Its layout picture is byte for byte that of
run 35 (``final_run35.png``).

Run 47 is ``make signoff`` on run 46's layout::

    PASS  equiv        6 of 6 items passed, 118 s
    OPEN  bench        15 of 16 items passed, 158 s
    OPEN  coverage     1 of 2 items passed, 159 s
    OPEN  mutants      0 of 1 items passed, 182 s
    PASS  crossings    5 of 5 items passed, 197 s
    OPEN  gatesim      22 of 24 items passed, 439 s
    PASS  lvs          7 of 7 items passed, 632 s
    OPEN  rtl          5 of 6 items passed, 658 s
    PASS  placement    4 of 4 items passed, 708 s
    PASS  grid         7 of 7 items passed, 751 s
    PASS  macros       7 of 7 items passed, 905 s
    PASS  electrical   13 of 13 items passed, 1033 s
    PASS  parasitics   3 of 3 items passed, 1036 s
    PASS  slack        36 of 36 items passed, 1037 s
    PASS  power        4 of 4 items passed, 1042 s
    FAIL  drc          3 of 5 items passed, 1237 s
            fail rule/M2.S.6: 2 of 'Min. corner-to-corner spacing between two M2 : 20nm' at (101.58, 229.56) ...
            fail rule/M3.S.6: 3 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (90.60, 129.39) ...
    PASS  clocks       16 of 16 items passed, 1823 s
    PASS  ir           2 of 2 items passed, 1835 s
    FAIL  routing      5 of 7 items passed, 2803 s
            fail rules/Corner_Spacing/M2: 5 in .../routing/violations.txt: clknet_1_1__leaf_u_core_regs/answer_clk and hold_fix_net_43 ...
            fail rules/Corner_Spacing/M3: 13 in .../routing/violations.txt: clknet_4_11_0_clk_regs and net2144 ...
    SIGNOFF FAIL teulon_urpf-base (not signed off): 22 passed; failed: routing, drc; open: bench, coverage, mutants, gatesim, rtl

* ``slack`` passes 36 of 36, setup +2.0 ps at SS and hold +1.7 ps at FF (``runs/signoff.csv``),
  and ``clocks``, ``electrical``, ``lvs``, ``grid``, ``ir`` and ``power`` pass.
* ``drc`` and ``routing`` fail on corner-to-corner spacing only: 18 faults in ``routing``
  (5 on M2, 13 on M3) and 5 of them in the windows that ``drc`` drew. Every fault lies between
  a net that the ECO route routed again (a hold buffer's net, a level-4 clock net that lost a
  register to the route fix, or a new clock buffer's net) and a held neighbour. Run 34 had 18
  as well (4 and 14), so taking the held nets' patches from the start layout (run 35) did not
  remove them. In the scratch copy the neighbours are special nets with fixed wires, and the
  router reported 0 violations there, so it does not hold a new wire's corners to a special
  wire's.
* The opens are the listed pending items: the ``res_valid`` erratum (bench, coverage,
  mutants, gatesim) and the ``rtl`` ``tool:`` row, with the same 16 of 5,680 registers.

The project's own checks on run 46's layout: floorplan, Vt mix (19.4% SLVT), four-state reset
(``XCHECK PASS``), scan shift (``SCAN PASS: 16 chains shifted 834 cycles``), densest-tile drop
(1.10% VDD, 1.09% VSS) and ``make rtl-synth`` pass. The clock report passes the port
registers (22.2 ps at SS, 20.8 at TT, 20.5 at FF, against 30) and fails 3 of 20 SRAM clock
pins against the window that the specification now derives from the routed paths::

    FAIL clk ss SRAM offset: 20 of 20 pins, 16.4 to 76.8 ps before the mean (node banks -28 to 76, result SRAMs -81 to 226), outside: g_bank[15].u_node_bank/u_sram/u_ram/clk 76.8
    FAIL clk ff SRAM offset: 20 of 20 pins, 4.9 to 41.9 ps before the mean (node banks 11 to 177, result SRAMs -24 to 247), outside: g_bank[14].u_node_bank/u_sram/u_ram/clk 7.1; g_bank[4].u_node_bank/u_sram/u_ram/clk 4.9

These own timing sessions now read the final netlist and the views' SPEF. On the flat final
database that the ECO route reads back from DEF, ``read_spef`` left 53,928 of 65,424 drivers
unannotated (and ``extract_parasitics`` alone annotates none), so the clock reports, step
paths and hand-off views of runs 33 to 39 timed mostly unloaded nets. On the netlist 214
drivers stay unannotated (ports, and outputs without a wire).

Trie-step and port timing of run 46's layout (``make step-paths``, SS)::

    A: request to SRAM           slack    29.2 ps  g_slot[2].u_walk_slot/u_destination_walker/req_valid$_SDFFE_PP0P_/QN -> g_bank[12].u_node_bank/u_sram/u_ram/addr_in[4]
    A: request to bank register  slack    26.9 ps  g_slot[6].u_walk_slot/u_destination_walker/req_valid$_SDFFE_PP0P_/QN -> g_bank[11].u_node_bank/lookup_external_below[2]$_DFF_P_/D
    B: SRAM to decode register   slack    67.8 ps  g_bank[11].u_node_bank/u_sram/u_ram/rd_out[37] -> g_bank[11].u_node_bank/rsp[10]$_DFF_P_/D
    C: decode to walker          slack   219.2 ps  g_bank[1].u_node_bank/decode_child_base[2]$_DFF_P_/QN -> g_slot[5].u_walk_slot/u_source_walker/answer_child[10]$_DFF_P_/D
    D: walker answer to request  slack   523.4 ps  g_slot[1].u_walk_slot/u_destination_walker/answer_has_child$_DFF_P_/QN -> g_slot[1].u_walk_slot/u_destination_walker/req_valid$_SDFFE_PP0P_/D
    west inputs                  slack    23.5 ps  req_valid -> u_req_intake/input_valid$_SDFF_PP0_/D
    west outputs                 slack    18.6 ps  u_core_reset/u_sync/q$_SDFF_PP0_/QN -> req_ready
    north update inputs          slack   110.4 ps  upd_valid -> u_upd_port/write_pending[9]$_SDFFE_PP0P_/D
    north update output          slack   117.1 ps  u_core_reset/u_sync/q$_SDFF_PP0_/QN -> upd_ready
    north APB inputs             slack  5753.7 ps  apb_psel -> u_apb_regs/cross_request$_SDFF_PP0_/D
    north APB outputs            slack  5682.7 ps  u_apb_regs/answer_id$_SDFF_PP0_/QN -> apb_prdata[18]

Before and after, by class, against run 25 (run 24's layout):

=============  =====================================  ====================================
Check          Run 25                                 Run 47
=============  =====================================  ====================================
routing        FAIL, 4 of 23 (64 opens, 28,722 M2     FAIL, 5 of 7 (5 M2 and 13 M3
               minimum-area, 5,528 M3 corner-spacing) corner-spacing faults)
drc            FAIL, 2 of 10 (M6.W.2 491 markers and  FAIL, 3 of 5 (2 M2.S.6 and 3 M3.S.6
               six rules from the lost ECO patches)   markers)
lvs            FAIL, 5 of 7                           PASS, 7 of 7
parasitics     FAIL, 0 of 3                           PASS, 3 of 3
electrical     FAIL, 7 of 13 (slew on 40 pins at SS)  PASS, 13 of 13
clocks         FAIL, 13 of 16 (port skew 66.1 ps,     PASS, 16 of 16
               clock slew 135.8 ps on 48 pins)
slack          PASS, 36 of 36 (setup +8.2, hold +2.2) PASS, 36 of 36 (setup +2.0, hold +1.7)
ir             PASS                                   PASS
gatesim        PASS, 22 of 22                         OPEN, 22 of 24 (scan_reset, the base
                                                      erratum)
rtl            OPEN, 16 registers (tool)              OPEN, the same 16 registers (tool)
=============  =====================================  ====================================

Not run in run 47: the own checks that ``make signoff`` starts after the sign-off command were
stopped after the first three (floorplan, Vt mix, reset), because an uncommitted change to
the ECO route's scripts in the same checkout made their make targets start the ECO route
again; they were run by hand afterwards on the same layout with those scripts restored, with
the results above.

Run 48: held neighbours routed with the changed nets
----------------------------------------------------

Run 48 tried to remove run 47's corner-spacing faults at their cause, in a scratch build
folder and with a change to the ECO route that was not committed: after the rounds that
route the changed nets cleanly, every held net with a wire within 40 nm of a new route on the
same layer (1,335 nets) joined the changed set and was routed again in the scratch copy, so
that the router would see both sides of each corner. The ECO route took five rounds (12, 3
and 0 violations in the last three, 1,441 nets routed in all). Sign-off's ``routing`` and ``drc`` checks
on its final database (``--only routing,drc``, with the database under the name of revision
``floorplan``) then found far more faults than run 47::

    FAIL  routing      5 of 8 items passed, 934 s
            fail rules/Corner_Spacing/M2: 163 in .../routing/violations.txt: bank_walker[45] and u_req_xbar/net8588 ...
            fail rules/Corner_Spacing/M3: 276 in .../routing/violations.txt: bank_ctx[0] and u_req_xbar/_01029_ ...
            fail rules/Corner_Spacing/M4: 5 in .../routing/violations.txt: g_slot[5].u_walk_slot/walker_done[1] and write_data[104] ...
    FAIL  drc          3 of 5 items passed, 1034 s
            fail rule/M2.S.6: 96 of 'Min. corner-to-corner spacing between two M2 : 20nm' ...
            fail rule/M3.S.6: 166 of 'Min. corner-to-corner spacing between two M3 : 20nm' ...

Many of the new faults lie between two nets that were both routed in the scratch copy, so the
router there does not hold corner-to-corner spacing even between the nets it routes, while
the full detailed route (run 45) left none. The difference lies in the scratch copy itself
(a database read from LEF and DEF, the held nets as special wires, 20 iterations), and was not
found in this session. The change was not kept; the committed ECO route is that of run 46.

Run 49: detailed route of the ECO in the full database
-------------------------------------------------------

Run 49 tried the other way that run 48's record names: route the changed nets with the
detailed router on the whole edited database (run 46's ``eco/repaired.odb``), so that every
rule of the full route is held against every neighbour. Four variants were started, each on
8 threads in a scratch folder, with no change to the committed flow: the guides of the
routed nets cleared (only the 306 nets without wires keep theirs), all guides kept, all
guides kept with the fill taken out, and a database read from the DEF of the edited layout
with a new global route. In all four the router's first pass counted 0 violations up to 20%
of its workers and then 1.26 million at 30% (2.0 million at 60% in the second variant), and
grew past 35 GB; each was stopped in its first pass.

The cause was found afterwards: the route fix extracted parasitics in the session that wrote
``repaired.odb``, and such a session drops the router's patches. The DEF of that database
holds 0 ``RECT`` patches in its nets, against 116,797 in the Vt-swapped layout before it. The
router therefore met the whole layout without its patches. The route fix now reads the route
ECO's parasitics of the same wires instead of extracting (commit 7e8a0c7), and its database
keeps them (116,654 patches in run 50). A fifth attempt on run 50's database, on 4 threads
beside the sign-off run, passed 20% of the first pass with 0 violations at 29 GB and was then
killed by the system for memory; the full-database route was not judged further in this run.

Run 50: SRAM clock branches sized in the route ECO
---------------------------------------------------

Run 50 builds the base again from run 45's routed database with the flow of commit 7e8a0c7:
the route ECO now sizes the branch buffer of each SRAM whose clock pin lies outside the
specification's window (or within 3 ps of its edge) at SS or FF, judged on the extracted
routing with the branches on the same tap, and the route fix makes the sizes with the hold
buffers. On run 45's layout three branches were sized::

    route eco: SRAM g_bank[14] at ss 34.8, ff 4.4 (margin -6.6 ps), BUFx8_L to BUFx6f_SL: ss 59.4, ff 17.8 (margin 6.8 ps)
    route eco: SRAM g_bank[15] at ss 78.4, ff 44.0 (margin -2.4 ps), BUFx4_L to BUFx2_L:   ss 59.8, ff 38.7 (margin 16.2 ps)
    route eco: SRAM g_bank[4]  at ss 14.9, ff 3.9 (margin -7.1 ps),  BUFx4_L to BUFx12f_SL: ss 58.2, ff 22.7 (margin 11.7 ps)

The rest of the route ECO repeats run 46: 4 Vt swaps, 5 clock buffers, 23 hold endpoints
under the 4 ps margin and 60 hold buffers. The ECO route took two rounds (452 violations in
the first pass of round 1 and 6 left, which named 6 held nets; 0 in round 2) and routed 104
nets.

Run 51: whole sign-off of run 50
--------------------------------

``make signoff`` at commit 7e8a0c7 on run 50's layout (8 threads)::

    PASS  slack        36 of 36 items passed, 815 s
    PASS  clocks       16 of 16 items passed, 1233 s
    PASS  electrical   13 of 13 items passed, 812 s
    PASS  lvs          7 of 7 items passed, 417 s
    OPEN  drc          3 of 5 items passed, 1053 s
            fail rule/M2.S.6: 3 of 'Min. corner-to-corner spacing between two M2 : 20nm' ...
            fail rule/M3.S.6: 4 of 'Min. corner-to-corner spacing between two M3 : 20nm' ...
    OPEN  routing      5 of 7 items passed, 2010 s
            fail rules/Corner_Spacing/M2: 6 in .../routing/violations.txt ...
            fail rules/Corner_Spacing/M3: 14 in .../routing/violations.txt ...
    SIGNOFF OPEN teulon_urpf-base (not signed off): 22 passed; open: bench, coverage, mutants,
    gatesim, rtl, routing, drc; not applicable: frozen, antenna, levels, faults, record

Every failing item stands in ``signoff/pending``, so the verdict is OPEN rather than FAIL.
Setup is +1.3 ps at SS and hold +1.9 ps at FF (run 47: +2.0 and +1.7); the worst setup path
now ends at bank 4's SRAM inputs, whose branch the route ECO moved 44 ps earlier. The 20
corner-spacing faults all touch nets that the ECO route routed: the route fix's clock and
hold buffer nets (``net136xx``, ``hold_fix_net_*``), the level-4 clock nets that they hang
on, and the tap ``clknet_2_3_0_clk`` of the sized bank-4 branch.

Own checks: floorplan, Vt mix (19.38% SLVT of 62,492 cells), four-state reset, scan shift
(16 chains, 834 cycles, SRAM words kept), densest tile (1.10% VDD, 1.09% VSS) and rtl-synth
pass; the clock report failed on bank 14 at 80.5 ps at SS against 76. That clock report, like
the hand-off views and the SRAM window, timed the views' SPEF, which was extracted from the
flat final database with the LEF's resistances: its clock mean at SS was 357.1 ps, where
sign-off reads 367.6 ps. With the kit's resistances (commit 602d027) the same layout reads
bank 14 at 75.3 ps (inside the window by 0.7 ps) and every other SRAM inside; the overlap
window itself, read again that way, is narrower (specification, Clock trees).

Runs 52 and 53: SRAM clock trim, and the whole sign-off
--------------------------------------------------------

Run 52 is the base flow of commit 602d027 from run 50's route fix on: the ECO route again (its
script changed only for a revision's start layout; it repeated run 50, and sign-off found the
same faults at the same places), then the new SRAM clock trim on the routed layout's own
parasitics, judged on a netlist written from the flat database::

    sram trim: SRAM g_bank[14] at ss 75.3, ff 32.3 (margin 0.7 ps), branch sram_clock_buffer_5
               BUFx6f_ASAP7_75t_SL to BUFx6f_ASAP7_75t_L: ss 62.8, ff 27.5 (margin 13.2 ps)

and the final files and views, whose SPEF now carries the kit's resistances. Run 53 is
``make signoff`` on it (8 threads)::

    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    OPEN  drc          3 of 5 items passed (3 M2.S.6, 4 M3.S.6: the markers of run 51)
    OPEN  routing      5 of 7 items passed (6 M2 and 14 M3 corner spacing: the faults of run 51)
    OPEN  rtl          5 of 6 items passed (the same 16 of 5,680 registers, tool: row)
    SIGNOFF OPEN teulon_urpf-base (not signed off): 22 passed; open: bench, coverage, mutants,
    gatesim, rtl, routing, drc; not applicable: frozen, antenna, levels, faults, record

Setup +1.3 ps at SS and hold +1.9 ps at FF, as in run 51 (the trimmed branch is off the worst
paths). Own checks: floorplan, Vt mix, four-state reset, scan shift and the clock report pass;
the clock report reads the clock mean at SS as sign-off does (367.6 ps), the SRAM pins 33.5 to
68.3 ps ahead of it at SS and 10.5 to 42.3 at FF (node banks inside -28 to 76 and 11 to 177),
and the port registers within 24.4 ps of it at every corner.

Runs 57 to 60: the ECO route in the whole database
---------------------------------------------------

Run 57 started the detailed router on run 52's ``eco/repaired.odb`` (the route fix's database,
which now keeps the router's patches), on 8 threads with nothing else running, fill taken
out, all guides kept: the script of run 49's fourth variant. The first pass took 21.5 min
and ended with 2,235 violations, of which 534 were M1 and 969 M2 metal spacing between a clock
net and VDD or VSS (for example ``u_verdict/g_queue[2].entry_clk`` against VDD on M1). The
second pass removed none of those (1,521 left, 534 M1 and 966 M2) in another 20.7 min at 32
GB, so the run was stopped. The clock nets carry the tree builder's non-default rules
(``CTS_NDR_*``, 690 nets); the router held their routed wires to those rules against the
rails' shapes, which the full route of run 45 had left clean.

Run 59 is the same route with the non-default rules taken off the unchanged nets for the
router's session and put back after it (``flow/scripts/eco_route_full.tcl``, commit 6d55b15;
run 59 ran it before its comments and final report check were written). The 98 changed nets
had no rule. Passes: 739, then 11, then 0 violations; 22 min 45 s on 8 threads, 34.1 GB at
peak, 0 antenna faults. The committed flow now routes every ECO this way, and the scratch
copy (``eco_route.sh`` and its DEF helpers) is removed.

Run 60 is the base flow of commit 6d55b15 from run 59's routed database on: the SRAM clock
trim found every SRAM inside its window with margin (no swap; run 52 had moved bank 14's
branch), then the final files, and ``signoff run signoff/teulon_urpf.toml --record`` (6
jobs)::

    FAIL  drc          3 of 5 items passed
            fail pending/rule/M2.S.6: nothing fails under the pending row ...: remove the row
            fail pending/rule/M3.S.6: nothing fails under the pending row ...: remove the row
    FAIL  routing      6 of 8 items passed
            fail pending/rules/Corner_Spacing/M2: nothing fails under the pending row ...
            fail pending/rules/Corner_Spacing/M3: nothing fails under the pending row ...
    FAIL  slack        35 of 36 items passed
            fail setup/func/SS: -0.000886 ns (at least 0), u_core_reset/u_sync/q$_SDFF_PP0_/QN to
            g_bank[7].u_node_bank/lookup_length4_below[14]$_DFF_P_/D; 2 of 14894 endpoints miss
    SIGNOFF FAIL teulon_urpf-base (not signed off): 21 passed; failed: routing, drc, slack;
    open: bench, coverage, mutants, gatesim, rtl

The corner-spacing faults of runs 47 to 56 are gone from ``drc``'s windows and from
``routing`` over the whole layout, so their four pending rows were removed. The rerouted wires
moved two endpoints' setup by about 2 ps (run 53: +1.3 ps). The project's own checks passed on
run 60's layout: floorplan, Vt mix, four-state reset, scan shift through all 16 chains, the
densest tile's drop, ``rtl`` of the synthesized netlist, and the clock report (SRAM pins 32.7
to 66.2 ps ahead of the mean at SS and 12.3 to 42.1 at FF; port registers within 26.0 ps at
SS, 24.0 at TT, 23.6 at FF).

Runs 61 to 66: setup trim and the whole run from an empty build folder
----------------------------------------------------------------------

Run 61 applied eco1 to run 60's base; its databases were left, since the base moved on. Run 62
is the setup trim (``flow/scripts/sram_trim.tcl``, commit 813de0a) on run 60's routed layout:
one swap, ``u_req_xbar/_10828_`` AO32x1 from LVT to SLVT, setup -0.9 to +5.1 ps at SS, hold
1.3 ps at FF unchanged. Run 63 made the final files with it and run 64 started sign-off on
them; the machine was shut down before run 64 ended, so its verdict was never read and its
reports are lost.

On the replaced machine the build folder was empty. Run 65 is the whole flow from it at the
content of commit 813de0a (the script's header comment was reworded after the flow had read
it; no command changed): ``make grt`` on 8 threads, ``make route`` on 10, ``make final
views`` on 8, 2 h 40 min in all (detailed routing 1 h 17 min; the ECO route in the whole
database 26.8 min, passes 739, 22, 11, 0 violations, 33.6 GB at peak). Placement, tree and
global route repeated runs 27 to 29 (global route after the second repair: setup -3.4 ps,
TNS -7.1 ps, hold +2.1 ps at FF), the route ECO read +7.2 ps, and the trim found the same one
swap as run 62 (-0.9 to +5.1 ps). Run 66 is ``signoff run signoff/teulon_urpf.toml --record
-j 6`` on run 65's layout (58 min)::

    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed
    PASS  routing      6 of 6 items passed
    PASS  clocks       16 of 16 items passed
    OPEN  bench 15 of 16, coverage 1 of 2, mutants 0 of 1, gatesim 22 of 24, rtl 5 of 6
    SIGNOFF OPEN teulon_urpf-base (not signed off): 24 passed; open: bench, coverage,
    mutants, gatesim, rtl; not applicable: frozen, antenna, levels, faults, record

Recorded figures: setup +5.1 ps at SS, hold +1.6 ps at FF, 118.2 mW, 933,110 um of wire. Every
open item is a row of ``signoff/pending`` (the base's ``res_valid`` erratum that eco1 fixes,
and the ``tool:`` row of ``rtl``, tried again here with signoff 1.6d: 5 of 6). The project's
own checks passed on run 65's layout: floorplan (45.97%, channels 12.913 um), Vt mix (19.38%
SLVT of 62,492 cells), four-state reset (200 cycles), scan shift through all 16 chains (5,907
flops, longest 392, 5,120 SRAM words kept), densest tile 1.10% VDD and 1.09% VSS, ``rtl`` of
the synthesized netlist, and the clock report (SRAM pins 32.7 to 66.2 ps ahead of the mean at
SS and 12.3 to 42.1 at FF; port registers within 26.0, 24.0 and 23.6 ps at SS, TT and FF).
eco1 and eco2 were not made again on the replaced machine.

Run 67: the whole flow again on a replaced machine
--------------------------------------------------

The build folder was empty again at the start of the session of commit c0e4f28. Run 67 is the
flow from it at the content of commit 813de0a for every stage to GDS (the later commits change
documents, the ECO repair and the hand-off SDC only), with the thread counts of run 65:
``make grt`` on 8 threads (16:41 to 17:45), ``make route`` on 10 (to 19:54) and ``make final``
on 8 (to 21:14), 4 h 33 min in all. Every figure that the stages print repeats run 65: global
route after the second repair setup -3.4 ps and TNS -7.1 ps at SS, hold +2.1 ps at FF;
detailed routing's passes 23,923, 4,794, 3,717, 118 and 0 violations; the route ECO +7.2 ps;
the ECO route in the whole database 739, 22, 11 and 0 violations (peak 33.2 GB); the trim's
one swap (``u_req_xbar/_10828_``, -0.9 to +5.1 ps at SS, hold +1.3 ps at FF); 933,105 um of
wire after the ECO route. Only the times differ: this machine of the same kind took 2 h 05 min
for detailed routing (run 65: 1 h 17 min) and 41.9 min for the ECO route (26.8 min), so the
two-hour aim for detailed routing is met on run 65's machine and missed by 5 minutes on this
one. The sign-off run was not repeated on run 67's layout, so no verdict is measured on it; the
base's sign-off figures stay those of run 66 on run 65's layout. Run 67's layout is the start
of revision ``eco1`` (run 68, ``eco1_timing.rst``).

Revision eco1: timing of the ECO's new logic (runs 41 to 43)
==============================================================

The ECO stage of revision ``eco1`` (``make REV=eco1 eco-plan``, then the apply and the
slow-corner repair of ``flow/eco.mk``) was run on the clock-tree database of run 37, which
is identical to run 28's, in place of the routed base layout, so that the new logic could be
judged before the base was routed again. Timing is at the slow corner on placement
parasitics with the functional constraints, after the repair's sizing, in a scratch build
folder (``FLOW_BUILD=build/exp/...``). The routed base differs from that database only by
the route ECO's four Vt swaps and the route fix's buffers, none of them on these paths.
Each run kept every cell of the start layout; the repair may size only new cells.

===  =====================================================  =========  ===========  =========
Run  RTL of the revision                                    New cells  Setup WNS    Endpoints
                                                            (plan)     (ps, SS)     failing
===  =====================================================  =========  ===========  =========
41   as committed: write granted after the crossbar's       115        -238.7       942
     age grant; overdue decoded from the 4-bit count
42   as run 41, overdue kept as a flop of its own           119        -232.4       820
43   write granted from a match of each walker's request    265        -274.5       989
     register against the write's bank, ahead of the
     age grant; overdue as in run 42
===  =====================================================  =========  ===========  =========

Run 41: the worst paths start at the core reset synchronizer and at the new wait count,
run through the new hold into the crossbar's age grant (eight gates, 450 ps), come out as
``bank_read``, and then go through the new grant to three kinds of endpoint: the update
port's state registers (``write_pending``, ``held``, ``ready_register``; worst -238.7 ps), through the update port's next-state logic of the base (five gates, 310 ps); the
node-bank SRAM address, enable and write pins (-210 ps); and the node banks' lookup
registers (-76 ps). In the base, the grant was the registered write request, so none of
these paths existed.

Run 42 takes the overdue decode off the path (a flop set at the end of the 15th cycle of
waiting): 6 ps better, because the reset and the hold's fan-out buffers, not the decode,
start the path.

Run 43 takes the grant off the crossbar's age grant: the write is granted when no walker's
request register names its bank, which is the same function, since the oldest walker that
asks for a bank is always granted. The update port's state path then starts at the
``write_pending`` registers: their extra loads (the bank encoder and the grants) slow them
to 260 ps of slew, since their drivers belong to the start layout and can't be sized, and
the update port's next-state logic of the base still follows the grant. The plan needed 265
new cells with the compare kept through synthesis (346 to 516 for the other ways of writing
it that were planned), and the repair then adds 32 tree buffers and 74 inverters for far
inputs, which puts the revision over the 300-cell limit as well.

Changes to the planner (``scripts/eco_cells.py``) made for these runs and kept: a buffer of
the patched netlist is not copied, a cell whose inputs all exist is copied rather than
covered by a tree, and a start net stands for a patched net only if it is at most two gates
deeper, which kept run 43's plan from reusing a late decode inside the response crossbar
(-640.8 ps before that change).

What limits the revision: the update yield puts the lookups' bank arbitration in front of
the write's grant, and the grant feeds registers and SRAM pins that the base timed from
registers alone. An ECO that keeps the base's cells can add gates only after the
arbitration, and the paths are 230 to 280 ps too long at the slow corner. Closing them needs
the update port to take the grant one cycle later (a registered grant, with the write
request held off in the cycle after it), which changes the update port's behaviour and the
revision's specification, or a resynthesis of the update port and the bank's grant logic,
which the ECO's limits exclude. Revision ``eco1`` was therefore not routed or signed off;
its RTL, specification and bench stay as committed, and its bench passes.

Run 54: eco1 routed on the base of run 52
-----------------------------------------

With the base closed as far as runs 52 and 53 go, revision ``eco1`` was made on the routed
base as the flow has it (``make REV=eco1 eco-final`` at commit e8acd69, 6 threads): 106 cells
planned (102 logic, 4 registers), 32 tree buffers from the slow-corner repair, no hold
buffer from the fast-corner repair, 205 nets routed again in two rounds of the ECO route
(2,093 violations in round 1's first pass, 26 left, which named 22 held nets; 0 in round 2).
The count against the start layout passed: 158 cells added, 85 removed, none moved or
resized. At placement parasitics setup missed by 344 ps at SS (runs 41 to 43 missed by 232 to
275 ps on the tree database of run 37). Two faults of the ECO machinery showed on the routed
revision and are mended:

- the final netlist did not read, since a new tree gate's net took the gate's name
  (``eco1_and_1``; commit e8acd69 names such nets apart);
- sign-off's ``structure`` found a combinational loop through ``eco1__49_``: the planner took
  the ``res_valid`` port buffer's output as the register's ``result_valid``, and the ECO then
  fed that buffer from the new gate. The buffer chains of output ports now stand for no
  patched net (commit 5be13ab), and the gate reads ``u_verdict/_3483_``.

The sign-off run of run 54 was stopped after ``structure``; the layout was made again from the
plan on.

Run 55: eco1 made again with the mended planner
-----------------------------------------------

``make REV=eco1 eco-final`` at commit 5be13ab (8 threads) on the same base: the same 106
planned cells and 32 tree buffers, setup -342.2 ps at SS and hold -30.1 ps at FF at placement
parasitics, 204 nets routed again in three rounds of the ECO route (19 violations left in round
1, naming 16 held nets; 4 in round 2, naming one; 0 in round 3), and the count against the
start layout passed: 159 cells added, 84 removed, none moved or resized. The gate of
``res_valid`` now reads the register's net through an inverter from its root
(``eco1_root_21``); the old inverter ``u_verdict/_3483_`` is left driving a net without loads.
The ECO's own timing session reads +12.1 ps of setup at SS, but it times the flat database
with ``read_spef``, which annotates only part of its nets, so that figure is not used; the
sign-off run is the measure.

Run 56: sign-off of eco1
------------------------

``signoff run signoff/teulon_urpf.toml -D rev=eco1`` on run 55's layout, with the ``[frozen]``
except list that ``scripts/frozen_except.py`` wrote from the ECO's list of new cells (12
threads). It ended::

    SIGNOFF FAIL teulon_urpf-eco1 (not signed off): 20 passed; failed: gatesim, frozen, grid,
    routing, ir, drc, slack, electrical, rebuilt, record; open: rtl; not applicable: antenna,
    levels, faults

``clocks`` (16 of 16), ``constrained``, ``exceptions``, ``sdc`` and ``goals`` pass as well.
``routing`` finds 34 M2, 95 M3 and 2 M4 corner-spacing faults next to the ECO route's nets.
``ir`` can't count the current of the 159 new cells, whose supply pins are on no net (the
same cause as ``grid``). ``rebuilt`` and ``record`` can't run: the revision has no
``build/eco1/pdn/power_sources.toml`` (the base's grid stage writes it, and a revision has no
grid stage), and ``runs/signoff.csv`` has no row for the revision, since the run was made
without ``--record``. The other checks, one by one:

- ``structure``, ``equiv`` (6 of 6), ``bench`` (16 of 16), ``coverage``, ``mutants``,
  ``crossings``, ``lvs``, ``placement``, ``power``, ``macros``, ``parasitics`` and ``corners``
  pass; ``rtl`` is open under the ``tool:`` row (the same 16 registers, of 5,684).
- ``slack`` fails: setup -343.8 ps at SS (1,092 of 14,902 endpoints, from the core reset
  synchronizer through the new grant to ``u_upd_port/write_pending[9]``), -36.9 ps at TT, and
  -35.1 ps at the ``req_ready`` output at SS. This is the listed miss of runs 41 to 43 and 55.
- ``electrical`` fails: 34 pins over the 0.32 ns slew limit at SS, the worst on the ECO's
  own inverters and gates (``eco1_root_12/A`` 0.355 ns), which drive far loads from one place.
- ``frozen`` fails two items. ``placement``: the 84 cells that the ECO removed (old buffers of
  the changed nets) are changes that the except list does not name. ``listed``: 155 of the
  159 names are new cells, which the check does not count as changes to frozen placement;
  only the 4 new registers match (as ``clock_tree`` changes). The except list must therefore
  name the removed cells and the new clock sinks, not the new cells; ``frozen_except.py``
  does not do that yet.
- ``grid`` fails: 82,110 supply pins on no net, all of fill cells that the ECO placement took
  out and put back. The start layout is read back from DEF and has no global connection
  rules, so the ECO's ``global_connect`` connects nothing (ODB-0378).
- ``drc`` fails: 17 M2.S.6 and 48 M3.S.6 corner-to-corner markers, next to the nets that the
  ECO route routed, the same fault as the base's, more often with more nets.
- ``gatesim`` fails the run ``update_yield+scan_reset`` on both the synthesized and the final
  netlist, from every random start state (seed1 to seed3, ones): verdict 0 with adjacency
  178eff where 4 and 000000 are expected, at cycle 8,795. The RTL bench passes the same run, so
  some state of the revision that the RTL starts known is not reset in the gates; not yet
  traced.

Revision ``eco1`` is therefore not signed off, and ``eco2``, which starts from its routed
database, was not made.

Faults of run 56 mended (commit 6d55b15)
----------------------------------------

- ``gatesim``: the run ``update_yield+scan_reset`` fails on the RTL as well when the
  simulator starts every register and memory word at random (``+verilator+rand+reset+2``),
  with the same first miss at cycle 8,795. The bench's ``writes_under_workload`` loaded only
  the words in use and relied on the others reading zero, and the SRAM contents at power-up
  are not defined; gate-level runs always start at random. The task now loads every word,
  the unused ones with zeros (the run grows from 15,573 to 18,253 cycles); the RTL passes
  from zero and from random starts (seeds 1, 2, 3 and 5). No RTL change. The eco2 bench
  passes all twelve of its runs from random starts on the RTL as well.
- ``frozen``: ``scripts/eco_cells.py count`` writes ``frozen_changes.txt``, the removed start
  cells and the new registers in sign-off's name form, and ``frozen_except.py`` lists those.
  ``signoff run ... -D rev=eco1 --only frozen`` on run 55's layout passed 9 of 9 (84 placement
  changes and 4 clock-tree changes allowed).
- ``grid`` and ``ir``: the ECO stages and the final stage define the supply connection rules
  before ``global_connect`` where the database has none (``flow/scripts/supplies.tcl``).
- ``rebuilt``: the revision copies its start's grid sources file to ``build/eco1/pdn``.
- ``drc`` and ``routing``: the ECO route is now the whole-database route of run 59.

Run 58: the grant from the banks asked for, again
-------------------------------------------------

Before this record was read again, the RTL patch was rewritten once more along the lines of
run 43 (the node-bank grant taken from whether a walker's request register names the bank,
ahead of the age grant; first for all 16 banks, then for the pending write's bank only,
with the overdue flag as a register). Both passed the bench with the crossbar's assertions
on (a bank asked for and not held is read), and the first was planned: 430 new cells against
the 300-cell limit, 365 of them copies of the crossbar's request decode. Run 43 had found the
second over the limit too and no better in timing. Neither change was kept; the committed
RTL is that of run 41, and its setup miss stays listed.

Run 68: eco1 made on run 67's base
----------------------------------

``make REV=eco1 NUM_CORES=8 eco-final`` on run 67's routed base, with two changes to the
repair stage (``flow/scripts/eco_repair.tcl``). A far input taken again from its root through a
new inverter now gets that inverter beside the root's driver, so that the long wire is on the
new inverter's output and not on a start net whose driver can't be sized (run 56's worst slew,
0.355 ns at ``eco1_root_12/A``, was at such an inverter placed beside its load). A slew and
load repair (``repair_design``) of the nets that new cells drive was tried as well and stopped
the session at the first net whose loads were kept cells of the start layout (RSZ-3006); it was
taken out again, and the stage was made again from the placed database.

Figures: the same plan as runs 54 and 55 (556 changed points, 106 new cells, 102 logic and 4
registers), 21 inverters for far inputs and 32 tree buffers at the slow corner, no hold buffer
at the fast corner. Setup at SS at placement parasitics -508.9 ps before the repair and -325.2
ps after it (run 55: -342.2 ps); hold at FF -30.1 ps at placement parasitics, on 149 endpoints
whose data nets belong to the start layout, which the ECO leaves alone. The ECO route in the
whole database took 37 min on 8 threads (passes 1,874, 110, 70, 1, 1 and 0 violations, peak
33.7 GB). The count against the start layout passed: 159 cells added, 84 removed, none moved
or resized, 726 fill cells added and 787 removed (``eco cells PASS: 159 cells added or moved,
at most 300``). ``scripts/frozen_except.py eco1`` wrote the same 88 changes as the committed
list. The ECO's own timing session reads -189.1 ps of setup at SS and +1.8 ps of hold at FF,
but it annotates only part of the flat database's nets, so the sign-off run is the measure.

Run 69: sign-off of eco1 on run 68's layout
-------------------------------------------

``signoff run signoff/teulon_urpf.toml -D rev=eco1 --record -j 12`` on run 68's layout, with
the ``[frozen]`` list that ``scripts/frozen_except.py eco1`` wrote. Every fault of run 56's
sign-off that was mended in commit 6d55b15 is gone: ``frozen`` (9 of 9), ``grid`` (7 of 7),
``gatesim`` (24 of 24, every gate-level run of the revision's bench from random starts),
``rebuilt`` and ``lvs`` (7 of 7) pass. ``electrical`` passes 13 of 13 as well: the slew on the
ECO's far-input inverters is gone with their new place. ``bench`` (16 of 16), ``coverage``,
``mutants``, ``equiv`` (6 of 6), ``structure``, ``design``, ``crossings``, ``placement``,
``macros``, ``power``, ``parasitics`` and ``corners`` pass; ``rtl`` is open under its ``tool:``
row (the same 16 registers, of 5,684). ``slack`` fails 3 of 36 items, the listed miss, smaller
than in run 56::

    fail setup/func/SS: -0.29377 ns (at least 0), u_core_reset/u_sync/q$_SDFF_PP0_/QN to
      g_bank[15].u_node_bank/u_sram/u_ram/addr_in[2]; 1023 of 14902 endpoints miss
    fail output_setup/func/SS: -0.023399 ns (at least 0), u_core_reset/u_sync/q$_SDFF_PP0_/QN
      to req_ready; 1 of 76 endpoints miss
    fail setup/func/TT: -0.007939 ns (at least 0), 5 of 14902 endpoints miss

Hold passes at every corner in both modes. The three items are rows of ``signoff/pending``.

Later in the run ``lvs`` (7 of 7), ``clocks`` (16 of 16), ``sdc``, ``constrained``,
``exceptions``, ``drc`` (3 of 3, on 159 of the die's 792 windows) and ``ir`` (2 of 2) passed.
When this record was written, ``routing``, ``goals`` and ``record`` had not ended (1 h 25 min
into the run), so run 69 has no verdict here and no row in ``runs/signoff.csv`` unless a later
commit adds them; run 71 below is the whole run.

Run 71: whole sign-off of eco1 on run 68's layout
-------------------------------------------------

``signoff run signoff/teulon_urpf.toml -D rev=eco1 --record -j 7`` at commit 6d65ecc on the
same layout as run 69 (run 68's), beside the first eco2 ECO and its stopped sign-off (run 72,
``eco2.rst``); 93 min. It ran to the end::

    SIGNOFF OPEN teulon_urpf-eco1 (not signed off): 28 passed; open: rtl, slack;
    not applicable: antenna, levels, faults, record

The verdict lines are in ``signoff_run71_eco1.txt``. Every check that run 69 had ended gives
the same result and figures, among them ``slack`` (33 of 36: setup -293.8 ps at SS on 1,023 of
14,902 endpoints, -7.9 ps at TT on 5, -23.4 ps at ``req_ready``; hold +1.4 ps at FF) and
``rtl`` (the same 16 ``lookup_ctx`` registers, of 5,684). ``routing`` passed 6 of 6 and
``goals`` 7 of 7, and the record wrote the revision's 25 figures to ``signoff.csv`` for the
first time (``record`` N/A). Among them, from the bench on the revision's RTL: IPv4 2.69 and
IPv6 5.38 cycles per pair with table writes interleaved (1,638 writes, 1.26 cycles of wait on
average), the longest write wait 10 cycles (the limit of the update yield is 16), and 1.79 and
3.57 cycles per pair scaled to 12 slots; 55,082 synthesized cells, 8,260.3 um2 of cell area,
938,702 um of wire and 118.2 mW.

Own checks on run 68's layout (``build/signoff-own``): ``scripts/scan_shift.sh`` shifted all 16
chains (5,911 flops, chain 9 now 395 long, every SRAM word kept); ``scripts/vt_mix.py`` 19.53%
SLVT of 62,567 cells; ``scripts/reset_xcheck.sh`` found every control output known for 200
cycles after reset. Floorplan, IR tile and clock report were not run again on the revision,
whose outline, grid and clock tree are frozen and judged by sign-off's ``frozen``, ``grid``,
``ir`` and ``clocks``.

Run 88: eco1 made by ECO on run 86's layout
-------------------------------------------

``make REV=eco1 eco-final NUM_CORES=8`` at commit 76f1df0, on the base layout that run 87
signs off. The repair session stopped at first on an empty ``ECO_ISOLATE`` (eco1 leaves it
unset), which commit 76f1df0 mends; eco1's edits are those of run 68.

- plan: 542 changed points, 105 new cells (101 logic, 4 registers, ``write_wait[3:0]``);
- apply: 105 cells added, 59 start cells removed without a load; the four registers join
  ``clknet_leaf_7_clk_regs`` (15.6 to 17.9 um from their logic) and scan chain 9; 200 nets to
  route again;
- repair at SS on placement parasitics: 22 inverters for far inputs and 32 tree buffers, setup
  -503.4 to -315.5 ps, the listed miss of the update yield; at FF no hold buffer (-39.0 ps on
  start nets at placement parasitics, +4.1 ps once routed);
- ECO route in the whole database: detailed routing 25 min on 8 threads, passes 1,747, 87, 78,
  1 and 0 violations, peak 33.8 GB; antenna check 0 nets and 0 pins;
- count against the start layout: ``eco cells PASS: 159 cells added or moved, at most 300``
  (159 added, 59 removed, none resized or moved);
- ``scripts/frozen_except.py eco1``: 63 changes (59 removed cells, 4 new registers), commit
  0aa06b8;
- the ECO's own timing session: setup -224.2 ps at SS (worst at
  ``g_bank[14].u_node_bank/u_sram/u_ram/addr_in[2]``), hold +4.1 ps at FF; 771 endpoints miss
  setup at SS on paths through the new cells;
- 36 min 40 s in all.

Run 89: sign-off of run 88's layout, stopped
--------------------------------------------

``signoff run signoff/teulon_urpf.toml -D rev=eco1 --record -j 6`` at commit 0aa06b8, beside
eco2's sign-off (run 91). ``slack`` failed on two rows of ``signoff/pending`` under which
nothing fails any more::

    fail pending/output_setup/func/SS: nothing fails under the pending row teulon_urpf-eco1:slack:output_setup/func/SS: remove the row
    fail pending/setup/func/TT: nothing fails under the pending row teulon_urpf-eco1:slack:setup/func/TT: remove the row
    fail setup/func/SS: -0.31445 ns (at least 0), eco1_u_upd_port/write_wait[0]$_SDFF_PP0_/QN to
      g_bank[14].u_node_bank/u_sram/u_ram/addr_in[2]; 1027 of 14902 endpoints miss, by 128 ns in all

On this layout ``req_ready`` and the typical corner meet, and the listed miss at SS is
-314.5 ps on 1,027 endpoints (run 71: -293.8 ps on 1,023). The two rows were removed and the
run was stopped 50 minutes in, once ``macros`` had passed; every check that had ended passed
but ``rtl`` (its ``tool:`` row) and ``slack``. Run 92 is the whole run again.

Own checks on run 88's layout: clock report passes (port registers 29.3 ps at SS, 27.7 at TT,
27.9 at FF; SRAM clock pins 25.8 to 68.1 ps at SS and 13.6 to 43.9 at FF), Vt mix 18.78% SLVT
of 62,713 cells, four-state reset 200 cycles, scan shift through 16 chains (longest 395, SRAM
words kept), densest tile 1.16% VDD and 1.19% VSS. ``make REV=eco1 rtl-synth`` passes ``rtl``
7 of 7 on eco1's synthesized netlist.

Run 92: whole sign-off of eco1 on run 88's layout
-------------------------------------------------

``signoff run signoff/teulon_urpf.toml -D rev=eco1 --record -j 7`` at commit 77f308f, beside
run 93, in 47 minutes (peak 15.2 GB; verdict lines in ``signoff_run92_eco1.txt``)::

    OPEN  slack        35 of 36 items passed
            fail setup/func/SS: -0.31445 ns (at least 0), eco1_u_upd_port/write_wait[0]$_SDFF_PP0_/QN
              to g_bank[14].u_node_bank/u_sram/u_ram/addr_in[2]; 1027 of 14902 endpoints miss
    SIGNOFF OPEN teulon_urpf-eco1 (not signed off): 28 passed; open: rtl, slack; not applicable:
    antenna, levels, faults, record

Every other check passes, among them ``frozen`` (9 of 9), ``equiv``, ``gatesim`` (24 of 24),
``bench``, ``coverage``, ``mutants``, ``clocks``, ``drc``, ``lvs`` and ``routing``. Hold is +4.1 ps
at FF. The bench on the revision's RTL reads IPv4 2.69 and IPv6 5.38 cycles per pair with table
writes interleaved and the longest write wait 10 cycles (the update yield's limit is 16).
55,068 synthesized cells, 8,237.8 um2 of cell area, 935,720 um of wire and 118.2 mW.

=====================  ======================  ======================
Figure                 Run 71 (before mend)    Run 92
=====================  ======================  ======================
Setup at SS            -293.8 ps, 1,023 ends   -314.5 ps, 1,027 ends
``req_ready`` at SS    -23.4 ps                met
Setup at TT            -7.9 ps, 5 ends         met
Hold at FF             +1.4 ps                 +4.1 ps
=====================  ======================  ======================

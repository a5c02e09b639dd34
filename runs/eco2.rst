Revision eco2: the ECO on the routed eco1 layout and its sign-off (runs 70 to 72)
=================================================================================

Revision ``eco2`` adds the default-route telemetry (interface specification, Revisions) to
``eco1``. It is made by the same scripted ECO stage (``flow/eco.mk``) on the routed layout of
run 68, the layout that run 71 signs off as ``eco1``.

Run 70: eco2 made by script on run 68's layout
----------------------------------------------

``make REV=eco2 NUM_CORES=8 eco-final`` at commit 6d65ecc, then ``python3
scripts/frozen_except.py eco2`` (commit 6060576) and ``make REV=eco2 views``. Its layout is
functionally wrong (run 72) and was replaced by run 73's.

The first try at commit 1f6bab2 stopped in the apply session with ``ODB-0373 Attempt to
connect iterm to dont_touch net crossing_rst``: run 68's layout had been written with the
dont_touch marks that eco1's repair session puts on every kept net (65,340 of 65,501 nets;
the base layout of run 67 has none, read by a short ``isDoNotTouch`` count on both
databases). Commit 6d65ecc releases such marks when the apply session reads its start
layout, and makes the repair session write its layout without its own marks. eco1's edits
are unchanged by the first part, since its start has no marks; the second part changes only
the marks in eco1's repaired database, and run 68 was not made again.

Figures of the stage (logs in ``build/eco2/eco``):

- plan: 15 changed points (``cross_error`` and five bits of ``cross_rdata`` in
  ``u_core_regs``, and the nine new registers ``default_pass_count[7:0]`` and
  ``default_pass_seen``), 123 new cells, 114 logic and 9 registers;
- apply: 123 cells added, 40 start cells removed without a load; each new register joins an
  existing ``clk`` leaf (``clknet_leaf_6``, ``_24`` and ``_25`` of ``clk_regs``, 0.8 to
  10.1 um from its logic) and is inserted into scan chain 9 or 13 next to a flop of the same
  leaf; 200 nets to route again;
- repair at SS: one inverter for a far input (``core_rst``), no tree buffer; setup at SS on
  placement parasitics -342.2 ps before and after, which is eco1's listed miss (worst path
  from ``u_core_reset/u_sync/q`` into the update port's ``write_pending``), not a path of
  the new logic; at FF no hold buffer, hold -30.1 ps on start nets at placement parasitics,
  as in run 68;
- ECO route in the whole database: 41 min 32 s on 8 threads, passes 907, 99, 77 and 0
  violations, peak 34.3 GB; antenna check 0 nets and 0 pins;
- count against the start layout (``scripts/eco_cells.py count``): ``eco cells PASS: 124
  cells added or moved, at most 300`` (124 added, 40 removed, none resized or moved; 379
  fill cells added, 573 removed);
- ``scripts/frozen_except.py eco2``: 49 changes (the 40 removed cells and the 9 new
  registers) in the ``[frozen]`` table of ``signoff/rev_eco2.toml``;
- the ECO's own timing session (partly annotated, as in run 68): setup -200.5 ps at SS on
  eco1's paths into ``write_pending``; hold +2.7 ps at FF; the new logic's worst hold path
  (``default_pass_seen`` to the next flop of its scan chain) +12.9 ps at FF;
- 71 min 50 s in all.

Run 72: sign-off of run 70's layout, stopped
--------------------------------------------

``signoff run signoff/teulon_urpf.toml -D rev=eco2 --record -j 7`` at commit 6060576, beside
run 71. It was stopped by hand 20 minutes in, after two checks had failed on a fault of the
layout itself, so it has no verdict and no row in ``runs/signoff.csv``. The checks that had
ended: ``lock``, ``rebuilt``, ``size``, ``structure``, ``design``, ``crossings``, ``bench`` (16
of 16), ``coverage``, ``frozen`` (9 of 9), ``grid`` (7 of 7), ``placement``, ``macros`` and
``mutants`` passed; two failed::

    FAIL  equiv        5 of 6 items passed
          fail registers: 9 of 5912 registers' next states differ from the synthesised
          netlist: u_core_regs.cross_rdata[8], u_core_regs.cross_rdata[0],
          u_core_regs.cross_rdata[1], u_core_regs.cross_rdata[2], u_core_regs.cross_rdata[3]
          and 4 more
    FAIL  gatesim      23 of 24 items passed
          fail final/test=default_pass+update_yield+scan_reset: fails from seed1, seed2,
          seed3, ones: BENCH FAIL: DEFAULT_PASS after four default passes reads 00000004,
          expected 00000104

The plan (``scripts/eco_cells.py plan``) had taken ``cross_rdata[1]``, ``[6]``, ``[7]`` and
``[8]`` for unchanged. It matches nets by their signatures on random register and port
values, and the new read bits differ from the old ones only when the 12-bit
``cross_address`` equals 0x018 and the new field's bit is 1, which the random patterns hit
a few times at most; for four of the nine bits they hit no difference, so the flag (bit 8)
and three count bits kept the start layout's read logic. The bench's gate-level run on the
final netlist found it, and so did ``equiv``. Commit 10df0f5 lets a net that reads a new
register match only a start net after a rewire (or none, so that it is copied); with it
eco2's plan has 19 points and 148 cells, and eco1's plan is the same file, byte for byte,
as run 68's. A changed function that reads no new register and differs only under a rare
decode can still be taken for unchanged by the plan; sign-off's ``equiv`` and the gate-level
bench are what finds such a miss.

The ``equiv`` run also noted that the eight count registers of the final netlist
(``eco2_u_core_regs.default_pass_count[...]``) had no partner in the synthesized netlist;
eco1's four new registers, named the same way, were paired in run 71.

Run 73: eco2 made again with the mended plan
--------------------------------------------

``make REV=eco2 NUM_CORES=8 eco-final`` at commit 10df0f5 on run 68's layout (the apply and
repair sessions first, then, once run 71 had ended and freed its memory, the ECO route and
the final files), then ``python3 scripts/frozen_except.py eco2`` (commit ede82b6) and ``make
REV=eco2 views``.

- plan: 19 points (``cross_error``, all nine read bits ``cross_rdata[8:0]`` and the nine new
  registers), 148 new cells, 139 logic and 9 registers;
- apply: 148 cells added, 72 start cells removed without a load; the new registers join
  ``clk`` leaves 6, 24 and 25 of ``clk_regs`` (0.1 to 4.5 um from their logic), two in scan
  chain 9 and seven in chain 13; 227 nets to route again;
- repair at SS: two inverters for far inputs, no tree buffer; setup on placement parasitics
  -341.0 ps, eco1's listed miss, before and after; at FF no hold buffer, hold -30.1 ps on start
  nets at placement parasitics, as in runs 68 and 70;
- ECO route in the whole database: 46 min 13 s on 8 threads, passes 902, 145, 110, 7 and 0
  violations, peak 33.8 GB;
- count against the start layout: ``eco cells PASS: 150 cells added or moved, at most 300``
  (150 added, 72 removed, none resized or moved; 636 fill cells added, 682 removed);
- ``scripts/frozen_except.py eco2``: 81 changes (72 removed cells, 9 new registers);
- the ECO's own timing session (partly annotated): setup -194.9 ps at SS on eco1's paths,
  hold +1.6 ps at FF;
- 11 min for the apply and repair and 71 min for the rest.

Run 74: sign-off of run 73's layout, stopped
--------------------------------------------

``signoff run signoff/teulon_urpf.toml -D rev=eco2 --record -j 12`` at commit ede82b6, stopped
by hand 26 minutes in, once two checks had failed on a fault of the layout; no verdict and no
row in ``runs/signoff.csv``. ``lock``, ``rebuilt``, ``size``, ``structure``, ``design``,
``bench`` (16 of 16), ``coverage``, ``frozen`` (9 of 9), ``mutants`` and ``crossings`` had
passed. The flag now read right (the fault of run 72 is gone), but::

    FAIL  gatesim      23 of 24 items passed
          fail final/test=default_pass+update_yield+scan_reset: fails from seed1, seed2,
          seed3, ones: BENCH FAIL: DEFAULT_PASS after a clear reads 00000004, expected
          00000000
    FAIL  equiv        5 of 6 items passed
          fail registers: 8 of 5912 registers' next states differ from the synthesised
          netlist: u_core_regs.cross_rdata[0], u_core_regs.cross_rdata[1], ... and 3 more
          note: 8 registers of the synthesised netlist have no partner:
          u_core_regs.default_pass_count[0], ... and 3 more

``rtl`` was open with 23 of 5,686 registers, the 16 ``lookup_ctx`` registers of the
``tool:`` row and, by the same fault, the count registers.

The count's next state takes the clear (a write to address 0x018) together with the core
reset. Random register bits make the 12-bit ``cross_address`` equal 0x018 hardly ever, so in
the plan's signatures the term "core reset or clear" equalled the core reset alone, and the
plan fed the count from a start net in ``g_bank[0].u_node_bank`` that carries only the
reset: the count never cleared on a write. Commit 27038ea adds a second signature in which each
bus of registers and input ports holds a small integer word (below 64 in half the patterns),
and every match of the plan must agree on it as well. eco1's plan is unchanged byte for byte
with it; eco2's plan now builds the clear term with one more gate (149 cells).

Run 75: eco2 made a third time
------------------------------

``make REV=eco2 NUM_CORES=8 eco-final`` at commit 27038ea on run 68's layout.
The plan has 19 points and 149 cells (140 logic, 9 registers); the apply added 149 cells and
removed 72, put the new registers on ``clk`` leaves 6, 24 and 25 of ``clk_regs``, six in scan
chain 9 and three in chain 13 (chains of 401 and 394 flops), and left 224 nets to route again.
The repair at SS added three inverters for far inputs and no tree buffer; setup on placement
parasitics -347.9 ps, from the core reset synchronizer to the result fetch's mask gate (eco1's
listed miss; the new clear term loads the synchronizer's net too), while the new read logic's
worst path had +40.2 ps; no hold buffer at FF. The ECO route took 43 min 4 s on 8 threads
(passes 961, 118, 101 and 0 violations, peak 33.6 GB). The count passed: ``eco cells PASS: 152
cells added or moved, at most 300`` (152 added, 72 removed, none resized or moved; 653 fill
cells added, 688 removed). ``scripts/frozen_except.py eco2`` wrote the same 81 changes as for
run 73. The ECO's own timing session (partly annotated, as in runs 68 and 70) read setup
-198.4 ps at SS on eco1's paths and hold +1.3 ps at FF; 76 min 30 s in all. The layout was
not signed off: its own checks, views and ``signoff run ... -D rev=eco2 --record`` come next.

Run 76: sign-off of run 75's layout
-----------------------------------

``signoff run signoff/teulon_urpf.toml -D rev=eco2 --record -j 12`` at commit c6423cd, 92 min
(``runs/signoff_run76_eco2.txt``). Both faults of the earlier plans are gone: ``equiv`` passes 6
of 6 and ``gatesim`` 24 of 24, and ``bench``, ``coverage``, ``mutants``, ``frozen``, ``lvs``,
``drc``, ``routing``, ``electrical``, ``clocks`` and ``ir`` pass (28 checks). ``rtl`` is open on
its ``tool:`` row with the same 16 ``lookup_ctx`` registers, of 5,694. The verdict is SIGNOFF
FAIL on ``slack``, 33 of 36:

=======================  ==========================  ==========================
Item                     eco1, run 71                eco2, run 76
=======================  ==========================  ==========================
setup/func/SS            -293.8 ps, 1,023 endpoints  -314.5 ps, 1,061 endpoints
output_setup/func/SS     -23.4 ps at ``req_ready``   -40.7 ps at ``req_ready``
setup/func/TT            -7.9 ps, 5 endpoints        -24.5 ps, 11 endpoints
hold at FF               +1.4 ps                     +1.1 ps
=======================  ==========================  ==========================

The rows of ``signoff/pending`` for eco2's slack were written while the run was going, and the
run judged without them; its verdict stands as FAIL. The three misses are eco1's listed miss
(same start point, the core reset synchronizer, and same end points), made worse by eco2:
in the worst path at SS, ``u_core_reset/_1_`` (NOR2x2, the driver of ``core_rst``) went from 8
loads and 19.9 fF in run 71 to 14 loads and 27.1 fF, its delay from 43.2 to 54.4 ps, and the
OR3x4 after it from 106.6 to 116.5 ps: 21 ps in all. The six new loads are four of the plan's
cells (the count's and the flag's reset terms) and two of the repair's far-input inverters,
whose own paths have room. The record row of the run is in ``runs/signoff.csv`` (written again
by the next sign-off run of eco2): IPv4 2.69 and IPv6 5.38 cycles per pair with 1,676 table
writes interleaved (1.19 cycles of wait on average, longest 7).

The ECO's repair gets a step for shared start nets (``flow/scripts/eco_repair.tcl``, set for
eco2 by ``ECO_ISOLATE`` in ``flow/eco.mk``; eco1 was made without it): a start net that misses
setup at SS and carries new loads with at least 30 ps of room gets one new buffer beside its
driver in front of those loads. On run 75's placed layout it puts the six loads of
``core_rst`` behind one BUFx2 and reads setup -326.6 ps at placement parasitics, against
-347.9 ps without it.

Run 77: eco2 made a fourth time
-------------------------------

``make REV=eco2 NUM_CORES=8 eco-final`` at commit 4a20622 on run 68's layout, from the apply
stage on (the plan is run 75's file, unchanged). The apply is as in run 75: 149 cells from the
plan, 72 removed, the nine new registers on ``clk`` leaves 6 and 24 of ``clk_regs`` and in scan
chains 9 and 13, 224 nets to route again. The repair at SS added the three far-input inverters
and one buffer for a shared start net (``core_rst, slack -347.9 ps: 6 new loads moved behind
eco2_share_1``), no tree buffer; setup at placement parasitics -326.7 ps (run 75: -348.1 ps),
and no hold buffer at FF. The ECO route took 38 min 16 s on 8 threads (974, 102, 97 and 0
violations, peak 33.8 GB). The count passed: ``eco cells PASS: 153 cells added or moved, at
most 300`` (153 added, 72 removed, none resized or moved). ``scripts/frozen_except.py eco2``
wrote the same 81 changes. The ECO's own timing session (partly annotated) read setup -191.5 ps
at SS and hold +1.6 ps at FF (run 75: -198.4 and +1.3). The stages took 66 min of work.

Run 78: sign-off of run 77's layout
-----------------------------------

``signoff run signoff/teulon_urpf.toml -D rev=eco2 --record -j 12`` at commit c45a296, 78 min
(``runs/signoff_run78_eco2.txt``): SIGNOFF OPEN, 28 checks pass, among them ``equiv`` (6 of
6), ``gatesim`` (24 of 24), ``bench``, ``coverage``, ``mutants``, ``frozen``, ``lvs``, ``drc``,
``routing``, ``electrical``, ``clocks`` and ``ir``. Open are ``rtl`` (its ``tool:`` row, the same
16 ``lookup_ctx`` registers of 5,694) and ``slack`` (33 of 36, the three eco2 rows of
``signoff/pending``):

=======================  ==========================  ==========================  ==========================
Item                     eco1, run 71                eco2, run 76                eco2, run 78
=======================  ==========================  ==========================  ==========================
setup/func/SS            -293.8 ps, 1,023 endpoints  -314.5 ps, 1,061 endpoints  -296.7 ps, 1,029 endpoints
output_setup/func/SS     -23.4 ps at ``req_ready``   -40.7 ps                    -25.7 ps
setup/func/TT            -7.9 ps, 5 endpoints        -24.5 ps, 11 endpoints      -8.4 ps, 5 endpoints
hold at FF               +1.4 ps                     +1.1 ps                     +2.3 ps
=======================  ==========================  ==========================  ==========================

The buffer of the shared start net took back 17.8 of eco2's 20.7 ps at SS; what is left is
within 3 ps of eco1's listed miss, whose worst path now starts at eco1's ``write_wait[0]``
register. The record row is in ``runs/signoff.csv``: IPv4 2.69 and IPv6 5.38 cycles per pair
with 1,676 table writes interleaved (1.19 cycles of wait on average, longest 7), cell area
8,270.7 um2, power 118.25 mW. Own checks on run 77's layout: Vt mix 19.52% SLVT of 62,648
cells, scan shift through all 16 chains (5,920 flops, longest 401, SRAM words kept), four-state
reset passes 200 cycles; ``make REV=eco2 views`` built the hand-off views.

Run 90: eco2 made on run 88's layout
------------------------------------

``make REV=eco2 eco-final NUM_CORES=8`` at commit 76f1df0, on the eco1 layout of run 88 (itself
made on the base of run 86), after ``make REV=eco2 synth`` on the mended RTL.

- plan: 19 changed points, 149 new cells (140 logic, 9 registers: ``default_pass_count[7:0]``
  and ``default_pass_seen``);
- apply: 149 cells added, 86 start cells removed without a load; the new registers join
  ``clk`` leaves 8 and 25 to 27 of ``clk_regs`` (0.7 to 6.0 um from their logic) and scan
  chains 9 and 13; 226 nets to route again;
- repair at SS: six far-input inverters and one buffer for a shared start net (``net14821,
  slack -352.5 ps: 6 new loads moved behind eco2_share_1``), no tree buffer; setup at
  placement parasitics -317.0 ps (eco1 in run 88: -315.5 ps); at FF ten hold buffers;
- ECO route in the whole database: detailed routing 25 min 29 s on 8 threads, passes 711, 106,
  90 and 0 violations, peak 33.5 GB; antenna check 0 nets and 0 pins;
- count: ``eco cells PASS: 166 cells added or moved, at most 300`` (166 added, 86 removed, none
  resized or moved);
- ``scripts/frozen_except.py eco2``: 95 changes (86 removed cells, 9 new registers), commit
  06be5dc;
- the ECO's own timing session: setup -226.8 ps at SS (eco1 in run 88: -224.2 ps), hold
  +4.1 ps at FF. Of paths through eco2's 615 new-cell pins, none misses setup at SS
  (``functional eco: 0 endpoints miss setup at the slow corner on paths through the new
  cells``); the worst of them has +172.2 ps, from ``u_apb_regs/cross_address[3]`` to
  ``u_core_regs/cross_rdata[0]``;
- 44 min 12 s in all.

Run 91: sign-off of run 90's layout, stopped
--------------------------------------------

``signoff run signoff/teulon_urpf.toml -D rev=eco2 --record -j 6`` at commit 06be5dc, beside
run 89. As there, ``slack`` failed on the rows of ``output_setup/func/SS`` and
``setup/func/TT``, under which nothing fails, and on the listed miss::

    fail setup/func/SS: -0.31494 ns (at least 0), eco1_u_upd_port/write_wait[0]$_SDFF_PP0_/QN to
      g_bank[14].u_node_bank/u_sram/u_ram/addr_in[2]; 1027 of 14920 endpoints miss, by 129.4 ns in all

Sign-off's endpoint table at SS (``timing/func/SS/sta.tsv`` of runs 89 and 91) shows which
endpoints are eco2's. eco2 adds 18 endpoints, the D and SI pins of its nine registers, and
none of them misses:

===========================================  ================  ============================
Endpoint                                     Slack at SS       Start point
===========================================  ================  ============================
``default_pass_count[6]/D`` (worst)          +352.6 ps         ``u_core_reset/u_sync/q``
``default_pass_count[0..7]/D``, ``_seen/D``  +352.6 to +427.0  ``u_core_reset/u_sync/q``
SI pins of the nine registers                +841.5 to +882.1  scan chain neighbours
===========================================  ================  ============================

The 1,027 failing endpoints of eco2 are exactly the 1,027 of eco1, and eco2 moves their slack
by -5.7 to +3.0 ps (median -0.5 ps). So no miss at SS belongs to eco2's own logic. The row
of eco2's setup at SS now says so with run 91's figures, and the rows of ``output_setup`` and
the typical corner are removed. The pending row is keyed on the whole item, so it would also
excuse a later miss of eco2's own registers; the ECO's timing stage lists any endpoint that
misses on a path through the new cells (``functional eco: miss``), and sign-off's endpoint
table shows it. The run was stopped 45 minutes in; run 93 is the whole run again.

Own checks on run 90's layout: clock report passes (port registers 29.4 ps at SS, 27.6 at TT,
27.8 at FF; SRAM clock pins 25.9 to 67.7 ps at SS and 13.7 to 43.5 at FF), Vt mix 18.79% SLVT
of 62,793 cells, four-state reset 200 cycles, scan shift through 16 chains (longest 399, SRAM
words kept), densest tile 1.20% VDD and 1.19% VSS. ``make REV=eco2 rtl-synth`` passes ``rtl``
7 of 7 on eco2's synthesized netlist.

Run 93: whole sign-off of eco2 on run 90's layout
-------------------------------------------------

``signoff run signoff/teulon_urpf.toml -D rev=eco2 --record -j 7`` at commit 77f308f, beside
run 92, in 55 minutes (peak 16.9 GB; verdict lines in ``signoff_run93_eco2.txt``)::

    OPEN  slack        35 of 36 items passed
            fail setup/func/SS: -0.31494 ns (at least 0), eco1_u_upd_port/write_wait[0]$_SDFF_PP0_/QN
              to g_bank[14].u_node_bank/u_sram/u_ram/addr_in[2]; 1027 of 14920 endpoints miss
    SIGNOFF OPEN teulon_urpf-eco2 (not signed off): 28 passed; open: rtl, slack; not applicable:
    antenna, levels, faults, record

Every other check passes, among them ``frozen`` (9 of 9), ``equiv``, ``gatesim`` (24 of 24),
``bench``, ``coverage``, ``mutants``, ``clocks``, ``drc``, ``lvs`` and ``routing``. Hold is +4.1 ps
at FF. Its endpoint table at SS is the same as run 91's: the same 1,027 failing endpoints as
eco1's run 92, and eco2's 18 new endpoints at +352.6 ps at worst. The bench on the revision's
RTL reads IPv4 2.69 and IPv6 5.38 cycles per pair with table writes interleaved, longest write
wait 7 cycles; 55,134 synthesized cells, 8,248.1 um2 of cell area, 938,370 um of wire and
118.2 mW.

=====================  ======================  ======================
Figure                 Run 78 (before mend)    Run 93
=====================  ======================  ======================
Setup at SS            -296.7 ps, 1,029 ends   -314.9 ps, 1,027 ends
Failing ends not eco1  not listed              none
``req_ready`` at SS    -25.7 ps                met
Setup at TT            -8.4 ps, 5 ends         met
Hold at FF             +2.3 ps                 +4.1 ps
=====================  ======================  ======================

Run 94: the ECO timing stage as a check of eco2's own setup
-----------------------------------------------------------

Since eco2's pending setup row is keyed on the whole item, the ECO timing stage now fails for
a revision that sets ``ECO_OWN_SETUP`` to ``met`` (eco2, in ``flow/eco.mk``) when an endpoint
on a path through its new cells misses setup at SS. On run 90's layout at commit 9213bd8 plus
this change, ``make REV=eco2 eco-timing`` passes (0 endpoints), and ``make eco-timing-bad``,
the same stage with a 400 ps margin, fails as it must::

    functional eco: miss 172.2 ps at u_core_regs/cross_rdata[0]$_SDFF_PP0_/D
    functional eco: miss 190.3 ps at u_core_regs/cross_rdata[1]$_SDFF_PP0_/D
    functional eco FAIL: 2 endpoints on paths through the new cells miss setup at the slow corner (margin 400 ps)

The run also showed how weak the stage is. The SPEF that the session writes names the ECO's
new nets and pins in a form that its own ``read_spef`` does not find (``STA-1650`` and
``STA-1648`` on ``eco1_*`` and ``eco2_*`` nets, over 1,000 of each before the messages stop,
in eco1's run 88 as well). So the new cells' wires are not annotated and their paths read
optimistic. ``default_pass_count[6]/D`` reads +589.7 ps in a session that times the layout
as the stage does, against +352.6 ps in sign-off, and it was not among the endpoints under 400 ps. The guard therefore catches only a
gross miss of eco2's own logic. Sign-off's endpoint table remains the measure, and the name
mismatch of the stage's parasitics is not mended.

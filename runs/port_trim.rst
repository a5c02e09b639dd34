Port registers brought inside 30 ps by a clock trim (runs 83 to 87)
====================================================================

On run 80's final layout the project's clock report put two port registers 31.9 ps (SS) and
30.1 ps (TT) after the mean clock arrival of the registers, against the specification's 30 ps
(Clock trees). The setup trim of run 80 had moved a clock buffer, ``clkbuf_4_0_0_clk_regs``, to
SLVT, and that swap was taken for the cause. Run 83 showed that it was not.

Run 83: the trim without clock cells
------------------------------------

``make final NUM_CORES=11`` at commit 77b3c0e on run 80's routed layout. The setup trim left
the clock network alone and took six data cells (-22.0 to +3.1 ps at SS, hold +5.2 ps at FF),
and the final files took 7 minutes. The clock report still failed::

    FAIL clk ss port registers: 361, largest distance from the mean 31.7 ps (30), u_upd_port/fence_mask[7]$_SDFF_PP0_/CLK at +31.7
    FAIL clk tt port registers: 361, largest distance from the mean 30.0 ps (30), u_req_intake/input_valid$_SDFF_PP0_/CLK at +30.0
    ok   clk ff port registers: 361, largest distance from the mean 29.1 ps (30), u_req_intake/input_valid$_SDFF_PP0_/CLK at +29.1

The swap of run 80 had cost 0.2 ps. Listed by leaf, the late registers are the update port's
``fence_mask`` (leaves 141 and 147, LVT, up to +31.7 ps at SS) and ``input_valid`` (leaf 178,
already SLVT, +31.5 ps), all in the quarter of the register tree below
``clkbuf_2_0_0_clk_regs``. The earliest port registers sit on the gated trees of the intake
and update words, down to -28.7 ps. The spread of the port registers is thus 60 ps, so the
mean can't move: only the late branches can come earlier. Run 84, the sign-off of run 83's
layout, was stopped after 10 minutes and has no verdict, and run 85, eco1's edits on that
layout, was not carried on.

Run 86: the port-register trim
------------------------------

From commit 76f1df0 the trim stage has a port-register trim between the SRAM trim and the
setup trim. It reads the routed layout's parasitics at SS, TT and FF and, while a port
register lies beyond 28.5 ps of the mean at any corner, tries each clock buffer above the
farthest one (up to four levels) at the other Vt of the same footprint. On run 80's routed
layout::

    port trim:   clkbuf_leaf_141_clk_regs BUFx8_ASAP7_75t_L to BUFx8_ASAP7_75t_SL: farthest 31.5 ps (17.2 beyond the aim)
    port trim:   clkbuf_4_3_0_clk_regs BUFx12_ASAP7_75t_L to BUFx12_ASAP7_75t_SL: farthest 31.8 ps (6.8 beyond the aim)
    port trim:   clkbuf_3_1_0_clk_regs BUFx12_ASAP7_75t_L to BUFx12_ASAP7_75t_SL: farthest 28.5 ps (0.0 beyond the aim)
    port trim:   clkbuf_2_0_0_clk_regs BUFx12_ASAP7_75t_L to BUFx12_ASAP7_75t_SL: farthest 28.2 ps (0.0 beyond the aim), setup -17.2 ps at SS
    port trim: clkbuf_2_0_0_clk_regs to BUFx12_ASAP7_75t_SL, farthest port register 28.2 ps from the mean

A first version of the step kept no swap, since it judged the SRAM margin against the mean
before the swap, and the farthest register alone could not show the leaf swap's gain while a
second register stood at 31.5 ps. The committed step counts the sum of the distances beyond
the aim and reads the SRAM margin against the new mean. With the quarter of the
tree earlier, the setup trim needed four data cells instead of six (-17.2 to +3.1 ps at SS,
hold +5.2 ps at FF). ``make final NUM_CORES=11`` took 12 minutes. The own checks on the new
final layout:

=============================  ====================  ====================
Check                          Run 83                Run 86
=============================  ====================  ====================
Port registers, SS             31.7 ps (FAIL)        28.2 ps
Port registers, TT             30.0 ps (FAIL)        27.6 ps
Port registers, FF             29.1 ps               27.9 ps
SRAM clock offsets, SS         25.1 to 67.3 ps       24.6 to 66.9 ps
SRAM clock offsets, FF         12.9 to 43.2 ps       12.8 to 43.0 ps
clk insertion, SS              289.7 to 406.4 ps     289.7 to 406.4 ps
Vt mix                         -                     18.61% SLVT of 62,613
Four-state reset               -                     passes, 200 cycles
Scan shift                     -                     16 chains, longest 392, SRAM words kept
Densest tile, VDD and VSS      -                     1.13% and 1.15%
=============================  ====================  ====================

``make sram-window`` (one session a corner, on the views' SPEF, which carries the kit's
resistances) read the window that the routed paths allow on the same layout::

    SRAM WINDOW ss node: flops' mean 356.6 ps, SRAM clock 3.7 to 43.5 ps ahead of it
    SRAM WINDOW ss result: flops' mean 356.6 ps, SRAM clock -47.4 to 243.8 ps ahead of it
    SRAM WINDOW ff node: flops' mean 225.7 ps, SRAM clock 35.2 to 168.0 ps ahead of it
    SRAM WINDOW ff result: flops' mean 225.7 ps, SRAM clock 1.6 to 244.6 ps ahead of it

Twelve node banks lie above the SS overlap (up to 66.9 ps, bank 2) and twelve below the FF
overlap (down to 12.8 ps, bank 7), each inside the range of its own paths; the narrowest are
bank 10 at SS (39.5 ps against its own 43.5, cycle A setup) and bank 1 at FF (40.4 ps against
its own 35.2, input hold). The four result SRAMs lie inside both overlaps. The clock report
holds the specification's window, which all 20 meet.

``CLOCK REPORT PASS``. The pending row of the clock report is removed.

Run 87: sign-off of run 86's layout
-----------------------------------

``signoff run signoff/teulon_urpf.toml --record -j 8`` at commit 76f1df0, in 54 minutes (peak
12.0 GB), beside eco1's edits on the same layout (verdict lines in ``signoff_run87_base.txt``)::

    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    OPEN  rtl          5 of 6 items passed
    SIGNOFF OPEN teulon_urpf-base (not signed off): 28 passed; open: rtl; not applicable:
    frozen, antenna, levels, faults, record

=====================  ==================  ==================
Figure                 Run 81              Run 87
=====================  ==================  ==================
Setup at SS            +0.2 ps             +3.1 ps
Hold at FF             +5.2 ps             +5.1 ps
Power                  118.1 mW            118.1 mW
Cell area              8,221.5 um2         8,221.5 um2
Wire                   930,498 um          930,498 um
Own clock report       FAIL (31.9 ps)      PASS (28.2 ps)
=====================  ==================  ==================

``rtl`` is the ``tool:`` row, tried again: the same 16 ``lookup_ctx`` registers of 5,680,
while ``equiv`` passes 6 of 6. Every other check passes, and so do the project's own checks
(run 86), so the base has every target met and stays SIGNOFF OPEN on that row alone.

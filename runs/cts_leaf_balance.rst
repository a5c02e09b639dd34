Clock tree: gated branches, leaf moves and scan order
=====================================================

The tree was built on the placed database of the 8-slot netlist (placement run 5) with the
stock builder settings of ``flow/scripts/cts.tcl``: BUFx4, BUFx8 and BUFx12 on the branches,
a BUFx24 root, sink clustering and clock wires estimated as M5. The SRAM clock pins are taken
off before the build and hung on their own branch buffers afterwards.

Where the skew comes from
-------------------------

The builder puts the 333 clock gates on a tree of their own ("Clock net "clk" for macros has
333 sinks", 3 to 4 buffers deep) and the 2,010 free flops on a second one ("clk_regs", 6
buffers deep). Each gate then gets a private subtree, even the 256 mode-table gates with two
flops each, which get three buffers ("Created 3 clock buffers", fanout ``1:2``). The
latency balancer added only 32 to 38 delay buffers. Every flop clock pin was timed at SS with
placement parasitics, and the pins are grouped by the gate above them (``+`` is later than the
mean):

============================================  =======  ==========  ===============
Group                                          Flops    Mean (ps)   Range (ps)
============================================  =======  ==========  ===============
free flops (register tree)                     2,010    -6.3        -38.2 to +48.1
slot context gates (8)                         1,120    +6.1        -9.7 to +29.8
mode-table gates (256)                         512      -0.3        -39.1 to +24.5
walker request gates, destination (8)          208      +44.9       +38.7 to +50.2
walker request gates, source (8)               208      +18.9       +1.4 to +46.3
request intake input gate                      156      -36.9       -38.1 to -35.8
update port word gate                          136      -13.7       -34.0 to +25.8
verdict queue gates (4)                        128      +7.9        -11.3 to +15.1
============================================  =======  ==========  ===============

So the skew (89 ps from earliest to latest flop) is not one early or late class. The free
flops alone spread over 86 ps across the register tree's leaf clusters, and whole gated
groups sit 37 ps early or 45 ps late.

Leaf moves
----------

A first attempt moved every clock gate and free leaf buffer whose flops lay more than 15 ps
from the mean onto another ungated tree net, chosen by estimate from eight measured trials.
It moved 199 of 631 groups, but sent up to 19 gates onto one macro-tree leaf net, which slowed
everything on that net: the skew rose to 106 ps. A second attempt with a 25 ps window and a
10 ps penalty on a tap that another move had already chosen moved 29 groups and still widened
the skew::

    clock moves: 20 SRAM branches, 29 of 631 leaf groups (4 with port registers)
    clk flop skew at SS: 93.2 ps before the leaf moves, 110.2 after
    leaf moves undone

The script now keeps that check and undoes the leaf moves whenever they widen the skew. The
tree that goes on is therefore the builder's own, with the SRAM branch.

Scan order along the leaves
---------------------------

Most of the 8,479 hold buffers of the first tree sat on scan links between neighbouring flops
on different leaves. The chains 0 to 14 are now stitched again right after the tree
(``restitch_scan_chains`` in ``flow/scripts/scan.tcl``): the flops of one leaf net are
linked in a row, and the leaves follow the serpentine by their centre, so a link crosses
leaves only once per leaf. The scan ports keep their buffers, chain 15 (pclk) keeps its
order, no chain ends on a synchronizer's first stage, and the chain file moves to
``build/base/cts/scan_chains.txt``. On a scratch copy, ``scripts/check_floorplan.py`` passed
its scan item on the restitched database (16 chains, 5,951 flops, chain 15 on pclk only).

Setup after the tree
--------------------

Before repair the slow corner read ``setup WNS -179.1 ps, TNS -55779.2 ps`` (939 endpoints),
against -25.8 ps at placement. The worst endpoints are SRAM address and enable pins, in cycle
A. The worst path, timed on the tree with the SRAM branch (``build/base/cts/teulon_urpf_branch.odb``)::

    delaybuf_15_clk/Y (BUFx24)                                   232.8
    delaybuf_13_clk/Y (BUFx24)                                   282.7
    delaybuf_14_clk/Y (BUFx24)                                   320.1
    ...u_destination_walker/u_request_gate/u_icg/GCLK            397.2
    ...u_destination_walker/wait_bank[0]$_DFF_P_/CLK             467.9
    g_bank[8].u_node_bank/u_sram/u_ram/addr_in[0]               1367.1
    sram_clock_buffer_14/Y (BUFx2_ASAP7_75t_L)                  1286.7  (113.7 ps on its own)
    g_bank[8].u_node_bank/u_sram/u_ram/clk                      1289.1
    library setup time                                           -50.0
    slack (VIOLATED)                                            -145.1

Two clock effects add up on a path that had 50 ps of slack with ideal clocks. The walker
request gates sit behind three delay buffers of the builder's latency balancer, so their flops
are clocked about 79 ps after the mean (389 ps). The SRAM pin is clocked 100 ps before the
mean. The early SRAM edge gives cycle B time back, but it takes the same time from cycle A
(walker request to SRAM), which had only 50 ps of slack at placement. Sizing can't recover
that: a setup repair of the single worst endpoint ran for over 8 minutes without finishing a
pass, and was stopped. Setup repair is therefore left out of the tree and routing stages until
the clock is fixed (the request gates moved earlier, or the SRAM offset held near 40 ps).

Figures
-------

The first tree was resumed by hand and ran setup and hold repair. This run is one
``make cts``, with hold repair only, capped at 8% more cells.

==========================================  ===================  ===================
Figure                                      First tree           This run
==========================================  ===================  ===================
clk insertion at SS, mean (ps)              383                  388.7
clk skew at SS, earliest to latest (ps)     103                  90.6
clk insertion at FF, mean (ps)              242.1                243.3
clk skew at FF (ps)                         76                   70.6
port registers at SS, from the mean (ps)    45.8                 -36.5 to +35.8
SRAM offsets at SS (ps)                     31.7 to 78.7         8.9 to 80.8
SRAM pins outside 40 to 80 at SS            7 of 20              6 of 20
SRAM pins behind the mean at FF             0                    2 (-1.0, -1.1)
hold endpoints before repair (FF)           -                    3,525
hold TNS before repair, FF (ps)             -27,670.9            -11,715.4
hold buffers                                8,479                5,398 (cap reached)
hold WNS after repair, SS / FF (ps)         23.4 / 11.3          -11.7 / -24.6
setup WNS / TNS at SS after repair (ps)     -65.0 / -1,088.0     -175.7 / -53,724.4
design area (um2), utilization              36,890, 49%          36,664, 49%
==========================================  ===================  ===================

Of the 4,403 buffers named ``hold*``, 2,845 lead to a scan input and 1,558 to a functional
pin. Restitching took the scan share down but not to hundreds: within a leaf the flops
have no skew, yet a link from QN to SI still misses a hold target of 10 ps uncertainty plus
the 15 ps margin at FF. The SRAM offsets of this run were chosen while the leaf moves were
still in place, and undoing those moves shifted six pins out of the window. Both are the
next changes: pick the SRAM taps after the leaf decision, and repair hold at the tree stage
to a smaller margin on scan links.

Not checked at this stage: the clock report on TT (it runs on the final database), routed
parasitics, and setup repair, which was left out as described above.

Own checks on the tree database
-------------------------------

No final database was reached, so the own checks ran on ``build/base/cts/teulon_urpf.odb``
(netlist written from it without taps and fill). The clock report there failed 6 items::

    FAIL clk ss SRAM offset: 20 of 20 pins, 6.4 to 80.4 ps before the mean (40 to 80)
    FAIL clk tt SRAM offset: 20 of 20 pins, -0.4 to 62.1 ps before the mean (above 0)
    FAIL clk ff SRAM offset: 20 of 20 pins, -3.2 to 52.1 ps before the mean (above 0)
    FAIL clk ss port registers: 361, largest distance from the mean 37.2 ps (30)
    FAIL clk tt port registers: 361, largest distance from the mean 35.5 ps (30)
    FAIL clk ff port registers: 361, largest distance from the mean 34.5 ps (30)

Skew was 92.5 ps at SS, 78.3 at TT and 70.7 at FF. The scan shift passed on all 16 chains
with the restitched chain file (``SCAN PASS: 16 chains shifted 834 cycles, longest 392
flops``), the Vt mix passed (SLVT 15.50% of 62,818 cells), and ``scripts/check_floorplan.py``
passed all 12 items on both the placed and the tree database.

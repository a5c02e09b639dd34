Clock tree with early launch of cycle A
=======================================

The tree of run 7 missed setup by 176 ps, and by 263 ps at global route (``route_base.rst``).
Cycle A runs from a walker's request register through the request crossbar to an SRAM
address or enable pin. The early SRAM edge took its 50 ps of placement slack, and the walker
request gates came out 79 ps late, behind delay buffers of the builder. A path analysis of
run 7's branch database showed every failing path starting at one of two places: the walker
request registers (``wait_bank``, 691 endpoints) and the last core reset stage (94 endpoints,
through the update grant to the SRAM address).

Fix
---

Cycle D, which ends at the walker request registers, had 685 ps of slack at placement, so
those registers can be clocked early. Runs 12 and 13 make three changes against run 7:

* Placement sees the planned offsets as ideal latencies of -60 ps on the SRAM clock pins, the
  16 walker request gates' registers and the last reset stage (437 pins), so that its repair
  works against the budgets the tree will give. Run 11 placed with them at +20.7 ps and no
  failing endpoint.
* After the tree, each walker request gate moves to a tap in the SRAM window (40 to 80 ps
  ahead of the mean at SS, ahead at FF), found by the same estimate-and-trial search as the
  SRAM branches. The reset stage also drives ``req_ready`` and ``upd_ready``, so in run 13 it
  stays inside the port registers' window (run 12 moved it 56 ps early, which broke that
  window).
* The SRAM branch buffers start at BUFx4 (a BUFx2 branch of run 7 gave 158 ps of slew), and
  no SRAM branch or early register takes a leaf net, since three or four long stubs on one
  leaf net slowed it by up to 30 ps. Leaf clusters of at most 12 sinks within 30 um cut the
  bare tree's spread from 93 to 78 ps at SS on the same placement (four tree-only trials,
  ``-balance_levels`` made no difference).

A setup repair of at most ten passes now follows the tree, then hold repair.

Results
-------

From ``build/base/cts/cts.log`` of run 13::

    clock moves: 20 SRAM branches, 17 early registers, 4 of 515 leaf groups
    before repair, slow corner: setup WNS -79.0 ps, TNS -13262.3 ps, hold WNS -110.1 ps, TNS -11110.0 ps
    after setup repair, slow corner: setup WNS 10.1 ps, TNS 0.0 ps, hold WNS -110.1 ps, TNS -11110.0 ps
    hold repair: 5120 cells
    after the tree, slow corner: setup WNS 13.8 ps, TNS 0.0 ps, hold WNS 18.4 ps, TNS 0.0 ps
    after the tree, fast corner: setup WNS 146.1 ps, TNS 0.0 ps, hold WNS 9.1 ps, TNS 0.0 ps

The project's clock report on that database (``scripts/clock_report.tcl``)::

    FAIL clk ss SRAM offset: 20 of 20 pins, 33.4 to 65.3 ps before the mean (40 to 80), outside: g_bank[10] 35.2; g_bank[8] 33.4
    ok   clk tt SRAM offset: 20 of 20 pins, 22.0 to 49.1 ps before the mean (above 0)
    ok   clk ff SRAM offset: 20 of 20 pins, 16.1 to 42.1 ps before the mean (above 0)
    FAIL clk ss port registers: 361, largest distance from the mean 38.9 ps (30), u_upd_port/write_data[3]$_DFF_P_/CLK at +38.9
    FAIL clk ff port registers: 361, largest distance from the mean 40.9 ps (30), u_upd_port/write_data[3]$_DFF_P_/CLK at +40.9

=====================================  ================  ===============  ================
Figure                                 Run 7             Run 12           Run 13
=====================================  ================  ===============  ================
Setup WNS / TNS at SS before repair    -175.7 / -53.7k   -61.3 / -6.6k    -79.0 / -13.3k
Setup WNS after the stage (ps)         -175.7            11.1             13.8
Hold WNS at SS / FF after (ps)         -11.7 / -24.6     22.0 / 12.3      18.4 / 9.1
Hold cells                             5,398             5,048            5,120
SRAM pins outside 40 to 80 ps at SS    5 of 20           9 of 20          2 of 20
Port registers from the mean (ps)      37.2              56.8             38.9 SS, 40.9 FF
=====================================  ================  ===============  ================

Run 12's database was not written. Its script was edited while it ran, and OpenROAD reads a
script as it goes, so it stopped at a mangled line after its last report of slack. Run 13
repeated it with the port window for the reset stage. The stage now writes its database
before the closing reports.

What did not work
-----------------

The port registers' 30 ps is still missed. The late ones are the update port's registers at
the north edge, whose leaves come out about 30 ps late. Two further searches were tried on
the same placement and stopped after their clock moves, before repair:

* ranking each tap by the arrival at its pin nearest to the move, in place of its driver
  (two SRAM pins then fell 27 and 31 ps behind the mean, since several moves piled onto the
  same level-2 nets);
* a second pass that picks the port leaf groups only after the SRAM branches and early
  registers have loaded their taps (10 groups moved, port registers 40.1 ps from the mean,
  setup before repair -98.6 ps).

Neither beat run 13, which is kept. Not run on this tree: detailed routing and any sign-off
check; those follow in ``route_base.rst``.

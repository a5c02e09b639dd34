The base with its reset handshakes mended (runs 79 to 81)
==========================================================

The base RTL presented ``res_valid`` in the first cycle of a core reset (a result flop with a
synchronous reset and no gate), and an APB read that ended just after ``presetn`` fell
returned 0. The core half of the register crossing was reset from ``presetn`` through its
own synchronizer on ``clk``, so it cleared its answer two ``clk`` cycles after the fall, while
the APB half ran on for two more ``pclk`` edges, loaded the cleared answer and raised
``apb_pready``. Both are mended at their cause in the RTL of every revision (commit 97e8438):

- ``res_valid`` is the result flop ANDed with the inverse of the core reset, as the ready
  ports are;
- the core half of the crossing is reset from the APB slave's synchronized reset,
  synchronized again to ``clk``, so it enters reset after the slave;
- ``apb_pready``, ``apb_prdata`` and ``apb_pslverr`` are gated with the slave's reset, so no
  access ends while the slave is in reset and the read data stays 0 outside the ready cycle.

The bench runs ``result_reset`` and ``apb_read_reset`` fail on the RTL before the mend and
pass on base, ``eco1`` and ``eco2`` after it::

    before  fail run/test=result_reset: BENCH FAIL: res_valid at edge 1 of a core reset
    before  fail run/test=apb_read_reset: BENCH FAIL: read of ID with presetn falling 23.50 ns
            before its end, due on edge 2 after the fall: ended on edge 2 with 00000000, error 0
    after   PASS  bench        16 of 16 items passed          (base, eco1 and eco2)

The base had to be built again from synthesis. The build folder was empty at the start of
the session, since the machine had been replaced, so the layouts of runs 67, 68 and 77 were
gone in any case.

Run 79: stopped in detailed routing
-----------------------------------

The first mend gated ``apb_pready`` alone. The flow ran from an empty build folder on 8
threads to global route (+21.6 ps at placement; after the second repair at global route
+5.4 ps setup at SS, +5.1 ps hold at FF, no overflow) and into detailed routing on 10. The new
run ``apb_read_reset`` then failed on that RTL::

    BENCH FAIL: apb_prdata 54550001 and apb_pslverr 0 outside the ready cycle

The answer flops were loaded on the same edge as the ready flop, so with ``apb_pready`` gated
low the read data still showed in the first cycle of the slave's reset, against the interface
specification (APB port). Detailed routing was stopped 25 minutes into its first pass, and
``apb_prdata`` and ``apb_pslverr`` were gated as well.

Run 80: the whole flow at commit 97e8438
----------------------------------------

``make grt``, ``make route`` and ``make final`` on 11 threads from synthesis: to global route
in 33 minutes, detailed routing in 58 min 25 s, and the route ECO, route fix, ECO route, trims
and final files in about 45 minutes, about 2 h 15 min in all.

==============================  ==========  ==========  ==========
Stage                           Run 65/67   Run 79      Run 80
==============================  ==========  ==========  ==========
Cells after synthesis           54,847      54,850      54,851
Setup at placement (ps)         +18.2       +21.6       +24.6
Global route, setup at SS (ps)  -3.4        +5.4        +7.0
Global route, hold at FF (ps)   +2.1        +5.1        +5.8
Global route overflow           0           0           0
Detailed routing                1 h 17 min  stopped     58 min 25 s
Violations by pass              23,923 ...  24,385 ...  23,651, 4,627, 3,848, 96, 10, 10, 0
==============================  ==========  ==========  ==========

The first route fix stopped with ``DPL-0036``: five of its ten hold buffers were on
node-bank ``wd_in`` pins, and the script started each buffer at the centre of its load's
instance, which for an SRAM lies inside the macro, out of the legalizer's reach. From commit
9f9bfcf a buffer for an SRAM pin starts at the pin, and the stage went through: 10 hold
buffers legalized, ECO route in the whole database with 171, 1 and 0 violations.

The trim then found no SRAM branch to move, and four setup swaps (-22.0 to +0.2 ps at SS on
the flow's own extraction, hold +5.2 ps at FF). The first of them moved a clock buffer,
``clkbuf_4_0_0_clk_regs``, to SLVT. The project's clock report on the final layout then
fails the port register target::

    FAIL clk ss port registers: 361, largest distance from the mean 31.9 ps (30), u_upd_port/fence_mask[7]$_SDFF_PP0_/CLK at +31.9
    FAIL clk tt port registers: 361, largest distance from the mean 30.1 ps (30), u_req_intake/input_valid$_SDFF_PP0_/CLK at +30.1
    ok   clk ff port registers: 361, largest distance from the mean 29.1 ps (30), u_req_intake/input_valid$_SDFF_PP0_/CLK at +29.1

The clock report was not run before the trim, so the swap's share of this is inferred, not
measured. From commit 3bdf534 the setup trim leaves every cell on the clock network alone. Run
on run 80's trim parasitics in a scratch folder, it then takes six data cells and ends at
+3.1 ps at SS with hold +5.2 ps at FF. The layout was not made again with it in this session.

The other own checks pass on run 80's layout: floorplan (12 of 12), Vt mix (18.61% SLVT of
62,613 cells), four-state reset (200 cycles), scan shift (16 chains, 5,907 flops, longest 392,
SRAM words kept), densest tile 1.13% VDD and 1.15% VSS (worst points 1.37% and 1.65%), and
every SRAM clock pin inside the specification's window (24.9 to 67.1 ps at SS, 12.9 to 43.1
at FF). ``make views`` wrote the hand-off views.

Run 81: sign-off of run 80's layout
-----------------------------------

``signoff run signoff/teulon_urpf.toml --record -j 12`` at commit 9f9bfcf, started at 01:59::

    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    OPEN  rtl          5 of 6 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  routing      6 of 6 items passed
    SIGNOFF OPEN teulon_urpf-base (not signed off): 28 passed; open: rtl; not applicable:
    frozen, antenna, levels, faults, record

It took 51 minutes. Recorded figures: setup +0.2 ps at SS, hold +5.2 ps at FF, 118.1 mW, cell
area 8,221.5 um2, 930,498 um of wire. The base's bench, coverage, mutants and gatesim pass
now, so the five pending rows of the old ``res_valid`` erratum are gone, and the new crossing
of the APB slave's reset into ``clk`` passes ``crossings``. ``rtl`` is the ``tool:`` row, tried
again here: the same 16 ``lookup_ctx`` registers of the node banks, of 5,680, while ``equiv``
passes 6 of 6. Sign-off's ``clocks`` passes the port skew, while the project's own clock
report misses the 30 ps target at SS and TT (above). The base is therefore not signed off.

=====================  ==========================  ==========================
Figure                 Run 66 (before the mend)    Run 81
=====================  ==========================  ==========================
Verdict                OPEN, 24 pass               OPEN, 28 pass
Open                   bench, coverage, mutants,   rtl (tool: row)
                       gatesim, rtl
Setup at SS            +5.1 ps                     +0.2 ps
Hold at FF             +1.6 ps                     +5.2 ps
Power                  118.2 mW                    118.1 mW
Wire                   933,110 um                  930,498 um
=====================  ==========================  ==========================

Not done in this session: ``eco1`` and ``eco2`` on run 80's layout (their RTL passes bench,
coverage and mutants), the layout again with the mended setup trim, and the sign-off runs
that follow.

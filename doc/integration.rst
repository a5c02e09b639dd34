Integration notes
=================

These notes are for the chip team that places six Teulon-URPF slices, one beside each
packet-processing cluster. The block is ``teulon_urpf``, a flat ASAP7 macro with its own power
grid up to M9, signal routing on M2 to M7 (M1 holds only cell pins and rails), and pins on its
west and north edges.

Clocks
------

``clk`` is the 1.0 GHz core clock and ``pclk`` the 100 MHz APB clock. The two are
asynchronous, and ``clk`` must run at least twice as fast as ``pclk``. The block's port
budgets count from the mean clock arrival at its port registers, not from the clock pin, so
the chip's clock tree should be balanced to that mean. The insertion delay from ``clk`` to the
mean is reported with each hand-off in ``runs/``.

Port budgets
------------

The block was built and signed off against these budgets, in ns of the 1.0 ns or 10 ns cycle,
counted outside the block from the mean clock arrival. Every input and output sees a
``BUFx4_ASAP7_75t_L`` driver and a 4 fF load at the pin.

============================  =======  ===========  ============  =============
Ports                         Clock    Mode         Input (max)   Output (max)
============================  =======  ===========  ============  =============
``req_*``, ``res_*``          clk      func, shift  0.65          0.65
``upd_*``                     clk      func, shift  0.45          0.45
``apb_*``                     pclk     func, shift  4.0           4.0
``scan_in[14:0]``,            clk      func         0.5           0.5
``scan_out[14:0]``
``scan_in[15]``,              pclk     func         4.0           4.0
``scan_out[15]``
``scan_*``                    both     shift        4.0           4.0
============================  =======  ===========  ============  =============

All minimum delays are 0. The west ports leave about 300 ps inside the block, so every one is
driven by or captured in a flip-flop at the edge. The cluster sits across the central fabric,
so the chip must repeat the west routes to meet its own 650 ps share.

``rst_n`` and ``presetn`` are asynchronous. Each is synchronized inside the block, and only a
bound on its delay to the first synchronizer stage is checked.

Resets
------

``rst_n`` must reset the slice together with the cluster's result queue and tag pool. A reset
of the slice alone drops every lookup in flight without a result, and the credit count
restarts at ``RESULT_CREDITS`` (8), which must equal the depth of the cluster's result queue.
A cluster that kept its queue across the slice's reset would receive more results than it has
room for. Credits returned while the slice is in reset are ignored.

``presetn`` resets only the APB slave and the register crossing. An access in progress is
abandoned. ``LOOKUP_ENABLE`` in ``CONTROL`` (0x014) is cleared by ``rst_n`` and kept by
``presetn``.

Software
--------

The slice leaves reset with ``upd_ready`` high and ``req_ready`` low. At bring-up, software
writes both root arrays, and every word that a walk can reach, through the update port, sets
the modes it needs (each interface resets to mode 1, loose) and then writes 1 to ``CONTROL``.
``req_ready`` rises before the APB write completes. To change a live table, software writes
new nodes to free words, then the word that points at them, and sends a fence before it
reuses the old words.

After a reset of the slice alone, the SRAM contents are kept but any table that was being
changed may be half written. Software writes its modes again, finishes or rewrites that
table through the update port, and only then writes 1 to ``CONTROL``. Until then the cluster
sees ``req_ready`` low and holds its lookups. A write of 0 to ``CONTROL`` stops new lookups
before the APB write completes, and lookups already accepted still return their results.

Test
----

Full scan uses 16 chains. ``scan_en`` and ``scan_mode`` are 1 in shift mode, with both clocks
at 100 MHz. Chains 0 to 14 shift on ``clk`` and chain 15 on ``pclk``. ASAP7's scan flip-flop
has only an inverted output, so each chain inverts at every stage. The chain lengths and order
are written by the flow: first at placement, then again along the clock leaves after the
tree (``build/base/cts/scan_chains.txt``, the order in the final netlist).

The SRAM chip enables are held low while ``scan_en`` is high. Shifting leaves the SRAM
contents intact, and capture sequences of several cycles can write and read the SRAMs. The
capture cycles can also write words that software loaded, and every clock gate is open while
``scan_en`` is high, so the registers, the mode table and ``CONTROL`` hold arbitrary values
after a test. A scan test therefore ends with both resets, and software then loads the
tables and modes again before it sets ``LOOKUP_ENABLE``.

Power
-----

The block has one supply, VDD, and ground, VSS. Its M9 straps lie under the chip's bump
pads, with each rail's bumps on a 50 um pitch, and it takes its current there. The static drop
limit of 3% of the supply is the block's share. A drop in the chip's grid above the bumps
comes on top of it and is not budgeted here. Each of the 20 SRAMs is taken at 2.5 mW.

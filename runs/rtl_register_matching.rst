The rtl check and register matching
===================================

The ``rtl`` check of sign-off compares the final netlist with the RTL register by register.
On run 17's tree database it failed (``equiv_scan_tail.rst``). This record narrows down where
the failure starts. Each line below is from ``signoff run`` on a scratch revision whose
``odb`` was the named database, with ``--only lock,design,<check>``; the scratch revision and
its configuration were not committed.

Where it starts
---------------

All on the RTL of commit 1940974, rebuilt from an empty build folder (synthesis repeated run
10 with 54,885 cells, placement repeated run 11 to the last digit):

==============================  ======  ===========================================================
Database                        Check   Result
==============================  ======  ===========================================================
floorplan (synthesized netlist)  rtl    PASS, 7 of 7 items, 378 s; 65 of 20,864 compare points rest
                                        on 20,000 random cycles (node bank ``rsp`` bits)
placement (run 11)              rtl     FAIL, registers: 102 of 5,869 next states differ
                                        (``g_bank[*].u_node_bank.lookup_ctx`` and 97 more); 182 RTL
                                        registers without a partner
placement (run 11)              equiv   PASS, 6 of 6 items, 59 s (against the synthesized netlist)
==============================  ======  ===========================================================

So the placed netlist equals the synthesized one, and the synthesized one passes ``rtl``, but
the placed one fails ``rtl``. Between the two, placement swapped every flop for its scan twin
(same instance name), stitched nothing yet, and buffered and resized nets: the D pins of
``lookup_ctx[1]`` to ``[6]`` in each node bank, for example, now hang on placement buffers
(``net7731`` from ``bank_ctx[121]``) where the synthesized netlist had ``bank_ctx[121]``
directly. The registers that the check could not pair are those that synthesis had merged or
dropped:

- ``lookup_internal_below`` in each node bank: 176 bits (11 a bank) have equal copies in the
  same mask, since entry i of prefix length L equals entry (i + 1) * 2^(4-L) - 1 of length
  4, and one bit of each length is always 0. Synthesis keeps one flip-flop for each set of
  equal bits and none for the constant ones.
- ``cross_rdata[16]`` to ``[30]`` in the core half of the register crossing and
  ``apb_prdata`` in the APB half: the upper half is only ever the ID register's constant, so
  its bits are either equal to one another or 0.
- Registers whose outputs nothing reads in the flat design but that a kept module boundary
  keeps in the netlist: ``cross_wdata[31:2]`` (the core reads only bits 1:0), and the
  destination walkers' ``is_default`` path (``answer_result[0]``, ``result[0]``,
  ``read_/close_/fetched_destination_default``), which the verdict does not read. These are
  listed as notes, not as failures.

RTL without merged registers
----------------------------

A scratch copy of the RTL was changed so that no register has an equal or constant copy:

- the node banks register only the 15 distinct bits of the internal mask that can be 1 and
  the 31 of the external mask, and form the rest by wiring;
- the register crossing carries the read data in bits 15:0 and one flag for the ID
  register's upper half, which each half expands to the constant; the write data crosses
  in bits 1:0, the only ones the core half reads.

The bench passes unchanged on it (15 of 15). It was synthesized (54,847 cells against
54,885) and placed with the committed flow on 4 threads (+23.4 ps, 35,644 um2, against
+20.7 ps and 35,667 um2 for run 11):

==============================  ======  ===========================================================
Database                        Check   Result
==============================  ======  ===========================================================
node banks only, placement      rtl     FAIL, 22 of 5,709 registers differ (``lookup_ctx`` of each
                                        bank and 6 more); 6 RTL registers (``cross_rdata``) and 50
                                        netlist registers without a partner
both changes, floorplan         rtl     PASS, 7 of 7 items, 319 s; 67 of 20,079 compare points
                                        rest on random cycles (node bank ``rsp`` bits)
both changes, placement         rtl     FAIL, registers: 16 of 5,680 next states differ, all
                                        ``g_bank[*].u_node_bank.lookup_ctx``; no RTL register
                                        without a partner; 20 netlist registers without one (the
                                        unread destination ``is_default`` path and
                                        ``u_verdict.default_pass``)
==============================  ======  ===========================================================

One attempt on the scratch copy was read against the wrong database (the check started
three seconds before placement wrote its database) and is not counted; it was repeated.

What is left
------------

The remaining miss, ``lookup_ctx`` in each node bank, is a register whose next state is
``read_ctx``, the crossbar's context bits, and whose D pins placement put behind buffers. The
netlist that carries those buffers is proved equal to the synthesized one by ``equiv``, and
the synthesized one passes ``rtl``. So the three results can't all be right, and the check
that fails is the one that has to pair registers across placement's renamed nets. The item
stays open as a ``tool:`` row in ``signoff/pending``, and the two passing checks stand in for
it: ``equiv`` of the final netlist against the synthesized netlist in every whole run, and
``rtl`` of the synthesized netlist (a scratch revision whose database is the floorplan).

The RTL change above removes 176 merged or constant mask registers and 30 unread crossing
flops, and leaves the check with one miss instead of four kinds; it is kept for the next
layout rather than for this session's routing, which was already under way on the RTL of
commit 1940974.

Retried on the global-route database of run 22 (commit 24db482, the frozen RTL) with the same
version of the command, 1.6d. The result is unchanged: 5 of 6 items pass, and
``16 of 5680 registers' next states differ from the RTL``, all ``lookup_ctx``. The row in
``signoff/pending`` stays.

Run 95: ``rtl`` again on run 86's layout
----------------------------------------

``signoff run signoff/teulon_urpf.toml --only rtl --out build/signoff/run95-rtl -j 4`` at
commit f78284f, on the base layout that run 87 signed off, with signoff 1.6d as installed on
this machine, in 204 s::

    OPEN  rtl          5 of 6 items passed, 204 s
            fail registers: 16 of 5680 registers' next states differ from the RTL:
            g_bank[0].u_node_bank.lookup_ctx, g_bank[10].u_node_bank.lookup_ctx, ... and 11 more

The same 16 ``lookup_ctx`` registers as in runs 81 and 87. Its list of points not proved is
the same as run 87's line for line: the 16 that differ, 81 undecided registers (``rsp[1]`` to
``rsp[5]`` of each node bank and ``u_core_regs.cross_rdata[1]``) and the 20 registers of the
final netlist without a partner. The ``tool:`` row stays.

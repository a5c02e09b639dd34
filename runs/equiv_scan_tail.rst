Equivalence of the tree database, and the scan chain ends
=========================================================

While detailed routing of run 16 was under way, the checks that read only the netlist were
run on the tree database of run 13, written where a final database would stand (``signoff
run --only lock,design,equiv,rtl,structure,crossings,gatesim`` with a scratch revision).
Three of them failed::

    FAIL  structure    5 of 6 items passed, 53 s
            fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": apb_penable
    FAIL  crossings    5 of 6 items passed, 115 s
            fail other/rst_n: rst_n, presetn: matches no crossing that an earlier entry has not taken
            note: mode shift only shifts scan chains, and was not searched
    FAIL  equiv        4 of 6 items passed, 188 s
            fail registers: 105 of 5952 registers' next states differ from the synthesised netlist:
                 g_slot[0].u_walk_slot.lookup[66], g_slot[1].u_walk_slot.lookup[66], ... and 100 more
            fail macros: 4 of 2780 macro inputs differ from the synthesised netlist:
                 u_result_fetch.g_bank[3].u_sram.u_ram/addr_in[2], ...

Cause
-----

The equivalence miss is a real fault of the flow. In the tree database, the D input of
``g_slot[0].u_walk_slot/lookup[66]`` came from the request intake's inverter, whose input
was driven by ``g_slot[2].u_walk_slot/lookup[70]`` instead of ``u_req_intake/alloc_lookup[66]``::

    D <- alloc_lookup[66] <- u_req_intake/_0963_ (INVx1).Y
      A <- net13654 <- wire13672 (BUFx6f).Y
        A <- g_slot[2].u_walk_slot/_121_ <- g_slot[2].u_walk_slot/lookup[70]$_DFF_P_ (SDFHx1).QN

At placement each chain ends on a flip-flop whose output also feeds logic, and
``repair_design`` split that net with a buffer (``wire13672``) that drives both the logic
and the scan output buffer. After the tree, the restitch walks back from ``scan_out`` to the
chain's last flop through every buffer, and moved the input of the first buffer it met after
the flop to the new chain's end. That buffer also fed the logic, which then read the wrong
register. Three chains ended this way, hence the walker lookups, the result-fetch registers
and bit 2 of the result bank addresses.

The walk now stops at the first net with another load, and only the buffer on the way out is
moved (``flow/scripts/scan.tcl``). The scan shift simulation had passed on the faulty netlist,
since every chain still shifted; only the equivalence check sees a functional load moved.

The other two are settings: ``apb_penable`` is unread by design (an access starts on
``apb_psel``), now listed under ``[[allow]]`` with that reason, and the ``other`` crossing
entry for the resets in shift mode matched nothing, since sign-off does not search shift mode
for crossings, so it was removed.

Run 17
------

The routing of run 16 was started from the faulty tree database, so it can't be signed off.
The tree stage was run again with the fix (run 17, the same figures as run 13 to the tenth of
a picosecond, 5,118 hold cells against 5,120), and the netlist checks were repeated on its
database::

    PASS  structure    7 of 7 items passed, 46 s
    PASS  equiv        6 of 6 items passed, 101 s
    PASS  crossings    5 of 5 items passed, 102 s
    PASS  gatesim      22 of 22 items passed, 417 s
    FAIL  rtl          5 of 6 items passed, 500 s
            fail registers: 102 of 5869 registers' next states differ from the RTL:
                 g_bank[0].u_node_bank.lookup_ctx, g_bank[10].u_node_bank.lookup_ctx, ... and 97 more
            note: 182 registers of the RTL have no partner: g_bank[15].u_node_bank.lookup_internal_below[13], ...
            note: 47 registers of the final netlist have no partner:
                 g_slot[0].u_walk_slot.u_destination_walker.answer_result[0], ...

The netlist equals the synthesized one, and every bench run passes on it from random starts.
The comparison with the RTL fails on register matching: 182 registers of the RTL (among them
bits of the node banks' decode masks) have no partner in the netlist, and the registers that
they feed then differ or stay undecided. Synthesis merges or renames them, and the check
works best when flip-flops keep their names. This is open: the synthesis script has to keep
register names (or the merges have to be shown), which means a new synthesis and layout.
The scan shift simulation also passes on this netlist, with every SRAM word kept.

Not run yet on the corrected tree: routing, and every layout and timing check of sign-off.

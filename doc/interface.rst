Teulon-URPF interface specification
===================================

This page gives what is seen at the ports and registers of ``teulon_urpf``, fully enough to
verify the block from. Encodings of the trie words, the verdict rules and the update ops are
in the specification (``doc/specification.rst``).

Ports
-----

========================  ===  =====  ======  ================================================
Port                      Dir  Width  Clock   Use
========================  ===  =====  ======  ================================================
``clk``                   in   1              core clock, 1.0 GHz
``rst_n``                 in   1              core reset, active low, asynchronous to ``clk``
``req_valid``             in   1      clk     request valid
``req_ready``             out  1      clk     request ready
``req_data``              in   156    clk     request word
``res_valid``             out  1      clk     result valid, one result per cycle at most
``res_data``              out  32     clk     result word
``res_credit``            in   1      clk     one credit returned in each cycle it is high
``upd_valid``             in   1      clk     update valid
``upd_ready``             out  1      clk     update ready
``upd_data``              in   144    clk     update word
``pclk``                  in   1              APB clock, 100 MHz, asynchronous to ``clk``
``presetn``               in   1              APB reset, active low, asynchronous to ``pclk``
``apb_psel``              in   1      pclk    APB select
``apb_penable``           in   1      pclk    APB enable
``apb_pwrite``            in   1      pclk    APB write
``apb_paddr``             in   12     pclk    APB byte address
``apb_pwdata``            in   32     pclk    APB write data
``apb_prdata``            out  32     pclk    APB read data
``apb_pready``            out  1      pclk    APB ready
``apb_pslverr``           out  1      pclk    APB error
``scan_en``               in   1              scan shift enable, 0 in functional mode
``scan_mode``             in   1              scan mode, 0 in functional mode
``scan_in``               in   16             scan chain inputs
``scan_out``              out  16             scan chain outputs
========================  ===  =====  ======  ================================================

The west edge carries ``req_``, ``res_``, ``clk`` and ``rst_n``; the north edge carries
``upd_``, ``apb_``, ``pclk``, ``presetn`` and ``scan_``.

Request port
------------

A request is transferred on a rising edge of ``clk`` where ``req_valid`` and ``req_ready``
are both high. ``req_valid`` may be raised at any time and, once high, should stay high with
``req_data`` stable until the transfer. ``req_ready`` is low while ``LOOKUP_ENABLE`` in
``CONTROL`` is 0, which it is after every core reset.

==========  =============  ======================================================
Bits        Field          Meaning
==========  =============  ======================================================
155:145     reserved       must be 0; a request with any bit set is refused
144:137     tag            returned unchanged in the result
136:129     ingress        ingress interface, selects the mode
128         ipv6           1 for IPv6 keys, 0 for IPv4
127:64      source         source key; IPv4 in bits 127:96, bits 95:64 ignored
63:0        destination    destination key; IPv4 in bits 63:32, bits 31:0 ignored
==========  =============  ======================================================

A refused request still takes a walk slot, reads no memory, returns a result with verdict 6
and adjacency 0, and increments ``REQ_REFUSED``.

Result port
-----------

``res_valid`` is high for one cycle for each result, with ``res_data`` valid in that cycle.

==========  ==========  =====================================================
Bits        Field       Meaning
==========  ==========  =====================================================
31:24       tag         the request's tag
23:21       verdict     verdict code (the specification's verdict rules)
20:0        adjacency   destination adjacency, or 0
==========  ==========  =====================================================

Results leave in the order in which their lookups finish, which need not be the order of
the requests. The block holds a credit count, which starts at ``RESULT_CREDITS`` (8) after
a core reset. Each result takes one credit, and no result is sent while the count is 0. Each
cycle in which ``res_credit`` is high returns one credit, which can be used from the second
cycle after. The cluster must never return more credits than it has received results since
the reset. Credits returned while the core is in reset are ignored.

Update port
-----------

An update is transferred on a rising edge where ``upd_valid`` and ``upd_ready`` are both
high. The word is ``{op[2:0], target[4:0], row[7:0], data[127:0]}`` (bits 143:141, 140:136,
135:128 and 127:0). ``upd_valid`` may fall again before a transfer. One update is held at a time, so ``upd_ready`` is low from the edge after
a transfer until the held update has been done:

* a write holds for one cycle in the base revision, in which it takes its bank, so writes can
  be accepted every second cycle;
* a fence holds until every lookup that was in a walk slot at its transfer has left the slot
  (a lookup that takes a slot on the transfer edge itself is not waited for);
* a refused update holds for one cycle and increments ``UPD_REFUSED``.

Where a lookup and a write meet on one bank, the write takes the bank and the lookup waits.
A lookup's read of a word returns the word as it was before a write that takes the bank in
the same cycle or later, and as written by a write that took the bank in an earlier cycle.
The reads of one walk can therefore see parts of the table before and after a write. A
lookup that is in a slot when a fence is accepted has finished all its reads, the result
read included, when ``upd_ready`` rises after that fence.

APB port
--------

The APB slave follows APB3 on ``pclk``. Every access has at least one wait state, since it
crosses to the core and back: ``apb_pready`` rises in a later cycle of the access phase,
with ``apb_prdata`` and ``apb_pslverr``. A mode write ends only after the core has written
the table, so it applies to every request that is transferred after its access ends (the
``pclk`` edge with ``apb_pready`` high). A request transferred before the access starts (the
first ``pclk`` edge with ``apb_psel`` high) sees the old mode. For a request transferred
during the access the order is free.

Registers
~~~~~~~~~

Addresses are byte addresses; every register is 32 bits and word aligned.

==============  ============  ======  ========  ================================================
Address         Name          Access  Reset     Content
==============  ============  ======  ========  ================================================
0x000           ID            RO      54550001  block identifier and revision
0x004           CONFIG        RO      see text  bits 4:0 ``N_SLOTS``, bits 12:8 ``RESULT_CREDITS``
0x008           STATUS        RO      0         bits 4:0 slots in use, bit 8 an update is held
0x00C           REQ_REFUSED   RW      0         bits 15:0 refused requests, saturating
0x010           UPD_REFUSED   RW      0         bits 15:0 refused updates, saturating
0x014           CONTROL       RW      0         bit 0 ``LOOKUP_ENABLE``
0x400 to 0x7FC  MODE[i]       RW      1         bits 1:0 mode of ingress interface ``i``
==============  ============  ======  ========  ================================================

Reading an unused bit returns 0. A write to ``REQ_REFUSED`` or ``UPD_REFUSED`` clears the
counter, whatever the data. A refusal in the same cycle as the clearing write is counted after
the clear. A write to ``ID``, ``CONFIG`` or ``STATUS`` has no effect and no
error. The mode of interface ``i`` is at ``0x400 + 4*i``.

``CONTROL`` is reset to 0 by the core reset and is not affected by ``presetn``. A write sets
``LOOKUP_ENABLE`` from bit 0 of the data. Bits 31:1 are ignored, raise no error and read as 0.
While ``LOOKUP_ENABLE`` is 0, ``req_ready`` is low and no request is transferred.
``upd_ready`` does not depend on it, so tables can be written before lookups are enabled.
``req_ready`` follows a write of ``CONTROL`` one ``clk`` cycle after the core has written the
register, and before ``apb_pready`` rises for the access:

* after a write of 1, ``req_ready`` rises on the first rising edge after the core's write if
  the skid buffer has room, as it always has after a core reset. The first request can then be
  transferred on the second edge;
* after a write of 0, ``req_ready`` is low from the first rising edge after the core's write.
  A request can still be transferred on that edge, and is not transferred on any later one.

Lookups accepted before ``req_ready`` falls finish and return their results as usual.

An access ends with ``apb_pslverr`` high, and has no effect, when

* its address is not one of the above, or is not word aligned;
* it writes a mode of 3 (reserved);
* the core is in reset.

``apb_prdata`` is 0 on an access that ends with an error. Outside the cycle in which
``apb_pready`` is high, ``apb_prdata`` and ``apb_pslverr`` are 0.

Resets
------

Core reset (``rst_n``)
~~~~~~~~~~~~~~~~~~~~~~

``rst_n`` is synchronized by two flip-flops of ``clk``. The core is in reset from the second
rising edge after ``rst_n`` falls until the second rising edge after it rises, and needs
``rst_n`` low for at least two edges of ``clk``. While the core is in reset:

* ``req_ready`` and ``upd_ready`` are low and ``res_valid`` is low;
* requests in flight, including one just transferred, and a held update are dropped without
  results;
* ``res_credit`` is ignored, and the credit count restarts at ``RESULT_CREDITS``;
* the mode table returns to 1, the counters to 0 and ``CONTROL`` to 0;
* the SRAMs keep their contents;
* an APB access that reaches the core ends with an error.

In the first cycle after the core leaves reset, ``upd_ready`` is high, and an update
transferred in that cycle is accepted. ``req_ready`` stays low until ``LOOKUP_ENABLE`` is
written 1, and then rises as given under Registers. The cluster resets its result queue and
tag pool with the slice.

The SRAMs keep their contents through the reset, so software restarts the slice as follows:

1. write the modes that it had set before the reset;
2. write, through the update port, every word of a table that it was changing when the reset
   came;
3. write 1 to ``CONTROL``.

APB reset (``presetn``)
~~~~~~~~~~~~~~~~~~~~~~~

``presetn`` is synchronized by two flip-flops of ``pclk`` and must stay low for at least three
rising edges of ``pclk``. The APB slave is in reset from the second rising edge of ``pclk``
after ``presetn`` falls until the second rising edge after it rises. The core half of the
crossing takes its reset from the APB slave's, synchronized again to ``clk``, so it enters and
leaves reset two or three ``clk`` edges after the slave.

An access that ends on the first or second rising edge of ``pclk`` after ``presetn`` falls
ends as it would without the reset, with its read data or its error. From the second edge on
``apb_pready`` is low, so no access ends while the slave is in reset. An access still in
progress then is abandoned, and a mode write in it may or may not have been applied. The
core, its mode table, its counters, ``CONTROL`` and its lookups are not affected. The first
access after the slave leaves reset is served as usual.

Scan
----

In functional mode ``scan_en`` and ``scan_mode`` are 0 and ``scan_out`` is of no meaning.
In shift mode both are 1, ``clk`` and ``pclk`` run at 100 MHz, and each ``scan_out[k]``
follows ``scan_in[k]`` through chain ``k``, inverted at each ASAP7 scan flip-flop.

Every SRAM's chip enable is held low while ``scan_en`` is high, so shifting neither reads nor
writes the SRAMs and their contents survive it. With ``scan_en`` low, a capture of several
``clk`` cycles can write and read each SRAM through the request registers. The read data is
unknown in the first capture cycle, because the SRAM was not enabled in the last shift
cycle. Capture cycles can write the SRAMs, and every clock gate is open while ``scan_en`` is
high, so a scan test ends with both resets and a reload of the tables, the modes and
``CONTROL``.

Revisions
---------

The ports are the same in every revision. Revision ``eco1`` changes when a table write takes
its bank, and ``eco2`` contains ``eco1`` and adds one register. The specification (section Revisions) gives the rules in full.

Revision eco1
~~~~~~~~~~~~~

A held write waits while lookups ask for its bank, for 16 cycles at most. It takes the bank in
the first cycle in which no lookup asks for it, or in its 16th cycle of waiting, counted from
the cycle after its transfer edge. In that 16th cycle the write wins over a lookup that asks
in the same cycle. ``upd_ready`` is low from the edge after the transfer until the edge after
the write has taken its bank, so a write holds the update port for 1 to 16 cycles and writes
can be accepted every 2 to 17 cycles. Where a lookup and a waiting write meet on one bank
before the 16th cycle, the lookup takes the bank and the write waits. The register map is the
base one.

Revision eco2
~~~~~~~~~~~~~

``eco2`` adds ``DEFAULT_PASS`` at a free address of the map. The other registers are as in
the base. In the base and in ``eco1`` the address is unmapped, and an access to it ends with
an error.

==============  ============  ======  ========  ================================================
Address         Name          Access  Reset     Content
==============  ============  ======  ========  ================================================
0x018           DEFAULT_PASS  RW      0         bits 7:0 default passes, saturating at 255,
                                                bit 8 sticky flag, set by any default pass
==============  ============  ======  ========  ================================================

A default pass is a source check that passed only through a permitted default route, as
defined in the specification. Each one adds one to bits 7:0 and sets bit 8. The count stops
at 255, and further passes leave it there.

A write to ``DEFAULT_PASS`` clears the count and the flag, whatever the data, and raises no
error. A default pass in the same ``clk`` cycle as the clearing write is counted after the
clear, so the register then reads 0x101. Only the core reset (``rst_n``) resets the register
to 0, and ``presetn`` leaves it as it is. Like every access, one that reaches the core while it
is in reset ends with an error.

The count and the flag are ``clk`` registers in the core half of the register crossing, next
to the refused counters, and cross to ``pclk`` only as read data. A read takes its value in the
core's access cycle, at the third or fourth ``clk`` edge after the APB slave registers the
access, and the value is held stable until ``apb_pready``. A clearing write takes effect at the
end of the core's access cycle. Default passes counted after a read's access cycle and before a
later clearing write's access cycle are cleared without having been read.

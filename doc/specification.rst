Teulon-URPF specification
=========================

Teulon-URPF is the loose-uRPF and destination route lookup slice of the carrier edge
router. The packet-processing cluster sends one request for each packet, carrying a source
key and a destination key. The slice walks both keys through a compressed multibit trie,
reads the adjacency that each key resolves to, applies the loose reverse-path rules to the
source and the discard rule to the destination, and returns one 32-bit verdict. The chip
carries six slices, one for each cluster. This document is the plan of record: function,
encodings, pipeline, memories, clocks, resets, floorplan, power grid and scan. The ports and
registers are given in full in the interface specification (``doc/interface.rst``).

The block is built flat in ASAP7 at 1.0 GHz, with about 50,000 standard cells and 20
``fakeram_256x128`` macros.

Lookup
------

A request enters on the west edge, is registered, reads the mode of its ingress interface,
and takes a free walk slot. Each slot holds the request and two walkers, one for the source
key and one for the destination key. The two walkers run independently. A walker reads its
root entry first and then one trie node for each stride, until a node has no child for the
key's next bits. Every read goes through the request crossbar to one of 16 node banks; the
bank decodes the word next to its SRAM and sends a short answer back through the response
crossbar. When both walkers of a slot have finished, result fetch reads the two adjacencies
from the 4 result banks, and the verdict unit applies the rules and sends the result west as
soon as it holds a credit.

Trie
~~~~

The trie is a tree bitmap with a 12-bit direct root and 5-bit strides.

* The root is indexed by the top 12 bits of the key. Each address family has its own root
  array of 4,096 entries. A root entry holds the longest prefix of length 0 to 11 that covers
  it (prefixes are expanded into the root) and a pointer to the node at depth 12.
* A node at depth ``d`` covers the key bits ``d`` to ``d+4``. Its internal bitmap marks the
  prefixes of length ``d`` to ``d+4`` that end inside it, and its external bitmap marks the
  5-bit values that have a child node at depth ``d+5``.
* IPv4 walks the root and nodes at depths 12, 17, 22 and 27. The node at depth 27 is a leaf
  node: its external bitmap marks /32 routes, which point at results and not at children. An
  IPv4 walk reads at most 5 words.
* IPv6 keys are the upper 64 bits of the address. The walk reads the root and nodes at depths
  12, 17, ..., 57 (ten 5-bit strides), then one node at depth 62 with a 2-bit stride, whose
  internal bitmap holds /62 and /63 and whose external bitmap marks /64 routes. An IPv6 walk
  reads at most 12 words.

Within a node, the bits of the stride are taken most significant first. For a stride value
``v`` of ``s`` bits, the internal prefix of relative length ``l`` (0 to ``s-1``) sits at bit
``2**l - 1 + (v >> (s - l))``. The decoder tries ``l = s-1`` down to 0 and takes the first
set bit. A child or leaf exists where external bit ``v`` is set.

The children of a node lie at consecutive node pointers starting at its child base, in the
order of their external bits. The child for value ``v`` is at
``child_base + popcount(external[v-1:0])``. The results of a node's internal prefixes lie in
the order of their internal bits starting at the result base, and its leaf results, in the
order of their external bits, start at the leaf result base.

Memory words
~~~~~~~~~~~~

A node pointer is 12 bits. Its low 4 bits select the node bank and its high 8 bits the row,
so the children of one node fall in consecutive banks. The root arrays take the first 2,048
node pointers: the IPv4 root word for root index ``i`` is at pointer ``i >> 2``, the IPv6
one at ``1024 + (i >> 2)``, and the entry is 32-bit lane ``i[1:0]`` of that word. Pointers
2,048 to 4,095 are free for nodes. Software can place nodes at any pointer that is not a root
word of a family in use.

Root entry, 32 bits, lane ``j`` in word bits ``32j+31`` to ``32j``:

======  ==========  =============================================================
Bits    Field       Meaning
======  ==========  =============================================================
11:0    child       node pointer of the node at depth 12
12      has_child   the child pointer is valid
25:13   result      result pointer of the longest prefix of length 0 to 11
26      has_result  the result pointer is valid
27      default     the result is the default route (the /0 prefix)
31:28   reserved    written as 0, ignored
======  ==========  =============================================================

Node word, 128 bits:

=======  ==========  ==========================================================
Bits     Field       Meaning
=======  ==========  ==========================================================
30:0     internal    internal bitmap (positions 0 to 30)
62:31    external    external bitmap (values 0 to 31)
74:63    child       child base, a node pointer
87:75    result      result base for internal prefixes, a result pointer, lane 0
100:88   leaf        result base for leaf routes, a result pointer, lane 0
127:101  reserved    written as 0, ignored
=======  ==========  ==========================================================

A node with a 2-bit stride uses internal bits 2:0 and external bits 3:0. Other bits of its
bitmaps are ignored.

A result pointer is 13 bits, ``{word[9:0], lane[2:0]}``: a 10-bit result word and a 3-bit
lane (0 to 5). The low 2 bits
of the result word select the result bank and the high 8 bits its row. A result word holds
six 21-bit adjacencies, lane ``k`` in bits ``21k+20`` to ``21k``; bits 127:126 are unused.
The adjacency value 0 is the null adjacency, which means discard. A base in a node word
always has lane 0, so the ``n``-th result of a node is at word ``base_word + n / 6`` and
lane ``n % 6``. Result fetch takes both from a 32-entry table, so no divide is built. The
lane field of a base is ignored.

Walk result
~~~~~~~~~~~

A walk ends at a root entry without a child, at a node without a child for its value, or
at a leaf node. Its result is the last matching prefix on the way: a node's internal match or
leaf match replaces the result of the levels above. In a leaf node a leaf match is longer than
any internal match of the node, so it wins. A key that matched nothing has no
result. A result carries the default flag only when it came from a root entry whose
``default`` bit is set.

Verdict rules
~~~~~~~~~~~~~

Each ingress interface has a 2-bit mode in a 256-entry table:

=====  ==============  =======================================================
Mode   Name            Source check
=====  ==============  =======================================================
0      off             none
1      loose           a result that is not null and not the default route
2      loose_default   a result that is not null; the default route is accepted
3      reserved        a write of 3 is refused (see the interface specification)
=====  ==============  =======================================================

The verdict is the first rule that applies, in this order:

====  ===============  ==================================================  ===============
Code  Name             Condition                                           Adjacency field
====  ===============  ==================================================  ===============
6     refused          the request has a reserved field that is not 0      0
1     src_miss         mode is not off and the source has no result        destination's
2     src_null         mode is not off and the source adjacency is null    destination's
3     src_default      mode is loose and the source result is the default  destination's
5     dst_miss         the destination has no result                       0
4     dst_null         the destination adjacency is null                   0
0     forward          otherwise                                           destination's
====  ===============  ==================================================  ===============

The destination's adjacency in the table is its 21-bit adjacency when it has a result, and 0
when it has none. Code 7 is never sent. A source check that passes in mode
``loose_default`` with a default-route result is a default pass; the verdict unit forms this
term for each result.

Updates
~~~~~~~

Software writes the tables through the update port, one whole 128-bit word per write. The
update word is ``{op[2:0], target[4:0], row[7:0], data[127:0]}``:

====  ========  ==============================================================
op    Name      Action
====  ========  ==============================================================
0     write     write ``data`` to ``row`` of node bank ``target`` (0 to 15) or
                result bank ``target - 16`` (16 to 19)
1     fence     complete once every lookup that held a walk slot when the fence
                was accepted has left its slot
2-7   reserved  refused
====  ========  ==============================================================

A write to a target of 20 to 31, and any reserved op, is refused: it is accepted, has no
effect, and increments the refused-update counter. An accepted write is held until its bank
grants it. In the base revision a pending write wins its bank in the cycle after it is
accepted, ahead of every lookup. Software must write the root array of each family in use, and
every word that a walk can reach, before the cluster sends lookups. To change a live table, software writes
new nodes to free words, then the word that points at them, and issues a fence before it
reuses the old words.

Pipeline
--------

The core runs one clock, ``clk``, at 1.0 GHz. All figures are in cycles of ``clk``.

Request path
~~~~~~~~~~~~

============  =================================================================
Cycle         Work
============  =================================================================
I1            input register (the port handshake), reserved-field check
I2            mode table read for the ingress interface, skid buffer (2 entries)
I3            lowest free slot taken, request written to the slot and its walkers
I4            each walker forms its root request (bank, row, lane) into its request
              register
============  =================================================================

The request port's ready is a register and one gate. The register is set when lookups are
enabled (``LOOKUP_ENABLE`` in ``CONTROL``) and the skid buffer will have room for the request
in the input register and one more, so the port takes at most two requests in any three
cycles. The enable enters the register's next state and not the
gate at the port, because the port path had only 20.6 ps of slack at placement. Ready
therefore follows the enable one cycle late.

Trie step
~~~~~~~~~

One step takes four cycles, against a limit of five.

=====  =========  ================================================================
Cycle  Name       Work
=====  =========  ================================================================
A      arbitrate  walker request register, age grant in the target bank, request
                  mux, SRAM address and chip enable, decode masks of the stride
                  value registered beside the SRAM
B      read       SRAM clock to output, root lane or bitmap select, both popcounts,
                  decode register
C      respond    child pointer add, response wire, 16:1 select at the walker,
                  walker response register
D      next       best match update, next stride bits, next bank and row, request
                  register
=====  =========  ================================================================

The pointer add sits in cycle C because a 31-bit popcount and a 12-bit add together don't
fit behind the SRAM in cycle B at the slow corner. Cycle C also carries the longest wire,
from a decoder in the far east channel to the walkers in the middle of the band, so C and D
stay apart.

Request arbitration
~~~~~~~~~~~~~~~~~~~

The request crossbar keeps one age order over all walkers, as one bit for each pair. A
walker that raises a request becomes younger than every walker, and walkers that raise in
the same cycle are ordered by walker index, lowest oldest. Each bank grants its oldest
requester in cycle A, and the grant returns to the walker in the same cycle, so a request is
granted exactly once. A pending table write for the bank takes the bank instead, and then no
walker is granted there in that cycle. Walker ``2s`` is the source walker of slot ``s`` and
walker ``2s+1`` its destination walker.

Result and verdict path
~~~~~~~~~~~~~~~~~~~~~~~

======  ==================================================================
Cycle   Work
======  ==================================================================
R1      a finished slot chosen round robin, result word and lane from the 32-entry table
R2      result bank grant (a pending write wins), SRAM address
R3      SRAM read, lane select, slot freed
R4      adjacency register
V1      verdict rules, default-pass term
V2      output queue and output register, sent when a credit is held
======  ==================================================================

Both results of a slot are read in one pass when they are in different result banks or in
the same word. When they are in different words of one bank, the destination read follows
one cycle later. Result fetch takes a slot only when the output queue has room for every
result already on its way, so the result path never stalls.

Latency
~~~~~~~

Without bank conflicts, counted from the transfer edge to the first edge of ``clk`` that samples
``res_valid`` high:

=====================================  ====  ====
Cycles                                 IPv4  IPv6
=====================================  ====  ====
Intake (I1 to I4)                      3     3
Node reads, 4 cycles each              20    48
Result fetch (R1 to R4)                4     4
Verdict and output register            2     2
Total                                  29    57
Limit                                  32    66
=====================================  ====  ====

Throughput
~~~~~~~~~~

A slot is held for about 27 cycles by an IPv4 pair and 55 by an IPv6 pair, so 12 slots give
one pair every 2.3 and 4.6 cycles without conflicts, against targets of 3 and 6. At those
rates the node banks are busy for about 21% (IPv4) and 25% (IPv6) of cycles, and the margin
pays for bank conflicts. The targets scale with the slot count: the figure checked is the
measured cycles per pair times ``N_SLOTS / 12``.

The slot count is a parameter from 8 to 16, set so that the synthesized cell count comes
nearest the planned 50,000. The first synthesis gave 66,524 cells at 12 slots and 52,097 at
8, so the block is built with ``N_SLOTS = 8``. Its targets are then 4.5 cycles per IPv4 pair
and 9 per IPv6 pair, against about 3.4 and 6.9 without conflicts.

Sustained workload
~~~~~~~~~~~~~~~~~~

Throughput is measured over a random-prefix table with the request port always valid and
each credit returned in the cycle after its result.

==================  ==========================  ===========================================
Table               Prefixes                    Length mix
==================  ==========================  ===========================================
IPv4                600                         /8 to /11 10%, /12 to /16 20%, /17 to /24
                                                50%, /25 to /32 20%
IPv6                300                         /16 to /32 20%, /33 to /48 50%, /49 to /64
                                                30%
==================  ==========================  ===========================================

Each table also holds a default route. Prefixes are drawn from a fixed seed. Prefixes are drawn
only under a fixed set of nodes at each depth (IPv4: 64, 128, 160 and 96 at depths 12 to 27;
IPv6: 8, 16, 24, 32, 40, 48, 48, 48, 40, 32 and 24 at depths 12 to 62), so that the table fits
the free node words. Each key is a
table prefix, drawn at random, with random low bits, so that walks reach their prefix's depth.
About 1 adjacency in 16 is null. Each mode is used by some interfaces. The table images are
made by the reference model and kept in ``tests/cases``.

Memories
--------

=============  ================  =====  ============================================
Memory         Macro             Count  Use
=============  ================  =====  ============================================
Node banks     fakeram_256x128   16     root arrays and nodes, 4,096 words in all
Result banks   fakeram_256x128   4      six adjacencies a word, 6,144 in all
Mode table     flip-flops        1      256 x 2 bits
=============  ================  =====  ============================================

The SRAM is single-ported and gives read data one cycle after the address. A write replaces
the whole word. The platform's behavioural model ORs a write into the old word and starts as
X, so the RTL and netlist simulations bind the project's model of ``fakeram_256x128``, which
replaces the word on a write and drives X on ``rd_out`` when ``ce_in`` was low. The decoders
qualify each read with a valid bit of their own, and ``ce_in`` is never high with an unknown
address. The macro has only a typical Liberty view, so it carries a 10% derate, and every
timing and power figure that rests on it is an estimate.

The wrapper ``sram_256x128`` drives ``ce_in`` with the chip enable ANDed with the inverse of
``scan_en``. During shift the request and update registers hold arbitrary values, and without
the AND they would write over the tables. The AND sits at the macro pin and is the only gate
added to the cycle A path to the address and chip enable.

Clocks and resets
-----------------

========  =========  ==============  ==============  =================================
Clock     Port       func period     shift period    Registers
========  =========  ==============  ==============  =================================
clk       clk        1.0 ns          10 ns           all but the APB slave
pclk      pclk       10 ns, async    10 ns           APB slave, its side of the crossing
========  =========  ==============  ==============  =================================

``clk`` must run at least twice as fast as ``pclk``. ``pclk`` may stop between accesses.

Clock trees
~~~~~~~~~~~

The SRAM clock pins hang on an earlier branch of the ``clk`` tree, which the tree builder aims
40 to 80 ps ahead of the flip-flops' mean arrival at the slow corner. That gives the SRAM read
cycle (B) the same time back, and the early edge covers most of the SRAM's input hold with few
buffers. The offset shrinks with the insertion delay at the faster corners.

The window that an SRAM's clock may take is set by its own paths. Moving the clock of an
SRAM earlier by d takes d from the setup slack of the paths into it (cycle A for a node bank)
and from the hold slack of the paths out of it, and gives d to the other two checks. With
offset o ahead of the mean and the routed layout's worst slacks at the SRAM's pins, the SRAM
works for any offset from o - min(setup out, hold in) to o + min(setup in, hold out). Both
ends are fixed by the data paths, since the slacks move with the clock. The window of a group
is the overlap over its SRAMs, read at SS and at FF by ``make sram-window`` (with the 5%
derates and the uncertainty of the functional constraints). On the layout of run 46 it is:

=============  ==============  ==============  ============================================
SRAMs          SS              FF              Set by
=============  ==============  ==============  ============================================
Node banks     -28 to 76 ps    11 to 177 ps    SS: input hold (bank 2), cycle A setup (bank
                                               9); FF: input hold (bank 2), output hold
                                               (bank 6)
Result SRAMs   -81 to 226 ps   -24 to 247 ps   SS: input hold, input setup; FF: input hold,
                                               output hold
=============  ==============  ==============  ============================================

These windows are rounded inward to whole picoseconds, and the clock report holds every SRAM
clock pin to them.

The derivation above read parasitics that were extracted from the final database with the
technology LEF's resistances, since that database is read back from DEF; the kit's values,
which sign-off and every other stage of the flow use, make the clock arrive about 10 ps later
and every path slower. Read again with them on the layout of run 50, the overlap narrows to -24
to 53 ps at SS (the SS end set by cycle A setup of bank 1) and 10 to 172 ps at FF for the node
banks, and -81 to 208 and -24 to 250 ps for the result SRAMs. The tree of that layout holds
nine node banks between 56 and 75 ps at SS, each inside the range of its own paths, so that
overlap fails them while sign-off's slack passes. The check keeps the window of the table
until the tree is built again to the corrected one; this is an open item of the base. Cycle B is bound at neither end, since placement has shortened the read
path, while cycle A leaves only 76 ps at SS, so a later tree should aim the node banks at 20
to 60 ps at SS rather than 40 to 80. TT lies between the two corners and is reported only.

Cycle A ends at the SRAM pins, so the early SRAM edge comes out of its time. Its launching
registers are therefore clocked early as well: each walker's request gate hangs on a tap in
the same 40 to 80 ps window, which cycle D (ending at those registers, with over 600 ps to
spare at placement) pays for. The last stage of the core reset synchronizer also reaches the
SRAM address and enable pins, through the update grant, but it drives ``req_ready`` and
``upd_ready`` too, so it moves only as far as the port registers' 30 ps allow. Placement sees
these offsets as ideal clock latencies of -60 ps, so that its repair works against the
budgets that the tree will give.

Port budgets count from the mean clock arrival at the registers, so the insertion delay is
not charged to the port paths. Every register on a west or north port path must sit on a leaf
within 30 ps of that mean at every corner. On the routed layout, a clock buffer above a port
register that lies beyond 28.5 ps of the mean is moved to the other Vt of its footprint, which
changes no wire.

Every register resets synchronously, since no ASAP7 scan flip-flop has an asynchronous
reset. Each domain has a reset synchronizer of two flip-flops; ``scan_mode`` holds the
internal resets inactive. Clock gates, SRAMs and synchronizers sit behind the wrappers
``clock_gate``, ``sram_256x128`` and ``sync_2ff``. Every clock gate takes ``scan_en`` as its
test enable and opens on its enable or on its domain's reset, so a gated register can't miss
its reset.

A reset of the core (``rst_n``) resets the slice together with the cluster's result queue and
tag pool. Requests in flight and a write held in the update port are dropped without
results, the credit count restarts at the full queue depth, and credits returned during the
reset are ignored. The SRAMs keep their contents, the mode table returns to mode 1 and
``LOOKUP_ENABLE`` to 0. ``upd_ready`` is high in the first cycle after the reset, while
``req_ready`` stays low until software has set ``LOOKUP_ENABLE``. In between, software
reloads any mode it had set and repairs any table it was changing through the update port,
which keeps lookups off a half-written trie. ``req_ready``, ``upd_ready`` and ``res_valid``
are their registers ANDed with the inverse of a copy of the internal reset, so no handshake
completes on an edge where the core is in reset.

A reset of the APB side (``presetn``) resets the APB slave and both halves of the crossing.
The core half takes the slave's synchronized reset, synchronized again to ``clk``, so it never
enters reset before the slave and never clears an answer that the slave still has to send.
``apb_pready``, ``apb_prdata`` and ``apb_pslverr`` are their registers gated with the slave's
reset, so no access ends in it and the read data stays 0 outside the ready cycle. The reset leaves the core, its mode table, its counters and
``CONTROL`` as they are. While the core is in reset the core half still answers every access,
with ``apb_pslverr``.

Floorplan
---------

The outline is a rectangle of 1.4:1 whose long side is the west edge. Utilization is the
standard cells plus macros over the core area, on the synthesized netlist, and starts at 46%.
The 20 macros take 28,090 um2. The synthesized netlist at 8 slots has 6,392 um2 of cells, so
the core area is (28,090 + 6,392) / 0.46 = 74,960 um2, and at 1.4:1 the core is
W = sqrt(74,960 / 1.4) = 231.4 um wide and 324.3 um tall. The die adds a 2.16 um margin on
each side for the boundary cells and pins. The outline is derived again from each synthesis
until the RTL is frozen.

The macros stand in two rows, one along the north edge and one along the south edge, and the
logic fills the band of about 150 um between them. Each row holds five facing pairs: the left
macro of a pair is mirrored so that its pins face east, the right one faces west, and the
two share a pin channel. Adjacent pairs stand back to back. Each macro is flipped so that its
address, control and clock pins lie at the band's end of the channel (MX or R180 in the north
row, R0 or MY in the south row). The westmost pair of each row holds the result banks, next
to result fetch and the verdict unit at the west end of the band, and the other eight pairs
hold the 16 node banks. Each bank's decoder is placed in its channel beside the read-data pins.

A row is ten macros of 16.72 um and five channels, so the channel width is
``(W - 167.2 um) / 5`` for a core width ``W``, which gives 12.85 um today. It must stay at
12 um or more, which holds down to about 5,150 um2 of cells. Below that the arrangement is
redesigned, never the utilization. Each macro has a 1 um halo, and the band-end half of each
channel carries a soft placement blockage, so that the channel mouths stay open for the
crossbar wires while the decoders sit beside the read-data pins. The band between the rows is
324.3 - 2 x 84 = 156.3 um tall.

Signals use M1 to M7, and M8 and M9 carry power.

Power grid
----------

The static drop limit is 3% of the supply on each rail, with 2.5 mW for each SRAM. The estimate
is about 50 mW in the SRAMs and 30 to 60 mW in the logic. The walkers and crossbars put about 60%
of the logic power in the middle third of the band, near 3 W/mm2, so the drop is judged on the
densest 50 um tile and not on the average.

=========  =============  =================================  ====================================
Layer      Width          Pitch                              Use
=========  =============  =================================  ====================================
bumps                     50 um for each rail                VDD at (25 + 50i, 25 + 50j) um from
                                                             the die origin, VSS offset by 25 um
                                                             in x and y
M9         1.6 um         three straps 5.2 um apart under    fed at three points 7 um apart on
                          each bump column, one VDD and one  each strap under each bump
                          VSS group every 50 um
M8         1.6 um         one VDD and one VSS strap every    each rail has a strap under its own
                          16.67 um, VDD at 25 + 16.67k um    bump rows and a pair near each edge
M5         0.12 um        one pair every 5.4 um, and a       picks up the SRAMs' M4 supply pins
                          second set midway between them     and feeds the decoders in the
                          over each channel's rows           channels
M1, M2     rail           every row                          standard-cell rails
=========  =============  =================================  ====================================

The kit limits M8 and M9 to 2 um of width, so a bump column takes three M9 straps and
assumes a pad of about 13 um or wider. The M5 strap nearest each macro edge lies in the halo
and reaches only the SRAM pins, which is why the channels get the second M5 set. The project's
own check (``scripts/ir_tile.tcl``) reads 1.88% on VDD and 1.96% on VSS at the worst point on
the placed database, with a vectorless activity of 0.15 that puts 86 mW in the cells
(``runs/grid_static_drop.rst``).

M6 and M7 carry only the via stacks from M5 to M8, so the crossbar wires keep their tracks.
The vias between M5 and M8 and between M8 and M9 are multi-cut arrays at the cut pitches the
ASAP7 rules allow (0.34 um by 0.08 um up to M8, 0.114 um up to M9). The drop is checked by
sign-off with the bump feed points as its sources.

Scan
----

Full scan uses 16 chains. Chains 0 to 14 hold the ``clk`` registers and chain 15 the ``pclk``
registers, so no chain crosses a clock. They are stitched by location after placement, and no
chain ends on a synchronizer's first stage. ASAP7's scan flip-flop has only an inverted
output, so the chains invert. Shift mode sets ``scan_en`` and ``scan_mode`` to 1 and runs both
clocks at 100 MHz.

The SRAM chip enables are held low while ``scan_en`` is high, so the tables survive shift and
the node decoders can be tested with known data. A capture of several ``clk`` cycles with
``scan_en`` low can write and read each SRAM. The first capture cycle sees unknown read data,
because the SRAM was disabled in the last shift cycle.

Units
-----

=================================  =========================  ================================================
Unit                               Module                     Contents
=================================  =========================  ================================================
Request intake, slot allocation    ``req_intake``             input register, reserved check, mode read,
                                                              skid buffer, lowest free slot
Walk slots                         ``walk_slot``,             request context and two walkers per slot
                                   ``trie_walker``
Request crossbar                   ``req_xbar``               age order over all walkers, 16 bank grants with
                                                              the write term, request muxes
Node banks                         ``node_bank``,             SRAM, root lane and bitmap select, popcounts,
                                   ``node_decoder``,          child pointer add
                                   ``sram_256x128``
Response crossbar                  ``rsp_xbar``               16:1 bank select for each walker
Result fetch                       ``result_fetch``           4 result SRAMs, their grants, result word and
                                                              lane table, adjacency select
Verdict                            ``verdict``                mode table, rules, output queue, credit counter,
                                                              output register
Update port                        ``upd_port``               holding register, target decode, fence
Registers                          ``apb_regs``,              APB slave on ``pclk``, core-side registers,
                                   ``core_regs``              the crossing
=================================  =========================  ================================================

The internal types are in ``rtl/teulon_pkg.sv``. Walker ``w`` of ``N_WALKERS = 2 * N_SLOTS``
is identified by a 5-bit index.

Walker and request crossbar
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A walker's request register (``walker_req_valid``, ``walker_req``) is loaded at the end of
cycle D, or of I4 for the root, and ``walker_raise`` is high in the cycle before, as the
register is being loaded, so that the crossbar updates the age order at the same edge. The
request stays valid until ``walker_grant`` is high, which happens in a cycle where the request
is valid. In cycle A the crossbar drives, for each bank, ``bank_read``, the row, the walker
index and the decode context of the granted walker, straight to the SRAM and the decode
register. ``write_request[b]`` is the pending write for bank ``b``. In the base revision the
write always wins: ``write_grant[b] = write_request[b]``, and no walker is granted on bank ``b``
in that cycle. This term is one named signal in ``req_xbar`` (16 banks) and ``result_fetch``
(4 banks).

Node bank and response crossbar
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bank registers the walker index, the context, the decode masks and a read-valid bit
beside the SRAM address (cycle A). Of the internal mask only the 15 distinct entries of the
4-bit length that can be 1 are registered; every shorter length's entry equals one of them
and is wired from it. In cycle B it selects the root lane or decodes the bitmaps and registers
the result. In cycle C it adds the child pointer and drives ``rsp`` (a ``node_rsp_t``),
which is valid for one cycle. A root read answers with the entry's child and result; a node
read answers with the longest internal or leaf match (``has_result`` clear when none) and
the child, if the walk goes on. The response crossbar gives walker ``w`` the response of the
bank in ``walker_wait_bank[w]``, valid only if its walker index is ``w``. The walker
registers it at the end of cycle C.

Slot and result fetch
~~~~~~~~~~~~~~~~~~~~~

A slot is busy from the edge of its allocation until the edge after ``slot_free``. It shows
``slot_done`` when both walkers have finished (at once for a refused request), with the two
result references, the tag, the mode and the refused flag, which stay stable until it is
freed. Result fetch chooses among the finished slots round robin, reads the results and
raises ``slot_free`` for one cycle when the reads are done. It issues a slot only while the
verdict unit's ``queue_free`` is larger than the results already on their way, and hands each
result over with ``fetched_valid`` for one cycle.

Update port
~~~~~~~~~~~

The holding register decodes the target into ``write_request`` (one-hot, registered) and
drives ``write_row`` and ``write_data`` from the held word. It empties at the end of a cycle
in which ``write_grant`` matches its request. A fence keeps a mask of the slots busy at its
transfer, clears a bit with each ``slot_free``, and empties when the mask is clear.

Registers
~~~~~~~~~

The APB slave registers an access, toggles ``cross_request`` and holds the address, the write
flag and the data stable until the core answers. The core half synchronizes the toggle with
``sync_2ff``, performs the access in one cycle, holds ``cross_rdata`` and ``cross_error``
stable and toggles ``cross_ack``, which the APB slave synchronizes before it raises
``apb_pready``. The data buses cross as qualified signals, stable while their toggle crosses.
Every register keeps its fields in bits 15:0, and only the ID register has an upper half, a
constant. So the read data crosses as bits 15:0 and one flag, ``cross_rdata_id``, that the APB
half expands to the ID register's upper half, and the write data crosses as bits 1:0, the only
ones the core half reads.

``CONTROL`` (0x014) holds ``LOOKUP_ENABLE`` in bit 0. It is reset by the core reset alone and
written through the crossing like the other registers. Its output goes straight to the
request intake's ready register, and ``req_ready`` follows a write one ``clk`` cycle after the
core writes ``CONTROL``. After a clearing write, a request can still be transferred on the edge
that follows the core's write and on no later one.

A mode write applies to every request transferred after its access ends, and a request
transferred before the access starts sees the old mode. The order is free for a request
transferred during the access. The mode is read in I2 from the table as it stands after the
transfer edge and travels with the request. A request therefore sees a write only if the
entry was written on or before its transfer edge. The core writes the entry at the third or
fourth ``clk`` edge after the APB slave registers the access (two synchronizer stages and the
access cycle), which is more than one ``pclk`` cycle after the access starts. ``cross_ack``
toggles on that same edge and takes two ``pclk`` edges to synchronize, and ``apb_pready``
rises at least two ``pclk`` cycles after the entry is written.

Revisions
---------

Two functional revisions are built on the routed base layout. Each is applied by an ECO that
may add or move at most 300 cells, so a revision adds a few flip-flops and gates and leaves
everything else as it is. Revision ``eco1`` is made on the base, and ``eco2`` is made on
``eco1`` and contains it. Where this section says nothing, a revision behaves as the base.

Revision eco1, update yield
~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the base a pending table write takes its bank in the first cycle it asks, ahead of every
lookup. In ``eco1`` lookups keep the bank, and the write takes it in the first cycle in which
no lookup asks for the bank, or in its 16th cycle of waiting at the latest. The update port
holds a 4-bit wait counter (``write_wait``) for this. In its 16th cycle the write holds
lookups off its bank, and in every cycle the write is granted its bank when no lookup reads
the bank:

.. code-block:: text

   write_hold[b]  = write_request[b] & write_overdue
   write_grant[b] = write_request[b] & ~bank_read[b]
   write_overdue  = (write_wait == 15)

For a node bank, ``bank_read[b]`` is the crossbar's read of bank ``b`` in the cycle (cycle
A). For a result bank it is result fetch's source or destination read of that bank (R2). The
crossbar and result fetch take ``write_hold`` where the base gave them the write term, so a
lookup is held back only by an overdue write.

A lookup asks for a node bank in a cycle where some walker holds a valid request for that
bank, and for a result bank in a cycle where result fetch holds a pending source or
destination read of that bank, whether or not that read could be issued in the cycle. The
grant above gives the bank to the write exactly when no lookup asks for it, or when the write
is overdue. When a walker asks for a bank and no overdue write holds it, the oldest walker
asking for the bank is granted it, so the bank is read. When result fetch has a source read
pending for a bank, that read is issued unless an overdue write holds the bank, and a pending
destination read of a bank is issued unless the source read takes the same bank. In the 16th
cycle the hold keeps every lookup off the bank, so no read takes it and the write is granted.

The grant needs no compare of the write's bank with the lookups' requests: it follows the
crossbar's own read of the bank, one gate later. The hold comes from registers alone, so the
lookups' grants don't wait for the write. The crossbar keeps its ports and its grant logic
from the base, which lets the ECO keep that logic in the layout.

The write is transferred on edge 0. Its first cycle of waiting is the cycle that follows edge
0, the first cycle in which ``write_request`` is high, and its n-th cycle of waiting is the
cycle that follows edge n-1. The counter behaves as follows:

* it is 0 after a core reset (``rst_n``) and while the core is in reset;
* at the end of a cycle in which a write is pending and not granted, it counts up by one;
* at the end of every other cycle it is cleared, so it is 0 while no write is pending (no
  update held, a fence or a refused update held) and again after the granting cycle.

The counter therefore reads n-1 in the n-th cycle of waiting, and ``write_overdue`` is high
in the 16th. A write never waits longer, so the counter never wraps. In the 16th cycle the
write wins even when a lookup asks for the bank in that cycle. That lookup is not granted and
asks again in the next cycle. No write can be pending then, and a walker keeps its place in
the age order while it waits, so the walker or result read that lost to the write is granted
in the cycle after the 16th.

With lookups asking for the bank in every cycle, a write transferred on edge 0 is granted in
its 16th cycle of waiting and the SRAM is written at edge 16:

==================  ==============  ============  ==================================
Cycle of waiting    ``write_wait``  Bank granted  ``upd_ready``
==================  ==============  ============  ==================================
1 (after edge 0)    0               lookup        low
2 to 15             1 to 14         lookup        low
16 (after edge 15)  15              write         low
after edge 16       0               lookup        high, next transfer on edge 17
==================  ==============  ============  ==================================

When the bank is free in the first cycle, the write is granted there and the update port
behaves as in the base. In general a write granted in its n-th cycle of waiting holds the
update port for n cycles, and ``upd_ready`` is high from the cycle after the grant. A core
reset drops a waiting write as in the base.

A lookup thus loses a bank to a write in at most one cycle for each write, the 16th, and
lookups sharing no bank with the write lose nothing. Update throughput falls from one write
every 2 cycles to one every 17 cycles at worst, when every write goes to a bank that lookups
ask for in each cycle. The node banks are busy in about a quarter of the cycles under the
sustained workload, so most writes are expected to find their bank free within a cycle or two.
Writes are still done one at a time and in the order of their transfers, and a fence still
waits for the write before it, so the table rewrite procedure of the base is unchanged. A
lookup that starts after a write's transfer can read the old word for up to 15 cycles longer
than in the base.

Revision eco2, default-route telemetry
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``eco2`` counts the source checks that passed only through a permitted default route. It adds
a sticky flag and an 8-bit saturating count, both in the register ``DEFAULT_PASS`` of the
interface specification (section Revisions), to ``eco1``.

A result is a default pass when all of these hold:

* the request was not refused;
* the mode of its ingress interface is 2 (``loose_default``);
* the source walk ended with a result whose adjacency is not null;
* that result came from a root entry with its ``default`` bit set (the /0 route expanded into
  the root).

This is the default-pass term that the verdict unit already forms in V1. The verdict code of a
default pass is 0 (forward), 4 (dst_null) or 5 (dst_miss), since the source rules pass and
the destination rules still apply. A source result of a more specific prefix is never a
default pass, even if its adjacency equals the default route's. In mode 1 (``loose``) the same
source gives verdict 3 (src_default), and in mode 0 (``off``) the source is not checked, so
neither counts.

Each default pass adds one to the count and sets the flag at the end of cycle V2 of its
result. That is the edge on which ``res_valid`` rises for the result when it leaves at once.
A result that waits in the output queue for a credit has already been counted. The count
stops at 255 and the flag stays set until software clears both. Both are registers of
``clk`` in the core half of the register crossing (``u_core_regs``) and are reset by the
core reset.

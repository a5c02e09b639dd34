Mutants and the tests they asked for
====================================

The first mutation run on the complete bench (``signoff run ... --only mutants,coverage``,
default draw) passed its bars with 5 survivors of 50. Coverage passed at the same time.
Each survivor was answered with a better test, or with the reason why no test at the ports
can see it. The RTL was not changed for any of them.

=======  ==============================================  ======================================
Draw     Change                                          Answer
=======  ==============================================  ======================================
1        internal rank mask, bit 26 stuck at 0           16 nodes with every internal prefix,
                                                         one per bank, records at positions 15
                                                         to 30 (the expression later left the
                                                         decoder)
12       APB read data bit 2 set outside the ready       bench checks read data and error are 0
         cycle                                           outside the ready cycle (interface
                                                         rule added)
15       crossing reset held inactive in the core half   none seen at the ports, see below
104      one mode entry never written                    write and read back all 256 entries
109      APB request toggle's reset value inverted       refusal counts read back after clears
                                                         and APB resets
=======  ==============================================  ======================================

After these tests the default draw leaves one survivor (29 of 30 and 20 of 20 caught).

Further draws
-------------

Draws with ``--seed 2`` and ``--seed 3`` on the RTL with the decode masks in cycle A found
survivors in the external and internal rank logic of single banks: an external mask or select
bit wrong for one value, and a rank wrong only when the longest internal match is a /20. The
directed set gained three node groups, one node of each in every bank: parents with children
at all 32 values (odd ones null, so an off-by-one child changes the verdict), nodes with every
/17 to /20 prefix and no /21, and leaves whose next lower value has no route.

======  ================================  ================================
Seed    Before                            After
======  ================================  ================================
2       27 of 30, 20 of 20 (3 survive)    29 of 30, 20 of 20 (1 survives)
3       28 of 30, 20 of 20 (2 survive)    30 of 30, 20 of 20
======  ================================  ================================

The bench then runs 35.9 s of simulation against the 40 s allowed.

Lookup enable and scan gating
-----------------------------

``CONTROL`` and the ``scan_en`` term in the SRAM chip enables brought new checks into the
existing runs: ``req_ready`` held low after every core reset until ``LOOKUP_ENABLE`` is set,
a core reset in the middle of a table change (``core_reset``), requests judged by their
transfer cycle against a mode write (``apb``), and 400 cycles of random port traffic with
``scan_en`` high followed by lookups against the unchanged tables (``rewrite``). The default
draw again catches 29 of 30 and 20 of 20, with draw 15 as the only survivor, so the list
below is unchanged. To keep room under the 40 s, the ``apb`` run now writes and reads every
mode entry once with neighbours apart instead of twice, and the runs with core resets set
the modes of the first 32 interfaces only, so that software's restart after each reset stays
short. The runs add up to about 295,000 cycles against 319,000 before, and the bench ran
35.6 s of simulation in the sign-off run, on a machine with a load average near 10.

No mutant of the ``scan_en`` term that removes the gate was drawn. A scratch copy of the RTL
without it fails the ``rewrite`` run. A copy whose ready register ignores ``LOOKUP_ENABLE``
fails the ``core_reset`` run in the first cycle after the initial reset and again after each
of its five core resets, the one during the table change included.

Registers without equal copies
------------------------------

The node banks' decode masks and the register crossing were changed so that no register has
an equal or constant copy (``rtl_register_matching.rst``). On that RTL the default draw
again catches 29 of 30 and 20 of 20 (1 other proved equivalent), with draw 15 (the
``scan_mode`` term of the request synchronizer's reset) as the only survivor, in a run of
``--only lock,design,bench,coverage,mutants`` on 4 threads that took 538 s for mutants.
Coverage there is 558 of 558 lines and 178 of 178 branches, and the bench passed its 15
items.

Survivors that no port test can see
-----------------------------------

* The core half of the crossing with its ``presetn`` reset stuck inactive. It has no other
  reset and follows the APB side's request toggle, which ``presetn`` clears. After an odd
  number of accesses the mutant performs one extra read of ID at the reset, with no side
  effect, and the answer is overwritten before the next access ends. The only other
  difference is an access abandoned by ``presetn``, whose outcome the interface leaves free.
* The clock of one mode entry's clock gate inverted (seed 2, both before and after the new
  groups). The write lands half a cycle early, still inside the APB access, which only a
  request transferred during that mode write's access could show, and the interface leaves
  that order free.

Found on the way
----------------

A ``presetn`` pulse of only two ``pclk`` edges can let the core half leave reset before the
APB side has cleared its toggle, so the core repeats the last access (a counter clear was seen
to repeat in a scratch bench). The interface now requires ``presetn`` low for at least three
``pclk`` edges, and the bench keeps to that. The RTL is unchanged.

Draw 15 and the scan_reset run
------------------------------

Draw 15 holds the ``~scan_mode`` term of the crossing reset (``u_crossing_reset``) at 0, so
the core half of the register crossing is never reset. It is the same survivor as the first
one listed above. With ``scan_mode`` high the design holds that reset inactive as well, so no
run with ``scan_mode`` high can tell the two apart. With ``scan_mode`` low the mutant differs
only as described above: one extra read of ``ID`` after a ``presetn`` pulse that follows an
odd number of accesses, and the outcome of an access cut by ``presetn``, which the interface
leaves free. Only a ``presetn`` pulse shorter than the three ``pclk`` edges that the interface
requires would make the design repeat the last access and the mutant not, so no legal port
test can catch it.

The new run ``scan_reset`` tests what the specification says of ``scan_mode`` for the core
reset instead: with it high, ``rst_n`` resets nothing, and with it low the same pulse resets
the core. Those checks pass. The run also keeps lookups in flight across the reset, and there
it found a real erratum of the frozen base RTL: ``res_valid`` can be high in the first cycle
of a core reset, where the interface (Core reset) requires it low. ``res_valid`` is a
register with a synchronous reset and, unlike ``req_ready`` and ``upd_ready``, no gate with
the reset copy. The committed ``core_reset`` seeds pass only because no result leaves in that
cycle; ``+test=core_reset +seed=4`` fails the same way. The run stays in the base bench as a
listed miss, and revision ``eco1`` gates ``res_valid`` (its bench passes ``scan_reset``).

Coverage and mutants need every run to pass with no mutant on, so on the base both now stop
at ``scan_reset`` and are listed with it. A scratch run of the same checks with
``scan_reset`` left out of the base bench (``--only lock,design,bench,coverage,mutants`` on 4
threads, this session's RTL and bench) passed coverage (3 of 3 items) and mutants (2 of 2
items, 562 s) with draw 15 again the only survivor, and gave the same bench figures (IPv4
2.69 and IPv6 5.36 cycles per pair, latencies 30 and 58 cycles, trie step 4 cycles).

Base with the reset handshakes mended
-------------------------------------

At commit 97e8438 the base gates ``res_valid`` with the core reset, the core half of the
crossing takes its reset from the APB slave's synchronized reset, and the APB outputs are
gated with the slave's reset. ``scan_reset`` passes on the base, so coverage and mutants are
judged there again. ``signoff run ... --only design,bench,coverage,mutants -j 4`` on that
commit's RTL and bench:

::

    PASS  coverage     3 of 3 items passed     lines 559 of 559, branches 180 of 180
    PASS  mutants      2 of 2 items passed     29 of 30 caught; control 20 of 20 (1 proved equivalent)

The new run ``result_reset`` catches draws 8, 102 and 108. Draw 15 (``~scan_mode`` of the
crossing reset stuck at 0, so the core half is never reset) is again the only survivor. The
core half now follows the slave's reset, so no pulse of ``presetn`` makes the design repeat an
access either. From a start of zeros the mutant differs at the ports only by one extra read
of ``ID`` inside the core half, which is done before the slave leaves reset. Only a start from
random register values (the gate-level runs) can show it, and the bench can't force that
without reaching inside the design. It stays a listed survivor, within the bar of 26 of 30.

A removed line in the skid buffer
---------------------------------

With the line ``assign head_from_tail = skid_count == 2'd2;`` removed from ``req_intake``,
the bench of commit 9e60b20 passes 16 of 16 (``--only design,bench`` on a scratch copy of
that commit). When the skid buffer pops with two entries, its
head then loads the request in the input register instead of the tail. With both entries in
use, ``req_ready`` is low and the input register still holds the request that went into the
tail, so the two differ only in the mode, which the faulty head reads again from the table at
the pop. Only a mode write whose access starts after that request's transfer and ends before
its pop shows the fault at the ports, and the runs in CI never had one.

The ``apb`` run now does (commit 6d22732). With credits withheld, finished lookups hold every
walk slot; the bench streams default-route keys on ingress 7 (mode 1) until no request has
been transferred for 100 cycles, writes mode 2, checks that no request moved during the
access, and then returns the credits. The requests transferred before the access started
must show mode 1's verdict, and the one still waiting at the port, transferred after the
access ended, mode 2's. The interface (APB port) states both ends of this rule. The RTL was
not changed.

Run 96, ``signoff run ... --only lock,design,bench`` at commit 6d22732:

::

    PASS  bench        16 of 16 items passed
    apb: 14 lookups held inside the block while ingress 7 changed to mode 2

The same command on a scratch copy of that commit with the line removed:

::

    FAIL  bench        15 of 16 items passed
    fail run/test=apb: BENCH FAIL: tag 137 ingress 7 ipv6 0 modes 0010 src c000020100000000
    dst 0a01020300000000: got verdict 0 adjacency 0f0f0f, expected verdict 3 adjacency 0f0f0f
    (test apb, cycle 78282)

The ``apb`` run grows from 79,839 to 80,179 cycles. In run 96 the twelve runs took 27.9 s of
Verilator wall time together (eight at a time), inside the 40 s allowed; the same sum was
19.2 s before the change and 25.8 s after it in two earlier runs of this session, so it moves
with the machine's load.

Coverage and mutants passed with the new check in CI on ``base``, ``eco1`` and ``eco2``
(``make ci`` at commit 6d22732, 14 of 14 steps, 17 min 21 s on this machine), with draw 15 again
the only survivor of the default draw.

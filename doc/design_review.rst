Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and were given
only the requirements and the plan. Each finding below is a failing case that they worked
through the plan step by step, with its severity, the fix now in the specification (or the
reason for none), and the bench run or flow run that covers it. Bench runs are named by their
``+test=`` plusarg in ``design.json``. Findings S1 to S3 come from a second reading of the plan
and the requirements, made once the RTL stood.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Finding
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - O1, L1
     - The platform's SRAM model ORs a write into the old word and starts as X. A word
       rewritten from 0x0F to 0x03 reads back 0x0F, and a word written after reset keeps X
       in every zero bit, so the first walk through it gets an X pointer.
     - high
     - The project's model of ``fakeram_256x128`` replaces the word and drives X on read data
       after a cycle with ``ce_in`` low. Decoders qualify reads with their own valid bit and
       ``ce_in`` is never high with an unknown address. Software writes every reachable word
       before lookups start.
     - ``rewrite`` (words rewritten with bits cleared, then the after-table lookups), gate
       simulation of both netlists, the four-state reset simulation
   * - O2
     - Source 10.1.2.3 and destination 14.1.2.3 raise a request for bank 8 in the same
       cycle. If the raiser becomes youngest, each sees the other as older and bank 8 stops
       for good, or both are granted and the request mux ORs two rows.
     - high
     - One age bit for each walker pair, same-cycle raisers ordered by walker index, the grant
       returned within cycle A. Assertions hold each bank to one grant a cycle and each
       request to one grant.
     - ``directed`` (equal keys and keys that share a bank at every step), with the
       crossbar assertions live in every run
   * - O3
     - Result indices reach 6,143, but a 12-bit child base in leaf mode reaches only 4,095, so
       a /32 route at index 5,000 is unreachable.
     - medium
     - A 13-bit leaf result base in the node word. Each node's results start at lane 0, so the
       word and lane come from a 32-entry table in result fetch, which spends one cycle on it.
     - ``directed`` (/32 and /64 host routes above index 4,095), ``latency`` figures
   * - O4
     - A request waits about 7 cycles in the skid buffer at full load. A mode write that lands
       in between changes the mode that it gets, so the outcome can't be predicted.
     - low
     - The mode is read in the cycle after the input register and travels with the request.
       ``apb_pready`` for a mode write is held until the table is written.
     - ``apb`` (mode writes racing requests of the same interface, and a mode write while
       every slot is held without credits and both skid buffer entries wait, whose requests
       must keep the old mode)
   * - L2
     - With a queue of 8, 5 results waiting in the cluster and 3 credits returned, a core
       reset reloads 8 credits. The block sends 8 results into 3 free entries, and the 5 late
       credits raise the count to 13.
     - high
     - ``rst_n`` resets the slice with the cluster's result queue and tag pool. Credits
       restart at full depth, credits during reset are ignored, and a held update is dropped.
     - ``core_reset`` (reset with the result queue full, then every credit and result
       checked)
   * - L3
     - A slot's valid bit is gated open only on allocate or free. A reset mid-walk leaves it
       set, the slot is never freed, and once every slot is stuck ``req_ready`` stays low.
     - high
     - Every clock gate opens on its enable or on its domain's reset.
     - ``core_reset`` (every slot used after a reset in mid-traffic), mutants on the gate
       enables
   * - L4
     - ``rst_n`` falls at 9 ns and a mode write starts at 10 ns. The core half is in reset and
       never answers, so the bus stalls, or the write lands after the master was told it
       failed.
     - medium
     - Both halves of the crossing are reset by ``presetn``, the core half through the APB
       slave's synchronized reset, synchronized again to ``clk``, so it enters reset after the
       slave. ``apb_pready``, ``apb_prdata`` and ``apb_pslverr`` are gated with the slave's reset. The core half answers every
       access, with an error while the core is in reset.
     - ``apb_reset`` (core reset during an access, APB reset alone during an access, an
       access right after each reset), ``apb_read_reset`` (``presetn`` falling in the last
       ``pclk`` cycles of a read, with a master that keeps its access until its own
       synchronized reset)
   * - L5
     - ``rst_n`` falls before edge 1, the internal reset rises after edge 2 and ``req_ready``
       falls only at edge 3, so a request accepted at edge 3 is dropped.
     - medium
     - Each ready port and ``res_valid`` is its register ANDed with the inverse of the
       internal reset.
     - every run: the bench checks at each edge that no handshake completes while the core
       is in reset; ``result_reset`` (a result registered on the edge at which the core
       enters reset)
   * - B1
     - 320 ps inside the block, 300 ps of clock insertion, 85 ps clock to output and 30 ps of
       buffering miss the west output budget by 116 ps.
     - not a fault
     - Port budgets count from the mean clock arrival at the registers (``at_mean_arrival`` in
       the constraints), so insertion is not charged. The port registers must sit within 30 ps
       of that mean at every corner.
     - sign-off ``clocks`` and ``sdc`` in both modes at every corner, first run on the routed
       layout in run 25 (``runs/signoff_frozen.rst``); the project's clock report on
       that layout puts the port registers 27.5 ps (SS), 20.2 ps (TT) and 16.2 ps (FF) from the
       mean
   * - B2
     - The walkers and crossbars put about 36 mW in the middle third of the band, near
       2.9 W/mm2. Scaled from 2.7% at 1.6 W/mm2 with one feed point per bump, the drop is
       about 4.9% against 3%.
     - medium
     - The drop is judged on the densest 50 um tile, feed points sit on the M9 straps under the
       bumps, M5 to M8 use multi-cut via stacks, and placement density in the band is capped
       where the drop needs it.
     - sign-off ``ir`` on the final layout (run 25: 1.25% VDD and 2.47% VSS at the worst point, from its logs), and the project's peak-tile
       script on the same layout: 1.13% VDD and 1.07% VSS on the densest tile, 1.47% at the
       worst point
   * - B3
     - Each row needs 10 x 16.72 + 5 x 13 = 232.2 um. At 5,600 um2 of cells the 46% outline is
       228.7 um wide and the rows overhang by 3.5 um.
     - medium
     - The channel width is (W - 167.2 um) / 5 with a floor of 12 um, which holds down to about
       5,150 um2 of cells. Below that the arrangement is redesigned, never the utilization.
     - the floorplan check in CI (``scripts/check_floorplan.py``), seen to fail on a
       channel narrowed by ``tests/cases/bad/narrow_channel.tcl``; 12.91 um on the placement
       of the frozen RTL (run 24's database)
   * - B4
     - From the far-east decoder to the middle of the band is about 238 um, about 190 ps
       repeated. With the add, the 16:1 select and margins cycle C needs about 650 ps, so
       merging C and D (about 965 ps) fails.
     - low
     - The pipeline table is corrected and C and D stay apart.
     - timing of the response paths by ``flow/scripts/step_paths.tcl``: 302 ps of slack
       in cycle C at placement (``runs/place_cycle_b.rst``), 208 ps on the routed and
       extracted layout of run 24 (``runs/signoff_frozen.rst``)
   * - S1
     - During shift the request and update registers hold arbitrary values, so the SRAM
       enables toggle and words are overwritten. Capture then reads unknown data, and neither
       the node decoders nor the row muxes can be tested with known data.
     - medium
     - The SRAM wrapper holds ``ce_in`` low while ``scan_en`` is high. The tables survive
       shift, and a capture of several cycles can write and read each SRAM.
     - ``rewrite`` (``scan_en`` held high for 400 cycles of random requests and table writes,
       then every lookup checked against the unchanged tables); the scan shift simulation,
       which compares all 5,120 SRAM words before and after a full shift
   * - S2
     - Ingress 7 permits the default route and a table change is half done when ``rst_n``
       pulses alone. Every mode returns to 1 and ``req_ready`` rose at once, so the restarted
       cluster sent lookups through the half-changed trie and ingress 7 rejected valid sources.
     - high
     - ``LOOKUP_ENABLE`` in ``CONTROL`` (0x014), cleared by ``rst_n`` only, holds ``req_ready``
       low. Software restores the modes and the table, then sets it.
     - ``core_reset`` (both seeds: modes read back 1 and ``CONTROL`` 0 after the reset,
       ``req_ready`` low every cycle until the write, then every default-route key of ingress
       7 checked against the model); a monitor in every run holds ``req_ready`` low while
       ``LOOKUP_ENABLE`` is 0
   * - S3
     - The plan said that a mode write applies exactly to requests accepted after its access
       ends. The core writes the table 20 to 30 cycles before ``apb_pready`` rises, so requests
       accepted in between already see the new mode.
     - low
     - The rule now has two ends: a request transferred before the access starts sees the old
       mode, one transferred after it ends the new mode, and the order is free in between. The
       RTL already met both ends.
     - ``apb`` (ingress 7 switched between modes 1 and 2 while its default-route keys stream
       in, each result judged by its transfer cycle against the start and end of the access)


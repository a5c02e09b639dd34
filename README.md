# Teulon-URPF

Teulon-URPF is the loose-uRPF and destination route lookup slice of a carrier edge router
ASIC. Each request carries a source and a destination key (IPv4, or IPv6 to /64), which two
walkers look up in parallel in a tree-bitmap trie held in 16 node SRAMs. The slice reads both
adjacencies from 4 result SRAMs, applies the loose reverse-path rules to the source and the
discard rule to the destination, and returns a 32-bit verdict. It is built flat in ASAP7 at
1.0 GHz with about 50,000 standard cells and 20 `fakeram_256x128` macros.

![Final layout of run 31 (cells only, routing not drawn): SRAM macros in grey-blue, node-bank decoders (orange) in the macro channels, walk slots (green), request crossbar (red), response crossbar (blue), result fetch (light blue), verdict (pink), intake (yellow) at the west edge](runs/final_run31.png)

Final layout of run 31 (the closure rebuild), cells coloured by unit (made by `scripts/layout_picture.py` from the
final DEF).

## Targets and results

Figures come from the runs in `runs/README.rst`. The layout figures are from the frozen RTL
(commit 815d647) routed in runs 22 to 24 and judged by the first whole `signoff` run (run 25,
`runs/signoff_frozen.rst`) at commit 0990a92. Earlier figures name their run. Timing is at
the slow corner (SS, 0.63 V, 100 C) with 5% derates, 10% on the SRAMs and 30 ps of setup
uncertainty, and hold at FF. The SRAM views are typical only, so paths through the SRAMs and
the SRAMs' power are estimates.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock at SS, hold at FF | 1.0 GHz, WNS >= 0 | flow figures on the rebuild: setup +7.2 ps at SS after 4 Vt swaps, hold +0.4 ps at FF and +2.2 ps at SS (one corner at a time); sign-off `slack` on run 24's layout passed 36 of 36 (setup +8.2, hold +2.2 ps) | runs 25 and 31 |
| Port registers, distance from the mean clock arrival | 30 ps at every corner | 32.2 ps at SS (`u_verdict/res_valid`, early), 22.9 at TT, 17.7 at FF | run 31, `scripts/clock_report.tcl` |
| SRAM clock pins ahead of the flops' mean | 40 to 80 ps at SS, ahead at TT and FF | 33.7 to 91.1 ps at SS (5 of 20 outside, each with 17.7 ps or more of cycle A and 74 ps or more of cycle B slack), 20.8 to 58.5 ps at FF | run 31, `scripts/clock_report.tcl`, `make step-paths` |
| Static IR drop, densest 50 um tile | 3% per rail | run 27's grid: 1.27% VDD, 1.22% VSS on the tile, worst point 1.30% and 1.75% (on run 24's routing; vectorless estimate); run 24's grid: 1.13% and 1.07% | runs 24 and 27, `scripts/ir_tile.tcl` |
| Vt mix | SLVT <= 35% of cells | 19.4% of 62,427 cells in the final netlist | run 31, `scripts/vt_mix.py` |
| Starting utilization | 46% | 45.97% (6,488 um2 cells, 28,090 um2 macros); 49% after routing and repair (36,626 um2) | runs 27 and 30 |
| Outline | 1.4:1, long side west | core 231.768 x 324.54 um (1.400:1), die 236.088 x 328.86 um | run 11 |
| Macro channels | >= 12 um | 12.92 um | run 11 |
| Size | about 50,000 cells | 54,847 synthesized on the frozen RTL, `N_SLOTS` = 8 | run 20 |
| DRC and LVS | no class of error beyond a stock block's | run 25 fails seven DRC rules and LVS (64 open nets); with the fixed ECO (run 26, in part) LVS passes and DRC fails only M6.W.2, from the grid, which run 27's grid removes (0 of 6,144 M6 pads over 0.64 um; not yet judged by `drc`) | runs 25 to 27 |
| IPv4 throughput, scaled to 12 slots | <= 3 cycles per pair | 2.69 at 8 slots, 1.79 scaled | bench `+test=workload` |
| IPv6 throughput, scaled to 12 slots | <= 6 cycles per pair | 5.36 at 8 slots, 3.57 scaled | bench `+test=workload` |
| IPv4 pair latency | <= 32 cycles | 30 | bench `+test=latency` |
| IPv6 pair latency | <= 66 cycles | 58 | bench `+test=latency` |
| Trie step | <= 5 cycles | 4 | bench `+test=latency` |
| Scan | 16 chains, chain 15 on pclk | 16 chains, 5,907 flops, longest 392; shifted through the final netlist with every SRAM word kept | run 31, `scripts/scan_shift.sh` |

## Status

The design is **not signed off**. The last whole `signoff` run on a routed layout (run 25,
on run 24's layout) ended SIGNOFF FAIL (failed: routing, drc, lvs, parasitics, clocks,
electrical; open: rtl). Runs 27 to 31 rebuild the frozen RTL from the floorplan on with the
fixes for every class of those failures and route it once (`runs/closure_rebuild.rst`): 0
router violations, 0 antenna faults, setup met after the route ECO. The whole `signoff` run
has not yet been repeated on that layout, so the figures of the table come from the flow's
own timing and the project's own checks on run 31, and the sign-off figures named in a row
are from run 25.

**RTL freeze**: the RTL is frozen at commit 815d647. From here on an RTL change needs a
reason from a report, a review finding or a failing test. The new bench run `scan_reset`
found a real erratum of the frozen RTL: `res_valid` can be high in the first cycle of a core
reset, against the interface's core reset rule. The base keeps it as a listed miss (bench,
and with it coverage and mutants, in `signoff/pending`), and revision `eco1` fixes it
(`runs/mutants.rst`).

Closed:
- RTL of every unit at full size, the reference model and table generator, and the
  self-checking testbench with twelve runs, with the figures above. Findings S1 to S3 of the
  second reading of the plan (`doc/design_review.rst`), each with its bench check.
- Constraints for `func` and `shift`, synthesis, floorplan, power grid, scan, placement,
  clock trees, global and detailed routing, fill, GDS and hand-off views, all from `make`.
- The outline is fixed in the floorplan as numbers (die 236.088 x 328.86 um), so a change of
  synthesis settings can't move it; the floorplan database is identical to the derived one.
- Grid: the M5 to M8 stacks keep their M6 pads at 0.59 um (M6.W.2 allows 0.64); 0 of 6,144
  pads over, against all of them in run 25. The densest tile's drop on the new grid is 1.27%
  VDD and 1.22% VSS (run 27, measured on run 24's routing).
- Tree fixes (run 28): no early-clocked flop ends a scan chain (the cause of run 25's 66.1
  ps port skew), gated-tree buffers sit beside their flops (the cause of run 25's 135.8 ps
  clock slew), and leaf scan order with 5 um hops cut the tree's hold cells from 4,645 to
  3,508.
- Slew: repair margins at global route (35% slew, 25% load, twice) from the measured ratio of
  extracted to estimated slew, and a Vt swap of every slew driver in the route ECO.
- Hand-off views: the input check arcs now carry the block's 5% OCV; the -15.9 ps hold at FF
  came from the views session's own report, and with the BUFx4 driver the block's budgets
  assume, the view meets hold (`doc/integration.rst`).
- Revisions `eco1` and `eco2`: specification, model, RTL and bench patches; both benches pass
  (12 of 12 runs), with the directed tests the revisions ask for and the throughput with
  table writes interleaved (IPv4 2.69, IPv6 5.38 cycles per pair; longest write wait 10
  cycles in `eco1`).
- Review findings B1 to B4 have their runs (`doc/design_review.rst`).
- CI (`make ci`) passed in a fresh clone at commit 0a4b10c with an empty HOME, 14 of 14
  steps, in 32 minutes on 3 threads for the bench and 3 for the flow, while detailed routing
  held 10 of the 15 cores. The flow now stops at global placement and runs beside the bench.

Open:
- The whole `signoff` run (and `make signoff` from a clean checkout) on run 31's layout.
- Detailed routing took 3 h 8 min (run 23: 3 h 16 min) against the two-hour aim; each pass
  left a sixth to two fifths fewer violations, but the second pass still took 71 minutes.
- Hold at FF is thin on the flow's extraction (+0.4 ps).
- Clock report: on run 31 the port registers sit within 32.2 ps of the mean at SS
  (`u_verdict/res_valid`, early; 30 ps is the flow's own window, sign-off's is 50 ps).
- Clock report: 5 of 20 SRAM clock pins lie outside 40 to 80 ps at SS on run 31 (33.7 to
  38.1 ps below, 82.9 and 91.1 above). Each of them keeps at least 17.7 ps of cycle A and 74
  ps of cycle B slack, so the window is tighter than timing needs at those banks; it was not
  yet derived again from the routed paths.
- `rtl` (`signoff/pending`, a `tool:` row): the check fails a placed netlist that `equiv`
  proves equal to the synthesized one, which itself passes `rtl`; not yet retried on the rebuild.
- The functional ECOs: the ECO stage plans, rewires and places (`flow/eco.mk`), but its
  detailed routing of the changed nets has not finished within the 10 GB it was given while
  the base was routing. `eco1`'s plan needs 165 new cells against the limit of 300, after
  its grants moved into the update port (it needed 1,758 when the crossbar formed them), and
  its new grant path is likely to need repair at SS. Neither revision has a layout yet.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `teulon_urpf` |
| `tb/` | self-checking testbench, the four-state reset bench, the SRAM simulation model |
| `model/` | reference model and the generator of the test-case tables |
| `tests/cases/` | table images and lookups made by the model, bad inputs for the own checks |
| `flow/` | constraints by mode, ORFS synthesis settings, and every stage from the floorplan to the hand-off views and the ECO stage |
| `eco/` | RTL and bench patches of the revisions and their design files |
| `scripts/` | CI driver and the project's own checks |
| `signoff/` | sign-off configuration, the locked limits, open items |
| `doc/` | specification, interface specification, design review |
| `runs/` | table of runs and records of the runs that decided something |

## Tools

The build needs OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD, Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 and the sign-off command
`signoff`, which judges the design. Only a `signoff` verdict of SIGNOFF PASS counts as signed
off.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, own checks and their bad inputs, bench, coverage and mutants, the revisions' benches, and beside them the flow through global placement with early sign-off, floorplan check and scan shift |
| `make bench` | the testbench on the RTL through `signoff --only lock,design,bench` |
| `make REV=eco1 revision-bench` | the patched RTL and bench of a revision (`eco1`, `eco2`) in `build/REV`, and its bench |
| `make place` | synthesis, floorplan, power grid, scan and placement into `build/base/` |
| `make cts` | clock trees, SRAM branches, early registers, scan restitch, repair |
| `make grt` | global route with repair at global-route parasitics |
| `make route` | detailed route from the `grt` database, then fill |
| `make eco` | setup repair on the routed database by Vt swap in place, on extracted parasitics (`ECO_REPAIR=0`: extraction only) |
| `make final views` | final database, netlist, DEF, GDS, abstract, SDC and Liberty views at SS, TT and FF |
| `make signoff` | the whole flow to GDS, `signoff run --record` and the project's own checks on the final layout (hours) |
| `make REV=eco1 eco-plan eco-final` | the functional ECO of a revision on the routed database before it (not yet complete, see Status) |
| `make clock-report scan-shift ir-tile` | the project's own clock, scan and static drop checks on the final database |
| `make step-paths` | worst setup path of each trie-step cycle and port group on the final database |
| `make rtl-synth` | the `rtl` check on the synthesized netlist, which stands in for the `rtl` check of the final netlist |
| `make cases` | regenerates `tests/cases/` from the model |

`build/` is a scratch folder and may be a link to a cache. Every result is rebuilt from the
committed files.

# Teulon-URPF

Teulon-URPF is the loose-uRPF and destination route lookup slice of a carrier edge router
ASIC. Each request carries a source and a destination key (IPv4, or IPv6 to /64), which two
walkers look up in parallel in a tree-bitmap trie held in 16 node SRAMs. The slice reads both
adjacencies from 4 result SRAMs, applies the loose reverse-path rules to the source and the
discard rule to the destination, and returns a 32-bit verdict. It is built flat in ASAP7 at
1.0 GHz with about 50,000 standard cells and 20 `fakeram_256x128` macros.

![Final layout of run 24 (cells only, routing not drawn): SRAM macros in grey-blue, node-bank decoders (orange) in the macro channels, walk slots (green), request crossbar (red), response crossbar (blue), result fetch (light blue), verdict (pink), intake (yellow) at the west edge](runs/final_run24.png)

Final layout of run 24, cells coloured by unit (made by `scripts/layout_picture.py` from the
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
| Core clock at SS, hold at FF | 1.0 GHz, WNS >= 0 | sign-off `slack` 36 of 36 items pass in both modes at SS, TT and FF (worst setup +8.2 ps, hold +2.2 ps), but 64 nets had lost their wires (see Status); flow figures +5.4 ps setup at SS, +2.2 ps hold at FF | runs 24 and 25 |
| Port registers, distance from the mean clock arrival | 30 ps at every corner | 27.5 ps at SS, 20.2 at TT, 16.2 at FF | run 24, `scripts/clock_report.tcl` |
| SRAM clock pins ahead of the flops' mean | 40 to 80 ps at SS, ahead at TT and FF | 32.3 to 85.8 ps at SS (5 of 20 outside), 19.8 to 53.7 ps at FF | run 24, `scripts/clock_report.tcl` |
| Static IR drop, densest 50 um tile | 3% per rail | 1.13% VDD, 1.07% VSS on the tile; worst point 1.14% and 1.47% (vectorless estimate) | run 24, `scripts/ir_tile.tcl` |
| Vt mix | SLVT <= 35% of cells | 18.4% of 62,545 cells in the final netlist | run 24, `scripts/vt_mix.py` |
| Starting utilization | 46% | 45.94% (6,505 um2 cells, 28,090 um2 macros); 49% after routing and repair | runs 11 and 23 |
| Outline | 1.4:1, long side west | core 231.768 x 324.54 um (1.400:1), die 236.088 x 328.86 um | run 11 |
| Macro channels | >= 12 um | 12.92 um | run 11 |
| Size | about 50,000 cells | 54,847 synthesized on the frozen RTL, `N_SLOTS` = 8 | run 20 |
| DRC and LVS | no class of error beyond a stock block's | run 25 fails seven DRC rules and LVS (64 open nets); with the fixed ECO (run 26, in part) LVS passes and DRC fails only M6.W.2, from the grid | runs 25 and 26 |
| IPv4 throughput, scaled to 12 slots | <= 3 cycles per pair | 2.69 at 8 slots, 1.79 scaled | bench `+test=workload` |
| IPv6 throughput, scaled to 12 slots | <= 6 cycles per pair | 5.36 at 8 slots, 3.57 scaled | bench `+test=workload` |
| IPv4 pair latency | <= 32 cycles | 30 | bench `+test=latency` |
| IPv6 pair latency | <= 66 cycles | 58 | bench `+test=latency` |
| Trie step | <= 5 cycles | 4 | bench `+test=latency` |
| Scan | 16 chains, chain 15 on pclk | 16 chains, 5,907 flops, longest 392; shifted through the final netlist with every SRAM word kept | run 24, `scripts/scan_shift.sh` |

## Status

The design is **not signed off**. The first whole `signoff` run on a routed layout (run 25)
ended SIGNOFF FAIL (failed: routing, drc, lvs, parasitics, clocks, electrical; open: rtl).

**RTL freeze**: the RTL is frozen at commit 815d647. On it the bench passes, coverage is 558
of 558 lines and 178 of 178 branches, and mutants 29 of 30 and 20 of 20
(`runs/mutants.rst`). From here on an RTL change needs a reason from a report, a review
finding or a failing test. Coverage and mutants run in CI (`make ci`, step
`signoff_function`).

Closed:
- RTL of every unit at full size, the reference model and table generator, and the
  self-checking testbench with eleven runs, with the figures above. Findings S1 to S3 of the
  second reading of the plan (`doc/design_review.rst`), each with its bench check.
- Constraints for `func` and `shift`, synthesis, floorplan, power grid, scan, placement,
  clock trees, global and detailed routing, fill, GDS and hand-off views, all from `make`.
  The frozen RTL routed with no overflow and 0 router violations in 3 h 16 min on 10
  threads (run 23, `runs/route_frozen.rst`).
- In run 25: bench, coverage, mutants, gate simulation, equiv, structure, crossings, grid,
  placement, macros, power, corners, slack, ir, constrained, exceptions, sdc and goals pass. The project's own checks pass on the
  final database except the clock report: floorplan, Vt mix, the four-state reset
  simulation, the scan shift through all 16 chains and the static drop.
- Review findings B1 to B4 have their runs (`doc/design_review.rst`); B4's cycle C keeps
  208 ps on the routed layout.
- CI (`make ci`) passed in a fresh clone at commit f7a8f76 with an empty HOME in 35 minutes.

Open:
- `lvs`, `routing` and `parasitics`: the route ECO of commit 0990a92
  lost the wires of the 64 nets on its 22 Vt-swapped cells, and since it extracted
  parasitics before writing the database, the router's patches too (28,722 M2 minimum-area
  faults, corner-spacing faults on M2 to M7). Fixed in commit 831fb00: the swaps are made by
  odb on the unextracted routed database in a session of their own, which stops if a net
  loses its wires. On the fixed database (run 26, checked in part) `lvs` and `parasitics`
  pass, the 10 M2
  shapes that were missing from the GDS included, and the patch-related DRC markers nearly
  vanish. The whole run has not been repeated on it.
- `drc`: on the fixed database only M6.W.2 fails (run 26; run 25 failed seven rules). M6.W.2 (491 markers) comes from the
  power grid's M5 to M8 via stacks, whose M6 pads are as tall as the 1.6 um M8 straps, so the
  grid must change, and every stage after it with it. V1.M2.EN.2, M2.S.6 and M3.S.6 came
  from the dropped patches (`runs/signoff_frozen.rst`).
- `clocks`: port skew 66.1 ps against 50 at SS (the early-clocked walker request
  registers), and clock slew 135.8 ps against 60 at TT on 48 pins of the update port; not
  yet diagnosed.
- `electrical`: 40 pins over the 0.32 ns slew limit at SS (0.368 ns worst), 10 at TT and 13
  at FF, on the fixed database too (run 26).
- `rtl` (`signoff/pending`, a `tool:` row): the check fails a placed netlist that `equiv`
  proves equal to the synthesized one, which itself passes `rtl`; retried on this layout
  with the same result. `equiv` and `make rtl-synth` stand in.
- Clock report: 5 of 20 SRAM clock pins lie outside 40 to 80 ps at SS. Three tap searches
  were tried (`runs/cts_early_launch.rst`).
- Detailed routing takes over three hours, most of it in the crossbar cluster
  (`runs/route_frozen.rst`).
- The two functional ECOs have not started.
- CI takes 35 minutes against the 20-minute aim.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `teulon_urpf` |
| `tb/` | self-checking testbench, the four-state reset bench, the SRAM simulation model |
| `model/` | reference model and the generator of the test-case tables |
| `tests/cases/` | table images and lookups made by the model, bad inputs for the own checks |
| `flow/` | constraints by mode, ORFS synthesis settings, and the floorplan, power grid, scan and placement stages |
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
| `make ci` | the test command: model tests, own checks and their bad inputs, bench and mutants, the flow through placement, early sign-off |
| `make bench` | the testbench on the RTL through `signoff --only lock,design,bench` |
| `make place` | synthesis, floorplan, power grid, scan and placement into `build/base/` |
| `make cts` | clock trees, SRAM branches, early registers, scan restitch, repair |
| `make grt` | global route with repair at global-route parasitics |
| `make route` | detailed route from the `grt` database, then fill |
| `make eco` | setup repair on the routed database by Vt swap in place, on extracted parasitics (`ECO_REPAIR=0`: extraction only) |
| `make final views` | final database, netlist, DEF, GDS, abstract, SDC and Liberty views at SS, TT and FF |
| `make signoff` | the whole flow to GDS, `signoff run` and the project's own checks on the final layout (hours) |
| `make clock-report scan-shift ir-tile` | the project's own clock, scan and static drop checks on the final database |
| `make step-paths` | worst setup path of each trie-step cycle and port group on the final database |
| `make rtl-synth` | the `rtl` check on the synthesized netlist, which stands in for the `rtl` check of the final netlist |
| `make cases` | regenerates `tests/cases/` from the model |

`build/` is a scratch folder and may be a link to a cache. Every result is rebuilt from the
committed files.

# Teulon-URPF

Teulon-URPF is the loose-uRPF and destination route lookup slice of a carrier edge router
ASIC. Each request carries a source and a destination key (IPv4, or IPv6 to /64), which two
walkers look up in parallel in a tree-bitmap trie held in 16 node SRAMs. The slice reads both
adjacencies from 4 result SRAMs, applies the loose reverse-path rules to the source and the
discard rule to the destination, and returns a 32-bit verdict. It is built flat in ASAP7 at
1.0 GHz with about 50,000 standard cells and 20 `fakeram_256x128` macros.

![Placement of run 11: SRAM macros in grey-blue, node-bank decoders (orange) in the macro channels, walk slots (green), request crossbar (red), response crossbar (blue), result fetch (light blue), verdict with its mode table (pink), intake (yellow) at the west edge](runs/place_run11.png)

Placement of run 11, cells coloured by unit (made by `scripts/layout_picture.py` from the placed DEF).

## Targets and results

Figures are from the runs in `runs/README.rst`, on the RTL of commit 1940974 and the bench of
commit 37a5752, except where a row names run 20, which placed the RTL of commit 815d647
(the RTL freeze, see Status). The document's figures were written at commit 815d647 and its
successors. Timing is at the slow corner (SS, 0.63 V, 100 C) with 5% derates, 10% on the
SRAMs and 30 ps of setup uncertainty, and hold at FF. The design has been placed, given its
clock trees and globally routed. No figure rests on extracted parasitics, since detailed
routing has not yet finished (see Status).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock at SS | 1.0 GHz, WNS >= 0 | +20.7 ps at placement (planned clock offsets as ideal latencies), +23.4 ps on the frozen RTL; +13.8 ps after the tree; -8.9 ps (TNS -9.6 ps) at global route after two bounded setup repairs | runs 11, 20, 17 and 19 |
| Hold at FF | WNS >= 0 | +9.1 ps after the tree, +2.7 ps at global route | runs 17 and 19 |
| Port registers, distance from the mean clock arrival | 30 ps at every corner | 38.9 ps at SS, 40.9 ps at FF (update port registers, late) | run 13, `scripts/clock_report.tcl` |
| SRAM clock pins ahead of the flops' mean | 40 to 80 ps at SS, ahead at TT and FF | 33.4 to 65.3 ps at SS (2 of 20 below 40), 16.1 to 42.1 ps at FF | run 13, `runs/cts_early_launch.rst` |
| Static IR drop | 3% per rail | 1.64% VDD, 2.17% VSS at the worst point (own check, tree database, vectorless activity, estimate) | run 13, `scripts/ir_tile.tcl` |
| Vt mix | SLVT <= 35% of cells | 25.5% synthesized, 18.0% after the tree | runs 10 and 13, `scripts/vt_mix.py` |
| Starting utilization | 46% | 45.94% (6,505 um2 cells, 28,090 um2 macros) | run 11, `scripts/check_floorplan.py` |
| Outline | 1.4:1, long side west | core 231.82 x 324.81 um (1.401:1), die 236.14 x 329.13 um | run 11 |
| Macro channels | >= 12 um | 12.92 um | run 11 |
| Size | about 50,000 cells | 54,885 synthesized, 54,847 on the frozen RTL, `N_SLOTS` = 8 | runs 10 and 20 |
| IPv4 throughput, scaled to 12 slots | <= 3 cycles per pair | 2.69 at 8 slots, 1.79 scaled | bench `+test=workload` |
| IPv6 throughput, scaled to 12 slots | <= 6 cycles per pair | 5.36 at 8 slots, 3.57 scaled | bench `+test=workload` |
| IPv4 pair latency | <= 32 cycles | 30 | bench `+test=latency` |
| IPv6 pair latency | <= 66 cycles | 58 | bench `+test=latency` |
| Trie step | <= 5 cycles | 4 | bench `+test=latency` |
| Scan | 16 chains, chain 15 on pclk | 16 chains, 5,952 flops, longest 392; SRAM contents kept through a full shift | runs 11 and 13, `scripts/scan_shift.sh` |

## Status

The design is **not signed off**. No `signoff` run has covered a routed layout yet.

**RTL freeze**: the RTL is frozen at commit 815d647. Its last change removed registers that
synthesis merged or dropped (equal and constant decode-mask bits, the constant upper half of
the register crossing's read data, and crossing write-data bits that the core never reads),
because the `rtl` check could not pair them after placement (`runs/rtl_register_matching.rst`).
On that RTL the bench passes, coverage is 558 of 558 lines and 178 of 178 branches, and
mutants 29 of 30 and 20 of 20 (`runs/mutants.rst`). From here on an RTL change needs a reason
from a report, a review finding or a failing test. Coverage and mutants run in CI
(`make ci`, step `signoff_function`). The layout of the frozen RTL has been placed (run 20)
and given its tree (run 21: setup +11.1 ps, hold +5.6 ps at FF); its routing is the next
run.

Closed:
- RTL of every unit at full size, the reference model and table generator, and the
  self-checking testbench with eleven runs, with the figures above.
- The second reading of the plan (findings S1 to S3 in `doc/design_review.rst`): SRAM chip
  enables held low during scan shift, `CONTROL.LOOKUP_ENABLE` holding `req_ready` low after a
  core reset until software has restored the modes and tables, and the mode-write rule stated
  at both ends of the APB access. Each has its bench check. Those of S1 and S2 were seen to
  fail on scratch copies of the RTL without the fix.
- Constraints for `func` and `shift`, synthesis, floorplan, power grid, scan and placement.
  `signoff run --early` on the placed database of run 11 passes (lock, placement taps,
  constrained, exceptions, sdc). From an empty build folder, synthesis, placement and the
  tree repeated runs 10, 11 and 17 to the last digit.
- The clock tree: the walker request registers are clocked early with the SRAMs, which
  closes cycle A after the tree (`runs/cts_early_launch.rst`). Global routing has no
  overflow.
- Setup at global route: a second bounded setup repair after the hold repair took back what
  hold repair and rerouting cost, -29.0 to -8.9 ps (TNS -9.6 ps), hold unchanged at +2.7 ps
  at FF (run 19, `runs/route_base.rst`).
- The project's own checks, each seen to fail on a bad input: floorplan and scan targets,
  Vt mix, the four-state reset simulation, the scan shift simulation (which also compares
  every SRAM word before and after the shift, and fails on a netlist without the SRAM gating),
  the clock report and the static drop on the densest 50 um tile. All but the clock report
  pass on the tree database.
- CI (`make ci`) passed in a fresh clone at commit f7a8f76 (the frozen RTL) with an empty
  HOME, in 35 minutes, all 11 steps, and its placement on 8 threads repeated run 20 to the
  last digit (`worst slack max 23.40`, `Design area 35644 um^2`). That is over the 20-minute
  aim, because synthesis and timing-driven placement of the full design take 26 of the 35
  minutes.

Open:
- No routed database, GDS, hand-off views or whole `signoff` run exist. Run 19's detailed
  routing (10 threads) reached 0 violations and no antenna fault after 3 h 21 min (passes of
  50, 71, 45 and 24 minutes left 30,805, 7,884, 6,788 and 297 violations; peak 36.5 GB), and
  the stage then stopped at filler placement, which lacked the SLVT fillers, before writing a
  database. The routing was lost. The fill is fixed and tested, and routing is now three
  stages that each save their database (`make grt`, `make route`, fill), so a stop after
  detailed routing costs only the stage that failed (`runs/route_base.rst`). A full routing
  takes about four hours on this machine, so the first routed layout of the frozen RTL and its
  whole `signoff` run fall to the next working session.
- `rtl` (`signoff/pending`, a `tool:` row): the check fails a placed netlist that `equiv`
  proves equal to the synthesized one, which itself passes `rtl`. On the frozen RTL the only
  remaining miss is `lookup_ctx` of each node bank. `equiv` of the final netlist and
  `make rtl-synth` (`rtl` on the synthesized netlist, part of `make signoff`) stand in.
- Port registers are up to 40.9 ps from the mean clock arrival against 30, and two SRAM clock
  pins are 33 to 35 ps ahead against 40 (`signoff/pending`). Three different tap searches
  were tried (`runs/cts_early_launch.rst`).
- The timing repair stage on the routed database (`flow/scripts/route_eco.tcl`, `make eco`)
  has run only as far as extraction, on an unrouted database. `ECO_REPAIR=0 make eco` passes
  the routed database through after extraction, for a sign-off run of the routing as it
  stands.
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
| `make eco` | setup and hold repair on the routed database with extracted parasitics (`ECO_REPAIR=0`: extraction only) |
| `make final views` | final database, netlist, DEF, GDS, abstract, SDC and Liberty views at SS, TT and FF |
| `make signoff` | the whole flow to GDS, `signoff run` and the project's own checks on the final layout (hours) |
| `make clock-report scan-shift ir-tile` | the project's own clock, scan and static drop checks on the final database |
| `make step-paths` | worst setup path of each trie-step cycle and port group on the final database |
| `make rtl-synth` | the `rtl` check on the synthesized netlist, which stands in for the `rtl` check of the final netlist |
| `make cases` | regenerates `tests/cases/` from the model |

`build/` is a scratch folder and may be a link to a cache. Every result is rebuilt from the
committed files.

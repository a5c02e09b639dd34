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
| Core clock at SS, hold at FF | 1.0 GHz, WNS >= 0 | sign-off `slack` passes 36 of 36 on run 33's layout: setup +2.0 ps at SS, hold +2.0 ps at FF (func and shift); run 31's layout had missed hold by 12.9 ps at the `upd_data` ports (run 32) | run 34 |
| Port registers, distance from the mean clock arrival | 30 ps at every corner | 20.0 ps at SS, 15.8 at TT, 13.4 at FF (`u_upd_port/write_data[82]`, early); sign-off's port skew passes | run 33, `scripts/clock_report.tcl`; run 34 |
| SRAM clock pins ahead of the flops' mean | 40 to 80 ps at SS, ahead at TT and FF | 33.7 to 91.2 ps at SS (5 of 20 outside: banks 0, 3 and 10 below, 14 and 15 above), 25.5 to 70.2 at TT, 20.8 to 58.5 at FF; sign-off `slack` passes at every corner | run 33, `scripts/clock_report.tcl`; run 34 |
| Static IR drop, densest 50 um tile | 3% per rail | densest tile 1.20% VDD, 1.09% VSS; worst point 1.20% and 1.91% (vectorless estimate) | run 33, `scripts/ir_tile.tcl` |
| Vt mix | SLVT <= 35% of cells | 19.4% of 62,492 cells in the final netlist | run 33, `scripts/vt_mix.py` |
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
| Scan | 16 chains, chain 15 on pclk | 16 chains, 5,907 flops, longest 392; shifted through the final netlist with every SRAM word kept | run 33, `scripts/scan_shift.sh` |

## Status

The design is **not signed off**. Figures in this README come from the runs of commit
be7aa57 (runs 33 to 35) unless a row names another run. The last whole `signoff` run (run 34, on run
33's layout) failed only `drc`, on five corner-spacing markers next to wires that the route
fix had added, and its listed open items (`signoff/pending`). Run 35 routes the route fix's
nets again with the layout's patches in view; the whole `signoff` run on
run 35's layout (run 36) was cut off with its machine before it ended, and the build folder
was lost with it, so run 35's layout has no sign-off verdict. The base is rebuilt from
the committed flow (run 37 onward).

Closure of the base (`runs/signoff_closure.rst`, `runs/closure_rebuild.rst`):
- The whole `signoff` run on run 31's layout (run 32) passed routing, drc, lvs, parasitics
  and electrical, which run 25 had failed, and the grid's M6.W.2 markers are gone. It failed
  hold at the `upd_data` ports (-12.9 ps at FF) and clock-pin slew on 3 pins (109.6 ps at
  TT). The route ECO had read +0.4 ps of hold there because it read the constraints before
  the parasitics; `route_fix.tcl` reads them after, and then sees the same miss.
- Run 33 adds a route fix to the base's route ECO: a buffer of its own for each of the five
  registers that the tree had hung on level-4 nets, and 60 hold buffers on 23 `write_data`
  inputs. Only the changed nets are routed again (`flow/scripts/eco_route.sh`), in a scratch
  copy where every other routed net is a special net; on this block the router otherwise
  reroutes the whole layout. On run 33's layout (run 34), `slack` passes 36 of 36 (setup
  +2.0 ps at SS, hold +2.0 ps at FF), and `clocks`, `electrical`, `parasitics`, `lvs`,
  `grid`, `ir` and `power` pass.
- The own checks on run 33's final database pass, except the SRAM clock window of the
  clock report (5 of 20 SRAMs outside 40 to 80 ps at SS; sign-off slack passes with them).

Closed, from earlier runs:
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
  steps, in 32 minutes on 3 threads for the bench and 3 for the flow.

Open:
- `bench`, `coverage`, `mutants` and `gatesim` (`signoff/pending`): the base RTL's
  `res_valid` erratum, which the new run `scan_reset` finds and revision `eco1` fixes. The
  base can't be signed off with it; its rows name each item.
- `rtl` (`signoff/pending`, a `tool:` row, tried again on runs 32 and 34): 16 of 5,680
  registers (`lookup_ctx` of each node bank) differ on the final netlist, which `equiv`
  proves equal to the synthesized netlist, and `make rtl-synth` passes `rtl` on that netlist.
- Clock report: the SRAM clock window (above); the window was not derived again from the
  routed cycle A and B paths.
- The final database that `eco_route.sh` reads back from DEF is flat (the synthesized
  module hierarchy is gone). Sign-off's own timing on it passes, but a timing session that
  writes its own SPEF and reads it back misses 1,001 names, so the flow's own timing figures
  on it are not used.
- Detailed routing took 3 h 8 min (run 30) against the two-hour aim.
- Revision `eco1`: its RTL now grants a write from the crossbar's own bank read and holds
  lookups with a register-only term, which the bench passes with the same figures, and the
  ECO plan needs 115 new cells (4 registers). The ECO stage placed it on run 33's layout, and
  the timing repair of the new logic read -270 ps at SS on placement parasitics after sizing
  (from the core reset through the new write hold into result fetch's clock-gate enable, and
  through the new grants into the SRAM selects), so
  the revision was not routed or signed off. `eco2` was not started. No hand-off views of
  run 33 were written, and v1.0 is not tagged.
- CI was last run at commit 0a4b10c (14 of 14 steps, 32 minutes); it was not run on the
  commits of this status.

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
| `make eco` | the base's route ECO: setup and slew repair by Vt swap in place on extracted parasitics (`ECO_REPAIR=0`: extraction only), then the route fix (own buffers for registers on level-4 clock nets, hold buffers at FF) with only its nets routed again |
| `make final views` | final database, netlist, DEF, GDS, abstract, SDC and Liberty views at SS, TT and FF |
| `make signoff` | the whole flow to GDS, `signoff run --record` and the project's own checks on the final layout (hours) |
| `make REV=eco1 eco-plan eco-final` | the functional ECO of a revision on the routed database before it: plan, edits and placement, repair of the new logic, routing of the changed nets, final files and the cell count (not yet run to the end, see Status) |
| `make clock-report scan-shift ir-tile` | the project's own clock, scan and static drop checks on the final database |
| `make step-paths` | worst setup path of each trie-step cycle and port group on the final database |
| `make rtl-synth` | the `rtl` check on the synthesized netlist, which stands in for the `rtl` check of the final netlist |
| `make cases` | regenerates `tests/cases/` from the model |

`build/` is a scratch folder and may be a link to a cache. Every result is rebuilt from the
committed files.

# Teulon-URPF

Teulon-URPF is the loose-uRPF and destination route lookup slice of a carrier edge router
ASIC. Each request carries a source and a destination key (IPv4, or IPv6 to /64), which two
walkers look up in parallel in a tree-bitmap trie held in 16 node SRAMs. The slice reads both
adjacencies from 4 result SRAMs, applies the loose reverse-path rules to the source and the
discard rule to the destination, and returns a 32-bit verdict. It is built flat in ASAP7 at
1.0 GHz with about 50,000 standard cells and 20 `fakeram_256x128` macros.

![Final layout of run 46 (cells only, routing not drawn): SRAM macros in grey-blue, node-bank decoders (orange) in the macro channels, walk slots (green), request crossbar (red), response crossbar (blue), result fetch (light blue), verdict (pink), intake (yellow) at the west edge](runs/final_run35.png)

Final layout of run 46, cells coloured by unit (made by `scripts/layout_picture.py` from the
final DEF; the picture is byte for byte that of run 35, whose name it keeps).

## Targets and results

Figures come from the runs in `runs/README.rst`. The layout figures are from runs 44 to 47 at
commit 9d9e1d0 (the flow of commit be7aa57, built again from an empty build folder), with the
own checks' timing on the final netlist as of commit 886dfec; earlier figures name their run.
Timing is at the slow corner (SS, 0.63 V, 100 C) with 5% derates, 10% on the SRAMs and 30 ps
of setup uncertainty, and hold at FF. The SRAM views are typical only, so paths through the
SRAMs and the SRAMs' power are estimates.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock at SS, hold at FF | 1.0 GHz, WNS >= 0 | sign-off `slack` passes 36 of 36: setup +2.0 ps at SS, hold +1.7 ps at FF, func and shift | run 47 |
| Port registers, distance from the mean clock arrival | 30 ps at every corner | 22.2 ps at SS, 20.8 at TT, 20.5 at FF; sign-off `clocks` (port skew, clock slew) passes 16 of 16 | run 46, `scripts/clock_report.tcl`; run 47 |
| SRAM clock pins within the window their paths allow | node banks -28 to 76 ps at SS and 11 to 177 at FF, result SRAMs -81 to 226 and -24 to 247 (specification, Clock trees) | 3 of 20 outside: bank 15 at 76.8 ps at SS, banks 4 and 14 at 4.9 and 7.1 ps at FF; sign-off `slack` passes with them | run 46, `scripts/clock_report.tcl`, `scripts/sram_window.tcl` |
| Static IR drop, densest 50 um tile | 3% per rail | densest tile 1.10% VDD, 1.09% VSS; worst point 1.20% and 1.91% (vectorless, 118.6 mW) | run 46, `scripts/ir_tile.tcl` |
| Vt mix | SLVT <= 35% of cells | 19.4% of 62,492 cells in the final netlist | run 46, `scripts/vt_mix.py` |
| Starting utilization | 46% | 45.97% (6,488 um2 cells, 28,090 um2 macros) | run 46, `scripts/check_floorplan.py` |
| Outline | 1.4:1, long side west | core 231.77 x 324.54 um (1.400:1), die 236.09 x 328.86 um (77,639.9 um2) | run 47 |
| Macro channels | >= 12 um | 12.91 um | run 46, `scripts/check_floorplan.py` |
| Size | about 50,000 cells | 54,847 synthesized on the frozen RTL, `N_SLOTS` = 8 | run 47 |
| DRC and LVS | no class of error beyond a stock block's | `lvs` passes; `drc` fails on 2 M2.S.6 and 3 M3.S.6 corner-spacing markers and `routing` on 18 corner-spacing faults, all next to nets that the ECO route rerouted | run 47 |
| Detailed routing time | under two hours (closure aim) | 1 h 28 min on 10 threads | run 45 |
| IPv4 throughput, scaled to 12 slots | <= 3 cycles per pair | 2.69 at 8 slots, 1.79 scaled | run 47, bench `+test=workload` |
| IPv6 throughput, scaled to 12 slots | <= 6 cycles per pair | 5.36 at 8 slots, 3.57 scaled | run 47, bench `+test=workload` |
| IPv4 pair latency | <= 32 cycles | 30 | run 47, bench `+test=latency` |
| IPv6 pair latency | <= 66 cycles | 58 | run 47, bench `+test=latency` |
| Trie step | <= 5 cycles | 4 | run 47, bench `+test=latency` |
| Scan | 16 chains, chain 15 on pclk | 16 chains, 5,907 flops, longest 392; shifted through the final netlist with every SRAM word kept | run 46, `scripts/scan_shift.sh` |
| Reset | no control output unknown after reset | passes, 200 cycles | run 46, `scripts/reset_xcheck.sh` |

## Status

The design is **not signed off**. The whole `make signoff` run on the rebuilt base (run 47)
ended SIGNOFF FAIL on `drc` and `routing` (corner-to-corner spacing next to the ECO route's
nets), with its listed open items (`signoff/pending`). Figures in this README come from
runs 44 to 47 unless a row names another run; the documents were brought up to date at the
commit that records run 47.

Closed:
- RTL of every unit at full size, the reference model and table generator, and the
  self-checking testbench; review findings with their bench checks (`doc/design_review.rst`).
- Constraints for `func` and `shift`, synthesis, floorplan, power grid, scan, placement,
  clock trees, global and detailed routing, fill, the route ECO and route fix, GDS and
  hand-off views, all from `make`; the base built from an empty folder repeats its earlier
  runs exactly (runs 37 to 39 and 44 to 46 against runs 27 to 35).
- In run 47, `slack` (36 of 36), `clocks` (port skew and clock-pin slew, 16 of 16),
  `electrical`, `parasitics`, `lvs`, `grid`, `ir`, `power`, `placement`, `equiv`,
  `crossings` and `constrained` pass. Run 25's grid, slew, port-skew and clock-slew faults
  are gone (`runs/signoff_closure.rst`).
- Detailed routing takes 1 h 28 min on 10 threads (run 45), inside the two-hour aim.
- Own checks on run 46's layout: floorplan, Vt mix, four-state reset, scan shift through all
  16 chains, port registers within 30 ps at every corner, and the densest tile's static drop
  (1.10% VDD, 1.09% VSS against 3%).
- Timing sessions on the final layout (views, clock report, step paths) link the final
  netlist. On the flat final database `read_spef` annotated only 11,500 of 65,400 drivers, so
  the hand-off views and clock reports of runs 33 to 39 were made with most nets unloaded.
- The SRAM clock window is derived in the specification from the routed paths at SS and FF
  (`make sram-window`), and the clock report holds the pins to it.
- CI (`make ci`) passed in a fresh clone at commit 66b826d with an empty HOME, 14 of 14
  steps, in 14 minutes on 3 threads for the bench and 3 for the flow (and at 9d9e1d0 in 21
  minutes, beside the rebuild).

Open:
- `drc` and `routing`: 18 corner-to-corner faults (5 on M2, 13 on M3) between nets that the
  ECO route rerouted and held neighbours. In the scratch copy the neighbours are special nets,
  and the router does not keep a new wire's corners away from them. Run 35 gave the held nets
  their patches, and run 48 routed their nearest neighbours with them, which raised the faults
  to 444 (`runs/signoff_closure.rst`). The cause inside the scratch copy is not yet found.
- `bench`, `coverage`, `mutants` and `gatesim` (`signoff/pending`): the base RTL's
  `res_valid` erratum, which the run `scan_reset` finds and revision `eco1` fixes.
- `rtl` (`signoff/pending`, a `tool:` row, tried again in run 47): 16 of 5,680 registers
  (`lookup_ctx` of each node bank) differ on the final netlist, which `equiv` proves equal to
  the synthesized netlist, and `make rtl-synth` passes `rtl` on that netlist.
- Clock report: 3 of 20 SRAM clock pins lie outside the derived window by 0.8 to 6.1 ps; the
  tree was not built again to the narrower aim.
- Revision `eco1` is a listed miss: its ECO misses setup by 232 to 275 ps at SS in three
  formulations (runs 41 to 43, `runs/eco1_timing.rst`), because the update yield puts the
  lookups' bank arbitration in front of the write's grant. It was not routed or signed off.
  Its RTL, specification and bench patch stand, and its bench passes. Revision `eco2`, which
  starts from the routed `eco1` database, was not started on the layout; its patches and bench
  pass. No release is tagged.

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
| `make clock-report scan-shift ir-tile` | the project's own clock, scan and static drop checks on the final layout |
| `make sram-window` | the window of SRAM clock offsets that the routed paths allow, at SS and FF |
| `make step-paths` | worst setup path of each trie-step cycle and port group on the final database |
| `make rtl-synth` | the `rtl` check on the synthesized netlist, which stands in for the `rtl` check of the final netlist |
| `make cases` | regenerates `tests/cases/` from the model |

`build/` is a scratch folder and may be a link to a cache. Every result is rebuilt from the
committed files.

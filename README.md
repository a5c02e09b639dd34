# Teulon-URPF

Teulon-URPF is the loose-uRPF and destination route lookup slice of a carrier edge router
ASIC. Each request carries a source and a destination key (IPv4, or IPv6 to /64), which two
walkers look up in parallel in a tree-bitmap trie held in 16 node SRAMs. The slice reads both
adjacencies from 4 result SRAMs, applies the loose reverse-path rules to the source and the
discard rule to the destination, and returns a 32-bit verdict. It is built flat in ASAP7 at
1.0 GHz with about 50,000 standard cells and 20 `fakeram_256x128` macros.

![Final layout of run 67 (cells only, routing not drawn): SRAM macros in grey-blue, node-bank decoders (orange) in the macro channels, walk slots (green), request crossbar (red), response crossbar (blue), result fetch (light blue), verdict (pink), intake (yellow) and update port (brown) at the west edge](runs/final_run67.png)

Final layout of the base, run 67, cells coloured by unit (made by `scripts/layout_picture.py`
from the final DEF). The ECO revisions add at most 300 cells to it and are not drawn.

## Revisions

Three revisions ship, each with its own GDS, netlist, views and sign-off run. `base` is the
frozen RTL to GDS. `eco1` (update yield: a table write waits for a free bank, for 16 cycles at
most) is a scripted ECO on the routed base. `eco2` (default-route telemetry: a sticky flag and a
saturating count of default-route passes at APB address 0x018) is a scripted ECO on the routed
`eco1`. Each figure names its run; the runs name their commits in `runs/README.rst`.

| Target | Limit | base | eco1 | eco2 |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF OPEN: 24 checks pass; open `bench`, `coverage`, `mutants`, `gatesim` (the `res_valid` erratum) and `rtl` (`tool:` row) (run 66, 813de0a) | SIGNOFF OPEN: 28 checks pass; open `rtl` (`tool:` row) and `slack` (listed miss) (run 71, 6d65ecc) | SIGNOFF OPEN: 28 checks pass; open `rtl` (`tool:` row) and `slack` (eco1's listed miss) (run 78, c45a296) |
| Setup at SS | WNS >= 0 | +5.1 ps (run 66) | -293.8 ps on 1,023 of 14,902 endpoints; -7.9 ps at TT; -23.4 ps at `req_ready` (run 71) | -296.7 ps on 1,029 of 14,920 endpoints; -8.4 ps at TT; -25.7 ps at `req_ready` (run 78) |
| Hold at FF | WNS >= 0 | +1.6 ps (run 66) | +1.4 ps (run 71) | +2.3 ps (run 78) |
| ECO size against the layout before | <= 300 cells added or moved | - | 159 added, 84 removed, none moved (run 68) | 153 added, 72 removed, none moved (run 77) |
| Lookups with table writes interleaved, 8 slots | IPv4 <= 3, IPv6 <= 6 cycles per pair at 12 slots | 2.69 and 5.36 without writes; 1.79 and 3.57 scaled (run 66) | 2.69 and 5.38 with 1,638 writes (run 71) | 2.69 and 5.38 with 1,676 writes (run 78) |
| Longest table-write wait | 16 cycles (update yield) | granted at once | 10 cycles (run 71) | 7 cycles (run 78) |
| `drc`, `lvs`, `routing`, `electrical`, `clocks`, `ir` | pass | pass (run 66) | pass (run 71) | pass (run 78) |
| Vt mix | SLVT <= 35% of cells | 19.38% of 62,492 (run 66) | 19.53% of 62,567 (run 71) | 19.52% of 62,648 (run 78) |
| Scan shift through every chain | 16 chains | 5,907 flops, longest 392 (run 66) | 5,911 flops, longest 395 (run 71) | 5,920 flops, longest 401 (run 78) |
| Four-state reset | no control output unknown | passes (run 66) | passes (run 71) | passes (run 78) |

The own checks of a revision (Vt mix, scan shift, four-state reset) ran on its final layout
with its sign-off run; floorplan, clock report and densest-tile drop belong to the base's
layout, which the revisions keep (`frozen`, `clocks` and `ir` of their sign-off runs).

## Targets and results of the base

Figures come from the runs in `runs/README.rst`. The base's layout figures are from runs 65
and 66 at commit 813de0a (the whole flow from an empty build folder, then `signoff run` with
`--record` and the project's own checks); earlier figures name their run. Timing is at the slow
corner (SS, 0.63 V, 100 C) with 5% derates, 10% on the SRAMs and 30 ps of setup uncertainty,
and hold at FF. The SRAM views are typical only, so paths through the SRAMs and the SRAMs'
power are estimates.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock at SS, hold at FF | 1.0 GHz, WNS >= 0 | sign-off `slack` passes 36 of 36: setup +5.1 ps at SS, hold +1.6 ps at FF, func and shift | run 66 |
| Port registers, distance from the mean clock arrival | 30 ps at every corner | 26.0 ps at SS, 24.0 at TT, 23.6 at FF; sign-off `clocks` (port skew, clock slew) passes 16 of 16 | run 66, `scripts/clock_report.tcl` |
| SRAM clock pins within the window of the specification | node banks -28 to 76 ps at SS and 11 to 177 at FF, result SRAMs -81 to 226 and -24 to 247 (specification, Clock trees) | all 20 inside: 32.7 to 66.2 ps at SS, 12.3 to 42.1 at FF; the window read again with the kit's resistances is narrower (open item) | run 66, `scripts/clock_report.tcl` |
| Static IR drop, densest 50 um tile | 3% per rail | densest tile 1.10% VDD, 1.09% VSS; worst point 1.20% and 1.91% (vectorless) | run 66, `scripts/ir_tile.tcl` |
| Vt mix | SLVT <= 35% of cells | 19.38% of 62,492 cells in the final netlist | run 66, `scripts/vt_mix.py` |
| Starting utilization | 46% | 45.97% (6,488 um2 cells, 28,090 um2 macros) | run 66, `scripts/check_floorplan.py` |
| Outline | 1.4:1, long side west | core 231.77 x 324.54 um (1.400:1), die 236.09 x 328.86 um (77,639.9 um2) | run 66 |
| Macro channels | >= 12 um | 12.91 um | run 66, `scripts/check_floorplan.py` |
| Size | about 50,000 cells | 54,847 synthesized on the frozen RTL, `N_SLOTS` = 8 | run 66 |
| DRC and LVS | no class of error beyond a stock block's | `lvs`, `drc` (3 of 3) and `routing` (6 of 6) pass; the corner-spacing faults of runs 47 to 56 went with the ECO route in the whole database (run 59) | run 66 |
| Detailed routing time | under two hours (closure aim) | 1 h 17 min on 10 threads; 2 h 05 min with the same figures on the slower machine of run 67 | runs 65 and 67 |
| IPv4 throughput, scaled to 12 slots | <= 3 cycles per pair | 2.69 at 8 slots, 1.79 scaled | run 66, bench `+test=workload` |
| IPv6 throughput, scaled to 12 slots | <= 6 cycles per pair | 5.36 at 8 slots, 3.57 scaled | run 66, bench `+test=workload` |
| IPv4 pair latency, from the transfer edge to the first edge that samples `res_valid` high | <= 32 cycles | 30 at most: 29 without bank conflicts (specification, Latency), one more when both result words are different words of one result bank | run 66, bench `+test=latency` |
| IPv6 pair latency, counted the same way | <= 66 cycles | 58 at most: 57 without bank conflicts, one more as for IPv4 | run 66, bench `+test=latency` |
| Trie step | <= 5 cycles | 4 | run 66, bench `+test=latency` |
| Scan | 16 chains, chain 15 on pclk | 16 chains, 5,907 flops, longest 392; shifted through the final netlist with every SRAM word kept | run 66, `scripts/scan_shift.sh` |
| Reset | no control output unknown after reset | passes, 200 cycles | run 66, `scripts/reset_xcheck.sh` |

## Status

No revision is signed off: none has a SIGNOFF PASS verdict. Figures come from the runs named in
each row; the README's text was written at the commit that holds it, and the runs' commits are
in `runs/README.rst`.

- `base`: the whole flow from an empty build folder (run 65, commit 813de0a) and its sign-off
  run (run 66, `signoff run signoff/teulon_urpf.toml --record -j 6`) end SIGNOFF OPEN: 24
  checks pass, and the open ones (bench, coverage, mutants and gatesim on the base RTL's
  `res_valid` erratum, and the `tool:` row of `rtl`) are rows of `signoff/pending`. Run 67
  built the base again from an empty build folder on a replaced, slower machine, with the same
  figures at every stage; its layout, the start of `eco1`, was not signed off on its own.
- `eco1`: made by script on run 67's layout (run 68), signed off by run 71 (`signoff run ...
  -D rev=eco1 --record -j 7`): SIGNOFF OPEN, 28 checks pass; open are `rtl` (its `tool:` row)
  and `slack`, the listed miss of the update yield (-293.8 ps at SS, -7.9 ps at TT, -23.4 ps
  at `req_ready`; three rows of `signoff/pending`, `runs/eco1_timing.rst`).
- `eco2`: the first layout (run 70) read the new flag wrong, since the ECO plan took four of
  the new read bits for unchanged, and the second (run 73) never cleared the count on a write,
  since the plan took the count's clear for absent; sign-off's `equiv` and the gate-level bench
  found both (runs 72 and 74, each stopped once they had failed), and the plan's matching was
  mended at its cause (commits 10df0f5 and 27038ea; eco1's plan stays the same file). Run 75's
  layout passed `equiv` and `gatesim` in its sign-off run 76, which ended SIGNOFF FAIL on
  `slack`: six new loads on the core reset net made eco1's miss 21 ps worse. The ECO's repair
  now buffers new loads off a start net that misses setup (commit 4a20622, eco2 only); run 77
  made eco2 with it (153 cells added, 72 removed) and its sign-off run 78 (`signoff run ... -D
  rev=eco2 --record -j 12`) ends SIGNOFF OPEN: 28 checks pass, open are `rtl` (its `tool:` row)
  and `slack`, eco1's listed miss within 3 ps (-296.7 ps at SS, -8.4 ps at TT, -25.7 ps at
  `req_ready`; three rows of `signoff/pending`).

Closed:
- RTL of every unit at full size, the reference model and table generator, and the
  self-checking testbench; review findings with their bench checks (`doc/design_review.rst`).
- Constraints for `func` and `shift`, synthesis, floorplan, power grid, scan, placement,
  clock trees, global and detailed routing, fill, the route ECO, route fix, ECO route and SRAM
  clock trim, GDS and hand-off views, all from `make`.
- In run 66 (`base`), `slack` (36 of 36), `clocks` (16 of 16), `drc` (3 of 3), `routing` (6 of
  6), `electrical`, `parasitics`, `lvs`, `grid`, `ir`, `power`, `placement`, `macros`,
  `equiv`, `crossings`, `constrained`, `exceptions`, `sdc` and `goals` pass.
- In run 78 (`eco2`) as in run 71 (`eco1`), every check but `rtl` and `slack` passes, among them `bench`,
  `coverage`, `mutants`, `gatesim` (24 of 24), `equiv`, `frozen`, `drc`, `lvs`, `routing`,
  `electrical`, `clocks` and `ir`.
- Both ECOs are made by script on the routed layout before them, within 300 cells, with their
  new registers on existing clock leaves and scan chains (runs 68 and 75); the scan shift
  passes through every chain of `eco1` (run 71) and of `eco2` (run 77's layout, with run 78).
- Own checks on run 65's layout: floorplan, Vt mix, four-state reset, scan shift through all
  16 chains, the clock report (port registers and every SRAM clock pin inside the
  specification's window) and the densest tile's static drop.
- Hand-off views of `base`, `eco1` and `eco2` (`make views`, `make REV=eco1 views`, `make
  REV=eco2 views` on run 77's layout): GDS, LEF abstract,
  Liberty at SS, TT and FF (one session a corner, from constraints without a driving cell),
  final netlist, SPEF and the SDC of each mode.
- Detailed routing takes 1 h 17 min on 10 threads (run 65), inside the two-hour aim, and the
  ECO route in the whole database (from commit 6d55b15) leaves no corner-spacing fault.
- CI (`make ci`: model, bench, coverage and mutants on the RTL, the benches of `eco1` and
  `eco2` on their patched RTL, and the flow through global placement with the early sign-off,
  floorplan, scan shift, Vt mix and four-state reset checks) passed in a fresh clone with an
  empty HOME at commit 19629e1 in 16 minutes, inside the 20-minute aim. The CI service passed
  at commit c6423cd in 2,239 s (37 min), over that aim on its machine; that time was not
  broken down by step.

Open:
- `base`: `bench`, `coverage`, `mutants` and `gatesim` (`signoff/pending`): the base RTL's
  `res_valid` erratum, which the run `scan_reset` finds and revision `eco1` fixes.
- `rtl` (`signoff/pending`, a `tool:` row, tried again in runs 53, 66 and 71 with signoff
  1.6d): 16 of 5,680 registers (`lookup_ctx` of each node bank; 16 of 5,684 in `eco1`) differ
  on the final netlist, which `equiv` proves equal to the synthesized netlist, and `make
  rtl-synth` passes `rtl` on the synthesized netlist of `base`, `eco1` and `eco2`.
- `eco1` and `eco2` setup: -293.8 ps at SS (run 71) and -296.7 ps (run 78), because the update yield puts the lookups' bank
  arbitration in front of the write's grant; three different RTL attempts (runs 41 to 43) did
  not remove it, and closing it needs a registered grant, which changes the revision's
  specification, or more than the ECO's 300 cells (`runs/eco1_timing.rst`).
- SRAM clock window: read again with the kit's resistances on run 50's layout, the node
  banks' overlap window is -24 to 53 ps at SS, and nine banks lie between 56 and 75 ps, each
  inside the range of its own paths; the check keeps the specification's window until the tree
  is built again (specification, Clock trees).
- The ECO plan matches nets by random signatures; a changed function that reads no new
  register and differs only under a rare decode can still be taken for unchanged, and only
  sign-off's `equiv` and the gate-level bench find it (runs 72 and 74).
- `make signoff` (all three revisions in one run from an empty build folder) has not been run
  end to end: the revisions' layouts and sign-off runs were made stage by stage (runs 65 to
  78). On this machine the chain adds up to about 10 hours (the base to GDS 4 h 33 min in run
  67, each ECO 66 to 85 min in runs 68, 73 and 77, each sign-off run 78 to 93 min in runs 71,
  76 and 78),
  against the six-hour aim.
- Release 1.0 is tagged with open items (section Release 1.0): no revision has SIGNOFF PASS, so `signoff
  run ... --release` was not run.

## Release 1.0

Tag `v1.0`. Three revisions, each with its GDS, netlist, SPEF, SDC of each mode, LEF abstract
and Liberty at SS, TT and FF from `make`, and its own whole sign-off run:

| Revision | What it is | Verdict | Open items |
|---|---|---|---|
| `base` | frozen RTL to GDS | SIGNOFF OPEN (run 66, 813de0a) | the `res_valid` erratum (bench `scan_reset`, and with it coverage, mutants and gatesim), fixed in `eco1`; `rtl` `tool:` row (16 `lookup_ctx` registers) |
| `eco1` | update yield, ECO of the routed base | SIGNOFF OPEN (run 71, 6d65ecc) | setup -293.8 ps at SS, -7.9 ps at TT, -23.4 ps at `req_ready` (listed miss); `rtl` `tool:` row |
| `eco2` | default-route telemetry, ECO of the routed `eco1` | SIGNOFF OPEN (run 78, c45a296) | setup -296.7 ps at SS, -8.4 ps at TT, -25.7 ps at `req_ready` (eco1's miss); `rtl` `tool:` row |

No revision is signed off. Also open: the SRAM clock window read again with the kit's
resistances, the ECO plan's matching by simulation, CI time on the CI service (37 min), and
`make signoff` from an empty build folder, which was not run end to end: the layouts and
sign-off runs come from runs 65 to 78, stage by stage.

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
| `make ci` | the test command: model tests, own checks and their bad inputs, bench, coverage and mutants of `base`, `eco1` and `eco2`, and beside them the flow through global placement with early sign-off, floorplan check and scan shift |
| `make bench` | the testbench on the RTL through `signoff --only lock,design,bench` |
| `make REV=eco1 revision-bench` | the patched RTL and bench of a revision (`eco1`, `eco2`) in `build/REV`, and its bench |
| `make REV=eco1 revision-function` | the same, with coverage and mutants on the patched RTL, as CI runs it |
| `make place` | synthesis, floorplan, power grid, scan and placement into `build/base/` |
| `make cts` | clock trees, SRAM branches, early registers, scan restitch, repair |
| `make grt` | global route with repair at global-route parasitics |
| `make route` | detailed route from the `grt` database, then fill |
| `make eco` | the base's route ECO: setup and slew repair by Vt swap in place on extracted parasitics (`ECO_REPAIR=0`: extraction only), sizes for SRAM clock branches outside their window, then the route fix (those sizes, own buffers for registers on level-4 clock nets, hold buffers at FF) with only its nets routed again, and the SRAM clock trim by Vt on the routed layout |
| `make final views` | final database, netlist, DEF, GDS, abstract, SDC and Liberty views at SS, TT and FF |
| `make signoff` | every revision to GDS and views (base, then `eco1` and `eco2` by ECO with their `[frozen]` lists), `signoff run --record` on each, scan shift on each, and the project's other own checks on the base's layout; finished stages are not redone, so a stopped run goes on (`REVISIONS="base eco1"` limits it; hours) |
| `make REV=eco1 eco-plan eco-final` | the functional ECO of a revision on the routed database before it: plan, edits and placement, repair of the new logic, routing of the changed nets, final files and the cell count; then `python3 scripts/frozen_except.py eco1` writes the new cells into the revision's `[frozen]` table |
| `make clock-report scan-shift ir-tile` | the project's own clock, scan and static drop checks on the final layout |
| `make sram-window` | the window of SRAM clock offsets that the routed paths allow, at SS and FF |
| `make step-paths` | worst setup path of each trie-step cycle and port group on the final database |
| `make rtl-synth` | the `rtl` check on the synthesized netlist against the RTL of the revision (`REV=eco1`, `REV=eco2` for the patched RTL), which stands in for the `rtl` check of the final netlist |
| `make cases` | regenerates `tests/cases/` from the model |

`build/` is a scratch folder and may be a link to a cache. Every result is rebuilt from the
committed files.

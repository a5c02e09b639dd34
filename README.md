# Teulon-URPF

Teulon-URPF is the loose-uRPF and destination route lookup slice of a carrier edge router
ASIC. Each request carries a source and a destination key (IPv4, or IPv6 to /64), which two
walkers look up in parallel in a tree-bitmap trie held in 16 node SRAMs. The slice reads both
adjacencies from 4 result SRAMs, applies the loose reverse-path rules to the source and the
discard rule to the destination, and returns a 32-bit verdict. It is built flat in ASAP7 at
1.0 GHz with about 50,000 standard cells and 20 `fakeram_256x128` macros.

![Final layout of run 80 (cells only, routing not drawn): SRAM macros in grey-blue, node-bank decoders (orange) in the macro channels, walk slots (green), request crossbar (red), response crossbar (blue), result fetch (light blue), verdict (pink), intake (yellow) and update port (brown) at the west edge](runs/final_run80.png)

Final layout of the base, cells coloured by unit (made by `scripts/layout_picture.py` from the
final DEF of run 80; run 86 changed only the Vt of five of its cells). The ECO revisions add at
most 300 cells to it and are not drawn.

## Revisions

Three revisions ship. `base` is the frozen RTL to GDS. `eco1` (update yield: a table write
waits for a free bank, for 16 cycles at most) is a scripted ECO on the routed base. `eco2`
(default-route telemetry: a sticky flag and a saturating count of default-route passes at APB
address 0x018) is a scripted ECO on the routed `eco1`. Each figure names its run; the runs
name their commits in `runs/README.rst`.

The base is run 86's layout, signed off by run 87. `eco1` is an ECO on it (run 88, signed off
by run 92) and `eco2` an ECO on eco1's layout (run 90, signed off by run 93). Both revisions
keep eco1's listed setup miss of the update yield at SS, and nothing else is open in them but
the `rtl` row (`runs/eco1_timing.rst`, `runs/eco2.rst`).

| Target | Limit | base (runs 86 and 87) | eco1 (runs 88 and 92) | eco2 (runs 90 and 93) |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF OPEN: 28 checks pass; open only `rtl` (`tool:` row) (run 87, 76f1df0) | SIGNOFF OPEN: 28 checks pass; open `rtl` (`tool:` row) and `slack` (setup at SS, listed miss) (run 92, 77f308f) | SIGNOFF OPEN: 28 checks pass; open `rtl` and `slack` (eco1's listed miss) (run 93, 77f308f) |
| ECO size against the layout before | <= 300 cells added or moved | - | 159 added, 59 removed, none resized or moved; `eco cells PASS` (run 88) | 166 added, 86 removed, none resized or moved; `eco cells PASS` (run 90) |
| Setup at SS | WNS >= 0 | +3.1 ps | -314.5 ps on 1,027 of 14,902 endpoints (listed miss) | -314.9 ps on the same 1,027 of 14,920 (eco1's listed miss; eco2's own endpoints +352.6 ps at worst) |
| Setup at TT, `req_ready` at SS | WNS >= 0 | met | met | met |
| Hold at FF | WNS >= 0 | +5.1 ps | +4.1 ps | +4.1 ps |
| Lookups, 8 slots | IPv4 <= 3, IPv6 <= 6 cycles per pair at 12 slots | 2.69 and 5.36; 1.79 and 3.57 scaled | 2.69 and 5.38 with table writes interleaved, longest write wait 10 cycles | 2.69 and 5.38 with writes, longest wait 7 |
| Port registers, distance from the mean clock arrival | 30 ps at every corner | 28.2 ps at SS, 27.6 at TT, 27.9 at FF; sign-off `clocks` passes 16 of 16 | 29.3, 27.7 and 27.9 ps | 29.4, 27.6 and 27.8 ps |
| Vt mix | SLVT <= 35% of cells | 18.61% of 62,613 | 18.78% of 62,713 | 18.79% of 62,793 |
| Scan shift through every chain | 16 chains | 5,907 flops, longest 392, SRAM words kept | longest 395, SRAM words kept | longest 399, SRAM words kept |
| Four-state reset | no control output unknown | passes, 200 cycles | passes | passes |

The own checks (`scripts/clock_report.tcl`, `scripts/vt_mix.py`, `make scan-shift`,
`scripts/reset_xcheck.sh`, densest tile) ran on the layouts of runs 86, 88 and 90 beside their
sign-off runs; the floorplan check ran on run 80's placement, which all three keep.

## Targets and results of the base

Figures come from run 80 (the whole flow from synthesis, 11 threads), run 86 (its trims and
final files made again at commit 76f1df0) and its sign-off run 87 (`signoff run
signoff/teulon_urpf.toml --record -j 8`), with the project's own checks on run 86's layout. Timing is at the slow corner (SS, 0.63 V, 100 C) with 5% derates, 10% on the SRAMs
and 30 ps of setup uncertainty, and hold at FF. The SRAM views are typical only, so paths
through the SRAMs and the SRAMs' power are estimates.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock at SS, hold at FF | 1.0 GHz, WNS >= 0 | sign-off `slack` passes 36 of 36: setup +3.1 ps at SS, hold +5.1 ps at FF, func and shift | run 87 |
| Port registers, distance from the mean clock arrival | 30 ps at every corner | 28.2 ps at SS, 27.6 at TT and 27.9 at FF from the mean; sign-off `clocks` (port skew, clock slew) passes 16 of 16 | runs 86 and 87, `scripts/clock_report.tcl` |
| SRAM clock pins within the window of the specification | node banks -28 to 76 ps at SS and 11 to 177 at FF, result SRAMs -81 to 226 and -24 to 247 (specification, Clock trees) | all 20 inside: 24.6 to 66.9 ps at SS, 12.8 to 43.0 at FF; the window read again with the kit's resistances is narrower, and 12 node banks lie outside it at each corner (open item) | run 86, `scripts/clock_report.tcl` |
| Static IR drop, densest 50 um tile | 3% per rail | densest tile 1.13% VDD, 1.15% VSS; worst point 1.37% and 1.65% (vectorless) | run 86, `scripts/ir_tile.tcl` |
| Vt mix | SLVT <= 35% of cells | 18.61% of 62,613 cells in the final netlist | run 86, `scripts/vt_mix.py` |
| Starting utilization | 46% | 45.97% (6,488 um2 cells, 28,090 um2 macros) | run 80, `scripts/check_floorplan.py` |
| Outline | 1.4:1, long side west | core 231.77 x 324.54 um (1.400:1), die 236.09 x 328.86 um (77,639.9 um2) | run 80 |
| Macro channels | >= 12 um | 12.91 um | run 80, `scripts/check_floorplan.py` |
| Size | about 50,000 cells | 54,851 synthesized, `N_SLOTS` = 8 | run 80 |
| DRC and LVS | no class of error beyond a stock block's | `lvs` (7 of 7), `drc` (3 of 3) and `routing` (6 of 6) pass | run 87 |
| Detailed routing time | under two hours (closure aim) | 58 min 25 s on 11 threads, passes 23,651, 4,627, 3,848, 96, 10, 10 and 0 violations | run 80 |
| IPv4 throughput, scaled to 12 slots | <= 3 cycles per pair | 2.69 at 8 slots, 1.79 scaled | run 87, bench `+test=workload` |
| IPv6 throughput, scaled to 12 slots | <= 6 cycles per pair | 5.36 at 8 slots, 3.57 scaled | run 87, bench `+test=workload` |
| IPv4 pair latency, from the transfer edge to the first edge that samples `res_valid` high | <= 32 cycles | 30 at most: 29 without bank conflicts (specification, Latency), one more when both result words are different words of one result bank | run 87, bench `+test=latency` |
| IPv6 pair latency, counted the same way | <= 66 cycles | 58 at most: 57 without bank conflicts, one more as for IPv4 | run 87, bench `+test=latency` |
| Trie step | <= 5 cycles | 4 | run 87, bench `+test=latency` |
| Scan | 16 chains, chain 15 on pclk | 16 chains, 5,907 flops, longest 392; shifted through the final netlist with every SRAM word kept | run 86, `scripts/scan_shift.sh` |
| Reset | no control output unknown after reset | passes, 200 cycles | run 86, `scripts/reset_xcheck.sh` |

## Status

No revision is signed off: none has a SIGNOFF PASS verdict. The base meets every target, and
its verdict is SIGNOFF OPEN on the `tool:` row of `rtl` alone. `eco1` and `eco2` are SIGNOFF
OPEN on that row and on eco1's listed setup miss at SS. The README's figures come from runs
80, 86 and 87 (commits 97e8438, 9f9bfcf and 76f1df0) for the base, and from runs 88 to 93
(commits 76f1df0, 0aa06b8, 06be5dc and 77f308f) for the revisions; the text was written at
the commit that holds it.

Closed:
- RTL of every unit at full size, the reference model and table generator, and the
  self-checking testbench; review findings with their bench checks (`doc/design_review.rst`).
- Since commit 6d22732 the `apb` run also writes a mode while every walk slot is held without
  credits and both skid buffer entries wait, and the requests transferred before the access
  must keep the old mode. It catches the skid buffer's head loading the input register
  instead of the tail (`runs/mutants.rst`). The bench with it passes 16 of 16 on the RTL in
  run 96 and in CI on `base`, `eco1` and `eco2`; sign-off runs 87, 92 and 93 ran the bench
  before it.
- The reset handshakes of every revision: no port completes a transfer while the logic behind
  it is in reset (bench runs `result_reset` and `apb_read_reset`, which fail on the RTL before
  the mend).
- Constraints for `func` and `shift`, synthesis, floorplan, power grid, scan, placement,
  clock trees, global and detailed routing, fill, the route ECO, route fix, ECO route, the
  SRAM, port-register and setup trims, GDS and hand-off views, all from `make`.
- In runs 92 and 93 (`eco1`, `eco2`): every check but `rtl` and `slack` passes, 28 in all,
  among them `frozen` (9 of 9), `equiv`, `gatesim`, `bench`, `coverage`, `mutants`, `clocks`,
  `drc`, `lvs` and `routing`; `slack` fails only setup at SS, under its pending row.
- In run 87 (`base`): every check but `rtl` passes, 28 in all, among them `bench` (16 of 16), `coverage`, `mutants`, `gatesim` (24 of 24), `equiv`, `slack` (36 of 36), `clocks` (16 of 16), `crossings`, `drc`, `lvs`, `routing`, `electrical`, `grid`, `ir` and `power` (118.1 mW).
- The base's own checks on run 86's layout: port registers within 28.2 ps of the mean clock
  arrival at every corner, SRAM clock offsets, Vt mix, scan shift, four-state reset and the
  densest tile.
- Hand-off views of the base on run 86's layout (`make views`), and of `eco1` and `eco2` on
  the layouts of runs 88 and 90 (`make REV=eco1 views`, `REV=eco2`): GDS, LEF abstract, Liberty at
  SS, TT and FF (one session a corner, from constraints without a driving cell), final
  netlist, SPEF and the SDC of each mode.
- Detailed routing takes 58 min 25 s on 11 threads (run 80), inside the two-hour aim.
- CI (`make ci`: model, bench, coverage and mutants on the RTL of `base`, `eco1` and `eco2`,
  and the flow through global placement with the early sign-off, floorplan, scan shift, Vt mix
  and four-state reset checks). The CI service passed at commit 77b3c0e, with coverage and
  mutants of `eco1` and `eco2`, in 930 s (15.5 min), at commit da65940 in 763 s and at commit
  9e60b20 in 970 s, inside the 20-minute aim. `make ci` at commit 6d22732 passed on this
  machine in 17 min 21 s.

Open:
- `rtl` (`signoff/pending`, a `tool:` row, tried again in runs 87, 92 and 93 with signoff
  1.6d, and alone on the base in run 95): the same 16 `lookup_ctx` registers of the node
  banks differ on the final netlist of every revision, which `equiv` proves equal to the
  synthesized netlist, as in runs 53, 66, 71, 76, 78 and 81. `make rtl-synth` passes `rtl` 7 of 7 on the synthesized netlist of each
  revision and stands in.
- `eco1` and `eco2`, setup at SS (rows of `signoff/pending`): the listed miss of the update
  yield, -314.5 ps on 1,027 endpoints in run 92 and -314.9 ps on the same endpoints in run 93
  (best figure -293.8 ps, run 71). It puts the lookups' bank arbitration in front of the
  write's grant; three different RTL attempts (runs 41 to 43) did not remove it, and closing
  it needs a registered grant, which changes the revision's specification, or more than the
  ECO's 300 cells (`runs/eco1_timing.rst`). eco2's own 18 endpoints meet setup, and its
  failing endpoints are exactly eco1's (`runs/eco2.rst`). The row of eco2 is keyed on the
  whole item, so it would excuse a later miss of eco2's own registers too. eco2's ECO timing
  stage fails on a setup miss of a path through its new cells (run 94), but that stage reads
  the new cells' wires without parasitics (their names are not matched in its SPEF), so it
  reads them about 240 ps optimistic and catches only a gross miss; sign-off's endpoint table
  is the measure.
- SRAM clock window: the clock report holds the SRAM clock pins to the window of the
  specification (Clock trees), which was derived with the technology LEF's resistances, and
  keeps it until the tree is built to the corrected window. Read again with the kit's
  resistances on run 86's layout (`make sram-window`, beside run 87), the node banks' overlap
  is 3.7 to 43.5 ps at SS and 35.2 to 168.0 ps at FF, and the result SRAMs' -47.4 to 243.8
  and 1.6 to 244.6 ps. Twelve node banks lie outside the overlap at SS (up to 66.9 ps) and
  twelve at FF (down to 12.8 ps), each inside the range of its own paths, so sign-off's
  `slack` passes; the four result SRAMs lie inside at both corners.
- The ECO plan matches nets by random signatures; a changed function that reads no new
  register and differs only under a rare decode can still be taken for unchanged, and only
  sign-off's `equiv` and the gate-level bench find it (runs 72 and 74).
- `make signoff` (all three revisions in one run from an empty build folder) has not been run
  end to end. On these machines the chain adds up to about 6 to 7 hours (the base to GDS in
  2 h 15 min in run 80 and the trims again in 12 min in run 86, the ECOs in 37 and 44 min in
  runs 88 and 90, each sign-off run 47 to 55 min in runs 87, 92 and 93), against the six-hour
  aim.

## Release 1.0

Tag `v1.0` (commit eb2a4b7) holds the three revisions as they were before the reset mend, none
signed off. The layouts of that tag are not in the build folder any more; `make` at the tag
rebuilds them.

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
| `make eco` | the base's route ECO: setup and slew repair by Vt swap in place on extracted parasitics (`ECO_REPAIR=0`: extraction only), sizes for SRAM clock branches outside their window, then the route fix (those sizes, own buffers for registers on level-4 clock nets, hold buffers at FF) with only its nets routed again, and the trims by Vt on the routed layout (SRAM clock branches, clock buffers above port registers that lie beyond 28.5 ps of the mean, cells of the worst setup paths) |
| `make final views` | final database, netlist, DEF, GDS, abstract, SDC and Liberty views at SS, TT and FF |
| `make signoff` | every revision to GDS and views (base, then `eco1` and `eco2` by ECO with their `[frozen]` lists), `signoff run --record` on each, scan shift on each, and the project's other own checks on the base's layout; finished stages are not redone, so a stopped run goes on (`REVISIONS="base eco1"` limits it; hours) |
| `make REV=eco1 eco-plan eco-final` | the functional ECO of a revision on the routed database before it: plan, edits and placement, repair of the new logic, routing of the changed nets, final files and the cell count; then `python3 scripts/frozen_except.py eco1` writes the new cells into the revision's `[frozen]` table |
| `make eco-cells-bad eco-timing-bad` | the ECO's cell count and eco2's ECO timing stage on bad inputs (a layout with 301 moved cells; eco2's layout judged with a 400 ps margin), each of which must fail; the second needs eco2's layout |
| `make clock-report scan-shift ir-tile` | the project's own clock, scan and static drop checks on the final layout |
| `make sram-window` | the window of SRAM clock offsets that the routed paths allow, at SS and FF |
| `make step-paths` | worst setup path of each trie-step cycle and port group on the final database |
| `make rtl-synth` | the `rtl` check on the synthesized netlist against the RTL of the revision (`REV=eco1`, `REV=eco2` for the patched RTL), which stands in for the `rtl` check of the final netlist |
| `make cases` | regenerates `tests/cases/` from the model |

`build/` is a scratch folder and may be a link to a cache. Every result is rebuilt from the
committed files.

# Crabapple-PSM

Crabapple-PSM is the four-shot pixel-shift merge engine of a mirrorless camera
processor. It takes four Bayer shots of 14-bit samples, each shifted by one
pixel, aligns shots 1 to 3 to shot 0 by a SAD block search on a binned luma
proxy (seven lanes over ±3 binned samples), and realigns every output site from
all four shots into full R, G and B. It is one flat ASAP7 hard macro,
`crabapple_psm`, with seven SRAM macros, aimed at 1.06 GHz (943 ps) at SS
0.63 V 100 C with hold met at FF.

![Layout of release 1.4](doc/images/crabapple_psm_cfg_hold_routed.png)

Final layout of release 1.4 (run r20, built by the flow of commit 0884d23),
drawn from its final DEF by `scripts/routed_picture.py`: a new placement of
the mended function on release 1.0's floorplan, outline and pins, with
release 1.3's clock network, hold repair, route and ECO built on it.

![Layout of release 1.3](doc/images/crabapple_psm_balanced_routed.png)

Final layout of release 1.3 (run r19, built at commit f06337c and released at
d7c5415), drawn from its final DEF by `scripts/routed_picture.py`. The logic
cells stand where release 1.1 placed them; the clock network and the hold
buffers were built again.

![Layout of release 1.2](doc/images/crabapple_psm_low_power_routed.png)

Final layout of release 1.2 (run r16, commit 8d8cc1f), drawn from its final DEF
by `scripts/routed_picture.py`. The logic cells stand where release 1.1 placed
them, and only the clock network and the hold buffers differ.

![Layout of release 1.1](doc/images/crabapple_psm_routed.png)

Final layout of release 1.1 (run r14, commit 17841b7), drawn from its final DEF
by `scripts/routed_picture.py`: the seven SRAMs (luma buffers north-west, shot
buffers east, the vector queue south), the monitor keep-out in the south-east
corner, the pin edges of each interface, and the standard cells shaded by the
unit they belong to.

**Status: not signed off.** Release 1.4 is the release in production; its
sign-off is SIGNOFF OPEN on `mutants` alone (25 of 30 against 26), the item
that every release has missed.

- Release 1.4 is release 1.3 with one mend in the register port: the bridge
  takes `cfg_we`, `cfg_addr` and `cfg_wdata` at the `cfg_clk` edge that takes
  the rise of `cfg_req`, where releases 1.0 to 1.3 loaded them one edge later,
  when the request started. A host that was reset with the port in that cycle
  could therefore make a cut request write any register or clear a counter.
  The RTL and bench changes are patches in `eco/cfg_hold/`, applied after
  release 1.1's. The layout is a new run (r20, flow of commit 0884d23): release 1.0's stages
  from synthesis to global route place the mended function, and release
  1.3's clock, route and ECO stages build on that placement, followed by a
  hold ECO stage of 1.4's own. `make signoff RECORD=1` on r20's build printed `SIGNOFF OPEN
  crabapple_psm_cfg_hold (not signed off): 28 passed; open: mutants; not
  applicable: frozen, antenna, levels, faults, record`: setup +20.2 ps at SS,
  hold +1.2 ps at FF and +7.1 ps at TT, the worst register clock pin at
  45.2 ps at TT, IR 1.35% and 1.80%, `clock_power_mw` 4.78 and `power_mw`
  59.81, 579 hold buffers. Of the project's own checks 11 passed and 3
  missed, each a row of `signoff/pending`: the plan's skew (44.0 ps against
  30) and the ECO marker check on the ECO's and on the hold ECO's route.

Releases 1.0 to 1.3 carry the register port fault and are withdrawn from
production. Their records stand as below, and their layouts are made by the
targets of commit e095fd7.

- Release 1.0 is the database of run r12 (commit f27ae86). Run r13 rebuilt it
  from an empty build at the pinned thread counts (commit f3e6022) and repeated
  it byte for byte. Its sign-off ends SIGNOFF OPEN on mutants alone.
- Release 1.1 adds the edge-of-range flag (`EDGE_FLAG`, bit 16 of
  `SAD_THRESHOLD`) as a functional ECO on release 1.0's final database, with
  the outline and pins unchanged (run r14, commit 17841b7). Its RTL, model and
  bench changes are patches in `eco/edge_flag/`, and its sign-off has its own
  configuration, `signoff/crabapple_psm_edge_flag.toml`. Its stages ran
  by make on r13's database, and its `signoff run --record` ended SIGNOFF
  FAIL on its own goals alone (cells added, cells resized and nets rerouted over twice the estimate made
  before the first routed run), with mutants open. Equivalence with its
  synthesized netlist and its RTL, timing and every other check pass; setup
  at SS is +6.6 ps against release 1.0's +38.1 ps.
- Release 1.2 is release 1.1 at lower clock power: the clock network and the
  hold buffers were built again on 1.1's placement, to the clocking plan of
  the specification's section Release 1.2 (run r16, commit 8d8cc1f). The
  clock network draws 3.79 mW against 9.70, and the block
  59.10 mW against 64.97, both within their goals. Its `--release` run
  ended SIGNOFF FAIL on hold at FF and TT (437 and 66 endpoints, the worst
  on the input stream, -24.6 ps), clock slew at TT (3 pins at 63.2 ps
  against 60) and mutants, and on `record`, since the row of 1.2 in
  `runs/signoff.csv` was written by the sign-off run beside it and committed
  after. The project's clock report and hold buffer count miss too (skew
  88.4 ps, 2,051 hold buffers).

- Release 1.3 is release 1.2's purpose with the clock network closed at
  sign-off: the tree and hold repair were built again on 1.1's placement to
  the specification's section Release 1.3 (run r19, flow of commit f06337c,
  released at d7c5415). Sign-off passes `slack` and `clocks` in both modes at
  every corner (setup +40.6 ps at SS, hold +2.2 ps at SS, +2.3 ps at FF and
  +6.9 ps at TT, register clock pins at most 44.7 ps at TT) and its power
  goals (clock network 4.98 mW against 5.5, block 60.13 mW against 61.5),
  with 440 hold buffers; only `mutants` fails. The plan's skew target is
  missed (38.5 ps against 30, under 1.1's 48.8) and so is the project's ECO
  marker check (31 markers far from the change).

Releases 1.0 to 1.2 rebuilt from an empty build with one `make signoff` (run r17,
commit 4af1b94, 5 h 35 min on 15 cores): SIGNOFF OPEN for 1.0 on mutants,
for 1.1 on mutants and goals, for 1.2 on mutants, slack and clocks, each open
item a row of `signoff/pending`, with the same figures as the runs above.
`make signoff` now builds and signs off release 1.4 alone. `make
earlier-signoff` keeps the lanes of 1.0, 1.1 and 1.3 and `make
low-power-signoff` rebuilds 1.2; neither has run in this checkout, and the
start of 1.3's tree stage now comes from the environment, so 1.3's stages
would run again there with the same scripts.

Release 1.0's RTL is frozen at commit a248ca1 with the outline and pins, and
`make` still rebuilds it unchanged.

## Targets and results

Figures are at SS (0.63 V, 100 C) for setup and FF (0.77 V, 0 C) for hold,
with 5% OCV, from `signoff` on extracted parasitics. Release 1.0's column is
the `make signoff` of run r13 at commit f3e6022, whose `signoff` figures and
project checks equal r12's. Release 1.1's is run r14: `signoff run --record`
and the project's `edge-flag-*` checks on the database that commit d2757ef
builds (the same flow as 17841b7, whose later commits change views, records
and documents only). Release 1.2's is run r16: its `signoff run --release`
at commit 8d8cc1f and the project's `low-power-*` checks on the same build.
Release 1.3's is run r19: its `signoff run --record` on the build of the
flow of commit f06337c (recorded at d7c5415) and the project's `balanced-*`
checks on the same build.
Release 1.4's is run r20: the `make signoff RECORD=1` of the build of the flow
of commit 0884d23 (`signoff run --record` and the project's `cfg-hold-*`
checks; the commits after it change records and documents only).
Run r17's `make signoff RECORD=1` from an empty build at commit 4af1b94
rebuilt and signed off all three releases and made every figure of r13, r14
and r16 again (`runs/signoff.csv` came out unchanged). Rows marked (own) come from the
project's scripts.

| target (the specification's) | release 1.0, r13 | release 1.1, r14 | release 1.2, r16 | release 1.3, r19 | release 1.4, r20 |
|---|---|---| --- | --- | --- |
| core clock 943 ps at SS, 28 ps setup uncertainty | setup WNS +38.1 ps (func), +817.9 ps (shift) | setup WNS +6.6 ps (func), +793.3 ps (shift) | setup WNS +7.7 ps (func), +801.0 ps (shift) | setup WNS +40.6 ps (func), +798.1 ps (shift) | setup WNS +20.2 ps (func), +799.6 ps (shift) |
| hold at FF, 8 ps uncertainty | +3.7 ps (a scan input of lane 6) | +3.7 ps (the same scan input) | -24.6 ps at FF on 437 endpoints, the worst on the input stream, and -12.2 ps at TT (missed, listed) | +2.3 ps at FF, +6.9 ps at TT, +2.2 ps at SS (scan inputs) | +1.2 ps at FF (an SRAM write data input), +7.1 ps at TT, +6.4 ps at SS (a scan input) |
| slew 200 ps, capacitance, fanout, port buffers | no pin over at any corner, every port buffered | no pin over at any corner, every port buffered (`cfg_wdata[16]` by the ECO) | no pin over at any corner, every port buffered | no pin over at any corner, every port buffered | no pin over at any corner, every port buffered |
| clock slew 60 ps | 50.6 ps at TT, the worst register clock pin | 50.6 ps at TT | 63.2 ps at TT on 3 register clock pins (missed, listed) | 44.7 ps at TT, the worst register clock pin | 45.2 ps at TT, the worst register clock pin |
| clock insertion below 300 ps, skew below 30 ps at SS (own) | 263.8 to 312.5 ps at the flops (mean 288.6 ps), spread 48.7 ps, SRAM clock pins 203 to 247 ps (missed, listed) | 263.8 to 312.6 ps at the flops (mean 288.8 ps), spread 48.8 ps, SRAM clock pins 203 to 247 ps (missed, listed) | 216.4 to 304.7 ps at the flops (mean 248.8 ps), spread 88.4 ps, SRAM clock pins 184 to 233 ps (missed, listed) | 238.5 to 277.0 ps at the flops (mean 255.2 ps), spread 38.5 ps, SRAM clock pins 192 to 207 ps (skew missed, listed) | 228.3 to 272.2 ps at the flops (mean 245.9 ps), spread 44.0 ps, SRAM clock pins 186 to 201 ps (skew missed, listed) |
| port registers near the mean clock arrival | within 21.2 ps of the mean at SS | within 21.3 ps of the mean at SS | within 35.1 ps of the mean at SS | within 18.4 ps of the mean at SS | within 19.7 ps of the mean at SS |
| static IR drop within 3% per rail | 2.01% (14.1 mV, VDD), 1.80% (VSS), fed at the M9 pin straps | 2.01% (14.1 mV, VDD), 1.80% (VSS) | 1.34% (9.4 mV, VDD), 1.80% (12.6 mV, VSS), worst at the vector queue SRAM | 1.70% (11.9 mV, VDD), 1.80% (12.6 mV, VSS) | 1.35% (9.5 mV, VDD), 1.80% (12.6 mV, VSS) |
| power of the sustained workload | 64.9 mW, of which 43.5 mW the SRAMs at the specification's figures | 65.0 mW, of which 43.5 mW the SRAMs | 59.10 mW, of which 43.5 mW the SRAMs | 60.13 mW, of which 43.5 mW the SRAMs | 59.81 mW, of which 43.5 mW the SRAMs |
| DRC, LVS, routing | 0 markers beyond a stock block's rules (66 of 330 windows), LVS and routing pass | 0 markers beyond a stock block's rules (66 of 330 windows), LVS and routing pass | the DRC deck, LVS and routing pass | the DRC deck, LVS and routing pass; the 440 hold delay cells among them | the DRC deck, LVS and routing pass; the 579 hold buffers among them |
| bench matches the bit-exact model | 16 of 16 items, all 12 runs, on RTL and on the synthesized and final netlists | 16 of 16 items, all 12 runs with the cases of 1.1, on the patched RTL and both netlists | 16 of 16 items, all 12 runs with the cases of 1.1 | 16 of 16 items, all 12 runs with the cases of 1.1 | 16 of 16 items, all 12 runs with the cases of 1.1 and the cut sweep, on 1.4's patched RTL |
| sustained rate, 192 cycles per tile or fewer | 174 cycles per tile | 174 cycles per tile | 174 cycles per tile | 174 cycles per tile | 174 cycles per tile |
| coverage 90% of lines and branches | 100% of lines, 98.9% of branches | 100% of lines, 98.9% of branches | 100% of lines, 98.9% of branches | 100% of lines, 98.9% of branches | 100% of lines, 98.9% of branches |
| mutants: 85% of 30, 70% of 20 in control | 83% (25 of 30, open, listed), 90% (18 of 20) | 83% (25 of 30, open, listed), 90% (18 of 20) | 83% (25 of 30, failed in the release run, listed), 90% (18 of 20) | 83% (25 of 30, failed, listed), 90% (18 of 20) | 83% (25 of 30, open, listed), 90% (18 of 20) |
| equivalence and structure | final netlist equals the synthesized one and the RTL; crossings pass | final netlist equals 1.1's synthesized netlist and its patched RTL; crossings pass | final netlist equals 1.1's synthesized netlist and its patched RTL; crossings pass | final netlist equals 1.1's synthesized netlist and its patched RTL; crossings pass | final netlist equals 1.4's synthesized netlist and its patched RTL; crossings pass |
| planned size about 51,000 cells | 43,336 cells synthesized (`size`: at most 76,500); 50,516 placed after the ECO | 43,412 cells synthesized; 50,673 placed | 43,412 cells synthesized; 48,560 placed | 43,412 cells synthesized; 47,232 placed | 43,451 cells synthesized; 47,259 placed |
| outline 1.5:1 at 48% starting utilization | 219.51 x 146.34 um die, 47.8% at sizing, 54.3% routed | the same die, 54.4% routed | the same die, 52.6% routed | the same die, 52.5% routed | the same die, 52.5% routed |
| SLVT at most 32% of cells (own) | 3.3% (1,668 of 50,516) | 3.3% (1,673 of 50,673) | 0.6% (315 of 48,560) | 0.7% (324 of 47,232) | 0.6% (296 of 47,259) |
| register file read in one cycle, no exception (own) | worst port slack +250.0 ps (lane 6) | worst port slack +249.5 ps (lane 6) | worst port slack +262.5 ps (lane 6) | worst port slack +242.8 ps (lane 6) | worst port slack +235.3 ps (lane 4); all seven ports in run record r20 |
| 24 scan chains of at most 450 flops (own) | 22 of 438, one of 424, the `cfg_clk` chain of 65; the shift simulation passes | six chains grew by 1 to 5 flops, the longest to 443, the `cfg_clk` chain to 66; the shift simulation passes | 1.1's chains, 66 to 443 flops; the shift simulation passes | 1.1's chains, 66 to 443 flops; the shift simulation passes | 24 chains of 66 to 438 flops; the shift simulation passes |
| no unknown control output after reset (own) | Icarus four-state check passes | passes on the patched RTL | 1.1's check stands, since the RTL is 1.1's (not run on 1.2) | 1.1's check stands, since the RTL is 1.1's (not run on 1.3) | passes on 1.4's patched RTL |
| floorplan rules on the final database (own) | 17 of 17 pass | all pass (0 failed) | all pass (0 failed) | all pass (0 failed) | all pass (0 failed) |
| hand-off views agree with the plan, the GDS and flat timing (own) | `scripts/check_views.sh` passes; committed LEF and Liberty equal the built ones | passes on 1.1's views; the LEF equals release 1.0's, the committed Liberty of 1.1 equals the built one | passes on 1.2's views; the LEF equals release 1.0's, the committed Liberty of 1.2 equals the built one (`rebuilt`) | passes on 1.3's views; the LEF equals release 1.0's, the committed Liberty of 1.3 equals the built one (`rebuilt`) | passes on 1.4's views; the LEF equals release 1.0's, the committed Liberty of 1.4 equals the built one (`rebuilt`) |
| ECO goals: cells added, removed, resized at most twice the estimate (87, 28, 0), none moved | not an ECO | 185 added (missed, listed), 28 removed, 5 resized (missed, listed), 0 moved | not an ECO of the function | not an ECO of the function | not an ECO of the function |
| ECO goal: nets rerouted at most twice the estimate (223) | not an ECO | 1,450 (missed, listed) | not an ECO of the function | not an ECO of the function | not an ECO of the function |
| outline, pins, pin order and placement of release 1.0 kept (`frozen`) | not an ECO | all kept; the 28 swept gates of the old cones are the only exceptions | 1.1's kept (`frozen` passes); the removed clock network and hold buffers are the only exceptions | 1.1's kept (`frozen` passes), with 1.2's exceptions | outline, pins and pin order kept (the LEF equals release 1.0's); a new placement, so `frozen` freezes nothing |
| `clock_power_mw` at most 5.5 (goal of 1.2) | 9.70 | 9.70 | 3.79 | 4.98 | 4.78 |
| `power_mw` at most 61.5 (goal of 1.2) | 64.9 | 65.0 | 59.10 | 60.13 | 59.81 |
| hold buffers at most 1,000 (own, 1.2) | 2,008 | 2,010 | 2,051 (missed, listed) | 440 | 579 |
| no ECO route marker on an unopened net farther than 10 um from a change (own, 1.2) | not run | 0 of 1,078 in r16 (first pass) | 0 of 1,470 (first pass), every marker on an opened net | 31 of 2,378 (first pass) on unopened nets 15.9 to 51.3 um from a change (missed, listed) | 34 of 1,613 (first pass) on unopened nets 30.9 to 52.2 um from a change, and 3 of 14 in the hold ECO's route, 71.7 to 73.0 um away (both missed, listed) |

The synthesized count of r01 (40,776 logic cells) left out buffers and ties;
43,336 is `signoff`'s own figure (`synth_cells`) for the netlist that r13
places.

Run records are in `runs/` (`runs/index.rst` lists every run). Short excerpts
of r20's sign-off of 1.4 are in `runs/r20/`, of r19's release run of 1.3 in `runs/r19/`, of r16's release run of 1.2
in `runs/r16/`, of r14's sign-off reports
(release 1.1) in `runs/r14/`, of r12's in
`runs/r12/`, and of r11's in `runs/r11/`:
the worst setup and hold path of each mode and corner, the slew, capacitance
and fanout reports, the IR figures and the check summary, written by
`scripts/signoff_excerpts.py`. The open items are in `signoff/pending`.

## Closed and open

Closed in release 1.4 (run r20):

- The register port fault. A request cut by a `cfg_clk` reset in its first
  cycle performed the write that the reset host drove one edge later. The
  hold registers now load at the edge that takes the request bit
  (`eco/cfg_hold/01_rtl.patch`), and `test=cfg_reset` ends with 30 cuts at 15
  placements of the reset from 4.2 ns before that edge to 4.975 ns after it,
  reading every register back. The bench passes on the mended RTL, and
  `make cfg-hold-unmended-bench` (in CI) fails the cuts without the mend, at
  11 of the 15 placements, the 7 before the edge among them. The other fields
  of the crossing (the core's access fields, its read data and `cfg_rdata`)
  are each taken at the edge of the level that qualifies them or earlier.
- `scan_en`'s budget. Both sign-off modes held `scan_en` constant, so no
  sign-off check timed it. The shift mode now leaves it free, with its delay
  of 40% of the 5 ns period on each shift clock, so its paths to every SE pin
  and clock gate test enable are timed at SS and FF. In r20's sign-off (`timing/shift/*/sta.tsv`)
  `scan_en` reaches 10,504 timed endpoints; the worst has +2,294.6 ps of setup
  slack at SS (a clock gate's test enable) and +50.3 ps of hold slack at FF
  (an SE pin), so the budget is met at every corner.
- Clock pin slew on the routes that the router follows. The first try of
  run r20 read register clock pins of `u_search.u_ctrl.reference_row_q` at
  up to 62.7 ps at SS on its routed extraction, against sign-off's 60 ps at
  TT: the global route stage's repair session routes the design afresh after
  the balance, and 148 register clock pins came out over the balance's 45 ps
  bound on those routes. That session now bounds them again on its own
  routes (worst 53.3 ps at SS, 22 pins over 45 ps). On r20's route sign-off reads the worst
  register clock pin at 45.2 ps at TT; the first try's 62.7 ps pins of
  `reference_row_q` are on a split leaf now.
- The register file's per-port figures of the final run: run record r20
  gives all seven read ports with their slack and cell area (worst lane 4,
  +235.3 ps).
- The scan targets in CI. `scripts/check_floorplan.tcl` holds the flow's
  chain settings and a stitched database to 24 chains of at most 450 flops as
  its own figures, and two planted settings (23 chains, a limit of 451) fail
  it in CI's fault group. CI also runs the bench of release 1.4's function
  with coverage and mutants.

Closed by runs r08 to r12, each at its cause in the flow that builds the
database:

- Port buffers. Every signal port gets a buffer at the floorplan, where its
  pin is placed, and each scan chain starts and ends on a buffer beside its
  pins. Sign-off finds no port without a buffer (15 in r07).
- Slew. The reset bypass net that `repair_design` skipped under `scan_mode`'s
  case analysis is repaired now that the flow frees `scan_mode`, the macro
  clock buffers are stronger, and slew is repaired with margins chosen from
  r07's routed slews (15% after the tree, 20% after global route). Sign-off
  finds no slew, capacitance or fanout miss at any corner (27 slew pins in r07).
- Hold. The ECO repairs hold to a 3 ps margin on the flow's extraction, which
  sign-off reads as +3.7 ps at FF (r08 missed by 0.26 ps with no margin).
- Clock slew. The ECO puts one buffer halfway to any register clock pins over
  55 ps at SS. The leaf that reached 68.3 ps at TT in r08 is now under
  50.6 ps, the worst clock pin of the block.
- The three faults that r07's final stage patched: the grid's M6 landings
  (seven cut rows, 0.534 um), buffers named after their nets, and a net keeping
  a scan output's name. The final stage now changes nothing but fill.
- Each stage hashes only the files that it sources; the stitch and the
  leaf-order restitch share one chain-cutting procedure, which no longer lets a
  chain end on a synchronizer first stage (chain 23 did in r07).
- The floorplan check runs on the final database in `make signoff`, through
  buffer chains of any length, and its routed-wire rules are seen to fail on a
  bad routed input.
- The hand-off views are built by `make views`, committed under `views/`, and
  checked for integration (`make views-check`, all checks pass on r12). A
  rebuild on a new machine (r11) gave r09's committed views byte for byte.
- The rebuild at the pinned thread counts (r13): every stage of r12, whose
  clock tree and global route had run at 3 threads, came out byte for byte.
- The markers of the ECO route (run r14). The router's first incremental pass
  on a routed database met 2,000 to 3,000 markers far from the change in every
  ECO from r08 on. 1,258 of the 1,941 of r14's first try were M1 and M2
  spacings of clock nets under the tree's non-default rules: the route writes
  their pin landings with the TAPER mark, the router drops it when it reads
  the routing back, and its checker then holds the landings to double spacing.
  With the rules at each lower layer's own spacing for the route of a change,
  no marker of the first pass lay farther than 10 um from it (first routed
  try of r14: 681 markers against 1,941). The fix is in
  the ECO library of release 1.1; release 1.0's ECO stage keeps its frozen
  route.

- Release 1.2's clock power (run r16). The clock network draws 3.79 mW
  against 9.70 in 1.1 and the block 59.10 mW against 64.97, within the goals of
  5.5 and 61.5: 49 SLVT buffers of an H-tree above the clock gates, 509 leaf
  and branch buffers sized towards the median leaf, no dummy loads and 45
  delay buffers, against 1,315 BUFx24 SLVT tree buffers, 1,142 delay buffers
  and 602 dummy loads.
- The markers of 1.2's ECO route. The clock rule of 1.2 gives M1 to M3 their
  own spacing when the tree is built, so the ECO route needs no change of
  rules, and every one of the 1,470 markers of its first pass lay on a net that
  the ECO opened (`make low-power-eco-markers`).
- The rise of the static drop on VDD in r12 was traced to a channel with one
  strap and three clock cells beside it (run record r15). Release 1.2 removes
  those cells and reads 1.34% on VDD.

- Release 1.2's hold and clock slew at sign-off, in release 1.3 (run r19):
  hold +2.3 ps at FF and +6.9 ps at TT, the worst register clock pin at
  44.7 ps at TT, with 440 hold buffers (the kit's hold delay cells, freed in
  1.3's own stages) and the power goals met (4.98 and 60.13 mW). No stage
  after the global route stage's balance changes the clock network
  (`balanced-clock-frozen`), the ECO only trims flavours and checks clock
  slew, and the global route stage bounds the register clock pins, which
  sign-off judges, rather than every clock pin.

Open, each in `signoff/pending` with its cause:

- Mutants 25 of 30 against a bar of 26, in every release. No test at the ports
  catches the five survivors, and the bench may not reach inside the design
  (reasons and the proof logs of each survivor in `signoff/pending`). This item
  alone keeps release 1.0 from a pass.
- Release 1.1's goals on the size of the ECO (run r14): 185 cells added
  against 174, 5 resized against 0 and 1,450 nets rerouted against 446, each
  twice the estimate made before the first routed run. That estimate came
  from a cone search that sign-off's equivalence check proved unsound; the
  sound one copies 162 cells instead of 64, the route needed a 15 ps setup
  margin that resized five cells, and 656 of the rerouted nets are clock nets
  written again with the same shapes (`signoff/pending`).
- Clock insertion and skew against the plan's 300 ps and 30 ps: 263.8 to
  312.5 ps at the flops (mean 288.6 ps) and a spread of 48.7 ps in r12. SLVT
  tree buffers were the first attempt (r08). The clock stage of r12 found the
  latest leaves behind a level that drives 12 gate-group buffers over 198 um,
  and balancing buffers that overshoot by up to 17 ps and are never taken
  back. Groups of eight gates within 60 um, gates sized to drive their leaves,
  and balancing that trims each leaf to within 3 ps took the latest register
  from 351.7 to 312.5 ps and the spread from 64.6 to 48.7 ps. What is left is
  the shared path from the west clock pin to the gates, and the 13 to 20 ps
  that routing adds to the spread that balancing sees at placement.

- Release 1.2 fails hold at FF and TT on 437 and 66 endpoints, the worst on
  the input stream (-24.6 ps) and clock slew at TT on 3 register clock pins (63.2 ps),
  and misses the plan's skew (88.4 ps) and the hold buffer limit (2,051). The
  ECO stage put six clock slew buffers into nets of the upper tree, which
  delayed whole clock gates and their leaves, and its hold repair ran on
  placement estimates of those nets; the global route stage made 389 clock
  drivers stronger and did not balance the leaves again (run record r16).
  Run r17 broke the arrivals down by stage and tried fixes on 1.2's databases
  without routing them (run record r17). The ECO's buffers put 1,062
  registers behind an extra stage, the latest of the block; splitting each
  such net onto a copy of its driver met the same slew bound with the spread
  unchanged (64.3 ps against 94.3 ps with the buffers, on r16's route). The
  kit's hold delay cells halved the hold buffers of the tree and global route
  stages (811 against 1,625), with the same timing. The late end of the
  spread sits in the gate stage and the upper tree's last level, whose nets
  reach gate clock pins at up to 150 ps of slew at the tree stage; the tree
  builder's sink clustering took that to 75 ps. None of these is in 1.2 yet.

- Release 1.3 (run r19) misses the plan's skew target: 238.5 to 277.0 ps at
  the flops, a spread of 38.5 ps against 30 ps (under 1.1's 48.8 ps). The
  balance on global-route wires cannot move the extremes: the earliest leaves
  are at the bottom of their ladders with no delay buffer allowed after the
  tree stage, and the latest sit behind the upper tree's latest taps with gate
  and leaf at the top of theirs. Its ECO marker check misses too: 31 of the
  first pass's 2,378 markers lay on unopened nets 15.9 to 51.3 um from a
  change, since the ECO also opens the nets of the clock cells that its
  flavour trim swaps.

- Release 1.4 (run r20) misses the plan's skew target: 228.3 to 272.2 ps
  at the flops, a spread of 44.0 ps against 30 ps, for the causes of 1.3's.
  Its ECO marker check misses on both ECO routes: 34 of the ECO's 1,613
  first-pass markers lay on unopened nets 30.9 to 52.2 um from a change,
  most of them on or beside one leaf net, and 3 of the hold ECO's 14 were M4
  spacings 71.7 to 73.0 um from its changes, one of them at a spot where the
  ECO's first pass met a marker too.
- The per-port table of the register file (requirement 9) is recorded for
  run r20 but not for run r19: release 1.3's final database was not on the
  machine when the table was asked for, and making it again means routing
  1.0, 1.1 and 1.3 from an empty build. r19's record gives its worst port
  only (lane 6, +242.8 ps).

Weaknesses known, not yet mended:
- The global route stage's bound cannot mend a leaf whose driver it sizes up
  where there is no room: the driver takes its size back, and the bound
  neither grows nor splits it. `clk_leaf_220_net12590` stays at 53.3 ps at SS
  on the routes that go to the router (run r20).
- The ECO stage's route redraws wires around its changes and can leave a
  hold miss of a fraction of a picosecond; release 1.4 needs a second,
  hold-only ECO stage for it (one endpoint at -0.1 ps in r20).
- The ECO stage of 1.3 and 1.4 routes again the nets of the clock cells that its
  flavour trim swaps, although LVT and SLVT twins share footprint and pins, so
  the trim is measured before that route.

- Release 1.0's ECO stage still meets the router's markers far from its change
  when it is rebuilt (2,131 in r13), since its route is frozen. Its DRC-mode
  passes clear them.
- The remaining markers of 1.1's first ECO pass lie mostly on the 3.99 um grid
  of the router's workers, where the new routes cross from one worker to the
  next, and the DRC-mode passes redraw neighbours of the new routes within
  about 20 um. With the tree's rules changed for the route, the router writes
  every net under a rule again, so 658 clock nets come out with the same shapes
  but without the TAPER mark on their pin landings, which sign-off counts as
  rerouted.
- The cone search of the ECO matches an old net only over a support of 16
  leaves at most. Wider shared logic, such as the band-start enable of the
  input unit, is copied rather than reused.
- The ECO routes of r08 to r11 stopped once on DRT-1231 at the scan enable
  pin of `u_search.g_lane[1].u_lane.window_q[116]`, a cell that the ECO does
  not touch. r12, r13 and r14 did not meet it, and its cause is not known.
- Release 1.0 and 1.1 keep a static drop on VDD of 2.01% (r12 on), up from
  1.59% in r11. The worst node lies at the west end of a rail between
  `u_shot_1` and `u_shot_2`, where the SRAM halos cut two of the channel's
  three M5 straps, and the r12 tree placed a BUFx24 SLVT leaf buffer, a dummy
  load and the vector queue's SRAM clock buffer 4 to 5 um from the one strap
  left (run record r15, section IR drop). The channel still has one strap.
- `signoff`'s DRC samples 66 of the die's 330 windows rather than all of it.
- The SRAM models in `tb/models/` are three near-copies.
- The final stage of 1.1 prints its cell count with the fill that the ECO put
  back (151,826 in r14), not the 50,516 that release 1.0's count compares.

## Hand-off views

`make cfg-hold-views` writes release 1.4's views from its final database into
`build/cfg_hold/views/`, one OpenROAD session per corner, so that no model
mixes corners:

| view | file | committed |
|---|---|---|
| GDS | `build/cfg_hold/final/crabapple_psm.gds` | no |
| LEF abstract | `crabapple_psm.lef` | `views/crabapple_psm.lef` (release 1.0's, which 1.4 must equal) |
| Liberty, SS and FF | `crabapple_psm_SS.lib`, `crabapple_psm_FF.lib` | `views/crabapple_psm_cfg_hold_SS.lib`, `views/crabapple_psm_cfg_hold_FF.lib` |
| netlist | `crabapple_psm.v` | no |
| SPEF at SS and FF | `crabapple_psm_SS.spef`, `crabapple_psm_FF.spef` | no |
| SDC of each mode, written by the tool | `crabapple_psm_func.sdc`, `crabapple_psm_shift.sdc` | no |

The committed LEF and Liberty files are checked by `signoff` (`rebuilt`) to
equal the ones just built. `make cfg-hold-views-check` runs the integration
checks: the LEF against the frozen outline, the pin plan and the GDS, its
obstructions, the ports across netlist, LEF and both Liberty files, the
Liberty's port timing against flat timing of the routed block, and a top of
one block instance timed at both corners (`scripts/check_views.sh`). The
integrator's notes are in `doc/integration.rst`. The views of releases 1.0 to
1.3 stay under `views/` as records.

## Release

No release is signed off. Their notes are in `doc/release_notes.rst`.

Release 1.4 is run r20, built by the flow of commit 0884d23. `signoff run
--release` with its own configuration, from a clean clone of commit 5e1d667
with the lock beside it, on r20's build (4 jobs, 29 min), printed:

    SIGNOFF FAIL crabapple_psm_cfg_hold (not signed off): 29 passed; failed: mutants; not applicable: frozen, antenna, levels, faults

It passed `lock`, `record` (16 of 16), `rebuilt`, `slack`, `clocks` and
`goals`; only `mutants` failed, since the release bars allow nothing open.

Release 1.3 is run r19, released at commit d7c5415. `signoff run --release`
with its own configuration, from a clean checkout of d7c5415 with the lock
beside it, on r19's build, printed:

    SIGNOFF FAIL crabapple_psm_balanced (not signed off): 30 passed; failed: mutants; not applicable: antenna, levels, faults

It passed `lock`, `record` (16 of 16, the row committed at d7c5415),
`rebuilt`, `slack` and `clocks` in both modes at every corner, and the
goals; only `mutants` failed (25 of 30), a row of `signoff/pending`. Short
excerpts of this run are in `runs/r19/` (`scripts/signoff_excerpts.py`).

Release 1.2 is run r16 at commit 8d8cc1f. `signoff run --release` with its own
configuration, from a clean checkout of 8d8cc1f with the lock beside it, on
r16's build, printed:

    SIGNOFF FAIL crabapple_psm_low_power (not signed off): 27 passed; failed: mutants, slack, clocks, record; not applicable: antenna, levels, faults

`record` failed because 1.2's row in `runs/signoff.csv` was written by
`make low-power-signoff-run RECORD=1` beside it and committed after 8d8cc1f. With that row and
1.2's rows of `signoff/pending` committed, `signoff run` with 1.2's
configuration at commit e4da748 on the same build printed:

    SIGNOFF OPEN crabapple_psm_low_power (not signed off): 28 passed; open: mutants, slack, clocks; not applicable: antenna, levels, faults

Release 1.0 is run r12 at commit f27ae86. `signoff run --release` from a
clean checkout of f27ae86, on r12's build, with no lock beside it, printed:

    SIGNOFF FAIL crabapple_psm (not signed off): 28 passed; failed: mutants; not applicable: lock, frozen, antenna, levels, faults

Release 1.1 is run r14 at commit 17841b7. `signoff run --release` with its own
configuration, from a clean checkout of 17841b7 with the locked limits beside it
(so the lock was compared), on r14's build, passed `lock` and `record`
(16 of 16) and printed:

    SIGNOFF FAIL crabapple_psm_edge_flag (not signed off): 29 passed; failed: mutants, goals; not applicable: antenna, levels, faults

The open items, with their figures:

| item | release 1.0 (r12, r13) | release 1.1 (r14) | release 1.2 (r16) | release 1.3 (r19) | release 1.4 (r20) | target |
|---|---|---|---|---|---|---|
| mutants caught | 25 of 30 (83%) | 25 of 30 (83%) | 25 of 30 (83%) | 25 of 30 (83%) | 25 of 30 (83%) | 85% |
| `clk` insertion at the flops, SS | 312.5 ps at most (mean 288.6 ps) | 312.6 ps at most (mean 288.8 ps) | 304.7 ps at most (mean 248.8 ps) | 277.0 ps at most (mean 255.2 ps), met | 272.2 ps at most (mean 245.9 ps), met | below 300 ps, the plan's |
| `clk` skew at the flops, SS | 48.7 ps | 48.8 ps | 88.4 ps | 38.5 ps | 44.0 ps | below 30 ps, the plan's |
| hold at FF and TT | met | met | -24.6 ps (437 endpoints) and -12.2 ps (66) | +2.3 ps and +6.9 ps, met | +1.2 ps and +7.1 ps, met | at least 0 |
| clock slew at the register pins, TT | 50.6 ps | 50.6 ps | 63.2 ps (3 pins) | 44.7 ps, met | 45.2 ps, met | at most 60 ps |
| hold buffers | 2,008 | 2,010 | 2,051 | 440, met | 579, met | at most 1,000 (1.2) |
| cells added by the ECO | not an ECO | 185 | not an ECO | not an ECO | not an ECO | at most 174, twice the estimate |
| cells resized by the ECO | not an ECO | 5 | not an ECO | not an ECO | not an ECO | at most 0, twice the estimate |
| nets rerouted by the ECO | not an ECO | 1,450 | not an ECO | not an ECO | not an ECO | at most 446, twice the estimate |

The release run compares a run's figures with `runs/signoff.csv` and refuses
`--record`, so it runs on its own from a clean checkout, on a build made from
that commit:

    signoff run signoff/crabapple_psm.toml --release -D build=$PWD/build/crabapple_psm -j 4 --out build/release
    signoff run signoff/crabapple_psm_edge_flag.toml --release -D build=$PWD/build/edge_flag -D start=$PWD/build/crabapple_psm -j 4 --out build/release_1.1
    signoff run signoff/crabapple_psm_low_power.toml --release -D build=$PWD/build/low_power -D start=$PWD/build/edge_flag -D source=$PWD/build/edge_flag/source -j 4 --out build/release_1.2
    signoff run signoff/crabapple_psm_balanced.toml --release -D build=$PWD/build/balanced -D start=$PWD/build/edge_flag -D source=$PWD/build/edge_flag/source -j 4 --out build/release_1.3
    signoff run signoff/crabapple_psm_cfg_hold.toml --release -D build=$PWD/build/cfg_hold -D start=$PWD/build/cfg_hold_start -D source=$PWD/build/cfg_hold/source -j 4 --out build/release_1.4

## Documents

- `doc/plan.rst`: the design specification with floorplan and clocking
- `doc/interface.rst`: ports, beat formats, registers and reset behaviour
- `doc/design_review.rst`: review findings and the runs that cover them
- `doc/integration.rst`: notes for chip integration
- `doc/release_notes.rst`: what each release holds and its sign-off verdict

## Building and testing

Tools: the machine's `signoff` command (the project's sign-off; only
SIGNOFF PASS is signed off), Yosys with read_slang, OpenROAD, Verilator 5,
Icarus Verilog 13, KLayout with its Python module, Python 3, and the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

The test command, which CI runs through `.ci/run`:

    make ci

It runs, in one lane, `signoff run --only lock,design,bench,coverage,mutants`
on release 1.0's configuration, the four-state reset check in Icarus on
release 1.0's RTL and on release 1.4's patched copy, the same `signoff run`
(without `lock`) on release 1.4's configuration and copy, and the cut request
test on a copy without the bridge's mend, which must fail there (`make
cfg-hold-unmended-bench`). In another lane it builds release 1.4's synthesis,
floorplan, power grid and placement. On the placed database it then runs
`signoff run --early` and the floorplan check, which holds the placement and
the flow's scan settings to the floorplan and scan targets, beside the early
group of `tests/checks/run.sh`, which plants a bad input for each of the
project's own checks (two bad scan settings among them) and requires each
check to fail on it. A run of `.ci/run` from a clean clone of commit 5e1d667
passed 11 of 11 steps in 17 minutes (`make ci` 989 s), with an empty HOME,
at lower priority beside a sign-off run. CI covers release 1.4's flow to placement
and function, and release 1.0's function; 1.4's layout is checked by `make
signoff`.

`make signoff` rebuilds every stage of release 1.4 whose inputs changed, up to
the GDS and the hand-off views, runs `signoff run` on its configuration in
one lane and the project's own checks beside it: the scan shift simulation
through every chain, the four-state reset check, the Vt mix, the floorplan
rules on the final database, utilization, the register file's read-port
slack, the integration checks of the views, clock insertion and skew, the
hold buffer count, the router's markers of the ECO route and of the hold
ECO's route against what each changed, the clock network against its snapshot after the global route
stage's balance, and the final group of bad-input cases. `make signoff
RECORD=1` also renews 1.4's row of `runs/signoff.csv`. From an empty build its stages took 2 h 41 min in
run r20 (route 56 min, ECO 42 min, hold ECO 19 min), made by several makes
with the global route stage run twice, and the sign-off lanes 31 min, so a
whole `make signoff` from an empty build is estimated at about 3 h 15 min; it
has not been run as one command.
`make earlier-signoff` keeps the lanes that built and signed off releases
1.0, 1.1 and 1.3, and `make low-power-signoff` those of 1.2.

Stages: `make synth`, `floorplan`, `pdn`, `place`, `stitch`, `cts`, `grt`,
`route`, `eco`, `final` and `views`, one database per stage under
`build/crabapple_psm/`, and for release 1.1 `make edge-flag-source` (the
patched copy), `edge-flag-synth`, `edge-flag-eco`, `edge-flag-final` and
`edge-flag-views` under `build/edge_flag/`, with `edge-flag-*` targets for
its checks, and for release 1.2 `make low-power-cts`, `low-power-grt`,
`low-power-route`, `low-power-eco`, `low-power-final` and `low-power-views`
under `build/low_power/`, with `low-power-*` targets for its checks, and for
release 1.3 `make balanced-cts`, `balanced-grt`, `balanced-route`,
`balanced-eco`, `balanced-final` and `balanced-views` under `build/balanced/`,
with `balanced-*` targets for its checks and `make balanced-estimates` for the
plan's figures on the global route database. Release 1.4 makes `make
cfg-hold-source` (its patched copy), `cfg-hold-start` (release 1.0's stages
to global route under `build/cfg_hold_start/`) and release 1.3's stages and
checks under `build/cfg_hold/` as `cfg-hold-cts`, `cfg-hold-grt`,
`cfg-hold-route`, `cfg-hold-eco`, `cfg-hold-hold-eco` (the hold ECO, 1.4's
own), `cfg-hold-final` and `cfg-hold-views`, with `cfg-hold-estimates` and
the checks. A stage reruns when the content of its inputs changes:
its script, every flow file that the script sources, and the previous stage.
The ECO stage repairs what the extracted route still misses and routes only
what it changed; with nothing to repair it saves the routed database as it is.
Other targets: `make scan-check`, `clock-report`, `vt-mix`, `rf-port-slack`,
`check-final` and `views-check` on the final database, `make cases`
(regenerates `tests/cases/` from the model), `make utilization`, `make picture`
(the placed database).

# Crabapple-PSM

Crabapple-PSM is the four-shot pixel-shift merge engine of a mirrorless camera
processor. It takes four Bayer shots of 14-bit samples, each shifted by one
pixel, aligns shots 1 to 3 to shot 0 by a SAD block search on a binned luma
proxy (seven lanes over ±3 binned samples), and realigns every output site from
all four shots into full R, G and B. It is one flat ASAP7 hard macro,
`crabapple_psm`, with seven SRAM macros, aimed at 1.06 GHz (943 ps) at SS
0.63 V 100 C with hold met at FF.

![Layout](doc/images/crabapple_psm_routed.png)

Final layout of run r08 (commit 315fc5c), drawn from its final DEF by
`scripts/routed_picture.py`: the seven SRAMs (luma buffers north-west, shot
buffers east, the vector queue south), the monitor keep-out in the south-east
corner, the pin edges of each interface, and the standard cells shaded by the
unit they belong to.

**Status: not signed off.** The RTL is frozen at commit a248ca1, with the
outline and pins. Run r08 rebuilt the whole flow from synthesis at commit
315fc5c, and its `make signoff` ended with SIGNOFF FAIL: slack failed by
0.26 ps of hold on one endpoint, clocks by 7 clock pins over the slew limit at
TT, and mutants are open. Run r09 (flow 5bbf8bb, views 39f1bb8) repaired both
in the ECO stage on r08's route, and its `make signoff RECORD=1` recorded hold
+2.6 ps at FF and setup +27.9 ps at SS (`runs/signoff.csv`, commit 833c946).
The machine was then replaced, and r09's build folder, verdict and reports
were lost before they were read. Run r10 rebuilt the flow from synthesis on
the new machine at commit 39f1bb8 and reached the end of detailed route with
r08's figures exactly (setup +27.2 ps, hold -5.3 ps before the ECO, no router
violation); its ECO, views and sign-off did not fit in the session, so
release 1.0 waits for them.

## Targets and results

Figures are at SS (0.63 V, 100 C) for setup and FF (0.77 V, 0 C) for hold,
with 5% OCV, from `signoff` on extracted parasitics, in the whole `make
signoff` of run r08 (commit 315fc5c), unless the row says otherwise. Rows
marked r09 come from r09's recorded figures (`runs/signoff.csv`), the only part
of its sign-off that survived. "r08
build" marks the project's own scripts in the same `make signoff`.

| target (the specification's) | measured | run, commit |
|---|---|---|
| core clock 943 ps at SS, 28 ps setup uncertainty | setup WNS +27.9 ps (r09); r08: +27.8 ps in func mode, +814.8 ps in shift mode | r09, 5bbf8bb; r08, 315fc5c |
| hold at FF, 8 ps uncertainty | +2.6 ps, the worst hold slack that r09's sign-off recorded; r08 missed by 0.26 ps on one scan input | r09, 5bbf8bb |
| slew 200 ps, capacitance, fanout, port buffers | no pin over at any corner, every port buffered (27 slew pins and 15 bare ports in r07) | r08, 315fc5c |
| clock slew 60 ps | r08: 7 clock pins of one gated leaf at 68.3 ps at TT (missed, listed); SS and FF pass. r09 buffered that leaf in its ECO; no sign-off figure of it survived | r08, 315fc5c |
| clock insertion below 300 ps, skew below 30 ps at SS | 287.1 to 351.7 ps at the flops (mean 317.3 ps), spread 64.6 ps, SRAM clock pins 214 to 253 ps, `scripts/clock_report.tcl` (missed, listed) | r08 build, 315fc5c |
| port registers near the mean clock arrival | within 22.1 ps of the mean at SS (`clocks` port skew passes) | r08, 315fc5c |
| static IR drop within 3% per rail | 1.80% (12.6 mV), fed at the M9 pin straps | r08, 315fc5c |
| power of the sustained workload | 65.5 mW, of which 43.5 mW the SRAMs at the specification's figures | r08, 315fc5c |
| DRC, LVS, routing | 0 markers beyond a stock block's rules (66 of 330 windows), LVS and routing pass, 0 router violations | r08, 315fc5c |
| bench matches the bit-exact model | 16 of 16 items, all 12 runs, on RTL and on the synthesized and final netlists | r08, 315fc5c |
| sustained rate, 192 cycles per tile or fewer | 174 cycles per tile | r08, 315fc5c |
| coverage 90% of lines and branches | 100% of lines, 98.9% of branches | r08, 315fc5c |
| mutants: 85% of 30, 70% of 20 in control | 83% (25 of 30, open, listed), 90% (18 of 20) | r08, 315fc5c |
| equivalence and structure | final netlist equals the synthesized one and the RTL; crossings pass | r08, 315fc5c |
| planned size about 51,000 cells | 40,776 logic cells synthesized (`size`: at most 76,500); 51,462 placed cells after the ECO | r08, 315fc5c |
| outline 1.5:1 at 48% starting utilization | 219.51 x 146.34 um die, 47.8% at sizing, 50.2% at the floorplan, 54.6% routed | r08, 315fc5c |
| SLVT at most 32% of cells | 3.3% (1,715 of 51,462), `scripts/vt_mix.tcl` | r08 build, 315fc5c |
| register file read in one cycle, no exception | worst port slack +258.5 ps (lane 6), `scripts/rf_port_check.sh` | r08 build, 315fc5c |
| 24 scan chains of at most 450 flops | 22 of 438, one of 424, the `cfg_clk` chain of 65; the shift simulation passes on the final database | r08 build, 315fc5c |
| no unknown control output after reset | Icarus four-state check passes | r08 build, 315fc5c |
| floorplan rules on the final database | 17 of 17 pass (`scripts/check_floorplan.tcl`) | r08 build, 315fc5c |
| hand-off views agree with the plan, the GDS and flat timing | `scripts/check_views.sh` passes; the committed LEF and Liberty equal the built ones (`rebuilt`) | r08 build, 315fc5c |

Run records are in `runs/` (`runs/index.rst` lists every run). Short excerpts
of r08's sign-off reports are in `runs/r08/`: the worst setup and hold path
of each mode and corner, the slew, capacitance and fanout reports, the IR
figures and the check summary, written by `scripts/signoff_excerpts.py`. The
open items are in `signoff/pending`.

## Closed and open

Closed by run r08, each at its cause in the flow that builds the database:

- Port buffers. Every signal port gets a buffer at the floorplan, where its
  pin is placed, and each scan chain starts and ends on a buffer beside its
  pins. Sign-off finds no port without a buffer (15 in r07), and the ECO stage
  found none to add.
- Slew. The reset bypass net that `repair_design` skipped under `scan_mode`'s
  case analysis is repaired now that the flow frees `scan_mode`, the macro
  clock buffers are stronger, and slew is repaired with margins chosen from
  r07's routed slews (15% after the tree, 20% after global route). Sign-off
  finds no slew, capacitance or fanout miss at any corner (27 slew pins in r07).
- The three faults that r07's final stage patched: the grid's M6 landings
  (seven cut rows, 0.534 um), buffers named after their nets, and a net keeping
  a scan output's name. The final stage now changes nothing but fill.
- Each stage hashes only the files that it sources; the stitch and the
  leaf-order restitch share one chain-cutting procedure, which no longer lets a
  chain end on a synchronizer first stage (chain 23 did in r07).
- The ECO stage is in the chain to `final` and routed its real change clean:
  5 hold buffers, 15 nets rerouted, 0 router violations after one incremental
  and six DRC-mode passes.
- The floorplan check runs on the final database in `make signoff`, through
  buffer chains of any length, and its routed-wire rules are seen to fail on a
  bad routed input.
- The hand-off views are built by `make views`, committed under `views/`, and
  checked for integration (`make views-check`, all checks pass on r08).

Open, each in `signoff/pending` with its cause:

- Hold at FF missed by 0.26 ps in r08, because the ECO repaired with no
  margin. r09's ECO repaired to a 3 ps margin and recorded +2.6 ps, so the
  row is removed from `signoff/pending`; no verdict of r09 survived to
  confirm the rest of its sign-off.
- Clock slew at TT: in r08, 7 pins of one gated leaf of the input unit reach
  68.3 ps against 60 ps. r09's ECO buffers every register clock pin over
  55 ps (two leaves), but no sign-off figure of the buffered leaf survived, so
  the row stays open until r10's sign-off.
- Clock insertion and skew against the plan's 300 ps and 30 ps: 287 to 352 ps
  at the flops (mean 317 ps, 344 ps in r07) and a spread of 64.6 ps. SLVT tree
  buffers were the one attempt; the latest leaves are set by a long upper tree
  level and by input-stream leaves strung along the north edge.
- Mutants 25 of 30 against a bar of 26. No test at the ports catches the five
  survivors, and the bench may not reach inside the design (reasons in
  `signoff/pending`).
- Release 1.0 has not been made. r09's database was lost with its machine,
  and its rebuild (r10) did not reach sign-off within the session. With the
  mutants row open, the `--release` verdict cannot be a pass.

Weaknesses known, not yet mended:

- When the ECO reads the routed database again, the router's first pass
  reports about 3,000 M1 and M2 spacing markers far from the changes (2,987 in
  r08's ECO, for 15 rerouted nets, and about 3,000 again in r09's), which its
  DRC-mode passes then clear. The cause is not found, and the ECO took 93
  minutes for 15 nets in r08 and 95 for 35 in r09.
- Each ECO route stops once on DRT-1231 at the scan enable pin of
  `u_search.g_lane[1].u_lane.window_q[116]`, a cell that the ECO does not
  touch, and starts again with its nets unrouted, which costs about 10 minutes.
- A rebuild from an empty build folder takes about five hours, so a release
  run behind it leaves little of a working day.
- `signoff`'s DRC samples windows of the die rather than all of it.
- The SRAM models in `tb/models/` are three near-copies.

## Hand-off views

`make views` writes the views from the final database into
`build/crabapple_psm/views/`, one OpenROAD session per corner, so that no
model mixes corners:

| view | file | committed |
|---|---|---|
| GDS | `build/crabapple_psm/final/crabapple_psm.gds` | no |
| LEF abstract | `crabapple_psm.lef` | `views/crabapple_psm.lef` |
| Liberty, SS and FF | `crabapple_psm_SS.lib`, `crabapple_psm_FF.lib` | `views/` |
| netlist | `crabapple_psm.v` | no |
| SPEF at SS and FF | `crabapple_psm_SS.spef`, `crabapple_psm_FF.spef` | no |
| SDC of each mode, written by the tool | `crabapple_psm_func.sdc`, `crabapple_psm_shift.sdc` | no |

The committed LEF and Liberty files are checked by `signoff` (`rebuilt`) to
equal the ones just built. `make views-check` runs the integration checks:
the LEF against the frozen outline, the pin plan and the GDS, its
obstructions, the ports across netlist, LEF and both Liberty files, the
Liberty's port timing against flat timing of the routed block, and a top of
one block instance timed at both corners (`scripts/check_views.sh`). The
integrator's notes are in `doc/integration.rst`.

## Release

Release 1.0 has not been made. `signoff run --release` compares a run's
figures with `runs/signoff.csv`, which r09's `make signoff RECORD=1` renewed
(commit 833c946), and it refuses `--record`, so the release runs on its own
from a clean checkout of the committed record, on a build rebuilt from that
commit:

    signoff run signoff/crabapple_psm.toml --release -D build=$PWD/build/crabapple_psm -j 4 --out build/release

With the mutants row open, its verdict cannot be a pass.

## Documents

- `doc/plan.rst`: the design specification with floorplan and clocking
- `doc/interface.rst`: ports, beat formats, registers and reset behaviour
- `doc/design_review.rst`: review findings and the runs that cover them
- `doc/integration.rst`: notes for chip integration

## Building and testing

Tools: the machine's `signoff` command (the project's sign-off; only
SIGNOFF PASS is signed off), Yosys with read_slang, OpenROAD, Verilator 5,
Icarus Verilog 13, KLayout with its Python module, Python 3, and the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` and the
four-state reset check in Icarus in one lane, and synthesis, floorplan, power
grid and placement in another. On the placed database it then runs
`signoff run --early` and the floorplan check beside the early group of
`tests/checks/run.sh`, which plants a bad input for each of the project's own
checks and requires each check to fail on it. A run of `.ci/run` from a clean
clone of commit 39f1bb8 passed 11 of 11 steps in 20 minutes, beside the flow's
clock tree and global route.

`make signoff` rebuilds every stage whose inputs changed, up to the GDS and the
hand-off views, and then runs the whole `signoff run` (both modes, SS, TT and
FF) beside the project's own checks: the scan shift simulation through every
chain, the four-state reset check, the Vt mix, the floorplan rules on the
final database, utilization, the register file's read-port slack, the
integration checks of the views, clock insertion and skew, and both groups of
bad-input cases. From an empty build it takes about five hours on 15
cores: 37 minutes up to global route (r10), 2 h 5 min of detailed routing at
12 threads, the ECO stage (93 and 95 minutes in r08 and r09), and the
sign-off run (42 minutes) with the project's checks beside it.
`make signoff RECORD=1` also renews `runs/signoff.csv`.

Stages: `make synth`, `floorplan`, `pdn`, `place`, `stitch`, `cts`, `grt`,
`route`, `eco`, `final` and `views`, one database per stage under
`build/crabapple_psm/`. A stage reruns when the content of its inputs changes:
its script, every flow file that the script sources, and the previous stage.
The ECO stage repairs what the extracted route still misses and routes only
what it changed; with nothing to repair it saves the routed database as it is.
Other targets: `make scan-check`, `clock-report`, `vt-mix`, `rf-port-slack`,
`check-final` and `views-check` on the final database, `make cases`
(regenerates `tests/cases/` from the model), `make utilization`, `make picture`
(the placed database).

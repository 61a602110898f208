# Crabapple-PSM

Crabapple-PSM is the four-shot pixel-shift merge engine of a mirrorless camera
processor. It takes four Bayer shots of 14-bit samples, each shifted by one
pixel, aligns shots 1 to 3 to shot 0 by a SAD block search on a binned luma
proxy (seven lanes over ±3 binned samples), and realigns every output site from
all four shots into full R, G and B. It is one flat ASAP7 hard macro,
`crabapple_psm`, with seven SRAM macros, aimed at 1.06 GHz (943 ps) at SS
0.63 V 100 C with hold met at FF.

![Layout](doc/images/crabapple_psm_routed.png)

Final layout of run r12 (commit f27ae86), drawn from its final DEF by
`scripts/routed_picture.py`: the seven SRAMs (luma buffers north-west, shot
buffers east, the vector queue south), the monitor keep-out in the south-east
corner, the pin edges of each interface, and the standard cells shaded by the
unit they belong to.

**Status: not signed off.** Release 1.0 is made from run r12 at commit
f27ae86. Run r11 rebuilt the whole flow from synthesis on a new machine and
repeated r09's database exactly; r12 took r11's stitched database through a
new clock tree (commit 58f0909), the route, the ECO and sign-off.
`make signoff` ended with SIGNOFF OPEN: every check of `signoff` passes but
mutants, where the testbench catches 25 of 30 against a bar of 26. The
release run (`signoff run --release`) ended with SIGNOFF FAIL on the same
item. Of the project's own checks, all pass but the clock report, which
misses the plan's insertion and skew targets. The RTL is frozen at commit
a248ca1, with the outline and pins.

## Targets and results

Figures are at SS (0.63 V, 100 C) for setup and FF (0.77 V, 0 C) for hold,
with 5% OCV, from `signoff` on extracted parasitics, in the `make signoff` of
run r12 at commit 58f0909. "r12 build" marks the project's own scripts in the
same `make signoff`, except the scan shift check, which ran at f27ae86 once
its testbench had a model of the ICGx4 gate.

| target (the specification's) | measured | run, commit |
|---|---|---|
| core clock 943 ps at SS, 28 ps setup uncertainty | setup WNS +38.1 ps in func mode, +817.9 ps in shift mode | r12, 58f0909 |
| hold at FF, 8 ps uncertainty | +3.7 ps (a scan input of lane 6) | r12, 58f0909 |
| slew 200 ps, capacitance, fanout, port buffers | no pin over at any corner, every port buffered | r12, 58f0909 |
| clock slew 60 ps | 50.6 ps at TT, the worst register clock pin (68.3 ps in r08) | r12, 58f0909 |
| clock insertion below 300 ps, skew below 30 ps at SS | 263.8 to 312.5 ps at the flops (mean 288.6 ps), spread 48.7 ps, SRAM clock pins 203 to 247 ps, `scripts/clock_report.tcl` (missed, listed; r11: 287.1 to 351.7 ps, 64.6 ps) | r12 build, 58f0909 |
| port registers near the mean clock arrival | within 21.2 ps of the mean at SS (`clocks` port skew passes) | r12, 58f0909 |
| static IR drop within 3% per rail | 2.01% (14.1 mV, VDD), 1.80% (VSS), fed at the M9 pin straps | r12, 58f0909 |
| power of the sustained workload | 64.9 mW, of which 43.5 mW the SRAMs at the specification's figures | r12, 58f0909 |
| DRC, LVS, routing | 0 markers beyond a stock block's rules (66 of 330 windows), LVS and routing pass, 0 router violations | r12, 58f0909 |
| bench matches the bit-exact model | 16 of 16 items, all 12 runs, on RTL and on the synthesized and final netlists | r12, 58f0909 |
| sustained rate, 192 cycles per tile or fewer | 174 cycles per tile | r12, 58f0909 |
| coverage 90% of lines and branches | 100% of lines, 98.9% of branches | r12, 58f0909 |
| mutants: 85% of 30, 70% of 20 in control | 83% (25 of 30, open, listed), 90% (18 of 20) | r12, 58f0909 |
| equivalence and structure | final netlist equals the synthesized one and the RTL; crossings pass | r12, 58f0909 |
| planned size about 51,000 cells | 40,776 logic cells synthesized (`size`: at most 76,500); 50,516 placed cells after the ECO | r12, 58f0909 |
| outline 1.5:1 at 48% starting utilization | 219.51 x 146.34 um die, 47.8% at sizing, 54.3% routed | r12, 58f0909 |
| SLVT at most 32% of cells | 3.3% (1,668 of 50,516), `scripts/vt_mix.tcl` | r12 build, 58f0909 |
| register file read in one cycle, no exception | worst port slack +250.0 ps (lane 6), `scripts/rf_port_check.sh` | r12 build, 58f0909 |
| 24 scan chains of at most 450 flops | 22 of 438, one of 424, the `cfg_clk` chain of 65; the shift simulation passes on the final database | r12 build, f27ae86 |
| no unknown control output after reset | Icarus four-state check passes | r12 build, 58f0909 |
| floorplan rules on the final database | 17 of 17 pass (`scripts/check_floorplan.tcl`) | r12 build, 58f0909 |
| hand-off views agree with the plan, the GDS and flat timing | `scripts/check_views.sh` passes; the committed LEF and Liberty equal the built ones (`rebuilt`) | r12 build, 58f0909 |

Run records are in `runs/` (`runs/index.rst` lists every run). Short excerpts
of r12's sign-off reports are in `runs/r12/`, and of r11's in `runs/r11/`:
the worst setup and hold path of each mode and corner, the slew, capacitance
and fanout reports, the IR figures and the check summary, written by
`scripts/signoff_excerpts.py`. The open items are in `signoff/pending`.

## Closed and open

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

Open, each in `signoff/pending` with its cause:

- Mutants 25 of 30 against a bar of 26. No test at the ports catches the five
  survivors, and the bench may not reach inside the design (reasons in
  `signoff/pending`). This item alone keeps `signoff` from a pass.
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

Weaknesses known, not yet mended:

- When the ECO reads the routed database again, the router's first pass
  reports 2,000 to 3,000 M1 and M2 spacing markers far from the changes
  (2,987 in r08, 3,003 in r11, 2,131 in r12, for 14 to 35 rerouted nets),
  which its DRC-mode passes then clear. The cause is not found. The router's `check_drc` on the routed
  database, started once to tell whether the markers are already in it, took
  32 GB beside the ECO's 24 GB route, so the kernel stopped the ECO and the
  check was stopped unfinished (record of r11).
- The ECO routes of r08 to r11 stopped once on DRT-1231 at the scan enable
  pin of `u_search.g_lane[1].u_lane.window_q[116]`, a cell that the ECO does
  not touch, and started again with its nets unrouted. The ECO of r12 did not
  meet it, and the cause is not known.
- The clock tree and global route stages of r12 ran at 3 threads rather than
  the pinned 8. The clock stage of r11 gave the same report at both counts,
  but r12 has not been rebuilt at the pinned counts.
- The static drop on VDD rose from 1.59% (r11) to 2.01% in r12, worst at a
  dummy load of the clock tree. It is within the 3% limit, and its cause was
  not traced.
- `signoff`'s DRC samples 66 of the die's 330 windows rather than all of it.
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

Release 1.0 is run r12 at commit f27ae86, and it is **not signed off**. Its
notes are in `doc/release_notes.rst`. `signoff run --release` from a clean
checkout of f27ae86, on r12's build, printed:

    SIGNOFF FAIL crabapple_psm (not signed off): 28 passed; failed: mutants; not applicable: lock, frozen, antenna, levels, faults

The open items, with their figures:

| item | r12 | target |
|---|---|---|
| mutants caught | 25 of 30 (83%) | 85% |
| `clk` insertion at the flops, SS | 312.5 ps at most (mean 288.6 ps) | below 300 ps, the plan's |
| `clk` skew at the flops, SS | 48.7 ps | below 30 ps, the plan's |

The release run compares a run's figures with `runs/signoff.csv` and refuses
`--record`, so it runs on its own from a clean checkout, on a build made from
that commit:

    signoff run signoff/crabapple_psm.toml --release -D build=$PWD/build/crabapple_psm -j 4 --out build/release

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

It runs `signoff run --only lock,design,bench,coverage,mutants` and the
four-state reset check in Icarus in one lane, and synthesis, floorplan, power
grid and placement in another. On the placed database it then runs
`signoff run --early` and the floorplan check beside the early group of
`tests/checks/run.sh`, which plants a bad input for each of the project's own
checks and requires each check to fail on it. A run of `.ci/run` from a clean
clone of commit a67e08a passed 11 of 11 steps in 9 minutes, beside the
release run of `signoff`.

`make signoff` rebuilds every stage whose inputs changed, up to the GDS and the
hand-off views, and then runs the whole `signoff run` (both modes, SS, TT and
FF) beside the project's own checks: the scan shift simulation through every
chain, the four-state reset check, the Vt mix, the floorplan rules on the
final database, utilization, the register file's read-port slack, the
integration checks of the views, clock insertion and skew, and both groups of
bad-input cases. From an empty build, r11 took 100 minutes up to the views
on a 15-core machine (17 minutes up to global route, 42 of detailed routing at
12 threads, 37 of ECO), then 24 minutes of sign-off with the project's checks
beside it. The same run took about five hours on the machine before.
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

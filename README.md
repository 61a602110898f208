# Crabapple-PSM

Crabapple-PSM is the four-shot pixel-shift merge engine of a mirrorless camera
processor. It takes four Bayer shots of 14-bit samples, each shifted by one
pixel, aligns shots 1 to 3 to shot 0 by a SAD block search on a binned luma
proxy (seven lanes over ±3 binned samples), and realigns every output site from
all four shots into full R, G and B. It is one flat ASAP7 hard macro,
`crabapple_psm`, with seven SRAM macros, aimed at 1.06 GHz (943 ps) at SS
0.63 V 100 C with hold met at FF.

![Routed layout](doc/images/crabapple_psm_routed.png)

Routed and filled layout of run r07 (commit ab4804e), metal M2 to M9 drawn
from its GDS by `scripts/routed_picture.py` (commit 4de0f95): the M9
(dark, vertical) and M8 (grey, horizontal) supply mesh over the signal routing,
the SRAMs as the open areas of M5 straps (luma buffers north-west, shot
buffers east), and the monitor keep-out free of M2 to M4 in the south-east.

**Status: not signed off.** The RTL is frozen at commit a248ca1, and the
outline and pins with it (design specification, section RTL freeze). The whole
flow runs from RTL to GDS and hand-off views, and one whole `make signoff`
(run r07, commit ab4804e) ended with SIGNOFF FAIL: 25 checks passed, slack and
electrical failed, mutants are open. The shift-mode hold misses are cleared by
a constraint fix after that run (checked with `signoff run --only slack`); the
slew and port-buffer misses wait for the ECO stage, whose route has not
completed yet (runs r07a, r07b).

## Targets and results

Figures are at SS (0.63 V, 100 C) for setup and FF (0.77 V, 0 C) for hold,
with 5% OCV, from `signoff` on extracted parasitics unless the row says
otherwise.

| target (the specification's) | measured | run, commit |
|---|---|---|
| core clock 943 ps at SS, 28 ps setup uncertainty | setup WNS +24.9 ps, func mode; +811 ps in shift mode | r07, ab4804e |
| hold at FF, 8 ps uncertainty | func: +1.8 ps at FF, +5.8 ps at TT, +10.1 ps at SS. shift: -91.7 ps at SS on `rst_n` into its synchronizer (missed in r07); all 36 slack items pass with the corrected shift constraints (shift hold +1.8 ps at FF) | r07, ab4804e; `signoff run --only slack` with the constraints of db4fbac |
| slew 200 ps, port buffers | 27 pins over at SS (worst 418.6 ps), 15 ports without a buffer (missed, listed) | r07, ab4804e |
| clock insertion below 300 ps, skew below 30 ps at SS | 323 to 376 ps at the flops (mean 344 ps), skew 52.7 ps, SRAM clock pins 263 to 314 ps, `scripts/clock_report.tcl` on the extracted final database; `signoff` gives the same mean and skew (missed, listed) | r07, r07 build |
| port registers near the mean clock arrival | within 25.5 ps (`clocks` passes) | r07 |
| static IR drop within 3% per rail | 1.79% (12.5 mV), fed at the M9 pin straps | r07 |
| power of the sustained workload | 63.4 mW, of which 43.5 mW the SRAMs at the specification's figures | r07 |
| DRC, LVS, routing | 0 markers beyond a stock block's rules (66 of 330 windows), LVS and routing pass, 0 router violations | r07 |
| bench matches the bit-exact model | 16 of 16 items, all 12 runs, on RTL and on the synthesized and final netlists | r07 |
| sustained rate, 192 cycles per tile or fewer | 174 cycles per tile; 168 inside a band | r07 |
| coverage 90% of lines and branches | 100% of lines, 98.9% of branches | r07 |
| mutants: 85% of 30, 70% of 20 in control | 83% (25 of 30, open, listed), 90% (18 of 20) | r07 |
| equivalence and structure | final netlist equals the synthesized one and the RTL; crossings pass | r07 |
| planned size about 51,000 cells | 40,776 logic cells synthesized; 51,772 placed cells after route (3,686 of them hold buffers), 96,350 fill cells | r07 |
| outline 1.5:1 at 48% starting utilization | 219.51 x 146.34 um die, 47.8% at sizing, 50.1% at the floorplan, 54.6% routed | r07 |
| SLVT at most 32% of cells | 0.7% (383 of 51,772), `scripts/vt_mix.tcl` | r07 build |
| register file read in one cycle, no exception | worst port slack +177.7 ps (lane 1), 93.4 to 101.1 um2 per port, `scripts/rf_port_check.sh` | r07 build |
| 24 scan chains of at most 450 flops | 22 of 438, one of 424, the `cfg_clk` chain of 65; the shift simulation passes on the final database | r07 build |
| no unknown control output after reset | Icarus four-state check passes (1,082 `clk` and 204 `cfg_clk` edges) | r07 build |

"r07 build" marks the project's own scripts, run by the same `make signoff`
on the final database of that run.

Run records are in `runs/`, the open items in `signoff/pending`.

### Open

- Slew (27 pins) and port buffers (15 ports), from r07. The ECO stage
  (`make eco`) adds them, with setup and hold repair on the extracted wires,
  but its first run stopped with 744,269 router markers (r07a), and its second
  left 3,230 after its first pass, 2,258 of them M1 spacing around the cells it
  placed, and was stopped (r07b). It stays out of the chain to `final`.
- Clock insertion and skew against the plan's 300 ps and 30 ps.
- Mutants 25 of 30 against a bar of 26; the five survivors are equivalent at
  the ports as far as the specification goes (reasons in `signoff/pending`).
- The locked limits give `cells = 102000` where the requirements plan 51,000
  (`planned_cells` in `signoff/pending`).
- The floorplan check (`scripts/check_floorplan.tcl`) runs on the placed
  database. On the routed one its port-register walk, which follows at most
  three cells, stops in the hold-buffer chains on the inputs (286 ports). Its
  rules on routed wires pass there but have not been shown failing on a bad
  routed input.

### Weaknesses known, not yet mended

- Three faults are repaired in the final stage instead of where they arise,
  because mending them at the source reruns the flow from the power grid or
  the scan stitch: the grid's M5 to M8 stacks land on 1.6 um of M6
  (`flow/crabapple_psm/pdn.tcl`), the restitched chains leave a net with a
  scan output's name (`flow/lib/chains.tcl`), and `insert_buffer` gives a
  buffer its net's name (`flow/lib/closure.tcl`).
- Each late stage hashes the whole closure library, so any edit there reruns
  the flow from the scan stitch.
- `flow/lib/chains.tcl` repeats the chain-cutting loop of
  `flow/lib/scan.tcl`; the SRAM models in `tb/models/` are three near-copies.
- `signoff`'s DRC ran on 66 of the die's 330 windows.

## Documents

- `doc/plan.rst`: the specification with floorplan and clocking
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

It runs `signoff run --only lock,design,bench,coverage,mutants`, the four-state reset
check in Icarus, synthesis, floorplan, power grid and placement,
`signoff run --early` on the placed database, the floorplan check, and the
early group of `tests/checks/run.sh`, which plants a bad input for each of the
project's own checks and requires each check to fail on it. It takes about 30
minutes on eight threads.

`make signoff` rebuilds every stage whose inputs changed, up to the GDS and the
hand-off views, and then runs the whole `signoff run` (both modes, SS, TT and
FF) and the project's own checks: the scan shift simulation through every
chain, the four-state reset check, the Vt mix, the floorplan rules and
utilization, the register file's read-port slack, the cell count against the
plan, clock insertion and skew, and both groups of bad-input cases. From a
clean checkout it takes about five hours on 15 cores, most of it in detailed
routing (12 threads, 2 h 11 min in run r06) and the sign-off run (52 minutes).
`make signoff RECORD=1` also renews `runs/signoff.csv`.

Stages: `make synth`, `floorplan`, `pdn`, `place`, `stitch`, `cts`, `grt`,
`route`, `final` and `views`, one database per stage under
`build/crabapple_psm/`, each rerun when the content of its inputs changes.
`make eco` runs the ECO stage on the routed database; it is not yet in the
chain to `final`. Other targets: `make scan-check`, `clock-report`, `vt-mix`,
`rf-port-slack` and `cell-count` on the final database, `make cases`
(regenerates `tests/cases/` from the model), `make utilization`, `make picture`
(the placed database).

# dmfb

dmfb is the probabilistic-shaping distribution matcher and frame builder for
one DAC lane of a 128-GBd coherent DSP. It takes client bits on a 256-bit
valid/ready port, maps them to PAM-8 amplitudes with 16 table-lookup matchers,
sends the labels to the chip's FEC encoder, merges the returned signs with
pilots and a subframe header, and drives 128 DAC codes per cycle into the
converter team's DAC front-end macro. It is one flat level in ASAP7 at
1.0 GHz, with 16 table SRAMs, 2 staging SRAMs and the DAC macro.

<img src="doc/images/routed.png" width="480" alt="dmfb after routing">

*Routed layout of run S3, drawn by `flow/picture.tcl`: table SRAM pairs
in a north and a south row, staging SRAMs north-east, the DAC macro on the
east edge. The placement alone is in `doc/images/placed.png`.*

**dmfb is not signed off.** The last whole runs of the sign-off command
(S3, and S4 from a clean checkout with the same figures) pass every check
except two that the command can't judge on this design, both listed with a `tool:` reason in `signoff/pending` and each
covered by a smaller check of the project's own (see below). Its verdict is
therefore SIGNOFF OPEN, not SIGNOFF PASS.

The RTL is frozen as committed in 3a162ec. Later RTL changes need a reason
from a report, a review or a failing test.

## Targets and results

Figures are from run S3 (the flow and sign-off of commit 41b1909) unless the
row says otherwise; the runs are described in [runs/runs.rst](runs/runs.rst).
Timing is sign-off's, on extracted parasitics with 5% OCV and the
specification's uncertainty, in both modes at SS, TT and FF.

| target | limit | measured | status |
|---|---|---|---|
| core clock, setup | 1.0 GHz at SS | worst slack +50.9 ps (SS), +232 ps (TT), +286 ps (FF) | met |
| AXI clock | 500 MHz, synchronous 2:1 | timed with the core clock in the same runs | met |
| hold | 8 ps uncertainty, SS and FF | worst slack +5.7 ps (FF), +20.1 ps (SS) | met |
| scan shift | 100 MHz, 16 chains | setup +910 ps, hold +5.7 ps; shift simulation of the routed netlist passes | met |
| E1: DAC data pins | setup and hold, every mode and corner | no slack item fails in func or shift at SS, TT or FF | met |
| E2: clock insertion | at most 350 ps | clk 221.5 ps, axi_clk 186.4 ps at SS | met |
| E2: clock skew | at most 80 ps | clk 49.6 ps, axi_clk 2.2 ps at SS | met |
| E2: DAC capture point | inside the register window | 110.6 + 80 = 190.6 ps in [171.9, 221.5] at SS; also inside at TT and FF | met |
| E2: static drop per rail | at most 3% | 1.19% on VDD, 0.60% on VSS | met (estimate: SRAM views are typical only) |
| E2: static drop at the DAC pins | at most 2% | 1.19% on VDD, 0.60% on VSS | met (estimate) |
| E3: symbols per matcher and cycle | at least 8 | 8.0 in the testbench's workload run | met |
| cells | about 33,000 (corrected from 50,000 after trial synthesis), at most 66,000 | 33,113 after synthesis, 39,382 placed and routed (fill aside) | met (`MATCHERS` = 16, the largest allowed; no logic added to reach a size) |
| SLVT share | at most 25% of cells | 1.3% | met |
| outline | rectangle, width/height 1.0 to 1.3 | core 213.4 x 168.5 um (1.267), die 217.7 x 172.8 um | met |
| starting utilization | 46% | 46.3% | met |
| routing layers | signals M1 to M7, power M8 and M9 | signal wires on M2 to M7; grid straps on M8 and M9 | met |
| routing | no violation | 0 router violations, 0 DRC markers in the windows the deck ran | met (see below) |
| port budgets | 450 ps west, 500/550 ps north, 800 and 500 ps south | in the SDC against the mean register arrival; port register skew at most 20 ps | met |
| power | none given | 162 mW at TT over the workload, 154 mW of it the macros' assumed figures | estimate |

## What is open

- `dmfb:mutants` (tool): the command's mutant check reads the RTL through
  Yosys, whose clean-up removes the DAC front-end instance (a black box with
  inputs only), so every DAC comparison of the testbench fails before any
  mutant is drawn. `make mutants-standin` stands in: the same check on the
  same runs with only the DAC comparisons left out. It catches 30 of 30 mutants
  and 20 of 20 in control logic. Mutants whose effect shows only at the DAC
  pins would not be caught by it; none was drawn.
- `dmfb:rtl:macros` (tool): the command's RTL comparison reads the RTL the same
  way and loses the DAC, the staging SRAMs and every register that feeds only
  the DAC, so it compares 5,138 of 7,492 registers. `make equiv-final` proves
  the routed netlist equal to the RTL with the macros compared at their pins,
  and the command's own equiv check proves the routed netlist equal to the
  synthesized one.
- The DRC deck ran on 80 of the die's 396 windows, which the command draws;
  the other windows were not checked by that run.
- Drop, power and the SRAM timing rest on the kit's typical-only SRAM views and
  the macros' assumed power, so those figures are estimates.
- The platform ships no layout of the fakeram SRAMs, and the DAC macro has
  none, so the GDS holds them as empty cells and sign-off takes them as black
  boxes by their LEF pins.
- The clock trunks get double spacing but not double width: ASAP7's width
  table on M4 to M7 jumps from 0.024 to 0.12 um, and the router tapered a
  doubled width in a trial.

Weaknesses found along the way and not settled:

- A review of the rate controller's idle flag reasoned that `STATUS.idle`
  could read 1 for one cycle when framing starts at the same edge as a write
  that clears `CTRL.enable`. A scratch probe of the rate controller alone,
  clearing the enable at each edge from one before to three after the
  starting strobe, found no cycle with idle high while framing, but the
  testbench has no directed run for that exact edge.
- With the default draw the mutant stand-in leaves no survivor; other draws
  (seeds 2 to 4) leave five, of which three only take a reset from a flag
  whose users are reset anyway or add loads behind a clock gate, and two need
  timing that the specification does not fix (a register read's exact edge,
  an address register loaded every cycle).
- A table access with a matcher index of 16 or more can't be made with 16
  matchers, so its SLVERR is untested.
- The setup repair at detailed placement swings by tens of picoseconds with
  small changes upstream (its area pass is accepted or not); the routed
  result has stayed above +40 ps.

## Using the repository

The test command, which CI runs, is

    make ci

It runs the model tests, `signoff run --only lock,design,bench,coverage,mutants`,
synthesis and the layout flow through detailed placement with scan stitching
and its gate checks (SDC queries that match nothing, unconstrained endpoints,
illegal macros, unconnected supplies), the floorplan and scan chain check with
their bad cases, the scan shift simulation, the DAC views check, equivalence
of the placed netlist with the RTL, `signoff run --early` on the placed DEF,
the four-state check after reset with its bad case, the bad cases of the
clock report and of the final checks, and the mutant stand-in. It takes
about 5 minutes on 8 threads.

`make signoff` rebuilds everything from a clean checkout to GDS, runs the
sign-off command and then the project's own checks of what it doesn't
measure (clock report at three corners, SLVT share and DAC pin drop, scan
shift of the routed netlist, equivalence of the routed netlist, floorplan
check, four-state check, mutant stand-in), and writes the hand-off views
(GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC) into
`build/handoff`. It took 16.5 minutes on 8 threads (run S4).

The project needs the machine's `signoff` command (the sign-off), the team's
synthesis, layout, simulation and equivalence tools (named with their versions
and steps in [tools/README.rst](tools/README.rst)), OpenROAD, Verilator, the
KLayout Python module, the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME`, and Python 3 with pytest. `build/` holds every generated file
and is not committed.

| folder | contents |
|---|---|
| `doc/` | specification, interface, physical design, integration notes, design review |
| `model/` | cycle-level reference model and the vector case generator |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking testbench and the four-state check |
| `tests/` | model tests, vector cases (generated by `model/gen_cases.py`), the scan shift bench, bad inputs of the project's own checks |
| `views/` | DAC macro views (generated by `views/gen_dac_views.py`) and simulation models |
| `constraints/` | SDC by mode |
| `flow/` | one layout script per stage |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, the locked limits and the open items |
| `tools/` | everything that names the team's tools |
| `runs/` | the runs table, records and report excerpts |

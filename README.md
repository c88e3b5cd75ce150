# dmfb

dmfb is the probabilistic-shaping distribution matcher and frame builder for
one DAC lane of a 128-GBd coherent DSP. It takes client bits on a 256-bit
valid/ready port, maps them to PAM-8 amplitudes with 16 table-lookup matchers,
sends the labels to the chip's FEC encoder, merges the returned signs with
pilots and a subframe header, and drives 128 DAC codes per cycle into the
converter team's DAC front-end macro. It is one flat level in ASAP7 at
1.0 GHz, with 16 table SRAMs, 2 staging SRAMs and the DAC macro. Release
2.0 is its 1.2 GHz grade in the same outline, release 1.2 a 1.0 GHz
layout with spare cells, on which release 1.1's function is made in metal
only, release 3.0 release 1.1's function with spare cells in a die 18%
smaller, release 4.0 release 3.0 with two parity bits on every table
word, in a die 15% smaller than 1.0's, and release 4.1, the delivered
design, release 4.0 with the first beat of a run carrying no more unshaped
bits than it has data lanes.

<img src="doc/images/routed.png" width="480" alt="dmfb after routing">

*Routed layout of release 1.0 (runs S7 and S8), drawn by `flow/picture.tcl`: table SRAM pairs
in a north and a south row, staging SRAMs north-east, the DAC macro on the
east edge. The placement alone is in `doc/images/placed.png`, and the routed layout of release 1.1, the same layout with the ECO, in `doc/images/routed_1_1.png` (drawn from the layout of 003b607, which run S9 rebuilt), that of release 2.0 in `doc/images/routed_2_0.png` (run F5), that of release 1.2 in `doc/images/routed_1_2.png` (run V6, the layout that run S12 rebuilt byte for byte), that of release 3.0 in `doc/images/routed_3_0.png` at the scale of this picture (run C2, the layout that runs S13 and S14 rebuilt), that of release 4.0 in `doc/images/routed_4_0.png` at the same scale (run J6), that of release 4.1 in `doc/images/routed_4_1.png` at the same scale (run J8), and the 1.2 base with its spare groups and the spares that release 1.2 uses in `doc/spares_1_2_base.png` (`make picture-spares`).*

| release | commit | what it is | last whole run | verdict |
|---|---|---|---|---|
| 1.0 | a95e44e | the block at 1.0 GHz | S20 | SIGNOFF OPEN, `mutants` tool row alone |
| 1.1 | 003b607 | `IDLE_ODD` by ECO on 1.0's layout | S20 | SIGNOFF OPEN, `mutants` tool row alone |
| 2.0 | 37b00d2 | release 1.1's function at 1.2 GHz | S20 | SIGNOFF OPEN, `mutants` tool row alone |
| 1.2 base and 1.2 | f4d6eb1 | spare cells, and 1.1's function on them in metal | S20 | SIGNOFF OPEN, `mutants` tool row alone |
| 3.0 | a89d639 | 1.1's function with spares in a smaller die | S20 | SIGNOFF OPEN, `mutants` tool row alone |
| 4.0 | 209cad4 | 3.0 with table parity and 34-bit table SRAMs | S20 | SIGNOFF OPEN, `mutants` tool row alone |
| 4.1 | c41ed0a | 4.0 with the first beat's unshaped bits bounded by its data lanes | S20 | SIGNOFF OPEN, `mutants` tool row alone |

Releases 1.0 to 4.0 are kept unchanged as history, and every one of them
has a fault that 4.1 mends: the first cycle of a framing run takes all
`U` unshaped bits of its distribution, but the first beat of a run has
only 56 data lanes with 16 matchers (`8 x (H - 1)`), so with `U` above 56 the encoder
can't return the bits above 56 and the client loses them at every run start
(specification, Rate). Every first subframe of their cases and bench runs
uses `U` of 32 or less, which is why none of their checks sees it.

No release is signed off: every configuration ends SIGNOFF OPEN because the
sign-off command's mutant check can't read this design (below), and only
SIGNOFF PASS is signed off. Release 4.0's whole release run S18, `make
signoff SIGNOFF_ARGS=--record` from a clean clone of 209cad4 with the seven
releases up to 4.0, exited 0 in 2 hours 22 minutes with every configuration
OPEN on its `mutants` tool row alone, every own check and hand-off passing
and `runs/signoff.csv` unchanged. Release 4.1's whole release run S20,
from a clean clone of c41ed0a with all eight releases, exited 0 in 3 hours
11 minutes, again with every configuration OPEN on its `mutants` tool row
alone and every own check and hand-off passing; it added 4.1's rows to
`runs/signoff.csv`, and the seven earlier layouts equal S18's byte for
byte.

**Release 1.0 is commit a95e44e. dmfb is not signed off.** The release run
S8, `make signoff SIGNOFF_ARGS=--record` from a clean checkout of that
commit, passes every check of the sign-off command but one, `mutants`, which
the command can't judge on this design and which stands in
`signoff/pending` with a `tool:` reason. Its verdict is therefore SIGNOFF
OPEN, not SIGNOFF PASS, and `signoff run --release`, in which nothing may stay open, ends SIGNOFF FAIL on that check alone (29 passed, record included). Every
target below is met.

**Release 1.1 is commit 003b607. It is not signed off either.** It adds
one register, `IDLE_ODD` at 0x02C, which gives the odd lanes an idle code of
their own, so that the converter team can drive a tone at half the symbol
rate without framing (see the interface document, Odd-lane idle code, and
the integration notes, Release 1.1). It is made as an ECO on the routed 1.0
database: the 1.0 RTL, scripts and database stay as they are and rebuild,
the RTL, model, testbench and vector case changes are one patch
(`eco/idle_odd.patch`) that make applies to a copy, and `flow/tone_eco.tcl`
edits the routed 1.0 database before fill. Run S9, `make signoff
SIGNOFF_ARGS=--record` from a clean checkout of 003b607, rebuilt 1.0 with
every recorded figure unchanged and 1.1 on top of it, and gave SIGNOFF OPEN
for both, on the `mutants` tool row alone. The 1.1 sign-off configuration is
`signoff/dmfb_tone.toml`, with the same locked limits and a [frozen] table
against the routed 1.0 layout.

| figure (run S9) | 1.0 (a95e44e layout) | 1.1 (003b607) |
|---|---|---|
| setup slack at SS, TT, FF | +149.9, +255.6, +293.8 ps | +149.9, +256.1, +292.9 ps |
| hold slack at SS, TT, FF | +35.5, +20.8, +12.9 ps | +35.5, +20.7, +12.9 ps |
| clk insertion and skew at SS | 218.6 ps, 61.0 ps | 218.8 ps, 61.1 ps |
| DAC capture point at SS | 194.8 ps in [157.6, 218.6] | 195.0 ps in [157.7, 218.8] |
| static drop, rail and DAC pins | 1.19% | 1.19% |
| power at TT | 162.0 mW | 162.0 mW |
| cells placed and routed | 38,584 | 38,725 (141 added, 0 removed, 0 moved) |
| nets routed again | | 267 by the ECO, 392 changed in sign-off's count |
| DRC beyond the stock rules | 0 | 0 in 7 draws on the released layout |

**Release 2.0 is commit 37b00d2. It is not signed off either.** It is the
1.2 GHz grade for the chip team's 153.6-GBd part: release 1.1's function
(the frozen RTL with `eco/idle_odd.patch` applied to a copy), synthesized,
placed and routed again at 0.833 ns in the 1.0 outline, in its own build
folder (`build/fast`), with constraints of its own (`constraints/fast`) and
the sign-off configuration `signoff/dmfb_fast.toml`, which includes the
grade's locked limits. Every port budget keeps its share of the period, and
every pin lies where 1.0's does, so a 2.0 copy drops into a 1.0 slot (see
the integration notes, Release 2.0). No RTL change was needed: the SRAM
loop, the worst path, was closed in the layout by keeping hold delay cells
off it (runs F1 to F5). Run S10, `make signoff SIGNOFF_ARGS=--record` from a
clean checkout of 37b00d2, rebuilt 1.0 and 1.1 with their recorded figures
unchanged and gave SIGNOFF OPEN for all three releases, each on its
`mutants` tool row alone.

| figure (run S10) | 1.0 (a95e44e layout) | 2.0 (37b00d2) |
|---|---|---|
| clock | 1.0 GHz, AXI 500 MHz | 1.2 GHz, AXI 600 MHz |
| setup slack at SS, TT, FF | +149.9, +255.6, +293.8 ps | +60.7, +167.5, +215.1 ps |
| hold slack at SS, TT, FF | +35.5, +20.8, +12.9 ps | +29.6, +17.6, +11.5 ps |
| clk insertion and skew at SS (clock report) | 218.6 ps, 61.0 ps | 214.3 ps, 57.4 ps |
| DAC capture point at SS | 194.8 ps in [157.6, 218.6] | 198.6 ps in [156.9, 214.3] |
| static drop, rail and DAC pins | 1.19% | 1.43% (macro power scaled by 1.2) |
| power at TT | 162.0 mW | 194.0 mW |
| cells after synthesis, placed and routed | 32,964, 38,584 | 32,187, 37,984 |
| SLVT share | 5.5% | 8.6% |
| hold buffers | 1,573 | 1,647 |
| die area | 37,623 um2 | 37,623 um2 (the same outline and pins) |
| layout flow, sign-off (8 threads) | 2 min 7 s to GDS, 13 min 35 s sign-off | 2 min 11 s to GDS, 12 min 33 s sign-off |
| DRC beyond the stock rules | 0 in 5 draws | 0 in 6 draws, 178 of 338 signal windows |

**Release 1.2 is commit f4d6eb1, rebuilt from a clean checkout in run S12
(the commits after it change only records and documents). It is not
signed off either, for the command's mutant fault alone.** It
gives the 1.0 GHz layout spare cells in its base layers and proves them on
a change of known size: release 1.1's function, made on that base by
rewiring alone (see the physical design notes and the integration notes,
Release 1.2). It comes as two layouts. The base (`build/spare`,
`signoff/dmfb_spare.toml`) is 1.0's netlist placed and routed again in the
1.0 outline with the 1.0 pins and 1,244 RVT spares (96 flops, gates, and
tie cells of their own) in 63 groups, 136.6 um2 or 2.79% of the synthesized
area, and every spare gate's pins carry their VIA12s in the base (the
outputs on stub nets of their own). Release 1.2 (`build/metal`,
`signoff/dmfb_metal.toml`) is the base with the 1.1 change written by hand
onto 141 of those spares (`flow/metal_eco.tcl`). Its 285 touched nets, and
98 held nets that the stage freed near the router's last markers, were
routed with every other net held as special wiring, every rewired pin
reached at the via that it has in the base, and spliced in (run V6). No
cell was added, removed, resized or moved, every other net is unchanged,
the base's VIA12s are all where they were, and the change touches 11 masks
(V2 to V6, M2 to M7). Run S12, `make signoff SIGNOFF_ARGS=--record` from a
clean checkout of f4d6eb1, rebuilt 1.0, 1.1 and 2.0 with their recorded
figures unchanged and gave SIGNOFF OPEN for all five configurations, each
on its `mutants` tool row alone: release 1.2's frozen check now passes all
its keeps, M1 included. Every own check of both layouts passed.

| figure (run S12) | 1.0 (a95e44e layout) | 1.2 base | 1.2 (metal change) |
|---|---|---|---|
| function | release 1.0 | release 1.0 | release 1.1 |
| setup slack at SS, TT, FF | +149.9, +255.6, +293.8 ps | +134.6, +236.2, +285.6 ps | +134.4, +236.2, +284.5 ps |
| hold slack at SS, TT, FF | +35.5, +20.8, +12.9 ps | +35.0, +23.0, +13.5 ps | +35.0, +22.5, +13.2 ps |
| setup at the DAC code pins, SS | +712.6 ps | +708.4 ps | +707.5 ps |
| clk insertion and skew at SS (clock report) | 218.6 ps, 61.0 ps | 236.3 ps, 75.6 ps | 236.3 ps, 75.3 ps |
| DAC capture point at SS | 194.8 ps in [157.6, 218.6] | 202.4 ps in [160.7, 236.3] | 203.0 ps in [161.0, 236.3] |
| static drop, rail and DAC pins | 1.19% | 1.19% | 1.19% |
| power at TT | 162.0 mW | 162.1 mW | 162.1 mW |
| cells placed and routed (fill aside) | 38,584 | 39,798 (1,244 spares) | 39,798 (141 spares in use, 0 added) |
| SLVT share, hold buffers | 5.5%, 1,573 | 4.5%, 1,864 | 4.5%, 1,864 |
| wire length | 405,640 um | 408,569 um | 413,191 um |
| nets routed again, masks changed | | a new base | 383 routed and 132 stubs removed, all listed by the stage (sign-off: 509); 11 masks (V2 to V6, M2 to M7) |
| DRC beyond the stock rules | 0 in 5 draws | 0 in 6 draws, 178 of 352 signal windows (runs S12, D10) | 0 in 6 draws, 48 of the 59 windows that the change reaches (runs S12, D11) |

Neither layout is signed off, for the `mutants` tool rows alone, and the
DRC draws of both leave windows unchecked (all in `signoff/pending` and
under What is open below). The base's setup slack at SS is 15.3 ps below
1.0's, and its clk skew at SS is 75.6 ps against the limit of 80, the cost
of 1,244 spares in 2.8% more cell area. Release 1.2 as first made (run
S11, commit da59177) kept the base layers of a base without spare pin vias
(run B3) and failed the frozen check's M1 hold (V1 to V5 in the runs
record); its layouts are superseded by those of S12.

**Release 3.0 is commit a89d639, rebuilt and recorded from a clean checkout
in run S14. Its netlists, layouts and sign-off inputs are those of e441158,
where it was first built and recorded (run S13); the commits after e441158
change the records, CI's checks and how many sign-off runs `make signoff`
lets go at once. It is not signed off either, for the command's mutant fault
alone.** It is release 1.1's function (the frozen RTL with
`eco/idle_odd.patch` applied to a copy, synthesized as for 1.1) placed and
routed again at 1.0 GHz for the chip team's cost-down part, in a die of
30,857 um2 against a goal of at most 32,000 (1.0: 37,623), with new pins on
the same edges and spare cells (see the physical design notes and the
integration notes, Release 3.0). The 1.0 arrangement can't shrink, since
its width is a sum of columns and the aspect limit then holds its height,
so the table SRAM rows now start and end with an SRAM's back (four channels
a row, each faced by two pin edges), the input logic sits in the west end of
the middle band, and the staging column stands straight east of the north
row: a core of 191.376 x 153.36 um (71 rows, aspect 1.248, starting
utilization 0.567, 3.0's own figure). It is built in `build/compact` by the
1.0 stage scripts with three settings (`FLOW_ARRANGEMENT=compact`, the core
and `flow/spares_compact.tcl`), and signed off by `signoff/dmfb_compact.toml`
over its own locked limits. Judged at placement and global route, the first
plan (run C1) had no fault of placement or congestion, and the spare check
made the flops' rule change (C2): each spare flop now stands among
functional flops of ungated `clk` leaves. No RTL change was needed. Run S14
(`make signoff SIGNOFF_ARGS=--record` from a clean clone of a89d639, exit 0
in 3 h 3 min 44 s with nothing else on the machine) rebuilt the five earlier
configurations with their recorded figures unchanged (`runs/signoff.csv`
unchanged, and every final DEF equal to S13's byte for byte, date lines
aside) and gave SIGNOFF OPEN for all six configurations (1.0, 1.1, 2.0, the
1.2 base, 1.2 and 3.0), each on its `mutants` tool row alone. Every own
check and hand-off of all six releases passed. The run before it, S13 (of
e441158), lost the routing checks of 1.0 and the 1.2 base when four sign-off
runs at once ran the machine out of memory; `make signoff` has since let at
most two go at a time, and in S14 the memory in use peaked at 29.6 GB of the
machine's 47 (sampled every 30 s).

| figure (runs S13 and S14) | 1.0 (a95e44e layout) | 3.0 (a89d639, the e441158 layout) |
|---|---|---|
| function | release 1.0 | release 1.1 |
| die, core | 217.728 x 172.8 um (37,623 um2), 213.408 x 168.48 um | 195.696 x 157.68 um (30,857 um2), 191.376 x 153.36 um |
| starting and placed utilization | 46.2%, 49.0% | 56.7%, 60.0% |
| cells after synthesis, placed and routed (fill aside) | 32,964, 38,584 | 33,048, 39,475 (594 spares) |
| cell area placed and routed | 5,926 um2 | 6,027 um2 (72.2 um2 of spares) |
| setup slack at SS, TT, FF | +149.9, +255.6, +293.8 ps | +157.3, +251.3, +296.4 ps |
| hold slack at SS, TT, FF | +35.5, +20.8, +12.9 ps | +25.2, +16.4, +8.4 ps |
| clk insertion and skew at SS (clock report) | 218.6 ps, 61.0 ps | 213.2 ps, 68.8 ps (206.3 and 56.5 without spares, run C3) |
| DAC capture point at SS | 194.8 ps in [157.6, 218.6] | 191.9 ps in [144.4, 213.2] |
| static drop, rail and DAC pins | 1.19% | 1.18% |
| power at TT | 162.0 mW | 162.2 mW |
| wire length | 405,640 um | 392,650 um |
| global route overflow over the adjusted capacity | 106 edges, all with free tracks | 146 edges, all with free tracks |
| layout flow to GDS (8 threads) | 2 min 7 s | about 5 min (C2) |
| DRC beyond the stock rules | 0 in 5 draws | 0 in 9 draws, 155 of 275 signal windows (runs C2, D13, D14) |

**Release 4.0 is commit 209cad4, whose whole release run is S18. It is not
signed off either, for the command's mutant fault alone, and it has the
first-beat fault above.** It protects every table word with two parity bits and
reports the matcher that read a bad word: `TBL_ERR` at 0x048 (a sticky bit
per matcher, W1C), `TBL_INJECT` at 0x050 for tests, `STATUS` bit 6 and
`PARAMS[8]` (see the specification and the interface document, Release 4.0
and Table parity). The change is a second patch, `eco/table_parity.patch`,
applied after `eco/idle_odd.patch` to a copy in `build/parity/src`; it adds
the 34-bit table SRAM wrapper and its plain-write model, the check, the
model's cases `parity_hit`, `parity_miss` and `parity_sustained`, six bench
runs and two bad cases. The check takes one gate input on each SRAM read pin
and ends in a flop per half-word on the ungated `clk`, and `TBL_ERR` is set a
cycle later, so the SRAM loop keeps 73.2 ps at SS after placement (3.0: 98.2
ps), the cost of the longer row, not of the check. The 16 table SRAMs are
`fakeram7_256x34`, 0.57 um wider with four more pins, so the compact
arrangement is derived again from the masters (the floorplan script reads
the table SRAM from the netlist) and needs a core of 197.856 x 153.36 um (71
rows, aspect 1.290, starting utilization 0.563): a new outline, not a
drop-in for a 3.0 slot (physical design notes, Release 4.0). It is built in
`build/parity` by 3.0's stage scripts with the settings `FLOW_ROWS=71`,
`FLOW_SCAN_LINK_DEPTH=8` and `FLOW_SPARE_FLOP_LOOSE=1`, each empty for the
earlier releases, and signed off by `signoff/dmfb_parity.toml` over its own
locked limits. The spare rule has a tier for flops that legalization brings
together (physical design notes, Release 4.0). Its layout is run J6's, which
runs S16 and S18 rebuilt.

**Release 4.1 is commit c41ed0a, whose whole release run is S20. It is the
delivered design. It is not signed off either, for the command's mutant
fault alone.** The first cycle of a framing run takes `U1 = min(U, 8 x (H -
1))` unshaped bits, 56 at most with 16 matchers, so that the encoder can
return every one of them on the first beat's data lanes; every later cycle
takes `U` as before (specification, Rate). Ports, registers, `PARAMS`, pins
and the outline are 4.0's, so a 4.1 copy takes a 4.0 slot, but the encoder
and whatever recovers the client bits must take the first beat's count from
the rule (integration notes, Release 4.1). The change is a third patch,
`eco/first_beat.patch`, applied after 4.0's two to a copy in
`build/firstbeat/src`: 32 flip-flops and a multiplexer in the rate
controller (129 cells more than 4.0 at synthesis), the model's rule and
cases, the bench run `first_beat` and the bad case. It is laid out by 4.0's
flow and settings in `build/firstbeat` and signed off by
`signoff/dmfb_firstbeat.toml` over 4.0's locked limits, with the tone run,
the six parity runs and the three first-beat runs as extra bench runs.
Every 4.0 target runs for 4.1 as `firstbeat-TARGET`.

| figure (1.0: run S8; 3.0: S13, S14; 4.0: J6, S15, S16; 4.1: J8, S19) | 1.0 (a95e44e layout) | 3.0 (a89d639) | 4.0 (def4b5e layout) | 4.1 (J8 layout) |
|---|---|---|---|---|
| function | release 1.0 | release 1.1 | release 1.1 with table parity | release 4.0 with the first-cycle rule |
| die, core | 217.728 x 172.8 um (37,623 um2), 213.408 x 168.48 um | 195.696 x 157.68 um (30,857 um2), 191.376 x 153.36 um | 202.176 x 157.68 um (31,879 um2), 197.856 x 153.36 um | as 4.0 |
| starting and placed utilization | 46.2%, 49.0% | 56.7%, 60.0% | 56.3%, 59.6% | 56.4%, 59.7% |
| cells after synthesis, placed and routed (fill aside) | 32,964, 38,584 | 33,048, 39,475 (594 spares) | 33,068, 39,808 (586 spares) | 33,197, 39,339 (594 spares) |
| cell area placed and routed | 5,926 um2 | 6,027 um2 (72.2 um2 of spares) | 6,149 um2 (70.5 um2 of spares) | 6,113 um2 (72.2 um2 of spares) |
| setup slack at SS, TT, FF | +149.9, +255.6, +293.8 ps | +157.3, +251.3, +296.4 ps | +152.6, +244.5, +288.1 ps | +138.5, +236.6, +282.3 ps |
| hold slack at SS, TT, FF | +35.5, +20.8, +12.9 ps | +25.2, +16.4, +8.4 ps | +25.8, +20.1, +11.5 ps | +30.0, +15.3, +8.0 ps |
| SRAM loop slack at SS, placed and global route | | 98.2, 153.9 ps | 73.2, 149.0 ps | not judged |
| clk insertion and skew at SS (clock report) | 218.6 ps, 61.0 ps | 213.2 ps, 68.8 ps | 217.9 ps, 63.1 ps (231.6 and 86.1 without spares, run J7) | 211.7 ps, 65.4 ps |
| DAC capture point at SS | 194.8 ps in [157.6, 218.6] | 191.9 ps in [144.4, 213.2] | 193.5 ps in [154.9, 217.9] | 189.7 ps in [146.4, 211.7] |
| static drop, rail and DAC pins | 1.19% | 1.18% | 1.18% | 1.18% |
| power at TT | 162.0 mW | 162.2 mW | 165.7 mW | 165.5 mW |
| wire length | 405,640 um | 392,650 um | 399,330 um | 402,254 um |
| global route overflow over the adjusted capacity | 106 edges | 146 edges | 225 edges on 197 GCells | not judged |
| DRC beyond the stock rules | 0 in 5 draws | 0 in 9 draws | 0 in 11 draws, 171 of 292 signal windows (runs S16, D15) | 0 in 7 draws, 155 of 293 signal windows (runs S19, D16) |

The RTL is frozen as committed in 3a162ec, with one later change: the keep
attribute on the DAC front-end instance (44f9739), made for the sign-off RTL
comparison. Later RTL changes need a reason from a report, a review or a
failing test.

## Targets and results

Figures are from run S8, the release run on commit a95e44e (the sign-off
command and the project's own checks of the same layout), unless the row
says otherwise. S8 repeated run S7, the last whole sign-off before the
release, in every figure. The runs are described in
[runs/runs.rst](runs/runs.rst). Timing is sign-off's, on
extracted parasitics with 5% OCV and the specification's uncertainty, in
both modes at SS, TT and FF.

| target | limit | measured (run S8) | status |
|---|---|---|---|
| core clock, setup | 1.0 GHz at SS | worst slack +149.9 ps (SS), +255.6 ps (TT), +293.8 ps (FF) | met |
| AXI clock | 500 MHz, synchronous 2:1 | timed with the core clock in the same runs | met |
| hold | 8 ps uncertainty, SS and FF | worst slack +12.9 ps (FF), +20.8 ps (TT), +35.5 ps (SS) | met |
| scan shift | 100 MHz, 16 chains | setup +935.0 ps, hold +12.9 ps; shift simulation of the routed netlist passes | met |
| E1: DAC data pins | setup and hold, every mode and corner | no slack item fails in func or shift at SS, TT or FF | met |
| E2: clock insertion | at most 350 ps | clk 218.6 ps, axi_clk 213.9 ps at SS (clock report) | met |
| E2: clock skew | at most 80 ps | clk 61.0 ps, axi_clk 1.7 ps at SS (clock report); 33.3 ps in sign-off | met |
| E2: DAC capture point | inside the register window | 114.8 + 80 = 194.8 ps in [157.6, 218.6] at SS; also inside at TT and FF | met |
| E2: static drop per rail | at most 3% | 1.19% on VDD, 0.60% on VSS | met (estimate: SRAM views are typical only) |
| E2: static drop at the DAC pins | at most 2% | 1.19% on VDD, 0.60% on VSS | met (estimate) |
| E3: symbols per matcher and cycle | at least 8 | 8.0 in the testbench's workload run | met |
| cells | about 33,000 (corrected from 50,000 after trial synthesis), at most 66,000 | 32,964 after synthesis, 38,584 placed and routed (fill aside) | met (`MATCHERS` = 16, the largest allowed; no logic added to reach a size) |
| die area | at most 37,624 um2 (the frozen outline) | 37,623 um2, die 217.728 x 172.8 um | met |
| SLVT share | at most 25% of cells | 5.5% | met |
| outline | rectangle, width/height 1.0 to 1.3 | core 213.4 x 168.5 um (1.267) | met |
| starting utilization | 46% | 46.2% | met |
| routing layers | signals M1 to M7, power M8 and M9 | signal wires on M2 to M7; grid straps on M8 and M9 | met |
| routing | no violation | 0 router violations; 0 DRC markers beyond the rules that stock blocks break too, in the 80 windows of each of five draws, 173 of the die's 396 windows together (runs S7, identical to S8, and D1 to D4) | met where checked |
| port budgets | 450 ps west, 500/550 ps north, 800 and 500 ps south | in the SDC against the mean register arrival; port register skew 13.3 ps | met |
| power | none given | 162.0 mW at TT over the workload, 153.9 mW of it in the macros (103 mW assumed, 50.9 mW from the SRAMs' typical views) | estimate |

Against run S3, the first whole sign-off, setup at SS went from +50.9 to
+149.9 ps and hold at FF from +5.7 to +12.9 ps, with 1,573 hold buffers in
place of 2,782 and 38,584 placed cells in place of 39,382. Power at TT is
162.0 mW in both. How the hold buffers were taken off the setup paths is in
the runs record (H1 to H7, S6) and in the physical design notes (Clock trees
as built, Scan).

## What is closed and what is open

Closed in this release: the sign-off RTL comparison (the keep attribute,
run R1), the setup margin given away to hold buffers (runs H1 to H7 and S6),
the directed check of `STATUS.idle` at the start and drain edges (testbench
run `idle_edge`, which passes), the mutant survivors of the other draws
(answered by a test or shown equivalent, below), DRC on more of the die
(draws D1 to D4), and the hand-off views with standalone constraints
(`make handoff`).

Closed in release 2.0: the grade's sources, constraints and settings (the
settings tied to the period are now variables whose defaults are 1.0's), its
trial at placement and the closing of the SRAM loop (runs F1 to F3), its full
flow in the 1.0 outline with 1.0's pins (F5), its own checks, its hand-off
views, and the two loose ends of 1.1: its `HANDOFF.rst` now names release
1.1, and its rerouted-net goal is explained below.

Closed in release 1.2: the spare plan from a remap of the 1.1 change and
its check (runs B1 to B3), the base in the 1.0 outline with the 1.0 pins
and its own checks, the metal change with its wiring and mask checks (runs
E1 and E2), their sign-off configurations, hand-off views with the list of
free spares, the CI steps of the base, and `SIGNOFF_RELEASES` for working
runs of `make signoff`. The frozen check's M1 hold, open after S11, is met
since run V6: the base carries the spare gates' pin vias (run V4), the
metal route reaches every rewired pin at its base via through a copy of its
cell's master, and sign-off finds 0 changes on M1 (run S12).

Closed in release 3.0: the compact outline derived in the physical design
notes and built as a flow setting (1.0's floorplan DEF unchanged), its pins
by interface, its floorplan check and bad case, the judgement report at
placement and global route (runs C1 and C2), the uniform spares with flops
among functional ungated flops and their check and bad case, the clock
report's names of the window's ends, the full flow and sign-off of
`dmfb_compact` with every own check of 1.0 and 1.1, its hand-off, its CI
steps, and `make signoff` with its release lines side by side, whose whole
release run S14 exited 0 with every configuration OPEN on its `mutants` tool
row alone. Of release
1.2's loose ends, the last six DRC draws ran (run D12), and the picture of
the base with its spares is in `doc/spares_1_2_base.png`.

Closed in release 4.0: the specification and interface of table parity
(the 34-bit word, `TBL_ERR`, `TBL_INJECT`, `STATUS` bit 6, `PARAMS[8]`, the
check's timing, the resets and where requests meet), the model with its
cases, the RTL as a second patch with the 34-bit SRAM wrapper and its
plain-write model, six bench runs from the specification with two bad cases
(the check's halves swapped, injection ignored), the table SRAM master read
from the design by every layout script and check, the compact arrangement
derived again for the new masters with its floorplan check and bad case,
the judgement at placement and global route (runs J2, J5 and J6), 3.0's
spare rules with a tier for flops that legalization brings together, and
the clock report's ends judged at SS and FF, the full flow and sign-off of
`dmfb_parity` (run S15), the parity clock check (every check flop,
`TBL_ERR` and `TBL_INJECT` on an ungated `clk` leaf) with its bad case,
every own check of 3.0 for 4.0, the hand-off target, the design review's
rows P1 to P5, 4.0's CI part, and CI run in parts side by side.

Closed in release 4.1: the first beat of a run carries no more unshaped
bits than it has data lanes, stated in the specification (Rate, Returned
signs, Configuration rules), the interface document and the integration
notes, with design review row C2 corrected; the model and its encoder
follow the rule, with model tests for 12 to 16 matchers that decode every
bit back; the RTL as a third patch, `eco/first_beat.patch`; the bench run
`first_beat`, written from the specification, and the vector cases
`first_beat` and `first_beat_a` as extra bench runs of
`signoff/dmfb_firstbeat.toml`, with their bad case (4.0's rate controller);
the layout by 4.0's flow and settings (run J8) and its sign-off (runs S19
and S20); and CI with 4.1's source groups, coverage, mutant stand-in,
four-state check and model tests beside its placement part (run K3). No
ECO or metal change script became unneeded: 4.1 is a new layout from the
patched sources, and every script of the earlier releases still builds
them. The specification and interface document also state the rules that
a verifier or a driver had to guess before (the strobe edges checked, the
subframe a clear ends, the reset edges, when a write counts as accepted,
reads under an AXI reset, free slots, writes to read-only bits, counter
clears, event edges and the beat after the last framing cycle), and the
rejoin sentence now names its exception, `h[1]` of the first header.

Open:

- `dmfb_firstbeat:mutants` (tool): the same fault as `dmfb:mutants` below,
  in 4.1's own sign-off log. The stand-in on the 4.1 copy (`make
  firstbeat-mutants-standin-parity`, with the tone run, the six parity runs
  and the three first-beat runs) catches every mutant of its draw, but none
  of that draw lies in the new first-cycle logic; the scratch mutant that
  capped `U1` for B alone is caught by `first_beat_a_case` (run W2).
- `firstbeat_drc_windows`: the seven DRC draws of 4.1 (seed 0 in run S19,
  seeds 1 to 6 in D16) checked 155 of the 293 windows that hold signal
  wiring, and 160 of the die's 336, all passing. The 138 unchecked ones are
  listed in `signoff/pending`.
- `dmfb_parity:mutants` (tool): the same fault as `dmfb:mutants` below, in
  4.0's own sign-off log (run S15). The stand-in on the parity copy (`make
  mutants-standin-parity`, with the tone run and the six parity runs)
  catches every mutant of its draw, two of them in the parity check. Every
  configuration's row was tried again with the command's version 1.6d
  (runs M8, S15 and S16, and all eight in M9), and each fails the same way
  in its own log.
- `parity_drc_windows`: the eleven DRC draws of 4.0 (seed 0 in run S16,
  seeds 1 to 10 in D15) checked 171 of the 292 windows that hold signal
  wiring, and 177 of the die's 336, all passing. The 121 unchecked ones are
  listed in `signoff/pending`; the last five draws added 10, 5, 4, 3 and 5.
- `dmfb_compact:mutants` (tool): the same fault as `dmfb:mutants` below, in
  3.0's own sign-off log. The stand-in on the patched copy under the 3.0
  configuration (`make mutants-standin-compact`) catches every mutant of its
  draw.
- `compact_drc_windows`: the nine DRC draws of 3.0 (seed 0 in runs C2 and
  S14, seeds 1 to 4 in D13, 5 to 8 in D14) checked 155 of the 275 windows
  that hold signal wiring, and 163 of the die's 320, all passing. The 120
  unchecked ones are listed in `signoff/pending`. The last four draws added
  8, 9, 2 and 4 new signal windows: the deck draws by wiring, so each draw
  adds fewer, and more draws alone would not reach the sparse corners.
- `dmfb_spare:mutants` and `dmfb_metal:mutants` (tool): the same fault as
  `dmfb:mutants` below, in each configuration's own log. The stand-ins run
  as `make mutants-standin-spare` (1.0's RTL) and `make
  mutants-standin-metal` (the patched copy, with the tone run).
- `spare_drc_windows`: the six DRC draws of the base (runs S12 and D10)
  checked 178 of the 352 windows that hold signal wiring, all passing. The
  174 unchecked ones are listed in `signoff/pending`.
- `metal_drc_windows`: the twelve DRC draws that the plan allows for
  release 1.2 (runs S12, D11 and D12) checked 51 of the 59 windows that its
  routed nets and used spares reach, all passing. The 8 unchecked ones are
  listed in `signoff/pending`.
- `dmfb_fast:mutants` (tool): the same fault as `dmfb:mutants` below, in
  the grade's own sign-off log. The stand-in on the grade's copy
  (`make mutants-standin-fast`, run M6) catches 30 of 30 mutants and 20 of
  20 in control logic. `dmfb:mutants` was tried again with the command's
  version 1.6d (run M5) and fails the same way. All five mutant rows were
  tried again in this session (run M7, `runs/M7/mutants_excerpt.txt`), and
  each fails the same way in its own log.
- `fast_drc_windows`: the six DRC draws of 2.0 (run D6) checked 178 of the
  338 windows that hold signal wiring, and 185 of the die's 396. The 160
  unchecked ones are listed in `signoff/pending`.
- `dmfb:mutants` (tool): the command's mutant check reads the RTL through
  Yosys with every keep attribute unset (its read script runs
  `setattr -unset keep_hierarchy -unset keep` and the same with `-mod`), so
  the keep attribute that mends the RTL comparison doesn't reach it, Yosys's
  clean-up removes the DAC front-end instance (a black box with inputs only),
  and every DAC comparison of the testbench fails before any mutant is
  drawn. A wrapper module listed under `[[mutants.keep]]` was tried too and
  is removed the same way (runs M1 and M2). `make mutants-standin` stands in.
  In 1.0 it ran with the DAC comparisons left out, on the same read that
  drops the macro, so every cell that feeds only the DAC (level table,
  pilots, headers, sign merge, idle code) was gone before a mutant was
  drawn, and no mutant there could be drawn at all. It now runs on an
  observation copy of the RTL whose code bus also leaves `dmfb` through a
  port, and the bench makes its DAC comparisons on that port (runs M3 and
  M4): 30 of 30 mutants (6 of them in `dmfb_frame`) and 20 of 20 in control
  logic on the default draw, and `make test-standin-reach` shows it catching
  a swapped level table that the old stand-in passes. The same row stands
  for release 1.1 (`dmfb_tone:mutants`).
- The DRC deck ran on 173 of the die's 396 windows over the five
  draws of 1.0; the other windows are unchecked. On 1.1, 26 of the 91
  windows that the ECO's new cells and rerouted nets reach stay unchecked
  after twelve draws (`tone_drc_windows` in `signoff/pending`, run T1).
- The ECO's router also reshaped 125 nets that the script did not list
  (run T1), so sign-off counts 392 rerouted nets against the script's 267.
  The 1.1 goal of at most 400 rerouted nets in `signoff/dmfb_tone.toml`
  was set from sign-off's count of 392 in run T2, not from an estimate made
  before the ECO.
- Drop, power and the SRAM timing rest on the kit's typical-only SRAM views and
  the macros' assumed power, so those figures are estimates.
- The platform ships no layout of the fakeram SRAMs, and the DAC macro has
  none, so the GDS holds them as empty cells and sign-off takes them as black
  boxes by their LEF pins.
- The clock trunks get double spacing but not double width: ASAP7's width
  table on M4 to M7 jumps from 0.024 to 0.12 um, and the router tapered a
  doubled width in a trial.

Weaknesses found along the way and not settled:

- Release 4.1 keeps +8.0 ps of hold at FF (run S19), 3.5 ps less than 4.0's
  +11.5 on the same flow and floorplan; the repair met the limit, but the
  margin is the thinnest of the releases.
- 4.1's rule is checked in the RTL with 16 matchers only; 12 and 14 are
  covered by the model tests alone. The model holds one framing run, so the
  first cycle of a restarted run is checked by the bench run `first_beat`
  alone, which starts two runs of B.

- Release 4.0's clk skew at SS is 63.1 ps against the limit of 80, but the
  same floorplan built without spares gave 86.1 ps (run J7), so the margin
  belongs to one tree run and a later change of the flops' places can move
  it by 20 ps.
- 4.0's SRAM loop keeps 73.2 ps at SS after placement, 25.0 ps less than
  3.0's, and matcher 8's logic stands 64 um from its channel mouth, farther
  than any 3.0 matcher. Neither limits timing now (+152.6 ps at SS).
- 4.0's SLVT share is 18.4% of its placed cells in the final check (7,336
  of 39,808, run S16), against 6.0% for 3.0 (run S17), within the
  limit of 25% but three times 3.0's; where the repair spent them was not
  looked into.
- 4.0's spare rule takes flops with one companion for the points that the
  legalizer alone brings into reach, and in run J6 the fewest functional
  flops within 5 um of a spare flop is 3, the rule's floor.
- The flow's placed drop estimate (`make ir`) still takes 3 mW for every
  table SRAM; sign-off's drop check takes the locked 3.2 mW of 4.0.
- The plan put `tbl_err` at `STATUS[4]`, which is `sign_err`; the
  specification puts it at bit 6 (design review, Release 4.0).
- The parity check adds 531 cells at synthesis against the plan's estimate
  of about 750 (run J5), and a table read over AXI takes one more AXI cycle
  than in 3.0.
- The copies of the sources (`build/tone/src`, `build/parity/src`) are made
  again when a layout setting changes, since their stamps count the settings
  as every stamp does; a parallel make of several 4.0 targets that meets such
  a change can read the copy while it is rewritten (seen once in this work,
  with no wrong result).
- Release 3.0's hold slack at FF is +8.4 ps in sign-off, 4.5 ps below
  1.0's, and the chip's flat timing can read it 4 to 6 ps worse, as the
  integration notes say.
- Thirteen of 3.0's 493 spare lattice points, in the corner under the DAC,
  have no functional ungated flop with company within 23 um. A spare flop
  there would stand alone in an empty corner, so those points have the
  gates' kinds within 25 um but no spare flop; the spare check names them.
- At FF a spare flop of 3.0 (`spare_f28_SDFHx1_0`) sets the late end of
  the `clk` window, 128.2 ps; the plan's rule judges the ends at SS only.
- 3.0's clk skew at SS is 68.8 ps against the limit of 80, 12.3 ps of it from
  the spares (run C3), and its labels at the east end of their stretch cross
  the staging column on M6, the busiest area of the layout at global route.
- `make signoff` runs its release lines at 3 or 4 threads where every
  earlier record ran at 8. Run P1 found the netlists and layouts equal at 3,
  4 and 8 threads, S13's layouts equal S12's and S14's equal S13's; a tool version that breaks
  that would show as changed figures in the record check.
- The memory limit of two sign-off runs at a time (ce5760d) comes from S13's
  failure with four. Run S14 went through whole with it at a peak of 29.6
  GB, but the limit is set by count, not by the memory free: a machine with
  much less memory than 47 GB would need every line on one lock (the
  `SIGNOFF_LOCK_` variables of the Makefile, for example
  `make signoff SIGNOFF_LOCK_2.0=b SIGNOFF_LOCK_1.0+1.1=b`).
- CI now runs its parts side by side and took 8 minutes 33 seconds alone
  (run K2), but in K1 the same scheme took 16 minutes 12 seconds with about
  13 threads of other work on the machine: its time depends on the machine
  being free, more than before.
- In `make signoff` the four lines record their figures into
  `runs/signoff.csv` side by side. The target checks afterwards that every
  configuration it ran has its rows there, and fails otherwise.

- The base's setup slack at SS is +134.6 ps, 15.3 ps below 1.0's; its hold
  at FF is +13.5 ps against +12.9. Its DAC code pins lose 4.2 ps of setup at
  SS and 5.6 ps at FF (the plan allows 10), after a first base with spares
  in the band before the DAC lost 24.2 ps (run B2).
- The metal route frees held nets near markers that its first router call
  leaves (98 in S12, most of them SRAM read data), so a later metal change
  may reroute nets that it does not touch; they are listed with the
  touched ones and the wiring check holds every other net. A freed net
  keeps its pins' base vias, but its timing is the router's new wire.
- The spare plan is sized from the one change that this block has seen.
  Several kinds stand at exactly twice the remap's count near some 1.1
  places, and a change that needs kinds outside the mix (an XOR, a NAND3, a
  wider buffer) must build them from the uniform groups' NAND2, NOR2, OAI22
  and AOI22 cells.
- The equivalence check of release 1.2 pairs its registers only after a copy
  of the netlist gives the nine spare flops their registers' names. Without
  that it found no register relation, and with the reset named it had not
  decided after 14 minutes.
- The wiring check counts the layers of the listed nets net by net, so it
  names M1 and V1 among 13 layers: vias at unchanged places passed from one
  net to another. The mask count is the mask check's, 11, on the merged
  patterns.
- The wiring check compares routing as written. A net whose wiring the
  writer split or ordered differently would count as changed, so it can
  fail where nothing moved, never pass where something did.

- Release 2.0's hold slack at FF is +11.5 ps in sign-off, against +12.9 ps
  in 1.0, and the chip's flat timing can read it 4 to 6 ps worse, as the
  integration notes say. The ECO pads hold to 9 ps on the flow's own
  extraction in every release.
- The grade's RTL is release 1.1's, so its default mutant draw is 1.1's and
  none of it lies in the IDLE_ODD logic, which the `tone` run covers.
- The grade copies its pins from the 1.0 floorplan DEF, so `make fast`
  builds the 1.0 floorplan first. The settings `FLOW_SRAM_LEAD` and
  `FLOW_SRAM_FEED_LEVELS` were tried for the grade (runs F2a to F2c) and
  left at 1.0's values.
- The five DRC draws of run D5 ran while the layout changed under them and
  are not counted. Each DRC draw takes about 25 minutes when five run
  together, and later seeds add few windows (8 new in the fifth).
- On seeds 2 and 4 the stand-in leaves two survivors in control logic,
  each argued equivalent under the specification's input rules and not
  proved: one takes away the reset of `lookup_valid`, whose input is held by
  the reset itself, so it differs only at the first edge of a reset that
  lasts at least 16 cycles, and one reloads the AXI read address at every
  edge, which differs only after the address has been used. Three other
  survivors of the new draws are answered by a check in `enable_strobe`
  (run M3).
- The control-logic draw seldom lands in `dmfb_frame` (1 of 80 over four
  draws), and no drawn mutant of 1.1's default draw lies in the IDLE_ODD
  logic, which the `tone` run and its lane-swap bad case cover instead.
- A table access with a matcher index of 16 or more can't be made with 16
  matchers, so its SLVERR is untested.
- The setup repair swings by tens of picoseconds with small changes
  upstream: the keep attribute alone moved the routed result from +50.9 to
  +102.9 ps before its aim was raised.
- Sign-off's extraction reads about 8% less capacitance than the flow's, so
  the flow's hold figures are a few picoseconds optimistic; the ECO pads hold
  to 9 ps on the flow's extraction to cover it.

## Using the repository

The test command, which CI runs, is

    make ci

It runs the model tests, `signoff run --only lock,design,bench,coverage,mutants`,
synthesis and the layout flow through detailed placement with scan stitching
and its gate checks (SDC queries that match nothing, unconstrained endpoints,
illegal macros, unconnected supplies), the floorplan and scan chain check with
their bad cases, the scan shift simulation, the DAC views check, equivalence
of the placed netlist with the RTL, `signoff run --early` on the placed DEF,
the four-state check after reset and the `idle_edge` run with their bad
cases, the bad cases of the clock report, the final checks and the hand-off
read-backs, and the mutant stand-in with its reach test (a swapped level
table). For release 1.1 it applies the patch to a copy and runs the 1.1
configuration's `lock,design,bench`, the stand-in on the patched copy and
the `tone` run's lane-swap bad case. For release 2.0 it makes the grade's
copy and runs its configuration's `lock,design,bench`, its synthesis and
layout through detailed placement with the gate checks, the grade's
floorplan check and its bad case (a netlist over the area budget),
equivalence of its placed netlist, and `signoff run --early` on its placed
DEF. For release 1.2 it builds the base through detailed placement with its
spares and gate checks, runs the spare check and its bad case on the placed
base, and the bad cases of the wiring check (a routed excerpt of the base)
and of the DAC pin comparison. For release 3.0 it builds the compact layout
through detailed placement with its spares and gate checks, and runs its
floorplan check and spare check with their bad cases, equivalence of its
placed netlist and `signoff run --early` on its placed DEF. For release 4.1,
the delivered design, it makes the 4.1 copy and its synthesis, builds the
layout through detailed placement with its spares and gate checks, and runs
its floorplan, spare and parity clock checks with their bad cases,
equivalence of its placed netlist, `signoff run --early` on its placed DEF
and the parity bad case in the simulator. It also runs the copy's model
tests, `signoff run --only lock,design,bench,coverage,mutants` on
`signoff/dmfb_firstbeat.toml` (the twelve runs with the tone run, the six
parity runs and the three first-beat runs as extra bench runs), the
four-state check of the copy, the first-beat bad case and the mutant
stand-in on the copy. Release 4.0's layout steps are no longer in CI, since
4.1 runs the same flow, settings and checks on a copy that differs from
4.0's in the rate controller alone; `make signoff` still builds and judges
4.0.

CI runs in parts side by side, each part a make of its own that takes its
steps one after another: the source checks, the mutant stand-ins and 4.1's
three parts start at once, 1.0's synthesis and floorplan and the patched
copy's synthesis are built beside them, and the release lines of 1.0, 2.0,
the 1.2 base and 3.0 start as soon as the shared build that they read is
there. The copies of 1.1, 2.0 and 4.1 are made before any part starts. The
lines and 4.1's placement part take 3, 3, 2, 3 and 3 threads, 14 of the 15
cores, and `make ci` stops if the shares exceed `nproc`; every netlist and
placed DEF of CI comes out the same at these counts as at 8 (run K1). In
K1, before this scheme, CI took 24 minutes 16 seconds at 97418b3 on a busy
machine, and 22 minutes 55 seconds with a stand-in for 4.0's part; with the
scheme and the stand-in (at ee2d96c, the next commit changing only the
source parts' priority) it took 9 minutes 43 seconds with about 3 threads
of other work on the machine. With 4.0's part, timed alone from a clean
clone of eec0501 with an empty HOME as CI runs it, `.ci/run` passed in 8
minutes 33 seconds (run K2), 4.0's part ending last. With 4.1's three parts
in place of 4.0's one, from a clean clone of c41ed0a with an empty HOME, it
passed in 10 minutes 20 seconds (run K3) while two release runs' sign-offs
shared the machine, 4.1's source part and stand-in ending last. From a
clean clone of 16cf7a1, with nothing else on the machine, it passed in 9
minutes 36 seconds (run K4); the aim is 20 minutes. The commits from
c41ed0a to 11a23d7 can fail CI on a race between 4.1's parts, which remade
the copy while another part read it (K3 passed, a run at 11a23d7 failed);
16cf7a1 keeps the copy's stamp beside the copy and ends it. The race never
touched `make signoff`, whose lines make each copy once.

Earlier figures: timed alone from a clean clone, run as CI runs it (`.ci/run` with an
empty HOME), it took 26 minutes 49 seconds with every step in a row (at f3b2483),
and 14 minutes 7 seconds with the sign-off runs side by side (at 953d0c3). Before the 1.2 steps it took 10
minutes 37 seconds. At f4d6eb1 it took 19 minutes 27 seconds (exit 0), with the release run S12 and
four DRC draws on the machine at the same time. At d7cf516, with the 3.0
steps, it took 26 minutes 17 seconds (exit 0) while the release run S13
shared the machine. The CI run of the landing at a89d639, made after the
session's stop had ended every run of the project, passed in 1,195 s (19
minutes 55 seconds), as the issue tracker reports it. At 8576950 (records
and docs only since a89d639), timed alone from a clean clone with an empty
HOME and nothing else on the machine, `.ci/run` passed in 14 minutes 16
seconds (exit 0).

`make signoff` rebuilds everything from a clean checkout to GDS, runs the
sign-off command and then the project's own checks of what it doesn't
measure (clock report at three corners, SLVT share and DAC pin drop, scan
shift of the routed netlist, equivalence of the routed netlist, floorplan
check and chain check of the routed DEF, four-state check, mutant
stand-in), writes the hand-off views into `build/handoff` and reads each of
them back, and runs the hand-off bad cases that need the routed database.
It then does the same for release 1.1 from the ECO (`signoff/dmfb_tone.toml`,
with the 13 simulator runs of the patched copy and the lane-swap bad case
among its own checks) and writes its views into `build/tone/handoff`, and
then builds release 2.0 in `build/fast` and runs `signoff/dmfb_fast.toml`
with the same own checks on the grade (the 13 simulator runs at 0.833 ns
among them), writing its views into `build/fast/handoff`.
Then it builds release 1.2's base in `build/spare` and runs
`signoff/dmfb_spare.toml` with 1.0's own checks on it, the DAC pin
comparison with 1.0 and the spare check with their bad cases, and makes
release 1.2 in `build/metal` and runs `signoff/dmfb_metal.toml` with 1.1's
own checks, the wiring check, the mask check and the list of spares left,
writing their views into `build/spare/handoff` and `build/metal/handoff`.
Then it builds release 3.0 in `build/compact` and runs
`signoff/dmfb_compact.toml` with 1.1's own checks on it, the clock report's
spare rule, the compact floorplan and spare checks with their bad cases,
writing its views and spare list into `build/compact/handoff`. Then it makes
the parity copy, builds release 4.0 in `build/parity` and runs
`signoff/dmfb_parity.toml` (with the tone run and the six parity runs as
extra bench runs) with 3.0's own checks on it, the clock report's ends at SS
and FF, the parity clock check and the parity bad case, the 19 simulator
runs of the parity copy and its stand-in, writing its views and spare list
into `build/parity/handoff`. Last it makes the 4.1 copy and builds release
4.1 in `build/firstbeat` with 4.0's flow and settings, and runs
`signoff/dmfb_firstbeat.toml` (with the three first-beat runs as extra bench
runs as well) with 4.0's own checks, the 22 simulator runs of the 4.1 copy
and the first-beat bad case, writing its views and spare list into
`build/firstbeat/handoff`. Every 4.0 target runs for 4.1 as
`firstbeat-TARGET`, for example `make firstbeat-parity` for the layout and
`make firstbeat-sim-parity` for the simulator runs.
`make signoff SIGNOFF_ARGS=--record` also records the figures in
`runs/signoff.csv`.

The releases run in five lines side by side, each in its own order: 1.0
then 1.1, 2.0, the 1.2 base then 1.2, 3.0, and 4.0 then 4.1, which build
their own copies and layouts. The builds that several lines
read come first (the DAC views, 1.0's synthesis and layout, the patched
copy's synthesis and the 1.1 layout, about 5 minutes). The lines take 4, 4, 4
and 3 threads, 15 in all on the machine's 15 cores, for their layout stages,
synthesis and sign-off runs, and 3 each when 4.0 or 4.1 is among them; the tools give the same netlists and layouts at
any thread count (run P1). Each line's output goes to
`build/signoff-lines` as it runs. The sign-off runs take
two locks in `build/signoff-lines`, shared by the lines in pairs (1.0 and
1.1 with 2.0 and 3.0; the 1.2 base and 1.2 with 4.0 and 4.1), so that at most two run at a
time (ce5760d): one router process of the routing check takes 7 to 8 GB,
and in run S13 four sign-off runs at once ran the machine's 47 GB out of
memory, so that the routing checks of 1.0 and the 1.2 base were killed
(they passed when run again alone). For all eight releases `make signoff`
took 3 hours 11 minutes (run S20, exit 0, memory in use at most 33.2 GB,
with the tail of S18 and the DRC draws of run D16 beside it), and for the seven up to 4.0 it took 2
hours 22 minutes (run S18, exit 0, memory in use at most 31.5 GB, with runs
S19, K3 and the start of S20 beside it). For all six releases `make signoff`
took 3 hours 3 minutes 44 seconds with two sign-off runs at a time and
nothing else on the machine (run S14, exit 0, memory in use at most 29.6
GB), and 2 hours 59 minutes with four at a time (run S13, with CI and DRC
draws on the machine for its first hour). Run in a row on 8 threads, the five releases before 3.0 took 3
hours 53 minutes (run S12). A working run can judge fewer releases:
`make signoff SIGNOFF_RELEASES="1.2-base 1.2"` (the names are 1.0, 1.1,
2.0, 1.2-base, 1.2, 3.0, 4.0 and 4.1). `make signoff SIGNOFF_RELEASES=4.0
SIGNOFF_ARGS=--record` from a clean clone of def4b5e, which also builds the
1.0 and 1.1 layouts that every line reads first, took 1 hour 44 minutes on
3 threads and exited 2, on a fault of the hand-off note that would have
stopped every release's hand-off, fixed in dccbc27 (run S16). The
4.0 DRC draws beyond sign-off's own are `signoff run signoff/dmfb_parity.toml
--only drc --seed N`, one folder each, measured by `scripts/drc_windows.py
--windows 336 --die 202.176 157.68` against the windows that
`scripts/eco_windows.py --all-nets` finds with the same grid (run D15). The 3.0 DRC draws beyond sign-off's own are `signoff run
signoff/dmfb_compact.toml --only drc --seed N`, one folder each, measured
by `scripts/drc_windows.py --windows 320 --die 195.696 157.68` against the
windows that `scripts/eco_windows.py --all-nets` finds with the same grid
(runs D13 and D14). The 1.2 DRC draws beyond
sign-off's own are `signoff run signoff/dmfb_spare.toml --only drc --seed N`
and the same with `signoff/dmfb_metal.toml`, one folder each, measured by
`scripts/drc_windows.py` against the windows that `scripts/eco_windows.py`
finds (runs D10 and D11 for the layouts of S12; D7 to D9 for those of S11). The 2.0 DRC draws beyond sign-off's own are
`signoff run signoff/dmfb_fast.toml --only drc --seed N`, one folder each,
measured by `scripts/drc_windows.py` against the windows that
`scripts/eco_windows.py --all-nets` finds (run D6). The 1.1 DRC draws beyond sign-off's own are not part of
it: they are `signoff run signoff/dmfb_tone.toml --only drc --seed N`, one
folder each, measured by `scripts/drc_windows.py --eco` (run T1).

`make handoff` writes the views of the releases, 1.0's in
`build/handoff`, 1.1's from the ECO database in `build/tone/handoff`,
2.0's in `build/fast/handoff`, 1.2's base and metal change in
`build/spare/handoff` and `build/metal/handoff`, 3.0's in
`build/compact/handoff`, 4.0's in `build/parity/handoff` and 4.1's in
`build/firstbeat/handoff`, each of the last five with
`spares.txt`, the spares still free: the GDS, the LEF abstract, Liberty at SS, TT and FF,
the netlist, SPEF, a standalone SDC of each mode at each corner, the
macros' views and models, and `HANDOFF.rst`, which says where each file came
from. The integration notes tell the chip team how to place and time four
copies.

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

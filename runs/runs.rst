Runs
====

Every run that decided something, newest last. Timing is setup and hold at the
SS corner with the func SDC, 5% OCV and the specification's uncertainty, with
ideal clocks before the clock tree; from S2 on it is sign-off's, on extracted
parasitics at every corner (setup at SS, hold at the worst corner). "Stage"
is the last stage the run reached, and DRC counts the deck's markers in the
windows it ran. A record of each run follows the table.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage
     - setup WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cell area (um2)
     - core (um)
   * - S1
     - 3458a2b
     - synthesis
     - -206 (estimate)
     -
     -
     -
     -
     - 4,895
     -
   * - P1
     - 9d4cdee (first outline)
     - detailed placement
     - +84.9
     - 0
     - -28.3
     - not run
     - not run
     - 5,707
     - 244.1 x 187.9
   * - P2
     - 9d4cdee
     - detailed placement
     - +81.3
     - 0
     - -28.0
     - 0 (trial global route)
     - not run
     - 5,736
     - 213.4 x 168.5
   * - C1
     - d980df8
     - detailed placement
     - +80.8
     - 0
     - -28.2
     - not run
     - not run
     - 5,713
     - 213.4 x 168.5
   * - S2
     - before 41b1909
     - sign-off
     - +76.1
     - 0
     - +6.0 (FF)
     - 0
     - 163 (M6.W.2)
     - 6,064
     - 213.4 x 168.5
   * - S3
     - 41b1909
     - sign-off
     - +50.9
     - 0
     - +5.7 (FF)
     - 0
     - 0
     - 6,064
     - 213.4 x 168.5
   * - S4
     - b0d5e43
     - sign-off
     - +50.9
     - 0
     - +5.7 (FF)
     - 0
     - 0
     - 6,064
     - 213.4 x 168.5
   * - S5
     - 3496158 with the new limits
     - sign-off
     - +50.9
     - 0
     - +5.7 (FF)
     - 0
     - 0
     - 6,064
     - 213.4 x 168.5
   * - R1
     - 44f9739
     - rtl check
     -
     -
     -
     -
     -
     -
     -
   * - M1, M2
     - 44f9739, and a scratch copy with a wrapper
     - mutants check
     -
     -
     -
     -
     -
     -
     -
   * - K1
     - 44f9739
     - final (flow figures)
     - +102.9
     - 0
     - +4.6 (FF)
     - 0
     - 0 (router)
     - 6,050
     - 213.4 x 168.5
   * - H1 to H7
     - scratch copies of the flow on K1's placement
     - global or detailed route (flow figures)
     - see the record
     -
     -
     -
     -
     -
     -
   * - S6
     - d3688e8
     - sign-off
     - +149.9
     - 0
     - +2.7 (FF)
     - 0
     - 0
     - 5,897
     - 213.4 x 168.5
   * - S7
     - eb6bead
     - sign-off
     - +149.9
     - 0
     - +12.9 (FF)
     - 0
     - 0
     - 5,926
     - 213.4 x 168.5
   * - D1 to D4
     - eb6bead (S7's layout)
     - DRC draws, seeds 1 to 4
     -
     -
     -
     -
     - 0
     -
     -
   * - S8
     - a95e44e (release 1.0)
     - sign-off, clean checkout, recorded
     - +149.9
     - 0
     - +12.9 (FF)
     - 0
     - 0
     - 5,926
     - 213.4 x 168.5
   * - X1
     - 8498824 (first form)
     - ECO and finish on 9_eco of S8
     - -223.1 (flow)
     - -82,875
     - +12.1 (FF, flow)
     - 0
     - 0 (router)
     - 5,940.7
     - 213.4 x 168.5
   * - X2
     - 8498824 (second form)
     - ECO, finish, equivalence
     - +137.6 (flow)
     - 0
     - +12.1 (FF, flow)
     - 0
     - 0 (router)
     - 5,941.5
     - 213.4 x 168.5
   * - X3
     - 8498824
     - ECO, finish, sign-off layout checks
     - passed (figure not kept)
     - 0
     - passed (figure not kept)
     - 0
     - 0 (router)
     - 5,941.5 (flow)
     - 213.4 x 168.5
   * - X4
     - 752b624
     - ECO, finish, sign-off layout checks
     - +149.9
     - 0
     - +12.8 (FF)
     - 0
     - 0 (router)
     - 5,941.6
     - 213.4 x 168.5
   * - X5
     - 003b607
     - ECO, finish, sign-off layout checks
     - +149.9
     - 0
     - +12.9 (FF)
     - 0
     - 0 (router)
     - 5,942.0 (flow)
     - 213.4 x 168.5
   * - T1
     - 003b607 (release 1.1 ECO layout)
     - DRC draws, seeds 0 to 8
     -
     -
     -
     -
     - 0
     -
     -
   * - S9
     - 003b607 (release 1.1)
     - sign-off of 1.0 and 1.1, clean checkout, recorded
     - +149.9 (both)
     - 0
     - +12.9 (FF, both)
     - 0
     - 0
     - 5,926 and 5,942
     - 213.4 x 168.5

S1: trial synthesis and the matcher count
-----------------------------------------

Synthesis of the full RTL at the slow corner gave 33,370 cells (macros aside),
7,492 flip-flops and 4,895 um2 with ``MATCHERS = 16``, and 30,645 cells with
``MATCHERS = 12``. That is about 740 cells a matcher, so the planned 50,000
cells can't be reached within the allowed 12 to 16 matchers, and 16, the
largest, comes nearest. We kept 16 and added no logic for size. The cells by
module were: frame builder 11,176, crossbar 4,788, gearbox 3,496, input buffer
2,658, register file 1,748, label 1,581, rate controller 1,137, each matcher
about 488. The synthesis estimate of -206 ps rests on fan-out wires before
any buffering; its worst ideal-clock path was the crossbar's word offset into
its shifters (-111 ps), which placement closed.

P1: first outline
-----------------

The first floorplan kept 14.5 um of rows in each of the five channels between
SRAM pairs, because rows under 14 um beside a macro get no taps. The width of
that arrangement (244 um) and the aspect limit of 1.3 then set a core of
45,870 um2, a starting utilization of 0.362 against the specification's 0.46.
Timing met (+84.9 ps at detailed placement), but the picture showed nearly all
logic in the middle band, the channels empty and the south-east quarter idle.

P2: the 46% outline
-------------------

We made the channels between pairs 9 um routing channels (two SRAM pin edges
of 75 pins on the 0.048 um M5 pitch, with a fifth of the tracks spare) under a
placement blockage, merged the outer channels into the west band and the open
area, and sized the core from 46%: 213.4 x 168.5 um, aspect 1.27, starting
utilization 0.462. Setup still meets at both placement stages:

============================ ========= ========= ==========
stage                        P1 (ps)   P2 (ps)   P2 util.
============================ ========= ========= ==========
global placement, setup WNS  +28.7     +98.0     0.487
detailed placement, WNS      +84.9     +81.3     0.489
detailed placement, hold     -28.3     -28.0
============================ ========= ========= ==========

The worst path is now the label output ``lbl_data[147]`` (+81 ps), whose net
reaches both the port and the staging SRAMs about 80 um apart. The only hold
misses are into the DAC's ``code`` pins, whose hold at the pin is 100 ps at SS
(20 ps plus the 80 ps internal latency); they wait for the clock tree, which
must deliver the DAC's clock early. A one-off global route on M2 to M7 ended
with no overflow, its tightest spot at the staging SRAMs' pin face. The static
drop at TT before the tree was 3.7 mV on VDD and 3.2 mV on VSS, and 1.0 mV at
the DAC's pins; these figures use default activity and must be redone with
the workload's activity after the tree. Detailed routing was not run.

C1: the first clean checkout
----------------------------

``make ci`` on a fresh clone of d980df8 rebuilt everything in 2 minutes 47
seconds. Synthesis of the committed RTL gave 33,113 cells (S1 was an earlier
state of the AXI slave and register file), and placement gave +31.1 ps at
global and +80.8 ps at detailed placement, TNS 0, hold -28.2 ps (still only
into the DAC pins), 35,889 cells, utilization 0.488 and 1.3% SLVT. The gate
checks, the floorplan check, equivalence of the placed netlist and the early
sign-off run passed. The worst paths at detailed placement are the table SRAM
reads into their own level-2 address and the label outputs. The mutant check
stayed open for the reason in ``tb/pending``.

S2: the first routed layout and the first whole sign-off
--------------------------------------------------------

With the 16 scan chains stitched after global placement, the clock trees,
global and detailed routing, the ECO stage, fill and the GDS merge ran for the
first time (about 70 s from placement to the final database), and the whole
sign-off run took 13 minutes. The flow's own figures were:

=============================== ========= ========= =========
stage                           setup SS  hold SS   hold FF
=============================== ========= ========= =========
clock tree and repair           +8.8      +30.0     +10.0
global route and repair         +69.8     +32.2     +10.0
detailed route, extracted       +69.9     +30.8     +7.1
sign-off                        +76.1     +28.8     +6.0
=============================== ========= ========= =========

Global route had no overflow, and detailed route left no violation on 409 mm
of wire. The run ended SIGNOFF FAIL on four items:

- ``drc``: 163 markers of rule M6.W.2 (the largest M6 width is 0.64 um). The
  via stacks from the SRAM grids' M5 straps to M8 covered the whole 1.536 um
  M8 strap, so each left an M6 pad 1.536 um tall. We limited those stacks to
  four rows of cuts, which keeps the pads at 0.396 um.
- ``crossings``: the shift-mode entry for the reset ports matched nothing,
  because the shift mode only shifts the chains and is not searched. We
  removed it.
- ``rtl``: the check's reading of the RTL drops the DAC instance and
  everything that feeds only it. This is a fault of the command on this
  design and stays in ``signoff/pending`` with the equivalence of the routed
  netlist with the RTL standing in.
- ``record``: ``runs/signoff.csv`` did not exist yet.

The hold repair added 2,776 buffers, most of them on input ports, where a
zero hold budget against real clocks and the 5% derates leave the first
registers 30 to 40 ps short. The tree builder gave the DAC clock pin its own
early tap from the insertion delay in the macro's Liberty.

S3: the grid fix, and the figures recorded
------------------------------------------

The flow was run again from synthesis of the committed RTL with the grid fix,
and sign-off was run whole with ``--record``. Every check passed except the
two that stand in ``signoff/pending`` with a ``tool:`` reason (``mutants`` and
``rtl``); ``drc`` and ``record`` failed only because their pending rows had
nothing left under them, and the rows were then removed. Setup fell from
+76.1 to +50.9 ps at SS, on the same kind of path (a table SRAM's read data
into its own level-2 address, through the 7-bit add), and hold at FF is
+5.7 ps on a scan input. The clock report gave 221.5 ps of insertion and
49.6 ps of skew for ``clk`` at SS, and the DAC capture point at 190.6 ps inside
the register window from 171.9 to 221.5 ps. The static drop was 1.19% on VDD
and 0.60% on VSS, both worst at the DAC's pins. The deck ran on 80 of the
die's 396 windows and found no marker beyond the 13 rules that stock blocks
break too. Excerpts of the report, the worst paths and the clock report are
in ``runs/S3/``.

S4: make signoff from a clean checkout
--------------------------------------

``make signoff`` on a fresh clone (the content of b0d5e43) rebuilt synthesis,
the whole layout, the GDS and the hand-off views, and ran the sign-off command
and the project's own checks, in 16.5 minutes on 8 threads. The sign-off
figures equal those of S3 to the last digit, so the flow repeats exactly, and
the record check passed on all 16 recorded figures. The verdict was

.. code-block:: text

   OPEN  mutants      0 of 1 items passed
   OPEN  rtl          5 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  record       16 of 16 items passed
   SIGNOFF OPEN dmfb (not signed off): 27 passed; open: mutants, rtl; not applicable: frozen, antenna, rebuilt, levels, faults

with both open items on their ``tool:`` rows. The clock report, the SLVT
share and DAC pin drop check, the scan shift of the routed netlist, the
equivalence of the routed netlist with the RTL, the floorplan and chain
check, the four-state check and the mutant stand-in all passed. This clone
predates the ``[[rebuilt]]`` entries, which a later run judges.

S5: the first run on the limits of the RTL freeze
-------------------------------------------------

With the locked limits of the RTL freeze (a ceiling of 66,000 cells and a
die area goal of at most 37,624 um2), ``make signoff`` of 3496158 repeated
S3 to the last digit: setup +50.9 ps at SS, hold +5.7 ps at FF, 39,382
placed cells, 162.0 mW at TT. Both goals passed (die 37,623 um2). It is the
"before" of the hold work below.

R1, M1 and M2: the keep attribute on the DAC front-end
------------------------------------------------------

The rtl check reads the RTL with Yosys and, in its read script, unsets only
``keep_hierarchy`` before ``opt_clean``. With ``(* keep *)`` on ``u_dac``
(44f9739) the DAC instance survives that read, and ``signoff run --only rtl``
on the routed layout of K1 gave

.. code-block:: text

   PASS  rtl          6 of 6 items passed, 51 s
           note: nothing fails under the pending row dmfb:rtl:macros in signoff 1.6d: remove the row if its fault is mended

so the row was removed. The mutant run's read script (M1, ``--only mutants``
on the same RTL) begins with

.. code-block:: text

   setattr -unset keep_hierarchy -unset keep
   setattr -mod -unset keep_hierarchy -unset keep

and its bench run with no mutant still fails at the first reset, because
the DAC codes are gone. A second attempt (M2), on a scratch copy of the
project, put the DAC instance inside a wrapper module ``dmfb_dac`` and listed
that module under ``[[mutants.keep]]``, which the command simulates as
written. The clean-up removed the wrapper's instance too, since it has no
outputs either:

.. code-block:: text

   OPEN  mutants      0 of 2 items passed, 26 s
           fail keep/dmfb_dac: the design has 0 instances of this module

Neither the RTL nor the configuration can keep a sink-only macro in that
read, so the row stays, reworded with both attempts, and the wrapper was
not taken into the project.

Synthesis does not give the same netlist with the attribute. With the same
Liberty, SDC and thread count, the copy of the RTL without the attribute
gave 33,113 cells, and the one with it 32,964, with the same 7,492
registers: the synthesis search takes another course (its latest path
moves from ``u_rate.rc_word_offset`` to ``u_rate.rptr``), and the mapped
logic differs by a few hundred cells of the AO and OA families. The flow was
therefore run again from synthesis (K1).

K1: the new netlist through the old flow
----------------------------------------

The flow of 44f9739 on the new netlist ended at +102.9 ps at SS on its own
extraction, on the read pointer's paths into the gearbox, with 2,561 hold
buffers and hold +4.6 ps at FF. The jump from S3's +50.9 ps is the setup
repair's variance: at margins of 40 and 20 ps it stopped as soon as these
were reached, wherever the first pass had left the worst path.

H1 to H7: hold buffers by class
-------------------------------

``scripts/hold_classes.tcl`` takes each buffer that hold repair added and
classes it by the endpoint of the worst hold path through it at FF:

============== ======================================================
class          endpoint
============== ======================================================
input port     a register behind an input port (min budget 0 against
               the mean register arrival)
SRAM pin       an SRAM input (50 ps of hold at every corner, FF early
               derate on the launch)
DAC pin        a DAC ``code`` pin
scan input     a scan flop's ``SI`` (the shift path, timed in both modes)
register       any other register
============== ======================================================

On S5 the 2,782 buffers were 1,206 on scan inputs, 855 on input ports,
355 register to register, 311 on SRAM inputs and 55 on DAC pins. The 13
worst setup paths were all an SRAM's read data into its own address, and
the worst (matcher 5, +50.9 ps in sign-off) passed through five SRAM-input
hold buffers, 160 ps at SS, placed after the ``OA332`` where the read path
joins the short path from ``level1_index``. That short path had +53 ps of
hold after routing: the SRAM was clocked 16 ps after the index register at
FF, which sits behind the matcher's clock gate about 20 ps ahead of the
register mean at which the SRAM was aimed.

A probe of the chains on K1 found every scan hold buffer on a link between
two clock leaves: 1,161 buffers on 3,140 such links, none on the 4,310 links
within a leaf.

Each idea was judged at global route on K1's placement (flow figures;
hold buffers counted at global route, where later stages add none):

===== ================================================== ======== ========== =========== ============
run   change                                             hold     setup SS   setup SS    cells
                                                         buffers  global     detailed
                                                                  route (ps) route (ps)
===== ================================================== ======== ========== =========== ============
K1    none                                               2,561    +96.9      +102.9      39,339
H1    SRAM clock aimed 30 ps ahead of its earliest       2,852    +90.6                  39,644
      launching register, fed up to two levels above
      a leaf
H2    H1 without hold repair at the tree stage           2,937    +96.7                  39,727
H3    H1 with the HB delay cells in hold repair          2,581    +106.0                 39,374
H4    SRAM feeds one level above a leaf, chains          1,385    +82.6      +92.7       38,159
      reordered by clock leaf after the tree
H5    H4 with the delay cells                            1,122    +79.3      +87.3       37,898
H6    H5 with setup margins of 100 and 80 ps             1,069    +110.7     +124.0      37,971
H7    H5 with setup margins of 160 and 140 ps            1,070    +143.6     +149.6      38,081
===== ================================================== ======== ========== =========== ============

H1 cut the SRAM class from 178 to 30 but loaded the tree net two levels up,
``clkbuf_2_0__f_clk``, with eight SRAM buffers: its slew rose to 103 ps and
every register below it was clocked 20 ps later, which cost the read
pointer's paths that much. Feeds are therefore limited to one level above a
leaf (H4). Leaving hold to global route (H2) only added buffers, so the
tree stage keeps its hold repair. The chain order by leaf cut links between
leaves from 3,159 to 543 and the scan class from 1,309 to 140 to 152. The
delay cells took the input-port class from 816 to 516, and 269 input buffers
became delay cells on top. Setup then sat at +80 to +90 ps, on the read
pointer's paths again, and the repair only moved it when its margin
asked for more (H6, H7), at 2.9% and 5.6% SLVT.

H7 became the flow (d3688e8). By class, on the final databases:

=================== ======= ======= ======= =======
class               S5      K1      S6      S7
=================== ======= ======= ======= =======
scan input          1,206   1,156   145     230
input port          855     841     446     670
register            355     323     360     391
SRAM pin            311     178     56      59
DAC pin             55      63      63      223
total               2,782   2,561   1,070   1,573
=================== ======= ======= ======= =======

S7 adds the ECO's padding of hold ends under 9 ps (see S6).

S6: sign-off of the hold work
-----------------------------

The whole sign-off run on d3688e8's layout passed every check but two: the
mutants row (tool) and ``record``, whose recorded setup slack and cell
area the run moved by more than 2%:

.. code-block:: text

   fail cell_area_um2: 5896.9, recorded as 6064 (within 121)
   fail setup_slack_ns: 0.14988, recorded as 0.050852 (within 0.02)
   SIGNOFF FAIL dmfb (not signed off): 28 passed; failed: record; open: mutants

Setup was +149.9 ps at SS, but hold fell to +2.7 ps at FF, on
``scan_in[11]`` into the first flop of its chain. Hold repair aims at 10 ps
on estimated wires, the flow's extraction left the worst end at 7.6 ps, and
sign-off's own extraction reads about 8% less capacitance. Flat timing at
the chip level can read hold 4 to 6 ps worse than the block alone, so the
ECO stage now pads every end under 9 ps on the flow's extraction (eb6bead).
On S6's routed database that added 503 delay cells and buffers with every
placed cell locked, routed 1,006 nets again with no marker, and raised hold
at FF to +12.1 ps on the flow's extraction with setup unchanged. A hold
margin of 15 ps in the earlier repairs (a scratch run on H7) gave only
+8.5 ps there, so the padding was put in the ECO. The clock report, the
SLVT and DAC drop check, the scan shift of the routed netlist, the
equivalence with the RTL, the floorplan and chain checks, the four-state
check and the mutant stand-in all passed on S6.

S7: sign-off with the hold padding
----------------------------------

The whole sign-off run on eb6bead's layout passed every check but
``mutants`` (tool) and ``record`` (the moved figures, as in S6). Setup is
unchanged at +149.9 ps at SS, and hold is +12.9 ps at FF, +20.8 ps at TT
and +35.5 ps at SS:

=============================== ========= ========= ========= =========
figure                          S5        K1        S6        S7
=============================== ========= ========= ========= =========
hold cells                      2,782     2,561     1,070     1,573
placed cells (fill aside)       39,382    39,339    38,081    38,584
cell area (um2)                 6,064     6,050     5,897     5,926
SLVT share                      1.3%      0.6%      5.6%      5.5%
setup WNS at SS (ps)            +50.9     +102.9    +149.9    +149.9
hold WNS at SS (ps)             +20.1     (flow)    +14.9     +35.5
hold WNS at FF (ps)             +5.7      +4.6      +2.7      +12.9
power at TT (mW)                162.0               161.95    161.96
=============================== ========= ========= ========= =========

K1's figures are the flow's own, as no whole sign-off ran on it. The ECO's
503 cells went mostly to DAC ``code`` pins (160) and input ports (224),
whose ends sat between 7.6 and 9 ps on the flow's extraction. The project's
own checks (clock report, SLVT and DAC drop, scan shift of the routed
netlist, equivalence with the RTL, floorplan and chain checks, four-state
check, mutant stand-in) and ``make handoff`` with its bad cases passed on
the same layout. The hand-off SDCs read back with no unmatched object and
no ignored command, and their worst slacks lie within 2.4 ps of sign-off's.

D1 to D4: DRC on more of the die
--------------------------------

Sign-off's deck runs on 80 of the die's 396 windows, which the command
draws. On the routed layout of S7, ``signoff run --only drc --seed N`` was run
for N = 1 to 4, each into its own folder. Each draw took 13 to 20 minutes on
two or three threads. ``scripts/drc_windows.py`` names each window by the
cell of a 22 x 18 grid that holds its centre (``runs/S7/drc_windows.txt``
lists them):

===== ======= ================ ============
draw  windows new windows      union
===== ======= ================ ============
S7    80      80               80
D1    80      41               121
D2    80      25               146
D3    80      18               164
D4    80      9                173
===== ======= ================ ============

Together the five draws checked 173 windows, 43.7% of the die. The draws
overlap more and more, so further seeds add little, and 223 windows stay
unchecked. Every draw passed, with no marker outside the rules that stock
blocks break too, which the check counts but does not judge:

.. code-block:: text

   PASS  drc          3 of 3 items passed
           note: the deck ran on 80 of the die's 396 windows; --seed draws others
           note: 62388 markers lie in 14 rules that stock blocks break too, and are not judged

==================== ======== ======== ======== ======== ========
rule                 S7       D1       D2       D3       D4
==================== ======== ======== ======== ======== ========
V5.M6.AUX.2          15,045   15,277   14,986   15,047   16,004
V7.M8.AUX.2          12,020   11,880   11,859   12,290   12,044
M8.W.2               10,811   10,404   11,192   10,904   11,427
V2.M3.AUX.2          10,621   10,279   11,171   10,744   11,357
M1.S.2               3,695    3,345    3,583    3,770    3,770
LIG.S.4-5            3,664    3,335    3,566    3,783    3,744
M4.S.5               1,800    2,054    2,016    1,772    1,972
V4.M5.AUX.2          1,911    2,109    1,460    1,407    1,449
M5.S.5               448      466      393      558      491
V0.S.1               35       43       30       49       38
LIG.LISD.S.7         24       36       24       44       36
M4.S.3               35       16       23       25       31
GATE.S.1             0        88       0        0        11
M4.S.4               12       9        10       12       14
total                60,121   59,341   60,313   60,405   62,388
==================== ======== ======== ======== ======== ========

``GATE.S.1`` shows only in D1 and D4 (99 markers). The check counts it
among the stock rules, so it was not judged, and we did not trace those
markers further. No marker outside the stock rules was found, so nothing
was left to fix in the flow.

S8: release 1.0
---------------

``make signoff SIGNOFF_ARGS=--record`` on a fresh clone of a95e44e rebuilt
synthesis, the whole layout, the GDS and the hand-off views, ran the
sign-off command and the project's own checks, and exited 0 in 17 minutes
on 8 threads. Its sign-off figures equal those of S7 in every one of the 89
that the report holds but the simulator's own run time, so the flow repeats
exactly from a clean checkout. The verdict was

.. code-block:: text

   OPEN  mutants      0 of 1 items passed
   PASS  drc          3 of 3 items passed
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN dmfb (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, levels, faults, record

with ``mutants`` on its ``tool:`` row. The recorded figures are committed in
``runs/signoff.csv``. The clock report, the SLVT and DAC drop check, the
scan shift of the routed netlist, the equivalence with the RTL, the
floorplan and chain checks, the four-state check and the mutant stand-in
passed, as did ``make handoff`` with every read-back and the hand-off bad
cases on the routed database. The hand-off note says that the work tree was
modified, because ``--record`` had rewritten ``runs/signoff.csv`` earlier in
the same run; that file was the only change. Excerpts of the report, the
worst setup and hold paths, the clock report and the hand-off read-back are
in ``runs/S8/``.

Then ``signoff run signoff/dmfb.toml --release`` ran on the same clean
checkout, with the release bars, in which nothing may be open:

.. code-block:: text

   ERROR mutants      0 of 1 items passed
           error run: with no mutant on, run test=workload of dmfb_tb does not pass on the RTL as Yosys reads it
   PASS  record       16 of 16 items passed
   SIGNOFF FAIL dmfb (not signed off): 29 passed; failed: mutants; not applicable: frozen, antenna, levels, faults

Under the release bars the pending row does not count, so the mutant
check's known failure fails the run, and ``record`` now passes on the
figures that S8 wrote (16 of 16). Every other check passed as in S8. The
release is therefore made with the mutants row open, for the reason in
``signoff/pending``, and ``make mutants-standin`` (30 of 30, 20 of 20 in
S8) standing in. The run took 11 minutes 47 seconds.

Release 1.1
-----------

The ECO runs start from the routed 1.0 database before fill of run S8
(``build/flow/9_eco.odb``), run ``flow/tone_eco.tcl`` and the 1.0 finish
stage, and are judged by sign-off's ``dmfb_tone`` configuration with
``--only`` on the layout and timing checks. The ECO stage itself takes about
6 seconds on 8 threads and the finish stage 6 more, because only the touched
nets are routed again.

X1: the multiplexers beside their registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first ECO placed each bit's 2:1 multiplexer beside its new register. The
nine registers sit on nine chains, four of them 50 to 80 um from the register
file, so the enable flop drove 12 loads spread over the die and the flow read
-223.1 ps at SS:

.. code-block:: text

   u_regs.cfg_idle_odd_enable/QN   fanout 12   34.3 fF   slew 545.7   296.5 ps
   tone_idle_odd_enable/Y (INVx1)  fanout 8     7.8 fF   slew 225.7   264.4 ps
   tone_idle_odd_7_leaf_2/Y (BUFx4)                                   262.6 ps
   u_frame.code[527]/D   slack -223.1 (VIOLATED)

The multiplexers and their root buffers moved to the centroid of the 64 lane
gates that each bit feeds, and every new register's value leaves it through
an INVx3 beside it. Setup went to +137.6 ps on the flow's extraction.

X2: equivalence found the scan link on a port buffer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The routed netlist was not equivalent to the patched RTL: "the designs differ
at lbl_data[171] in frame 6". The script had linked each new flop after its
chain neighbour by moving the first load of the neighbour's output that leads
to the next scan input, and for ``u_label.lbl_data[171]`` that load was the
output port's buffer, which also carries the chain. Each new flop now goes in
just ahead of its neighbour: it takes over the neighbour's scan input, with
any hold cells on it, and drives the neighbour's SI itself. Both flops share
a leaf, so the new link has no skew. The routed netlist was then proved
equivalent to the patched RTL synthesized again.

X3 and X4: slew on long new nets, and names
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first sign-off of the ECO layout could not read the netlist, because a
new cell and a new net shared a name (``tone_idle_code_0``), and found the
reset's complement at 0.328 ns of slew against 0.32 once it reached the nine
far flops. New nets now end in ``_net``, and the reset reaches the new logic
through a BUFx4 of its own. X4 then passed size, structure, placement, frozen,
equivalence, LVS, parasitics, the RTL comparison, slack, corners, grid,
crossings and macros, and failed electrical on the two byte-enable nets
(0.41 ns at the far flops' AOI22 inputs). Both senses now leave their gates
through a BUFx4.

X5: the ECO as released
~~~~~~~~~~~~~~~~~~~~~~~

The ECO adds 141 cells (9 scan flops, their next-state and read-back logic,
the decode, 8 multiplexers, 40 buffers for the odd lanes and 8 inverters for
the one lane gate of each bit that takes the complement), removes and moves
none, and routes 267 nets again, with no router marker. Sign-off counts 392
rerouted nets, because the router also reshapes neighbouring wires to make
room; the goal in ``signoff/dmfb_tone.toml`` allows 400. Equivalence, frozen,
electrical, parasitics and slack pass, with setup +149.9 ps at SS and hold
+12.9 ps at FF, as in 1.0: the worst paths are 1.0 paths. The new flops hang
on ungated ``clk`` leaves of 11 to 21 sinks (the tree's limit is 24), one on
each of chains 4, 5, 8 to 14.

M3 and M4: the stand-in on the observation copy
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make mutants-standin`` now runs on a copy of the RTL whose code bus also
leaves ``dmfb`` through the port ``obs_code``. On 1.0 (M3) the default draw
caught 29 of 30 at first; the survivor (a pilot amplitude bit stuck at 0 on
lane 63) and two survivors of seeds 3 and 4 were answered by a new check in
``enable_strobe`` (framing without sign words, where every code must be a
pilot or a header and the headers' underflow bit is exact). The figures after
it:

========= ================ ==================== =====================
draw      all modules      control logic        in dmfb_frame (all)
========= ================ ==================== =====================
default   30 of 30         20 of 20             6
seed 2    30 of 30         19 of 20             8
seed 3    30 of 30         20 of 20             4
seed 4    30 of 30         19 of 20             6
========= ================ ==================== =====================

The two control survivors (``lookup_valid`` reset, seed 2; ``rd_addr``
reloaded at every AXI edge, seed 4) are argued equivalent under the
specification's reset length and request order, and not proved. Over the
four draws 24 of 120 mutants lie in ``dmfb_frame``, against 1 of 30 for the
old stand-in's default draw. ``make test-standin-reach`` applies a swapped
level table: 7 of the new stand-in's 12 runs fail on it with no mutant on,
and the old stand-in's runs pass.

On the patched copy (M4) the first run failed with no mutant on, because the
tone run, an extra bench run of ``dmfb_tone``, compared against the DAC
model, which the mutant read removes. A copy of the configuration now gives
that run the port's define and plusarg, and the default draw caught 30 of 30
(6 in ``dmfb_frame``) and 20 of 20 in control logic, with one more mutant
proved equivalent and replaced. None of that draw fell in the IDLE_ODD
logic; the ``tone`` run's own bad case (``make test-tone-swap``) covers the
lane multiplexer.

T1: DRC coverage of the release 1.1 ECO
----------------------------------------

Release 1.1 adds IDLE_ODD to the routed 1.0 database with ``flow/tone_eco.tcl``.
On 003b607 the ECO places 141 cells (``tone_*`` and the nine flops
``u_regs.cfg_idle_odd*``) and routes the 267 nets of
``build/tone/flow/reports/tone_nets.txt`` again. Sign-off's DRC checks 80
of the die's 396 windows in each draw, so we measured which windows the ECO
reaches and how many of them the draws check.

``scripts/eco_windows.py`` reads the routed DEF before fill
(``build/tone/flow/9_eco.def``) and marks every window of the 22 x 18 grid
of ``scripts/drc_windows.py`` that a wire, via or patch of a listed net, or
the outline of a new cell, overlaps. Wires are widened by half the layer's
width and vias by 50 nm. The 267 nets and 141 cells reach 91 windows
(``runs/T1/eco_windows.txt`` gives the count of nets and cells in each).
``scripts/drc_windows.py --eco`` then reports which of those windows each
draw checked and which are still open.

Comparing the wiring with the start database (``build/flow/9_eco.def``)
found 125 more nets whose routes changed, among them nine clock leaf nets
such as ``clknet_leaf_83_clk``. The detailed router moved them while it
cleared the markers of its first pass, so they are in neither the ECO's
net list nor its ``nets_rerouted`` count. With them the ECO reaches 112
windows (``runs/T1/eco_windows_changed.txt``, names in
``runs/T1/unlisted_nets.txt``).

``signoff run signoff/dmfb_tone.toml --only drc --seed N -j 4`` was run for
N = 0 to 8, three at a time, each into ``build/tone-drc/seedN``. The ECO
layout was rebuilt twice while the draws ran, so they checked three builds
of it:

===== ============ =========================================================
seeds started      layout
===== ============ =========================================================
0-2   15:18        built 15:11 (136 cells, 262 nets)
3-5   15:33        built between 15:18 and 15:33
6-8   15:49        003b607, built 15:36 (141 cells, 267 nets)
===== ============ =========================================================

The two earlier builds differ from 003b607 in 83 and 73 windows, nearly
all of the ECO's area, so only seeds 6 to 8 count towards its coverage.
Every draw passed with no marker outside the stock rules. The check's items
were ``gds/wires``, ``gds/cells`` and ``deck``, and ``drc_violations`` was 0
each time:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 746 s
           note: black boxes with no layout, taken as their LEF pins: dac_frontend, fakeram7_256x32, fakeram7_64x256
           note: the deck ran on 80 of the die's 396 windows; --seed draws others
           note: 60528 markers lie in 13 rules that stock blocks break too, and are not judged

Here "pass, 0" means the check passed with no marker beyond the stock rules, and
the new windows of seeds 6 to 8 are counted among those three draws alone.

===== ======= ========== ============ =============== ================= =========
seed  layout  drc        stock        windows         ECO windows       time
                         markers      (new)           checked (new)
===== ======= ========== ============ =============== ================= =========
0     first   pass, 0    60,528       80 (80)         not counted       747 s
1     first   pass, 0    59,863       80 (41)         not counted       745 s
2     first   pass, 0    60,901       80 (25)         not counted       768 s
3     second  pass, 0    61,182       80 (18)         not counted       825 s
4     second  pass, 0    62,968       80 (9)          not counted       854 s
5     second  pass, 0    60,486       80 (10)         not counted       821 s
6     003b607 pass, 0    60,729       80 (80)         30 (30)           811 s
7     003b607 pass, 0    61,713       80 (33)         32 (12)           825 s
8     003b607 pass, 0    63,552       80 (22)         28 (6)            845 s
===== ======= ========== ============ =============== ================= =========

The time is the wall time of each run with three running together on 15
cores. ``runs/T1/drc_windows.txt`` lists the windows of seeds 6 to 8,
``runs/T1/drc_windows_changed.txt`` holds the same against the 112 windows,
and ``runs/T1/drc_windows_all.txt`` covers all nine draws.

The draw follows the wiring, so seeds 0 to 4 drew exactly the windows of S7
and D1 to D4, and their stock markers can be compared window for window
with 1.0. The earlier ECO builds added between 407 and 777 of them in each
draw, all in rules that the check counts but does not judge. For seed 0,
whose 1.0 markers are still in ``build/signoff/drc``, all 407 lie in ECO
windows (``V5.M6.AUX.2`` +295, ``M4.S.5`` +72, ``M5.S.5`` +22, and +3 to
+6 in ``M4.S.3``, ``M4.S.4``, ``LIG.S.4-5`` and ``M1.S.2``):

==== ================== ====================
seed stock markers, 1.0 stock markers, T1
==== ================== ====================
0    60,121 (S7)        60,528
1    59,341 (D1)        59,863
2    60,313 (D2)        60,901
3    60,405 (D3)        61,182 (second build)
4    62,388 (D4)        62,968 (second build)
==== ================== ====================

Seeds 6 to 8 checked 48 of the 91 ECO windows on 003b607 (52.7%), and 58 of
the 112 windows of all changed nets. Together they checked 135 windows of
the die, and all nine draws 206 (52.0%, against 173 for S7 and D1 to D4).
The draw leans to densely wired windows, and each seed added fewer ECO
windows than the one before (30, 12, 6), so more seeds would close the rest
slowly. These 43 ECO windows are still unchecked on 003b607 and go to
``signoff/pending`` under ``tone_drc_windows``:

.. code-block:: text

   8,4 8,5 8,6 9,0 9,1 9,2 9,3 9,4 9,5 9,6 10,0 10,4 11,0 11,1 11,2 11,3 11,4 11,5 11,6 11,7 11,8 12,1 12,2 12,3 12,8 12,12 13,2 13,3 13,8 13,9 13,10 13,11 13,12 14,3 14,8 14,9 15,3 15,8 15,9 16,9 16,10 18,10 18,13

Seeds 9 to 11 were not run, because the time for the task ran out. No ECO
window was checked with the deck outside sign-off's draws.


T1, continued: the last three draws
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Seeds 9 to 11 ran on the released layout (003b607) after the figures above,
each in 745 to 760 s with three at once, and passed with no marker beyond the
stock rules (59,799 to 61,838 stock markers). Run S9's own draw of dmfb_tone
(seed 0) ran on a layout whose DEF is identical to 003b607's, so it counts
too. With seeds 0 and 6 to 11, seven draws on the released layout checked 65
of the 91 ECO windows, and 194 of the die's 396. Twelve seeds (0 to 11) are
now spent, the limit set for this check, and the 26 ECO windows still
unchecked stand in ``signoff/pending`` under ``tone_drc_windows``. They lie
mostly in columns 8 to 16 of rows 0 to 9, between the register file and the
DAC face, where the byte-enable, reset and value nets of the new flops run.

S9: both releases from a clean checkout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff SIGNOFF_ARGS=--record`` on a clean clone of 003b607 rebuilt
release 1.0 from synthesis to GDS, ran its sign-off and own checks and its
hand-off views, then applied the patch, ran the ECO on the rebuilt 1.0
database, and did the same for release 1.1. It exited 0 in 40 minutes 33
seconds on 8 threads. The 14 recorded figures of 1.0 equal those of S8, and
the verdicts were

.. code-block:: text

   SIGNOFF OPEN dmfb (not signed off): 27 passed; open: mutants; not applicable: lock, frozen, antenna, levels, faults, record
   SIGNOFF OPEN dmfb_tone (not signed off): 28 passed; open: mutants; not applicable: lock, antenna, levels, faults, record

with ``mutants`` on its ``tool:`` row in both. ``lock`` was not applicable
because the clone had no locked limits beside it; ``signoff lock`` in the
project's own tree passes. Every own check of both releases passed (clock
report, SLVT and DAC drop, scan shift, equivalence, floorplan and chain
checks, the four-state check, the stand-in, and for 1.1 the 13 simulator
runs and the lane-swap bad case), and so did both hand-offs. The 1.1
hand-off ran before the hand-off check was fixed (2ae97ba), so its summary
left sign-off's slack out; the read-backs themselves passed. Excerpts are in
``runs/S9/``.

====================================== ===================== =====================
figure (run S9)                        1.0 (dmfb)            1.1 (dmfb_tone)
====================================== ===================== =====================
setup slack SS / TT / FF (ps)          +149.9 / +255.6 /     +149.9 / +256.1 /
                                       +293.8                +292.9
hold slack SS / TT / FF (ps)           +35.5 / +20.8 / +12.9 +35.5 / +20.7 / +12.9
scan shift setup SS, hold FF (ps)      +935.0, +12.9         +935.6, +12.9
clk insertion SS (clock report, ps)    218.6                 218.8
clk skew SS (clock report, ps)         61.0                  61.1
DAC capture point SS (ps)              194.8 in [157.6,      195.0 in [157.7,
                                       218.6]                218.8]
static drop, worst rail and DAC pins   1.19%                 1.19%
power at TT, workload (mW)             161.96                161.98
synthesized cells                      32,964                33,048
placed and routed cells (fill aside)   38,584                38,725
cells added, removed, moved, resized   (start)               141, 0, 0, 0
nets rerouted (sign-off's count)       (start)               392
DRC markers beyond the stock rules     0 in its draw         0 in each of 7 draws
ECO windows checked                                          65 of 91
====================================== ===================== =====================

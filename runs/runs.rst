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

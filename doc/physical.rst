dmfb physical design
====================

dmfb is laid out flat in ASAP7 as one rectangle, with the data flowing from
west to east. Client words enter on the west edge, the matchers read their
tables in two SRAM rows along the north and south edges, the labels leave on
the north edge, and the codes leave the frame builder through the DAC front-
end macro on the east edge. The clocks enter next to the middle of the south
edge. This page gives the floorplan, the power grid and the clocking plan with
the figures behind them, the DAC front-end's views, and the results of the
placed runs. The flow scripts are in ``flow/``, and the tools that run them
are named in ``tools/README.rst``.

Floorplan
---------

From west to east the core holds these columns:

================== ============================================================
column             contents
================== ============================================================
west band          input register, circular buffer and gearbox behind the
                   ``in_*`` pins, faced by the pins of matchers 0 and 8
table SRAMs        matchers 0 to 7 along the north edge, 8 to 15 along the
                   south edge, in pairs with a routing channel between each
                   two, and the middle band between the rows
open area          east of the last pair, faced by the pins of matchers 7 and
                   15, with the AXI slave and register file at the south edge
staging SRAMs      both banks stacked in the north-east corner, pins east
frame builder      sign, symbol and code registers, with the code register in
                   columns just west of the DAC's halo
DAC front-end      centred on the east edge, flush with it
================== ============================================================

The middle band between the two SRAM rows holds the crossbar, the rate
control, the label register just south of the north row, and the logic of
the matchers, near the mouths of the channels that their SRAM pins face.

In each SRAM row the memories stand in pairs, back to back. The even matcher
of a pair keeps the kit's orientation (pins west) and the odd one is mirrored
about its vertical axis (pins east), so each channel between two pairs is
faced by two pin edges. The mirror keeps the pins on the same M4 tracks,
because the pins do not move in y. The staging SRAMs are mirrored too, so
that their pins face the frame builder.

The channels between pairs are routing channels only. They have no rows, and
a placement blockage covers each one from the core edge to the SRAMs' inner
edge plus the halo, so the SRAM nets leave a channel at its mouth on M5 and
the cells they reach sit in the middle band. The first and last pin edges of
a row face the west band and the open area instead, which do have rows.

.. list-table:: Macros
   :header-rows: 1

   * - instances
     - master
     - size (um)
     - orientation
     - halo (um)
   * - ``gen_matcher[M].u_matcher.u_table.u_ram``
     - ``fakeram7_256x32``
     - 8.36 x 42.0
     - R0 for even M, MY for odd M
     - 2
   * - ``u_stage.u_bank0.u_ram``, ``u_stage.u_bank1.u_ram``
     - ``fakeram7_64x256``
     - 33.25 x 46.8
     - MY
     - 2
   * - ``u_dac``
     - ``dac_frontend``
     - 30.0 x 100.0
     - R0
     - 4

The floorplan script finds the macros by master and reads the matcher number
from the instance name, so it doesn't depend on the exact hierarchy that
synthesis leaves. Every macro is placed on the 48 nm grid of M4 and M5, which
puts its pins on tracks.

Outline
~~~~~~~

The outline is sized for a starting utilization of 46%, counted as the cells
from synthesis plus the macros over the core, at an aspect ratio (width over
height) of 1.0 to 1.3. ``flow/floorplan.tcl`` works it out from the netlist
and the macro masters and writes it to ``reports/floorplan.rpt``.

The target core is ``(cells + macros) / 0.46``. The width must then hold the
columns above:

.. code-block:: text

   width >= west band + 3 x pair pitch + pair + open area + staging + frame column + DAC

   pair         =  8.496 + 8.36 = 16.856 um        two SRAMs 0.1 um or more apart, on the 48 nm grid
   channel      >= 2 x 75 x 0.048 / 0.8 = 9.0 um   one M5 track for each pin of two SRAM faces,
                                                   with a fifth of the tracks spare
   pair pitch   =  25.872 um                       pair and channel, up to the 48 nm grid, so the
                                                   channel is 9.016 um
   west band    >= 14.5 + 2 = 16.5 um              rows of 14.5 um beside one SRAM halo
   open area    >= 14.5 + 2 x 2 = 18.5 um          rows between two SRAM halos
   frame column =  14.5 + 2 + 4 = 20.5 um          rows between the staging halo and the DAC halo

   width        >= 16.51 + 77.62 + 16.86 + 18.5 + 33.25 + 20.5 + 30.0 = 213.23 um

A row piece under 14 um next to a macro gets no tap, so every column that
keeps rows gets at least 14.5 um of them. The channels keep none, and their
width comes from the pins instead. Each table SRAM has 75 signal pins on one
face, all on M4, and a channel takes the pins of two faces out to its mouth on
vertical M5 tracks at 48 nm.

The script starts from a width of ``sqrt(1.2 x core)`` and takes the arranged
width where that is larger, rounded up to 0.432 um (eight sites). The height
is ``core / width`` rounded to the 2.16 um row grid. The run stops with an
error, rather than grow the core, when the aspect leaves 1.0 to 1.3 or the
height can't hold the DAC with its halos (108 um). Whatever width the
rounding leaves goes half to the west band and half to the open area.

For the current netlist (4,895 um2 of cells and 11,730 um2 of macros) the
target core is 36,142 um2. ``sqrt(1.2 x 36,142)`` is 208.3 um, so the
arrangement sets the width at 213.41 um, and the height comes out at
168.48 um, which leaves a middle band of 80.5 um between the halos of the two
SRAM rows. The core is then 35,955 um2 with an aspect of 1.267 and a starting
utilization of 0.462. The aspect limit of 1.3 would allow up to 216.8 um, so
the arrangement has about 3.4 um to spare.

====================== ==================== ====================
item                   earlier outline      current outline
====================== ==================== ====================
core (um)              244.08 x 187.92      213.41 x 168.48
core area (um2)        45,870               35,955
aspect                 1.299                1.267
starting utilization   0.362                0.462
channel (um)           18.58, with rows     9.016, no rows
row pieces             2,369                1,319
tap cells              1,675                1,181
====================== ==================== ====================

The earlier outline kept 14.5 um of rows in every channel, which took
five channel widths of 18.6 um and left the starting utilization at 36%.

Rows, taps and pins
~~~~~~~~~~~~~~~~~~~

Rows are cut 2 um around every macro, and the DAC's wider halo is kept by a
placement blockage over the 2 um ring beyond that. Row pieces under 14 um are
dropped when the rows are cut, which removes the rows from the channels. The
pieces that remain are 14.47 um or longer, because the site grid can take up
to one 54 nm site off each end of a 14.5 um piece. Tap cells stand every
25 um in each row, against the kit's limit of 30 um, and also close every row
end.

============ ====================================================== =========
edge         ports                                                   layer
============ ====================================================== =========
west         ``in_valid``, ``in_ready``, ``in_data``                 M4
north, west  ``lbl_*``                                               M5
north, east  ``sgn_*``                                               M5
south, mid   ``clk``, ``axi_clk``                                    M5
south, east  ``s_axi_*``, ``frm_strobe``, resets, ``scan_*``         M5
============ ====================================================== =========

The clocks enter on a 4 um stretch of the south edge that starts at the halo
of the last south pair, 6 um east of the middle of the die, so that they
don't come in under an SRAM or in a channel. The other south pins take the
edge east of that stretch. The labels reach their pins over the north SRAM row
on M5 to M7, since the SRAMs block only M1 to M4.

Power grid
----------

Signals use M1 to M7. The supply takes the M1 and M2 rails of the rows and the
M8 and M9 straps above them.

======== ============================== ========= =============== ====================================
layer    role                           width     pitch           joins
======== ============================== ========= =============== ====================================
M1, M2   rails along the rows           0.018     0.27 (rows)     each other, and M9 by via stacks
M9       block supply pins, full height 1.0       4.32 per net    the rails, and M8 over macros
M8       over macros only               1.6       5.4 per net     M9, SRAM M5 straps, DAC M7 straps
M5       over each SRAM                 0.12      2.0 per net     the SRAM's M4 supply bars
======== ============================== ========= =============== ====================================

M8 runs over the macros only. M8 is horizontal like the rails, so a strap over
the rows would lie on top of the rails it runs along and cut every stack
from them to M9, and the grid builder then reports those rails as unconnected. Over the
rows the stacks therefore go straight from M9 to M2. Each stack keeps two cut
columns, so that it blocks only a few tracks on M3 to M7, and the cuts stand
0.114 um apart, the pitch at which V6 and V8 meet the layout deck's spacing.

Each SRAM has its own small grid: M5 straps over the array, 1.5 um clear of
its pin edge, cross the M4 supply bars and rise to M8 straps that reach the
nearest M9 straps. The grid keeps to the SRAM's outline. When the grids of a
back-to-back pair overlapped, each cut the other's M8 straps short of M9. The
DAC's grid is M8 alone, crossing its ten M7 straps. It stops 0.5 um short of
the row cut, so that the first rail beside the macro keeps its stacks.

Drop
~~~~

The limits are 3% of 0.70 V per rail (21 mV) and 2% at the DAC's supply pins
(14 mV). For the analysis each table SRAM draws 3 mW, each staging SRAM
10 mW and the DAC 35 mW.

The DAC is the largest single load, 50 mA on each net. The M9 straps cross it
at 4.32 um per net, so seven of each net reach M8 over its 30 um width, and 18
M8 straps of each net cross its five M7 straps. That gives about 120 arrays of
V8 (about 110 cuts each) and 90 arrays of V7 (about 55 cuts each) per net, so
the vias add well under 1 mV. The M8 runs from an M9 crossing to an M7 strap
are at most about 2 um, or a little over one square at 0.4 ohm a square, and
carry under 1 mA each, so the DAC sees about a millivolt in all.

In the rows the rails are fed every 4.32 um per net. The pitch was set by the
ends of rows beside a macro and by the shortest row pieces, about 14.5 um
long, in the west band, the open area and the frame column. At 8.64 um some of
those pieces had a single stack of one net in the middle, and at 6.48 um a row
that ended at the staging SRAMs' halo ran 6 um past its last stack. The M9
straps are 1.0 um wide, because long M9 wires of 1.0 um and more need 1.0 um
of spacing.

``make ir`` analyses the placed design at TT with these macro powers, fed
along the M9 pins, and writes the worst drop by kind of load to
``reports/ir.rpt``. The result is under `Results`_.

Clocking plan
-------------

=========== ======= =========== =============================================
clock       period  enters      loads
=========== ======= =========== =============================================
``clk``     1.0 ns  south, mid  datapath, SRAMs, frame builder, DAC ``clk``
``axi_clk`` 2.0 ns  south, mid  AXI slave
=========== ======= =========== =============================================

The two clocks are synchronous and in phase, so each gets its own tree from
its pin near the middle of the south edge and the two are balanced against
each other. The SDC carries 30 ps of setup and 8 ps of hold uncertainty and 5%
derates on cells and nets.

The tree is built in a later step. These are the points it must meet:

- The DAC captures its codes 80 ps after its ``clk`` pin at SS (56.9 ps at TT
  and 42.2 ps at FF). Its Liberty gives that latency as a clock-tree-path
  arc, which the tree builder takes as the insertion delay of the pin, so the
  DAC's pin is tapped that much ahead of the code register and the capture
  lines up with the register's own clock. Because the latency scales with the
  kit's buffer delay, the tree and the macro keep in step at every corner.
  The code register's hold into the macro is then about the register's
  clock-to-output less 20 ps, which is tight at FF: we check it at each
  corner once the tree is built.
- The table and staging SRAMs need about 50 ps of hold at every corner. Their
  clock pins are taken off the macro tree and hung on the register tree, so
  that they aren't clocked far ahead of their flops.
- ``scan_en`` drives every scan flop and the clock gates' test enables. It is
  held constant in functional mode. The placement repair already gives it a
  buffer tree, with at most 64 scan flops on a leaf, and the shift mode times
  it at 10 ns.
- The clock gates are ICG cells from the RTL. Branches behind them are
  balanced against the free branches of the tree.

Clock trees as built
~~~~~~~~~~~~~~~~~~~~

``flow/cts.tcl`` builds both trees with LVT buffers from ``BUFx4`` to
``BUFx16f``, with at most 24 flops on a leaf within 40 um. The root buffer of ``clk`` stands near the middle of
the core, at (117, 72) um, and the port's net runs to it from the south edge.
The trees are routed on M5 to M7, so until they are routed we estimate them
with M5's resistance (19 ohm/um) rather than the platform's clock average of
51 ohm/um.

The points of the plan are met as follows:

- The SRAM clock pins are disconnected before the build. Afterwards each
  SRAM gets a buffer of its own at its pin, fed from one of the nets just
  above the three leaf buffers nearest the pin, or one level higher. The
  script tries each feed with four buffer sizes and keeps the pair that
  clocks the SRAM 30 ps ahead of the earliest register that launches into
  its inputs, at SS. For a table SRAM those are the matcher's index and data
  registers, which sit behind the matcher's clock gate and are clocked about
  20 ps ahead of the register mean. Aimed at the mean, as up to run S5, an
  SRAM needed a chain of hold buffers on each address bit, on the segment
  that its own read-to-address path (the worst setup path) shares. The
  SRAM's reads and the paths into it have over 190 ps of setup slack to give
  for the earlier clock. A feed two levels above a leaf was tried and loaded
  an upper net of the tree with eight SRAM buffers, whose 103 ps of slew
  delayed every register below it by 20 ps, so one level is the limit. Each
  such net takes the trunk rule, because the pin of a north SRAM in a
  channel is 40 um from the nearest row.
- The builder reads the DAC's latency arc as insertion delay and gives its
  ``clk`` pin a tap of its own, about one buffer level ahead of the
  registers. It gets there only to the step of one buffer, so the script
  tries the tap buffer in six sizes and three flavours, keeps the one whose
  capture point lies nearest the mean register arrival at SS, and keeps it
  out of repair.
- ``axi_clk`` has 104 flops, so its own tree is two levels deep and reached
  them about 150 ps before ``clk`` reached its own. A chain of ``BUFx4`` at
  the ``axi_clk`` port, six of them in the current run, brings its mean
  arrival to within half a buffer delay of ``clk``'s.
- Nets that drive only cells of the tree take a rule of double spacing. The
  plan asked for double width too, but ASAP7's width table on M4 to M7 goes
  from 0.024 um straight to 0.12 um, so a wire of 0.048 um can't be drawn and
  the rule keeps the least width.

After the tree the SDC is read again with ``::clock_tree_built`` set, so that
the port budgets count from the mean register arrival, and setup and hold are
repaired at SS and FF in one session. The setup repair stops as soon as its
margin is met, and at margins of 40 and 20 ps (up to run S5) the routed
design kept whatever its first pass left, +50 to +100 ps. It now aims at
160 ps after the tree and 140 ps after global route, near what it can reach,
for about 5% of SLVT cells. Hold is repaired to 10 ps at both stages, and the
hold repair may use the kit's delay cells (``HB1xp67`` to ``HB4xp67``), which
the platform's ``*xp*`` pattern bars elsewhere: one of them does the work of a
chain of two to four buffers. The ECO stage then pads every end left under
9 ps on the extracted wires, because sign-off's extraction reads about 8%
less capacitance and took the worst input path 5 ps lower (run S6).

``make clock-report`` (``scripts/clock_report.tcl``) holds the routed trees to
the plan at all three corners, on the final extracted parasitics. An arrival
is the mean of the early and the late one with the SDC's derates. Insertion
is the latest flop's arrival, skew the spread over all flops of the clock,
and the DAC's capture point (pin arrival plus the latency of its Liberty)
must lie between the earliest and the latest flop of ``clk``. The limits are
350 ps of insertion and 80 ps of skew at every corner.

====== ============= ======== ================= ========== ============== ==============
corner clk insertion clk skew axi_clk insertion DAC pin    capture point  clk flops
====== ============= ======== ================= ========== ============== ==============
SS     218.6         61.0     213.9             114.8      194.8          157.6 to 218.6
TT     158.4         39.1     158.8             86.0       142.9          119.3 to 158.4
FF     128.3         29.8     126.5             70.3       112.5          98.5 to 128.3
====== ============= ======== ================= ========== ============== ==============

All figures are in ps, from run S7. The skew of ``axi_clk`` is 1.7 ps at
every corner, and its mean arrival is 16 ps after ``clk``'s at SS and 9 ps at
FF, because the delay chain at its port is sized at the tree stage against
the estimate of ``clk``'s mean. The earliest ``clk`` flops, 39 ps ahead of
the mean at SS, are those behind the matchers' clock gates. Run S3 gave
221.5 ps of insertion and 49.6 ps of skew for ``clk`` at SS. The skew rose
with the new SRAM feeds, not with the repair's aim: K1 had 51.2 ps and H5,
with the feeds and the old margins, 60.3 ps, its earliest flop 13 ps
earlier. We have not traced which leaves moved, but it stays under the
80 ps limit.

DAC front-end views
-------------------

The macro is a black box, and its views are written by
``views/gen_dac_views.py`` (``make views``). ``make check-views`` builds them
again and compares, then runs the latency check below at all three corners.

LEF
~~~

The macro is 30 um wide and 100 um high, with all 1,025 signal pins on its
west face. Each pin has a slot of two M4 tracks (96 nm), which puts the 1,025
slots over 98.4 um of the face. Slots alternate between M4 and M5:

- An M4 pin is a 96 nm bar along its track, from the face inwards.
- An M5 pin is a 96 nm stub on the first M5 track inside the face, centred on
  the free M4 track between two M4 pins, so the router can reach it from that
  M4 track at the face, or from M6 above.

``code[0]`` to ``code[511]`` fill the lower half, ``clk`` has the middle slot
and ``code[512]`` to ``code[1023]`` the upper half. The obstructions cover M1
to M3 completely and M4 to M6 from 0.3 um inside the face, which leaves the
pin strip open. VDD and VSS are five M7 straps each, 0.544 um wide (the
widest that M7 allows) and 100 um long, which the block's M8 straps reach by
vias.

Liberty
~~~~~~~

The setup and hold times on ``code`` against ``clk`` are 30 ps and 20 ps at
every corner, counted from the internal capture point. The internal clock
latency is 80 ps at SS and scales at TT and FF by the kit's buffer delay ratio
to SS: the mean ratio over every delay table entry of the twelve RVT ``BUFx``
cells.

====== ============= ============ ================= ================
corner buffer ratio  latency (ps) setup at pin (ps) hold at pin (ps)
====== ============= ============ ================= ================
SS     1.000         80.0         -50.0             100.0
TT     0.711         56.9         -26.9             76.9
FF     0.527         42.2         -12.2             62.2
====== ============= ============ ================= ================

OpenSTA and the layout tool's timer take no account of clock-tree-path arcs in
setup and hold checks, and a first run with the arcs alone captured at the pin
arrival. So the setup and hold tables hold the values at the pin,
``30 - latency`` and ``20 + latency``, while the ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs keep the latency for the tree builder and for
latency reports. ``views/check_dac_timing.tcl`` times one flop into
``code[0]`` in OpenSTA and finds, at each corner, a setup slack of exactly
``period + latency - 30 - arrival`` and a hold slack of
``arrival - latency - 20``.

The views carry no supply current. The DAC's 50 mA from VDD (35 mW at TT) is
given to the drop analysis as macro power, and a leakage figure in the
Liberty would count it twice.

Trial route
~~~~~~~~~~~

Before the LEF was frozen, ``make dac-trial`` routed its face in a scratch
design in ``build/dac-trial``: the macro on the east edge of a 64.8 x 110.2 um
die with the same grid as the block, and a chain of 1,024 flops whose outputs
drive the ``code`` pins, with ``clk`` on the macro's clock pin. It was placed
and routed on M2 to M7.

================ ======
item             result
================ ======
pins reached     1,025 of 1,025
open wiring      0
DRC markers      0
================ ======

The flops settled in a band about 5 um wide along the halo. Of the 8.4 mm of
wire, 3.7 mm went on M2, 3.5 mm on M4, 0.8 mm on M3 and 0.4 mm on M5 to M7.

Scan
----

Scan is full, with 16 chains. After the power grid, ``flow/scan_swap.tcl``
turns every ``DFFHQN`` and ``DFFLQN`` into the ``SDFH`` or ``SDFL`` of the
same drive and threshold flavour. All of them have ``QN``, so the data
polarity stays. The scan flop has two more pins than the plain one, so each is
made anew under its old name, with ``SE`` on ``scan_en`` and ``SI`` on its own
``D``: until the chains are stitched after a first placement, both modes load
the same value. The stage reports every swap and every register left without
scan in ``reports/scan_swap.rpt``.

After global placement, ``flow/scan_stitch.tcl`` stitches the 7,492 scan flops
into 16 chains of 468 or 469 by location, so that the mean link is 1 to 2.7 um.
The 104 ``axi_clk`` flops lie together on chain 9, which passes into the
``clk`` flops through one lockup latch (``DLLx1``, resized by repair). The first
stage of each reset synchronizer is stitched right before its own second
stage, so no chain ends on one. ``scan_en`` gets its own buffer tree (fan-out
16 at most, 141 ps of slew at the slowest leaf), whose cells are kept from
later repair, since repair can't see the slew of a net held by case analysis.
Once the clock tree is built, ``flow/scan_leaf_order.tcl`` orders each chain
again by clock leaf. Stitched by location alone, about 3,150 of the 7,476
links joined flops on different leaf buffers, and each such link whose
capturing flop was clocked later needed hold buffers for shift mode: all
1,161 scan hold buffers of one run sat on such links, none on a link within
a leaf. Each chain keeps its flops, its start, its lockup latch and its
synchronizer pairs, and visits its leaves in a serpentine of their centres,
each leaf's flops in a serpentine of their own. Links between leaves fall to
543, the scan hold buffers to about 150, and the mean link grows to at most
2.7 um. ``make check-chains-final`` runs the chain items of the floorplan
check on the routed DEF.
A shift simulation of the routed netlist loads a pattern through every chain
and compares it at the outputs (``make scan-shift-final``); it accounts for the
inversion of the ``QN``-only scan flops.

Placement
---------

Placement runs at the SS corner with the functional SDC. Global placement is
timing-driven at a target density of 0.65, well above the average, to keep
related cells together. The detailed placement stage then puts a buffer on each
port, repairs design rules and setup, legalizes and improves the placement.
Each stage writes its figures to ``reports/STAGE.rpt`` and its worst paths to
``reports/STAGE_paths.rpt``.

``scripts/check_floorplan.py`` (``make check-floorplan``) holds the placed DEF
to the targets of this page:

- the core aspect within 1.0 to 1.3, and the starting utilization within
  0.46 +/- 0.01, counted from the floorplan stage's DEF (``1_floorplan.def``)
  without tap cells, as ``reports/floorplan.rpt`` gives it
- the placed utilization at most 0.10 above the target
- the macro count, the halos, and no cell inside a halo or a placement blockage
- no row piece under 14 um
- SRAM and DAC orientation, and in front of each table SRAM's pins at least
  one M5 track for each pin of two SRAM faces (7.2 um)
- pin sides, signal and supply layers, and scan flops with ``SE`` on
  ``scan_en``

``make test-check-floorplan`` runs it on a bad case, which must miss the
outline, utilization, rows, orientation, pins, halo, keep-out and scan items.

Routing and finishing
---------------------

The stages after placement read the slow and the fast corner in one session,
with the fast corner's own Liberty for the DAC and the SRAMs' typical views
derated by the SDC. ``make final`` runs them in order, and each writes its
figures at both corners to ``reports/STAGE.rpt``:

============== ================ ==================================================
stage          checkpoint       work
============== ================ ==================================================
cts            ``6_cts``        trees, SRAM and DAC taps, repair
global_route   ``7_groute``     route on M2 to M7 with 25% of each layer held
                                back, repair, incremental route, antenna check
detail_route   ``8_droute``     signal wires on M2 to M7, pins reached on M1,
                                antenna check, extraction
eco            ``9_eco``        the last violations on the routed database
finish         ``10_final``     fill, final checks, netlist, extraction, reports
============== ================ ==================================================

Global route must end without overflow, or the stage stops. The technology
LEF has no antenna rules, so both antenna checks are expected to find
nothing. Extraction uses the platform's rules and reaches the timer through
a SPEF file; the final stage writes ``10_final.spef``, which the clock report
reads. M8 and M9 get the extraction rules' resistance (8.4 and 8.9 mohm/um),
because the platform leaves them at zero.

The ECO stage extracts the routed design and stops there if nothing fails.
Router markers are mended by routing again, with no change to any cell. A timing or design-rule miss is repaired with every placed cell locked,
so that only new buffers and resized cells of the same footprint take free
sites, and only their nets lose their wires and are routed again.

The fill is ``FILLER`` and ``FILLERxp5`` in all three flavours, so every gap
in the rows is filled as the layout deck wants. Decap cells are left out,
because they would be placed after routing and their M1 could break spacing
to the wires. ``make gds`` (``flow/gds.py``) writes ``build/gds/dmfb.gds`` from
the final DEF with the kit's cell layouts of the three flavours. The SRAMs and
the DAC front-end have no layout in the kit or the project, so they stay
empty cells there, which sign-off takes as black boxes with their LEF pins.
``make picture-routed`` draws ``build/flow/routed.png``.

Results
-------

The figures below are from the placement of the full netlist
(``build/synth/dmfb.v``, sha256 ``beb99bff0c6c...``: 33,389 cells, of which
7,492 are registers), at SS with the functional SDC and ideal clocks, in the
outline above (213.41 x 168.48 um).

.. list-table:: Stages
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
     - cells
     - cell area (um2)
     - utilization
     - SLVT share
   * - floorplan (no wires)
     - 85.9
     - 0
     - -34.5
     - 33,370
     - 4,895
     - 0.465
     - 1.0%
   * - scan swap (no wires)
     - 65.6
     - 0
     - -32.7
     - 33,370
     - 5,441
     - 0.481
     - 1.0%
   * - global placement
     - 98.0
     - 0
     - -27.9
     - 35,553
     - 5,660
     - 0.487
     - 0.9%
   * - detailed placement
     - 81.3
     - 0
     - -28.0
     - 36,479
     - 5,736
     - 0.489
     - 3.2%

Utilization here counts cells, taps and macros over the core, so it reads
0.465 at the floorplan against the starting 0.462 without taps. The scan swap
added 546 um2 (11% of the cell area) for 7,492 flops, all of which became
scan flops. The SLVT share at the end is mostly the 815 port buffers, which
are SLVT. With no setup violation to mend, the setup repair left them as
they were.

.. list-table:: Earlier and current outline, same netlist
   :header-rows: 1

   * - item
     - earlier (244.08 x 187.92 um)
     - current (213.41 x 168.48 um)
   * - setup WNS at global placement (ps)
     - 28.7
     - 98.0
   * - setup WNS at detailed placement (ps)
     - 84.9
     - 81.3
   * - hold WNS at detailed placement (ps)
     - -28.3
     - -28.0
   * - utilization after placement
     - 0.384
     - 0.489
   * - busiest 1% of the die, placer's route estimate
     - 1.17
     - 1.16
   * - busiest 5%, horizontal and vertical
     - 0.91, 0.86
     - 0.95, 0.89
   * - cell density at the DAC face
     - 0.56
     - 0.55

Every setup path meets with 81 ps or more. The latest ones are:

.. list-table:: Latest setup paths
   :header-rows: 1

   * - path
     - slack
     - why it is long
   * - ``u_label.lbl_data`` to ``lbl_data[147]``, ``[148]``, ``[149]``
     - 81 to 87 ps
     - one net reaches the port on the west half of the north edge and the
       staging SRAMs' ``wd_in`` on their east face, about 80 um apart
   * - table SRAM ``rd_out`` to its own ``addr_in`` (matchers 2, 12, 15)
     - 98 to 108 ps
     - SRAM read (derated 1.56 times) and the level-2 address add
   * - ``u_rate.rptr`` to ``u_gearbox.gb_data``
     - 121 ps
     - rotate by the read pointer

Hold fails only into the DAC's ``code`` pins, by up to 28 ps. With ideal
clocks the pin-referred hold of 100 ps at SS is met only by a code register
whose clock-to-output exceeds it. The tree meets it by tapping the DAC's
clock pin ahead, as the clocking plan says. The repair still added 8 hold
buffers there, which the tree step can take out again.

In the picture (``make picture``, ``build/flow/placed.png``) the input
buffer and the gearbox fill the west end of the middle band behind the
``in_*`` pins, the crossbar and the matchers' logic fill the band west of the
staging SRAMs, the label register lies just south of the north row, and the
code register stands in columns along the DAC's halo, with the rest of the
frame builder between it and the staging SRAMs. The AXI slave and register
file sit at the south edge just east of the south SRAM row, next to the clock
pins. The channels stay empty, as they must.

The logic of the north matchers sits 13 to 20 um south of its channel mouth,
but the placer pulls that of the south matchers up toward the crossbar and
the label register, 17 to 48 um north of theirs, and leaves the south half
of the band nearly empty. The parts of the west band beside the SRAM rows
and the south-east corner below the staging SRAMs are nearly empty too.
Nothing is crowded at the channel mouths. The densities below are cell area
over row area in each window of the placed DEF, and a mouth's window spans
the channel and 5 um on either side:

.. list-table:: Cell density over the rows, detailed placement
   :header-rows: 1

   * - area
     - density
   * - 10 um south of each north channel mouth
     - 0.43, 0.58, 0.35
   * - 10 um north of each south channel mouth
     - 0.00
   * - frame column at the DAC face (16.6 x 108 um)
     - 0.55
   * - middle band west of the staging SRAMs
     - 0.35
   * - the whole core
     - 0.27

The densest 10 um squares, in the middle band and the frame column, reach
0.76 against the placer's target of 0.65. The SRAM nets of the south matchers
are the longer for their distance, which shows in matchers 12 and 15 among
the latest paths, but nothing fails, so we have set no placement region for
them. A global route of the placed design on M2 to M7, run outside the flow,
ended without overflow. Its tightest spot is at the staging SRAMs' pin face,
at 115% of what detailed routing can fill, as it was in the earlier outline.

``make check-floorplan`` passes all 48 items on the placed design.

.. list-table:: Static drop at TT, default activity, ideal clocks
   :header-rows: 1

   * - load
     - VDD (mV)
     - VSS (mV)
     - limit
   * - cells
     - 3.7 (0.53%)
     - 3.2 (0.45%)
     - 21 mV (3%)
   * - table SRAMs
     - 1.3
     - 1.1
     - 21 mV (3%)
   * - staging SRAMs
     - 0.9
     - 0.6
     - 21 mV (3%)
   * - DAC front-end
     - 1.0 (0.14%)
     - 0.5
     - 14 mV (2%)

The analysis drew 109 mW, 103 mW of it in the macros. The cells' share will
grow with the clock tree and the workload's activity. Before the tree, one
clock gate drives each gated net alone. With every net forced to an activity
of 0.1, the gate of ``u_frame.u_line_gate`` (625 flops) is a point load at a
row end beside the staging SRAMs, and its rail drops 12.5 mV (1.8%, against
3.0% in the earlier outline). We repeat the analysis with the tree and
the workload's activity before the grid is frozen.

Routed layout
~~~~~~~~~~~~~

The figures below are from run S7, the flow of eb6bead routed by
``make final``, timed at each stage with both corners loaded on the flow's
own parasitics, and then by the whole sign-off run on ``10_final.def`` and
``build/gds/dmfb.gds`` with sign-off's own extraction. The earlier routed
runs S2 to S6 are in the runs record.

.. list-table:: Stages after placement, run S7
   :header-rows: 1

   * - stage
     - setup WNS SS (ps)
     - hold WNS SS (ps)
     - hold WNS FF (ps)
     - cells
     - parasitics
   * - clock tree and repair
     - 21.1
     - 24.2
     - 10.1
     - 37,584
     - placement estimate
   * - global route and repair
     - 143.6
     - 36.0
     - 10.0
     - 38,081
     - global routes
   * - detailed route
     - 149.6
     - 27.7
     - 7.6
     - 38,081
     - extracted
   * - ECO, hold padded to 9 ps
     - 149.6
     - 36.0
     - 12.1
     - 38,584
     - extracted
   * - sign-off
     - 149.9
     - 35.5
     - 12.9 (TT 20.8)
     - 38,584
     - extracted

The setup figure after the tree reads low because the repair there judges
the placement estimate against its aim of 160 ps; the same paths read
+143.6 ps on the global routes. The tree added 443 leaf and trunk buffers
to ``clk``, 6 to ``axi_clk``'s chain and 18 for the SRAMs. Hold repair and
the ECO left 1,573 hold cells, by the endpoint each serves: 670 behind input
ports, 391 between registers, 230 on scan inputs, 223 on DAC ``code`` pins
and 59 on SRAM inputs. A further 269 port buffers became delay cells. The
input ports keep the largest share because a zero hold budget counted from
the early arrival at the reference register meets a capture on the late
one, so the 5% derates leave a register behind a port buffer 30 to 40 ps
short at SS. The latest setup paths, an SRAM's read into its own address
(+149.6 ps on the flow's extraction) and the sign inputs into the frame
builder (+156.7 ps), pass through one hold cell, or up to three for a sign
input, against five on S3's worst path.

Detailed routing and the ECO end with no violation, open or antenna fault,
on 405.6 mm of wire. The workload draws 162.0 mW at TT, 153.9 mW of it in
the macros, and the largest static drop is 8.3 mV (1.19%) on VDD at the DAC.
In sign-off the clock skew is 33.3 ps, the worst port skew 13.3 ps against
50 ps and the worst clock slew 30.6 ps against 60 ps at TT.

Release 2.0: the 1.2 GHz grade
------------------------------

Release 2.0 is release 1.1's function at 0.833 ns, placed and routed again
by the same stage scripts in ``build/fast``. The make targets of the grade
(``make fast``, ``fast-place`` and the rest) copy the 1.0 sources with the
1.1 patch into ``build/fast/src`` and run the 1.0 targets with the grade's
folders, its constraints (``constraints/fast``) and its settings. Where a
script held a figure tied to the period, that figure is now a setting whose
default is release 1.0's value, so 1.0 and 1.1 rebuild as they were: in run
S10 their DEFs and SPEF equal run S9's byte for byte, and their GDS differ
only in the date stamps of the library and its structures. The grade's values
and their reasons:

.. list-table:: Settings of the grade
   :header-rows: 1
   :widths: 28 14 14 44

   * - setting
     - 1.0 and 1.1
     - 2.0
     - reason
   * - reset bounds (``reset_bound_clk``, ``reset_bound_axi`` in the mode
       files)
     - 1,000 and 2,000 ps
     - 833 and 1,666 ps
     - One period of each clock, so that the first synchronizer flop keeps a
       whole cycle to resolve.
   * - setup margin at the tree stage (``FLOW_CTS_SETUP_MARGIN``)
     - 160 ps
     - 133 ps
     - 1.0's aim scaled to the period. The repair stops once it reaches the
       aim, and 160 ps would leave the SRAM loop nothing it could reach.
   * - setup margin at global route (``FLOW_GROUTE_SETUP_MARGIN``)
     - 140 ps
     - 117 ps
     - As above.
   * - core (``FLOW_CORE``) and its utilization ceiling
       (``FLOW_UTILIZATION_MAX``)
     - derived from the cell area at 46%
     - 213.408 x 168.48 um, at most 47%
     - The grade keeps the 1.0 slot. Derived from its own cell area, the core
       would have grown by a row.
   * - pins (``FLOW_PINS_FROM``)
     - placed by the floorplan
     - copied from the 1.0 floorplan
     - Every pin of the grade sits where 1.0's does, on the same layer, so the
       chip's wiring to the slot stays as it is.
   * - setup slack that hold repair leaves (``FLOW_HOLD_SETUP_MARGIN``)
     - none
     - 40 ps
     - Keeps the hold delays off the table SRAM loop (below).

The exceptions of 1.0 all hold at 0.833 ns. The scan enable is held by case
analysis in each mode, which doesn't depend on the period. The reset inputs
keep their hold false paths, because a hold check means nothing for an
asynchronous input, and their setup checks are replaced by the bounds above.
``clk`` and ``axi_clk`` stay related with coincident edges, since the
divider is still 2:1, so every path between them is a single-cycle path of
833 ps. Sign-off counts six exceptions on eight endpoints in the grade, as
in 1.0.

Closing the grade
~~~~~~~~~~~~~~~~~

Synthesis at 0.833 ns gives 32,187 cells and 4,867.8 um2 (1.1 at 1.0 ns:
33,048 cells and 4,897.8 um2), so the starting utilization is 46.2% and
the area budget of 5,169 um2 is kept with room. At placement (run F1) every
group of paths meets the new period with ideal clocks:

.. list-table:: Worst setup slack at SS by group (``scripts/path_groups.tcl``)
   :header-rows: 1

   * - group
     - 1.0 released, 1.000 ns (ps)
     - 2.0 placed, run F1 (ps)
     - 2.0 routed, run F5 (ps)
   * - table SRAM read into its own address
     - +149.6
     - +43.0
     - +59.7
   * - staging SRAM inputs
     - +381.9
     - +209.9
     - +125.3
   * - read pointer into the gearbox
     - +208.6
     - +78.4
     - +124.1
   * - sign inputs
     - +163.9
     - +164.9
     - +77.9
   * - client inputs
     - +206.6
     - +93.2
     - +98.6
   * - ``in_ready`` output
     - +288.3
     - +158.2
     - +185.2
   * - label outputs
     - +162.9
     - +48.7
     - +111.9
   * - frame strobe
     - +252.1
     - +232.4
     - +128.7
   * - AXI inputs
     - +783.1
     - +551.0
     - +529.2
   * - AXI outputs
     - +960.3
     - +716.6
     - +716.3

The 1.0 figures are from the released layout with its own extraction, F1's
from the placement estimate and F5's from the grade's routed layout, each
read by the same script. The first full run (F2) ended at +20.5 ps on the
SRAM loop. Its SRAM read passes an OR3, an AND3, five full adders and an
OA332 in SLVT (284 ps), which is the adder that synthesis built for the new
period. After them the tree stage's hold repair had put a 51 ps delay cell
(HB1xp67) on the segment from the address multiplexer to the SRAM pin, which
the loop shares with the address register paths that need the hold. Those
register paths had 164 ps of setup to give, and the delay cell was left over
from the tree stage's estimate: on the routed layout the pin still had 36 ps
of hold without it.

Clocking the SRAMs earlier did not cure it. The tree stage aims each SRAM
30 ps ahead of its earliest launching register, but several SRAMs couldn't
reach their aim from the two levels of the tree that their feed may come
from. With feeds from four levels every SRAM reached its aim, and with a lead
of 45 or 60 ps the loop still ended at +20 to +25 ps, with more hold cells on
the SRAM outputs' paths. Bounding the setup slack that hold repair may leave
did cure it. With 40 ps the repair put the delays on the register branches
instead, the loop lost its delay cell and the routed worst path rose to
+64 ps (70 and 100 ps gave +62 and +59 ps, run F3). The pointer update stays
in one cycle, and no RTL change was needed.

Two more faults showed on the way. The grade's placement repair rebuilt some
scan port buffers and scan links as inverter pairs, one inverter of which
can be an inverter of the logic. The tree stage's scan reorder now follows
chains through them, joins each chain past the second inverter of a split
pair, and stops on an odd count behind ``scan_in``. Before the fix, five
chains came out inverted and the shift simulation of the routed netlist
failed on them (run F3). The tree and stitch stages also now count the
scripts that they source into their input sums.

Routed grade
~~~~~~~~~~~~

.. list-table:: Stages after placement, run F5
   :header-rows: 1

   * - stage
     - setup WNS SS (ps)
     - hold WNS SS (ps)
     - hold WNS FF (ps)
     - cells
   * - clock tree and repair
     - 42.0
     - 29.8
     - 10.1
     - 36,858
   * - global route and repair
     - 59.6
     - 25.6
     - 10.3
     - 37,763
   * - detailed route
     - 59.7
     - 2.3
     - 1.4
     - 37,763
   * - ECO, hold padded to 9 ps
     - 59.7
     - 30.0
     - 11.7
     - 37,984
   * - sign-off
     - 60.7
     - 29.6
     - 11.5 (TT 17.6)
     - 37,984

The grade holds 1,647 hold cells (1.0: 1,573): 738 behind input ports, 411
between registers, 246 on scan inputs, 151 on SRAM inputs and 101 on DAC
``code`` pins. 229 of them lie on paths with under 150 ps of setup at SS,
none on the SRAM loop. The SLVT share is 8.6% (1.0: 5.5%). The trees have
214.3 ps of insertion and 57.4 ps of skew on ``clk`` at SS, and the DAC
captures at 198.6 ps, inside the register window of 156.9 to 214.3 ps. The
workload draws 194.0 mW at TT, 184.1 mW of it in the macros with their
scaled power, and the largest static drop is 10.0 mV (1.43%) on VDD at the
DAC, against 2%.

Release 1.2: spare cells and the metal change
---------------------------------------------

Release 1.2 re-spins the 1.0 GHz layout with spare gates and flip-flops in
its base layers, and then makes release 1.1's function on that base by
rewiring alone. The base (``build/spare``, ``signoff/dmfb_spare.toml``) is
1.0's netlist placed and routed again by the 1.0 stage scripts in the 1.0
core with the 1.0 pins, as the grade is, with ``FLOW_SPARES`` naming
``flow/spares.tcl``. Release 1.2 (``build/metal``,
``signoff/dmfb_metal.toml``) is that base changed in metal only. Without
``FLOW_SPARES`` the two hooks in the placement stages do nothing, and 1.0's
placed database came out byte for byte as before.

Remap of the 1.1 change
~~~~~~~~~~~~~~~~~~~~~~~

The spare library holds the kinds and drives that ``flow/tone_eco.tcl``
uses, less two. The kit has no 2:1 multiplexer, so the lane multiplexers
stay AO22x1 and AOI22x1 cells. An AND3x1 becomes an AND4x1 with its fourth
input on its group's tie-high net, and the OR2x2 that made each byte
enable's complement becomes an INVx1 on the byte gate's output. The BUFx4
and INVx3 drives that the 1.1 runs needed along the columns are kept.
Counted from the script, the change then takes these cells:

========= ====================== ===================== ======
cell      register file          code register columns total
========= ====================== ===================== ======
SDFHx1    9 (the new registers)                        9
INVx1     11                     8 (lane inverters)    19
INVx3     17                     1                     18
BUFx4     5                      40 (8 trunk, 32 leaf) 45
AND2x2    12                                           12
AND4x1    9 (3 of them AND3)                           9
NOR2x1    3                                            3
AOI22x1   9                      1 (multiplexer)       10
AO22x1    9 (read-back)          7 (multiplexers)      16
total     84                     57                    141
========= ====================== ===================== ======

The multiplexers' kinds follow the sense that most lane gates take, so
their split between AO22 and AOI22 comes from the layout (7 and 1 on the
base, as on 1.0).

Spare plan
~~~~~~~~~~

Every group has its own tie cells: a TIEHIx1, and a TIELOx1 for every 24
inputs, which keeps each tie well under its load limit. Gate inputs and flop
D pins sit on the TIELO nets, gate outputs are left open until the detailed
route gives each a stub net with its via (Metal change, below), and every
spare is RVT. The groups are:

===== ====== ============================================================== =======================================
type  groups mix                                                            place
===== ====== ============================================================== =======================================
u     39     2 SDFHx1, 2 INVx1, 2 INVx3, 2 BUFx4, 2 AND2x2, AND4x1, NOR2x1, a greedy cover of the core rows, each
             NAND2x1, 2 AOI22x1, AO22x1, OAI22x1                            point within 19 um of a group
r     6      3 SDFHx1, 5 INVx1, 6 INVx3, 2 BUFx4, 4 AND2x2, 3 AND4x1,       the register file's decode point, 8 um
             NOR2x1, 3 AOI22x1, 3 AO22x1                                    and 5 um either side of it, and the
                                                                            idle code register
d     2      8 AO22x1                                                       the read data flops, in two halves
c     14     8 BUFx4, 2 INVx1, INVx3, AOI22x1, AO22x1                       pairs 10 um apart along the odd code
                                                                            bits, in four bands of 16 lanes and
                                                                            between them
m     2      4 BUFx4, INVx3, 2 AOI22x1, 4 AO22x1                            a pair at the centroid of the odd lanes
===== ====== ============================================================== =======================================

That is 1,244 cells (96 SDFHx1, 136 INVx1, 130 INVx3, 210 BUFx4, 102 AND2x2,
57 AND4x1, 45 NOR2x1, 39 NAND2x1, 114 AOI22x1, 95 AO22x1, 39 OAI22x1, 63
TIEHIx1 and 118 TIELOx1) of 136.6 um2, 2.79% of the 4,889.6 um2 of
synthesized cells. The starting utilization stays 46.2%, since the spares
are made after global placement. The reach is 25 um: every point of the
core rows has each kind of the uniform mix within 25 um, and within 25 um of
each place where 1.1 put a cell there are at least twice the remapped cells
of its kind. The groups are planned to 19 um, which leaves room for the
legalizer and the group's own width.

The spares are made after global placement at their group's anchor and
legalized by the detailed placement stage with every other cell, which then
fixes them (FIRM) ahead of its wire length pass. Left free, that pass pulled
two spare flops 14 and 20 um along their chains (run B1). Gates, ties and
tie nets are dont_touch, so repair never resizes or removes them. The spare
flops go on the ``clk`` port's net, so the tree builder puts each on an
ungated leaf, and the stitch stage puts them on the chains like every other
flop, whose lengths stay 474 and 475. No group stands in the 10 um band in
front of the DAC halo. With the column pairs' eastern groups there, the
base lost 24 ps of setup at the DAC code pins against 1.0 (run B2).
``make check-spares`` holds all of this on the routed base and lists every
spare, and ``make check-dac-pins-spare`` holds the DAC pins to 1.0's within
10 ps.

Base
~~~~

=================================== ====================== ======================
figure                              1.0 (S11 layout)       base (run S12)
=================================== ====================== ======================
setup WNS at the DAC pins SS/TT/FF  712.6 / 790.8 / 833.3  708.4 / 785.8 / 827.7
hold WNS at the DAC pins SS/TT/FF   64.6 / 34.1 / 18.2     63.4 / 34.2 / 18.5
=================================== ====================== ======================

The base of run S12 is that of run V4: the flow of run B3 with the spare
gates' pin vias placed before the detailed route (below, Metal change). It
routed with 0 markers and kept every pad. Sign-off's figures of both
layouts are in the runs record (run S12).

Metal change
~~~~~~~~~~~~

``flow/metal_eco.tcl`` reads the base's final database with its fill and
writes the 1.1 change by hand, as the 1.1 script did: the decode of word
0x02C, the nine registers with their hold logic, the read-back, and for each
idle code bit a multiplexer, a trunk buffer and four leaf buffers whose nets
take over the idle code pins of the 64 odd lanes' gates. Each gate goes to
the nearest free spare of its kind and drive, each register to the nearest
spare flop whose leaf traces to ``clk`` with no clock gate, and unused
inputs to the group's tie-high net. A spare flop keeps its chain and leaf,
and its QN gains the register's loads. The 141 spares stand 3.5 um from
their targets on average and 9.5 um at most. The repeaters of the old idle
code trees all still drive even lanes, so none is left idle.

The stage checks that no cell was added, removed, resized or moved, takes
the wiring off the touched nets (every net whose pins changed) and writes
the design as DEF. ``flow/metal_route.tcl`` reads that DEF in a session of
its own, turns the wiring of every other net into special wiring of the same
shapes, which the router only avoids, and routes the touched nets on M2 to
M7. ``scripts/def_splice.py`` then copies their routing into the edited DEF
and keeps every other line of it byte for byte, and the 1.0 finish stage
reads the result. The first route left 6 markers where the eight trunk nets
met at a single multiplexer group (run E1). With the group split in two and
the router called again while markers remain, the touched nets route clean
in one call.

M1 is held too, and sign-off's frozen check compares the VIA12s by place,
since each via's M1 pad is an M1 shape. So every cell pin that the change
rewires keeps the via that it has in the base, whichever net owned it there
(runs V1 to V6 in the runs record). The base gives each spare gate's pins
their vias before its detailed route (``flow/spare_vias.tcl``): an input's
via on an M2 track inside the pin, at least the M2 line end spacing from
every other spare pad on its track and 20 nm from pads on the tracks
beside it, reached by the router through V1 obstructions on the pin's other
via places; an output's via with its patch on a stub net of its own
(``<gate>_stub``), held by a stand-in cell for the route
(``flow/pin_via_cell.tcl``). In the metal route each touched instance sits
on a copy of its master whose touched pins are only the M1 pad of their
base via, their M2 bars made obstructions (``flow/pin_via_master.tcl``),
so the router draws each via where it was and its M2 as it needs. A tie net
that loses all its loads keeps its driver's via as a stub. Where markers
remain after a router call, the held nets with wiring within 300 nm of
them (then 600 and 1,000 nm) are freed and routed under the same hold,
clock nets and nets with a rule of their own excepted; in run V6 that freed
98 nets, most of them SRAM read data whose M3 ran over spare pins in the
code register columns, and the second call closed. The stage lists the 383
nets that it routed and the 132 stub nets that it removed, and fails if any
listed via is not where it was.

``make check-wiring`` finds every net that the stage did not list equal to
the base and the removed stubs gone, and ``make check-masks`` finds the
merged patterns of M1, M8, M9, V7 and V8 equal in the two GDS files. The
change touches 11 masks, V2 to V6 and M2 to M7; V1 keeps its pattern with
M1.

Release 3.0: the same function in a smaller outline
---------------------------------------------------

Release 3.0 is release 1.1's function at 1.0 GHz in a die of at most
32,000 um2, 15% under the 1.0 die of 37,623 um2, with spare cells. It is a
new layout of the patched copy's netlist (release 1.1's synthesis) in
``build/compact``, made by the 1.0 stage scripts with three settings:
``FLOW_ARRANGEMENT=compact`` (the macros and pins below), ``FLOW_CORE`` of
191.376 x 153.36 um, and ``FLOW_SPARES`` naming ``flow/spares_compact.tcl``.
Every other stage setting and repair aim is 1.0's. Without
``FLOW_ARRANGEMENT`` the floorplan script places the 1.0 arrangement, and
1.0's floorplan DEF came out byte for byte as before.

Why the 1.0 arrangement can't shrink
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 1.0 width is a sum of columns (Outline, above): 16.51 + 77.62 + 16.86 +
18.5 + 33.25 + 20.5 + 30.0 = 213.23 um. At the aspect limit of 1.3 that
width needs a core at least 164 um high, so the 1.0 arrangement can lose
only about 3% of its core by height, whatever the utilization. Its rows are
nearly empty in places (a density of 0.27 over the rows, the west band and
the south-east corner almost bare), so the room is there, but it has to come
out of the width.

Compact arrangement
~~~~~~~~~~~~~~~~~~~

Each table SRAM row starts and ends with the back of an SRAM: slot 0 alone
with its pins east, the pairs of slots 1 and 2, 3 and 4, 5 and 6 back to
back, and slot 7 alone with its pins west. So every one of the four channels
of a row is faced by two pin edges, and no pin edge faces a row end. Matchers
0 to 7 stand along the north edge and 8 to 15 along the south edge, slot =
matcher mod 8, with even slots mirrored (MY, pins east) and odd slots in the
kit's orientation (R0, pins west). The staging column stands one halo east of
the north row, both banks stacked from the north edge with their pins east,
then the frame column of 1.0's width and the DAC, centred on the east edge.

.. code-block:: text

   channel step = 8.36 + 9.0 -> 17.376 um      SRAM and channel on the 48 nm grid, channel 9.016 um
   table row    = 4 x 17.376 + 3 x 8.496 + 8.36 = 103.352 um
   width        >= 2 + 103.352 + 2 + 33.25 + 20.5 + 30.0 = 191.102 um
                -> 191.376 um                   443 steps of 0.432 um
   height       = 71 rows x 2.16 = 153.36 um   aspect 1.248
   middle band  = 153.36 - 2 x (42 + 2) = 65.36 um
   die          = (191.376 + 4.32) x (153.36 + 4.32) = 195.696 x 157.68 um = 30,857 um2

The grid's 0.274 um goes to the frame column, which is 20.75 um from the
staging column to the DAC. The table rows start one halo (2.016 um on the
grid) from the west core edge, the staging column at x = 109.536 um, and the
DAC at x = 163.536 um. With 4,897.8 um2 of cells and 11,730.1 um2 of macros
the starting utilization is 0.567, 3.0's own figure, which
``make check-floorplan-compact`` holds to within 0.01 while 1.0's check
holds 0.46.

The middle band holds the input buffer and gearbox at its west end behind the
``in_`` pins, the crossbar, rate control, label register and the matchers'
logic, about 3,450 um2 of cells over 6,884 um2 of rows, a density of 0.50 at
placement (runs C1 and C2). The plan's table of rows against band density:

====== ================ ========== ============================ ===============
rows   core height (um) band (um)  band density for 3,600 um2   die area (um2)
====== ================ ========== ============================ ===============
69     149.04           61.0       0.56                         30,012
71     153.36           65.4       0.52                         30,858
72     155.52           67.5       0.51                         31,280
73     157.68           69.7       0.49                         31,703
74     159.84           71.8       0.48                         32,126, over
====== ================ ========== ============================ ===============

So the layout starts at 71 rows and keeps two rows in hand under the goal.
The AXI slave and register file take the south-east corner under the staging
column (about 35 x 54 um), next to the clock pins.

Pins
~~~~

============ ================================================================ =========
edge         ports and stretch                                                layer
============ ================================================================ =========
west         ``in_*``, within the middle band (y 46.16 to 111.52 um), since    M4
             the SRAM rows block M1 to M4
north        ``lbl_*`` over the north row and the staging column (x 0 to       M5
             142.786 um), ``sgn_*`` over the frame column and the rows above
             the DAC (x 144.786 um to the east edge)
south        ``clk`` and ``axi_clk`` just east of the south row's halo (x      M5
             109.528 to 113.528 um), then ``s_axi_*``, ``frm_strobe``,
             resets and ``scan_*`` to the east edge
============ ================================================================ =========

Every input still goes straight to a flip-flop at its pin, and the labels
keep 1.0's exception. The sign register sits under its pins in the frame
column.

Judged at placement and global route
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make compact-judge JUDGE_STAGE=...`` reports a stage before the detailed
route (``scripts/judge_layout.tcl``): a trial global route of a placed
stage, or the routes of the global route stage, with the overflow by layer
and the busiest 1% and 5% of the GCells (demand over the tracks that macros,
the grid and the layer adjustment leave free), cell density at the channel
mouths, in the middle band, the frame column, the south-east corner and the
staging SRAMs' pin face, the south matchers' distance from their channel
mouths, and the slack of the SRAM loop, the gearbox select, the label
outputs and the sign inputs. A congestion map and the placement picture go
beside it. The runs record has the figures of each run (C1, C2).

The first plan (run C1) placed and routed without a fault at its cause: the
overflow over the adjusted capacity at global route was 187 GCell edges, all
with free tracks (1.0: 106), the busiest 1% of the GCells averaged 1.04 of
their free tracks, and the router closed with 0 markers. The busiest area is
the staging SRAMs' pin face and the top of the frame column, where the
staging data meets the code register and the east end of the labels crosses
M6 over the staging column. The south matchers' flops stand 19 to 57 um
from their channel mouths (matcher 9 the farthest), but the SRAM loop kept
84 ps of setup at placement, so no matcher's logic needed a region. The
spare check then found C1's flop rule at fault (Spares, below), which run C2
mended.

Spares
~~~~~~

The base of release 1.2 had denser groups sized from the remap of the 1.1
change, which 3.0 has in its RTL. So 3.0 has the uniform mix at the same
25 um reach, split into gate groups and flop groups, and the register file's
flops:

===== ====== ======================================================= ==========================================
type  groups mix                                                     place
===== ====== ======================================================= ==========================================
u     24     2 INVx1, 2 INVx3, 2 BUFx4, 2 AND2x2, AND4x1, NOR2x1,    a greedy cover of the core rows from a
             NAND2x1, 2 AOI22x1, AO22x1, OAI22x1                     2.5 um lattice, each point within 19 um,
                                                                     anchors 2 um or more from the DAC band
f     33     2 SDFHx1                                                the same cover from functional ungated
                                                                     ``clk`` flops with 3 others within 4 um,
                                                                     then at 23 um for points left over
r     6      3 SDFHx1                                                the flop places nearest the register
                                                                     file's decode point, 8 um and 5 um either
                                                                     side of it, and the idle code register
===== ====== ======================================================= ==========================================

That is 594 cells of 72.2 um2, 1.47% of the synthesized cell area, all RVT,
each group with its own TIEHIx1 and TIELOx1. They are made after global
placement, legalized with every other cell and then fixed, and the tree is
built after them. A spare flop's place is chosen when it is created: in run
C1 each uniform group's flops went to the ungated flop nearest the group
that had the most such flops about it, which left four spare flops with one
or two functional neighbours, twelve lattice points without a spare flop
within 25 um, and five spare cells reaching up to 0.37 um into the band in
front of the DAC pins. Run C2 gave the flops their own cover on functional
flops with company, and kept every anchor 2 um from the band.

Thirteen of the 493 lattice points, under the DAC in the south-east corner,
have no functional ungated flop with company within 23 um. A spare flop there
would stand alone in an empty corner, so those points are held to the gates'
kinds alone, and the spare check says so. The flops near the register file
are 24 within 25 um of its decode point, against at least 18.
``make check-spares-compact`` holds the plan, and ``make
test-check-spares-compact`` fails on register file groups moved 40 um away,
a spare flop in an empty corner and a spare gate in the DAC band.

The clock report names the registers at both ends of the ``clk`` window. At
SS they are a table SRAM (earliest, clocked ahead on purpose) and a
functional flop, and a spare flop at either end is a miss. At FF a spare
flop (``spare_f28_SDFHx1_0``) sets the late end, 128.2 ps, within the limit.

Release 4.0: table parity in a new outline
------------------------------------------

Release 4.0 is release 3.0 with two parity bits on every table word, so its
16 table SRAMs are ``fakeram7_256x34`` in place of ``fakeram7_256x32``. The
new SRAM is 8.93 x 42 um with 79 signal pins on its face, against 8.36 x 42
um and 75 pins. The release is a new layout of the parity copy's netlist
(``build/parity/src``, the 1.0 sources with ``eco/idle_odd.patch`` and then
the parity patch applied) in ``build/parity``, made by 3.0's stage scripts,
arrangement, spares and repair aims. Its settings are
``FLOW_ARRANGEMENT=compact``, ``FLOW_SPARES`` naming
``flow/spares_compact.tcl``, ``FLOW_ROWS=71``, ``FLOW_SCAN_LINK_DEPTH=8``
(Scan links, below) and ``FLOW_SPARE_FLOP_LOOSE=1`` (Spares, below). The die goal is at most 32,400 um2 with an aspect of
1.0 to 1.3.

No script names the table SRAM. The layout stages, checks, pictures, GDS
merge and hand-off read its master from the design (``scripts/table_ram.py``
finds the macro under the matchers' ``u_table`` instances in the RTL, the
netlist or a DEF), so releases 1.0 to 3.0 still read ``fakeram7_256x32``.

Outline
~~~~~~~

The floorplan script sizes the compact arrangement from the masters it finds
in the netlist, exactly as for 3.0 (Compact arrangement, above), and with
``FLOW_ROWS`` it makes the core as wide as the arrangement on the width grid
and that many rows high. For 4.0 this comes to:

.. code-block:: text

   channel      = 2 x 79 x 0.048 / 0.8 = 9.48 um   one M5 track a pin of two faces, a fifth spare
   channel step = 8.93 + 9.48 = 18.41 -> 18.432 um  on the 48 nm grid, so the channel is 9.502 um
   pair         = 8.93 + 0.1 -> 9.072 um            two SRAMs back to back
   table row    = 4 x 18.432 + 3 x 9.072 + 8.93 = 109.874 um   (103.352 in 3.0)
   width        >= 2 + 109.874 + 2 + 33.25 + 20.5 + 30.0 = 197.624 um
                -> 197.856 um                       458 steps of 0.432 um
   height       = 71 rows x 2.16 = 153.36 um       aspect 1.290
   middle band  = 153.36 - 2 x (42 + 2) = 65.36 um
   die          = (197.856 + 4.32) x (153.36 + 4.32) = 202.176 x 157.68 um = 31,879 um2

The grid's 0.232 um goes to the frame column, which is 20.702 um from the
staging column to the DAC. The table rows start 2.016 um from the west core
edge, the staging column stands at x = 116.064 um and the DAC at x = 170.016
um. The SRAM height is unchanged, so the middle band keeps 3.0's height and
is 6.5 um longer.

The core height is set by the aspect limit, not by the cells. The rows that
the limit allows:

====== ==================== ======= ==================== ==================
rows   core (um)            aspect  die (um)             die area (um2)
====== ==================== ======= ==================== ==================
70     197.856 x 151.20     1.309   202.176 x 155.52     31,442, over the
                                                         aspect limit
71     197.856 x 153.36     1.290   202.176 x 157.68     31,879
72     197.856 x 155.52     1.272   202.176 x 159.84     32,316
73     197.856 x 157.68     1.255   202.176 x 162.00     32,753, over the
                                                         goal
====== ==================== ======= ==================== ==================

The layout starts at 71 rows, the fewest that the aspect limit allows, and
keeps a 72nd row in hand under the goal. The plan puts the cells at about
5,060 um2 with the parity logic and the macros at 12,113 um2, so 4.0 starts
at about 0.566, its own figure, which ``make check-floorplan-parity`` holds
to within 0.01. The stand-in netlist, which only swaps the SRAM and has no
parity logic, starts at 0.561 (run J2).

Release 4.0 can't drop into a 3.0 slot. The 3.0 core is 191.376 um wide, and
4.0's arrangement needs 197.624 um. The wider SRAM adds 0.57 um to each of
the eight SRAM columns and four more pins a face widen each channel from
9.016 to 9.502 um, so with the track grid the row grows by 6.522 um. Nothing
else in the width can give way: the channels are set by the SRAM pins, the
staging column by its SRAM, and the frame column by the code register that
must face the DAC pins with rows of at least 14.5 um between the halos.

Pins
~~~~

The pins keep 3.0's edges, layers and budgets. Only the north stretches move
with the staging column:

============ ================================================================ =========
edge         ports and stretch                                                layer
============ ================================================================ =========
west         ``in_*``, within the middle band (y 46.16 to 111.52 um)          M4
north        ``lbl_*`` over the north row and the staging column (x 0 to       M5
             149.314 um, 6.528 um further east than in 3.0), ``sgn_*`` over
             the frame column and the rows above the DAC (x 151.314 um to
             the east edge), with the sign register under them
south        ``clk`` and ``axi_clk`` just east of the south row's halo (x      M5
             116.050 to 120.050 um), then ``s_axi_*``, ``frm_strobe``,
             resets and ``scan_*`` to the east edge
============ ================================================================ =========

Each matcher's parity check belongs with the matcher's logic at its channel
mouth, since its XOR trees hang on the SRAM's read pins. Nothing in the
floorplan pins it elsewhere.

Checks
~~~~~~

``make check-floorplan-parity`` runs 3.0's floorplan items with 4.0's own
targets (``--release 4.0``): the core of 197.856 x 153.36 um and the die
around it, the die area of at most 32,400 um2, the aspect, the starting
utilization of 0.566, halos and keep-outs, rows, macro orientations, the
eight channels without rows, the frame column and the pin stretches.
``make test-check-floorplan-parity`` breaks the placed design in six ways
(the die grown by two rows, rows added above the floorplan's core, a table
SRAM mirrored, a row down a channel, a staging SRAM without its halo and a
label pin on the south edge) and passes only if the check misses exactly the
seven items that they break. The spare check holds 3.0's rules on 4.0's
layout, and its bad case (a spare gate on SLVT and a spare flop in the DAC
band) must fail the count, area and DAC band items.

Scan links
~~~~~~~~~~

The tree stage orders each chain by clock leaf and first traces it through
the buffers that repair put on its links. A link into a flop of high fanout
can end deep in the buffer tree that repair built for that flop's functional
loads. In run J1 the core reset register (``core_rst``) fed its chain
successor, a spare flop, through five repeaters of the reset tree, and the
trace, which looks four deep, stopped the stage. ``FLOW_SCAN_LINK_DEPTH=8``
lets 4.0 look eight deep. Earlier releases keep four, and their DEFs are
unchanged because every link they have is found within four.

Judged at placement and global route
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make parity-judge JUDGE_STAGE=...`` writes 3.0's judgement report for a
4.0 stage into ``build/parity/judge``. Run J2 judged the stand-in netlist at
global placement, detailed placement and global route against 3.0's run C2:

========================================= ============= ============= =============
figure at global route                    4.0 (J2)      3.0 (C2)      1.0
========================================= ============= ============= =============
overflow over the adjusted capacity       60 on 57      148 on 146    109 on 106
busiest 5% / 1% of GCells (mean)          0.969/1.015   0.985/1.031   0.957/1.027
density: middle band                      0.490         0.522
density: frame column                     0.607         0.594
density: staging pin face                 0.664         0.650
south matchers from their mouths (um)     13 to 64      19 to 57
slack SRAM loop / sign inputs (ps)        146.1/136.1   153.9/155.0
========================================= ============= ============= =============

The longer middle band holds the same logic at a lower density, and the
overflow falls to 60 GCell edges, each with free tracks left. The busiest
area is still the staging SRAMs' pin face and the top of the frame column,
as in 3.0. Matcher 8's logic stands 64 um from its channel mouth, the
farthest of any release, but the SRAM loop's worst path is another matcher's
at every stage, so it was left in place. Without the parity logic the SRAM
loop keeps 73.0 ps at detailed placement (98.2 ps in 3.0).

Runs J5 and J6 judged the parity netlist the same way, J6 with the spare
rule below:

========================================= ============= ============= =============
figure (J6)                               4_gplace      5_dplace      7_groute
========================================= ============= ============= =============
overflow over the adjusted capacity       94 on 87      220 on 186    225 on 197
busiest 5% / 1% of GCells (mean)          0.962/1.020   0.977/1.038   0.985/1.041
slack SRAM loop (ps)                      113.5         73.2          149.0
slack design (ps)                         79.6          58.7          143.8
========================================= ============= ============= =============

The check's one gate input on each read pin costs the SRAM loop nothing that
shows: it keeps 73.2 ps at SS after detailed placement, as the stand-in did,
25.0 ps below 3.0's, which is the cost of the longer row. The overflow is
higher than the stand-in's and close to 3.0's (148 on 146), in the same hot
area, each edge with free tracks, and the detailed route closed with 0
violations.

Spares
~~~~~~

Release 4.0 has 3.0's spare rules and script, with one more tier for the
flops. The script picks the flop places after global placement, on
functional flops of ``clk`` with at least three others within 4 um, and the
spare check applies the same rule to the placed layout. In run J5 the
legalizer gave a read pointer flop of the rate controller the company that
it lacked at global placement, 20.4 um from a lattice point at the west end
of the middle band, so the check wanted a spare flop there that the script
had never planned. With ``FLOW_SPARE_FLOP_LOOSE=1`` the points that neither
the planning reach (19 um) nor the far reach (23 um) covers are covered at
the far reach from functional flops of ``clk`` with at least one other
within 4 um. In run J6 this added one flop group and left 20 points bare
(against 26), and the spare check passed every item. The parity netlist
gets 586 cells in 61 groups (24 gate groups, 31 flop groups with 80 flops,
and 6 register file groups), 70.54 um2 or 1.42% of the synthesized cell
area. The clock report judges the registers at
both ends of the ``clk`` window at SS and at FF (``CLOCK_SPARE_ENDS="SS
FF"``), because in 3.0 a spare flop set the late end at FF, which the SS
rule let pass. On run J2's global route both ends are a table SRAM and a
functional flop at SS, and two table SRAMs at FF. On J6's routed layout a
table SRAM sets the early end and functional flops of the frame builder the
late end at SS and at FF (``u_frame.symbol_idle[83]`` and
``u_frame.sign_word[35]``), so no spare flop sets an end and the rule stands.

Release 4.1
-----------

Release 4.1 is laid out by 4.0's flow with 4.0's settings, floorplan script
and outline (core 197.856 x 153.36 um, 71 rows). Its netlist has 129 cells
more than 4.0's, 32 of them flip-flops of the rate controller, which moves
the starting utilization from 0.563 to 0.564 and the placed one from 0.596
to 0.597, so the floorplan check holds 4.1 to 4.0's targets unchanged. The
spare script places its flop groups by the functional flops that global
placement gives it, so 4.1 gets 594 spare cells in 63 groups (84 spare
flops) against 4.0's 586 in 61 (80 flops), 72.2 um2 or 1.45% of the
synthesized cell area, and the spare check passes every item on the routed
layout. The clock report reads 211.7 ps of ``clk`` insertion and 65.4 ps of
skew at SS (4.0: 217.9 and 63.1), with a table SRAM at the early end and
``u_label.rec_sof`` at the late end at every corner, so again no spare flop
sets an end (run J8).

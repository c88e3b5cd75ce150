dmfb integration notes
======================

dmfb is a hard block of 217.728 x 172.8 um that turns client bits for one real
dimension into 128 DAC codes per cycle at 1.0 GHz. The chip places four
copies, one each for XI, XQ, YI and YQ. Each copy contains its own 16 table
SRAMs, 2 staging SRAMs and DAC front-end macro, so the chip connects only the
ports below. The ports and registers are described in :doc:`interface` and
the layout in :doc:`physical`.

Figures marked run S7 come from the sign-off run S7 and from the clock report,
the chain check, the DAC drop check, the shift simulation and the hand-off
read-back of the same routed layout, which is that of release 1.0. Run names
are those of the runs record. Release 1.1 adds one register, described under
`Release 1.1`_, and release 2.0 runs that function at 1.2 GHz in the same
slot, described under `Release 2.0`_.

Clocks
------

``clk`` (1.0 GHz) and ``axi_clk`` (500 MHz) enter on the south edge, about
10 um east of its middle, and each has its own tree inside the block. The
arrivals below are taken at the register clock pins and measured from the
block's clock pin, as the mean of the early and the late arrival with the
SDC's derates. Insertion is the latest register, and the limits are 350 ps of
insertion and 80 ps of skew at each corner.

====== ======== ===== ========= ===== ======= ========= ===== ====================
corner ``clk``                        ``axi_clk``                 DAC capture point
------ ------------------------------ ----------------------- --------------------
\      earliest mean  insertion skew  mean    insertion skew  pin + latency
====== ======== ===== ========= ===== ======= ========= ===== ====================
SS     157.6    196.9 218.6     61.0  212.9   213.9     1.7   114.8 + 80.0 = 194.8
TT     119.3    145.2 158.4     39.1  157.9   158.8     1.7   86.0 + 56.9 = 142.9
FF     98.5     116.8 128.3     29.8  125.5   126.5     1.7   70.3 + 42.2 = 112.5
====== ======== ===== ========= ===== ======= ========= ===== ====================

All figures are in ps, from run S7. The DAC front-end captures its codes a
fixed latency after its own clock pin (80 ps at SS, 56.9 ps at TT and 42.2 ps
at FF, as its Liberty gives it). The tree taps the macro's pin ahead of the
registers, so that the capture point falls inside the window of the ``clk``
registers, 2.1 ps ahead of their mean at SS and 4.3 ps at FF. This is
internal to the block and asks nothing of the chip.

Balancing the neighbours
~~~~~~~~~~~~~~~~~~~~~~~~

Every port budget counts from the block's mean register arrival, not from its
clock pin. The chip's tree must therefore reach each copy's clock pins that
much ahead of the neighbours' registers, so that the neighbours launch and
capture at the same time as the block's average register. Give the tree
builder these insertion delays for the two pins:

====== ============ ================
corner ``clk`` (ps) ``axi_clk`` (ps)
====== ============ ================
SS     198.4        213.2
TT     146.5        158.1
FF     118.0        125.6
====== ============ ================

These are the reference arrivals that sign-off used for the port budgets in
run S7, taken at the register nearest the mean. They lie within 1.5 ps of the
clock report's means. Balance to them rather than to the clock-tree-path arcs
of the block's Liberty, because any offset from the mean comes straight off
the port budgets.

``axi_clk`` is ``clk`` divided by two outside the block, in phase with it, so
that every rising edge of ``axi_clk`` lies on a rising edge of ``clk``. The
block times every path between the two clocks as a single-cycle path from
coincident edges at its two pins, so the divider's output must be balanced to
the ``clk`` pin of the same copy. The block's figures don't cover an offset
between the two pins. Inside the block, ``axi_clk`` reaches its registers
8.7 to 16.0 ps after the ``clk`` mean (run S7), which the block's own timing
includes.

Ports
-----

Positions are pin centres in um from the lower-left corner of the die
(run S7). The pins are placed on M4 on the west edge and on M5 on the north
and south edges. The east edge has no pins, because the DAC front-end is
flush with it.

.. list-table::
   :header-rows: 1
   :widths: 40 8 18 7 10 17

   * - ports
     - edge
     - position (um)
     - layer
     - clock
     - budget (ps)
   * - ``in_valid``, ``in_data[255:0]``
     - west
     - y 61.9 to 108.7
     - M4
     - ``clk``
     - in 450
   * - ``in_ready``
     - west
     - y 70.6
     - M4
     - ``clk``
     - out 450
   * - ``lbl_valid``, ``lbl_sof``, ``lbl_dist``, ``lbl_data[255:0]``,
       ``lbl_ubit[63:0]``
     - north
     - x 30.4 to 108.8
     - M5
     - ``clk``
     - out 500
   * - ``sgn_valid``, ``sgn_data[127:0]``
     - north
     - x 138.7 to 170.6
     - M5
     - ``clk``
     - in 550
   * - ``clk``, ``axi_clk``
     - south
     - x 119.05, 119.15
     - M5
     -
     -
   * - ``scan_out[15:0]``
     - south
     - x 119.2 to 120.7
     - M5
     - ``clk``
     - out 500
   * - ``scan_en``
     - south
     - x 120.8
     - M5
     - (static)
     - none
   * - ``frm_strobe``
     - south
     - x 125.6
     - M5
     - ``clk``
     - in 500
   * - ``rst_n``, ``axi_rst_n``
     - south
     - x 126.3, 132.5
     - M5
     - (async)
     - none
   * - ``s_axi_*``
     - south
     - x 123.3 to 215.3
     - M5
     - ``axi_clk``
     - in 800, out 800
   * - ``scan_in[15:0]``
     - south
     - x 215.4 to 216.9
     - M5
     - ``clk``
     - in 500
   * - ``VDD``, ``VSS``
     - top
     - whole block
     - M9
     -
     -

An input budget is the time that the neighbour takes from its clock edge to
the pin, and an output budget is the time that the neighbour needs from the
pin to its capturing edge. Both count from the reference arrival of the
port's clock in the table above (``axi_clk`` for the AXI ports, ``clk`` for
the rest). Every minimum budget is 0. The block meets hold with an input
that changes at the reference edge itself, and its outputs change no earlier
than the reference edge plus the figure at the outputs under `Hold margin`_.
The scan budgets apply in functional mode. Shift mode has
its own, given under `Scan`_.

The budgets assume that a ``BUFx4_ASAP7_75t_L`` drives each input and a
``BUFx8_ASAP7_75t_L`` each clock pin, and that each output drives 4 fF. A
weaker driver or a heavier load must come out of the neighbour's share.

Hold margin
~~~~~~~~~~~

The worst hold slack in sign-off, with the minimum budgets of 0 against the
reference arrival, is:

====== ======= ================================== ========= ========= =========
corner worst   path                               at the    inside    at the
                                                  inputs    the block outputs
====== ======= ================================== ========= ========= =========
SS     35.5    scan link from ``u_rate.rptr[6]``  39.3      35.5      130.6
               to ``u_rate.rptr[4]``
TT     20.8    ``s_axi_wdata[3]`` into            20.8      22.3      85.3
               ``u_axi.wr_data[3]``
FF     12.9    same as at TT                      12.9      13.6      59.2
====== ======= ================================== ========= ========= =========

All figures are in ps, from run S7, functional mode. Shift mode gives the
same figures. "At the inputs" covers the paths from an input port, "inside
the block" those that start and end at a register or macro of the block, and
"at the outputs" those that end at an output port. The worst path inside the
block is a scan link at every corner, at FF from ``u_regs.cfg_level_neg[0]``
to ``u_regs.cfg_idle_code[1]``. The DAC's ``code`` pins keep at least
16.0 ps at FF.

A flat timing of the chip, with the block's netlist and parasitics in place of
its Liberty, can read hold inside a block 4 to 6 ps worse than the block's own
run. That range is an estimate and was not measured on this block. Every end
keeps at least 12.9 ps at every corner in run S7, more than twice the 6 ps
that a flat run may lose. The thinnest inputs at FF are ``s_axi_wdata[3]``
(12.9 ps) and ``s_axi_araddr[10]`` and ``s_axi_araddr[8]`` (14.7 ps each),
and ``scan_in[11]`` keeps 18.0 ps. The chip therefore needs to add no minimum
delay on any input. The hand-off views read 12.6 ps at FF, on the layout
tool's extraction (see `Hand-off views`_).

Labels, signs and the encoder
-----------------------------

The FEC encoder takes one label beat per cycle from each copy and returns its
sign word so that it is sampled exactly 48 edges after the beat was launched,
with ``sgn_valid`` high. It must be programmed with the same frame parameters
as the copy (``S``, ``F``, ``NB``, ``P`` and the two distributions' ``k`` and
``U``), align on ``lbl_sof`` and take each subframe's distribution from
``lbl_dist``. It returns the beat's ``U`` unshaped bits on the beat's
lowest-numbered ``U`` data lanes, skipping header and pilot lanes. In release
4.1 the first beat of a run carries ``min(U, 8 x (H - 1))`` of them, 56 at
most with 16 matchers, since it has only that many data lanes. The beat
after the last framing cycle starts no block and carries no unshaped bits, so
the encoder returns none in it. When
``sgn_valid`` doesn't match ``lbl_valid`` 48 edges earlier, the copy counts a
sign error, and a beat whose signs are missing gets the idle code on its data
lanes.

Frame strobe
------------

``frm_strobe`` is a one-cycle pulse at every frame start, every ``F x S``
cycles. The four copies must sample it at the same ``clk`` edge. A copy that
samples the strobe at edge ``s`` launches its first label beat at edge
``s + 8`` and drives its first codes to the DAC pins from edge ``s + 58``, and
its frames then stay aligned to the strobe. The strobe should therefore come
from one register, with the four copies' ``clk`` pins balanced as under
`Clocks`_ and the 500 ps budget met at each copy.

A strobe sampled off a frame start while framing sets ``STATUS.align_err`` and
is otherwise ignored. A missing strobe is not flagged, and the copy goes on by
its own count.

Resets
------

Each clock domain has its own reset, and each can be used alone. Either may be
asserted and released at any time, because each port feeds a two-flop
synchronizer on its own clock.

============= ================ ======================= ========================= ====================
reset         synchronizer     minimum low             resets                    keeps running
============= ================ ======================= ========================= ====================
``rst_n``     on ``clk``       16 ``clk`` cycles       datapath, input buffer,   AXI slave
                                                       frame builder, registers
``axi_rst_n`` on ``axi_clk``   8 ``axi_clk`` cycles    AXI slave                 registers, datapath,
                                                                                 framing
============= ================ ======================= ========================= ====================

After a core reset the registers hold their reset values, ``STATUS`` reads
0x1 (idle) and the DAC gets the reset idle code 0x80. The tables keep their
contents, which are undefined after power-up. The AXI slave holds its ready
outputs low while any step of the core reset is active, so a new request
waits, and the first one taken after that is answered normally. A request
that was taken and still unanswered when the core reset arrived gets SLVERR.
Framing can start again once software has written the registers and tables it
needs and set ``CTRL.enable``. The first strobe sampled after the edge at
which that write takes effect starts framing, and the copy then rejoins the
others as :doc:`spec`, Frame strobe, describes.

An AXI reset drops any response in flight and returns the slave to idle,
while the registers and framing carry on. A write taken before the reset is
still applied, and only its response is lost, so the AXI master side should
be reset with the same signal. The first request after the release is
answered normally.

Run S7 passed the testbench runs ``core_reset``, ``axi_reset`` and
``reset_sweep`` on the RTL and on the routed netlist.

Power
-----

The block's supply pins are its M9 straps, and the chip grid connects to them
from above. The abstract obstructs M1 to M8 over the whole block and holds
nothing on M9 but these straps, so no chip wiring crosses the block.

============= ======================================= ========== ============
layer         role                                    width (um) pitch (um)
============= ======================================= ========== ============
M9            ``VDD`` and ``VSS`` pins, 49 vertical   1.0        4.32 per net
              straps of each over the core height
              (y 2.1 to 170.7), ``VSS`` at
              x = 4.16 + 4.32 n, ``VDD`` at
              x = 6.32 + 4.32 n
M8            over the macros only                    1.6        5.4 per net
M5            over each SRAM, to its M4 supply bars   0.12       2.0 per net
M1, M2        rails along the rows                    0.018      0.27
============= ======================================= ========== ============

The specification allows 3% of the 0.70 V supply as static drop on each rail
and 2% at the DAC front-end's supply pins, both counted from the bumps. The
block's own share is its drop from ideal supplies at its M9 pins, at TT over
the testbench workload:

====== ==================== ======================== ===================
rail   block's worst drop   chip's share of 3%       chip's share of 2%
                                                     above the DAC
====== ==================== ======================== ===================
VDD    8.33 mV (1.19%)      12.67 mV (1.81%)         5.67 mV (0.81%)
VSS    4.17 mV (0.60%)      16.83 mV (2.40%)         9.83 mV (1.40%)
====== ==================== ======================== ===================

The drops are from run S7 (sign-off's ``ir_drop_pct`` is 1.19). The worst
point of both rails lies at the DAC front-end, and the project's DAC pin check
reads the same 8.33 mV (1.19%) on ``VDD`` and 4.17 mV (0.60%) on ``VSS``
there, against 2%. The 2% is therefore the tighter limit for the chip, over
the macro at x 185.6 to 215.6 um and y 36.4 to 136.4 um.

The macros are taken to draw 3 mW for each table SRAM, 10 mW for each staging
SRAM and 35 mW for the DAC front-end (50 mA at 0.70 V), 103 mW in all. The
block draws 162.0 mW at TT over the workload (run S7):

============================== ==========
part                           power (mW)
============================== ==========
clock tree                     2.3
registers                      4.2
logic                          1.5
macros                         153.9
total                          162.0
============================== ==========

Sign-off adds the assumed figures to the power that the macros' Liberty
gives, so the macro figure holds both. The assumed part is 103.0 mW. The
kit's typical SRAM Liberty gives the other 50.9 mW, 2.82 mW for each table
SRAM and 2.85 mW for each staging SRAM (run S7). Nearly all of it is the
energy of the SRAM's clock pin, which toggles every cycle whether the SRAM is
enabled or not (2.69 mW each), and the rest is 0.13 mW of leakage each and
a little switching. The DAC front-end's Liberty gives no power. Each SRAM is
therefore counted at its assumed figure plus its Liberty figure, and if the
assumed figures were meant as the SRAMs' whole draw, the macro figure is up
to 50.9 mW high. The activity comes from a simulation without cell delays,
so glitch power is left out. The power is an estimate, like the drop that
rests on it.

Scan
----

The block has 16 chains from ``scan_in[n]`` to ``scan_out[n]``, with every one
of its 7,492 flops on a chain. All scan ports are on the south edge on M5.
``scan_in[15:0]`` sits at the south-east corner, and ``scan_out[15:0]`` and
``scan_en`` sit next to the clock pins.

=============================== ================ =============================
chains                          flops            clock
=============================== ================ =============================
0 to 3                          469 each         ``clk``
4 to 8, 10 to 15                468 each         ``clk``
9                               468              104 ``axi_clk`` flops first,
                                                 then ``clk`` through one
                                                 lockup latch
=============================== ================ =============================

The lengths are from the chain check of the routed layout of run S7. The first
stage of each reset synchronizer is stitched just before its second stage, so
no chain ends on one.

Shift runs at 100 MHz with ``scan_en`` high. Both clock pins must then carry
the same shift clock in phase, so the divider that makes ``axi_clk`` must be
bypassed. Every data port gets 3.3 ns each way of the 10 ns period, against
the same references as in functional mode. Run S7 met shift timing with
+935 ps of setup at SS (the 1 ns bound on ``rst_n``, which applies in both
modes) and +12.9 ps of hold at FF (``s_axi_wdata[3]``, as in functional
mode), and a shift simulation of its routed netlist passed 938 shifts on every
chain. ``scan_en`` must be low in functional mode. It is also the test enable
of the clock gates, and it has its own tree of 551 buffers (9 levels, fan-out
16 at most, 7,556 pins, in the routed netlist of run S7). The slew at its
slowest pin was estimated at 163.5 ps when the chains of this layout were
stitched. A timer session outside sign-off, on the hand-off netlist and SPEF
of run S7, reads 168.2 ps at SS.

The chains were stitched by location after global placement and reordered by clock
leaf after the clock tree, so their order is only in the routed netlist of the
hand-off. The pattern tool must take it from there. The scan flops have only
``QN`` outputs, so a bit can be inverted from one link to the next.

Known risks
-----------

These are the known risks of the specification and how the design handles
them.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - risk
     - how the design handles it
     - shown by
   * - 1,024 code bits converge on one 100 um face of the DAC front-end, while
       the sign bits cross from the north edge.
     - The macro is centred on the east edge and flush with it, and its 1,025
       pins sit in 96 nm slots that alternate between M4 and M5. The code
       register stands in columns along the macro's halo. Most of the sign
       register lies in the north-east corner below the sign pins, and the
       symbol and code registers carry the signs south along the frame column
       to the face (run S7).
     - ``make dac-trial`` reached all 1,025 pins with no DRC marker. Run S7
       routed with no violation or open, with the ``code`` pins at +718.1 ps
       setup (SS) and +16.0 ps hold (FF), and ``sgn_data`` into the sign
       register at +170.0 ps (SS).
   * - The crossbar feeds 16 SRAMs, which pull its cells apart.
     - The table SRAMs stand back to back in pairs along the north and south
       edges, with 9 um routing channels between pairs that hold no cells, so
       each SRAM's nets leave on M5 at the channel mouth. The crossbar and the
       matchers' logic fill the middle band between the rows. The crossbar
       registers its words and each matcher registers its word again, so the
       spread gets a cycle of its own.
     - Run S7: crossbar to matcher +328.4 ps (SS). The worst setup path of
       the block is an SRAM's read data into its own level-2 address,
       +149.9 ps (SS, matcher 5).
   * - The pointer update is fixed to one cycle and steers every select of the
       gearbox.
     - The rate controller registers the count, the read pointer advances at
       the next edge, and the gearbox registers its 256 bits at that same edge.
       The pointer, the circular buffer and the gearbox lie together in the
       west band behind the ``in_*`` pins.
     - Run S7: ``u_rate.rptr`` to ``u_gearbox.gb_data`` +217.1 ps (SS), the
       worst path from the pointer.
   * - The encoder fixes the 48-cycle return, and the signs at the north pins
       must reach the macro pins within 5 cycles.
     - The labels wait 48 cycles in the two staging SRAMs, banked by beat
       parity, and a 48-deep record of ``lbl_valid`` checks ``sgn_valid``.
       The signs take 3 stages: sampled at ``t + 48`` for the beat launched at
       ``t``, merged in the symbol register at ``t + 49``, and on the macro
       pins from the code register at ``t + 50``, for the DAC to capture at the
       next edge (:doc:`spec`, Pipeline).
     - Run S7: the testbench runs, among them ``workload`` and ``signdrop``,
       pass on the RTL and on the routed netlist. The DAC capture point lies
       inside the register window at SS, TT and FF.

Hand-off views
--------------

``make handoff`` writes the views of the routed layout into
``build/handoff``. The views of run S7's layout were written from its final
database at commit eb6bead, while the work tree held uncommitted changes, as
``HANDOFF.rst`` records (dmfb hand-off, Origin).

==================================================== ====================================================
file                                                 contents
==================================================== ====================================================
``dmfb.gds``                                         layout, with the SRAMs and the DAC as empty cells
``dmfb.lef``                                         abstract, M1 to M8 obstructed, ``VDD`` and ``VSS``
                                                     pins on M9
``dmfb_SS.lib``, ``dmfb_TT.lib``, ``dmfb_FF.lib``    timing model of each corner, functional mode,
                                                     without port drivers
``dmfb.v``                                           routed netlist without fill, tap and decap cells
``dmfb_SS.spef``, ``dmfb_TT.spef``, ``dmfb_FF.spef`` parasitics, one extraction under each corner's name
``dmfb_func_SS.sdc`` to ``dmfb_func_FF.sdc``         standalone constraints, functional mode
``dmfb_shift_SS.sdc`` to ``dmfb_shift_FF.sdc``       standalone constraints, shift mode
``dac_frontend.lef``, ``dac_frontend_*.lib``         the DAC front-end's abstract and timing
``dac_frontend_model.sv``                            the DAC front-end's behavioural model
``fakeram7_256x32.sv``, ``fakeram7_64x256.sv``       the project's simulation models of the kit's SRAMs
``HANDOFF.rst``                                      origin, checksums, estimates and read-back results
``logs``                                             the sessions that wrote the views and read them back
==================================================== ====================================================

Each SDC stands alone, one for each mode and corner, with every port reference
resolved to a number at its corner, so it needs none of the project's scripts.
Each is read back in a fresh timer session with only the netlist, the SPEF of
its corner and the Liberty files, and any object that matches nothing or any
command that the timer ignores fails the target. The LEF, Liberty and netlist
are read back in fresh sessions too, and the GDS in a layout viewer. The SRAMs'
LEF and Liberty come from the ASAP7 platform and are not copied, and the GDS
layouts of the three macros must be merged at the chip.

Every read-back of run S7's views passed. The SDCs matched every object, no
command was ignored, and their worst slacks lie within 2.4 ps of sign-off's
(``HANDOFF.rst``, dmfb hand-off, Read-back):

===================== ========= ========= ========= =========
SDC                   setup (ps)          hold (ps)
--------------------- ------------------- -------------------
\                     read-back sign-off  read-back sign-off
===================== ========= ========= ========= =========
``dmfb_func_SS.sdc``  150.9     149.9     36.0      35.5
``dmfb_func_TT.sdc``  257.8     255.6     20.6      20.8
``dmfb_func_FF.sdc``  293.6     293.8     12.6      12.9
``dmfb_shift_SS.sdc`` 932.6     935.0     36.0      35.5
``dmfb_shift_TT.sdc`` 956.2     957.6     20.6      20.8
``dmfb_shift_FF.sdc`` 965.5     966.4     12.6      12.9
===================== ========= ========= ========= =========

The read-back uses the layout tool's extraction, which the SPEF files hold.
Sign-off extracts the layout again with its own extractor, so its figures
differ a little.

These figures are estimates:

- SRAM timing. The kit's SRAM views are typical only, so the SS and FF
  figures come from derates in the SDC (late paths x 1.562 at SS, early paths
  x 0.666 at FF).
- Macro power, as given under `Power`_. The DAC front-end's Liberty has no
  power data, and the block's Liberty has none either. The drop and power
  figures rest on these numbers.
- Parasitics at SS and FF. ASAP7's extraction rules have one corner, so the
  three SPEF files hold the same extraction.
- Output slack in the standalone SDCs. It reads lower than in the block's own
  runs, because the timer no longer credits the clock path that the launching
  register shares with the reference register. On run S7's layout the largest
  loss is 28.7 ps at SS, 16.5 ps at TT and 16.8 ps at FF, and the inputs keep
  their slack.

Run S7 checked the layout rules on 80 of the die's 396 windows only, and its
connectivity check traced metal to the cells' pins without a device
extraction, because the kit has no LVS deck.

Release 1.1
-----------

Release 1.1 adds one register to release 1.0, so that the DAC front-end can be
brought up with a tone at half the symbol rate before any traffic runs. It is
made as an ECO on the routed 1.0 layout, which keeps the ports, pins, outline
and placement of release 1.0, so the chip's floorplan and its wiring to the
block stay as they are. The figures in the sections above are those of release
1.0.

======= ============ ========================== ===================================== =====
address name         access                     fields                                reset
======= ============ ========================== ===================================== =====
0x02C   ``IDLE_ODD`` RW, at any time, like      [7:0] code, [8] enable, other bits    0
                     ``IDLE_CODE``              read 0
======= ============ ========================== ===================================== =====

While ``IDLE_ODD.enable`` is set, every odd lane (1, 3, ..., 127) that would
otherwise get ``IDLE_CODE`` gets ``IDLE_ODD.code``. Even lanes and lanes that
carry a symbol don't change. The exact rules and timing are in
:doc:`interface`, Odd-lane idle code.

Half-rate tone
~~~~~~~~~~~~~~

The block must not be framing, so that every lane carries an idle code. This
holds after a core reset, or once ``CTRL.enable`` is clear and ``STATUS.idle``
is high. We then write the even lanes' code to ``IDLE_CODE`` and the odd
lanes' code, with bit 8 set, to ``IDLE_ODD``. For a full-scale tone:

- write 0xFF to ``IDLE_CODE`` (0x020)
- write 0x100 to ``IDLE_ODD`` (0x02C)

The macro then gets 0xFF on the even lanes and 0x00 on the odd lanes. The two
codes alternate from symbol to symbol, which is a tone at half the symbol
rate, 64 GHz at 128 GBd. Each write reaches the macro's pins two ``clk``
edges after the AXI edge at which it is taken. The writes are served one at a
time, so between them every lane carries the new ``IDLE_CODE``. Each of the
four copies is set up on its own.

To end the tone, write 0 to ``IDLE_ODD`` and set ``IDLE_CODE`` back, for
example to its reset value 0x80. Clear ``IDLE_ODD.enable`` before framing
starts. During framing it still acts on the odd lanes that get the idle code,
which are the lanes without a block in the first and the last beat of each
run and the data lanes of a beat whose signs are missing.

Resets and release 1.0 drivers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A core reset clears ``IDLE_ODD`` with the other registers, so the tone stops
and every lane gets the reset idle code 0x80. Software must write both
registers again after it. An AXI reset alone leaves ``IDLE_CODE`` and
``IDLE_ODD`` as they are, and the tone goes on. A write of either that was
taken before the AXI reset is still applied, as under `Resets`_.

In release 1.0, 0x02C has no register and every access to it gets SLVERR. In
release 1.1 it is accepted. A driver written for release 1.0 that never
touches 0x02C sees no change, but one that writes there by mistake turns the
tone on. A write of 0xFFFFFFFF, for example, sets ``enable`` and a code of
0xFF, and the odd idle lanes then carry 0xFF. ``PARAMS`` is the same in both
releases, so a driver that must know the release can read 0x02C, which gets
SLVERR in release 1.0 and OKAY in release 1.1.

Layout
~~~~~~

The ECO adds nine flip-flops, their write decode and read-back, one 2:1
multiplexer per code bit, and buffers that carry the odd lanes' idle code to
the 64 odd lanes of the code register beside the DAC front-end. The new
flip-flops are clocked from an ungated leaf of the ``clk`` tree. The paths
from them to the code register are timed as ordinary single-cycle paths, with
no exception. Release 1.1 meets the same limits as release 1.0 (run S9):
the ECO adds 141 cells and moves or removes none, setup at SS stays at
+149.9 ps and hold at FF at +12.9 ps, and ``clk`` insertion at SS moves from
218.6 to 218.8 ps with the DAC capture point at 195.0 ps inside the window
of 157.7 to 218.8 ps. The ports, pins, outline and every 1.0 cell's place
are those of release 1.0, so the integration figures above hold for both.

The nine flip-flops join the scan chains, one to a chain, so that the chains
stay within one flop of each other (13 chains of 469 flops and 3 of 468).
The chain lengths and scan order of
release 1.1 therefore differ from those under `Scan`_, and the pattern tool
must take them from the routed netlist of release 1.1.

Release 2.0
-----------

Release 2.0 is the 1.2 GHz grade of dmfb, for the part that runs the DSP at
153.6 GBd. Its function and register map are those of release 1.1, so
software and the bring-up tone work as described above. It is a new layout
in the same outline, with every one of its 856 pins at the same place and on
the same layer as in release 1.0, so a 2.0 copy drops into a 1.0 slot with
the chip's floorplan, supply straps and signal wiring unchanged. What the
chip team changes is the timing: the clocks, the budgets that the
neighbours must meet, and the insertion delays that the chip's tree aims at.
The figures below are from run F5, the layout that run S10 rebuilt and
signed off with the same figures.

Clocks and budgets
~~~~~~~~~~~~~~~~~~

``clk`` runs at 1.2 GHz (0.833 ns) and ``axi_clk`` at 600 MHz (1.666 ns),
still divided by two outside the block and in phase with ``clk``. Every port
budget keeps its share of the period, counted from the block's mean register
arrival as before:

========================================== ========== ==========
port                                       1.0 (ps)   2.0 (ps)
========================================== ========== ==========
``in_valid``, ``in_data`` in, ``in_ready``  450        375
``lbl_*`` out                              500        417
``sgn_*`` in                               550        459
``frm_strobe`` in                          500        417
``s_axi_*`` each way, on ``axi_clk``       800        667
``scan_*`` in the functional mode          500        417
========================================== ========== ==========

The shift mode is unchanged at 100 MHz with 3.3 ns each way. The neighbours
of a 2.0 copy must be hardened at the same grade. The cycle counts of the
interface don't change, so the signs still return 48 cycles after their
labels.

====== ======== ===== ========= ===== ======= ========= ===== ====================
corner ``clk``                        ``axi_clk``                 DAC capture point
------ ------------------------------ ----------------------- --------------------
\      earliest mean  insertion skew  mean    insertion skew  pin + latency
====== ======== ===== ========= ===== ======= ========= ===== ====================
SS     156.9    198.4 214.3     57.4  189.9   190.4     1.1   118.6 + 80.0 = 198.6
TT     117.1    148.0 162.4     45.3  140.3   140.9     1.0   89.6 + 56.9 = 146.5
FF     95.3     120.4 134.2     38.9  111.5   112.1     1.1   73.9 + 42.2 = 116.1
====== ======== ===== ========= ===== ======= ========= ===== ====================

All figures are in ps, from the clock report of run F5. The chip's tree
should reach a 2.0 copy's pins these insertion delays ahead of the
neighbours' registers, the reference arrivals that sign-off used for the
port budgets:

====== ============ ================
corner ``clk`` (ps) ``axi_clk`` (ps)
====== ============ ================
SS     199.1        191.6
TT     148.6        141.4
FF     121.1        112.3
====== ============ ================

Inside the block ``axi_clk`` reaches its registers 8.5 ps ahead of the
``clk`` mean at SS, which the block's own timing includes. Sign-off gives
+60.7 ps of setup at SS and +11.5 ps of hold at FF (+29.6 at SS, +17.6 at
TT), so the chip's flat timing should leave the 4 to 6 ps that it can read
worse than the block alone, as for 1.0.

Power and drop
~~~~~~~~~~~~~~

The workload draws 194.0 mW at TT (1.0: 162.0 mW), 184.1 mW of it in the
macros with their power scaled by 1.2 with the clock: 3.6 mW for each table
SRAM, 12 mW for each staging SRAM and 42 mW (60 mA) for the DAC front-end.
The largest static drop is 10.0 mV (1.43%) on VDD, at the DAC's supply pins,
against 3% per rail and 2% at those pins. The bumps and straps are those of
1.0. Like 1.0's, these figures rest on the kit's typical-only SRAM views and
the assumed macro power.

Views and scan
~~~~~~~~~~~~~~

``make handoff`` writes the 2.0 views into ``build/fast/handoff``, with the
same files as 1.0's and a ``HANDOFF.rst`` that names release 2.0. The chip
must take the Liberty, SDC, netlist and SPEF of 2.0 for a 2.0 copy, since
only the LEF abstract and the pins equal 1.0's. The 16 chains hold 468 or
469 flops each, in an order of the 2.0 netlist's own, so the pattern tool
must read the chains from the 2.0 routed netlist.

Release 1.2
-----------

Release 1.2 has release 1.1's function and register map on a new 1.0 GHz
layout that carries spare cells. It comes as two layouts. The base has
release 1.0's function and is the set of base layers (and every metal and
via layer) that goes to the mask shop once. Release 1.2 is the base with
the 1.1 change made in metal only. Both have the 1.0 outline, and all 856
pins sit where and on the layer where 1.0's do, so either drops into a 1.0
slot with the chip's floorplan, supply straps and signal wiring unchanged.
The clocks, budgets and constraints are 1.0's.

Masks
~~~~~

Against its base, release 1.2 changes the masks of V2 to V6 and M2 to M7,
eleven in all. Every cell, filler, tap, power wire, clock net and pin of
the base stays, and M1, V1, M8, M9, V7 and V8 keep their pattern (``make
check-masks``), so the block's share of the chip's base masks is the same
for both layouts. A chip built on the base can take release 1.2, or a later
metal change, by new masks for those eleven layers alone: every spare
gate's pins have their VIA12s in the base, so a change that rewires them
keeps V1 and M1 too, as release 1.2 does.

Timing and scan
~~~~~~~~~~~~~~~

Each layout has its own hand-off (``build/spare/handoff`` and
``build/metal/handoff``), and a chip must time a copy with the Liberty,
netlist and SPEF of the layout that it carries, since their trees and
wires are the base's own, not 1.0's. Their figures are in the README and the
runs record (run S12). The 96 spare flops are on the scan chains, so the
chains hold 474 or 475 flops each in both layouts, in an order that the
metal change keeps. The pattern tool must read them from the netlist of the
layout in use.

A later metal change
~~~~~~~~~~~~~~~~~~~~

Each hand-off folder holds ``spares.txt``, the spares that are still free:
instance, kind, drive, place and, for a flop, its clock leaf. After release
1.2 that is 922 gates and flops, among them 87 spare flops on ungated
``clk`` leaves. A later change is written by hand on the release 1.2
netlist, as ``flow/metal_eco.tcl`` writes the 1.1 change: each new gate
takes the nearest free spare of its kind and drive, a new register takes a
spare flop on a ``clk`` leaf (never on ``axi_clk``, whose registers the
register file doesn't write at the right edge), and the touched nets are
routed with every other net held and every rewired pin reached at the via
that it has in the base (a free gate's output at its stub's via, whose
``<gate>_stub`` net the change removes). The wiring check and the mask check
then show that the change stayed in the layers from V2 to M7.

Release 3.0
-----------

Release 3.0 is dmfb for the chip team's cost-down part, which keeps four
lanes at 1.0 GHz in about 15% less area each. Its function and register map
are those of release 1.1, so software and the bring-up tone work as
described above, and it carries spare cells for a later metal change. It is
a new layout in a new outline, not a drop-in for a 1.0 slot: the die is
195.696 x 157.68 um (30,857 um2, against 217.728 x 172.8 um), and every pin
stays on the edge that 1.0 gives its interface but at a new place. The
chip's floorplan takes the LEF abstract of 3.0 for the new slot
(``build/compact/handoff/dmfb.lef``), with its supply pins on M9 as before.
The figures below are from the clock report and sign-off of the layout that
runs S13 and S14 rebuilt.

Pins
~~~~

============ ============================================================ ============
interface    stretch of the edge (um from the die's lower-left corner)    layer
============ ============================================================ ============
``in_*``     west, y 46.16 to 111.52                                      M4
``lbl_*``    north, x 0 to 142.786                                        M5
``sgn_*``    north, x 144.786 to 195.696                                  M5
clocks       south, x 109.528 to 113.528                                  M5
other south  south, x 113.528 to 195.696 (``s_axi_*``, ``frm_strobe``,    M5
             resets, ``scan_*``)
============ ============================================================ ============

The exact places are in the LEF. The west edge is shorter, and the client
pins sit within its middle span, since the SRAM rows take the rest. The sign
pins moved east of the staging column, over the frame builder's rows, where
the sign register stands under them.

Clocks and budgets
~~~~~~~~~~~~~~~~~~

The clocks, the port budgets and the shift mode are those of 1.0: 1.0 GHz
and 500 MHz, 450 ps on the west edge, 500 and 550 ps on the north edge, 800
and 500 ps on the south edge, counted from the block's mean register
arrival. The trees are shorter than 1.0's:

====== ======== ===== ========= ===== ======= ========= ===== ====================
corner ``clk``                        ``axi_clk``                 DAC capture point
------ ------------------------------ ----------------------- --------------------
\      earliest mean  insertion skew  mean    insertion skew  pin + latency
====== ======== ===== ========= ===== ======= ========= ===== ====================
SS     144.4    192.6 213.2     68.8  202.8   203.5     1.2   111.9 + 80.0 = 191.9
TT     106.6    142.8 158.1     51.5  150.2   150.8     1.2   85.9 + 56.9 = 142.8
FF     85.9     115.5 128.2     42.3  119.2   119.9     1.2   71.6 + 42.2 = 113.8
====== ======== ===== ========= ===== ======= ========= ===== ====================

All figures are in ps. The earliest ``clk`` register is a table SRAM, clocked
ahead of its flops on purpose as in 1.0. The chip's tree should reach a 3.0
copy's pins these insertion delays ahead of the neighbours' registers, the
reference arrivals that sign-off used for the port budgets:

====== ============ ================
corner ``clk`` (ps) ``axi_clk`` (ps)
====== ============ ================
SS     194.6        202.4
TT     144.4        149.8
FF     116.9        119.0
====== ============ ================

Sign-off gives +157.3 ps of setup at SS and +8.4 ps of hold at FF (+25.2 at
SS, +16.4 at TT). That hold margin is 4.5 ps below 1.0's, so the chip's
flat timing, which can read 4 to 6 ps worse than the block alone, should be
looked at for hold at FF before a 3.0 copy is signed off at the top.

Power and drop
~~~~~~~~~~~~~~

The workload draws 162.2 mW at TT (1.0: 162.0 mW), 153.9 mW of it in the
macros. The same power in an 18% smaller core gives a static drop of 8.2 mV
(1.18%) on VDD at the DAC's supply pins, against 3% per rail and 2% at those
pins, with the supply fed over the block's M9 pins as for 1.0. These
figures rest on the kit's typical-only SRAM views and the assumed macro
power, as for 1.0.

Views, scan and spares
~~~~~~~~~~~~~~~~~~~~~~

``make handoff`` writes the 3.0 views into ``build/compact/handoff``, with
the same files as 1.0's, a ``HANDOFF.rst`` that names release 3.0, and
``spares.txt``. The chip takes every view of 3.0 for a 3.0 copy. The 16
chains hold 474 or 475 flops each, the 84 spare flops among them, in an
order of 3.0's own, so the pattern tool must read them from the 3.0 routed
netlist.

``spares.txt`` lists the 444 spare gates and flops (instance, kind, drive,
place and a flop's clock leaf) for a later metal change, made as release 1.2
makes its change on its base: each new gate on the nearest free spare of
its kind and drive, a new register on a spare flop of a ``clk`` leaf, the
touched nets routed with every other net held. 3.0 has the uniform mix at
25 um over its rows and 24 spare flops within 25 um of the register file,
but not the base's denser groups, which were sized for the 1.1 change that
3.0 already holds. The spare gates' pins carry their VIA12s in the base, as
in release 1.2's base.

Release 4.0
-----------

Release 4.0 is release 3.0 with parity on every table word, so that a soft
error in a matcher's table is reported with the matcher that read it. It
keeps 3.0's function otherwise, its clocks, port budgets, shift mode and
spares, and it is a new layout in a new outline, because its 16 table SRAMs
are the 34-bit ``fakeram7_256x34`` of the same kit, 0.57 um wider than the
32-bit ones and with four more pins. The die is 202.176 x 157.68 um (31,879
um2, against 3.0's 195.696 x 157.68 um), so 4.0 is not a drop-in for a 3.0
slot. The chip's floorplan takes the LEF abstract of 4.0
(``build/parity/handoff/dmfb.lef``), with its supply pins on M9 as before.
The figures below are from the clock report and sign-off of run J6's layout.

Registers
~~~~~~~~~

Two registers are new, ``TBL_ERR`` at 0x048 (a sticky bit per matcher, W1C)
and ``TBL_INJECT`` at 0x050, and ``STATUS`` bit 6 reads as the OR of
``TBL_ERR``. A driver finds them by reading ``PARAMS[8]``, which is 1 in
release 4.0 and 0 in every earlier release. Tables are loaded exactly as
before, and the parity bits are made and checked inside the block. An AXI
read of a bad table word returns the stored entry with SLVERR, so a driver
that checks table contents by reading them back sees the error there too.
A table read takes one more AXI cycle than in 3.0. The interface document,
Table parity, gives the fields, the reset values and the warning about
0x050, which got SLVERR before and now turns injection on.

Pins
~~~~

============ ============================================================ ============
interface    stretch of the edge (um from the die's lower-left corner)    layer
============ ============================================================ ============
``in_*``     west, y 46.16 to 111.52                                      M4
``lbl_*``    north, x 0 to 149.314                                        M5
``sgn_*``    north, x 151.314 to 202.176                                  M5
clocks       south, x 116.05 to 120.05                                    M5
other south  south, x 120.05 to 202.176 (``s_axi_*``, ``frm_strobe``,     M5
             resets, ``scan_*``)
============ ============================================================ ============

Every interface stays on 3.0's edge in 3.0's order. The table rows are 6.5
um longer, so the staging column, the frame column, the DAC and everything
east of the rows moved 6.5 um east, and with them the end of the label
pins, the sign pins and the south edge's pins. The exact places are in the
LEF.

Clocks and budgets
~~~~~~~~~~~~~~~~~~

The clocks, the port budgets and the shift mode are those of 1.0 and 3.0,
counted from the block's mean register arrival:

====== ======== ===== ========= ===== ======= ========= ===== ====================
corner ``clk``                        ``axi_clk``                 DAC capture point
------ ------------------------------ ----------------------- --------------------
\      earliest mean  insertion skew  mean    insertion skew  pin + latency
====== ======== ===== ========= ===== ======= ========= ===== ====================
SS     154.9    196.2 217.9     63.1  208.9   209.3     0.7   113.5 + 80.0 = 193.5
TT     117.2    145.7 162.9     45.7  155.0   155.3     0.8   86.2 + 56.9 = 143.1
FF     96.9     118.1 134.5     37.6  123.4   123.8     0.9   71.3 + 42.2 = 113.5
====== ======== ===== ========= ===== ======= ========= ===== ====================

All figures are in ps. The earliest ``clk`` register is a table SRAM, as in
3.0. The chip's tree should reach a 4.0 copy's pins these insertion delays
ahead of the neighbours' registers, the reference arrivals that sign-off
used for the port budgets:

====== ============ ================
corner ``clk`` (ps) ``axi_clk`` (ps)
====== ============ ================
SS     197.7        208.7
TT     147.0        154.8
FF     119.2        123.2
====== ============ ================

Sign-off gives +152.6 ps of setup at SS and +11.5 ps of hold at FF (+25.8 at
SS, +20.1 at TT), 3.1 ps more hold at FF than 3.0.

Power and drop
~~~~~~~~~~~~~~

The workload draws 165.7 mW at TT (3.0: 162.2 mW), 157.1 mW of it in the
macros, since each table SRAM is taken at 3.2 mW for its wider word. The
static drop is 8.2 mV (1.18%) on VDD at the DAC's supply pins, with the
supply fed over the block's M9 pins as before. These figures rest on the
kit's typical-only SRAM views and the assumed macro power.

Views, scan and spares
~~~~~~~~~~~~~~~~~~~~~~

``make handoff`` writes the 4.0 views into ``build/parity/handoff`` with the
same files as 3.0's, a ``HANDOFF.rst`` that names release 4.0, and
``spares.txt``. The chip takes every view of 4.0 for a 4.0 copy, and the
Liberty views carry ``fakeram7_256x34`` where 3.0's carry the 32-bit SRAM.
The 16 chains hold 7,634 flops, 477 or 478 each, the 80 spare flops among
them, in an order of 4.0's own. ``spares.txt`` lists the 440 spare gates
and flops, made as 3.0's and used the same way by a later metal change.


Release 4.1
-----------

Release 4.1 is release 4.0 with the first cycle of a run taking no more
unshaped bits than the first beat has data lanes (:doc:`spec`, Rate). Its
ports, registers, pins, outline, supplies and views are those of 4.0, so a
4.1 copy takes a 4.0 slot, and ``PARAMS`` reads the same. The one change for
the chip is in the count of unshaped bits of a run's first beat, which is
``min(U, 8 x (H - 1))``, 56 at most with 16 matchers (see `Labels, signs and
the encoder`_). The encoder, and whatever recovers the client bits at the
far end, must take that many from the first beat and ``U`` from the beat of
every later framing cycle. Release 4.0 put ``U`` bits on ``lbl_ubit`` there, of which the encoder
could return only 56.

The layout is 4.0's flow run again on the 4.1 sources, so the clock figures
move by a few picoseconds. From the clock report of run J8's layout and its
sign-off in run S19:

====== ======== ===== ========= ===== ======= ========= ===== ====================
corner ``clk``                        ``axi_clk``             DAC capture
------ ------------------------------ ----------------------- --------------------
\      earliest mean  insertion skew  mean    insertion skew  pin + latency
====== ======== ===== ========= ===== ======= ========= ===== ====================
SS     146.4    192.4 211.7     65.4  205.2   205.9     1.4   109.7 + 80.0 = 189.7
TT     111.2    143.3 158.9     47.7  152.0   152.5     1.3   82.5 + 56.9 = 139.4
FF     91.6     116.2 129.9     38.2  120.7   121.2     1.2   67.6 + 42.2 = 109.8
====== ======== ===== ========= ===== ======= ========= ===== ====================

All figures are in ps. The chip's tree should reach a 4.1 copy's pins these
insertion delays ahead of the neighbours' registers, the reference arrivals
that sign-off used for the port budgets:

====== ============ ================
corner ``clk`` (ps) ``axi_clk`` (ps)
====== ============ ================
SS     192.1        204.7
TT     143.4        151.6
FF     116.5        120.5
====== ============ ================

Sign-off gives +138.5 ps of setup at SS and +8.0 ps of hold at FF (+30.0 at
SS, +15.3 at TT). The workload draws 165.5 mW at TT, and the static drop at
the DAC's supply pins is 8.2 mV (1.18%), estimates on the same assumptions
as 4.0's. ``make handoff`` writes the 4.1 views into
``build/firstbeat/handoff`` with a ``HANDOFF.rst`` that names release 4.1
and the list of free spares.

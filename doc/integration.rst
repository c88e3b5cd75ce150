dmfb integration notes
======================

The chip holds four copies of dmfb, one for each real dimension (XI, XQ, YI,
YQ). Each copy is a hard block with its own DAC front-end macro inside, so the
chip connects only its ports: clocks, resets, scan, the client input on the
west edge, labels and signs on the north edge, and AXI4-Lite and the frame
strobe on the south edge. The ports and registers are in :doc:`interface`.

Clocks
------

``clk`` (1.0 GHz) and ``axi_clk`` (500 MHz) must come from one source, with
every rising edge of ``axi_clk`` on a rising edge of ``clk``. The block's own
trees start at its clock pins near the middle of the south edge. Its neighbours'
I/O budgets assume the block's insertion delay of at most 350 ps, so the chip
balances the four copies and the neighbours to that insertion. The block's
timing views carry its real insertion, which is what the chip tree builder
should balance against.

Resets
------

``rst_n`` and ``axi_rst_n`` may be asserted and released at any time; each has
its own two-flop synchronizer inside the block. Hold ``rst_n`` low for at least
16 ``clk`` cycles and ``axi_rst_n`` for at least 8 ``axi_clk`` cycles. Either
reset can be used alone: a core reset keeps the AXI slave answering, and an AXI
reset keeps the datapath running (see :doc:`spec`, Resets).

Frame strobe
------------

``frm_strobe`` is a one-cycle pulse at every frame start. The four copies must
see it at the same ``clk`` edge, because each copy starts framing a fixed
8 edges after the strobe and keeps its frames aligned to it. A copy that is
reset and enabled again rejoins at the next strobe.

Encoder
-------

The FEC encoder takes one label beat per cycle from each copy and returns its
sign word so that it is sampled exactly 48 edges after the beat was launched.
It must be programmed with the same frame parameters as the copy (``S``,
``F``, ``NB``, ``P`` and the two distributions' ``k`` and ``U``), aligns on
``lbl_sof``, and learns each subframe's distribution from ``lbl_dist``. It
returns the beat's ``U`` unshaped bits on the beat's lowest-numbered ``U``
data lanes, skipping header and pilot lanes. ``sgn_valid`` must follow
``lbl_valid`` 48 edges later, or the copy counts an error and sends the idle
code on the data lanes of that beat.

The label pins lie over the north SRAM row and leave 500 ps of the cycle to
the encoder; the sign pins leave it 550 ps. Place the encoder so that these
budgets hold (it sits mid-die, north of the four copies).

Power
-----

The block's supply pins are its M9 straps, VDD and VSS, over the whole block.
The chip grid connects to them from above. The specification allows 3% of the
supply as static drop on each rail, counted from the bumps to the cells, so
the chip's grid and the block's own grid share it. The block's own drop is
given in the README's results table; the chip may use the rest. The DAC macro
draws 50 mA through the block's grid and must see at most 2% at its own supply
pins.

Scan
----

There are 16 chains from ``scan_in[15:0]`` to ``scan_out[15:0]``, shifted at
100 MHz with ``scan_en`` high. ``scan_en`` must be low in functional mode; it
is also the test enable of the clock gates.

Hand-off views
--------------

``make`` builds the GDS, the block's LEF abstract and Liberty for SS, TT and
FF, the netlist, the SPEF and the SDC of each mode into ``build/handoff``, from
a clean checkout. The DAC macro's own LEF, Liberty and model are in
``views/``. The Liberty files are written one corner a session, from an SDC
without the driving cells, so that the fast view keeps fast delays.

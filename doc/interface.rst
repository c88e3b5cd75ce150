dmfb interface
==============

This is what the block shows at its ports and registers. Behaviour behind it
is in :doc:`spec`. Every input is sampled at a rising edge of its clock, and
every output comes from a flip-flop on that clock. Releases 1.0 and 1.1 have
the same ports. Release 1.1 adds the register ``IDLE_ODD``, and every passage
that holds for one release only names it. Release 2.0 has the ports and
registers of release 1.1 at the pins of release 1.0, with ``clk`` at 1.2 GHz
and ``axi_clk`` at 600 MHz. Every count below is in cycles, so it holds at
either clock.

Ports
-----

============== ===== ===== =========== ===================================================================
port           dir   width clock       meaning
============== ===== ===== =========== ===================================================================
``clk``        in    1                 core clock, 1.0 GHz (1.2 GHz in release 2.0)
``axi_clk``    in    1                 AXI clock, 500 MHz (600 MHz in 2.0), rising with every second ``clk`` edge
``rst_n``      in    1     (async)     core reset, active low, at least 16 ``clk`` cycles
``axi_rst_n``  in    1     (async)     AXI reset, active low, at least 8 ``axi_clk`` cycles
``scan_en``    in    1     (static)    scan shift enable; 0 in functional mode
``scan_in``    in    16    ``clk``     scan chain inputs
``scan_out``   out   16    ``clk``     scan chain outputs
``in_valid``   in    1     ``clk``     client word valid
``in_ready``   out   1     ``clk``     block takes the word at this edge
``in_data``    in    256   ``clk``     client bits, ``in_data[0]`` first
``lbl_valid``  out   1     ``clk``     label beat valid
``lbl_sof``    out   1     ``clk``     beat with the start of a subframe's header
``lbl_dist``   out   1     ``clk``     distribution of the blocks that start in the beat (1 = B)
``lbl_data``   out   256   ``clk``     128 amplitude labels, lane ``l`` on bits ``2l+1:2l``
``lbl_ubit``   out   64    ``clk``     the beat's unshaped bits, ``U`` of them from bit 0
``sgn_valid``  in    1     ``clk``     sign word valid
``sgn_data``   in    128   ``clk``     one sign per lane, 1 = negative
``frm_strobe`` in    1     ``clk``     one-cycle pulse at every frame start
``s_axi_aw*``  in/ou       ``axi_clk`` write address: ``awvalid``, ``awready``, ``awaddr[11:0]``
``s_axi_w*``   in/ou       ``axi_clk`` write data: ``wvalid``, ``wready``, ``wdata[31:0]``, ``wstrb[3:0]``
``s_axi_b*``   in/ou       ``axi_clk`` write response: ``bvalid``, ``bready``, ``bresp[1:0]``
``s_axi_ar*``  in/ou       ``axi_clk`` read address: ``arvalid``, ``arready``, ``araddr[11:0]``
``s_axi_r*``   in/ou       ``axi_clk`` read data: ``rvalid``, ``rready``, ``rdata[31:0]``, ``rresp[1:0]``
============== ===== ===== =========== ===================================================================

The DAC front-end macro sits inside the block, so its ``code[1023:0]`` and
``clk`` pins are not ports of ``dmfb``.

Client input
------------

A word transfers at an edge where ``in_valid`` and ``in_ready`` are both high.
``in_ready`` does not depend on ``in_valid`` in the same cycle. The client
may hold ``in_valid`` high with the same word until it is taken. Bit 0 of
each word precedes bit 255, and words are used in the order taken.

Labels and signs
----------------

A label beat is launched at edge ``t`` with ``lbl_valid`` high. Its sign word
must be presented so that it is sampled at edge ``t + 48``, with
``sgn_valid`` high, and with the ``U`` unshaped bits of the beat on the
beat's lowest-numbered ``U`` data lanes. There is no back-pressure on either
port. During framing ``lbl_valid`` is high on every cycle, and it is high for
one more cycle after the last cycle of framing.

Example: the first beat of a framing run is launched at edge ``s + 8`` after
the strobe edge ``s``. Its lanes 0 to 63 hold the first halves of the even
group's blocks; lanes 0 to 7 are the header and carry zero labels. Lanes 64 to
127 are zero, because the odd group has not started. Its signs are sampled at
``s + 56``, and its codes leave the code register at ``s + 58``.

The first beat therefore has ``8 x (H - 1)`` data lanes, 56 with
``MATCHERS = 16``. In release 4.1 it carries ``min(U, 8 x (H - 1))``
unshaped bits, so with ``U = 64`` and 16 matchers its 56 bits go on lanes 8
to 63, and the beat of every later framing cycle carries ``U``, and the beat
after the last framing cycle none. Releases 1.0 to 4.0 put ``U`` bits
on ``lbl_ubit`` in the first beat too, and those beyond its data lanes can't
be returned (:doc:`spec`, Rate).

AXI4-Lite
---------

The slave has one write slot and one read slot. ``awready`` and ``wready`` are
high while the write slot is free, and each channel is taken on its own
handshake; the write is made once both have arrived. ``arready`` is high while
the read slot is free. The write slot is free again after the B handshake, and
the read slot after the R handshake. ``bresp`` and ``rresp`` are OKAY (00) or
SLVERR (10). Addresses are byte addresses of 32-bit registers; ``awaddr[1:0]``
and ``araddr[1:0]`` are ignored. Write strobes apply per byte, except on
``TBL_DATA``, where a write with ``wstrb`` other than ``1111`` gets SLVERR. An
address with no register gets SLVERR, and a read of it returns zero. In
release 1.0 this includes 0x02C. In release 1.1 that address holds
``IDLE_ODD``, and reads and writes of it are accepted like those of any other
register (see `Odd-lane idle code`_). Release 4.0 maps 0x048 and 0x050 as well
(see `Table parity`_), which get SLVERR in every earlier release. A write to a
read-only register or bit gets OKAY and changes nothing.

Requests pass from the AXI slave to the register file at AXI edges, which are
also ``clk`` edges. Take ``a`` as the AXI edge at which a read's address is
taken, or at which the later of a write's address and data is taken:

============================== =================================================
request                        served at
============================== =================================================
write                          takes effect at ``clk`` edge ``a + 1``
read                           returns the registers as they are after edge ``a``
read taken at the same edge    returns the registers as they are after edge
as a write                     ``a + 1``, with the write applied
============================== =================================================

When requests meet:

- A read and a write of one register that the register file sees in the same
  ``clk`` cycle: the write is applied first, and the read returns the new
  value. Otherwise the register file serves requests in the order they reach
  it, one at a time. This holds for ``IDLE_ODD`` in release 1.1 as for every
  other register.
- Writes of ``IDLE_CODE`` and ``IDLE_ODD`` (release 1.1) are served one at a
  time like any two writes, so they never take effect at the same edge.
  Until the second one takes effect, the codes are made from the new value of
  the register written first and the old value of the other.
- A write to a table, a frame or distribution register, or the PRBS seed,
  or a write that sets ``CTRL.enable``, while ``STATUS.idle`` is low: SLVERR,
  nothing changes. A table read while ``STATUS.idle`` is low: SLVERR, data 0.
- A write of ``CTRL.enable = 0`` is always accepted. A strobe sampled at the
  same edge at which the enable write takes effect does not start framing;
  the first strobe sampled after that edge does.
- Clearing ``CTRL.enable`` and a strobe at the same edge: framing stops at
  the end of the subframe as usual; the strobe is checked as any other. On an
  armed block that is not framing yet, a clear that takes effect at the edge
  at which the strobe is sampled leaves the block idle, and a clear one edge
  later lets the strobe start framing, which stops after one subframe.
- A strobe off a frame start while framing: ``STATUS.align_err`` and
  ``ALIGN_COUNT``, no other effect.
- ``sgn_valid`` against the record of ``lbl_valid``: see `Status`_.
- A counter that counts and is cleared by a write at the same edge: the
  clear wins, and that event is lost.
- A sticky status bit that is set and cleared by a write at the same edge:
  it stays set. This holds for the bits of ``TBL_ERR`` in release 4.0.

Registers
---------

============ ================ ======= =========================================================
address      name             access  fields
============ ================ ======= =========================================================
0x000        CTRL             RW      [0] enable
0x004        STATUS           RO/W1C  [0] idle, [1] framing, [2] cfg_err, [3] align_err (W1C),
                                      [4] sign_err (W1C), [5] underflow (W1C),
                                      [6] tbl_err, the OR of ``TBL_ERR`` (release 4.0)
0x008        SUBFRAME         RW*     [11:0] S, cycles per subframe
0x00C        FRAME            RW*     [11:0] F, subframes per frame; [27:16] NB, subframes of B per frame
0x010        PILOT            RW*     [9:0] P, pilot spacing in blocks; [17:16] pilot_amp; [21:20] header_amp
0x014        DIST_A           RW*     [5:0] k; [22:16] U; [26:24] L1
0x018        DIST_B           RW*     as DIST_A
0x01C        PRBS_SEED        RW*     [30:0] seed
0x020        IDLE_CODE        RW      [7:0] code for lanes without a symbol
0x024        LEVEL_POS        RW      [7:0] amplitude 0, [15:8] 1, [23:16] 2, [31:24] 3, sign 0
0x028        LEVEL_NEG        RW      as LEVEL_POS, sign 1
0x02C        IDLE_ODD         RW      [7:0] code for odd lanes, [8] enable (release 1.1 only)
0x030        UNDERFLOW_COUNT  RO/WC   [15:0] underflow cycles, saturating; any write clears, whatever its strobes
0x034        ALIGN_COUNT      RO/WC   [15:0] strobes off a frame start, saturating
0x038        SIGN_COUNT       RO/WC   [15:0] beats where ``sgn_valid`` differed from the record
0x040        TBL_ADDR         RW      [7:0] entry; [11:8] matcher
0x044        TBL_DATA         RW*     table entry at TBL_ADDR; each access then adds 1 to the entry field (wraps at 255)
0x048        TBL_ERR          RO/W1C  [15:0] a bad table word was read, one bit per matcher (release 4.0)
0x04C        PARAMS           RO      [4:0] MATCHERS; [8] table parity present (release 4.0)
0x050        TBL_INJECT       RW      [1:0] invert parity bit 32 + n on table writes (release 4.0)
============ ================ ======= =========================================================

Bits outside the listed fields read 0 and are ignored on a write. RW*
registers can be written only while ``STATUS.idle`` is high (SLVERR
otherwise). ``TBL_DATA`` reads and writes need ``STATUS.idle`` too. An
access with a matcher field at or above ``MATCHERS`` gets SLVERR, and a read
then returns 0. A read of ``TBL_DATA`` returns the entry as it was before the
access, and a SLVERR access doesn't move ``TBL_ADDR``.

Reset values: ``SUBFRAME`` 64, ``FRAME`` F = 8, NB = 4, ``PILOT`` P = 16,
pilot_amp 3, header_amp 3, ``DIST_A`` k = 28, U = 32, L1 = 2, ``DIST_B``
k = 24, U = 64, L1 = 2, ``PRBS_SEED`` 0x7FFFFFFF, ``IDLE_CODE`` 0x80,
``LEVEL_POS`` 0xF0D0B090, ``LEVEL_NEG`` 0x10305070, all else 0 (``STATUS``
reads 0x1 when idle, and ``IDLE_ODD`` of release 1.1 reads 0). The table
contents are undefined after power-up and are not changed by a reset.

Odd-lane idle code
------------------

Release 1.1 adds ``IDLE_ODD``, so that the odd lanes can be given an idle code
of their own. While ``IDLE_ODD.enable`` is set, every odd lane (1, 3, ..., 127)
that release 1.0 gives ``IDLE_CODE`` gets ``IDLE_ODD.code`` instead. Release
1.0 gives ``IDLE_CODE`` to every lane before framing starts and after it
stops, to the lanes that hold no block in the first and the last beat of a
run, and to the data lanes of a beat whose signs are missing (:doc:`spec`, DAC
codes). Even lanes, and lanes that carry a data, pilot or header symbol, get
what release 1.0 gives them, and so does every lane while ``enable`` is clear. Software that never writes 0x02C
therefore sees the codes of release 1.0.

``IDLE_ODD`` can be written at any time, like ``IDLE_CODE``. A write of either
takes effect at ``clk`` edge ``a + 1`` (see `AXI4-Lite`_), and the code
register drives codes made with the new value on the DAC front-end's pins from
edge ``a + 2``. The code is in byte 0 and ``enable`` in byte 1, so each follows
its own write strobe (``wstrb[0]`` and ``wstrb[1]``). Bits 31 to 9 are ignored
on a write and read as 0.

For example, with the block idle and ``IDLE_CODE`` at its reset value 0x80, a
write of 0x140 to ``IDLE_ODD`` gives lane 0 the code 0x80, lane 1 the code
0x40, lane 2 0x80 and so on, from edge ``a + 2``. A write of 0x040 with
``enable`` clear changes the stored code but no lane.

A core reset returns ``IDLE_ODD`` to 0 with the rest of the register file
(:doc:`spec`, Resets), so every lane gets 0x80 again. An AXI reset alone
leaves it, like every other register. ``PARAMS`` is the same in both releases.
A driver that needs to know the release can read 0x02C, which gets SLVERR in
release 1.0 and OKAY in release 1.1.

A write to 0x02C got SLVERR and changed nothing in release 1.0. In release 1.1
it is accepted, so a driver written for release 1.0 that writes 0x02C by
mistake turns the odd-lane code on. A write of 0xFFFFFFFF, for example, sets
``enable`` and a code of 0xFF.

Status
------

``STATUS.idle`` is high when ``CTRL.enable`` is clear, framing has stopped and
every pipeline stage up to the DAC is empty. ``STATUS.framing`` is high from
the strobe that starts framing until its last cycle. ``STATUS.cfg_err`` holds
the result of the last write of 1 to ``CTRL.enable`` (1 = refused). A write of
0 leaves it. ``STATUS.sign_err`` is set on every beat where ``sgn_valid``
differs from the record of ``lbl_valid`` 48 edges earlier.
``STATUS.underflow`` is set by any underflow cycle.

The rate controller's idle and framing flags reach the register file through a
register, so a read sees them one edge late. Take ``s`` as the edge at which
the starting strobe is sampled and ``L = s + n x S`` as the edge at which the
last cycle of an ``n``-subframe run is registered. A read that returns the
registers after edge ``x`` (see `AXI4-Lite`_) has ``STATUS.framing`` set for
``s + 2 <= x <= L + 1`` and ``STATUS.idle`` set from ``x = L + 65``, with
``CTRL.enable`` clear. Setting ``CTRL.enable`` clears ``STATUS.idle`` at once.
When a write clears ``CTRL.enable`` at edge ``e`` and the pipeline is already
empty, ``STATUS.idle`` is set from ``x = e + 1``, so a table read taken at the
same AXI edge as that write gets SLVERR.

For example, with ``S = 32`` and enable cleared in the first subframe, a run
started by a strobe at ``s = 1000`` reads as framing from ``x = 1002`` to
``1033`` and as idle from ``x = 1097``.

An underflow of cycle ``j`` (the cycle that the rate controller registers at
``s + 1 + j``) reaches ``UNDERFLOW_COUNT`` and ``STATUS.underflow`` at edge
``s + 4 + j``. A strobe off a frame start, and a sign mismatch, sampled at
edge ``X`` reach their counter and ``STATUS`` bit at ``X + 3``. These are the
edges at which a clearing write meets the event (see `AXI4-Lite`_).

Table parity
------------

Release 4.0 keeps two parity bits with every table word (:doc:`spec`,
Release 4.0: table parity). Software writes and reads entries through
``TBL_ADDR`` and ``TBL_DATA`` exactly as before, and the parity bits are made
and checked inside the block. A driver finds the feature by reading
``PARAMS[8]``, which is 1 in release 4.0 and 0 before.

================ ======================================================================
register         behaviour
================ ======================================================================
``TBL_ERR``      bit ``m`` is set when matcher ``m`` reads a bad word of its table, or
                 an AXI read of ``TBL_DATA`` with matcher ``m`` in ``TBL_ADDR`` finds
                 one. A write of 1 clears a bit, a write of 0 leaves it. Bits at and
                 above ``MATCHERS`` and bits 31 to 16 read 0. Writes are accepted
                 at any time, also while framing.
``TBL_INJECT``   while bit ``n`` is set, every table write stores parity bit
                 ``32 + n`` inverted. Bits 31 to 2 are ignored on a write and read
                 as 0. Writes are accepted at any time.
``STATUS``       bit 6 (``tbl_err``) reads as the OR of ``TBL_ERR``. It is cleared
                 only through ``TBL_ERR``.
``TBL_DATA``     a read of a bad word returns bits ``[31:0]`` as stored, with SLVERR,
                 and sets the matcher's ``TBL_ERR`` bit by the time the response is
                 given. ``TBL_ADDR`` moves on as after any table read.
================ ======================================================================

Both new registers follow the write strobes per byte. Both are cleared by the
core reset and left by an AXI reset alone, like every other register.

For example, a driver that tests the check loads a table, writes 0x1 to
``TBL_INJECT``, writes one entry again, writes 0 to ``TBL_INJECT`` and reads
the entry back. The read returns the entry with SLVERR and sets the matcher's
``TBL_ERR`` bit. Writing the entry once more stores good parity, and a read
then returns it with OKAY. A run whose data blocks read that entry while it
was bad sets the same bit and sends the symbols that the stored entry gives.

When requests meet:

- Every request to the register file is served one at a time, in the order
  it arrives (see `AXI4-Lite`_). A table write therefore uses the value of
  ``TBL_INJECT`` left by the writes served before it, and a read of an entry
  served after a write of it returns what that write stored, with SLVERR if
  the write injected an error.
- A bit of ``TBL_ERR`` that a matcher read or a table read sets at the same
  edge as a write of 1 clears it stays set.
- A core reset clears ``TBL_ERR``, ``TBL_INJECT`` and every error still in
  the check. An error of a read made in the last cycles before the reset is
  lost, and ``TBL_ERR`` reads 0 after the reset until a later read fails.

A write to 0x048 or 0x050 got SLVERR and changed nothing before release 4.0.
In release 4.0 both are accepted, so a driver written for an earlier release
that writes 0x050 by mistake turns injection on, and every table write after
it stores bad parity until 0x050 is written with 0 or the core is reset. A
write to 0x048 only clears error bits.

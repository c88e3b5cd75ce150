dmfb specification
==================

dmfb turns client bits for one real dimension of a 128-GBd coherent
transmitter into 128 DAC codes per cycle at 1.0 GHz. Client words arrive on a
256-bit valid/ready port. A rate controller decides how many bits each cycle
takes, a gearbox and a crossbar cut them into words, and 16 matchers turn each
word into sixteen PAM-8 amplitude labels by a two-level table lookup. The
labels go to the chip's FEC encoder, which returns one sign bit per symbol
exactly 48 cycles later. The frame builder merges signs and amplitudes, adds
pilots and a subframe header, maps every symbol to an 8-bit code and drives
the DAC front-end macro with 1,024 bits per cycle.

The chip has four copies (XI, XQ, YI, YQ), kept in step by a common frame
strobe. The block is implemented flat in ASAP7 as the level ``dmfb``. Ports
and registers are in :doc:`interface`; floorplan, power grid and clock trees
are in :doc:`physical`. Release 1.1 adds one register to release 1.0 (see
`Release 1.1`_), and release 2.0 is release 1.1's function at 1.2 GHz in the
1.0 outline (see `Release 2.0: the 1.2 GHz grade`_). Release 4.0 adds parity
to every table word (see `Release 4.0: table parity`_), and release 4.1
bounds the unshaped bits of a run's first cycle (see `Rate`_). Everything here
holds for every release except the passages marked as release 1.1, 2.0, 4.0
or 4.1.

Terms
-----

Cycles and edges count ``clk``. An *edge* is a rising edge of ``clk``; a
signal "at edge e" is the value a flip-flop takes at that edge. A *beat* is
one cycle of the label port. ``M`` is the parameter ``MATCHERS`` (12 to 16,
even) and ``H = M/2``.

A *symbol* is a 2-bit amplitude label (0 to 3) and a sign bit. Symbol lanes
0 to 127 are the 128 symbols of a cycle, and matcher ``m`` owns lanes ``8m``
to ``8m+7``. A *block* is one matcher's output for one word: 16 symbols on 8
lanes over two beats, symbols 0 to 7 in the first beat and 8 to 15 in the
second.

Normal operation
----------------

Software loads the matcher tables and the frame registers while the block is
idle, then sets ``CTRL.enable``. The registers are checked at that write
(see `Configuration rules`_). The first ``frm_strobe`` after enable starts
framing, and from then on the block takes client bits, emits one label beat
per cycle and, 48 cycles later, one code word per cycle. Clearing
``CTRL.enable`` stops framing at the end of the current subframe. When the
pipeline has drained, ``STATUS.idle`` rises and the DAC gets the idle code on
every lane.

Frame structure
---------------

A subframe is ``S`` cycles (even, 32 to 2,048) and a frame is ``F``
subframes (1 to 4,095). Within a subframe the cycles are numbered
``t = 0 .. S-1``. The matchers form two groups. Matchers 0 to ``H-1`` (the
even group) start their blocks on even ``t`` and matchers ``H`` to ``M-1``
(the odd group) on odd ``t``. So every cycle starts exactly ``H`` blocks, all
in one subframe and one distribution, and a subframe has ``S x H`` blocks.

Blocks are numbered within the subframe as ``b = t x H + j``, where ``j`` is
the slot within the group (matcher ``j`` or ``H+j``). Each block is one of:

======== ===================================================== ======================================
kind     rule                                                  content
======== ===================================================== ======================================
header   ``b = 0`` (matcher 0, ``t = 0``)                      header bits as signs, header amplitude
pilot    ``P != 0`` and ``b >= 1`` and ``b mod P = 0``         PRBS signs, pilot amplitude
data     every other block                                     one word of ``k`` client bits
======== ===================================================== ======================================

``P`` is the pilot spacing (0 for no pilots, else 8 to 1,023). With
``P >= 8`` any 8 consecutive blocks hold at most one pilot. Lanes of
matchers that the build leaves out (``M < 16``) carry pilot symbols whenever
framing is on.

Distributions and mix
~~~~~~~~~~~~~~~~~~~~~

Two distributions, A and B, are programmed. Each has a word length ``k``
(8 to 32), a count of unshaped bits ``U`` (0 to 64) and a level-1 width
``L1`` (1 to 7). Every subframe uses one of them. The choice is made by an
accumulator that adds ``NB`` (0 to ``F``) once per subframe, modulo ``F``,
and picks B on a wrap:

.. code-block:: text

   at subframe index i = 0:    acc = 0
   every subframe:             if acc + NB >= F:  dist = B, acc = acc + NB - F
                               else:              dist = A, acc = acc + NB

The accumulator restarts at every frame start, so a frame holds exactly
``NB`` subframes of B, spread evenly, and every copy of the block follows the
same sequence in every frame. With ``F = 8`` and ``NB = 4`` the sequence is
A B A B A B A B. The programmed mix is therefore exact per frame, at a
resolution of ``1/F``.

Rate
~~~~

In each cycle the rate controller takes

.. code-block:: text

   count = W x k + U

bits from the input buffer, where ``W`` is the number of data blocks among
the ``H`` blocks that start in the cycle, and ``k`` and ``U`` belong to the
subframe's distribution. Data block number ``d`` of the cycle (counting only
data blocks, in slot order) takes bits ``d x k`` to ``d x k + k - 1`` of the
cycle's bits, and the unshaped bits are bits ``W x k`` to ``W x k + U - 1``.
The first bit of the client stream is ``in_data[0]`` of the first accepted
word.

Because the input brings at most 256 bits per cycle and the 1,024-bit buffer
can't bank a subframe's deficit, each distribution must keep
``H x k + U <= 256``. So ``count <= 256`` in every cycle, and any entropy
between two valid distributions can still be reached by the mix. For
example, with ``H = 8``, A at ``k = 28, U = 32`` and B at ``k = 24, U = 64``
both take exactly 256 bits in a cycle without pilots or header.

The first beat of a framing run holds only the first halves of the even
group's blocks, the header and ``H - 1`` data blocks, so it has
``8 x (H - 1)`` data lanes (56 with ``M = 16``, 40 with ``M = 12``). In
release 4.1 the first cycle of a run, registered at edge ``s + 1``, therefore
takes

.. code-block:: text

   U1    = min(U, 8 x (H - 1))
   count = (H - 1) x k + U1

where ``k`` and ``U`` belong to the first subframe's distribution. Its
unshaped bits are bits ``(H - 1) x k`` to ``(H - 1) x k + U1 - 1`` of the
cycle's bits, and ``lbl_ubit[U1-1:0]`` carries them. Every later cycle of the
run takes ``U``, and a run started again by a later strobe has a first cycle
again. For example, with ``M = 16`` and B at ``k = 24, U = 64`` the first
cycle takes 7 x 24 + 56 = 224 bits and every later header cycle 232. Releases
1.0 to 4.0 take ``U`` in the first cycle too, so with ``U`` above
``8 x (H - 1)`` the encoder can return only ``8 x (H - 1)`` of them and the
client loses the rest at every run start.

Underflow
~~~~~~~~~

Cycle ``j`` underflows when the buffer holds fewer than ``count`` bits after
edge ``s + 1 + j``, so a word written into the buffer at ``s + 2 + j`` is too
late for it. An underflow cycle takes nothing:
its data blocks get an all-zero word, its unshaped bits are zero, the read
pointer stays, ``UNDERFLOW_COUNT`` counts the cycle and ``STATUS.underflow``
is set. The header of the next subframe carries the flag. Underflow cycles
still produce label beats and codes, so the frame timing never slips.

Two-level lookup
----------------

Each matcher has its own 256 x 32 table, which holds both distributions.
Address bit 7 selects the distribution (0 for A, 1 for B). For a word ``w``
of ``k`` bits (``w[0]`` is the first client bit; bits at and above ``k`` are
zero) and the distribution's ``L1``:

.. code-block:: text

   level-1 address   a1 = {dist, w[L1-1:0] zero-extended to 7 bits}
   level-1 entry     base = e1[6:0], n2 = e1[10:8]        (other bits unused)
   level-2 address   a2 = {dist, (base + w[L1+n2-1:L1]) mod 128}
   level-2 entry     e2: label i = e2[2i+1:2i], i = 0..15
   remaining bits    r = w >> (L1 + n2)
   mask              mask[2q]   = r[q]        for q = 0..15
                     mask[2q+1] = r[16+q]     for q = 0..15
   labels            e2 ^ mask

So the remaining bits flip amplitude bit 0 of symbols 0 to 15 in turn, then
amplitude bit 1. For example, with ``L1 = 2``, ``n2 = 2`` and ``k = 28``,
bits 0 and 1 pick one of four level-1 entries, bits 2 and 3 pick one of four
level-2 entries below that entry's base, and the other 24 bits flip bit 0 of
all 16 labels and bit 1 of labels 0 to 7.

Valid tables
~~~~~~~~~~~~

The lookup must be reversible, or client bits are lost. For each
distribution, take every level-1 index ``a`` (``0 .. 2^L1 - 1``) and every
level-2 offset ``v`` (``0 .. 2^n2(a) - 1``). A table is valid when:

- ``L1 + n2(a) <= k`` for every ``a``;
- any two distinct pairs ``(a, v)`` and ``(a', v')`` reach level-2 entries
  that differ in at least one bit that neither pair's mask can flip. Pair
  ``(a, v)`` flips the first ``k - L1 - n2(a)`` positions of the order
  bit 0 of labels 0 to 15, then bit 1 of labels 0 to 15.

A receiver then finds the unique ``(a, v)`` whose entry agrees with the
received labels outside the flipped positions, and reads the remaining bits
back from the flips. The reference model decodes every data block this way
and compares the result with the client bits. The block does not check table
contents.

Label port
----------

A beat carries the first halves of the blocks that start in its cycle and the
second halves of the blocks that started one cycle earlier. Lane ``l`` of
``lbl_data`` is ``lbl_data[2l+1:2l]``. Lanes of header, pilot and absent
blocks are zero. ``lbl_ubit[U-1:0]`` carries the cycle's unshaped bits (the
rest zero), ``lbl_dist`` the distribution of the blocks that start in the
beat, and ``lbl_sof`` marks the beat in which a subframe's header starts
(``t = 0``). ``lbl_valid`` is high on every beat that carries any block half.
Every label output is zero when ``lbl_valid`` is low. In the beat after the
last framing cycle no block starts. It carries no unshaped bits, and
``lbl_dist`` and ``lbl_ubit`` are 0.

Returned signs
~~~~~~~~~~~~~~

The encoder returns one sign word per valid beat: the signs of the beat
launched at edge ``t`` are sampled at edge ``t + 48``, with ``sgn_valid``
high. The encoder treats the unshaped bits as systematic bits and returns
them, in order, on the lowest-numbered ``U`` data lanes of the beat (lanes of
header, pilot and absent blocks skipped). The block takes the sign of every
data lane from ``sgn_data`` and ignores the sign bits of all other lanes.

Every beat of a run after the first, up to that of the last framing cycle,
has ``M`` block halves from at most ``M`` consecutive blocks, of which at most two are pilots (``P >= 8``) and
one is the header, so at least 13 of 16 halves (104 lanes) are data with
``M = 16``, and at least 9 of 12 (72 lanes) with ``M = 12``. Both exceed the
largest ``U`` of 64. The first beat has ``8 x (H - 1)`` data lanes, and in
release 4.1 its cycle takes no more unshaped bits than that (see `Rate`_).
So in release 4.1 every beat holds at least as many data lanes as unshaped
bits, and no check at enable is needed for this.

The frame builder keeps a 48-deep record of ``lbl_valid``. When ``sgn_valid``
differs from the record at the sampling edge, ``STATUS.sign_err`` and
``SIGN_COUNT`` are set. If the record expects signs that did not come, the
beat's data lanes get the idle code. Signs that nobody expects are not used,
and each such beat counts as a sign error.

DAC codes
---------

The frame builder gives each lane of a beat a symbol:

=========== ==================================== ===========================
lane holds  sign                                 amplitude
=========== ==================================== ===========================
data        ``sgn_data[lane]``                   the label
header      header bit ``h[i]`` for symbol ``i`` ``PILOT.header_amp``
pilot       PRBS bit of the lane                 ``PILOT.pilot_amp``
nothing     (idle code)                          (idle code)
=========== ==================================== ===========================

and maps it to a code through the level table, ``code = LEVEL[4 x sign +
amplitude]``, where sign 1 is the negative level. Lanes that hold no block,
and every lane before framing starts and after it stops, get
``IDLE_CODE``. Lane ``l`` drives ``code[8l+7:8l]`` of the macro.

During a run, the lanes that hold no block are those of the odd group in the
first beat, whose blocks have not started, and those of the even group in the
last beat, whose blocks have ended. With ``M = 16`` these are lanes 64 to 127
and lanes 0 to 63. The data lanes of a beat whose signs are missing get
``IDLE_CODE`` too (see `Returned signs`_).

Odd-lane idle code (release 1.1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 adds the register ``IDLE_ODD`` (code and enable), so that the DAC
front-end can be given a tone at half the symbol rate before any traffic
runs. In release 1.0 such a tone needs framing and tables, because every lane
without a symbol gets the one ``IDLE_CODE``. While ``IDLE_ODD.enable`` is set,
every odd lane (1, 3, ..., 127) that would get ``IDLE_CODE`` by the rules above
gets ``IDLE_ODD.code`` instead. Even lanes and lanes with a data, pilot or
header symbol are as in release 1.0, and so is every lane while ``enable`` is
clear. With framing off, the even lanes then carry ``IDLE_CODE`` and the odd
lanes ``IDLE_ODD.code``, so the two codes alternate from symbol to symbol.

The 16 header bits are ``h[0] = dist`` (1 for B), ``h[1]`` = an underflow in
the previous subframe of this framing run, ``h[13:2]`` = the subframe index
within the frame, and ``h[15:14] = 01``.

The pilot signs come from PRBS31 (``x^31 + x^28 + 1``). The sequence is
``p[n] = seed[n]`` for ``n < 31`` and ``p[n] = p[n-31] ^ p[n-28]`` after.
In the beat ``d`` beats after a subframe's first beat (``d = 0`` on the beat
with ``lbl_sof``), lane ``l`` gets ``p[128d + l]``. The sequence restarts
from the seed at every subframe.

Frame strobe
------------

``frm_strobe`` is a one-cycle pulse at every frame start, common to the four
copies. A strobe sampled at edge ``s`` while the block is armed (enabled,
configuration accepted, not framing) starts framing: the first beat, with
``lbl_sof`` and subframe index 0, is launched at edge ``s + 8``, and its codes
reach the macro's pins from edge ``s + 58``. Later strobes must be sampled at
``s + n x F x S``. A strobe sampled at any other edge while framing sets
``STATUS.align_err`` and counts in ``ALIGN_COUNT``, and is otherwise ignored.
Strobes sampled at edges ``s + 1`` to ``L - 1`` are checked, where ``L`` is
the edge that registers the run's last cycle. A strobe at ``L`` or later is
not flagged. A missing strobe is not flagged either, and framing goes on by
its own count.

Because the subframe index and the mix accumulator restart at every frame
start, a copy that was reset and enabled again joins the others at the next
strobe and from then on sends exactly what a copy that was never reset
sends, given the same client bits, except ``h[1]`` of the first header, which
only a copy that was framing before the strobe can set.

Stop and idle
-------------

Clearing ``CTRL.enable`` ends framing after the last cycle of the current
subframe, so the encoder always gets whole subframes. A clear that takes
effect at edge ``e`` ends framing after the subframe of cycle ``e - s``, the
cycle that the rate controller registers at ``e + 1``. So a clear at
``s + n x S - 1`` gives ``n`` subframes, and a clear at ``s + n x S`` gives
``n + 1``. The pipeline then
drains for 64 cycles (the longest path, from the rate controller to the code
register, is 56), and ``STATUS.idle`` rises. ``STATUS.idle`` is high exactly
when enable is clear and every stage up to the DAC is empty. The input
buffer keeps its bits and its read position across a stop.

Configuration rules
-------------------

Writing 1 to ``CTRL.enable`` checks the registers. The enable write gets
OKAY whether or not the check passes. The block starts waiting
for a strobe only if all of these hold, and otherwise sets
``STATUS.cfg_err`` and leaves ``CTRL.enable`` clear:

- ``S`` even, ``32 <= S <= 2048``; ``1 <= F <= 4095``; ``NB <= F``;
- ``P = 0`` or ``8 <= P <= 1023``;
- for A and B: ``8 <= k <= 32``, ``U <= 64``, ``1 <= L1 <= 7`` and
  ``H x k + U <= 256``;
- the PRBS seed is not zero.

No rule bounds ``U`` by the first beat's data lanes. Release 4.1 bounds the
unshaped bits of a run's first cycle instead (see `Rate`_).

The frame and distribution registers, the PRBS seed and the tables can be
written only while ``STATUS.idle`` is high, and enable can be set only then.
Any other write to them gets SLVERR and changes nothing, so a running
configuration can't pass through an invalid state between two writes. The
level table and the idle code can be written at any time and take effect on
the next code. ``IDLE_ODD`` of release 1.1 can be written at any time too, and
a write of it takes effect at the same edge as a write of ``IDLE_CODE`` would.
In every case the code register drives the new code on the macro's pins one
edge after the write takes effect, at edge ``a + 2`` in the terms of
:doc:`interface`, AXI4-Lite.

Input buffer
------------

The input register takes ``in_data`` at an edge where ``in_valid`` and
``in_ready`` are both high, and writes it into the 1,024-bit circular buffer
at the next edge. The buffer has four 256-bit slots. ``in_ready`` comes from
a flip-flop and is set at an edge when the buffer, after that edge, has room
for the word in the input register and one more word:

.. code-block:: text

   in_ready' = occupancy' + 256 x accepted' + 256 <= 1024

where primes are the values after the edge and ``accepted'`` is the
handshake at that edge. The buffer therefore never overflows, and a client
that is always valid fills it to 1,024 bits before framing and keeps it at or
above 512 bits while the block takes 256 bits a cycle, so it never
underflows. The buffer fills while the block is disabled.

Pipeline
--------

=================== ==================== ==========================================
edge                unit                 action for the cycle's blocks
=================== ==================== ==========================================
``s``               input flop           ``frm_strobe`` sampled
``s+1+j``           rate controller      count and block kinds of cycle ``j``
``s+2+j``           rate, gearbox        read pointer advances, 256 bits registered
``s+3+j``           crossbar             words and unshaped bits registered
``s+4+j``           matcher              word registered at the matcher
``s+5+j``           matcher              level-1 entry read
``s+6+j``           matcher              level-2 entry read
``s+7+j``           matcher              labels registered
``s+8+j``           label register       beat launched (first halves)
``s+9+j``           staging SRAM         label word written, bank ``j mod 2``
``s+56+j``          sign register        signs sampled
``s+56+j``          staging SRAM         label word read
``s+57+j``          symbol register      sign, amplitude and kind merged
``s+58+j``          code register        codes at the macro's pins
=================== ==================== ==========================================

The staging SRAMs are banked by beat parity. The label word of beat ``t`` is
written at ``t + 1`` into bank ``t mod 2`` and read at ``t + 48``. The
distance is odd, so a bank is never written and read at one edge. Each bank
has 64 entries, addressed by ``(t / 2) mod 64``.

Each matcher reads its table once every cycle: level 1 in the first cycle of
a block and level 2 in the second. This is why table access from software is
allowed only while idle.

Resets
------

Both resets are active low, asserted and released synchronously. Each reset
port feeds a two-flop synchronizer on its own clock, and every flip-flop
uses a synchronous reset from it. ASAP7 has no scan flip-flop with an
asynchronous reset, and a reset that falls at an arbitrary time would make
flip-flops that feed running neighbours metastable.

Reset is entered in two steps, so that no port accepts a transfer while the
logic behind it is in reset. "In reset" counts from the second step.

==================== =============================== =========================
step                 core reset (``rst_n``)          AXI reset (``axi_rst_n``)
==================== =============================== =========================
first reset edge     ``in_ready`` and ``lbl_valid``  ``awready``, ``wready``,
                     fall                            ``arready``, ``bvalid``,
                                                     ``rvalid`` fall
one edge later       datapath, input buffer and      the rest of the AXI slave
                     frame builder reset; codes
                     go to the reset idle code 0x80
two edges later      register file reset, including  (nothing)
                     ``IDLE_ODD`` in release 1.1
==================== =============================== =========================

The first reset edge is the second edge of the reset's own clock after the
first edge that samples the reset port low. The AXI slave's ready outputs are
low while any step of a core reset is active, and they also fall at the first
AXI edge of a core reset.

After ``rst_n`` is sampled high, ``in_ready`` can rise from the third ``clk``
edge, and the AXI readys from the first AXI edge at least four ``clk`` edges
later. After ``axi_rst_n`` is sampled high, the readys rise at the third AXI
edge.

Core reset alone
~~~~~~~~~~~~~~~~

A core reset returns the datapath and the registers to their defaults,
empties the input buffer and sends the idle code to the DAC. In release 1.1
the registers include ``IDLE_ODD``, so an odd-lane code is turned off and
every lane gets 0x80. The AXI slave keeps running. A request that it accepted
and that is still unanswered when it sees the core reset gets SLVERR from the
AXI slave itself. A write is accepted when both its address and its data
have been taken. If one of them is taken after the core reset, the write is
served after the reset, like a new one. Such a write may or may not have
reached the register file before its reset, which makes no difference once
the reset has acted. So every accepted request gets exactly one response,
and none is lost. Signs that come back after a core reset for labels sent
before it are not used, because the record of ``lbl_valid`` is cleared. Each
such beat counts in ``SIGN_COUNT`` and sets ``STATUS.sign_err`` once the
register file has left reset, unless the encoder is reset with the block.

AXI reset alone
~~~~~~~~~~~~~~~

An AXI reset returns the AXI slave to idle and drops any response in flight.
The registers and the datapath keep running, and in release 1.1 an odd-lane
code set in ``IDLE_ODD`` stays on. A write that was accepted before the first
reset edge is still applied, and only its response is lost. A read taken
before the first reset edge is still made too. A table read moves
``TBL_ADDR`` on, and in release 4.0 a bad word sets its ``TBL_ERR`` bit. Only
the response is lost.

Minimum lengths
~~~~~~~~~~~~~~~

``rst_n`` must stay low for at least 16 ``clk`` cycles and ``axi_rst_n`` for
at least 8 ``axi_clk`` cycles (16 ``clk`` cycles). The longest chain that a
core reset must clear is the synchronizer (2 cycles), the two-step entry
(2 cycles), and one AXI edge to answer a pending request (2 cycles), which is
6 cycles; the AXI reset needs its synchronizer (2 AXI cycles) and one step
(1 AXI cycle). The stated lengths leave margin for an asynchronous assertion
that just misses a sampling edge.

Clocks
------

``clk`` is 1.0 GHz. ``axi_clk`` is 500 MHz, divided from ``clk`` outside the
block, with its rising edges on every second ``clk`` edge. The two clocks are
synchronous, so every path between them is an ordinary single-cycle path and
needs no synchronizer. The request and response flags between the AXI slave
(on ``axi_clk``) and the register file (on ``clk``) are levels held until the
other side answers, so they work at either phase of ``clk`` against
``axi_clk``.

Scan
----

Full scan with 16 balanced chains (``scan_in[15:0]``, ``scan_out[15:0]``,
``scan_en``), stitched by placement. Chains keep the clock domains apart, or
cross them through a lockup latch, and no chain ends on a synchronizer's
first stage. Clock gates are ICG cells behind the ``clock_gate`` wrapper,
with their test enable on ``scan_en``. The RTL ties ``scan_out`` low;
the chains are added after placement.

Units
-----

=============== ==============================================================
module          job
=============== ==============================================================
dmfb            top: units, macros, reset steps
dmfb_inbuf      input register, 1,024-bit circular buffer, occupancy, ``in_ready``
dmfb_rate       frame position, mix, block kinds, count, read pointer, underflow, strobe check, idle
dmfb_gearbox    rotates the buffer by the read pointer and registers 256 bits
dmfb_xbar       cuts the 256 bits into ``H`` words and the unshaped bits
dmfb_matcher    one matcher: word register, two-level lookup, label register
dmfb_label      lane-ordered label beat, port outputs, beat record for the frame builder
dmfb_stage      two staging SRAM banks
dmfb_frame      sign check and merge, header and PRBS, level table, code register
dmfb_axi        AXI4-Lite slave on ``axi_clk``
dmfb_regs       register file, configuration check, indirect table access
sram_256x32     wrapper of ``fakeram7_256x32``
sram_64x256     wrapper of ``fakeram7_64x256``
clock_gate      wrapper of the ICG cell
reset_sync      two-flop reset synchronizer
=============== ==============================================================

The kit's 256 x 32 model ORs a write into the old contents, and the 64 x 256
ships none, so the project has its own model of each with a plain write, used
in every simulation. The kit's SRAM views are typical only. Sign-off derates
them by 10% each way, and our SDC adds the kit's own cell delay ratio on the
pessimistic side of each corner: late delays times 1.42 at SS and early
delays times 0.74 at FF, both measured from the kit's RVT Liberty. Figures
that rest on these views are estimates.

Port drive and load
-------------------

The neighbours' drivers and loads are not given by the requirements, so we
assume the ones a block in the same kit would present. Every input is driven
by ``BUFx4_ASAP7_75t_L`` and the clock ports by ``BUFx8_ASAP7_75t_L``. Every
output drives 4 fF, about 50 um of wire and one gate input on the neighbour's
side. In shift mode every scan port has 3.3 ns each way of the 10 ns period.

Sizes
-----

``MATCHERS`` is 16. The trial synthesis (run S1) gave 33,370 cells with 16
matchers and 30,645 with 12, about 740 cells a matcher, so even the largest
setting is below the planned 50,000 cells and comes nearest it. The planned
size was therefore corrected after trial synthesis to about 33,000 cells, and
the ceiling on cells is twice that, 66,000. No logic is added to reach a size.
The committed
RTL gives 33,113 cells, 7,492 flip-flops and 4,899 um2 of cells (run C1),
beside 11,730 um2 of macros by their LEF outlines. Lookup tables take 16 x 256 x 32 bits in SRAM, and the label wait
takes two 64 x 256 SRAMs, 128 beats deep, of which 48 are used.

The RTL is frozen as committed in 3a162ec. The die is 217.728 x 172.8 um with a
core of 213.408 x 168.48 um, which 46% starting utilization gives on the
frozen netlist (46.3%, run C1). Later RTL changes need a reason from a
report, a review or a failing test.

Release 1.1
-----------

Release 1.0 is commit a95e44e. Release 1.1 changes its function by one
register, ``IDLE_ODD`` at 0x02C, for the converter team's bring-up of the DAC
front-end (see `Odd-lane idle code (release 1.1)`_). Its fields, timing and
resets are in :doc:`interface`, Odd-lane idle code. Software that never
touches 0x02C, as software written for release 1.0 shouldn't, sees no change.
An access to 0x02C, which got SLVERR in release 1.0, is accepted in release
1.1, so a 1.0 driver that writes there by mistake turns the odd-lane code on.

The change is made as an ECO on the routed 1.0 layout. The 1.0 RTL, scripts
and database stay as they are and still rebuild release 1.0, and the 1.1
changes to the RTL, model, testbench and vector cases are a patch that the
build applies to a copy. The ECO adds nine flip-flops, their write decode and
read-back, one 2:1 multiplexer per code bit in front of the code register, and
the buffers that carry the odd lanes' idle code to the 64 odd lanes. The
multiplexers pass ``IDLE_ODD.code`` while ``enable`` is set and ``IDLE_CODE``
otherwise.

The nine flip-flops are clocked by the ungated ``clk``, not by the register
file's configuration clock gate, and the ECO takes their clock from an ungated
leaf of the ``clk`` tree. A leaf behind one of the frame builder's clock gates
is shut in reset and while idle, so a register there would miss its reset.
The code is static while it is used, but the paths from ``IDLE_ODD`` to the
code register are still timed as ordinary single-cycle paths, with no
exception.

The figures under `Sizes`_ are those of release 1.0.

Release 2.0: the 1.2 GHz grade
------------------------------

The chip team's next part runs the DSP at 153.6 GBd, which with 128 symbols
per cycle needs dmfb at 1.2 GHz. The part keeps the four copies in the same
slots, so release 2.0 keeps the 1.0 outline (die 217.728 x 172.8 um, core
213.408 x 168.48 um), the port sides and the order of the interfaces along
each edge. Its function is that of release 1.1, the 1.0 RTL with the
``IDLE_ODD`` patch, and the testbench, its vector cases and the patch are the
same files. It is a new implementation, not an ECO: the patched sources are
synthesized, placed and routed again at the new clock in a build folder of
their own, and releases 1.0 and 1.1 stay as they are and still rebuild.

The neighbours are hardened at the same grade and keep the same share of the
cycle, so every port budget keeps its share of the period.

====================================== ===================== ======================================
target                                 1.0 and 1.1           2.0
====================================== ===================== ======================================
core clock ``clk``                     1.0 GHz (1.000 ns)    1.2 GHz (0.833 ns)
AXI clock ``axi_clk``, synchronous 2:1 500 MHz (2.000 ns)    600 MHz (1.666 ns)
scan shift                             100 MHz, 16 chains    unchanged
uncertainty                            setup 30, hold 8 ps   unchanged
west: ``in_`` in, ``in_ready`` out     450 ps                375 ps (45% of the period)
north: ``lbl_`` out                    500 ps                417 ps (50%)
north: ``sgn_`` in                     550 ps                459 ps (55%, rounded toward the block)
south: ``s_axi_`` each way             800 ps                667 ps (40% of the AXI period)
south: ``frm_strobe`` in               500 ps                417 ps (50%)
south: ``scan_`` in the func mode      500 ps                417 ps (50%)
reset bounds, ``rst_n``, ``axi_rst_n`` 1,000 and 2,000 ps    833 and 1,666 ps (one period each)
insertion, skew, DAC capture point     at most 350 ps, at    unchanged
                                       most 80 ps, inside
                                       the register window
macro power for the drop               3 mW a table SRAM,    3.6 mW, 12 mW, 60 mA (42 mW)
                                       10 mW a staging SRAM,
                                       50 mA (35 mW) DAC
static drop                            3% a rail, 2% at the  unchanged
                                       DAC supply pins
SLVT share, layers, die area           at most 25%, signals  unchanged
                                       M1 to M7, supply M8
                                       and M9, 37,624 um2
throughput                             8 symbols a matcher   unchanged: 1,024 bits a cycle at
                                       and cycle             1.2 GHz
====================================== ===================== ======================================

Cycle counts don't change: the signs still return 48 cycles after their
labels, and a sign reaches the macro pins three register stages after the
``sgn_`` pins, within the five allowed. Only the time of a cycle changes, so
the reset lengths, the AXI handshakes and every count of the interface
document hold in cycles as before.

The 1.0 floorplan derives its core from the synthesized cell area, with about
26 um2 of headroom after rounding to rows, so the grade's floorplan takes the
1.0 core as given instead. The grade's cell area after synthesis is budgeted
at 5,169 um2 at most, which keeps the starting utilization at 47% or less
(1.0: 4,890 um2 and 46.2%). The speed comes mainly from synthesis at the new
period, placement, repair and threshold swaps, which keep the footprint.

The macro power for the drop analysis scales with the clock by 1.2, as the
macros' own figures are assumed at 1.0 GHz. The kit's SRAM views are still
typical only, so drop, power and SRAM timing remain estimates.

Release 4.0: table parity
-------------------------

A soft error in a table changes the symbols of its matcher until software
loads the table again, and no earlier release shows it. Release 4.0 keeps two
parity bits with every table word and reports the matcher that read a bad
word. It has release 1.1's function otherwise, and its tables are the 34-bit
``fakeram7_256x34`` of the same kit in place of the 32-bit
``fakeram7_256x32``. Its registers are in :doc:`interface`, Table parity.

Table word
~~~~~~~~~~

A table word is 34 bits. Bits ``[31:0]`` hold the entry as in release 1.0,
bit 32 holds the even parity of ``[15:0]`` and bit 33 that of ``[31:16]``, so
each half-word with its parity bit has an even number of ones. A word is bad
when either half fails, and good otherwise.

A ``TBL_DATA`` write stores the entry with both parity bits. While bit ``n``
of ``TBL_INJECT`` is set, every table write stores parity bit ``32 + n``
inverted, which makes that half of the word bad. A table write uses the value
of ``TBL_INJECT`` after every write that took effect before it (see
:doc:`interface`, AXI4-Lite, for the order in which requests are served).

Checks
~~~~~~

Every read that a matcher makes of its own table is checked: the level-1
read and the level-2 read of every data block. A data block filled during an
underflow reads the entries of the all-zero word, as any data block does. A
matcher reads its table for data blocks only, so an entry that no data block
reaches is never checked and never reported. A bad word sets bit ``m`` of ``TBL_ERR`` for matcher
``m``. The check only reports. The labels are made from the 32-bit entry as
read, exactly as in release 1.0, and framing, timing and every port are
unchanged.

The SRAM takes a read's address at edge ``e`` and returns the word after it.
The check registers each half-word's result at ``e + 1``, and ``TBL_ERR``
takes the error at ``e + 2``. For a data word registered in its matcher at
edge ``w``, the level-1 read is taken at ``w + 1`` and the level-2 read at
``w + 2``, so their errors reach ``TBL_ERR`` at ``w + 3`` and ``w + 4``. By
the time ``STATUS.idle`` rises after a run, every read of the run is in
``TBL_ERR``.

An AXI read of ``TBL_DATA`` is checked too. A bad word is returned as stored
(bits ``[31:0]``), with SLVERR, and sets the bit of the matcher in
``TBL_ADDR``. The read is made, unlike a refused access, so ``TBL_ADDR``
moves on as after any table read. The bit is set by the time the response
is given, so a read of ``TBL_ERR`` that follows the response shows it. A good
word is returned with OKAY as before. A table write is never checked.

``TBL_ERR`` bits are sticky. Each is cleared by a write of 1 to it and by the
core reset. A bit that is set and written with 1 at the same edge stays set,
as every sticky bit does. ``STATUS.tbl_err`` (bit 6) reads as the OR of the
bits of ``TBL_ERR``. Bit 4 of ``STATUS`` keeps ``sign_err``.

Parity and the resets
~~~~~~~~~~~~~~~~~~~~~

The core reset clears the check's own registers with the datapath and
``TBL_ERR`` and ``TBL_INJECT`` with the register file (see `Resets`_), and
``TBL_ERR`` may read either way during the reset's first steps. A matcher read whose error is
still in the check when the core reset starts is lost, and ``TBL_ERR`` is 0
from the reset's end until a later read fails. The check's registers and
``TBL_ERR`` are clocked by the ungated ``clk``, because a register behind one
of the clock gates that are shut in reset would keep such an error through
the reset and set ``TBL_ERR`` again after it. An AXI reset alone leaves
``TBL_ERR`` and ``TBL_INJECT`` as they are, like every other register. The
table contents, parity bits included, are not changed by any reset.

Parameters
~~~~~~~~~~

``PARAMS[8]`` reads 1 in release 4.0 (table parity present) and 0 in every
earlier release, so a driver finds the new registers by reading it.

Release 4.1
-----------

Release 4.1 is release 4.0 with the first-cycle rule of `Rate`_, so that the
encoder can return every unshaped bit of a run's first beat. Ports,
registers, ``PARAMS``, timing and the outline are those of release 4.0. The
rate controller gains a first-cycle count and ``U1`` for each distribution,
registered from the configuration like its other counts, and a multiplexer
that gives them to the first cycle (32 flip-flops, 129 cells more than 4.0 at
synthesis, run J8). The block is synthesized, placed and routed again from
the patched sources with release 4.0's flow and settings, so a driver can't
tell 4.0 from 4.1 by a register.

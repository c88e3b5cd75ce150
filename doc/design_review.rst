Design review
=============

The plan was reviewed before design work by working concrete cases through
it. A second set of cases came from a later reading of the plan and the
requirements. Each row gives the failing case, its severity, what changed
and the test or run that covers it. Run names are the testbench's
``+test=`` runs unless a row says otherwise.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The kit's 256 x 32 SRAM model ORs a write into the old contents, so a
       table loaded over unknown or old contents reads back wrong, and the
       64 x 256 ships no model.
     - serious
     - Own models of both SRAMs with a plain write, used in every simulation.
     - ``tables``: a load over random contents and a rewrite with fewer ones,
       read back through AXI and compared with what was written.
   * - R2
     - A distribution above 256 bits a cycle underflows whatever the mix,
       because the buffer can't bank a subframe's deficit.
     - serious
     - ``H x k + U <= 256`` for each distribution, checked at enable;
       refused settings set ``cfg_err`` and framing doesn't start.
     - ``config`` (257 bits refused); ``workload`` runs both distributions
       at exactly 256 bits with no underflow.
   * - R3
     - A port accepted a transfer in the cycle its logic entered reset.
     - serious
     - Two-step reset entry: ready and valid outputs fall at the first reset
       edge, the logic behind them one edge later, the register file two.
     - ``reset_sweep``: each reset asserted in every cycle of an input
       handshake, an AXI write and an AXI read; ``core_reset`` and
       ``axi_reset``: an access in the first cycle after each reset.
   * - R4
     - An asynchronously asserted reset fed synchronous-reset flip-flops
       that drive running neighbours.
     - serious
     - Both resets asserted and released through two-flop synchronizers;
       the reset tree is timed as an ordinary path.
     - ``reset_sweep``; the synchronizers are listed as reset crossings in
       the sign-off configuration.
   * - R5
     - A copy reset and enabled again restarts its subframe count and mix,
       and falls out of step with the others unseen.
     - serious
     - A frame is ``F`` subframes, ``frm_strobe`` marks every frame start,
       the subframe index and mix accumulator restart there, and an off-frame
       strobe sets ``align_err``.
     - ``core_reset``: after a reset in mid-traffic and a new enable, the
       output from the next strobe equals the model's for a copy never reset.
   * - R6
     - The DAC capture point can't sit inside the register window at SS and
       FF at once if its 80 ps latency is constant.
     - serious
     - 80 ps is the SS figure; the TT and FF views scale it by the kit's
       buffer delay ratio. The capture point is judged at SS and reported at
       TT and FF.
     - The clock report of run S3: capture at 190.6 ps in the register
       window from 171.9 to 221.5 ps at SS, and inside the window at TT and FF.
   * - R7
     - The staging banks need an odd write-to-read distance.
     - minor
     - The sign edge is stated exactly (``t + 48``); the write at ``t + 1``
       and the read at ``t + 48`` are 47 edges apart.
     - ``workload`` and every vector run (labels and codes edge by edge).
   * - R8
     - ``sgn_valid`` was never checked.
     - minor
     - 48-deep record of ``lbl_valid``, sticky error and counter, idle code
       on data lanes of a beat whose signs are missing.
     - ``signdrop``.
   * - R9
     - "Stopped" didn't mean that the pipeline was empty.
     - minor
     - Table access only while ``STATUS.idle``, which needs enable clear and
       every stage empty; SLVERR otherwise.
     - ``tables``, ``config``.
   * - R10
     - A 10% derate understates the typical-only SRAM views at SS.
     - minor
     - The SDC derates them further by the kit's corner ratio; figures that
       rest on them are estimates.
     - Timing runs; see :doc:`physical`.
   * - R11
     - 1,025 pins on a 100 um face, with M5 pins hard to reach.
     - minor
     - Explicit pin layers and pitch in the macro's LEF; a trial route of the
       face.
     - The trial route recorded in :doc:`physical`.
   * - R12
     - The label register can't sit at its pins, and the sign path's stage
       count was unclear.
     - minor
     - Label register just south of the north SRAM row, in a budget of about
       370 ps; sign, symbol and code registers, three of five stages.
     - Placement timing of the label outputs; the pipeline table in
       :doc:`spec`.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - "The remaining word bits are applied to the labels" was undefined, and
       a natural reading (swapping labels) can map two words to the same
       amplitudes, losing client bits while model and RTL agree.
     - serious
     - The lookup is defined bit by bit: remaining bits flip amplitude bits
       in a fixed order. Valid tables and the inverse are specified.
     - The model decodes every data block of every vector case back to its
       word; the vector runs compare the RTL with the model.
   * - C2
     - Unshaped bits returned on header or pilot lanes are ignored by the
       frame builder and lost.
     - serious
     - The encoder returns them on the beat's lowest-numbered ``U`` data
       lanes, skipping header, pilot and absent lanes. Every beat of a run
       but the first has at least 72 data lanes. The first beat has
       ``8 x (H - 1)`` (56 with 16 matchers), and in release 4.1 the first
       cycle takes at most that many unshaped bits. Releases 1.0 to 4.0
       take ``U`` there and lose the bits above 56.
     - Model test of the encoder placement; ``workload`` with ``U`` = 32
       and 64; model test of every beat's lanes for 12 to 16 matchers, the
       ``first_beat`` run and the vector cases ``first_beat`` and
       ``first_beat_a`` (release 4.1).
   * - C3
     - Frame and distribution registers written while running can pass
       through an invalid setting between two writes (``k = 32, U = 64``).
     - serious
     - Frame, distribution and PRBS registers are writable only while idle;
       SLVERR otherwise.
     - ``config``.
   * - C4
     - A core reset between two ``axi_clk`` edges loses a request accepted at
       the next AXI edge, and the master waits for ever.
     - serious
     - The AXI slave answers every request left unanswered by a core reset
       with SLVERR.
     - ``core_reset`` and ``reset_sweep`` at both clock phases.
   * - C5
     - With the accumulator restarted at every frame, a fraction that isn't
       a multiple of ``1/F`` is never reached (0.1 at ``F = 8`` never picks
       B).
     - serious
     - The mix is programmed as ``NB`` subframes of B per frame, placed by
       an accumulator modulo ``F``. Each frame then holds exactly ``NB``, and
       the restart that keeps copies in step (R5) stays.
     - Model test of the mix for every ``NB`` at several ``F``;
       ``workload`` (A and B alternate).

Closure
-------

These cases came from the first whole sign-off run (S3) and its reports.
Run names such as S6 or H1 are those of the runs record, Runs.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - The sign-off RTL comparison reads the RTL through Yosys, whose
       clean-up removes the DAC front-end (a black box with inputs only)
       and everything that feeds only it, so 5,138 of 7,492 registers were
       compared.
     - serious
     - ``(* keep *)`` on the DAC front-end instance, which that read keeps.
       Synthesis then takes another course (32,964 cells in place of
       33,113, the same registers), so the flow was run again.
     - Run R1: the rtl check passes, 6 of 6 items.
   * - F2
     - The mutant run unsets every keep attribute before the same clean-up,
       so the attribute of F1 does not reach it and every DAC comparison of
       the testbench fails with no mutant on.
     - open (tool)
     - None in the design. The pending row quotes the line of the run's
       read script that unsets the attribute. A wrapper module listed under
       ``[[mutants.keep]]`` is removed by the same clean-up.
     - Runs M1 and M2; ``make mutants-standin`` stands in.
   * - F3
     - The 13 worst setup paths (an SRAM's read data into its own address,
       +50.9 ps) ran through up to five hold buffers placed for the short
       path from the matcher's index register, on the segment both share.
       Of 2,782 hold buffers, 1,206 served scan inputs.
     - moderate
     - SRAM clocks aimed ahead of their launching registers, chains
       reordered by clock leaf after the tree, delay cells in hold repair,
       and setup repair aimed near its reach.
     - Runs H1 to H7, S6 and S7: 1,573 hold cells after the ECO, and at
       most one on an SRAM's read-to-address path, now +149.9 ps.
   * - F4
     - The DRC deck ran on 80 of the die's 396 windows, drawn by the
       command, so most of the die was never checked.
     - moderate
     - Four more draws on the same layout.
     - Runs D1 to D4 with S6's draw (seed 0).
   * - F5
     - ``STATUS.idle`` was reasoned to read 1 for one cycle when framing
       starts at the edge of a write that clears ``CTRL.enable``.
     - moderate
     - None needed: the directed run passes on the RTL. The edges of the
       idle and framing flags are settled in :doc:`interface`, Status.
     - ``idle_edge``, which fails on a copy of the RTL with the drain
       counter loaded one edge late (``make test-idle-edge``).

Release 1.1
-----------

The release 1.1 plan (the odd-lane idle code as an ECO on the routed 1.0
database) was reviewed once, against the requirements, the plan and the 1.0
documents and RTL. The register's behaviour was traced through the 1.0 RTL
with no fault found. The last row comes from the 1.0 stand-in's reach.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - 1.0 has 4 chains of 469 flops and 12 of 468, and the chain check and
       the shift bench allow chains one flop apart. Nine new flops on the
       nearest chain make it 477 or 478, and on chain 9's ``axi_clk`` run
       they would need a lockup latch.
     - serious
     - One new flop on each of nine of the 468-flop chains, linked just
       ahead of a flop of its own clock leaf (``flow/tone_eco.tcl``).
     - Chain check of the 1.1 layout (16 chains, 468 to 469 flops, one
       crossing through its lockup latch) and the scan shift of the 1.1
       routed netlist (``make check-chains-tone scan-shift-tone``).
   * - E2
     - Sign-off's DRC draws 80 of 396 windows by wiring, and only the seed
       moves the draw, so the windows that hold the ECO's wires can't be
       chosen.
     - serious
     - The windows crossed by new or rerouted nets are listed after the ECO
       route, and draws with further seeds are made on the 1.1 layout.
     - Runs T1 (``runs/T1/drc_windows.txt``); what stays unchecked is in
       ``signoff/pending`` under ``tone_drc_windows``.
   * - E3
     - The nearest ``clk`` leaf can be behind one of the frame builder's
       clock gates, which are shut in reset and while idle, so the new
       register would not take its reset. A leaf can also be full.
     - minor
     - The ECO script hangs each new flop on an ungated ``clk`` leaf and
       stops if a clock gate lies on the leaf's path to the port or its
       sinks would exceed the tree's 24.
     - The script's own checks in each ECO run; ``tone`` checks the
       register's reset value after a core reset alone in mid-tone.
   * - E4
     - The 1.0 bench writes 0xFFFF_FFFF to 0x02C as an unmapped address and
       expects SLVERR. On 1.1 that write is accepted and turns the tone on.
     - minor
     - :doc:`interface` says that 0x02C takes writes from 1.1. The patched
       bench drops it from its unmapped list, and ``IDLE_ODD`` joins the
       reset-value and read-beside-write checks.
     - ``config`` on the patched copy, which failed on 0x02C before the
       bench change and passes after it.
   * - E5
     - The finished 1.0 layout has no free site, so a [frozen] start at the
       filled layout would count every filler taken out as a removed cell.
     - minor
     - The ECO starts from the routed 1.0 database before fill
       (``build/flow/9_eco.odb``) and runs the finish stage again.
     - Sign-off's frozen check of ``dmfb_tone`` against
       ``build/flow/9_eco.def``: no start cell moved or removed.
   * - E6
     - The 1.0 mutant stand-in reads the RTL as the mutant check does, so
       every cell that feeds only the DAC macro is removed before a mutant
       is drawn. Of the 30 mutants of the release run one lay in
       ``dmfb_frame`` and none of the 20 in control logic, and a fault in
       the level table could never be drawn.
     - moderate
     - The stand-in runs on an observation copy whose code bus also leaves
       ``dmfb`` through a port, and the bench compares the DAC codes on
       that port (``scripts/mutant_obs_design.py``, ``+dac_obs_code``).
     - Runs M3 and M4, and ``make test-standin-reach``, which fails the new
       stand-in's runs on a swapped level table that the old stand-in
       passes.

Release 2.0
-----------

The release 2.0 plan (the 1.2 GHz grade in the 1.0 outline) was reviewed once,
against the requirements, the plan and the 1.0 documents, constraints,
reports and RTL. The periods, the port and internal budgets, the DAC capture
window, the AXI crossings, scan, hold, the drop with the scaled macro power,
the sign path's cycle counts and the SLVT share were recomputed and held.
The rows keep the review's own ids.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - The 1.0 floorplan derives the core height from the cell area, rounded
       to rows, and gives 168.48 um only for 4,703 to 4,915 um2 of cells. A
       netlist synthesized at 0.833 ns with the 1.1 patch would get a taller
       core and leave the slot.
     - serious
     - The grade takes the 1.0 core as given (``FLOW_CORE``) with a ceiling
       of 47% on its starting utilization, and its cell area is budgeted at
       5,169 um2. The floorplan stage stops over the ceiling.
     - ``make check-floorplan-fast`` (4,867.8 um2, 46.2%, the 1.0 core and
       die, run F1 and every later run) and
       ``make test-check-floorplan-fast``, which fails the check and stops
       the stage on a netlist padded by 400 um2.
   * - D2
     - The plan's worst-path figures and levers did not match the released
       reports: the two repeaters on the SRAM loop take 50 ps, every logic
       cell on it is already SLVT, and the read pointer into the gearbox had
       +217 ps at 1.0 GHz.
     - minor
     - The groups are measured on the released layout and on the grade by
       one script (``scripts/path_groups.tcl``). The loop's lever was its
       hold delay cell, which hold repair with a setup margin of 40 ps
       keeps off it.
     - Runs F1 (groups at placement beside 1.0's), F2 (the loop at
       +20.5 ps with a 51 ps delay cell) and F3 (+64 ps without it).
   * - D3
     - The reset bounds (1,000 and 2,000 ps) and the setup repair margins
       (160 and 140 ps) are shared with 1.0, and editing them would move
       1.0's and 1.1's recorded figures.
     - minor
     - They are variables with 1.0's values as defaults (``reset_bound_clk``
       and ``reset_bound_axi`` in the common constraints,
       ``FLOW_CTS_SETUP_MARGIN`` and ``FLOW_GROUTE_SETUP_MARGIN``), and the
       grade sets 833, 1,666, 133 and 117.
     - 1.0 and 1.1 rebuilt byte for byte after each change of the scripts,
       and run S10 rebuilt them with their recorded figures.
   * - D4
     - 55% of 0.833 ns is 458.15 ps, and the sign input budget had been
       rounded down to 458 ps, toward the encoder.
     - minor
     - The locked limits and the grade's functional mode give 459 ps.
     - Sign-off's ``sdc`` and ``constrained`` checks of ``dmfb_fast``
       against the locked limits (run F5).

Release 1.2
-----------

The release 1.2 plan (spare cells in a new 1.0 GHz base, and release 1.1's
function made on it in metal only) was reviewed once, against the
requirements, the whole plan, the project's documents, runs record, flow
scripts, constraints and sign-off configurations, and the sign-off
command's notes on frozen layouts, equivalence and ECOs. The frozen table,
the spare area and utilization, scan, reset, hold and the clock leaf limit
were found sound. The rows keep the review's own ids.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - Copying the changed registers' fan-in cones from a fresh synthesis
       would make every gate of the 512 odd code bits and the read-back new,
       several thousand gates against a few hundred spares, because the
       gate names of a fresh synthesis don't match the base.
     - serious
     - ``flow/metal_eco.tcl`` writes the change by hand on the base
       netlist, as the 1.1 script did, and moves the existing lane gates'
       idle code pins. Equivalence against the patched RTL synthesized again
       proves it.
     - The metal change uses 141 spares, one a gate of the remap, and
       sign-off's ``equiv`` and ``rtl`` checks of ``dmfb_metal`` pass
       (runs S11 and S12).
   * - S2
     - The spare mix missed kinds and drives that the change needs: the
       kit has no 2:1 multiplexer, the code bits travel through BUFx4 and
       INVx3 cells, and twice the cells of each kind that 1.1 used gives
       no gate for a remap near the register file.
     - serious
     - The change is remapped onto the spare library first (AND3 as an
       AND4 with one input held high, OR2 as an inverter of the byte gate),
       and the dense groups are sized from that remap by kind and drive.
     - ``make check-spares``: every remapped kind has at least twice its
       1.1 count within 25 um of every place where 1.1 put one (run B2 and
       every later run).
   * - S3
     - A register bit on an ``axi_clk`` spare flop is never written, since
       the register file writes at the ``clk`` edge between two
       ``axi_clk`` edges, and the frozen clock tree forbids moving a flop
       to another clock.
     - serious
     - Spare flops hang on the ``clk`` port's net before the tree is built,
       so each lands on an ungated ``clk`` leaf, and the metal change takes
       only spare flops whose leaf it traces to ``clk`` without a clock
       gate. At least 18 stand within 25 um of the register file.
     - ``make check-spares`` (96 spare flops on 37 ungated leaves, 26
       within reach of the register file) and ``make
       test-check-spares``, which fails on a spare flop moved to an
       ``axi_clk`` leaf and one behind a clock gate.
   * - S4
     - The router reshapes neighbours and clock wires when it routes in
       place (125 unlisted nets in run T1, nine of them clock leaves), and
       the frozen clock tree compares cells and sinks, not wires.
     - serious
     - ``flow/metal_route.tcl`` routes the touched nets in a session in
       which every other net is special wiring, and
       ``scripts/def_splice.py`` puts only their wiring into the base.
       Since run V6 the stage also frees held nets near markers that remain
       after a router call (never a clock net) and lists them with the
       touched ones. ``make check-wiring`` compares every unlisted net with
       the base and names clock nets first.
     - ``make check-wiring`` (every unlisted net equal, runs S11 and S12)
       and ``make test-check-wiring``, which fails on a moved clock leaf
       segment and names it first, and on a removed net left in place.
       Sign-off's count of rerouted nets is the stage's own: 285 in S11,
       and in S12 the 383 routed and 132 removed stub nets less 6 routed
       as they were, 509.

Release 3.0
-----------

The release 3.0 plan (release 1.1's function at 1.0 GHz in a die of at most
32,000 um2, with spare cells) was reviewed once, by a reader who had the
requirements and the whole plan. The row width, the column sum, the pin
counts on the west and north edges, the south-east corner, the sign path and
the macro area were found sound. The rows keep the review's own ids.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - case
     - severity
     - fix
     - covered by
   * - A1
     - At 46% the cells and macros (4,898 + 11,730 um2) need a core of
       36,148 um2, more than the whole die goal, so the floorplan check
       would fail every 3.0 run or a target would be dropped quietly.
     - serious
     - The 46% belongs to the 1.0 slot. 3.0's outline is set by its die
       goal, and its starting utilization (0.567) is its own figure, which
       the floorplan check holds for 3.0 (``--arrangement compact``) while
       it holds 1.0 to 0.46.
     - ``make check-floorplan-compact`` (utilization 0.567 within 0.01,
       die 30,858 um2 at most 32,000) and ``make
       test-check-floorplan-compact`` (runs C2, S13 and S14).
   * - A2
     - The width was off the 0.432 um grid and the headroom was not stated,
       so every fix that the plan allowed grew the die past a 31,000 um2
       goal.
     - serious
     - The width is 191.376 um (443 steps), the plan gives die area and
       band density for 69 to 74 rows, starts at 71 rows (die 30,858 um2)
       and keeps two rows in hand under a 32,000 um2 goal. Channels and the
       frame column are fixed by their pins and face, so faults are fixed
       first where the units are placed.
     - The floorplan report (core 191.376 x 153.36 um, channel 9.016 um),
       sign-off's ``die_area_um2`` goal of ``dmfb_compact``, and the
       judgements of runs C1 and C2 at placement and global route, which
       found no fault that needed a row.
   * - A3
     - All 452 north pins stood over the north row and the staging column,
       so a sign pin could be 32 um from the nearest row and the sign
       register could not sit at its pins on the 550 ps input.
     - minor
     - The 129 ``sgn_`` pins stand over the frame column and the rows above
       the DAC (x from 144.786 um to the east edge), with the sign register
       under them. The 323 ``lbl_`` pins stay over the north row and the
       staging column.
     - ``make check-floorplan-compact`` (pins item) and its bad case, which
       fails on a sign pin moved over the staging column; the sign inputs
       keep 208.6 ps of setup at placement (run C2).
   * - A4
     - A spare flop that sets an end of the ``clk`` window can't be moved,
       because spares are fixed once legal and the clock report exists
       only after the tree is built.
     - minor
     - A spare flop's place is chosen when it is created: the flops have a
       cover of their own on functional flops of ungated ``clk`` leaves
       that have at least three others within 4 um. The clock report names
       the registers at both ends of the window, and at SS a spare flop
       there is a miss, after which the rule changes and the flow runs again
       from global placement.
     - ``make check-spares-compact`` (``among_flops``: at least four
       functional ungated flops within 5 um of every spare flop) and its bad
       case, which fails on a spare flop moved into an empty corner; ``make
       clock-report-compact`` (at SS a table SRAM and a functional flop set
       the ends, runs C2, S13 and S14).

Release 4.0
-----------

The release 4.0 plan (table parity with 34-bit table SRAMs, release 3.0's
function and arrangement in a new outline of at most 32,400 um2) was
reviewed once, by a reader who had the requirements and the whole plan. The
channel, the channel step and pair, the row, the width on the 0.432 um grid,
the aspect at 70 to 73 rows, the die areas, the macro area, the starting
utilization, the cell estimate, the pin spans and the rule for a set and a
W1C at one edge were recomputed and found sound. The rows keep the review's
own ids.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - case
     - severity
     - fix
     - covered by
   * - P1
     - A parity error captured just before a core reset could outlive it if
       the check's flops stood behind a clock gate that is shut in reset and
       idle. They would set ``TBL_ERR`` again after the reset, with no read,
       and no W1C could clear it while the gate stayed shut.
     - serious
     - The check's two flops in each matcher, ``TBL_ERR`` and
       ``TBL_INJECT`` are clocked by the ungated ``clk`` and reset
       synchronously, the check's flops with the datapath and the two
       registers with the register file.
     - ``make check-parity-clock`` (all 50 flops on ungated ``clk`` leaves
       of the routed layout) and its bad case, which fails on a ``TBL_ERR``
       flop moved onto a label gate's leaf. The bench runs
       ``parity_reset`` (a core reset mid-traffic with an error in the
       check at every edge, then ``TBL_ERR`` clear and staying clear) and
       ``parity_conflict`` (reload, W1C and reads of ``TBL_ERR`` while
       idle).
   * - P2
     - The die goal didn't match its derivation. 14% below 37,623 um2 is
       32,356 um2, not 32,400, and the figure had no stated reason.
     - minor
     - The goal is 32,400 um2, 13.9% below 1.0, the project's own figure
       that keeps the 72-row die (32,316 um2) under it with one row in hand
       over the least legal 71.
     - Sign-off's ``die_area_um2`` goal of ``dmfb_parity`` and ``make
       check-floorplan-parity`` (71 rows, die 31,879 um2).
   * - P3
     - The table SRAM power was not scaled for the wider word, so the drop
       analysis would understate the rows' power by about 3 mW.
     - minor
     - 3.2 mW for each table SRAM in the locked limits, the specification's
       3 mW scaled by 34/32 and rounded up.
     - Sign-off's drop analysis of ``dmfb_parity``, which reads
       ``macro_mw.fakeram7_256x34``.
   * - P4
     - The bench expected SLVERR at every unmapped address and ``PARAMS[8]``
       at 0, and 0x048, 0x050 and that bit are the new function. A driver
       that wrote 0x050 by mistake now turns injection on.
     - minor
     - The patch changes only those expectations, and only where
       ``PARAMS[8]`` reads 1, so the earlier releases' runs keep their
       checks. The interface document warns drivers about 0x050.
     - The table below, and the interface document, Table parity.
   * - P5
     - The kit's SRAM model ORs a write into the old word. With it, an entry
       injected and then reloaded keeps a stored 1, and the bench and the
       model disagree.
     - minor
     - A plain-write model of ``fakeram7_256x34`` in the patch, used in
       every simulation.
     - The bench run ``parity_axi`` (inject, clear ``TBL_INJECT``, reload
       and read back with OKAY, and good-over-injected writes both ways).

The bench checks that the patch changes, each now applied only when
``PARAMS[8]`` reads 1:

========================================== ============================================= ===================
check in release 1.1                       check in release 4.0                          new test
========================================== ============================================= ===================
``PARAMS`` under traffic equals MATCHERS   equals MATCHERS with bit 8                    ``parity_reset``
``PARAMS[31:5]`` reads 0                   bits 31 to 9 and 7 to 5 read 0, bit 8 known   every parity run
``PARAMS`` after a core reset              equals MATCHERS with bit 8                    ``parity_reset``
first ``PARAMS`` read after both resets    equals MATCHERS with bit 8                    ``parity_reset``
``PARAMS`` after a write to it             equals MATCHERS with bit 8                    ``parity_axi``
0x048 and 0x050 answer SLVERR and read 0   both answer OKAY and read their reset value 0 ``parity_axi``,
                                                                                         ``parity_conflict``,
                                                                                         ``parity_reset``
========================================== ============================================= ===================

The plan put ``tbl_err`` at ``STATUS[4]``, which is ``sign_err`` in every
release. The specification puts it at bit 6, the first free bit, and keeps
``sign_err`` at bit 4, so no earlier check of ``STATUS`` changes.

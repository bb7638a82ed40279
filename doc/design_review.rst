=============
Design review
=============

The specification was reviewed before any design work. The review looked for
faults that a concrete case can show, in ordinary operation, at limits,
errors and mode changes, and in the budgets. Each finding was checked against
the specification and the kit files, and the specification now carries its
fix. No requirement was eased.

A second review later worked six more cases through the specification, with
the fixes of the first review in place. Its cases were read from the
specification as it then stood, on paper, without running anything. Their
fixes are also part of the specification and of *gridasm interface*.

Every row names the test or run that covers it. The bench runs, the clock
switch bench and the four-state reset simulation pass. The run
``reset_access`` belongs to a second testbench, ``gridasm_control_tb``, which
drives only the clocks, resets, ring and test ports. Checks that need a
layout or sign-off timing are still marked planned.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 34 8 34 24

   * - failing case
     - severity
     - fix or reason for none
     - test or run
   * - Release compare at the frame wrap. Subframe 0 symbol 0 with a 50 us
       lead has R = -6,144 cycles. Compared unsigned it never comes due and
       five such slots stall the block, compared signed it goes out a symbol
       early. Subframe 9 symbol 13 arriving after the next frame start waits
       almost 10 ms and is not counted late. Count minus capture also reads F
       or more for a few cycles after each frame start.
     - high
     - Time and release times taken modulo F. Due when (T - R) mod F < F/2,
       the largest such distance first. Time reduced into one frame.
     - ``frame_wrap``
   * - The switch select had no reset. Its register runs on the core clock,
       which was stopped during a core reset, so the switch sampled X at
       power-up and a four-state run showed X on every output. A core reset
       in eco mode made an undrained switch inside the reset.
     - high
     - Select forced to full while the core reset synchronizer is asserted.
       The switch flops have no reset and settle from any state within three
       cycles of each source clock. The core reset then runs on
       ``clk_full``.
     - ``clock_switch_tb`` from X at power-up, four-state reset simulation
       (``reset_x_tb``), ``reset_core`` in eco mode
   * - An rf reset alone corrupted the time base. With the toggle at 1 the
       core took a zero capture for a frame start, and at 0 it kept the old
       capture so every slot came due at once. The jump of the count to 0
       could also be sampled as a mix of old and new bits.
     - high
     - Time-base valid flag cleared at once by ``rst_rf_n``, count cleared
       two ``clk_rf`` cycles later, flag set by the first capture after the
       reset. No release and no late count while it is clear.
     - ``reset_rf`` with a frame start in the first cycle after the reset
   * - PMCH and MBSFN subframes were one set. A spectrum-sharing context with
       MBSFN subframe 1 and NR in symbols 2 to 13 got the extended schedule,
       which put symbol 2 720 Ts late and left symbols 12 and 13 without a
       start. A real PMCH subframe lost its LTE data to a forced NR rule.
     - high
     - PMCH set per context within the MBSFN set. The masks decide the data
       in every subframe. Extended schedule only in PMCH subframes, CRS only
       in the control symbols of any MBSFN subframe.
     - ``subframes`` with reference model vectors for normal, MBSFN and PMCH
       subframes, one and two control symbols, four CRS ports
   * - Core insertion could not meet 350 ps. Four gates ahead of the tree
       (source mux, AND, OR and root mux, as AO22 cells) take 118 to 144 ps
       at SS in SLVT with derate, and an ideal tree to the far corner about
       230 ps more.
     - high
     - Source test muxes clock only the switch flops, so the functional path
       is the AND, the OR and the root mux (about 90 ps). Clock pins at x
       near 77.5 um, a hand-built trunk, and a trial tree at the first layout.
     - insertion and skew script at every layout from the first tree, in
       full and eco (planned)
   * - The drain could deadlock. With LTE ten beats ahead, NR closed at its
       boundary and the LTE FIFO filled with first beats of the next symbol,
       so LTE never reached its own boundary.
     - medium
     - The merge stops at the symbol boundary, each port closes at its own
       next first beat, and the drain counts from the merge onward. Partial
       symbols wait in the FIFOs across the switch.
     - ``mode_switch`` with skewed streams, checked against the reference
       model and at both ingress ports for lost or repeated beats
   * - The gating checks on the switch were empty. Case analysis on both
       enables left the AND gates without a gating check and the OR with a
       constant input, so nothing was timed.
     - medium
     - Case analysis only on the enable of the idle side. The enable flop of
       the active side stays live.
     - sign-off timing (gating, pulse width) in full and eco, with the switch
       cells in the report excerpt (planned)
   * - The context was fetched from the FIFO head without look-ahead. With an
       empty FIFO the next tag appeared the cycle after the last pop, so
       each symbol start stalled one to two cycles and the ingress peaked
       near 1.993 REs a cycle. The CRS start had no time either.
     - medium
     - Context read when the LTE port accepts a first beat, into a two-entry
       queue, with four delay stages in the FIFO path. The next slot is
       granted during the last reads of the current one.
     - ``workload`` with back-to-back symbols of different contexts, 2000
       REs per 1000 cycles each way against the goal of 1990
   * - The bank arrangement did not fit. The part of the L within 70 um of
       the corner is about 7,170 um2, the twelve banks take 8,427 um2, and
       six banks of 16.72 um in a row facing the corner leave channels under
       1 um.
     - medium
     - Banks in facing pairs with channels of at least 14.04 um, drawn from
       the LEF, six by each inner face of the notch. Read wire budgeted at
       140 um.
     - first placed floorplan with picture, macro report and the slack of
       the SRAM read path at SS (planned)
   * - Smaller points. The Gold start must advance 1620 steps, not 1600. The
       skid buffer must cover the read round trip. The 50 ps fakeram hold
       adds 2,000 to 5,000 buffers. Port registers must lie within 50 ps of
       the mean core arrival. The workload needs release times past.
       Handshakes must survive a reset of either side. The ring node must
       answer an access to a core in reset. The context table enables must
       stay low in reset. The NR grid is the 100 PRBs of LTE.
     - medium
     - Each taken into the specification. The NR grid is a statement of
       scope and needs no test.
     - ``subframes`` (CRS vectors), ``stalls``, ``reset_ring``,
       ``reset_core`` with accesses in the first cycle after the reset,
       ``reset_access`` (enables and handshakes under short core resets),
       ``ring``, ``workload``. Insertion and skew script and first placed
       floorplan (hold buffer count) planned.
   * - Neighbours could not follow the switched core clock. A scheduler on
       ``clk_full`` kept sending while the core clock was stopped or
       switched, so REs were lost at a mode change.
     - high
     - Forwarded clock port ``clk_core_out`` from the root of the core tree.
       The schedulers and the IFFT engine clock their port registers from
       it.
     - ``mode_switch`` with the stream sources and the feed sink clocked
       from ``clk_core_out``. The run fails when the sources run on
       ``clk_full``.
   * - After a core reset, symbols went out at wrong times for up to 10 ms.
       The core copy of the frame capture was cleared and no new capture
       came until the next frame start. The rf valid flag could also arrive
       ahead of the new capture.
     - high
     - The core keeps its own time-base valid bit, cleared by the core reset
       and while the rf flag is low, and set only once a capture handshake
       has completed after that. Symbols meanwhile are dropped and counted.
     - ``reset_core`` with due symbols between the reset and the next frame
       start (dropped and counted, none fed or late) and timed releases
       after it, ``reset_rf``
   * - A core reset near a symbol boundary left the two streams one symbol
       apart for good.
     - high
     - Each port hunts for a first beat after reset. At each symbol start the
       merge compares both heads and drops the stale one, the symbol earlier
       in release order, with each head's release time from its own
       context's lead.
     - ``reset_core``, ``align`` with a reset between streams one symbol
       apart and one with LTE held back by its full FIFO, ``realign`` with
       NR resuming after LTE at full rate and with a symbol that NR leaves
       out, ``realign_leads`` with streams in release order over contexts
       whose leads lie more than half a frame apart, symbols left out by
       either stream and two in a row, at full rate
   * - After an rf reset, held symbols went out exactly one frame late and
       were not counted.
     - high
     - While the time base is invalid, waiting symbols are freed and
       arriving symbols dropped, both counted in ``TB_DROP_COUNT``.
     - ``reset_rf``, which runs past the release times of the freed symbols
       in the next frame
   * - The asynchronous assertion of the core reset reached the chip and
       write enables of the context macro and could corrupt the table.
     - high
     - A second, fully synchronous reset copy drives every core flop and
       the macro enables. The asynchronous output only forces the ready and
       valid outputs low and the switch select to full.
     - ``reset_core`` with a table check after the reset, ``reset_access``
       with short core resets swept across context row writes and every row
       read back. Sign-off timing of the macro enable paths planned.
   * - A short core reset made a pending ring access run a second time.
     - medium
     - The core holds a reset flag until the ring node acknowledges it, and
       ignores the request line until it has seen it low. An access is
       performed at most once.
     - ``reset_access`` with single and double short core resets after the
       core performed a ``CONTROL`` write, ``ring``

One point was raised and not taken. A frame number in the tag is not needed,
because the MBSFN patterns here repeat every frame and a time base within the
frame is enough.

The plan of release 1.1 was reviewed in the same way. Four of its findings
are listed below, and each row names the test or run that covers it.

.. list-table:: Review findings, release 1.1
   :header-rows: 1
   :widths: 34 8 34 24

   * - failing case
     - severity
     - fix or reason for none
     - test or run
   * - The input clock gates of both gain stages are enabled by the merge
       choice, not only the select registers. An ECO that kept the 1.0 NR
       gain enable would leave the NR stage gated on a PRB that NR wins by
       priority, and the merge would pass on a stale product.
     - high
     - The changed endpoints are taken from the netlist synthesized from the
       patched RTL. They are every register input and clock-gate enable
       that the new registers reach, both input clock-gate enables included.
     - ``nr_priority`` case with NR winning at PRB 0 and at the boundary
       beat. A merge with the 1.0 NR gain enable fails it with 281 wrong
       feed beats. ``scripts/eco_cone.py`` lists both enables among the
       changed endpoints. The sign-off of 1.1 runs the equivalence check and
       the RTL comparison on the ECO netlist.
   * - Three new scan flops must enter balanced chains without breaking the
       1.0 scan rules. One chain taking all three would be three flops longer
       than the others, and the 1.0 chain list would no longer match the
       netlist.
     - medium
     - Each new flop goes into a chain of its own, next to a flop of its
       clock tree and edge, so chains 6, 8 and 9 hold 653 flops.
       ``scripts/eco_chains.py`` rewrites the chain list from the insertions,
       with the inversion of every later flop in the chain.
     - scan chain check and shift test through all sixteen chains on the
       ECO netlist
   * - Moving the case value on the idle side of the clock switch would
       change the constraints that both releases use, and with them the
       sign-off of 1.0.
     - medium
     - Dropped from 1.1 and left for a later release. ``make signoff``
       checks the rebuilt 1.0 final DEF against the digest of the released
       one (``runs/release_1_0.sha256``) and signs off 1.0 unchanged.
     - digest check and sign-off of 1.0 in ``make signoff``
   * - The 1.0 case generator drew bit 49 as part of the reserved field, so
       the bit is set in many 1.0 context words (3 of the 6 of the conflicts
       case). Under 1.1 those
       cases merge differently, and they could not show that 1.1 with the
       bit clear behaves as 1.0.
     - medium
     - The 1.0 cases are regenerated with the bit clear and every other draw
       unchanged. *gridasm integration notes*, section Changes in 1.1, tells
       software that wrote 1 in bit 49 under 1.0 what it will see.
     - ``make eco-vectors`` compares the feed and counter vectors with the
       committed 1.0 ones, 12 of 12 equal. ``make eco-vectors-negative``
       shows the comparison failing on the conflicts case with the bit as
       1.0 drew it.

The rows above name scripts and targets of release 1.1 (``scripts/eco_cone.py``,
``make eco-vectors``), which are in the release commit tagged v1.1 and no
longer in the sources of 1.2.

The plan of release 1.2 was reviewed in the same way. Its five findings are
listed below with the test or run that covers each.

.. list-table:: Review findings, release 1.2
   :header-rows: 1
   :widths: 34 8 34 24

   * - failing case
     - severity
     - fix or reason for none
     - test or run
   * - No route can reach a feed pin. The abstract blocks M1 to M7 over the
       whole L up to the notch faces, and the 82 feed pins end 0.072 um
       inside the faces, so the strip in front of each pin is blocked on its
       own layer. The kit's technology LEF also leaves out OVERLAP, so a
       reader without it sees the bounding box.
     - high
     - The abstract opens the pin's layer in front of each feed pin (M4 on
       the west face, M5 on the south face), through the strip and one
       wide-metal spacing (0.072 um) wider on each side. The abstract check
       requires exactly these openings. A route trial reads a technology LEF
       with OVERLAP that is written into the build folder at run time.
     - ``make check-handoff-route`` (a gate of ``make handoff``): a stand-in
       IFFT engine in the notch, all 82 feed nets routed, no router
       violation. ``make test-handoff-checks`` shows the abstract check
       failing with the openings closed and with an extra opening, and the
       trial failing on an abstract without the openings.
   * - A spare scan flop stops the flow. Placed before global placement, it
       is taken by the stitch, whose clock trace ends at its tie cell, and
       skipped there it fails the chain check. A dont_touch flop also stops
       the tree builder.
     - high
     - The floorplan reserves the group sites with placement blockages, and
       the spares are put into them after the stitch and fixed. Gates and
       ties are dont_touch and the flop is not. Flops named ``spare_*``
       with clock, scan enable, scan input and data tied and the output
       open are exempt in the scan rule, the stitch and the chain check.
     - chain check and shift test through all sixteen chains of the final
       netlist with 45 spare flops in it. ``make test-scan-checks`` shows
       the chain check failing on a spare whose scan enable is off the tie.
       ``make test-fixed-cells-checks`` shows the final-stage check failing
       on a moved spare and an untied spare input. Sign-off of the layout
       with the spares.
   * - The latch-free hand-off from a falling-edge flop fails the chain
       check, which reported every tree change without a latch, and
       contradicts the scan rule of the specification.
     - medium
     - The scan rule is rewritten. A tree change goes through a lockup latch
       between rising-edge flops, or straight from a falling-edge flop to a
       rising-edge flop, and never from a rising-edge flop to a
       falling-edge flop. The stitch and the chain check follow it.
     - chain check on the 1.2 netlists, and ``make test-scan-checks``
       failing on a latch behind a falling-edge flop. No latch borrows in
       any mode or corner in the flow's reports of the final layout.
   * - The case-value assertion fails in the core-reset run. A core reset
       in steady eco mode forces the select to full while the mode register
       still reads eco, and at power-up both enables are unknown for up to
       three cycles of each clock. The layout constraints would also inherit
       the new case value and hold the eco side off during layout.
     - medium
     - The window starts from the select as it reaches the switch, the reset
       force included, three cycles of each source clock after its last
       change, and after the first settling at power-up. The layout
       constraints unset the new case value as well.
     - the assertion in every bench run, reset runs included, and
       ``make test-switch-case`` failing with the window taken from the
       mode register. ``make check-placed`` reads both sides live under the
       layout constraints and fails on a copy that keeps the eco enable
       output held.
   * - The 1.1 ECO scripts would stay in the sources without their inputs,
       as untested code.
     - low
     - The ECO patches, script and the scripts only it used are removed.
       Releases 1.0 and 1.1 are built from their tags.
     - the README's release table with the commands, and CI on the 1.2
       sources without them

The plan of release 1.3 was reviewed in the same way. Its five findings are listed below with the
test or run that covers each.

.. list-table:: Review findings, release 1.3
   :header-rows: 1
   :widths: 34 8 34 24

   * - failing case
     - severity
     - fix or reason for none
     - test or run
   * - The fixed-cell check fails every correct 1.3 layout. It requires every
       spare input on its group's tie and every spare output open, so each
       used gate and all five pins of the used flop fail, and it compares the
       revision ties' loads with the resynthesized netlist, whose gate names
       differ from those of R26.
     - high
     - The change writes its list of used spares. With that list the check
       holds used spares to place and master only, keeps the tie and
       open-output rule for the rest, and compares the revision ties with the
       synthesized 1.2 netlist, bit 0's loads now on ``u_high``.
     - the check on R27 in ``make eco-fixed-cells-checks``, failing on a copy
       with a used spare back on its tie and on one with bit 0 still on
       ``u_low``
   * - With the 1.3 RTL in the sources, ``make final`` would lay out 1.3 from
       scratch and the 1.2 configuration would sign off that second layout.
       Pointed at the rebuilt R26 instead, its bench and equivalence would
       compare a layout that reads 0x12 with 1.3 sources.
     - high
     - The layout inputs, model, bench and cases stay at 1.2 and keep
       building R26, held to a committed digest. The 1.3 changes are patches
       under ``eco/count_hold/`` applied to a copy, and the 1.3 configuration
       points at the copy.
     - ``make check-release-1-2`` before the change (``make
       test-release-check`` shows it failing on a DEF with one byte
       changed); ``make signoff`` signs off both R26 and R27
   * - A thirteenth bench run fails sign-off's design check, which takes
       twelve runs at most.
     - medium
     - The new cases follow existing runs with ``+then``: ``count_hold``
       after ring, ``hold_edges`` after subframes and ``test_mode`` after
       frame_wrap, so the 1.3 bench keeps twelve runs.
     - sign-off's design and bench checks on the patched bench in ``make
       eco-function`` and in the sign-off of 1.3
   * - Two 1.2 interface rules contradict the new bit. Unused ``CONTROL``
       bits read 0 and ignore writes, so 1.2 software may set bit 1 and
       freeze every counter under 1.3, and a ``CONTROL`` write during a
       drain or switch was held whole, which the hold bit is not.
     - medium
     - Unused ``CONTROL`` bits must be written 0 from 1.3 on. The interface
       and integration notes say what a 1 in bit 1 does to 1.2 software, and
       the held-write row covers the mode bit only.
     - the ``count_hold`` case writes ``CONTROL`` with the hold during a
       change to eco: the two symbols held at the feed are not counted, and
       the change ends before the written mode starts the change back
   * - The scan cut rule allowed a cut behind a synchronizer's first stage,
       which the chain check then fails.
     - low
     - The cut is made between two rising-edge core flops that are no
       synchronizer stage (``u_regs.control_eco`` and
       ``u_regs.counter[6].value[8]``), and the new scan enable load goes on
       ``control_eco``'s scan enable net, 33 of 64 loads.
     - chain check and shift test on the 1.3 netlist; ``make
       eco-scan-checks`` fails a copy with the used flop off the chains

The rows above name scripts and targets of release 1.3 (``eco/count_hold/``, ``make
eco-fixed-cells-checks``, ``make check-release-1-2``), which are in the release commit tagged v1.3
and no longer in the sources of 2.0.

The plan of release 2.0, the 1.25 GHz speed grade, was reviewed in the same way: three findings on
the groundwork, then five on the closure plan that followed the trial. Each is listed below with the
test or run that covers it.

.. list-table:: Review findings, release 2.0
   :header-rows: 1
   :widths: 34 8 34 24

   * - failing case
     - severity
     - fix or reason for none
     - test or run
   * - The testbench fails every run at 0.8 ns. Its core clock pulse check
       fails any phase of ``clk_core_out`` under a fixed 0.499 ns once the
       watch starts, and every full-mode phase is 0.400 ns at 0.8 ns. Locked
       in that form, the bench could never pass at 1.25 GHz.
     - high
     - The groundwork folds 1.3 into the sources and derives every
       period-dependent figure and floor of the bench from the run's
       ``+period_ns``. The pulse floor is half the ``clk_full`` period less
       1 ps. The bench is locked as it lands, before the speed work.
     - every run of the main and control benches on RTL at 1.0 and at 0.8 ns
       in ``make test-bench``; sign-off's design and bench checks of both
       grades
   * - The locked pending list has one row ``*``, so any item, also of the
       1.0 GHz grade, can be listed as pending and the work can land with a
       regression of the standard grade.
     - low
     - No change. Both sign-offs of the 2.0 layout are work in progress until
       the release, and work may land with listed misses. The release bar is
       ``--release`` on both configurations with nothing pending, and 1.3
       stays signed off at its release commit.
     - ``signoff run --release`` of both configurations at the 2.0 release
       (not run yet)
   * - The port-register bound moves with the period. Sign-off holds the
       registers on port paths within the larger of 5% of the period and 30
       ps of the mean core arrival, which is 50 ps at 1.0 GHz and 40 ps at
       0.8 ns. A tree that passes at 1.0 GHz can fail at 1.25 GHz on the same
       layout.
     - low
     - The one layout is held to 40 ps from the mean at every corner, the
       bound of the faster grade, and the tree is balanced to it.
     - the clock tree report's port-register offsets against 40 ps in the
       1.25 GHz trial record; sign-off's clock check of both grades
   * - An added gain register was planned in the wrong unit and at the
       wrong cost. Latency counts from a symbol's last port beat to its
       first feed word, so it would not grow; what moves is ``prb_merge``'s
       three-deep pipe, whose ``busy`` is the mode controller's drain
       condition, so a drain after a lost time base could end with the
       symbol's last beats in flight.
     - high
     - A gain register, if one is needed, is a fourth merge pipe stage with
       ``busy`` over all four and its own load flop and clock gate. None was
       needed: the layout synthesized at 0.8 ns meets it with the RTL of
       1.3, so latency, the merge pipe and ``busy`` are unchanged.
     - R31 with no failing endpoint in the gain multipliers at 0.8 ns
       (*R29 to R31: the layout of release 2.0*); the locked bench's
       mode_switch and rf_edge runs pass at 1.0 and 0.8 ns on the
       unchanged RTL
   * - The 37 to 51 ps by which capture precedes launch was blamed on the
       gain stage's gated branches, but it is on the worst path of every
       unit, so it is most likely derate on the common tree.
     - medium
     - The record breaks one worst path's clock down: 35.5 of its 41.4 ps
       are the late and early derate on the 248 ps that launch and capture
       share, which pessimism removal credits (35.6 ps); the leaf buffers
       differ by 5.9 ps. The tree was not changed.
     - the breakdown of R29's worst path in *R29 to R31: the layout of
       release 2.0*; insertion 304.4 ps by the own clock report, hold
       +9.8 ps at FF in sign-off at both grades
   * - The plan's opening still named registers in the ring registers'
       count path and in the scheduler and CRS paths, against its own
       closure list; a register in the due compare breaks the three-cycle
       ``valid_history`` guard, one in the counter add the ``COUNT_HOLD``
       rule.
     - medium
     - Synthesis and layout at 0.8 ns first, then Vt and sizing, and a
       register only where a report calls for it. No register was added in
       the scheduler, the ring registers or the CRS generator; the
       specification's scheduler and counter rules are unchanged.
     - R31 meets 0.8 ns with the RTL of 1.3; the locked bench's rf_edge and
       hold_edges runs pass at 1.0 and 0.8 ns
   * - The multiplier register was chosen without trying the fix that the
       path points to: R28's final add was a ripple because it was
       synthesized against 1.0 GHz.
     - high
     - Synthesis, placement and repair read the 1.25 GHz full mode. The
       synthesized estimate meets 800 ps (by 1 ps), its latest path is a
       carry-save row of the multiplier, not the final add, and the routed
       layout meets 0.8 ns without an RTL change. Two bounds of the layout's
       own constraints that no mode has held the repair back in R29 and R30
       and were removed.
     - synthesized estimate and placed timing by unit against the trial in
       *R29 to R31: the layout of release 2.0*; sign-off's timing of R31 at
       both grades
   * - The grade asked for no switch output pulse under 400 ps, which the
       root mux's static distortion cannot meet by sizing, and which the
       1.0 GHz grade judges otherwise.
     - medium
     - The criterion is the requirements' one: no short pulse during a
       switch, from the pulse bench and the mode switch run at each period;
       the static distortion is judged by the registers' pulse-width checks
       at both grades; the switch cells are not resized.
     - switch pulse bench at 1.0 and 0.8 ns on seeds 1 to 4 (shortest 500
       and 400 ps, ``make own-checks`` on R31); sign-off's pulse-width items
       (+425.8 ps at 1.0 GHz, +325.8 ps at 1.25 GHz, full mode at SS)

=====================
gridasm specification
=====================

The grid assembler builds the downlink resource grid that the shared IFFT
engine of our LTE/NR baseband SoC transforms. For each antenna-carrier (a
context) and OFDM symbol it takes resource elements (REs) from an LTE and an
NR scheduler, scales each source by the gain of the context, merges the two
PRB by PRB and writes the LTE cell-specific reference signal (CRS) over the
result. It then holds the symbol until its start time against the radio frame
and feeds it to the IFFT, positive-frequency half first. The SoC carries four
copies of the block.

The block is flat, in ASAP7, and runs at 1.0 GHz at the SS corner (0.63 V,
100 C); since release 2.0 the same layout also runs with ``clk_full`` at
1.25 GHz, with the same function, latency and cycle-exact rules (*gridasm
integration notes*, section Speed grades). The design, its top module and its sign-off level are all named
``gridasm``. Everything seen at the ports and registers is given in
*gridasm interface*, and what the SoC must provide in *gridasm integration
notes*. This document describes the design of release 2.0 and derives its
sizes. Release 2.0 has the function of release 1.3, including the counter
hold bit, and is laid out anew from its sources on the outline and floorplan
of 1.2. What earlier releases differ in is given in *gridasm interface*,
section Earlier releases.

Grid and rates
==============

- A context is a 20 MHz LTE carrier of 100 PRBs, so a symbol has 1200
  subcarriers without DC.
- A symbol travels as 600 beats of 64 bits, each carrying two REs of 16-bit I
  and Q, from the lowest subcarrier upward. Words 300 to 599 form the
  positive-frequency half.
- The NR scheduler delivers its REs on the same 100-PRB grid. The NR
  half-subcarrier offset and NR PRBs beyond the 100 of LTE are handled
  outside this block.
- Both streams carry every PRB of a symbol in lockstep. An owned bit on each
  beat tells whether that scheduler owns the PRB.

The block takes one beat from each stream and writes one merged beat per
cycle, and it feeds one beat per cycle. It therefore moves two REs a cycle in
each direction.

.. list-table:: Load against capacity
   :header-rows: 1

   * - mode
     - contexts
     - core clock
     - air load (14 symbols of 1200 REs a ms a context)
     - capacity (2 REs a cycle)
     - share
   * - full
     - 48
     - 1000 MHz
     - 0.806 GRE/s
     - 2.000 GRE/s
     - 40.3%
   * - eco
     - 24
     - 491.52 MHz
     - 0.403 GRE/s
     - 0.983 GRE/s
     - 41.0%

The throughput goal is the rate of the block itself, measured with release
times already past. Ingress and feed must each move at least 1990 REs per
1000 core cycles, which is 99.5% of two REs a cycle.

Units and data flow
===================

.. list-table:: Units
   :header-rows: 1

   * - unit
     - module
     - clock
     - job
     - cells (estimate)
   * - ingress port and FIFO, x2
     - ``ingress_fifo``
     - core
     - port register, four delay stages, FIFO of ``DEPTH`` beats of 80 bits,
       hunting
     - 2 x 2,800
   * - gain stage, x2
     - ``gain_stage``
     - core
     - four 16 x 16 signed multiplies, rounding and saturation, three stages
     - 2 x 3,500
   * - PRB merge
     - ``prb_merge``
     - core
     - alignment check by release order, drops, owner choice per PRB with
       NR priority, conflict count
     - 600
   * - CRS generator
     - ``crs_gen``
     - core
     - Gold sequence, QPSK, frequency shift, port blanking
     - 2,500
   * - symbol buffer
     - ``symbol_buffer``
     - core
     - five slots in twelve banks, writer, reader, read select
     - 3,000
   * - release scheduler
     - ``release_sched``
     - core
     - slot states, release times (symbol start from ``symbol_start``,
       shared with the merge), core time base
     - 3,500
   * - context table
     - ``context_table``
     - core
     - 128 x 64 macro, look-ahead queue, arbitration with the ring
     - 1,000
   * - IFFT feed
     - ``ifft_feed``
     - core
     - skid buffer and output register
     - 1,000
   * - mode control
     - ``mode_ctrl``
     - core
     - drain, switch command, eco limit
     - 300
   * - register block
     - ``ring_regs``, ``revision_tie``
     - core
     - registers, counters, context window, revision ties
     - 3,000
   * - ring node
     - ``ring_node``
     - ``clk_ring``
     - packet receive, forward and answer, handshake to the core
     - 600
   * - radio timer
     - ``rf_timer``
     - ``clk_rf``
     - Gray time count, frame capture, time-base valid flag
     - 300
   * - clock unit
     - ``clock_switch``, ``clock_mux``
     - all
     - glitch-free switch and test muxes from library cells
     - 60
   * - wrappers
     - ``sram_256x64``, ``sram_128x64``, ``clock_gate``, ``sync_cell``,
       ``reset_sync``
     -
     - macros, clock gates and synchronizers
     -

We expected about 28,000 cells from synthesis, and the first synthesis gave
29,693, of which 8,713 are registers. Taps, clock trees and repair add about
10,000 when placed. The fakeram views ask for 50 ps of hold at every
corner, so the 961 macro inputs take another 2,000 to 5,000 hold buffers.
``DEPTH`` (8 to 24, planned 16) is the sizing parameter. It moved about 270
cells a step, and we set it to 24, its largest value, to come nearest the
planned 50,000 placed instances: synthesis then gives 30,507 cells and the
routed layout holds about 46,000 instances with taps (fill not counted). The
planned size is therefore corrected to about 46,000, and nothing is added
to reach 50,000.

A symbol passes these steps:

#. Each ingress port registers the beat, delays it four stages and writes it
   into its FIFO. The delay gives the context read its time.
#. Both FIFOs are popped together, and the two gain stages run in lockstep.
#. The merge checks at each symbol start that both heads belong to the same
   symbol, and then picks the owner of each PRB.
#. The CRS stage replaces the REs at the CRS positions of the cell.
#. The writer stores the beat in the slot of its symbol.
#. Once the symbol is due, the reader reads the slot to the corner register,
   and the feed passes it through the skid buffer and the output register to
   the IFFT port.

Datapath
========

The ingress FIFOs absorb the skew between the two schedulers. Each port hunts
for a first beat after reset and counts 600 beats from it. At a symbol start
the merge compares the two head symbols and, if they differ, drops the stale
one, which is the one earlier in release order: the order of the release
times R, each with its own context's lead, in which the schedulers send. The
order in which the first beats arrived cannot tell it, because under
back-pressure a port takes a first beat when its FIFO has room, not when the
symbol was sent, and the frame positions cannot either, because contexts
whose leads differ by more than half a frame are sent together. Release order
brings the streams back in line after a reset or a slip, at the first symbol
that both still hold. The LTE head's timing word is the look-ahead queue
head; for the NR head's, the merge reads its context's timing word from the
context table in a free cycle. Both release times are then computed in
registered stages, as the release scheduler computes them (one module gives
both the symbol's start in the frame), and the decision comes 7 cycles after
the heads meet at the earliest. Differing heads are rare, so the wait costs
no throughput in line. The tag compare is registered when a first beat
enters the decision stage.

Each gain stage multiplies I and Q of both REs by the gain of its source
(signed Q2.13), rounds to nearest and saturates to 16 bits. The multiply
takes two cycles and the rounding one. The merge takes, PRB by PRB, the
source whose owned bit is set on the first beat of the PRB, and a PRB that
neither source owns is zero. A PRB that both own is a conflict, which is
counted. It goes to NR when the ``nr_priority`` bit of the context is set and
to LTE otherwise. The merge reads the bit from the head of the look-ahead
queue at the first beat of the symbol, as it reads the gains, and keeps a
copy (``nr_priority_held``) for the other PRBs of the symbol. The choice also
drives the input clock-gate enables of the two gain stages.

A context has a set of MBSFN subframes and, within it, a set of PMCH
subframes. The masks decide the data in every subframe type.

- In a normal subframe the CRS generator fills every CRS symbol.
- In an MBSFN subframe it fills only the control symbols (one or two), and
  the remaining symbols carry what the masks select, which is NR for
  spectrum sharing.
- A PMCH subframe is an MBSFN subframe whose region after the control
  symbols carries the LTE PMCH with the extended prefix. It has its own
  symbol count and start times.

The CRS generator writes the own CRS port of the context at its positions and
zero at the positions of the other CRS ports of the cell. The Gold sequence
starts from slot, symbol and cell ID. A constant GF(2) matrix advances the
second m-sequence 1620 steps in one go (the 1600-step offset plus 20 bits for
the 110-PRB reference grid), and the generator then steps two bits per
own-port RE. The clock gate of the generator stays open while it prepares the
next symbol. The exact rules are in *gridasm interface*, sections Gain,
Merge and CRS.

Context look-ahead starts at the LTE port. When it accepts a first beat, the
context table reads both words of that context into a two-entry queue. The
four delay stages and the FIFO give the read and the Gold start enough cycles
before the beat reaches the gain and CRS stages, so symbols follow each other
without a bubble.

Symbol buffer
=============

The buffer consists of twelve ``fakeram_256x64`` banks. Slot ``s`` (0 to 4)
word ``w`` (0 to 599) lies in bank ``w mod 12`` at row ``50 s + w div 12``,
so rows 250 to 255 stay unused. The writer and the reader each keep a bank
counter and a row counter, so no division is needed. Every slot and every
half starts in bank 0.

- The writer stores one word a cycle in arrival order.
- The reader reads words 300 to 599 and then 0 to 299, one bank a cycle.
- A bank is single-ported. When writer and reader want the same bank in one
  cycle, the writer wins and the reader retries in the next cycle. The two
  then stay one bank apart while both stream, so a collision costs at most
  one feed cycle between stalls.
- The read path is one cycle, from the SRAM clock through the twelve-way
  select to the corner register at the inner corner of the L.
- The skid buffer holds four beats, which covers the read round trip with
  ``ifft_ready`` registered. The reader issues a read only with an entry
  reserved, so ``ifft_ready`` can drop in any cycle.
- Idle banks have their chip enable low and their clock gated.

Release scheduler and latency
=============================

Each slot is free, filling, waiting or reading. A symbol takes a free slot at
the merge, and the FIFOs hold and the ingress stalls while none is free. A
slot becomes waiting when the last beat of both streams has been accepted at
the ports. It does not wait for the memory write, because the reader starts
at word 300 and reaches the last words about 300 cycles later, far behind the
writer.

The time base counts ``clk_rf`` cycles. ``rf_timer`` keeps a free-running
24-bit count, publishes it as a registered Gray code and captures the count
at each ``rf_frame_start``. The core synchronizes the Gray count bit by bit
and takes the capture through a toggle handshake. Time within the frame is
the difference, reduced into one frame of F = 1,228,800 cycles (10 ms). The
count keeps running while the core clock stops during a switch.

The release time of a symbol is its start within the frame, from its subframe
and the prefix schedule of its context, less the per-context lead, modulo F.
Every comparison is made modulo the frame. A slot is due when (T - R) mod F
is below F/2, and among due slots the one with the largest distance goes
first. The scheduler grants the next due slot during the last reads of the
current one, so slots follow back to back.

The core keeps its own time-base valid bit. It is cleared by a core reset and
while the synchronized flag of ``rf_timer`` is low, and it is set only once a
capture handshake has completed after that. While it is clear, no slot is
released, waiting slots are freed and counted, and symbols reaching the merge
are dropped and counted. The rules and the start-offset table are in
*gridasm interface*, section Time base and release.

The latency counts from the cycle in which the last beats of both streams are
in the port registers to ``ifft_valid`` with word 300. With the release time
past and no other slot in flight it runs as follows in full mode.

.. list-table:: Latency
   :header-rows: 1

   * - cycle
     - event
   * - 0
     - last beats of both streams in the port registers
   * - 1
     - slot marked waiting, due check against T
   * - 2
     - scheduler grant
   * - 3
     - address of word 300 and chip enable at bank 0
   * - 4
     - read data in the corner register
   * - 5
     - skid buffer entry and output register loaded
   * - 6
     - ``ifft_valid`` with word 300

The target is 6 to 8 cycles after placement and the bound is 12. The spare
cycles are kept for a second read stage across the L or a retimed grant, in
case the placed timing asks for them.

Context table
=============

The ``fakeram7_128x64`` macro holds two words for each of the 48 contexts, a
configuration word (gains, cell ID, CRS shift, port and port count, mute,
NR priority) and a timing word (MBSFN and PMCH masks, control symbols, lead,
CRS amplitude). Rows 96 to 127 are unused.

- The datapath reads both words of a context once a symbol, on two
  consecutive cycles.
- Ring accesses use the free cycles. In a cycle where both want the macro the
  datapath goes first, and a ring access never falls between the two reads
  of one look-ahead.
- When the two head symbols differ, the merge reads the timing word of the NR
  head's context in a cycle that the look-ahead and the ring leave free, so
  ring latency is unchanged.
- A ring write is one 32-bit half at a time. A staging register holds the low
  half until the high half completes the 64-bit row.
- Chip and write enables come from logic reset by the fully synchronous reset
  copy, so the table keeps its contents through a core reset and no
  asynchronous edge reaches the macro pins.

Registers and counters
======================

The register block takes one ring access at a time. It captures the request,
decodes the address in the next cycle and executes the access in the cycle
after that, its execute cycle E. A written register takes the new value at
the end of E. The register map is given in *gridasm interface*, section
Register map.

- ``CONTROL`` holds the target mode in bit 0 and ``COUNT_HOLD`` in bit 1. A
  write sets both bits, and the core reset clears both.
- ``REVISION`` reads 0x20 in release 2.0.

Each of the seven counters has an event register, which takes the events of
one core cycle, and a 32-bit count, which adds them in the next cycle and
stops at all ones. While ``COUNT_HOLD`` is 1 the event registers load 0, so
no counter counts, and the events of a held cycle are never counted later.
The held cycles are the same for all seven counters:

- The first held cycle is E + 1 of the write that sets the bit. The events of
  cycle E of that write are still counted, so a counter may still change in
  E + 1 and is stable from E + 2 on.
- The last held cycle is E of the write that clears the bit. The events of
  the cycle after it are counted.
- A clearing write to a counter while the bit is 1 clears it to 0, and it
  stays 0 until the hold ends.

Clocks and modes
================

.. list-table:: Clocks
   :header-rows: 1

   * - clock
     - source
     - period
     - setup uncertainty (3%)
     - tree
     - domain
   * - ``clk_full``
     - SoC PLL
     - 1000 ps
     - 30 ps
     - core, through the switch
     - core in full mode
   * - ``clk_eco``
     - radio PLL
     - 2034.5 ps
     - 61.1 ps
     - core, through the switch
     - core in eco mode
   * - ``clk_rf``
     - radio PLL
     - 8138 ps
     - 244.2 ps
     - rf
     - ``rf_timer``
   * - ``clk_ring``
     - register ring
     - 10000 ps
     - 300 ps
     - ring
     - ``ring_node``
   * - ``scan_clk``
     - tester
     - 10000 ps
     - 300 ps
     - every tree in shift
     - every flop

Hold uncertainty is 10 ps for every clock. All clocks are asynchronous to each
other. SDC clock names equal the port names, and one generated clock sits on
``clk_core_out``, the forwarded core clock.

The switch is the standard glitch-free form for unrelated sources.

- Each side (full, eco) forms its request from its own select and the
  inverse of the enable of the other side.
- The request passes two rising-edge flops and one falling-edge enable flop on
  its own source clock. These flops are clocked through small test muxes of
  their own, which pick ``scan_clk`` in test mode and stay off the functional
  path.
- Each enable gates its raw source clock with an AND2x2. An OR2x2 joins both
  sides, and a root test mux (AO22x2 with an INVx1 on the select) picks
  ``scan_clk`` when ``test_mode`` is high, so the core tree has one root.
  That root also drives ``clk_core_out``.
- The functional path is therefore the AND, the OR and the root mux.
- The enable of each side returns to the core through a synchronizer, so
  ``mode_ctrl`` knows when the new clock runs.
- ``clk_rf`` and ``clk_ring`` each pass a test mux as well.
- All of it is instantiated library cells, kept from synthesis and sizing.
  The switch flops are scan cells (SDFHx1 rising, SDFLx1 falling) without
  reset. Both have only a QN output, which the logic takes into account.

.. list-table:: Modes
   :header-rows: 1

   * - mode
     - ``test_mode``, ``scan_en``
     - core tree
     - case analysis
   * - full
     - 0, 0
     - ``clk_full``
     - eco enable 0
   * - eco
     - 0, 0
     - ``clk_eco``
     - full enable 0
   * - shift
     - 1, 1
     - ``scan_clk``
     - test muxes select ``scan_clk``

Only the idle side is fixed by case analysis, at the output of its enable
flop (``QN``) as well as at the input of its AND gate, so every load of the
enable sees the side off whatever buffering the layout puts on the net. The
enable flop of the active side stays live, so its AND gate gets a real
clock-gating check and the switch cells get their pulse-width checks in both
functional modes. The layout constraints remove both case values, so that
the layout keeps both sides live.

A case value is a constant, but this one sits inside a running switch, so the
bench asserts it. Three rising edges of each source clock after the select at
the switch (``select_eco``, with its force to full during a core reset) last
changed, and after the switch first settles at power-up, the enable flop of
the idle side must read 0. The check applies with ``test_mode`` and
``scan_en`` low, as the functional modes have them. Outside that window
neither case value holds, and the pulse bench of the switch covers the
interval.

The ring commands a mode change by writing ``CONTROL``. ``mode_ctrl`` stops
the merge at the next symbol boundary and closes each ingress port at its own
next first beat, so a partial symbol of the leading stream waits in its FIFO.
It waits until the merge, the pipeline behind it, every slot and the skid
buffer are empty, then changes the switch select, and reopens the ports once
the switch reports the new clock. The select register runs on the core clock,
which is stopped while the switch changes over, so the select holds still.
Eco mode serves contexts 0 to 23 and drops the others at the merge.

``mode_ctrl`` reads the target only between changes, so of a ``CONTROL``
write during a drain or a switch only the mode bit waits until the change
ends. ``COUNT_HOLD`` takes effect as written, by the rule under Registers and
counters.

Crossings and resets
====================

.. list-table:: Crossings
   :header-rows: 1

   * - from
     - to
     - scheme
   * - ring node
     - register block
     - request and acknowledge handshake with held data
   * - register block
     - ring node
     - acknowledge with the answer held, kept through a core reset
   * - ``rf_timer`` Gray count
     - release scheduler
     - two-flop synchronizer per bit
   * - ``rf_timer`` frame capture
     - release scheduler
     - held data, toggle handshake
   * - ``rf_timer`` time-base valid flag
     - release scheduler
     - two-flop synchronizer
   * - core-reset flag
     - ring node
     - two-flop synchronizer
   * - ring node acknowledge of the flag
     - core
     - two-flop synchronizer
   * - switch select
     - each switch side
     - two rising-edge flops and a falling-edge flop inside the switch
   * - switch enables
     - ``mode_ctrl``
     - two-flop synchronizer
   * - each reset port
     - its domain
     - reset synchronizer

The two-flop synchronizers outside the switch are ``sync_cell`` instances
whose flops are named ``sync_stage1_reg`` and ``sync_stage2_reg``, so the
crossing check and the scan stitching find them by name.

Each domain has its own reset port and a ``reset_sync`` on its own clock. Two
release flops are cleared by the port at once and released on the clock. Two
more flops pass their output on, so the synchronous copy asserts and
releases on the clock and every path into flops and macro pins is timed. The
asynchronous copy is asserted while the release flops are clear or the
synchronous copy is asserted. It therefore asserts with the port and holds
until the synchronous copy has been applied and released, also for a pulse
that holds no clock edge, so no unit shows its outputs while its state is
still from before the reset. ``test_mode`` bypasses both copies.

- Core. The asynchronous copy forces ``lte_ready``, ``nr_ready`` and
  ``ifft_valid`` low, the switch select to full and the core-reset flag to
  the ring. Every other core flop, and the chip and write enables of the
  context macro, use the synchronous copy. The answer of a ring access (read
  data and status) is loaded only by the access and kept through a core
  reset, because the node may take it one ring cycle before it sees the
  reset flag.
- rf. The asynchronous copy clears the time-base valid flag, and the
  synchronous copy the count and the capture.
- Ring. The asynchronous copy forces ``ring_out_valid`` low. The synchronous
  copy drops the packet that the node holds or is receiving and abandons its
  pending access without a phantom transfer.

The switch flops carry no reset. From any power-up state they settle to the
full side within three cycles of each source clock, because the eco request
is 0 while the core reset holds the select at full. A core reset in eco mode
is therefore an ordinary glitch-free switch to full, and the synchronous core
reset then runs on ``clk_full``. Both source clocks must run during a core
reset, and ``clk_eco`` must run while it is selected. What each reset does at
the ports is given in *gridasm interface*, section Resets.

Test and power
==============

Full scan covers every flop except the reset synchronizers, which
``test_mode`` bypasses, and the unused spare flops.

- With ``DEPTH`` = 24 the design has 9,493 scan flops, so the 16 balanced
  chains hold 593 or 594 flops each and a load takes about 5.9 us at 100 MHz.
  The lengths of any two chains differ by at most one flop.
- The ``COUNT_HOLD`` register is an ordinary flop of the register block and
  is stitched with the others. The length of each chain of a layout is
  given in the scan chain table of its hand-off.
- The flops are swapped for scan cells after the floorplan and the chains
  are stitched by location after the first global placement.
- A chain changes clock trees in one of two ways: through a lockup latch
  (DLLx1) between two rising-edge flops, or straight from a falling-edge flop
  to a rising-edge flop, which already gives the next flop half a cycle. A
  change from a rising-edge flop to a falling-edge flop of another tree is
  not allowed, and no lockup latch follows a falling-edge flop. A chain never
  ends on the first stage of a synchronizer.
- Spare flops are exempt. A flop named ``spare_*`` whose clock, scan enable,
  scan input and data are tied and whose output is open is on no chain and
  no clock tree.
- A spare flop that a metal-only change takes into the logic is a functional
  flop. The chain check treats it as one, so it must be on a chain.
- Clock gates are ``ICGx1_ASAP7_75t_R`` behind the ``clock_gate`` wrapper,
  with ``scan_en`` on the test enable.
- Gated groups are the FIFO entries, each gain stage when its source does
  not take the PRB of the beat, the CRS generator outside CRS symbols and
  their preparation, and the idle banks.

Spare cells and revision
========================

Groups of spare cells are spread over the L for a later metal-only change.
They add about 1% to the logic cells. Each group holds two-input NAND and
NOR gates, inverters, an AOI22, an OAI22, a BUFx4, one scan flop and its own
tie cell. Every input is tied through that cell and every output is open.
The groups are placed and fixed after the scan stitch, on sites that the
floorplan keeps free, so they are on no chain. Their share of the
utilization is reported apart.

``REVISION`` reads the release as two hex digits. Each of its eight bits is
a ``revision_tie`` wrapper beside the register block, which holds one tie
cell of each value and drives the read mux from one of them. Synthesis,
placement and repair keep both cells, so a metal-only change can flip a bit
by moving one connection.

In 2.0 each bit of ``REVISION`` reads the tie cell that the RTL names for
0x20. ``COUNT_HOLD`` and the hold of the event registers are logic of the
register block, built by synthesis from its RTL. No spare cell is used, so
every spare stays tied with its output open.

Release 1.3 added ``COUNT_HOLD`` to the 1.2 layout as a metal-only change.
It wired one spare flop and eleven spare gates of the groups near the ring
registers into the logic, joined the flop into scan chain 9 and moved the
load of ``REVISION`` bit 0 to the high tie cell, so that it read 0x13. No
cell was added, moved or removed. Release 2.0 carries the same function in
its sources, and its layout is built from them.

Floorplan
=========

Outline
-------

The outline is an L. Its bounding box is W wide and H tall with W = 1.6 H.
The shared IFFT engine takes the notch, which is the east half of the box
above its lower third. The notch is W/2 by 2H/3, a third of the box, so the
L keeps two thirds of it.

The L is sized for 54% utilization at the start of the layout, counting
cells and macros over the core L.

- Twelve ``fakeram_256x64`` banks of 16.72 x 42.0 um take 12 x 702.24 =
  8,426.9 um2.
- One ``fakeram7_128x64`` of 16.72 x 21.6 um takes 361.2 um2.
- Synthesis with ``DEPTH`` = 24 gives 30,507 cells (10,444 of them
  registers) and 13,790 um2 with the macros, so 5,002 um2 of standard cells.
- The layout swaps each flop outside the reset synchronizers (10,426 of
  them) for its scan twin, which is 0.27 um wider, so 0.0729 um2 larger.
  That adds 760 um2.
- The total is 14,550 um2, and at 54% the core L needs 26,944 um2.

The outline was sized from these figures and is kept. Without the arrival stamps and with the
release-order decision the current sources synthesize to 29,989 cells, 9,644 of them registers
(R33), so the L is used less.

The die is the bounding box, and the core is inset 1.08 um (four rows) from
every die edge and from the notch. The core L is therefore
(W - 2.16)(H - 2.16) - W H / 3. Setting this to 26,944 um2 gives
H = 161.6 um. We round to whole rows and sites and put the inner corner on
both grids:

- H = 162.0 um, which is 200 times 0.81 um, so H/3 = 54.0 um is exactly 200
  rows of 0.27 um.
- W = 1.6 H = 259.2 um, so W/2 = 129.6 um is exactly 2,400 sites of 0.054 um.
- The core L is 257.04 x 159.84 - 129.6 x 108.0 = 41,085.3 - 13,996.8 =
  27,088.5 um2, and the utilization is 14,550 / 27,088 = 53.7%.

The floorplan step sizes some cells on its own first, so the floorplan check
reads 54.4% (14,739 um2). After placement, the clock tree, hold repair and
routing it reads 57.9%.

The plan named about 50,000 placed instances. With every unit and all 13
macros at full size and ``DEPTH`` at 24, its largest value, synthesis gives
about 30,500 cells and the routed layout 45,332 placed instances (40,438
cells, 4,881 taps and 13 macros, fill not counted, layout R24). The planned size is
corrected to about 46,000 placed instances. Nothing is added to the design
to reach a size. The die is frozen at this outline, 259.2 x 162.0 um with the
notch corner at (129.6, 54.0), so its area is 41,990.4 um2.

The inner corner of the L is at (W/2, H/3) = (129.6, 54.0), and the core
corner lies 1.08 um outside the notch at (128.52, 52.92). The die is drawn as
the L itself. The layout database keeps the bounding box and fills the notch
with an obstruction on every layer, which the router spaces as wide metal
(0.072 um on M4 and M5). The feed pins therefore end 0.072 um short of the
notch faces. A first L die with the pins on the faces left a short and an
end-of-line fault at every feed pin, and a box die with the notch blocked
served until the pins were moved in.

Macros
------

Every fakeram has all its signal pins on one edge on M4, read data in the
lowest 18.2 um of that edge in R0. We keep the banks upright, since M4 pins on
a rotated macro would face a horizontal edge, and only mirror them. The banks
stand in facing pairs (banks 2i and 2i + 1) with a channel of 16.54 um
between the pin edges, which holds the bank-side logic, the hold buffers and
the first 2:1 read select. Rows stop 1.08 um short of every macro, so 14.38 um
of tapped rows remain in each channel.

- South row, under the south face of the notch. Six banks on the bottom core
  edge, packed against the east core edge, with read data at the top. The
  backs of neighbouring pairs stand 0.13 um apart. The strip of 8.7 um
  between the row and the notch face holds the feed registers of that face.
- West group, by the west face of the notch. Two columns of three banks with
  the top bank under the top core edge and 2.16 um between stacked banks,
  read data at the bottom. The arm above the corner is only 108 um tall, so
  the group reaches down to y = 30.48 um, below the top of the south row, and
  stands 2.29 um west of it. The corner strip of 23.2 um between the east
  column and the notch face holds the read select, the feed and its pins.
- Bank origins are multiples of 0.432 um in x and 2.16 um in y (site and M5
  pitch, row and M4 pitch), so rows stay whole and every pin lies on an M4
  track. The south row moves up by 0.024 um, because its mirrored pins sit
  half an M4 pitch off the grid.

The gaps between stacked banks, between the backs of pairs and between the
two groups are narrower than the two row halos, so they hold no row and need
no tap.

.. list-table:: Macro placement (um, lower-left corner of the placed macro)
   :header-rows: 1

   * - macro
     - orientation
     - x
     - y
     - pin edge
   * - bank 0
     - MY
     - 55.296
     - 118.80
     - east
   * - bank 1
     - R0
     - 88.560
     - 118.80
     - west
   * - bank 2
     - MY
     - 55.296
     - 74.64
     - east
   * - bank 3
     - R0
     - 88.560
     - 74.64
     - west
   * - bank 4
     - MY
     - 55.296
     - 30.48
     - east
   * - bank 5
     - R0
     - 88.560
     - 30.48
     - west
   * - bank 6
     - R180
     - 107.568
     - 2.184
     - east
   * - bank 7
     - MX
     - 140.832
     - 2.184
     - west
   * - bank 8
     - R180
     - 157.680
     - 2.184
     - east
   * - bank 9
     - MX
     - 190.944
     - 2.184
     - west
   * - bank 10
     - R180
     - 207.792
     - 2.184
     - east
   * - bank 11
     - MX
     - 241.056
     - 2.184
     - west
   * - context table
     - R0
     - 22.032
     - 69.12
     - west

The corner registers of the read path stand at about (135, 51), in the corner
zone above bank 6. The farthest read pin is ``rd_out[63]`` of bank 0 at
(72.0, 137.0), 150 um away (Manhattan), and that of bank 11 at (241.1, 26.0)
is 131 um away. The read select is a 2:1 in each channel, a 3:1 for each
group and a 2:1 at the corner.

The rest of the L is laid out along the data flow.

- The ingress pins are on the west edge. The LTE FIFO sits against its pins
  in the north-west and the NR FIFO in the south-west, with the context macro,
  the register block and the scheduler between them.
- The LTE gain stage sits in the corner strip and the NR gain stage east of
  the NR FIFO, under the west group. The merge and the CRS generator fill the
  middle of the west arm, and the feed sits at the inner corner.
- The radio timer and the ring node sit on the west side, the clock unit by
  its pins on the south edge.
- The cells fill about a third of the area left free by the macros
  (about 7,000 um2 of 18,300 um2 after routing), which leaves room for the
  channels to route.

Pins
----

Pins on vertical edges are on M4 and pins on horizontal edges on M5, each on
a routing track. The feed pins end 0.072 um inside the notch faces.

.. list-table:: Pin placement
   :header-rows: 1

   * - edge
     - pins
     - span (um)
   * - west edge (x = 0)
     - ``nr_*``
     - y 17.4 to 64.1
   * - west edge (x = 0)
     - ``lte_*``
     - y 98.5 to 145.1
   * - notch west face (pins end at x = 129.528)
     - ``ifft_data[63:0]``
     - y 55.0 to 79.2
   * - notch south face (pins end at y = 53.928)
     - ``ifft_valid``, ``ifft_ready``, ``ifft_tag[15:0]``
     - x 130.6 to 137.1
   * - south edge (y = 0)
     - ``ring_out_valid``, ``ring_out[7:0]``, ``ring_in_valid``,
       ``ring_in[7:0]``, ``rst_ring_n``
     - x 65.5 to 74.2
   * - south edge (y = 0)
     - ``clk_ring``, ``clk_core_out``, ``clk_full``, ``clk_eco``,
       ``scan_clk``, ``clk_rf``
     - x 74.7 to 77.1
   * - south edge (y = 0)
     - ``rf_frame_start``, ``rst_rf_n``, ``rst_core_n``, ``test_mode``,
       ``scan_en``
     - x 77.5 to 79.5
   * - south edge (y = 0)
     - ``scan_in[15:0]``
     - x 79.9 to 87.1
   * - south edge (y = 0)
     - ``scan_out[15:0]``
     - x 87.6 to 94.8

The clock pins are centred on x = (W - 2H/3)/2 = 75.6 um. From there the far
corner of the west arm's core, (1.08, 160.92), and the far corner of the south
arm's core, (258.12, 52.92), are both 235.4 um away (Manhattan).

The clock unit (the switch, the test muxes and the forwarded clock's buffer)
is packed into the bottom rows at the clock pins after the first global
placement, since the placer would pull it 25 to 40 um into the die towards
the mode logic. The tree builder grows the core tree from the root test mux
there. The AND, OR and root mux cells that both source clocks pass are the
SLVT twins of the cells that the RTL names, as the insertion budget assumes.

Power grid
----------

.. list-table:: Grid
   :header-rows: 1

   * - layer
     - direction
     - width
     - pitch of a VDD and VSS pair
     - note
   * - M1, M2
     - horizontal
     - 0.018 um
     - one rail on every row edge
     - follow the cell rails
   * - M5
     - vertical
     - 0.12 um
     - 5.4 um over cells, 2.7 um over macros
     - connects to the M4 supply pins of the macros
   * - M6
     - horizontal
     - 0.288 um
     - 5.4 um over cells, 2.7 um over macros
     -
   * - M7
     - vertical
     - 0.544 um
     - 10.8 um
     -
   * - M8
     - horizontal
     - 1.6 um
     - 21.6 um
     -
   * - M9
     - vertical
     - 1.6 um
     - 21.6 um
     - every strap is a supply pin

The straps on M5 to M7 take roughly 5%, 11% and 10% of those signal layers.
Signal routing uses M2 to M7 and nothing above, and the clock tree M4 to M7.

The static drop is at most 3% on each rail, which is 21 mV at the 0.7 V of
the typical corner where it is judged, fed at the M9 pins. Each bank draws
1.5 mW (2.14 mA) on 702 um2, or 3.05 uA/um2, and the context macro 0.6 mW
(0.86 mA). We take 20 mW for the cells until the workload run gives the
figure, which is 1.56 uA/um2 over the 18,300 um2 left free by the macros. The worst point is over a
bank, where a distributed load between two feeds drops r j L^2 / 8.

.. list-table:: Drop over a bank (estimate, sheet resistance from the platform RC settings, 0.4 ohm a square on M8 and M9)
   :header-rows: 1

   * - stage
     - r (ohm/um)
     - j (uA/um)
     - L (um)
     - drop (mV)
   * - M8 between M9 straps
     - 0.25
     - 66
     - 21.6
     - 0.96
   * - M7 between M8 straps
     - 0.74
     - 33
     - 21.6
     - 1.41
   * - M6 between M7 straps
     - 1.32
     - 16.5
     - 10.8
     - 0.32
   * - M5 between M6 straps
     - 3.86
     - 6.6
     - 5.4
     - 0.09
   * - via stacks and macro pins
     -
     -
     -
     - about 0.5
   * - total
     -
     -
     -
     - about 3.3 (0.5%)

This leaves a wide margin for the cell power estimate and for vias lost to
the cut-pitch rules. Sign-off measures the real figure.

Timing budgets at SS
====================

Figures marked (est.) rest on the fakeram Liberty, which has only a typical
view. Sign-off adds 10% of derate on that view.

.. list-table:: Budgets at SS, full mode (1000 ps)
   :header-rows: 1

   * - path
     - budget
   * - SRAM read to corner register
     - 240 ps access (218 ps typical plus 10%, est.), 110 ps select (four
       levels), 100 ps wire over 140 um, 20 ps setup, 30 ps uncertainty and
       40 ps skew, 540 ps in all
   * - writer register to bank inputs
     - 50 ps clock to output, 175 ps wire over about 250 um, 50 ps setup
       (est.), 30 ps uncertainty and 40 ps skew, 345 ps in all
   * - ingress pin to port register
     - 1000 - 450 ps outside leaves 550 ps, less 30 ps uncertainty, 20 ps
       setup and 50 ps for the port register arrival, so 450 ps for the
       input buffer and at most 20 um of wire
   * - feed register to pin
     - 1000 - 400 ps outside leaves 600 ps, less 30 ps uncertainty and 50 ps
       for the register arrival, so 520 ps for clock to output, buffer and at
       most 30 um of wire
   * - core clock insertion
     - 350 ps from either source pin. The routed tree takes about 22 ps in the
       port and its buffer, 66 ps in the AND, OR and root mux (SLVT), 93 ps in
       the trunk, 45 ps in the clock gate and 72 ps in two leaf levels, about
       297 ps at SS with the late derate.
   * - core skew
     - 80 ps. Every port register lies within 50 ps of the mean core arrival
       at each corner.

Eco mode has 2034.5 ps for the same paths and is not critical. The rf and
ring ports have 3.3 ns and 4.0 ns outside budgets against 8.1 ns and 10 ns
periods. Hold closes at SS and FF, and the 50 ps hold of the fakeram (est.)
is met with buffers in the channels. SLVT cells are at most 28% of the cells.

Verification
============

The specification and a Python reference model come first. The model
computes the feed stream, counters and release order from a list of ingress
symbols and context words, and gives the CRS vectors for every subframe
type. The self-checking top-level testbench is written from this
specification and *gridasm interface*, not from the RTL.

.. list-table:: Testbench runs
   :header-rows: 1

   * - run
     - what it drives and checks
   * - ``workload``
     - Sustained full-mode traffic with release times past. It prints
       ``FIGURE ingress_res_per_kcycle`` and ``FIGURE feed_res_per_kcycle``
       and gives the activity for the power analysis.
   * - ``latency``
     - Isolated symbols with release times past. It prints
       ``FIGURE latency_cycles`` as the worst case.
   * - ``mode_switch``
     - Full to eco to full between bursts in under 50,000 core cycles, with
       skewed streams and neighbours on ``clk_core_out``, and no RE lost or
       duplicated.
   * - ``reset_core``, ``reset_rf``, ``reset_ring``
     - Each reset alone in mid-traffic, with an access in the first cycle
       after it ends.
   * - ``frame_wrap``
     - Early, due and late symbols on both sides of a frame start.
   * - ``subframes``
     - Normal, MBSFN and PMCH subframes, one and two control symbols, one,
       two and four CRS ports. The same run then plays the ``hold_edges``
       case, which finds at the ports the cycle from which a setting and a
       clearing write of ``COUNT_HOLD`` take effect.
   * - ``stalls``
     - Feed stalls and bank collisions.
   * - ``conflicts``
     - Mask conflicts, muted, eco-excluded and invalid contexts. The same run
       then plays the ``nr_priority`` case, with both values of the bit back
       to back, a context rewritten while its symbol waits at the merge, and
       conflicts in full and eco mode.
   * - ``ring``
     - Every register, the context window, forwarding, bad addresses and a
       packet arriving while one is held. The same run then plays the
       ``count_hold`` case, with the counters held through traffic, clearing
       writes, an rf reset, a mode change and a core reset.
   * - ``align``
     - Skewed and slipped streams, hunting and the alignment drop.

The switch has a testbench of its own, ``clock_switch_tb``, which measures
every output pulse over many switches with random phases and starts from X
at power-up. Our own scripts cover what sign-off does not measure.

- A scan shift simulation runs a pattern through every chain.
- A short four-state simulation shows that no control output is unknown
  after reset.
- The insertion and skew script measures the core tree from either source
  pin in both functional modes.
- A count gives the SLVT share of the cells.
- A CI check holds the placed design to the floorplan and scan targets
  (utilization, blockages, pin sides, macro orientation, chains, routing
  layers).

Pulse width and clock gating on the switch cells are timed by sign-off in
both functional modes.

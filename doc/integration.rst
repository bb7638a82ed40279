=========================
gridasm integration notes
=========================

The SoC places four copies of ``gridasm`` around the shared IFFT engine, each
serving 48 antenna-carriers. This note lists what the SoC must provide to
each copy and what it gets back. Port rules are given in *gridasm interface*,
and sizes and pin spans in *gridasm specification*, section Floorplan.

Clocks
======

.. list-table:: Clocks to provide
   :header-rows: 1

   * - port
     - frequency
     - source
     - relation
   * - ``clk_full``
     - 1.000 GHz, or 1.25 GHz in the faster part (section Speed grades)
     - SoC PLL
     - asynchronous to all others
   * - ``clk_eco``
     - 491.52 MHz
     - radio PLL
     - treated as asynchronous to ``clk_full``
   * - ``clk_rf``
     - 122.88 MHz
     - radio PLL
     - frame timing, treated as asynchronous
   * - ``clk_ring``
     - 100 MHz
     - register ring
     - asynchronous
   * - ``scan_clk``
     - 100 MHz
     - tester
     - scan shift only

The block assumes no phase relation between any two clocks, although
``clk_eco`` and ``clk_rf`` come from the same PLL. Jitter must stay within the
setup uncertainty, which is 3% of each period.

- ``clk_full`` and ``clk_eco`` must both run during a core reset, because the
  reset switches the core to ``clk_full`` through the glitch-free switch.
- ``clk_eco`` must run for as long as it is selected. If it stops in eco
  mode, the core clock stops with it.
- ``clk_full`` may stop in eco mode. It must run during a core reset and
  before a ``CONTROL`` write that starts a change to full mode.
- ``rf_frame_start`` is a pulse of one ``clk_rf`` cycle at every radio frame
  start, every 1,228,800 ``clk_rf`` cycles. It comes from a register on
  ``clk_rf`` and may take up to 3.3 ns to reach the pin.

Forwarded core clock
====================

``clk_core_out`` carries the core clock from the root of the core tree. It is
``clk_full`` in full mode, ``clk_eco`` in eco mode and ``scan_clk`` in test
mode, and it pauses glitch-free at each mode change. The SoC clocks these
neighbour registers from it, and from nothing else:

- in the LTE scheduler, the registers that drive ``lte_valid``, ``lte_data``
  and ``lte_tag`` and the register that samples ``lte_ready``
- in the NR scheduler, the same registers for the ``nr_*`` ports
- in the IFFT engine, the registers that sample ``ifft_valid``, ``ifft_data``
  and ``ifft_tag`` and the register that drives ``ifft_ready``

Clocked so, the neighbours stop and change speed together with the block, and
no RE is lost at a mode change. The SoC keeps its tree below
``clk_core_out`` short, because the pin already lags the port registers of
the block (see below). The block leaves 45% of the core period
outside for each input path and 40% for each output path (table Port
budgets).

.. list-table:: Latency from the source clock pin to ``clk_core_out`` (layout R24, extracted, 5% derate)
   :header-rows: 1

   * - mode
     - source
     - SS late / early
     - FF late / early
     - mean arrival at the registers, SS / FF
   * - full
     - ``clk_full``
     - 331.4 / 285.0 ps
     - 200.7 / 174.5 ps
     - 263.9 / 164.0 ps
   * - eco
     - ``clk_eco``
     - 331.5 / 284.0 ps
     - 200.4 / 173.8 ps
     - 263.5 / 163.5 ps
   * - shift
     - ``scan_clk``
     - 313.2 / 268.4 ps
     - 190.1 / 164.7 ps
     - 246.7 / 153.9 ps

The figures come from the clock tree report of the project
(``make clocks``) on layout R24. The port registers of the block sit within
11 ps of the mean arrival in the functional modes and 17 ps in shift.

Note that ``clk_core_out`` lags the mean arrival at the registers by about
68 ps at SS and 37 ps at FF, and any tree of the SoC below it adds to that.
A neighbour register clocked so launches late into the input budgets of the
block and captures late from its outputs. The timing views carry the arcs of
``clk_core_out``, so the SoC timing run counts this offset.

Resets
======

Each domain has its own active-low reset, and any order of assertion and
release is allowed. What each reset does alone at the ports is tabled in
*gridasm interface*, section Resets. In short:

- ``rst_core_n`` drops ``lte_ready``, ``nr_ready`` and ``ifft_valid`` at once,
  switches the core to ``clk_full`` and clears the datapath. The context
  table, the rf time base and the ring node keep running, and ring accesses
  are answered ``CORE_RESET``.
- ``rst_rf_n`` makes the time base invalid. Waiting symbols are freed and
  counted, and new ones are dropped until a frame start is captured.
- ``rst_ring_n`` drops the packet that the ring node holds and abandons its
  pending core access. The core and the context table keep running.


- At power-up, assert all three resets, start the clocks and hold
  ``rst_core_n`` low for at least 100 ns with ``clk_full`` and ``clk_eco``
  running.
- The context table holds arbitrary values after power-up and keeps its
  contents through every reset. Write both rows of every context, or set its
  mute bit, before traffic starts.
- After a core reset the block drops every symbol until a frame start has
  been captured after the release, which takes up to 10 ms. ``STATUS`` bit 2
  shows when the time base is valid again.
- After an rf reset the same holds from the first frame start captured after
  the release.
- The ring master waits at least 4 ``clk_ring`` cycles after ``rst_ring_n``
  rises before it sends a packet. A request answered with ``CORE_RESET`` is
  sent again once the core is out of reset. For a context window write both
  halves are sent again, because the core reset clears the staging
  register.

Port budgets
============

Each functional port is timed against the clock of its interface, with the
reference taken at the mean arrival of the registers of that clock. The
budget is the delay left outside the block. The full-mode figures below are those of the 1.0 GHz grade;
the 1.25 GHz grade's follow the table, in Speed grades.

.. list-table:: Port budgets
   :header-rows: 1

   * - ports
     - clock
     - full mode
     - eco mode
     - shift mode
   * - ``lte_*``, ``nr_*`` data and valid, in
     - core clock
     - 450 ps
     - 915 ps
     - 4,000 ps against ``scan_clk``
   * - ``lte_ready``, ``nr_ready``, out
     - core clock
     - 400 ps
     - 814 ps
     - 4,000 ps
   * - ``ifft_valid``, ``ifft_data``, ``ifft_tag``, out
     - core clock
     - 400 ps
     - 814 ps
     - 4,000 ps
   * - ``ifft_ready``, in
     - core clock
     - 450 ps
     - 915 ps
     - 4,000 ps
   * - ``rf_frame_start``, in
     - ``clk_rf``
     - 3,300 ps
     - 3,300 ps
     - 4,000 ps
   * - ``ring_in*``, in, and ``ring_out*``, out
     - ``clk_ring``
     - 4,000 ps
     - 4,000 ps
     - 4,000 ps
   * - ``scan_in*``, ``scan_en``, in, and ``scan_out*``, out
     - ``scan_clk`` in shift
     - one core period, held still
     - one core period, held still
     - 4,000 ps

The minimum delay outside is 0 for every port. Each input is driven by a
``BUFx4_ASAP7_75t_R`` and each output carries 4 fF. The resets are
asynchronous and bounded to one period of their domain up to the
synchronizer.

Speed grades
------------

The same layout serves both parts. The 1.25 GHz grade changes only what depends on the
``clk_full`` period; every other figure above holds at both grades.

.. list-table:: What differs between the grades
   :header-rows: 1

   * - item
     - 1.0 GHz
     - 1.25 GHz
   * - ``clk_full`` period, setup uncertainty
     - 1,000 ps, 30 ps
     - 800 ps, 24 ps
   * - ``lte_*``, ``nr_*`` data and valid, in, full mode
     - 450 ps
     - 360 ps
   * - ``lte_ready``, ``nr_ready``, out, full mode
     - 400 ps
     - 320 ps
   * - ``ifft_valid``, ``ifft_data``, ``ifft_tag``, out, full mode
     - 400 ps
     - 320 ps
   * - ``ifft_ready``, in, full mode
     - 450 ps
     - 360 ps
   * - crossing bounds with ``clk_full`` on one side, and the core reset and scan ports in full mode
     - 1,000 ps
     - 800 ps
   * - port registers from the mean core arrival (sign-off rule, 5% of the period)
     - 50 ps
     - 40 ps
   * - macro power of the requirements (buffer macro, context macro)
     - 1.5 mW, 0.6 mW
     - 1.875 mW, 0.75 mW
   * - constraints and timing views of the hand-off
     - ``constraints/MODE.sdc``, ``gridasm_MODE_CORNER.lib``
     - ``constraints/1g25/MODE.sdc``, ``gridasm_1g25_MODE_CORNER.lib``

Eco and shift mode are the same at both grades, apart from the crossing bounds to ``clk_full``
in eco mode. Latency stays at most 12 core cycles (5 measured) and throughput two REs a cycle
each way at either grade.

Register ring
=============

The ring master keeps one packet on the ring at a time. It sends the next
packet only after the response to the last one, or after a time-out. A packet
that reaches a node while the node holds another one is dropped.

With the ring running from the master through copies 0 to 3 and back to the
master, copy ``i`` is addressed with hop count ``i``. Each further node on
the ring ahead of a copy adds one to its hop count. A response passes the
later copies unchanged. A request with hop count 4 or more passes every copy
and comes back to the master as a request.

.. list-table:: Hop counts
   :header-rows: 1

   * - target
     - hop count
     - copies that forward the request
     - copies that forward the response
   * - copy 0
     - 0
     - none
     - 1, 2, 3
   * - copy 1
     - 1
     - 0
     - 2, 3
   * - copy 2
     - 2
     - 0, 1
     - 3
   * - copy 3
     - 3
     - 0, 1, 2
     - none

The bounds of *gridasm interface*, section Register ring, count from the
edge that samples the last byte of a packet to the edge that launches the
first byte out: at most 4 cycles for a forward and 32 for a response. From
the edge at which a node samples the first byte of a packet to the edge at
which the next stage samples the first byte out, a forward therefore takes
at most 6 + 4 + 1 = 11 cycles and a response at most 6 + 32 + 1 = 39. A round
trip takes at most 3 x 11 + 39 + 7 = 79 cycles plus the stages of the ring
outside the blocks. We suggest a time-out of 128 cycles.

Pins
====

.. list-table:: Pin sides
   :header-rows: 1

   * - edge
     - pins
   * - west edge
     - ``lte_*`` in the north half, ``nr_*`` in the south half, on M4
   * - inner faces of the notch, within 30 um of the corner
     - ``ifft_*``, on M4 on the west face and M5 on the south face, each
       ending 0.072 um inside the face
   * - south edge
     - clocks, ``clk_core_out``, resets, ``rf_frame_start``, ring and test
       ports, on M5, with the clock pins near x = 77.5 um

Notch and abutment
==================

The die is the L: a box of 259.2 x 162.0 um (41,990.4 um2) without its
north-east part above y = 54.0 um and east of x = 129.6 um. The notch is
129.6 x 108.0 um and belongs to the IFFT engine, which abuts the two notch
faces. The block draws no shape in the notch on any layer, and its abstract
gives the L as an overlap outline with no obstruction in the notch.

- Rows and cells stop 1.08 um inside every die edge and both notch faces.
- The feed pins end 0.072 um inside the faces, which is the wide-metal
  spacing of M4 and M5 to the outside of the die. The wires of the SoC cross
  that strip into the pins on the pin's own layer.
- The block routes signals up to M7, so the SoC can route over it on M8 and
  M9 only between the supply straps of the block.

The abstract blocks M1 to M7 over the whole L except in front of each feed
pin, where the pin's own layer is open from the end of the pin to the face:
M4 on the west face and M5 on the south face. Each opening is 0.072 um deep
and 0.168 um across, which is the pin's 0.024 um with 0.072 um on either
side. The technology LEF sets ``USEMINSPACING OBS OFF``, so the router spaces
a wire from an obstruction as from wide metal, 0.072 um on M4 and M5. With
the plain minimum spacing of 0.024 um on either side, every wire into a feed
pin broke that rule twice. No other layer is open, so a wire must reach the
pin in line on its layer, and a via on the way must stand in the notch.

A route trial gates the hand-off. It places the abstract in a small top
with a stand-in for the IFFT engine in the notch, which has one pin facing
each of the 82 feed pins on the same layer, and the router routes the 82
feed nets between them. The top reads a copy of the kit's technology LEF
with the OVERLAP layer defined. The trial fails on a net left unrouted or
open and on any violation in the router's own report. On the current
layout each net is a straight wire on its pin's layer, 15.5 um in all, with
no via and no violation. With the openings closed the same trial leaves 82
shorts, one at each feed pin.

Still open at the feed pins: the trial's DRC is the router's own report, and
no DRC deck has run on a merged GDS of the trial's top. The stand-in abuts
the faces as the IFFT engine will, so the trial does not show routes that
come to the pins from farther away.

Power
=====

The supply pins of the block are its M9 straps, VDD and VSS alternating,
1.6 um wide at a 21.6 um pitch of a pair. The SoC grid feeds the block there.
The block routes signals on M1 to M7 and uses M8 and M9 for its grid.

The static drop inside the block, counted from its M9 pins, is 0.72% of the
supply (5.0 mV) on the worst rail at the full-mode workload power (sign-off
run S8 on layout R24). The budget of the block is 3%, and drops of the levels
add, so the SoC grid keeps its own drop up to the M9 pins within what is left
of its total.

.. list-table:: Power on the workload (TT, extracted wires, layout R24)
   :header-rows: 1

   * - mode
     - total
     - memories
     - clock tree
     - registers
     - logic
   * - full, ``clk_full`` at 1.0 GHz
     - 38.6 mW
     - 26.3 mW
     - 3.3 mW
     - 7.3 mW
     - 1.7 mW
   * - eco, ``clk_eco`` at 491.52 MHz
     - 29.9 mW
     - 23.5 mW
     - 1.7 mW
     - 3.7 mW
     - 1.0 mW

Both figures come from the sign-off power check, on the workload run of the
bench in full mode and, for eco, on the same traffic after a switch to
``clk_eco`` (``+eco=1``). The memory figures come from the fakeram Liberty,
which is typical only, so every figure here is an
estimate. Leakage is 1.7 mW of each total at TT, and several times that at SS.

Scan
====

The block has 16 scan chains, from ``scan_in[i]`` to ``scan_out[i]``,
shifted by ``scan_clk`` at 100 MHz with ``test_mode`` and ``scan_en`` at 1.
``scan_en`` also opens every clock gate. With ``test_mode`` at 1 the three
resets reach the flops directly and must be held inactive during shift. The
chains are balanced, so the lengths of any two differ by at most one flop.
A chain changes clock trees only through a lockup latch or straight from a
falling-edge flop to a rising-edge flop, as given in *gridasm
specification*, section Test and power. The spare flops are on no chain.

The chains are stitched anew for each layout. The hand-off scan table lists
each chain, its pins, its length, its shift cycles, the trees it passes and
its latches, and the SoC test program takes the lengths and the load time
from the table of the release it tests.

On R33, the layout of the current sources, the chains hold 602 flops each
(9,632 in all), so a load takes 602 shift cycles (6.02 us). They pass the
trees as on the 1.2 layout below, with the ``COUNT_HOLD`` register in chain 9.
On R28 and R31, the layouts of the 2.0 sources, they held 652 or 653 flops
(10,436 in all).

On the 1.2 layout the chains hold 652 or 653 flops (10,435 in all), and a
load takes 6.53 us. There chain 0 passes from the rf tree to the core tree
through one lockup latch. Chain 15 passes from the core tree to the ring tree
and on to the full side through two latches, and from the falling-edge full
enable to the eco side without one, so it shifts in 650 cycles. The other
chains stay on the core tree.

Hand-off views
==============

``make handoff`` builds the views from the routed layout into
``build/handoff``, and ``make signoff`` runs it before the sign-off. Nothing
there is committed.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - How it is made
   * - GDS
     - ``gridasm.gds``
     - the merged final layout of the flow, copied unchanged
   * - abstract
     - ``gridasm.lef``
     - the abstract writer gives the pins and the M9 supply pins.
       ``scripts/lef_overlap.py`` draws the L on the OVERLAP layer, blocks the
       L up to M7 but for the strip in front of each feed pin, keeps only the
       supply straps on M8 and M9 and leaves the notch free. The route trial
       (``make check-handoff-route``) must route every feed net to it
   * - timing views
     - ``gridasm_MODE_CORNER.lib`` for full, eco and shift at slow (SS) and
       fast (FF) at 1.0 GHz, and ``gridasm_1g25_MODE_CORNER.lib`` at 1.25 GHz
     - one session for each mode and corner, with that corner's Liberty and
       SPEF and the mode's standalone constraints without
       ``set_driving_cell``; each holds the arcs from the core clock to
       ``clk_core_out``
   * - netlist
     - ``gridasm.v``
     - the final netlist with the scan chains
   * - parasitics
     - ``gridasm_slow.spef``, ``gridasm_fast.spef``, ``gridasm_typical.spef``
     - extracted from the final DEF as sign-off extracts them; ASAP7 has one
       set of extraction rules, so the three files are equal
   * - constraints
     - ``constraints/full.sdc``, ``eco.sdc``, ``shift.sdc`` at 1.0 GHz and the
       same names under ``constraints/1g25/`` at 1.25 GHz
     - each mode in one file that sources nothing, with resolved values and the
       reason comment of every exception; the port references are the
       registers nearest the mean clock arrival at both corners
   * - scan chain table
     - ``gridasm_scan_chains.txt``
     - chain, pins, length, shift cycles, clock trees and lockup latches, from
       the final netlist
   * - placed and routed DEF
     - ``gridasm.def``
     - the final DEF
   * - spare cell table
     - ``gridasm_spare_cells.txt``
     - name, cell and location of each spare cell, by group, from the final
       DEF (495 cells in 45 groups on the 1.2 layout)

Three checks of the project gate the target. No shape of the GDS on any layer
lies in the notch. The OVERLAP outline of the abstract equals the L of the
floorplan, and the abstract is open exactly in front of the feed pins. The
route trial routes all 82 feed nets from a stand-in IFFT engine in the notch
with no router violation. ``make test-handoff-checks`` shows each failing on
bad copies.
The ring register map is in *gridasm interface*, section Register map.

Known limits of the views:

- The OVERLAP layer is commented out in the technology LEF of the kit, so a
  reader of the abstract needs a technology LEF that defines it, or it drops
  the outline and sees the bounding box.
- The timing views of the functional modes leave out the exceptions with
  ``-to`` (the bounds of the scan outputs), which the view writer cannot
  carry, so those paths may read tighter in the views than in the block.
- There is no typical-corner timing view.

Timing through the memories rests on the fakeram Liberty, which has a
typical view only, so those figures in the views are estimates, and each
view says so in its header.

Changes after 2.0
=================

The current sources mend three faults of 2.0 and are laid out as R33. They
are not a release, and ``REVISION`` still reads 0x20.

- A reset pulse that holds no edge of its clock now acts as a longer one. In
  2.0 the ports of its domain (``lte_ready``, ``nr_ready``, ``ifft_valid``,
  ``ring_out_valid`` and the time-base flag) could come back for one cycle
  before the logic behind them was reset.
- After a core reset or a slip of one stream, the merge finds the stale head
  symbol from release order, with each head's release time from its own
  context's lead, instead of the cycle in which its first beat was taken, so
  the streams line up again under any leads and any valid and ready timing.
  For that, the schedulers send their symbols in release order, as given in
  *gridasm interface*, section Transfers; with one lead for all contexts and
  no PMCH subframe that is frame order. Differing heads now cost a read of
  the NR head's timing word, in a cycle that the look-ahead and the ring leave
  free, and the drop starts 7 cycles after the heads meet at the earliest.
- A read raced by a core reset is answered with the register's value and OK,
  or with ``CORE_RESET`` and data 0, never OK with data 0.

The FIFO entries no longer carry an arrival stamp, so the layout has 943
fewer flops and the scan chains are shorter (section Scan). Outline, pins,
macros, floorplan, port budgets and abstract are those of 2.0.

Changes in 2.0
==============

Release 2.0 has the function of 1.3, and ``REVISION`` reads 0x20.
``COUNT_HOLD`` in ``CONTROL`` bit 1 behaves as in 1.3, as given in *gridasm
interface*, sections Register map and Earlier releases. In 2.0 it is part of
the logic that synthesis builds from the sources, rather than wired from
spare cells as in 1.3.

The layout of 2.0 is a new layout built from these sources. Its outline,
pins, pin order, ports, macros and floorplan are those of 1.2 and 1.3, and
so are the outline and openings of the abstract and the port budgets.
Sign-off times full mode with ``clk_full`` at 1.0 GHz, as for the earlier
releases, and the same layout again at 1.25 GHz (section Speed grades). The figures in the sections above come from the layouts they
name, and the sign-off of 2.0 measures timing, static drop and power again
on the new layout.

For the SoC software, 2.0 changes the following:

- ``REVISION`` reads 0x20. Software tells 2.0, 1.3 and 1.2 apart by
  ``REVISION`` (0x20, 0x13 and 0x12).
- ``CONTROL`` and ``COUNT_HOLD`` behave as in 1.3, so software written for
  1.3 runs unchanged. The unused bits of ``CONTROL`` (31:2) must still be
  written 0.

For the SoC test program and the hand-off, 2.0 changes the following:

- The scan chains are stitched anew on the new layout, and the
  ``COUNT_HOLD`` register is stitched as an ordinary flop. The chain lengths
  may differ from the 652 and 653 flops of 1.3. The length of each chain and
  the chain that holds ``COUNT_HOLD`` are given in the scan chain table of
  the 2.0 hand-off.
- The spare cells are all unused again. Every spare stays tied with its
  output open, the spare flops are on no chain, and the spare cell table of
  2.0 marks no spare as used.
- Every view of the hand-off is made from the 2.0 layout, under the names
  and by the steps of the table in Hand-off views, and the same three checks
  gate it. The views of 1.3 and 2.0 must not be mixed.

Release 1.3 is built from its tag, ``v1.3``.

Changes in 1.3
==============

Release 1.3 adds ``COUNT_HOLD``, bit 1 of ``CONTROL``, which stops all seven
event counters while it is 1, and ``REVISION`` reads 0x13. The register is
described in *gridasm interface*, sections Register map and Earlier
releases, and the cycles that the hold covers in *gridasm specification*,
section Registers and counters.

The layout of 1.3 is the 1.2 layout with a metal-only change. Spare cells of
1.2 are wired into the logic, only the touched nets are routed again, and no
cell is added, moved or removed. The outline, pins, pin order, ports,
abstract, power grid, supply pins, constraints and port budgets are those of
1.2. The figures in the sections above come from the layouts they name, and
the sign-off of 1.3 measures timing and power on the changed layout. Its
worst slacks are those of 1.2 (setup +53.1 ps in full mode at SS, hold
+13.3 ps at FF), the power is 38.6 mW in full mode and 29.9 mW in eco mode
(estimates, since the SRAM views are typical only), and the static drop is
0.84%. The change uses one spare flop and eleven spare gates of the three
groups beside the ring registers and routes 34 nets again.
Release 1.2 is built from its tag, ``v1.2``.

For the SoC software, 1.3 changes the following:

- The unused bits of ``CONTROL`` (31:2) must be written 0 from 1.3 on.
- Release 1.2 stored nothing in bit 1 and read it back as 0. Software written
  for 1.2 that writes 1 there freezes every counter under 1.3 until it
  writes the bit 0 again, and reads the bit back as 1.
- Software tells 1.3 from 1.2 by ``REVISION`` (0x13 and 0x12).

The ``COUNT_HOLD`` register is one of the spare flops of 1.2, and in 1.3 it
is on scan chain 9 between two flops of the same clock tree and edge, so no
lockup latch is added. That chain grows from 652 to 653 flops, so 12 chains
hold 652 flops and 4 hold 653 (10,436 in all), and a load still takes 653
shift cycles. The other 44 spare flops stay on no chain. The scan chain
table of 1.3 differs from that of 1.2, and the SoC test program must use the
table of the release it tests.

Every view of the hand-off is made again from the 1.3 layout, under the
names and by the steps of the table in Hand-off views, and the same three
checks gate it. The views of 1.2 and 1.3 must not be mixed. The spare cell
table of 1.3 marks each spare that the change uses. The other spares stay
tied with their outputs open, as in 1.2.

Changes in 1.2
==============

Release 1.2 is a new layout of the design of 1.1 on the same outline and
floorplan. Releases 1.0 and 1.1 are built from their tags, ``v1.0`` and
``v1.1``, and what their ports and registers differ in is given in *gridasm
interface*, section Earlier releases. The views of different releases must
not be mixed.

For the SoC, 1.2 changes the following:

- ``REVISION`` at address 0x0004 reads 0x12. ``ID`` is unchanged, and 1.0
  and 1.1 answer ``BAD_ADDRESS`` at 0x0004, so software reads ``REVISION``
  and takes ``BAD_ADDRESS`` as an earlier release.
- The block carries groups of spare cells for a metal-only change, about 1%
  of its logic cells, with tied inputs and open outputs. They are in the
  final netlist and the DEF of the hand-off, fixed in place. The spare flops
  are named ``spare_*`` and are on no chain, so the scan chain table leaves
  them out. The spare cell table of the hand-off lists every spare with its
  cell and location.
- A scan chain changes clock trees either through a lockup latch between
  rising-edge flops or straight from a falling-edge flop to a rising-edge
  flop, and no lockup latch follows a falling-edge flop. The chains and
  latches of 1.2 therefore differ from those of 1.0 and 1.1, and the SoC
  test program must use the scan chain table of the release it tests.
- The standalone constraints of full and eco mode hold the output of the
  idle side's enable flop at 0 (``u_clock_switch.u_eco_enable/QN`` in full
  mode, ``u_clock_switch.u_full_enable/QN`` in eco mode) as well as the input
  of its gate, so a timing run of the SoC sees the idle side off at every
  load of that net.
- The abstract now opens the feed pins' layer in front of each feed pin.

R26: release 1.2, revision B
============================

Release 1.2 is a new layout, from synthesis to GDS, of release 1.1's function on the outline,
floorplan, grid, clock plan and locked limits of 1.0. We changed the sources and the flow where the
plan of 1.2 asks:

- NR priority is part of the RTL, model, case generator, bench and cases. The 1.1 ECO build left
  the sources; 1.0 and 1.1 are built from their tags.
- ``REVISION`` at 0x0004 reads 0x12, each bit from its own pair of tie cells
  (``u_regs.u_revision_N.u_high`` and ``u_low``), kept from synthesis to the final layout and
  placed as one fixed strip beside the ring registers.
- 45 groups of spare cells are reserved at the floorplan and filled after the scan stitch.
- A scan chain leaves a falling-edge flop for another tree without a lockup latch, so no latch
  follows a falling edge.
- Each functional mode holds the idle switch side's enable flop output at 0 as well as its gate
  input, and the layout constraints free both.
- The abstract opens the pin's layer in front of each feed pin, and a top-level route trial of the
  feed nets gates the hand-off.

R26 was built at 35b814c with ``make final handoff`` (8 threads, 5.1 minutes from the RTL to the
hand-off views). The commits after it change benches, documents and records only; the layout
inputs (``rtl``, ``constraints``, ``flow``, ``scripts``, ``tools``, ``Makefile``) are unchanged
up to the release commit.

Layout figures
--------------

Figures from the flow and the project's scripts on each layout; sign-off figures from S15 and
S16 for R26 and from S11 and S10 for R25 and R24.

.. list-table::
   :header-rows: 1

   * - Figure
     - R24 (1.0)
     - R25 (1.1)
     - R26 (1.2)
   * - placed cells (without taps and fill)
     - 40,438
     - 40,450
     - 41,449 (495 of them spare cells)
   * - synthesized cells
     - 30,494
     - 30,474 (the ECO's own synthesis)
     - 30,593
   * - standard-cell area
     - 6,806.7 um2
     - 6,808.6 um2
     - 6,920.6 um2
   * - utilization of the L at the floorplan / routed
     - 54.4% / 57.6%
     - the same
     - 54.5% / 57.8% (54.7% / 58.0% with the spare cells)
   * - SLVT share
     - 5.66%
     - 5.65%
     - 5.27%
   * - core skew, SS / FF
     - 61.8 / 34.9 ps
     - the same
     - 60.6 / 32.9 ps
   * - core insertion from clk_full / clk_eco, SS
     - 307.0 / 307.1 ps
     - the same
     - 307.2 / 306.8 ps
   * - port registers from mean arrival
     - 10.8 ps
     - 10.8 ps
     - 13.8 ps
   * - wire length, vias
     - 272,955 um
     - n/a
     - 271,746 um, 380,500 vias
   * - router and DRC markers
     - 0 / 0
     - 0 / 0
     - 0 / 0
   * - static IR drop
     - 0.72%
     - 0.72%
     - 0.84%
   * - power, full / eco workload (TT, estimate)
     - 38.6 / 29.9 mW
     - 38.6 / 29.9 mW
     - 38.6 / 29.9 mW

Timing
------

Sign-off's worst slack in each mode and corner on R26 (S15, and the same in S16; extracted, 3% setup uncertainty in
full mode, 10 ps hold uncertainty). The setup figure of every mode is now an edge-triggered path:
on R24 and R25 sign-off read 0.0 ns in every mode, at the lockup latch behind the falling-edge full
enable, which borrowed 135.5 ps at SS.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Setup path
     - Hold
     - Hold path
   * - full SS
     - +53.1 ps
     - ``u_nr_gain.multiplier[0].sum_reg[5]`` to ``result_reg[4]``
     - +33.9 ps
     - ``u_nr_gain.multiplier[3].carry_reg[14]`` to ``u_nr_gain.sample_reg[13]/SI``
   * - full FF
     - +362.3 ps
     - ``ifft_ready`` to ``u_feed.skid_count[1]``
     - +13.2 ps
     - ``ifft_ready`` to ``u_feed.skid_count[2]``
   * - eco SS
     - +331.7 ps
     - ``u_clock_switch.u_full_sync2`` to ``u_full_enable/D``
     - +33.9 ps
     - as full SS
   * - eco FF
     - +403.3 ps
     - as eco SS
     - +12.9 ps
     - ``ifft_ready`` to ``u_feed.skid_count[2]``
   * - shift SS
     - +461.8 ps
     - ``u_clock_switch.u_eco_enable`` to ``scan_out[15]``; the worst register path is
       ``scan_lockup_15_467`` to ``u_ring.out_valid_reg/SI``, +4,388.4 ps
     - +33.9 ps
     - as full SS
   * - shift FF
     - +610.0 ps
     - as shift SS
     - +13.3 ps
     - ``u_lte_fifo.entry[4].beat_reg[41]`` to ``entry[0].beat_reg[41]/SI``

The flow's own report of the final stage gives +38.3 ps for full SS with the same path (it reads the
layout tool's extraction; sign-off extracts on its own). Gating checks on the switch gates are
+313.3 / +103.4 ps (full gate, full SS) and +776.2 / +125.5 ps (eco gate, eco SS), and the
register pulse-width slack is at least +427.3 ps. The switch cells' output pulses are at least
475.9 ps high or low of 500 (root mux, full SS), with no Liberty limit to give a slack.

Latches
-------

.. code-block:: text

   R24/R25  chain 0   scan_lockup (rf to core)
            chain 15  scan_lockup (core to ring), (ring to full), (full enable, falling, to eco)
   R26      chain 0   scan_lockup_0_76 (rf to core)
            chain 15  scan_lockup_15_467 (core to ring), scan_lockup_15_647 (ring to full);
                      u_clock_switch.u_full_enable (falling) hands to the eco side directly

Each of the three latches follows a rising-edge flop and opens on the low phase of its clock, after
the bit has settled: every "actual time borrow" line in the flow's reports of stages 3 to 6 reads
0.0, in every mode at both corners, and sign-off's setup figures are those of the edge-triggered
paths above. The chain check passes on
``scan_stitched.v`` and ``6_final.v`` (16 chains of 652 or 653 flops, 10,435 flops, 3 latches), and
the shift test passes through all 16 chains of the final netlist.

Switch status synchronizer
--------------------------

In S15's crossing search, no crossing reaches ``u_mode.u_switch_sync`` in full or eco mode
(``crossings.tsv`` has no row for it; 161 crossings in all, 14 of 14 items pass). In eco mode the
full enable flop's output is now a constant by case analysis, so none of its loads sees it change
whatever buffer the layout puts on the net; on R24 the same result rested on the held gate input
reaching the synchronizer through a shared buffer. ``make check-placed`` reads the idle side held
at both pins in each functional mode and both sides live under the layout constraints.

Spare cells and revision ties
-----------------------------

45 groups of 11 cells (a TIELOx1, two each of NAND2x1, NOR2x1 and INVx1, one each of AOI22x1,
OAI22x1 and BUFx4, and an SDFHx1 named ``spare_NN_flop``), each one row high and 4.59 um wide: 495
cells, 1.21% of the 40,954 logic cells and 56 um2, 0.21 points of the L. 29 groups sit on a 30 um
grid over the L (a grid point over an SRAM bank moves to the nearest free strip within half a
pitch; one point in the south arm found none), and 16 more at a quarter pitch around the merge,
the feed registers, the scheduler and the ring registers, whose positions come from the placement
of the layout before. ``make spare-table`` and the hand-off's ``gridasm_spare_cells.txt`` list
them.

The floorplan blocks each group's site; after the scan stitch each blockage is replaced by its
group, placed FIRM. Gates, ties and tie nets are dont_touch, the flops are not, and no later stage
moved or removed any of them: the final stage's fixed-cell check finds all 495 at their places,
every input on the group's tie and every output open, and the 16 revision ties unmoved, the 8 used
ones driving the read logic directly.

Route trial
-----------

The abstract opens M4 in front of the 64 west-face pins and M5 in front of the 18 south-face pins,
0.072 um deep and 0.168 um across (the pin and 0.072 um on each side, the wide-metal spacing that
the router keeps from an obstruction). The trial places the abstract and a stand-in IFFT engine in
the notch, with the kit's technology LEF plus OVERLAP written into the build folder, and routes the
82 feed nets: 82 of 82 routed, 15.5 um of wire, no via, 0 router violations, under a second of
routing. On the abstract without the openings the trial fails with 82 shorts.

Function
--------

The function checks of 1.2 (``make check`` at 788da9f, and S16): all twelve runs of the main bench
and both control runs pass; coverage is 97.4% of lines and 96.4% of branches with the main bench
alone (97.9% and 96.9% with the control bench); the sign-off draw catches 29 of 30 mutants and 16
of 20 in control logic with the main bench alone (30 of 30 and 16 of 20 with both). The four
control survivors are those argued for 1.0 and 1.1 in *gridasm verification notes*. In every run
of ``make test-bench`` the switch check found the idle enable at 0 throughout its windows (for
example 38,189 clk_full and 18,774 clk_eco edges in three windows of the reset_core run), and
``make test-switch-case`` shows it failing on the full enable 7 ns after the core reset when the
window is taken from the mode register. The ring run reads ``REVISION`` as 0x12 before and after
a write, with the value from the model.

The probes with other draws, before the new tests (at 5cb9fc4, on the RTL of 1.2) and after them
(at 788da9f):

.. list-table::
   :header-rows: 1

   * - Draw
     - Before, main bench / both benches
     - After, main bench / both benches
   * - default, all modules
     - 29 / 30 of 30
     - 29 / 30 of 30
   * - default, control logic
     - 16 / 16 of 20
     - 16 / 16 of 20
   * - seed 2, all modules
     - 17 / 18 of 30
     - 23 / 25 of 30 (FAIL, 26 needed)
   * - seed 2, control logic
     - 14 / 14 of 20
     - 17 / 17 of 20
   * - seed 3, all modules
     - 21 / 23 of 30
     - 25 / 28 of 30
   * - seed 3, control logic
     - 18 / 18 of 20
     - 18 / 19 of 20

Seven tests answer the reachable survivors: the cases ``order``, ``rf_edge``, ``drop_switch`` and
``fifo_entries`` (each after a run's first case), checks of the counters' clearing writes and of a
held ring packet, and a check that the feed data holds while ``ifft_valid`` is low. The control
bench gained a capture-mode check after the shift. Each survivor left is argued in *gridasm
verification notes*, section Release 1.2 mutant probes; two are listed there as weaknesses (seed
2, 104: a look-ahead pointer that costs a cycle a symbol, 1996 REs a kcycle and a latency of 6,
within the targets; seed 3, 5: the late counter's saturation after 2^32 late symbols). Seven probe
mutants in test mode and core-reset handling are caught by the control bench only, because the
main bench never sets ``test_mode``.

Release runs
------------

``make signoff`` from a clean checkout at the release commit 2e666bc (S17, 24.3 minutes) rebuilt
R26 with a final DEF and netlist equal to those that S16 judged (DEF sha256 140db96d...), gave
``SIGNOFF PASS gridasm: 29 passed``, the record check against S16 among them, and every own script
passed: the switch pulse bench, the reset X check, the SLVT share, the floorplan check, the clock
tree report, the fixed-cell check with its three bad copies, and the shift test through all 16
chains of the final netlist. The release run ``signoff run signoff/gridasm.toml --release`` on that
build (S18) passed, 29 checks, with nothing pending. CI from a clean clone at 2e666bc with an empty
HOME passed in 15.3 minutes.

What failed on the way
----------------------

- Openings one minimum spacing (0.024 um) wider than the pin gave every feed route two spacing
  violations (164 with the block's openings alone), because the technology LEF spaces wires from
  an obstruction as wide metal. The openings use 0.072 um.
- The first shift test of the netlist with spares failed to compile: a spare tie's net had the
  name of its instance. The nets are now ``spare_NN_tied``.
- The switch case-value check first went into sign-off's bench as well, where sign-off's design
  check refused a bench that reaches inside the design (2 places). It now runs in every run of
  ``make test-bench`` and CI, and sign-off's bench runs build without it.
- One chain-check test ran without ``THREADS=4`` and so rebuilt synthesis to placement at 8
  threads; nothing else changed.

Not checked: no DRC deck ran on a merged GDS of the trial's top, and no antenna check, since the
kit has no antenna rules.

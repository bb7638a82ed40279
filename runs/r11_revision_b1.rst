R27: release 1.3, revision B1, a metal-only change on R26
=========================================================

Release 1.3 adds ``COUNT_HOLD`` in ``CONTROL`` bit 1 and reads ``REVISION`` as 0x13. We made the
change in the metal layers of the released 1.2 layout R26: ``make`` rebuilds R26 from the 1.2
sources, ``check-release-1-2`` holds its final DEF and netlist to the digests of the released build
(``runs/release_1_2.sha256``, from the build of S17 at 2e666bc), and ``eco/count_hold/eco.tcl``
then wires spare cells and one revision tie into the routed database. The RTL, model, cases and
bench of 1.3 are patches under ``eco/count_hold/`` applied to a copy in the build folder. R27 is the
result, built at fdeb9e7 (8 threads; the change, its final stage and the GDS take 45 seconds on
top of R26).

The change
----------

The script is a list of pin moves. Each names a pin and the net it moves to; both the old and the
new net lose their wires. After the moves it destroys the wires of the touched nets between
``global_route -start_incremental`` and ``-end_incremental`` and runs ``detailed_route``. It then
compares every cell's master, place and orientation with the start database and stops on any
difference.

- ``COUNT_HOLD`` register: ``spare_06_flop`` takes ``clknet_leaf_137__11275_``, the clock net of
  ``u_regs.control_eco``, which shares its write enable. Its next state is that of the mode
  register with the written bit 1: an OAI22 selects between the written value and the held one on
  the mode register's load enable (which already holds the core reset), and a NAND2 clears the
  written value in reset.
- Event registers: the reset input of the eight live event registers' D gates moves from the
  buffered core reset to a new net, reset or hold (a NAND2 of the inverted reset and the flop's
  QN), and the AND-type gates of ``counter_amount[4]`` take its inverse. A held cycle's events
  therefore never reach a counter, and a clearing write loads the event register's 0.
- Read path: a CONTROL read in the execute cycle returns the hold bit. The answer register's load
  mux of bit 1 keeps its OAI22; its new-value input takes the old new value ORed with
  ``read_select == 1`` and execute and the hold bit (five gates).
- ``REVISION`` bit 0: the B pin of ``_34233_`` moves from ``u_regs.u_revision_0.u_low`` to
  ``u_high``. No tie moves.
- Scan: ``spare_06_flop`` goes into chain 9 right behind ``u_regs.control_eco`` and ahead of
  ``u_regs.counter[6].value[8]``, both rising-edge core flops and neither a synchronizer stage. Its
  scan enable is ``net1791``, the scan enable net of ``control_eco``, which now has 33 loads
  (the chain check's limit is 64). Chain 9 goes from 652 to 653 flops; the chains hold 652 or 653.

Used spares
-----------

The list is written by the script (``used_spares.txt`` in the results) and read by the fixed-cell
check, the chain check and the hand-off's spare cell table.

.. list-table::
   :header-rows: 1

   * - Spare
     - Cell
     - Place (um)
     - Function
   * - ``spare_06_flop``
     - SDFHx1
     - 17.010, 75.870
     - ``COUNT_HOLD`` register, chain 9 behind ``u_regs.control_eco``
   * - ``spare_06_nand2_1``
     - NAND2x1
     - 13.932, 75.870
     - written bit 1 and not reset, inverted
   * - ``spare_06_oai22_1``
     - OAI22x1
     - 16.092, 75.870
     - next state: written value on the load enable, else held
   * - ``spare_06_nand2_2``
     - NAND2x1
     - 14.256, 75.870
     - event registers blocked: reset or hold
   * - ``spare_06_inv_1``
     - INVx1
     - 15.228, 75.870
     - event registers enabled: neither reset nor hold
   * - ``spare_09_nand2_1``
     - NAND2x1
     - 16.416, 77.220
     - CONTROL select: ``read_select`` bit 1 or 2
   * - ``spare_09_nand2_2``
     - NAND2x1
     - 16.740, 77.220
     - CONTROL select: bit 3 or not bit 0
   * - ``spare_09_nor2_1``
     - NOR2x1
     - 17.064, 77.220
     - CONTROL select: ``read_select == 1``
   * - ``spare_00_nand2_1``
     - NAND2x1
     - 2.376, 77.220
     - CONTROL read in the execute cycle, inverted
   * - ``spare_06_nor2_1``
     - NOR2x1
     - 14.580, 75.870
     - read data bit 1: hold bit on a CONTROL read
   * - ``spare_09_inv_1``
     - INVx1
     - 17.712, 77.220
     - read data bit 1: new value of the other sources
   * - ``spare_09_nor2_2``
     - NOR2x1
     - 17.388, 77.220
     - read data bit 1: new value with the hold bit, inverted

Twelve of the 495 spare cells are used, from groups 00, 06 and 09 beside the ring registers; no
buffer or inverter was needed for timing. The other 483 stay on their ties with open outputs.

Rewired pins and rerouted nets
------------------------------

50 pin moves, 34 nets touched: 12 new nets, the three group ties, the two revision tie nets, the
four buffered reset nets that the event register gates leave (``net2031``, ``net2038``,
``net2042``, ``net2053``), the clock leaf, the scan enable net, the chain link ``_10312_`` and the
nets of the load enable and its inverse, written bit 1, the inverted reset, the execute decode, the four read selects and the old new value of bit 1.
The router left no violation (three optimization passes, 2 markers, then 0). Sign-off's frozen
check reports 34 nets rerouted, so the router rerouted no net that the script did not touch.
``make eco-wire-checks`` (``scripts/check_untouched_wires.py``, added after the release commit
and run on S25's build) names them: the nets whose DEF statements differ between R26 and R27 are
exactly the 34 touched nets that ``eco.rpt`` gives, the other 43,152 nets keep their connections
and wires byte for byte, and the power nets are unchanged. It fails on a copy with the first point
of an untouched net's route moved 36 units and on one with a power stripe moved.

.. code-block:: text

   frozen   PASS  5 of 5 items (ports, pins, pin_order, outline, base_layers)
   figures  cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 34
   equiv    PASS  6 of 6 items, registers paired with the resynthesized 1.3 RTL (spare_06_flop
                  with u_regs.count_hold), compared with scan_en = 0

Timing
------

Sign-off's worst slack per mode and corner (extracted, 3% setup uncertainty in full mode, 10 ps
hold uncertainty), R26 from S15 and R27 from the partial run "R27 partial" and S19:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup R26
     - Setup R27
     - Hold R26
     - Hold R27
   * - full SS
     - +53.1 ps
     - +53.1 ps
     - +33.9 ps
     - +33.9 ps
   * - full FF
     - +362.3 ps
     - +363.2 ps
     - +13.2 ps
     - +13.3 ps
   * - eco SS
     - +331.7 ps
     - +331.7 ps
     - +33.9 ps
     - +33.9 ps
   * - eco FF
     - +403.3 ps
     - +403.3 ps
     - +12.9 ps
     - +13.3 ps
   * - shift SS
     - +461.8 ps
     - +461.8 ps
     - +33.9 ps
     - +33.9 ps
   * - shift FF
     - +610.0 ps
     - +609.5 ps
     - +13.3 ps
     - +13.3 ps

The worst paths of every mode are those of R26 (``runs/r10_revision_b.rst``). No latch borrows.
The flow's endpoint report (``6_final_endpoints_MODE_CORNER.rpt``) gives the slack of the 305
register and macro inputs within four gates of a touched net. The worst of them:

.. code-block:: text

   full SS   setup +130.1  u_lte_fifo.queued[4]/D (behind a buffered reset net that lost loads)
             setup +249.6  u_regs.counter_amount[4][0]/D, the worst event register
             setup +272.7  u_regs.ring_read_data[1]/D
             setup +455.3  spare_06_flop/D
   full FF   hold  +24.7   u_context.u_sram.u_macro/we_in
             hold  +28.1   spare_06_flop/SI, the new scan link from u_regs.control_eco
             hold  +34.9   u_regs.counter[6].value[8]/SI, the link from spare_06_flop
             hold  +42.7   spare_06_flop/D

Clock
-----

``spare_06_flop`` is the 25th sink of ``clknet_leaf_137__11275_``. Its arrival is the latest on
that leaf and inside the tree's range, so the own clock report gives the figures of R26:

.. code-block:: text

   full SS   spare_06_flop/CLK 289.0 ps, leaf sinks 287.6 to 289.0; insertion 307.2, skew 60.6
   eco SS    288.6 ps, leaf 287.2 to 288.6;                        insertion 306.8, skew 60.6
   full FF   182.7 ps, leaf 181.2 to 182.7;                        insertion 189.1, skew 32.9

Port offsets are 13.8 ps (full and eco SS) and 13.5 ps (shift), as on R26.

Own scripts on R27
------------------

- Chain check: 16 chains of 652 or 653 flops, 10,436 flops, 3 latches, 44 spare flops outside the
  chains and one used spare flop on them. ``make eco-scan-checks`` shows it failing on a copy with
  ``spare_06_flop`` taken out of chain 9.
- Shift test through all 16 chains of the 1.3 netlist: passed, chain 9 returns after 653 cycles.
- Fixed-cell check with the used-spare list: passed; bit 0 from ``u_low`` to ``u_high``, compared
  with the synthesized 1.2 netlist. ``make eco-fixed-cells-checks`` shows it failing on a copy
  with a used spare back on its tie and on one with bit 0 still on ``u_low`` (and on the three bad
  copies of 1.2).
- SLVT share 5.27%; floorplan check passes, utilization of the L 57.8% routed, 58.0% with the
  spares (the same cells as R26).
- Hand-off: notch, abstract (the 82 feed pin openings of 1.2) and the route trial (82 of 82 feed
  nets, no violation) pass; the spare cell table marks the twelve used spares.
- Equivalence in two steps (see below): in the second step the prover leaves out 61,836 cells of
  R27's netlist, which are its fill and decap cells exactly (counted in the job's input of S25).
- Release digest: ``runs/release_1_3.sha256`` holds R27's final DEF and netlist from S25's build,
  and ``make signoff`` ends with ``check-release-1-3``, which fails with R26's DEF in R27's place.
  S21 and S23 compared R27 between builds on one machine and recorded no digest; S25 ran on
  another machine, from the same layout inputs, and rebuilt R26 equal to its 1.2 digests.
- S26, ``make signoff`` from a clean checkout at e828386 with both added checks, ended with exit 0
  in 63 minutes: both sign-offs PASS, R26 and R27 equal to their digests, the untouched-wire check
  and its two bad copies, the R27 digest check and its bad copy, and every other own script as
  before. S27, ``--release`` on S26's build, passed with nothing pending.

What failed on the way
----------------------

- The first run stopped at the first pin move (ODB-0372): the group ties are dont_touch nets. The
  script now releases a dont_touch net for the edit alone and sets it again, and takes dont_touch
  off each used spare.
- The first equivalence run of the change failed on ``u_regs.ring_read_data[0]``, and the project's
  own equivalence check was inconclusive. The make rule gave the equivalence target the ECO's
  synthesis folder as a target variable, which make passed down to the prerequisites: the 1.2
  synthesis ran again into the ECO's folder, so the reference read ``REVISION`` as 0x12. We first
  took the failure for synthesis having built the read mux for a tie of 0 and added an exact
  REVISION decode (two spare gates). A random evaluation of the register's input cone over all 16
  read selects in the execute state, against the rightly resynthesized netlist, found the plain
  tie move correct and R26 different only at ``read_select == 4``. The decode was taken out, and
  the equivalence check now runs in a make of its own. R26 was not changed by the stray run: its
  final DEF and netlist still matched the digests.

- The project's own equivalence check (``make eco-equivalence``, the prover that CI runs on the
  placed 1.2 netlist) ended undecided on R27 against the patched RTL (exit 2, "no relation between
  the registers was found", 6,300 registers of the reference left unknown), with the hints of the
  1.3 synthesis, with those of the 1.2 synthesis (6.5 minutes each) and with none (8.8 minutes).
  The same check proves R26's final netlist equal to the 1.2 RTL. Sign-off's equivalence check and
  its RTL check passed, but ``make eco-own-checks`` failed on this step, so ``make signoff`` ended
  with a failure in S21. Cause: the prover's hints are the stages of a synthesis, and it proves a
  layout through the last of them by net names. R26 keeps the names of the 1.2 synthesis; R27 is
  R26 changed by hand, so its names match neither synthesis, and in one step the prover finds no
  relation. The check now takes two steps, each of which must pass: the patched RTL against its
  synthesized netlist with that synthesis's stages as hints (10 s), then that netlist against
  R27's netlist gate for gate (10 s). Both passed on R27 (the working build, whose final DEF and netlist equal S21's; exit 0, the prover's
  certificate accepted; tools/README.rst has the settings). ``make test-eco-equivalence`` shows the
  second step failing on a copy of R27's netlist whose REVISION bit 0 is back on its low tie: the
  prover names ``u_regs.ring_read_data[0]`` as the point that differs and ``u_revision_0.u_low``
  as the cell to mend, but ends with exit 2, since no trace from reset reaches a read of REVISION
  within its search (6.5 minutes). A real difference of this kind therefore fails the check as
  undecided, not as a difference; either way it fails. The one-step job, which CI and the 1.2
  flow run, still proves R26's placed netlist against the 1.2 RTL (1 minute).
- S23, ``make signoff`` from a clean checkout at 0d4d0a0, the commit of the two-step check and
  the empty ``signoff/pending``, ended with exit 0 in 68 minutes: R26 equal to its digests,
  ``SIGNOFF PASS gridasm: 29 passed``, R27's final DEF and netlist equal to S21's,
  ``SIGNOFF PASS gridasm-count_hold: 30 passed``, and every own script on both layouts, the
  equivalence check of R27 in two steps and its bad copy among them. S24, ``--release`` on that
  build, gave ``SIGNOFF PASS gridasm-count_hold: 30 passed`` with nothing pending. 0d4d0a0 is the
  release commit of 1.3 and carries tag v1.3; f4a4738, where ``make signoff`` failed on the
  undecided check (S21), is not a release.
- S20, the first ``make signoff`` from a clean checkout at ce09345, built both layouts and gave
  ``SIGNOFF PASS gridasm: 29 passed``, but the 1.3 sign-off failed on 13 checks that read the
  patched copy and its synthesis: ``make signoff`` did not build them, since the layout of the change
  needs neither. f4a4738 adds both as prerequisites of ``make signoff``.

What was not run here: a DRC deck on a merged top with the stand-in engine (as for 1.2). The
check that the router kept every untouched wire byte for byte, listed here as not run at the
release, ran after it on S25's build (above).

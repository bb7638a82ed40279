Runs
====

Every layout run of the block, in order. Slacks are at SS in ps, from the flow's reports with
the mode's constraints (placement: wires estimated from the placement; after the tree: estimated
from the placement with propagated clocks; routed: extracted). "Hold" is the worst hold slack of
the mode named. Area is the standard-cell area in um2 without macros. The records that decided
something are linked in the last column.

.. list-table::
   :header-rows: 1
   :widths: 6 16 12 10 12 16 10 10 10 10

   * - Run
     - Netlist
     - Stage
     - WNS full
     - TNS full
     - Hold (full / shift)
     - Overflow
     - DRC
     - Area
     - Record
   * - R1
     - DEPTH 16, 29,695 cells, L die
     - placed
     - +76.7
     - 0
     - +3.8 / n/a
     - 2 tracks
     - n/a
     - n/a
     - ``r01_outline.rst``
   * - R2
     - as R1, clock cells kept from sizing
     - tree (listed nets)
     - +19.0
     - 0
     - -47.0 / n/a
     - n/a
     - n/a
     - n/a
     - ``r02_clock_tree.rst``
   * - R3
     - as R2
     - tree (stock)
     - -72.3
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``r02_clock_tree.rst``
   * - R4
     - as R2, switch flops off the tree
     - tree
     - +32.8
     - 0
     - +39.9 / -103.6
     - n/a
     - n/a
     - n/a
     - ``r02_clock_tree.rst``
   * - R5, R6
     - DEPTH 16, 28,379 cells, L die
     - routed
     - +9.1 (tree)
     - 0
     - +41.9 / -123.6
     - n/a
     - 834 unreached pins, then 172
     - n/a
     - ``r01_outline.rst``
   * - R7, R8
     - DEPTH 16, 28,379 cells, box die with the notch blocked
     - final (GDS)
     - +76.5
     - 0
     - +40.5 / -117.9
     - 16 tracks (placed)
     - 0
     - 14,028
     - ``r03_first_signoff.rst``
   * - R10
     - DEPTH 24, scan swapped, die 257.904 x 161.19
     - global placement
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``r04_scan_and_modes.rst``
   * - R11
     - as R10, stitch fixed
     - tree
     - -681.9
     - n/a
     - +3.1 / +6.3 (FF)
     - n/a
     - n/a
     - 15,670
     - ``r04_scan_and_modes.rst``
   * - R12
     - clock unit packed at the clock pins
     - tree
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``r05_insertion.rst``
   * - R13
     - larger trunk buffers
     - tree
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``r05_insertion.rst``
   * - R14
     - switch AND, OR and root mux in SLVT
     - routed
     - +41.7
     - 0
     - n/a / +3.2 (FF)
     - n/a
     - 0
     - n/a
     - ``r05_insertion.rst``
   * - R15
     - die 259.2 x 162.0, scan input hold margin
     - routed
     - met
     - 0
     - met / +10.7 (FF)
     - n/a
     - 0
     - n/a
     - ``r04_scan_and_modes.rst``
   * - R16 to R18
     - scan and test ports buffered
     - final (GDS)
     - +40.7
     - 0
     - +13.1 / +10.0 (FF)
     - 2 tracks (global route)
     - 0
     - 15,835 with macros
     - ``r04_scan_and_modes.rst``
   * - R19
     - test ports buffered on their own nets
     - final (GDS)
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - ``r06_signoff_runs.rst``
   * - R20
     - scan ports against the core clock in full mode
     - final (GDS)
     - -506.2
     - -506.2
     - +36.7 / +1.6 (FF)
     - n/a
     - 0
     - n/a
     - ``r06_signoff_runs.rst``
   * - R21
     - scan ports bounded as asynchronous
     - final (GDS)
     - +28.0
     - 0
     - +37.7 / -2.3 (FF)
     - n/a
     - 0
     - n/a
     - ``r06_signoff_runs.rst``
   * - R22
     - data ports against scan_clk in the layout constraints
     - final (GDS)
     - +44.2
     - 0
     - +11.7 / +11.7 (FF)
     - n/a
     - 0
     - n/a
     - ``r06_signoff_runs.rst``
   * - R23
     - as R22, die drawn as the L, feed pins on the notch faces
     - routed
     - n/a
     - n/a
     - n/a
     - n/a
     - 164 router markers
     - n/a
     - ``r07_rectilinear.rst``
   * - R24
     - as R23, feed pins 0.072 um inside the notch faces
     - final (GDS)
     - +50.4
     - 0
     - +31.2 / +12.6 (FF)
     - n/a
     - 0
     - 6,806.7
     - ``r07_rectilinear.rst``
   * - R25
     - release 1.1: R24 with the NR priority ECO, 20 cells added, 8 removed, none moved
     - final (GDS)
     - +50.4
     - 0
     - +31.2 / +12.6 (FF)
     - n/a
     - 0
     - 6,808.6
     - ``r09_nr_priority.rst``
   * - R26
     - release 1.2: 30,593 cells with the revision ties, 45 spare groups, no latch behind a
       falling edge
     - final (GDS)
     - +38.3
     - 0
     - +34.4 / +13.4 (FF)
     - n/a
     - 0
     - 6,920.6
     - ``r10_revision_b.rst``
   * - R27
     - release 1.3: R26 with the metal-only change (one spare flop and eleven spare gates wired in,
       ``REVISION`` bit 0 on its high tie, 34 nets routed again)
     - final (GDS)
     - +38.3
     - 0
     - +34.4 / +13.4 (FF)
     - n/a
     - 0
     - 6,920.6
     - ``r11_revision_b1.rst``
   * - R28
     - the sources of 2.0 at 1.0 GHz (1.3's function, ``REVISION`` 0x20): 30,600 cells, 45 spare
       groups, the 1.2 flow and floorplan
     - final (GDS)
     - +53.1
     - 0
     - +33.2 / +10.4 (FF)
     - n/a
     - 0
     - 6,884.7
     - ``r12_release_2_0_base.rst``
   * - R29a
     - the sources of 2.0, synthesis against the 1.25 GHz full mode, which could not source its
       shared rules (a warning only), so no path was timed and the netlist was built for area
     - stopped during placement
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``r14_release_2_0.rst``
   * - R29
     - the same, synthesis timed at 0.8 ns (its estimate met 800 ps by 1 ps), layout constraints on
       the 1.25 GHz full mode; reports at 0.8 ns from here on
     - final (GDS)
     - -45.1
     - -205.6
     - +35.1 / +10.6 (FF)
     - n/a
     - 0
     - n/a
     - ``r14_release_2_0.rst``
   * - R30
     - R29 with the core reset held to shift mode's bound where scan_clk captures it in the layout
       constraints
     - final (GDS)
     - -39.0
     - -103.8
     - n/a / +5.8 (FF)
     - n/a
     - 0
     - n/a
     - ``r14_release_2_0.rst``
   * - R31
     - R30 with no core port path to clk_eco captures in the layout constraints; 41,879 cells
     - final (GDS)
     - +17.7
     - 0
     - +26.8 / +11.3 (FF)
     - n/a
     - 0
     - n/a
     - ``r14_release_2_0.rst``
   * - R32
     - the sources of aacbdd5: short reset pulses, alignment by frame position, register answer
       kept through a core reset; no arrival stamps; 40,410 cells, 9,493 scan flops
     - final (GDS)
     - +32.7
     - 0
     - +39.3 / +10.8 (FF)
     - n/a
     - 0
     - n/a
     - ``r15_reset_align_mends.rst``
   * - R33
     - the sources of 1a17291: alignment by release order, the NR head's timing word read from the
       context table; 40,216 cells, 9,632 scan flops
     - final (GDS)
     - +33.2
     - 0
     - +38.0 / +13.2 (FF)
     - n/a
     - 0
     - n/a
     - ``r16_release_order.rst``

Whole sign-off runs, each with the installed sign-off command:

.. list-table::
   :header-rows: 1

   * - Run
     - Commit, layout
     - Result
     - Record
   * - S2 to S5
     - 97c1a71 to 3eec02a, R18 to R22
     - S5: SIGNOFF PASS, 29 passed
     - ``r06_signoff_runs.rst``
   * - S6
     - e6dcae5, R22, clean checkout
     - SIGNOFF PASS, 29 passed
     - ``r08_closure.rst``
   * - S7
     - bf22564, R24, clean checkout
     - SIGNOFF FAIL: crossings, record
     - ``r08_closure.rst``
   * - S8
     - db41643, R24, with ``--record``
     - SIGNOFF PASS, 28 passed
     - ``r08_closure.rst``
   * - R24 partial
     - uncommitted L die settings, R24, ``--only routing,drc,timing`` and ``--only placement``
     - PASS (partial run, no sign-off)
     - ``r07_rectilinear.rst``
   * - crossings
     - db41643, R24, ``--only crossings``
     - PASS, 14 of 14 (partial run)
     - ``r08_closure.rst``
   * - power
     - dd13003, R24, ``--only power`` in full mode and with the eco workload
     - PASS, 38.6 mW full and 29.9 mW eco (partial runs)
     - ``r08_closure.rst``
   * - S9
     - c6a0c82, R24, clean checkout, ``make signoff``
     - SIGNOFF PASS, 29 passed
     - ``r08_closure.rst``
   * - S10
     - c6a0c82, R24, the build of S9, ``--release``
     - SIGNOFF PASS, 29 passed, nothing pending
     - ``r08_closure.rst``
   * - function 1.1
     - 478530c, patched sources, ``--only lock,design,bench,coverage,mutants`` on the 1.1
       configuration
     - PASS, 5 of 5 checks (partial run)
     - ``r09_nr_priority.rst``
   * - ECO trials
     - uncommitted trial configuration on the first ECO layout, ``--only frozen,structure``
     - two ERROR runs (the trial file's mode and macro names had been overwritten by a rename),
       then structure PASS and frozen FAIL on exactly the 8 removed gates and 3 new flops, which
       became the except list (partial runs)
     - ``r09_nr_priority.rst``
   * - R25 partial
     - uncommitted state of 1d256ee, R25, ``--only logic,timing,layout,decks,goals``
     - every check passed but goals, which had no bench figures (partial run)
     - ``r09_nr_priority.rst``
   * - S11
     - 1d256ee with the patches of 478530c, R25, 1.1 configuration, ``--record``
     - SIGNOFF PASS, 29 passed
     - ``r09_nr_priority.rst``
   * - power 1.1
     - 1d256ee, R25, 1.1 configuration, ``--only power`` with the eco workload
     - PASS, 29.9 mW eco (partial run; full mode 38.6 mW in S11)
     - ``r09_nr_priority.rst``
   * - mutant probe
     - 4286319, R24, 1.0 configuration, ``--only mutants --seed 2``
     - FAIL: 18 of 30 caught (partial run, another draw)
     - ``r09_nr_priority.rst``
   * - S12
     - 3d64408, R24 and R25, clean checkout, ``make signoff``
     - SIGNOFF PASS for both: gridasm 29 passed, gridasm-nr_priority 30 passed
     - ``r09_nr_priority.rst``
   * - S13
     - 3d64408, R24, the build of S12, 1.0 configuration, ``--release``
     - SIGNOFF PASS, 29 passed, nothing pending
     - ``r09_nr_priority.rst``
   * - S14
     - 3d64408, R25, the build of S12, 1.1 configuration, ``--release``
     - SIGNOFF PASS, 30 passed, nothing pending
     - ``r09_nr_priority.rst``
   * - R26 slack
     - 35e1ad0 (the layout inputs of R26), built at 4 threads, ``--only slack,electrical``
     - PASS, 75 and 19 items (partial run); setup +53.1 ps full SS
     - ``r10_revision_b.rst``
   * - bench with the switch check
     - uncommitted state before 3f23a90, with the switch check in sign-off's bench,
       a partial run with the design check
     - FAIL: design, 2 places where the bench reaches inside the design (partial run); the check now
       runs in ``make test-bench`` only
     - ``r10_revision_b.rst``
   * - S15 partial
     - 469e6ec (layout inputs of 35b814c), R26, ``--only logic,layout,decks,timing``
     - PASS, 21 of 21 checks (partial run); setup +53.1 ps full SS, hold +12.9 ps eco FF
     - ``r10_revision_b.rst``
   * - power 1.2
     - 469e6ec, R26, ``--only power`` with the eco workload
     - PASS, 29.9 mW eco (partial run; full mode 38.6 mW in S15)
     - ``r10_revision_b.rst``
   * - mutant probes 1.2
     - 5cb9fc4 before the new tests, 4cc4672 after them and 788da9f (merged) again,
       ``--only lock,design,bench,mutants`` with the default draw, ``--seed 2`` and ``--seed 3``
     - default 30 of 30 / 16 of 20 both times; seed 2 18 / 14, then 25 / 17 (FAIL, 26 needed);
       seed 3 23 / 18, then 28 / 19 (partial runs, with both benches)
     - ``r10_revision_b.rst``, *gridasm verification notes*
   * - S16
     - 788da9f, R26, ``--record``
     - SIGNOFF PASS, 28 passed; ``runs/signoff.csv`` set from it
     - ``r10_revision_b.rst``
   * - S17
     - 2e666bc, R26, clean checkout, ``make signoff`` (24.3 minutes)
     - SIGNOFF PASS, 29 passed (the record check against S16 among them); own scripts pass;
       final DEF and netlist equal to those of S16's build
     - ``r10_revision_b.rst``
   * - S18
     - 2e666bc, R26, the build of S17, ``--release``
     - SIGNOFF PASS, 29 passed, nothing pending
     - ``r10_revision_b.rst``
   * - CI
     - a962095, 2e666bc and e6b70fa, clean clones with an empty HOME, ``.ci/run``
     - passed, 13.3, 15.3 and 12.5 minutes
     - ``r10_revision_b.rst``
   * - function 1.3
     - patched sources of 8435e75 and c95ce13, ``--only lock,design,bench,coverage,mutants`` on the
       1.3 configuration, and the probes ``--seed 2`` and ``--seed 3`` before and after the
       test_mode case
     - PASS, 5 of 5 checks; default 30 of 30 / 16 of 20; seed 2 25 of 30 (FAIL, 26 needed), seed 3
       28 of 30 (partial runs)
     - ``r11_revision_b1.rst``, *gridasm verification notes*
   * - R27 logic
     - uncommitted state of 21878d5 with the ECO's synthesis folder filled by the 1.2 synthesis,
       R27 with an extra REVISION decode, ``--only frozen,equiv``
     - frozen PASS, equiv FAIL on ``u_regs.ring_read_data[0]`` and the registers behind the
       unpaired hold flop, from the wrong reference (partial run)
     - ``r11_revision_b1.rst``
   * - R27 logic again
     - eac3516 (plain tie move), the rightly resynthesized 1.3 RTL, ``--only frozen,equiv``
     - PASS, 5 and 6 items; 0 cells added, removed, resized or moved, 34 nets rerouted (partial
       run)
     - ``r11_revision_b1.rst``
   * - equivalence 1.3
     - eac3516 to ce09345, R27, the project's own equivalence check (``make eco-equivalence``), once
       with a reference from the 1.2 RTL by the leaked synthesis folder, then with the hints of the
       1.3 synthesis and with those of the 1.2 synthesis
     - three times undecided (exit 2, no relation found between the registers); the same check
       proves R26 against the 1.2 RTL; open in ``signoff/pending`` as ``eco_equivalence``
     - ``r11_revision_b1.rst``
   * - R27 partial
     - fdeb9e7, R27, ``--only timing,placement,macros,grid,routing,antenna,drc,lvs,structure,crossings``
     - PASS, 16 checks, antenna not applicable (partial run)
     - ``r11_revision_b1.rst``
   * - S19
     - fdeb9e7, R27, 1.3 configuration, ``--record`` (17 minutes)
     - SIGNOFF PASS gridasm-count_hold, 29 passed; ``runs/signoff.csv`` gained its rows
     - ``r11_revision_b1.rst``
   * - power 1.3
     - fdeb9e7, R27, ``--only power`` with the eco workload
     - PASS, 29.9 mW eco (partial run; full mode 38.6 mW in S19)
     - ``r11_revision_b1.rst``
   * - S20
     - ce09345, R26 and R27, clean checkout, ``make signoff``
     - gridasm: SIGNOFF PASS, 29 passed; gridasm-count_hold: SIGNOFF FAIL, 13 checks could not
       read the patched copy and its synthesis, which ``make signoff`` did not build (stopped)
     - ``r11_revision_b1.rst``
   * - CI
     - 9b3bbf4, clean clone with an empty HOME, ``.ci/run``
     - passed, 14 minutes
     - ``r11_revision_b1.rst``
   * - S21
     - f4a4738, R26 and R27, clean checkout, ``make signoff`` (the release run of 1.3, 65 minutes)
     - gridasm: SIGNOFF PASS, 29 passed; gridasm-count_hold: SIGNOFF PASS, 30 passed (record
       against S19 among them); R26 equal to its digests; own scripts pass but the own
       equivalence check of R27, which ends undecided
     - ``r11_revision_b1.rst``
   * - S22
     - f4a4738, R27, the build of S21, 1.3 configuration, ``--release``
     - SIGNOFF PASS gridasm-count_hold, 30 passed, nothing pending
     - ``r11_revision_b1.rst``
   * - CI
     - a239ede (the last commit to code and records before this row), clean clone with an empty HOME,
       ``.ci/run``
     - passed, 18.3 minutes
     - ``r11_revision_b1.rst``
   * - equivalence 1.3, one step
     - c2395bd, R27 (final DEF and netlist equal to S21's), the own equivalence job run by hand
       without hints
     - undecided (exit 2, no relation found between the registers), 8.8 minutes
     - ``r11_revision_b1.rst``
   * - equivalence 1.3, two steps by hand
     - c2395bd, R27 as above, the own job run by hand in two steps: patched RTL against its
       synthesized netlist (stages as hints), then that netlist against R27's (no hints)
     - equivalent (exit 0) in each, 11 and 10 seconds; this decided the two-step check
     - ``r11_revision_b1.rst``
   * - equivalence 1.3, first negatives
     - c2395bd with the two-step check, ``make eco-equivalence``, twice
     - both steps on R27 equivalent; the bad copy refused unread (exit 3: its open net was declared
       after use), then, with the ties' nets swapped, undecided (exit 2) with the point that
       differs named, where the test had expected exit 1; the test now asks for exit 1 or 2 and
       the named point
     - ``r11_revision_b1.rst``
   * - equivalence 1.3, two steps
     - c2395bd with the two-step check (committed next), R27 as above, ``make eco-equivalence``
     - patched RTL against its synthesized netlist: equivalent (exit 0); that netlist against
       R27's: equivalent (exit 0); the copy with REVISION bit 0 on its low tie: fails, the point
       that differs named, exit 2; 6.1 minutes in all
     - ``r11_revision_b1.rst``
   * - equivalence 1.2
     - the same state, R26's placed netlist, ``make equivalence`` (the one-step job, as CI runs it)
     - equivalent (exit 0), 1 minute
     - ``r11_revision_b1.rst``
   * - CI
     - 0d4d0a0, clean clone with an empty HOME, ``.ci/run`` (beside S23)
     - passed, 16.0 minutes
     - ``r11_revision_b1.rst``
   * - S23
     - 0d4d0a0, R26 and R27, clean checkout, ``make signoff`` (the release run of 1.3, 68 minutes)
     - gridasm: SIGNOFF PASS, 29 passed; gridasm-count_hold: SIGNOFF PASS, 30 passed; R26 equal to
       its digests and R27 equal to S21's; every own script passes, the two-step equivalence check
       of R27 and its bad copy among them; exit 0
     - ``r11_revision_b1.rst``
   * - S24
     - 0d4d0a0, R27, the build of S23, 1.3 configuration, ``--release`` (10 minutes)
     - SIGNOFF PASS gridasm-count_hold, 30 passed, nothing pending
     - ``r11_revision_b1.rst``
   * - CI
     - b6b803d (records after the release commit), clean clone with an empty HOME, ``.ci/run``
     - passed, 18.2 minutes
     - ``r11_revision_b1.rst``
   * - negatives, bit 0 copy
     - ecdea56 with one maker of the bit 0 copy (committed next), R27, ``make eco-fixed-cells-checks``,
       ``make test-fixed-cells-checks`` and ``make test-eco-equivalence``
     - every bad copy caught as before; the equivalence copy fails at ``u_regs.ring_read_data[0]``
       with exit 2 (3.5 minutes)
     - ``r11_revision_b1.rst``
   * - negative, equivalence
     - the state after 1e17eaa with the step message renamed (committed next), ``make test-eco-equivalence``
     - caught, exit 2 at ``u_regs.ring_read_data[0]``
     - ``r11_revision_b1.rst``
   * - S25
     - 236c55a (the layout inputs of 0d4d0a0), R26 and R27, clean checkout on a replaced machine
       with an empty build folder, ``make signoff`` (83 minutes)
     - gridasm: SIGNOFF PASS, 29 passed; gridasm-count_hold: SIGNOFF PASS, 30 passed; R26 equal to
       its 1.2 digests; every own script passes, both equivalence steps of R27 and the bad copy
       among them; exit 0; R27's final DEF and netlist give ``runs/release_1_3.sha256``
     - ``r11_revision_b1.rst``
   * - fixed-cell check
     - 49543ba (one reading of a load's spare group), S25's build, ``make eco-fixed-cells-checks``
       and ``make test-fixed-cells-checks``
     - same report on R27; the five bad copies of 1.3 and the three of 1.2 caught
     - ``r11_revision_b1.rst``
   * - untouched wires
     - 61fe734, R26 and R27 of S25's build, ``make eco-wire-checks``
     - passes: 34 nets differ, exactly the touched ones, 43,152 byte-equal, power nets unchanged;
       copies with an untouched route and a power stripe moved caught
     - ``r11_revision_b1.rst``
   * - release digest 1.3
     - ad46578, S25's build, ``make check-release-1-3 test-release-1-3-check``
     - R27 equal to the new digests; R26's DEF in R27's place caught
     - ``r11_revision_b1.rst``
   * - CI
     - 49543ba, clean clone with an empty HOME, ``.ci/run`` (the first on the replaced machine, with
       its installs)
     - passed, 20.6 minutes
     - ``r11_revision_b1.rst``
   * - S26
     - e828386, R26 and R27, clean checkout, ``make signoff`` with the untouched-wire check and the
       R27 digest check (63 minutes)
     - gridasm: SIGNOFF PASS, 29 passed; gridasm-count_hold: SIGNOFF PASS, 30 passed; R26 equal to
       its 1.2 digests and R27 to S25's; every own script passes, the untouched-wire check (34
       nets differ, the touched ones) and every bad copy among them; exit 0
     - ``r11_revision_b1.rst``
   * - S27
     - e828386, R27, the build of S26, 1.3 configuration, ``--release`` (10 minutes)
     - SIGNOFF PASS gridasm-count_hold, 30 passed (record 22 of 22), nothing pending
     - ``r11_revision_b1.rst``
   * - CI
     - aeacb5b, clean clone with an empty HOME, ``.ci/run``
     - passed, 20.1 minutes
     - ``r11_revision_b1.rst``
   * - checks after S26
     - e5df6e3, b459420 and 8e7158d (the untouched-wire negatives read the DEF through the check's
       own reader; one macro for both digest bad copies; one spare-group helper), S26's build,
       ``make eco-wire-checks``, ``test-release-check``, ``test-release-1-3-check``,
       ``eco-fixed-cells-checks``, ``test-fixed-cells-checks`` and both spare tables
     - same reports, byte-equal bad copies and spare tables, every bad copy caught; the first
       form of the digest macro put a space before its pattern and reported R26's bad copy as
       not caught, mended before the commit
     - ``r11_revision_b1.rst``
   * - CI
     - d492a7e, clean clone with an empty HOME, ``.ci/run``
     - passed, 17.5 minutes
     - ``r11_revision_b1.rst``
   * - S28a
     - ece86d4, R28, the build of ``make final``, whole run in a clone of its own
     - SIGNOFF FAIL: every layout and timing check passed (slack 75 of 75, clocks, drc, lvs,
       equiv); the bench read its cases from the 1.3 copy's folder and every run failed, so
       bench, coverage, mutants, gatesim, power, ir and goals failed; lock failed on the 1.25 GHz
       limits not yet copied; record failed on R26's figures
     - ``r12_release_2_0_base.rst``
   * - function 2.0, first pass
     - the bench for any period before its commit, ``--only lock,design,bench,coverage,mutants``
       and the probes of ``--seed 2`` and ``--seed 3``
     - coverage 97.9% / 96.9%, mutants 30 of 30 and 16 of 20; seed 2 25 of 30 (bar missed), seed
       3 28 of 30; the same as the runs below
     - ``doc/verification.rst``
   * - grade timing
     - 2134960 with the constraints of two grades before their commit, R28, ``--only timing`` under
       both configurations (``build/signoff/grade_1g25_timing``, ``grade_1g0_timing``) and the
       trial's own reports
     - 1.25 GHz: slack 74 of 75, setup/full/SS fails on 216 endpoints, worst -128.4 ps, TNS
       -13.9 ns; 1.0 GHz: all eight timing checks pass
     - ``r13_trial_1g25.rst``
   * - S28
     - 998fb3d (layout inputs), R28 rebuilt by ``make final handoff``, ``--record`` (24 minutes)
     - SIGNOFF PASS gridasm, 28 passed; ``runs/signoff.csv`` gained R28's rows (d966f58)
     - ``r12_release_2_0_base.rst``
   * - probes 2.0
     - 998fb3d, ``--only lock,design,bench,mutants --seed 2`` and ``--seed 3``, beside S28
     - seed 2: 25 of 30 and 18 of 20 (FAIL on the bar, 26 needed); seed 3: 28 of 30 and 19 of 20
     - ``doc/verification.rst``
   * - S29
     - d966f58, R28, clean checkout with an empty build folder, ``make signoff`` (67 minutes)
     - SIGNOFF PASS gridasm, 29 passed (record 22 of 22 against S28); R28 rebuilt with the same
       synthesized netlist, final DEF and final netlist; every own script and bad copy passes;
       the grade comparison passes and its bad copy is caught; the 1.25 GHz trial (SIGNOFF FAIL
       on slack alone, as expected of the trial) wrote the same tables as its record; exit 0
     - ``r12_release_2_0_base.rst``
   * - grade early
     - d966f58, ``make signoff-grade-early`` (``--only lock,design,bench`` of the 1.25 GHz
       configuration, 1.6 minutes)
     - SIGNOFF PARTIAL with lock, design and bench passed: every run passes at 0.8 ns, 2000 / 2000
       REs per 1000 cycles, latency 5, mode_switch 22,911 cycles, shortest switch pulse 400 ps
     - ``r13_trial_1g25.rst``
   * - CI
     - 68e0dfa, clean clone with an empty HOME, ``.ci/run``
     - passed, 19.8 minutes
     - ``r12_release_2_0_base.rst``
   * - pending row
     - bff090a with ``signoff/pending`` listing ``gridasm_1g25:slack:setup/full/SS``, R28,
       ``signoff run signoff/gridasm_1g25.toml --only slack`` (``build/signoff/pending_slack``)
     - slack OPEN, 74 of 75 items passed, setup/full/SS still failing at -128.45 ps; the
       configuration's verdict is PARTIAL with nothing failed
     - ``r13_trial_1g25.rst``
   * - CI
     - 77c50b0, clean clone with an empty HOME, ``.ci/run``
     - passed, 19.4 minutes
     - ``r12_release_2_0_base.rst``
   * - R31 timing
     - 45dd53c (layout inputs), R31, ``--only timing`` of ``signoff/gridasm_1g25.toml`` and of
       ``signoff/gridasm.toml`` side by side, each with its own ``--out`` (14 minutes)
     - every timing check of both passed (1.25 GHz: setup +23.5 ps in full mode at SS, hold
       +9.8 ps at FF); the 1.25 GHz slack check failed only on its pending row, under which nothing
       failed any more, and the row was removed (cd55435)
     - ``r14_release_2_0.rst``
   * - own checks
     - cd55435, R31's build, ``make handoff`` (2 minutes) and ``make own-checks`` (3.5 minutes)
     - both passed: views and standalone constraints of both grades, notch, abstract and route
       trial (82 of 82); switch bench at 1.0 and 0.8 ns (500 / 400 ps), reset X check,
       equivalence, SLVT 4.59%, floorplan, clocks at both grades, fixed cells, floorplan table,
       chains and scan shift test with every bad copy caught; ``make test-handoff-checks`` on the
       new views: all ten bad copies caught and the touching shapes passed
     - ``r14_release_2_0.rst``
   * - S30
     - cd55435, R31, ``signoff run signoff/gridasm.toml --record`` (19 minutes)
     - SIGNOFF PASS gridasm, 28 passed; ``runs/signoff.csv`` gained R31's rows (c3aaee6)
     - ``r14_release_2_0.rst``
   * - S31
     - cd55435, R31, ``signoff run signoff/gridasm_1g25.toml --record`` (25 minutes)
     - SIGNOFF PASS gridasm_1g25, 28 passed, with the bench at 0.8 ns; ``runs/signoff.csv``
       gained the grade's rows (cf7c6a0)
     - ``r14_release_2_0.rst``
   * - CI
     - cf7c6a0, clean clone with an empty HOME, ``.ci/run``, beside the 1.25 GHz release run
     - passed, 25.0 minutes (the aim is 20; it shared the machine with a whole sign-off)
     - ``r14_release_2_0.rst``
   * - release 1.25 GHz
     - 7e5d5a8 (sources of cf7c6a0 for every input), R31, ``signoff run signoff/gridasm_1g25.toml
       --release`` with ``signoff/pending`` empty (27 minutes)
     - SIGNOFF PASS gridasm_1g25, 29 passed, the record check 22 of 22 against S31; the report
       marks the run as a release run
     - ``r14_release_2_0.rst``
   * - release 1.0 GHz
     - e296a8d (sources of cf7c6a0 for every input), R31, ``signoff run signoff/gridasm.toml
       --release`` with ``signoff/pending`` empty (25 minutes)
     - SIGNOFF PASS gridasm, 29 passed, the record check 22 of 22 against S30; the report marks
       the run as a release run
     - ``r14_release_2_0.rst``
   * - CI
     - e296a8d, clean clone with an empty HOME, ``.ci/run``, beside the 1.0 GHz release run
     - passed, 23.6 minutes (the aim is 20; it shared the machine with a whole sign-off)
     - ``r14_release_2_0.rst``
   * - CI
     - 530b5a5, clean clone with an empty HOME, ``.ci/run``, alone on the machine
     - passed, 23.6 minutes, above the 20-minute aim (19.4 minutes at 77c50b0); where the time
       went was not measured
     - ``r14_release_2_0.rst``
   * - S32
     - c49183f, clean clone with an empty build folder, ``make signoff`` (59 minutes)
     - exit 0: R31 rebuilt with the same synthesized netlist, placed DEF, final DEF and final
       netlist as the working build (byte-equal; the two GDS files differ, and a throwaway
       record reader, not committed, found only their date records apart); SIGNOFF PASS gridasm,
       29 passed, and SIGNOFF PASS gridasm_1g25, 29 passed, each with the record check 22 of 22;
       every own script passed and every bad copy was caught; setup, hold, power and bench
       figures equal S30's and S31's
     - ``r14_release_2_0.rst``
   * - stopped sign-off
     - b035019 in the working build, a dry run of ``make signoff`` (``make -n``), beside S32
     - make runs a recipe line that holds a sub-make even in a dry run, and the sign-off line
       holds one, so a whole sign-off of ``signoff/gridasm.toml`` started in the working build;
       it was stopped after 34 minutes, unfinished, and nothing of it is used. Recipes are no
       longer compared by dry runs here
     - none
   * - CI
     - b035019, clean clone, ``.ci/run`` under ``env -i`` with only ``PATH``, ``PYTHON_EXE`` and
       an empty HOME, beside S32
     - failed at the placement check: it reads ``FLOW_HOME`` from the environment, which the
       Makefile set without exporting; exported since (the next commit)
     - none
   * - CI
     - 8ac432e, the same environment, beside S32's last 15 minutes
     - passed, 15.5 minutes: the function checks and the layout checks now run side by side
       (23.6 minutes at 530b5a5, where 6.7 minutes went to building and running the benches and
       6.6 minutes to sign-off's function checks before the flow began)
     - ``r14_release_2_0.rst``
   * - S33
     - 7606f0a, clean clone with an empty build folder, ``make signoff`` (57 minutes)
     - exit 0: R31 byte-equal to S32's (synthesized netlist, placed and final DEF, final
       netlist); SIGNOFF PASS gridasm, 29 passed, and SIGNOFF PASS gridasm_1g25, 29 passed, each
       with the record check 22 of 22; every own script passed and every bad copy was caught,
       the SLVT leakage report and its bad copy among them
     - ``r14_release_2_0.rst``
   * - release 1.25 GHz, S33
     - 7606f0a, S33's build, ``signoff run signoff/gridasm_1g25.toml --release`` with
       ``signoff/pending`` empty (23 minutes)
     - SIGNOFF PASS gridasm_1g25, 29 passed, the record check 22 of 22; the report marks the run
       as a release run
     - ``r14_release_2_0.rst``
   * - release 1.0 GHz, S33
     - 7606f0a, S33's build, ``signoff run signoff/gridasm.toml --release`` with
       ``signoff/pending`` empty, after the one above (22 minutes)
     - SIGNOFF PASS gridasm, 29 passed, the record check 22 of 22; the report marks the run as a
       release run
     - ``r14_release_2_0.rst``
   * - CI
     - f15466f (tag v2.0), clean clone, ``.ci/run`` under ``env -i`` with only ``PATH``,
       ``PYTHON_EXE`` and an empty HOME, alone on the machine
     - passed, 15.2 minutes; the function half is the longer one
     - ``r14_release_2_0.rst``
   * - CI
     - 0f78652 (after the merged DEF reading of the SLVT scripts), clean clone, ``.ci/run`` under
       ``env -i`` with only ``PATH``, ``PYTHON_EXE`` and an empty HOME, alone on the machine
     - passed, 15.8 minutes
     - none
   * - R31 again
     - 6ae3cf8 (the sources of 2.0), ``make final`` in the new, empty working build
     - stopped at its last report, because the mended RTL was ready; nothing of it is used
     - none
   * - timing on R32
     - aacbdd5 before the constraints comment, R32, ``--only timing`` under each configuration, each
       with its own ``--out``
     - PASS at both grades (slack 75 of 75, setup +137.3 and +33.3 ps in full mode at SS); a rerun
       of the flow with the comment gave the same layout figures
     - ``r15_reset_align_mends.rst``
   * - crossings on R32
     - aacbdd5's RTL before and after the waiver mend, ``--only crossings``
     - FAIL, 12 of 14: three crossings from ``assert_stage2_reg`` unlisted; then PASS, 14 of 14
     - ``r15_reset_align_mends.rst``
   * - probe on R32
     - aacbdd5 with the control bench's new runs but not yet the main bench's, the working build
       (``signoff run signoff/gridasm.toml``, not recorded)
     - SIGNOFF FAIL: bench, gatesim and mutants on the rows of ``tb/pending`` under which nothing
       failed any more, and record on the figures that the new layout moves; every other check
       passed. Not used for any figure
     - ``r15_reset_align_mends.rst``
   * - S34
     - 1e849aa, R32, ``signoff run signoff/gridasm.toml --record`` (12 minutes)
     - SIGNOFF PASS gridasm, 28 passed; set the gridasm rows of ``runs/signoff.csv``
     - ``r15_reset_align_mends.rst``
   * - S35
     - 1e849aa, R32, ``signoff run signoff/gridasm_1g25.toml --record``, after S34 (14 minutes)
     - SIGNOFF PASS gridasm_1g25, 28 passed; set the gridasm_1g25 rows of ``runs/signoff.csv``
     - ``r15_reset_align_mends.rst``
   * - CI
     - 1e849aa, clean clone, ``.ci/run`` under ``env -i`` with only ``PATH``, ``PYTHON_EXE`` and an
       empty HOME, beside S34 and S35
     - passed, 18.5 minutes
     - none
   * - S36
     - c83e58e, clean clone with an empty build folder, ``make signoff`` (53 minutes)
     - exit 0: R32 byte-equal to the working build (synthesized netlist, placed and final DEF,
       final netlist); SIGNOFF PASS gridasm, 29 passed, and SIGNOFF PASS gridasm_1g25, 29 passed,
       each with the record check 22 of 22; every own script passed and every bad copy was caught
     - ``r15_reset_align_mends.rst``
   * - mutants, seed 2
     - c83e58e, 5069672 and 9f737b7, the working build, ``signoff run signoff/gridasm.toml --only
       mutants --seed 2``, each with its own ``--out``
     - PASS all three (26 of 30 with both benches, 25 with the main bench alone); 17 of 20 in
       control logic at c83e58e and at 5069672 with survivor 105 in the alignment decision, 18 of
       20 at 9f737b7 with it caught
     - ``r15_reset_align_mends.rst``
   * - S37
     - 9f737b7 (realign with the slips of one symbol time), R32, the working build,
       ``signoff run signoff/gridasm.toml`` (11 minutes)
     - SIGNOFF PASS gridasm, 29 passed, the record check 22 of 22
     - ``r15_reset_align_mends.rst``
   * - S38
     - 9f737b7, R32, the working build, ``signoff run signoff/gridasm_1g25.toml``, after S37
       (10 minutes)
     - SIGNOFF PASS gridasm_1g25, 29 passed, the record check 22 of 22
     - ``r15_reset_align_mends.rst``
   * - CI
     - 1300410, clean clone, ``.ci/run`` under ``env -i`` with only ``PATH``, ``PYTHON_EXE`` and an
       empty HOME, alone on the machine
     - passed, 13.4 minutes
     - none
   * - CI
     - ea71dbc (after the control bench's shared start-up), clean clone, ``.ci/run`` under
       ``env -i`` with only ``PATH``, ``PYTHON_EXE`` and an empty HOME, alone on the machine
     - passed, 13.9 minutes
     - none
   * - S39
     - 1a17291 (realign_leads in its first version), R33, the working build, ``signoff run
       signoff/gridasm.toml --record`` beside the own scripts (25 minutes)
     - SIGNOFF FAIL gridasm, 26 passed: power and IR could not run, because ``power.workload``
       named the run ``test=workload``, which the pairing with realign_leads had renamed.
       Mutants 26 of 30 with four survivors in the new logic. Its rows were not kept
     - ``r16_release_order.rst``
   * - power probe
     - 1a17291 with ``power.workload = "+test=workload"``, R33, ``--only power,ir``
     - PARTIAL, both passed: 38.2 mW (estimate), IR 0.74%
     - ``r16_release_order.rst``
   * - S40
     - 512eda8 (realign_leads with its third part, power from the workload case alone), R33,
       ``signoff run signoff/gridasm.toml --record`` beside the seed 2 probe (27 minutes)
     - SIGNOFF PASS gridasm, 28 passed; mutants 28 of 30 (survivors 0 and 22), 16 of 20 in control
       logic; its rows were recorded again by S41
     - ``r16_release_order.rst``
   * - mutants, seed 2
     - 512eda8, R33's sources, ``signoff run signoff/gridasm.toml --only mutants --seed 2``
     - FAIL, 25 of 30 (bar 26), 18 of 20 in control logic: survivor 9 in the new logic (answered
       at ec14b46); survivors 6, 14, 16, 25, 97 and 98 at the places of the earlier seed 2
       survivors (drain check, rf count reset value, look-ahead count)
     - ``r16_release_order.rst``
   * - mutants, seed 2
     - ec14b46, R33's sources, ``signoff run signoff/gridasm.toml --only mutants --seed 2`` beside
       S41
     - PASS, 26 of 30 with both benches (25 with the main bench alone, which binds at a release),
       18 of 20 in control logic; survivor 9 caught, survivors 6, 14, 16, 25, 97 and 98 as above
     - ``r16_release_order.rst``
   * - S41
     - ec14b46, R33, ``signoff run signoff/gridasm.toml --record`` (27 minutes, beside the seed 2
       probe)
     - SIGNOFF PASS gridasm, 28 passed; set the gridasm rows of ``runs/signoff.csv``
     - ``r16_release_order.rst``
   * - S42
     - ec14b46, R33, ``signoff run signoff/gridasm_1g25.toml --record``, after S41 (28 minutes,
       beside CI)
     - SIGNOFF PASS gridasm_1g25, 28 passed; set the gridasm_1g25 rows of ``runs/signoff.csv``
     - ``r16_release_order.rst``
   * - CI
     - ec14b46, clean clone, ``.ci/run`` under ``env -i`` with only ``PATH``, ``PYTHON_EXE`` and an
       empty HOME, beside S42
     - passed, 20.2 minutes
     - none
   * - S43
     - 106174a, clean clone with an empty build folder, ``make signoff`` (58 minutes)
     - exit 0: R33 byte-equal to the working build (synthesized netlist, placed and final DEF,
       final netlist); SIGNOFF PASS gridasm, 29 passed, and SIGNOFF PASS gridasm_1g25, 29 passed,
       each with the record check 22 of 22; every own script passed and every bad copy was caught
     - ``r16_release_order.rst``
   * - CI
     - 4a450ea, clean clone, ``.ci/run`` under ``env -i`` with only ``PATH``, ``PYTHON_EXE`` and an
       empty HOME, alone on the machine
     - passed, 17.0 minutes
     - none

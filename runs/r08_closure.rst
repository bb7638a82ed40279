S6 to S8: clean rebuilds and every class of slack on the frozen outline
=======================================================================

The limits now plan 92,000 cells and bound the die to 41,990.5 um2. Each run below started from a
fresh clone with an empty build folder and ran ``make signoff``, which builds synthesis to GDS and
the hand-off views, runs the whole sign-off and then the project's own scripts. The thread count
is pinned (eight for the flow, four for the hand-off sessions), and two builds from the same
inputs wrote the same final DEF.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit, layout
     - Sign-off
     - Own scripts
     - Time
   * - S6
     - e6dcae5, R22 (box die)
     - SIGNOFF PASS, 29 passed
     - all pass
     - 22 min
   * - S7
     - bf22564, R24 (L die)
     - SIGNOFF FAIL, 27 passed: crossings, record
     - all pass
     - 26 min
   * - S8
     - db41643, R24, the build of S7 (only the configuration changed)
     - SIGNOFF PASS, 28 passed (record not applicable, since the run wrote it)
     - as S7
     - 18 min
   * - S9
     - c6a0c82, R24, clean checkout
     - SIGNOFF PASS, 29 passed
     - all pass
     - 24 min
   * - S10
     - c6a0c82, R24, the build of S9, release
     - SIGNOFF PASS, 29 passed
     - not run again
     - 19 min

S6 repeated S5 exactly. Every figure that the record check holds matched, hold slack included
(10.875 ps), so no stage of the flow moved between sessions.

S7 failed twice, for reasons outside the layout's figures:

.. code-block:: text

   FAIL  crossings    14 of 15 items passed
         fail synchroniser/u_clock_switch.u_full_enable: ... matches no crossing that an earlier
         entry has not taken
   FAIL  record       19 of 20 items passed
         fail listed 1 figures are not in runs/signoff.csv (--record writes them):
         bench_switch_min_pulse_ps

* Crossings. Eco mode holds the full gate's enable input at 0. On R22 that input had a repair
  buffer of its own, so the sign-off search still saw the full enable reach the status
  synchronizer of mode control and asked for an entry. On R24 one buffer feeds both the gate
  input and that synchronizer, the search takes the case value for the whole net, and the
  crossing is gone. The full side's enable changes only while the core runs on ``clk_full`` or is
  stopped, so nothing crosses into ``clk_eco`` there. We dropped the entry and wrote the reason
  into the configuration. The openroad timer still reports the path on R24, so the two read the
  case value differently. A constraint on the enable flop's output would hold the idle side in
  both, whatever the buffering. We did not make that change, because it alters the constraints of
  a signed-off layout.
* Record. The mode_switch run now prints the shortest pulse of ``clk_core_out``, a new figure.
  S8 ran with ``--record`` and wrote it into ``runs/signoff.csv``, with R24's figures.

From S8:

.. code-block:: text

   PASS  crossings    14 of 14 items passed
   PASS  slack        75 of 75 items passed
   PASS  routing      5 of 5 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        4 of 4 items passed
   SIGNOFF PASS gridasm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Figures held by the record check
   :header-rows: 1

   * - Figure
     - R22 (S5, S6)
     - R24 (S8)
   * - hold slack
     - +10.9 ps
     - +11.8 ps
   * - cell area
     - 6,835.5 um2
     - 6,806.7 um2
   * - wire length
     - 269,945 um
     - 272,955 um
   * - power, full mode
     - 38.69 mW
     - 38.60 mW
   * - placed cells
     - 40,785
     - 40,438
   * - static IR drop
     - 0.74%
     - 0.72%

The own scripts on R24: insertion 307.0 / 307.1 ps from ``clk_full`` / ``clk_eco`` at SS (limit
350), core skew 61.8 ps at SS and 34.9 ps at FF (limit 80), port registers within 10.8 ps of the
mean arrival (limit 30), SLVT share 5.66% (limit 28%), 54.4% of the L at the floorplan (55.1%
placed, 57.6% routed), the shift test through all sixteen chains, the switch pulse bench on four seeds
(shortest 500 ps), the reset X check, no GDS shape in the notch and the abstract's outline equal
to the L.

Release
-------

S9 is ``make signoff`` from a fresh clone at c6a0c82, the release commit, into an empty build
folder. It rebuilt R24 with a final DEF identical to S8's, and the record check held every figure
to ``runs/signoff.csv``. S10 is the release run on the same build, with nothing pending. S9 took
about 24 minutes and S10 19, run one after the other.

.. code-block:: text

   S9   SIGNOFF PASS gridasm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   S10  figures: ... power_mw=38.603 period_ns=1 setup_slack_ns=0 hold_slack_ns=0.011832 ...
   S10  SIGNOFF PASS gridasm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Power in both modes
-------------------

Two runs of the power check alone on R24 at dd13003 give the integration notes their figures. The
second takes eco mode and the workload run after a switch to ``clk_eco`` from the configuration's
run-time settings (``-D power_mode=eco -D "power_workload=test=workload +eco=1"``).

.. code-block:: text

   total 38.6 mW on the run test=workload, mode full, corner TT
   total 29.93 mW on the run test=workload +eco=1, mode eco, corner TT

The memories give 26.3 and 23.5 mW of these from the fakeram Liberty, which is typical only, so
both totals are estimates.

Setup and hold
--------------

From the flow's reports on R24 (``make timing``, extracted wires, 5% derates). Slacks in ps.
"Edge" is the worst path that ends at a flip-flop or an output, apart from latches.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Worst setup
     - Worst setup, edge
     - Worst hold
   * - full, SS
     - 0.0, ``u_full_enable/QN`` to ``scan_lockup_15_651/D``
     - +50.4, ``u_nr_gain.multiplier[3].carry_reg[8]`` to ``result_reg[9]/D``
     - +31.2, ``u_feed.ifft_data[12]`` to ``u_lte_gain.multiplier[3].result_reg[4]/SI``
   * - full, FF
     - 0.0, same latch
     - +363.2, ``ifft_ready`` to ``u_feed.skid_count[1]/D``
     - +12.6, ``u_buffer.bank_write_data[3][11]`` to ``u_lte_gain.multiplier[0].sum_reg[15]/SI``
   * - eco, SS
     - 0.0, same latch
     - +324.3, ``u_full_sync2`` to ``u_full_enable/D``
     - +31.2, as full
   * - eco, FF
     - 0.0, same latch
     - +400.4, as eco SS
     - +12.6, as full
   * - shift, SS
     - 0.0, same latch
     - +434.9, ``u_eco_enable/QN`` to ``scan_out[15]``
     - +31.2, as full
   * - shift, FF
     - 0.0, same latch
     - +584.5, as shift SS
     - +12.6, as full

The worst hold is a scan input in every mode. The SI setup and hold checks of the scan flop
carry an arc with no condition, so the timer keeps them with ``scan_en`` held at 0. That is
pessimistic and hides nothing.

Sign-off (S8) reads the same: setup 0.0 ns in every mode and corner at the same latch, hold
+11.8 ps at FF and +30.5 ps at SS.

The lockup latch
----------------

``scan_lockup_15_651`` is the only latch that borrows. It stands behind ``u_full_enable``, a
falling-edge flop on the full side of the switch, and opens on the same falling edge that
launches its data. The data therefore always arrives while the latch is transparent, and the
timer gives the borrow with a slack of 0 at the latch input. The path after the latch meets.

.. code-block:: text

   latch_borrow full slow scan_lockup_15_651 clock clk_full borrow 135.5 of 473.7 slack 0.0 from u_clock_switch.u_full_enable/QN
   latch_after full slow scan_lockup_15_651 slack 801.1 to u_clock_switch.u_eco_sync1/SI (clk_eco) path_delay
   latch_borrow shift slow scan_lockup_15_651 clock scan_clk borrow 405.5 of 4942.4 slack 0.0 from u_clock_switch.u_full_enable/QN
   latch_after shift slow scan_lockup_15_651 slack 4445.9 to u_clock_switch.u_eco_sync1/SI (scan_clk) register

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Borrowed / allowed (ps)
     - Slack after the latch (ps)
   * - full and eco, SS
     - 135.5 / 473.7
     - +801.1, against the 1,000 ps bound of the crossing
   * - full and eco, FF
     - 76.5 / 490.2
     - +907.6
   * - shift, SS
     - 405.5 / 4,942.4
     - +4,445.9
   * - shift, FF
     - 346.5 / 4,987.2
     - +4,591.4

The other three lockup latches borrow nothing. The latch is timed in full and eco mode because
the timer checks every latch input, whatever loads its output, and the enable flop is clocked
in both modes. Its output reaches only the next flop's scan input, which no flop loads while
``scan_en`` is 0. A false path to the latch inputs in the functional modes would show the
functional margin (+50.4 ps in full mode) as the mode's figure, but it is a false path inside one
clock, shift mode would still read 0.0, and the figure of the block would not change. We kept the
constraints as signed off and report the edge-triggered worst apart instead.

Switch cells
------------

Clock-gating slack and the pulse width at the output of each switch cell, in ps, from the same
reports. The widths are measured against half the period of the active clock (500 ps in full
mode, 1,017.2 ps in eco mode). The ASAP7 AND2, OR2 and AO22 cells have no pulse-width limit in
Liberty, so the widths are given without a slack. The binding pulse-width checks are the
registers' and clock gates' (+410.7 ps full SS, +426.9 ps eco SS).

.. list-table::
   :header-rows: 1

   * - Cell
     - full, SS
     - full, FF
     - eco, SS
     - eco, FF
   * - ``u_full_gate`` (AND2x2)
     - gating setup +268.8, hold +138.6; high 497.7, low 491.1
     - +379.2, +60.4; 497.4, 496.5
     - held off (B = 0)
     - held off
   * - ``u_eco_gate`` (AND2x2)
     - held off (B = 0)
     - held off
     - gating setup +786.3, hold +114.5; high 1014.6, low 1008.0
     - +879.5, +48.5; 1014.5, 1013.5
   * - ``u_join`` (OR2x2)
     - no gating check; high 498.2, low 485.8
     - 496.7, 494.5
     - 1015.1, 1001.1
     - 1014.1, 1010.6
   * - ``u_root_mux.u_mux`` (AO22x2)
     - no gating check; high 495.3, low 476.3
     - 494.3, 489.7
     - 1012.1, 991.5
     - 1011.7, 1005.7

In shift mode only the root mux carries a clock (``scan_clk``, high 4993.2 and low 4983.5 ps at
SS). The widths are taken without credit for reconvergence, so they are pessimistic.

Slew, capacitance, fanout and clock slew
----------------------------------------

.. code-block:: text

   max_slew full slow slack 125.2 at rebuffer2105/A, 194.8 against 320.0 ps, 0 over
   max_capacitance full slow slack 15.0 at _49987_/Y, 8.1 against 23.0 fF, 0 over
   max_fanout full slow no limit set, largest fanout 64 at _41170_/Y (net _20205_)
   clock_slew full slow clk_full registers 10193 worst 39.6 ps at u_lte_gain.multiplier[2].sum_reg[12]$_DFF_P_/CLK
   clock_slew full slow clk_rf registers 81 worst 21.7 ps at u_rf_timer.capture[4]$_DFFE_PP_/CLK
   clock_slew full slow clk_ring registers 184 worst 29.0 ps at u_ring.core_write_data[9]$_DFFE_PP_/CLK

At FF the worst slew is 111.8 ps and the core clock slew at the registers 24.6 ps. Neither
Liberty nor the constraints limit fanout.

Clock targets
-------------

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
     - Target
     - Margin at SS
   * - insertion from ``clk_full`` through the switch
     - 307.0 ps
     - 188.8 ps
     - 350 ps
     - 43.0 ps
   * - insertion from ``clk_eco``
     - 307.1 ps
     - 188.5 ps
     - 350 ps
     - 42.9 ps
   * - core skew
     - 61.8 ps
     - 34.9 ps
     - 80 ps
     - 18.2 ps
   * - port registers from the mean arrival, functional modes
     - 10.8 ps
     - 4.4 ps
     - 30 ps
     - 19.2 ps
   * - port registers from the mean arrival, shift
     - 16.3 ps
     - 9.3 ps
     - 500 ps (5% of the scan period)
     - 483.7 ps

The skew grew from 51.5 ps on R22 to 61.8 ps on R24 and insertion fell by 12 ps. The L die moved
the placement, and the tree follows it.

Not checked
-----------

* The flow's reports read the flow's own extraction. Sign-off extracts again, and its slacks
  differ by under 1 ps here.
* The constraint change on the enable flop's output, named above, was not made or tried in the
  layout.

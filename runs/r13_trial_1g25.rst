R28 at 1.25 GHz: timing trial of the speed grade
================================================

Release 2.0 signs off one layout at two speed grades, with ``clk_full`` at 1.0 GHz under
``signoff/gridasm.toml`` and at 1.25 GHz (0.8 ns) under ``signoff/gridasm_1g25.toml``. R28 is the
first layout of the 2.0 sources, laid out and closed for 1.0 GHz. We timed it under the 1.25 GHz
configuration to find what the speed work has to close. No timing work went into R28 for this
trial, and nothing found here is fixed yet. This record is the plan of that work.

R28 was built from the sources of f2a7cc5. Its layout inputs (``rtl``, ``constraints``, ``flow``,
``tools`` and the flow part of the Makefile) are those of 2134960. Every run below read R28's final
DEF, GDS and synthesized netlist from the build of that flow, with the sources of 2134960 and the
constraints and configurations that this record brings, and the digests of those three files were
the same before and after the runs.

Constraints of the two grades
-----------------------------

The period and the budgets of each grade are set in one file, and both grades share the rules.

- ``constraints/grade.sdc`` sets what the 1.0 GHz grade fixes: the period of ``clk_full``
  (1000 ps), its setup uncertainty (30 ps) and the full-mode budgets of the core ports (ingress
  input 450 ps, ``lte_ready``/``nr_ready`` output 400 ps, IFFT feed output 400 ps, ``ifft_ready``
  input 450 ps). ``constraints/1g25/grade.sdc`` sets the same figures for 1.25 GHz: 800, 24, 360,
  320, 320 and 360 ps.
- ``constraints/{full,eco}.sdc`` and ``constraints/1g25/{full,eco}.sdc`` name the mode, then source
  their own grade file and the common ``functional.sdc``. ``constraints/1g25/shift.sdc`` sources
  ``constraints/shift.sdc``, since shift mode runs on ``scan_clk`` alone.
- Every bound with ``clk_full`` on one side is the period of ``clk_full``, in both functional
  modes: the switch sides, the radio timer and the ring node. In full mode the core reset and the
  scan ports are bounded to it as well. Eco mode's budgets, the other clocks and hold uncertainty
  are the same in both grades.
- ``constraints/layout.sdc``, which the layout flow reads, still sources the 1.0 GHz full mode.

We proved the 1.0 GHz constraints unchanged on R28.

- ``scripts/sdc_summary.tcl`` on R28's final database with its parasitics, both corners in one
  session, for ``full``, ``eco``, ``shift`` and ``layout``, once with the files of 2134960 and
  once with the new ones. The written constraints, the reference pins, the offsets from the mean
  and the endpoint counts and slacks at slow and fast are byte-equal for every mode, and reading
  gave the same messages.
- ``flow/report_timing.tcl`` on R28 in each mode at both corners with the new files gives the
  flow's own reports of R28 line for line, but for the tool's version lines.
- ``scripts/standalone_sdc.tcl`` writes the same standalone hand-off constraints for all three
  modes. Synthesis, in a session that links the RTL and reads ``constraints/full.sdc``, gives the
  same messages and clock periods.
  ``scripts/check_placed.tcl`` passes on R28's placed DEF in the three modes and ``layout``, and
  in the three 1.25 GHz modes.

``scripts/compare_grades.py`` holds the 1.25 GHz summaries to the 1.0 GHz ones (``make
grade-constraints``). In full mode the 1.25 GHz constraints are the 1.0 GHz ones with the
``clk_full`` period, two setup uncertainties (``clk_full`` and ``clk_core_out``), 163 maximum
input delays, 83 maximum output delays and 7 bounds moved. In eco mode the period, one uncertainty and 5
bounds move, and in shift mode nothing. Both grades time the same endpoints from the same
reference pins. ``make test-grade-constraints`` gives it a 1.25 GHz grade whose ``ifft_ready``
budget is still 450 ps, and it fails on that input delay.

Sign-off configuration of the grade
-----------------------------------

- ``signoff/gridasm_common.toml`` holds what both grades share: the layout's files, macros, scan,
  crossings, extra bench, lockup latches and power. Both configurations include it beside their
  own locked limits.
- ``signoff/gridasm_1g25.toml`` adds its name, ``design_1g25.json``, the 1.25 GHz mode files and
  the port budgets of the grade (``lte_ready`` and ``nr_ready`` output 0.320 ns and ``ifft_ready``
  input 0.360 ns in full mode, eco as at 1.0 GHz). The limits come from the lock unchanged, and
  ``signoff/gridasm.limits.toml`` stayed byte-equal.
- ``design_1g25.json`` is ``design.json`` with ``clk_full`` at 0.8 ns and the 1.25 GHz mode files.
  ``scripts/check_grade_design.py`` holds it to ``design.json`` (``make check-grade-design``) and
  fails on a copy with ``clk_full`` back at 1.0 ns (``make test-grade-design``).
- ``signoff/gridasm.toml`` now takes its common part from that file. At 2134960 and in its new
  form it gives the same items, notes and figures in the timing checks and in lock, design,
  crossings and structure on R28.

``signoff run signoff/gridasm_1g25.toml --only lock,design -j 4 --out
build/signoff/grade_1g25_early`` ended in SIGNOFF PARTIAL with lock (2 of 2) and design (14 of 14)
passed. Its bench check waits for the bench that runs at 0.8 ns, and was not run.
``make signoff-grade-early`` runs lock, design and bench for CI.

Runs
----

- ``signoff run signoff/gridasm_1g25.toml --only timing -j 4 --out build/signoff/grade_1g25_timing``
  (what ``make grade-timing`` runs, 13 minutes): SIGNOFF FAIL, slack 74 of 75 items, the other seven checks
  passed.
- ``signoff run signoff/gridasm.toml --only timing -j 4 --out build/signoff/grade_1g0_timing``
  (what ``make standard-timing`` runs, 13 minutes): SIGNOFF PARTIAL, all eight checks passed.
- A copy of ``signoff/gridasm.toml`` of 2134960, named ``gridasm``, with the same checks, ``--out
  build/signoff/grade_1g0_head_timing``: the same items, notes and figures as the run above.
- ``make grade-trial-reports`` with ``GRADE_WORK`` in a scratch folder of the build (7 minutes),
  with the 1.25 GHz mode files. ``scripts/trial_paths.tcl`` in each mode and corner on sign-off's
  parasitics of the 1.25 GHz run, ``scripts/clock_tree_report.tcl`` and ``flow/report_timing.tcl``
  on the flow's parasitics.

The tables below were generated by ``scripts/trial_endpoints.py`` from these runs. ``make -j2
grade-trial`` made all of them again from the start in 21 minutes, both sign-off runs included,
and gave the same tables. The script refuses to write them unless the failing endpoints that the
trial lists agree with each of sign-off's slack items in count, worst slack and total, and ``make
test-grade-trial-tables`` shows it refusing trial files with one endpoint left out.

Figures through the memories rest on the fakeram views, which are typical only and carry a 10%
derate at every corner, so they are estimates. None of the failing paths below passes through a
memory.

Results at 0.8 ns
-----------------

The tables below show sign-off's verdicts as the runs gave them. Since then ``signoff/pending``
lists the one miss, ``gridasm_1g25:slack:setup/full/SS``, so the same run now reports the slack
check as open, with the same items (``--only slack``, ``build/signoff/pending_slack``: 74 of 75
items passed, the miss still failing at -128.45 ps).

.. list-table:: Sign-off's timing checks of the layout at both grades (status, items passed)
   :header-rows: 1
   :widths: 20 40 40

   * - Check
     - 1.0 GHz
     - 1.25 GHz
   * - corners
     - pass, 14 of 14
     - pass, 14 of 14
   * - parasitics
     - pass, 3 of 3
     - pass, 3 of 3
   * - slack
     - pass, 75 of 75
     - fail, 74 of 75
   * - clocks
     - pass, 27 of 27
     - pass, 27 of 27
   * - electrical
     - pass, 19 of 19
     - pass, 19 of 19
   * - sdc
     - pass, 33 of 33
     - pass, 33 of 33
   * - constrained
     - pass, 26 of 26
     - pass, 26 of 26
   * - exceptions
     - pass, 3 of 3
     - pass, 3 of 3

.. list-table:: Worst slack in ps of each mode and corner, from sign-off
   :header-rows: 1

   * - Mode
     - Corner
     - Setup 1.0 GHz
     - Hold 1.0 GHz
     - Setup 1.25 GHz
     - Hold 1.25 GHz
   * - full
     - SS
     - +65.6
     - +33.0
     - -128.4
     - +33.0
   * - full
     - TT
     - +317.4
     - +20.6
     - +128.0
     - +20.6
   * - full
     - FF
     - +360.2
     - +9.6
     - +256.2
     - +9.6
   * - eco
     - SS
     - +339.2
     - +33.0
     - +245.2
     - +33.0
   * - eco
     - TT
     - +382.6
     - +20.6
     - +288.6
     - +20.6
   * - eco
     - FF
     - +406.8
     - +9.6
     - +312.8
     - +9.6
   * - shift
     - SS
     - +446.6
     - +33.0
     - +446.6
     - +33.0
   * - shift
     - TT
     - +544.2
     - +20.6
     - +544.2
     - +20.6
   * - shift
     - FF
     - +595.9
     - +9.6
     - +595.9
     - +9.6

Only setup in full mode at SS fails. Hold is the same at both grades, +9.6 ps worst at FF.

.. list-table:: Failing endpoints of setup/full/SS by unit at 0.8 ns (slack in ps, TNS in ns)
   :header-rows: 1
   :widths: 18 9 8 8 47 10

   * - Unit
     - Endpoints
     - Worst
     - TNS
     - Worst endpoint
     - R26
   * - gain multipliers
     - 165
     - -128.45
     - -12.62
     - ``u_nr_gain.multiplier[0].result_reg[3]$_DFF_P_/D``
     - 232
   * - ring registers
     - 17
     - -10.89
     - -0.06
     - ``u_regs.counter[1].value[1]$_DFF_P_/D``
     - 94
   * - CRS generator
     - 1
     - -11.08
     - -0.01
     - ``u_crs.x2[29]$_DFF_P_/D``
     - 43
   * - release scheduler
     - 24
     - -112.79
     - -1.07
     - ``u_sched.pair_greater[3]$_DFF_P_/D``
     - 38
   * - LTE FIFO
     - 0
     - \-
     - \-
     - \-
     - 5
   * - NR FIFO
     - 0
     - \-
     - \-
     - \-
     - 0
   * - ports
     - 0
     - \-
     - \-
     - \-
     - 4
   * - others (``u_buffer`` 8, ``u_merge`` 1)
     - 9
     - -25.24
     - -0.13
     - ``u_buffer.out_data[2]$_DFF_P_/D``
     - 4
   * - all
     - 216
     - -128.45
     - -13.90
     - \-
     - 420

.. list-table:: Setup in full mode at SS and 0.8 ns, R26 and R28
   :header-rows: 1

   * - Layout
     - Extraction
     - Failing endpoints
     - Worst (ps)
     - TNS (ns)
   * - R26
     - the layout tool's
     - 420
     - -156.0
     - -20.3
   * - R28
     - the layout tool's
     - n/a
     - -140.9
     - -16.5
   * - R28
     - sign-off's
     - 216
     - -128.45
     - -13.90

R26's figures come from its own trial at 0.8 ns with the layout tool's extraction. Against R26,
R28 has no failing port or FIFO endpoint and far fewer in the ring registers and the CRS
generator. Sign-off's extraction puts R28's worst path 12.5 ps above the layout tool's, so its
figures and R26's are not exactly comparable.

Worst paths
-----------

"Launch clock" and "capture clock" are the arrivals at the registers' clock pins from the clock
edge. "Slack at SLVT" is the slack of the same path in a session where each RVT and LVT cell of
the data path, the launching register included, took the SLVT cell of the same function and size,
with the same wires. It is an estimate, and each swap was undone before the next path.

.. list-table:: Worst path into each instance of setup/full/SS at 0.8 ns (times in ps)
   :header-rows: 1

   * - Instance
     - Slack
     - Launch clock
     - Capture clock
     - Clock to Q, Vt
     - Cells
     - Clock pin to D
     - Cells SL / L / R
     - Largest stage
     - Slack at SLVT
   * - ``u_nr_gain``
     - -128.4
     - 283.7
     - 240.1
     - 69.0 L
     - 28
     - 852.7
     - 27 / 1 / 0
     - 49.2 AOI21x1_ASAP7_75t_SL
     - -115.6
   * - ``u_lte_gain``
     - -124.3
     - 295.4
     - 245.6
     - 59.2 SL
     - 30
     - 835.2
     - 30 / 0 / 0
     - 65.5 AO331x2_ASAP7_75t_SL
     - -124.3
   * - ``u_sched``
     - -112.8
     - 281.9
     - 238.7
     - 84.2 SL
     - 17
     - 852.6
     - 1 / 11 / 5
     - 98.5 OAI22x1_ASAP7_75t_R
     - +30.6
   * - ``u_buffer``
     - -25.2
     - 276.7
     - 239.5
     - 90.7 R
     - 12
     - 757.3
     - 1 / 10 / 1
     - 103.0 AO332x1_ASAP7_75t_R
     - +66.3
   * - ``u_crs``
     - -11.1
     - 293.7
     - 243.1
     - 133.1 R
     - 10
     - 727.7
     - 0 / 3 / 7
     - 95.8 FAx1_ASAP7_75t_R
     - +83.6
   * - ``u_regs``
     - -10.9
     - 282.9
     - 240.1
     - 83.0 L
     - 21
     - 755.4
     - 18 / 2 / 1
     - 73.6 OA332x1_ASAP7_75t_R
     - +49.1
   * - ``u_merge``
     - -4.3
     - 276.4
     - 239.1
     - 89.1 R
     - 13
     - 729.6
     - 0 / 0 / 13
     - 76.4 INVx1_ASAP7_75t_R
     - +216.1

Stages of these paths, in order (cell, Vt, delay in ps), the launching register first:

- ``u_nr_gain.multiplier[0].sum_reg[5]$_DFF_P_`` to ``u_nr_gain.multiplier[0].result_reg[3]$_DFF_P_``: SDFHx1 L 69.0, OA33x2 SL 41.3, OA331x1 SL 37.5, AO332x2 SL 47.7, FAx1 SL 31.4, FAx1 SL 29.4, MAJx2 SL 38.6, MAJx2 SL 34.8, FAx1 SL 29.1, AO21x2 SL 24.7, FAx1 SL 22.8, AOI21x1 SL 29.6, FAx1 SL 24.5, MAJx2 SL 34.7, FAx1 SL 29.0, FAx1 SL 29.3, FAx1 SL 28.2, INVx1 SL 15.7, FAx1 SL 23.2, INVx1 SL 15.4, FAx1 SL 28.1, INVx2 SL 10.2, NOR2x1 SL 15.3, OAI21x1 SL 11.0, AO21x1 SL 23.8, OA21x2 SL 17.6, XNOR2x2 SL 29.9, AOI21x1 SL 49.2, AO21x1 L 31.7
- ``u_lte_gain.multiplier[0].carry_reg[8]$_DFF_P_`` to ``u_lte_gain.multiplier[0].result_reg[5]$_DFF_P_``: SDFHx1 SL 59.2, AO32x1 SL 36.8, AO221x1 SL 29.3, OA21x2 SL 24.2, OAI21x1 SL 13.1, NAND2x1 SL 12.8, AO21x1 SL 24.1, MAJx2 SL 30.2, MAJx2 SL 30.7, FAx1 SL 34.6, MAJx2 SL 39.8, AO21x1 SL 24.1, FAx1 SL 21.1, MAJx2 SL 33.7, INVx2 SL 10.3, AOI21x1 SL 10.8, FAx1 SL 22.9, INVx1 SL 15.5, FAx1 SL 35.9, AOI21x1 SL 13.9, FAx1 SL 25.2, INVx1 SL 15.9, FAx1 SL 23.4, INVx1 SL 15.2, FAx1 SL 30.9, AO32x1 SL 28.1, OAI21x1 SL 10.8, OA21x2 SL 19.9, XNOR2x2 SL 31.6, AO21x2 SL 45.7, AO331x2 SL 65.5
- ``u_sched.ahead[0][21]$_DFF_P_`` to ``u_sched.pair_greater[3]$_DFF_P_``: SDFHx3 SL 84.2, INVx3 L 67.9, INVx2 SL 56.7, OAI22x1 R 98.5, OA211x2 R 72.3, OA332x1 R 53.7, OA332x1 R 48.4, AO221x1 L 25.6, INVx1 L 10.3, OA332x1 L 42.2, OA332x1 L 44.5, OA332x1 L 42.9, AO221x1 L 36.6, AO332x1 L 45.7, INVx1 L 13.1, OA332x1 L 35.7, OA332x1 R 48.0, OA22x2 L 26.3
- ``u_buffer.bank_read_select[8]$_DFF_P_`` to ``u_buffer.out_data[2]$_DFF_P_``: SDFHx1 R 90.7, INVx1 SL 27.0, BUFx2 L 67.6, BUFx2 L 67.6, BUFx2 L 60.3, BUFx2 L 45.2, BUFx2 L 44.1, BUFx2 L 55.0, BUFx2 L 50.1, BUFx2 L 52.2, BUFx2 L 61.4, AO332x1 R 103.0, OR4x1 L 33.1
- ``u_crs.start_product[15]$_DFF_P_`` to ``u_crs.x2[29]$_DFF_P_``: SDFHx1 R 133.1, INVx1 L 57.7, AO32x1 L 66.1, XOR2x2 R 74.2, FAx1 R 94.9, FAx1 R 95.8, AO32x1 L 55.4, XNOR2x1 R 41.2, XOR2x2 R 46.2, AO32x1 R 48.9, INVx1 R 14.2
- ``u_regs.counter_amount[1][0]$_DFF_P_`` to ``u_regs.counter[1].value[1]$_DFF_P_``: SDFHx1 L 83.0, OR2x2 L 41.7, FAx1 L 35.2, NAND2x1 SL 13.2, OR2x2 SL 26.1, OR2x2 SL 23.1, OR2x2 SL 24.6, OR3x1 SL 32.1, OR2x2 SL 25.4, OR2x2 SL 24.2, OR2x2 SL 25.2, OR3x1 SL 33.6, OR4x1 SL 37.6, OR2x2 SL 25.6, OR2x2 SL 25.4, NOR2x1 SL 19.2, NAND2x1 SL 13.3, OR2x2 SL 26.1, OR3x1 SL 32.4, OR2x2 SL 47.0, INVx1 SL 67.8, OA332x1 R 73.6
- ``u_merge.lte_beat_stamp[0]$_DFFE_PP_`` to ``u_merge.dropping_nr$_DFF_P_``: SDFHx1 R 89.1, INVx1 R 76.4, AO221x1 R 69.8, OA331x1 R 47.4, OA332x1 R 48.1, OA332x1 R 49.3, OA332x1 R 49.0, OA332x1 R 48.9, OA332x1 R 48.8, OA332x1 R 48.0, AO21x1 R 29.4, XOR2x2 R 46.3, OA33x2 R 63.2, INVx1 R 15.9

The read paths of the memories pass at 0.8 ns, the buffer banks' with +161.1 ps at SS. They are
estimates, as said above.

.. list-table:: Worst setup path through the memories' read pins at 0.8 ns (ps), an estimate from their typical view
   :header-rows: 1
   :widths: 8 8 14 8 31 31

   * - Mode
     - Corner
     - Memory
     - Slack
     - From
     - To
   * - full
     - SS
     - fakeram_256x64
     - +161.1
     - ``u_buffer.bank[0].u_sram.u_macro/rd_out[41]``
     - ``u_buffer.out_data[41]$_DFF_P_/D``
   * - full
     - SS
     - fakeram7_128x64
     - +464.8
     - ``u_context.u_sram.u_macro/rd_out[22]``
     - ``u_context.config_entry1[22]$_DFFE_PP_/D``
   * - full
     - FF
     - fakeram_256x64
     - +358.1
     - ``u_buffer.bank[0].u_sram.u_macro/rd_out[62]``
     - ``u_buffer.out_data[62]$_DFF_P_/D``
   * - full
     - FF
     - fakeram7_128x64
     - +493.7
     - ``u_context.u_sram.u_macro/rd_out[22]``
     - ``u_context.config_entry1[22]$_DFFE_PP_/D``
   * - eco
     - SS
     - fakeram_256x64
     - +1358.5
     - ``u_buffer.bank[0].u_sram.u_macro/rd_out[41]``
     - ``u_buffer.out_data[41]$_DFF_P_/D``
   * - eco
     - SS
     - fakeram7_128x64
     - +1662.2
     - ``u_context.u_sram.u_macro/rd_out[22]``
     - ``u_context.config_entry1[22]$_DFFE_PP_/D``
   * - eco
     - FF
     - fakeram_256x64
     - +1555.5
     - ``u_buffer.bank[0].u_sram.u_macro/rd_out[62]``
     - ``u_buffer.out_data[62]$_DFF_P_/D``
   * - eco
     - FF
     - fakeram7_128x64
     - +1691.1
     - ``u_context.u_sram.u_macro/rd_out[22]``
     - ``u_context.config_entry1[22]$_DFFE_PP_/D``

Port registers and the clock switch
-----------------------------------

Sign-off holds the registers on port paths within 5% of the period of the mean core arrival,
40 ps at 0.8 ns and 50 ps at 1.0 GHz. The tree of R28 already holds them within 8.8 ps at SS and
4.8 ps at FF by the clock tree report (7.8 and 4.4 ps by sign-off), so the bound of the faster grade
(*Design review*, review findings of release 2.0, third row) is met with room.

.. list-table:: Port registers against the mean core arrival (ps)
   :header-rows: 1

   * - Mode
     - Corner
     - Clock tree report
     - Sign-off
     - Bound at 0.8 ns
     - Bound at 1.0 ns
   * - full
     - SS
     - 8.8
     - 7.8
     - 40.0
     - 50.0
   * - full
     - FF
     - 4.8
     - 4.4
     - 40.0
     - 50.0
   * - eco
     - SS
     - 8.8
     - 7.8
     - 101.7
     - 101.7
   * - eco
     - FF
     - 4.8
     - 4.4
     - 101.7
     - 101.7

.. list-table:: Clock gating and pulse-width slack in ps from sign-off, 1.0 GHz then 1.25 GHz
   :header-rows: 1

   * - Mode
     - Corner
     - Gating setup
     - Gating hold
     - Pulse width
     - Gating setup
     - Gating hold
     - Pulse width
   * - full
     - SS
     - +277.6
     - +132.2
     - +430.8
     - +183.6
     - +132.2
     - +330.8
   * - full
     - TT
     - +345.9
     - +84.2
     - +453.0
     - +251.9
     - +84.2
     - +353.0
   * - full
     - FF
     - +383.2
     - +57.6
     - +464.0
     - +289.2
     - +57.6
     - +364.0
   * - eco
     - SS
     - +785.0
     - +116.6
     - +433.2
     - +785.0
     - +116.6
     - +333.2
   * - eco
     - TT
     - +845.8
     - +73.3
     - +456.8
     - +845.8
     - +73.3
     - +356.8
   * - eco
     - FF
     - +878.9
     - +49.4
     - +470.5
     - +878.9
     - +49.4
     - +370.5

The switch cells carry no pulse-width limit in Liberty, so their output pulses have no slack. At
0.8 ns the shortest is 376.6 ps low at the root mux at SS, 23.4 ps under the half period. That is
the same distortion as at 1.0 GHz (476.6 ps of 500 ps). The pulse-width checks at the registers
pass with 330.8 ps, and the gating checks on the active side's gate with 183.6 ps (setup) and
57.6 ps (hold, FF).

.. list-table:: Output pulses of the switch cells at 0.8 ns from the flow's timing report (ps)
   :header-rows: 1

   * - Mode
     - Corner
     - Cell
     - Master
     - High
     - Low
     - Half period
   * - full
     - slow
     - ``u_clock_switch.u_full_gate``
     - AND2x2_ASAP7_75t_SL
     - 397.6
     - 391.0
     - 400.0
   * - full
     - slow
     - ``u_clock_switch.u_join``
     - OR2x2_ASAP7_75t_SL
     - 398.1
     - 385.8
     - 400.0
   * - full
     - slow
     - ``u_clock_switch.u_root_mux.u_mux``
     - AO22x2_ASAP7_75t_SL
     - 393.3
     - 376.6
     - 400.0
   * - full
     - fast
     - ``u_clock_switch.u_full_gate``
     - AND2x2_ASAP7_75t_SL
     - 397.4
     - 396.4
     - 400.0
   * - full
     - fast
     - ``u_clock_switch.u_join``
     - OR2x2_ASAP7_75t_SL
     - 396.7
     - 394.5
     - 400.0
   * - full
     - fast
     - ``u_clock_switch.u_root_mux.u_mux``
     - AO22x2_ASAP7_75t_SL
     - 393.8
     - 389.6
     - 400.0
   * - eco
     - slow
     - ``u_clock_switch.u_eco_gate``
     - AND2x2_ASAP7_75t_SL
     - 1014.6
     - 1008.1
     - 1017.2
   * - eco
     - slow
     - ``u_clock_switch.u_join``
     - OR2x2_ASAP7_75t_SL
     - 1015.0
     - 1001.1
     - 1017.2
   * - eco
     - slow
     - ``u_clock_switch.u_root_mux.u_mux``
     - AO22x2_ASAP7_75t_SL
     - 1010.2
     - 991.9
     - 1017.2
   * - eco
     - fast
     - ``u_clock_switch.u_eco_gate``
     - AND2x2_ASAP7_75t_SL
     - 1014.5
     - 1013.6
     - 1017.2
   * - eco
     - fast
     - ``u_clock_switch.u_join``
     - OR2x2_ASAP7_75t_SL
     - 1014.0
     - 1010.6
     - 1017.2
   * - eco
     - fast
     - ``u_clock_switch.u_root_mux.u_mux``
     - AO22x2_ASAP7_75t_SL
     - 1011.2
     - 1005.7
     - 1017.2

Causes and fixes
----------------

Each unit's cause is what its worst path shows. The fix is what that cause calls for.

- Gain multipliers (165 endpoints, worst -128.45 ps, TNS -12.62 ns). The path from the
  carry-save registers (``sum_reg``, ``carry_reg``) to ``result_reg`` is the final add of the
  product with its shift and saturation in one cycle. It has 28 to 30 cells, a ripple of 11 to 13
  full adders and majority gates and a saturation select of fanout 15 to 18 at the end. Its cells
  are SLVT already, but for the launching register and one cell in the NR stage, and SLVT leaves
  it at -115.6 ps (-124.3 ps in the LTE stage). The capture clock also arrives 44 to
  50 ps before the launch clock, since ``result_reg`` sits behind the output gate and the
  carry-save registers behind the product gate. With that skew taken back the path would still
  miss by some 70 ps. It calls for one more register in the final add. That costs one core cycle
  through each gain stage, so the latency from the last beats to the feed grows by one (the bench
  measured 5 cycles at release 1.3, and 12 are allowed). The specification must then give the new
  latency and each cycle-exact rule that the stage moves.
- Release scheduler (24 endpoints, worst -112.8 ps, TNS -1.07 ns). The due compare of ``ahead``
  and ``time_now`` into ``pair_greater`` and ``ahead`` is a chain of 17 cells, 16 of them LVT or
  RVT, whose first stages drive fanouts of 22, 15 and 14 (98.5 ps in one ``OAI22x1`` RVT). SLVT
  on the path gives +30.6 ps. Vt and sizing of the high-fanout stages close it, with no register.
- Symbol buffer (8 endpoints, worst -25.2 ps). ``bank_read_select[8]`` reaches the read mux of
  ``out_data`` through a chain of nine ``BUFx2`` LVT repeaters with fanouts of 11 to 22, about
  500 ps of buffering. Its slack at SLVT is +66.3 ps. The fix is sizing: a fanout tree of larger
  buffers in place of the chain, or the select register placed at the middle of its loads.
- Ring registers (17 endpoints, worst -10.9 ps). The counter increment from
  ``counter_amount`` into ``counter[1].value`` is a carry chain of 21 cells, 18 of them SLVT,
  ending in an inverter of fanout 18 (67.8 ps) and an ``OA332x1`` RVT (73.6 ps). Vt on the four
  other cells gives +49.1 ps, and upsizing the inverter adds to that.
- CRS generator (1 endpoint, -11.1 ps). ``start_product[15]`` is an RVT scan flop of size 1
  that drives six loads (133.1 ps clock to Q) into two RVT full adders of about 95 ps each. Vt
  gives +83.6 ps, and a larger flop helps too.
- Merge (1 endpoint, -4.3 ps). The stamp compare into ``dropping_nr`` is 13 RVT cells. Vt gives
  +216.1 ps.
- Ports and FIFOs. None fails at 0.8 ns. The output budget of ``lte_ready`` keeps +180.5 ps at SS.

So the speed work is one more register in each gain multiplier and Vt and sizing elsewhere. The
Vt fixes swap some 60 cells on the worst paths and more on the other failing endpoints, against
the 28% SLVT cap. R28 is 5.5% SLVT (2,275 of 41,111 logic cells). SLVT cells speed up the hold
paths that they touch, so hold at FF (+9.6 ps now) must be timed again after the swaps. The
multiplier's stage and the SLVT swaps then need a layout of their own at 0.8 ns, with the layout
constraints at the 1.25 GHz grade.

Not run
-------

- The bench at 0.8 ns, and with it sign-off's bench, coverage and mutant checks of the grade.
- The layout, power, IR drop, DRC and LVS checks of either grade on R28.
- No estimate of the multiplier's extra stage. Its effect on area and hold is left to the layout
  that carries it.

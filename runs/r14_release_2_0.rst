R29 to R31: the layout of release 2.0 at 0.8 ns
===============================================

Release 2.0 is one layout signed off with ``clk_full`` at 1.25 GHz (0.8 ns) and at 1.0 GHz.
R28, the base of 2.0, was synthesized and laid out for 1.0 GHz, and timed at 0.8 ns it failed
setup in full mode at SS on 216 endpoints, worst -128.4 ps, TNS -13.9 ns (*R28 at 1.25 GHz:
timing trial of the speed grade*). The closure plan put synthesis and layout against the faster
clock first, then Vt and sizing, and RTL changes only where a report of the 0.8 ns netlist calls
for them. This record gives the runs that made the layout of 2.0 and what each decided.

The bench files are those of the groundwork and were not edited (``signoff lock``: LOCK PASS, the
three bench files equal to the locked ones). The RTL is that of R28: no report of the 0.8 ns
netlist called for an RTL change (below).

Runs
----

All runs use the sources of main with the layout inputs of the commit named; the flow's figures
are at SS with the 1.25 GHz mode files and the flow's own extraction, sign-off's with its own.

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - Run
     - What changed
     - Result at 0.8 ns
   * - R29a
     - synthesis reads ``constraints/1g25/full.sdc``, the layout constraints source the 1.25 GHz
       full mode
     - synthesis could not source the shared rules from the folder above the grade's file (a
       warning only), timed no path and built the netlist for area; stopped during placement. The synthesis script now names that folder readable
       (97b8f35)
   * - R29
     - synthesis timed at 0.8 ns
     - routed: 9 failing endpoints, worst -45.1 ps, TNS -205.6 ps (release scheduler 8, worst
       -45.1 at ``u_sched.pair_greater[5]``; NR gain 1, -23.3); hold +10.6 ps at FF
   * - R30
     - layout constraints: the core reset takes shift mode's 10 ns bound where ``scan_clk``
       captures it
     - routed: worst -39.0 ps at ``u_sched.pair_greater[3]``, TNS -103.8 ps; hold +5.1 ps at FF
   * - R31
     - layout constraints: no path from a core port to a ``clk_eco`` capture or back
     - routed: no failing endpoint, +17.7 ps (flow), hold +11.3 ps at FF (flow); sign-off's
       timing: +23.5 ps setup in full mode at SS, +9.8 ps hold at FF, every timing check passed
       in both configurations

R31 is the layout of 2.0 (45dd53c for its layout inputs; the commits after it change no input
of the flow's stages).

Step 1: synthesis and layout at 0.8 ns
--------------------------------------

Synthesis's estimate of R29's netlist (its log lines are in ``tools/log_excerpts_2_0.rst``): 30,641
cells, 10,448 of them registers, 13,815.7 um2, and the 800 ps clock met by 1 ps with wires, tree
and port buffers estimated; the latest path runs from ``u_lte_gain.double_reg[0]`` to
``u_lte_gain.multiplier[2].sum_reg[9]``. Synthesis relaxed no clock. Its own timing by ideal clocks and fan-out wires, before any
repair, reads -73.4 ps worst and -5.35 ns total (``results.rpt``). The latest path of the estimate
is a stage of the multiplier's carry-save rows (three full adders), not the final add that the
trial found as a ripple of 11 to 13 cells: built against 0.8 ns, the final add is no longer the
longest path of the gain stage.

Placed timing of R31 at SS at 0.8 ns (3_place, wires estimated from the placement, tree not
built, ``constraints/1g25/full.sdc``), by unit, against the trial's routed R28:

.. list-table::
   :header-rows: 1

   * - Unit
     - R31 placed: endpoints, worst (ps), TNS (ps)
     - R28 trial, routed: endpoints, worst (ps)
   * - gain multipliers
     - NR 8, -76.8, -331.1; LTE 3, -28.4, -40.0
     - 165, -128.4
   * - release scheduler
     - 0
     - 24, -112.8
   * - ring registers, CRS generator, symbol buffer, merge
     - 0
     - 17, 1, 8, 1
   * - ports
     - 1, -44.4
     - 0
   * - mode controller
     - 1, -28.8
     - 0

The repair after the tree (``4_1_cts.log``) closed these and the routed R31 has none. In R29 and
R30 the repair did not reach them; its log named the cause (the lines are in
``tools/log_excerpts_2_0.rst``):

- R29: the repair's worst path ran from ``rst_core_n`` to ``lte_ready`` at -3,414.9 ps, and with
  a miss over 4% of the period it did not close paths at higher cost. The layout constraints hold
  all three modes at once: full mode bounds the core reset to one ``clk_full`` period, and the
  same outputs carry shift mode's 4 ns budget against ``scan_clk``, so the reset's path to
  ``lte_ready`` was asked to arrive 3.2 ns before the edge. No mode has that path; shift mode
  bounds the reset to 10 ns. The layout constraints now give the reset that bound where
  ``scan_clk`` captures it (R30).
- R30: the repair's worst path ran from ``ifft_ready`` to ``u_feed.skid_count[2]`` at -94.5 ps.
  Both switch sides clock every core register in the layout constraints, so
  ``ifft_ready``, budgeted against ``clk_full``, also took the switch sides' bound of one
  ``clk_full`` period with clock latency ignored into the same register as ``clk_eco`` captures
  it. One side clocks the core at a time, and eco mode's port budgets are looser, so no mode has
  that path either. The layout constraints now cut core port paths to and from ``clk_eco``
  captures (R31). Sign-off's constraints are untouched: both bounds were of the layout's own file.

Clock offset on the worst path (finding 29), R29's worst path with the flow's extraction: the
launch clock reaches ``u_sched.ahead[1][21]`` at 277.7 ps and the capture clock reaches
``u_sched.pair_greater[5]`` at 236.3 ps, 41.4 ps earlier. Both run the same buffers down to
``clkbuf_5_15__f__11276_``, which the late clock passes at 247.9 ps and the early one at 212.4 ps:
35.5 ps of the offset is the late and early derate on that common 248 ps, and the timer credits
35.6 ps of clock reconvergence pessimism for it. The rest, 5.9 ps, is the two leaf buffers
(28.9 ps and 0.9 ps of wire against 23.6 ps and 0.3 ps). So the design-wide offset is derate that
pessimism removal gives back, not a branch that lags, and the tree was not changed. Insertion
stays at 304.4 ps of 350 and hold at FF at +9.8 ps in sign-off.

Step 2: RTL
-----------

No RTL change was made, because no report of the 0.8 ns netlist called for one:

- Gain multipliers: no failing endpoint in the routed R31 at 0.8 ns in sign-off's timing; the
  worst setup path of full mode at SS is ``ifft_ready`` to ``u_feed.skid_count[2]`` (+23.5 ps).
  Neither the parallel-prefix form of the final add nor a fourth merge pipe stage was needed, so
  latency, the merge pipe and ``busy`` are as in 1.3 (finding 28 and 31: no register added).
- Symbol buffer: no failing endpoint; ``bank_read_select`` was not duplicated.
- Release scheduler, ring registers, CRS generator, merge: no failing endpoint after the flow's
  own sizing and Vt choice; no register in the due compare or the counter add (finding 30).

Step 3: the layout
------------------

Outline, pins, macro places, power grid, clock trunk, spare groups and revision ties come from the
unchanged floorplan scripts. ``tests/floorplan_r28.txt`` (written from R28's final DEF by
``scripts/floorplan_table.py``) holds R28's outline, 310 pins with their 332 shapes and 13 macro
places; R31's final DEF equals it (``make check-floorplan-table``), and a copy with ``lte_valid``
moved by one track fails it (``make test-floorplan-table``).

Own scripts on R31:

- floorplan check (``scripts/check_floorplan.tcl`` on the routed DEF): pass, 57.9% of the L after
  placement and repair, 58.1% with the spares (R28: 57.7%), 495 spare cells in 45 groups.
- SLVT share (``scripts/vt_share.py``): 4.59%, 1,923 of 41,879 cells (RVT 36,910, LVT 3,046),
  against 5.53% in R28. The flow's repair gives SLVT only where it gains; no share was forced.
- SLVT leakage (``scripts/vt_leakage.py``, added after this run and run on R31 at 7606f0a and in
  S33): each cell's Liberty leakage taken as the mean over its states, every state equally
  likely; macros, taps, fill and decap left out. The 1,923 SLVT cells leak most of the block's
  standard-cell leakage, while adding little to its power (38.4 mW at 1.0 GHz, TT):

  .. list-table:: Standard-cell leakage of R31 (uW)
     :header-rows: 1

     * - Corner
       - all 41,879 cells
       - the SLVT cells
       - the same cells at LVT
       - the same cells at RVT
       - cost of SLVT over LVT
     * - TT, 25 C
       - 56.7
       - 45.6
       - 4.5
       - 0.5
       - 41.1
     * - SS, 100 C
       - 408.2
       - 275.3
       - 43.2
       - 6.3
       - 232.1
     * - FF, 0 C
       - 36.2
       - 29.4
       - 2.5
       - 0.3
       - 27.0

  Sign-off's power run of S32 (full mode, TT, states from its simulation) puts the standard
  cells' leakage at 42.2 uW, of which the SLVT cells 33.7 uW (its per-instance table, summed
  here); the macros leak 1.68 mW there, all of it through the fakeram's typical-only views (an
  estimate). The script fails when a cell or its LVT or RVT twin has no leakage in the given
  Liberty, as on the copy without the SLVT files (``make test-vt-leakage``).
- clocks (``make clocks``, both grades' mode files, SS and FF on the flow's SPEF): insertion from
  ``clk_full`` 304.4 ps and from ``clk_eco`` 302.8 ps at SS (limit 350), core skew 26.7 ps at SS
  and 23.1 ps at FF (limit 80), port registers within 9.4 ps at SS and 5.9 ps at FF of the mean
  (own limit 30 ps; 40 ps at 0.8 ns and 50 ps at 1.0 ns from 5% of the period). The grade bound
  fails on a copy of the constraints with ``clk_full`` at 150 ps (7.5 ps against 9.4 ps).
- fixed cells and chains on the final netlist (in ``make final``): 495 spare cells and 16
  revision ties where placement put them; 16 chains of 652 or 653 flops, 10,436 scan flops, 3
  lockup latches.
- hand-off (``make handoff``, 2 minutes): GDS, abstract, netlist, parasitics, standalone
  constraints of each mode of each grade and timing views of each mode and corner of each grade;
  notch, abstract and route trial checks pass (82 feed nets, 0 violations).

Switch pulses. The switch pulse bench passes at 1.0 and 0.8 ns on seeds 1 to 4 (shortest pulse
on the core clock 500 and 400 ps, ``make own-checks``), and sign-off's bench gives the mode_switch
run's shortest pulse as 500 and 400 ps. The static distortion of the switch cells, from the flow's
timing report of R31 at SS in full mode (``flow/report_timing.tcl``, the flow's extraction), with
no Liberty limit for these cells; the registers' own pulse-width checks pass in sign-off at both
grades (table below). The switch cells were not resized.

.. list-table:: Output pulses of the switch cells at SS, full mode, R31 (ps)
   :header-rows: 1

   * - Cell
     - 1.0 GHz, high / low of 500
     - 1.25 GHz, high / low of 400
   * - ``u_full_gate`` (AND2x2, SLVT)
     - 497.5 / 491.1
     - 397.5 / 391.1
   * - ``u_join`` (OR2x2, SLVT)
     - 497.5 / 485.5
     - 397.5 / 385.5
   * - ``u_root_mux`` (AO22x2, SLVT)
     - 494.5 / 476.0
     - 394.5 / 376.0

Sign-off of both grades
-----------------------

- ``signoff run signoff/gridasm_1g25.toml --only timing`` and ``signoff/gridasm.toml --only
  timing`` on R31, each with its own ``--out``: every timing check of both passed, but the
  1.25 GHz slack check failed on its pending row, under which nothing failed any more; the row
  was removed.
- S30: ``signoff run signoff/gridasm.toml --record`` on R31: SIGNOFF PASS gridasm, 28 passed;
  setup +127.5 / +322.6 / +476.3 ps full / eco / shift at SS (shift: to ``scan_out[15]``), hold +9.8 ps at FF, IR drop
  0.86% (VDD) and 0.71% (VSS), 38.4 mW (TT, full mode; estimates through the fakeram views),
  mutants 30 of 30 and 16 of 20, coverage 97.9% and 96.9%.

Worst slack of each mode from sign-off's slack items of R31 (ps; S30 at 1.0 GHz, the timing run
``build/signoff/r31_1g25_timing`` at 1.25 GHz):

.. list-table::
   :header-rows: 1

   * - Check
     - 1.0 GHz
     - 1.25 GHz
   * - setup, full, SS
     - +127.5
     - +23.5 (``ifft_ready`` to ``u_feed.skid_count[2]``)
   * - setup, eco, SS
     - +322.6
     - +228.6
   * - setup, shift, SS (to ``scan_out[15]``)
     - +476.3
     - +476.3
   * - hold, every mode, FF
     - +9.8
     - +9.8
   * - pulse width, full, SS
     - +425.8
     - +325.8

Release runs
------------

- ``signoff run signoff/gridasm_1g25.toml --release`` on R31 with ``signoff/pending`` empty:
  SIGNOFF PASS gridasm_1g25, 29 passed, the record check 22 of 22 against S31's rows.
- ``signoff run signoff/gridasm.toml --release`` on R31 with ``signoff/pending`` empty: SIGNOFF
  PASS gridasm, 29 passed, the record check 22 of 22 against S30's rows.

These two ran on the working build of R31. The release runs below rebuilt it from nothing.

- S32: ``make signoff`` from a clean clone of c49183f with an empty build folder, 59 minutes,
  exit 0. R31 came out with the same synthesized netlist, placed DEF, final DEF and final netlist
  as the working build, byte for byte; the two GDS files differ, and a throwaway record reader
  (not committed) found only their date records apart. SIGNOFF PASS gridasm, 29 passed, and
  SIGNOFF PASS gridasm_1g25, 29 passed, each with its record check 22 of 22; the own checks and
  the grade comparison passed with every bad copy caught. A dry run of ``make signoff`` in the
  working build at the same time started a whole sign-off there, since make runs a recipe line
  that holds a sub-make even in a dry run; it was stopped unfinished and nothing of it is used.
- S33: ``make signoff`` from a clean clone of 7606f0a, the sources of the release (CI's two
  halves side by side, ``FLOW_HOME`` exported, and the SLVT leakage in the own checks), with an
  empty build folder: 57 minutes, exit 0. R31 again byte-equal to S32's in its synthesized
  netlist, placed and final DEF and final netlist; SIGNOFF PASS gridasm, 29 passed, and SIGNOFF
  PASS gridasm_1g25, 29 passed, each with its record check 22 of 22 and the same summary figures
  as S30 and S31 (setup +127.5 and +23.5 ps, hold +9.8 ps, 38.4 and 46.9 mW); the own checks passed
  with every bad copy caught, the SLVT leakage report among them (the table above), and the
  grade comparison passed with its bad copy caught.
- The release bar on S33's build, one after the other, with ``signoff/pending`` empty:
  ``signoff run signoff/gridasm_1g25.toml --release`` (23 minutes): SIGNOFF PASS gridasm_1g25,
  29 passed, the record check 22 of 22; ``signoff run signoff/gridasm.toml --release`` (22
  minutes): SIGNOFF PASS gridasm, 29 passed, the record check 22 of 22. Both reports mark the
  run as a release run.

Excerpts of S33's sign-off reports (``build/signoff/gridasm/report.json`` and
``build/signoff/gridasm_1g25/report.json``, item name and text as written; 1.0 GHz first, then
1.25 GHz where they differ)::

    slack   setup/full/SS          0.12746 ns (at least 0), ifft_ready to u_feed.skid_count[2]$_DFF_P_/D
    slack   setup/full/SS          0.023459 ns (at least 0), ifft_ready to u_feed.skid_count[2]$_DFF_P_/D
    slack   setup/eco/SS           0.32255 ns (at least 0), u_clock_switch.u_full_sync2/QN to u_clock_switch.u_full_enable/D
    slack   setup/eco/SS           0.22855 ns (at least 0), u_clock_switch.u_full_sync2/QN to u_clock_switch.u_full_enable/D
    slack   output_setup/shift/SS  0.47627 ns (at least 0), u_clock_switch.u_eco_enable/QN to scan_out[15]
    slack   hold/full/FF           0.009795 ns (at least 0), u_lte_fifo.head_beat[90]$_DFF_P_/QN to u_lte_fifo.entry[3].beat_reg[92]$_DFF_P_/SI
    slack   pulse_width/full/SS    0.42578 ns (at least 0), u_buffer.bank_address[9][2]$_DFFE_PP_/CLK
    slack   pulse_width/full/SS    0.32578 ns (at least 0), u_buffer.bank_address[9][2]$_DFFE_PP_/CLK
    clocks  port_skew/full/SS/clk_full  0.0093067 ns (at most 0.05), u_lte_fifo.port_ready_reg$_DFF_P_/CLK at 0.2617, mean 0.271; 0 of 255 port registers over
    clocks  port_skew/full/SS/clk_full  0.0093067 ns (at most 0.04), ...
    ir      drop/VDD               0.855 % (at most 3), 5.98 mV at clkbuf_3_1__f__11276_ (73.71, 47.79)
    ir      drop/VDD               1.0647 % (at most 3), 7.45 mV at clkbuf_3_1__f__11276_ (73.71, 47.79)
    power   total                  38.4 mW on the run test=workload, mode full, corner TT
    power   total                  46.93 mW on the run test=workload, mode full, corner TT
    record  bench_cycles           23592, recorded as 23592 (within 472)
    record  bench_cycles           25365, recorded as 25365 (within 507)
    SIGNOFF PASS gridasm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS gridasm_1g25: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

CI. At 530b5a5 CI took 23.6 minutes, alone on the machine. Read from the file times of its build
folder, 6.7 minutes went to building and running the benches (5.2 of them compiling the main
bench's test program, one coroutine of about 117,000 lines), 6.6 minutes to sign-off's function
checks, and 9 minutes to the flow to placement, its checks, the equivalence check and the early
sign-off, all one after the other. ``make ci`` now runs the function checks and the layout and
grade checks as two serial makes side by side, which write no file in common: 15.5 minutes at
8ac432e on a machine shared with S32's last quarter hour, and 15.2 minutes from a clean clone
of the tag v2.0 alone on the machine. Compiling the bench at -O1 did not
shorten its build (5.7 minutes), and at -O0 it built in 1.1 minutes but ran six times slower;
neither was kept.

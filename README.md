# Esslingen-DSA downlink grid assembler (gridasm)

`gridasm` builds the downlink resource grid of 48 LTE antenna-carriers of 20 MHz for a shared
IFFT engine. For each carrier and OFDM symbol it takes LTE and NR resource elements on two
valid/ready streams, scales each source by its carrier's gain, merges them PRB by PRB (a context
can give the PRBs that both sources claim to NR, `nr_priority`), writes the LTE cell-specific
reference signal, holds the symbol in a five-slot buffer of twelve SRAM banks until its start time
against the radio frame, and feeds it to the IFFT with the positive-frequency half first, two
resource elements a cycle each way. It runs from a 1.0 GHz core clock (full mode) or a 491.52 MHz
one (eco mode) through a glitch-free clock switch, has full scan, and is laid out flat in ASAP7 on
an L-shaped outline around the IFFT engine. Software can freeze the seven event counters with
`COUNT_HOLD` (`CONTROL` bit 1) to read them as one snapshot.

Release 2.0 is to be one layout signed off at two speed grades, with `clk_full` at 1.0 GHz and at
1.25 GHz, on the outline, pins, macros and floorplan of 1.2. The sources of main are its base:
they carry the function of release 1.3 with `REVISION` at 0x20, and lay out R28, which is signed
off at 1.0 GHz. The 1.25 GHz grade is open; its constraints and sign-off configuration exist, and
R28 timed under them is the plan of the speed work.

![Routed layout R28, the base of release 2.0](doc/layout.png)

The specification is [doc/specification.rst](doc/specification.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the review of the plans is
[doc/design_review.rst](doc/design_review.rst), verification is described in
[doc/verification.rst](doc/verification.rst), and the notes for chip integration are in
[doc/integration.rst](doc/integration.rst). Every layout and sign-off run is in [runs/](runs/runs.rst);
R28's record is [runs/r12_release_2_0_base.rst](runs/r12_release_2_0_base.rst) and the 1.25 GHz
trial's [runs/r13_trial_1g25.rst](runs/r13_trial_1g25.rst).

## Status

Release 1.3 is released at 0d4d0a0 (tag v1.3), a metal-only change on the 1.2 layout R26 (layout
R27). Main has taken its function into the sources: the `COUNT_HOLD` changes to RTL, model, case
generator, cases and benches are part of them, `REVISION` reads 0x20 from the revision ties, and
the ECO folder, its sign-off configuration and the scripts that only the metal change used have
left main. `make test-release-vectors` shows that the regenerated cases expect exactly what 1.3's
did, apart from the ring case's `REVISION` word, and fails on a copy with one feed beat changed.

The testbench takes the core period of each run from `+period_ns` and derives every
period-dependent figure from it; every run of both benches passes on RTL at 1.0 and at 0.8 ns, and
so do the switch pulse bench and the unit benches. The bench is to be frozen as it stands before
the speed work starts.

R28 is the layout of these sources at 1.0 GHz, by the flow and settings of 1.2. S28, the whole
sign-off of R28 with `--record` at 998fb3d's layout inputs, gave `SIGNOFF PASS gridasm: 28 passed`
and set the gridasm rows of `runs/signoff.csv`. S29, `make signoff` from a clean checkout at
d966f58 with an empty build folder, ended with exit 0 in 67 minutes: it rebuilt R28 with the same
synthesized netlist, final DEF and final netlist, gave `SIGNOFF PASS gridasm: 29 passed` (the
record check against S28 among them), passed every own script and every bad copy, and ran the
1.25 GHz comparison and trial, whose tables equal those of the trial record. R28 is the base of
2.0 and is not a release, so it has no tag.

The 1.25 GHz grade has its own mode constraints (`constraints/1g25/`, with the period and budgets
of each grade in one file and the rules shared), the locked limits
`signoff/gridasm_1g25.limits.toml` and the configuration `signoff/gridasm_1g25.toml`, whose lock,
design and bench checks pass in CI. R28 timed under it fails setup in full mode at SS on 216
endpoints, worst -128.4 ps, TNS -13.9 ns (R26 at 0.8 ns: 420 endpoints, worst -156 ps); hold,
eco, shift and the clock checks pass. The trial record names the cause and planned fix of each
class. `signoff/pending` lists this miss as its one row
(`gridasm_1g25:slack:setup/full/SS`, with its figures), so the grade's slack check reads open
rather than failed; nothing of the 1.0 GHz configuration is listed.

## Releases

| Release | Tag | Release commit | Layout | Sign-off | Rebuild |
|---|---|---|---|---|---|
| 1.0 | v1.0 | 92fc707 | R24 | S9, S10 (at c6a0c82) | `git checkout v1.0 && make signoff` |
| 1.1, NR priority as a functional ECO on R24 | v1.1 | 3d64408 | R25 | S12, S14 | `git checkout v1.1 && make signoff` (builds 1.0, checks it against the released digest, then the ECO) |
| 1.2, revision B | v1.2 | 2e666bc | R26 | S16, S17, S18 | `git checkout v1.2 && make signoff` |
| 1.3, revision B1, a metal-only change on R26 | v1.3 | 0d4d0a0 | R27 | S19, S23, S24 | `git checkout v1.3 && make signoff` (builds R26, checks it against the released digest, signs it off, makes the metal change and signs off R27) |
| 2.0 base at 1.0 GHz, not a release | none | main | R28 | S28, S29 | `make signoff` |

## Closed and open

Closed in the 2.0 groundwork:
- the sources carry 1.3's function with `REVISION` 0x20, and their cases equal 1.3's apart from
  `REVISION` (`make test-release-vectors`, seen failing on one changed feed beat);
- the testbench derives every period-dependent time, floor, time-out and wait from the run's
  period; the core clock pulse floor is half the shorter source period less 1 ps, 0.499 ns at
  1.0 ns as before; all runs pass at 1.0 and 0.8 ns, and every check keeps its strength at 1.0 ns
  (the list of what was read and changed is in [doc/verification.rst](doc/verification.rst));
- R28 at 1.0 GHz: SIGNOFF PASS gridasm (S28 and S29), and every own script passes (floorplan,
  SLVT, clocks, fixed cells and chains with their bad copies, scan shift test, equivalence,
  four-state reset simulation, abstract check and route trial);
- the 1.0 GHz constraints read from their grade file time R28 exactly as before (the summaries of
  every mode and corner byte-equal); the 1.25 GHz constraints differ from them only in the grade's
  figures (`make grade-constraints`, seen failing on a grade with `ifft_ready` at 450 ps);
- the 1.25 GHz configuration's lock, design and bench checks pass;
- mutants and coverage on the folded sources at least those of 1.3: 30 of 30 and 16 of 20, 97.9%
  and 96.9% (S28).

Open:
- the 1.25 GHz grade: R28 fails setup in full mode at SS at 0.8 ns (216 endpoints, worst
  -128.4 ps in the gain multipliers, TNS -13.9 ns); the speed work is planned in
  [runs/r13_trial_1g25.rst](runs/r13_trial_1g25.rst); the layout constraints are still written for
  1.0 GHz; sign-off of the grade as a whole, its own scripts at 0.8 ns and its hand-off views are
  not run;
- the release bar of 2.0, `--release` on both configurations with nothing pending, is not run;
- seed 2's probe still misses the mutant bar over all modules (25 of 30, 26 needed); each
  survivor is argued in [doc/verification.rst](doc/verification.rst);
- where the hold takes effect is cycle-exact in the ring unit bench only; the top-level bench
  finds the boundary at the ports, but can place the write's execute cycle only between the ring
  request and the response;
- the reset X check and the scan shift test keep a fixed 1 ns core clock; neither has a check
  that depends on the period;
- sign-off's design check refuses a bench that reaches inside the design, so sign-off's own bench
  runs build without the switch case-value check, which runs in every run of `make test-bench` and
  in CI;
- the route trial judges the feed routes by the router's violation report and an own check of
  opens and unrouted nets; no DRC deck ran on a merged GDS of its top level;
- the sign-off command's clock_skew_ns (0.222 ns) spans every register of a mode across the rf,
  ring and core trees and the lockup latches; the core tree's skew, which the 80 ps target names,
  is measured by scripts/clock_tree_report.tcl (51.0 ps);
- the ASAP7 switch cells carry no pulse-width limit in Liberty, so their output pulse widths are
  reported without a slack;
- the fakeram views are typical only, so every figure through a macro is an estimate;
- the equivalence check in CI passes only with relaxed settings ([tools/README.rst](tools/README.rst));
- the functional timing views leave out the scan-output bounds;
- the placed-layout check leaves shift-mode unconstrained endpoints to the early sign-off;
- the scripts of the fixed-cell and chain checks and the spare table keep their options for a
  list of used spares, which only a metal change uses.

## Targets and results

R28 at 1.0 GHz (S28 with the sources of 998fb3d, and the own scripts on its
build), beside R28 timed at 1.25 GHz (the trial, [runs/r13_trial_1g25.rst](runs/r13_trial_1g25.rst))
and release 1.3 (R27; S19 at fdeb9e7).

| Target | Limit | R28, 1.0 GHz | R28, 1.25 GHz trial | 1.3 (R27) | Source |
|---|---|---|---|---|---|
| setup, full / eco / shift, SS | 0 ps, no latch borrowing | +65.6 / +339.2 / +446.6 ps | -128.4 / +245.2 / +446.6 ps | +53.1 / +331.7 / +461.8 ps | S28; trial |
| hold, every mode, SS and FF | 0 ps | +9.6 ps worst (FF), +33.0 ps at SS | the same | +13.3 / +33.9 ps | S28; trial |
| throughput, ingress / feed | 1990 REs per 1000 cycles | 2000 / 2000 | 2000 / 2000 on RTL | 2000 / 2000 | S28 bench; RTL bench at 0.8 ns |
| latency, last RE to first feed beat | 12 cycles | 5 | 5 on RTL | 5 | same |
| mode switch run | under 50,000 cycles, no RE lost | 21,515 cycles | 22,912 cycles on RTL | 21,515 | same |
| switch output pulses | none under half the clk_full period | shortest 500 ps | shortest 400 ps in the switch bench; the root mux at 376.6 ps in timing, no Liberty limit | 500 ps | make test-switch; trial |
| core insertion from clk_full / clk_eco, SS | 350 ps | 296.8 / 296.0 ps | the same tree | 307.2 / 306.8 ps | scripts/clock_tree_report.tcl |
| core skew | 80 ps | 51.0 ps (SS), 30.8 ps (FF) | the same tree | 60.6 / 32.9 ps | same |
| port registers from the mean arrival | the larger of 5% of the period and 30 ps: 50 ps at 1.0 GHz, 40 ps at 1.25 GHz, so 40 ps binds the one layout | 8.8 ps (SS), 4.8 ps (FF), functional modes | 8.8 ps against 40 ps | 13.8 ps | same; trial |
| SLVT share | 28% | 5.53% | the same cells | 5.27% | scripts/vt_share.py |
| utilization of the L | 54% at the start | 54.5% at the floorplan, 55.1% placed, 57.7% routed (57.9% with the spares) | the same | 54.5%, 57.8% routed | scripts/check_floorplan.tcl |
| die area | 41,990.5 um2 | 41,990.4 um2 | the same | 41,990.4 um2 | S28 |
| static IR drop per rail | 3% | 0.79% | not run | 0.84% | S28 |
| signal routing | M1 to M7 | M2 to M7, 0 violations, 0 opens, 0 shorts, DRC clean | the same | the same | S28 |
| coverage, lines / branches | 90% | 97.9% / 96.9% (main bench alone the same) | not run | 97.9% / 96.9% | S28 |
| mutants, all / control | 26 of 30 / 14 of 20 | 30 of 30 / 16 of 20 | not run | 30 of 30 / 16 of 20 | S28 |
| feed route trial | every feed net routed, no violation | 82 of 82, 0 violations | the same views | 82 of 82 | make handoff |
| scan chains | balanced, every flop on a chain | 16 chains of 652 or 653 flops (10,436), 3 lockup latches | the same | 652 or 653 | the chain check on the final netlist |
| placed cells | about 50,000 planned, corrected to about 46,000 | 41,111 cells with 495 spares, 13 macros (taps, fill and decap not counted) | the same | 41,449 cells | S28 |
| power, full mode (TT, estimate) | none | 38.7 mW | not run | 38.6 mW | S28 |

## Exit criteria

| Criterion | Evidence | Figure | Commit |
|---|---|---|---|
| 1. full, eco and shift meet every target on one routed layout | S28 and S29 on R28 at 1.0 GHz, and the own scripts | every target above met at 1.0 GHz; the 1.25 GHz grade is open | d966f58 |
| 2. full to eco to full between bursts in under 50,000 cycles, no RE lost or duplicated, no switch pulse under half the clk_full period | bench mode_switch (watches clk_core_out during its switches) and the switch pulse bench, at 1.0 and 0.8 ns | 21,515 / 22,912 cycles; shortest pulse 500 / 400 ps | 8c58cb0 |
| 3. pulse-width and clock-gating checks on the switch cells clean in both functional modes | S28's slack check on R28 | 75 of 75 slack items at 1.0 GHz; at 1.25 GHz gating passes and only setup fails (trial) | d966f58 |
| 4. hand-off: GDS, netlist, three-mode constraints with reasons, ring register map | `make handoff` with its checks and the route trial; [doc/integration.rst](doc/integration.rst); the interface document's register map | GDS with nothing in the notch, L abstract open in front of the feed pins, six timing views, SPEF, standalone SDC per mode, scan table, spare cell table | d966f58 |

## Hand-off of R28

`make handoff` writes the views of R28 into `build/handoff`: the GDS (`gridasm.gds`, nothing in
the notch), the L abstract (`gridasm.lef`, the pins and openings of 1.2), six timing views
(`gridasm_{full,eco,shift}_{slow,fast}.lib`, each written in a session with only its corner
loaded), the parasitics (`gridasm_{slow,typical,fast}.spef`), the final netlist (`gridasm.v`), the
standalone constraints of each mode at 1.0 GHz (`constraints/*.sdc`), the scan chain table
(`gridasm_scan_chains.txt`), the spare cell table (`gridasm_spare_cells.txt`, no spare used) and
the final DEF. The notch check, the abstract check and the route trial of the feed nets gate the
target. The views of the 1.25 GHz grade are not written yet.

## Using it

Tools the project needs: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts
with the ASAP7 platform, OpenROAD, Verilator, Icarus Verilog, KLayout's Python module, Python 3 and
the four tools that [tools/README.rst](tools/README.rst) names for synthesis, place and route,
four-state simulation and equivalence checking.

| command | what it does |
|---|---|
| `make ci` | the test command: documents, model, vectors and their comparison with 1.3's, unit benches, the bench and switch bench at 1.0 and 0.8 ns, the switch case-value and reset checks, the function sign-off checks, the flow to placement with its checks, the chain check on bad chains, the equivalence check, the early sign-off, and the 1.25 GHz configuration's design file, lock, design and bench checks (about 20 minutes) |
| `make test-bench` | the twelve top-level runs and the two control runs at 1.0 and 0.8 ns, each with the switch case-value check; `PERIOD_NS` picks the periods of `tests/run_bench.sh` |
| `make test-release-vectors` | the cases against release 1.3's vectors, apart from `REVISION`, and the same on a copy with one changed feed beat, which must fail |
| `make test-switch-case` | the case-value check with its window taken from the mode register, which must fail in the core reset run |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | the layout flow, stage by stage; a stage reruns when its inputs' content changes |
| `make test-scan-checks` | the chain check on a chain with a latch behind a falling-edge flop and on a spare flop with an untied pin, each of which must fail |
| `make handoff` | the hand-off views into `build/handoff`, gated by the notch and abstract checks and the route trial of the feed nets |
| `make test-handoff-checks` | the notch and abstract checks and the route trial on bad copies of the views, each of which must fail |
| `make spare-table` | the spare cell table of the final layout |
| `make timing`, `make clocks` | the timing reports and the clock tree report of a saved stage |
| `make layout-picture` | the picture of the final layout above (doc/layout.png) |
| `make grade-constraints`, `test-grade-constraints` | the 1.25 GHz constraints against the 1.0 GHz ones on the final layout, and the same with a bad grade file, which must fail |
| `make grade-trial`, `test-grade-trial-tables` | sign-off's timing checks of the final layout at both grades, the trial's own reports at 0.8 ns and the tables of the trial record, and the tables on trial files with one endpoint left out, which must fail |
| `make check-grade-design`, `test-grade-design`, `signoff-grade-early` | the 1.25 GHz design file against `design.json`, the same on a copy with `clk_full` at 1.0 ns, and the grade's lock, design and bench checks |
| `make signoff` | every result from a clean checkout to GDS and the hand-off, the whole sign-off at 1.0 GHz, the project's own scripts, the grade comparison and the 1.25 GHz trial (67 minutes in S29) |

`build/` holds every generated file; nothing in it is committed.

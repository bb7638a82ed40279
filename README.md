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

Release 2.0 is one layout signed off at two speed grades, with `clk_full` at 1.0 GHz and at
1.25 GHz, on the outline, pins, macros and floorplan of 1.2, with the function of release 1.3 and
`REVISION` at 0x20. Main lays out R31 from its sources, synthesized and laid out against the
1.25 GHz full mode. R31 passes the whole sign-off and the release bar under both configurations,
and is released as 2.0 (tag v2.0). The figures of this README come from the runs named beside
them: S30 and S31 on the sources of cd55435, and S32 and S33, the clean `make signoff` runs at
c49183f and 7606f0a, which rebuilt R31 with byte-equal netlists and DEFs (layout inputs of
45dd53c throughout).

![Routed layout R31, the layout of release 2.0](doc/layout.png)

The specification is [doc/specification.rst](doc/specification.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the review of the plans is
[doc/design_review.rst](doc/design_review.rst), verification is described in
[doc/verification.rst](doc/verification.rst), and the notes for chip integration are in
[doc/integration.rst](doc/integration.rst). Every layout and sign-off run is in [runs/](runs/runs.rst);
R28's record is [runs/r12_release_2_0_base.rst](runs/r12_release_2_0_base.rst), the 1.25 GHz
trial's [runs/r13_trial_1g25.rst](runs/r13_trial_1g25.rst), and the record of R29 to R31, the
layout of 2.0, is [runs/r14_release_2_0.rst](runs/r14_release_2_0.rst).

## Status

Release 1.3 is released at 0d4d0a0 (tag v1.3). Main carries its function in the sources with
`REVISION` 0x20 (`make test-release-vectors`: the cases expect what 1.3's did but for `REVISION`).
The testbench is locked as it stood after the groundwork of 2.0 (`signoff lock` passes; the bench
files are not edited), and every run passes on RTL at 1.0 and 0.8 ns.

R31 is the layout of 2.0. Synthesis and the layout flow now work to the 1.25 GHz full mode. The
first layout so made, R29, missed 0.8 ns by 45.1 ps on 9 endpoints; the flow's repair was held
back by two bounds of the layout's own constraints that no mode has (the core reset against shift
mode's output budget, and core ports into `clk_eco` captures), and with both gone R31 meets
0.8 ns. No RTL change was needed: no report of the 0.8 ns netlist showed a path that the flow's
sizing and Vt choice could not close, so the multipliers, the merge pipe, latency and every
cycle-exact rule are as in 1.3 ([runs/r14_release_2_0.rst](runs/r14_release_2_0.rst)).

- S30 and S31, the whole sign-offs of R31 under `signoff/gridasm.toml` and
  `signoff/gridasm_1g25.toml` with `--record`: `SIGNOFF PASS gridasm: 28 passed` and `SIGNOFF
  PASS gridasm_1g25: 28 passed` (the bench at 0.8 ns); `runs/signoff.csv` holds their rows.
- S33, `make signoff` from a clean clone of 7606f0a with an empty build folder: R31 rebuilt with
  the same netlists and DEFs as S32 and the working build, `SIGNOFF PASS gridasm: 29 passed` and
  `SIGNOFF PASS gridasm_1g25: 29 passed`, each with its record check 22 of 22, and every own
  script passed with every bad copy caught (exit 0, 57 minutes). S32, the same at c49183f,
  passed the same way in 59 minutes.
- The release bar on S33's build: `--release` on both configurations with `signoff/pending`
  empty gave `SIGNOFF PASS gridasm_1g25: 29 passed` and `SIGNOFF PASS gridasm: 29 passed`, each
  with its record check 22 of 22.

The commits from 7606f0a to the release commit f15466f change only this README and the run
records; after it, one commit merged the DEF reading of the SLVT share and leakage scripts and
the leakage check's library list (same figures and failures on R31), and the rest are records.

## Releases

| Release | Tag | Release commit | Layout | Sign-off | Rebuild |
|---|---|---|---|---|---|
| 1.0 | v1.0 | 92fc707 | R24 | S9, S10 (at c6a0c82) | `git checkout v1.0 && make signoff` |
| 1.1, NR priority as a functional ECO on R24 | v1.1 | 3d64408 | R25 | S12, S14 | `git checkout v1.1 && make signoff` (builds 1.0, checks it against the released digest, then the ECO) |
| 1.2, revision B | v1.2 | 2e666bc | R26 | S16, S17, S18 | `git checkout v1.2 && make signoff` |
| 1.3, revision B1, a metal-only change on R26 | v1.3 | 0d4d0a0 | R27 | S19, S23, S24 | `git checkout v1.3 && make signoff` (builds R26, checks it against the released digest, signs it off, makes the metal change and signs off R27) |
| 2.0 base at 1.0 GHz, not a release | none | 435e4a1 | R28 | S28, S29 | `git checkout 435e4a1 && make signoff` |
| 2.0, two speed grades (1.0 and 1.25 GHz) | v2.0 | f15466f (sources of 7606f0a) | R31 | S30, S31, S33 and its release runs | `git checkout v2.0 && make signoff` (builds R31, signs it off under both configurations and runs the own checks) |

## Closed and open

Closed for 2.0:
- the sources carry 1.3's function with `REVISION` 0x20, and their cases equal 1.3's apart from
  `REVISION` (`make test-release-vectors`, seen failing on one changed feed beat);
- the testbench derives every period-dependent figure from the run's period and is locked; all
  runs pass at 1.0 and 0.8 ns ([doc/verification.rst](doc/verification.rst));
- synthesis and the layout work to the 1.25 GHz full mode; R31 meets 0.8 ns with no RTL change;
- R31 at 1.0 GHz: SIGNOFF PASS gridasm (S30, with `--record`);
- R31 at 1.25 GHz: SIGNOFF PASS gridasm_1g25 (S31, with `--record`; setup +23.5 ps in full mode
  at SS, hold +9.8 ps at FF); `signoff/pending` is empty;
- outline, pins and macro places equal R28's (`make check-floorplan-table` against
  `tests/floorplan_r28.txt`, seen failing on a copy with one pin moved);
- own scripts on R31: floorplan (57.9% of the L after repair), SLVT 4.59%, clocks at both grades'
  mode files (insertion 304.4 ps, core skew 26.7 ps, port registers 9.4 ps against 30 ps own,
  40 ps and 50 ps), fixed cells and chains (16 chains of 652 or 653 flops);
- the hand-off writes the views and standalone constraints of both grades, and its notch,
  abstract and route trial checks pass (82 of 82 feed nets);
- the 1.25 GHz constraints differ from the 1.0 GHz ones only in the grade's figures (`make
  grade-constraints`, seen failing on a grade with `ifft_ready` at 450 ps);
- the release bar: `--release` passes on both configurations with nothing pending (on S33's
  build);
- one `make signoff` from a clean checkout builds R31 once and runs both whole sign-offs with
  their record checks, the own scripts and the grade comparison (S33 at 7606f0a; S32 at c49183f);
- the leakage that the SLVT cells cost: 41.1 uW over the same cells at LVT at TT, 232.1 uW at SS
  and 100 C (`scripts/vt_leakage.py`, in the own checks, seen failing without the SLVT Liberty);
- CI runs its function checks and its layout checks side by side: 15.2 minutes from a clean
  clone of v2.0, alone on the machine;
- mutants and coverage: 30 of 30 and 16 of 20, 97.9% and 96.9% (S30, and S31 with the bench at
  0.8 ns).

Open:
- the folder name `constraints/1g25` is written in four places of the make files (synthesis's
  and the reports' constraints, the grade comparison and the grade-to-folder mapping) instead of
  one;
- `make grade-trial` and its table test, which repeat the 1.25 GHz trial, stay in the make files
  but out of `make signoff`;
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
- the sign-off command's clock_skew_ns spans every register of a mode across the rf, ring and
  core trees and the lockup latches; the core tree's skew, which the 80 ps target names, is
  measured by scripts/clock_tree_report.tcl (26.7 ps);
- the ASAP7 switch cells carry no pulse-width limit in Liberty, so their output pulse widths are
  reported without a slack (root mux low pulse 476.0 ps of 500 and 376.0 ps of 400 at SS in the
  flow's timing of R31); the registers' pulse-width checks pass at both grades (+425.8 ps at
  1.0 GHz, +325.8 ps at 1.25 GHz, full mode at SS);
- the fakeram views are typical only, so every figure through a macro is an estimate;
- the equivalence check in CI passes only with relaxed settings ([tools/README.rst](tools/README.rst));
- the functional timing views leave out the scan-output bounds;
- the placed-layout check leaves shift-mode unconstrained endpoints to the early sign-off;
- the scripts of the fixed-cell and chain checks and the spare table keep their options for a
  list of used spares, which only a metal change uses.

## Targets and results

R31 at both grades (S30 at 1.0 GHz and S31 at 1.25 GHz, whole sign-offs with `--record` on the
build of 45dd53c's layout inputs, and the own scripts on that build), beside R28, the 2.0 base at
1.0 GHz (S28). S33, the clean `make signoff` at 7606f0a, rebuilt R31 with byte-equal netlists and
DEFs and gave the same sign-off figures and own-script figures.

| Target | Limit | R31, 1.0 GHz | R31, 1.25 GHz | R28, 1.0 GHz | Source |
|---|---|---|---|---|---|
| setup, full / eco / shift, SS | 0 ps, no latch borrowing | +127.5 / +322.6 / +476.3 ps | +23.5 / +228.6 / +476.3 ps | +65.6 / +339.2 / +446.6 ps | S30; S31 |
| hold, every mode, SS and FF | 0 ps | +9.8 ps worst (FF), +24.2 ps at SS | the same | +9.6 / +33.0 ps | S30; S31 |
| throughput, ingress / feed | 1990 REs per 1000 cycles | 2000 / 2000 | 2000 / 2000 | 2000 / 2000 | sign-off's bench at 1.0 / 0.8 ns |
| latency, last RE to first feed beat | 12 cycles | 5 | 5 | 5 | same |
| mode switch run | under 50,000 cycles, no RE lost | 21,515 cycles | 22,911 cycles | 21,515 | same |
| switch output pulses | none under half the clk_full period during a switch | shortest 500 ps; root mux's static low pulse 476.0 ps in timing | shortest 400 ps; root mux 376.0 ps in timing | 500 ps; 476.6 ps | sign-off's bench; switch pulse bench, seeds 1 to 4; the flow's timing report (no Liberty limit) |
| registers' pulse width, full, SS | 0 ps | +425.8 ps | +325.8 ps | passed | S30; S31 |
| core insertion from clk_full / clk_eco, SS | 350 ps | 304.4 / 302.8 ps | the same tree | 296.8 / 296.0 ps | scripts/clock_tree_report.tcl |
| core skew | 80 ps | 26.7 ps (SS), 23.1 ps (FF) | the same tree | 51.0 / 30.8 ps | same |
| port registers from the mean arrival | 5% of the period: 50 ps at 1.0 GHz, 40 ps at 1.25 GHz (own limit 30 ps) | 9.4 ps (SS), 5.9 ps (FF) | 9.4 ps against 40 ps | 8.8 ps | same, under each grade's mode files |
| SLVT share | 28% | 4.59% (1,923 of 41,879 cells) | the same cells | 5.53% | scripts/vt_share.py |
| SLVT leakage | recorded, no limit | 45.6 of 56.7 uW at TT (41.1 uW over the same cells at LVT); 275.3 of 408.2 uW at SS, 100 C (232.1 uW over LVT) | the same cells | not measured | scripts/vt_leakage.py (Liberty leakage, states equally likely) on R31 |
| utilization of the L | 54% at the start | 57.9% after placement and repair, 58.1% with the spares | the same | 57.7% routed | scripts/check_floorplan.tcl |
| die area, outline, pins, macros | 41,990.5 um2, those of 1.2 | 41,990.4 um2; equal to R28's table | the same | 41,990.4 um2 | S30; make check-floorplan-table |
| static IR drop per rail | 3% | 0.86% (VDD), 0.71% (VSS) | 1.06% / 0.88% | 0.79% | S30; S31 |
| signal routing | M1 to M7 | M2 to M7, DRC clean in sign-off's windows | the same | the same | S30 |
| coverage, lines / branches | 90% | 97.9% / 96.9% | 97.9% / 96.9% (bench at 0.8 ns) | 97.9% / 96.9% | S30; S31 |
| mutants, all / control | 26 of 30 / 14 of 20 | 30 of 30 / 16 of 20 | 30 of 30 / 16 of 20 | 30 of 30 / 16 of 20 | S30; S31 |
| feed route trial | every feed net routed, no violation | 82 of 82, 0 violations | the same views | 82 of 82 | make handoff |
| scan chains | balanced, every flop on a chain | 16 chains of 652 or 653 flops (10,436), 3 lockup latches | the same | the same | the chain check on the final netlist |
| placed cells | about 50,000 planned, corrected to about 46,000 | 41,879 logic cells, 13 macros (taps, fill and decap not counted) | the same | 41,111 | scripts/vt_share.py |
| power, full mode (TT, estimate) | none | 38.4 mW | 46.9 mW | 38.7 mW | S30; S31 |

## Exit criteria

| Criterion | Evidence | Figure | Commit |
|---|---|---|---|
| 1. full, eco and shift meet every target on one routed layout | S30 and S31 on R31, and the own scripts; S33 from a clean clone | every target above met at both grades | cf7c6a0; 7606f0a |
| 2. full to eco to full between bursts in under 50,000 cycles, no RE lost or duplicated, no switch pulse under half the clk_full period | bench mode_switch (watches clk_core_out during its switches) and the switch pulse bench, at 1.0 and 0.8 ns | 21,515 / 22,911 cycles; shortest pulse 500 / 400 ps | cf7c6a0 |
| 3. pulse-width and clock-gating checks on the switch cells clean in both functional modes | S30's and S31's slack checks on R31 | 75 of 75 slack items at each grade | cf7c6a0 |
| 4. hand-off: GDS, netlist, three-mode constraints with reasons, ring register map | `make handoff` with its checks and the route trial; [doc/integration.rst](doc/integration.rst); the interface document's register map | GDS with nothing in the notch, L abstract open in front of the feed pins, timing views and standalone constraints of each mode at each grade, SPEF, scan table, spare cell table | cf7c6a0 |

## Hand-off of R31

`make handoff` writes the views of R31 into `build/handoff`: the GDS (`gridasm.gds`, nothing in
the notch), the L abstract (`gridasm.lef`, the pins and openings of 1.2), twelve timing views
(`gridasm_{full,eco,shift}_{slow,fast}.lib` at 1.0 GHz and `gridasm_1g25_{full,eco,shift}_{slow,fast}.lib`
at 1.25 GHz, each written in a session with only its corner loaded), the parasitics
(`gridasm_{slow,typical,fast}.spef`), the final netlist (`gridasm.v`), the standalone constraints
of each mode (`constraints/*.sdc` at 1.0 GHz, `constraints/1g25/*.sdc` at 1.25 GHz), the scan
chain table, the spare cell table (no spare used) and the final DEF. The notch check, the abstract
check and the route trial of the feed nets gate the target. What differs between the grades is in
[doc/integration.rst](doc/integration.rst), section Speed grades.

## Using it

Tools the project needs: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts
with the ASAP7 platform, OpenROAD, Verilator, Icarus Verilog, KLayout's Python module, Python 3 and
the four tools that [tools/README.rst](tools/README.rst) names for synthesis, place and route,
four-state simulation and equivalence checking.

| command | what it does |
|---|---|
| `make ci` | the test command: documents, model, vectors and their comparison with 1.3's, unit benches, the bench and switch bench at 1.0 and 0.8 ns, the switch case-value and reset checks, the function sign-off checks, the flow to placement with its checks and the floorplan table, the chain check on bad chains, the equivalence check, the early sign-off, and the 1.25 GHz configuration's design file, lock, design and bench checks (the two halves side by side; 15.2 minutes at v2.0) |
| `make test-bench` | the twelve top-level runs and the two control runs at 1.0 and 0.8 ns, each with the switch case-value check; `PERIOD_NS` picks the periods of `tests/run_bench.sh` |
| `make test-release-vectors` | the cases against release 1.3's vectors, apart from `REVISION`, and the same on a copy with one changed feed beat, which must fail |
| `make test-switch-case` | the case-value check with its window taken from the mode register, which must fail in the core reset run |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | the layout flow, stage by stage; a stage reruns when its inputs' content changes |
| `make test-scan-checks` | the chain check on a chain with a latch behind a falling-edge flop and on a spare flop with an untied pin, each of which must fail |
| `make layout-checks`, `test-vt-leakage` | SLVT share and leakage, floorplan check and clock tree report of the final layout, and the leakage report without the SLVT Liberty, which must fail |
| `make handoff` | the hand-off views into `build/handoff`, gated by the notch and abstract checks and the route trial of the feed nets |
| `make test-handoff-checks` | the notch and abstract checks and the route trial on bad copies of the views, each of which must fail |
| `make spare-table` | the spare cell table of the final layout |
| `make timing`, `make clocks` | the timing reports and the clock tree report of a saved stage |
| `make layout-picture` | the picture of the final layout above (doc/layout.png) |
| `make grade-constraints`, `test-grade-constraints` | the 1.25 GHz constraints against the 1.0 GHz ones on the final layout, and the same with a bad grade file, which must fail |
| `make grade-trial`, `test-grade-trial-tables` | sign-off's timing checks of the final layout at both grades, the trial's own reports at 0.8 ns and the tables of the trial record, and the tables on trial files with one endpoint left out, which must fail |
| `make check-floorplan-table`, `test-floorplan-table` | the layout's outline, pins and macro places against R28's table `tests/floorplan_r28.txt` (`FLOORPLAN_TABLE_DEF` picks the DEF, the placed one by default), and the same on a copy with one pin moved, which must fail |
| `make check-grade-design`, `test-grade-design`, `signoff-grade-early` | the 1.25 GHz design file against `design.json`, the same on a copy with `clk_full` at 1.0 ns, and the grade's lock, design and bench checks |
| `make signoff` | every result from a clean checkout to GDS and the hand-off of both grades, the whole sign-off of `signoff/gridasm.toml` and of `signoff/gridasm_1g25.toml` one after the other, the project's own scripts (at both grades where the figure depends on the clock) and the grade comparison (S33: 57 minutes from a clean clone) |

`build/` holds every generated file; nothing in it is committed.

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

Release 2.0 is one layout (R31) signed off at two speed grades, with `clk_full` at 1.0 GHz and
at 1.25 GHz, on the outline, pins, macros and floorplan of 1.2, with the function of release 1.3
and `REVISION` at 0x20 (tag v2.0). Main holds the sources of 2.0 with four faults mended: reset
pulses that hold no clock edge, the realignment of the two streams after a core reset or a slip
(now by release order, with each head's own context's lead), and register reads raced by a core
reset. Main lays them out as R33, on the same outline, pins, macros and floorplan, and R33 passes
the whole sign-off under both configurations. Main is not a release, and `REVISION` still reads
0x20. The figures of this README come from the runs named beside them: S41 and S42 at ec14b46 on
the layout inputs of 1a17291 (R33), the own scripts on the same build, and S43, the clean `make
signoff` at 106174a; figures of R32 and R31 are named so.

![Routed layout R33, the layout of main](doc/layout.png)

The specification is [doc/specification.rst](doc/specification.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the review of the plans is
[doc/design_review.rst](doc/design_review.rst), verification is described in
[doc/verification.rst](doc/verification.rst), and the notes for chip integration are in
[doc/integration.rst](doc/integration.rst). Every layout and sign-off run is in [runs/](runs/runs.rst);
the record of R29 to R31, the layout of 2.0, is [runs/r14_release_2_0.rst](runs/r14_release_2_0.rst),
that of the first three mends and R32 is [runs/r15_reset_align_mends.rst](runs/r15_reset_align_mends.rst),
and that of the release-order mend and R33 is [runs/r16_release_order.rst](runs/r16_release_order.rst).
The tools that run each step are named in [tools/README.rst](tools/README.rst).

## Status

The mends, each in the module named:

- `rtl/reset_sync.v`: the asynchronous copy of each reset holds until the synchronous copy has
  been applied and released. A pulse with no clock edge inside used to unmask the ports of its
  domain for one cycle on the state from before the reset (`lte_ready`, `nr_ready`,
  `ifft_valid`, the rf time-base flag, `ring_out_valid`, the switch select).
- `rtl/prb_merge.v` with `rtl/context_table.v` and `rtl/symbol_start.v`: the stale head at a
  symbol start is the one earlier in release order, each head's release time R computed with its
  own context's lead and prefix schedule; the NR head's timing word is read from the context
  table in a cycle that the look-ahead and the ring leave free. Neither the arrival order of the
  first beats (wrong under back-pressure) nor the frame position (wrong for contexts whose leads
  lie more than half a frame apart) could tell it. The FIFOs carry no arrival stamps.
- `rtl/ring_regs.v`: the answer of an access is kept through a core reset, so a raced read is no
  longer answered OK with data 0.

Each fault has tests in the project's own benches (realign, realign_leads, reset_pulses and
rf_pulses in the main bench, reset_pulses and read_race in the control bench), each seen failing
on the RTL before its mend and passing on main at 1.0 and 0.8 ns
([doc/verification.rst](doc/verification.rst)). realign_leads sends both streams in release
order over contexts whose leads lie up to 906,600 rf cycles apart, with symbols left out by
either stream and two in a row, at full rate; on the RTL of R32 it fails with 8 of 20 symbols fed
and `ALIGN_DROP_COUNT` at 25. The main bench keeps twelve runs. The interface states the alignment
rule, the release order that the schedulers keep, and the reset and ring edges as the design has
them.

- S41 and S42, the whole sign-offs of R33 under `signoff/gridasm.toml` and
  `signoff/gridasm_1g25.toml` with `--record` at ec14b46: `SIGNOFF PASS gridasm: 28 passed` and
  `SIGNOFF PASS gridasm_1g25: 28 passed` (the bench at 0.8 ns); `runs/signoff.csv` holds their
  rows.
- CI from a clean clone under `env -i`: passed in 20.2 minutes at ec14b46 beside S42, and in
  17.0 minutes at 4a450ea alone on the machine. The commits after it add this line and its runs
  row, and simplify how the vector generator sets up realign_leads's contexts, with every case
  file unchanged (`make test-vectors`).
- S43, `make signoff` from a clean clone of 106174a with an empty build folder: exit 0 in 58
  minutes. R33 rebuilt with the same synthesized netlist, placed and final DEF and final netlist
  as the working build (the GDS files differ and were not compared further), `SIGNOFF PASS
  gridasm: 29 passed` and `SIGNOFF PASS gridasm_1g25: 29 passed`, each with its record check 22
  of 22; every own script passed with every bad copy caught.

## Releases

| Release | Tag | Release commit | Layout | Sign-off | Rebuild |
|---|---|---|---|---|---|
| 1.0 | v1.0 | 92fc707 | R24 | S9, S10 (at c6a0c82) | `git checkout v1.0 && make signoff` |
| 1.1, NR priority as a functional ECO on R24 | v1.1 | 3d64408 | R25 | S12, S14 | `git checkout v1.1 && make signoff` (builds 1.0, checks it against the released digest, then the ECO) |
| 1.2, revision B | v1.2 | 2e666bc | R26 | S16, S17, S18 | `git checkout v1.2 && make signoff` |
| 1.3, revision B1, a metal-only change on R26 | v1.3 | 0d4d0a0 | R27 | S19, S23, S24 | `git checkout v1.3 && make signoff` (builds R26, checks it against the released digest, signs it off, makes the metal change and signs off R27) |
| 2.0 base at 1.0 GHz, not a release | none | 435e4a1 | R28 | S28, S29 | `git checkout 435e4a1 && make signoff` |
| 2.0, two speed grades (1.0 and 1.25 GHz) | v2.0 | f15466f (sources of 7606f0a) | R31 | S30, S31, S33 and its release runs | `git checkout v2.0 && make signoff` (builds R31, signs it off under both configurations and runs the own checks) |
| main, 2.0 with the four mends, not a release | none | this branch | R33 | S41, S42, S43 | `make signoff` |

R33 is a new layout, so main needs no ECO or metal-change script. The functional ECO of 1.1 and
the metal-only change of 1.3 run at their tags, v1.1 and v1.3, by the commands above; none of
their scripts is in main, its build or CI.

## Closed and open

Closed on main (R33):
- short reset pulses: the asynchronous copy holds until the synchronous one has acted, in every
  domain; the control bench's reset_pulses (core pulses in eco mode, ring pulses while an access
  is pending) and the main bench's reset_pulses and rf_pulses fail on the RTL of 2.0 and pass;
- realignment by release order: the stale head found from the two heads' release times, each
  with its own context's lead, in the RTL, the model and the interface; realign (a core reset
  with NR resuming about 1,000 cycles after LTE, then symbols that NR or LTE leave out, at full
  rate) fails on the RTL of 2.0, realign_leads (release order over contexts whose leads lie up to
  906,600 rf cycles apart, symbols left out by either stream and two in a row, at full rate)
  fails on the RTL of R32, and both pass;
- register answers kept through a core reset; read_race fails on the RTL of 2.0 and passes;
- the crossing waivers of both resets and of the register answer, the reset comment of the
  constraints and the specification's section Crossings and resets say what the design does;
- the interface's reset, ring and transfer rules as the design has them: rf frame starts and
  ring packets sampled at edges 1 to 4 after a release ignored and from edge 5 taken (a sweep
  outside the repository on the RTLs of R32 and 2.0, not repeated on R33's, whose change touches
  neither path), ready counted from the first `clk_full`
  pulse, both ring bounds counted between named edges with the integration notes' round trip
  following from them (the order read leaves ring latency unchanged), the first-beat bit, the
  grant, `clk_full` in eco mode and abandoned accesses;
- the main bench keeps twelve runs, every run passes at 1.0 and 0.8 ns (`make test-bench` at
  1a17291: 32 of 32; CI at the last commit), and `tb/pending` is empty (`signoff lock`: LOCK
  PASS);
- R33 at 1.0 GHz: SIGNOFF PASS gridasm (S41, with `--record`), and at 1.25 GHz: SIGNOFF PASS
  gridasm_1g25 (S42, with `--record`);
- one `make signoff` from a clean checkout builds R33 once and runs both whole sign-offs with
  their record checks, the own scripts and the grade comparison (S43 at 106174a);
- outline, pins and macro places equal R28's (`make check-floorplan-table` on R33);
- own scripts on R33: floorplan (56.6% of the L after repair), SLVT 4.58%, clocks at both
  grades' mode files (insertion 292.1 ps, core skew 32.6 ps, port registers 5.4 ps against 30 ps
  own, 40 ps and 50 ps), fixed cells and chains (16 chains of 602 flops), SLVT leakage, the scan
  shift test, the equivalence check;
- the hand-off of R33 writes the views and standalone constraints of both grades, and its notch,
  abstract and route trial checks pass.

Release 2.0 (R31) closed what its README lists at v2.0; its figures below are those of S30, S31
and S33.

Open:
- the short reset pulses are tested at a few phases and widths of their clock, not swept over
  the period; the symbol that NR leaves out in realign was seen failing on its own only in a
  copy of the bench outside the repository;
- `REVISION` reads 0x20 on main as on 2.0, so software cannot tell them apart;
- the folder name `constraints/1g25` is written in four places of the make files (synthesis's
  and the reports' constraints, the grade comparison and the grade-to-folder mapping) instead of
  one;
- `make grade-trial` and its table test, which repeat the 1.25 GHz trial, stay in the make files
  but out of `make signoff`;
- seed 2's mutant probe on main catches 26 of 30 over all modules with both benches, but 25 with
  the main bench alone, which is what binds at a release (26 needed), as on R31's and R32's
  sources, and 18 of 20 in control logic. Its survivor in the release-order logic (mutant 9) is
  caught by realign_leads; the six others lie outside it and are argued in
  [doc/verification.rst](doc/verification.rst). Sign-off's default draw leaves two survivors in
  the new order read's guard (0 and 22), argued there as well;
- realignment is promised only for streams in release order; no run sends streams out of it, and
  in every run the two heads' release times lie a few symbol times apart, far inside the F/2
  that the rule allows;
- sign-off's figure `bench_cycles` comes from the workload run, which now plays realign_leads
  after the workload case, so it is no longer the workload's length (power still reads the
  workload case alone);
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
  measured by scripts/clock_tree_report.tcl (32.6 ps on R33);
- the ASAP7 switch cells carry no pulse-width limit in Liberty, so their output pulse widths are
  reported without a slack (root mux low pulse 476.3 ps of 500 and 376.3 ps of 400 at SS in the
  flow's timing of R33); the registers' pulse-width checks pass at both grades;
- the fakeram views are typical only, so every figure through a macro is an estimate;
- the equivalence check in CI passes only with relaxed settings ([tools/README.rst](tools/README.rst));
- the functional timing views leave out the scan-output bounds;
- the placed-layout check leaves shift-mode unconstrained endpoints to the early sign-off;
- the scripts of the fixed-cell and chain checks and the spare table keep their options for a
  list of used spares, which only a metal change uses.

## Targets and results

R33 at both grades (S41 at 1.0 GHz and S42 at 1.25 GHz, whole sign-offs with `--record` at
ec14b46, and the own scripts on the same build), beside R32, the layout before the release-order
mend (S34 and S35).

| Target | Limit | R33, 1.0 GHz | R33, 1.25 GHz | R32, 1.0 / 1.25 GHz | Source |
|---|---|---|---|---|---|
| setup, full / eco / shift, SS | 0 ps, no latch borrowing | +144.2 / +330.9 / +488.8 ps | +38.0 / +236.9 / +488.8 ps | +137.3 / +327.6 / +408.4 ps; +33.3 / +233.6 / +408.4 ps | S41; S42 |
| hold, every mode, SS and FF | 0 ps | +13.3 ps worst (FF), +37.7 ps at SS | the same | +10.2 ps (FF), +39.7 ps at SS | S41; S42 |
| throughput, ingress / feed | 1990 REs per 1000 cycles | 2000 / 2000 | 2000 / 2000 | 2000 / 2000 | sign-off's bench at 1.0 / 0.8 ns |
| latency, last RE to first feed beat | 12 cycles | 5 | 5 | 5 | same |
| mode switch run | under 50,000 cycles, no RE lost | 21,515 cycles | 22,911 cycles | 21,515 / 22,911 cycles | same |
| switch output pulses | none under half the clk_full period during a switch | shortest 500 ps; root mux's static low pulse 476.3 ps in timing | shortest 400 ps; root mux 376.3 ps in timing | 500 / 400 ps; 476.6 / 376.6 ps | sign-off's bench; switch pulse bench, seeds 1 to 4; the flow's timing report (no Liberty limit) |
| registers' pulse width, full, SS | 0 ps | +426.2 ps | +326.2 ps | +415.9 / +315.9 ps | S41; S42 |
| core insertion from clk_full / clk_eco, SS | 350 ps | 292.1 / 291.3 ps | the same tree | 301.5 / 300.7 ps | scripts/clock_tree_report.tcl |
| core skew | 80 ps | 32.6 ps (SS), 17.1 ps (FF) | the same tree | 30.3 / 19.4 ps | same |
| port registers from the mean arrival | 5% of the period: 50 ps at 1.0 GHz, 40 ps at 1.25 GHz (own limit 30 ps) | 5.4 ps (SS), 5.0 ps (FF) | 5.4 ps against 40 ps | 7.6 / 5.3 ps | same, under each grade's mode files |
| SLVT share | 28% | 4.58% (1,842 of 40,216 cells) | the same cells | 4.73% | scripts/vt_share.py |
| SLVT leakage | recorded, no limit | 43.3 of 53.5 uW at TT (39.0 uW over the same cells at LVT); 261.0 of 384.7 uW at SS, 100 C (220.0 uW over LVT) | the same cells | 43.5 of 55.1 uW at TT; 262.2 of 399.2 uW at SS | scripts/vt_leakage.py (Liberty leakage, states equally likely) |
| utilization of the L | 54% at the start | 56.6% after placement and repair, 56.8% with the spares | the same | 56.5% | scripts/check_floorplan.tcl |
| die area, outline, pins, macros | 41,990.5 um2, those of 1.2 | 41,990.4 um2; equal to R28's table | the same | the same | S41; make check-floorplan-table |
| static IR drop per rail | 3% | 0.72% (VDD), 0.74% (VSS) | 0.89% (VDD), 0.91% (VSS) | 0.72% / 0.89% (VDD) | S41; S42 |
| signal routing | M1 to M7 | M2 to M7, DRC clean in sign-off's windows | the same | the same | S41 |
| coverage, lines / branches | 90% | 98.6% / 98.2% | 98.6% / 98.2% (bench at 0.8 ns) | 97.9% / 96.9% | S41; S42 |
| mutants, all / control | 26 of 30 / 14 of 20 | 28 of 30 / 16 of 20 | 28 of 30 / 16 of 20 | 30 of 30 / 16 of 20 | S41; S42 |
| feed route trial | every feed net routed, no violation | 82 of 82, 0 violations | the same views | 82 of 82 | make handoff |
| scan chains | balanced, every flop on a chain | 16 chains of 602 flops (9,632), 3 lockup latches | the same | 593 or 594 (9,493) | the chain check on the final netlist |
| placed cells | about 50,000 planned, corrected to about 46,000 | 40,216 logic cells, 13 macros (taps, fill and decap not counted) | the same | 40,410 | scripts/vt_share.py |
| power, full mode (TT, estimate) | none | 38.2 mW | 46.7 mW | 38.1 / 46.6 mW | S41; S42 |

## Exit criteria

| Criterion | Evidence | Figure | Commit |
|---|---|---|---|
| 1. full, eco and shift meet every target on one routed layout | S41 and S42 on R33, and the own scripts; S43 from a clean clone | every target above met at both grades | ec14b46; 106174a |
| 2. full to eco to full between bursts in under 50,000 cycles, no RE lost or duplicated, no switch pulse under half the clk_full period | bench mode_switch (watches clk_core_out during its switches) and the switch pulse bench, at 1.0 and 0.8 ns | 21,515 / 22,911 cycles; shortest pulse 500 / 400 ps | ec14b46 |
| 3. pulse-width and clock-gating checks on the switch cells clean in both functional modes | S41's and S42's slack checks on R33 | 75 of 75 slack items at each grade | ec14b46 |
| 4. hand-off: GDS, netlist, three-mode constraints with reasons, ring register map | `make handoff` with its checks and the route trial; [doc/integration.rst](doc/integration.rst); the interface document's register map | GDS with nothing in the notch, L abstract open in front of the feed pins, timing views and standalone constraints of each mode at each grade, SPEF, scan table, spare cell table | 1a17291 (layout inputs) |

## Hand-off of R33

`make handoff` writes the views of R33 into `build/handoff`: the GDS (`gridasm.gds`, nothing in
the notch), the L abstract (`gridasm.lef`, the pins and openings of 1.2), twelve timing views
(`gridasm_{full,eco,shift}_{slow,fast}.lib` at 1.0 GHz and `gridasm_1g25_{full,eco,shift}_{slow,fast}.lib`
at 1.25 GHz, each written in a session with only its corner loaded), the parasitics
(`gridasm_{slow,typical,fast}.spef`), the final netlist (`gridasm.v`), the standalone constraints
of each mode (`constraints/*.sdc` at 1.0 GHz, `constraints/1g25/*.sdc` at 1.25 GHz), the scan
chain table, the spare cell table (no spare used) and the final DEF. The notch check, the abstract
check and the route trial of the feed nets gate the target. What differs between the grades is in
[doc/integration.rst](doc/integration.rst), section Speed grades, and what differs from 2.0 in its
section Changes after 2.0.

## Using it

Tools the project needs: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts
with the ASAP7 platform, OpenROAD, Verilator, Icarus Verilog, KLayout's Python module, Python 3 and
the four tools that [tools/README.rst](tools/README.rst) names for synthesis, place and route,
four-state simulation and equivalence checking.

| command | what it does |
|---|---|
| `make ci` | the test command: documents, model, vectors and their comparison with 1.3's, unit benches, the bench and switch bench at 1.0 and 0.8 ns, the switch case-value and reset checks, the function sign-off checks, the flow to placement with its checks and the floorplan table, the chain check on bad chains, the equivalence check, the early sign-off, and the 1.25 GHz configuration's design file, lock, design and bench checks (the two halves side by side; 17.0 minutes at 4a450ea alone on the machine) |
| `make test-bench` | the twelve top-level runs and the four control runs at 1.0 and 0.8 ns, each with the switch case-value check; `PERIOD_NS` picks the periods of `tests/run_bench.sh` |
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
| `make signoff` | every result from a clean checkout to GDS and the hand-off of both grades, the whole sign-off of `signoff/gridasm.toml` and of `signoff/gridasm_1g25.toml` one after the other, the project's own scripts (at both grades where the figure depends on the clock) and the grade comparison (S43: 58 minutes from a clean clone) |

`build/` holds every generated file; nothing in it is committed.

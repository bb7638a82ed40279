# Esslingen-DSA downlink grid assembler (gridasm)

`gridasm` builds the downlink resource grid of 48 LTE antenna-carriers of 20 MHz for a shared
IFFT engine. For each carrier and OFDM symbol it takes LTE and NR resource elements on two
valid/ready streams, scales each source by its carrier's gain, merges them PRB by PRB (a context
can give the PRBs that both sources claim to NR, `nr_priority`), writes the LTE cell-specific
reference signal, holds the symbol in a five-slot buffer of twelve SRAM banks until its start time
against the radio frame, and feeds it to the IFFT with the positive-frequency half first, two
resource elements a cycle each way. It runs from a 1.0 GHz core clock (full mode) or a 491.52 MHz
one (eco mode) through a glitch-free clock switch, has full scan, and is laid out flat in ASAP7 on
an L-shaped outline around the IFFT engine. Release 1.2 (revision B) is a new layout of 1.1's
function with a `REVISION` register, spare cells for a metal-only change, a scan order without a
borrowing latch and an abstract that a top-level route can reach.

![Routed layout of release 1.2](doc/layout.png)

The specification is [doc/specification.rst](doc/specification.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the review of the plan is
[doc/design_review.rst](doc/design_review.rst), and the notes for chip integration are in
[doc/integration.rst](doc/integration.rst). Every layout and sign-off run is in [runs/](runs/runs.rst),
and release 1.2's record is [runs/r10_revision_b.rst](runs/r10_revision_b.rst).

## Status

Release 1.2, signed off: `make signoff` from a clean checkout at the release commit 2e666bc (tag
v1.2) rebuilt the block from the RTL to GDS and the hand-off, with a final DEF equal to the one that
S16 judged, and gave `SIGNOFF PASS gridasm: 29 passed` (run S17), with every own script passing.
The release run `signoff run signoff/gridasm.toml --release` on that build passed with nothing
pending (S18). The whole sign-off S16 with `--record` at 788da9f set `runs/signoff.csv`. R26 was
built at 35b814c, whose layout inputs every later commit keeps. No latch borrows in any mode or
corner, so the setup figure of every mode is an edge-triggered path. The hand-off is gated by the
notch and abstract checks and by a route trial that routes all 82 feed nets from a stand-in IFFT
engine in the notch with no router violation. CI from a clean clone at 2e666bc passed in 15.3
minutes. The commits after the release commit add the records of S17, S18 and CI, a note in the
integration notes on what the route trial leaves open, and three changes to check scripts (one
abstract reader for the abstract check and the route trial, the fixed-cell check's shared patterns,
and the switch case-value check reusing the bench that `make test-bench` builds). They leave the
layout inputs as they were; the abstract, the stand-in, the check reports and the caught bad copies
are unchanged by them.
Figures below come from S15 and S16 and from the flow and the own scripts on R26 unless named
otherwise. The record is [runs/r10_revision_b.rst](runs/r10_revision_b.rst).

## Releases

| Release | Tag | Release commit | Layout | Sign-off | Rebuild |
|---|---|---|---|---|---|
| 1.0 | v1.0 | 92fc707 | R24 | S9, S10 (at c6a0c82) | `git checkout v1.0 && make signoff` |
| 1.1, NR priority as a functional ECO on R24 | v1.1 | 3d64408 | R25 | S12, S14 | `git checkout v1.1 && make signoff` (builds 1.0, checks it against the released digest, then the ECO) |
| 1.2, revision B | v1.2 | 2e666bc | R26 | S16, S17, S18 | `git checkout v1.2 && make signoff` |

## Closed and open

Closed in 1.2:
- NR priority is part of the RTL, model, cases and bench; the 1.1 ECO build left the sources, and
  1.0 and 1.1 are built from their tags;
- `REVISION` at 0x0004 reads 0x12 from eight tie-cell pairs, kept and fixed beside the ring
  registers, so software can tell 1.2 from 1.0 and 1.1 (which answer `BAD_ADDRESS` there);
- 45 groups of spare cells (495 cells, 1.21% of the logic cells) reserved at the floorplan, filled
  after the stitch, fixed, on no chain and no tree, listed in the hand-off's spare cell table;
- the scan rule: no lockup latch follows a falling-edge flop, so sign-off's setup figure in every
  mode is an edge-triggered path (on 1.0 and 1.1 it read 0.0 at a latch that borrowed 135.5 ps);
- the idle switch side is held at its enable flop's output as well as its gate input, so the
  crossing search finds no crossing into the status synchronizer whatever the buffering; a bench
  check asserts the case value in all 14 runs of `make test-bench`, reset runs included;
- the abstract opens the pin's layer in front of each feed pin, and the route trial gates the
  hand-off;
- a second and third draw of mutants were probed and answered with seven new tests (seed 2: 18 to
  25 of 30 caught, seed 3: 23 to 28, with both benches).

Open:
- seed 2's probe still misses the mutant bar over all modules (25 of 30 with both benches, 23
  with the main bench alone, 26 needed) and seed 3's catches 25 of 30 with the main bench alone;
  each survivor is argued in [doc/verification.rst](doc/verification.rst), and two are listed there
  as weaknesses (a look-ahead pointer that costs a cycle a symbol within the targets, a saturation
  after 2^32 late symbols); seven probe mutants in test mode and core-reset handling are caught only
  by the control bench, since the main bench never sets `test_mode`;
- sign-off's design check refuses a bench that reaches inside the design, so sign-off's own bench
  runs build without the switch case-value check, which runs in every run of `make test-bench`
  and CI;
- the route trial judges the feed routes by the router's violation report and an own check of
  opens and unrouted nets; no DRC deck ran on a merged GDS of its top level;
- the sign-off command's clock_skew_ns (0.229 ns) spans every register of a mode across the rf,
  ring and core trees and the lockup latches; the core tree's skew, which the 80 ps target names,
  is measured by scripts/clock_tree_report.tcl (60.6 ps);
- the ASAP7 switch cells carry no pulse-width limit in Liberty, so their output pulse widths are
  reported without a slack (shortest 475.9 ps low at the root mux, full SS);
- the fakeram views are typical only, so every figure through a macro is an estimate;
- the equivalence check in CI passes only with relaxed settings ([tools/README.rst](tools/README.rst));
- the functional timing views leave out the scan-output bounds;
- the placed-layout check leaves shift-mode unconstrained endpoints to the early sign-off.

## Targets and results

Release 1.2 (layout R26; S15 at 469e6ec, S16 at 788da9f, S17 and S18 at 2e666bc, which gave the same figures) beside
release 1.1 (layout R25; S11 at 1d256ee, S12 and S14 at 3d64408).

| Target | Limit | 1.2 | 1.1 | Source |
|---|---|---|---|---|
| setup, full / eco / shift, SS | 0 ps, no latch borrowing | +53.1 / +331.7 / +461.8 ps, every one edge-triggered, no latch borrows | 0.0 ns where a lockup latch borrows 135.5 ps; edge-triggered worst +50.4 / +324.3 / +434.9 ps | S15, S16; S11 |
| hold, every mode, SS and FF | 0 ps | +12.9 ps worst (eco FF), +33.9 ps at SS | +11.9 / +30.5 ps | S15, S16; S11 |
| throughput, ingress / feed | 1990 REs per 1000 cycles | 2000 / 2000 | 2000 / 2000 | bench workload, S16; S11 |
| latency, last RE to first feed beat | 12 cycles | 5 | 5 | bench latency, S16; S11 |
| mode switch run | under 50,000 cycles, no RE lost | 21,515 cycles, none lost | the same | bench mode_switch, S16; S11 |
| switch output pulses | none under 500 ps | shortest 500 ps | the same | make test-switch (the switch RTL is that of 1.0) |
| core insertion from clk_full / clk_eco, SS with derate | 350 ps | 307.2 / 306.8 ps | 307.0 / 307.1 ps | scripts/clock_tree_report.tcl on R26 and R25 |
| core skew | 80 ps | 60.6 ps (SS), 32.9 ps (FF) | 61.8 / 34.9 ps | same |
| port registers from mean arrival | 30 ps | 13.8 ps worst (functional modes) | 10.8 ps | same |
| SLVT share | 28% | 5.27% | 5.65% | scripts/vt_share.py on R26 and R25 |
| starting utilization of the L | 54% | 54.5% at the floorplan, 54.7% with the spare sites (57.8% / 58.0% routed) | 54.4% (57.6% routed) | scripts/check_floorplan.tcl on R26 and R25 |
| spare cells | about 1% of the logic cells | 495 cells in 45 groups, 1.21% (56 um2, 0.21 points of the L) | none | scripts/check_floorplan.tcl on R26 |
| die area | 41,990.5 um2 | 41,990.4 um2 (L die in a 259.2 x 162.0 um box) | the same | S16; S11 |
| static IR drop per rail | 3% | 0.84% | 0.72% | S16; S11 |
| signal routing | M1 to M7 | M2 to M7, 0 router markers, 0 DRC markers | the same | S16; S11 |
| coverage, lines / branches, main bench alone (both benches) | 90% | 97.4% / 96.4% (97.9% / 96.9%) | 97.4% / 96.3% (97.9% / 96.9%) | S16; S12 |
| mutants, all / control, main bench alone (both benches) | 26 of 30 / 14 of 20 | 29 of 30 / 16 of 20 (30 of 30 / 16 of 20) | 29 of 30 / 16 of 20 (30 of 30 / 16 of 20) | S16; S12 |
| feed route trial | every feed net routed, no violation | 82 of 82, 0 violations | not tried (no route could reach the pins) | make check-handoff-route on R26 |
| placed instances | about 50,000 planned, corrected to about 46,000 with DEPTH at its largest | 46,343 (41,449 cells with 495 spares, 4,881 taps, 13 macros; fill not counted) | 45,344 (40,450 cells) | flow R26 and R25 |
| power, full / eco mode (TT, estimate) | none | 38.6 / 29.9 mW | 38.6 / 29.9 mW | S16 (full) and a power run with the eco workload on R26; S11 and the same on R25 |

## Exit criteria

| Criterion | Evidence | Figure | Commit |
|---|---|---|---|
| 1. full, eco and shift meet every target on one routed layout | S16, S17 and the release run S18 on R26, and the own scripts | every target above met | 788da9f, 2e666bc |
| 2. full to eco to full between bursts in under 50,000 cycles, no RE lost or duplicated, no switch pulse under half the clk_full period | bench mode_switch (watches clk_core_out during its switches) and the switch pulse bench | 21,515 cycles; shortest pulse 500 ps | 788da9f |
| 3. pulse-width and clock-gating checks on the switch cells clean in both functional modes | S16's slack check and the flow's timing reports on R26 | gating setup / hold +313.3 / +103.4 ps (full gate, full SS), +776.2 / +125.5 ps (eco gate, eco SS), +43.7 and +53.1 ps hold at FF; register pulse-width slack +427.3 ps; cell output pulses at least 475.9 ps of 500 | 788da9f |
| 4. hand-off: GDS, netlist, three-mode constraints with reasons, ring register map | `make handoff` with its checks and the route trial; [doc/integration.rst](doc/integration.rst); the interface document's register map | GDS with nothing in the notch, L abstract open in front of the feed pins, six timing views, SPEF, standalone SDC per mode, scan table, spare cell table | 35b814c |

## Hand-off of release 1.2

`make handoff` writes the views of the final layout into `build/handoff`: the GDS
(`gridasm.gds`, nothing in the notch), the L abstract (`gridasm.lef`, open on the pin's own layer in
front of each feed pin), six timing views (`gridasm_{full,eco,shift}_{slow,fast}.lib`, each written
in a session with only its corner loaded), the parasitics (`gridasm_{slow,typical,fast}.spef`), the
final netlist (`gridasm.v`), the standalone constraints of each mode (`constraints/*.sdc`), the
scan chain table (`gridasm_scan_chains.txt`), the spare cell table (`gridasm_spare_cells.txt`) and
the final DEF. The notch check, the abstract check and the route trial of the feed nets gate the
target. [doc/integration.rst](doc/integration.rst) lists the changes in 1.2.

## Using it

Tools the project needs: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts
with the ASAP7 platform, OpenROAD, Verilator, Icarus Verilog, KLayout's Python module, Python 3 and
the four tools that [tools/README.rst](tools/README.rst) names for synthesis, place and route,
four-state simulation and equivalence checking.

| command | what it does |
|---|---|
| `make ci` | the test command: documents, model, vectors, unit benches, switch, switch case-value and reset benches, the function sign-off checks, the flow to placement with its checks, the chain check on bad chains, the equivalence check and the early sign-off (about 20 minutes) |
| `make test-bench` | the twelve top-level runs and the two control runs, each with the switch case-value check |
| `make test-switch-case` | the case-value check with its window taken from the mode register, which must fail in the core reset run |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | the layout flow, stage by stage; a stage reruns when its inputs' content changes |
| `make test-scan-checks` | the chain check on a chain with a latch behind a falling-edge flop and on a spare flop with an untied pin, each of which must fail |
| `make handoff` | the hand-off views into `build/handoff`, gated by the notch and abstract checks and the route trial of the feed nets |
| `make test-handoff-checks` | the notch and abstract checks and the route trial on bad copies of the views, each of which must fail |
| `make spare-table` | the spare cell table of the final layout |
| `make timing`, `make clocks` | the timing reports and the clock tree report of a saved stage |
| `make layout-picture` | the picture above, from the final layout |
| `make signoff` | every result from a clean checkout to GDS and the hand-off, then the whole sign-off and the project's own scripts (about 30 minutes) |

`build/` holds every generated file; nothing in it is committed.

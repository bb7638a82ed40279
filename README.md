# Esslingen-DSA downlink grid assembler (gridasm)

`gridasm` builds the downlink resource grid of 48 LTE antenna-carriers of 20 MHz for a shared
IFFT engine. For each carrier and OFDM symbol it takes LTE and NR resource elements on two
valid/ready streams, scales each source by its carrier's gain, merges them PRB by PRB, writes the
LTE cell-specific reference signal, holds the symbol in a five-slot buffer of twelve SRAM banks
until its start time against the radio frame, and feeds it to the IFFT with the positive-frequency
half first, two resource elements a cycle each way. It runs from a 1.0 GHz core clock (full mode)
or a 491.52 MHz one (eco mode) through a glitch-free clock switch, has full scan, and is laid out
flat in ASAP7 on an L-shaped outline around the IFFT engine. Release 1.1 lets each context give
the PRBs that both sources claim to NR instead of LTE (`nr_priority`, bit 49 of the configuration
word), and is built as a functional ECO on the routed 1.0 layout.

![Routed layout of release 1.1](doc/layout_nr_priority.png)

The picture of the 1.0 layout is [doc/layout.png](doc/layout.png); the two differ in 20 cells.

The specification is [doc/specification.rst](doc/specification.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the review of the plan is
[doc/design_review.rst](doc/design_review.rst), and the notes for chip integration are in
[doc/integration.rst](doc/integration.rst). Every layout and sign-off run is in [runs/](runs/runs.rst).

## Status

Release 1.1, signed off: `make signoff` from a clean checkout at commit 3d64408 rebuilt both
releases, found the rebuilt 1.0 final DEF equal to the released one, and gave
`SIGNOFF PASS gridasm: 29 passed` and `SIGNOFF PASS gridasm-nr_priority: 30 passed` (run S12), with
every own script passing on both layouts. The release runs `signoff run ... --release` on the same
build passed for both configurations with nothing pending (S13 for 1.0, S14 for 1.1). The 1.1
layout R25 is the 1.0 layout R24 with 17 gates and 3 scan flops added and 8 dead gates removed, no
1.0 cell moved and 64 nets routed again; the frozen check holds it to exactly that, and the goals
to no moved cell and at most 40 added ones (twice the synthesis estimate of the changed logic).
Its final DEF from S12 equals that of the earlier run S11. The project's own scripts pass on R25
(clock tree report, SLVT share, floorplan check, chain check and shift test through all sixteen
chains of the ECO netlist, switch pulse bench, reset X check and unit benches on the patched RTL,
notch and abstract checks of the 1.1 hand-off), and `make eco-vectors` shows every 1.0 case
feeding and counting as in 1.0 with the bit clear. Figures below come from S11 to S14 and the flow
and own scripts on R25 unless named otherwise; the tag v1.1 is on 3d64408. Later commits change
records and documents, and 1707fe6 and 5acf21d share code between the 1.0 and 1.1 checks (layout
checks, chain list reader, reset X check); the rebuilt 1.1 DEF and chain list, and the results of
the checks they touch, are unchanged by them. The record is
[runs/r09_nr_priority.rst](runs/r09_nr_priority.rst).

Release 1.0 (tag v1.0) stays as it was released: `make` rebuilds it exactly from its unchanged
RTL, scripts, constraints and configuration, and `make signoff` checks the rebuilt final DEF
against the released one's digest before it signs off both releases. Its sign-off was S9 and S10
at commit c6a0c82 ([runs/r08_closure.rst](runs/r08_closure.rst)).

Closed: specification and interface of 1.1, with what 1.0 differs in; RTL of every unit (1.0 frozen
at commit 3eec02a, 1.1 as a patch to `prb_merge`); reference model and fourteen bench runs, with
the new case `nr_priority` in the conflicts run; three-mode constraints; the L floorplan with the
die drawn as the L; scan with sixteen chains; clock trees, routing and GDS of both releases; the
ECO script (`make eco`); the hand-off views of both releases; the integration notes; CI.

Open:
- the sign-off command's clock_skew_ns (0.231 ns) spans every register of a mode across the rf,
  ring and core trees and the lockup latches; the core tree's skew, which the 80 ps target names,
  is measured by scripts/clock_tree_report.tcl (61.8 ps);
- sign-off reads a setup slack of 0.0 in every mode: one lockup latch behind the falling-edge
  full enable borrows 135.5 ps (full SS) and the path after it meets by 801.1 ps; the worst
  edge-triggered path meets by 50.4 ps ([runs/r08_closure.rst](runs/r08_closure.rst)); moving
  it, or the switch's case value, would change the 1.0 sign-off and is left for a later release;
- the ASAP7 switch cells carry no pulse-width limit in Liberty, so their output pulse widths are
  reported without a slack (shortest 476.3 ps low at the root mux, full SS);
- the crossing search does not see the full enable reach the switch status synchronizer in eco
  mode, because one buffer feeds it and the held gate input; a case value on the enable flop's
  output would hold the idle side whatever the buffering, and was not tried;
- the fakeram views are typical only, so every figure through a macro is an estimate;
- four surviving mutants, argued in [doc/verification.rst](doc/verification.rst); a second draw of
  mutants (`--seed 2`) catches only 18 of 30 on both releases, in logic that 1.1 does not change,
  and no better test was written for those survivors;
- the sign-off draw puts no mutant on the new merge lines; four hand-made variants of the merge,
  each failing the new case, stand in for them;
- the equivalence check in CI passes only with relaxed settings ([tools/README.rst](tools/README.rst));
- the abstract's L outline needs a technology LEF that defines the OVERLAP layer, which the kit's
  has commented out; the functional timing views leave out the scan-output bounds; the feed pins
  end 0.072 um inside the notch faces, and no top-level route into them was tried;
- the placed-layout check leaves shift-mode unconstrained endpoints to the early sign-off;
- `ID` reads the same in both releases, so software cannot tell 1.1 from 1.0 by it.

## Targets and results

Release 1.1 (layout R25; S11 at 1d256ee, S12 and S14 at 3d64408) beside release 1.0 (layout R24;
S9 and S10 at c6a0c82, S12 and S13 at 3d64408, which gave the same figures).

| Target | Limit | 1.1 | 1.0 | Source |
|---|---|---|---|---|
| setup, full / eco / shift, SS | 0 ps | met in every mode (0.0 ns where the lockup latch borrows; edge-triggered worst +50.4 / +324.3 / +434.9 ps) | the same | S11 and S10; flow reports on R25 and R24 |
| hold, every mode, SS and FF | 0 ps | +11.9 ps worst (FF), +30.5 ps at SS | +11.8 / +30.5 ps | S11, S10 |
| throughput, ingress / feed | 1990 REs per 1000 cycles | 2000 / 2000 | 2000 / 2000 | bench workload, S11 and S10 |
| latency, last RE to first feed beat | 12 cycles | 5 | 5 | bench latency, S11 and S10 |
| mode switch run | under 50,000 cycles, no RE lost | 21,515 cycles, none lost | the same | bench mode_switch, S11 and S10 |
| switch output pulses | none under 500 ps | shortest 500 ps | the same | make test-switch (the switch RTL is the same in both), S11 and S10 |
| core insertion from clk_full / clk_eco, SS with derate | 350 ps | 307.0 / 307.1 ps | 307.0 / 307.1 ps | scripts/clock_tree_report.tcl on R25 and R24 |
| core skew | 80 ps | 61.8 ps (SS), 34.9 ps (FF) | the same | same |
| port registers from mean arrival | 30 ps | 10.8 ps worst (functional modes) | 10.8 ps | same |
| SLVT share | 28% | 5.65% | 5.66% | scripts/vt_share.py on R25 and R24 |
| starting utilization of the L | 54% | 54.4% at the floorplan (57.6% routed) | the same | scripts/check_floorplan.tcl on R25 and R24 |
| die area | 41,990.5 um2 | 41,990.4 um2 (L die in a 259.2 x 162.0 um box) | the same | S11, S10 |
| static IR drop per rail | 3% | 0.72% | 0.72% | S11, S10 |
| signal routing | M1 to M7 | M2 to M7, 0 router markers, 0 DRC markers | the same | S11, S10 |
| coverage, lines / branches | 90% | 97.9% / 96.9% | 97.9% / 96.9% | S11, S10 |
| mutants, all / control | 26 of 30 / 14 of 20 | 30 of 30 / 16 of 20 | 30 of 30 / 16 of 20 | S11, S10 |
| ECO: cells moved / added | 0 / at most 40 | 0 / 20 (8 removed, 64 nets rerouted) | n/a | S11 frozen check |
| placed instances | about 50,000 planned, corrected to about 46,000 with DEPTH at its largest | 45,344 (40,450 cells, 4,881 taps, 13 macros; fill not counted) | 45,332 (40,438 cells) | flow R25 and R24 |
| power, full / eco mode (TT, estimate) | none | 38.6 / 29.9 mW | 38.6 / 29.9 mW | S11 (full) and a power run with the eco workload on R25; S10 and the same on R24 |

## Exit criteria

| Criterion | Evidence | Figure | Commit |
|---|---|---|---|
| 1. full, eco and shift meet every target on one routed layout | 1.1: S12 and the release run S14 on R25 and the own scripts; 1.0: S9, S10, S12 and S13 on R24 | every target above met | 3d64408, c6a0c82 |
| 2. full to eco to full between bursts in under 50,000 cycles, no RE lost or duplicated, no switch pulse under half the clk_full period | bench mode_switch (watches clk_core_out during its switches) and the switch pulse bench | 21,515 cycles; shortest pulse 500 ps | 1d256ee, c6a0c82 |
| 3. pulse-width and clock-gating checks on the switch cells clean in both functional modes | flow timing reports on R24 ([runs/r08_closure.rst](runs/r08_closure.rst)); S11's gating checks on R25 equal S10's | gating setup / hold +268.8 / +138.6 ps (full gate, full SS), +786.3 / +114.5 ps (eco gate, eco SS), +60.4 and +48.5 ps hold at FF; register pulse-width slack +410.7 ps; cell output pulses at least 476.3 ps of 500 | c6a0c82 |
| 4. hand-off: GDS, netlist, three-mode constraints with reasons, ring register map | `make handoff` and `make eco-handoff` with their checks; [doc/integration.rst](doc/integration.rst); the interface document's register map | GDS with nothing in the notch, L abstract, six timing views, SPEF, standalone SDC per mode, scan table, for each release | 1d256ee, c6a0c82 |

## Hand-off of release 1.1

`make eco-handoff` writes the views of the 1.1 layout into `build/eco/nr_priority/handoff`, with
the same names and checks as the 1.0 views of `make handoff`: the GDS (`gridasm.gds`, nothing in
the notch), the L abstract (`gridasm.lef`), six timing views (`gridasm_{full,eco,shift}_{slow,fast}.lib`),
the parasitics (`gridasm_{slow,typical,fast}.spef`), the final netlist (`gridasm.v`), the
standalone constraints of each mode (`constraints/*.sdc`) and the scan chain table
(`gridasm_scan_chains.txt`, in which chains 6, 8 and 9 now hold 653 flops). Pins, pin order,
outline and abstract are those of 1.0; [doc/integration.rst](doc/integration.rst) lists the
changes in 1.1.

## Using it

Tools the project needs: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts
with the ASAP7 platform, OpenROAD, Verilator, Icarus Verilog, Python 3 with NumPy, the Z3 solver
(for the ECO's proofs of equal nets; `scripts/setup.sh` installs it) and the four tools that
[tools/README.rst](tools/README.rst) names for synthesis, place and route, four-state simulation
and equivalence checking.

| command | what it does |
|---|---|
| `make ci` | the test command: documents, model, vectors, unit benches, switch and reset benches, the function sign-off checks of both releases, the 1.0 vector comparison of 1.1, the flow to placement with its checks, the equivalence check and the early sign-off (about 20 minutes) |
| `make test-bench` | the twelve top-level bench runs alone |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | the layout flow, stage by stage; a stage reruns when its inputs' content changes |
| `make handoff` | the hand-off views into `build/handoff`, gated by the notch and abstract checks and the route trial of the feed nets |
| `make test-handoff-checks` | the notch and abstract checks and the route trial on bad copies of the views, each of which must fail |
| `make timing`, `make clocks` | the timing reports and the clock tree report of a saved stage |
| `make layout-picture` | the picture above, from the final layout |
| `make eco-sources`, `eco-vectors`, `eco-function` | release 1.1's patched copy of the sources, the comparison of the 1.0 cases with the bit clear, and its function sign-off checks |
| `make eco` | release 1.1 on the routed 1.0 layout: synthesis of the patched RTL, the changed logic, the ECO script and the final stage, into `build/eco/nr_priority`, then its hand-off views |
| `make eco-own-checks` | the project's own scripts on the 1.1 layout |
| `make eco-layout-picture` | the picture above, from the 1.1 layout |
| `make signoff` | every result of both releases from a clean checkout to GDS and the hand-off, the check that 1.0 rebuilds as released, then both whole sign-offs and the project's own scripts on both layouts (about 50 minutes) |

`build/` holds every generated file; nothing in it is committed.

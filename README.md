# Esslingen-DSA downlink grid assembler (gridasm)

`gridasm` builds the downlink resource grid of 48 LTE antenna-carriers of 20 MHz for a shared
IFFT engine. For each carrier and OFDM symbol it takes LTE and NR resource elements on two
valid/ready streams, scales each source by its carrier's gain, merges them PRB by PRB, writes the
LTE cell-specific reference signal, holds the symbol in a five-slot buffer of twelve SRAM banks
until its start time against the radio frame, and feeds it to the IFFT with the positive-frequency
half first, two resource elements a cycle each way. It runs from a 1.0 GHz core clock (full mode)
or a 491.52 MHz one (eco mode) through a glitch-free clock switch, has full scan, and is laid out
flat in ASAP7 on an L-shaped outline around the IFFT engine.

![Routed layout](doc/layout.png)

The specification is [doc/specification.rst](doc/specification.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the review of the plan is
[doc/design_review.rst](doc/design_review.rst), and the notes for chip integration are in
[doc/integration.rst](doc/integration.rst). Every layout and sign-off run is in [runs/](runs/runs.rst).

## Status

Release 1.0, signed off: `make signoff` from a clean checkout at commit c6a0c82 rebuilt every
result and gave `SIGNOFF PASS gridasm: 29 passed` (run S9, frozen, antenna, rebuilt, levels and
faults not applicable), and the release run `signoff run signoff/gridasm.toml --release` on the
same build passed with nothing pending (run S10, 29 passed). The layout is R24, the L die; its
final DEF is identical to the one that S8 at db41643 recorded. The project's own scripts pass on
it (clock tree report, SLVT share, floorplan check, scan chain check and shift test through all
sixteen chains, switch pulse bench, reset X check, notch and abstract checks of the hand-off).
Figures below come from S9 and S10 and from the flow and own scripts on R24 unless named
otherwise. Later commits change records, and 6e08ccd (after the tag v1.0) shares code among the
hand-off checks and the timing report; their output on R24 is unchanged. The records are
[runs/r08_closure.rst](runs/r08_closure.rst) and [runs/r07_rectilinear.rst](runs/r07_rectilinear.rst).

Closed: specification and interface, RTL of every unit (frozen at commit 3eec02a), reference model
and fourteen bench runs, three-mode constraints, the L floorplan with the die drawn as the L,
scan with sixteen chains, clock trees, routing, GDS, the hand-off views (`make handoff`), the
integration notes, CI.

Open:
- the sign-off command's clock_skew_ns (0.231 ns) spans every register of a mode across the rf,
  ring and core trees and the lockup latches; the core tree's skew, which the 80 ps target names,
  is measured by scripts/clock_tree_report.tcl (61.8 ps);
- sign-off reads a setup slack of 0.0 in every mode: one lockup latch behind the falling-edge
  full enable borrows 135.5 ps (full SS) and the path after it meets by 801.1 ps; the worst
  edge-triggered path meets by 50.4 ps ([runs/r08_closure.rst](runs/r08_closure.rst));
- the ASAP7 switch cells carry no pulse-width limit in Liberty, so their output pulse widths are
  reported without a slack (shortest 476.3 ps low at the root mux, full SS);
- on R24 the crossing search does not see the full enable reach the switch status synchronizer in
  eco mode, because one buffer feeds it and the held gate input; a case value on the enable flop's
  output would hold the idle side whatever the buffering, and was not tried;
- the fakeram views are typical only, so every figure through a macro is an estimate;
- four surviving mutants, argued in [doc/verification.rst](doc/verification.rst);
- the equivalence check in CI passes only with relaxed settings ([tools/README.rst](tools/README.rst));
- the abstract's L outline needs a technology LEF that defines the OVERLAP layer, which the kit's
  has commented out; the functional timing views leave out the scan-output bounds; the feed pins
  end 0.072 um inside the notch faces, and no top-level route into them was tried;
- the placed-layout check leaves shift-mode unconstrained endpoints to the early sign-off.

## Targets and results

| Target | Limit | Result | Source |
|---|---|---|---|
| setup, full / eco / shift, SS | 0 ps | met in every mode (0.0 ns where the lockup latch borrows; edge-triggered worst +50.4 / +324.3 / +434.9 ps) | S10, flow R24 |
| hold, every mode, SS and FF | 0 ps | +11.8 ps worst (FF), +30.5 ps at SS | S10 |
| throughput, ingress / feed | 1990 REs per 1000 cycles | 2000 / 2000 | S10 bench workload |
| latency, last RE to first feed beat | 12 cycles | 5 | S10 bench latency |
| mode switch run | under 50,000 cycles, no RE lost | 21,515 cycles, none lost | S10 bench mode_switch |
| switch output pulses | none under 500 ps | shortest 500 ps (switch bench and mode_switch) | make test-switch, S10 |
| core insertion from clk_full / clk_eco, SS with derate | 350 ps | 307.0 / 307.1 ps | scripts/clock_tree_report.tcl on R24 |
| core skew | 80 ps | 61.8 ps (SS), 34.9 ps (FF) | same |
| port registers from mean arrival | 30 ps | 10.8 ps worst (functional modes) | same |
| SLVT share | 28% | 5.66% | scripts/vt_share.py on R24 |
| starting utilization of the L | 54% | 54.4% at the floorplan (57.6% routed) | scripts/check_floorplan.tcl on R24 |
| die area | 41,990.5 um2 | 41,990.4 um2 (L die in a 259.2 x 162.0 um box) | S10 |
| static IR drop per rail | 3% | 0.72% | S10 |
| signal routing | M1 to M7 | M2 to M7, 0 router markers, 0 DRC markers | S10 |
| coverage, lines / branches | 90% | 97.9% / 96.9% | S10 |
| mutants, all / control | 26 of 30 / 14 of 20 | 30 of 30 / 16 of 20 | S10 |
| placed instances | about 50,000 planned, corrected to about 46,000 with DEPTH at its largest | 45,332 (40,438 cells, 4,881 taps, 13 macros; fill not counted) | flow R24 |
| power, full / eco mode (TT, estimate) | none | 38.6 / 29.9 mW | S10 (full) and a power run with the eco workload on R24 (eco) |

## Exit criteria

| Criterion | Evidence | Figure | Commit |
|---|---|---|---|
| 1. full, eco and shift meet every target on one routed layout | S9 and the release run S10 on R24, and the own scripts | every target above met | c6a0c82 |
| 2. full to eco to full between bursts in under 50,000 cycles, no RE lost or duplicated, no switch pulse under half the clk_full period | bench mode_switch (watches clk_core_out during its switches) and the switch pulse bench | 21,515 cycles; shortest pulse 500 ps | c6a0c82 |
| 3. pulse-width and clock-gating checks on the switch cells clean in both functional modes | flow timing reports on R24 ([runs/r08_closure.rst](runs/r08_closure.rst)) | gating setup / hold +268.8 / +138.6 ps (full gate, full SS), +786.3 / +114.5 ps (eco gate, eco SS), +60.4 and +48.5 ps hold at FF; register pulse-width slack +410.7 ps; cell output pulses at least 476.3 ps of 500 | c6a0c82 |
| 4. hand-off: GDS, netlist, three-mode constraints with reasons, ring register map | `make handoff` and its checks; [doc/integration.rst](doc/integration.rst); the interface document's register map | GDS with nothing in the notch, L abstract, six timing views, SPEF, standalone SDC per mode, scan table | c6a0c82 |

## Using it

Tools the project needs: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts
with the ASAP7 platform, OpenROAD, Verilator, Icarus Verilog, Python 3 and the four tools that
[tools/README.rst](tools/README.rst) names for synthesis, place and route, four-state simulation
and equivalence checking.

| command | what it does |
|---|---|
| `make ci` | the test command: documents, model, vectors, unit benches, switch and reset benches, the function sign-off checks, the flow to placement with its checks, the equivalence check and the early sign-off (about 20 minutes) |
| `make test-bench` | the twelve top-level bench runs alone |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | the layout flow, stage by stage; a stage reruns when its inputs' content changes |
| `make handoff` | the hand-off views into `build/handoff`, gated by the notch and abstract checks |
| `make test-handoff-checks` | the notch and abstract checks on bad copies of the views, each of which must fail |
| `make timing`, `make clocks` | the timing reports and the clock tree report of a saved stage |
| `make layout-picture` | the picture above, from the final layout |
| `make signoff` | every result from a clean checkout to GDS and the hand-off, then the whole sign-off and the project's own scripts (about 26 minutes) |

`build/` holds every generated file; nothing in it is committed.

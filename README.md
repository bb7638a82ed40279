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

Signed off: the whole sign-off run S5 at commit 3eec02a gave `SIGNOFF PASS gridasm: 29 passed`
(frozen, antenna, rebuilt, levels and faults not applicable), and the project's own scripts pass on
the same layout R22 (clock tree report, SLVT share, floorplan check, scan chain check and shift test
through all sixteen chains, switch pulse bench, reset X check). Figures below come from S4 and S5
and from the flow and own scripts on R22; later commits change documents and records only. The
record is [runs/r06_signoff_runs.rst](runs/r06_signoff_runs.rst).

Closed: specification and interface, RTL of every unit (frozen at commit 3eec02a: later RTL changes
need a reason from a report, a review or a failing test), reference model and fourteen bench runs,
three-mode constraints, L floorplan with the notch blocked, scan with sixteen chains, clock trees,
routing, GDS, hand-off views, CI.

Open:
- the sign-off command's clock_skew_ns (0.246 ns) spans every register of a mode across the rf,
  ring and core trees and the lockup latches; the core tree's skew, which the 80 ps target names, is
  measured by scripts/clock_tree_report.tcl (51.5 ps);
- the fakeram views are typical only, so every figure through a macro is an estimate;
- four surviving mutants, argued in [doc/verification.rst](doc/verification.rst).

## Targets and results

| Target | Limit | Result | Source |
|---|---|---|---|
| setup, full / eco / shift, SS | 0 ps | met in every mode (0.0 ns reported where a lockup latch borrows; flow: +44.2 / +321.3 / +427.0 ps) | S4, flow R22 |
| hold, every mode, SS and FF | 0 ps | +10.9 ps worst (FF) | S4, S5 |
| throughput, ingress / feed | 1990 REs per 1000 cycles | 2000 / 2000 | bench workload |
| latency, last RE to first feed beat | 12 cycles | 5 | bench latency |
| mode switch run | under 50,000 cycles, no RE lost | 21,515 cycles, none lost | bench mode_switch |
| switch output pulses | none under 500 ps | shortest 500.0 ps | clock switch bench |
| core insertion from clk_full / clk_eco, SS with derate | 350 ps | 319.3 / 320.3 ps | scripts/clock_tree_report.tcl on R22 |
| core skew | 80 ps | 51.5 ps (SS), 32.1 ps (FF) | same |
| port registers from mean arrival | 30 ps | 14.0 ps worst | same |
| SLVT share | 28% | 4.85% | scripts/vt_share.py on R22 |
| starting utilization of the L | 54% | 53.7% at the floorplan (57.9% routed) | scripts/check_floorplan.tcl |
| static IR drop per rail | 3% | 0.74% | S4, S5 |
| signal routing | M1 to M7 | M2 to M7, 0 router markers, 0 DRC markers | S4, S5 |
| coverage, lines / branches | 90% | 97.9% / 96.9% | S4, S5 |
| mutants, all / control | 26 of 30 / 14 of 20 | 30 of 30 / 16 of 20 | S4, S5 |
| placed instances | about 50,000 planned, corrected to about 46,000 with DEPTH at its largest | 45,679 placed (40,785 cells, 4,881 taps, 13 macros; fill not counted) | flow R22 rebuilt at the current commit |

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
| `make signoff` | every result from a clean checkout to GDS, then the whole sign-off and the project's own scripts |

`build/` holds every generated file; nothing in it is committed.

# Esslingen-DSA downlink grid assembler (gridasm)

`gridasm` builds the downlink resource grid of 48 LTE antenna-carriers of 20 MHz for a shared
IFFT engine. For each carrier and OFDM symbol it takes LTE and NR resource elements on two
valid/ready streams, scales each source by its carrier's gain, merges them PRB by PRB (a context
can give the PRBs that both sources claim to NR, `nr_priority`), writes the LTE cell-specific
reference signal, holds the symbol in a five-slot buffer of twelve SRAM banks until its start time
against the radio frame, and feeds it to the IFFT with the positive-frequency half first, two
resource elements a cycle each way. It runs from a 1.0 GHz core clock (full mode) or a 491.52 MHz
one (eco mode) through a glitch-free clock switch, has full scan, and is laid out flat in ASAP7 on
an L-shaped outline around the IFFT engine. Release 1.3 (revision B1) adds a counter hold bit,
`COUNT_HOLD` in `CONTROL` bit 1, so that software can read the seven event counters as one
snapshot, and reads `REVISION` as 0x13. It is a metal-only change on the released 1.2 layout R26:
one spare flop and eleven spare gates are wired in, one revision tie takes over bit 0, and every
cell of R26 keeps its master and place.

![Routed layout of release 1.3](doc/layout_count_hold.png)

The specification is [doc/specification.rst](doc/specification.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the review of the plan is
[doc/design_review.rst](doc/design_review.rst), and the notes for chip integration are in
[doc/integration.rst](doc/integration.rst). Every layout and sign-off run is in [runs/](runs/runs.rst);
release 1.3's record is [runs/r11_revision_b1.rst](runs/r11_revision_b1.rst) and release 1.2's
[runs/r10_revision_b.rst](runs/r10_revision_b.rst).

## Status

Release 1.3 is built as release 1.1 was. The sources of main (`rtl/`, constraints, `flow/`,
model, bench, cases, `signoff/gridasm.toml`) stay at 1.2 and rebuild R26, whose final DEF and
netlist `make check-release-1-2` holds to the digests of the released build
([runs/release_1_2.sha256](runs/release_1_2.sha256)). The 1.3 changes to RTL, model, case
generator, cases and bench are patches in [eco/count_hold/](eco/count_hold/), applied to a copy in
the build folder, and [eco/count_hold/eco.tcl](eco/count_hold/eco.tcl) makes the metal change on
the routed R26 (layout R27). The 1.3 sign-off configuration
[signoff/gridasm_count_hold.toml](signoff/gridasm_count_hold.toml) includes the locked limits
unchanged and freezes ports, pins, pin order, outline and base layers of R26, with every cell goal
at 0 and no exception.

Release 1.3, signed off on R27: `make signoff` from a clean checkout at the release commit
0d4d0a0 (S23, 68 minutes, exit 0) rebuilt R26 equal to its digests, gave `SIGNOFF PASS gridasm:
29 passed` on R26, made the metal change (R27's final DEF and netlist equal to S21's) and gave
`SIGNOFF PASS gridasm-count_hold: 30 passed` on R27 (the record check against S19 among them;
frozen: 0 cells added, removed, resized or moved, 34 nets rerouted; equivalence with the
resynthesized 1.3 RTL), and every own script passed on both layouts. The release run
`signoff run signoff/gridasm_count_hold.toml --release` on that build passed with nothing pending
(S24). Tag v1.3 is on 0d4d0a0. An earlier candidate, f4a4738 (S21, S22), passed both sign-offs,
but the project's own equivalence check of R27 ended undecided there, so its `make signoff` failed;
that check now proves R27 in two steps through the synthesized netlist of the patched RTL
([runs/r11_revision_b1.rst](runs/r11_revision_b1.rst)), and `make test-eco-equivalence` shows it
failing on a copy with REVISION bit 0 back on its low tie. The commits after 0d4d0a0 hold records
and two small changes to checks: the bad copy with bit 0 on its low tie is made by one function for
both the fixed-cell and the equivalence negatives, and a failed proof step is reported without
the prover's name (each negative still caught, run after the change; layouts untouched). The whole
sign-off S19 with `--record` at fdeb9e7 set the 1.3 rows of `runs/signoff.csv`.

S25, `make signoff` from a clean checkout at 236c55a (the layout inputs of 0d4d0a0) on a replaced
machine with an empty build folder, ended with exit 0 in 83 minutes: R26 equal to its 1.2
digests, `SIGNOFF PASS gridasm: 29 passed`, `SIGNOFF PASS gridasm-count_hold: 30 passed`, and
every own script on both layouts. Two checks were added after it and run on its build: `make
eco-wire-checks` shows that only the 34 nets the change touched differ between R26 and R27 (the
other 43,152 keep their connections and wires byte for byte, the power nets unchanged), and
`runs/release_1_3.sha256` holds R27's final DEF and netlist from S25, which `make signoff` now
checks last. S26, `make signoff` from a clean checkout at e828386 with both checks, ended with
exit 0 in 63 minutes (both sign-offs PASS, R26 and R27 equal to their digests, every own script
and bad copy as expected), and `--release` on its build (S27) passed with nothing pending. Three later commits (e5df6e3,
b459420, 8e7158d) share code between checks without changing what they check; they were run on
S26's build with the same reports and every bad copy caught, not in a whole `make signoff`.
Figures below come from S19, S21 and S23 and the own scripts on R27, and for 1.2 from S15 to S18
on R26.

## Releases

| Release | Tag | Release commit | Layout | Sign-off | Rebuild |
|---|---|---|---|---|---|
| 1.0 | v1.0 | 92fc707 | R24 | S9, S10 (at c6a0c82) | `git checkout v1.0 && make signoff` |
| 1.1, NR priority as a functional ECO on R24 | v1.1 | 3d64408 | R25 | S12, S14 | `git checkout v1.1 && make signoff` (builds 1.0, checks it against the released digest, then the ECO) |
| 1.2, revision B | v1.2 | 2e666bc | R26 | S16, S17, S18 | `git checkout v1.2 && make signoff` |
| 1.3, revision B1, a metal-only change on R26 | v1.3 | 0d4d0a0 | R27 | S19, S23, S24 | `git checkout v1.3 && make signoff` (builds R26, checks it against the released digest, signs it off, makes the metal change and signs off R27) |

## Closed and open

Closed in 1.3:
- `COUNT_HOLD` in `CONTROL` bit 1: no counter counts the events of a held cycle, a clearing write
  still clears, and a core reset ends the hold; the hold takes effect as written even during a
  drain or switch, and only the mode bit waits; `REVISION` reads 0x13;
- the change is metal-only: sign-off's frozen check keeps every cell of R26, fill and taps
  included, with ports, pins, pin order and outline; twelve of the 495 spare cells are used and
  listed with their function in the hand-off's spare cell table;
- the hold register, a spare flop on the clock and scan enable nets of the `CONTROL` mode
  register, is in chain 9 between two rising-edge core flops, so the chains hold 652 or 653 flops;
- the fixed-cell check takes the list of used spares and the flipped revision bit, and the chain
  check takes a used spare flop as a functional one; each is seen failing on its bad copies;
- the project's own equivalence check proves R27 against the patched RTL in two steps, through
  the synthesized netlist of the patched RTL, since in one step the prover found no relation
  between the registers of the RTL and of a layout changed by hand (exit 2); a bad copy with
  REVISION bit 0 on its low tie fails it, though as undecided (exit 2, the point that differs
  named) rather than as a difference;
- only the nets the change touched differ from R26: every other net keeps its connections and
  wires byte for byte and the power nets are unchanged (`make eco-wire-checks`, seen failing on a
  moved route and a moved power stripe); R27's final DEF and netlist are held to a committed
  digest, as R26's are;
- the seven probe mutants in test-mode and core-reset handling that only the control bench caught
  are caught by a new main-bench case; seed 3's probe now catches 28 of 30 with either bench set.

Open:
- seed 2's probe still misses the mutant bar over all modules (25 of 30, 26 needed); each
  survivor is argued in [doc/verification.rst](doc/verification.rst);
- where the hold takes effect is cycle-exact in the ring unit bench only; the top-level bench
  finds the boundary at the ports, but can place the write's execute cycle only between the ring
  request and the response;
- CI runs sign-off's design, bench and coverage checks of 1.3, not its mutant draw, which runs in
  `make signoff` (S19: 30 of 30 and 16 of 20);
- sign-off's design check refuses a bench that reaches inside the design, so sign-off's own bench
  runs build without the switch case-value check, which runs in every run of `make test-bench`,
  of the 1.3 bench in `make eco-bench`, and in CI;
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

Release 1.3 (layout R27; S19 at fdeb9e7, own scripts on R27) beside release 1.2 (layout R26; S15 at
469e6ec, S16 at 788da9f, S17 and S18 at 2e666bc).

| Target | Limit | 1.3 | 1.2 | Source |
|---|---|---|---|---|
| setup, full / eco / shift, SS | 0 ps, no latch borrowing | +53.1 / +331.7 / +461.8 ps, edge-triggered, no latch borrows | the same | S19; S15, S16 |
| hold, every mode, SS and FF | 0 ps | +13.3 ps worst (FF), +33.9 ps at SS | +12.9 / +33.9 ps | S19; S15, S16 |
| new paths of the change, SS / FF | 0 ps | setup +249.6 ps worst event register, +455.3 ps hold register; hold +28.1 ps on the new scan link | none | endpoint reports of R27 |
| throughput, ingress / feed | 1990 REs per 1000 cycles | 2000 / 2000 | 2000 / 2000 | bench workload, S19; S16 |
| latency, last RE to first feed beat | 12 cycles | 5 | 5 | bench latency, S19; S16 |
| mode switch run | under 50,000 cycles, no RE lost | 21,515 cycles, none lost | the same | bench mode_switch, S19; S16 |
| switch output pulses | none under 500 ps | shortest 500 ps | the same | make test-switch (the switch RTL is that of 1.0) |
| core insertion from clk_full / clk_eco, SS with derate | 350 ps | 307.2 / 306.8 ps; the new sink arrives at 289.0 ps, inside its leaf's 287.6 to 289.0 | 307.2 / 306.8 ps | scripts/clock_tree_report.tcl and the endpoint report on R27; R26 |
| core skew | 80 ps | 60.6 ps (SS), 32.9 ps (FF) | the same | same |
| port registers from mean arrival | 30 ps | 13.8 ps worst (functional modes) | the same | same |
| SLVT share | 28% | 5.27% | 5.27% | scripts/vt_share.py on R27 and R26 |
| utilization of the L | 54% at the start | the cells of R26: 54.5% at the floorplan, 57.8% / 58.0% routed | the same | scripts/check_floorplan.tcl on R27 and R26 |
| metal-only | no cell added, removed, resized or moved | 0 / 0 / 0 / 0, 34 nets rerouted, base layers kept | none | S19 (frozen and goals) |
| die area | 41,990.5 um2 | 41,990.4 um2 | the same | S19; S16 |
| static IR drop per rail | 3% | 0.84% | 0.84% | S19; S16 |
| signal routing | M1 to M7 | M2 to M7, 0 router markers, 0 DRC markers | the same | S19; S16 |
| coverage, lines / branches, both benches | 90% | 97.9% / 96.9% (main bench alone the same) | 97.9% / 96.9% (main alone 97.4% / 96.4%) | S19 and make eco-function; S16 |
| mutants, all / control, main bench alone and both | 26 of 30 / 14 of 20 | 30 of 30 / 16 of 20 | 29 of 30 / 16 of 20 (main), 30 of 30 / 16 of 20 (both) | S19 and make eco-function; S16 |
| feed route trial | every feed net routed, no violation | 82 of 82, 0 violations | the same | make eco-handoff on R27; make handoff on R26 |
| placed instances | about 50,000 planned, corrected to about 46,000 | 46,343 (the cells of R26) | 46,343 (41,449 cells with 495 spares, 4,881 taps, 13 macros; fill not counted) | flow R27 and R26 |
| power, full / eco mode (TT, estimate) | none | 38.6 / 29.9 mW | 38.6 / 29.9 mW | S19 (full) and a power run with the eco workload on R27; S16 and the same on R26 |

## Exit criteria

| Criterion | Evidence | Figure | Commit |
|---|---|---|---|
| 1. full, eco and shift meet every target on one routed layout | S19 on R27 and the own scripts; S16 to S18 on R26 | every target above met | fdeb9e7; 788da9f, 2e666bc |
| 2. full to eco to full between bursts in under 50,000 cycles, no RE lost or duplicated, no switch pulse under half the clk_full period | bench mode_switch (watches clk_core_out during its switches) and the switch pulse bench | 21,515 cycles; shortest pulse 500 ps | fdeb9e7 |
| 3. pulse-width and clock-gating checks on the switch cells clean in both functional modes | S19's slack check on R27 (the switch cells and their wires are those of R26) | 75 of 75 slack items; R26's gating and pulse figures in [runs/r10_revision_b.rst](runs/r10_revision_b.rst) | fdeb9e7 |
| 4. hand-off: GDS, netlist, three-mode constraints with reasons, ring register map | `make eco-handoff` with its checks and the route trial; [doc/integration.rst](doc/integration.rst); the interface document's register map | GDS with nothing in the notch, L abstract open in front of the feed pins, six timing views, SPEF, standalone SDC per mode, scan table, spare cell table with the used spares | fdeb9e7 |

## Hand-off of release 1.3

`make eco-handoff` writes the views of R27 into `build/eco/count_hold/handoff`, as `make handoff`
writes those of R26 into `build/handoff`: the GDS (`gridasm.gds`, nothing in the notch), the L
abstract (`gridasm.lef`, the same pins and openings as 1.2), six timing views
(`gridasm_{full,eco,shift}_{slow,fast}.lib`, each written in a session with only its corner
loaded), the parasitics (`gridasm_{slow,typical,fast}.spef`), the final netlist (`gridasm.v`), the
standalone constraints of each mode (`constraints/*.sdc`), the scan chain table
(`gridasm_scan_chains.txt`, chain 9 with 653 flops), the spare cell table
(`gridasm_spare_cells.txt`, the twelve used spares marked with their function) and the final DEF.
The notch check, the abstract check and the route trial of the feed nets gate the target.
[doc/integration.rst](doc/integration.rst) lists the changes in 1.3.

## Using it

Tools the project needs: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts
with the ASAP7 platform, OpenROAD, Verilator, Icarus Verilog, KLayout's Python module, Python 3 and
the four tools that [tools/README.rst](tools/README.rst) names for synthesis, place and route,
four-state simulation and equivalence checking.

| command | what it does |
|---|---|
| `make ci` | the test command: documents, model, vectors, unit benches, switch, switch case-value and reset benches, the function sign-off checks, the flow to placement with its checks, the chain check on bad chains, the equivalence check, the early sign-off, and the 1.3 vector comparison, copy checks and sign-off design, bench and coverage checks (about 20 minutes) |
| `make test-bench` | the twelve top-level runs and the two control runs, each with the switch case-value check |
| `make test-switch-case` | the case-value check with its window taken from the mode register, which must fail in the core reset run |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | the layout flow, stage by stage; a stage reruns when its inputs' content changes |
| `make test-scan-checks` | the chain check on a chain with a latch behind a falling-edge flop and on a spare flop with an untied pin, each of which must fail |
| `make handoff` | the hand-off views into `build/handoff`, gated by the notch and abstract checks and the route trial of the feed nets |
| `make test-handoff-checks` | the notch and abstract checks and the route trial on bad copies of the views, each of which must fail |
| `make spare-table` | the spare cell table of the final layout |
| `make timing`, `make clocks` | the timing reports and the clock tree report of a saved stage |
| `make layout-picture`, `eco-layout-picture` | the pictures of R26 (doc/layout.png) and of R27 (above) |
| `make eco-sources`, `eco-vectors`, `eco-check`, `eco-bench`, `eco-function` | release 1.3's patched copy, its vector comparison with the 1.2 cases, model tests, unit benches and reset check on it, the patched bench with the switch check, and sign-off's function checks of 1.3 |
| `make eco-layout`, `eco-handoff`, `eco-own-checks` | the metal change on R26 with its reports, the 1.3 hand-off views, and the own scripts on R27 |
| `make eco-fixed-cells-checks`, `eco-scan-checks`, `test-release-check` | the 1.3 fixed-cell and chain checks and the digest check of R26, each also on bad copies that must fail |
| `make eco-wire-checks`, `check-release-1-3`, `test-release-1-3-check` | the check that only the touched nets differ between R26 and R27, and the digest check of R27, each also on bad copies that must fail |
| `make eco-equivalence` | the own equivalence check of R27 against the patched RTL, in two steps through the synthesized netlist of the patched RTL, and `test-eco-equivalence`, the same check on a copy with REVISION bit 0 on its low tie, which must fail |
| `make signoff` | every result from a clean checkout to GDS and the hand-off of both releases, the digest check of R26, the whole sign-off of 1.2 and of 1.3, the project's own scripts on each, and the digest check of R27 (about 85 minutes) |

`build/` holds every generated file; nothing in it is committed.

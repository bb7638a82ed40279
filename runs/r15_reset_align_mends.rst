R32: short reset pulses, realignment and register answers across a core reset
=============================================================================

Three faults of release 2.0 were found at the ports with legal input. The RTL is mended, each
fault has tests in the project's own benches that fail on the RTL of 2.0 and pass on the current
RTL, and the mended RTL is laid out again as R32 on the outline, pins, macros and floorplan of 2.0.
This record gives the causes, the mends, the tests and the runs.

Faults and mends
----------------

Short reset pulses (``rtl/reset_sync.v``). The synchronous copy of each reset was taken from the
second release flop. For a low pulse that holds no clock edge it first asserted at the second
edge after the release, and at that same edge the asynchronous copy (``~release_stage2``) was
released, so the state was cleared only at the third edge. For one cycle the ports of the domain
were unmasked on the state from before the reset: in eco mode ``lte_ready``, ``nr_ready`` and
``ifft_valid`` came back and each port took the offered beat 0 that the reset then discarded; the
rf time-base flag came back with the old count; ``ring_out_valid`` sent one byte; and the switch
select went back to eco. The asynchronous copy is now ``~release_stage2 | assert_stage2``, so it
holds until the synchronous copy has been applied and released. The mend is in the one module and
covers the core, rf and ring domains.

Realignment (``rtl/prb_merge.v``). The stale head was the one whose beat 0 had been accepted
earlier, by a 16-bit arrival stamp, and equal stamps dropped NR. Under back-pressure a stamp
records when a FIFO had room, not how old its symbol is. After a core reset with NR resuming
later, or a symbol that NR left out with both next beats 0 taken in one cycle, the rule dropped
the wrong head, the heads leapfrogged and stayed one symbol apart for as long as traffic lasted.
The stale head is now the one earlier in frame order: position 14 subframe + symbol, forward
across the wrap of 140, the LTE head stale when the NR one lies 1 to 69 positions ahead, and at
one symbol time the lower context. The decision is registered when a first beat enters the
decision stage, as the tag compare is. The stamp counter and the 16 stamp bits of every FIFO entry,
delay stage and decision register are gone: 943 flops fewer (9,493 scan flops against 10,436).
The interface states the rule and the order that the schedulers keep.

Register answers (``rtl/ring_regs.v``). The read data and status of an answer were cleared by the
core's synchronous reset, and the ring node could take them in the ring cycle after the
synchronized acknowledge, before it saw the core-reset flag. A read raced by a core reset was then
answered OK with data 0. The answer is now loaded only by an access and kept through a core reset.

A first ``--only crossings`` run on R32 failed on three unlisted crossings, each from the
synchronous copy's last flop: into the switch and ring synchronizers (core) and into the core's
flag synchronizer (rf). Both reset entries of ``signoff/gridasm_common.toml`` now list it, with
reasons that say what the design does, the register answer's entry names the kept answer, and
the second run passed (14 of 14). The reset comment of the functional constraints
was mended the same way.

Tests
-----

Each new run was seen failing on the RTL of 2.0 (builds outside the repository from the sources of
6ae3cf8) and passing on the current RTL, at 1.0 and 0.8 ns. The failure messages are in
``doc/verification.rst``, section Short resets, realignment and answers across a core reset.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Run
     - Fault
     - On the RTL of 2.0
   * - realign (main bench, after align)
     - realignment after a core reset with NR resuming about 1,000 cycles after LTE, and after
       symbols that NR or LTE leave out
     - 4 of 22 symbols fed, ``ALIGN_DROP_COUNT`` 33 and rising
   * - reset_pulses (main bench, after reset_core)
     - core pulses of 1.0 to 1.9 ns in eco mode with traffic
     - ``ifft_valid`` and a stray feed beat after every pulse, the next symbol lost without a
       count
   * - rf_pulses (main bench, after mode_switch)
     - rf pulses of 1.7 ns with the time base valid
     - symbols fed that should have been dropped (``TB_DROP_COUNT`` 2 of 7 at 1.0 ns, 3 of 7 at
       0.8 ns)
   * - reset_pulses (control bench)
     - core pulses in eco mode at idle ports; ring pulses while an access is pending
     - ports reopen at the second core edge and close again; a one-byte ring packet
   * - read_race (control bench)
     - reads raced by a core reset of 1 or 100 ns
     - reads answered OK with data 0 for resets 40 to 54 ns after the last request byte

The main bench keeps twelve runs: the three new cases follow mode_switch, reset_core and align
in the same run. Its simulated time grows from 663 to 737 us at 1.0 ns (the simulator's finish
times of the twelve runs). The existing align case sent, on NR only, a symbol of subframe 1,
symbol 1 before subframe 1, symbol 0, which breaks the frame order that the interface now asks
for realignment. That symbol is now subframe 0, symbol 13, so it
still comes before the shared symbol and is still dropped with both first beats taken in one
cycle. Only ``align/nr_beats.hex`` changes (its tags); ``make test-release-vectors`` lists it as a
changed file and the three new cases by their digests, and still fails on an unlisted change.

The reset and ring edge counts of the interface were checked on the current RTL and on that of
2.0 with a sweep outside the repository (one release phase, 3 ns after an edge): an rf frame
start sampled at edge 1 to 4 after the release is ignored and from edge 5 captured, and a ring
packet whose first byte is sampled at edge 1 to 4 is dropped and from edge 5 served, on both.
The reset mend moves none of them, because the synchronous copy, which clears the logic, is as
before.

R32
---

R32 is the layout of the sources of aacbdd5 (the mends; the later commits change no input of the
flow's stages). Synthesis and every stage ran with the scripts and settings of R31 unchanged. The
flow's figures are at SS with the 1.25 GHz mode files and its own extraction; sign-off's with its
own.

.. list-table::
   :header-rows: 1

   * - Figure
     - R31
     - R32
   * - synthesis: cells, registers
     - 30,641, 10,448 (R29)
     - 29,990, 9,505
   * - logic cells placed (``scripts/vt_share.py``)
     - 41,879
     - 40,410
   * - scan flops, chains
     - 10,436 in chains of 652 or 653
     - 9,493 in chains of 593 or 594
   * - flow: setup full at 0.8 ns, hold full SS / FF
     - +17.7 / +26.8 / +11.3 ps
     - +32.7 / +39.3 / +10.8 ps
   * - sign-off: setup full SS at 1.0 / 1.25 GHz
     - +127.5 / +23.5 ps
     - +137.3 / +33.3 ps
   * - sign-off: setup eco SS at 1.0 / 1.25 GHz, shift SS
     - +322.6 / +228.6, +476.3 ps
     - +327.6 / +233.6, +408.4 ps
   * - sign-off: hold FF, SS
     - +9.8, +24.2 ps
     - +10.2, +39.7 ps
   * - utilization of the L after placement and repair
     - 57.9%
     - 56.5%
   * - SLVT share
     - 4.59% (1,923 cells)
     - 4.73% (1,913 cells)
   * - core insertion from clk_full / clk_eco, skew, SS
     - 304.4 / 302.8 ps, 26.7 ps
     - 301.5 / 300.7 ps, 30.3 ps
   * - port registers from the mean arrival, SS / FF
     - 9.4 / 5.9 ps
     - 7.6 / 5.3 ps

The flow's worst path at 0.8 ns now ends at ``u_merge.lte_behind``, the registered alignment
decision (+32.7 ps), a path from the FIFO head's tag through the frame position compare. It
meets the period with margin in both configurations' sign-off timing, so the decision was not
moved further.

SLVT leakage of R32 (``scripts/vt_leakage.py``, states equally likely): at TT the 1,913 SLVT cells
leak 43.5 of 55.1 uW, 39.2 uW over the same cells at LVT; at SS and 100 C 262.2 of 399.2 uW,
221.0 uW over LVT; at FF and 0 C 28.0 of 35.0 uW.

Sign-off
--------

A probe of ``signoff run signoff/gridasm.toml`` on R32 in the working build, before the main
bench's new runs were in, passed every check but four: bench, gatesim and mutants failed only
on the rows of ``tb/pending`` under which nothing failed any more, and record on the figures that
the new layout moves. The rows were removed and the main bench's runs added.

- S34: ``signoff run signoff/gridasm.toml --record`` on R32 at 1e849aa: SIGNOFF PASS gridasm, 28
  passed (12 minutes).
- S35: ``signoff run signoff/gridasm_1g25.toml --record`` after it: SIGNOFF PASS gridasm_1g25,
  28 passed (14 minutes). ``runs/signoff.csv`` holds both sets of rows (c83e58e).
- S36: ``make signoff`` from a clean clone of c83e58e with an empty build folder: exit 0, 53
  minutes. R32 rebuilt with the same synthesized netlist (sha256 6469dc30...), placed DEF
  (445b51fd...), final DEF (3fa8de73...) and final netlist (89a33a0d...) as the working build;
  the GDS files differ and were not compared further. SIGNOFF PASS gridasm, 29 passed, and
  SIGNOFF PASS gridasm_1g25, 29 passed, each with the record check 22 of 22; every own script
  passed and every bad copy was caught, and the grade comparison passed.
- S37 and S38: ``signoff run signoff/gridasm.toml`` and then ``signoff/gridasm_1g25.toml`` in the
  working build on the sources of 9f737b7, whose realign case has the slips of one symbol time
  that S34 to S36 lacked: SIGNOFF PASS gridasm, 29 passed (11 minutes), and SIGNOFF PASS gridasm_1g25, 29 passed (10 minutes), each
  with the record check 22 of 22. Coverage 97.9% / 96.9% and mutants 30 of 30 and 16 of 20 in
  S37 and S38, and every other sign-off figure as in S34 and S35.
- CI at 1e849aa from a clean clone under ``env -i``: passed in 18.5 minutes, beside S34 and S35.

Lines of S34's report (``build/signoff/gridasm``)::

    PASS  crossings    14 of 14 items passed, 126 s
    PASS  slack        75 of 75 items passed, 141 s
    PASS  equiv        6 of 6 items passed, 170 s
    PASS  bench        19 of 19 items passed, 193 s
    PASS  coverage     3 of 3 items passed, 194 s
    PASS  power        7 of 7 items passed, 422 s
    PASS  gatesim      24 of 24 items passed, 551 s
    PASS  ir           2 of 2 items passed, 588 s
    PASS  drc          3 of 3 items passed, 627 s
    PASS  mutants      2 of 2 items passed, 716 s
            note: control: 80.0% by the design's own bench alone, which is what binds at a release
    SIGNOFF PASS gridasm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Sign-off figures of R32
   :header-rows: 1

   * - Figure
     - S34, 1.0 GHz
     - S35, 1.25 GHz
   * - setup full / eco / shift at SS
     - +137.3 / +327.6 / +408.4 ps
     - +33.3 / +233.6 / +408.4 ps
   * - hold, worst (FF) and at SS
     - +10.2, +39.7 ps
     - +10.2, +39.7 ps
   * - registers' pulse width, full, SS
     - +415.9 ps
     - +315.9 ps
   * - static IR drop, VDD / VSS
     - 0.72% / 0.71%
     - 0.89% / 0.88%
   * - power, full mode, TT (estimate)
     - 38.1 mW
     - 46.6 mW
   * - mode switch run, shortest core clock pulse
     - 21,515 cycles, 500 ps
     - 22,911 cycles, 400 ps
   * - coverage, lines / branches
     - 97.9% / 96.9%
     - 97.9% / 96.9%
   * - mutants, all / control
     - 30 of 30 / 16 of 20
     - 30 of 30 / 16 of 20

The four control survivors are those of R31 (91, 96, 108 and 109, argued in
``doc/verification.rst``); no mutant of the draw survives in the new alignment logic. IR drop and
power rest on the fakeram's typical-only views and are estimates, as is every path through a
macro.

The switch cells' output pulses at SS in full mode, from the flow's timing of R32 with each
grade's mode files (``make timing``, no Liberty limit for these cells): ``u_full_gate`` 497.5 /
491.0 ps of 500 and 397.5 / 391.0 of 400, ``u_join`` 497.8 / 485.5 and 397.8 / 385.5,
``u_root_mux`` 492.8 / 476.6 and 392.8 / 376.6 (high / low). R31 gave 494.5 / 476.0 for the root
mux at 1.0 GHz.

Mutant probe with another draw
------------------------------

``signoff run signoff/gridasm.toml --only mutants --seed 2`` on the sources of c83e58e passed the
check with both benches (26 of 30 over all modules, 17 of 20 in control logic), but caught 25 of
30 with the main bench alone (83.3%), the count that binds at a release, as on R31's sources.
Survivors 5, 13, 15 and 24 (all) and 98 and 99 (control) lie outside the mended logic. Survivor
105 (control) lay in it: ``'forward == 8'd0' stuck at 0`` in ``prb_merge.v`` drops the LTE head
at one symbol time whatever the contexts, which realign's slip of NR alone could not tell from
the rule. The decision is computed in three copies, one for each way the last first beat enters
the decision stage, and the mutant sits in the copy for NR's alone. realign now lets each stream
leave out a symbol of one symbol time, with the stale copy's first beat arriving with, after and
before the other stream's (5069672, 9f737b7). The probe at 5069672, with LTE's slip taking both
first beats in one cycle, still left mutant 105; the probe on 9f737b7 catches it:
26 of 30 with both benches and 25 with the main bench alone over all modules, 18 of 20 in control
logic (90%), survivors 5, 13, 15, 24, 98 and 99.

Not done or not checked
-----------------------

- No top-level run misaligns streams that are out of frame order, for which the interface
  promises no realignment; six cases send such streams and never misalign.
- The short pulses are placed at a few phases and widths of their clock. The symbol that NR
  leaves out was seen failing alone only in a copy of the bench outside the repository.
- Synthesis's log names ``ring_read_data`` and ``ring_status`` among the registers whose clock or
  reset a change of ``test_mode`` reaches two ways; the same log names registers of
  ``sync_cell``, ``reset_sync`` and ``ring_node`` too (lines in ``tools/log_excerpts_r32.rst``).
  ``test_mode`` is static in every mode. Whether 2.0's synthesis named the answer registers was
  not compared.

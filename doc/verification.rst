Verification
============

The block is verified against its specification by a Python reference model, a self-checking
top-level testbench written from the specification, unit benches for each unit, a pulse bench
for the clock switch, a four-state reset check, and the sign-off command's bench, coverage,
mutant and gate-level checks. This note says what each one covers and what is left.

Reference model and vectors
---------------------------

``model/gridasm_model.py`` implements the function of the interface document: gain, merge,
CRS with the Gold sequence, drops, alignment, release order and feed order, the counters, and
the ring's register map (ID, REVISION, CONTROL, the counters, the context window and bad
addresses). STATUS and TIME follow the cycle timing, which the model leaves out. Its own tests
(``make test-model``) compare the Gold sequence with a bit-by-bit form of the recursions, the
1620-step start matrix, the start-offset sums and the gain rounding, and read and write every
kind of register, including a write to REVISION that must leave 0x12.
``tests/cases/generate.py`` writes each run's stimulus, expected feed beats and counter values,
and ``make test-vectors`` holds the committed files to what the model makes of them now. The
ring run also takes its REVISION value from the model, through a word of its plan.

Top-level benches
-----------------

The bench drives both streams and the IFFT sink from the forwarded core clock, configures the
block only through the ring, and compares every fed beat and tag with the model's.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Run
     - What it checks
   * - workload
     - sustained full-mode traffic with release times past; prints the ingress and feed rates.
       With ``+eco=1`` it first switches to eco mode through CONTROL while the ports are idle and
       then runs the same traffic against the same feed, counters and rate goal
   * - latency
     - isolated symbols; prints the worst latency from the last beats to the first feed beat
   * - mode_switch
     - full to eco to full between bursts with skewed streams; every beat moves once. During each
       change it times every high and low phase of clk_core_out, prints the shortest as
       ``FIGURE switch_min_pulse_ps`` and fails under 500 ps, on a pause longer than four periods
       of the new clock, and on a change that does not show exactly the expected pauses
   * - reset_core
     - core reset in mid-traffic; hunting, ready low, counters cleared, no release before a new
       frame start, ring access during and right after the reset
   * - reset_rf
     - rf reset with symbols waiting; discards, drops and their counts, releases a frame later
   * - reset_ring
     - ring reset mid-packet; the next packet works
   * - frame_wrap
     - early, due and late symbols on both sides of a frame start; order and late count
   * - subframes
     - normal, MBSFN and PMCH subframes, one and two control symbols, 1, 2 and 4 CRS ports
   * - stalls
     - random feed stalls and input gaps, bank collisions
   * - conflicts
     - mask conflicts, unowned PRBs, muted, eco-excluded and invalid contexts
   * - ring
     - register map, REVISION before and after a write to it, counter clear, context window,
       forwarding with hop count, a ring write of a context row while its symbols flow
   * - align
     - core resets with the streams a symbol apart; the alignment rule and its count
   * - scan_clock (second bench)
     - the root test mux puts scan_clk on the core tree in test mode
   * - reset_access (second bench)
     - core resets swept across context-table writes and across a pending CONTROL write

Figures from the last run of ``make test-bench``: 2000 REs per 1000 cycles each way, worst
latency 5 cycles, mode_switch in 21,515 core cycles with a shortest clk_core_out phase of 500 ps
during its switches. The pauses reach 6.0 ns at a switch to eco (bound 8.1 ns) and 2.9 ns at a
switch to full (bound 4 ns). All fourteen runs take about 5 s, and the twelve runs of the main
bench about 3.8 s of the sign-off command's 40 s.

The pulse check was seen to fail in modified copies of the bench outside the repository. A limit
raised to 501 ps, a 200 ps glitch added to the watched clock, a pause bound of two periods and a
wrong pause count each gave BENCH FAIL.

Every run of ``make test-bench`` also asserts the case value of the clock switch, with the
window that *gridasm specification* gives under Clocks and modes. ``tb/switch_case_check.sv``
is bound into ``clock_switch`` and reads its ports: ``select_eco``, ``test_mode``, ``scan_en``,
both source clocks and the enable flop outputs (``full_on``, ``eco_on``). It checks the idle
enable at every rising edge of either source clock inside the window and at every change of an
enable, and counts the edges it checked. Edges in the time step of a select change do not count,
because the flops may have taken either value. A run fails on a violation, on a window that never
opened, and on a missing bind. The sign-off command allows no bench to look inside the design, so
its bench runs leave the check out. ``tests/run_bench.sh`` compiles the check's file with each
bench and defines ``SWITCH_CASE_CHECK``, under which the benches call it at the end of a run.

.. list-table:: Edges checked by the switch check in the last run of ``make test-bench``
   :header-rows: 1
   :widths: 40 20 20 20

   * - Run
     - clk_full
     - clk_eco
     - windows
   * - workload
     - 23,590
     - 11,597
     - 1
   * - latency
     - 15,780
     - 7,758
     - 1
   * - mode_switch
     - 27,129
     - 13,336
     - 5
   * - reset_core
     - 38,189
     - 18,774
     - 3
   * - reset_rf
     - 27,180
     - 13,362
     - 1
   * - reset_ring
     - 13,750
     - 6,760
     - 1
   * - frame_wrap
     - 29,770
     - 14,636
     - 1
   * - subframes
     - 35,700
     - 17,551
     - 1
   * - stalls
     - 24,900
     - 12,241
     - 1
   * - conflicts, then nr_priority
     - 73,239
     - 36,006
     - 3
   * - ring
     - 32,060
     - 15,762
     - 1
   * - align
     - 23,570
     - 11,587
     - 1
   * - scan_clock (second bench)
     - 607
     - 299
     - 1
   * - reset_access (second bench)
     - 192,404
     - 94,521
     - 131

A window opens at power-up and after each select change. The core resets of align come in full
mode and leave the select at full, so that run has one window.

``make test-switch-case`` shows the check failing. With ``+switch_window=mode`` the window
follows the mode register (STATUS bit 0) instead of the select at the switch. In reset_core the
core reset in eco mode then forces the select to full while the register still reads eco, and the
run fails with ``switch case value broken at an enable change: idle side full,
u_clock_switch.u_full_enable/QN is 1 with select_eco 0`` 7.0 ns after the reset. It also fails
earlier, at the change to eco, where the eco enable rises before the register follows, so the
target requires the message of the full side. The same build passes reset_core with the window
from the select. A copy of the check bound to a module name that the design lacks failed the
latency run with ``switch case check: not bound to the switch`` (run by hand, not kept).

The eco workload is not one of the bench's twelve runs. It exists to measure power in eco mode
(``+test=workload +eco=1``). Its rates count clk_core_out cycles, so the goal of 1990 REs per 1000
core cycles holds unchanged, while in time the block moves about half as much. Run by hand it feeds
all 24 symbols with the same counters as in full mode (622 conflicts, 24 late, no drops) at 2000
REs per 1000 cycles each way. The steady window of 16 symbols takes 9,600 eco cycles (19.5 us,
about 983 million REs a second), and the run 20,503 core cycles. The workload's contexts are
0 to 5, so the eco limit drops none of them.

Mutants and coverage
--------------------

The sign-off command's coverage check reaches 97.9% of lines and 96.9% of branches (a run with
``--only bench,coverage`` on 2026-12-22). Its mutant check (a run with ``--only mutants`` on
2026-12-22) catches 30 of 30 mutants over all modules, 29 of them with the main bench alone, and 16
of 20 in control logic. Release 1.2, with the REVISION register, gives the same figures in
``make check`` (97.9% of lines and 96.9% of branches, 97.4% and 96.4% with the main bench alone,
30 of 30 and 16 of 20 mutants), and the same four survivors, numbered 91, 96, 107 and 108 in its
draw. No mutant of that draw falls on the ``nr_priority`` lines. The sign-off runs
leave the switch check out, as said above, so these figures do not count it. We looked at each of
the four that survive. None can change a port or a
register read beyond what the specification allows, so a test that caught one would also reject a
design that meets the specification.

* Mutant 91 loads the merge's slot register (``merged_slot``) in every cycle except the one it
  should. The buffer's writer reads the slot only with word 0. Without the mutant the register
  takes the merge's slot three cycles after the symbol starts, and with it the register last takes
  the slot one cycle earlier. The merge's slot changes only when a symbol starts, and the next start
  is at least 600 beats away, so word 0 carries the same slot whatever the timing of the symbols.
  The proof cannot see this, because it needs that distance as an invariant.
* Mutant 96 lets the register block re-capture a ring request outside its idle state. The ring node
  changes the request fields while the request is high only at a ring reset, which clears the
  fields and the request together, and the core still sees the request for two cycles. The pending
  access then becomes a read of ID or of context row 0 with no answer. The write fields change
  together, so an access is never done in part, and the specification allows an access pending at
  a ring reset to be done once or not at all.
* Mutant 108 holds bit 1 of the core-reset flag's hold counter at 0, so the flag is held 16 cycles
  instead of 31. We measured it in a probe simulation against the original design, with 600 trials
  of single and double core resets of 1 ns to 120 ns in full and eco mode, at clk_ring periods of
  10.0 ns and 10.3 ns (the 3% jitter that *gridasm integration notes* allow). The held flag stays
  high for at least 18 ns with the mutant and 33 ns without, so the ring node sees every flag, and
  every answer, context row and register read met the interface rules in both. The only port
  difference is where the CORE_RESET answers end. After a 120 ns reset, a read whose first byte
  comes 4 ring cycles before the release (5 at 10.3 ns) is answered OK with the mutant and
  CORE_RESET without, and from 3 cycles before the release both answer OK. The interface allows
  CORE_RESET answers for up to 16 cycles after the release and sets no earliest end.
* Mutant 109 holds the second stage of the switch status synchronizer at 0 in the term
  ``~full_on_seen``. Both enables are sampled on the same core clock edge, and the switch raises one
  side's enable only after the other side's whole chain is clear, so an eco enable seen on already
  means a full enable seen off. The proof fails only because it cuts the switch cells out.

Other benches
-------------

* ``tests/unit/``: one self-checking bench per unit, each seen to fail on planted faults.
* ``tests/clock_switch/clock_switch_tb.sv``: about 500 select changes with random phases from an
  unknown start, in the four-state simulator; it fails on any clock pulse under 500 ps, on an
  unknown clock after settling, and on both enables high. The shortest pulse seen is 500 ps.
* ``tests/xprop/reset_x_tb.sv``: four-state simulation in which no control output may be unknown
  once the resets have acted. It fails when the switch select has no reset.
* ``tests/scan/``: the shift test of the stitched netlist through every chain, and the chain check.

What is not verified
--------------------

* Metastability is not modelled; the synchronizers are checked for structure by the sign-off
  command and for behaviour at the simulators' resolution only.
* The ring and core clocks keep a fixed phase in reset_access, so the change from CORE_RESET to OK
  answers is seen at one phase.
* Counter saturation, the 24-bit time count's wrap and times near the frame length are beyond the
  runs' length; the unit benches reach some of them by setting registers directly.

NR priority
-----------

The model gives a PRB that both sources own to NR when ``nr_priority`` is set, and counts the
conflict whatever the bit. Its tests check every word of a symbol under both bit values, and
the fields of the configuration word.

The case ``nr_priority`` uses contexts 2, 14 and 30 with the bit set and 9 and 21 with it
clear, all with the reserved bits at 0. It sends 20 symbol pairs, of which 19 are fed.

* In eco mode, six symbols follow back to back with the bit alternating, most of them with both
  sources owning PRB 0 and PRB 99. NR wins at the boundary beat of the first symbol. The eco limit
  drops context 30, and its conflicts are not counted.
* With ifft_ready held low, five symbols fill the slots and a symbol of context 14 waits at the
  merge with its look-ahead already read. The ring then rewrites context 14 with the bit clear and
  reads both halves back. The waiting symbol must still give NR, and the next symbol of context 14
  must give LTE.
* After a change to full mode, context 30 is kept and NR wins at its first PRB. One symbol has CRS
  written over NR beats, and at one boundary the merge waits 25 cycles for NR.
* The counters are read at three checkpoints, with CONFLICT_COUNT at 204, 443 and 651.

The main bench has at most twelve runs, so the case shares the conflicts run
(``+test=conflicts +then=nr_priority``). The run plays the conflicts case first.
Once every beat of it is fed, the bench reloads the case files, restarts both stream sources and
gives the second case a watchdog allowance of its own. The case writes eco mode to CONTROL,
which starts no change after the conflicts case, clears every counter and gives a frame start of
its own. It also runs alone as ``+test=nr_priority``.

With the bit clear the block must behave as 1.0. The generator still draws the 15 reserved bits
of the 1.0 runs and then clears bit 49, so every other draw is as in 1.0, and the feed and counter
vectors of the other twelve cases are those of 1.0. Release 1.1 compared them file by file with
the 1.0 vectors, and that comparison is built with 1.1 from its tag.

The merge unit bench's expected beat follows bit 49 as read at the look-ahead, and its phase
``priority`` covers alternating bits, a bit toggled between two symbols of one context, and
boundaries where the merge waits for one stream.

No mutant of the sign-off draw falls on the merge lines of ``nr_priority``, so four variants of the
merge were run by hand for release 1.1. Each fails the ``nr_priority`` case and the merge unit
bench.

.. list-table:: Merge variants
   :header-rows: 1
   :widths: 60 40

   * - Variant
     - Wrong feed beats in ``nr_priority``
   * - the 1.0 merge
     - 1,686
   * - bit always from the look-ahead queue head
     - 2,148
   * - bit always from the held copy
     - 60
   * - NR gain enable of 1.0
     - 281

The 1.0 merge passes the conflicts case.

A probe with another draw of mutants (``--seed 2``) failed the mutant bar for 1.1, with 18 of 30
caught overall and 14 of 20 in control logic. None of its mutants fall on the ``nr_priority``
lines. This is a weakness of the benches that the probe found, and it is open.

Gate-level simulation belongs to the whole sign-off, which runs the bench on the synthesized and
the final netlists.

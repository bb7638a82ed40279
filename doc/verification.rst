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
kind of register, including a write to REVISION that must leave 0x20.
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
       ``FIGURE switch_min_pulse_ps`` and fails under half the clk_full period (500 ps at
       1.0 ns), on a pause longer than four periods of the new clock, and on a change that does
       not show exactly the expected pauses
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
   * - realign (after align)
     - realignment at full rate: a core reset while LTE has taken beat 0 of the next symbol and
       NR still waits before the last beat of the one before, NR resuming about 1,000 cycles
       after LTE, three contexts a symbol time; then a symbol that NR leaves out, with both next
       beats 0 taken in one cycle; then symbols of one symbol time that LTE or NR leave out,
       with the stale copy's beat 0 arriving with, after or before the other stream's. Every
       later symbol must be fed, with one alignment drop each
   * - realign_leads (after workload)
     - realignment of streams in release order over contexts whose leads lie more than half a
       frame apart, at full rate with every release past: six contexts with leads from 124,293 to
       1,030,893 rf cycles, one symbol time carrying them in release order and not in frame
       order, with a symbol that LTE leaves out, then one that NR leaves out, then two in a row
       that NR leaves out; then three contexts 0, 3 and 72 symbol times apart with two in a row
       that LTE leaves out; then four contexts whose heads differ where a symbol of a PMCH
       subframe releases 16 rf cycles before the other head, and where two contexts with one lead
       release together (each stream leaving out one of them, with starts before the lead). Every
       symbol that both streams send must be fed, with one alignment drop for each symbol left
       out
   * - reset_pulses (after reset_core)
     - core resets of 1.0 to 1.9 ns between two clk_eco edges, right after the edge at which both
       ports took beat 599, while the symbol before is fed: no feed beat or ``ifft_valid`` after
       the pulse, the next symbol counted in ``TB_DROP_COUNT``, the core back on clk_full
   * - rf_pulses (after mode_switch)
     - rf resets of 1.7 ns between two clk_rf edges with the time base valid, each symbol let go
       6 to 18 ns after the fall and a frame start while it is taken: every such symbol dropped
       and counted, none fed
   * - order (after latency)
     - release order over all five slots: equal future releases that come due in one cycle,
       future releases that come due while the feed is held, and past releases behind a held
       symbol from both branches of the release sum
   * - rf_edge (after reset_rf)
     - a 1 ns rf reset one core period after the rf edge at which T reaches a waiting release; no
       symbol is released and every waiting one is counted
   * - drop_switch (after reset_ring)
     - a change to eco asked for inside a muted symbol; the clock switches only after both ports
       took the symbol's last beat
   * - fifo_entries (after stalls)
     - each stream in turn leads by more than a FIFO for 24 symbols, so a beat 0 passes through
       every entry of both circular stores
   * - scan_clock (second bench)
     - the root test mux puts scan_clk on the core tree in test mode
   * - reset_access (second bench)
     - core resets swept across context-table writes and across a pending CONTROL write
   * - reset_pulses (second bench)
     - core resets of 1.0 to 1.9 ns between two clk_eco edges in eco mode with the ports idle: the
       ports stay closed until the core is out of reset and then stay open. Ring resets of 1 or
       6 ns between two clk_ring edges while a read or a context write is pending, swept over
       the pending cycles: ``ring_out_valid`` stays low until the next request is answered
   * - read_race (second bench)
     - reads of ID, REVISION and a context word with a core reset of 1 or 100 ns from 30 to
       70 ns after the last request byte: an OK answer carries the register's value

Figures from ``make test-bench`` at 1a17291 on the sources of R33 at 1.0 ns: 2000 REs per 1000
cycles each way, worst latency 5 cycles, mode_switch in 21,515 core cycles with a shortest
clk_core_out phase of 500 ps during its switches. The pauses reach 6.0 ns at a switch to eco
(bound 8.1 ns) and 2.9 ns at a switch to full (bound 4 ns). With the final realign_leads, CI at
ec14b46 (beside a whole sign-off) gave wall times of all sixteen runs of 29.3 s at 1.0 ns and
30.4 s at 0.8 ns, of which the twelve runs of the main bench took 27.6 s and 27.2 s. The sign-off
command allows 40 s for the main bench's runs; its own bench took 19.4 s in S41 and 20.8 s in
S42.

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

.. list-table:: Edges checked by the switch check at 1.0 ns in CI at ec14b46, on the sources of R33
   :header-rows: 1
   :widths: 40 20 20 20

   * - Run
     - clk_full
     - clk_eco
     - windows
   * - workload, then realign_leads
     - 77,350
     - 38,028
     - 1
   * - latency, then order
     - 77,710
     - 38,205
     - 1
   * - mode_switch, then rf_pulses
     - 41,359
     - 20,332
     - 5
   * - reset_core, then reset_pulses
     - 61,869
     - 30,413
     - 9
   * - reset_rf, then rf_edge
     - 42,320
     - 20,806
     - 1
   * - reset_ring, then drop_switch
     - 27,165
     - 13,354
     - 2
   * - frame_wrap, then test_mode
     - 49,095
     - 24,134
     - 5
   * - subframes, then hold_edges
     - 63,160
     - 31,052
     - 1
   * - stalls, then fifo_entries
     - 80,130
     - 39,395
     - 1
   * - conflicts, then nr_priority
     - 73,239
     - 36,006
     - 3
   * - ring, then count_hold
     - 97,318
     - 47,844
     - 5
   * - align, then realign
     - 60,380
     - 29,685
     - 1
   * - scan_clock (second bench)
     - 610
     - 300
     - 1
   * - reset_access (second bench)
     - 192,734
     - 94,684
     - 103
   * - reset_pulses (second bench)
     - 15,149
     - 7,439
     - 17
   * - read_race (second bench)
     - 46,290
     - 22,758
     - 1

A window opens at power-up and after each select change. The core resets of align and realign
come in full mode and leave the select at full, so that run has one window.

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
  unknown start, in the four-state simulator; it fails on any clock pulse under half the clk_full
  period, on an unknown clock after settling, and on both enables high. The shortest pulse seen is
  half the clk_full period, 500 ps at 1.0 ns and 400 ps at 0.8 ns.
* ``tests/xprop/reset_x_tb.sv``: four-state simulation in which no control output may be unknown
  once the resets have acted. It fails when the switch select has no reset.
* ``tests/scan/``: the shift test of the stitched netlist through every chain, and the chain check.

Short resets, realignment and answers across a core reset
----------------------------------------------------------

Five runs test three faults of release 2.0 at the ports. Each was seen failing on the RTL of
2.0 and passing on the current RTL, at 1.0 and 0.8 ns, in builds outside the repository with
the 2.0 sources.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Run
     - On the RTL of 2.0
   * - realign
     - ``4 of 22 symbols fed within 20000 core cycles after the core reset``, with
       ``ALIGN_DROP_COUNT`` at 33 and rising
   * - reset_pulses (main bench)
     - in every round ``ifft_valid high while the core time base must be invalid``, ``1 feed
       beats taken after core reset pulse N`` and ``TB_DROP_COUNT = 0, expected 1``; after the
       first pulse the core clock period measured 1.195 ns instead of 1.0 ns
   * - rf_pulses
     - a symbol fed that should have been dropped; ``TB_DROP_COUNT`` 2 of 7 at 1.0 ns and 3 of 7
       at 0.8 ns
   * - reset_pulses (second bench)
     - ``ports closed again 3 core edges after a core reset of 1.00 ns that held no clock edge``
       in every core trial, and ``ring packet of 1 bytes`` after ring resets 5 cycles after the
       last request byte
   * - read_race
     - ``read of 0000 answered OK with 00000000, expected 47524431`` for resets from 40 to 54 ns
       after the last request byte

Some checks of these runs also pass on the RTL of 2.0: the STATUS and CONTROL reads after a
pulse, and the checks that a trial took place where it should. They stay as checks of the run.
The symbol that NR leaves out in realign was seen failing alone only in a copy of the bench and
case outside the repository (``1 of 5 symbols fed``); in the run it follows the core reset, which
already fails on 2.0. On the current RTL, the ring node answers a read 7 clk_ring edges after
the edge that takes its last byte, so the ring trials cover 5 and 6 edges. Of the 126 raced
reads at 1.0 ns, 96 are answered OK with the register's value and 30 with ``CORE_RESET``.

realign also lets each stream leave out a symbol of one symbol time, with the stale copy's beat
0 arriving with, after and before the other stream's head, so that the decision is taken in each
way that the last beat 0 can enter the decision stage (both at once, LTE's alone, NR's alone).

Realignment of streams in release order
---------------------------------------

realign_leads was seen failing on the RTL whose stale head came from the frame positions (the
RTL of main before the change, built outside the repository at 1.0 ns): ``8 of 20 symbols fed
within 19600 core cycles over the six contexts``, ``ALIGN_DROP_COUNT`` 25. It passes on the
current RTL at 1.0 and 0.8 ns. Its last part answers two survivors of sign-off's default mutant
draw on the new logic, each seen failing the run in a copy of the RTL with the mutant written in:
bit 5 of the LTE head's extended symbol offset inverted (mutant 10, 4,800 feed beats wrong) and
bit 0 of the NR head's wrapped release time stuck at 1 (mutant 24, 4,200 wrong).

The merge unit bench holds the merge to the release-order rule with a stand-in for the context
table that answers each timing-word read 1 to 4 cycles after the request, and checks that the
request holds its context until the answer, falls in the cycle after it, and that every
alignment drop costs exactly one read. Besides the stale symbol that arrives last, the frame
wrap and the context order at one symbol time (with lead 0 and normal subframes, where release
order is frame order), it sends release-ordered streams over six contexts whose leads lie up to
906,600 rf cycles apart, one of them in a PMCH subframe and one a context of 48 or more (lead 0,
normal subframes, while the table stand-in returns random words for it), at full rate and with
gaps and skew, and three contexts with two symbols left out in a row by each stream. Copies of
the RTL outside the repository with the decision inverted, and with the NR lead taken unmasked
for a context of 48 or more, fail it. The context table unit bench checks that the timing-word
read takes the row of the asked context, returns in two cycles on an idle macro, waits for the
look-ahead and the ring, sees a ring write done before it, and leaves the ring's worst wait at
5 cycles; a copy of the RTL that lets the read take a cycle that the ring wants fails it.

Sign-off's default mutant draw on the sources of 1a17291 caught 26 of 30 over all modules, with
four survivors in the new logic. Two of them, 10 and 24 above, change a release time by a few rf
cycles and are caught by realign_leads's last part. The seed 2 probe on 512eda8 left mutant 9,
``nr_beat_tag[5]`` stuck at 1 in the NR head's context-48 term, which gives contexts 16 to 31 lead
0 on the NR side; realign_leads's first NR slip now leaves context 28, whose lead exceeds its
start, at NR's head, and a copy of the RTL with the mutant written in fails the run (11,400 of
27,000 feed beats). The other two of the default draw are left:

.. list-table:: Survivors in the release-order logic
   :header-rows: 1
   :widths: 10 30 60

   * - Draw, mutant
     - Place and change
     - Verdict
   * - default 0 and 22
     - ``context_table.v:42`` the next value of ``order_pending`` stuck at 0, and
       ``context_table.v:39`` ``order_pending`` stuck at 0 in ``order_grant``
     - The guard keeps one request from taking the macro again while the merge still holds it.
       Without it the table reads the same row once or twice more, in cycles that the look-ahead
       and the ring leave free, so neither is delayed. The merge takes the first answer; a later
       one reloads the held NR word after the decision's first stage has used it, and the last
       stages then see the same lead unless a ring write to that row lands between the reads,
       within two core cycles. The interface has a context changed while muted or idle, and no
       run can place a ring write on a core cycle. No port shows it otherwise.

What is not verified
--------------------

* Metastability is not modelled; the synchronizers are checked for structure by the sign-off
  command and for behaviour at the simulators' resolution only.
* The ring and core clocks keep a fixed phase in reset_access, so the change from CORE_RESET to OK
  answers is seen at one phase.
* Counter saturation, the 24-bit time count's wrap and times near the frame length are beyond the
  runs' length; the unit benches reach some of them by setting registers directly.
* No run sends streams out of release order; the interface promises no realignment for them.
* The release times of the two heads lie at most a few symbol times apart in every run. The
  rule holds up to F/2, which no run approaches.
* The short reset pulses are placed at a few phases of their clock (two to four offsets and
  widths each), not swept over the whole period.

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
lines. The probes of 1.2 below follow it up.

Gate-level simulation belongs to the whole sign-off, which runs the bench on the synthesized and
the final netlists.

Release 1.2 mutant probes
-------------------------

The sign-off draw of mutants stays as it is, with the default seed. To see how far the benches
reach beyond it we also ran the draws of ``--seed 2`` and ``--seed 3``. Every draw ran with
``--only lock,design,bench,mutants`` and a folder of its own, once before the tests below and
once after them. A mutant counts as caught when a run of either bench fails or hangs, and the
sign-off command notes the share that the main bench catches alone, which is what binds at a
release.

.. list-table:: Mutants caught
   :header-rows: 1
   :widths: 16 16 17 17 17 17

   * - Draw
     - Mutants
     - Before, main bench
     - Before, both benches
     - After, main bench
     - After, both benches
   * - default
     - 30 over all modules
     - 29
     - 30
     - 29
     - 30
   * - default
     - 20 in control logic
     - 16
     - 16
     - 16
     - 16
   * - seed 2
     - 30 over all modules
     - 17
     - 18
     - 23
     - 25
   * - seed 2
     - 20 in control logic
     - 14
     - 14
     - 17
     - 17
   * - seed 3
     - 30 over all modules
     - 21
     - 23
     - 25
     - 28
   * - seed 3
     - 20 in control logic
     - 18
     - 18
     - 18
     - 19

The default draw passes both bars before and after, with the main bench alone as well. The seed
2 probe still misses the bar over all modules (25 of 30 where 26 are needed, 23 with the main
bench alone), and every survivor left in it is argued below. The seed 3 probe passes both bars
after the tests, but with the main bench alone it catches 25 of 30 over all modules, one short
of the bar.

We added these tests. Each was seen to fail with the mutant it answers switched on in the
sign-off command's mutated design, and to pass with none.

* ``order``, after the latency case in the latency run. In its first round five equal future
  releases wait in slots 2, 0, 1, 3 and 4, in that order, so slot 2 goes first at the shared
  time. In the second, future releases come due while the feed is held, and in the last two,
  past releases wait behind a held symbol. Over the four rounds slot 0 goes first once with each
  of slots 1 to 4 as the next best. The last round pairs past releases from the wrapped and the
  direct branch of the release sum at equal times, once with few bits set and once with many.
  It answers the waiting order (seed 2, 28), the pick (seed 2, 32) and the release sum (seed 2,
  33, and seed 3, 24).
* ``rf_edge``, after the rf reset case. Three symbols wait for future releases, and a 1 ns rf
  reset comes 1 ns after the rf edge at which T reaches the earliest one, which waits in the
  highest of the three slots. The flag is cleared at once and crosses in two flops, while the
  count needs the time, distance, compare and pick stages as well, so nothing may be released
  and all three are counted. It answers the rf flag and its reset synchronizer (seed 2, 18 and
  93, and seed 3, 15).
* ``drop_switch``, after the ring reset case. CONTROL is written for eco inside a muted symbol
  that follows a fed one, and the clock may switch only once both ports took the symbol's last
  beat (seed 2, 97).
* ``fifo_entries``, after the stalls case. One stream leads by more than a FIFO for 24 symbols
  and then the other does, so each beat 0 lands two entries further on in the leading circular
  store and every entry of both stores holds a beat 0 once (seed 3, 27).
* The stalls run ends by writing CONTROL and then clearing each counter in turn, and every other
  counter must read as before (seed 2, 34).
* The ring run sends a read of ID with a CONTROL write right behind it. The response must be the
  read's alone, header, address and data, and CONTROL must stay 0 (seed 2, 106, and seed 3, 30).
* Every run of the main bench requires ``ifft_data`` and ``ifft_tag`` to keep the last beat while
  ``ifft_valid`` is low, outside core resets (seed 2, 31). The interface leaves them open then, so
  this check follows the design, whose feed register loads only with a beat.
* The scan_clock run of the control bench now resets the block in capture mode after the shift
  and requires ring answers, open ports, a staging register cleared by a core reset and a TIME
  that advances by one for each scan_clk cycle (seed 2, 17, and seed 3, 16 and 103).

The twelve runs of the main bench take 8.6 to 10.6 s of the sign-off command's 40 s in the three
runs after the tests, against 5.1 s before, and the longest, stalls with fifo_entries, takes
1.6 s.

These survivors are left. Our verdict on each is that no port shows it, or that it changes the
block only within what *gridasm interface* allows.

.. list-table:: Survivors after the tests
   :header-rows: 1
   :widths: 10 30 60

   * - Draw, mutant
     - Place and change
     - Verdict
   * - default 91, 96, 107, 108
     - as in release 1.1
     - argued above for releases 1.0 and 1.1
   * - seed 2, 5
     - ``mode_ctrl.v:63``, ``drain_now`` inverted in ``drained``
     - The switch then starts at the first cycle of the drain condition rather than the second,
       one core cycle earlier (core cycle 19,978 against 19,979 in drop_switch). Once the merge
       has stopped with the ports closed, only a drop can restart it, and a drop leaves no work
       behind, so the condition never holds for a single cycle while anything is in flight. The
       interface sets no time for the pause.
   * - seed 2, 9
     - ``ring_regs.v:248``, reset value of ``ring_read_data`` bit 9 set
     - Equivalent. Every acknowledge follows an execute cycle that loads the register, and the node
       takes the read data only after an acknowledge.
   * - seed 2, 13
     - ``rf_timer.v:20``, reset value of ``count_gray`` bit 23 set
     - The count is wrong only during the rf reset and one clk_rf cycle after it. The core time
       base stays invalid until a capture completes at least four cycles later, so only TIME
       changes while STATUS bit 2 is 0, where the interface gives TIME no meaning.
   * - seed 2, 15, 99 and 100
     - ``gridasm.v:512`` ``pipeline_busy`` stuck at 0, ``mode_ctrl.v:57`` ``buffer_idle`` stuck
       at 1, ``prb_merge.v:345`` merge ``busy`` stuck at 0
     - Redundant terms of the drain check. A merged symbol holds its slot from the merge to its
       last read, and the feed's credits cover every read until its beat is taken, so
       ``slots_empty`` and ``feed_empty`` already wait for the pipeline and the buffer. The only
       work they see without a slot is the tail of a symbol whose slot was freed at a time-base
       loss, which goes into a free slot that the next symbol writes over. drop_switch switches at
       the same cycle with each of the three.
   * - seed 2, 24
     - ``context_table.v:115``, bit 0 of ``reserved + 1`` stuck at 1
     - Equivalent in legal traffic. It differs only when a second look-ahead is read before the
       first is popped. The merge pops at the first take of a symbol, and the port register, delay
       stages, FIFO and decision stage hold about 30 beats, so the LTE port cannot accept the next
       beat 0 first and the count never exceeds 1.
   * - seed 2, 104
     - ``context_table.v:133``, ``pop_accepted`` stuck at 1 for ``head_pointer``
     - Weakness. The queue head then alternates every cycle, so a symbol can start a cycle late.
       The workload feeds 1996 REs per 1000 cycles (2000 without) and the worst latency is 6 cycles
       (5 without), which still meet the goal of 1990 and the target of 6. The bench holds the
       block to the interface's figures and not to the measured ones.
   * - seed 3, 5
     - ``ring_regs.v:196``, saturated LATE_COUNT bit 24 stuck at 0
     - Weakness. It needs 2\ :sup:`32` late symbols, far beyond any run.
   * - seed 3, 22
     - ``ring_node.v:135``, the DECODE match stuck at 1 for ``core_write``
     - Equivalent. The request fields then follow the packet register in every state, but that
       register takes bytes only while the node is empty, and the register block by then has seen
       the request low and waits for it to rise again.
   * - seed 3, 96
     - ``prb_merge.v:337``, bit 1 of ``merged_word + 1`` stuck at 1
     - Equivalent. The buffer reads the word number only to find word 0, which the first beat sets,
       and the count with bit 1 forced never returns to 0 inside a symbol.

Some mutants are caught only by the control bench, because the main bench never sets
``test_mode`` and never cuts a ring access with a core reset. These are the root test mux
(default 19, seed 3 17), the rf clock mux in test mode (seed 2, 17), the core reset bypass in
test mode (seed 3, 16 and 103), a core-reset answer of the node (seed 2, 8) and a context address
bit (seed 3, 14). The main bench's share stays lower by them, and test mode in the main bench is
left open.

Release 1.3
-----------

Release 1.3 added ``COUNT_HOLD`` (``CONTROL`` bit 1) and read ``REVISION`` as 0x13. Its RTL,
model, case generator, cases, unit bench and main bench were patches in ``eco/count_hold``, which
``make eco-sources`` applied to a copy in the build folder, and the checks below ran on that copy.
The patches are now part of the sources themselves, and ``REVISION`` reads 0x20.

The model keeps both ``CONTROL`` bits, drops every counter event while the hold is set, still
clears a counter on a write, and ends the hold at a core reset. The cycle rule is a counter of its
own in the model, one core cycle at a time, with the event register in front of it. Its tests
place single events at the execute cycle E of the setting and the clearing write and next to it,
clear a counter while held, show the change in E + 1 and the stable value from E + 2, and keep a
saturated counter. For release 1.3, ``make eco-vectors`` regenerated every 1.2 case with the
patched generator and required each file to equal the committed one byte for byte, apart from the
lines that a list of changes gave with their reason. The only line listed was the ``REVISION``
word of the ring case's plan, 0x12 to 0x13, which the ring run reads through the model. ``make
eco-vectors-negative`` showed the comparison failing on subframes regenerated with ``COUNT_HOLD``
set by its plan, where every counter check reads 0.

The main bench keeps twelve runs, and the new cases follow existing runs.

.. list-table:: Release 1.3 cases of the main bench
   :header-rows: 1
   :widths: 24 76

   * - Case
     - What it checks
   * - count_hold (after ring)
     - Three rounds of traffic, counted, held and counted again. Each round has conflicts, late
       symbols, a muted and an invalid context, a lone LTE symbol dropped by the alignment rule,
       an rf reset with two pairs dropped for the time base, and sink stalls with bank collisions.
       In the held round all seven counters must keep the values read after the setting write,
       and three counters cleared while symbols flow must read 0 until the hold ends. A change to
       eco that waits for two symbols held at the feed gets a ``CONTROL`` write of full with the
       hold: neither symbol counts, ``CONTROL`` reads back what was written, and the change to eco
       ends before a change back to full (one pause each way). ``CONTROL`` reads 0x3 and 0x1 in eco
       mode, and a core reset with the hold set leaves ``CONTROL`` at 0 and the counters counting.
   * - hold_edges (after subframes)
     - The sink stops at the first word of every symbol, and the bench lets one symbol go a chosen
       number of core cycles after the node took a ``CONTROL`` write. ``SYMBOL_COUNT`` then shows
       on which side of the hold the event fell. Halving from 0 (counted) to the cycle of the
       response (held) finds the first held offset of a setting write, 32 cycles. Clearing writes
       must then hold the event at offset 31 and at 0, and count it at 32 and at the response.
   * - test_mode (after frame_wrap)
     - ``test_mode`` high: clk_core_out follows scan_clk. In capture mode the resets act without
       their synchronizers, the ports open, a core reset clears the staging register, and TIME
       advances by one per scan_clk cycle. Fourteen pairs that meet the merge with no time base
       are each cut by a core reset of one scan_clk edge, 0 to 13 cycles after both ports took
       beat 0, and every counter must read 0 after each. Back in functional mode, core resets cut
       four ``CONTROL`` writes and four row writes of context 40, and context 8, whose rows differ
       only in the top row bit, must keep its own words. Two symbols are fed at the end.

What is cycle-exact and what is bounded:

* The ring unit bench is cycle-exact. It finds E from the register block's state and holds every
  counter, in every cycle, to the cycle rule while all seven counters have an event in every
  cycle across a setting write, two clearing writes and a clearing ``CONTROL`` write. Single events
  on all counters at E - 2 to E + 2 of each kind of write must count exactly as the rule says. A
  copy with the hold applied one cycle late failed it. The bench also reads ``REVISION`` (0x13 in
  release 1.3, 0x20 now), both ``CONTROL`` bits with bits 31:2 at 0, and checks that a core reset
  ends a hold.
* The main bench sees E only through the ports, where the ring node and the synchronizers put it
  between the request's last byte and the response. The first held offset of the setting write
  and the first counted offset of the clearing write are found to the cycle, and must differ by
  what the model gives (0), so the rule's asymmetry between the two writes is checked exactly.
  Where E lies is bounded only: the boundary must be after the cycle of the request (offset 0
  counted) and before the response (138 cycles, held). A copy whose hold lasts one cycle past the
  clearing write failed hold_edges. A copy with the whole hold one cycle late passes every run of
  the main bench, and only the unit bench catches it.
* The bank collisions of the held round cannot be counted at the ports. The same sink pattern gave
  20 and 23 collisions in the counted rounds, and the held round's count must not move.

Release 1.3 mutant probes
-------------------------

The seven probe mutants of 1.2 in test mode and core-reset handling were caught only by the
control bench. We reran the three draws on the 1.3 design (the patched copy of that release) with
the 1.3 benches, before and after the test_mode case. The default draw ran as ``make
eco-function``, and the seed 2 and seed 3 draws as ``signoff run signoff/gridasm_count_hold.toml
--only lock,design,bench,mutants --seed N -j 4``, each into a folder of its own. The main bench's
share is what the sign-off command notes as caught by the design's own bench alone.

.. list-table:: Mutants caught, release 1.3
   :header-rows: 1
   :widths: 16 16 17 17 17 17

   * - Draw
     - Mutants
     - Before, main bench
     - Before, both benches
     - After, main bench
     - After, both benches
   * - default
     - 30 over all modules
     - 29
     - 30
     - 30
     - 30
   * - default
     - 20 in control logic
     - 15
     - 15
     - 16
     - 16
   * - seed 2
     - 30 over all modules
     - 23
     - 25
     - 25
     - 25
   * - seed 2
     - 20 in control logic
     - 18
     - 18
     - 18
     - 18
   * - seed 3
     - 30 over all modules
     - 25
     - 28
     - 28
     - 28
   * - seed 3
     - 20 in control logic
     - 18
     - 19
     - 19
     - 19

After the test_mode case the main bench alone catches everything that both benches catch. It
answers the root test mux (default 19, seed 3 17), the rf clock mux in test mode (seed 2, 17), the
core reset bypass in test mode (seed 3, 16 and 103), the node's answer after a core reset (seed 2,
8) and the top row bit of the context macro (seed 3, 14). The seed 2 probe still misses the bar
over all modules, 25 of 30 where 26 are needed, with the survivors of 1.2.

The 1.3 change moved one mutant of the default draw into the event registers: 106 lets the
register of TB_DROP_COUNT's events load the event instead of 0 during a core reset. A functional
core reset lasts at least two cycles behind its synchronizer, and the event registers in front
are cleared in the first, so the counter still leaves the reset at 0. Only a core reset of one
edge can show it, which the bypass of test mode allows. The test_mode case's one-edge resets catch
it when the reset comes 7 scan_clk cycles after beat 0, where the merge drops the pair for the
time base. No other mutant of the three draws falls on the hold logic, and none survives there.
Seed 2, 104, a weakness in 1.2, is now caught: with it, count_hold stops in its held round and the
watchdog ends the run. We did not trace which symbol of that round stalls.

These survivors are left. Each is the one argued under Release 1.2 mutant probes and above for
1.0 and 1.1, with the same number in its draw, and the 1.3 change does not touch its logic.

.. list-table:: Survivors after the release 1.3 tests
   :header-rows: 1
   :widths: 30 70

   * - Draw, mutants
     - Verdict
   * - default 91, 96, 108, 109
     - no port shows them within the interface, as argued for 1.0 and 1.1
   * - seed 2, 5, 9, 13, 15, 24, 99, 100
     - as in release 1.2 (drain timing, reset values that no read reaches, redundant drain terms,
       the look-ahead count)
   * - seed 3, 5, 22, 96
     - as in release 1.2 (LATE_COUNT saturation after 2\ :sup:`32` late symbols, node request
       fields, the merge's word count)

All fourteen runs of ``make eco-bench`` passed with the switch check. The twelve runs of the main
bench take 12.3 s of the sign-off command's 40 s in that run, the longest being ring with
count_hold (1.8 s), and the control runs 0.9 s. The mutant runs took 4.8 minutes for the default
draw and 4.1 to 6.4 minutes for the seed draws. Coverage is 97.9% of lines and 96.9% of branches
with both benches, before and after the test_mode case. With the main bench alone it rises from
97.4% and 96.4% to the same 97.9% and 96.9%.

Release 2.0 testbench for any core period
-----------------------------------------

The 1.25 GHz grade runs clk_full at 0.8 ns, and the benches are frozen from release 2.0 on, so they
must hold at any core period. Each run takes the clk_full period P from ``+period_ns``, which the
sign-off command adds last to every run and ``tests/run_bench.sh`` passes from ``PERIOD_NS`` (1.0
by default). Before this change every run failed at 0.8 ns, because the pulse check of
clk_core_out had a fixed floor of 0.499 ns.

We read every absolute time in ``tb/gridasm_tb.sv``, ``tb/gridasm_control_tb.sv``,
``tb/switch_case_check.sv``, ``tests/clock_switch/`` and ``tests/unit/*_tb.sv``, and how
``tests/run_bench.sh`` and ``tests/run_units.sh`` run them. Each delay, time-out, polling loop and
limit that depends on the core period now follows P, and each derived value equals the old one
at P = 1.0 ns. At 1.0 ns the logs of all fourteen bench runs, of the three unit benches that
changed and of the switch bench on seeds 1 to 4 are the same as with the old constants, line for
line. Only source line numbers, wall times, the period and floor now printed, and rf_edge's note
with its offset in three decimals differ.

.. list-table:: Times that follow the core period (P is the run's clk_full period)
   :header-rows: 1
   :widths: 30 17 23 30

   * - Bench and construct
     - Before
     - Now
     - Why
   * - main, pulse check on every phase of clk_core_out
     - 0.499 ns
     - the shorter source phase less 1 ps, P / 2 - 1 ps
     - the floor of *gridasm interface* under Forwarded core clock
   * - main, ``ifft_ready`` and both stream sources after a clk_core_out rise
     - 0.1 ns
     - 0.1 P
     - a tenth of a cycle after the edge, well before the falling edge that samples them
   * - main, core reset after a rise and the check of the forced outputs (``assert_core_reset``)
     - 0.3 ns, 0.05 ns
     - 0.3 P, 0.05 P
     - the reset falls between the rising and the falling edge
   * - main, release in align, test_mode change, start of a 1 ns reset pulse
     - 0.2, 0.25, 0.25 ns
     - 0.2 P, 0.25 P, 0.25 P
     - clear of both core clock edges
   * - main and control, poll for the ports closed by a CONTROL write
     - 0.1 ns steps, 2000 polls
     - 0.1 P steps for up to 200 ns
     - the step resolves a core cycle, the time-out covers a ring access
   * - main, core resets after a performed CONTROL write and after a row write's request
     - 0, 5, 15 ns, a second 35 ns later, 20 to 65 ns
     - the same times rounded to whole periods of P
     - ring handshake times, each pulse kept in its place against the core edges
   * - control, single resets after a performed CONTROL write
     - 0 to 30 ns in 1 ns steps
     - every core cycle over the same 30 ns
     - the window is a ring handshake time, and the answer turns from CORE_RESET to OK at 4 ns
       (1.0 ns) and 4.8 ns (0.8 ns)
   * - control, double resets and the gaps of every second reset
     - 0 to 20 ns, gaps 10 to 75 ns
     - rounded to whole periods of P
     - as for the main bench
   * - control, row writes swept around the measured execute time
     - -12 to +24 ns in 1 ns steps
     - -12 to +24 core cycles
     - the write takes effect for a reset from 2 core cycles before that time on, at both periods
   * - main, rf reset after the rf edge at which T reaches a release (rf_edge)
     - 1 ns
     - P
     - the flag's two flops race the count's two flops and four stages, all on the core clock
   * - main, watchdog of a case
     - its plan's count + 20,000 core cycles
     - the larger of that count and as many ns in core cycles
     - a case waits on rf and ring time too, and order used 77,259 of its 80,000 cycles at 0.8 ns
       before
   * - main, simulated time limit
     - 250 us
     - the larger of 250 us and 250,000 P
     - the limit for a stopped core clock
   * - switch, clk_full half period and pulse floor
     - 500 ps, 500 ps
     - P / 2, the shorter source phase
     - the same floor as the main bench
   * - switch, settling time and the check after power-up
     - three cycles of each source, ten of clk_full at 1.0 ns
     - the same cycles at P
     - both were already written from the half period
   * - switch, phase step of clk_full
     - up to 300 ps
     - up to 0.3 P
     - the step keeps its share of the cycle
   * - ``mode_ctrl_tb``, clk_full, pulse floor and core period checks
     - 1.0 ns, 0.4999 ns, 1.0 ns within 0.01 ns
     - P, P / 2 - 0.1 ps, P within 0.01 P
     - the unit bench of the switch and mode control
   * - ``mode_ctrl_tb``, offsets after core or select edges and the mode poll
     - 0.01 to 0.37 ns, 1 ns steps
     - the same fractions of P, P steps
     - placed in the core cycle
   * - ``ring_tb``, core clock, events after a rise, reset pulses, reset 3 ns after a table request
       and 0.3 ns after a node request, access started as a reset of 20 half periods ends
     - 1.0 ns, 0.1 ns, half ns, 3 ns, 0.3 ns, 10 ns
     - P, 0.1 P, half periods of P, 3 P, 0.3 P, 10 P
     - placed in core cycles against the core's own handshake
   * - ``release_sched_tb``, core clock
     - 1.0 ns
     - P
     - its rf clock and random rf phase stay

These stay absolute.

* The periods of clk_eco (2.0345 ns), clk_rf (8.138 ns), clk_ring and scan_clk (10 ns), and every
  wait in their terms: ring bytes 1 ns after a clk_ring rise, response windows of 200 clk_ring
  cycles, silence checks, the 17 clk_ring cycles after a core reset, core and ring reset releases
  0.5 ns after a clk_ring rise, ring resets, frame starts and rf resets against clk_rf, scan_clk
  quarter periods and waits, and the one-edge core resets of test_mode on scan_clk.
* Reset widths. A core reset pulse lasts 1 ns, the width that *gridasm interface* names as enough
  for the flops, and the 1 ns rf reset of rf_edge likewise. The 100 ns core resets of reset_core
  and count_hold span two ring accesses, and power-up resets hold for fixed times.
* Time-outs of ring, rf or switch work: STATUS polls counted in ring reads, the control bench's
  600 us limit, the unit benches' watchdogs, ``ring_tb``'s wait of 2000 core cycles for a flag
  handshake of a few clk_ring cycles, and ``mode_ctrl_tb``'s reset holds of 20 to 40 ns, inside
  which the switch reaches full in three cycles of each source.
* In the switch bench, the switch limit of 20 ns, which covers three cycles of each source for any
  clk_full period up to about 4 ns, the dwell of up to 40 ns, the 10 ps poll, the watchdog and
  clk_eco's phase step of up to 300 ps.
* The control bench's scan_clk offset of 0.25 ns. It is a phase of scan_clk, and at 0.8 ns its
  edges and the checks a quarter period after them still fall 50 ps or more from every clk_full
  edge. ``ring_tb``'s start of clk_ring at 1.7 ns is a phase of clk_ring too, and keeps its edges
  100 ps or more from every core edge at 0.8 ns.
* Limits that the interface sets in core cycles: 12 cycles of latency, 1990 REs per 1000 cycles
  and 50,000 cycles for mode_switch. The switch checks already written in both sources' periods
  stay as they were: the pause threshold, the bound of four periods of the new clock, the phase
  limit, the period measurement to 1% and drop_switch's gap of 1.5 P.
* ``tb/switch_case_check.sv``, which holds no time and counts three rising edges of each source.
* The unit benches with one clock (context_table, crs_gen, gain_stage, ifft_feed, ingress_fifo,
  prb_merge, symbol_buffer) and ``rf_timer_tb`` on clk_rf alone. Every delay there is a fraction
  or a multiple of the unit's own clock, so with zero-delay RTL the period changes nothing, and
  they run once without ``+period_ns``. The reset X check and the scan shift test were not part of
  this pass and keep their own clocks.
* Delays of 1 ps that stand for "at once".

How the checks run:

* ``tests/run_bench.sh`` builds each bench once and runs it at every period in ``PERIOD_NS``, with
  each period's logs in a folder of its own under ``BENCH_BUILD``. It also takes the
  ``[[extra_bench]]`` entries of the files that the sign-off configuration includes, where the
  control bench now stands.
* ``tests/run_units.sh`` runs each unit bench that reads ``+period_ns`` at every period in
  ``PERIOD_NS``. It builds with Verilator's splitting of C functions off, because in
  ``ring_tb``'s long initial block the split left a fork's join without its counter and the C++
  build failed.
* ``make test-units``, ``test-bench``, ``test-switch`` and ``test-switch-case`` run at 1.0 and
  0.8 ns and fail if either period fails. The switch bench takes its period as a plusarg in a copy
  of its file list.
* After the 1.3 sources were taken in, the main bench still read its cases from the patched copy
  of release 1.3 in the build folder, so every run failed on missing case files. It reads
  ``tests/cases`` again.

.. list-table:: Runs at both periods, with the switch check, on RTL
   :header-rows: 1
   :widths: 46 27 27

   * - Run
     - clk_full 1.0 ns
     - clk_full 0.8 ns
   * - ``make test-bench``, main bench
     - 12 of 12 pass, 15.3 s
     - 12 of 12 pass, 16.2 s
   * - ``make test-bench``, control bench
     - 2 of 2 pass
     - 2 of 2 pass
   * - ingress and feed rate, REs per 1000 cycles
     - 2000 / 2000
     - 2000 / 2000
   * - worst latency
     - 5 cycles
     - 5 cycles
   * - mode_switch
     - 21,515 cycles
     - 22,912 cycles
   * - shortest clk_core_out phase during the switches
     - 500 ps
     - 400 ps
   * - longest pause to eco / to full
     - 6.019 / 2.878 ns
     - 5.721 / 2.276 ns
   * - first held offset of a setting write (hold_edges)
     - 32 cycles
     - 39 cycles
   * - ``make test-switch``, seeds 1 to 4
     - 4 of 4 pass, shortest pulse 500 ps
     - 4 of 4 pass, shortest pulse 400 ps
   * - ``make test-units``
     - 11 of 11 pass
     - 3 of 3 pass (mode_ctrl, ring, release_sched)
   * - ``make test-switch-case``
     - passes with the window from the select, caught with it from the register
     - the same

The bench is built once for both periods, so ``make test-switch-case`` with ``test-bench`` took
7.2 minutes here, where the bench at 1.0 ns alone took 5.6 minutes. The unit benches took under a
minute and the switch bench under a second.

The floor was seen to bite at both periods in copies outside the repository, not kept. With the
main bench's floor 1 ps above half the period, mode_switch gave BENCH FAIL with ``clk_core_out
pulse of 0.400 ns, floor 0.401 ns`` at 0.8 ns and on pulses of 0.500 ns at 1.0 ns. With the switch
bench's floor 1 fs above half the period, seed 1 failed at 0.8 ns on a pulse of 400,000 fs.

Sign-off's function checks ran at 1.0 ns on the sources above. The first figures below are from
S28, the whole sign-off of R28 with the sources of 998fb3d, and the two probe draws ran beside it, each
into a folder of its own.

.. list-table:: Sign-off's function checks of the release 2.0 bench
   :header-rows: 1
   :widths: 40 60

   * - Run and folder
     - Figures
   * - S28, ``signoff run signoff/gridasm.toml --record -j 6 --out build/signoff/gridasm_record``
     - SIGNOFF PASS. Coverage 97.9% of lines and 96.9% of branches, the same with the main bench
       alone. Mutants 30 of 30 over all modules and 16 of 20 in control logic, the same with the
       main bench alone, with survivors 91, 96, 108 and 109 as in release 1.3.
   * - ``signoff run signoff/gridasm.toml --only lock,design,bench,mutants --seed 2 -j 4 --out
       build/signoff/probe_seed2``
     - FAIL on the mutant bar over all modules, 25 of 30 where 26 are needed, and 18 of 20 in
       control logic, as in release 1.3 and the same with the main bench alone, with the same
       survivors 5, 9, 13, 15, 24, 99 and 100.
   * - ``signoff run signoff/gridasm.toml --only lock,design,bench,mutants --seed 3 -j 4 --out
       build/signoff/probe_seed3``
     - PARTIAL with every check run passing. Mutants 28 of 30 over all modules and 19 of 20 in
       control logic, as in release 1.3 and the same with the main bench alone, with the same
       survivors 5, 22 and 96.

An earlier pass of the same three draws on the bench before it was committed, with sign-off's
configuration split into its common part at the same time, gave the same figures and survivors.

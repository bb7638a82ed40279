R33: realignment of streams in release order
=============================================

After R32 the merge found the stale head from the frame positions of the two heads. Streams whose
contexts have leads far apart are sent in release order, which is not frame order, and after a
slip the rule dropped symbols that both streams still held, or kept dropping them for as long as
traffic lasted. The RTL is mended, a new run of the main bench fails before the mend and passes
after it, and the mended RTL is laid out again as R33 on the outline, pins, macros and floorplan
of 2.0. This record gives the cause, the mend, the test and the runs.

Fault and mend
--------------

Cause (``rtl/prb_merge.v`` at R32). The LTE head was stale when the NR head lay 1 to 69 frame
positions (14 subframe + symbol) ahead. Contexts whose leads differ by more than half a frame are
sent together, so their positions differ by 70 or more, and the rule read the earlier-sent symbol
as the later one. With six contexts whose leads lie 124,293 to 1,030,893 rf cycles and a symbol
that LTE left out, the heads passed each other for good; with three contexts 0, 3 and 72 symbol
times apart and two symbols left out, 20 symbols that both held were dropped before the heads met.

Mend. The stale head is the one earlier in release order: the LTE head is stale when
(R(NR) - R(LTE)) mod F is 1 to F/2 - 1, or 0 with a lower LTE context, each R from the head's own
context's timing word (lead, MBSFN and PMCH masks, control symbols); a context of 48 or more
counts with lead 0 and normal subframes. The LTE head's timing word is the look-ahead queue head.
For the NR head's, ``prb_merge`` raises a request when the heads differ and ``context_table`` reads
the row in a cycle that the look-ahead and then the ring leave free, so ring latency is
unchanged. Both release times are computed in registered stages (NR word held, symbol starts,
release times, decision), with the symbol start from ``rtl/symbol_start.v``, which the release
scheduler now uses as well (the same logic as its former functions). The decision comes 7
cycles after the heads meet at the earliest, instead of in the same cycle; ``stopped`` stays low
while it is found. The frame-position function and its three copies, one for each way the last
first beat enters the decision stage, are gone. The interface, the specification's Datapath and
Context table sections, the design review's row and the integration notes state the rule and the
order that the schedulers keep.

Test
----

``realign_leads`` follows ``workload`` in the same run of the main bench, which keeps twelve runs.
Both streams are in release order at full rate, with every release past, in three parts:

- six contexts with the leads of the fault, one symbol time carrying context 12 at subframe 2
  symbol 0, 28 at 4/9, 40 at 9/2, 26 at 7/4, 20 at 3/10 and 10 at 9/9, over four symbol times;
  LTE leaves out context 40 at 9/3, NR the symbol four places later, which leaves context 28 at
  its head, and then two in a row;
- three contexts 0, 3 and 72 symbol times apart over six symbol times, with two in a row left
  out by LTE;
- four contexts over three symbol times, where the heads differ with a PMCH-subframe symbol
  releasing 16 rf cycles before the other head, and with two contexts of one lead releasing
  together, their starts before the lead (each stream leaves out one of the pair).

The stream sources of the bench hold 54 symbols each, which sets the parts' lengths. Every symbol
that both send must be fed, with one alignment drop for each left out.

- Before the mend (the RTL of f7be04d, built outside the repository, 1.0 ns): ``8 of 20 symbols
  fed within 19600 core cycles over the six contexts``, ``ALIGN_DROP_COUNT`` 25, ``BENCH FAIL``.
  The first version of the case (f7be04d, without the third part) failed there too, 13 of 48
  symbols fed.
- After it: passes at 1.0 and 0.8 ns (``make test-bench`` at 1a17291 with the first version, and
  in CI at ec14b46 with the final one: 32 of 32 each).

The model follows the rule, and every earlier case's vectors come out unchanged under it (``make
test-vectors``); ``make test-release-vectors`` lists the new case by its digest. The merge and
context table unit benches follow the new ports and rule (``doc/verification.rst``, section
Realignment of streams in release order); copies of the RTL with the decision inverted, with the
NR lead unmasked for a context of 48 or more, and with the read allowed in a cycle the ring wants
fail them. The workload run now lasts 77,352 core cycles at 1.0 ns instead of 23,592, which moves
sign-off's ``bench_cycles`` (taken from that run), so both configurations were recorded again.
Sign-off's power check had read its workload by the run's name, ``test=workload``, which the
pairing changed; it now takes the plusargs ``+test=workload``, the workload case alone.

R33
---

R33 is the layout of the sources of 1a17291; the later commits change no input of the flow's
stages. Synthesis and every stage ran with the scripts and settings of R32 unchanged (``make
final`` in the working build, 8 threads, about 11 minutes from synthesis to GDS). The flow's
figures are at SS with the 1.25 GHz mode files and its own extraction; sign-off's with its own.

.. list-table::
   :header-rows: 1

   * - Figure
     - R32
     - R33
   * - synthesis: cells, registers
     - 29,990, 9,505
     - 29,989, 9,644
   * - logic cells placed (``scripts/vt_share.py``)
     - 40,410
     - 40,216
   * - scan flops, chains
     - 9,493 in chains of 593 or 594
     - 9,632 in chains of 602
   * - flow: setup full at 0.8 ns, hold full SS / FF
     - +32.7 / +39.3 / +10.8 ps
     - +33.2 / +38.0 / +13.2 ps
   * - routing: DRC, antennas
     - 0, 0
     - 0, 0
   * - utilization of the L after placement and repair
     - 56.5%
     - 56.6% (56.8% with the spares)
   * - SLVT share
     - 4.73% (1,913 cells)
     - 4.58% (1,842 cells)
   * - core insertion from clk_full / clk_eco, skew, SS
     - 301.5 / 300.7 ps, 30.3 ps
     - 292.1 / 291.3 ps, 32.6 ps (17.1 ps FF)
   * - port registers from the mean arrival, SS / FF
     - 7.6 / 5.3 ps
     - 5.4 / 5.0 ps

The flow's worst path at 0.8 ns ends at ``u_sched.pair_greater[9]`` in the release scheduler's
order compare (+33.2 ps); the registered alignment decision is no longer among the worst paths.
In synthesis's estimate the closest new path runs from the held NR lead to the NR release time
(+1.9 ps after synthesis's repair at 800 ps, ideal clocks), which placement and repair cleared.

SLVT leakage of R33 (``scripts/vt_leakage.py``, states equally likely): at TT the 1,842 SLVT cells
leak 43.3 of 53.5 uW, 39.0 uW over the same cells at LVT; at SS and 100 C 261.0 of 384.7 uW,
220.0 uW over LVT; at FF and 0 C 27.9 of 34.2 uW.

``make handoff`` passed on R33 (notch, abstract, route trial 82 of 82) and ``make own-checks``
passed with every bad copy caught (switch bench on seeds 1 to 4 at 1.0 and 0.8 ns, reset X check,
equivalence of the final netlist, SLVT share and leakage, floorplan check, clock reports at both
grades, fixed cells, floorplan table against R28's, chain check and scan shift test on the final
netlist).

Sign-off
--------

- S39: ``signoff run signoff/gridasm.toml --record`` on R33 at 1a17291, beside the own scripts:
  SIGNOFF FAIL gridasm, 26 passed. Power and IR could not run: ``power.workload`` named the run
  ``test=workload``, and pairing realign_leads after the workload case had renamed that run to
  ``test=workload,then=realign_leads``. ``power.workload`` now holds the plusargs
  ``+test=workload``, the workload case alone, and an ``--only power,ir`` probe passed (38.2 mW,
  IR 0.74%). Its mutant check passed at the bar, 26 of 30, with four survivors in the new logic
  (0, 10, 22 and 24); its rows of ``runs/signoff.csv`` were not kept.
- S40: the same at 512eda8, with realign_leads's third part: SIGNOFF PASS gridasm, 28 passed,
  mutants 28 of 30 (survivors 0 and 22) and 16 of 20 in control logic.
- Mutant probe ``--only mutants --seed 2`` at 512eda8 (beside S40): FAIL, 25 of 30 with both
  benches, 18 of 20 in control logic, with survivor 9 in the new logic (``nr_beat_tag[5]`` stuck
  at 1 in the NR head's context-48 term). realign_leads's first NR slip was moved so that
  context 28 heads NR there (ec14b46). At ec14b46 the probe passes: 26 of 30 with both benches,
  25 with the main bench alone (the count that binds at a release, as on R31's and R32's
  sources), 18 of 20 in control logic; survivors 6, 14, 16, 25, 97 and 98 lie at the places of
  the earlier seed 2 survivors (drain check, rf count reset value, look-ahead count), argued in
  ``doc/verification.rst``.
- S41: ``signoff run signoff/gridasm.toml --record`` on R33 at ec14b46 (27 minutes, beside the
  seed 2 probe): SIGNOFF PASS gridasm, 28 passed; set the gridasm rows of ``runs/signoff.csv``.
- S42: ``signoff run signoff/gridasm_1g25.toml --record`` after it (28 minutes, beside CI):
  SIGNOFF PASS gridasm_1g25, 28 passed; set the gridasm_1g25 rows of ``runs/signoff.csv``.
- CI from a clean clone of ec14b46 under ``env -i``: passed in 20.2 minutes, beside S42.
- S43: ``make signoff`` from a clean clone of 106174a with an empty build folder: exit 0, 58
  minutes. R33 rebuilt with the same synthesized netlist (sha256 ecff9f17...), placed DEF
  (91fecd82...), final DEF (c794bd3b...) and final netlist (7dbf2490...) as the working build;
  the GDS files differ and were not compared further. SIGNOFF PASS gridasm, 29 passed, and
  SIGNOFF PASS gridasm_1g25, 29 passed, each with the record check 22 of 22; every own script
  passed and every bad copy was caught, and the grade comparison passed.

Lines of S41's report (``build/signoff/gridasm``)::

    PASS  equiv        6 of 6 items passed, 222 s
    PASS  crossings    14 of 14 items passed, 451 s
    PASS  slack        75 of 75 items passed, 677 s
    PASS  bench        19 of 19 items passed, 714 s
    PASS  power        7 of 7 items passed, 805 s
    PASS  coverage     3 of 3 items passed, 831 s
    PASS  ir           2 of 2 items passed, 1090 s
    PASS  gatesim      24 of 24 items passed, 1179 s
    PASS  drc          3 of 3 items passed, 1441 s
    PASS  mutants      2 of 2 items passed, 1587 s
            note: survivor 0 (all): rtl/context_table.v:42: 'order_grant | (order_pending & order_request)' stuck at 0 in 'if (rst) begin', in the logic of u_context.order_pending
            note: survivor 22 (all): rtl/context_table.v:39: u_context.order_pending stuck at 0 in '~order_pending', in the logic of u_context.order_grant
    SIGNOFF PASS gridasm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Sign-off figures of R33
   :header-rows: 1

   * - Figure
     - S41, 1.0 GHz
     - S42, 1.25 GHz
   * - setup full / eco / shift at SS
     - +144.2 / +330.9 / +488.8 ps
     - +38.0 / +236.9 / +488.8 ps
   * - hold, worst (FF) and at SS
     - +13.3, +37.7 ps
     - +13.3, +37.7 ps
   * - registers' pulse width, full, SS
     - +426.2 ps
     - +326.2 ps
   * - static IR drop, VDD / VSS
     - 0.72% / 0.74%
     - 0.89% / 0.91%
   * - power, full mode, TT (estimate)
     - 38.2 mW
     - 46.7 mW
   * - mode switch run, shortest core clock pulse
     - 21,515 cycles, 500 ps
     - 22,911 cycles, 400 ps
   * - bench_cycles (workload run with realign_leads)
     - 77,352
     - 83,577
   * - coverage, lines / branches
     - 98.6% / 98.2%
     - 98.6% / 98.2%
   * - mutants, all / control
     - 28 of 30 / 16 of 20
     - 28 of 30 / 16 of 20

The two survivors of the default draw lie in the read guard of the context table and are argued
in ``doc/verification.rst``, section Realignment of streams in release order; the four control
survivors are those of R31 and R32 (91, 96, 108 and 109). IR drop and power rest on the fakeram's
typical-only views and are estimates, as is every path through a macro.

The switch cells' output pulses at SS in full mode, from the flow's timing of R33 with each
grade's mode files (``make timing`` with ``REPORT_CONSTRAINTS=constraints`` and with the default,
no Liberty limit for these cells): ``u_full_gate`` 497.6 / 491.0 ps of 500 and 397.6 / 391.0 of
400, ``u_join`` 497.7 / 485.5 and 397.7 / 385.5, ``u_root_mux`` 492.9 / 476.3 and 392.9 / 376.3
(high / low).

Not done or not checked
-----------------------

- No run sends streams out of release order, for which the interface promises no realignment;
  in every run the two heads' release times lie a few symbol times apart, far inside the F/2
  that the rule allows.
- The sign-off figure ``bench_cycles`` now counts the workload run with realign_leads after it.

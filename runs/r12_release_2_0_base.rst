R28: the base layout of release 2.0 at 1.0 GHz
==============================================

Release 2.0 starts from the function of release 1.3. We took 1.3's patches into the sources
(f2a7cc5), set ``REVISION`` to 0x20 on the revision ties and regenerated the cases from the model.
The ECO folder of 1.3, its sign-off configuration, the metal-change scripts and the digest checks
of R26 and R27 left main (ece86d4). R28 is the layout of these sources by the 1.2 flow, settings
and floorplan, with no change for timing. It is the base of 2.0 and not a release.

Sources
-------

- The five patches of 1.3 applied to the sources with no fuzz, and the regenerated cases were
  byte-equal to those that ``make eco-sources`` of the release commit 0d4d0a0 writes. The only
  change after that is ``REVISION``, 0x13 to 0x20 in ``rtl/ring_regs.v``, the model, its tests and
  the ring unit bench, which moves one word of the ring case's plan.
- ``tests/release_1_3_vectors.sha256`` holds the digests of 1.3's 180 case files, written by
  ``scripts/compare_vectors.py --write`` from that build of the release commit. ``make
  test-release-vectors`` holds the committed cases to them apart from the lines of
  ``tests/release_1_3_changes.txt`` (the one ``REVISION`` word) and fails on a copy with one feed
  beat of the workload changed::

      compare_vectors: 180 files, 1 listed line changes, 0 failures
      caught:  workload with one feed beat changed

- ``REVISION`` 0x20 sets bit 5 and clears bits 0, 1 and 4 against 1.3. Every bit still reads its
  own tie cell, so a later metal change can move any bit.

The layout
----------

The flow ran at 8 threads from an empty build folder in under 3 minutes of wall time (``make
final``). After the constraints took their grade file (998fb3d), ``make final handoff`` ran every
stage again (5.4 minutes) and wrote the same synthesized netlist, final DEF and final netlist, byte
for byte. Only the GDS differs, in its time stamp.

.. list-table:: R28 against R26 (flow reports, SS, ps)
   :header-rows: 1

   * - Figure
     - R26 (1.2)
     - R28
   * - synthesized cells
     - 30,593
     - 30,600
   * - placed cells, spares included
     - 41,449
     - 41,111
   * - standard-cell area (um2)
     - 6,920.6
     - 6,884.7
   * - setup, full / eco / shift (flow, extracted)
     - +38.3 / n/a / n/a
     - +53.1 / +334.6 / +409.1
   * - hold, worst (FF)
     - +13.4
     - +10.4
   * - scan chains
     - 16 of 652 or 653
     - 16 of 652 or 653 (10,436 flops), 3 lockup latches
   * - utilization of the L, floorplan / placed / routed
     - 54.5% / n/a / 57.8%
     - 54.5% / 55.1% / 57.7%

The worst setup path at 1.0 GHz is the NR gain multiplier, as in R26
(``u_nr_gain.multiplier[1].carry_low_reg`` to ``result_reg[5]``). The new logic of ``COUNT_HOLD``
(one flop and the gating of the event registers) is not on any near path.

Sign-off at 1.0 GHz
-------------------

S28 is the whole sign-off of R28 with ``--record`` (``signoff run signoff/gridasm.toml --record -j
6 --out build/signoff/gridasm_record``, 24 minutes), on the build of the sources of 998fb3d. It gave
``SIGNOFF PASS gridasm: 28 passed`` and wrote the gridasm rows of ``runs/signoff.csv`` (d966f58).
A first whole run on the same layout before the bench was mended had already passed every layout
and timing check, and failed the bench, the checks built on it and the lock (the 1.25 GHz limits
were not copied yet); it is kept in the runs table as S28a.

.. code-block:: text

   PASS  slack        75 of 75 items passed
   PASS  clocks       27 of 27 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
           note: all: 100.0% by the design's own bench alone, which is what binds at a release
           note: control: 80.0% by the design's own bench alone, which is what binds at a release
   SIGNOFF PASS gridasm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

S29 is ``make signoff`` from a clean checkout at d966f58 with an empty build folder. It ended
with exit 0 in 67 minutes (8 threads for the flow, 6 for the sign-off). Its synthesized netlist,
final DEF and final netlist have the digests of the build of S28, and it gave ``SIGNOFF PASS
gridasm: 29 passed``, the record check (22 of 22 figures within 2% of S28's) among them. Every own
script and bad copy passed as below, and the 1.25 GHz comparison and trial that follow in ``make
signoff`` wrote the same 20 tables as the trial record (``runs/r13_trial_1g25.rst``).

Own scripts
-----------

``make own-checks`` on the build of S28:

- SLVT share 5.53% of 41,111 cells (RVT 35,718, LVT 3,118, SLVT 2,275).
- Floorplan check passes on the routed DEF, 57.7% of the L (57.9% with the spares), and on the
  floorplan 54.5% against the start figure of 54% with its 1.5-point margin (run by hand on
  ``2_floorplan.def``).
- Clock tree report: insertion 296.8 ps from ``clk_full`` and 296.0 ps from ``clk_eco`` at SS,
  core skew 51.0 ps at SS and 30.8 ps at FF, port registers 8.8 ps from the mean at SS (10.3 ps in
  shift mode) and 4.8 ps at FF.
- Fixed-cell check: 495 spare cells in 45 groups and 16 revision ties where the flow placed them,
  the ties of 0x20 driving the read logic; its three bad copies caught.
- Chain check on the final netlist and its two bad copies caught; the scan shift test passes
  through all 16 chains.
- Equivalence of the placed netlist with the RTL: equivalent (exit 0).
- The four-state reset simulation and the switch pulse bench (seeds 1 to 4 at 1.0 and 0.8 ns)
  pass.
- ``make handoff``: notch and abstract checks pass, and the route trial routes 82 of 82 feed nets
  with 0 violations.

Not run
-------

- The release run ``--release`` of either configuration. R28 is not a release.
- The power of eco mode on R28 (1.2 and 1.3 measured 29.9 mW), and every 1.25 GHz figure beyond
  the timing trial of ``runs/r13_trial_1g25.rst``.
- Power and IR drop rest on the fakeram's typical-only Liberty and the macro power figures of the
  requirements, so 38.7 mW and 0.79% are estimates.

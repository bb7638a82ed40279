R25 and S11: release 1.1, NR priority by ECO on the routed 1.0 layout
======================================================================

Release 1.1 gives a PRB that both masks own to NR when the context's ``nr_priority`` bit is set.
We built it as a functional ECO on the final 1.0 database (R24), which ``make`` rebuilds exactly:
``make eco`` synthesizes the patched RTL with the 1.0 script, finds the changed logic, and runs
``eco/nr_priority/eco.tcl`` on the database. The result is layout R25, signed off by S11 with
``signoff/gridasm_nr_priority.toml``.

Synthesis estimate
------------------

Synthesis of the patched RTL gave 30,474 cells (1.0: 30,494); the netlists differ throughout, so
the change is found by register names and by function, not by comparing gates.
``scripts/eco_cone.py`` takes the three new registers (``u_context.config_entry0[49]``,
``config_entry1[49]`` and ``u_merge.nr_priority_held``; synthesis had removed bit 49 of both
look-ahead entries from 1.0, since nothing read it) and follows them forward to eleven changed
endpoints.

.. code-block:: text

   changed endpoints: 11
     u_context.config_entry0[49]$_DFFE_PP_/D      u_merge.pipe_nr[0]$_DFF_P_/D
     u_context.config_entry1[49]$_DFFE_PP_/D      u_merge.use_lte$_DFFE_PP_/D
     u_lte_gain.product_load$_DFF_P_/D            u_merge.use_nr$_DFFE_PP_/D
     u_lte_gain.u_input_gate.u_icg/ENA            u_nr_gain.product_load$_DFF_P_/D
     u_merge.nr_priority_held$_DFFE_PP_/D         u_nr_gain.u_input_gate.u_icg/ENA
     u_merge.pipe_lte[0]$_DFF_P_/D
   old nets taken over, each proved equal: 19 (19 proofs, 2 candidates refuted)
   logic cells: 17 (17 in the new registers' fan-out)
   FIGURE eco_estimate_cells 20

Both gain stages' input clock-gate enables are among the endpoints, as the review of the plan
asked. Their fan-in cones, walked back to registers, would copy 53 gates, among them the core
reset's test bypass. The walk stops instead at every net whose function of the old registers a
1.0 net already computes: candidates come from 4,096 simulated patterns of both netlists, and Z3
proves each one equal before it is used. What remains is exactly the 17 gates that depend on the
new registers, so the estimate is 20 cells and the goal ``cells_added`` is at most 40.

The ECO
-------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - new cells
     - 17 gates and 3 scan flops (SDFHx1), each flop on the clock and scan-enable nets of the
       register loaded with it (``config_entry0[48]``, ``config_entry1[48]``,
       ``lte_gain_held[0]``)
   * - endpoints rewired
     - 8, on 6 new nets; the 1.0 gates ``_33517_``, ``_33518_``, ``_33521_``, ``_33522_``,
       ``_39893_``, ``_40259_``, ``_52218_`` and ``_52240_`` are left without a load and removed
   * - scan
     - one flop into each of chains 9, 8 and 6, ahead of the nearest rising-edge core flop (0.0,
       3.6 and 0.0 um away); 652 flops become 653 in those chains
   * - placement
     - every other cell locked; three new gates found their free site more than 12 rows from
       their start, the farthest 12.0 um
   * - routing
     - wires of the 64 touched nets removed and routed again; the router's first starts stalled
       at 56 violations, its restart ended at 0, in 16 s
   * - hold
     - worst on the touched endpoints 20.0 ps (FF, the new scan links), margin 15 ps, no buffer
   * - frozen check (S11)
     - cells added 20, removed 8, resized 0, moved 0, nets rerouted 64
   * - whole run
     - ``make eco`` about 5 minutes, ``make eco-handoff`` 1.5 minutes

The merge and gain-enable paths lose 60 to 110 ps against 1.0 but stay far from the limit. Full
mode, from the final SPEF in a timer session of their own (ps):

.. list-table::
   :header-rows: 1

   * - Endpoint
     - setup SS 1.0
     - setup SS 1.1
     - hold FF 1.0
     - hold FF 1.1
   * - ``u_nr_gain.u_input_gate.u_icg/ENA``
     - +303.4
     - +211.8
     - +131.5
     - +151.9
   * - ``u_lte_gain.u_input_gate.u_icg/ENA``
     - +329.5
     - +229.2
     - +114.7
     - +136.3
   * - ``u_merge.pipe_nr[0]/D``
     - +349.1
     - +257.1
     - +76.4
     - +107.1
   * - ``u_merge.use_lte/D``
     - +385.1
     - +278.6
     - +47.8
     - +55.4
   * - ``u_merge.nr_priority_held/D``
     - n/a
     - +343.7
     - n/a
     - +64.0

.. code-block:: text

   Startpoint: u_context.head_pointer$_DFFE_PP_   Endpoint: u_nr_gain.u_input_gate.u_icg
    89.9  685.0 ^ _33513_/Y (AO32x1_ASAP7_75t_L)
   168.7  853.7 ^ eco_nrp_33496/Y (AO32x1_ASAP7_75t_R)
     8.6  862.4 ^ u_nr_gain.u_input_gate.u_icg/ENA (ICGx1_ASAP7_75t_R)
         211.8   slack (MET)

The new AO32 is the size that synthesis chose for a short wire; it drives the NR gate enable and
its other loads from 10 um away and takes 169 ps. It was left as it is, since the path meets by
212 ps and resizing would only add a moved or resized cell.

Worst slacks of the flow's reports, 1.0 (R24) against 1.1 (R25), in ps, edge-triggered registers
for setup:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - setup R24
     - setup R25
     - hold R24
     - hold R25
   * - full SS
     - +50.4
     - +50.4
     - +31.2
     - +31.2
   * - full FF
     - +363.2
     - +363.2
     - +12.6
     - +12.6
   * - eco SS
     - +324.3
     - +324.3
     - +31.2
     - +31.2
   * - eco FF
     - +400.4
     - +400.4
     - +12.6
     - +12.6
   * - shift SS
     - +434.9
     - +434.9
     - +31.2
     - +31.2
   * - shift FF
     - +584.5
     - +584.5
     - +12.6
     - +12.6

Sign-off's own figures moved as little: hold +11.833 ps (S10) against +11.858 ps (S11) at FF in
every mode, setup 0.0 in every mode (the lockup latch of 1.0), gating checks unchanged to the
femtosecond.

Sign-off
--------

S11 ran ``signoff run signoff/gridasm_nr_priority.toml --record`` on the build of commit 1d256ee
with the patches of 478530c:

.. code-block:: text

   PASS  frozen       7 of 7 items passed
           note: placement: frozen.except allows 8 changes
           note: clock_tree: frozen.except allows 3 changes
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        6 of 6 items passed
   SIGNOFF PASS gridasm-nr_priority: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The own scripts pass on R25: clock tree report (insertion 307.0 / 307.1 ps, core skew 61.8 ps at
SS, port offset 10.8 ps), SLVT share 5.65%, floorplan check, chain check and shift test through
all sixteen chains of the ECO netlist, the switch pulse bench (four seeds, shortest 500 ps), and
the reset X check and unit benches on the patched RTL. The hand-off views of 1.1
(``make eco-handoff``) pass the notch and abstract checks.

Power at TT (an estimate, since the fakeram views are typical only) is 38.6 mW in full mode (S11)
and 29.9 mW with the eco workload (``--only power -D power_mode=eco``), as on R24.

The frozen table's except list came from trial runs on the first ECO layout with a trial
configuration and no except list: structure passed, and frozen failed on exactly the 8 removed
gates (placement) and the 3 new flops (clock tree), with cells added 20, removed 8, moved 0. Two
earlier trial runs stopped with ERROR because the trial file had been made with a rename that also
overwrote every mode and macro name.

A partial run before it (``--only logic,timing,layout,decks,goals`` on the uncommitted state of
1d256ee) passed every check it ran but goals, which need the bench's figures and had none.

Mutant probe with another draw
------------------------------

The sign-off draw (seed 1) put no mutant on the new merge lines, so four hand-made variants of the
merge stood in for them; each fails the new case (``doc/verification.rst``). A second draw
(``--seed 2``) was run as a probe on both configurations, and both miss the bar the same way:

.. code-block:: text

   fail all: 60 % (at least 85), 18 of 30 caught (2 others proved equivalent, 3 set aside)
   pass control: 70 % (at least 70), 14 of 20 caught (2 others proved equivalent, 1 set aside)

None of that draw's mutants lies on the lines that 1.1 changes, and 1.0 gives the same figures,
so the gap is the 1.0 bench's. It stays open: the 1.0 bench is frozen with its release, and no
better test was written for these survivors in this release.

Release runs
------------

S12 ran ``make signoff`` in a fresh clone of commit 3d64408 with an empty build folder. It rebuilt
1.0 and the ECO, checked the rebuilt 1.0 DEF against the released digest, signed off both
configurations and ran the own scripts on both layouts, in 46.6 minutes. The ECO's final DEF
equals S11's. S13 and S14 then ran ``--release`` on the same build, one after the other.

.. code-block:: text

   build/flow/results/6_final.def: OK
   SIGNOFF PASS gridasm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS gridasm-nr_priority: 30 passed; not applicable: antenna, rebuilt, levels, faults
   S13: SIGNOFF PASS gridasm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   S14: SIGNOFF PASS gridasm-nr_priority: 30 passed; not applicable: antenna, rebuilt, levels, faults

CI from a clean clone of 3d64408 with an empty HOME passed in 14.1 minutes, with the 1.1 function
checks and the vector comparison in it.

Release 1.0 unchanged
---------------------

``make signoff`` checks the rebuilt 1.0 final DEF against ``runs/release_1_0.sha256``, the digest
of the DEF that the release runs S9 and S10 signed off. The check was seen to fail once, on the
1.1 DEF in place of the 1.0 one:

.. code-block:: text

   build/eco/nr_priority/flow/results/6_final.def: FAILED
   sha256sum: WARNING: 1 computed checksum did NOT match

What failed on the way
----------------------

* Copying whole fan-in cones, the first version of the cone search, gave 53 gates and a second
  copy of the core reset's test bypass fed straight from the ``rst_core_n`` port. Cutting the
  cones at proved-equal nets removed both.
* The first hold check read parasitics from the extractor without loading them into the timer,
  so every path was timed with ideal wires (setup slacks near +480 ps). The script now writes and
  reads the SPEF, as the flow's reports do.
* Fill came back empty (DPL-0050) because the fill masters were collected after the fillers had
  been removed.
* The new flops were first created with unescaped brackets, unlike every 1.0 register in the
  database; they now take the escaped form, and the sign-off comparison matched them by name.
* An inverter between two new gates had no placed neighbour in the first placement pass; new
  cells are now placed in rounds from their placed neighbours.
* The hold repair branch did not run in R25, since every touched endpoint met the margin. It was
  run once with a margin of 25 ps instead of 15: six hold buffers went ahead of the six new scan
  links, the second round met the margin (33.3 ps worst), and the route stayed clean.
* The plan joins the new flops to the clock net of the merge's other flops. That holds for
  ``nr_priority_held``; the two look-ahead bits sit with the queue entries in the context table, so
  they join the clock net of the entry bit beside them (bit 48) instead.
* Marking the ECO cells in the layout picture with the viewer's highlight did not show in an
  image written without a display, so the picture of 1.1 is drawn like 1.0's, unmarked.

Not done: the ECO's new AO32 was not resized, and no top-level route was tried on 1.1 any more
than on 1.0.

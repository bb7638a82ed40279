R23 and R24: the L die again
============================

We drew the die as the L once more, with the six corners of the outline as DIEAREA and the core
as the matching L inset by 1.08 um, on the current netlist and the frozen outline (259.2 x 162.0
um, notch corner at (129.6, 54.0)). The bounding box and every other setting stay as in R22.

Markers
-------

R23 repeats R6 with the feed pins on the notch faces, as the pin plan places them. Placement, the
clock tree and routing went through, and the router ended with 164 markers, all between an
``ifft_*`` pin and an obstruction:

.. list-table::
   :header-rows: 1

   * - Layer
     - Short
     - End of line
   * - M4 (``ifft_data``, west face)
     - 64
     - 64
   * - M5 (``ifft_valid``, ``ifft_ready``, ``ifft_tag``, south face)
     - 18
     - 18

Every feed pin has one of each. From the marker report:

.. code-block:: text

   violation type: Short
       srcs: net:ifft_data[63] obstruction:
       bbox = (129.5990, 55.0080) - (129.6010, 55.0320) on Layer M4
   violation type: Lef58SpacingEndOfLine
       srcs: net:ifft_data[63] obstruction:
       bbox = (129.6000, 54.9680) - (129.6000, 55.0720) on Layer M4
   violation type: Lef58SpacingEndOfLine
       srcs: net:ifft_valid obstruction:
       bbox = (130.5680, 54.0000) - (130.6720, 54.0000) on Layer M5

R6 had 8 further markers, which R23 does not show. R6 was made on the earlier netlist and
outline, and we did not look into them again.

Cause
-----

A polygon die is stored as its bounding box, and the database fills the rest of the box with
system obstructions on every layer, here one 129.6 x 108.0 um rectangle a layer over the whole
notch. The routing check and the sign-off check read it the same way, since the DEF's DIEAREA
builds it again. The feed pins end exactly on the notch faces, so each one touches that
obstruction (the short) and its line end faces it at no distance (the end of line).

Moving the pins in by the end-of-line spacing is not enough. The technology LEF sets
USEMINSPACING OBS OFF, so the obstruction is spaced by its real width, and the spacing table
asks 0.072 um of anything wider than 0.024 um on M4 and M5. We checked this on the floorplan
database alone with ``drt::check_drc`` over the notch corner, the feed pins moved in by the
amount given:

.. list-table::
   :header-rows: 1

   * - Pins moved in by
     - Markers
   * - 0 (on the faces)
     - 164, the same report as R23
   * - 0.024 um (end-of-line spacing)
     - 82 metal spacing, one a pin, e.g. ``ifft_data[63]`` at (129.576, 55.008) - (129.600, 55.032)
   * - 0.072 um (wide-metal spacing)
     - 0

The box die of R7 to R22 avoided the same rule only because its own notch obstruction starts
0.1 um past the faces.

Change
------

* The layout settings draw the die and the core as the L and name the pin inset,
  ``FEED_PIN_GAP`` = 0.072 um.
* The pin plan ends the feed pins that far short of the notch faces on an L die. Pins are still
  0.384 um long and on the same tracks. ``ifft_data[63]`` now spans x 129.144 to 129.528 on M4.
* The floorplan hook counted the outline's corners with a call that the router's binding lacks.
  It failed at once on the L, and now counts the list of points.
* The floorplan check expects the feed pins to end at the faces, less ``FEED_PIN_GAP`` on an L
  die. Its pin test failed with 82 findings on the placed DEF of R24 with the pins moved back
  onto the faces, and passes on R24 itself.

The box branch is unchanged, so ``OUTLINE_SHAPE`` = box still builds R22's layout.

Results
-------

R24 routed with no marker in any round of the router, from the floorplan to GDS in 3.5 minutes at 8
threads. A second build from the same inputs wrote the same final DEF. The floorplan check
passes on the floorplan (L outline, 54.4% of the L core at the start, every pin on its side) and
after placement (no cell, row or supply shape in the notch, 55.1% of the L).

Sign-off was run on R24 for the routing, drc and timing groups, and for placement:

.. code-block:: text

   PASS  slack        75 of 75 items passed
   PASS  routing      5 of 5 items passed
   PASS  drc          3 of 3 items passed
   PASS  placement    4 of 4 items passed
   SIGNOFF PARTIAL gridasm (not signed off)

The routing check's ``inside`` item found no signal wire or pin outside the die. Sign-off counts
the die and the core by their bounding boxes, so the die area goal and the recorded areas are
unchanged.

.. list-table::
   :header-rows: 1

   * - Figure
     - Box die (R22, recorded)
     - L die (R24)
   * - Router markers
     - 0
     - 0
   * - DRC markers
     - 0
     - 0
   * - Setup slack (ns)
     - 0.0, with latch borrow
     - 0.0, with latch borrow
   * - Hold slack (ns)
     - +0.0109
     - +0.0118
   * - Wire length (um)
     - 269,945
     - 272,955
   * - Cell area (um2)
     - 6,835.5
     - 6,806.7
   * - Die area (um2)
     - 41,990.4
     - 41,990.4

We adopt the L die. The outline, the die area and every figure that sign-off judges stay as they
were, and the DEF and GDS now carry the outline of the specification.

Not checked
-----------

* Only the groups named above were run on R24 here. The whole sign-off of the L die is run S7.
* The box figures are those recorded for R22. The box was not built again here.
* The DRC deck ran on 89 of the die's 442 windows, as usual.
* The feed pins now end 0.072 um inside the block, so the SoC's wires to them cross that strip
  of the outline. The abstract leaves the strip in front of each feed pin open. A top-level route
  into the pins was not tried.

r01: first netlist
==================

The first full RTL went through synthesis and placement at 889 ps with the flow's first settings
(LVT, RVT and SLVT, empty adder map, leaf clock gates inferred).

.. code-block:: text

   Chip area for module '\tmu': 12474.205580
   cells 78682, of which 8724 XNOR2x2_ASAP7_75t_R
   detailed place report_wns    wns max -373.09
   detailed place report_tns    tns max -96661.66

Unit syntheses placed the cause in ``tmu_bump`` (33,315 cells, -984 ps at RVT without wires) and
``tmu_env`` (25,931 cells, -608 ps). Each filter formed four 17 x 8 products a channel and added them
in one stage, and each multiply-add of about ten partial-product rows took 1.1 to 1.4 ns at SS.

Fix: both filters became exact two-pass lerps (row blend, then a blend of the row difference along t),
with the partial products compressed to a carry-save pair in one stage and added in the next. The
matrix and luminance products became Booth trees registered as carry-save pairs, and ``tmu_addr1``
was folded into one cycle so that ``tmu_bump`` gets five. The arithmetic is unchanged and still
bit-exact against the model.

.. list-table::
   :header-rows: 1

   * - unit
     - cells before
     - cells after
   * - ``tmu_bump``
     - 33,315
     - 22,615
   * - ``tmu_env``
     - 25,931
     - 18,825

Run r02 placed the new units at WNS -68.6 ps.

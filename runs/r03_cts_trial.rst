r03: first clock tree (trial)
=============================

A trial of the tree step ran on the netlist of r02 with the project's tree hooks (macro clock pins
moved onto the flops' leaf nets before the tree, the SDC read again after it). It was not a
converging run and was stopped after the tree and its repair.

.. code-block:: text

   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 12147 hold buffers.
   Took 1447 seconds: repair_timing -setup_margin 0 -hold_margin 10 -repair_tns 100 -verbose

Setup skew was 491 ps. The root-gate enable flops sit on the ungated branch, at the leaves (610 ps
of insertion), while their clock gates' pins sit near the root (146 ps), and the tree builder padded
the short branches with chains of BUFx24. Hold repair added 12,147 buffers (+9.2% area), many on the
SI hops of the scan chains. After repair setup was -84 ps (TNS -15.5 ns) and hold -42 ps at the fast
corner.

Next: balance the root gates against their enable flops, build the tree with a fixed buffer and the
M5 wire estimate, and check the SI hop lengths of the chains. The tree is not part of the CI flow.

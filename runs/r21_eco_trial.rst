r21: trial of the release 1.2 layout ECO on run r19's database
===============================================================

Run r21 tried the line-fetch ECO (``eco/flow/fetches_edit.tcl`` and the stages of
``eco/flow/fetches.mk``) by hand on the final database of run r19, in a scratch work folder, at 4 to 6
threads. It decided the structure of the stage. Its figures are those of the trial, not of a release.

Logic and equivalence
---------------------

Yosys mapped ``eco/flow/fetches_logic.v`` to 223 cells: 34 flops, 188 gates and one buffer. Joined to
the database, placed and scan-stitched (no routing yet), the design was compared by
``signoff run --only frozen,equiv`` with the patched RTL resynthesized by the flow::

    PASS  equiv        6 of 6 items passed, 141 s
            pass registers: 11233 of 11233 registers' next states proved equal to the synthesised netlist
    figures: cells_added=231 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=61

The frozen check failed only on its ``except`` entry for the removed fill, since it leaves fill cells
out and the entry matched nothing. The entry was dropped. The scan-shift check passed on the same
database, with chain 3 at 1,599 flops and chain 4 at 1,569.

Repair of the new nets
----------------------

The first placement gave -28.5 ps of setup at SS on placement estimates, from the counters' clear:
one ``NAND2x1`` drove 62 pins (56 fF, 686 ps slew). ``repair_design`` with every release net and cell
held (dont-touch) first repaired nothing, because the new nets had been held too. With them free it
put six buffers on that net, and the worst new path went to +44.1 ps at SS and +16.6 ps of hold at
FF. The counter reset was given its own buffer in the logic, so that 32 new loads do not hang on the
release's reset net, which repair may not touch.

The first scan join took a flop behind a ``u_bump`` clock gate, whose clock arrives about 88 ps
before the new leaf's, and the join missed hold by 35.9 ps. The join now looks only at flops on the
ungated tree, and the worst shift-path hold on a new flop became +51.3 ps at SS.

Route
-----

The incremental detailed route stopped after 8 minutes with DRT-1231 on
``u_l2.route[2][2]/SE`` (net ``scan_enable_108``, whose wires were not touched). The retry that routes
such a net again failed on a name-escaping error in the script, which was then fixed. Run r20's
leaf-clock split met the same pin on the same database and routed through on the retry. The route of
the trial was not repeated, because the machine holds one router at a time and runs r20 and r22 were
routing. The release's ECO passes and the final stages were run in the new flow variant on r19's
unchanged database, and gave a final database byte-equal to r19's.

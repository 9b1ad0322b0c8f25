r23: the ECO stages again on r22's release 1.1 database
=======================================================

Run r23 is ``make signoff SIGNOFF_JOBS=12 SIGNOFF_ECO_ARGS=--record`` in run r22's checkout, brought
to commit 0045b7a, from 08:25. Release 1.1's stages were up to date by their content stamps and were
not redone. The target ran release 1.1's checks beside the ECO's stages.

Release 1.1
-----------

::

    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS tmu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    VIEWS PASS
    own checks: all passed

The own power check now reads the flow's SPEF (commits 99e5129 and 773299e). On r22's final database,
which is byte-equal to r19's, it gives 35.09 mW of standard cells at full load (10.52 mW clock
network, 0.153 mW leakage) and 1.90 mW idle (1.42 mW clock network, 0.217 mW leakage), an idle ratio
of 5.43%. The old extraction gave 31.15 and 1.68 mW (5.39%) on the same database. Only switching
power moved.

ECO route
---------

The edit placed the same 225 cells, and the first router call stopped on the same pin,
``u_l2.route[2][2]/SE``. This time every net of the edit lost its wires before the second call::

    [INFO DRT-0199]   Number of violations = 1953.
    [INFO DRT-0199]   Number of violations = 921.
    [INFO DRT-0199]   Number of violations = 894.
    ...
    [INFO DRT-0199]   Number of violations = 720.      (every later iteration)
    [INFO FLW-1022] round 1: 720 markers, 451 nets named in them routed again
    [INFO DRT-0199]   Number of violations = 2487.
    [INFO DRT-0199]   Number of violations = 803.
    [ERROR DRT-1231] Pin u_bump.column_env_s\[15\]$_DFFE_PP_/D does not have access point

The 720 markers are the same as r22's, by kind and count, so they do not come from wires kept by a
stopped call. Among them 363 lie between a new net and a release net, 211 between two release nets,
51 between two new nets and 95 on one net. They sit on M2 (345), M3 (187) and M4 (144). In one row of
them the chain link out of ``u_l2.fill_slot[4]`` (``_001725_``, routed again because the two event
flops join the chain after it) runs along an M2 track at y 113.08 um from x 43.8 to 59.8 um, through
kept wires of ``_001328_`` and ``_010420_``. The router does not appear to move kept wires, while the
incremental global route sent the changed nets through full tracks. That was read from the report
and not tested.

At 09:10 the first marker round was in its second call, after the stop on
``u_bump.column_env_s[15]/D``. The run was still going when this record was written, and a stop of
the session ends it, so its outcome is not recorded. The ECO database, its sign-off run, views and own
checks were not reached.

Next steps, not tried: route every net of the design again from its guides (about as long as the
first detailed route, 49 minutes); or choose scan joins and taps whose nets are short, so that fewer
release nets are rerouted (the chain link above crosses 16 um of a full M2 row), and give the changed
nets guides from a global route that sees the kept wires.

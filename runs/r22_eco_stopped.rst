r22: clean build of both releases, stopped in the ECO route
===========================================================

Run r22 is ``make signoff SIGNOFF_JOBS=12 SIGNOFF_ECO_ARGS=--record`` on a clean clone of commit
9b5fb8c, with an empty ``build/`` and the pinned thread counts (8, and 14 for detailed routing). It
was to build release 1.1 and then the release 1.2 ECO on its final database, and check both.

Release 1.1 part
----------------

Every stage up to the final database ran as in run r20, from 05:28 to 07:49. The leaf-clock split
was dropped again after DRT-1231 on ``u_l2.route[2][2]/SE`` and five markers. The placed, tree,
routed, ECO and final databases are byte-equal to r20's (and so to r19's); the global-route database
differs in bytes, as before.

ECO route
---------

The ECO edit placed its 225 cells exactly as in the trial (run r21): 302 fill cells under them, 10.01
um the farthest from a target, six repair buffers, 61 release nets and 191 new nets to route. The
first call of the detailed router stopped in its first iteration with DRT-1231 on the same pin,
``u_l2.route[2][2]/SE``. The retry routed ``scan_enable_108`` again and called the router once more::

    Completing 10% with 720 violations.
    ...
    [INFO DRT-0199]   Number of violations = 1953.
    [INFO DRT-0199]   Number of violations = 720.      (every later iteration)
    [INFO FLW-1022] round 1: 720 markers, 451 nets named in them routed again
    [INFO DRT-0199]   Number of violations = 2487.
    [INFO DRT-0199]   Number of violations = 803.
    [ERROR DRT-1231] Pin u_bump.column_env_s\[15\]$_DFFE_PP_/D does not have access point

The 720 markers were there from the start of the second call, and no iteration changed them: 359
shorts, 246 end-of-line keep-outs, 45 end-of-line spacings, 44 metal spacings, 19 cut-spacing and 7
cut shorts, most between new nets (``eco_fetch_read_24`` in 33 of them) and release nets. The first
reading was that the first call had stopped part-way and kept its wires, and that the second call took
those nets as routed. Commit 0045b7a therefore makes every net of the edit lose its wires again after
such a stop, and lets ``make signoff`` check release 1.1 even when the ECO fails (in r22 the ECO's
stages were prerequisites of the whole target). Run r23 disproved the reading: with every net of the
edit routed afresh, the second call ended with the same 720 markers.

The run was stopped at 08:24, during the second call of the first marker round, rather than left to
its two remaining rounds. The ECO stages were then run again in the same checkout, brought to
0045b7a, from r22's release 1.1 database: run r23.

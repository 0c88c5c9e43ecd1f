==================================
Run 12: Detailed Route to the End
==================================

1. Run
======

Run 12 is run 11's flow (``runs/11_fence_release.rst``) rebuilt from a clean
checkout of commit 6f8c53f with an empty build folder, by
``make signoff FLOW_THREADS=12 SIGNOFF_ARGS=--record``. While detailed
routing ran, the checkout was brought to commit 74acfcf, whose only flow
change is the clock-leaf step of the timing ECO (``flow/eco_timing.tcl``),
so that the ECO steps after routing ran with it. Up to global route, run 12
gave run 11's figures exactly.

2. Detailed Route
=================

The router ran uncapped on 12 threads. Its violations fell at every
iteration, as the table shows. From the fourth iteration on, the router
works on guide tiles, and a few workers held it on one thread for most of
the iteration: the fourth took 64 minutes of processor time in 50 minutes.

========= ============ ========= =============
Iteration Violations   Time      Peak memory
========= ============ ========= =============
0         30,138       34 min    35.7 GB
1         5,359        59 min    40.0 GB
2         3,795        46 min    40.0 GB
3         96           28 min    40.0 GB
4         33           50 min    40.0 GB
5         28           41 min    40.0 GB
========= ============ ========= =============

The first pass left a third of run 10's violations (82,982) and fewer than
run 08's (38,252). Its breakdown follows.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 30138.
   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5
   CutSpcTbl            0      0      0      0      0    467      0    327      0
   EOL                  0      0   1629      0    357      0    189      0     19
   Metal Spacing       87      0    780      0   2237      0   1040      0    174
   Recheck             23      0   3605      0   2374      0    524      0     70
   Short                0      1   2968    137    808     21    664     21    155
   eolKeepOut           0      0   9057      0   1252      0    905      0     84

3. Clock Tree
=============

The tree of run 12 holds 632 clock gates, 3,122 BUFx24 tree buffers, 4
BUFx16f and 12 macro buffers for 12,929 flops, and the balancing hook adds
3,244 BUFx2 delay buffers. Of these, 152 sit over 50 um from their driver
(at most 136.6 um). Each delay sits at the clock gate or leaf buffer that it
delays, so the long wire to it stays on the upper tree buffer and not on a
BUFx2.

A timing run on the clock-tree database with TT views and placement
estimates found 7 registers over the 60 ps clock slew limit, all in
decode-queue slots 0 and 20, whose registers lie up to 92 um from their leaf
buffer (81.8 ps at TT, 86.0 ps at SS). The timing ECO now gives such leaves
a trunk buffer beside the driver and a buffer at the centre of each group of
far registers, chosen on extracted wires at SS against 52 ps. On the same
estimate that took the worst register slew to 51.1 ps at SS with 18
buffers. It has not run on the routed database.

4. Not Finished
===============

Detailed routing was stopped at 70% of its sixth iteration (27 violations),
because it would not end within the session and its memory was needed for
the first router pass of run 13. The timing ECO, finish, GDS and sign-off of
run 12 therefore did not run, and no routed slack, clock figure by corner or
power figure exists for it. The router writes no database until it ends, so
the route is lost. The locations of the last violations were not read. A
route that takes longer than a session must be capped with
``FLOW_ROUTE_ITERATIONS``, so that it writes its database, and then resumed
from that database.

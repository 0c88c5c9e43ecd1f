=================================================
Run 18: ECO A and ECO A+B on Run 17's Routed Base
=================================================

1. Run
======

Run 18 makes the two functional ECOs of the specification on run 17's
final database (``runs/17_checker.rst``), in run 17's checkout at commit
27575cd, whose ECO scripts and patches are those of the main line. The
commands were ``make eco_a ECO_THREADS=8`` (16:20 to 17:01) and then
``make eco_ab ECO_THREADS=8`` (17:01 to 18:12), nothing else routing
beside them. Each revision's stages are those of ``flow/eco.mk``: synthesis
of the patched RTL with the base's script, the comparison with the starting
database (``flow/eco/compare.py``), the edit, the repair of the new cells'
nets, the held-net route, the release, and the repair after the router
checker with the two checks of run 17, then fill, finish and GDS.

2. ECO A
========

The compare stage found two new cells in ``u_stream_ctrl`` and no flop.
Lines of ``eco_2_compare.log`` and of the later stages' logs:

.. code-block:: text

   compare: patch 1, 2 cells added, 0 nets matched by function, 0 of them refused
   compare: the patched start agrees with the new netlist at all 36273 endpoints
   compare: 0 endpoints changed, 2 cells added (0 flops), 0 removed
   eco edit: 2 cells added, 0 moved, 0 removed, 0 renamed, 4 nets to route
   eco repair: after, 0 cells added, 0 cells of the start given their masters back
   eco route: 2 changed cells; 26 routed nets over them lose their wiring
   eco route: 30 nets without wires routed globally
   eco route: 0 nets without wires after detailed routing
   eco release: 73147 held nets released

The two cells are ``u_stream_ctrl/eco_a_cell1`` (INVx1) and
``u_stream_ctrl/eco_a_cell3`` (OR2x2). The repair found no setup or hold
miss among the endpoints that the new nets reach (worst setup +97.3 ps,
hold +18.6 ps, on the flow's estimates). The held-net router went from 119
violations to 27, 11 and 0 in four passes.

The repair after the router checker then read, in the markers that both
checks report:

====== ======= ==========================================================
Check  Markers What
====== ======= ==========================================================
1.1    7       2 corner spacing on M2, 1 on M3, 3 end-of-line keep-out
               and 1 end-of-line spacing on M4; 8 nets routed again
1.2    1       corner spacing on M2 between u_stream_ctrl/net12329 and
               net11031
1.3    1       corner spacing on M2 between held_set1[2] and net11031
1.4    1       corner spacing on M2 between held_set1[2] and
               u_stream_ctrl/_0880_
1.5    0
====== ======= ==========================================================

From 1.2 to 1.4 the one marker moved: each routing of its two nets cleared
it and made a corner spacing between one of them and a held wire next to
it, 2.8 um and then 5.7 um from the marker before, so the repair took it
as new each time and never widened it. It ended at check 1.5. A repair that counts a marker as found
again when one of its nets was routed again for the previous check's
marker was written and tried on the checker's sample reports, but not put
into the flow, because the route converged without it and it would change
the base's repair, which converged on run 17 with the present rule.

``make eco_a-checks`` on the final database: "scan_shift: PASS 40 chains,
12929 flops, 426 shift cycles" and "check_flops: PASS 0 new flops".

3. ECO A+B
==========

.. code-block:: text

   compare: patch 1, 30 cells added, 2 nets matched by function, 2 of them refused
   compare: patch 2, 36 cells added, 2 nets matched by function, 1 of them refused
   compare: patch 3, 38 cells added, 1 nets matched by function, 0 of them refused
   compare: the patched start agrees with the new netlist at all 36277 endpoints
   compare: 2 endpoints changed, 38 cells added (2 flops), 6 removed
   eco edit: 38 cells added, 0 moved, 6 removed, 16 renamed, 102 nets to route
   eco repair: 77913 cells held, 38 new cells, 498 cells and 100 nets free
   eco repair: after, 6 cells added, 0 cells of the start given their masters back
   eco route: 51 changed cells; 483 routed nets over them lose their wiring
   eco route: 589 nets without wires routed globally
   eco route: 0 nets without wires after detailed routing
   eco release: 72626 held nets released

The repair read a worst setup slack of -51.6 ps on the flow's estimates
before it, and -2.7 ps after it: it buffered 3 nets over their slew limit
(6 buffers), and ``repair_timing`` could not mend the 6 setup endpoints
left, all at clock-gate enables of ``u_xbar_slice0``
(``u_skid_gate0/u_icg/ENA``), with only the new cells and their neighbours
free. Hold was +14.7 ps. A timing run on the final database with its own
SPEF and the flow's SDC (a one-off probe at the slow corner, without the
sign-off's derates) read +3.6 ps setup. The sign-off's figure is in
section 4.

The held-net router went from 3,205 violations to 672, 309, 28, 6, 5, 5
and 0 in eight passes (17:05 to 17:17, 19.4 GB). The repair after the
router checker read 83 markers in check 1.1 (34 corner spacing on M2 to
M5, 39 end-of-line keep-out, 5 end-of-line spacing, 1 short on M2; 87
nets routed again), then 30, 9, 3, 5, and 0 at the final check (17:19 to
18:08, about 9 minutes a pass).

4. Sign-off
===========

To be written when the sign-off runs end.

=================================================
Run 18: ECO A and ECO A+B on Run 17's Routed Base
=================================================

1. Run
======

Run 18 makes the two functional ECOs of the specification on run 17's
final database (``runs/17_checker.rst``), in run 17's checkout at commit
27575cd, whose ECO scripts and patches were those of the main line until
commit 42d87b6 (section 5). The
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
as new each time and never widened it. It ended at check 1.5.

A repair that counts a marker as found again when one of its nets was
routed again for the previous check's marker was written and tried on the
checker's sample reports, but not put into the flow. Run 17's base repair
shows why: a reading of its checker reports (a one-off script over
``5_8_drc_check_*.rpt``) finds that nearly every marker after the first
check of a cycle lay at a new place and shared a net with a marker of the
check before: 43 of the 45 markers of check 1.2, 35 of 39 at 1.3, 18 of
18 at 1.4, 4 of 4 at 1.5, 2 of 2 at the cycle's last check, and the one
marker of each of checks 2.2 to 2.5. The rule would thus have widened
almost every marker of that repair to its neighbours' nets by the third
check, the step that made more markers than it cleared in run 17's first
attempt (``runs/17_checker.rst``, section 2). With the present rule each
marker's own nets are routed again at each check, and that repair
converged.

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

Both revisions were judged from run 17's checkout with the sign-off
command alone on the machine, each with ``--record`` (figures in
``runs/signoff.csv``):

.. code-block:: text

   signoff run signoff/uop_cache_eco_a.toml -D work=build/eco_a/flow -D base=build/flow --record
   SIGNOFF PASS uop_cache_eco_a: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

   signoff run signoff/uop_cache_eco_ab.toml -D work=build/eco_ab/flow -D eco_a=build/eco_a/flow --record
   SIGNOFF FAIL uop_cache_eco_ab (not signed off): 28 passed; failed: electrical; not applicable: antenna, rebuilt, levels, faults, record

ECO A ran from 18:14 to 18:39 and ECO A+B from 18:39 to 19:00. Figures
from each report:

============================== ================ ================
Figure                         ECO A            ECO A+B
============================== ================ ================
Setup, func, SS / TT / FF (ps) +9.8 / +185.0 /  +3.6 / +184.3 /
                               +263.0           +260.9
Hold, func, SS / TT / FF (ps)  +10.6 / +11.0 /  +10.3 / +11.1 /
                               +5.2             +3.9
Port registers from the mean   31.6 ps          30.8 ps
Clock slew at TT               48.2 ps          47.4 ps
Power at TT (estimate)         74.7 mW          74.3 mW
Static IR drop                 1.91%            1.91%
Frozen: clock tree, pins,      0 changes each   0 changes each
outline, placement
cells_added + cells_moved      2 + 0            60 + 0 (at most 300)
Cells removed                  0                22
Routing, DRC, LVS              pass             pass
Equivalence with its RTL       pass             pass
Pins over the slew limit       0                43 at SS, 35 at TT
                                                and FF (worst 0.405 ns)
============================== ================ ================

The sign-off counts a renamed register as one cell removed and one added:
ECO A+B's 60 added and 22 removed are the compare stage's 44 added cells
(38 of the patch, 6 of its repair) and 6 removed cells, each with the 16
renamed registers. ECO A+B's own checks (``make eco_ab-checks``) passed:
"scan_shift: PASS 40 chains, 12931 flops, 427 shift cycles" and
"check_flops: PASS 2 new flops" (``u_rp_if/store_bypass`` on
``clknet_leaf_186_core_clk_regs``, chain 14 of 327 flops;
``u_cracker/crk_overflow_store`` on ``clknet_leaf_102_core_clk_regs``,
chain 28 of 327 flops).

5. The Slew Miss of ECO A+B
===========================

Every pin over the limit is a load of one net, ``net12991``, the scan
enable of 52 flops in ``u_line_builder`` and ``u_valid_array``, driven by
the BUFx5 ``place12992``. The compare stage joins each new flop to the
scan enable of the chain flop next to it, so ``u_rp_if/store_bypass``
became its 53rd load. The edit takes the wiring off every touched net, and
the held-net route laid the whole net again. The repair stage had found
it within the limit on wires estimated from placement, and the release
after each checker pass read "43 pins over their slew limit" on extracted
wires (checks 1.2 to 1.5), which no stage of the revision then acted on.

The fix (commit 42d87b6) adds a stage to each ECO revision after the
checker repair: extraction, then ``flow/eco/repair_routed.tcl``, which
takes the pins over their slew or capacitance limit from the timer's own
report, frees only their nets and cells with the holds of the repair
stage, buffers them with ``repair_design``, gives any resized cell of the
database its master back, and hands the new cells' nets to the timing
ECO's held-net route and release, after which the checker repair runs
once more. On a copy of ECO A+B's final routed database, beside the clean
checkout's detailed route, the new script read:

.. code-block:: text

   eco repair routed: 43 pins over their slew limit, 0 over their capacitance limit
   eco repair routed: 1 nets over a limit: net12991
   eco repair routed: 53 cells free
   eco repair routed: 1 cells added, 0 cells given their masters back, 2 nets to route

The route, release and second checker repair of that stage have not run
on this block yet: the held-net router needs about 20 GB, and the clean
checkout's detailed route held 38 GB of the machine's 47 for the rest of
the session. Whether one buffer brings every load under 0.32 ns on routed
wires is therefore not known; the stage's own timing after the release
prints the count again.

6. Views
========

``make views`` with ``VIEWS_RESULTS`` set to each revision's results and
``VIEWS_DIR`` under the build cache (19:10 to 19:25, one thread each,
beside the clean checkout's detailed route) wrote the GDS, LEF abstract,
netlist, SPEF, Liberty at the slow and fast corners each in a session of
its own, and the SDC of both modes, and ended for both revisions with
"layout views pass" (1,806 of 1,806 ports in the LEF, 303.966 x 194.130
um, as the base's) and "netlist and timing views pass" (each Liberty
model times 1,588 of 1,804 ports). The median clock-to-output read 693.1
ps slow and 423.0 ps fast for ECO A, and 693.4 and 423.4 ps for ECO A+B
(base: 693.0 and 423.0). ECO A+B's views are those of a revision that is
not signed off.

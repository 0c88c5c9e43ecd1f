==========================================================
Run 15: Rebuild and the Repair After the Router Checker
==========================================================

1. Run
======

The build machine was replaced again, and its build folders were lost with
it, run 14's routed and final databases among them. Run 15 rebuilds the
block from an empty build folder at commit 108b393 with
``make final FLOW_THREADS=12``, from synthesis on. Its stages up to the
routed database are those of run 14, so the run also shows whether they
repeat at a fixed thread count.

They do. Global route ended at 16:05, an hour after the start, with
1,032,732 um of global wire at 21.88% usage and no overflow, 388 hold
buffers, 71,002 cells, and the resizer's last figures +10.46 ps setup and
+15.0 ps hold: run 13's and run 14's figures exactly. This machine ran the
clock-tree stage in 953 s (run 14: 1,486 s) and global route in 1,300 s.
Detailed routing started at 16:05. Its passes repeated run 14's counts,
as far as they had run when this record was last written:

========= ============ ============
Pass      Violations   Ended
========= ============ ============
0         29,403       16:53
1         5,056        18:10
2         3,745        19:08
3         232          19:46
4         40           20:03
========= ============ ============

Pass 0 took 47 minutes against run 14's 63.5, and the others about as
long as run 14's. The working session ended in pass 5, at 70% of the block
with 22 violations, and the stop ended the router; the snapshots of
passes 0 to 4 were kept. Section 5 gives how the route was resumed.

2. The Router Checker on gcd
============================

Run 14's second rerun left 94 routing markers in the sign-off (49 corner
spacing, 33 end-of-line keep-out, 9 end-of-line spacing, 3 metal spacing)
where the router's last pass of every timing round read 0. The sign-off's
routing check runs the router's checker afresh on the database, with fixed
wires included ('signoff help layout', section routing). The checker is
``drt::check_drc`` in OpenROAD. Run 14's databases were lost, so the cause
was sought on the platform's gcd design (ORFS ``designs/asap7/gcd``, stock
flow to ``5_2_route.odb`` on 3 threads), with the project's held-net procedures
of ``flow/eco/reroute.tcl``.

- ``5_2_route.odb``, whose router's last pass read 0: 5 markers, an M2
  corner spacing between ``_126_`` and ``_128_``, and an M3 metal spacing
  and 3 M3 end-of-line keep-out markers on ``net124`` alone.
- Every third routed signal net (141 of 431 routed nets) routed again with
  the 290 others held as fixed special wiring: the router read 30, 13, 7
  and 0 violations, and the checker on the held database 0 markers.
- The same database after release: 5 markers. ``net124``'s 4 are as
  before; a new M2 corner spacing lies between ``net103`` (held) and
  ``net108`` (routed again); ``_126_``/``_128_`` is gone (``_128_`` was
  routed again).
- The 3 nets of these markers routed again with the others held (router:
  0), then released: 0 markers.

Two findings follow.

- The router does not judge every rule between a fixed shape and a wire of
  its own. While a net is held, its wires are fixed, the checker passes a
  pair of fixed shapes without a look, and the corner spacing between the
  held ``net103`` and the new ``net108`` was not flagged. After release
  both are regular wires and the checker finds it. The ECO stages of this
  project hold every routed net, so each of their routes can leave such
  markers, in the number of the nets that they route: run 14's first
  timing round routed 735 nets again.
- The stock route, which the router ended at 0, gives the checker 5
  markers on the written database. All 5 lie within 30 nm of an edge of
  the checker's tiles, which are 7 global-route cells (3.99 um) wide, and
  the sign-off's routing check leaves out such false markers ('signoff
  help layout'), so they are probably not real. Routing their nets again
  cleared them all the same. The ``net103``/``net108`` marker lies 0.6 um
  from the nearest tile edge.

The checker and a detailed route must run in sessions of their own: a
route started in the session that had run the checker went from 0 to 2,805
violations and crashed.

3. Repair
=========

``make route`` now keeps the timing rounds' result as ``5_7_timing.odb``
and writes ``5_route.odb`` from it through a repair of its own stamp
(commit 27f81ff). Each pass (``FLOW_DRC_PASSES``, 1 to 3):

- ``flow/drc_check.tcl`` runs the checker on ``5_route.odb`` and lists the
  signal nets of its markers (routed, not a clock, not special) in
  ``5_8_drc_nets.txt``. A marker with no such net is named in the log. A
  report line of no known form stops the stage.
- ``flow/drc_route.tcl`` removes those nets' wiring and the fill, and routes
  them with every other net held, as the timing rounds do.
- ``flow/eco_timing_release.tcl``, as after a timing round, releases the
  held nets, fills, writes
  ``5_route.odb`` and reports timing on extracted wires.

A marker that the previous check found at the same place (type, layer and
box) is left, since routing its nets again did not clear it, so a false
marker at a tile edge costs one pass and no more. An empty list ends the
passes, and a last check writes
``5_8_drc_check_final.rpt``. The ECO revisions run the same passes after
their release. On gcd, through ORFS's ``run`` target with these scripts,
the first check read 5 markers on ``5_route.odb``, the route of their 3
nets ended at 0, and the second check read 0. CI reads three sample
reports (``make script-tests``); the one with an unknown line must stop
the reader, and does.

A read-through of the new stages found five faults, all fixed before the
stage first ran on this block: the last check's report was written only
when all three passes ran, a failed pass left ``5_route.odb`` newer than its
inputs, the report reader sat in the file whose digest keys the timing
rounds (an edit to it would have restarted them), three database copies
were not atomic, and the repair's route ignored the caps on router passes
and the ECO revisions' free-memory check. Each pass's check now also writes
``5_8_drc_check_final.rpt``, a failed pass deletes ``5_route.odb``, the
reader is ``flow/drc_report.tcl``, copies go through a temporary file, and
the route reads the same settings as the ECO routes. The gcd loop was run
again after these changes: 5 markers, 3 nets routed again, then 0 in the
second check, whose report became the final one.

The repair routes with every other net held, which is the condition that
leaves such markers, so a pass can leave new ones beside held nets, and a
marker whose only signal net is a clock net (held, since routing it again
would move its flops' insertion delay) is never repaired. Markers left after
the last pass do not stop the flow; the sign-off judges them.

The rerouted nets can move timing after the last timing round has passed.
The repair is therefore followed by a timing check on extracted wires
(``flow/eco_timing.tcl`` with the rounds' margins). A miss gets a timing
round and a second repair, up to three times (``FLOW_DRC_CYCLES``), and a
miss after the last repair is left to the sign-off. The order of the
stages in each case was tried with stand-in commands.

Not yet run on this block. Each pass costs a checker run, a held-net route
and an extraction.

4. Resumable Timing Rounds
==========================

The four timing rounds took about 3.5 hours in run 14's second rerun, and a
stop in one of them started them all again from fill. The recipe now saves
the database after the macro clock ECO and after each round under
``eco_rounds/``, keyed to the digest of the stage's scripts and of the
routed database, and a recipe stopped between rounds starts after the last
saved one (commit 1ccfa09). It was tried with stand-in commands for
the ORFS stages: a stop in the first round's release, then a rerun that
resumed after the macro clock ECO and ran rounds 1 to 3, the third finding
every margin met.

5. Resumed Route
================

A router pass over a routed database of this block routes every net of
each region again (run 14's record, section 9), so resuming the router from
pass 4's snapshot would start far worse than the snapshot's 40 violations.
A resumed leg of ``flow/droute.tcl`` therefore no longer calls the router
(commit 9e2a0b4): it loads the newest snapshot, fails on antenna violations
or unrouted nets, and writes the snapshot as ``5_2_route.odb``, with the
router's report of that pass as the stage's DRC report. Its markers go to
the route stage's repair after the router checker, which routes their
signal nets again with every other net held, after the timing rounds.

Run 15's second leg, started at 21:17 with ``make final FLOW_THREADS=12``
from the same checkout at commit 9e2a0b4, read:

.. code-block:: text

   Detailed route resumed from .../drt_snapshots/leg1/drt_iter4.odb (pass 4, 40 router markers): written as the route without another router pass; the markers go to the checker repair
   [INFO ANT-0002] Found 0 net violations.
   [INFO ANT-0001] Found 0 pin violations.
   Design area 28504 um^2 49% utilization.

Pass 4's 40 markers are 19 metal spacing, 9 end-of-line keep-out, 5
shorts, 4 cut spacing and 3 end-of-line spacing. All but two lie in the
valid array, between signal nets and the row clock nets of rows 6, 7 and
20 or VSS; the other two are ``rp_addr[5]`` and ``rp_rdata[24]`` against
``rp_clk`` on M5 at the south edge. Each marker has a signal net that the
repair can route again. The route therefore differs from run 14's, whose
router ran passes 5 to 16 to 0 violations in the same leg.


6. Timing Rounds, First Attempt
===============================

The rounds started at 21:19 on the resumed route and saved rounds 1 to 3
by 22:53. Figures from each round's logs (slack in ps on the extraction
read at the start of the round; slew misses are pins over 0.32 ns):

===== ============= ========= =========== ============ ==================================
Round Setup, hold   Slew      Clock slew  Cells, nets  Router violations by pass
===== ============= ========= =========== ============ ==================================
1     +13.8, -16.9  203       120.4 ps    99, 173      3,696  648  337  36  17  17  0
2     +12.0, -12.2  66        52.1 ps     40, 71       1,244  176  67  7  7  0
3     +9.5, +5.6    54        52.2 ps     1, 2         70  6  3  3  0
4     +9.5, +5.5    52        52.2 ps     0, 0         none: the stage stopped
===== ============= ========= =========== ============ ==================================

Setup and hold met their 5 ps margins from round 3 on. Two things kept the
rounds going:

- The 52 slew misses all lie on one net, ``u_decode_queue/_2659_``, with
  85 loads. Round 1 had replaced the inverter on a tie cell that drove it
  by a single ``TIEHIx1``, which reads 0.41 ns at the far loads at SS. The
  resizer does not repair a constant net.
- The leaf ``clknet_leaf_188_core_clk_regs`` read 52.2 ps at SS against
  the stage's target of 52 ps, with every register within reach of its
  driver, so the stage could not split it. The limit of 60 ps holds at
  TT.

Round 4 changed no cell and still wrote a database, and its route of no
nets stopped with DRT-0626 (no guides), which stopped the make. Commit
a842dfb gives each load of a replaced constant cell a tie cell of its
own, as the platform flow's tie repair does at floorplan, and ends the
rounds when a round changes nothing. Both scripts are inputs of the
rounds' key, so the rounds started again from fill at 23:00.

7. Timing Rounds, Second Attempt
================================

Started at 23:00 from fill on the same resumed route, with commit a842dfb;
rounds ended at 00:41. Same columns as section 6:

===== ============= ========= =========== ============ ==================================
Round Setup, hold   Slew      Clock slew  Cells, nets  Router violations by pass
===== ============= ========= =========== ============ ==================================
1     +13.8, -16.9  203       120.4 ps    183, 257     4,249  807  489  48  17  16  16  0
2     +9.7, -11.2   31        52.1 ps     45, 81       1,236  183  74  2  2  0
3     +9.4, +3.0    2         52.2 ps     3, 6         236  53  18  2  2  0
4     +9.8, +5.4    0         52.2 ps     0, 0         none: nothing changed
===== ============= ========= =========== ============ ==================================

Round 1 replaced the constant net's inverter by 85 ``TIEHIx1`` cells, one
at each load of ``u_decode_queue/_2659_``, and the line builder's by one.
Its slew repair left 31 pins over the limit on the wires of its new
buffers (the worst 0.53 ns at ``u_refill_pipe/refill_out[245]``), which
rounds 2 and 3 mended. Round 4 found setup and hold within their 5 ps
margins and no slew miss, and only the leaf
``clknet_leaf_188_core_clk_regs`` at 52.2 ps at SS over the stage's 52 ps
target, which the stage cannot split; it wrote no database, and the rounds
ended. The extraction after round 3's release read +9.8 ps setup and
+5.4 ps hold.

8. The Checker on the Resumed Route
===================================

The first check of the repair found 970 markers (202 end-of-line
keep-out on M2, 257 on M3, 108 on M4; 130 corner spacing; 112 metal
spacing; 83 end-of-line spacing; 35 minimum width; 5 shorts; 4 cut
spacing) on 477 signal nets, and 60 markers without a signal net. The same
checker on ``5_2_route.odb``, the router's snapshot after pass 4, found
820 markers where the router had counted 40 for that pass:

.. code-block:: text

   532 Lef58EolKeepOut
   103 Metal Spacing
    78 Corner Spacing
    62 Lef58SpacingEndOfLine
    36 Min Width
     5 Short
     4 Lef58CutSpacingTable

So most of the markers were in the snapshot before any timing round, and
the snapshot of an unfinished route is not as clean as the router's count
of its pass says. Why the two counts differ was not found: whether the
snapshot loses shapes that the router holds, or the router leaves rules
to its later passes, was not tested. Of the 820, 61 lie on clock nets or
VSS alone (41 end-of-line keep-out, 11 metal spacing, 5 end-of-line
spacing, 3 corner spacing, 1 minimum width), which the repair, as it
stood, could not clear, because it routed only signal nets. From commit
dcc6b9f a marker on clock nets alone has its clock nets routed again,
and the repair was started again from the rounds' database at 01:10.

9. Repair After the Checker, First Cycle
========================================

The repair started again at 01:10 (commit dcc6b9f). Counts from the
stage's logs (``5_8_drc_check_*``, ``5_9_drc_route_*``,
``5_9_drc_release_*``); "seen" counts markers found at the same place by
the previous check, which the stage leaves:

====== ========= ====== ============= ======================================= ================
Pass   Markers   Seen   Nets routed   Router violations by pass               After release
====== ========= ====== ============= ======================================= ================
1.1    970       --     495 (60 for   4,041  709  413  11  3  3  0             +10.2, +5.1 ps,
                        clock-only                                             0 slew misses
                        markers)
1.2    328       176    134           1,779  333  226  10  6  6  0             +10.2, +3.8 ps,
                                                                               27 slew misses
1.3    254       192    56            929  200  122  12  4  4  0               +8.7, +3.6 ps,
                                                                               26 slew misses
====== ========= ====== ============= ======================================= ================

Each route pass took about 30 minutes at 12 threads, a third of it in the
router's first pass over the freed nets. The markers fall from 970 to 254,
but 192 of the 254 lay at the same place in the previous check after
their nets had been routed again, and the stage leaves such markers. The
last check of the cycle read 240 markers, 196 of them seen before. Of the
240, 193 have an edge of their box within 50 nm of a multiple of 3.99 um
(the checker's tiles of 7 global-route cells of 0.57 um) in x or y, where
about one in ten would by chance: most of what remains lies at the tile
edges where gcd's false markers lay, and which the sign-off's routing check
leaves out ('signoff help layout', section routing). The other 47 are 26
end-of-line keep-out (12 on M3), 15 corner spacing (11 on M2), 6
end-of-line spacing and 1 metal spacing. The tile-edge test is this
record's own reading of the report, written for it in Python and not
part of the flow. The slack and
slew figures after each release are the release's own timing, whose new
wires are not extracted; the timing check on extracted wires follows the
last check.

The timing check on extracted wires after the first cycle read +8.7 ps
setup, +3.6 ps hold (under the 5 ps margin) and 26 pins over the slew
limit, and its round changed 4 cells and 8 nets; the second cycle followed.
When this record was last written (03:00), no final database or sign-off
of run 15 existed.

================================================
Run 16: Rebuild in One Leg on a Replaced Machine
================================================

1. Run
======

The build machine was replaced again and run 15's build folder was lost
with it, the resumed route, its timing rounds and its repair cycles among
them. Run 16 rebuilds the block from an empty build folder at commit
5a2d4aa with ``make final FLOW_THREADS=12``, started at 03:25. Its stages
up to the routed database are those of runs 14 and 15, and this time the
router runs to its end in one leg, the base that run 15's record asked for.

The stages repeated run 15's figures at the same thread count. Global route
ended at 03:55 with 1,032,732 um of global wire, 388 hold buffers and
71,002 cells, and the router's first pass read 29,403 violations, as in
runs 14 and 15. This machine ran the stages 1.7 to 2 times as fast as run 15's. Elapsed
times from the stages' logs:

============================ ========== ==============
Stage                        Elapsed    Peak memory
============================ ========== ==============
Synthesis                    1.7 min    0.8 GB
Floorplan, macros, grid      1.5 min    1.1 GB
Global placement             4.2 min    1.8 GB
Resizing, detailed placement 1.1 min    1.3 GB
Clock tree                   7.7 min    2.4 GB
Global route and repair      10.8 min   3.5 GB
Router pass 0                27.5 min   33.8 GB
============================ ========== ==============

The router ran to 0 violations in one leg of 3 hours 4 minutes, with
the same count after every pass as run 14's uninterrupted route, and the
antenna check after it found 0 net and 0 pin violations. Counts and
times from ``5_2_route.log`` (peak memory 38.4 GB from pass 1 on):

========= ============ ========= ========== ============
Pass      Violations   Time      Run 14     Kind
========= ============ ========= ========== ============
0         29,403       27.5 min  63.5 min   whole block
1         5,056        37.7 min  80.0 min   whole block
2         3,745        29.3 min  54.1 min   whole block
3         232          19.7 min  33.7 min   whole block
4         40           11.1 min  19.5 min   whole block
5         19           27.5 min  48.1 min   guide tiles
6         4            7.6 min   11.6 min   guide tiles
7         4            2.5 min   4.2 min    guide tiles
8         2            18.5 min  26.3 min   stubborn tiles
9 to 15   2            0.8 min   1.1 min    both kinds
16        0            0.5 min   0.6 min    stubborn tiles
========= ============ ========= ========== ============

Passes 5 and 8, with 40 and 4 violations left, took a quarter of the
route, on few threads, as in run 14 (section 5 of its record). The route
ended at 07:02, and the timing rounds started on it at once.

2. Case Tables of the ECO Benches
=================================

The ECO revisions' RTL-level checks (lock, design, bench, coverage and
mutants, with ``--only``) were run on the patched trees while the route
went on. Both passed, but ECO A+B's mutation check left one survivor:

.. code-block:: text

   note: survivor 14 (all): .../eco_ab/src/rtl/uop_cache.v:305: u_rp_if.store_bypass stuck at 0 in 'store_bypass & crk_overflow_store', in the logic of u_line_builder.build_drop

The cause was in the benches, not in a missing check. The sign-off runs
the bench from the project's root, and the bench reads its case tables
from ``tests/cases`` there unless ``+cases=`` is given. Both patched
benches therefore ran the frozen revision's tables: ECO A's bench
delivered 0 vset micro-ops by hits, and ECO A+B's never set the bypass
bit, so its rule that a block holding an overflow store must miss again
after a lookup with the bit set never ran. From commit 2382f15 the patched
bench takes the tables of the tree that holds it. The table gives the
checks of both revisions after the change.

================================= ================= =================
Figure                            ECO A             ECO A+B
================================= ================= =================
Bench runs                        12 of 12 pass     12 of 12 pass
Vset micro-ops delivered by hits  576 (before: 0)   784 (before: 0)
Lookups held by the bypass bit    --                200 (before: 0)
Lines, branches covered           99.8%, 99.6%      99.8%, 99.6%
Mutants caught, all and control   30 of 30, 20/20   30 of 30, 20/20
================================= ================= =================

Survivor 14 is now caught by the ``reset_rp`` run:

.. code-block:: text

   BENCH FAIL cycle 6869 (8077356): fetch #192 (block 9 at 4e0bc556f22c, pair 1 (vtype 11, VL 16), edge 6866) hit, but it must miss: the block was never looked up with this pair since reset

The message's wording is loose: the block was looked up, but with the
bypass bit set, and such a lookup does not count. To see that ECO A's
cases can fail, the patched bench was built with the frozen
``stream_ctrl.v`` (no mutant of the draw lies on ECO A's changed line);
its ``misses``, ``longforms`` and ``stalls`` runs failed, for example:

.. code-block:: text

   BENCH FAIL cycle 654 (768516): ren slot 3 of 7: fetch #66 (block 52, a hit) micro-op 3 writes vtype or VL, so it must be the last of its group

The base bench is unchanged (``make bench``: 16 of 16 items pass).

3. Timing Rounds
================

The rounds ran from 07:02 to 07:53 on the finished route. Slack in ps on
the extraction read at the start of each round (slew misses are pins over
0.32 ns), from the rounds' logs:

===== ============= ========= ============ ==================================
Round Setup, hold   Slew      Cells, nets  Router violations by pass
===== ============= ========= ============ ==================================
1     +13.8, -17.0  209       183, 257     4,301  840  475  43  22  22  0
2     +9.7, -11.2   31        45, 81       1,379  152  86  5  5  0
3     +7.2, +4.7    0         1, 2         20  2  0
4     +7.2, +5.0    0         0, 0         none: nothing changed
===== ============= ========= ============ ==================================

Rounds 1 and 2 repeated run 15's second attempt in their figures, with the
constant net ``u_decode_queue/_2659_`` given 85 tie cells in round 1.
Round 3 changed one cell, and round 4 found no slew miss and setup and
hold at +7.2 and +5.0 ps, and changed nothing; the leaf
``clknet_leaf_188_core_clk_regs`` again read 52.2 ps at SS against the
stage's 52 ps target, which it cannot split (the limit is 60 ps at TT).

4. The Checker on the Finished Route
====================================

The repair's first check after the rounds read 915 markers. To learn
which of them the rounds had made, the router checker was also run, in a
session of its own on 3 threads, on ``5_2_route.odb``, the route that the
router had ended at 0 violations:

.. code-block:: text

   524 Lef58EolKeepOut
    98 Metal Spacing
    78 Corner Spacing
    59 Lef58SpacingEndOfLine
    37 Min Width

All 796 lie within 42 nm of an edge of the checker's tiles, which are 7
global-route cells (3.99 um) wide, as gcd's false markers did (run 15's
record, section 2). The same test on the 915 markers after the rounds
leaves 804 at the tile edges and 111 elsewhere (44 corner spacing on M2,
24 end-of-line keep-out on M4, 11 corner spacing on M4, 7 end-of-line
spacing on M4, and 25 others), which are the markers that the rounds'
held-net routes made. Run 15's counts on its resumed route (820 on the
snapshot, 970 after the rounds) are therefore mostly the checker's false
markers too, and not a fault of the snapshot.

The sign-off's routing check leaves the tile-edge markers out. The repair
did not: its first pass was to route 470 nets again, among them the
clock nets of 60 markers on clock nets alone, all of which lay at tile
edges. From commit ebff920 the repair leaves a marker with an edge within
50 nm of a tile edge, and its first check routes 122 nets for the 111
others. The test is the repair's own, on the box that the checker
reports; a real marker that happens to lie within 50 nm of a tile edge
(about one in ten by chance) is left to the sign-off. ``make
script-tests`` reads a marker at a tile edge and checks the test against
two other tile sizes; with the test disabled it reported two misses.

The first repair, with the old test, had routed its 470 nets for four
minutes when the kernel killed it for memory at 08:04, because the
checker on ``5_2_route.odb`` above had been started beside it. The repair
was started again at 08:15 from the rounds' database with commit
ebff920.

5. Repair After the Checker, First Cycle
========================================

The repair's first cycle ran from 08:15 to 08:49 with commit ebff920, each
pass in about 10 minutes. Counts from the stage's logs; "tile edges" are
the markers that the repair leaves by its tile-edge test, "seen" those
found at the same place by the previous check, and the slack after each
release is the release's own timing on unextracted new wires:

====== ========= ========== ====== ============= ============================ ===============
Check  Markers   Tile edges Seen   Nets routed   Router violations by pass    After release
====== ========= ========== ====== ============= ============================ ===============
1.1    915       804        0      122           1,346  305  198  17  6  6  0 +7.5, +4.5 ps
1.2    853       803        2      37            616  129  67  10  10  0      +7.7, +4.6 ps
1.3    839       806        7      22            375  64  38  0               +6.1, +3.5 ps
final  832       807        6      --            --                           --
====== ========= ========== ====== ============= ============================ ===============

Markers away from the tile edges fell from 111 to 25 (6 end-of-line
keep-out on M2, 3 each on M3, M4 and M5, 6 corner spacing, 4 end-of-line
spacing), 6 of them left as seen. No release read a slew miss. The
timing check on extracted wires after the cycle read +6.1 ps setup and
+3.5 ps hold, the hold under the stage's 5 ps margin, and its
round changed 10 cells and 20 nets, so the second cycle started at 08:55.

6. State at Landing
===================

At 09:07 the second repair cycle was running. Its timing round routed
its 20 nets to 0 violations (442, 60, 9, 0 by pass), and its first check
read 851 markers: 808 at the tile edges, 25 left as seen in the first
cycle, and 18 new ones on 9 nets. No final database, GDS or sign-off of
run 16 existed. The make goes on to fill, finish and GDS, and
a script started beside it then runs the sign-off of the base, the own
checks, and ECO A and ECO A+B at 8 threads, each after the other. Their
results are not in this record.

7. Stopped and Resumed
======================

The session's stop ended the make during the second cycle's timing
extraction. Its last check (2.2) had read 832 markers: 807 at the tile
edges, the 25 of the first cycle left as seen, and no net to route
again, so the repair of the second cycle had ended. ``make final
FLOW_THREADS=12``, started again at 09:20, took ``5_route.odb`` as it
stood, because its date was newer than its inputs', and ran fill,
finish and GDS (09:20 to 09:24). The second cycle's timing check on
extracted wires was therefore not run by the make. This is a gap in the
resume: the repair stage has no saved state between its cycles, so a
stop inside it leaves a database that the next make takes as done.
The stage is now marked done by ``5_route.ok``, written at its end, and
saves its database and seen markers after each cycle (``flow/flow.mk``);
the resume was tried on a stub of the flow's steps, stopped inside the
second cycle and resumed after the first, not on the block.

The 25 markers left as seen lay at 11 places (each is in the stage's
log). At 4 of them the other source of the marker was a clock wire (row
and line clocks of ``u_valid_array``, ``clknet_3_3_0_core_clk``), which
the repair had held while it routed the signal net; at the 7 others both
sources were signal nets, routed again together, and the router had
ended at 0 violations of its own. Run 17 (``runs/17_checker.rst``) takes
the repair up from here, and finds that the tile-edge test of section 4
had also left real markers.

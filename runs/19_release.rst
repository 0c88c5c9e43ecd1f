============================================================
Run 19: make signoff from a Clean Checkout, on a New Machine
============================================================

1. Run
======

The build machine was replaced between sessions, and its cache folder
came back empty: the databases of runs 16 to 18, and the clean
``make signoff`` that had reached the router's pass 5 at commit c08600b,
were lost with it. Run 19 starts that release run again from an empty
build folder, in a fresh clone of main at commit 99c63c7, with

.. code-block:: text

   make signoff FLOW_THREADS=12 ECO_THREADS=8 SIGNOFF_ARGS=--record

started at 22:12. The base stages' inputs at 99c63c7 are those of c08600b
and of run 16 (commit 5a2d4aa); only the ECO stages' scripts changed
since (the repair on extracted wires of commit 42d87b6, and its shared
end in f26d030). A clean-clone run of ``.ci/run`` with an empty HOME
passed beside it (22:12 to 22:26, beside synthesis, placement and the
clock tree).

2. Stages up to the Route
=========================

Elapsed times and peak memory, summed over each stage's logs (global
placement is ``3_1`` to ``3_3``), beside CI for the first 14 minutes:

============================ ========== ============
Stage                        Elapsed    Peak memory
============================ ========== ============
Synthesis                    2.1 min    0.8 GB
Floorplan, macros, grid      1.6 min    1.1 GB
Global placement             5.7 min    1.8 GB
Resizing, detailed placement 1.6 min    1.3 GB
Clock tree                   9.7 min    2.4 GB
Global route and repair      11.4 min   3.5 GB
============================ ========== ============

Global route ended at 22:44 with 1,032,732 um of global wire and 388
hold buffers, run 16's figures.

3. Router
=========

The router ran to 0 violations in one leg of 2 hours 57 minutes (peak
38.5 GB), ending at 01:44. Counts after each pass from ``5_2_route.log``:

============ ===================================================
Run          Violations after each pass
============ ===================================================
19           29,403  5,056  3,745  232  40  19  4  4  2  2  2  2  2  0
16           29,403  5,056  3,745  232  40  19  4  4  2  2  2  2  2  2  2  2  0
============ ===================================================

The first eight passes repeated run 16's counts; the last two violations
cleared at pass 13 here and at pass 16 in run 16, so the routes of the
stubborn-tile passes differ, and this route is not byte for byte run
16's. The antenna check after it found 0 net and 0 pin violations.

4. Timing Rounds
================

The rounds ran from 01:44 to 02:29 on the finished route, and repeated
run 16's in every figure (slew misses are pins over 0.32 ns, from the
rounds' logs):

===== ============= ========= ============ ==================================
Round Setup, hold   Slew      Cells, nets  Router violations by pass
===== ============= ========= ============ ==================================
1     +13.8, -17.0  209       183, 257     4,301  840  475  43  22  22  0
2     +9.7, -11.2   31        45, 81       1,379  152  86  5  5  0
3     +7.2, +4.7    0         1, 2         20  2  0
4     +7.2, +5.0    0         0, 0         none: nothing changed
===== ============= ========= ============ ==================================

Setup and hold are the rounds' own ``worst slack max`` and ``worst slack
min`` lines. Round 4 wrote no database (``margins missed, but nothing
changed``), as in run 16: the margin that it missed is the stage's 52 ps
target on clock slew, which the leaf ``clknet_leaf_188_core_clk_regs``
exceeds at 52.2 ps at SS and cannot split (the limit is 60 ps at TT).

5. Repair after the Router Checker
==================================

The repair started at 02:33. Its checks read the counts of run 17's
second attempt (``runs/17_checker.rst``, section 4) at every check up to
the landing; markers of each check with 17 um and 13 um tiles, the
markers that both reported, and the nets that the pass routed again (a
final check routes nothing), from ``5_8_drc_check_*.log``:

====== ====== ====== ====== ============
Check  17 um  13 um  Both   Nets
====== ====== ====== ====== ============
1.1    200    390    117    127
1.2    128    324    45     45
1.3    122    317    39     33
1.4    101    296    18     19
1.5    87     282    4      7
1.fin  85     280    2      (3)
2.1    89     284    6      5
2.2    84     279    1      2
2.3    84     279    1      2
2.4    84     279    1      2
2.5    84     279    1      2
====== ====== ====== ====== ============

The timing check on extracted wires after the first cycle read +9.4 ps
setup and +4.5 ps hold, and one pin over its slew limit; its round
changed 3 cells and routed 6 nets again, as in run 17.

6. State at the Landing
=======================

At 03:43 the repair was in its second cycle (check 2.2); by 04:04 the
cycle had ended its fifth pass with one marker, as run 17's did, which
ended at check 3.2 with 0 markers that both checks report. Fill, finish
and GDS, ECO A, ECO A+B (with the repair on extracted wires of commit
42d87b6 running on the block for the first time), the own checks and
the three sign-offs were still to come, about 4 to 5 hours more of
machine time by the times of runs 16 to 18; the session's stop ends the run before they do.

The next ``make signoff`` with the same command in a new checkout at
99c63c7 on the same build folder goes on from the saved stages: the base
from its last saved repair cycle, since the stage is marked done only by
``5_route.ok``. If the cache folder is lost again, the run starts over.
Before its sign-offs, ECO A+B's row in ``signoff/pending`` is to be
dropped if the release after its repair on extracted wires reads 0 pins
over their slew limit, since the sign-off fails a pending row under which
nothing fails.

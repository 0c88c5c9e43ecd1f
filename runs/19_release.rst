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
6. Stop and Resume
==================

The session's stop ended the run at 04:29 (the last line of its log),
while the base was in its final report, after the repair: 6 hours 17
minutes from the start. In the next session the cache folder was still
there. The same command was started again at 04:43 in the same
checkout, pulled to commit 5c3012c (records only since 99c63c7), on the
same build folder. The content stamps held every stage through the
repair (``5_route.ok``), so the run went on from fill and the final
report; no stage before it ran again.

The repair had ended before the stop. Its second cycle stayed at one
marker that both checks report through its last check (2.final). The
timing check after it read +9.8 ps setup and +5.2 ps hold with 2 pins
over their slew limit, and its round added 1 buffer on 1 net, which was
routed. The third cycle checked 1 marker (3.1, found in an earlier pass
too), routed it again and then read 0 (3.2). The last timing check read
+9.9 ps setup, +5.2 ps hold and 0 pins over their slew limit, and wrote
no database (``margins missed, but nothing changed``; the margin is the
52 ps stage target on clock slew, which the leaf at 52.2 ps misses, as
in round 4). Run 17 also ended at check 3.2 with 0 markers.

7. Finish and the ECO Revisions
===============================

Times below come from the logs' file times in the resumed run:

================================= ============= ==========
Stage                             Time          Elapsed
================================= ============= ==========
Base: fill, final report, GDS     04:43-04:48   5 min
ECO A: synthesis to GDS           04:48-05:35   47 min
ECO A+B: synthesis to GDS         05:38-07:42   2 h 4 min
Four-state run, own checks        07:42-07:51   9 min
================================= ============= ==========

ECO A (``eco_3_edit`` and ``eco_4_repair`` logs): 2 cells added, 0
moved, 0 removed, 4 nets to route; the held-net route ended at 0
violations. The repair after the router checker then went 7, 1, 1, 1,
0 markers that both checks report (checks 1.1 to 1.5). The repair on
extracted wires read 0 pins over their slew limit and 0 over their
capacitance limit and wrote nothing, so ECO A had no second cycle.

ECO A+B (from ECO A's final database): the comparison found 2 changed
endpoints, 38 cells added (2 flops) and 6 removed; the edit renamed 16
registers and left 102 nets to route; the repair added 6 cells, and the
held-net route freed 483 routed nets over 51 changed cells and ended at
0 violations. After the release the stage counted 60 cells added, 0
moved and 22 removed. Markers of the repair after the router checker
(17 um tiles, 13 um tiles, markers that both report, nets routed again):

====== ====== ====== ====== ======
Check  17 um  13 um  Both   Nets
====== ====== ====== ====== ======
1.1    166    355    83     87
1.2    113    293    30     30
1.3    92     272    9      17
1.4    86     268    3      5
1.5    88     270    5      2
1.fin  83     265    0      --
2.1    85     267    2      4
2.2    87     269    4      3
2.3    84     265    1      2
2.4    87     268    4      2
2.5    85     266    2      3
2.fin  87     268    4      --
====== ====== ====== ====== ======

The repair on extracted wires (``flow/eco/repair_routed.tcl``), which ran
on the block here for the first time, found 43 pins over their slew
limit and 0 over their capacitance limit, all on the scan-enable net
``net12991``, as in run 18, freed 53 cells and added 1 buffer with 2 nets
to route. After that route and its release, the release log read 0 pins
over their slew limit, +3.7 ps setup, +3.9 ps hold and 50.2 ps worst
register clock slew. ``uop_cache_eco_ab:electrical`` was therefore
dropped from ``signoff/pending`` (commit c11db4f) before the sign-offs
started; the file has no rows now.

The second cycle ended with 4 markers that both checks report, at one
place on M4 (135.04, 13.60) between ``u_valid_array/net8790`` and the
ECO's net ``u_rp_if/eco_ab_net32``: three end-of-line keep-out markers
and one end-of-line spacing marker (``5_8_drc_check_2.final.rpt``). The
count moved between 1 and 4 from pass to pass of that cycle: each pass
routes the two nets again with the rest held, and the new wire meets the
held one at the same place. These markers go to the sign-off.

The own checks passed on all three revisions: scan shift through 40
chains (12,929 flops in the base and ECO A, 12,931 in ECO A+B, 426 and
427 shift cycles), SLVT share 14.2% of cells, utilization 49.2%, the
clock checks, and the ECO flop check (0 new flops in ECO A, 2 in ECO A+B,
each on an existing clock leaf and scan chain). The four-state run
passed.

8. Sign-off
===========

The three sign-offs ran from 07:51 to 08:55, as the recipe's last step,
with ``--record`` (figures in ``runs/signoff.csv``). Their verdict lines:

.. code-block:: text

   SIGNOFF PASS uop_cache: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS uop_cache_eco_a: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   FAIL  drc          3 of 4 items passed, 710 s
   FAIL  routing      5 of 7 items passed, 885 s
   SIGNOFF FAIL uop_cache_eco_ab (not signed off): 27 passed; failed: routing, drc; not applicable: antenna, rebuilt, levels, faults, record
   make: *** [Makefile:60: signoff] Error 1

Main figures from each ``report.json`` (slack of the mode func; power at
TT on the workload; timing, power and IR rest on the typical-only
fakeram views and are estimates):

=========================== ============== ============== ==============
Figure                      base           ECO A          ECO A+B
=========================== ============== ============== ==============
Verdict                     PASS           PASS           FAIL
Setup SS, TT, FF (ps)       +9.9, +188.2,  +9.8, +185.0,  +5.9, +184.9,
                            +261.4         +263.0         +261.0
Hold SS, TT, FF (ps)        +10.6, +11.2,  +10.6, +11.0,  +10.3, +11.2,
                            +5.2           +5.2           +3.9
Port-register skew, SS (ps) 31.7           31.6           30.8
Clock slew, TT (ps)         48.2           48.2           47.4
Static IR drop              1.91%          1.91%          1.91%
Power (mW), clock part      74.7, 13.4     74.7, 13.4     74.3, 13.0
Cells placed                71,226         71,228         71,267
Wire (um)                   896,097        896,107        898,513
Cells added, moved, removed --             2, 0, 0        61, 0, 22
Router-checker markers      0              0              4
DRC markers judged          0              0              2
=========================== ============== ============== ==============

The base's figures are run 17's to the last digit in every recorded
figure (``runs/signoff.csv`` did not change for the base). ECO A+B's
count of 61 added cells is the ECO stage's 60 and the one buffer of the
repair on extracted wires; it is within the goal of 300. Its electrical
check passed at every corner and mode (worst slew 0.315 ns at SS), so the
slew miss of run 18 is closed.

ECO A+B failed only on the place that its checker repair left (section
7): the routing check's ``rules/Lef58EolKeepOut/M4`` (3) and
``rules/Lef58SpacingEndOfLine/M4`` (1) between ``u_rp_if/eco_ab_net32``
and ``u_valid_array/net8790`` at (135.049, 13.584) um, and the DRC deck's
rule M4.S.2 (M4 spacing under 40 nm) at (135.04, 13.60) and (135.06,
13.60) um, which stock blocks do not break. These are the same wires.
They are listed in ``signoff/pending`` as ``uop_cache_eco_ab:routing``
and ``uop_cache_eco_ab:drc``, with this count and cause. The same
sign-off of the same database with those rows (08:58 to 09:24, with its
own ``--out``, no ``--record``) ended:

.. code-block:: text

   SIGNOFF OPEN uop_cache_eco_ab (not signed off): 28 passed; open: routing, drc; not applicable: antenna, rebuilt, levels, faults

9. Cause of ECO A+B's Markers
=============================

Read from the check reports of both cycles: the markers that both checks
report lie at a different place and between different nets after each
pass (cycle 2: ``u_valid_array/net8366`` and ``net10608``, then
``net8366`` and ``net9052``, then ``net8417``, then ``net8417`` and
``net9392``, then ``net9392`` on M5, then ``net8790`` and
``u_rp_if/eco_ab_net32``), all in the valid array's dense M4 rows. Each
pass routes a marker's nets again with every other net held; the router
does not judge some rules between its new wire and a held one (the cause
found on the platform's gcd, section 7 of ``runs/15_rebuild.rst``), so it
clears one marker and makes another with a held neighbour. The repair
widens to the neighbours' nets only for a marker found again at the same
place and type by three checks, and a marker that moves is new at every
check, so the widening never started. The same was seen on ECO A in run
18 (checks 1.2 to 1.4), where it ended at 0 by chance.

10. Views and Layout
====================

``make views``, ``make views-eco_a`` and ``make views-eco_ab`` ran side by
side in the same checkout from 08:58 to 09:05, on run 19's final
databases, and each read its views back (``netlist and timing views
pass``, ``layout views pass``):

========== ========= ======= ============================ =====================
Revision   Netlist   Ports   SPEF (slow and fast)         Clock-to-output, median
========== ========= ======= ============================ =====================
base       71,238    1,804   every loaded driver          693.0 ps slow, 423.0 ps fast
ECO A      71,240    1,804   every loaded driver          693.1 ps slow, 423.0 ps fast
ECO A+B    71,279    1,804   every loaded driver          693.4 ps slow, 423.4 ps fast
========== ========= ======= ============================ =====================

Each LEF has 1,806 of 1,806 ports on the 303.966 x 194.130 um outline,
each GDS's top cell fills the die, both modes' SDC read without warnings,
and each Liberty model times 1,588 of 1,804 ports. 783 drivers without
loads are not annotated in any SPEF. The Liberty timing rests on the
typical-only fakeram views and is an estimate. ECO A+B's views are those
of a revision that is not signed off.

``make picture`` drew the base's final database into
``runs/19_layout.png``.

11. Trial: Widening at ECO A+B's Last Place
===========================================

To see whether the repair's widening would have cleared the place had it
started, the flow's own stages were run by ORFS's ``run`` target on a copy
of ECO A+B's routed database (``5_route.odb`` after check 2.final), in a
scratch folder outside the release, with the repair's record of seen
markers set so that the four markers counted as found by two checks
before:

- ``flow/drc_check.tcl`` (check 9.1) found the same 4 markers as found by
  three checks and routed them with the nets of every cell within 1.0 um:
  51 nets.
- ``flow/drc_route.tcl`` routed them with the rest held to 0 router
  violations; ``flow/eco_timing_release.tcl`` released the held nets and
  read 0 pins over their slew limit and 50.3 ps worst register clock slew.
- The next check (9.2) found 7 markers that both checks report (1 corner
  spacing on M2, 2 on M4, 3 end-of-line keep-out and 1 end-of-line
  spacing on M4), 8 nets. The first place was clear, and the new markers
  lay at other places of the valid array and at (69.03, 11.71) um, some
  66 um west of it.

Widening around one place while every other net is held moves the
markers as single-net passes do, and took more of them this time. The
cause stays the held-net route: the router does not judge some rules
between its new wires and held ones. A repair for this needs the nets
around a marker routed as regular wires with their neighbours judged,
which the flow's held-net route does not give; none is in the flow yet.
The trial's database is not part of any revision.

==============================================
Run 21: make signoff of the Mended RTL, Again
==============================================

1. Run
======

Run 20 ended with the session that started it, inside its first timing
round, and the build machine's cache folder came back empty, so none of
its databases was kept (``runs/20_release.rst``, section 6). Run 21 is the
same command

.. code-block:: text

   make signoff FLOW_THREADS=12 ECO_THREADS=8 SIGNOFF_ARGS=--record

in a fresh clone of main at commit f9165f0 with an empty build folder,
started at 03:04. The base stages' inputs are those of run 20. Later
commits changed the bench, the reference model and its cases, the
protocol models, the ECO bench patches, the ECO flow's design-file rule
and the documents, and none of them is an input of a base stage. The clone
was pulled to each of them before its ECO stages and sign-offs run.

The ECO revisions' syntheses were made ahead, from 03:17 to 03:22, in the
same checkout by their own targets (``1_2_yosys.v`` and ``design.json`` of
each revision's work folder), with ``ECO_THREADS=8`` as in the command.
Their stamps hold the patched RTL, which no later commit changed, so the
make takes them as they are.

2. Stages up to the Route
=========================

Elapsed times and peak memory from the stages' logs are listed below. Beside
this make, the machine ran only bench simulations on 2 to 3 cores until
the router started.

============================ ========== ============ ===========
Stage                        Elapsed    Peak memory  Run 20
============================ ========== ============ ===========
Synthesis                    2.0 min    0.8 GB       4.3 min
Floorplan, macros, grid      1.6 min    1.1 GB       3.3 min
Global placement             4.8 min    1.8 GB       8.5 min
Resizing, detailed placement 1.5 min    1.2 GB       3.1 min
Clock tree                   9.3 min    2.1 GB       21.6 min
Global route and repair      18.2 min   3.5 GB       33.5 min
============================ ========== ============ ===========

Global route ended at 03:42 with run 20's figures to the last digit:
1,027,162 um of global wire, 960 hold buffers (hold +15.0 ps), and the
repair's last line

.. code-block:: text

   final |  25 |  70 |  11 |  0 |  5 |  -0.0% |  -34.977 |  -261440.6 |  -305.6 |  16 | u_xbar_slice0/u_skid_gate1/u_icg/ENA

So the flow repeats exactly at 12 threads. Run 20's first timing round
met these gating checks on extracted wires (+10.6 ps), so run 21 went on
into the router with them.

3. Router
=========

The router started at 03:45 on 12 threads. Its counts after each pass,
from ``5_2_route.log``:

============ ===================================================
Run          Violations after each pass
============ ===================================================
21           29,474  4,821  3,846  150  3  2  2  2  2  2  2  2  2  2  0
20           29,474  4,821  3,846  150  3  2  2  2  2  2  2  2  2  2  0
============ ===================================================

The counts are run 20's at every pass. The router reached 0 violations at
06:02, after 2 hours 20 minutes (8,419 s in its log), with the machine
otherwise running bench and model simulations and two clean-clone CI runs
on the remaining cores; run 20 took 4 hours 52 minutes beside heavier
work, and run 19 2 hours 57 minutes. The antenna check after it found 0
net and 0 pin violations.

4. Timing Rounds
================

The rounds ran from 06:03 to 07:10 on the finished route. Their figures,
from the rounds' logs (slew misses are pins over 0.32 ns; setup and hold
are each round's ``worst slack max`` and ``worst slack min`` before its
repair):

===== ============= ========= ============ ==========================================
Round Setup, hold   Slew      Cells, nets  Router violations by pass
===== ============= ========= ============ ==========================================
1     +10.6, -17.4  173       197, 298     4,325  814  426  33  8  8, then 5 (15 passes)
                                           and 1 (28 passes); ended at 1
2     +12.5, +0.2   43        52, 94       1,180  143  49  6  6  0
3     +5.1, +2.2    8         18, 32       963  145  44  2  2  0
4     +5.5, +4.9    5         3, 5         83  16  1  0
===== ============= ========= ============ ==========================================

Round 1 repeated run 20's first round in every figure. It moved
``ren_ready``'s input buffer (``input584``) from 98.6 um to its pin and
replaced the tie-driven inverter ``u_decode_queue/_6193_`` by 82 tie cells,
one at each load. Its setup met the margin, so it put no delay ahead of any
clock gate. Its route held 5 violations for 15 passes and 1 for the next
28, and ended with that one after 60 iterations and 20 minutes; the later
rounds' routes do not count it, because it lies between held wires. It is
left to the repair after the router checker. The release after round 4
read 0 pins over their slew limit and 50.7 ps worst register clock slew.
The layout after the rounds (``5_7_timing.odb``) is drawn in
``runs/21_timing_rounds.png`` by ``scripts/layout_picture.tcl``, the
script of ``make picture``; its units lie as in run 19's final layout.

5. Repair after the Router Checker
==================================

The repair ran from 07:10 to 08:31. Each check took about 2 minutes and
each pass about 8. Markers of each check with 17 um and 13 um tiles, the
markers that both reported, and the nets that the pass routed again (a
check that ends its cycle routes nothing), from ``5_8_drc_check_*.log``:

====== ====== ====== ====== ============
Check  17 um  13 um  Both   Nets
====== ====== ====== ====== ============
1.1    235    416    161    145
1.2    106    287    32     38
1.3    88     270    15     22
1.4    79     261    6      6
1.5    74     256    1      2
1.fin  74     256    1      --
2.1    74     256    1      2
2.2    73     255    0      --
3.1    80     262    7      7
3.2    74     256    1      2
3.3    78     260    5      2
3.4    73     255    0      --
====== ====== ====== ====== ============

The timing checks on extracted wires between the cycles read the figures
below. Each repair was one cell on ``u_line_builder/snap_row[39]``'s path
(a Vt swap) and a hold cell after the first cycle. The route after the
second check brought the 7 markers of check 3.1.

========== ============ =========== ========= ==========================
Check      Setup        Hold        Slew      Change
========== ============ =========== ========= ==========================
Cycle 1    +2.4 ps      +4.9 ps     0         2 cells, 6 nets routed
Cycle 2    +1.3 ps      +5.0 ps     0         1 cell, 2 nets routed
Cycle 3    +15.1 ps     +5.0 ps     0         none (every margin met)
========== ============ =========== ========= ==========================

6. Finish and Stop
==================

Fill, the final report and the GDS ended at 08:35, 5 hours 32 minutes
after the start, and the base's ``6_final.odb`` and ``6_final.gds`` were
written. ``make picture``'s script drew the final database into
``runs/21_layout.png``. The make then went on to ECO A, whose edit added
2 cells and left 4 nets to route. Its first check after the router checker
found 0 markers that both checks report, and its repair on extracted wires
found 0 pins over their slew or capacitance limit; at 08:50 it was in its
final report. The session's
stop ends the run there, so ECO A's GDS, ECO A+B, the own checks and the
sign-offs were not made at this landing, and no sign-off figure of run 21
exists. The stages are saved, and the same command in the same checkout
resumes with ECO A if the cache folder survives. The base's figures above
are the flow's own, not the sign-off's.

7. Resume, ECO A and ECO A+B
============================

The cache folder survived the stop. The same command ran again at 09:15
in the same checkout, pulled to commit 2b99895 (records and README only),
and went on from the saved stages: ECO A's GDS had been written at 08:51,
so the make began with ECO A+B.

ECO A (logs ``eco_2_compare`` to ``eco_7_repair_routed`` and
``5_8_drc_check_1.1``): 2 cells added, 0 moved, 0 removed, 4 nets to
route; the repair before the route read +86.5 ps setup and +18.8 ps hold
on estimated wires and changed nothing; the held-net route ended at 0
violations; the first check after the router checker found 0 markers
that both checks report, and the repair on extracted wires found 0 pins
over their slew or capacitance limit. Extracted wires then read +15.2 ps
setup and +5.1 ps hold.

ECO A+B, from ECO A's final database: the comparison found 2 changed
endpoints, 44 cells added (2 flops) and 7 removed; the edit renamed 16
registers and left 110 nets to route; the repair before the route read
+5.2 ps setup and +12.3 ps hold on estimated wires and added nothing. The
held-net route freed 416 routed nets over 50 changed cells, routed 524
nets and ended at 0 violations in eight passes (2,099, 355, 200, 11, 4,
3, 3, 0). The release counted 60 cells added, 0 moved and 23 removed.
Markers of the repair after the router checker (columns as in section 5):

====== ====== ====== ====== ====== ======
Check  17 um  13 um  Both   Nets   End
====== ====== ====== ====== ====== ======
1.1    141    318    68     62     09:36
1.2    100    271    21     14     09:48
1.3    81     258    8      3      09:58
1.4    76     253    3      2      10:05
1.5    73     250    0      --     10:12
2.1    94     266    21     18     10:27
2.2    78     251    5      3      10:37
2.3    82     255    9      3      10:44
2.4    73     246    0      --     10:52
====== ====== ====== ====== ====== ======

Between the two cycles the repair on extracted wires found 8 pins over
their slew limit on 3 nets (``u_rp_if/_0566_``, ``u_rp_if/_0224_`` and
the scan-enable net ``net12735``) and added 4 buffers. After their route
and release, extracted wires read 0 pins over the slew limit, 50.6 ps
worst register clock slew, and -52.6 ps setup (total -530.6 ps) and
-4.8 ps hold (``eco_7_release.log``). The second cycle ended at 0
markers, and the make went on to the final report, the GDS and the own
checks.

8. ECO A+B's Timing after its Route
===================================

A timing session on a copy of the database after the second cycle, with
the stage's extraction and the slow and fast libraries, gave the paths.
Setup: 16 endpoints ``u_xbar_slice0/ren_uop[*]`` missed, worst
``ren_uop[24]`` at -52.4 ps, from the register ``core_reset_n`` through
``u_deliver/_225_`` (NAND2x1) and the select tree of the crossbar slice.
The same path in ECO A read +15.2 ps. Its cells, the lengths of its
other nets and the clock nets to the launching register are the same in
both databases, and the capture clock arrives 0.2 ps later; what differs
is the net ``core_reset_n``, to which the patch added one load: the ECO's route gave
it new wires (176.4 um for 173.7, 14 pins for 13), and its branch to
``u_deliver/_225_`` now arrives later, so that the NAND's stage grew from
137.7 to 196.1 ps and its output slew from 101 to 130 ps. Hold: one
endpoint, the scan input of ``u_rp_if/core_rdata[15]`` from
``u_xbar_slice0/skid_uop0[91]``, at -4.8 ps (+5.2 ps in ECO A), after its
net had been routed again.

The ECO flow repaired only slew and capacitance after the route, so these
misses would have reached the sign-off. The make was stopped at 11:00,
during the own checks, and a stage was added to the ECO flow (commit
04fbb87, ``flow/eco/repair_timing_routed.tcl``): each revision is timed
on extracted wires once more, and where a margin is missed the nets of
the missing paths and their cells are freed, setup is repaired with every
other cell and net held, a start cell keeps a new threshold voltage or a
new size that fits at its own place (one that does not is given its
master back and held, and repair runs again), hold misses get hold cells
at their endpoints, and the new cells are routed, released and repaired
after the checker once more.

9. ECO A+B's Timing Stage
=========================

The same command ran again at 11:00 in the same checkout, pulled to
commit 04fbb87. ECO A's stage read +15.2 ps setup and +5.1 ps hold on
extracted wires, changed nothing and kept ECO A's final stage, so ECO A+B
went on from its own route. Its stage (``eco_8_repair_timing.log``) read
28 endpoints under a margin with 98 nets on their paths, and freed 337
cells. The first setup pass reached +5.1 ps in its own timing, but
``u_deliver/_225_`` (NAND2x1 to NAND2x2) did not fit at its place and was
given its master back (-12.8 ps); the second pass, with that cell held,
added 3 buffers and reached +5.2 ps. Kept: 3 threshold-voltage swaps
(``place9166``, ``u_xbar_slice0/_4236_`` and ``_4333_``) and 2 cells
larger in place (``u_deliver/_233_`` NOR2x1 to NOR2x2,
``u_xbar_slice0/place9169`` BUFx3 to BUFx12f); 12 hold cells went to the
12 endpoints under the hold margin. 15 cells were added and 32 nets left
to route. The held-net route freed 129 routed nets over 21 changed cells,
routed 175 nets and ended at 0 violations in six passes (1,104, 233, 65,
2, 2, 0). After the release, extracted wires read +7.9 ps setup, +1.6 ps
hold, 0 pins over the slew limit and 50.7 ps worst register clock slew
(``eco_8_release.log``), below the 5 ps hold margin but met; the stage
runs one round, so that figure goes to the sign-off as it is.

Cycle 3 of the checker's repair (``5_8_drc_check_3.*``) read 31, 24, 10,
8 and 4 markers that both checks report after passes 1 to 5, and its last
check 3 end-of-line keep-out markers on M2 at one place (78.26, 47.20 um)
between ``u_line_builder/net12305`` and ``u_line_builder/_07437_``
(``5_8_drc_check_3.final.rpt``). The final report and the GDS followed,
and the own checks passed on all three revisions: four-state reset, scan
shift through 40 chains (12,932 flops in the base and ECO A, 12,934 in
ECO A+B), the clock reports, and the ECO flop check (0 new flops in
ECO A, 2 in ECO A+B).

10. First Sign-off and the Bench
================================

The base's sign-off, the first of the three, failed one check:
``gatesim``, 0 of 24 items, every seeded gate-level run at the first
rp_clk edge with "rp_rdata changed ... at an rp_clk edge in rp reset,
where rp_ack stays low" (runs with all start values at one passed). Every
other check passed: slack, electrical, routing, drc, lvs, ir, equiv, rtl,
bench, coverage, mutants and the rest. The bench's check of rp_rdata
around rp reset compared the port at each rp_clk edge with its value at
the edge before; at the first edge of a run there is no edge before, and
in the sign-off's two-state gate-level simulation with random start
values the stored value was one that rp_rdata never had. The check now
starts at the second edge (commit 4c3eab4). With the sign-off's own
Verilator build and run commands of the synthesis netlist and the new
bench, all 48 runs passed (12 cases, 3 seeds and all-ones). The check
still fails on the defect that it was written for: with the rp_rst_n term
taken out of ``u_rdata_gate``'s enable in a scratch copy, ``signoff run
--only bench`` failed ``reset_rp`` then ``rp_abandon`` at cycle 4884. The
ECO bench patches were made again for the bench's new line numbers,
content unchanged. The make was stopped at 12:53, during ECO A's
sign-off, and run again in the same checkout, pulled to commit 4c3eab4:
the patched trees and their design files were made again, ECO A's timing
stage ran again (its mark is older than the stage's stamp, which the
resume created) and changed nothing, and the own checks and the three
sign-offs followed.

11. Sign-offs
=============

The base's sign-off ran from the make (13:07 to 13:32). The make was
then stopped after it, and the sign-offs of ECO A and ECO A+B ran side by
side from 13:27 with the make's own command lines (``--record``, the
make's output folders), which saved about half an hour. Main figures from
each ``report.json`` (slack of the mode func, in ps; power at TT):

============================ ============== ============== ==============
Figure                       Base           ECO A          ECO A+B
============================ ============== ============== ==============
Setup SS, TT, FF             +15.1, +174.2, +15.2, +172.6, +18.1, +174.0,
                             +237.2         +237.2         +240.1
Hold SS, TT, FF              +6.3, +9.4,    +6.3, +9.4,    +6.7, +12.8,
                             +5.0           +5.1           +1.6
Clock slew at TT             46.8 ps        46.8 ps        46.8 ps
Cells placed                 72,606         72,608         72,664
Cells added, moved           --             2, 0           79, 0 (23
                                                           removed, 5
                                                           resized)
Power at TT                  75.1 mW        75.1 mW        74.7 mW
Router-rule markers          0              0              3
DRC deck markers             0              0              0
Verdict                      PASS, 27       PASS, 28       FAIL, 25
                             passed         passed         passed
============================ ============== ============== ==============

ECO A+B failed ``electrical``: 69 pins over the 0.32 ns slew limit at SS
(45 at TT, 48 at FF), worst 0.366 ns at ``u_xbar_slice0/_4768_/A1``, every
one a load of ``u_xbar_slice0/net10098`` (BUFx6f ``place10099``, 79
pins), whose routed length is 193.2 um against 184.1 um in ECO A. The
timing stage's release had read 0 pins over the limit on extracted wires;
the net was routed again after that check, and no slew check follows the
stage's checker cycle. Its ``routing`` check found the 3 end-of-line
keep-out markers on M2 of the flow's last check, between
``u_line_builder/_07437_`` and ``u_line_builder/net12305``; they fell
under release 1.0's pending row and read open. Its ``drc`` check failed
only because release 1.0's pending row for the deck had nothing under
it; the deck found no marker. ``signoff/pending`` now holds the two
misses with run 21's figures and causes, and release 1.0's rows are gone
(commit f553c24).

12. After the Sign-offs
=======================

With the two misses in ``signoff/pending``, ECO A+B's sign-off was run
again on the same databases, without recording (``--out
build/signoff/uop_cache_eco_ab_pending``): electrical and routing read
open under their rows, and the verdict was ``SIGNOFF OPEN
uop_cache_eco_ab (not signed off): 27 passed; open: routing,
electrical``. ``make views``, ``make views-eco_a`` and ``make
views-eco_ab`` wrote every hand-off view of the three final databases
and read each back, from 13:58 to 14:20.

The slew miss has a cause that the flow can repair. On a copy of ECO
A+B's routed database, ``flow/eco/repair_routed.tcl`` found the same 69
pins over the limit, all on ``u_xbar_slice0/net10098``, and added 1
buffer with 2 nets to route; ``eco_timing_route.tcl`` routed them to 0
violations in seven passes (221, 26, 16, 1, 1, 1, 0), and
``eco_timing_release.tcl`` read 0 pins over the slew limit, +18.0 ps setup
and +1.6 ps hold on extracted wires. The checker cycle that would follow
was not run. The ECO flow now has that stage after the timing stage
(``5_slew.ok``, commit 7dd8922).

13. Slew Stage and Final Sign-offs
==================================

The same command in the same checkout, pulled to commit 07a9409, was
started at 14:33. The session's stop ended it at 14:59, in ECO A's
extraction, and it was started again at 15:00 on the same build folder.
Nothing of the base was made again. The stages that ran, from their logs:

- ECO A, timing stage (15:02 to 15:03): +15.2 ps setup and +5.1 ps hold
  on extracted wires, both within their 5 ps margins, nothing changed.
- ECO A, slew stage (15:05 to 15:06): 0 pins over the slew limit, 0 over
  the capacitance limit, no database written. ECO A's final database
  stayed as it was.
- ECO A+B, slew stage (15:08 to 15:14): the same 69 pins over the slew
  limit as at the first sign-off, all loads of ``u_xbar_slice0/net10098``;
  the repair added 1 buffer and left 2 nets to route, the route took them
  to 0 violations (221, 26, 16, 1, 1, 0), and the release read 0 pins
  over the slew limit, +18.0 ps setup and +1.6 ps hold on extracted wires
  and 50.7 ps worst register clock slew.
- ECO A+B, checker cycle 4 (15:17 to 15:29): 12 markers (3 found by two
  checks, among them the 3 end-of-line keep-out markers on M2 at (78.26,
  47.20) um between ``u_line_builder/_07437_`` and
  ``u_line_builder/net12305``, routed again with their clock nets), then
  2, then 0. Each release in the cycle read +18.0 ps setup, +1.6 ps hold
  and 0 pins over the slew limit.
- ECO A+B, final stage and GDS (15:30 to 15:34), then the four-state
  reset simulation and the own checks of all three revisions: every
  chain shifts (12,932 flops in the base and ECO A, 12,934 in ECO A+B),
  SLVT 13.6% of cells in each, utilization 49.4%, 49.4% and 49.5%, and
  the ECO checks place the 2 new flops of ECO A+B on their leaves and
  chains.

During the base's sign-off, a partial sign-off of ECO A+B's
``electrical`` and ``routing`` checks on the new database (``--only
electrical,routing``, its own output folder, 15:41 to 15:49) passed every
item and failed each check only on its pending row: "nothing fails
under the pending row ... remove the row". Both rows were taken out of
``signoff/pending`` (commit cf30dfb), and the checkout was pulled to that
commit at 15:49, before ECO A+B's sign-off began. No input of a stage
changed.

The three sign-offs then ran from the make, one after the other (report
times 16:06, 16:26 and 16:47), with ``--record``, and the make ended
with exit 0:

============================ ============== ============== ==============
Figure                       Base           ECO A          ECO A+B
============================ ============== ============== ==============
Setup SS, TT, FF             +15.1, +174.2, +15.2, +172.6, +18.0, +171.1,
                             +237.2         +237.2         +240.1
Hold SS, TT, FF              +6.3, +9.4,    +6.3, +9.4,    +6.8, +12.8,
                             +5.0           +5.1           +1.6
Worst setup, mode shift, SS  +846.6         +846.6         +843.7
Clock slew at TT             46.8 ps        46.8 ps        46.8 ps
Cells placed                 72,606         72,608         72,665
Cells added, moved           --             2, 0           80, 0 (23
                                                           removed, 5
                                                           resized)
Worst pin slew, SS           0.319 ns       0.319 ns       0.319 ns
Power at TT                  75.1 mW        75.1 mW        74.7 mW
Router-rule markers          0              0              0
DRC deck markers             0              0              0
Verdict                      PASS, 27       PASS, 28       PASS, 28
                             passed         passed         passed
============================ ============== ============== ==============

The verdicts: ``SIGNOFF PASS uop_cache: 27 passed``, ``SIGNOFF PASS
uop_cache_eco_a: 28 passed`` and ``SIGNOFF PASS uop_cache_eco_ab: 28
passed`` (each with lock, antenna, rebuilt, levels, faults and record not
applicable, and frozen too for the base). The base's and ECO A's figures
are those of section 11 to the digit, and ``runs/signoff.csv`` changed
only in ECO A+B's rows (one more cell, setup +18.0 ps, wire length
892,428 um). ``make views-eco_ab`` wrote ECO A+B's views again from its
new final database and read each back (16:49 to 16:56: layout views
pass, netlist and timing views pass). The final layout of ECO A+B is
``runs/21_eco_ab_layout.png``, drawn again from that database.

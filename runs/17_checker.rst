==========================================================
Run 17: The Router Checker's False Markers, and the Repair
==========================================================

1. Run
======

Run 17 starts from run 16's build folder (``runs/16_rebuild.rst``),
copied, at the database after the timing rounds (``5_7_timing.odb``), and
runs the repair after the router checker again with ``make final
FLOW_THREADS=12``. Run 16's repair had ended with 25 markers away from the
checker's tile edges, left because two checks in a row had found them.
Only the repair stage and the stages after it run again, since the flow
stamps its inputs by content.

2. First Attempt: a Wider Repair
================================

Commits eb48e2f and b809420 gave a marker found by two checks one wider
repair: all its routed nets, clock nets too, and the signal nets of the
standard cells within 1 um of it. The attempt started at 09:25. Counts
from its log ("tile edges" are the markers that the repair left by its
3.99 um tile-edge test):

====== ========= ========== ============== ===========
Check  Markers   Tile edges Wider repair   Nets routed
====== ========= ========== ============== ===========
1.1    915       804        0              122
1.2    853       803        2              125 (86 neighbours)
1.3    858       799        0              48
final  838       798        0              --
====== ========= ========== ============== ===========

The wider repair cleared its 2 markers (both with a clock wire as the
other source), but the 86 neighbour nets that it routed again met held
wires in their turn: the next check read 59 markers away from the tile
edges, against 33 at the same check of run 16. The timing check after the
cycle read one pin over its slew limit and its round changed 3 cells. The
attempt was stopped at 10:21, before the second cycle's first check.

3. The Checker's False Markers
==============================

The checker works in tiles of 7 global-route cells, the database's own
grid giving tiles of 3.99 um. Checks of run 16's databases with the grid
set to other tile sizes, in the way that the sign-off's routing check sets
it (probe scripts, not part of the flow; 45 to 54 s each at 14 threads,
24.8 GB):

======================================= ======== ======== ========== ======
Database                                3.99 um  17 um    13 um      17 and 13 um
======================================= ======== ======== ========== ======
``5_2_route.odb`` (router: 0)           796      86       286        0
``5_route.odb`` (after run 16's repair) 832      116      303        33
======================================= ======== ======== ========== ======

The false markers of a check lie on lines of its own grid, about 4 um
inside or outside each tile edge (17 um tiles: y = 54.99 um, 4.00 um above
the edge at 50.99 um, with markers from x = 8 to 231 um; x = 122.98 um,
4.00 um right of the edge at 118.97 um; 13 um tiles: y = 22.0, 35.0, 113.0
and 178.0 um, 4.0 um below edges). At 3.99 um tiles those lines fall
within a few nm of other tile edges, which is why all 796 markers on the
router's finished route lay within 42 nm of them. On the router's finished
route no marker is in both the 17 um and the 13 um check, and after run
16's repair 33 are, at 17 places: the 11 places that run 16's repair had
left, and 6 more that its tile-edge test had left as false (for example
corner spacing on M2 at 47.84 152.17 um and at 251.42 48.15 um). The
sign-off's routing check ran on one strip of run 16's final database
before it was stopped, and read 7 markers there: the real ones at 47.84
152.17 and 65.95 22.34 um, and 5 on its own grid lines.

4. Second Attempt: Two Checks
=============================

From commit d18c296 the repair checks twice, with 17 um and 13 um tiles,
and takes as real only the markers that both checks report at the same
place; the tile-edge test is gone. A marker that outlives its repair is
routed with its clock nets at its second finding, with the neighbours'
nets at its third, and left at its fourth; a cycle has five passes. Each
check of the two takes under a minute, against 6 minutes for the one
check before. ``make script-tests`` reads two reports with no marker in
common, and the steps of the wider repair; with the common test replaced
by "always" and with a marker left at its third finding, it reported one
miss each.

The second attempt started at 11:57 with commit d18c296 and ended with
fill, finish and GDS at 13:43. Counts from its log: markers of each check
with 17 um and 13 um tiles, the markers that both reported, how many of
those a previous check had found too, and the nets that the pass routed
again (a final check routes nothing; its nets are listed for the record):

====== ====== ====== ====== ============ ============
Check  17 um  13 um  Both   Found again  Nets
====== ====== ====== ====== ============ ============
1.1    200    390    117    0            127
1.2    128    324    45     2            45
1.3    122    317    39     4            33
1.4    101    296    18     0            19
1.5    87     282    4      0            7
1.fin  85     280    2      0            (3)
2.1    89     284    6      2            5
2.2    84     279    1      0            2
2.3    84     279    1      0            2
2.4    84     279    1      0            2
2.5    84     279    1      0            2
2.fin  84     279    1      0            (2)
3.1    84     279    1      1            2
3.2    83     278    0      0            0
====== ====== ====== ====== ============ ============

The markers fell from 117 to 2 in the first cycle. The timing check on
extracted wires after it read +9.4 ps setup and +4.5 ps hold, under the
stage's 5 ps margin, and one pin over its slew limit; its round changed 3
cells. The second cycle's one marker stayed new at every check (a
different place each time or the same one cleared and made again; the
log does not say which), and its timing check read 2 pins over their
slew limit, whose round changed 2 cells. In the third cycle the marker
left from the second was routed with its clock nets at its second
finding, and the next check read 0. The timing check after it read
+9.9 ps setup, +5.2 ps hold and 0 pins over their slew limit on
extracted wires, so the stage ended with the repaired route
(``5_route.odb``, 13:32).

5. Sign-off
===========

``signoff run signoff/uop_cache.toml --record`` was started on run 17's
final database at 14:28. It ended at 15:00 with the verdict line

.. code-block:: text

   SIGNOFF FAIL uop_cache (not signed off): 25 passed; failed: routing, drc, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Each of the three failures was the same item: "nothing fails under the
pending row ...: remove the row". Every other item of routing (0
markers), drc (124 of 620 windows; 41,772 markers in 16 rules that stock
blocks break too, not judged) and electrical passed, as did slack,
corners, clocks, lvs, power, ir, equiv, bench, coverage, mutants and
gatesim. The three rows are removed from ``signoff/pending``.

The same command without ``--record``, from 15:18 to 15:44 on the same
database with the rows removed, ended:

.. code-block:: text

   SIGNOFF PASS uop_cache: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures line: setup_slack_ns=0.009891, hold_slack_ns=0.005208,
power_mw=74.744, wire_length_um=8.961e+05, die_area_um2=59009,
bench_hit_uops_per_cycle=8, bench_hit_latency_cycles=6. The database was
made stage by stage across runs 16 and 17 (run 16's route and timing
rounds, run 17's repair from a copy of its build folder), not by ``make
signoff`` from a clean checkout.

6. Clock Tree, Own Checks and Views
===================================

``make own-checks CHECK_DB=.../6_final.odb CHECK_TAG=run17`` on run 17's
final database, started at 16:21 (log lines):

.. code-block:: text

   scan_shift: PASS 40 chains, 12929 flops, 426 shift cycles
   vt_share: PASS SLVT 14.2% of cells, limit 28%
   utilization: PASS 49.2%, limit 60%
   CLOCK PASS (slow and fast, each in a session of its own)

Clock arrival at the sinks on extracted wires (``scripts/clock_report.tcl``,
ps; spread is maximum less minimum):

=================== ====== ======= ======= ======= ======= ====== ====== ====== ======
Group               Sinks  SS min  SS mean SS max  SS sprd FF min FF mean FF max FF sprd
=================== ====== ======= ======= ======= ======= ====== ====== ====== ======
core_clk registers  12,702 583.1   612.8   772.4   189.2   346.6  369.4  442.2  95.6
core_clk ports      1,369  594.7   608.2   636.4   41.7    355.0  374.4  399.3  44.3
core_clk macros     12     567.4   579.6   595.4   28.0    333.5  344.6  354.1  20.6
rp_clk registers    227    181.5   186.5   192.1   10.7    102.2  107.6  114.6  12.5
=================== ====== ======= ======= ======= ======= ====== ====== ====== ======

The sign-off of section 5 read clock slew 48.2 ps at TT (at most 60), port
registers 31.7 ps from the mean at SS, 26.6 ps at TT and 30.0 ps at FF (at
most 58.8), and clock power 13.4 mW of 74.7 mW at TT (an estimate, as the
macro power rests on typical-only views). A count of the cells that drive
a clock net in the final database (a one-off OpenROAD query, not a
committed script) gave 6,331: 3,103 BUFx24, 2,578 BUFx2, 632 ICGx1 and 18
other buffers.

``make views`` on the same database (``VIEWS_DIR`` under the build cache,
16:22 to 16:29) wrote the GDS, LEF abstract, netlist, SPEF, Liberty at the
slow and fast corners each in a session of its own, and the SDC of both
modes; its checks ended "layout views pass" (1,806 of 1,806 ports in the
LEF, 303.966 x 194.130 um) and "netlist and timing views pass" (each
Liberty model times 1,588 of 1,804 ports; median clock-to-output 693.0 ps
slow and 423.0 ps fast).

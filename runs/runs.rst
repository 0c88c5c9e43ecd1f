===============
uop_cache: Runs
===============

1. Table of Runs
================

Every run that decided something is listed below, in order. Timing is at SS
with 5% OCV, the 10% derate on the typical-only SRAM views and 35 ps setup
uncertainty, with ideal clocks before the clock tree, so every slack that
involves an SRAM is an estimate. Hold is at FF. A dash means the stage was not
reached.

==== ============================== =========== ========= ========== ======== ========= ===== =====================
Run  Design                         Stage       WNS (ps)  TNS (ns)   Hold     Overflow  DRC   Area
==== ============================== =========== ========= ========== ======== ========= ===== =====================
01   CRACK_WIDTH 4                  synthesis   --        --         --       --        --    62,896 cells
02   CRACK_WIDTH 2                  synthesis   --        --         --       --        --    55,682 cells
03   CRACK_WIDTH 4, reset from pin  placement   -110.4    -136.5     --       --        --    --
04   CRACK_WIDTH 2, reset from pin  placement   -188.5    -590.2     --       --        --    --
05   reset registered, grid fixed   placement   +52.4     0.0        -9.1     0 (trial) --    26,073 um2, 45.7%
06   stock tree, no repair          clock tree  -123.2    -6.2       -249.7   --        --    --
06   leaf balancing, scan reorder   clock tree  -10.9     -0.032     +7.9     --        --    75,912 cells, 50.2%
07   rp_if fix, full flow           global rt.  -5.1      -0.011     +6.1     0         --    75,912 cells, 50.2%
08   free macro feeds, capped DRT   global rt.  -28.5     -0.276     +11.7    0         --    --
08   one router pass, sign-off      final       -16.9     -0.022     -35.2    0         38252 80,682 cells, 50.8%
09   HB hold cells                  global rt.  -20.7     -0.165     +13.0    0         --    72,317 cells, 50.1%
10   wide channels, full flow       global rt.  +10.3     0.0        -45.7    0         --    71,341 cells, 49.9%
10   one router pass, sign-off      final       -138.6    -3.732     -55.2    0         72628 71,341 cells, 49.9%
11   fences released, new outline   global rt.  -5.1      -0.011     +13.1    0         --    71,846 cells, 49%
12   run 11 from a clean checkout   detail rt.  --        --         --       0         28    71,846 cells, 49%
13   vset_end chain kept            global rt.  +10.5     0.0        +15.0    0         --    71,002 cells, 49%
14   run 13, route in saved legs    detail rt.  --        --         --       0         0     71,002 cells, 49%
14   timing ECO rounds, sign-off    final       +7.3      0.0        +5.1     0         26410 71,073 cells, 49.2%
15   run 14 rebuilt, empty build    global rt.  +10.5     0.0        +15.0    0         --    71,002 cells, 49%
15   route resumed, timing rounds   detail rt.  +9.8      0.0        +5.4     0         820   --
16   run 15 rebuilt, one-leg route  detail rt.  --        --         --       0         0     71,002 cells, 49%
16   timing rounds, repair cycle 1  detail rt.  +6.1      0.0        +3.5     0         832   --
17   repair with two checks         detail rt.  +9.9      0.0        +5.2     0         0     --
18   ECO A on run 17, sign-off      final       +9.8      0.0        +5.2     0         0     71,228 cells
18   ECO A+B on run 17, sign-off    final       +3.6      0.0        +3.9     0         0     71,266 cells
19   make signoff, clean clone      detail rt.  +7.2      0.0        +5.0     0         0     --
19   release 1.0: base, sign-off    final       +9.9      0.0        +5.2     0         0     71,226 cells
19   release 1.0: ECO A, sign-off   final       +9.8      0.0        +5.2     0         0     71,228 cells
19   release 1.0: ECO A+B, sign-off final       +5.9      0.0        +3.9     0         4     71,267 cells
20   mended RTL, clean clone        global rt.  -35.0     -0.306     +15.0    0         --    72,348 cells
20   route, first timing round      detail rt.  +10.6     --         -17.4    0         0     --
21   run 20 again, clean clone      global rt.  -35.0     -0.306     +15.0    0         --    72,348 cells
21   base after checker repair      final       +15.1     0.0        +5.0     0         0     --
21   ECO A+B after its route        detail rt.  -52.6     -0.531     -4.8     0         0     --
21   ECO A+B after timing stage     detail rt.  +7.9      0.0        +1.6     0         --    --
21   release 2.0: base, sign-off    final       +15.1     0.0        +5.0     0         0     72,606 cells
21   release 2.0: ECO A, sign-off   final       +15.2     0.0        +5.1     0         0     72,608 cells
21   ECO A+B, first sign-off        final       +18.1     0.0        +1.6     0         3     72,664 cells
21   ECO A+B after slew stage       detail rt.  +18.0     0.0        +1.6     0         0     --
21   release 2.0: ECO A+B, sign-off final       +18.0     0.0        +1.6     0         0     72,665 cells
==== ============================== =========== ========= ========== ======== ========= ===== =====================

The records of runs 01 and 02, of runs 03 to 05, of run 06 (the clock tree),
of run 07 (the pass toward routing) and of run 08 (fixed macro feeds, capped
router, and its sign-off) give the causes and fixes. The first run 08 row is
the flow's estimate at global route, with hold as the resizer's -3.3 ps
against a 15 ps margin, and the second is the sign-off command's on the
routed database, whose router was stopped after one pass (DRC column:
router violations). Run 09 is run 08's placement with the HB delay cells
freed for hold repair, which took 4,542 hold cells in place of 15,210; it
was not routed. Run 10 (``runs/10_wide_channels.rst``) is the full flow with
every fix from run 08's sign-off. Its first row is the flow's estimate at
global route and its second the sign-off command's on the routed database,
again after one router pass. Run 11 (``runs/11_fence_release.rst``) releases
the unit fences before legalization and takes its outline from the area of
the RTL freeze. Its row is an own timing run on the global-route database,
and its router was stopped in the first pass when the machine was replaced.
Run 12 (``runs/12_clean_route.rst``) repeats run 11 from a clean checkout,
and its row gives the router's violations after the fifth iteration. Its
router was stopped in the sixth, because it would not end within the
session. Run 13 is run 12's flow at commit 3d1192e, which keeps the vset_end
chain through the floorplan stage, taken to global route with
``make grt FLOW_THREADS=8``. Its row gives the resizer's last figures after
repair at global route (usage 21.9%, 1,032,732 um of global wire against run
12's 1,090,416 um, 388 hold cells). Run 14 (``runs/14_route_legs.rst``)
rebuilds run 13 on a replaced, slower machine and routes it in saved legs;
up to global route it gave run 13's figures, and its router ended at 0
violations after 16 passes. Its second row is the sign-off command's on the
final database after four rounds of the timing ECO (flow of commit 11a0ea9,
run stage by stage); its DRC column counts the judged DRC markers, which
come from router patches that the timing ECO's extraction had dropped.
Run 14's sign-off is the run recorded in ``runs/signoff.csv``.

Run 15 (``runs/15_rebuild.rst``) rebuilds the block from an empty build
folder on a replaced machine that had lost run 14's databases, and records
the cause of the routing markers that the router had read as 0, found on
the platform's gcd design, with the repair after the router checker that
follows from it. Its first row gives the resizer's last figures at global
route, which repeat run 13's at 12 threads. Its second row is the timing
ECO's extraction after the last round of its second attempt, on a route
resumed from the router's pass 4 snapshot; its DRC column is the router
checker's count on that snapshot (the router counted 40), before the
repair after the checker.

Run 16 (``runs/16_rebuild.rst``) rebuilds the block once more from an
empty build folder on a replaced, faster machine, and lets the router run
to its end in one leg. Its row gives the router's count after its last
pass (pass 16), reached after the same counts at every pass as run 14's
route.
Its second row is the timing check on extracted wires after the timing
rounds and the first cycle of the repair after the router checker; its
DRC column is the checker's count after that cycle, of which 807 lie at
the checker's tile edges and 25 elsewhere.

Run 17 (``runs/17_checker.rst``) runs the repair after the router checker
again on run 16's database after the timing rounds, with two checks of
17 um and 13 um tiles whose common markers are taken as real. Its row is
the timing check on extracted wires after the third repair cycle; its DRC
column is the count of markers that both checks reported at the last
check (the 17 um check alone read 83, the 13 um check 278, on lines of
their own grids).

Run 18 (``runs/18_eco.rst``) makes ECO A and then ECO A+B on run 17's
final database and signs each off. Its rows are the sign-off command's,
setup at SS and hold at FF, DRC column the routing check's violations.
ECO A passed; ECO A+B failed on 43 scan-enable pins over the slew limit,
which the ECO flow's new repair on extracted wires is meant to mend.

Run 19 (``runs/19_release.rst``) is release 1.0: ``make signoff`` from a
fresh clone at commit 99c63c7 with an empty build folder, on a replaced
machine whose cache came back empty, resumed after a session stop from
its saved stages. Its first row is the last timing round's extraction on
the finished route, with the router's count after its last pass. The
other three are the sign-off command's on each revision's final
database, setup at SS and hold at FF, DRC column the routing check's
violations. The base and ECO A passed; ECO A+B failed on 4 routing and 2
DRC markers at one M4 place that its checker repair left.

Run 20 (``runs/20_release.rst``) is ``make signoff`` from a fresh clone at
commit 4f22ad7, the first layout of the mended RTL. Its first row is the
flow's repair at global route, with hold as the repair's last row against
its 15 ps margin. Its second row is the first timing round's reading of
the finished route on extracted wires, before its repair, with the
router's count after its last pass. The session stopped inside that
round's route and the cache folder did not survive it, so run 20 has no
later figure.

Run 21 (``runs/21_release.rst``) is the same ``make signoff`` from a fresh
clone at commit f9165f0, after run 20 was lost. Its first row is the
repair at global route, run 20's to the last digit. Its second row is the
flow's last timing check on extracted wires after the third cycle of the
repair after the router checker, with 0 markers that both checks report.
The third row is ECO A+B on extracted wires after its route and two
checker cycles, the fourth the same after the ECO timing stage's route
and release (before its checker cycle). The next three rows are the
sign-offs of the base and ECO A in release 2.0 and ECO A+B's first
sign-off, which failed; its DRC column counts the router-rule markers of
its routing check (the DRC deck found none). The next row is ECO A+B on
extracted wires after the slew stage and its checker cycle, the last
cycle's release with 0 markers that both checks report. The last row is
ECO A+B's sign-off in release 2.0, from the same make after the slew
stage (run record, section 13); the base and ECO A were signed off again
by that make with the figures of their rows.

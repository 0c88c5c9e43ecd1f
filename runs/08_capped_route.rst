========================================
Run 08: Fixed Macro Feeds, Capped Router
========================================

1. Run
======

Run 08 is ``make final FLOW_THREADS=10 FLOW_ROUTE_ITERATIONS=1`` from the
clock tree stage at commit 17a17d2, on run 07's placement. The clock tree
hook feeds the fakeram buffers from free branches, and the detailed router is
capped at one pass so that a GDS, however dirty, reaches the sign-off
command.

2. Clock Tree
=============

The first try fed each fakeram buffer from the net above the nearest free
leaf. The fakerams then arrived after their target, and hold repair on their
write data stopped at the resizer's cap of 20% of the instances (RSZ-0060)
with 14,139 buffers at -42.3 ps. The buffer is now fed from the branch net at
least 120 ps before the leaf, and the balancing passes add the rest. Hold
repair then stopped at the cap again at -15.7 ps against its 15 ps margin, so
the cap was raised to 30%.

=========================== =============== ===============
Figure                      Before repair   After repair
=========================== =============== ===============
setup WNS, SS (ps)          -147.6          -21.2
setup TNS, SS (ns)          -44.06          -0.165
hold WNS, FF (ps)           -116.0          -79.5
delay buffers               3,687           3,687
hold buffers                --              15,210
=========================== =============== ===============

Hold repair ended at +15.0 ps with its margin, but the legalization after it
moved cells by up to 60 um (HPWL +7%), because the west refill fence adopted
3,214 cells, most of them hold buffers of the refill inputs, and the hold
slack fell to -79.5 ps. The refill columns are too narrow for the hold
buffers that their inputs need.

3. Global Route
===============

Global routing had no overflow (23.7% usage). Its repair left setup at
-28.5 ps on the enables of the slice skid-buffer clock gates, which
``ren_ready`` drives, and hold at -3.3 ps against the 15 ps margin (TNS
-9.1 ps), with 3 more hold buffers.

4. Not Checked
==============

Detailed routing had started its single pass when this record was written.
The figures above are the flow's own, with estimated parasitics and the
typical-only fakeram views, and are estimates.

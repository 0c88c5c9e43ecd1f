===================================
Run 11: Fences Released, New Outline
===================================

1. Run
======

Run 11 is the full flow from synthesis at commit 78f3636, built with
``make grt FLOW_THREADS=8`` and then ``make route FLOW_THREADS=12``. It
carries two changes from run 10 (``runs/10_wide_channels.rst``): the
outline is sized from the area of the RTL freeze, and the unit fences are
released before detailed placement. Detailed routing was stopped at 80% of
its first pass when the build machine was replaced, and the databases and
logs went with it. The figures below were read from those logs before the
machine was replaced. Run 12 repeats the same flow from a clean checkout
on 12 threads, and up to global route it gave the same figures (1,090,416 um
of global wire, 244 repair buffers and 420 hold cells, 71,846 cells).

2. Cause
========

Run 10's first router pass left 82,982 violations at the tops of the slice
channels, while global route read no overflow. The cells there were not
where global placement had put them. The detailed placer legalizes a fence
as one group, and when a single cell of the group finds no legal site near
its target, the whole group is taken out and packed row by row from a
corner of its region. Run 10's legalization moved the slice cells by
14.7 um on average (3.2 um over the block) and raised the wire length by
21%, so the slice logic sat as dense bricks at the channel tops.

3. Fix
======

Once global placement has put every unit in its fence, the fences have done
their work, so ``flow/fence_release.tcl`` removes the groups and regions
ahead of detailed placement. The legalizer then moves each cell to the
nearest free site. ``scripts/check_floorplan.tcl`` still holds every unit's
cells inside its channel or column on the legalized placement, and found no
cell outside on run 11.

The core is now sized from the 26,048 um2 of cells, taps and macros at the
RTL freeze and the 45% utilization of the specification, at the width that
the macro row needs: 301.8 x 192.0 um, a die of 304.0 x 194.1 um
(59,009 um2), within the 58,900 to 65,000 um2 of the limits. The routing
plan of one slice channel is in the specification's floorplan section.

4. Results
==========

The table compares run 11 with run 10 up to the first router pass.

======================================= ============ ============
Figure                                  Run 10       Run 11
======================================= ============ ============
Die area                                58,188 um2   59,009 um2
Mean legalization move, block           3.2 um       0.2 um
Wire length change in legalization      +21%         +1%
Utilization after placement             45.6%        45.1%
Clock delay buffers                     3,332        3,244
Delay buffers over 50 um from driver    155          149
Global route usage, overflow            25.8%, 0     23.2%, 0
Setup WNS at global route               +10.3 ps     -5.1 ps
Setup TNS at global route               0.0 ns       -0.011 ns
Hold WNS at global route                -45.7 ps     +13.1 ps
Router violations, first pass           59,023 (90%) 19,532 (80%)
======================================= ============ ============

The placement picture (``runs/11_placement_units.png``) shows the slice
logic spread down each channel in place of the bricks at its top. The
scan-input hold miss of run 10 is gone at global route, where 420 hold cells
took hold to +13.1 ps against the 15 ps margin of the flow. Setup misses by
5.1 ps at global route, to be taken by the timing ECO stage on the routed
database.

5. Not Checked
==============

Detailed routing did not finish, so no routed figure, sign-off run or
clock report exists for run 11. The worst 10 um bin of the first pass was
not measured.

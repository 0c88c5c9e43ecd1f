=============================
Run 06: Clock Tree and Repair
=============================

1. Runs
=======

Run 06 covers the clock tree stage on the placed database, first in probes
that built the tree and measured it without repair, then in three passes of
``make cts`` at the commits named below. Latencies are the mean of the early
and late arrival of the rising edge at SS, with clock wires estimated on M5,
as ``scripts/clock_report.tcl`` reports them.

2. Stock Tree
=============

The tree builder's own tree put the core_clk registers between 464 and 664 ps
and the port registers between 492 and 629 ps, against a mean of 524 ps. The
refill columns were latest, because one repeater drove a dozen leaf buffers
along the column, and the line builder earliest. The fakerams, which the tree
builder puts on a macro tree of their own, arrived up to 140 ps after the mean.
``scripts/clock_report.tcl`` fails this tree at 105 ps from the mean, against
the 59 ps that the specification allows a port register::

    core_clk registers      12666    491.7    574.2    679.1    187.4     104.9
    core_clk ports           1369    498.3    592.6    679.1    180.7     104.9
    MISS core_clk: a port register lies 104.9 ps from the mean, over 58.8 ps

3. Leaf Balancing
=================

``flow/cts_balance.tcl`` sets every leaf after the tree. Two ways to speed up
a late leaf were tried and dropped: feeding its driver from a net higher up
the branch made it 100 ps later, because the long wire then hung on a loaded
net, and splitting the crowded refill repeater into five buffers gained 2 ps.
Only SLVT on branches that feed late leaves alone was kept. Early leaves get
delay buffers, and the target is a high percentile of the leaf arrivals, so
that the few late leaves set the level for the rest. The probes compared the
targets below (SS, before repair).

=========== ============= ================== ============== =============
Target      Delay buffers Port registers     Hold WNS (FF)  Hold TNS (FF)
=========== ============= ================== ============== =============
none        0             492 to 629 ps      -202.0 ps      -235.7 ns
90th pct    1,617         541 to 614 ps      -136.5 ps      -128.5 ns
95th pct    1,762         541 to 614 ps      -131.3 ps      -126.0 ns
=========== ============= ================== ============== =============

At the 95th percentile the refill registers still lay 59 ps (SS) and 76 ps
(FF) after the mean, so the flow uses the 99th percentile.

4. Hold Repair and Scan Order
=============================

With the 99th percentile, hold repair found 11,138 endpoints and had not
converged after 9,773 buffers, its worst endpoint on a scan input. The chains
had been stitched by location before the tree, so neighbours hung on
different branches of a 600 ps tree and each hop carried the early and late
derates of the whole path. ``flow/scan_reorder.tcl`` now orders each chain
along a depth-first walk of the tree, keeping its flops and its last flop.
The hold endpoints before repair fell to 5,692, and repair converged with
10,708 hold buffers at +7.1 ps (FF).

5. Gating Checks
================

The same pass left setup at -42.7 ps on the enables of the slice and output
clock gates, which ``ren_ready`` drives directly. The gates were clocked 283 ps
before the registers, because the delay buffers sat below them. A gate whose
leaves are all early now gets their common delay ahead of its clock pin. In
the next pass the delay buffers fell from 4,510 to 2,779, setup after repair
reached -10.9 ps (TNS -32.2 ps) and hold +7.9 ps with 11,423 hold buffers. The
clock report of that tree (placement estimate) reads as follows.

======================== ========= ========= ========= ============
Group                    SS (ps)   Spread    FF (ps)   Spread
======================== ========= ========= ========= ============
core_clk registers       620.8     48.3      370.4     84.1
core_clk port registers  624.0     45.4      388.5     64.7
core_clk fakerams        596.1     29.1      350.3     24.2
rp_clk registers         179.7     17.1      103.8     6.9
======================== ========= ========= ========= ============

Port registers lie at most 26.0 ps (SS) and 55.9 ps (FF) from the mean. The
FF figure is close to the 59 ps allowed, because the refill leaves are
relatively later at FF.

6. Legalization After Global Routing
====================================

Repair at global routing put three refill repeaters over the data macros, up
to 40 um from a row, and the stage's legalization, which uses the stock reach
of 27 um, stopped with DPL-0036. Every bare legalization now reaches 60 um,
as in the placement stage.

7. Not Checked
==============

The latencies above rest on the placement estimate of the clock wires, not on
extraction, and the fakeram views are typical only, so every figure that
involves a fakeram is an estimate.

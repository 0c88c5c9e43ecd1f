=================================
Run 07: First Pass Toward Routing
=================================

1. Run
======

Run 07 is ``make final`` from synthesis at commit 01d34ce, after the
``rp_if`` change of commit 526a7f0. It reached global routing and entered
detailed routing. This record gives the stages that ended, the early sign-off
runs on the global-route database and what stopped the pass.

2. Stages
=========

The stages and their main figures are listed below. Slack is from the flow's
own timing, at SS for setup and FF for hold, with the placement estimate
before global routing and global-route parasitics after it.

=================== ========== ============== ============= =========================
Stage               Time       Setup WNS (ps) Hold WNS (ps) Note
=================== ========== ============== ============= =========================
synthesis           2.3 min    --             --            55,674 cells
floorplan, place    9 min      --             --            45.7% utilization placed
clock tree, repair  11 min     -10.9          +7.9          2,779 delay, 11,423 hold buffers
global route        16 min     -5.1           +6.1          no overflow, 22.8% usage
detailed route      not ended  --             --            44,380 violations after the first pass
=================== ========== ============== ============= =========================

Global routing used 1,064 mm of wire and had no overflow on any layer.
Utilization after the tree and repair is 50.2% (cells 11,814 um2, taps 213
um2, macros 16,606 um2 over a 57,047 um2 core). SLVT cells are 13.1% of
75,912 cells.

3. Gated Macro Clocks
=====================

An early sign-off run of the logic group on the global-route database
(``signoff run ... -D stage=5_1_grt --only logic``) failed equivalence on one
item::

    fail macros: 12 of 1982 macro inputs differ from the synthesised netlist:
    u_template.u_macro/clk, u_tag1.u_macro/clk, u_tag0.u_macro/clk, ...

The clock tree hook had fed each fakeram clock buffer from the net above the
nearest register leaf, and near the data row every such leaf was a line
builder slot behind its clock gate, so every macro clock was gated. The RTL
comparison failed for the same reason, with 4,760 register next states and
``dec_lookup_hit`` and ``dec_lookup_valid`` different. The hook now takes only
leaves that no gate drives (commit 59b514e), and ``flow/eco_macro_clock.tcl``
moves any gated feed of a routed database to a free leaf. The same run also
listed 213 unread inputs, the bits that the interface ignores, which the
sign-off configuration now allows with their reason.

4. Early Sign-Off With the Macro ECO
====================================

``flow/eco_macro_clock.tcl`` was applied without rerouting to a copy of the
global-route database (``5_1_grt_eco.odb``), and the sign-off command was run
on it with ``-D stage=5_1_grt_eco``. The results are below.

=========== ======== =========================================================
Check       Result   Note
=========== ======== =========================================================
structure   pass     213 unread inputs listed
equiv       pass     compared with ``scan_en`` at 0
crossings   pass     6 of 6 items
gatesim     pass     24 of 24, every run on the synthesised and the ECO netlist
rtl         fail     87 registers differ, 4,492 unmatched, 746 without partner
=========== ======== =========================================================

The RTL comparison matched no partner for 391 RTL registers (for example
``u_cracker.block_mix`` bits) and 355 netlist registers, and the registers
fed by them could not be matched either. The netlist is proved equal to the
synthesised one and passes every bench run. The same check on the synthesised
netlist alone (``-D stage=1_synth --only rtl``) fails the same way, with 146
RTL registers and 125 netlist registers without a partner and 4,761 next
states different, so the cause lies between the RTL and synthesis, most likely
the register names that synthesis merges and renames. This was not confirmed.

With the macro feeds moved, ``scripts/clock_report.tcl`` (placement estimate)
gave the fakerams a mean of 636.3 ps at SS against 621.6 ps for the
registers, because the ECO keeps the delay buffers chosen for the gated feed.
The scan shift check passed on the same netlist: 40 chains, 12,895 flops, 425
shift cycles.

5. Detailed Routing
===================

Detailed routing used 8 threads and 35 GB. Its first pass took about 55
minutes and ended with 44,380 violations, and the second pass had reached 20%
after 17 minutes. At that rate it could not end, be followed by the ECO stage,
the final report and a full sign-off run within the time available, so the
pass was stopped and run 08 was started from the clock tree with the fixed
hook and the router capped at three passes. The likely cause is the density of hold buffers in the refill
columns (3,147 cells adopted by the west column's fence after hold repair),
which was not confirmed on the routing report.

6. Not Checked
==============

No routed database exists, so routing, antennas, DRC, LVS, extracted timing,
power and IR drop were not run, and the clock report rests on the placement
estimate. Timing figures rest on the typical-only fakeram views with a 10%
derate and are estimates.

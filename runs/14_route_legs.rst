=====================================
Run 14: Detailed Route in Saved Legs
=====================================

1. Run
======

Run 14 is run 13's flow rebuilt from an empty build folder on a replaced
build machine, at commit d3f281a, with ``make grt FLOW_THREADS=12``. Up to
global route it gave run 13's figures exactly: 1,032,732 um of global wire
at 21.88% usage with no overflow, 388 hold cells and 71,002 cells. Detailed
routing then ran from commit f0582fb with ``make droute FLOW_THREADS=12``.

The replaced machine is slower. Its first router pass took 63.5 minutes
against run 12's 34, with the same violations to within 3%, and the clock
tree stage took 1,486 s.

2. Saved Legs
=============

The stock detailed-route step writes nothing until the router ends, and
run 12's route was lost when it had to be stopped after five hours. The
stage is now ``flow/droute.tcl``. It asks the router for a snapshot of the
database after every pass (the router's ``snapshot`` debug level with
``detailed_route_debug -snapshot_dir``) and for a DRC report of every pass,
the first included. Snapshots are kept in a folder for each leg, keyed to
the digest of the global-route database. A ``make droute`` after a stop
loads the newest snapshot and routes on. On gcd the router then counted the
saved wires as initial routing and its first passes ended near the
snapshot's count; on this block a first pass over a routed database routes
every net in each region again (section 9), so a resumed leg of this block
is untried. Run 14's route ran in one leg.

On the platform's gcd design a route capped after pass 1 (9 violations)
and resumed in a second leg ended at 0 violations. The resumed leg first
read 13 violations, because the saved database holds the wires but not the
router's own markers, which it finds again.

3. Passes
=========

The table gives the router's passes of the first leg, as far as they ran
before this record was written.

========= ============ ========= =============
Pass      Violations   Time      Peak memory
========= ============ ========= =============
0         29,403       63.5 min  34.8 GB
1         5,056        80.0 min  38.8 GB
2         3,745        54.1 min  38.8 GB
3         232          33.7 min  38.8 GB
4         40           19.5 min  38.8 GB
5         19           48.1 min  38.8 GB
6         4            11.6 min  38.8 GB
7         4            4.2 min   38.8 GB
8         2            26.3 min  38.8 GB
9 to 15   2            1.1 min   38.8 GB
16        0            0.6 min   38.8 GB
========= ============ ========= =============

The route ended at 0 violations after 5 hours 44 minutes in one leg, with
895,761 um of wire and 849,750 vias. Passes 5 to 7, 9, 10 and 15 ran on
guide tiles and passes 8, 11 and 16 on the router's stubborn tiles (the
tiles around each violation, tried with several costs), and the router
skipped passes 12 to 14. The antenna check
after routing found 0 net and 0 pin violations, so no repair pass ran, and
``5_2_route.odb`` was written at 49% utilization.

4. First Pass
=============

The first pass left 29,403 violations, a little under run 12's 30,138.
``scripts/drc_map.py`` on the pass report gives their places. The worst
10 um bins lie in the south band of the block, 0 to 40 um from the south
edge and 90 to 190 um from the west edge, which is the valid array. Run
10's worst bin, at the top of a slice channel, held 3,278 violations, and
run 14's worst holds 616.

.. code-block:: text

   worst 10 um bins (lower left corner, um)
       x       y    count  main classes
     110.0    10.0    616  Lef58EolKeepOut/M2 96, Lef58EolKeepOut/M4 66, Metal Spacing/M3 57
     170.0    20.0    418  Lef58EolKeepOut/M2 69, Metal Spacing/M3 56, Short/M2 41
     130.0    10.0    402  Lef58EolKeepOut/M2 75, Short/M2 42, Recheck/M2 41
     120.0    10.0    397  Metal Spacing/M3 58, Metal Spacing/M4 46, Lef58EolKeepOut/M4 39

Each bin was given the unit that holds most of its cells. The valid array
holds 18% of the cells and 41% of the violations, at 924 violations a
thousand cells against 220 to 660 in the other units.

The table below gives the violations by unit.

============== ========== ====== ==================
Unit           Violations Cells  Per thousand cells
============== ========== ====== ==================
valid_array    11,596     12,545 924
line_builder   3,670      9,740  377
decode_queue   1,893      4,909  386
xbar_slice0    1,737      2,976  584
fetch_lookup   1,652      4,917  336
cracker        1,498      5,719  262
rp_if          888        1,355  655
============== ========== ====== ==================

The violations follow the density of signal pins. The table below groups
the bins by their signal pins.

=========================== ==== ========== ========== ==================
Signal pins in 100 um2       Bins Violations Per bin    Cell area share
=========================== ==== ========== ========== ==================
Under 300                    147  801        5.4        under 0.11
300 to 599                   80   2,917      36.5       0.17 to 0.27
600 to 899                   98   7,103      72.5       0.31 to 0.38
900 to 1,199                 108  13,884     128.6      0.42 to 0.58
1,200 and over               13   3,802      292.5      0.69
=========================== ==== ========== ========== ==================

The two densest bins of the valid array hold 49 and 48 BUFx24 clock
buffers, 28% to 30% of their cell area. The tree builder gives every gated
net a tree of its own, and each of the 576 valid-array clock gates, over
six or eight registers, got three BUFx24 buffers (a root and two branches).
These are 1,728 of the block's 3,110 BUFx24 buffers, for 3,584 of its
12,929 registers.

The clock-tree stage made these bins dense. The table follows the four
worst bins (400 um2) from placement to global route. At placement they held
41% to 45% cell area each, no more than the block's 45%, and the clock tree
stage added 168 tree buffers, 172 balancing delay buffers and 100 hold cells
to their 1,093 cells, which raised them to 58% to 76%.

================================== ========= ========== =============
Figure, four worst bins            Placement Clock tree Global route
================================== ========= ========== =============
Signal pins in each bin            943-1,075 1,198-1,302 1,200-1,304
Cell area share of each bin        0.41-0.45 0.58-0.76  0.59-0.76
Cells, logic and clock gates       1,093     1,104      --
Tree buffers, delay buffers, hold  0         440        --
Bins of the block with 900 pins    77        118        121
================================== ========= ========== =============

After the second pass (5,056 violations) the worst bins are still those of
the valid array, led by the bin at 110, 10 um with 218. After the fourth
pass, 118 of the 232 violations lie in the two bins at 110 and 120 um, 10 um
from the south edge, the densest of the valid array.

.. code-block:: text

   worst 10 um bins (lower left corner, um)
       x       y    count  main classes
     120.0    10.0     63  Lef58EolKeepOut/M2 12, Metal Spacing/M3 10, Metal Spacing/M4 9
     110.0    10.0     55  Lef58EolKeepOut/M4 9, Metal Spacing/M2 6, Lef58EolKeepOut/M5 6
      50.0   140.0     15  Lef58EolKeepOut/M2 9, Metal Spacing/M2 2, Short/M2 1

After the fifth pass, 37 of the 40 violations lie in the same two bins,
between valid-array logic nets and the first-level nets of the valid-array
row clock trees (``clknet_0_u_valid_array/g_row[N].row_clk``), on M2 to M5.
Two more are M5 spacing between ``rp_clk`` and ``rp_addr[5]`` and
``rp_rdata[24]`` at their pins on the south edge. Their nets' guides are at
most 45 um long, so the guide-tile workers of the sixth pass come from
many short guides merged over the same dense corner, and the pass ran on
one thread.

5. Last Passes
==============

From run 12's log and the router's source, the last passes are slow for a
reason of their own. Once 100 violations or fewer remain, the router stops
working tile by tile over the block. For every violation it makes a worker
from the whole global-route guide of each net in it, merging guides of one
direction that overlap. A violation on a net whose guide runs across the
block gives a worker of that length, and such a worker ran for most of each
of run 12's fourth to sixth passes on one thread. Which nets those were was
not read, because run 12's reports were lost. Run 14's reports of every
pass will show it.

6. Clock Tree Trial
===================

A trial beside the route took run 14's placement through the clock tree and
global route on 3 threads, with one change to the balancing hook. Every
clock gate whose subtree held only buffers over at most eight registers
within 20 um of the gate got one BUFx4 leaf buffer at the registers' centre
in place of that subtree, and the balancing passes then delayed the gate.
An ICGx1 driving its registers with no buffer, the trial's first form, gave
661 registers over 60 ps of clock slew at TT (up to 98 ps), so the leaf
buffer stayed. The change took 506 of the 576 valid-array gates.

The table compares the trial with run 14 at the clock tree (CTS) and at
global route (GRT). Slews are at TT with placement estimates, and the other
figures are the flow's own.

========================================= ============ ============
Figure                                    Run 14       Trial
========================================= ============ ============
BUFx24 clock buffers                      3,109        1,591
BUFx4 leaf buffers                        0            506
BUFx2 delay buffers                       2,578        3,226
Cell area at CTS, without taps            11,612 um2   11,032 um2
Largest cell-area share of a 10 um bin    0.81         0.68
10 um bins with 1,200 signal pins or more 11           8
Registers over 60 ps of clock slew, TT    1            1
Setup WNS after repair, CTS               -10.7 ps     -10.8 ps
Hold cells, CTS                           177          89
Setup endpoints before repair, GRT        291          469
Setup WNS after repair, GRT               +10.5 ps     -2.3 ps
Hold cells, GRT                           388          510
Global wire                               1,032,732 um 1,028,831 um
========================================= ============ ============

The trial frees 580 um2 of clock cells, mostly in the valid array, but the
signal-pin density of the worst bins hardly changes, because a BUFx24 has
only two signal pins and the pins come from the logic. It also costs 13 ps
of setup at global route. Before repair the worst endpoint was a
``ren_uop`` register of a compaction slice (-91.9 ps against -65.7 ps), and
after repair the enable of a slice skid-buffer clock gate. Why these lost
slack was not traced. The change was therefore not kept.
Whether it lowers the router's first-pass violations was not measured,
because a second router could not run beside run 14's.

The one register over 60 ps in both is
``u_line_builder/g_buffer[2].slot_q[117]``, which the tree builder left on
a second-level net of the slot clock, 224 um from its BUFx24 driver
(171.9 ps at TT). The timing ECO's clock-leaf step is meant for such a
register, and it has not yet run on a routed database.

7. Placement Density Trial
==========================

A second trial placed run 14's floorplan with a global placement density of
0.35 in place of 0.45 (``PLACE_DENSITY=0.35`` on the make command line; the
placer raised it to 0.37 where the free area was short) and took it through
the clock tree and global route on 3 threads. The table compares it with
run 14.

========================================= ============ ============
Figure                                    Run 14       Trial
========================================= ============ ============
10 um bins with 900 signal pins, placed   77           7
Worst bin, signal pins, placed            1,162        945
Largest cell-area share of a bin, placed  0.49         0.40
Wire length, placed (HPWL)                698,653 um   827,697 um
Setup WNS after repair, CTS               -10.7 ps     -37.3 ps
Global wire                               1,032,732 um 1,195,792 um
Global-route usage                        21.88%       25.76%
Setup WNS after repair, GRT               +10.5 ps     -40.3 ps
Hold cells, GRT                           388          688
========================================= ============ ============

The lower density takes the pin density of every bin under the level of
the router's worst bins, but it spreads the whole block and costs 16% of
wire and 51 ps of setup at global route. A lower density in the valid
array alone, where the clock-tree stage adds its cells, is the next
candidate. It was not tried.

8. Timing ECO on the Routed Database
====================================

``make route`` at commit f0582fb ran the fill, the macro clock ECO and the
timing ECO on the routed database, with extraction at SS. The macro clock
ECO found every fakeram clock feed free and changed nothing. The timing
ECO's own lines are below.

.. code-block:: text

   eco timing: before
   worst slack max 13.8
   worst slack min -17.0
   tns max 0.0
   eco timing: worst register clock slew 120.4 ps, 2 leaf nets over 52.0 ps
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0046] Found 52 endpoints with hold violations.
       final |       0 |      48 |            0 |    +0.0% |   5.177 |   0.000 | u_data_b1_m0/u_macro/wd_in[74]
   [INFO RSZ-0032] Inserted 48 hold buffers.

On extracted wires the routed setup slack is +13.8 ps against +10.5 ps
from the resizer at global route. The clock-leaf step moved nine registers
of two leaf nets, the slot clock of line-builder buffer 2 among them, onto
five new leaf buffers, and hold repair took the worst hold slack from
-17.0 ps to +5.2 ps on its own estimates with 48 buffers, touching 104
nets.

9. Rerouting on a Routed Database
=================================

The stage then ran the detailed router on the database with those 104
nets unrouted. Its first pass did not behave as a repair of 104 nets:

.. code-block:: text

   Completing 10% with 0 violations.
   elapsed time = 00:05:18, memory = 18646.70 (MB).
   Completing 20% with 0 violations.
   elapsed time = 00:11:46, memory = 32651.07 (MB).
   Completing 30% with 1330406 violations.
   elapsed time = 00:14:56, memory = 39746.74 (MB).

Its first batch of workers, a quarter of the block, left 1,330,406
violations at 40 GB, against 7,255 after the same batch of the full route
from global route. Both runs of the stage reached that point, and the
second was stopped there. Three trials found the cause:

- The plain routed database ``5_2_route.odb`` with the wires of 12 nets
  removed stopped in the first pass with DRT-1231 (no access point) on the
  scan-enable pin of ``u_xbar_slice3/skid_uop1[78]``, a net that still had
  its wires. So the first pass was routing nets with wires.
- The router's source: a net with wires counts as initial routing, and in
  the first three passes such nets are left out where the worker collects
  nets by pins and by guides, but not where it collects them by the wire
  shapes inside its region. Each worker thus routed every net with a shape
  in it again, against the wires left outside its region.
- The same removal on the platform's gcd ended at 4 violations, so the
  effect depends on the block; on this block the rerouted nets did not
  meet their old wires at the worker edges.

``flow/eco/reroute.tcl`` now holds every routed net while the router runs.
Its shapes, read with ``dbWirePathItr`` and so with their extensions, are
copied into special wiring with truncated ends, its wiring is detached from
it, its cell pins are disconnected and its guides cleared, and the net is
marked special. The router keeps special wiring as fixed and routes only
the nets without wires. Each of these steps answers a stop seen on gcd: the
router stops on a special net with guides (DRT-0218), removes the wiring of
special nets when it writes its result, and crashes on a special net's cell
pins when it writes their access points and on a port without a net. A
later session attaches the wiring again, connects the pins from a list and
removes the special wiring, because removing it in the router's own session
crashed. On gcd, 10 removed nets routed to 0 violations and the 421 held
nets came back with the same wiring, entry for entry.

With the nets held, the same 104 nets routed on run 14 as below (12
threads, 72,903 nets held as 1,571,811 shapes).

============ ========== ======== =========
Pass         Violations Minutes  Memory GB
============ ========== ======== =========
0            161        4.3      17.1
1            10         5.4      17.3
2            4          0.3      17.2
3 (guides)   3          0.4      17.2
4 (guides)   3          0.4      17.2
5 (stubborn) 0          0.6      17.0
============ ========== ======== =========

The router took 11 minutes with pin access (1 minute), and the stage ended
with no net without wires. It is now three scripts: repair
(``flow/eco_timing.tcl``), route (``flow/eco_timing_route.tcl``) and release
with fill and extracted timing (``flow/eco_timing_release.tcl``), and the
functional ECO's route stage is split the same way.

10. Rounds
==========

Timed again on extracted wires after the first round, hold was -13.3 ps:
the new clock-leaf buffers had been timed on wire-load estimates (EST-0027),
and their real wires made the late capture clock later still, at the
registers that they had taken over (``scan_in[17]`` into
``u_rp_if/u_req_sync/q``, and cracker outputs into line-builder buffer 2).
``make route`` therefore runs up to three rounds (``FLOW_ECO_ROUNDS``) until
a round finds every margin met. The rounds on run 14 were each run as the
recipe runs them, stage by stage.

Each row gives the stage's own lines: slack at SS (setup) and at the
worst corner (hold) on extracted wires before and after the round, and
what the round changed.

===== ================ ======================================== =================== ================
Round Before (ps)      Repair                                   Route               After (ps)
===== ================ ======================================== =================== ================
1     +13.8 / -17.0    2 slow clock leaves split (7 BUFx12),    104 nets, 161 to 0  +12.5 / -13.3
                       48 hold buffers; 55 cells changed        in 6 passes
2     +12.5 / -13.3    1 resized, 1 hold buffer; 14 cells       28 nets, 53 to 0    +12.6 / -2.0
                       changed with the legalizer's moves
3     +12.6 / -2.0     nothing: repair read -2.0 ps as +5.1 ps  2 nets, 0           +12.6 / -1.9
4     +12.6 / -1.9     2 HB4 cells at the pins left under the   4 nets, 4 to 0      +7.3 / +5.1
                       margin, one a fakeram input
===== ================ ======================================== =================== ================

The worst register clock slew at SS was 120.4 ps before the first round
and 49.9 ps after it. Setup fell from +12.6 ps to +7.3 ps in the fourth
round; the path was not read.

In the second round the repair's incremental global route left one changed
net (``u_line_builder/_02110_``, joined by a new hold buffer, three pins
within 3 um) without guides, and the router left it without wires. The
stage now names such nets and fails, routes the nets without wires with a
full global route (13 s on this block; the incremental global route in a
session started from a saved database gave a marked net no demand at all),
and gives a net still without guides that spans at most 30 um the guides of
a local net. The second round's route used the last of these.

In the third round the repair read the fakeram input ``wd_in[49]`` at
-2.0 ps as +5.1 ps on its own estimates and changed nothing. The stage now
reads the extraction again after repair, and buffers every endpoint under
the margin at its pin, macro inputs included.

11. Sign-off
============

The four rounds, ``do-finish`` and ``do-gds`` ran stage by stage as the
recipes of commit 11a0ea9 run them, and the sign-off command judged the
final database with ``signoff run signoff/uop_cache.toml -D work=...
--record`` in 58 minutes beside the ECO runs. Its verdict line:

.. code-block:: text

   SIGNOFF FAIL uop_cache (not signed off): 22 passed; failed: slack; open: routing, drc, lvs, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The slack group failed only on the pending row of run 10, under which
nothing failed any more. Its figures, with the worst path of each:

========= ========== ========== ==========================================================
Corner    Setup (ps) Hold (ps)  Worst setup path
========= ========== ========== ==========================================================
SS        +7.3       +11.8      ``u_line_builder/state[2]`` to ``u_data_b1_m1`` ``wd_in[49]``
TT        +190.3     +11.0      ``ren_ready`` to the clock gate of deliver's skid 1
FF        +262.9     +5.1       as at TT
========= ========== ========== ==========================================================

Routed setup at SS is +7.3 ps against +10.5 ps from the resizer at global
route; before the timing ECO the extracted figure was +13.8 ps.

- Clocks: clock slew 47.9 ps at TT (limit 60 ps), mean clock arrival 607 ps at
  SS with registers spread over 191 ps, and 2 of 1,431 port registers over
  the 58.8 ps port-skew limit at SS (85.0 ps) and TT (65.6 ps), both at
  ``u_rp_if/u_req_sync/q``, which the first round had moved onto two new
  leaf buffers. ``make own-checks``: 40 chains shift 12,929 flops, SLVT
  14.2%, utilization 49.2%, and the clock report passes at both corners.
- Power 74.8 mW at TT on the workload (49.2 mW in the macros, 13.4 mW
  clock), IR drop 1.91% on VSS and 1.77% on VDD. These rest on the
  typical-only fakeram views and are estimates.
- Electrical: 204 pins over the 0.32 ns slew limit at SS, 87 at TT and 91
  at FF, worst 1.05 ns at ``u_decode_queue/_7269_/C``. The timing ECO did
  not repair slew.
- Routing and DRC: 28,642 M2 and 2,268 M3 minimum-area markers, 5,554 M3,
  1,468 M4 and 934 M2 corner-spacing markers, and in the deck 23,804 V1
  enclosure markers (V1.M2.EN.2). The command's note reads "no wire has a
  patch: extract_parasitics drops them". A sample of 5,000 nets held 5,895
  patches in ``5_2_route.odb`` and none after the timing ECO's first
  repair, which had extracted in the session that then wrote its database.
- LVS: 0 shorts and 0 opens of 73,238 nets, but 7 wire pieces of the
  database are missing from the GDS. Each is a short M2 segment at a via
  (``u_decode_queue/_0107_`` at 262.19 2.04 um, ``u_decode_queue/_1175_``,
  ``u_valid_array/_02404_``, ``net15565``, ``net17623``). Their cause was
  not found.

12. Fixes and Rerun
===================

Three causes were fixed in the flow after this sign-off. The extraction
now runs in ``flow/eco_timing_extract.tcl``, which writes only the SPEF, and
the release stage writes ``5_route.odb`` before it extracts (commit
992b688). Port registers stay on their clock leaf, and the repair runs
``repair_design`` before ``repair_timing`` whenever pins are over their slew
limit (commit 80754db). The port registers include the first and last
register of each scan chain, since the sign-off command counts
``u_rp_if/u_req_sync/q``, which only ``scan_in[17]`` and ``scan_en`` reach,
among its 1,431 port registers (commit 803ba33). A rerun of ``make final``
from run 14's routed
database with these fixes was under way when this record was written, so
none of them has been through a sign-off run yet. In its first round the
clock-leaf step kept both registers of the synchronizer on their leaf
(which then stays slow at 52 ps or more at SS), the stage counted 209 pins
over their slew limit, ``repair_design`` found 29 slew violations and put
43 buffers on 29 nets, and hold repair added 47 buffers: 95 cells changed
and 171 nets to reroute. The held-net router then stood at 2 violations
from its fifth pass to its twenty-fourth.

ECO A was made on this final database before the fixes: its compare gave 2
cells and no flop, the held-net router routed its 4 new nets to 0
violations, and its release counted 2 cells added and none moved. ECO A+B
gave 38 cells with 2 flops and 6 removed at its compare, and the held-net
router took its 106 unrouted nets from 507 violations to 72, 38, 17, 17 and
then 12 for four passes. It was killed by the kernel for memory (25 GB) in
its tenth pass, beside the base's rerun on 12 threads. Both start from a
database without patches.

13. Causes of the Stuck Route and of the Missing GDS Pieces
===========================================================

The rerun of section 12 stopped with the session, its first round's router
still at 2 violations in pass 35. The same route from
``5_5_eco_timing.odb``, capped at 5 passes so that it wrote its report
(446, then 8 and 2 violations), named both:

.. code-block:: text

   violation type: Short
   	srcs: net:u_valid_array/_06303_ net:net20815
   	bbox = (119.3980, 35.4060) - (119.4350, 35.4240) on Layer M2
   violation type: Short
   	srcs: net:bld_line0\[153\] net:u_refill_pipe/net13378
   	bbox = (99.2110, 184.8240) - (99.3110, 184.8420) on Layer M2

``net20815`` is driven by ``load_slew20816``, a BUFx12f that
``repair_design`` placed at 118.746 35.370 um, and ``bld_line0[153]`` now
reaches ``u_data_b0_m1/wire20782``, a wire buffer placed at 99.198
184.680 um. In each case a held net's M2 wire (``u_valid_array/_06303_``,
``u_refill_pipe/net13378``, the latter running from 80 to 113 um along that
row) crosses the new cell, and a held net does not move. Commit cde6f28
therefore frees, before the global route of the open nets, every routed
signal net with an M1 or M2 shape or a V1 or V2 via within one row height
(0.27 um) of a changed cell, a changed cell being one whose signal pins all
lie on nets without wires. On ``5_5_eco_timing.odb`` that is 96 changed
cells and 795 freed nets (16 s); clock nets stay held. The wire buffer was
an HB1: the hold cells had been allowed before ``repair_design``, and they
are now allowed only after it.

The 7 M2 pieces missing from run 14's GDS (section 11) come from the same
extraction that dropped the patches. Where the router ends a wire with a
3 nm stub of zero extension (``u_decode_queue/_0107_``: ``NEW M2 ( 262197
2043 0 ) ( 262200 * )`` beside ``NEW M2 ( 262200 2043 ) ( 262341 * )`` in
``5_2_route.odb``), the database that the extraction session wrote holds
the two as one path, ``( 262341 2043 ) ... ( 262200 * ) ( 262197 * 0 )``.
KLayout's DEF reader warns "Joining path (or parts of it) because of
short-edged begin or end segments" and writes one path that ends at
262.197 um with no extension, which drops the 9 nm extension of the
longer segment (262.191 to 262.197 um). Read alone, each form of this one
net gave:

.. code-block:: text

   one path:  path (262341,2043;262200,2043;262197,2043) w=18 bx=9 ex=0  (262.197,2.034;262.35,2.052)
   two paths: path (262200,2043;262341,2043) w=18 bx=9 ex=9              (262.191,2.034;262.35,2.052)
              path (262197,2043;262200,2043) w=18 bx=0 ex=9              (262.197,2.034;262.209,2.052)

The merge log of run 14's GDS has 9 such warnings. Since commit 992b688 no
session that writes a database extracts, so the router's own form reaches
the GDS; the rerun's merge log is read for the warning.

14. Second Rerun
================

``make final FLOW_THREADS=12`` in run 14's checkout at commit cde6f28,
from run 14's routed database (``5_2_route.odb``, 0 violations): fill,
macro clock ECO, four timing ECO rounds, finish and GDS, 08:00 to 11:40
UTC. Each round's figures are from its own log lines (slack in ps, on the
extraction read at the start of the round and after its release).

===== ============= ============ ============= ============== ============================
Round Setup, hold   Slew misses  Cells, nets   Freed nets     Router violations by pass
===== ============= ============ ============= ============== ============================
1     +13.8, -17.0  209          95, 171       735 at 96      3,594 648 396 46 18 18 0
2     +11.6, -12.3  100          40, 71        262 at 40      ended at 0
3     +7.0, +3.5    86           6, 12         37 at 6        ended at 0
4     -27.9, +2.2   86           2, 4          10 at 2        61 13 0
after +7.0, +5.1    86
===== ============= ============ ============= ============== ============================

The freed nets of commit cde6f28 let every round's router end at 0; the
round that stood at 2 violations for 30 passes before now ended in 7. The
GDS merge log has no "Joining path" warning (run 14's had 9).

The slew misses stop at 86 pins from round 3 on, and ``repair_design``
reports none of them. All 86 lie on one net, ``u_decode_queue/_2659_``
(85 loads, 1.05 ns at SS), driven by ``u_decode_queue/_6368_``, an INVx1
whose input ``net41`` comes from ``u_cracker/_10068__42``, a TIELO cell. The
net is a constant 1 that synthesis left as an inverted tie across the unit
boundary; the resizer does not buffer a constant net, while the slew check
still times the inverter's output. The fix in view is a step of the timing
ECO that replaces each buffer or inverter driven by a tie cell with the tie
cell of its output value, which leaves the logic as it is and removes the
timed arc. Commit 10ec8a2 adds it to the timing ECO; on this rerun's
routed database with its extracted wires it replaced 2 cells
(``u_decode_queue/_6368_`` and ``u_line_builder/_13817_``) and the slew
count went from 86 to 0. It has not been through a routed round.

Sign-off of the second rerun, from the main checkout with
``-D work=`` this run's work folder (46 minutes):

.. code-block:: text

   OPEN  electrical   7 of 13 items passed, 483 s
   FAIL  lvs          7 of 8 items passed, 757 s
           fail pending/*: nothing fails under the pending row uop_cache:lvs: remove the row
   OPEN  drc          3 of 5 items passed, 1670 s
   OPEN  routing      5 of 17 items passed, 1982 s
   FAIL  clocks       16 of 17 items passed, 2744 s
           fail pending/*: nothing fails under the pending row uop_cache:clocks: remove the row
   SIGNOFF FAIL uop_cache (not signed off): 23 passed; failed: lvs, clocks; open: routing, drc, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The lvs and clocks rows were removed from the pending list. The 94 routing
markers (32 M2, 13 M4 and 4 M3 corner spacing; 33 end-of-line keep-out,
9 end-of-line spacing, 3 metal spacing) and the 3 DRC markers were read
as 0 by the router's last passes of each round; they were not diagnosed
before the session ended.

===================================================
Run 20: make signoff of the Mended RTL, Clean Clone
===================================================

1. Run
======

The RTL changed at commit 4f22ad7 in three places, each the cause of a
failing bench input (the bench cases ``order``, ``certain_loop`` and
``rp_abandon``, commit 94fa333): the block counts of ``fetch_lookup`` and ``line_builder`` are
3 bits wide, an invalid line is free unless its recorded head line is
invalid and held, and the gate enables of ``rp_rdata`` and the holding
registers include ``rp_rst_n``. The same commit lets the flow time the hold
of ``scan_en`` (its setup stays cut in func), and later commits time
``scan_en`` in shift. Every stage of the base and of both ECO revisions
must therefore be built again. The build machine's cache folder came back
empty, so nothing of run 19 was kept.

Run 20 is

.. code-block:: text

   make signoff FLOW_THREADS=12 ECO_THREADS=8 SIGNOFF_ARGS=--record

in a fresh clone of main at commit 4f22ad7 with an empty build folder,
started at 19:36. The base stages' inputs (RTL, ``constraints/func.sdc``
and the flow's hooks) are those of 4f22ad7 and did not change after it.
The ECO patches, the bench, the shift constraints and the documents
changed in later commits, which the clone takes before its ECO stages and
sign-offs run.

2. Stages up to the Route
=========================

Elapsed times and peak memory from the stages' logs, beside the bench
and early sign-off runs of the same session:

============================ ========== ============ ===========
Stage                        Elapsed    Peak memory  Run 19
============================ ========== ============ ===========
Synthesis                    4.3 min    0.8 GB       2.1 min
Floorplan, macros, grid      3.3 min    1.1 GB       1.6 min
Global placement             8.5 min    1.8 GB       5.7 min
Resizing, detailed placement 3.1 min    1.2 GB       1.6 min
Clock tree                   21.6 min   2.1 GB       9.7 min
Global route and repair      33.5 min   3.4 GB       11.4 min
============================ ========== ============ ===========

Global route ended at 20:50 with 1,027,162 um of global wire (run 19:
1,032,732 um), 72,348 cells after repair and 960 hold buffers (run 19:
388). The repair at global route ended at -35.0 ps of setup, where run 19
read +10.5 ps. Its last line:

.. code-block:: text

   final |  25 |  70 |  11 |  0 |  5 |  -0.0% |  -34.977 |  -261440.6 |  -305.6 |  16 | u_xbar_slice0/u_skid_gate1/u_icg/ENA
   [WARNING RSZ-0062] Unable to repair all setup violations.

The failing endpoints are the gating checks of the skid and output clock
gates of ``deliver`` and the crossbar slices, which ``ren_ready`` drives
through five levels of logic. A session of its own on a copy of the
database (placement estimate, propagated clocks) reads the same group at
-65.1 ps, the gate clocked 545 ps after the edge and the port's reference
register later. The clock tree's register leaves lie within 40.4 ps of
each other (placement estimate). The ``scan_en`` net has 373 buffers and
one hold cell at its port, and its hold at the SE pins is +74.3 ps at
least.

The run went on into the detailed router with this figure, because the
route is needed for any repair of these gating checks on extracted wires
and the session could not have reached a second route.

The cause is the place of ``ren_ready``'s input buffer. The pin lies on
the north edge at (155.6, 194.0) um, over a data macro, and placement had
pulled the buffer (``input584``) to (155.3, 95.9) um below the macro row,
98.6 um away. The outside driver therefore carries that wire, 73.7 ps on
the port net, before the gates of ``deliver`` at (211.8, 72.9) um and of
the crossbar slices at (54.7, 143.4) and (249.5, 138.5) um. The layout at
global route is in ``runs/20_global_route.png``.

3. Input Buffer at its Pin
==========================

The timing rounds now move an input's first buffer to its pin when it lies
over 30 um away, before their repair, and legalize and route it with the
round's other changes (commit a127862). On a copy of the global-route
database, in a session of its own with the placement estimate, the move
took that one buffer to (155.6, 192.8) um and the worst setup from -65.1
to -42.5 ps; a repair after it reached -41.0 ps and added 90 hold cells
(+15.2 ps). The move alone does not close the gating checks.

4. Clock Delay ahead of the Gates
=================================

The gating checks still missed after the move, because a gate's clock pin
sits ahead of its own subtree: the enable from the port has less time than
the registers below the gate. The rounds now also put BUFx2 delay cells
ahead of the clock pin of each gate whose enable misses the setup margin,
one for each 25 ps missed (rounded), which moves the gate and its leaves
later together (commits 1ff260e and fccd9ff). The delay is bounded by the
setup slack of the paths that the leaves launch, by the hold slack at leaf
inputs whose setup slack could not pay for a hold cell, and, above port
registers, by a 35 ps distance of the latest of them from the port
registers' mean arrival. The same change made the port-register lookups
match the database's escaped names; before it, no register of a bus counted
as a port register in the slow-leaf split of the rounds.

On the same copy (placement estimate) the steps gave the figures below.

================================== ============ ============ ===========
Step                               Worst setup  Hold cells   Worst hold
================================== ============ ============ ===========
Global route as saved              -65.1 ps     --           --
Input buffer at its pin            -42.5 ps     --           --
Delay ahead of 14 of 16 gates      -19.4 ps     --           --
Repair after the steps             -19.0 ps     266          +15.2 ps
================================== ============ ============ ===========

The two gates left are output gates of the crossbar slices, one held by
the port-skew distance (19.7 ps of room) and one by a hold slack (19.1 ps
of room). A first version crashed in OpenSTA because it read its paths
after the first edit; the paths are now read before any edit.

The clone was pulled to commit a127862 at 21:56 and to fccd9ff at 22:24,
while the router ran its first and second passes, so the timing rounds run
with both steps. The stamps of every stage up to the route are unchanged by
those pulls.

5. Router
=========

The detailed router started at 20:57 on 12 threads, beside the bench,
early sign-off, copy sessions and two clean-clone CI runs of this session.
Its counts after each pass, from ``5_2_route.log``:

============ ===================================================
Run          Violations after each pass
============ ===================================================
20           29,474  4,821  3,846  150  3  2  2  2  2  2  2  2  2  2  0
19           29,403  5,056  3,745  232  40  19  4  4  2  2  2  2  2  0
============ ===================================================

The router reached 0 violations at about 01:49, after 4 hours 52
minutes beside the session's other runs (run 19 alone: 2 hours 57
minutes). The last two violations took nine passes to clear, as in run 19.

6. First Timing Round and Stop
==============================

The first timing round read the finished route on extracted wires at
+10.6 ps of setup and -17.4 ps of hold, with 173 pins over their slew
limit and one clock leaf at 111.1 ps. The gating checks that had missed at
global route were met on extracted wires, so the round put no delay ahead
of any clock gate. It moved ``ren_ready``'s input buffer (``input584``) to
its pin, replaced the tie-driven inverter ``u_decode_queue/_6193_``, and
changed 197 cells, leaving 298 nets to route. Its route read 4,325, 814,
426, 33, 8 and 8 violations after its first six passes and 5 after each
of the next six, and was still running at 02:33 (run 19's first round:
4,301, 840, 475, 43, 22, 22, 0).

The session stopped at about 02:59 inside that route, and the cache folder
did not come back in the next session, so the run ended there. No
timing round was finished, and no figure of a repaired route, an ECO
revision or a sign-off exists for run 20. Run 21 repeats it from an empty
build folder (``runs/21_release.rst``).

==================================
Runs 03 to 05: First Placed Timing
==================================

1. Runs
=======

Runs 03 to 05 took the full design through synthesis, floorplan, power grid,
scan insertion and global and detailed placement with ``make place``, and
reported timing by path class with ``make place-report``. Runs 03 and 04
differ only in ``CRACK_WIDTH`` (4, then 2). Run 05 adds the core reset
register and the power-grid change below.

2. Reset Fan-Out
================

Runs 03 and 04 failed on one cause. ``core_rst_n`` went from its pin, with its
588 ps input budget, through a buffer tree to the synchronous reset of every
core flop. Run 04's report split the failing endpoints as follows::

    ==== failing setup endpoints at the slow corner
      from registers         18 endpoints      -624.5 ps
      from core_rst_n      6370 endpoints   -589616.3 ps

The worst reset path spent 620 ps in six levels of buffers after the input
delay. The fix registers ``core_rst_n`` at its pin, so the distribution gets a
whole cycle, and the core now enters and leaves reset one cycle after the port.
The specification and the testbench were changed to the new reset edges. In
run 05 the reset path has 496 ps of slack.

3. Grid Blocking M6
===================

A trial global route of run 04's placement found 72 overflows on M6, and a full
route stopped with GRT-0228. The via stacks from M5 to M8 were as tall as the
M8 straps and blocked M6 under every strap. With the stacks limited to two rows
of cuts (``add_pdn_connect -max_rows 2``), the trial global route of run 05
found no overflow, at 18.4% usage and 863 mm of wire.

4. Results
==========

The worst slack of each path class in run 05 is listed below.

============================== ============ =============================
Path class                     Slack (ps)   Note
============================== ============ =============================
whole design (setup, SS)       +52.4        TNS 0, no failing endpoint
cracker to decode queue        +52.4        the miss-path pop loop
link loop                      +227.4       arrival 864 ps at the macro
tag compare                    +353.4
compaction                     +637.6
input ports                    +155.9
output ports                   +231.3
refill stage one to two        +547.2
register-port crossing         +1,023.5     against its max delay
hold (FF, before the tree)     -9.1         49 endpoints, not repaired
============================== ============ =============================

Run 05 placed 64,241 standard cells and 12 macros in a 58,090 um2 die at
45.7% utilization. SLVT cells are 16.8% of the placed cells, against a limit
of 28%. The picture in ``runs/placement.png`` is run 05's placement, written
by ``make picture``.

5. Not Checked
==============

No clock tree was built, so latencies, skew and hold repair are not in these
figures. Routing, extraction, the IR drop and the decks were not run. The
shift mode was timed only by the early sign-off run, with ideal clocks.

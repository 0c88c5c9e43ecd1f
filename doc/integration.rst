===============================
uop_cache: Integration Notes
===============================

1. Block
========

``uop_cache`` is a flat hard block, placed once in each core between decode and
rename. It is built in ASAP7 for 850 MHz (1.176 ns) at SS, 0.63 V and 100 C,
and holds 12 fakeram macros and about 47,000 standard cells. Three revisions
are built from one checkout: ``base``, ``eco_a`` and ``eco_ab``. The hand-off
of each revision holds GDS, LEF, Liberty, the netlist, SPEF and the constraints
of both modes.

The behaviour at the ports is given in "uop_cache: Interface". The fakeram
views are typical only and carry a 10% derate, so every timing figure that
includes an SRAM path, in the Liberty view too, is an estimate.

2. Outline and Pins
===================

The width of the core is set by the row of data macros across its upper part,
and its height by area at 45% utilization, counting macros. The data row is
made up as below.

==================== ===== ========= ==========
Item                 Count Width, um Total, um
==================== ===== ========= ==========
Refill stage columns 2     20.00     40.00
Data macros          8     16.72     133.76
Crossbar channels    4     28.00     112.00
Sum before halos                     285.76
With 2 um halos                      about 302
==================== ===== ========= ==========

The macro area is 16,606 um2 (eight data macros of 16.72 x 84 um, three of
33.25 x 46.8 um for tags and links, and a 16.72 x 42 um template macro). The
outline was set at RTL freeze from the placed area of cells, taps and macros
(26,048 um2) at 45% utilization, with the core as wide as the data row with
its channels needs. The core is 301.8 x 192.0 um and the die 304.0 x 194.1 um
(59,009 um2). All three revisions share this outline and pin placement.

Pins are placed by interface, as listed below.

====== ======================================================================
Edge   Ports
====== ======================================================================
north  ``ren_valid``, ``ren_uop`` and ``ren_ready``, in slice order over the
       crossbar channels
south  ``fetch_*``, ``dec_*``, ``be_*``, ``rp_*``, clocks, resets and scan
west   ``refill_in``, at the height of the data row
east   ``refill_out``, at the height of the data row
====== ======================================================================

Signals are routed on M1 to M7, and M8 and M9 carry power only.

3. Clocks
=========

The block has two functional clocks. Their settings are below.

======== =========== ========== ===================================================
Clock    Period, ns  Mode       Notes
======== =========== ========== ===================================================
core_clk 1.176       func       Everything except the register-port front end
rp_clk   5.0         func       Register-port front end, asynchronous to core_clk
both     10.0        shift      Scan shift at 100 MHz, ``scan_en`` timed
======== =========== ========== ===================================================

Setup is timed with 35 ps of uncertainty and hold with 8 ps, at SS with 5% OCV,
and hold also at FF. The only paths between the two clocks are the request and
acknowledge levels, each through a two-flop synchronizer, and the address,
write data and read data of the register port, which the handshake holds
stable. The chip must treat the two clocks as asynchronous. The crossing relies
on the core reacting to a change of the request level within 4 ``core_clk``
cycles, so ``core_clk`` must be faster than twice ``rp_clk`` (4 ``core_clk``
cycles within 2 ``rp_clk`` cycles) while the register port is in use.

4. Resets
=========

Both resets are active low and synchronous to their own clocks, because no
ASAP7 scan flop has an asynchronous reset. The chip's reset synchronizers must
drive them. Each reset must be asserted for at least 8 cycles of its clock,
with the clock running.

===================== ========== ===============================================
Reset                 Clock      Clears
===================== ========== ===============================================
``core_rst_n``        core_clk   Cache lines, contexts, queues, stream, cracker,
                                 output register, control register and
                                 counters. The template store is kept.
``rp_rst_n``          rp_clk     The front end's request and ``rp_ack``
===================== ========== ===============================================

Each reset acts on its own domain only. The two can be asserted and released
in any order, alone or together. At power-up both must be asserted before the
block is used. ``core_rst_n`` is registered at its pin, because it reaches
every core flop, so the core follows it one cycle late. ``rp_rst_n`` drives
the register-port front end directly.

Decode and the back end must be reset by ``core_rst_n`` together with the
block. Decode then holds no credits and owes no redirect marker, and the block
returns all 24 credits after the release. The template store has no reset, and
its contents are undefined after power-up. Boot code must load the long-form
templates over the register port before code with segment accesses or
reductions runs.

5. Port Timing
==============

Each port budget below is the delay outside the block, at the pin, measured
from the mean clock arrival at the block's port registers. The minimum is 0 in
all cases. Sign-off drives each input from a BUFx2_ASAP7_75t_R and loads
each output with 5 fF. The last column is what is left of the cycle inside the
block after 35 ps of setup uncertainty.

============== ============ ======== ========= ========== =========
Interface      Ports        Clock    Input, ps Output, ps Block, ps
============== ============ ======== ========= ========== =========
fetch          ``fetch_*``  core_clk 530       530        611
decode         ``dec_*``    core_clk 470       470        671
back end       ``be_*``     core_clk 640       640        501
rename         ``ren_*``    core_clk 590       590        551
refill         ``refill_*`` core_clk 470       470        671
register port  ``rp_*``     rp_clk   2500      2500       2465
scan           ``scan_*``   shift    4000      4000       --
============== ============ ======== ========= ========== =========

``scan_en`` reaches the SE pins of every scan flop and clock gate through
the block's own buffer tree. In shift it is timed from its 4000 ps budget to
those pins within the 10 ns period, against ``core_clk``, and against one
shift period at the ``rp_clk`` flops and gates. The chip's test controller
must therefore change ``scan_en`` at least one shift period before the first
clock edge that relies on its new value. In func it must be held low.

All outputs come straight from registers. All inputs go to a register first,
except ``ren_ready``, which drives the clock-gate enables of the output
register and the skid buffer and one register. The first register of
``refill_in`` is refill stage one, placed at the west edge.

6. Refill Bus
=============

The 296-bit refill bus from L2 to the instruction cache passes through the
block in two register stages of its own, with no reset and no other logic.
``refill_out`` repeats ``refill_in`` two ``core_clk`` cycles later, also
while the core is in reset. Stage one is placed in a 20 um column at the west
edge and stage two in one at the east edge, both at the height of the data
row. The wires between the stages run about 282 um on M6 over the data macros.
Each bit is buffered at its stage-one flop and repeated in the channels, and
the run is budgeted at 300 ps.

The refill flops are scan flops on the ``core_clk`` chains, so ``refill_out``
toggles while ``scan_en`` is high.

7. Register Map
===============

The register port reaches the registers below. The handshake, the field
definitions and the side effects are given in "uop_cache: Interface",
section 7.

============== ====== ===== ===============================================
Address        Access Reset Register
============== ====== ===== ===============================================
0x000 - 0x0FF  RW     --    Template store, 256 x 64 bits
0x100          RW     0x1   Control (bit 0 enable, bit 1 flush, and in
                            ``eco_ab`` bit 2 store bypass)
0x102          RO     0     Hit count, 32 bits
0x103          RO     0     Miss count, 32 bits
============== ====== ===== ===============================================

In ``eco_ab`` every control write loads the store bypass from bit 2, so
software that uses the bypass must write bit 2 as 1 with each flush or change
of the enable bit. A core reset clears the bypass.

8. Scan and Test Modes
======================

The block is timed in two modes, listed below.

===== ============================================================
Mode  Setting
===== ============================================================
func  Main mode. ``core_clk`` at 1.176 ns, ``rp_clk`` at 5.0 ns.
shift Both clocks at 10 ns, with ``scan_en`` timed as an input.
===== ============================================================

Every flop is a mux-D scan flop. The 40 chains run from ``scan_in[39:0]`` to
``scan_out[39:0]``. Each chain holds at most 400 flops of one clock domain.
Chain 39 is the ``rp_clk`` chain, and chains 0 to 38 are on ``core_clk``. No
chain ends on the first stage of a synchronizer. The clock gates are
ICGx1_ASAP7_75t_R cells with SE on ``scan_en``, so gated clocks run during
shift.

The scan ports exist in the RTL with ``scan_out`` driven low. Scan insertion
connects the chains after synthesis, so a chip-level scan simulation must use
the netlist.

9. Power
========

The block has a mesh on M8 and M9 with its supply pins (VDD and VSS) on M9.
Below it are M5 straps, which also reach the M4 supply pins of the macros, and
M1 and M2 followpin rails. The chip grid connects to the M9 pins.

Static IR drop is held within 3% on each rail, which is 18.9 mV at 0.63 V,
measured from the M9 pins. The analysis assumes 2.0 mW for each of the eight
data macros and 1.0 mW for each of the four other macros, 20 mW of macro power
in all, with cell power from the activity of the sustained-hit workload run.
The drop of the chip grid down to these pins adds to the drop inside the block
and must be budgeted at chip level.

10. Instantiation
=================

The block is instantiated as below. The RTL has the parameters
``CRACK_WIDTH`` and ``SCAN_CHAINS``. The hard block is built with their
defaults, and an RTL simulation must not override them.

.. code-block:: verilog

   uop_cache u_uop_cache (
     .core_clk         (core_clk),
     .core_rst_n       (core_rst_n),
     .rp_clk           (rp_clk),
     .rp_rst_n         (rp_rst_n),

     .fetch_valid      (fetch_valid),
     .fetch_addr       (fetch_addr),
     .fetch_ready      (fetch_ready),

     .dec_valid        (dec_valid),
     .dec_inst         (dec_inst),
     .dec_credit       (dec_credit),
     .dec_lookup_valid (dec_lookup_valid),
     .dec_lookup_hit   (dec_lookup_hit),

     .be_vset_valid    (be_vset_valid),
     .be_vtype         (be_vtype),
     .be_vl            (be_vl),
     .be_vset_ready    (be_vset_ready),
     .be_redirect      (be_redirect),

     .ren_ready        (ren_ready),
     .ren_valid        (ren_valid),
     .ren_uop          (ren_uop),

     .rp_req           (rp_req),
     .rp_write         (rp_write),
     .rp_addr          (rp_addr),
     .rp_wdata         (rp_wdata),
     .rp_ack           (rp_ack),
     .rp_rdata         (rp_rdata),

     .refill_in        (refill_in),
     .refill_out       (refill_out),

     .scan_en          (scan_en),
     .scan_in          (scan_in),
     .scan_out         (scan_out)
   );

An RTL simulation reads the files listed under ``files`` in ``design.json``,
in that order, with the SRAM and clock-gate models. The models of
fakeram_256x128 and fakeram_256x64 come from the ASAP7 platform of
OpenROAD-flow-scripts. The kit ships only a stub for fakeram7_64x256, so its
model is in ``tb/models``, next to a model of ICGx1_ASAP7_75t_R for the
project's own simulations. A gate-level simulation uses the netlist of the
revision with the kit's cell models.

11. Revisions
=============

The three revisions share the outline, the pins, the macros, the clock tree
and all but a few hundred cells of the placement. Each ECO revision is made
on the routed database of the revision before it, by the scripts in
``flow/eco`` and the patches in ``eco/``, so its layout differs from its
start only at the cells that the ECO adds, removes or moves. The table below
gives what differs for a user of the block.

========== ============ ======================================================
Revision   Starts from  Change at the ports and registers
========== ============ ======================================================
``base``   RTL          As in "uop_cache: Interface".
``eco_a``  ``base``     None. A group ends after each micro-op that writes
                        vtype or VL (specification, section 16).
``eco_ab`` ``eco_a``    Bit 2 of the control register (0x100) is the store
                        bypass, reset 0. The ports are unchanged
                        (specification, section 17).
========== ============ ======================================================

The hand-off views of each revision are written by its own target into a
folder of its own, and views of different revisions must not be mixed. The
netlist, Liberty, SPEF and GDS of a revision belong together. The LEF
abstract and the constraints of the two modes describe the same outline, pins
and ports in all three.

========== ===================== ======================== ======================
Revision   Target                Folder                   Database
========== ===================== ======================== ======================
``base``   ``make views``        ``build/views/base``     ``build/flow``
``eco_a``  ``make views-eco_a``  ``build/views/eco_a``    ``build/eco_a/flow``
``eco_ab`` ``make views-eco_ab`` ``build/views/eco_ab``   ``build/eco_ab/flow``
========== ===================== ======================== ======================

The cells that each ECO adds and moves are listed by its compare stage
(``eco_2_compare.rpt``), and the sign-off of the revision judges their sum
against 300. The sign-off counts a renamed register as one cell removed
and one added. In release 2.0 (run 21, ``runs/21_release.rst``), ECO A
added 2 cells (an INVx1 and an OR2x2 in ``u_stream_ctrl``) and moved none,
and its sign-off passed. ECO A+B added 44 cells with 2 flops
(``u_rp_if/store_bypass`` and ``u_cracker/crk_overflow_store``), its
repairs on extracted wires 4 buffers after the route and 1 after the
timing stage, and its timing stage 3 buffers and 12 hold cells, and gave
5 cells another threshold voltage or a larger size in place; it removed
7 cells and renamed 16 registers: 80 added, 0 moved, 23 removed and 5
resized by the sign-off's count. Its sign-off passed.

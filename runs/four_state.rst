==============================
Four-State Reset Simulation
==============================

1. Run
======

The four-state run simulates the base RTL in Icarus Verilog 13.0 with every
register starting unknown, and fails when a control output of ``uop_cache``
is unknown after its reset has acted. ``make four-state`` runs
``scripts/four_state.sh``, which compiles ``tb/four_state_tb.sv`` with
``iverilog -g2012`` and runs it with ``vvp`` under a time limit of 300 s. The
clock gate and ``fakeram7_64x256`` use the project's models in ``tb/models``.
The kit's models of ``fakeram_256x128`` and ``fakeram_256x64`` OR each write
into the old word, so the script writes plain-write copies of them into the
build folder and drops their specify blocks, whose path delays Icarus rejects.
The registers without reset (register-port holding registers, outcome-queue
miss fields, slice and skid data, refill stages) are left unknown.

2. Ports Judged
===============

The control outputs are the valid, ready, credit, hit and acknowledge ports
of "uop_cache: Interface", section 2. The data outputs are judged only while
their valid is high. Because ``core_rst_n`` is registered at its pin, core
outputs are judged from the third ``core_clk`` edge after power-up, and the
reset values that the interface gives are required from the third edge of
every core reset. ``rp_rst_n`` acts on the front end directly, so ``rp_ack``
is judged from the second ``rp_clk`` edge. The requirement on each output is
given below.

================== ============================================================
Output             Requirement
================== ============================================================
fetch_ready        Known on every edge, 0 in core reset
be_vset_ready      Known on every edge, 0 in core reset
dec_credit         Known on every edge, 0 in core reset
dec_lookup_valid   Known on every edge, 0 in core reset
ren_valid          Known on every edge, 0 in core reset
dec_lookup_hit     Known on every edge. The interface gives no reset value.
rp_ack             Known on every ``rp_clk`` edge, 0 in rp reset
ren_uop            Slot s known while ``ren_valid[s]`` is high
rp_rdata           Known while ``rp_ack`` is high, and equal to the register
                   read
refill_out         Known from the third edge, because ``refill_in`` is held at
                   0 from time 0 (no reset and no valid)
scan_out           Not judged, because it is tied low in the RTL
================== ============================================================

3. Sequence
===========

All inputs are held at idle values (valids low, ``ren_ready`` high, data 0).
The steps are listed below. Register reads are made only after the quiet
periods of "uop_cache: Micro-Op Cache Block Specification", section 9.1.

==== ===========================================================================
Step Stimulus
==== ===========================================================================
1    Both resets low from time 0. ``core_rst_n`` rises after 17 edges and
     ``rp_rst_n`` about 40 cycles later, then 200 idle cycles.
2    Reads of the control register (0x1 expected) and the hit count (0).
3    ``core_rst_n`` alone low for 12 cycles, then ``rp_rst_n`` alone for 10
     ``rp_clk`` cycles, then a read of the miss count (0).
4    With ``ren_ready`` low, a one-instruction block misses and its line waits
     in the output register. ``core_rst_n`` is pulled low for 12 cycles, and
     ``ren_valid`` must stay 0 for 40 edges after the release.
5    Both resets low again. ``rp_rst_n`` is released first, after 10
     ``rp_clk`` cycles, and ``core_rst_n`` about 20 cycles later, then 200
     idle cycles.
==== ===========================================================================

Step 4 is the failing case of finding R7 in "uop_cache: Design Review",
section 2.

4. Results
==========

The run on the base RTL passed in 2.5 s, compile included. The output folder
was set to the build area, as below::

    $ FOUR_STATE_OUT=build/bench2/four_state bash scripts/four_state.sh
    four-state: 1053 core_clk and 247 rp_clk edges judged
    FOUR-STATE PASS

The script was then run once on each bad input below. For the first two,
the reset of ``credits_pending`` was removed from a copy of
``rtl/decode_queue.v``, and that of ``rp_ack`` from a copy of
``rtl/rp_if.v``, each in the build area and compiled in place of the
original, for example with
``scripts/four_state.sh build/bench2/bad/decode_queue.v``. The results are
listed below.

=================================== ==== =======================================
Input                               Exit Lines printed
=================================== ==== =======================================
RTL as committed                    0    ``FOUR-STATE PASS``
``credits_pending`` without reset   1    ``FOUR-STATE FAIL core_clk edge 20,
                                         rp_clk edge 4 (22932): dec_credit is
                                         xxx`` and ``FOUR-STATE FAIL
                                         dec_credit: 943 misses from core_clk
                                         edge 20``
``rp_ack`` without reset            1    ``FOUR-STATE FAIL core_clk edge 7,
                                         rp_clk edge 2 (8801): rp_ack is x``
                                         and ``FOUR-STATE FAIL rp_ack: 78
                                         misses from core_clk edge 7``
``iverilog`` not on the path        1    ``FOUR-STATE FAIL iverilog not found``
``FOUR_STATE_SECONDS=0.2``          1    ``FOUR-STATE FAIL run did not finish
                                         within 0.2 s``
=================================== ==== =======================================

``core_rst_n`` is first sampled high at edge 18, so the unknown credit count
reaches ``dec_credit`` at edge 20, the first edge at which decode may see a
core output change after a release.

5. Not Checked
==============

Only the base revision's RTL was simulated. The block ran idle except for one
missed block, so the hit stream, long forms and the template store were not
exercised, and the template store stays unknown throughout. The netlist is
left to the sign-off command's gate-level runs. The clock-gate model latches
its enable in zero time, so the run says nothing about glitches on gated
clocks.

===================================
Run 01 and 02: First Full Synthesis
===================================

1. Runs
=======

Run 01 synthesised the complete RTL with ``CRACK_WIDTH`` at its planned value
of 4, through ``make synth`` (ORFS, hierarchy kept, slow corner, LVT, RVT and
SLVT). Run 02 repeated it with ``CRACK_WIDTH`` at 2 on a copy of the RTL whose
only change was the parameter's default. Both counted cells with the flow's
own ``synth_stat.txt``, module by module, and added the instances of each unit.

2. Results
==========

The counts by unit are listed below. Each SRAM macro counts as one cell.

================ ============ ============ ========
Unit             Run 01 (4)   Run 02 (2)   Planned
================ ============ ============ ========
valid_array      12,892       12,892       8,000
line_builder     9,049        9,049        5,500
cracker          9,026        5,507        16,000
decode_queue     8,989        5,276        6,500
fetch_lookup     5,272        5,272        3,000
xbar_slice x 4   12,330       12,348       7,000
rp_if            1,330        1,330        1,200
stream_ctrl      1,258        1,258        1,500
context_table    1,249        1,249        600
refill_pipe      1,184        1,184        700
deliver          264          264          3,000
other            53           53
total            62,896       55,682       about 47,000
================ ============ ============ ========

The planned width of 4 overshoots the planned size by 34%. The cracker is
smaller than planned, and the valid array, the line builder and the slices are
larger, because each valid-array line has its own clock gate and the slices
hold three skid entries each.

3. Decision
===========

The width that comes nearest 47,000 cells is 2, so ``CRACK_WIDTH`` defaults to
2 and the planned size is corrected to about 56,000 cells. The requirements
accept widths of 2 to 4. Miss delivery falls to 2 instructions a cycle on
single-micro-op code, and the bench's ``misses`` run now requires 2.0.

Not checked: the count after scan insertion and placement, which adds buffers
and repair cells.

===============
uop_cache: Runs
===============

1. Table of Runs
================

Every run that decided something is listed below, in order. Timing is at SS
with 5% OCV, the 10% derate on the typical-only SRAM views and 35 ps setup
uncertainty, with ideal clocks before the clock tree, so every slack that
involves an SRAM is an estimate. Hold is at FF. A dash means the stage was not
reached.

==== ============================== =========== ========= ========== ======== ========= ===== =====================
Run  Design                         Stage       WNS (ps)  TNS (ns)   Hold     Overflow  DRC   Area
==== ============================== =========== ========= ========== ======== ========= ===== =====================
01   CRACK_WIDTH 4                  synthesis   --        --         --       --        --    62,896 cells
02   CRACK_WIDTH 2                  synthesis   --        --         --       --        --    55,682 cells
03   CRACK_WIDTH 4, reset from pin  placement   -110.4    -136.5     --       --        --    --
04   CRACK_WIDTH 2, reset from pin  placement   -188.5    -590.2     --       --        --    --
05   reset registered, grid fixed   placement   +52.4     0.0        -9.1     0 (trial) --    26,073 um2, 45.7%
06   stock tree, no repair          clock tree  -123.2    -6.2       -249.7   --        --    --
06   leaf balancing, scan reorder   clock tree  -10.9     -0.032     +7.9     --        --    75,912 cells, 50.2%
07   rp_if fix, full flow           global rt.  -5.1      -0.011     +6.1     0         --    75,912 cells, 50.2%
08   free macro feeds, capped DRT   global rt.  -28.5     -0.276     +11.7    0         --    --
==== ============================== =========== ========= ========== ======== ========= ===== =====================

The records of runs 01 and 02, of runs 03 to 05, of run 06 (the clock tree),
of run 07 (the pass toward routing) and of run 08 (fixed macro feeds, capped
router) give the causes and fixes. Run 08 is the latest. Its hold figure is
the resizer's -3.3 ps against a 15 ps margin. No routed figure exists yet.

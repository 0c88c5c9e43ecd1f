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
==== ============================== =========== ========= ========== ======== ========= ===== =====================

The records of runs 01 and 02 and of runs 03 to 05 give the causes and fixes.
Run 05 is the latest, at the commit that carries this table.

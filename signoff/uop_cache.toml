# ============================================================================
# uop_cache.toml : sign-off configuration of the base revision
# ============================================================================

include = "signoff/uop_cache.limits.toml"
design  = "design.json"

[files]
synth = "build/flow/results/asap7/uop_cache/base/1_2_yosys.v"
odb   = "build/flow/results/asap7/uop_cache/base/6_final.odb"
gds   = "build/flow/results/asap7/uop_cache/base/6_final.gds"

# ---------------------------------------------------------------- macros
[[macro]]
name  = "fakeram7_64x256"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x256.lef"
lib   = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x256.lib" }
model = ["tb/models/fakeram7_64x256.v"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

# ---------------------------------------------------------------- ports
# The specification budgets the functional interfaces in func and the scan
# ports in shift. The reset and the scan ports in func get half a core_clk
# period, and every port in shift the scan budget.
[[timing.port]]
name     = "core_rst_n"
modes    = ["func"]
input_ns = [0.0, 0.588]

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.588]
output_ns = [0.0, 0.588]

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flow swaps every flop for its scan twin after floorplan and stitches the chains after global placement"

# ---------------------------------------------------------------- crossings
[[crossing]]
scheme = "synchroniser"
from   = ["u_rp_if.request_level"]
reason = "register-port request level into core_clk through u_req_sync"

[[crossing]]
scheme = "synchroniser"
from   = ["u_rp_if.core_ack"]
reason = "core acknowledge level into rp_clk through u_ack_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_rp_if.hold_write", "u_rp_if.hold_addr", "u_rp_if.hold_wdata"]
reason = "held by the handshake and taken by core_clk only once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from   = ["u_rp_if.core_rdata"]
reason = "held until the request falls and taken by rp_clk only once the synchronized acknowledge is seen"

# ============================================================================
# uop_cache_eco_ab.toml : sign-off configuration of the ECO A+B revision
# ============================================================================

# The ECO's own cell list for [frozen] is written by its compare stage,
# because the removed cells, the new flops and the renamed registers follow
# the starting database.
include = ["signoff/uop_cache.limits.toml", "$work/frozen_except.toml"]
design  = "$work/design.json"

# The starting database is ECO A's final one, kept in another work folder
# with -D eco_a=build/NAME/flow. The ECO's own folder is given by -D work,
# and a stage's database may be judged early with -D stage=eco_4_repair.
[vars]
work  = "build/eco_ab/flow"
eco_a = "build/eco_a/flow"
stage = "6_final"

[files]
synth = "$work/results/asap7/uop_cache/eco_ab/1_2_yosys.v"
odb   = "$work/results/asap7/uop_cache/eco_ab/$stage.odb"
gds   = "$work/results/asap7/uop_cache/eco_ab/6_final.gds"

# ---------------------------------------------------------------- frozen
[frozen]
start  = "$eco_a/results/asap7/uop_cache/eco_a/6_final.odb"
keep   = ["clock_tree", "pins", "outline", "placement"]
reason = "cells that the patch removes as dead logic, new flops that join existing clock leaves, and registers that take the names of the new synthesis"

# Each ECO adds or moves at most 300 cells (requirements section 7).
[[goal]]
figure = "eco_cells_added_moved"
value  = "cells_added + cells_moved"
max    = 300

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
reason = "the flow swaps every flop for its scan twin after floorplan and stitches the chains after global placement, and the ECO puts its new flops on those chains"

# ---------------------------------------------------------------- structure
# Bits 52 to 0 of each decode slot carry decode's own information, and bit 0
# of the fetch address is ignored (specification, sections 3 and 4.1).
[[allow]]
what   = "unread_input"
reason = "decode's own bits 52 to 0 of each of the four dec_inst slots, and fetch_addr bit 0, which the block ignores by its interface"
names  = [
  "dec_inst[0]", "dec_inst[1]", "dec_inst[2]", "dec_inst[3]", "dec_inst[4]", "dec_inst[5]", "dec_inst[6]", "dec_inst[7]",
  "dec_inst[8]", "dec_inst[9]", "dec_inst[10]", "dec_inst[11]", "dec_inst[12]", "dec_inst[13]", "dec_inst[14]", "dec_inst[15]",
  "dec_inst[16]", "dec_inst[17]", "dec_inst[18]", "dec_inst[19]", "dec_inst[20]", "dec_inst[21]", "dec_inst[22]", "dec_inst[23]",
  "dec_inst[24]", "dec_inst[25]", "dec_inst[26]", "dec_inst[27]", "dec_inst[28]", "dec_inst[29]", "dec_inst[30]", "dec_inst[31]",
  "dec_inst[32]", "dec_inst[33]", "dec_inst[34]", "dec_inst[35]", "dec_inst[36]", "dec_inst[37]", "dec_inst[38]", "dec_inst[39]",
  "dec_inst[40]", "dec_inst[41]", "dec_inst[42]", "dec_inst[43]", "dec_inst[44]", "dec_inst[45]", "dec_inst[46]", "dec_inst[47]",
  "dec_inst[48]", "dec_inst[49]", "dec_inst[50]", "dec_inst[51]", "dec_inst[52]", "dec_inst[96]", "dec_inst[97]", "dec_inst[98]",
  "dec_inst[99]", "dec_inst[100]", "dec_inst[101]", "dec_inst[102]", "dec_inst[103]", "dec_inst[104]", "dec_inst[105]", "dec_inst[106]",
  "dec_inst[107]", "dec_inst[108]", "dec_inst[109]", "dec_inst[110]", "dec_inst[111]", "dec_inst[112]", "dec_inst[113]", "dec_inst[114]",
  "dec_inst[115]", "dec_inst[116]", "dec_inst[117]", "dec_inst[118]", "dec_inst[119]", "dec_inst[120]", "dec_inst[121]", "dec_inst[122]",
  "dec_inst[123]", "dec_inst[124]", "dec_inst[125]", "dec_inst[126]", "dec_inst[127]", "dec_inst[128]", "dec_inst[129]", "dec_inst[130]",
  "dec_inst[131]", "dec_inst[132]", "dec_inst[133]", "dec_inst[134]", "dec_inst[135]", "dec_inst[136]", "dec_inst[137]", "dec_inst[138]",
  "dec_inst[139]", "dec_inst[140]", "dec_inst[141]", "dec_inst[142]", "dec_inst[143]", "dec_inst[144]", "dec_inst[145]", "dec_inst[146]",
  "dec_inst[147]", "dec_inst[148]", "dec_inst[192]", "dec_inst[193]", "dec_inst[194]", "dec_inst[195]", "dec_inst[196]", "dec_inst[197]",
  "dec_inst[198]", "dec_inst[199]", "dec_inst[200]", "dec_inst[201]", "dec_inst[202]", "dec_inst[203]", "dec_inst[204]", "dec_inst[205]",
  "dec_inst[206]", "dec_inst[207]", "dec_inst[208]", "dec_inst[209]", "dec_inst[210]", "dec_inst[211]", "dec_inst[212]", "dec_inst[213]",
  "dec_inst[214]", "dec_inst[215]", "dec_inst[216]", "dec_inst[217]", "dec_inst[218]", "dec_inst[219]", "dec_inst[220]", "dec_inst[221]",
  "dec_inst[222]", "dec_inst[223]", "dec_inst[224]", "dec_inst[225]", "dec_inst[226]", "dec_inst[227]", "dec_inst[228]", "dec_inst[229]",
  "dec_inst[230]", "dec_inst[231]", "dec_inst[232]", "dec_inst[233]", "dec_inst[234]", "dec_inst[235]", "dec_inst[236]", "dec_inst[237]",
  "dec_inst[238]", "dec_inst[239]", "dec_inst[240]", "dec_inst[241]", "dec_inst[242]", "dec_inst[243]", "dec_inst[244]", "dec_inst[288]",
  "dec_inst[289]", "dec_inst[290]", "dec_inst[291]", "dec_inst[292]", "dec_inst[293]", "dec_inst[294]", "dec_inst[295]", "dec_inst[296]",
  "dec_inst[297]", "dec_inst[298]", "dec_inst[299]", "dec_inst[300]", "dec_inst[301]", "dec_inst[302]", "dec_inst[303]", "dec_inst[304]",
  "dec_inst[305]", "dec_inst[306]", "dec_inst[307]", "dec_inst[308]", "dec_inst[309]", "dec_inst[310]", "dec_inst[311]", "dec_inst[312]",
  "dec_inst[313]", "dec_inst[314]", "dec_inst[315]", "dec_inst[316]", "dec_inst[317]", "dec_inst[318]", "dec_inst[319]", "dec_inst[320]",
  "dec_inst[321]", "dec_inst[322]", "dec_inst[323]", "dec_inst[324]", "dec_inst[325]", "dec_inst[326]", "dec_inst[327]", "dec_inst[328]",
  "dec_inst[329]", "dec_inst[330]", "dec_inst[331]", "dec_inst[332]", "dec_inst[333]", "dec_inst[334]", "dec_inst[335]", "dec_inst[336]",
  "dec_inst[337]", "dec_inst[338]", "dec_inst[339]", "dec_inst[340]", "fetch_addr[0]",
]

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

# ============================================================================
# shift.sdc : scan shift mode constraints (ps, fF)
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name rp_clk   -period 10000 [get_ports rp_clk]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ----------------------------------------------------------------------------
# Drive and load
# ----------------------------------------------------------------------------

set_load 5 [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_operating_conditions -analysis_type on_chip_variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# Typical-only fakeram views, as in the functional mode.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_64x256}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_64x256}]

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

# scan_en is left free, not held by case analysis, so that its net to the SE
# pins of every scan flop and clock gate is timed against the scan budget;
# with it free, the functional paths are timed at the shift period too.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set rp   [at_mean_arrival rp_clk]

# Chain 39 holds the rp_clk flops and chains 0 to 38 the core_clk flops.
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 39} {incr chain} {
  lappend core_scan_in  scan_in\[$chain\]
  lappend core_scan_out scan_out\[$chain\]
}

set_input_delay  {*}$core -min 0    [get_ports [concat scan_en $core_scan_in]]
set_input_delay  {*}$core -max 4000 [get_ports [concat scan_en $core_scan_in]]
set_output_delay {*}$core -min 0    [get_ports $core_scan_out]
set_output_delay {*}$core -max 4000 [get_ports $core_scan_out]

set_input_delay  {*}$rp -min 0    [get_ports {scan_in[39]}]
set_input_delay  {*}$rp -max 4000 [get_ports {scan_in[39]}]
set_output_delay {*}$rp -min 0    [get_ports {scan_out[39]}]
set_output_delay {*}$rp -max 4000 [get_ports {scan_out[39]}]

# ----------------------------------------------------------------------------
# Functional ports
# ----------------------------------------------------------------------------

# The tester holds the functional ports to the scan budget while it shifts.
set_input_delay  {*}$core -min 0    [get_ports {fetch_valid fetch_addr[*] dec_valid[*] dec_inst[*] be_vset_valid be_vtype[*] be_vl[*] be_redirect ren_ready refill_in[*] core_rst_n}]
set_input_delay  {*}$core -max 4000 [get_ports {fetch_valid fetch_addr[*] dec_valid[*] dec_inst[*] be_vset_valid be_vtype[*] be_vl[*] be_redirect ren_ready refill_in[*] core_rst_n}]
set_output_delay {*}$core -min 0    [get_ports {fetch_ready dec_credit[*] dec_lookup_* be_vset_ready ren_valid[*] ren_uop[*] refill_out[*]}]
set_output_delay {*}$core -max 4000 [get_ports {fetch_ready dec_credit[*] dec_lookup_* be_vset_ready ren_valid[*] ren_uop[*] refill_out[*]}]

set_input_delay  {*}$rp -min 0    [get_ports {rp_req rp_write rp_addr[*] rp_wdata[*] rp_rst_n}]
set_input_delay  {*}$rp -max 4000 [get_ports {rp_req rp_write rp_addr[*] rp_wdata[*] rp_rst_n}]
set_output_delay {*}$rp -min 0    [get_ports {rp_ack rp_rdata[*]}]
set_output_delay {*}$rp -max 4000 [get_ports {rp_ack rp_rdata[*]}]

# ----------------------------------------------------------------------------
# Register-port crossings
# ----------------------------------------------------------------------------

# The functional crossings stay bounded as in the functional mode, because the
# capture paths through the synchronizers and held data remain in the netlist.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks rp_clk]   -to [get_clocks core_clk]
set_max_delay 1176 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rp_clk]

# scan_en has its budget against core_clk. At the SE pins of the rp_clk flops
# and clock gates it must settle within one shift period as well, not within
# the functional crossing bound.
set_max_delay 10000 -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks rp_clk]

# No hold relation exists between the two clocks.
set_false_path -hold -from [get_clocks rp_clk]   -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rp_clk]

# ============================================================================
# func.sdc : functional mode constraints (ps, fF)
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name core_clk -period 1176 [get_ports core_clk]
create_clock -name rp_clk   -period 5000 [get_ports rp_clk]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ----------------------------------------------------------------------------
# Case analysis
# ----------------------------------------------------------------------------

# scan_en is static in this mode, and its setup is timed in the shift mode
# against the scan budget. Sign-off holds it low. The flow leaves it free, so
# that hold repair also covers the shift paths, including its own net of some
# 13,500 scan flop and clock gate pins: the hold check is the same in both
# modes. The flow cuts only its setup paths, because a core_clk cycle is not
# its budget.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis 0 [get_ports scan_en]
} else {
  set_false_path -setup -from [get_ports scan_en]
}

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

# The fakeram views exist at the typical corner only, so they carry twice the
# standard derate at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_64x256}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_64x256}]

# ----------------------------------------------------------------------------
# Ports on core_clk
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# fetch
set_input_delay  {*}$core -min 0   [get_ports {fetch_valid fetch_addr[*]}]
set_input_delay  {*}$core -max 530 [get_ports {fetch_valid fetch_addr[*]}]
set_output_delay {*}$core -min 0   [get_ports fetch_ready]
set_output_delay {*}$core -max 530 [get_ports fetch_ready]

# decode
set_input_delay  {*}$core -min 0   [get_ports {dec_valid[*] dec_inst[*]}]
set_input_delay  {*}$core -max 470 [get_ports {dec_valid[*] dec_inst[*]}]
set_output_delay {*}$core -min 0   [get_ports {dec_credit[*] dec_lookup_valid dec_lookup_hit}]
set_output_delay {*}$core -max 470 [get_ports {dec_credit[*] dec_lookup_valid dec_lookup_hit}]

# back end
set_input_delay  {*}$core -min 0   [get_ports {be_vset_valid be_vtype[*] be_vl[*] be_redirect}]
set_input_delay  {*}$core -max 640 [get_ports {be_vset_valid be_vtype[*] be_vl[*] be_redirect}]
set_output_delay {*}$core -min 0   [get_ports be_vset_ready]
set_output_delay {*}$core -max 640 [get_ports be_vset_ready]

# rename
set_input_delay  {*}$core -min 0   [get_ports ren_ready]
set_input_delay  {*}$core -max 590 [get_ports ren_ready]
set_output_delay {*}$core -min 0   [get_ports {ren_valid[*] ren_uop[*]}]
set_output_delay {*}$core -max 590 [get_ports {ren_valid[*] ren_uop[*]}]

# refill
set_input_delay  {*}$core -min 0   [get_ports {refill_in[*]}]
set_input_delay  {*}$core -max 470 [get_ports {refill_in[*]}]
set_output_delay {*}$core -min 0   [get_ports {refill_out[*]}]
set_output_delay {*}$core -max 470 [get_ports {refill_out[*]}]

# The reset and the scan ports have no functional budget. Half a period is
# left for the reset tree and for the scan wiring.
set_input_delay  {*}$core -min 0   [get_ports core_rst_n]
set_input_delay  {*}$core -max 588 [get_ports core_rst_n]

set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 39} {incr chain} {
  lappend core_scan_in  scan_in\[$chain\]
  lappend core_scan_out scan_out\[$chain\]
}

set_input_delay  {*}$core -min 0   [get_ports [concat scan_en $core_scan_in]]
set_input_delay  {*}$core -max 588 [get_ports [concat scan_en $core_scan_in]]
set_output_delay {*}$core -min 0   [get_ports $core_scan_out]
set_output_delay {*}$core -max 588 [get_ports $core_scan_out]

# ----------------------------------------------------------------------------
# Ports on rp_clk
# ----------------------------------------------------------------------------

set rp [at_mean_arrival rp_clk]

set_input_delay  {*}$rp -min 0    [get_ports {rp_req rp_write rp_addr[*] rp_wdata[*]}]
set_input_delay  {*}$rp -max 2500 [get_ports {rp_req rp_write rp_addr[*] rp_wdata[*]}]
set_output_delay {*}$rp -min 0    [get_ports {rp_ack rp_rdata[*]}]
set_output_delay {*}$rp -max 2500 [get_ports {rp_ack rp_rdata[*]}]

set_input_delay  {*}$rp -min 0    [get_ports rp_rst_n]
set_input_delay  {*}$rp -max 2500 [get_ports rp_rst_n]

# Chain 39 holds the rp_clk flops.
set_input_delay  {*}$rp -min 0    [get_ports {scan_in[39]}]
set_input_delay  {*}$rp -max 2500 [get_ports {scan_in[39]}]
set_output_delay {*}$rp -min 0    [get_ports {scan_out[39]}]
set_output_delay {*}$rp -max 2500 [get_ports {scan_out[39]}]

# ----------------------------------------------------------------------------
# Register-port crossings
# ----------------------------------------------------------------------------

# The request and acknowledge levels pass two-flop synchronizers, and address,
# write data and read data are held by the handshake until the far side has
# sampled them. One core_clk period bounds every crossing so that the held
# data settle well before the synchronized level that qualifies them.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks rp_clk]   -to [get_clocks core_clk]
set_max_delay 1176 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rp_clk]

# No hold relation exists between the asynchronous clocks.
set_false_path -hold -from [get_clocks rp_clk]   -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rp_clk]

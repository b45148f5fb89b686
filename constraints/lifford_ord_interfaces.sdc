# ==============================================================================
# lifford_ord_interfaces.sdc   Port budgets and derates of both modes
# ==============================================================================

# ------------------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The register files have a typical view only.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_*]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeregfile_*]

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set fclk_reference [at_mean_arrival fclk]
set lclk_reference [at_mean_arrival lclk]

# ------------------------------------------------------------------------------
# West, coherent fabric on fclk
# ------------------------------------------------------------------------------

set west_inputs  [get_ports {w_req_valid w_req[*] w_data_valid w_data[*] w_io_valid w_io_hdr[*] w_io_data[*] w_io_flag}]
set west_outputs [get_ports {w_req_credit w_io_credit_p w_io_credit_np w_io_credit_cpl w_flag_credit w_cqid_valid w_cqid[*] w_cqid_drop w_up}]

set_input_delay  {*}$fclk_reference -max 410 $west_inputs
set_input_delay  {*}$fclk_reference -min 0   $west_inputs
set_output_delay {*}$fclk_reference -max 410 $west_outputs
set_output_delay {*}$fclk_reference -min 0   $west_outputs

# ------------------------------------------------------------------------------
# East, CXL link layer on lclk
# ------------------------------------------------------------------------------

set east_inputs  [get_ports {e_req_ready e_data_ready e_io_ready e_io_credit_p e_io_credit_np e_io_credit_cpl e_rsp_valid e_rsp[*] e_rdone_valid e_rdone_cqid[*]}]
set east_outputs [get_ports {e_req_valid e_req[*] e_data_valid e_data[*] e_data_uqid[*] e_data_bogus e_io_valid e_io_hdr[*] e_io_data[*] e_rsp_ready e_up}]

set_input_delay  {*}$lclk_reference -max 400 $east_inputs
set_input_delay  {*}$lclk_reference -min 0   $east_inputs
set_output_delay {*}$lclk_reference -max 450 $east_outputs
set_output_delay {*}$lclk_reference -min 0   $east_outputs

# ------------------------------------------------------------------------------
# South, AXI4-Lite on the forwarded clock
# ------------------------------------------------------------------------------

# Budgets count from s_cclk at its own pin, as the control fabric sees it.
set south_inputs  [get_ports {s_awvalid s_awaddr[*] s_wvalid s_wdata[*] s_wstrb[*] s_bready s_arvalid s_araddr[*] s_rready}]
set south_outputs [get_ports {s_awready s_wready s_bvalid s_bresp[*] s_arready s_rvalid s_rdata[*] s_rresp[*] s_irq}]

set_input_delay  -clock s_cclk -max 900 $south_inputs
set_input_delay  -clock s_cclk -min 0   $south_inputs
set_output_delay -clock s_cclk -max 900 $south_outputs
set_output_delay -clock s_cclk -min 0   $south_outputs

# ------------------------------------------------------------------------------
# Asynchronous inputs
# ------------------------------------------------------------------------------

# The resets are asynchronous at the pins and enter through two-flop
# synchronisers on the clock named here. The bound of one fclk period replaces
# the clock's budget and keeps each pin's wire to its first stage short, and
# hold has no meaning there.
set reset_inputs [get_ports {fclk_rst_n lclk_rst_n cclk_rst_n por_n}]
set_input_delay 0 -clock fclk [get_ports fclk_rst_n]
set_input_delay 0 -clock lclk [get_ports {lclk_rst_n cclk_rst_n por_n}]
set_max_delay 909 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

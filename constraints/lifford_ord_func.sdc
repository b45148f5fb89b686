# ==============================================================================
# lifford_ord_func.sdc   Mission-mode constraints of lifford_ord
# ==============================================================================

# ------------------------------------------------------------------------------
# fclk, fabric clock
# ------------------------------------------------------------------------------

create_clock -name fclk -period 909 [get_ports fclk]
set_clock_uncertainty -setup 30 [get_clocks fclk]
set_clock_uncertainty -hold  10 [get_clocks fclk]

# ------------------------------------------------------------------------------
# lclk, link clock
# ------------------------------------------------------------------------------

create_clock -name lclk -period 1000 [get_ports lclk]
set_clock_uncertainty -setup 30 [get_clocks lclk]
set_clock_uncertainty -hold  10 [get_clocks lclk]

# ------------------------------------------------------------------------------
# cclk, lclk divided by two
# ------------------------------------------------------------------------------

# Created on the clock mux output, a gate after the divider register: a
# generated clock on the register's own output stops the tree builder.
create_generated_clock -name cclk -source [get_ports lclk] -divide_by 2 \
    [get_pins u_clock_reset.u_cclk_mux/Y]
set_clock_uncertainty -setup 60 [get_clocks cclk]
set_clock_uncertainty -hold  10 [get_clocks cclk]

# The forwarded copy at its output pin is the reference of the south port.
create_generated_clock -name s_cclk -source [get_pins u_clock_reset.u_cclk_mux/Y] \
    -master_clock cclk -divide_by 1 [get_ports s_cclk]
set_clock_uncertainty -setup 60 [get_clocks s_cclk]
set_clock_uncertainty -hold  10 [get_clocks s_cclk]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Mission mode: the clock mux passes the divider, and every scan flop and
# clock gate takes its functional input.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# ------------------------------------------------------------------------------
# Interfaces
# ------------------------------------------------------------------------------

source constraints/lifford_ord_interfaces.sdc

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

# fclk is asynchronous to lclk and to cclk, which is lclk divided. Every path
# between them ends in a synchroniser or on a word that a synchronised control
# holds still. The bound of one fclk period keeps Gray pointers from skewing by
# more than one code and holds the latency budget of the queues. Hold between
# unrelated clocks has no meaning.
set_max_delay 909 -ignore_clock_latency -from [get_clocks fclk] -to [get_clocks {lclk cclk}]
set_max_delay 909 -ignore_clock_latency -from [get_clocks {lclk cclk}] -to [get_clocks fclk]
set_false_path -hold -from [get_clocks fclk] -to [get_clocks {lclk cclk}]
set_false_path -hold -from [get_clocks {lclk cclk}] -to [get_clocks fclk]

# fclk copies the generation and the sampled flag limit two fclk cycles after
# its synchroniser takes the lclk ready, and the words change one lclk cycle
# after that ready rises. The copy therefore has 818 ps from the word's lclk
# edge, less the lclk insertion delay over fclk's. The bound leaves the 350 ps
# insertion limit of lclk and 68 ps of setup and margin.
set generation_copies [get_cells {u_clock_reset.fclk_generation[*]_reg u_clock_reset.fclk_flag_limit[*]_reg}]
set_max_delay 400 -ignore_clock_latency -from [get_clocks lclk] -to $generation_copies

# ------------------------------------------------------------------------------
# North, scan ports
# ------------------------------------------------------------------------------

# Chains 0-9 hold fclk flops, 10-29 lclk flops and 30-31 cclk flops, as the
# flow stitches them. Each chain end is timed against its own domain.
set fclk_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]}]
set fclk_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]}]
set lclk_scan_in [get_ports {
    scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16] scan_in[17] scan_in[18] scan_in[19]
    scan_in[20] scan_in[21] scan_in[22] scan_in[23] scan_in[24] scan_in[25] scan_in[26] scan_in[27] scan_in[28] scan_in[29]
}]
set lclk_scan_out [get_ports {
    scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16] scan_out[17] scan_out[18] scan_out[19]
    scan_out[20] scan_out[21] scan_out[22] scan_out[23] scan_out[24] scan_out[25] scan_out[26] scan_out[27] scan_out[28] scan_out[29]
}]
set cclk_scan_in [get_ports {scan_in[30] scan_in[31]}]
set cclk_scan_out [get_ports {scan_out[30] scan_out[31]}]

set_input_delay  {*}$fclk_reference -max 400 $fclk_scan_in
set_input_delay  {*}$fclk_reference -min 0   $fclk_scan_in
set_output_delay {*}$fclk_reference -max 450 $fclk_scan_out
set_output_delay {*}$fclk_reference -min 0   $fclk_scan_out

set_input_delay  {*}$lclk_reference -max 400 $lclk_scan_in
set_input_delay  {*}$lclk_reference -min 0   $lclk_scan_in
set_output_delay {*}$lclk_reference -max 450 $lclk_scan_out
set_output_delay {*}$lclk_reference -min 0   $lclk_scan_out

set cclk_reference [at_mean_arrival cclk]
set_input_delay  {*}$cclk_reference -max 400 $cclk_scan_in
set_input_delay  {*}$cclk_reference -min 0   $cclk_scan_in
set_output_delay {*}$cclk_reference -max 450 $cclk_scan_out
set_output_delay {*}$cclk_reference -min 0   $cclk_scan_out

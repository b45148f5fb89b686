# ==============================================================================
# lifford_ord_shift.sdc   Scan-shift constraints of lifford_ord
# ==============================================================================

# ------------------------------------------------------------------------------
# fclk, scan clock on the fabric clock pin
# ------------------------------------------------------------------------------

create_clock -name fclk -period 10000 [get_ports fclk]
set_clock_uncertainty -setup 30 [get_clocks fclk]
set_clock_uncertainty -hold  10 [get_clocks fclk]

# ------------------------------------------------------------------------------
# lclk, scan clock on the link clock pin
# ------------------------------------------------------------------------------

create_clock -name lclk -period 10000 [get_ports lclk]
set_clock_uncertainty -setup 30 [get_clocks lclk]
set_clock_uncertainty -hold  10 [get_clocks lclk]

# The clock mux passes lclk in test mode, so the cclk registers shift on lclk
# and no divided clock exists in this mode.
create_generated_clock -name s_cclk -source [get_pins u_clock_reset.u_cclk_mux/Y] \
    -master_clock lclk -divide_by 1 [get_ports s_cclk]
set_clock_uncertainty -setup 60 [get_clocks s_cclk]
set_clock_uncertainty -hold  10 [get_clocks s_cclk]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Shift: the clock mux passes lclk, every scan flop takes its scan input and
# every clock gate is open.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# OpenSTA passes no clock edge through an ICG whose SE is held at 1, which
# would leave every gated register unclocked and untimed. SE is held at 0 on
# the gates instead. Their enables are then free, and the clock arc through
# the gate is the one that an open gate has.
set_case_analysis 0 [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" *] -filter "name == SE"]

# ------------------------------------------------------------------------------
# Interfaces
# ------------------------------------------------------------------------------

source constraints/lifford_ord_interfaces.sdc

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

# The functional paths between fclk and lclk stay bound as in mission mode,
# since the scan clocks on the two pins are independent. Chains never join the
# two domains, so no shift path is cut.
set_max_delay 909 -ignore_clock_latency -from [get_clocks fclk] -to [get_clocks lclk]
set_max_delay 909 -ignore_clock_latency -from [get_clocks lclk] -to [get_clocks fclk]
set_false_path -hold -from [get_clocks fclk] -to [get_clocks lclk]
set_false_path -hold -from [get_clocks lclk] -to [get_clocks fclk]

# The generation and flag-limit copies keep their mission-mode bound.
set generation_copies [get_cells {u_clock_reset.fclk_generation[*]_reg u_clock_reset.fclk_flag_limit[*]_reg}]
set_max_delay 400 -ignore_clock_latency -from [get_clocks lclk] -to $generation_copies

# ------------------------------------------------------------------------------
# North, scan ports
# ------------------------------------------------------------------------------

# Chains 0-9 hold fclk flops, 10-29 lclk flops and 30-31 cclk flops, as the
# flow stitches them. The cclk chains shift on lclk here.
set fclk_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]}]
set fclk_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]}]
set lclk_scan_in [get_ports {
    scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16] scan_in[17] scan_in[18] scan_in[19]
    scan_in[20] scan_in[21] scan_in[22] scan_in[23] scan_in[24] scan_in[25] scan_in[26] scan_in[27] scan_in[28] scan_in[29]
    scan_in[30] scan_in[31]
}]
set lclk_scan_out [get_ports {
    scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16] scan_out[17] scan_out[18] scan_out[19]
    scan_out[20] scan_out[21] scan_out[22] scan_out[23] scan_out[24] scan_out[25] scan_out[26] scan_out[27] scan_out[28] scan_out[29]
    scan_out[30] scan_out[31]
}]

set_input_delay  {*}$fclk_reference -max 400 $fclk_scan_in
set_input_delay  {*}$fclk_reference -min 0   $fclk_scan_in
set_output_delay {*}$fclk_reference -max 450 $fclk_scan_out
set_output_delay {*}$fclk_reference -min 0   $fclk_scan_out

set_input_delay  {*}$lclk_reference -max 400 $lclk_scan_in
set_input_delay  {*}$lclk_reference -min 0   $lclk_scan_in
set_output_delay {*}$lclk_reference -max 450 $lclk_scan_out
set_output_delay {*}$lclk_reference -min 0   $lclk_scan_out

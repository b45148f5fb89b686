# ==============================================================================
# handoff_missing_port.sdc   Hand-off SDC fault: a port that does not exist
# ==============================================================================

set_output_delay -clock fclk -max 410 [get_ports w_req_spare]

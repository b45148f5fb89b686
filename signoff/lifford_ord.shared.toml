# ==============================================================================
# lifford_ord.shared.toml   Sign-off settings of every release of lifford_ord
# ==============================================================================

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/lifford_ord_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/lifford_ord_shift.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

# ------------------------------------------------------------------------------
# Scan, added by the flow
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after floorplan and stitched after global placement"

# ------------------------------------------------------------------------------
# Port budgets outside the functional mode
# ------------------------------------------------------------------------------

# In shift the functional ports keep their mission budgets, so that no path
# from or to them is unconstrained; the scan ports have the east budgets.
[[timing.port]]
name      = "w_*"
modes     = ["shift"]
input_ns  = [0.0, 0.410]
output_ns = [0.0, 0.410]

[[timing.port]]
name      = "e_*"
modes     = ["shift"]
input_ns  = [0.0, 0.400]
output_ns = [0.0, 0.450]

[[timing.port]]
name      = "s_*"
modes     = ["shift"]
input_ns  = [0.0, 0.900]
output_ns = [0.0, 0.900]

[[timing.port]]
name      = "scan_*"
input_ns  = [0.0, 0.400]
output_ns = [0.0, 0.450]

# ------------------------------------------------------------------------------
# Clock-domain crossings
# ------------------------------------------------------------------------------

# Gray counts and pointers
[[crossing]]
scheme = "synchroniser"
from   = ["u_cache_queue.u_wcount.gray[*]_reg",
          "u_io_queue.u_p_wcount.gray[*]_reg",
          "u_io_queue.u_np_wcount.gray[*]_reg",
          "u_io_queue.u_cpl_wcount.gray[*]_reg"]
to     = ["u_cache_queue.u_wcount_sync.stage[*][*]_reg",
          "u_io_queue.u_wcount_sync.stage[*][*]_reg"]
reason = "request FIFO and io partition write counts, registered in Gray code on fclk and taken into lclk by two-stage ord_sync"

[[crossing]]
scheme = "synchroniser"
from   = ["u_io_queue.p_rgray[*]_reg",
          "u_io_queue.np_rgray[*]_reg",
          "u_io_queue.cpl_rgray[*]_reg",
          "u_io_queue.u_flag_sent.gray[*]_reg"]
to     = ["u_io_queue.u_rcount_sync.stage[*][*]_reg",
          "u_io_queue.u_flag_sent_sync.stage[*][*]_reg"]
reason = "io partition read counts and the count of flags sent, registered in Gray code on lclk and taken into fclk by two-stage ord_sync"

[[crossing]]
scheme = "synchroniser"
from   = ["u_slot_return.u_write_pointer.gray[*]_reg",
          "u_slot_return.u_read_pointer.gray[*]_reg"]
to     = ["u_slot_return.u_write_sync.stage[*][*]_reg",
          "u_slot_return.u_read_sync.stage[*][*]_reg"]
reason = "slot-return FIFO pointers in Gray code, each taken into the other clock by two-stage ord_sync"

# Datapath reset handshake
[[crossing]]
scheme = "synchroniser"
from   = ["u_clock_reset.u_fclk_side.request_reg",
          "u_clock_reset.u_fclk_side.drain[4]_reg",
          "u_clock_reset.u_fclk_side.ready_reg",
          "u_clock_reset.u_lclk_side.request_reg",
          "u_clock_reset.u_lclk_side.drain[4]_reg",
          "u_clock_reset.u_lclk_side.ready_reg"]
to     = ["u_clock_reset.u_fclk_state_sync.stage[*][*]_reg",
          "u_clock_reset.u_lclk_state_sync.stage[*][*]_reg"]
reason = "request, state reset and ready of each side of the datapath reset handshake, levels taken into the other clock by two-stage ord_sync"

# Error events from fclk to the registers
[[crossing]]
scheme = "synchroniser"
from   = ["u_error_handshake.request_reg",
          "u_error_handshake.acknowledge_reg"]
to     = ["u_error_handshake.u_request_sync.stage[*][*]_reg",
          "u_error_handshake.u_acknowledge_sync.stage[*][*]_reg"]
reason = "toggle request and acknowledge of the fclk-to-cclk error handshake, each taken by two-stage ord_sync"

# Words held still for a synchronised control
[[crossing]]
scheme = "qualified"
from   = ["u_cache_queue.sb_ordered[*]_reg",
          "u_cache_queue.sb_pstamp[*][*]_reg",
          "u_io_queue.sb_flag[*]_reg",
          "u_io_queue.sb_epoch[*][*]_reg",
          "u_io_queue.sb_stamp[*][*]_reg"]
reason = "sideband entries written on fclk at ingress and read on lclk only once the entry's write count has crossed, so an entry is never read while it is written"

[[crossing]]
scheme = "qualified"
from   = ["u_slot_return.entry[*][*]_reg"]
to     = ["u_ingress.free[*]_reg"]
reason = "slot-return FIFO entries written on lclk and read on fclk only while the synchronised write pointer is ahead of the read pointer"

[[crossing]]
scheme = "qualified"
from   = ["u_clock_reset.generation[*]_reg",
          "u_clock_reset.lclk_flag_limit[*]_reg"]
to     = ["u_clock_reset.fclk_generation[*]_reg",
          "u_clock_reset.fclk_flag_limit[*]_reg"]
reason = "generation and sampled flag limit change one lclk cycle after the lclk side becomes ready, and fclk copies them only while its ports are idle and the synchronised ready is high"

# Reset inputs
[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["fclk_rst_n", "lclk_rst_n", "por_n", "cclk_rst_n"]
reason = "reset pins, asynchronous at the pin, each entering a two-flop ord_reset_sync (fclk_rst_n on fclk, the others on lclk, which runs through every reset)"

[[crossing]]
scheme = "other"
modes  = ["shift"]
from   = ["fclk_rst_n", "lclk_rst_n", "por_n", "cclk_rst_n"]
reason = "in scan shift the reset pins are held high and every flop takes its scan input, so no reset reaches a register"

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["w_req[53]", "w_req[54]", "w_req[55]", "w_req[56]", "w_req[57]", "w_req[58]",
          "w_req[59]", "w_req[60]", "w_req[61]", "w_req[62]", "w_req[63]"]
reason = "request bits 63:53 are an ignored field of the D2H request format"

[[allow]]
what   = "unread_input"
names  = ["e_rsp[28]", "e_rsp[29]", "e_rsp[30]", "e_rsp[31]"]
reason = "response bits 31:28 are an ignored field of the H2D response format"

[[allow]]
what   = "unread_input"
names  = ["s_awaddr[0]", "s_awaddr[1]", "s_araddr[0]", "s_araddr[1]"]
reason = "registers are selected by the word address, bits 11:2, so an unaligned address reaches the register of its word"

[[allow]]
what   = "unread_input"
names  = ["s_wdata[12]", "s_wdata[13]", "s_wdata[14]", "s_wdata[15]", "s_wdata[16]",
          "s_wdata[17]", "s_wdata[18]", "s_wdata[19]", "s_wdata[20]", "s_wdata[21]",
          "s_wdata[22]", "s_wdata[23]", "s_wdata[24]", "s_wdata[25]", "s_wdata[26]",
          "s_wdata[27]", "s_wdata[28]", "s_wdata[29]", "s_wdata[30]", "s_wdata[31]",
          "s_wstrb[2]", "s_wstrb[3]"]
reason = "no writable register field lies above bit 11, so the upper write data and the strobes of bytes 2 and 3 select nothing"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches on the scan chains, clocked low by the launching flop's clock, hold a bit for half a cycle where a chain passes to a later branch of the clock tree"

[[allow]]
what   = "constant_output"
names  = ["s_bresp[0]", "s_rresp[0]"]
reason = "the slave answers only OKAY (00) or SLVERR (10), never EXOKAY or DECERR, so bit 0 of each response is 0"

# ------------------------------------------------------------------------------
# Power and IR drop
# ------------------------------------------------------------------------------

# Power is taken at the slow corner, where the IR target is set, over the
# workload's full-rate window (one line per lclk cycle from about 540 ns to
# 3,040 ns), which the drain and the low-rate phases after it would dilute.
[power]
mode     = "func"
corner   = "SS"
workload = "test=workload"
from_ns  = 1000
to_ns    = 3000

# The parent feeds the block through micro-bumps on its M9 straps, 27 um
# apart along a row and 54 um between rows with the rails alternating, so each
# rail has a bump every 54 um. Each bump lands on a 16 um square pad, centred
# between a VDD and a VSS strap, and is taken as points along every strap of
# its rail that lies wholly under the pad. flow/bump_sources.tcl writes the
# points below from the grid. Move them to the accelerator's bump map once it
# is fixed.
sources.VDD = [
    ["M9", 11.232, 23.840], ["M9", 11.232, 27.040], ["M9", 11.232, 30.240],
    ["M9", 11.232, 33.440], ["M9", 11.232, 36.640], ["M9", 16.632, 23.840],
    ["M9", 16.632, 27.040], ["M9", 16.632, 30.240], ["M9", 16.632, 33.440],
    ["M9", 16.632, 36.640], ["M9", 22.032, 23.840], ["M9", 22.032, 27.040],
    ["M9", 22.032, 30.240], ["M9", 22.032, 33.440], ["M9", 22.032, 36.640],
    ["M9", 65.232, 23.840], ["M9", 65.232, 27.040], ["M9", 65.232, 30.240],
    ["M9", 65.232, 33.440], ["M9", 65.232, 36.640], ["M9", 70.632, 23.840],
    ["M9", 70.632, 27.040], ["M9", 70.632, 30.240], ["M9", 70.632, 33.440],
    ["M9", 70.632, 36.640], ["M9", 76.032, 23.840], ["M9", 76.032, 27.040],
    ["M9", 76.032, 30.240], ["M9", 76.032, 33.440], ["M9", 76.032, 36.640],
    ["M9", 119.232, 23.840], ["M9", 119.232, 27.040], ["M9", 119.232, 30.240],
    ["M9", 119.232, 33.440], ["M9", 119.232, 36.640], ["M9", 124.632, 23.840],
    ["M9", 124.632, 27.040], ["M9", 124.632, 30.240], ["M9", 124.632, 33.440],
    ["M9", 124.632, 36.640], ["M9", 130.032, 23.840], ["M9", 130.032, 27.040],
    ["M9", 130.032, 30.240], ["M9", 130.032, 33.440], ["M9", 130.032, 36.640],
    ["M9", 173.232, 23.840], ["M9", 173.232, 27.040], ["M9", 173.232, 30.240],
    ["M9", 173.232, 33.440], ["M9", 173.232, 36.640], ["M9", 178.632, 23.840],
    ["M9", 178.632, 27.040], ["M9", 178.632, 30.240], ["M9", 178.632, 33.440],
    ["M9", 178.632, 36.640], ["M9", 184.032, 23.840], ["M9", 184.032, 27.040],
    ["M9", 184.032, 30.240], ["M9", 184.032, 33.440], ["M9", 184.032, 36.640],
    ["M9", 38.232, 77.840], ["M9", 38.232, 81.040], ["M9", 38.232, 84.240],
    ["M9", 38.232, 87.440], ["M9", 38.232, 90.640], ["M9", 43.632, 77.840],
    ["M9", 43.632, 81.040], ["M9", 43.632, 84.240], ["M9", 43.632, 87.440],
    ["M9", 43.632, 90.640], ["M9", 49.032, 77.840], ["M9", 49.032, 81.040],
    ["M9", 49.032, 84.240], ["M9", 49.032, 87.440], ["M9", 49.032, 90.640],
    ["M9", 92.232, 77.840], ["M9", 92.232, 81.040], ["M9", 92.232, 84.240],
    ["M9", 92.232, 87.440], ["M9", 92.232, 90.640], ["M9", 97.632, 77.840],
    ["M9", 97.632, 81.040], ["M9", 97.632, 84.240], ["M9", 97.632, 87.440],
    ["M9", 97.632, 90.640], ["M9", 103.032, 77.840], ["M9", 103.032, 81.040],
    ["M9", 103.032, 84.240], ["M9", 103.032, 87.440], ["M9", 103.032, 90.640],
    ["M9", 146.232, 77.840], ["M9", 146.232, 81.040], ["M9", 146.232, 84.240],
    ["M9", 146.232, 87.440], ["M9", 146.232, 90.640], ["M9", 151.632, 77.840],
    ["M9", 151.632, 81.040], ["M9", 151.632, 84.240], ["M9", 151.632, 87.440],
    ["M9", 151.632, 90.640], ["M9", 157.032, 77.840], ["M9", 157.032, 81.040],
    ["M9", 157.032, 84.240], ["M9", 157.032, 87.440], ["M9", 157.032, 90.640],
    ["M9", 200.232, 77.840], ["M9", 200.232, 81.040], ["M9", 200.232, 84.240],
    ["M9", 200.232, 87.440], ["M9", 200.232, 90.640], ["M9", 205.632, 77.840],
    ["M9", 205.632, 81.040], ["M9", 205.632, 84.240], ["M9", 205.632, 87.440],
    ["M9", 205.632, 90.640], ["M9", 211.032, 77.840], ["M9", 211.032, 81.040],
    ["M9", 211.032, 84.240], ["M9", 211.032, 87.440], ["M9", 211.032, 90.640],
]
sources.VSS = [
    ["M9", 40.932, 23.840], ["M9", 40.932, 27.040], ["M9", 40.932, 30.240],
    ["M9", 40.932, 33.440], ["M9", 40.932, 36.640], ["M9", 46.332, 23.840],
    ["M9", 46.332, 27.040], ["M9", 46.332, 30.240], ["M9", 46.332, 33.440],
    ["M9", 46.332, 36.640], ["M9", 51.732, 23.840], ["M9", 51.732, 27.040],
    ["M9", 51.732, 30.240], ["M9", 51.732, 33.440], ["M9", 51.732, 36.640],
    ["M9", 94.932, 23.840], ["M9", 94.932, 27.040], ["M9", 94.932, 30.240],
    ["M9", 94.932, 33.440], ["M9", 94.932, 36.640], ["M9", 100.332, 23.840],
    ["M9", 100.332, 27.040], ["M9", 100.332, 30.240], ["M9", 100.332, 33.440],
    ["M9", 100.332, 36.640], ["M9", 105.732, 23.840], ["M9", 105.732, 27.040],
    ["M9", 105.732, 30.240], ["M9", 105.732, 33.440], ["M9", 105.732, 36.640],
    ["M9", 148.932, 23.840], ["M9", 148.932, 27.040], ["M9", 148.932, 30.240],
    ["M9", 148.932, 33.440], ["M9", 148.932, 36.640], ["M9", 154.332, 23.840],
    ["M9", 154.332, 27.040], ["M9", 154.332, 30.240], ["M9", 154.332, 33.440],
    ["M9", 154.332, 36.640], ["M9", 159.732, 23.840], ["M9", 159.732, 27.040],
    ["M9", 159.732, 30.240], ["M9", 159.732, 33.440], ["M9", 159.732, 36.640],
    ["M9", 202.932, 23.840], ["M9", 202.932, 27.040], ["M9", 202.932, 30.240],
    ["M9", 202.932, 33.440], ["M9", 202.932, 36.640], ["M9", 208.332, 23.840],
    ["M9", 208.332, 27.040], ["M9", 208.332, 30.240], ["M9", 208.332, 33.440],
    ["M9", 208.332, 36.640], ["M9", 213.732, 23.840], ["M9", 213.732, 27.040],
    ["M9", 213.732, 30.240], ["M9", 213.732, 33.440], ["M9", 213.732, 36.640],
    ["M9", 13.932, 77.840], ["M9", 13.932, 81.040], ["M9", 13.932, 84.240],
    ["M9", 13.932, 87.440], ["M9", 13.932, 90.640], ["M9", 19.332, 77.840],
    ["M9", 19.332, 81.040], ["M9", 19.332, 84.240], ["M9", 19.332, 87.440],
    ["M9", 19.332, 90.640], ["M9", 24.732, 77.840], ["M9", 24.732, 81.040],
    ["M9", 24.732, 84.240], ["M9", 24.732, 87.440], ["M9", 24.732, 90.640],
    ["M9", 67.932, 77.840], ["M9", 67.932, 81.040], ["M9", 67.932, 84.240],
    ["M9", 67.932, 87.440], ["M9", 67.932, 90.640], ["M9", 73.332, 77.840],
    ["M9", 73.332, 81.040], ["M9", 73.332, 84.240], ["M9", 73.332, 87.440],
    ["M9", 73.332, 90.640], ["M9", 78.732, 77.840], ["M9", 78.732, 81.040],
    ["M9", 78.732, 84.240], ["M9", 78.732, 87.440], ["M9", 78.732, 90.640],
    ["M9", 121.932, 77.840], ["M9", 121.932, 81.040], ["M9", 121.932, 84.240],
    ["M9", 121.932, 87.440], ["M9", 121.932, 90.640], ["M9", 127.332, 77.840],
    ["M9", 127.332, 81.040], ["M9", 127.332, 84.240], ["M9", 127.332, 87.440],
    ["M9", 127.332, 90.640], ["M9", 132.732, 77.840], ["M9", 132.732, 81.040],
    ["M9", 132.732, 84.240], ["M9", 132.732, 87.440], ["M9", 132.732, 90.640],
    ["M9", 175.932, 77.840], ["M9", 175.932, 81.040], ["M9", 175.932, 84.240],
    ["M9", 175.932, 87.440], ["M9", 175.932, 90.640], ["M9", 181.332, 77.840],
    ["M9", 181.332, 81.040], ["M9", 181.332, 84.240], ["M9", 181.332, 87.440],
    ["M9", 181.332, 90.640], ["M9", 186.732, 77.840], ["M9", 186.732, 81.040],
    ["M9", 186.732, 84.240], ["M9", 186.732, 87.440], ["M9", 186.732, 90.640],
]

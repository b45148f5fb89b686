// -----------------------------------------------------------------------------
// ord_egress.sv : egress ordering, arbitration and east channels
// -----------------------------------------------------------------------------
module ord_egress #(
  parameter int SLOTS = 128,
  localparam int SLOT_BITS = $clog2(SLOTS),
  localparam int GEN_BITS = 12 - SLOT_BITS
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic [GEN_BITS-1:0]  generation,
  input  logic                 cache_en,
  input  logic                 io_en,

  // Request queue
  input  logic [8:0]           req_wcount,
  output logic [SLOT_BITS-1:0] req_raddr,
  output logic                 req_ren,
  // Bit 63 of the header word is a spare
  // verilator lint_off UNUSEDSIGNAL
  input  logic [63:0]          req_rdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic [SLOT_BITS-1:0] req_sb_index,
  input  logic                 req_sb_ordered,
  input  logic [8:0]           req_sb_pstamp,

  // Write data store
  output logic [SLOT_BITS-1:0] data_raddr,
  output logic                 data_ren,
  input  logic [511:0]         data_rdata,

  // io queue
  input  logic [8:0]           p_wcount,
  input  logic [8:0]           np_wcount,
  input  logic [8:0]           cpl_wcount,
  output logic [8:0]           p_rcount,
  output logic [8:0]           np_rcount,
  output logic [8:0]           cpl_rcount,
  output logic [5:0]           io_raddr,
  output logic                 io_ren,
  input  logic [127:0]         io_hdr_rdata,
  input  logic [511:0]         io_data_rdata,
  output logic [5:0]           p_sb_index,
  input  logic                 p_sb_flag,
  input  logic [8:0]           p_sb_stamp,
  output logic [5:0]           phead_sb_index,
  input  logic                 phead_sb_flag,
  input  logic [3:0]           phead_sb_epoch,
  output logic [5:0]           np_sb_index,
  output logic [5:0]           cpl_sb_index,
  input  logic [8:0]           np_sb_stamp,
  input  logic [8:0]           cpl_sb_stamp,

  // Slot return
  output logic                 ret_push,
  output logic [SLOT_BITS-1:0] ret_slot,
  input  logic                 ret_full,

  // East
  output logic                 e_req_valid,
  input  logic                 e_req_ready,
  output logic [63:0]          e_req,
  output logic                 e_data_valid,
  input  logic                 e_data_ready,
  output logic [511:0]         e_data,
  output logic [11:0]          e_data_uqid,
  output logic                 e_data_bogus,
  output logic                 e_io_valid,
  input  logic                 e_io_ready,
  output logic [127:0]         e_io_hdr,
  output logic [511:0]         e_io_data,
  input  logic                 e_io_credit_p,
  input  logic                 e_io_credit_np,
  input  logic                 e_io_credit_cpl,
  input  logic                 e_rsp_valid,
  output logic                 e_rsp_ready,
  // Response bits 31:28 are ignored
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0]          e_rsp,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                 e_rdone_valid,
  input  logic [11:0]          e_rdone_cqid,

  // Events and errors
  output logic                 ev_req_sent,
  output logic                 ev_data_sent,
  output logic                 ev_p_sent,
  output logic                 ev_np_sent,
  output logic                 ev_cpl_sent,
  output logic                 ev_flag_sent,
  output logic                 ev_rsp,
  output logic                 err_rsp_opcode,
  output logic                 err_rsp_stale,
  output logic                 err_rsp_duplicate,
  output logic                 err_rsp_class,
  output logic                 err_rdone,
  output logic [7:0]           slots_busy
);

  localparam int WRITEPULL_DEPTH  = 32;
  localparam int WRITEPULL_WIDTH  = SLOT_BITS + 12 + 4 + 1;
  localparam int DATA_STAGE_WIDTH = SLOT_BITS + 4 + 12 + 1 + 512;
  localparam int IO_STAGE_WIDTH   = 2 + 1 + 128 + 512;
  localparam int CREDIT_BITS      = 8;

  // A response reaches the queue three cycles after it is accepted, and the
  // ready is registered, so up to four accepted responses are not yet in
  // the count that the ready is computed from.
  localparam int RESPONSE_MARGIN = 4;

  localparam logic [1:0] IO_P   = 2'd0;
  localparam logic [1:0] IO_NP  = 2'd1;
  localparam logic [1:0] IO_CPL = 2'd2;

  // ---------------------------------------------------------------------------
  // Shared counts and scoreboard links
  // ---------------------------------------------------------------------------

  logic [8:0]           req_rcount;
  logic [8:0]           req_issued;
  logic                 p_left_clk;
  logic [8:0]           p_left;
  logic [15:0]          epoch_zero;
  logic [7:0]           slots_held;

  logic                 issue_valid;
  logic                 line_sent;

  logic                 pull_valid;
  logic [SLOT_BITS-1:0] pull_slot;
  logic [11:0]          pull_uqid;
  logic [3:0]           pull_epoch;
  logic                 pull_bogus;

  // ---------------------------------------------------------------------------
  // Request channel
  // ---------------------------------------------------------------------------

  logic                 req_head_ready;
  logic                 req_choose;
  logic                 req_room;
  logic                 req_load;
  logic [SLOT_BITS-1:0] req_fetch;
  logic                 req_stage_valid;
  logic [SLOT_BITS-1:0] req_slot;

  // Ordered reads against P TLPs that have left
  ord_watermark #(
    .INDEX_BITS (SLOT_BITS)
  ) u_req_watermark (
    .clk           (clk),
    .rst           (rst),
    .write_count   (req_wcount),
    .watched_count (p_left),
    .head_count    (req_rcount),
    .fetch_index   (req_fetch),
    .entry_needs   (req_sb_ordered),
    .entry_stamp   (req_sb_pstamp),
    .head_eligible (req_head_ready)
  );

  assign req_sb_index = req_fetch;
  assign req_choose   = req_head_ready & req_room & cache_en;
  assign req_ren      = req_choose;
  assign req_raddr    = req_rcount[SLOT_BITS-1:0];
  assign req_slot     = req_rdata[52 +: SLOT_BITS];

  always_ff @(posedge clk) begin
    if (rst) begin
      req_rcount <= '0;
      req_load   <= 1'b0;
      req_issued <= '0;
    end else begin
      if (req_choose)
        req_rcount <= req_rcount + 9'd1;
      req_load <= req_choose;
      if (issue_valid)
        req_issued <= req_issued + 9'd1;
    end
  end

  ord_output_stage #(
    .WIDTH (64)
  ) u_req_stage (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .reserve   (req_choose),
    .room      (req_room),
    .load      (req_load),
    .load_data ({generation, req_slot, req_rdata[51:0]}),
    .valid     (req_stage_valid),
    .ready     (e_req_ready),
    .data      (e_req)
  );

  assign e_req_valid = req_stage_valid & ~rst;

  // ---------------------------------------------------------------------------
  // Data channel
  // ---------------------------------------------------------------------------

  logic                 pull_head_valid;
  logic [SLOT_BITS-1:0] pull_head_slot;
  logic [11:0]          pull_head_uqid;
  logic [3:0]           pull_head_epoch;
  logic                 pull_head_bogus;
  logic [5:0]           pull_count;
  logic                 data_choose;
  logic                 data_room;
  logic                 data_load;
  logic [SLOT_BITS-1:0] data_read_slot;
  logic [11:0]          data_read_uqid;
  logic [3:0]           data_read_epoch;
  logic                 data_read_bogus;
  logic                 data_stage_valid;
  logic                 data_handshake;
  logic [SLOT_BITS-1:0] data_out_slot;
  logic [3:0]           data_out_epoch;
  logic                 response_ready;

  ord_writepull_queue #(
    .DEPTH (WRITEPULL_DEPTH),
    .WIDTH (WRITEPULL_WIDTH)
  ) u_writepull_queue (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .push       (pull_valid),
    .push_data  ({pull_slot, pull_uqid, pull_epoch, pull_bogus}),
    .pop        (data_choose),
    .head_valid (pull_head_valid),
    .head_data  ({pull_head_slot, pull_head_uqid, pull_head_epoch, pull_head_bogus}),
    .count      (pull_count)
  );

  assign data_choose = pull_head_valid & data_room;
  assign data_ren    = data_choose & ~pull_head_bogus;
  assign data_raddr  = pull_head_slot;

  always_ff @(posedge clk) begin
    if (rst)
      data_load <= 1'b0;
    else
      data_load <= data_choose;
  end

  always_ff @(posedge clk) begin
    data_read_slot  <= pull_head_slot;
    data_read_uqid  <= pull_head_uqid;
    data_read_epoch <= pull_head_epoch;
    data_read_bogus <= pull_head_bogus;
  end

  ord_output_stage #(
    .WIDTH (DATA_STAGE_WIDTH)
  ) u_data_stage (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .reserve   (data_choose),
    .room      (data_room),
    .load      (data_load),
    .load_data ({data_read_slot,
                 data_read_epoch,
                 data_read_uqid,
                 data_read_bogus,
                 data_rdata & {512{~data_read_bogus}}}),
    .valid     (data_stage_valid),
    .ready     (e_data_ready),
    .data      ({data_out_slot, data_out_epoch, e_data_uqid, e_data_bogus, e_data})
  );

  assign e_data_valid   = data_stage_valid & ~rst;
  assign data_handshake = e_data_valid & e_data_ready;
  assign line_sent      = data_handshake & ~e_data_bogus;

  // Response backpressure
  always_ff @(posedge clk) begin
    if (rst)
      response_ready <= 1'b0;
    else
      response_ready <= pull_count <= 6'(WRITEPULL_DEPTH - RESPONSE_MARGIN);
  end

  assign e_rsp_ready = response_ready & ~rst;

  // ---------------------------------------------------------------------------
  // io channel
  // ---------------------------------------------------------------------------

  logic [4:0]             p_fetch;
  logic [3:0]             np_fetch;
  logic [3:0]             cpl_fetch;
  logic [4:0]             phead_fetch;
  logic                   p_head_ready;
  logic                   np_head_ready;
  logic                   cpl_head_ready;
  logic                   phead_valid;
  logic                   phead_flag;
  logic [3:0]             phead_epoch;
  logic                   p_credit_pulse;
  logic                   np_credit_pulse;
  logic                   cpl_credit_pulse;
  logic [CREDIT_BITS-1:0] p_credit;
  logic [CREDIT_BITS-1:0] np_credit;
  logic [CREDIT_BITS-1:0] cpl_credit;
  logic                   io_room;
  logic                   io_open;
  logic                   p_ok;
  logic                   np_ok;
  logic                   cpl_ok;
  logic                   grant_p;
  logic                   grant_np;
  logic                   grant_cpl;
  logic                   io_choose;
  logic [2:0]             last_grant;
  logic                   io_load;
  logic [1:0]             io_read_class;
  logic                   io_read_flag;
  logic                   io_stage_valid;
  logic                   io_handshake;
  logic [1:0]             io_out_class;
  logic                   io_out_flag;

  // Flags against requests issued
  ord_watermark #(
    .INDEX_BITS (5)
  ) u_p_watermark (
    .clk           (clk),
    .rst           (rst),
    .write_count   (p_wcount),
    .watched_count (req_issued),
    .head_count    (p_rcount),
    .fetch_index   (p_fetch),
    .entry_needs   (p_sb_flag),
    .entry_stamp   (p_sb_stamp),
    .head_eligible (p_head_ready)
  );

  // NP and Cpl against P TLPs chosen
  ord_watermark #(
    .INDEX_BITS (4)
  ) u_np_watermark (
    .clk           (clk),
    .rst           (rst),
    .write_count   (np_wcount),
    .watched_count (p_rcount),
    .head_count    (np_rcount),
    .fetch_index   (np_fetch),
    .entry_needs   (1'b1),
    .entry_stamp   (np_sb_stamp),
    .head_eligible (np_head_ready)
  );

  ord_watermark #(
    .INDEX_BITS (4)
  ) u_cpl_watermark (
    .clk           (clk),
    .rst           (rst),
    .write_count   (cpl_wcount),
    .watched_count (p_rcount),
    .head_count    (cpl_rcount),
    .fetch_index   (cpl_fetch),
    .entry_needs   (1'b1),
    .entry_stamp   (cpl_sb_stamp),
    .head_eligible (cpl_head_ready)
  );

  // Flag bit and epoch of the P head
  ord_sideband_prefetch #(
    .WIDTH      (5),
    .INDEX_BITS (5)
  ) u_phead_prefetch (
    .clk         (clk),
    .rst         (rst),
    .write_count (p_wcount),
    .fetch_index (phead_fetch),
    .fetch_entry ({phead_sb_flag, phead_sb_epoch}),
    .pop         (grant_p),
    .head_valid  (phead_valid),
    .head_entry  ({phead_flag, phead_epoch})
  );

  assign p_sb_index     = {1'b0, p_fetch};
  assign phead_sb_index = {1'b0, phead_fetch};
  assign np_sb_index    = {2'b10, np_fetch};
  assign cpl_sb_index   = {2'b11, cpl_fetch};

  // Eligible heads
  assign io_open = io_room & io_en;
  assign p_ok    = io_open
                 & p_head_ready
                 & phead_valid
                 & (~phead_flag | epoch_zero[phead_epoch])
                 & (p_credit != '0);
  assign np_ok   = io_open & np_head_ready & (np_credit != '0);
  assign cpl_ok  = io_open & cpl_head_ready & (cpl_credit != '0);

  // Round robin, starting after the last grant
  assign grant_p   = p_ok & (last_grant[2]
                          | (last_grant[1] & ~cpl_ok)
                          | (last_grant[0] & ~np_ok & ~cpl_ok));
  assign grant_np  = np_ok & (last_grant[0]
                           | (last_grant[2] & ~p_ok)
                           | (last_grant[1] & ~cpl_ok & ~p_ok));
  assign grant_cpl = cpl_ok & (last_grant[1]
                            | (last_grant[0] & ~np_ok)
                            | (last_grant[2] & ~p_ok & ~np_ok));
  assign io_choose = grant_p | grant_np | grant_cpl;

  // Read command
  assign io_ren = io_choose;

  always_comb begin
    if (grant_p)
      io_raddr = {1'b0, p_rcount[4:0]};
    else if (grant_np)
      io_raddr = {2'b10, np_rcount[3:0]};
    else
      io_raddr = {2'b11, cpl_rcount[3:0]};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      p_rcount   <= '0;
      np_rcount  <= '0;
      cpl_rcount <= '0;
      last_grant <= 3'b100;
      io_load    <= 1'b0;
    end else begin
      if (grant_p)
        p_rcount <= p_rcount + 9'd1;
      if (grant_np)
        np_rcount <= np_rcount + 9'd1;
      if (grant_cpl)
        cpl_rcount <= cpl_rcount + 9'd1;
      if (io_choose)
        last_grant <= {grant_cpl, grant_np, grant_p};
      io_load <= io_choose;
    end
  end

  always_ff @(posedge clk) begin
    io_read_class <= grant_p ? IO_P : grant_np ? IO_NP : IO_CPL;
    io_read_flag  <= grant_p & phead_flag;
  end

  // Link credits, registered at the port and one spent at each grant
  always_ff @(posedge clk) begin
    if (rst) begin
      p_credit_pulse   <= 1'b0;
      np_credit_pulse  <= 1'b0;
      cpl_credit_pulse <= 1'b0;
    end else begin
      p_credit_pulse   <= e_io_credit_p;
      np_credit_pulse  <= e_io_credit_np;
      cpl_credit_pulse <= e_io_credit_cpl;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      p_credit   <= '0;
      np_credit  <= '0;
      cpl_credit <= '0;
    end else begin
      p_credit   <= p_credit + CREDIT_BITS'(p_credit_pulse) - CREDIT_BITS'(grant_p);
      np_credit  <= np_credit + CREDIT_BITS'(np_credit_pulse) - CREDIT_BITS'(grant_np);
      cpl_credit <= cpl_credit + CREDIT_BITS'(cpl_credit_pulse) - CREDIT_BITS'(grant_cpl);
    end
  end

  ord_output_stage #(
    .WIDTH (IO_STAGE_WIDTH)
  ) u_io_stage (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .reserve   (io_choose),
    .room      (io_room),
    .load      (io_load),
    .load_data ({io_read_class, io_read_flag, io_hdr_rdata, io_data_rdata}),
    .valid     (io_stage_valid),
    .ready     (e_io_ready),
    .data      ({io_out_class, io_out_flag, e_io_hdr, e_io_data})
  );

  assign e_io_valid   = io_stage_valid & ~rst;
  assign io_handshake = e_io_valid & e_io_ready;

  // The count is clocked through a gate, so that e_io_ready reaches only the
  // gate enable and not the incrementer
  ord_clock_gate u_p_left_gate (
    .clk         (clk),
    .enable      (rst | (io_handshake & (io_out_class == IO_P))),
    .test_enable (scan_en),
    .gated_clk   (p_left_clk)
  );

  always_ff @(posedge p_left_clk) begin
    if (rst)
      p_left <= '0;
    else
      p_left <= p_left + 9'd1;
  end

  // ---------------------------------------------------------------------------
  // Scoreboard
  // ---------------------------------------------------------------------------

  logic response_taken;

  ord_scoreboard #(
    .SLOTS (SLOTS)
  ) u_scoreboard (
    .clk            (clk),
    .rst            (rst),
    .generation     (generation),
    .load_valid     (req_load),
    .load_slot      (req_slot),
    .load_opcode    (req_rdata[4:0]),
    .load_epoch     (req_rdata[62:59]),
    .issue_valid    (issue_valid),
    .response_valid (e_rsp_valid & e_rsp_ready),
    .response       (e_rsp[27:0]),
    .rdone_valid    (e_rdone_valid),
    .rdone_cqid     (e_rdone_cqid),
    .line_sent      (line_sent),
    .line_slot      (data_out_slot),
    .line_epoch     (data_out_epoch),
    .pull_valid     (pull_valid),
    .pull_slot      (pull_slot),
    .pull_uqid      (pull_uqid),
    .pull_epoch     (pull_epoch),
    .pull_bogus     (pull_bogus),
    .epoch_zero     (epoch_zero),
    .ret_push       (ret_push),
    .ret_slot       (ret_slot),
    .ret_full       (ret_full),
    .response_taken (response_taken),
    .err_opcode     (err_rsp_opcode),
    .err_stale      (err_rsp_stale),
    .err_duplicate  (err_rsp_duplicate),
    .err_class      (err_rsp_class),
    .err_rdone      (err_rdone),
    .slots_held     (slots_held)
  );

  // ---------------------------------------------------------------------------
  // Event pulses and status
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      ev_req_sent  <= 1'b0;
      ev_data_sent <= 1'b0;
      ev_p_sent    <= 1'b0;
      ev_np_sent   <= 1'b0;
      ev_cpl_sent  <= 1'b0;
      ev_flag_sent <= 1'b0;
      slots_busy   <= '0;
    end else begin
      ev_req_sent  <= e_req_valid & e_req_ready;
      ev_data_sent <= data_handshake;
      ev_p_sent    <= io_handshake & (io_out_class == IO_P);
      ev_np_sent   <= io_handshake & (io_out_class == IO_NP);
      ev_cpl_sent  <= io_handshake & (io_out_class == IO_CPL);
      ev_flag_sent <= io_handshake & io_out_flag;
      slots_busy   <= slots_held + 8'(req_wcount - req_issued);
    end
  end

  assign ev_rsp = response_taken;

endmodule

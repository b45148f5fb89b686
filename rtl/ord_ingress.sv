// -----------------------------------------------------------------------------
// ord_ingress.sv : west port checks, slot allocation and credits
// -----------------------------------------------------------------------------
module ord_ingress #(
  parameter int SLOTS      = 128,
  parameter int SLOT_BITS  = 7,
  parameter int GEN_BITS   = 5,
  parameter int COUNT_BITS = 9,
  parameter int IO_P       = 32,
  parameter int IO_NP      = 16,
  parameter int IO_CPL     = 16
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  up,
  input  logic                  scan_en,
  input  logic [GEN_BITS-1:0]   generation,
  input  logic [3:0]            flag_limit,

  input  logic                  w_req_valid,
  input  logic [52:0]           w_req,
  input  logic                  w_data_valid,
  input  logic [511:0]          w_data,
  input  logic                  w_io_valid,
  input  logic [127:0]          w_io_hdr,
  input  logic [511:0]          w_io_data,
  input  logic                  w_io_flag,

  output logic                  w_req_credit,
  output logic                  w_io_credit_p,
  output logic                  w_io_credit_np,
  output logic                  w_io_credit_cpl,
  output logic                  w_flag_credit,
  output logic                  w_cqid_valid,
  output logic [11:0]           w_cqid,
  output logic                  w_cqid_drop,

  output logic                  req_push,
  output logic [63:0]           req_header,
  output logic                  req_ordered,
  output logic [COUNT_BITS-1:0] req_pstamp,
  output logic                  data_push,
  output logic [SLOT_BITS-1:0]  data_slot,
  output logic [511:0]          data_line,
  input  logic [COUNT_BITS-1:0] req_wcount,

  output logic                  io_push,
  output logic [2:0]            io_class,
  output logic [127:0]          io_header,
  output logic [511:0]          io_payload,
  output logic                  io_flag,
  output logic [3:0]            io_epoch,
  output logic [COUNT_BITS-1:0] io_stamp,
  input  logic [COUNT_BITS-1:0] p_wcount,
  input  logic                  p_full,
  input  logic                  np_full,
  input  logic                  cpl_full,
  input  logic                  p_freed,
  input  logic                  np_freed,
  input  logic                  cpl_freed,
  input  logic                  flag_freed,

  input  logic                  ret_valid,
  input  logic [SLOT_BITS-1:0]  ret_slot,

  output logic [6:0]            error
);

  localparam int GROUPS       = SLOTS / 16;
  localparam int GROUP_BITS   = SLOT_BITS - 4;
  localparam int CREDIT_BITS  = SLOT_BITS + 2;
  localparam int IO_BITS      = 6;

  // ---------------------------------------------------------------------------
  // Class decode at the pins
  // ---------------------------------------------------------------------------
  // The request class is decoded ahead of the input registers, so the queue
  // write enables and the slot refill fan out from flops.
  logic [3:0] w_req_class;
  logic       w_req_known;
  logic       w_req_write;

  // One-hot as {W, GN, RD, RC}
  always_comb begin
    w_req_class = '0;
    case (w_req[4:0])
      5'b00001: w_req_class = 4'b0001;
      5'b00010: w_req_class = 4'b0010;
      5'b00011: w_req_class = 4'b0010;
      5'b00100: w_req_class = 4'b0010;
      5'b00101: w_req_class = 4'b0100;
      5'b00110: w_req_class = 4'b1000;
      5'b00111: w_req_class = 4'b1000;
      5'b01000: w_req_class = 4'b0100;
      5'b01001: w_req_class = 4'b1000;
      5'b01010: w_req_class = 4'b1000;
      5'b01011: w_req_class = 4'b0100;
      5'b01100: w_req_class = 4'b1000;
      5'b01101: w_req_class = 4'b1000;
      5'b01110: w_req_class = 4'b1000;
      5'b10000: w_req_class = 4'b0100;
      default:  ;
    endcase
  end

  assign w_req_known = |w_req_class;
  assign w_req_write = w_req_class[3];

  // ---------------------------------------------------------------------------
  // Input registers
  // ---------------------------------------------------------------------------
  logic         req_clk;
  logic         data_clk;
  logic         io_clk;
  logic         in_req_valid;
  logic         in_req_legal;
  logic         in_data_valid;
  logic         in_io_valid;
  logic [52:0]  in_req;
  logic [3:0]   in_req_class;
  logic [511:0] in_data;
  logic [127:0] in_io_hdr;
  logic [511:0] in_io_data;
  logic         in_io_flag;

  ord_clock_gate u_req_gate (
    .clk         (clk),
    .enable      (w_req_valid),
    .test_enable (scan_en),
    .gated_clk   (req_clk)
  );

  ord_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (w_data_valid),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  ord_clock_gate u_io_gate (
    .clk         (clk),
    .enable      (w_io_valid),
    .test_enable (scan_en),
    .gated_clk   (io_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      in_req_valid  <= 1'b0;
      in_req_legal  <= 1'b0;
      in_data_valid <= 1'b0;
      in_io_valid   <= 1'b0;
    end else begin
      in_req_valid  <= w_req_valid & up;
      in_req_legal  <= w_req_valid & up & w_req_known & (~w_req_write | w_data_valid);
      in_data_valid <= w_data_valid & up;
      in_io_valid   <= w_io_valid & up;
    end
  end

  always_ff @(posedge req_clk) begin
    in_req       <= w_req;
    in_req_class <= w_req_class;
  end

  always_ff @(posedge data_clk) begin
    in_data <= w_data;
  end

  always_ff @(posedge io_clk) begin
    in_io_hdr  <= w_io_hdr;
    in_io_data <= w_io_data;
    in_io_flag <= w_io_flag;
  end

  // ---------------------------------------------------------------------------
  // Request class
  // ---------------------------------------------------------------------------
  logic [4:0] opcode;
  logic       class_rc;
  logic       class_rd;
  logic       class_gn;
  logic       class_w;
  logic       write_without_data;
  logic       data_without_write;
  logic       reserved_opcode;
  logic       request_legal;
  logic       request_overrun;
  logic       request_accept;

  logic                 candidate_valid;
  logic [SLOT_BITS-1:0] candidate;

  assign opcode   = in_req[4:0];
  assign class_rc = in_req_class[0];
  assign class_rd = in_req_class[1];
  assign class_gn = in_req_class[2];
  assign class_w  = in_req_class[3];

  assign write_without_data = in_req_valid & class_w & ~in_data_valid;
  assign data_without_write = in_data_valid & ~(in_req_valid & class_w);
  assign reserved_opcode    = in_req_valid & ~(class_rc | class_rd | class_gn | class_w);
  assign request_legal      = in_req_legal;
  assign request_overrun    = request_legal & ~candidate_valid;
  assign request_accept     = request_legal & candidate_valid;

  // ---------------------------------------------------------------------------
  // TLP class
  // ---------------------------------------------------------------------------
  logic       tlp_with_data;
  logic [4:0] tlp_type;
  logic       tlp_p;
  logic       tlp_np;
  logic       tlp_cpl;
  logic       tlp_flag;
  logic       flag_misplaced;
  logic       partition_full;
  logic       io_overrun;
  logic       flag_overrun;
  logic       io_accept;
  logic       flag_accept;
  logic       p_accept;

  logic [3:0] flag_held;

  assign tlp_with_data = in_io_hdr[30];
  assign tlp_type      = in_io_hdr[28:24];
  assign tlp_cpl       = (tlp_type[4:1] == 4'b0101);
  assign tlp_p         = (tlp_with_data & (tlp_type == 5'b00000)) | (tlp_type[4:3] == 2'b10);
  assign tlp_np        = ~tlp_p & ~tlp_cpl;
  assign tlp_flag      = in_io_flag & tlp_p;

  assign partition_full = (tlp_p & p_full) | (tlp_np & np_full) | (tlp_cpl & cpl_full);
  assign flag_misplaced = in_io_valid & in_io_flag & ~tlp_p;
  assign io_overrun     = in_io_valid & partition_full;
  assign flag_overrun   = in_io_valid & tlp_flag & (flag_held == 4'd0);
  assign io_accept      = in_io_valid & ~partition_full & ~(tlp_flag & (flag_held == 4'd0));
  assign flag_accept    = io_accept & tlp_flag;
  assign p_accept       = io_accept & tlp_p;

  // ---------------------------------------------------------------------------
  // Fence epoch
  // ---------------------------------------------------------------------------
  logic [3:0] epoch;
  logic [3:0] request_epoch;

  // A request in the same cycle as a flag is later than the flag
  assign request_epoch = flag_accept ? epoch + 4'd1 : epoch;

  always_ff @(posedge clk) begin
    if (reset) begin
      epoch <= 4'd0;
    end else begin
      epoch <= request_epoch;
    end
  end

  // ---------------------------------------------------------------------------
  // Queue writes
  // ---------------------------------------------------------------------------
  assign req_push    = request_accept;
  assign req_header  = {1'b0, request_epoch, 7'(candidate), in_req[51:6], in_req[52], opcode};
  assign req_ordered = in_req[5] & (class_rc | class_rd);
  assign req_pstamp  = p_accept ? p_wcount + 1'b1 : p_wcount;

  assign data_push = request_accept & class_w;
  assign data_slot = candidate;
  assign data_line = in_data;

  assign io_push    = io_accept;
  assign io_class   = {tlp_cpl, tlp_np, tlp_p};
  assign io_header  = in_io_hdr;
  assign io_payload = in_io_data;
  assign io_flag    = tlp_flag;
  assign io_epoch   = epoch;
  assign io_stamp   = tlp_flag ? req_wcount : p_wcount;

  // ---------------------------------------------------------------------------
  // Slot allocator
  // ---------------------------------------------------------------------------
  // The candidate slot is taken out of the free map when it is chosen, so the
  // find-first works on registered state alone and one slot can be handed out
  // every cycle.
  logic [SLOTS-1:0]      free;
  logic [GROUPS-1:0]     group_any;
  logic [GROUPS-1:0]     group_first;
  logic [15:0]           member_first [GROUPS];
  logic [3:0]            member_index [GROUPS];
  logic [GROUP_BITS-1:0] group_index;
  logic [3:0]            first_member;
  logic [SLOTS-1:0]      first_onehot;
  logic                  refill;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_any[g] = |free[16*g +: 16];
      for (int i = 0; i < 16; i++) begin
        member_first[g][i] = free[16*g + i] & ~(|(free[16*g +: 16] & ((16'd1 << i) - 16'd1)));
      end
    end
    for (int g = 0; g < GROUPS; g++) begin
      group_first[g] = group_any[g] & ~(|(group_any & ((GROUPS'(1) << g) - GROUPS'(1))));
    end
  end

  always_comb begin
    group_index  = '0;
    first_member = '0;
    for (int g = 0; g < GROUPS; g++) begin
      member_index[g] = '0;
      for (int i = 0; i < 16; i++) begin
        member_index[g] = member_index[g] | (member_first[g][i] ? 4'(i) : 4'd0);
      end
      group_index  = group_index | (group_first[g] ? GROUP_BITS'(g) : '0);
      first_member = first_member | (group_first[g] ? member_index[g] : 4'd0);
      for (int i = 0; i < 16; i++) begin
        first_onehot[16*g + i] = group_first[g] & member_first[g][i];
      end
    end
  end

  assign refill = ~candidate_valid | request_accept;

  always_ff @(posedge clk) begin
    if (reset) begin
      free            <= '1;
      candidate_valid <= 1'b0;
      candidate       <= '0;
    end else begin
      for (int i = 0; i < SLOTS; i++) begin
        free[i] <= (free[i] & ~(refill & first_onehot[i])) | (ret_valid & (ret_slot == SLOT_BITS'(i)));
      end
      if (refill) begin
        candidate_valid <= |group_any;
        candidate       <= {group_index, first_member};
      end
    end
  end

  // ---------------------------------------------------------------------------
  // CQID beat
  // ---------------------------------------------------------------------------
  logic        cqid_valid_q;
  logic [11:0] cqid_q;
  logic        cqid_drop_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      cqid_valid_q <= 1'b0;
      cqid_q       <= '0;
      cqid_drop_q  <= 1'b0;
    end else begin
      cqid_valid_q <= in_req_valid;
      cqid_q       <= request_accept ? {generation, candidate} : 12'd0;
      cqid_drop_q  <= in_req_valid & ~request_accept;
    end
  end

  assign w_cqid_valid = cqid_valid_q & up;
  assign w_cqid       = cqid_q;
  assign w_cqid_drop  = cqid_drop_q & up;

  // ---------------------------------------------------------------------------
  // Credit return
  // ---------------------------------------------------------------------------
  // Each pool starts full and is returned as one pulse per cycle once the
  // datapath is up. A return that finds its count at zero is passed on at the
  // next edge. The flag pool is loaded in the first cycle with up high, when
  // the sampled limit has reached fclk.
  logic [CREDIT_BITS-1:0] req_pending;
  logic [IO_BITS-1:0]     p_pending;
  logic [IO_BITS-1:0]     np_pending;
  logic [IO_BITS-1:0]     cpl_pending;
  logic [3:0]             flag_pending;
  logic                   flag_pool_loaded;
  logic                   req_pulse;
  logic                   p_pulse;
  logic                   np_pulse;
  logic                   cpl_pulse;
  logic                   flag_pulse;
  logic                   req_credit_q;
  logic                   p_credit_q;
  logic                   np_credit_q;
  logic                   cpl_credit_q;
  logic                   flag_credit_q;
  logic                   request_refund;

  // A dropped request that had a credit gets it back a cycle later
  always_ff @(posedge clk) begin
    if (reset) begin
      request_refund <= 1'b0;
    end else begin
      request_refund <= write_without_data | reserved_opcode;
    end
  end

  assign req_pulse  = up & ((req_pending != '0) | ret_valid);
  assign p_pulse    = up & ((p_pending != '0) | p_freed);
  assign np_pulse   = up & ((np_pending != '0) | np_freed);
  assign cpl_pulse  = up & ((cpl_pending != '0) | cpl_freed);
  assign flag_pulse = up & ((flag_pending != 4'd0) | flag_freed);

  always_ff @(posedge clk) begin
    if (reset) begin
      req_pending <= CREDIT_BITS'(SLOTS);
      p_pending   <= IO_BITS'(IO_P);
      np_pending  <= IO_BITS'(IO_NP);
      cpl_pending <= IO_BITS'(IO_CPL);
    end else begin
      req_pending <= req_pending + CREDIT_BITS'(ret_valid) + CREDIT_BITS'(request_refund) - CREDIT_BITS'(req_pulse);
      p_pending   <= p_pending + IO_BITS'(p_freed) - IO_BITS'(p_pulse);
      np_pending  <= np_pending + IO_BITS'(np_freed) - IO_BITS'(np_pulse);
      cpl_pending <= cpl_pending + IO_BITS'(cpl_freed) - IO_BITS'(cpl_pulse);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      flag_pending     <= 4'd0;
      flag_pool_loaded <= 1'b0;
    end else if (!flag_pool_loaded && up) begin
      flag_pending     <= flag_limit;
      flag_pool_loaded <= 1'b1;
    end else begin
      flag_pending <= flag_pending + 4'(flag_freed) - 4'(flag_pulse);
    end
  end

  // Flag credits held by the fabric, to catch a flag sent without one
  always_ff @(posedge clk) begin
    if (reset) begin
      flag_held <= 4'd0;
    end else begin
      flag_held <= flag_held + 4'(flag_credit_q & up) - 4'(flag_accept);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      req_credit_q  <= 1'b0;
      p_credit_q    <= 1'b0;
      np_credit_q   <= 1'b0;
      cpl_credit_q  <= 1'b0;
      flag_credit_q <= 1'b0;
    end else begin
      req_credit_q  <= req_pulse;
      p_credit_q    <= p_pulse;
      np_credit_q   <= np_pulse;
      cpl_credit_q  <= cpl_pulse;
      flag_credit_q <= flag_pulse;
    end
  end

  assign w_req_credit    = req_credit_q & up;
  assign w_io_credit_p   = p_credit_q & up;
  assign w_io_credit_np  = np_credit_q & up;
  assign w_io_credit_cpl = cpl_credit_q & up;
  assign w_flag_credit   = flag_credit_q & up;

  // ---------------------------------------------------------------------------
  // Error pulses
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (reset) begin
      error <= '0;
    end else begin
      error <= {flag_overrun, flag_misplaced, io_overrun, request_overrun,
                reserved_opcode, data_without_write, write_without_data};
    end
  end

endmodule

// -----------------------------------------------------------------------------
// ord_io_queue.sv : TLP header and payload queue, three partitions
// -----------------------------------------------------------------------------
module ord_io_queue #(
  parameter int COUNT_BITS = 9
) (
  input  logic                  fclk,
  input  logic                  fclk_reset,
  input  logic                  lclk,
  input  logic                  lclk_reset,

  input  logic                  io_push,
  input  logic [2:0]            io_class,
  input  logic [127:0]          io_header,
  input  logic [511:0]          io_payload,
  input  logic                  io_flag,
  input  logic [3:0]            io_epoch,
  input  logic [COUNT_BITS-1:0] io_stamp,
  output logic [COUNT_BITS-1:0] fclk_p_wcount,
  output logic                  p_full,
  output logic                  np_full,
  output logic                  cpl_full,
  output logic                  p_freed,
  output logic                  np_freed,
  output logic                  cpl_freed,
  output logic                  flag_freed,

  output logic [COUNT_BITS-1:0] p_wcount,
  output logic [COUNT_BITS-1:0] np_wcount,
  output logic [COUNT_BITS-1:0] cpl_wcount,
  input  logic [COUNT_BITS-1:0] p_rcount,
  input  logic [COUNT_BITS-1:0] np_rcount,
  input  logic [COUNT_BITS-1:0] cpl_rcount,
  input  logic                  flag_sent,
  input  logic [5:0]            io_raddr,
  input  logic                  io_ren,
  output logic [127:0]          io_hdr_rdata,
  output logic [511:0]          io_data_rdata,
  input  logic [5:0]            p_sb_index,
  output logic                  p_sb_flag,
  output logic [COUNT_BITS-1:0] p_sb_stamp,
  input  logic [5:0]            phead_sb_index,
  output logic                  phead_sb_flag,
  output logic [3:0]            phead_sb_epoch,
  input  logic [5:0]            np_sb_index,
  output logic [COUNT_BITS-1:0] np_sb_stamp,
  input  logic [5:0]            cpl_sb_index,
  output logic [COUNT_BITS-1:0] cpl_sb_stamp
);

  // Partitions: P at entries 0-31, NP at 32-47, Cpl at 48-63
  localparam int P_SIZE   = 32;
  localparam int NP_SIZE  = 16;
  localparam int CPL_SIZE = 16;

  logic                  p_push;
  logic                  np_push;
  logic                  cpl_push;
  // The binary counts are read only in their low bits, the Gray words whole
  // verilator lint_off UNUSEDSIGNAL
  logic [COUNT_BITS-1:0] fclk_np_wcount;
  logic [COUNT_BITS-1:0] fclk_cpl_wcount;
  // verilator lint_on UNUSEDSIGNAL
  logic [COUNT_BITS-1:0] p_wgray;
  logic [COUNT_BITS-1:0] np_wgray;
  logic [COUNT_BITS-1:0] cpl_wgray;
  logic [5:0]            waddr;

  assign p_push   = io_push & io_class[0];
  assign np_push  = io_push & io_class[1];
  assign cpl_push = io_push & io_class[2];

  // ---------------------------------------------------------------------------
  // Write counts
  // ---------------------------------------------------------------------------
  ord_gray_count #(
    .WIDTH (COUNT_BITS)
  ) u_p_wcount (
    .clk       (fclk),
    .reset     (fclk_reset),
    .increment (p_push),
    .count     (fclk_p_wcount),
    .gray      (p_wgray)
  );

  ord_gray_count #(
    .WIDTH (COUNT_BITS)
  ) u_np_wcount (
    .clk       (fclk),
    .reset     (fclk_reset),
    .increment (np_push),
    .count     (fclk_np_wcount),
    .gray      (np_wgray)
  );

  ord_gray_count #(
    .WIDTH (COUNT_BITS)
  ) u_cpl_wcount (
    .clk       (fclk),
    .reset     (fclk_reset),
    .increment (cpl_push),
    .count     (fclk_cpl_wcount),
    .gray      (cpl_wgray)
  );

  always_comb begin
    waddr = {2'b11, fclk_cpl_wcount[3:0]};
    if (io_class[0]) begin
      waddr = {1'b0, fclk_p_wcount[4:0]};
    end else if (io_class[1]) begin
      waddr = {2'b10, fclk_np_wcount[3:0]};
    end
  end

  // ---------------------------------------------------------------------------
  // Write counts to lclk
  // ---------------------------------------------------------------------------
  logic [3*COUNT_BITS-1:0] wgray_synced;
  logic [COUNT_BITS-1:0]   p_wdecoded;
  logic [COUNT_BITS-1:0]   np_wdecoded;
  logic [COUNT_BITS-1:0]   cpl_wdecoded;

  ord_sync #(
    .WIDTH  (3*COUNT_BITS),
    .STAGES (2)
  ) u_wcount_sync (
    .clk (lclk),
    .d   ({cpl_wgray, np_wgray, p_wgray}),
    .q   (wgray_synced)
  );

  ord_gray_decode #(
    .WIDTH (COUNT_BITS)
  ) u_p_wdecode (
    .gray   (wgray_synced[0 +: COUNT_BITS]),
    .binary (p_wdecoded)
  );

  ord_gray_decode #(
    .WIDTH (COUNT_BITS)
  ) u_np_wdecode (
    .gray   (wgray_synced[COUNT_BITS +: COUNT_BITS]),
    .binary (np_wdecoded)
  );

  ord_gray_decode #(
    .WIDTH (COUNT_BITS)
  ) u_cpl_wdecode (
    .gray   (wgray_synced[2*COUNT_BITS +: COUNT_BITS]),
    .binary (cpl_wdecoded)
  );

  always_ff @(posedge lclk) begin
    if (lclk_reset) begin
      p_wcount   <= '0;
      np_wcount  <= '0;
      cpl_wcount <= '0;
    end else begin
      p_wcount   <= p_wdecoded;
      np_wcount  <= np_wdecoded;
      cpl_wcount <= cpl_wdecoded;
    end
  end

  // ---------------------------------------------------------------------------
  // Read counts to fclk
  // ---------------------------------------------------------------------------
  logic [COUNT_BITS-1:0]   p_rgray;
  logic [COUNT_BITS-1:0]   np_rgray;
  logic [COUNT_BITS-1:0]   cpl_rgray;
  logic [3*COUNT_BITS-1:0] rgray_synced;
  // verilator lint_off UNUSEDSIGNAL
  logic [COUNT_BITS-1:0]   p_freed_count;
  logic [COUNT_BITS-1:0]   np_freed_count;
  logic [COUNT_BITS-1:0]   cpl_freed_count;
  logic [4:0]              flag_sent_count;
  logic [4:0]              flag_returned_count;
  // verilator lint_on UNUSEDSIGNAL
  logic [COUNT_BITS-1:0]   p_freed_gray;
  logic [COUNT_BITS-1:0]   np_freed_gray;
  logic [COUNT_BITS-1:0]   cpl_freed_gray;
  logic                    p_free;
  logic                    np_free;
  logic                    cpl_free;

  always_ff @(posedge lclk) begin
    if (lclk_reset) begin
      p_rgray   <= '0;
      np_rgray  <= '0;
      cpl_rgray <= '0;
    end else begin
      p_rgray   <= p_rcount ^ (p_rcount >> 1);
      np_rgray  <= np_rcount ^ (np_rcount >> 1);
      cpl_rgray <= cpl_rcount ^ (cpl_rcount >> 1);
    end
  end

  ord_sync #(
    .WIDTH  (3*COUNT_BITS),
    .STAGES (2)
  ) u_rcount_sync (
    .clk (fclk),
    .d   ({cpl_rgray, np_rgray, p_rgray}),
    .q   (rgray_synced)
  );

  // Entries are freed one per fclk cycle until the freed count meets the
  // read count, compared in Gray code
  assign p_free   = ~fclk_reset & (p_freed_gray != rgray_synced[0 +: COUNT_BITS]);
  assign np_free  = ~fclk_reset & (np_freed_gray != rgray_synced[COUNT_BITS +: COUNT_BITS]);
  assign cpl_free = ~fclk_reset & (cpl_freed_gray != rgray_synced[2*COUNT_BITS +: COUNT_BITS]);

  ord_gray_count #(
    .WIDTH (COUNT_BITS)
  ) u_p_freed (
    .clk       (fclk),
    .reset     (fclk_reset),
    .increment (p_free),
    .count     (p_freed_count),
    .gray      (p_freed_gray)
  );

  ord_gray_count #(
    .WIDTH (COUNT_BITS)
  ) u_np_freed (
    .clk       (fclk),
    .reset     (fclk_reset),
    .increment (np_free),
    .count     (np_freed_count),
    .gray      (np_freed_gray)
  );

  ord_gray_count #(
    .WIDTH (COUNT_BITS)
  ) u_cpl_freed (
    .clk       (fclk),
    .reset     (fclk_reset),
    .increment (cpl_free),
    .count     (cpl_freed_count),
    .gray      (cpl_freed_gray)
  );

  // ---------------------------------------------------------------------------
  // Flags sent to fclk
  // ---------------------------------------------------------------------------
  // A flag credit goes back only once its flag has been handed over on e_io,
  // which can be well after its entry is freed
  logic [4:0] flag_sent_gray;
  logic [4:0] flag_sent_synced;
  logic [4:0] flag_returned_gray;
  logic       flag_return;

  ord_gray_count #(
    .WIDTH (5)
  ) u_flag_sent (
    .clk       (lclk),
    .reset     (lclk_reset),
    .increment (flag_sent),
    .count     (flag_sent_count),
    .gray      (flag_sent_gray)
  );

  ord_sync #(
    .WIDTH  (5),
    .STAGES (2)
  ) u_flag_sent_sync (
    .clk (fclk),
    .d   (flag_sent_gray),
    .q   (flag_sent_synced)
  );

  assign flag_return = ~fclk_reset & (flag_returned_gray != flag_sent_synced);

  ord_gray_count #(
    .WIDTH (5)
  ) u_flag_returned (
    .clk       (fclk),
    .reset     (fclk_reset),
    .increment (flag_return),
    .count     (flag_returned_count),
    .gray      (flag_returned_gray)
  );

  // ---------------------------------------------------------------------------
  // Occupancy
  // ---------------------------------------------------------------------------
  logic [5:0] p_used;
  logic [4:0] np_used;
  logic [4:0] cpl_used;

  // The push arrives late in the cycle, so it only selects between counts
  // prepared from the registers
  always_ff @(posedge fclk) begin
    if (fclk_reset) begin
      p_used   <= '0;
      np_used  <= '0;
      cpl_used <= '0;
    end else begin
      if (p_push && !p_free) begin
        p_used <= p_used + 6'd1;
      end else if (!p_push && p_free) begin
        p_used <= p_used - 6'd1;
      end
      if (np_push && !np_free) begin
        np_used <= np_used + 5'd1;
      end else if (!np_push && np_free) begin
        np_used <= np_used - 5'd1;
      end
      if (cpl_push && !cpl_free) begin
        cpl_used <= cpl_used + 5'd1;
      end else if (!cpl_push && cpl_free) begin
        cpl_used <= cpl_used - 5'd1;
      end
    end
  end

  assign p_full   = (p_used == 6'(P_SIZE));
  assign np_full  = (np_used == 5'(NP_SIZE));
  assign cpl_full = (cpl_used == 5'(CPL_SIZE));

  // ---------------------------------------------------------------------------
  // Sideband
  // ---------------------------------------------------------------------------
  logic                  sb_flag  [P_SIZE];
  logic [3:0]            sb_epoch [P_SIZE];
  logic [COUNT_BITS-1:0] sb_stamp [64];

  always_ff @(posedge fclk) begin
    for (int i = 0; i < P_SIZE; i++) begin
      if (p_push && (waddr == 6'(i))) begin
        sb_flag[i]  <= io_flag;
        sb_epoch[i] <= io_epoch;
      end
    end
    for (int i = 0; i < 64; i++) begin
      if (io_push && (waddr == 6'(i))) begin
        sb_stamp[i] <= io_stamp;
      end
    end
  end

  assign p_sb_flag      = sb_flag[p_sb_index[4:0]] & ~p_sb_index[5];
  assign p_sb_stamp     = sb_stamp[p_sb_index];
  assign phead_sb_flag  = sb_flag[phead_sb_index[4:0]] & ~phead_sb_index[5];
  assign phead_sb_epoch = sb_epoch[phead_sb_index[4:0]];
  assign np_sb_stamp    = sb_stamp[np_sb_index];
  assign cpl_sb_stamp   = sb_stamp[cpl_sb_index];

  // ---------------------------------------------------------------------------
  // Freed pulses
  // ---------------------------------------------------------------------------
  always_ff @(posedge fclk) begin
    if (fclk_reset) begin
      p_freed    <= 1'b0;
      np_freed   <= 1'b0;
      cpl_freed  <= 1'b0;
      flag_freed <= 1'b0;
    end else begin
      p_freed    <= p_free;
      np_freed   <= np_free;
      cpl_freed  <= cpl_free;
      flag_freed <= flag_return;
    end
  end

  // ---------------------------------------------------------------------------
  // Macros
  // ---------------------------------------------------------------------------
  for (genvar b = 0; b < 2; b++) begin : g_header
    ord_sram_64x64 u_header (
      .wclk  (fclk),
      .wen   (io_push),
      .waddr (waddr),
      .wdata (io_header[64*b +: 64]),
      .rclk  (lclk),
      .ren   (io_ren),
      .raddr (io_raddr),
      .rdata (io_hdr_rdata[64*b +: 64])
    );
  end

  for (genvar b = 0; b < 8; b++) begin : g_payload
    ord_sram_64x64 u_payload (
      .wclk  (fclk),
      .wen   (io_push),
      .waddr (waddr),
      .wdata (io_payload[64*b +: 64]),
      .rclk  (lclk),
      .ren   (io_ren),
      .raddr (io_raddr),
      .rdata (io_data_rdata[64*b +: 64])
    );
  end

endmodule

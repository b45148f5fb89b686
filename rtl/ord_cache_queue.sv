// -----------------------------------------------------------------------------
// ord_cache_queue.sv : request header FIFO and write data store
// -----------------------------------------------------------------------------
module ord_cache_queue #(
  parameter int SLOTS      = 128,
  parameter int SLOT_BITS  = 7,
  parameter int COUNT_BITS = 9
) (
  input  logic                  fclk,
  input  logic                  fclk_reset,
  input  logic                  lclk,
  input  logic                  lclk_reset,

  input  logic                  req_push,
  input  logic [63:0]           req_header,
  input  logic                  req_ordered,
  input  logic [COUNT_BITS-1:0] req_pstamp,
  input  logic                  data_push,
  input  logic [SLOT_BITS-1:0]  data_slot,
  input  logic [511:0]          data_line,
  output logic [COUNT_BITS-1:0] fclk_req_wcount,

  output logic [COUNT_BITS-1:0] req_wcount,
  input  logic [SLOT_BITS-1:0]  req_raddr,
  input  logic                  req_ren,
  output logic [63:0]           req_rdata,
  input  logic [SLOT_BITS-1:0]  req_sb_index,
  output logic                  req_sb_ordered,
  output logic [COUNT_BITS-1:0] req_sb_pstamp,
  input  logic [SLOT_BITS-1:0]  data_raddr,
  input  logic                  data_ren,
  output logic [511:0]          data_rdata
);

  // ---------------------------------------------------------------------------
  // Write count
  // ---------------------------------------------------------------------------
  logic [COUNT_BITS-1:0] wcount_gray;
  logic [COUNT_BITS-1:0] wcount_gray_synced;
  logic [COUNT_BITS-1:0] wcount_decoded;
  logic [SLOT_BITS-1:0]  header_waddr;

  ord_gray_count #(
    .WIDTH (COUNT_BITS)
  ) u_wcount (
    .clk       (fclk),
    .reset     (fclk_reset),
    .increment (req_push),
    .count     (fclk_req_wcount),
    .gray      (wcount_gray)
  );

  assign header_waddr = fclk_req_wcount[SLOT_BITS-1:0];

  ord_sync #(
    .WIDTH  (COUNT_BITS),
    .STAGES (2)
  ) u_wcount_sync (
    .clk (lclk),
    .d   (wcount_gray),
    .q   (wcount_gray_synced)
  );

  ord_gray_decode #(
    .WIDTH (COUNT_BITS)
  ) u_wcount_decode (
    .gray   (wcount_gray_synced),
    .binary (wcount_decoded)
  );

  // Registered after decoding to keep the egress compare off the XOR chain
  always_ff @(posedge lclk) begin
    if (lclk_reset) begin
      req_wcount <= '0;
    end else begin
      req_wcount <= wcount_decoded;
    end
  end

  // ---------------------------------------------------------------------------
  // Request sideband
  // ---------------------------------------------------------------------------
  logic                  sb_ordered [SLOTS];
  logic [COUNT_BITS-1:0] sb_pstamp  [SLOTS];

  always_ff @(posedge fclk) begin
    for (int i = 0; i < SLOTS; i++) begin
      if (req_push && (header_waddr == SLOT_BITS'(i))) begin
        sb_ordered[i] <= req_ordered;
        sb_pstamp[i]  <= req_pstamp;
      end
    end
  end

  assign req_sb_ordered = sb_ordered[req_sb_index];
  assign req_sb_pstamp  = sb_pstamp[req_sb_index];

  // ---------------------------------------------------------------------------
  // Macros
  // ---------------------------------------------------------------------------
  if (SLOTS > 64) begin : g_macro128
    ord_sram_128x64 u_header (
      .wclk  (fclk),
      .wen   (req_push),
      .waddr (header_waddr),
      .wdata (req_header),
      .rclk  (lclk),
      .ren   (req_ren),
      .raddr (req_raddr),
      .rdata (req_rdata)
    );

    for (genvar b = 0; b < 8; b++) begin : g_data
      ord_sram_128x64 u_data (
        .wclk  (fclk),
        .wen   (data_push),
        .waddr (data_slot),
        .wdata (data_line[64*b +: 64]),
        .rclk  (lclk),
        .ren   (data_ren),
        .raddr (data_raddr),
        .rdata (data_rdata[64*b +: 64])
      );
    end
  end else begin : g_macro64
    ord_sram_64x64 u_header (
      .wclk  (fclk),
      .wen   (req_push),
      .waddr (header_waddr),
      .wdata (req_header),
      .rclk  (lclk),
      .ren   (req_ren),
      .raddr (req_raddr),
      .rdata (req_rdata)
    );

    for (genvar b = 0; b < 8; b++) begin : g_data
      ord_sram_64x64 u_data (
        .wclk  (fclk),
        .wen   (data_push),
        .waddr (data_slot),
        .wdata (data_line[64*b +: 64]),
        .rclk  (lclk),
        .ren   (data_ren),
        .raddr (data_raddr),
        .rdata (data_rdata[64*b +: 64])
      );
    end
  end

endmodule

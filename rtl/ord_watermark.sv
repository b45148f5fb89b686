// -----------------------------------------------------------------------------
// ord_watermark.sv : in-order stamp watermark over one queue
// -----------------------------------------------------------------------------
module ord_watermark #(
  parameter int INDEX_BITS = 5
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic [8:0]            write_count,
  input  logic [8:0]            watched_count,
  input  logic [8:0]            head_count,
  output logic [INDEX_BITS-1:0] fetch_index,
  input  logic                  entry_needs,
  input  logic [8:0]            entry_stamp,
  output logic                  head_eligible
);

  logic [8:0] mark;
  logic       entry_valid;
  logic       needs;
  logic [8:0] stamp;
  logic       reached;
  logic       advance;

  // ---------------------------------------------------------------------------
  // Entry at the mark
  // ---------------------------------------------------------------------------

  ord_sideband_prefetch #(
    .WIDTH      (10),
    .INDEX_BITS (INDEX_BITS)
  ) u_prefetch (
    .clk         (clk),
    .rst         (rst),
    .write_count (write_count),
    .fetch_index (fetch_index),
    .fetch_entry ({entry_needs, entry_stamp}),
    .pop         (advance),
    .head_valid  (entry_valid),
    .head_entry  ({needs, stamp})
  );

  // ---------------------------------------------------------------------------
  // Stamp compare
  // ---------------------------------------------------------------------------

  // The watched count is taken as at or past the stamp while the distance
  // is below 256. The mark walks one entry per cycle, so it records the
  // result before the distance can leave that window.
  assign reached       = ~needs | ((watched_count - stamp) < 9'd256);
  assign advance       = entry_valid & reached;
  assign head_eligible = (head_count != mark) | advance;

  always_ff @(posedge clk) begin
    if (rst)
      mark <= '0;
    else if (advance)
      mark <= mark + 9'd1;
  end

endmodule

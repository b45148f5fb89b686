// -----------------------------------------------------------------------------
// ord_sideband_prefetch.sv : two-entry lookahead into a queue sideband
// -----------------------------------------------------------------------------
module ord_sideband_prefetch #(
  parameter int WIDTH      = 10,
  parameter int INDEX_BITS = 5
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic [8:0]            write_count,
  output logic [INDEX_BITS-1:0] fetch_index,
  input  logic [WIDTH-1:0]      fetch_entry,
  input  logic                  pop,
  output logic                  head_valid,
  output logic [WIDTH-1:0]      head_entry
);

  logic [8:0]       fetch_count;
  logic [1:0]       held;
  logic             fetch;
  logic [WIDTH-1:0] next_entry;

  // The fetch depends on registered state only, so the sideband read never
  // waits on the consumer's decision.
  assign fetch       = (fetch_count != write_count) & ~held[1];
  assign head_valid  = held != 2'd0;
  assign fetch_index = fetch_count[INDEX_BITS-1:0];

  // ---------------------------------------------------------------------------
  // Pointers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_count <= '0;
      held        <= '0;
    end else begin
      if (fetch)
        fetch_count <= fetch_count + 9'd1;
      held <= held + {1'b0, fetch} - {1'b0, pop};
    end
  end

  // ---------------------------------------------------------------------------
  // Entries
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (pop & held[1])
      head_entry <= next_entry;
    else if (fetch & (~held[0] | pop))
      head_entry <= fetch_entry;
  end

  always_ff @(posedge clk) begin
    if (fetch & held[0] & ~pop)
      next_entry <= fetch_entry;
  end

endmodule

// -----------------------------------------------------------------------------
// ord_writepull_queue.sv : WritePull queue in clock-gated flops
// -----------------------------------------------------------------------------
module ord_writepull_queue #(
  parameter int DEPTH = 32,
  parameter int WIDTH = 24,
  localparam int INDEX_BITS = $clog2(DEPTH)
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,
  input  logic                push,
  input  logic [WIDTH-1:0]    push_data,
  input  logic                pop,
  output logic                head_valid,
  output logic [WIDTH-1:0]    head_data,
  output logic [INDEX_BITS:0] count
);

  logic [INDEX_BITS-1:0] write_index;
  logic [DEPTH-1:0]      read_select;
  logic [DEPTH-1:0]      entry_clk;
  logic [WIDTH-1:0]      entry [DEPTH];

  assign head_valid = count != '0;

  // Head select from a one-hot pointer, which keeps its fanout low
  always_comb begin
    head_data = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head_data = head_data | ({WIDTH{read_select[i]}} & entry[i]);
    end
  end

  // ---------------------------------------------------------------------------
  // Pointers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      write_index <= '0;
      read_select <= DEPTH'(1);
      count       <= '0;
    end else begin
      if (push)
        write_index <= write_index + 1'b1;
      if (pop)
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      count <= count + {{INDEX_BITS{1'b0}}, push} - {{INDEX_BITS{1'b0}}, pop};
    end
  end

  // ---------------------------------------------------------------------------
  // Entries
  // ---------------------------------------------------------------------------

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    ord_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (push & (write_index == INDEX_BITS'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    logic [WIDTH-1:0] value;

    always_ff @(posedge entry_clk[i]) begin
      value <= push_data;
    end

    assign entry[i] = value;
  end

endmodule

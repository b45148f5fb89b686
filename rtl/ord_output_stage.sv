// -----------------------------------------------------------------------------
// ord_output_stage.sv : three-entry output stage reserved ahead of load
// -----------------------------------------------------------------------------
module ord_output_stage #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             reserve,
  output logic             room,
  input  logic             load,
  input  logic [WIDTH-1:0] load_data,
  output logic             valid,
  input  logic             ready,
  output logic [WIDTH-1:0] data
);

  logic [1:0]       reserved;
  logic [1:0]       reserved_added;
  logic [1:0]       held;
  logic [1:0]       held_loaded;
  logic             handshake;
  logic [2:0]       entry_enable;
  logic [2:0]       entry_clk;
  logic [WIDTH-1:0] entry_next [3];
  logic [WIDTH-1:0] entry [3];

  assign handshake      = valid & ready;
  assign room           = reserved != 2'd3;
  assign reserved_added = reserved + {1'b0, reserve};
  assign held_loaded    = held + {1'b0, load};

  // ---------------------------------------------------------------------------
  // Occupancy
  // ---------------------------------------------------------------------------

  // Valid has its own register, so the port sees a flop output. The ready
  // arrives late from the port, so the handshake only selects between next
  // states prepared from the registers, here and in the entry enables.
  always_ff @(posedge clk) begin
    if (rst) begin
      reserved <= '0;
      held     <= '0;
      valid    <= 1'b0;
    end else if (handshake) begin
      reserved <= reserved_added - 2'd1;
      held     <= held_loaded - 2'd1;
      valid    <= held_loaded > 2'd1;
    end else begin
      reserved <= reserved_added;
      held     <= held_loaded;
      valid    <= held_loaded != 2'd0;
    end
  end

  // ---------------------------------------------------------------------------
  // Entries
  // ---------------------------------------------------------------------------

  // The head entry drives the port. Entries move up one place at each
  // handshake, and a load goes to the first place left free.
  assign entry_enable[0] = handshake ? held[1] | (load & (held == 2'd1))
                                     : load & (held == 2'd0);
  assign entry_enable[1] = handshake ? (held == 2'd3) | (load & (held == 2'd2))
                                     : load & (held == 2'd1);
  assign entry_enable[2] = handshake ? load & (held == 2'd3)
                                     : load & (held == 2'd2);

  assign entry_next[0] = held[1] ? entry[1] : load_data;
  assign entry_next[1] = (held == 2'd3) ? entry[2] : load_data;
  assign entry_next[2] = load_data;

  for (genvar i = 0; i < 3; i++) begin : g_entry
    logic [WIDTH-1:0] value;

    ord_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (entry_enable[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      value <= entry_next[i];
    end

    assign entry[i] = value;
  end

  assign data = entry[0];

endmodule

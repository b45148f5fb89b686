// -----------------------------------------------------------------------------
// ord_reset_sync.sv : reset pin synchroniser, active-high output
// -----------------------------------------------------------------------------
module ord_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  logic released;

  ord_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (released)
  );

  assign rst = ~released;

endmodule

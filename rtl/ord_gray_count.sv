// -----------------------------------------------------------------------------
// ord_gray_count.sv : counter with binary and Gray registers
// -----------------------------------------------------------------------------
module ord_gray_count #(
  parameter int WIDTH = 9
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             increment,
  output logic [WIDTH-1:0] count,
  output logic [WIDTH-1:0] gray
);

  logic [WIDTH-1:0] count_next;

  assign count_next = count + 1'b1;

  // Both registers change on the same edge, so the Gray word never lags the count
  always_ff @(posedge clk) begin
    if (reset) begin
      count <= '0;
      gray  <= '0;
    end else if (increment) begin
      count <= count_next;
      gray  <= count_next ^ (count_next >> 1);
    end
  end

endmodule

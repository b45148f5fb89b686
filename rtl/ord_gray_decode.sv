// -----------------------------------------------------------------------------
// ord_gray_decode.sv : Gray to binary conversion
// -----------------------------------------------------------------------------
module ord_gray_decode #(
  parameter int WIDTH = 9
) (
  input  logic [WIDTH-1:0] gray,
  output logic [WIDTH-1:0] binary
);

  always_comb begin
    for (int i = 0; i < WIDTH; i++) begin
      binary[i] = ^(gray >> i);
    end
  end

endmodule

// -----------------------------------------------------------------------------
// ord_reset_handshake.sv : one side of the datapath reset handshake
// -----------------------------------------------------------------------------
module ord_reset_handshake #(
  parameter int DRAIN = 5
) (
  input  logic clk,
  input  logic local_reset,
  input  logic remote_request,
  input  logic remote_reset,
  input  logic remote_ready,
  output logic request,
  output logic ready,
  output logic up,
  output logic reset
);

  logic             ready_next;
  logic [DRAIN-1:0] drain;

  assign ready_next = ~(local_reset | request | remote_request);

  // A local request is held until the far side shows its own state reset.
  // The ports come up only once both sides are ready, so neither side takes a
  // transfer while the other is still in its state reset.
  always_ff @(posedge clk) begin
    request <= local_reset | (request & ~remote_reset);
    ready   <= ready_next;
    up      <= ready_next & remote_ready;
  end

  // State reset starts DRAIN cycles after the side stops being ready, so that
  // the far side has idled its ports before any pointer it reads returns to
  // zero. It ends on the edge that raises ready. The chain needs no reset of
  // its own.
  always_ff @(posedge clk) begin
    drain[0] <= ~ready_next;
    for (int i = 1; i < DRAIN; i++) begin
      drain[i] <= ~ready_next & drain[i-1];
    end
  end

  assign reset = drain[DRAIN-1];

endmodule

// -----------------------------------------------------------------------------
// ord_event_handshake.sv : event bits across clocks by toggle handshake
// -----------------------------------------------------------------------------
module ord_event_handshake #(
  parameter int WIDTH = 7
) (
  input  logic             source_clk,
  input  logic             source_reset,
  input  logic [WIDTH-1:0] source_events,
  input  logic             destination_clk,
  output logic [WIDTH-1:0] destination_events
);

  logic [WIDTH-1:0] pending;
  logic [WIDTH-1:0] held;
  logic             request;
  logic             acknowledge;
  logic             request_synced;
  logic             acknowledge_synced;
  logic             source_idle;
  logic [WIDTH-1:0] collected;

  // ---------------------------------------------------------------------------
  // Source side
  // ---------------------------------------------------------------------------
  ord_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_acknowledge_sync (
    .clk (source_clk),
    .d   (acknowledge),
    .q   (acknowledge_synced)
  );

  assign source_idle = (request == acknowledge_synced);
  assign collected   = pending | source_events;

  // held changes only while the destination has acknowledged the last toggle
  always_ff @(posedge source_clk) begin
    if (source_reset) begin
      pending <= '0;
      held    <= '0;
      request <= 1'b0;
    end else if (source_idle && (collected != '0)) begin
      pending <= '0;
      held    <= collected;
      request <= ~request;
    end else begin
      pending <= collected;
    end
  end

  // ---------------------------------------------------------------------------
  // Destination side
  // ---------------------------------------------------------------------------
  ord_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_request_sync (
    .clk (destination_clk),
    .d   (request),
    .q   (request_synced)
  );

  // No reset: a destination reset that cleared acknowledge would turn a
  // toggle already taken into a new event, and replay old bits after it.
  always_ff @(posedge destination_clk) begin
    acknowledge <= request_synced;
  end

  assign destination_events = (request_synced != acknowledge) ? held : '0;

endmodule

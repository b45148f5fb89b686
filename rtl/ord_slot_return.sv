// -----------------------------------------------------------------------------
// ord_slot_return.sv : retired slot FIFO from lclk to fclk
// -----------------------------------------------------------------------------
module ord_slot_return #(
  parameter int SLOT_BITS = 7,
  parameter int DEPTH     = 16
) (
  input  logic                 lclk,
  input  logic                 lclk_reset,
  input  logic                 push,
  input  logic [SLOT_BITS-1:0] push_slot,
  output logic                 full,

  input  logic                 fclk,
  input  logic                 fclk_reset,
  output logic                 pop_valid,
  output logic [SLOT_BITS-1:0] pop_slot
);

  localparam int POINTER_BITS = 5;

  logic [SLOT_BITS-1:0]    entry [DEPTH];
  // The pointer MSB is used only in its Gray form
  // verilator lint_off UNUSEDSIGNAL
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  // verilator lint_on UNUSEDSIGNAL
  logic [POINTER_BITS-1:0] write_gray;
  logic [POINTER_BITS-1:0] write_gray_synced;
  logic [POINTER_BITS-1:0] read_gray;
  logic [POINTER_BITS-1:0] read_gray_synced;

  // ---------------------------------------------------------------------------
  // Write side
  // ---------------------------------------------------------------------------
  ord_gray_count #(
    .WIDTH (POINTER_BITS)
  ) u_write_pointer (
    .clk       (lclk),
    .reset     (lclk_reset),
    .increment (push),
    .count     (write_pointer),
    .gray      (write_gray)
  );

  always_ff @(posedge lclk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (push && (write_pointer[POINTER_BITS-2:0] == (POINTER_BITS-1)'(i))) begin
        entry[i] <= push_slot;
      end
    end
  end

  ord_sync #(
    .WIDTH  (POINTER_BITS),
    .STAGES (2)
  ) u_read_sync (
    .clk (lclk),
    .d   (read_gray),
    .q   (read_gray_synced)
  );

  // Full in Gray code: the top two bits differ and the rest match
  assign full = (write_gray == {~read_gray_synced[POINTER_BITS-1:POINTER_BITS-2],
                                read_gray_synced[POINTER_BITS-3:0]});

  // ---------------------------------------------------------------------------
  // Read side
  // ---------------------------------------------------------------------------
  ord_sync #(
    .WIDTH  (POINTER_BITS),
    .STAGES (2)
  ) u_write_sync (
    .clk (fclk),
    .d   (write_gray),
    .q   (write_gray_synced)
  );

  assign pop_valid = ~fclk_reset & (read_gray != write_gray_synced);

  ord_gray_count #(
    .WIDTH (POINTER_BITS)
  ) u_read_pointer (
    .clk       (fclk),
    .reset     (fclk_reset),
    .increment (pop_valid),
    .count     (read_pointer),
    .gray      (read_gray)
  );

  // The slot is read in the cycle of the pop, so the allocator frees it and
  // registers its credit at the next edge
  assign pop_slot = entry[read_pointer[POINTER_BITS-2:0]];

endmodule

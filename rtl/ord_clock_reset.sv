// -----------------------------------------------------------------------------
// ord_clock_reset.sv : clock divider, resets and generation count
// -----------------------------------------------------------------------------
module ord_clock_reset #(
  parameter int GEN_BITS = 5
) (
  input  logic                fclk,
  input  logic                lclk,
  input  logic                fclk_rst_n,
  input  logic                lclk_rst_n,
  input  logic                por_n,
  input  logic                cclk_rst_n,
  input  logic                test_mode,
  input  logic [3:0]          epoch_limit,

  output logic                cclk,
  output logic                cclk_reset,
  output logic                cclk_hold,
  output logic                fclk_up,
  output logic                fclk_reset,
  output logic                fclk_por_reset,
  output logic                lclk_por_reset,
  output logic                lclk_up,
  output logic                lclk_reset,
  output logic [GEN_BITS-1:0] generation,
  output logic [GEN_BITS-1:0] fclk_generation,
  output logic [3:0]          fclk_flag_limit
);

  logic       fclk_pin_reset;
  logic       lclk_pin_reset;
  logic       por_reset;
  logic       cclk_pin_reset;
  logic [2:0] divider_run;
  logic       divided;
  logic       cclk_local_reset;
  logic [1:0] cclk_hold_count;

  logic       fclk_request;
  logic       fclk_ready;
  logic       lclk_request;
  logic       lclk_ready;
  logic       lclk_ready_previous;
  logic [2:0] fclk_state_in_lclk;
  logic [2:0] lclk_state_in_fclk;
  logic [3:0] lclk_flag_limit;

  // ---------------------------------------------------------------------------
  // Pin synchronisers
  // ---------------------------------------------------------------------------
  ord_reset_sync u_fclk_pin_sync (
    .clk   (fclk),
    .rst_n (fclk_rst_n),
    .rst   (fclk_pin_reset)
  );

  ord_reset_sync u_lclk_pin_sync (
    .clk   (lclk),
    .rst_n (lclk_rst_n),
    .rst   (lclk_pin_reset)
  );

  ord_reset_sync u_por_sync (
    .clk   (lclk),
    .rst_n (por_n),
    .rst   (por_reset)
  );

  // Power-on reset alone clears the fclk side of the error handshake, so that
  // a datapath reset loses no event that waits in it
  ord_reset_sync u_fclk_por_sync (
    .clk   (fclk),
    .rst_n (por_n),
    .rst   (fclk_por_reset)
  );

  assign lclk_por_reset = por_reset;

  // cclk_rst_n is taken on lclk, which runs through every reset
  ord_reset_sync u_cclk_pin_sync (
    .clk   (lclk),
    .rst_n (cclk_rst_n),
    .rst   (cclk_pin_reset)
  );

  // ---------------------------------------------------------------------------
  // Divider and test mux
  // ---------------------------------------------------------------------------
  // The divider runs on for three lclk cycles into power-on reset, so that a
  // cclk edge takes cclk_hold and the AXI outputs are low before cclk stops.
  // It restarts at once when the reset ends.
  always_ff @(posedge lclk) begin
    divider_run <= {divider_run[1:0], ~por_reset};
  end

  always_ff @(posedge lclk) begin
    if (por_reset && !divider_run[2]) begin
      divided <= 1'b0;
    end else begin
      divided <= ~divided;
    end
  end

  ord_clock_mux u_cclk_mux (
    .clk0   (divided),
    .clk1   (lclk),
    .select (test_mode),
    .clk    (cclk)
  );

  // ---------------------------------------------------------------------------
  // cclk reset
  // ---------------------------------------------------------------------------
  assign cclk_local_reset = cclk_pin_reset | por_reset;

  // Hold the request four lclk cycles past the pin, so that two cclk edges
  // with the divider running see it
  always_ff @(posedge lclk) begin
    if (cclk_local_reset) begin
      cclk_hold_count <= 2'd0;
    end else if (cclk_hold_count != 2'd3) begin
      cclk_hold_count <= cclk_hold_count + 2'd1;
    end
  end

  always_ff @(posedge lclk) begin
    cclk_hold <= cclk_local_reset | (cclk_hold_count != 2'd3);
  end

  always_ff @(posedge cclk) begin
    cclk_reset <= cclk_hold;
  end

  // ---------------------------------------------------------------------------
  // Datapath reset handshake
  // ---------------------------------------------------------------------------
  ord_sync #(
    .WIDTH  (3),
    .STAGES (2)
  ) u_fclk_state_sync (
    .clk (lclk),
    .d   ({fclk_request, fclk_reset, fclk_ready}),
    .q   (fclk_state_in_lclk)
  );

  ord_sync #(
    .WIDTH  (3),
    .STAGES (2)
  ) u_lclk_state_sync (
    .clk (fclk),
    .d   ({lclk_request, lclk_reset, lclk_ready}),
    .q   (lclk_state_in_fclk)
  );

  ord_reset_handshake u_fclk_side (
    .clk            (fclk),
    .local_reset    (fclk_pin_reset),
    .remote_request (lclk_state_in_fclk[2]),
    .remote_reset   (lclk_state_in_fclk[1]),
    .remote_ready   (lclk_state_in_fclk[0]),
    .request        (fclk_request),
    .ready          (fclk_ready),
    .up             (fclk_up),
    .reset          (fclk_reset)
  );

  ord_reset_handshake u_lclk_side (
    .clk            (lclk),
    .local_reset    (lclk_pin_reset | por_reset),
    .remote_request (fclk_state_in_lclk[2]),
    .remote_reset   (fclk_state_in_lclk[1]),
    .remote_ready   (fclk_state_in_lclk[0]),
    .request        (lclk_request),
    .ready          (lclk_ready),
    .up             (lclk_up),
    .reset          (lclk_reset)
  );

  // ---------------------------------------------------------------------------
  // Generation and flag limit
  // ---------------------------------------------------------------------------
  always_ff @(posedge lclk) begin
    lclk_ready_previous <= lclk_ready;
  end

  // Power-on reset is itself a datapath reset, so its end advances the
  // cleared generation to one
  always_ff @(posedge lclk) begin
    if (por_reset) begin
      generation <= '0;
    end else if (!lclk_ready_previous && lclk_ready) begin
      generation <= generation + 1'b1;
    end
  end

  // The register block may still be on its way out of reset when the
  // datapath leaves its own, so take EPOCH_LIMIT's reset value until it has.
  always_ff @(posedge lclk) begin
    if (!lclk_ready_previous && lclk_ready) begin
      lclk_flag_limit <= (cclk_hold | cclk_reset) ? 4'hF : epoch_limit;
    end
  end

  // Both lclk words change one lclk cycle after lclk_ready rises. fclk copies
  // them only while its ports are idle and its synchronised ready is high, and
  // the first such copy lands at least two fclk periods after the rise.
  always_ff @(posedge fclk) begin
    if (!fclk_up && lclk_state_in_fclk[0]) begin
      fclk_generation <= generation;
      fclk_flag_limit <= lclk_flag_limit;
    end
  end

endmodule

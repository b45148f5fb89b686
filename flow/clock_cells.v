// ============================================================================
// clock_cells.v   Clock wrappers mapped to kit cells
// ============================================================================

// Each cell takes the wrapper's instance name, which the constraints and the
// scan script find by query.

module ord_clock_gate (
  input  clk,
  input  enable,
  input  test_enable,
  output gated_clk
);

  ICGx1_ASAP7_75t_L _TECHMAP_REPLACE_ (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule

// The kit has no mux cell: an AO22 with an inverted select passes clk1 when
// select is high and clk0 when it is low.
module ord_clock_mux (
  input  clk0,
  input  clk1,
  input  select,
  output clk
);

  wire select_low;

  INVx2_ASAP7_75t_L select_inverter (
    .A (select),
    .Y (select_low)
  );

  AO22x2_ASAP7_75t_L _TECHMAP_REPLACE_ (
    .A1 (clk1),
    .A2 (select),
    .B1 (clk0),
    .B2 (select_low),
    .Y  (clk)
  );

endmodule

// -----------------------------------------------------------------------------
// xprop_tb.sv : unknown outputs after reset, four-state RTL
// -----------------------------------------------------------------------------
`timescale 1ns/1ps

module xprop_tb;

  // ---------------------------------------------------------------------------
  // Ports
  // ---------------------------------------------------------------------------
  `include "lifford_ord_ports.svh"

  lifford_ord dut (.*);

  // ---------------------------------------------------------------------------
  // Reset lengths and bounds
  // ---------------------------------------------------------------------------
  localparam realtime RESET_NS     = 16.0;   // minimum of all four inputs together
  localparam realtime IDLE_NS      = 8.0;    // west and east ports idle after assertion
  localparam realtime AXI_READY_NS = 16.0;   // AXI slave ready after cclk_rst_n and por_n
  localparam realtime RUN_NS       = 300.0;
  localparam realtime WATCHDOG_NS  = 1000.0;

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------
  // fclk starts late by a chosen offset, 0.3 ns unless given
  initial begin
    lclk = 1'b0;
    forever #0.5 lclk = ~lclk;
  end

  realtime fclk_offset;
  int      fclk_offset_ps;

  initial begin
    fclk = 1'b0;
    if (!$value$plusargs("fclk_offset_ps=%d", fclk_offset_ps)) begin
      fclk_offset_ps = 300;
    end
    fclk_offset = fclk_offset_ps / 1000.0;
    #(fclk_offset);
    forever begin
      #0.455 fclk = 1'b1;
      #0.454 fclk = 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Outputs
  // ---------------------------------------------------------------------------
  // Control outputs come first, then each data output with the valid that
  // qualifies it. A payload is defined only while its valid is high.
  // West and east ports, s_cclk and scan_out are defined from 8 ns after the
  // assertion, the AXI slave's outputs from 16 ns after the later release of
  // cclk_rst_n and por_n.
  localparam int OUTPUTS = 31;

  typedef enum {ASSERTION, RELEASE} start_t;

  string   output_name   [OUTPUTS];
  string   qualifier     [OUTPUTS];
  start_t  output_start  [OUTPUTS];
  int      unknown_count [OUTPUTS];
  realtime first_unknown [OUTPUTS];
  realtime last_unknown  [OUTPUTS];

  function automatic logic [511:0] output_value(input int index);
    case (index)
      0:  return w_req_credit;
      1:  return w_io_credit_p;
      2:  return w_io_credit_np;
      3:  return w_io_credit_cpl;
      4:  return w_flag_credit;
      5:  return w_cqid_valid;
      6:  return w_up;
      7:  return e_req_valid;
      8:  return e_data_valid;
      9:  return e_io_valid;
      10: return e_rsp_ready;
      11: return e_up;
      12: return scan_out;
      13: return s_cclk;
      14: return s_awready;
      15: return s_wready;
      16: return s_bvalid;
      17: return s_bresp;
      18: return s_arready;
      19: return s_rvalid;
      20: return s_rresp;
      21: return s_irq;
      22: return w_cqid;
      23: return w_cqid_drop;
      24: return e_req;
      25: return e_data;
      26: return e_data_uqid;
      27: return e_data_bogus;
      28: return e_io_hdr;
      29: return e_io_data;
      30: return s_rdata;
      default: return 'x;
    endcase
  endfunction

  initial begin
    output_name  = '{"w_req_credit", "w_io_credit_p", "w_io_credit_np", "w_io_credit_cpl", "w_flag_credit",
                     "w_cqid_valid", "w_up", "e_req_valid", "e_data_valid", "e_io_valid", "e_rsp_ready",
                     "e_up", "scan_out", "s_cclk", "s_awready", "s_wready", "s_bvalid", "s_bresp",
                     "s_arready", "s_rvalid", "s_rresp", "s_irq", "w_cqid", "w_cqid_drop", "e_req",
                     "e_data", "e_data_uqid", "e_data_bogus", "e_io_hdr", "e_io_data", "s_rdata"};
    qualifier    = '{"-", "-", "-", "-", "-", "-", "-", "-", "-", "-", "-", "-", "-", "-", "-", "-", "-", "s_bvalid",
                     "-", "-", "s_rvalid", "-", "w_cqid_valid", "w_cqid_valid", "e_req_valid", "e_data_valid",
                     "e_data_valid", "e_data_valid", "e_io_valid", "e_io_valid", "s_rvalid"};
    output_start = '{ASSERTION, ASSERTION, ASSERTION, ASSERTION, ASSERTION, ASSERTION, ASSERTION,
                     ASSERTION, ASSERTION, ASSERTION, ASSERTION, ASSERTION, ASSERTION, ASSERTION,
                     RELEASE, RELEASE, RELEASE, RELEASE, RELEASE, RELEASE, RELEASE, RELEASE,
                     ASSERTION, ASSERTION, ASSERTION, ASSERTION, ASSERTION, ASSERTION, ASSERTION,
                     ASSERTION, RELEASE};
  end

  // ---------------------------------------------------------------------------
  // Sampling
  // ---------------------------------------------------------------------------
  // Every output is registered on a rising edge of fclk, lclk or cclk, so
  // the falling edges of fclk and lclk see each value it takes.
  realtime assertion_time;
  realtime south_release_time;
  bit      south_released;

  function automatic realtime checked_from(input int index);
    return output_start[index] == RELEASE ? south_release_time + AXI_READY_NS : assertion_time + IDLE_NS;
  endfunction

  function automatic logic qualifier_value(input int index);
    case (index)
      17:      return s_bvalid;
      20, 30:  return s_rvalid;
      22, 23:  return w_cqid_valid;
      24:      return e_req_valid;
      25, 26,
      27:      return e_data_valid;
      28, 29:  return e_io_valid;
      default: return 1'b1;
    endcase
  endfunction

  // An unknown valid counts against the valid itself, so the payload behind
  // it is not judged then
  function automatic bit defined(input int index);
    return (output_start[index] == ASSERTION || south_released) && $realtime >= checked_from(index)
           && qualifier_value(index) === 1'b1;
  endfunction

  task automatic sample;
    for (int index = 0; index < OUTPUTS; index++) begin
      if (defined(index) && $isunknown(output_value(index))) begin
        if (unknown_count[index] == 0) begin
          first_unknown[index] = $realtime;
        end
        unknown_count[index]++;
        last_unknown[index] = $realtime;
      end
    end
  endtask

  always @(negedge lclk) sample();
  always @(negedge fclk) sample();

  // ---------------------------------------------------------------------------
  // Reset sequences
  // ---------------------------------------------------------------------------
  string case_name;
  int    phase;
  int    failures;

  initial begin
    #(WATCHDOG_NS);
    $display("watchdog: the reset sequence did not end within %.0f ns", WATCHDOG_NS);
    $display("XPROP FAIL");
    $finish;
  end

  initial begin
    // Idle inputs, functional mode
    {w_req_valid, w_req, w_data_valid, w_data, w_io_valid, w_io_hdr, w_io_data, w_io_flag} = '0;
    {e_io_credit_p, e_io_credit_np, e_io_credit_cpl, e_rsp_valid, e_rsp, e_rdone_valid, e_rdone_cqid} = '0;
    {e_req_ready, e_data_ready, e_io_ready} = '1;
    {s_awvalid, s_awaddr, s_wvalid, s_wdata, s_wstrb, s_arvalid, s_araddr} = '0;
    {s_bready, s_rready} = '1;
    {test_mode, scan_en, scan_in} = '0;

    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = "together";
    end
    if (!$value$plusargs("phase=%d", phase)) begin
      phase = 0;
    end

    // Power-on: all four asserted with the clocks running
    {fclk_rst_n, lclk_rst_n, por_n, cclk_rst_n} = '0;
    assertion_time = $realtime;
    #(RESET_NS);

    if (case_name == "together") begin
      {fclk_rst_n, lclk_rst_n, por_n, cclk_rst_n} = '1;
      south_release_time = $realtime;
    end else if (case_name == "offset") begin
      // por_n first, then cclk_rst_n in the chosen phase of the divider as
      // soon as it runs, then lclk_rst_n and fclk_rst_n, each in a later cycle
      @(negedge lclk);
      por_n = 1'b1;
      wait (s_cclk === 1'b1);
      do begin
        @(negedge lclk);
      end while (s_cclk !== phase[0]);
      cclk_rst_n = 1'b1;
      south_release_time = $realtime;
      repeat (3) @(negedge lclk);
      lclk_rst_n = 1'b1;
      repeat (2) @(negedge fclk);
      fclk_rst_n = 1'b1;
    end else begin
      $display("unknown case %s", case_name);
      $display("XPROP FAIL");
      $finish;
    end
    south_released = 1'b1;
    $display("case %s: fclk offset %0d ps, resets asserted for %.3f ns, cclk_rst_n released at %.3f ns, last release at %.3f ns",
             case_name, fclk_offset_ps, RESET_NS, south_release_time, $realtime);

    #(RUN_NS);

    // -------------------------------------------------------------------------
    // Report
    // -------------------------------------------------------------------------
    $display("");
    $display("%-16s  %-12s  %12s  %7s  %13s  %12s", "output", "qualified by", "checked from", "unknown",
             "first unknown", "last unknown");
    failures = 0;
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown_count[index] == 0) begin
        $display("%-16s  %-12s  %9.3f ns  %7d  %13s  %12s", output_name[index], qualifier[index],
                 checked_from(index), 0, "-", "-");
      end else begin
        $display("%-16s  %-12s  %9.3f ns  %7d  %10.3f ns  %9.3f ns", output_name[index], qualifier[index],
                 checked_from(index), unknown_count[index], first_unknown[index], last_unknown[index]);
      end
      if (unknown_count[index] != 0) begin
        failures++;
      end
    end
    $display("");
    $display("%0d of %0d outputs unknown after the specification defines them", failures, OUTPUTS);
    if (failures == 0) begin
      $display("XPROP PASS");
    end else begin
      $display("XPROP FAIL");
    end
    $finish;
  end

endmodule

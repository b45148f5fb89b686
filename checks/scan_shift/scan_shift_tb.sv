// -----------------------------------------------------------------------------
// scan_shift_tb.sv : shift through every scan chain of the netlist
// -----------------------------------------------------------------------------
`timescale 1ns/1ps

module scan_shift_tb;

  // ---------------------------------------------------------------------------
  // Ports
  // ---------------------------------------------------------------------------
  `include "lifford_ord_ports.svh"

  lifford_ord dut (.*);

  // ---------------------------------------------------------------------------
  // Chains
  // ---------------------------------------------------------------------------
  int    chain_length [32];
  string chain_domain [32];
  int    flop_errors  [32];

  `include "chains.svh"

  // Each chain sees a walking one and then random bits, so that a link to
  // another chain or a shift of the wrong length shows as a mismatch.
  localparam int SHIFTS    = 2 * LONGEST + 64;
  localparam int WALKING   = 64;
  localparam int SNAPSHOTS = 16;

  logic [SHIFTS:0] pattern [32];
  int              shift;

  // Position k of a chain holds the bit taken k shifts earlier, inverted
  // k times by the QN links, and its own QN inverts it once more.
  function automatic logic expected_flop(input int chain, input int position);
    return pattern[chain][shift - position] ^ ~position[0];
  endfunction

  task automatic check_flop(input int chain, input int position, input logic value);
    if (value !== expected_flop(chain, position)) begin
      if (flop_errors[chain] < 3) begin
        $display("chain %0d position %0d: QN %b, expected %b", chain, position, value,
                 expected_flop(chain, position));
      end
      flop_errors[chain]++;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Shift
  // ---------------------------------------------------------------------------
  localparam real HALF_PERIOD_NS = 5.0;

  int compared   [32];
  int mismatches [32];
  int unknowns   [32];
  int failures;
  int seed;

  initial begin
    // Shift mode, resets high, functional inputs idle
    {w_req_valid, w_req, w_data_valid, w_data, w_io_valid, w_io_hdr, w_io_data, w_io_flag} = '0;
    {e_req_ready, e_data_ready, e_io_ready, e_io_credit_p, e_io_credit_np, e_io_credit_cpl} = '0;
    {e_rsp_valid, e_rsp, e_rdone_valid, e_rdone_cqid} = '0;
    {s_awvalid, s_awaddr, s_wvalid, s_wdata, s_wstrb, s_bready, s_arvalid, s_araddr, s_rready} = '0;
    {fclk_rst_n, lclk_rst_n, por_n, cclk_rst_n} = '1;
    test_mode = 1'b1;
    scan_en   = 1'b1;
    scan_in   = '0;
    fclk      = 1'b0;
    lclk      = 1'b0;

    read_chain_list();
    if (CHAINS != $bits(scan_out)) begin
      $display("chain list has %0d chains, the netlist %0d scan outputs", CHAINS, $bits(scan_out));
      $display("SCAN FAIL");
      $finish;
    end

    // Patterns
    seed = 32'h5ca7;
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = '0;
      for (shift = 1; shift <= SHIFTS; shift++) begin
        if (shift <= WALKING) begin
          pattern[chain][shift] = ((shift - 1) % CHAINS) == chain;
        end else begin
          pattern[chain][shift] = $random(seed);
        end
      end
    end

    // Shift n takes pattern bit n at the rising edge. The chain's last QN
    // shows bit n - length + 1 after that edge, inverted once per flop.
    // Every listed flop is compared over the last shifts too, which finds
    // two flops of one chain in each other's place.
    for (shift = 1; shift <= SHIFTS; shift++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern[chain][shift];
      end
      #(HALF_PERIOD_NS);
      fclk = 1'b1;
      lclk = 1'b1;
      #(HALF_PERIOD_NS);
      fclk = 1'b0;
      lclk = 1'b0;

      // Compare scan_out
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (shift >= chain_length[chain]) begin
          compared[chain]++;
          if (scan_out[chain] !== 1'b0 && scan_out[chain] !== 1'b1) begin
            unknowns[chain]++;
          end else if (scan_out[chain] !== (pattern[chain][shift - chain_length[chain] + 1] ^ chain_length[chain][0])) begin
            mismatches[chain]++;
          end
        end
      end

      if (shift > SHIFTS - SNAPSHOTS) begin
        check_flops();
      end
    end

    // -------------------------------------------------------------------------
    // Report
    // -------------------------------------------------------------------------
    $display("");
    $display("chain  domain  length  compared  mismatches  unknown  flop errors");
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("%5d  %-6s  %6d  %8d  %10d  %7d  %11d", chain, chain_domain[chain], chain_length[chain],
               compared[chain], mismatches[chain], unknowns[chain], flop_errors[chain]);
      if (mismatches[chain] != 0 || unknowns[chain] != 0 || flop_errors[chain] != 0 || compared[chain] == 0) begin
        failures++;
      end
    end
    $display("");
    $display("%0d shifts at 100 MHz, %0d chains, %0d failing", SHIFTS, CHAINS, failures);
    if (failures == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL");
    end
    $finish;
  end

endmodule

// ============================================================================
// lifford_ord_tb.sv  Self-checking top-level testbench of lifford_ord
// ============================================================================

`timescale 1ns/1ps

module lifford_ord_tb;

  import ord_tb_pkg::*;

  // --------------------------------------------------------------------------
  // Clocks, resets and ports
  // --------------------------------------------------------------------------

  localparam realtime FCLK_HIGH = 0.455;
  localparam realtime FCLK_LOW  = 0.454;
  localparam realtime FCLK_PERIOD = FCLK_HIGH + FCLK_LOW;

  // Every reset input has the same minimum length, and the datapath comes
  // up within the same time after the last release
  localparam realtime RESET_LENGTH_NS      = 16.0;
  localparam realtime UP_WITHIN_NS         = 16.0;
  localparam realtime IDLE_WITHIN_NS       = 8.0;
  localparam int      GENERATION_AFTER_POR = 1;

  localparam real LATENCY_LIMIT_NS   = 3.0 * 0.909 + 8.0 * 1.0;
  localparam real WRITE_BOUND_NS     = 107.8;

  logic         fclk       = 0;
  logic         lclk       = 0;
  logic         fclk_rst_n = 0;
  logic         lclk_rst_n = 0;
  logic         cclk_rst_n = 0;
  logic         por_n      = 0;
  logic         test_mode  = 0;
  logic         scan_en    = 0;
  logic [31:0]  scan_in    = '0;
  wire  [31:0]  scan_out;

  wire          w_req_valid;
  wire  [63:0]  w_req;
  wire          w_data_valid;
  wire  [511:0] w_data;
  wire          w_io_valid;
  wire  [127:0] w_io_hdr;
  wire  [511:0] w_io_data;
  wire          w_io_flag;
  wire          w_req_credit;
  wire          w_io_credit_p;
  wire          w_io_credit_np;
  wire          w_io_credit_cpl;
  wire          w_flag_credit;
  wire          w_cqid_valid;
  wire  [11:0]  w_cqid;
  wire          w_cqid_drop;
  wire          w_up;

  wire          e_req_valid;
  wire          e_req_ready;
  wire  [63:0]  e_req;
  wire          e_data_valid;
  wire          e_data_ready;
  wire  [511:0] e_data;
  wire  [11:0]  e_data_uqid;
  wire          e_data_bogus;
  wire          e_io_valid;
  wire          e_io_ready;
  wire  [127:0] e_io_hdr;
  wire  [511:0] e_io_data;
  wire          e_io_credit_p;
  wire          e_io_credit_np;
  wire          e_io_credit_cpl;
  wire          e_rsp_valid;
  wire          e_rsp_ready;
  wire  [31:0]  e_rsp;
  wire          e_rdone_valid;
  wire  [11:0]  e_rdone_cqid;
  wire          e_up;

  wire          s_awvalid;
  wire          s_awready;
  wire  [11:0]  s_awaddr;
  wire          s_wvalid;
  wire          s_wready;
  wire  [31:0]  s_wdata;
  wire  [3:0]   s_wstrb;
  wire          s_bvalid;
  wire          s_bready;
  wire  [1:0]   s_bresp;
  wire          s_arvalid;
  wire          s_arready;
  wire  [11:0]  s_araddr;
  wire          s_rvalid;
  wire          s_rready;
  wire  [31:0]  s_rdata;
  wire  [1:0]   s_rresp;
  wire          s_irq;
  wire          s_cclk;

  // --------------------------------------------------------------------------
  // Design and models
  // --------------------------------------------------------------------------

  lifford_ord dut (
    .fclk            (fclk),
    .fclk_rst_n      (fclk_rst_n),
    .lclk            (lclk),
    .lclk_rst_n      (lclk_rst_n),
    .por_n           (por_n),
    .cclk_rst_n      (cclk_rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .w_req_valid     (w_req_valid),
    .w_req           (w_req),
    .w_data_valid    (w_data_valid),
    .w_data          (w_data),
    .w_io_valid      (w_io_valid),
    .w_io_hdr        (w_io_hdr),
    .w_io_data       (w_io_data),
    .w_io_flag       (w_io_flag),
    .w_req_credit    (w_req_credit),
    .w_io_credit_p   (w_io_credit_p),
    .w_io_credit_np  (w_io_credit_np),
    .w_io_credit_cpl (w_io_credit_cpl),
    .w_flag_credit   (w_flag_credit),
    .w_cqid_valid    (w_cqid_valid),
    .w_cqid          (w_cqid),
    .w_cqid_drop     (w_cqid_drop),
    .w_up            (w_up),
    .e_req_valid     (e_req_valid),
    .e_req_ready     (e_req_ready),
    .e_req           (e_req),
    .e_data_valid    (e_data_valid),
    .e_data_ready    (e_data_ready),
    .e_data          (e_data),
    .e_data_uqid     (e_data_uqid),
    .e_data_bogus    (e_data_bogus),
    .e_io_valid      (e_io_valid),
    .e_io_ready      (e_io_ready),
    .e_io_hdr        (e_io_hdr),
    .e_io_data       (e_io_data),
    .e_io_credit_p   (e_io_credit_p),
    .e_io_credit_np  (e_io_credit_np),
    .e_io_credit_cpl (e_io_credit_cpl),
    .e_rsp_valid     (e_rsp_valid),
    .e_rsp_ready     (e_rsp_ready),
    .e_rsp           (e_rsp),
    .e_rdone_valid   (e_rdone_valid),
    .e_rdone_cqid    (e_rdone_cqid),
    .e_up            (e_up),
    .s_awvalid       (s_awvalid),
    .s_awready       (s_awready),
    .s_awaddr        (s_awaddr),
    .s_wvalid        (s_wvalid),
    .s_wready        (s_wready),
    .s_wdata         (s_wdata),
    .s_wstrb         (s_wstrb),
    .s_bvalid        (s_bvalid),
    .s_bready        (s_bready),
    .s_bresp         (s_bresp),
    .s_arvalid       (s_arvalid),
    .s_arready       (s_arready),
    .s_araddr        (s_araddr),
    .s_rvalid        (s_rvalid),
    .s_rready        (s_rready),
    .s_rdata         (s_rdata),
    .s_rresp         (s_rresp),
    .s_irq           (s_irq),
    .s_cclk          (s_cclk)
  );

  ord_tb_fabric u_fabric (
    .fclk            (fclk),
    .w_req_valid     (w_req_valid),
    .w_req           (w_req),
    .w_data_valid    (w_data_valid),
    .w_data          (w_data),
    .w_io_valid      (w_io_valid),
    .w_io_hdr        (w_io_hdr),
    .w_io_data       (w_io_data),
    .w_io_flag       (w_io_flag),
    .w_req_credit    (w_req_credit),
    .w_io_credit_p   (w_io_credit_p),
    .w_io_credit_np  (w_io_credit_np),
    .w_io_credit_cpl (w_io_credit_cpl),
    .w_flag_credit   (w_flag_credit),
    .w_cqid_valid    (w_cqid_valid),
    .w_cqid          (w_cqid),
    .w_cqid_drop     (w_cqid_drop),
    .w_up            (w_up)
  );

  ord_tb_link u_link (
    .lclk            (lclk),
    .e_up            (e_up),
    .e_req_valid     (e_req_valid),
    .e_req_ready     (e_req_ready),
    .e_req           (e_req),
    .e_data_valid    (e_data_valid),
    .e_data_ready    (e_data_ready),
    .e_data          (e_data),
    .e_data_uqid     (e_data_uqid),
    .e_data_bogus    (e_data_bogus),
    .e_io_valid      (e_io_valid),
    .e_io_ready      (e_io_ready),
    .e_io_hdr        (e_io_hdr),
    .e_io_data       (e_io_data),
    .e_io_credit_p   (e_io_credit_p),
    .e_io_credit_np  (e_io_credit_np),
    .e_io_credit_cpl (e_io_credit_cpl),
    .e_rsp_valid     (e_rsp_valid),
    .e_rsp_ready     (e_rsp_ready),
    .e_rsp           (e_rsp),
    .e_rdone_valid   (e_rdone_valid),
    .e_rdone_cqid    (e_rdone_cqid)
  );

  ord_tb_axi u_axi (
    .s_cclk          (s_cclk),
    .s_awvalid       (s_awvalid),
    .s_awready       (s_awready),
    .s_awaddr        (s_awaddr),
    .s_wvalid        (s_wvalid),
    .s_wready        (s_wready),
    .s_wdata         (s_wdata),
    .s_wstrb         (s_wstrb),
    .s_bvalid        (s_bvalid),
    .s_bready        (s_bready),
    .s_bresp         (s_bresp),
    .s_arvalid       (s_arvalid),
    .s_arready       (s_arready),
    .s_araddr        (s_araddr),
    .s_rvalid        (s_rvalid),
    .s_rready        (s_rready),
    .s_rdata         (s_rdata),
    .s_rresp         (s_rresp)
  );

  // --------------------------------------------------------------------------
  // Run state
  // --------------------------------------------------------------------------

  string   test_name;
  int      seed;
  real     lclk_period;
  realtime fclk_phase;
  realtime watchdog_ns;
  bit      datapath_down;
  bit      control_in_reset;
  bit      checks_armed;
  realtime reset_released_at;
  realtime w_up_rose_at;
  realtime e_up_rose_at;
  bit      control_quiet_check;
  bit      clock_quiet_check;

  initial begin
    test_name         = "workload";
    seed              = 1;
    lclk_period       = 1.0;
    fclk_phase        = 0.3;
    watchdog_ns       = 20000.0;
    datapath_down     = 1;
    control_in_reset  = 1;
    checks_armed      = 0;
    reset_released_at = 0;
    w_up_rose_at      = 0;
    e_up_rose_at      = 0;
    control_quiet_check = 0;
    clock_quiet_check = 0;
  end

  function automatic void fail(string message);
    env.model.fail(message);
  endfunction

  function automatic void phase(string label);
    $display("%0.1f ns: %s", $realtime, label);
  endfunction

  function automatic int lclk_cycles_of(real nanoseconds);
    return int'(nanoseconds / lclk_period + 0.5);
  endfunction

  // --------------------------------------------------------------------------
  // Datapath reset tracking
  // --------------------------------------------------------------------------

  // The model forgets the datapath once both sides are seen in reset, which
  // is after the last transfer of the old lifetime and before the first of
  // the new one.
  always @(negedge lclk) begin
    if (!w_up && !e_up) begin
      if (!datapath_down)
        env.model.flush();
      datapath_down = 1;
    end else if (w_up && e_up) begin
      datapath_down = 0;
    end
  end

  // Control outputs known once the resets have acted
  always @(negedge lclk) begin
    if (checks_armed) begin
      if ($isunknown({w_up, e_up, e_req_valid, e_data_valid, e_io_valid, e_rsp_ready, e_data_bogus}))
        fail("unknown value on an east control output");
      if ($isunknown({w_req_credit, w_io_credit_p, w_io_credit_np, w_io_credit_cpl, w_flag_credit,
                      w_cqid_valid}))
        fail("unknown value on a west control output");
      if (!control_in_reset && $isunknown({s_awready, s_wready, s_bvalid, s_arready, s_rvalid, s_irq}))
        fail("unknown value on a south control output");
    end
  end

  // South port and divider quiet during their resets
  always @(negedge lclk) begin
    if (control_quiet_check && (s_awready || s_wready || s_arready || s_bvalid || s_rvalid || s_irq))
      fail("AXI handshake output or s_irq high during a cclk reset");
    if (clock_quiet_check && s_cclk)
      fail("s_cclk toggles while por_n is asserted");
  end

  // An idle slave out of reset holds its address and data readies high
  always @(negedge lclk) begin
    if (checks_armed && !control_in_reset) begin
      if (!u_axi.write_active && $realtime - u_axi.write_idle_since > 4.0)
        assert (s_awready && s_wready)
          else fail("s_awready or s_wready low while the slave is idle");
      if (!u_axi.read_active && $realtime - u_axi.read_idle_since > 4.0)
        assert (s_arready)
          else fail("s_arready low while the slave is idle");
    end
  end

  always @(posedge w_up)
    w_up_rose_at = $realtime;

  always @(posedge e_up)
    e_up_rose_at = $realtime;

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  // Pins are asserted and released between clock edges, at any phase
  task automatic apply_reset(bit fabric_side, bit link_side, bit control, bit power, realtime skew = 0,
                             realtime length = RESET_LENGTH_NS);
    bit datapath;
    bit registers;
    datapath  = fabric_side || link_side || power;
    registers = control || power;
    env.model.reset_window = 1;
    if (registers)
      control_in_reset = 1;
    // The host clears its outstanding requests along with a power-on reset,
    // since the generation restarts at 0
    if (power) begin
      por_n = 0;
      u_link.forget_all();
      env.held.delete();
      env.flag_pool = 15;
    end
    if (fabric_side)
      fclk_rst_n = 0;
    if (link_side)
      lclk_rst_n = 0;
    if (control)
      cclk_rst_n = 0;
    #(IDLE_WITHIN_NS);
    if (datapath && (w_up || e_up))
      fail($sformatf("w_up %0b e_up %0b %0.1f ns after a datapath reset was asserted", w_up, e_up, IDLE_WITHIN_NS));
    // With por_n the divider stops, so the register block sees no edge and
    // its outputs are only judged after the release
    control_quiet_check = control && !power;
    clock_quiet_check   = power;
    #(length - IDLE_WITHIN_NS);
    control_quiet_check = 0;
    clock_quiet_check   = 0;
    if (power)
      por_n = 1;
    if (skew > 0)
      #(skew);
    if (fabric_side)
      fclk_rst_n = 1;
    if (link_side)
      lclk_rst_n = 1;
    if (control)
      cclk_rst_n = 1;
    reset_released_at = $realtime;
    if (power) begin
      env.model.power_on(GENERATION_AFTER_POR);
      env.model.errors_expected = '0;
      env.model.errors_possible = '0;
    end
    if (control) begin
      env.model.errors_expected = '0;
      env.model.errors_possible = '0;
    end
    if (registers)
      fork
        watch_control_release();
      join_none
  endtask

  // The slave is ready for every channel within 8 cclk cycles of the release
  task automatic watch_control_release();
    bit aw_seen;
    bit w_seen;
    bit ar_seen;
    aw_seen = 0;
    w_seen  = 0;
    ar_seen = 0;
    repeat (16) begin
      @(negedge lclk);
      aw_seen |= s_awready;
      w_seen  |= s_wready;
      ar_seen |= s_arready;
    end
    if (!(aw_seen && w_seen && ar_seen))
      fail($sformatf("AXI readies aw %0b w %0b ar %0b not all raised within 8 cclk cycles of the release",
                     aw_seen, w_seen, ar_seen));
  endtask

  task automatic wait_datapath_up(string label);
    int waited;
    waited = 0;
    while (!(w_up && e_up)) begin
      @(negedge lclk);
      waited++;
      if (waited > 2000) begin
        fail($sformatf("%s: datapath not up 2 us after reset", label));
        return;
      end
    end
    if (w_up_rose_at - reset_released_at > UP_WITHIN_NS + 0.001 || e_up_rose_at - reset_released_at > UP_WITHIN_NS + 0.001)
      fail($sformatf("%s: w_up rose %0.3f ns and e_up %0.3f ns after the release", label,
                     w_up_rose_at - reset_released_at, e_up_rose_at - reset_released_at));
    repeat (4) @(negedge lclk);
    env.model.reset_window = 0;
  endtask

  // The register block leaves reset after two cclk edges with the divider running
  task automatic wait_control_up();
    repeat (20) @(negedge lclk);
    control_in_reset = 0;
    env.model.reset_window = 0;
  endtask

  task automatic power_on();
    fclk_rst_n = 0;
    lclk_rst_n = 0;
    cclk_rst_n = 0;
    por_n      = 0;
    repeat (4) @(negedge lclk);
    apply_reset(1, 1, 1, 1);
    checks_armed = 1;
    env.armed    = 1;
    wait_datapath_up("power-on");
    wait_control_up();
    env.flag_pool = 15;
  endtask

  // --------------------------------------------------------------------------
  // Helpers
  // --------------------------------------------------------------------------

  task automatic lclk_wait(int cycles);
    repeat (cycles) @(negedge lclk);
  endtask

  task automatic send(west_beat_t beat);
    env.west_queue.push_back(beat);
  endtask

  task automatic wait_west();
    int waited;
    waited = 0;
    while (!u_fabric.idle()) begin
      @(negedge fclk);
      waited++;
      if (waited > 20000) begin
        fail("west queue stuck");
        env.west_queue.delete();
        return;
      end
    end
    @(negedge fclk);
  endtask

  function automatic west_beat_t request_beat(logic [4:0] opcode, bit ordered = 0);
    return with_request(idle_beat(), opcode, ordered);
  endfunction

  function automatic west_beat_t tlp_beat(tlp_kind_t kind, bit flag = 0);
    return with_tlp(idle_beat(), kind, flag);
  endfunction

  function automatic request_record record_of(west_beat_t beat);
    if (!env.model.request_index.exists(beat.req[51:6]))
      return null;
    return env.model.request_index[beat.req[51:6]];
  endfunction

  function automatic tlp_record tlp_of(west_beat_t beat);
    if (!env.model.tlp_index.exists(beat.io_hdr))
      return null;
    return env.model.tlp_index[beat.io_hdr];
  endfunction

  function automatic bit request_sent(west_beat_t beat);
    request_record request;
    request = record_of(beat);
    if (request == null)
      return 0;
    return request.sent;
  endfunction

  function automatic bit tlp_sent(west_beat_t beat);
    tlp_record tlp;
    tlp = tlp_of(beat);
    if (tlp == null)
      return 0;
    return tlp.sent;
  endfunction

  task automatic wait_request_sent(west_beat_t beat, int timeout, string label);
    int waited;
    waited = 0;
    while (!request_sent(beat)) begin
      @(negedge lclk);
      waited++;
      if (waited > timeout) begin
        fail($sformatf("%s: request not sent within %0d lclk cycles", label, timeout));
        return;
      end
    end
  endtask

  task automatic wait_tlp_sent(west_beat_t beat, int timeout, string label);
    int waited;
    waited = 0;
    while (!tlp_sent(beat)) begin
      @(negedge lclk);
      waited++;
      if (waited > timeout) begin
        fail($sformatf("%s: TLP not sent within %0d lclk cycles", label, timeout));
        return;
      end
    end
  endtask

  // One handshake on a channel that is held low
  task automatic hand_over_one(int channel, string label);
    int waited;
    waited = 0;
    u_link.ready_once[channel] = 1;
    while (u_link.ready_once[channel] > 0) begin
      @(negedge lclk);
      waited++;
      if (waited > 200) begin
        fail($sformatf("%s: nothing to hand over within 200 lclk cycles", label));
        u_link.ready_once[channel] = 0;
        return;
      end
    end
  endtask

  // Everything sent, answered and retired, and every credit back at the fabric
  task automatic drain(string label, int timeout = 20000);
    int waited;
    waited = 0;
    while (!(u_fabric.idle() && env.model.drained() && u_link.idle() && env.held.size() == 0)) begin
      @(negedge lclk);
      waited++;
      if (waited > timeout) begin
        fail($sformatf("%s: not drained after %0d lclk cycles: %s", label, timeout, env.model.backlog()));
        return;
      end
    end
    waited = 0;
    while (!u_fabric.full_pool() && waited < 400) begin
      @(negedge lclk);
      waited++;
    end
    if (!u_fabric.full_pool())
      fail($sformatf("%s: fabric credits %s after draining", label, u_fabric.credit_text()));
    phase({label, " drained"});
  endtask

  // --------------------------------------------------------------------------
  // Register access
  // --------------------------------------------------------------------------

  task automatic reg_read(logic [11:0] address, output logic [31:0] data, input logic [1:0] expect_resp = 2'b00);
    logic [1:0] response;
    u_axi.read(address, data, response);
    if (response !== expect_resp)
      fail($sformatf("read of %h: response %b, expected %b", address, response, expect_resp));
  endtask

  task automatic reg_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF,
                           int order = 0, logic [1:0] expect_resp = 2'b00);
    logic [1:0] response;
    u_axi.write(address, data, strobe, order, response);
    if (response !== expect_resp)
      fail($sformatf("write of %h: response %b, expected %b", address, response, expect_resp));
  endtask

  task automatic reg_expect(logic [11:0] address, logic [31:0] expected, logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("register %h reads %h, expected %h (mask %h)", address, data, expected, mask));
  endtask

  // Error bits against the model, then cleared
  task automatic check_errors(string label);
    logic [31:0] value;
    logic [31:0] expected;
    logic [31:0] possible;
    lclk_wait(24);
    lclk_wait(16);
    expected = env.model.errors_expected;
    possible = env.model.errors_possible;
    reg_read(REG_ERR_STATUS, value);
    if (((value ^ expected) & ~possible) != 0)
      fail($sformatf("%s: ERR_STATUS %h, expected %h (may also be %h)", label, value, expected, possible));
    reg_write(REG_ERR_STATUS, 32'hFFFF_FFFF);
    env.model.errors_expected = '0;
    env.model.errors_possible = '0;
    reg_expect(REG_ERR_STATUS, 32'h0);
  endtask

  task automatic check_counters(string label);
    logic [31:0] value;
    int          expected [7];
    logic [11:0] address [7];
    address  = '{REG_CNT_REQ, REG_CNT_DATA, REG_CNT_P, REG_CNT_NP, REG_CNT_CPL, REG_CNT_FLAG, REG_CNT_RSP};
    lclk_wait(24);
    expected = '{env.model.count_req, env.model.count_data, env.model.count_p, env.model.count_np,
                 env.model.count_cpl, env.model.count_flag, env.model.count_rsp};
    for (int i = 0; i < 7; i++) begin
      reg_read(address[i], value);
      if (value != expected[i])
        fail($sformatf("%s: counter %h reads %0d, expected %0d", label, address[i], value, expected[i]));
    end
  endtask

  // --------------------------------------------------------------------------
  // Tests
  // --------------------------------------------------------------------------

  // ------------------------------------------------------------------ workload

  // Mixed traffic against a link that takes one line a cycle
  task automatic test_workload();
    real figure;
    watchdog_ns = $realtime + 8000.0;
    env.settings.generate_traffic   = 1;
    env.settings.req_percent        = 85;
    env.settings.io_percent         = 80;
    env.settings.line_percent       = 100;
    env.settings.write_weight       = 85;
    env.settings.rd_weight          = 5;
    env.settings.rc_weight          = 5;
    env.settings.gn_weight          = 5;
    env.settings.ordered_percent    = 5;
    env.settings.round_trip         = lclk_cycles_of(127.0);
    env.settings.response_plan      = PLAN_COMBINED;
    env.settings.rdone_offset       = lclk_cycles_of(50.0);
    env.settings.one_line_per_cycle = 1;
    lclk_wait(lclk_cycles_of(500.0));

    u_link.open_window();
    lclk_wait(lclk_cycles_of(2500.0));
    u_link.close_window();
    figure = u_link.window_lines * 64.0 / (u_link.window_cycles * lclk_period);
    $display("workload: %0d lines in %0d lclk cycles (%0d e_data, %0d e_io in the run so far)",
             u_link.window_lines, u_link.window_cycles, u_link.data_lines, u_link.io_lines);
    $display("workload: %0d write lines, %0.1f slots held on average", u_link.window_data_lines,
             real'(u_link.window_slots) / u_link.window_cycles);
    $display("workload: %0d cycles with no valid, %0d with only a header-only TLP, %0d without a line while e_rsp_ready was low",
             u_link.window_empty, u_link.window_header_only, u_link.window_data_stalled);
    $display("FIGURE throughput_gbyte_s %0.2f", figure);

    // Header-only TLPs take e_io cycles without carrying a line
    env.settings.line_percent = 60;
    lclk_wait(lclk_cycles_of(300.0));
    u_link.open_window();
    lclk_wait(lclk_cycles_of(1000.0));
    u_link.close_window();
    $display("workload: %0.2f GB/s of lines with 40%% of TLPs header-only", u_link.window_lines * 64.0 /
             (u_link.window_cycles * lclk_period));

    // flags and dropped write-backs after the measured windows
    env.settings.flag_percent = 8;
    env.settings.drop_percent = 10;
    lclk_wait(lclk_cycles_of(600.0));
    env.stop_traffic = 1;
    drain("workload");
    check_counters("workload");
    check_errors("workload");
  endtask

  // ------------------------------------------------------------------ latency

  // One request or TLP at a time, west launch edge to east handshake edge
  task automatic test_latency();
    west_beat_t beat;
    watchdog_ns = $realtime + 9000.0;
    env.settings.round_trip   = 24;
    env.settings.rdone_offset = 2;
    env.model.latency_enable = 1;
    for (int i = 0; i < 200; i++) begin
      case (i % 10)
        0: beat = request_beat(random_opcode(KIND_W));
        1: beat = request_beat(random_opcode(KIND_RD));
        2: beat = request_beat(OP_RDCURR);
        3: beat = request_beat(random_opcode(KIND_GN));
        4: beat = request_beat(random_opcode(KIND_RD), 1);
        5: beat = tlp_beat(TLP_P);
        6: beat = tlp_beat(TLP_NP);
        7: beat = tlp_beat(TLP_CPL);
        8: begin
          env.model.latency_enable = 0;
          drain("latency flag");
          env.model.latency_enable = 1;
          beat = tlp_beat(TLP_P, 1);
        end
        default: beat = with_request(tlp_beat(TLP_CPL), random_opcode(KIND_GN), 0);
      endcase
      send(beat);
      wait_west();
      if (beat.req_valid)
        wait_request_sent(beat, 60, "latency");
      if (beat.io_valid)
        wait_tlp_sent(beat, 60, "latency");
      repeat (env.random.range(0, 7))
        @(negedge fclk);
    end
    env.model.latency_enable = 0;
    drain("latency");
    $display("latency: %0d samples, longest for %s", env.model.latency_samples, env.model.latency_worst);
    $display("FIGURE latency_max_ns %0.3f", env.model.latency_max);
    if (env.model.latency_max > LATENCY_LIMIT_NS + 0.0005)
      fail($sformatf("latency %0.3f ns over the %0.3f ns limit", env.model.latency_max, LATENCY_LIMIT_NS));
    check_errors("latency");
  endtask

  // ------------------------------------------------------------------ ordering

  task automatic test_ordering();
    west_beat_t    first_write;
    west_beat_t    pair;
    west_beat_t    second_flag;
    west_beat_t    beat;
    west_beat_t    reads [$];
    west_beat_t    blocked [$];
    west_beat_t    passing [$];
    request_record write;
    tlp_record     flag;
    watchdog_ns = $realtime + 12000.0;
    env.settings.round_trip   = 30;
    env.settings.rdone_offset = 3;

    // Flag and write in one cycle: the write belongs to the next epoch
    u_link.ready_force_low[0] = 1;
    first_write = request_beat(random_opcode(KIND_W));
    send(first_write);
    for (int i = 0; i < 8; i++)
      send(request_beat(OP_RDCURR));
    pair = with_request(tlp_beat(TLP_P, 1), random_opcode(KIND_W), 0);
    pair.go_delay = lclk_cycles_of(200.0);
    send(pair);
    for (int i = 0; i < 4; i++)
      send(request_beat(OP_RDCURR));
    second_flag = tlp_beat(TLP_P, 1);
    send(second_flag);
    wait_west();
    lclk_wait(30);
    u_link.ready_force_low[0] = 0;
    wait_tlp_sent(second_flag, 600, "same-cycle flag, second flag");
    write = record_of(pair);
    flag  = tlp_of(pair);
    if (write == null)
      fail("same-cycle flag: records missing");
    else if (flag == null)
      fail("same-cycle flag: records missing");
    else if (!flag.sent || (write.go_done && write.go_cycle <= flag.sent_cycle))
      fail("same-cycle flag: the flag waited for the write of its own cycle");
    drain("same-cycle flag");

    // Ordered reads wait for earlier P TLPs to leave, other requests do not
    u_link.ready_force_low[2] = 1;
    send(tlp_beat(TLP_P));
    send(tlp_beat(TLP_P));
    reads.delete();
    reads.push_back(request_beat(random_opcode(KIND_RD), 0));
    reads.push_back(request_beat(random_opcode(KIND_W), 1));
    reads.push_back(request_beat(random_opcode(KIND_GN), 1));
    foreach (reads[i])
      send(reads[i]);
    beat = request_beat(random_opcode(KIND_RD), 1);
    send(beat);
    send(request_beat(OP_RDCURR, 1));
    wait_west();
    lclk_wait(60);
    foreach (reads[i])
      if (!request_sent(reads[i]))
        fail($sformatf("request %0d without ordering held back by blocked P TLPs", i));
    if (request_sent(beat))
      fail("ordered read left while earlier P TLPs were blocked");
    u_link.ready_force_low[2] = 0;
    wait_request_sent(beat, 100, "ordered read after P released");

    // A P TLP in the same cycle counts as earlier
    u_link.ready_force_low[2] = 1;
    beat = with_request(tlp_beat(TLP_P), OP_RDCURR, 1);
    send(beat);
    wait_west();
    lclk_wait(40);
    if (request_sent(beat))
      fail("ordered read left before the P TLP of its own cycle");
    u_link.ready_force_low[2] = 0;
    wait_request_sent(beat, 100, "ordered read with same-cycle P");
    drain("ordered reads");

    // NP and Cpl never pass an earlier P
    u_link.ready_force_low[2] = 1;
    send(tlp_beat(TLP_NP));
    send(tlp_beat(TLP_P));
    send(tlp_beat(TLP_NP));
    beat = tlp_beat(TLP_CPL);
    send(beat);
    wait_west();
    lclk_wait(30);
    u_link.ready_force_low[2] = 0;
    wait_tlp_sent(beat, 100, "Cpl behind P");
    drain("NP and Cpl behind P");

    // P and Cpl pass NP TLPs that have no link credit
    u_link.credit_hold[TLP_NP] = 1;
    for (int i = 0; i < NP_ENTRIES; i++)
      send(tlp_beat(TLP_NP));
    wait_west();
    lclk_wait(60);
    blocked.delete();
    passing.delete();
    blocked.push_back(tlp_beat(TLP_NP));
    blocked.push_back(tlp_beat(TLP_NP));
    for (int i = 0; i < 6; i++)
      passing.push_back(tlp_beat(TLP_P));
    passing.push_back(tlp_beat(TLP_CPL));
    passing.push_back(request_beat(OP_RDCURR, 1));
    foreach (blocked[i])
      send(blocked[i]);
    foreach (passing[i])
      send(passing[i]);
    wait_west();
    lclk_wait(60);
    foreach (passing[i])
      if ((passing[i].io_valid && !tlp_sent(passing[i])) || (passing[i].req_valid && !request_sent(passing[i])))
        fail($sformatf("item %0d held back by NP TLPs without credit", i));
    foreach (blocked[i])
      if (tlp_sent(blocked[i]))
        fail("NP TLP left without a link credit");
    u_link.credit_hold[TLP_NP] = 0;
    wait_tlp_sent(blocked[1], 100, "NP after its credit");
    drain("P passes blocked NP");

    // Stamps far behind their counts: an ordered read with over 256 P TLPs
    // leaving while it waits behind blocked requests
    u_link.ready_force_low[0] = 1;
    send(tlp_beat(TLP_P));
    for (int i = 0; i < 60; i++)
      send(request_beat(OP_RDCURR));
    beat = request_beat(random_opcode(KIND_RD), 1);
    send(beat);
    for (int i = 0; i < 300; i++)
      send(tlp_beat(TLP_P));
    wait_west();
    while (env.model.pending_size(TLP_P) > 0)
      @(negedge lclk);
    lclk_wait(20);
    u_link.ready_force_low[0] = 0;
    wait_request_sent(beat, 61 + 20, "ordered read after the P count ran past its stamp");
    drain("ordered read stamp wrap");

    // NP and Cpl without credit while 300 P TLPs are chosen past their stamps
    u_link.credit_hold[TLP_NP]  = 1;
    u_link.credit_hold[TLP_CPL] = 1;
    for (int i = 0; i < NP_ENTRIES; i++) begin
      send(tlp_beat(TLP_NP));
      send(tlp_beat(TLP_CPL));
    end
    wait_west();
    lclk_wait(60);
    blocked.delete();
    send(tlp_beat(TLP_P));
    blocked.push_back(tlp_beat(TLP_NP));
    blocked.push_back(tlp_beat(TLP_CPL));
    foreach (blocked[i])
      send(blocked[i]);
    for (int i = 0; i < 300; i++)
      send(tlp_beat(TLP_P));
    wait_west();
    while (env.model.pending_size(TLP_P) > 0)
      @(negedge lclk);
    lclk_wait(10);
    u_link.credit_hold[TLP_NP]  = 0;
    u_link.credit_hold[TLP_CPL] = 0;
    wait_tlp_sent(blocked[0], 20, "NP after the P count ran past its stamp");
    wait_tlp_sent(blocked[1], 20, "Cpl after the P count ran past its stamp");
    drain("NP and Cpl stamp wrap");

    ordered_read_sweep();
    np_before_held_p();
    check_counters("ordering");
    check_errors("ordering");
  endtask

  // Unordered requests of every class, the ordered bit set where it is ignored
  function automatic west_beat_t unordered_beat(int index);
    case (index % 4)
      0:       return request_beat(random_opcode(KIND_RD), 0);
      1:       return request_beat(random_opcode(KIND_W), 1);
      2:       return request_beat(OP_RDCURR, 0);
      default: return request_beat(random_opcode(KIND_GN), 1);
    endcase
  endfunction

  // An ordered read at every request FIFO position, each with a P TLP in
  // its own cycle, and an unordered request after it with another P TLP in
  // its cycle. The P TLPs are handed over one at a time: an ordered read
  // waits for its own, and the unordered request behind it leaves while the
  // next P TLP is still held. Over two wraps of the FIFO the ordered reads
  // take the even positions in one wrap and the odd in the other, so every
  // position holds both kinds while stale contents from the wrap before exist.
  task automatic ordered_read_sweep();
    west_beat_t reads [$];
    west_beat_t others [$];
    west_beat_t shift;
    west_beat_t beat;
    u_link.ready_force_low[2] = 1;
    for (int g = 0; g < SLOTS; g++) begin
      if (g == SLOTS / 2) begin
        shift = with_request(tlp_beat(TLP_P), OP_RDCURR, 0);
        send(shift);
      end
      beat = with_request(tlp_beat(TLP_P), g % 2 ? OP_RDCURR : random_opcode(KIND_RD), 1);
      reads.push_back(beat);
      send(beat);
      beat = with_tlp(unordered_beat(g), TLP_P, 0);
      others.push_back(beat);
      send(beat);
    end
    lclk_wait(40);
    for (int g = 0; g < SLOTS; g++) begin
      if (request_sent(reads[g]))
        fail($sformatf("ordered read %0d of the sweep left before its P TLP was handed over", g));
      hand_over_one(2, "ordered read sweep");
      wait_request_sent(reads[g], 40, $sformatf("ordered read %0d after its P TLP", g));
      wait_request_sent(others[g], 40, $sformatf("unordered request %0d with an earlier P TLP held", g));
      hand_over_one(2, "ordered read sweep");
      if (g == SLOTS / 2 - 1) begin
        wait_request_sent(shift, 40, "unordered read between the wraps with an earlier P TLP held");
        hand_over_one(2, "ordered read sweep");
      end
    end
    u_link.ready_force_low[2] = 0;
    drain("ordered reads at every FIFO position");
  endtask

  // An NP or Cpl TLP does not wait for a P TLP taken after it, and the next
  // one does, at every NP and Cpl partition position. The P TLP is held for
  // want of a link credit, so the earlier TLP can pass it in the output stage.
  task automatic np_before_held_p();
    west_beat_t first;
    west_beat_t posted;
    west_beat_t second;
    tlp_kind_t  first_kind;
    tlp_kind_t  second_kind;
    int         spare;
    u_link.credit_hold[TLP_P] = 1;
    lclk_wait(4);
    spare = u_link.credit_given[TLP_P] - u_link.credit_sent[TLP_P];
    for (int i = 0; i < spare; i++)
      send(tlp_beat(TLP_P));
    wait_west();
    while (env.model.pending_size(TLP_P) > 0)
      @(negedge lclk);
    for (int i = 0; i < NP_ENTRIES + CPL_ENTRIES; i++) begin
      first_kind  = i < NP_ENTRIES ? TLP_NP : TLP_CPL;
      second_kind = i < NP_ENTRIES ? TLP_CPL : TLP_NP;
      first  = tlp_beat(first_kind);
      posted = tlp_beat(TLP_P);
      second = tlp_beat(second_kind);
      send(first);
      send(posted);
      send(second);
      wait_west();
      wait_tlp_sent(first, 40, $sformatf("%s TLP %0d taken before a held P TLP", tlp_name(first_kind), i));
      lclk_wait(20);
      if (tlp_sent(second))
        fail($sformatf("%s TLP %0d left before the P TLP taken ahead of it", tlp_name(second_kind), i));
      u_link.credit_once[TLP_P] = 1;
      wait_tlp_sent(posted, 60, $sformatf("P TLP %0d after its link credit", i));
      wait_tlp_sent(second, 40, $sformatf("%s TLP %0d after the P TLP ahead of it", tlp_name(second_kind), i));
    end
    u_link.credit_hold[TLP_P] = 0;
    drain("NP and Cpl before a held P");
  endtask

  // ------------------------------------------------------------------ epochs

  task automatic test_epochs();
    west_beat_t    writes [$];
    west_beat_t    flag;
    west_beat_t    slow;
    west_beat_t    beat;
    tlp_record     flag_record;
    request_record slow_record;
    longint        last_event;
    watchdog_ns = $realtime + 10000.0;
    env.settings.round_trip    = 12;
    env.settings.response_plan = PLAN_COMBINED;

    // GO and data on one epoch every cycle, with issues in the same cycles
    writes.delete();
    for (int i = 0; i < 240; i++) begin
      writes.push_back(request_beat(random_opcode(KIND_W)));
      send(writes[i]);
    end
    flag = tlp_beat(TLP_P, 1);
    send(flag);
    wait_west();
    wait_tlp_sent(flag, 2000, "flag after back-to-back writes");
    last_event = 0;
    foreach (writes[i]) begin
      request_record write;
      write = record_of(writes[i]);
      if (write != null) begin
        if (write.go_cycle > last_event)
          last_event = write.go_cycle;
        if (write.data_cycle > last_event)
          last_event = write.data_cycle;
      end
    end
    flag_record = tlp_of(flag);
    if (flag_record == null)
      fail("back-to-back epoch: flag record missing");
    else if (flag_record.sent && flag_record.sent_cycle - last_event > lclk_cycles_of(LATENCY_LIMIT_NS))
      fail($sformatf("flag left %0d lclk cycles after the last event of its epoch", flag_record.sent_cycle - last_event));
    $display("epochs: longest runs of back-to-back lines %0d and responses %0d", u_link.data_run_max, u_link.rsp_run_max);
    if (u_link.data_run_max < 100 || u_link.rsp_run_max < 100)
      fail($sformatf("GO and data events not taken every cycle on one epoch (runs %0d and %0d)",
                     u_link.data_run_max, u_link.rsp_run_max));
    drain("back-to-back epoch");

    // All GOs then all lines, and the reverse
    for (int i = 0; i < 40; i++) begin
      beat = request_beat(random_opcode(KIND_W));
      beat.plan       = PLAN_SPLIT_GO_FIRST;
      beat.go_delay   = 20;
      beat.pull_delay = 80;
      send(beat);
    end
    send(tlp_beat(TLP_P, 1));
    for (int i = 0; i < 40; i++) begin
      beat = request_beat(random_opcode(KIND_W));
      beat.plan       = PLAN_SPLIT;
      beat.pull_delay = 20;
      beat.go_delay   = 80;
      send(beat);
    end
    send(tlp_beat(TLP_P, 1));
    wait_west();
    drain("split events on one epoch");

    // Epoch numbers wrap several times, with empty epochs and same-cycle writes
    env.settings.round_trip        = 20;
    env.settings.round_trip_spread = 40;
    for (int e = 0; e < 48; e++) begin
      int count;
      count = env.random.range(0, 4);
      for (int i = 0; i < count; i++) begin
        beat = request_beat(random_opcode(env.random.chance(70) ? KIND_W : KIND_RD));
        send(beat);
      end
      if (env.random.chance(30))
        send(with_request(tlp_beat(TLP_P, 1), random_opcode(KIND_W), 0));
      else
        send(tlp_beat(TLP_P, 1));
      if (env.random.chance(20))
        send(tlp_beat(TLP_P, 1));
      if (env.random.chance(30))
        send(tlp_beat(TLP_NP));
    end
    wait_west();
    drain("epoch wrap");

    // A flag waiting on a slow GO while 300 requests pass its stamp
    slow = request_beat(random_opcode(KIND_W));
    slow.go_delay = 400;
    send(slow);
    flag = tlp_beat(TLP_P, 1);
    send(flag);
    for (int i = 0; i < 300; i++)
      send(request_beat(OP_RDCURR));
    wait_west();
    wait_tlp_sent(flag, 1500, "flag after slow GO");
    slow_record = record_of(slow);
    flag_record = tlp_of(flag);
    if (slow_record == null || flag_record == null)
      fail("flag after slow GO: records missing");
    else if (flag_record.sent && slow_record.go_done &&
             flag_record.sent_cycle - slow_record.go_cycle > lclk_cycles_of(LATENCY_LIMIT_NS))
      fail($sformatf("flag left %0d lclk cycles after the GO it waited for",
                     flag_record.sent_cycle - slow_record.go_cycle));
    drain("flag stamp wrap");

    // A flag's credit comes back only after its handover
    u_link.ready_force_low[2] = 1;
    flag = tlp_beat(TLP_P, 1);
    send(flag);
    wait_west();
    lclk_wait(40);
    if (u_fabric.credits[4] != env.flag_pool - 1)
      fail($sformatf("flag credits %0d with a flag chosen but not handed over", u_fabric.credits[4]));
    u_link.ready_force_low[2] = 0;
    drain("flag credit after handover");

    // Every flag credit spent behind one slow write
    slow = request_beat(random_opcode(KIND_W));
    slow.go_delay = 300;
    send(slow);
    for (int i = 0; i < 17; i++) begin
      send(tlp_beat(TLP_P, 1));
      if (i % 3 == 0)
        send(request_beat(random_opcode(KIND_W)));
    end
    lclk_wait(150);
    if (u_fabric.credits[4] != 0)
      fail($sformatf("fabric holds %0d flag credits with every flag waiting", u_fabric.credits[4]));
    if (env.model.flags_accepted - env.model.flags_sent != env.flag_pool)
      fail($sformatf("%0d flags waiting, expected the flag limit %0d",
                     env.model.flags_accepted - env.model.flags_sent, env.flag_pool));
    wait_west();
    drain("flag credits");

    flag_sweep();
    check_counters("epochs");
    check_errors("epochs");
  endtask

  // A flag at every P partition position behind a write that is not yet
  // issued, because the e_req output stage is full and e_req_ready is low.
  // A TLP of another class follows the flag in the next cycle, so its entry
  // is written while the flag's stamp is still to be read.
  task automatic flag_sweep();
    west_beat_t write;
    west_beat_t flag;
    for (int i = 0; i <= P_ENTRIES; i++) begin
      u_link.ready_force_low[0] = 1;
      for (int k = 0; k < STAGE_DEPTH; k++)
        send(request_beat(random_opcode(KIND_GN)));
      write = request_beat(random_opcode(KIND_W));
      send(write);
      flag = tlp_beat(TLP_P, 1);
      send(flag);
      send(tlp_beat(i % 2 ? TLP_CPL : TLP_NP));
      wait_west();
      lclk_wait(30);
      if (request_sent(write))
        fail($sformatf("flag sweep %0d: write handed over with e_req_ready low", i));
      if (tlp_sent(flag))
        fail($sformatf("flag sweep %0d: flag left before the write ahead of it was issued", i));
      u_link.ready_force_low[0] = 0;
      wait_tlp_sent(flag, 200, $sformatf("flag sweep %0d: flag after the write ahead of it", i));
    end
    drain("flags at every P position");
  endtask

  // ------------------------------------------------------------------ resets

  task automatic traffic_for_reset(int read_gap_ns);
    env.settings.generate_traffic  = 1;
    env.settings.req_percent       = 80;
    env.settings.io_percent        = 40;
    env.settings.write_weight      = 55;
    env.settings.rd_weight         = 25;
    env.settings.rc_weight         = 10;
    env.settings.gn_weight         = 10;
    env.settings.ordered_percent   = 5;
    env.settings.flag_percent      = 3;
    env.settings.round_trip        = lclk_cycles_of(50.0);
    env.settings.round_trip_spread = lclk_cycles_of(100.0);
    env.settings.rdone_offset      = lclk_cycles_of(read_gap_ns);
    env.settings.response_plan     = PLAN_COMBINED;
    env.stop_traffic             = 0;
  endtask

  // One reset in mid-traffic with first accesses waiting on every port
  task automatic reset_in_traffic(int which, string label);
    west_beat_t    first;
    logic [31:0]   data;
    logic [11:0]   old_cqid;
    old_cqid = '0;
    foreach (env.model.slot_owner[s]) begin
      request_record owner;
      owner = env.model.slot_owner[s];
      if (owner != null) begin
        if (owner.sent) begin
          old_cqid = owner.cqid;
          break;
        end
      end
    end
    first = with_request(tlp_beat(TLP_NP), random_opcode(KIND_RD), 0);
    env.west_garbage = 1;
    env.east_garbage = 1;
    u_link.rdone_in_reset = 1;
    fork
      case (which)
        0: apply_reset(1, 0, 0, 0);
        1: apply_reset(0, 1, 0, 0);
        2: apply_reset(0, 0, 1, 0);
        default: apply_reset(1, 1, 1, 1);
      endcase
      begin
        if (which != 2) begin
          while (w_up || e_up)
            @(negedge lclk);
          // first accesses: a request and TLP in the first cycle of w_up, a
          // stale response and read completion in the first cycle of e_up
          env.first_beat         = first;
          env.first_beat_pending = 1;
          u_link.rdone_in_reset  = 0;
          if (which != 3) begin
            u_link.inject_response(0, RSP_GO_WRITEPULL, old_cqid);
            u_link.inject_rdone(0, old_cqid);
          end
        end
      end
      begin
        if (which < 2) begin
          #(IDLE_WITHIN_NS);
          reg_read(REG_STATUS, data);
          if (data[0])
            fail($sformatf("%s: STATUS up bit set during the reset", label));
        end else begin
          // a read offered in the reset, or in the first s_cclk cycle after
          // por_n, is taken once the slave is out of reset
          #(IDLE_WITHIN_NS);
          if (which == 3)
            while (!por_n)
              #(0.1);
          reg_read(REG_ID, data);
          if (data != 32'h4C4F_0000 + SLOTS)
            fail($sformatf("%s: ID reads %h after reset", label, data));
        end
      end
    join
    if (which >= 2)
      control_in_reset = 0;
    u_link.rdone_in_reset = 0;
    if (which != 2) begin
      wait_datapath_up(label);
      env.west_garbage = 0;
      wait_request_sent(first, 400, {label, ": first request after reset"});
      wait_tlp_sent(first, 400, {label, ": first TLP after reset"});
    end
    env.west_garbage = 0;
    env.east_garbage = 0;
    env.model.reset_window = 0;
  endtask

  task automatic test_resets();
    string       names [4];
    logic [31:0] data;
    watchdog_ns = $realtime + 14000.0;

    // small link pools, so that credits kept through a reset would be spent
    env.settings.io_credit_pool = '{3, 2, 2};
    names = '{"fclk reset", "lclk reset", "cclk reset", "power-on reset"};
    for (int which = 0; which < 4; which++) begin
      traffic_for_reset(50);
      if (which == 2) begin
        reg_write(REG_IRQ_ENABLE, 32'h0000_05A5);
        reg_write(REG_EPOCH_LIMIT, 32'h7);
      end
      lclk_wait(lclk_cycles_of(300.0));
      reset_in_traffic(which, names[which]);
      if (which == 2) begin
        reg_expect(REG_CTRL, 32'h3);
        reg_expect(REG_EPOCH_LIMIT, 32'hF);
        reg_expect(REG_IRQ_ENABLE, 32'h0);
      end
      lclk_wait(lclk_cycles_of(300.0));
      env.stop_traffic = 1;
      drain(names[which]);
      check_counters(names[which]);
      check_errors(names[which]);
      reg_expect(REG_STATUS, 32'h1, 32'h0000_FF01);
    end

    // Link credits held by the block are forgotten at a datapath reset
    for (int which = 0; which < 2; which++) begin
      west_beat_t tlps [3];
      u_link.credit_hold = '{1, 1, 1};
      if (which == 0)
        apply_reset(1, 0, 0, 0);
      else
        apply_reset(0, 1, 0, 0);
      wait_datapath_up("credits after reset");
      for (int k = 0; k < 3; k++) begin
        tlps[k] = tlp_beat(tlp_kind_t'(k));
        send(tlps[k]);
      end
      wait_west();
      lclk_wait(60);
      for (int k = 0; k < 3; k++)
        if (tlp_sent(tlps[k]))
          fail($sformatf("%s TLP sent on a link credit granted before the reset", tlp_name(tlp_kind_t'(k))));
      u_link.credit_hold = '{0, 0, 0};
      drain("credits after reset");
    end

    err_status_cclk_reset();
    errors_across_datapath_reset();
    lclk_errors_across_cclk_reset();
  endtask

  // Class W requests without their line. Each is taken on its own and waits
  // out the 16 cclk cycles in which its bit is set, so every one is a
  // separate event, whatever the traffic around it.
  task automatic inject_write_without_data(int count);
    west_beat_t beat;
    int         waited;
    for (int i = 0; i < count; i++) begin
      beat = request_beat(random_opcode(KIND_W));
      beat.data_valid = 0;
      send(beat);
      waited = 0;
      while (env.west_queue.size() > 0 && waited < 2000) begin
        @(negedge fclk);
        waited++;
      end
      if (env.west_queue.size() > 0)
        fail("write without data not sent within 2000 fclk cycles");
      repeat (2)
        @(negedge fclk);
      lclk_wait(40);
    end
  endtask

  // AR is offered from the first s_cclk falling edge after the release, so
  // the first read is taken in the first cycle in which s_arready is high
  task automatic err_status_zero_after_reset(realtime released, string label);
    logic [31:0] data;
    logic [31:0] first_bad;
    realtime     first_read_at;
    realtime     first_bad_at;
    int          reads;
    int          bad_reads;
    int          first_bad_read;
    fork
      begin
        @(negedge s_cclk);
        if (s_arready)
          fail($sformatf("%s: bench offered the first read after s_arready rose", label));
      end
    join_none
    reads          = 0;
    bad_reads      = 0;
    first_bad      = '0;
    first_bad_at   = 0;
    first_bad_read = 0;
    first_read_at  = 0;
    do begin
      reg_read(REG_ERR_STATUS, data);
      reads++;
      if (reads == 1)
        first_read_at = $realtime;
      if (data !== 32'h0) begin
        if (bad_reads == 0) begin
          first_bad      = data;
          first_bad_read = reads;
          first_bad_at   = $realtime - released;
        end
        bad_reads++;
      end
    end while ($realtime - first_read_at < 64 * 2.0 * lclk_period);
    phase($sformatf("%s: %0d reads of ERR_STATUS over %0.1f ns from the release", label, reads,
                    $realtime - released));
    if (bad_reads > 0)
      fail($sformatf("%s: ERR_STATUS reads %h in read %0d, %0.1f ns after the cclk reset ended, and nonzero in %0d of %0d reads, expected 0",
                     label, first_bad, first_bad_read, first_bad_at, bad_reads, reads));
  endtask

  // ERR_STATUS set from the fclk side, then a minimum-length cclk reset alone
  // in traffic. The error count before the reset runs odd and even, and the
  // release falls in both halves of the cclk cycle, because an event crossing
  // to the register side can be replayed at the end of the reset.
  task automatic err_status_cclk_reset();
    logic [31:0] data;
    realtime     released;
    string       label;
    string       half;
    watchdog_ns = $realtime + 9000.0;
    traffic_for_reset(50);
    lclk_wait(lclk_cycles_of(200.0));
    check_errors("ERR_STATUS before the cclk resets");

    for (int cclk_phase = 0; cclk_phase < 2; cclk_phase++) begin
      for (int count = 1; count <= 4; count++) begin
        half  = cclk_phase == 0 ? string'("high") : string'("low");
        label = $sformatf("cclk reset after %0d write%s without data, released with s_cclk %s", count,
                          count == 1 ? string'("") : string'("s"), half);
        inject_write_without_data(count);
        reg_read(REG_ERR_STATUS, data);
        if (data !== 32'h1 << ERR_WRITE_NO_DATA)
          fail($sformatf("%s: ERR_STATUS reads %h before the reset, expected %h", label, data,
                         32'h1 << ERR_WRITE_NO_DATA));

        // The reset lasts 8 cclk cycles, so it ends in the half cycle where it starts
        if (cclk_phase == 0)
          @(posedge s_cclk);
        else
          @(negedge s_cclk);
        #(lclk_period / 4.0);
        apply_reset(0, 0, 1, 0);
        released = $realtime;
        if (s_cclk !== (cclk_phase == 0))
          fail($sformatf("%s: bench released the reset with s_cclk %b", label, s_cclk));
        fork
          wait_control_up();
          err_status_zero_after_reset(released, label);
        join

        // The path still reports an error after the reset
        inject_write_without_data(1);
        check_errors({label, ", error after the reset"});
      end
    end

    env.stop_traffic = 1;
    drain("ERR_STATUS across cclk resets");
    check_counters("ERR_STATUS across cclk resets");
    check_errors("ERR_STATUS across cclk resets");
  endtask

  // ERR_STATUS and ERR_FIRST cleared, and read back empty before a case
  task automatic clear_before_case(string label);
    logic [31:0] data;
    clear_all_errors();
    reg_read(REG_ERR_STATUS, data);
    if (data !== 32'h0)
      fail($sformatf("%s: ERR_STATUS reads %h before the case, expected 0", label, data));
    reg_read(REG_ERR_FIRST, data);
    if (data !== pointer(0, 0))
      fail($sformatf("%s: ERR_FIRST reads %h before the case, expected %h", label, data, pointer(0, 0)));
    if (s_irq !== 1'b0)
      fail($sformatf("%s: s_irq high before the case", label));
  endtask

  // Only the later event's bit is enabled, so s_irq rises within 17 cclk
  // cycles of the edge that took it: 16 for the bit and one for s_irq
  task automatic watch_irq(realtime edge_at, output realtime irq_at);
    realtime limit;
    limit  = 34.0 * lclk_period + lclk_period / 2.0;
    irq_at = 0;
    while (irq_at == 0 && $realtime - edge_at < limit) begin
      @(negedge lclk);
      if (s_irq === 1'b1)
        irq_at = $realtime;
    end
  endtask

  // Datapath reset asserted offset ns after the edge that took the later event
  task automatic reset_after_event(realtime edge_at, realtime offset, bit link_side, string label,
                                   output realtime irq_at);
    fork
      begin
        #(edge_at + offset - $realtime);
        apply_reset(!link_side, link_side, 0, 0);
        wait_datapath_up(label);
      end
      watch_irq(edge_at, irq_at);
    join
  endtask

  // Both bits are read 40 ns after w_up and e_up are high again. The events
  // are less than 16 cclk cycles apart, so ERR_FIRST may name either.
  task automatic expect_pair_kept(int early_bit, int late_bit, realtime irq_at, string label, inout int lost);
    logic [31:0] status;
    logic [31:0] first;
    realtime     up_at;
    up_at = w_up_rose_at > e_up_rose_at ? w_up_rose_at : e_up_rose_at;
    if (up_at + 40.0 > $realtime)
      #(up_at + 40.0 - $realtime);
    reg_read(REG_ERR_STATUS, status);
    reg_read(REG_ERR_FIRST, first);
    if (status !== bits(early_bit, late_bit)) begin
      lost++;
      fail($sformatf("%s: ERR_STATUS reads %h after the reset, expected %h", label, status,
                     bits(early_bit, late_bit)));
    end
    if (first !== pointer(1, early_bit) && first !== pointer(1, late_bit))
      fail($sformatf("%s: ERR_FIRST reads %h after the reset, expected %h or %h", label, first,
                     pointer(1, early_bit), pointer(1, late_bit)));
    if (irq_at == 0)
      fail($sformatf("%s: s_irq with bit %0d enabled not raised within 17 cclk cycles of its event", label,
                     late_bit));
  endtask

  // Data without a write, then a write without data gap fclk cycles later.
  // The second event waits in the fclk-to-cclk handshake while the first
  // crosses, and the reset must not drop it there.
  task automatic west_pair_then_reset(int gap, realtime offset, bit link_side, inout int lost);
    west_beat_t stray;
    west_beat_t write;
    realtime    write_at;
    realtime    irq_at;
    int         edges;
    int         stray_edge;
    string      label;
    label = $sformatf("data without a write, write without data %0d fclk later, %s reset %0.1f ns after", gap,
                      link_side ? "lclk" : "fclk", offset);
    clear_before_case(label);

    // a request credit in hand, so that the gap is kept
    while (u_fabric.credits[0] == 0)
      @(negedge fclk);
    stray = idle_beat();
    stray.data_valid = 1;
    stray.data       = env.random.line();
    write = request_beat(random_opcode(KIND_W));
    write.data_valid = 0;
    send(stray);
    repeat (gap - 1)
      send(idle_beat());
    send(write);

    // edges that take the two beats
    edges      = 0;
    stray_edge = -100;
    write_at   = 0;
    while (write_at == 0 && edges < 200) begin
      @(posedge fclk);
      edges++;
      if (w_data_valid && !w_req_valid && w_data === stray.data)
        stray_edge = edges;
      if (w_req_valid && w_req === write.req)
        write_at = $realtime;
    end
    if (write_at == 0 || edges - stray_edge != gap) begin
      fail($sformatf("%s: bench presented the beats %0d fclk cycles apart", label, edges - stray_edge));
      wait_west();
      return;
    end

    reset_after_event(write_at, offset, link_side, label, irq_at);
    expect_pair_kept(ERR_DATA_NO_WRITE, ERR_WRITE_NO_DATA, irq_at, label, lost);
  endtask

  // A stale GO, then an e_rdone beat to an idle slot gap lclk cycles later.
  // The datapath holds no request, so every CQID is stale. Beats are seen
  // 50 ps before the edge, since e_rsp_ready changes at it.
  task automatic east_pair_then_reset(int gap, realtime offset, bit link_side, inout int lost);
    logic [11:0] rsp_cqid;
    logic [11:0] rdone_cqid;
    realtime     rdone_at;
    realtime     irq_at;
    int          edges;
    int          rsp_edge;
    string       label;
    label = $sformatf("stale GO, bad e_rdone %0d lclk later, %s reset %0.1f ns after", gap,
                      link_side ? "lclk" : "fclk", offset);
    clear_before_case(label);

    rsp_cqid   = 12'(env.random.next());
    rdone_cqid = 12'(env.random.next());
    u_link.inject_response(1, RSP_GO, rsp_cqid);
    u_link.inject_rdone(1 + gap, rdone_cqid);

    // edges that take the two beats
    edges    = 0;
    rsp_edge = -100;
    rdone_at = 0;
    while (rdone_at == 0 && edges < 200) begin
      @(negedge lclk);
      #(lclk_period / 2.0 - 0.05);
      edges++;
      if (e_rsp_valid && e_rsp_ready && e_rsp[27:16] == rsp_cqid && e_rsp[3:0] == RSP_GO)
        rsp_edge = edges;
      if (e_rdone_valid && e_up && e_rdone_cqid == rdone_cqid)
        rdone_at = $realtime + 0.05;
    end
    if (rdone_at == 0 || edges - rsp_edge != gap) begin
      fail($sformatf("%s: bench presented the beats %0d lclk cycles apart", label, edges - rsp_edge));
      settle_errors();
      return;
    end

    reset_after_event(rdone_at, offset, link_side, label, irq_at);
    expect_pair_kept(ERR_RSP_STALE, ERR_RDONE, irq_at, label, lost);
  endtask

  // Error events of both clocks followed by a minimum-length datapath reset
  // of either pin, 0 to 7 ns after the edge that took the later event
  task automatic errors_across_datapath_reset();
    int lost;
    int cases;
    watchdog_ns = $realtime + 24000.0;

    lost  = 0;
    cases = 0;
    reg_write(REG_IRQ_ENABLE, bits(ERR_WRITE_NO_DATA));
    for (int link_side = 0; link_side < 2; link_side++)
      for (int gap = 1; gap <= 3; gap++)
        for (int step = 0; step <= 14; step++) begin
          west_pair_then_reset(gap, step * 0.5, link_side, lost);
          cases++;
        end
    phase($sformatf("fclk errors across datapath resets: %0d cases, %0d with a bit lost", cases, lost));

    lost  = 0;
    cases = 0;
    reg_write(REG_IRQ_ENABLE, bits(ERR_RDONE));
    for (int link_side = 0; link_side < 2; link_side++)
      for (int gap = 0; gap <= 1; gap++)
        for (int step = 0; step <= 14; step++) begin
          east_pair_then_reset(gap, step * 0.5, link_side, lost);
          cases++;
        end
    phase($sformatf("lclk errors across datapath resets: %0d cases, %0d with a bit lost", cases, lost));

    reg_write(REG_IRQ_ENABLE, 32'h0);
    clear_all_errors();
    drain("errors across datapath resets");
    check_errors("errors across datapath resets");
  endtask

  // One lclk error beat taken at lclk edge index of a cclk reset alone. Edge
  // 0 is the first rising lclk edge after the release, and a negative index
  // counts back into the reset. The bit is read 40 ns after the release, or
  // 17 cclk cycles after the beat if that is later.
  task automatic cclk_reset_meets_event(int error_bit, logic [11:0] held_cqid, realtime length, bit release_high,
                                        int index, inout int missed);
    logic [11:0] cqid;
    logic [3:0]  opcode;
    logic [31:0] status;
    logic [31:0] first;
    realtime     release_at;
    realtime     first_edge;
    realtime     handshake_at;
    realtime     read_at;
    int          taken_index;
    string       label;
    label = $sformatf("bit %0d at lclk edge %0d of a %0.0f ns cclk reset released with s_cclk %s", error_bit, index,
                      length, release_high ? "high" : "low");
    clear_before_case(label);

    case (error_bit)
      ERR_RSP_OPCODE: begin
        opcode = 4'b0000;
        cqid   = held_cqid;
      end
      ERR_RSP_STALE: begin
        opcode = RSP_GO;
        cqid   = held_cqid - (12'd1 << SLOT_BITS);
      end
      default: begin
        opcode = 4'b0000;
        cqid   = held_cqid;
      end
    endcase

    // The reset spans whole cclk cycles, so it ends in the half cycle where it starts
    if (release_high)
      @(posedge s_cclk);
    else
      @(negedge s_cclk);
    #(lclk_period / 4.0);
    release_at   = $realtime + length;
    first_edge   = lclk_period / 2.0 + $ceil((release_at - lclk_period / 2.0) / lclk_period) * lclk_period;
    handshake_at = 0;
    fork
      apply_reset(0, 0, 1, 0, 0, length);

      // Queued after the link's sample and before its next drive, so the
      // beat is presented at the falling edge ahead of the target edge
      begin
        #(first_edge + index * lclk_period - 0.9 * lclk_period - $realtime);
        if (error_bit == ERR_RDONE)
          u_link.inject_rdone(0, cqid);
        else
          u_link.inject_response(0, opcode, cqid);
      end

      begin
        int edges;
        edges = 0;
        while (handshake_at == 0 && edges < 100) begin
          @(negedge lclk);
          #(lclk_period / 2.0 - 0.05);
          edges++;
          if (error_bit == ERR_RDONE && e_rdone_valid && e_up && e_rdone_cqid == cqid)
            handshake_at = $realtime + 0.05;
          if (error_bit != ERR_RDONE && e_rsp_valid && e_rsp_ready && e_rsp[27:16] == cqid && e_rsp[3:0] == opcode)
            handshake_at = $realtime + 0.05;
        end
      end
    join
    wait_control_up();

    taken_index = int'($floor((handshake_at - first_edge) / lclk_period + 0.5));
    if (handshake_at == 0 || taken_index != index) begin
      fail($sformatf("%s: bench presented the beat at edge %0d", label, taken_index));
      settle_errors();
      return;
    end

    read_at = release_at + 40.0;
    if (handshake_at + 34.0 * lclk_period > read_at)
      read_at = handshake_at + 34.0 * lclk_period;
    if (read_at > $realtime)
      #(read_at - $realtime);
    reg_read(REG_ERR_STATUS, status);
    reg_read(REG_ERR_FIRST, first);
    if (status !== bits(error_bit) || first !== pointer(1, error_bit)) begin
      missed++;
      fail($sformatf("%s: ERR_STATUS reads %h and ERR_FIRST %h, expected %h and %h", label, status, first,
                     bits(error_bit), pointer(1, error_bit)));
    end
  endtask

  // Response and e_rdone errors against a cclk reset alone of 16 and 40 ns.
  // One write is held, so its slot is busy and of class W.
  task automatic lclk_errors_across_cclk_reset();
    west_beat_t  write;
    logic [11:0] held_cqid;
    realtime     lengths [2];
    int          error_bits [3];
    int          cases;
    int          missed;
    int          missed_before;
    string       missed_edges;
    watchdog_ns = $realtime + 30000.0;

    write = request_beat(random_opcode(KIND_W));
    write.plan = PLAN_HOLD;
    send(write);
    wait_west();
    wait_request_sent(write, 100, "write held over cclk resets");
    held_cqid = cqid_of(write);

    lengths    = '{RESET_LENGTH_NS, 40.0};
    error_bits = '{ERR_RSP_OPCODE, ERR_RSP_STALE, ERR_RDONE};
    cases      = 0;
    missed     = 0;
    foreach (error_bits[b]) begin
      missed_edges = "";
      foreach (lengths[l])
        for (int release_high = 1; release_high >= 0; release_high--)
          for (int index = -1; index < 8; index++) begin
            missed_before = missed;
            cclk_reset_meets_event(error_bits[b], held_cqid, lengths[l], release_high,
                                   index < 0 ? -lclk_cycles_of(lengths[l] / 2.0) : index, missed);
            cases++;
            if (missed > missed_before)
              missed_edges = {missed_edges, $sformatf(" %0.0f/%s/%0d", lengths[l], release_high ? "H" : "L",
                                                      index < 0 ? -lclk_cycles_of(lengths[l] / 2.0) : index)};
          end
      if (missed_edges != "")
        phase($sformatf("bit %0d missed (length/s_cclk/edge):%s", error_bits[b], missed_edges));
    end
    phase($sformatf("lclk errors across cclk resets: %0d cases, %0d missed", cases, missed));

    clear_all_errors();
    u_link.release_held(5, PLAN_COMBINED);
    drain("lclk errors across cclk resets");
    check_counters("lclk errors across cclk resets");
    check_errors("lclk errors across cclk resets");
  endtask

  // ------------------------------------------------------------------ reset_random

  task automatic test_reset_random();
    west_beat_t beat;
    int         subset;
    watchdog_ns = $realtime + 14000.0;

    // Resets from whatever state random traffic leaves
    for (int i = 0; i < 14; i++) begin
      traffic_for_reset(env.random.range(0, 60));
      env.settings.mixed_plans = 1;
      lclk_wait(env.random.range(60, 250));
      #(env.random.range(0, 999) * 0.001);
      // fclk, lclk and cclk resets in random sets and all three at once,
      // por_n alone and with all three
      subset = env.random.range(1, 7);
      if (i == 5 || i == 11)
        subset = 15;
      else if (i == 8)
        subset = 8;
      else if (i == 2)
        subset = 7;
      apply_reset(subset[0], subset[1], subset[2], subset[3], env.random.range(0, 3000) * 0.001);
      if (subset[2] || subset[3])
        wait_control_up();
      if (subset[0] || subset[1] || subset[3])
        wait_datapath_up("random reset");
    end
    env.stop_traffic = 1;
    env.settings.mixed_plans = 0;
    drain("random resets");

    // A transfer crossing west to east, reset at each fclk cycle of its way
    for (int k = 0; k < 24; k++) begin
      beat = with_request(tlp_beat(env.random.chance(50) ? TLP_P : TLP_NP), random_opcode(KIND_W), 0);
      send(beat);
      wait_west();
      repeat (k / 2)
        @(negedge fclk);
      if (k % 2 == 0)
        apply_reset(0, 1, 0, 0);
      else
        apply_reset(1, 0, 0, 0);
      wait_datapath_up("reset in a west-to-east transfer");
      beat = with_request(tlp_beat(TLP_CPL), random_opcode(KIND_RD), 0);
      send(beat);
      wait_west();
      wait_request_sent(beat, 100, "request after a reset in a transfer");
    end
    drain("west-to-east offsets");

    // A slot return crossing east to west, reset at each lclk cycle of its way
    env.settings.round_trip = 10;
    for (int k = 0; k < 20; k++) begin
      request_record request;
      beat = request_beat(random_opcode(KIND_GN));
      send(beat);
      wait_west();
      wait_request_sent(beat, 100, "request before a slot return");
      request = record_of(beat);
      if (request != null)
        while (!request.go_done)
          @(negedge lclk);
      repeat (k / 2)
        @(negedge lclk);
      if (k % 2 == 0)
        apply_reset(1, 0, 0, 0);
      else
        apply_reset(0, 1, 0, 0);
      wait_datapath_up("reset in a slot return");
    end
    send(request_beat(random_opcode(KIND_W)));
    send(tlp_beat(TLP_P, 1));
    wait_west();
    drain("east-to-west offsets");
    check_counters("reset_random");
    check_errors("reset_random");
  endtask

  // ------------------------------------------------------------------ errors

  function automatic logic [11:0] cqid_of(west_beat_t beat);
    request_record request;
    request = record_of(beat);
    if (request == null) begin
      fail("errors: CQID of a request not known");
      return '0;
    end
    if (!request.beat_seen)
      fail("errors: CQID of a request not known");
    return request.cqid;
  endfunction

  task automatic expect_error_bits(logic [31:0] bits, string label);
    if ((env.model.errors_expected & ERR_MASK) != bits)
      fail($sformatf("%s: model predicts %h, the case needs %h", label, env.model.errors_expected, bits));
    check_errors(label);
  endtask

  task automatic test_errors();
    west_beat_t  beat;
    west_beat_t  a;
    west_beat_t  b;
    west_beat_t  flag;
    west_beat_t  held [$];
    logic [31:0] data;
    logic [11:0] cqid;
    logic [4:0]  reserved [$];
    logic [3:0]  rsp_reserved [$];
    watchdog_ns = $realtime + 16000.0;
    env.settings.round_trip   = 20;
    env.settings.rdone_offset = 2;

    // Writes without data: dropped and credited, then good writes
    for (int i = 0; i < 130; i++) begin
      beat = request_beat(random_opcode(KIND_W));
      beat.data_valid = 0;
      send(beat);
    end
    for (int i = 0; i < 256; i++)
      send(request_beat(random_opcode(KIND_W)));
    wait_west();
    drain("writes without data");
    expect_error_bits(32'h1 << ERR_WRITE_NO_DATA, "write without data");

    // Data without a write: alone, and beside a read that goes on
    beat = idle_beat();
    beat.data_valid = 1;
    beat.data       = env.random.line();
    send(beat);
    beat = request_beat(random_opcode(KIND_RD));
    beat.data_valid = 1;
    beat.data       = env.random.line();
    send(beat);
    wait_west();
    wait_request_sent(beat, 100, "read beside stray data");
    drain("data without write");
    expect_error_bits(32'h1 << ERR_DATA_NO_WRITE, "data without write");

    // Reserved request opcodes
    reserved = '{5'b00000, 5'b01111, 5'b10001, 5'b10010, 5'b10100, 5'b11000, 5'b11111};
    foreach (reserved[i])
      send(request_beat(reserved[i]));
    send(request_beat(OP_RDCURR));
    wait_west();
    drain("reserved request opcodes");
    expect_error_bits(32'h1 << ERR_REQ_OPCODE, "reserved request opcode");

    // Every slot held, then two requests without credit
    held.delete();
    for (int i = 0; i < SLOTS; i++) begin
      beat = request_beat(random_opcode(i % 2 ? KIND_W : KIND_GN));
      beat.plan = PLAN_HOLD;
      send(beat);
      held.push_back(beat);
    end
    wait_west();
    while (env.held.size() < SLOTS)
      @(negedge lclk);
    lclk_wait(40);
    reg_expect(REG_STATUS, 32'h0000_8001, 32'h0000_FF01);
    for (int i = 0; i < 2; i++) begin
      beat = request_beat(random_opcode(KIND_W));
      beat.ignore_credits  = 1;
      beat.expect_req_drop = 1;
      send(beat);
    end
    wait_west();
    lclk_wait(40);
    u_link.release_held(5, PLAN_COMBINED);
    drain("request overrun");
    expect_error_bits(32'h1 << ERR_REQ_OVERRUN, "request overrun");

    // A full partition of each class, then one TLP more
    for (int k = 0; k < 3; k++) begin
      int entries;
      entries = k == TLP_P ? P_ENTRIES : (k == TLP_NP ? NP_ENTRIES : CPL_ENTRIES);
      u_link.ready_force_low[2] = 1;
      for (int i = 0; i < entries + STAGE_DEPTH; i++)
        send(tlp_beat(tlp_kind_t'(k)));
      wait_west();
      lclk_wait(60);
      if (u_fabric.credits[1 + k] != 0)
        fail($sformatf("%s partition: fabric still holds %0d credits", tlp_name(tlp_kind_t'(k)), u_fabric.credits[1 + k]));
      beat = tlp_beat(tlp_kind_t'(k));
      beat.ignore_credits = 1;
      beat.expect_io_drop = 1;
      send(beat);
      wait_west();
      lclk_wait(20);
      u_link.ready_force_low[2] = 0;
      drain("io overrun");
      expect_error_bits(32'h1 << ERR_IO_OVERRUN, "io overrun");
    end

    // Flag on TLPs that are not posted
    send(tlp_beat(TLP_NP, 1));
    send(tlp_beat(TLP_CPL, 1));
    wait_west();
    drain("flag on non-posted");
    expect_error_bits(32'h1 << ERR_FLAG_NOT_POSTED, "flag on non-posted TLP");

    // One flag more than the flag credits
    beat = request_beat(random_opcode(KIND_W));
    beat.go_delay = 300;
    send(beat);
    for (int i = 0; i < env.flag_pool; i++)
      send(tlp_beat(TLP_P, 1));
    wait_west();
    lclk_wait(40);
    beat = tlp_beat(TLP_P, 1);
    beat.ignore_credits = 1;
    beat.expect_io_drop = 1;
    send(beat);
    wait_west();
    drain("flag overrun");
    expect_error_bits(32'h1 << ERR_FLAG_OVERRUN, "flag overrun");

    // Reserved response opcodes change nothing and get no line
    rsp_reserved = '{4'b0000, 4'b0010, 4'b0011, 4'b0110, 4'b0111, 4'b1001, 4'b1010, 4'b1111};
    a = request_beat(random_opcode(KIND_W));
    a.plan = PLAN_HOLD;
    send(a);
    wait_west();
    wait_request_sent(a, 100, "write for reserved responses");
    cqid = cqid_of(a);
    foreach (rsp_reserved[i])
      u_link.inject_response(1, rsp_reserved[i], cqid);
    lclk_wait(30);
    u_link.release_held(5, PLAN_COMBINED);
    drain("reserved responses");
    expect_error_bits(32'h1 << ERR_RSP_OPCODE, "reserved response opcode");

    // Stale: old generation, idle slot and a slot not yet issued
    a = request_beat(random_opcode(KIND_W));
    a.plan = PLAN_HOLD;
    send(a);
    wait_west();
    wait_request_sent(a, 100, "write for stale responses");
    cqid = cqid_of(a);
    u_link.inject_response(1, RSP_GO_WRITEPULL, {cqid[11:SLOT_BITS] - 5'd1, cqid[SLOT_BITS-1:0]});
    u_link.inject_response(2, RSP_GO, {cqid[11:SLOT_BITS], cqid[SLOT_BITS-1:0] + 7'd1});
    u_link.inject_response(3, RSP_WRITEPULL, {cqid[11:SLOT_BITS], cqid[SLOT_BITS-1:0] + 7'd2});
    lclk_wait(20);
    u_link.ready_force_low[0] = 1;
    held.delete();
    for (int i = 0; i < 8; i++) begin
      beat = request_beat(random_opcode(KIND_W));
      send(beat);
      held.push_back(beat);
    end
    wait_west();
    lclk_wait(30);
    u_link.inject_response(1, RSP_GO_WRITEPULL, cqid_of(held[7]));
    u_link.inject_response(2, RSP_GO_WRITEPULL_DROP, cqid_of(held[6]));
    lclk_wait(20);
    u_link.ready_force_low[0] = 0;
    u_link.release_held(5, PLAN_COMBINED);
    drain("stale responses");
    expect_error_bits(32'h1 << ERR_RSP_STALE, "stale responses");

    // Duplicates: second GO, second WritePull, GO_WritePull after GO
    a = request_beat(random_opcode(KIND_W));
    a.plan = PLAN_SILENT;
    send(a);
    wait_west();
    wait_request_sent(a, 100, "write for duplicates");
    cqid = cqid_of(a);
    u_link.inject_response(1, RSP_GO, cqid);
    u_link.inject_response(2, RSP_GO, cqid);
    u_link.inject_response(3, RSP_GO_WRITEPULL, cqid);
    u_link.inject_response(4, RSP_WRITEPULL, cqid);
    u_link.inject_response(5, RSP_WRITEPULL, cqid);
    drain("duplicate responses");
    expect_error_bits(32'h1 << ERR_RSP_DUPLICATE, "duplicate responses");

    // Wrong class: WritePull to a read, GO to RdCurr, Drop to a GO-only request,
    // and a GO_WritePull to a read whose GO half alone would be legal
    a = request_beat(random_opcode(KIND_RD));
    a.plan = PLAN_SILENT;
    b = request_beat(OP_RDCURR);
    b.plan = PLAN_SILENT;
    beat = request_beat(random_opcode(KIND_GN));
    beat.plan = PLAN_SILENT;
    send(a);
    send(b);
    send(beat);
    wait_west();
    wait_request_sent(beat, 100, "requests for class errors");
    u_link.inject_response(1, RSP_WRITEPULL, cqid_of(a));
    u_link.inject_response(2, RSP_GO_WRITEPULL, cqid_of(a));
    u_link.inject_response(3, RSP_GO, cqid_of(b));
    u_link.inject_response(4, RSP_GO_WRITEPULL_DROP, cqid_of(beat));
    lclk_wait(20);
    u_link.inject_response(1, RSP_GO, cqid_of(a));
    u_link.inject_rdone(2, cqid_of(a));
    u_link.inject_rdone(3, cqid_of(b));
    u_link.inject_response(4, RSP_GO, cqid_of(beat));
    drain("class errors");
    expect_error_bits(32'h1 << ERR_RSP_CLASS, "responses to the wrong class");

    // Bad read completions: to a write, to a GO-only request, twice, stale
    a = request_beat(random_opcode(KIND_W));
    a.plan = PLAN_SILENT;
    b = request_beat(random_opcode(KIND_RD));
    b.plan = PLAN_SILENT;
    beat = request_beat(random_opcode(KIND_GN));
    beat.plan = PLAN_SILENT;
    send(a);
    send(b);
    send(beat);
    wait_west();
    wait_request_sent(beat, 100, "requests for bad read completions");
    u_link.inject_rdone(1, cqid_of(a));
    u_link.inject_rdone(2, cqid_of(beat));
    u_link.inject_rdone(3, cqid_of(b));
    u_link.inject_rdone(4, cqid_of(b));
    u_link.inject_rdone(5, {cqid_of(b)} ^ 12'h800);
    lclk_wait(20);
    u_link.inject_response(1, RSP_GO_WRITEPULL, cqid_of(a));
    u_link.inject_response(2, RSP_GO, cqid_of(b));
    u_link.inject_response(3, RSP_GO, cqid_of(beat));
    drain("bad read completions");
    expect_error_bits(32'h1 << ERR_RDONE, "bad e_rdone");

    // Bad responses while a flag waits on writes A and B of its epoch: the
    // flag must still wait for B's line
    a = request_beat(random_opcode(KIND_W));
    a.plan = PLAN_SILENT;
    b = request_beat(random_opcode(KIND_W));
    b.plan = PLAN_SILENT;
    flag = tlp_beat(TLP_P, 1);
    send(a);
    send(b);
    send(flag);
    wait_west();
    wait_request_sent(b, 100, "writes before a flag");
    u_link.inject_response(1, RSP_WRITEPULL, cqid_of(a));
    u_link.inject_response(2, RSP_WRITEPULL, cqid_of(a));
    u_link.inject_response(3, RSP_GO, cqid_of(a));
    u_link.inject_response(4, RSP_GO, cqid_of(a));
    u_link.inject_response(5, RSP_GO, cqid_of(b));
    u_link.inject_rdone(6, cqid_of(b));
    lclk_wait(80);
    if (tlp_sent(flag))
      fail("flag left before the line of the second write");
    u_link.inject_response(1, RSP_WRITEPULL, cqid_of(b));
    wait_tlp_sent(flag, 40, "flag after the second write's line");
    drain("bad responses before a flag");
    expect_error_bits((32'h1 << ERR_RSP_DUPLICATE) | (32'h1 << ERR_RDONE), "bad responses before a flag");

    // Classes that retire on GO alone, on read data alone, and writes dropped by the host
    for (int i = 0; i < 40; i++) begin
      send(request_beat(random_opcode(KIND_GN)));
      send(request_beat(OP_RDCURR));
      beat = request_beat(OP_CLEANEVICT);
      beat.plan = PLAN_DROP;
      send(beat);
    end
    send(tlp_beat(TLP_P, 1));
    wait_west();
    drain("single-event classes");
    check_counters("errors");
    check_errors("errors");
  endtask

  // ------------------------------------------------------------------ registers

  task automatic test_registers();
    logic [31:0] data;
    logic [31:0] baseline;
    longint      sent;
    west_beat_t  beat;
    watchdog_ns = $realtime + 12000.0;
    env.settings.round_trip = 20;

    // Reset values
    reg_expect(REG_ID, 32'h4C4F_0000 + SLOTS);
    reg_expect(REG_CTRL, 32'h3);
    reg_expect(REG_EPOCH_LIMIT, 32'hF);
    reg_expect(REG_STATUS, 32'h1, 32'h0000_FF01);
    reg_expect(REG_ERR_STATUS, 32'h0);
    reg_expect(REG_IRQ_ENABLE, 32'h0);
    for (logic [11:0] address = REG_CNT_REQ; address <= REG_CNT_RSP; address += 4)
      reg_expect(address, 32'h0);

    // Writes in every AW and W order, byte strobes
    for (int order = 0; order < 3; order++) begin
      reg_write(REG_IRQ_ENABLE, 32'h0000_0000, 4'hF, order);
      reg_write(REG_IRQ_ENABLE, 32'hFFFF_F5A5, 4'h1, order);
      reg_expect(REG_IRQ_ENABLE, 32'h0000_00A5);
      reg_write(REG_IRQ_ENABLE, 32'hFFFF_FAFF, 4'h2, order);
      reg_expect(REG_IRQ_ENABLE, 32'h0000_0AA5);
      reg_write(REG_IRQ_ENABLE, 32'h0000_0000, 4'h0, order);
      reg_expect(REG_IRQ_ENABLE, 32'h0000_0AA5);
    end
    // A read and a write of one register at once: the old value when
    // s_rvalid rises no later than s_bvalid
    begin
      logic [31:0] old_value;
      logic [31:0] new_value;
      logic [1:0]  response;
      old_value = 32'h0000_0123;
      reg_write(REG_IRQ_ENABLE, old_value);
      for (int i = 0; i < 9; i++) begin
        new_value = 32'h0000_0400 | (i << 4) | i;
        fork
          begin
            repeat (i % 3)
              @(negedge s_cclk);
            reg_write(REG_IRQ_ENABLE, new_value, 4'hF, i % 3);
          end
          begin
            repeat (i / 3)
              @(negedge s_cclk);
            u_axi.read(REG_IRQ_ENABLE, data, response);
          end
        join
        if (data != (u_axi.r_seen_time <= u_axi.b_seen_time ? old_value : new_value))
          fail($sformatf("read beside a write returns %h (old %h, new %h, rvalid %0.1f ns, bvalid %0.1f ns)", data,
                         old_value, new_value, u_axi.r_seen_time, u_axi.b_seen_time));
        old_value = new_value;
      end
    end
    // A write offered while the one before waits for its B handshake
    for (int hold = 0; hold < 3; hold++) begin
      logic [1:0] first_response;
      logic [1:0] second_response;
      u_axi.write_behind(REG_IRQ_ENABLE, 32'h0000_0150 + hold, REG_IRQ_ENABLE, 32'h0000_02A0 + hold, hold,
                         first_response, second_response);
      if (first_response !== 2'b00 || second_response !== 2'b00)
        fail($sformatf("writes one behind the other: responses %b and %b", first_response, second_response));
      reg_expect(REG_IRQ_ENABLE, 32'h0000_02A0 + hold);
    end
    reg_write(REG_IRQ_ENABLE, 32'h0);
    reg_write(REG_EPOCH_LIMIT, 32'h0);
    reg_expect(REG_EPOCH_LIMIT, 32'h1);
    reg_write(REG_EPOCH_LIMIT, 32'hFFFF_FFF9, 4'h2);
    reg_expect(REG_EPOCH_LIMIT, 32'h1);
    reg_write(REG_EPOCH_LIMIT, 32'h9);
    reg_expect(REG_EPOCH_LIMIT, 32'h9);
    reg_write(REG_EPOCH_LIMIT, 32'hF);

    // Address bits 1:0 are ignored
    reg_write(REG_IRQ_ENABLE | 12'h1, 32'h0000_0321);
    reg_expect(REG_IRQ_ENABLE | 12'h3, 32'h0000_0321);
    reg_expect(REG_IRQ_ENABLE | 12'h2, 32'h0000_0321);
    reg_write(REG_IRQ_ENABLE | 12'h2, 32'h0000_0000, 4'hF, 2);
    reg_expect(REG_IRQ_ENABLE, 32'h0);
    reg_expect(REG_ID | 12'h1, 32'h4C4F_0000 + SLOTS);

    // Read-only registers ignore writes
    reg_write(REG_ID, 32'h1234_5678);
    reg_expect(REG_ID, 32'h4C4F_0000 + SLOTS);
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    reg_expect(REG_STATUS, 32'h1, 32'h0000_FF01);
    reg_write(REG_CNT_REQ, 32'hFFFF_FFFF, 4'hF, 1);
    reg_expect(REG_CNT_REQ, 32'h0);

    // Unmapped addresses
    begin
      logic [11:0] unmapped [5];
      unmapped = '{12'h01C, 12'h03C, 12'h040, 12'h800, 12'hFFC};
      foreach (unmapped[i]) begin
        reg_read(unmapped[i], data, 2'b10);
        if (data != 0)
          fail($sformatf("unmapped read of %h returns %h", unmapped[i], data));
        reg_write(unmapped[i], 32'hFFFF_FFFF, 4'hF, i % 3, 2'b10);
      end
    end

    // Error status and interrupt
    beat = idle_beat();
    beat.data_valid = 1;
    beat.data       = env.random.line();
    send(beat);
    wait_west();
    lclk_wait(30);
    if (s_irq)
      fail("s_irq with the interrupt disabled");
    reg_expect(REG_ERR_STATUS, 32'h1 << ERR_DATA_NO_WRITE);
    reg_write(REG_IRQ_ENABLE, ~(32'h1 << ERR_DATA_NO_WRITE));
    lclk_wait(4);
    if (s_irq)
      fail("s_irq from a bit that is not enabled");
    reg_write(REG_IRQ_ENABLE, 32'h1 << ERR_DATA_NO_WRITE);
    lclk_wait(4);
    if (!s_irq)
      fail("s_irq low with an enabled error bit set");
    reg_write(REG_ERR_STATUS, ~(32'h1 << ERR_DATA_NO_WRITE));
    reg_expect(REG_ERR_STATUS, 32'h1 << ERR_DATA_NO_WRITE);
    reg_write(REG_ERR_STATUS, 32'h1 << ERR_DATA_NO_WRITE, 4'h1);
    reg_expect(REG_ERR_STATUS, 32'h0);
    lclk_wait(4);
    if (s_irq)
      fail("s_irq high after the error bit was cleared");
    env.model.errors_expected = '0;
    reg_write(REG_IRQ_ENABLE, 32'h0);

    // Enables in mid-traffic
    env.settings.generate_traffic = 1;
    env.settings.req_percent      = 50;
    env.settings.io_percent       = 50;
    env.settings.ordered_percent  = 0;
    env.stop_traffic            = 0;
    lclk_wait(200);
    // A disabled channel hands over at most the 3 lines already chosen
    reg_write(REG_CTRL, 32'h2);
    lclk_wait(4);
    sent = u_link.req_sent;
    baseline = u_link.io_lines;
    lclk_wait(200);
    if (u_link.req_sent - sent > STAGE_DEPTH)
      fail($sformatf("%0d requests sent after cache_en was cleared", u_link.req_sent - sent));
    if (u_link.io_lines - baseline < 50)
      fail("TLPs stopped with only cache_en clear");
    reg_write(REG_CTRL, 32'h1);
    lclk_wait(8);
    if (u_link.req_sent == sent)
      fail("requests did not resume after setting cache_en");
    sent = u_link.io_lines;
    baseline = u_link.req_sent;
    lclk_wait(200);
    if (u_link.io_lines - sent > STAGE_DEPTH)
      fail($sformatf("%0d TLPs sent after io_en was cleared", u_link.io_lines - sent));
    if (u_link.req_sent - baseline < 30)
      fail("requests stopped with only io_en clear");
    reg_write(REG_CTRL, 32'h3, 4'hF, 2);
    lclk_wait(8);
    if (u_link.io_lines == sent)
      fail("TLPs did not resume after setting io_en");
    lclk_wait(200);
    env.stop_traffic = 1;
    drain("enables");
    check_counters("registers");

    // Busy slots, then the epoch limit after a datapath reset
    for (int i = 0; i < 37; i++) begin
      beat = request_beat(random_opcode(KIND_RD));
      beat.plan = PLAN_HOLD;
      send(beat);
    end
    wait_west();
    while (env.held.size() < 37)
      @(negedge lclk);
    lclk_wait(20);
    reg_expect(REG_STATUS, 32'h0000_2501, 32'h0000_FF01);
    u_link.release_held(5, PLAN_COMBINED);
    drain("busy slots");
    reg_expect(REG_STATUS, 32'h0000_0001, 32'h0000_FF01);

    reg_write(REG_EPOCH_LIMIT, 32'h3);
    lclk_wait(50);
    if (u_fabric.credits[4] != 15)
      fail($sformatf("flag credits changed to %0d before a datapath reset", u_fabric.credits[4]));
    apply_reset(0, 1, 0, 0);
    env.flag_pool = 3;
    wait_datapath_up("epoch limit");
    lclk_wait(100);
    if (u_fabric.credits[4] != 3)
      fail($sformatf("%0d flag credits after the reset, EPOCH_LIMIT is 3", u_fabric.credits[4]));
    beat = request_beat(random_opcode(KIND_W));
    beat.go_delay = 200;
    send(beat);
    for (int i = 0; i < 5; i++)
      send(tlp_beat(TLP_P, 1));
    lclk_wait(100);
    if (env.model.flags_accepted - env.model.flags_sent > 3)
      fail("more flags outstanding than EPOCH_LIMIT");
    wait_west();
    drain("epoch limit");

    // A write performed while a datapath reset is asserted is taken at its end
    fork
      apply_reset(1, 0, 0, 0);
      begin
        #(2.0);
        reg_write(REG_EPOCH_LIMIT, 32'h5);
      end
    join
    env.flag_pool = 5;
    wait_datapath_up("epoch limit written in reset");
    lclk_wait(100);
    if (u_fabric.credits[4] != 5)
      fail($sformatf("%0d flag credits after a reset in which EPOCH_LIMIT was written with 5", u_fabric.credits[4]));
    epoch_limit_edges();
    reg_write(REG_EPOCH_LIMIT, 32'hF);
    reg_expect(REG_STATUS, 32'h1, 32'h0000_FF01);
    check_counters("registers after reset");
    check_errors("registers");
    test_mode_clock();
  endtask

  // The cclk edge at which the last write was performed, one cclk period
  // before the sample that first saw s_bvalid
  function automatic realtime write_performed_at();
    return u_axi.b_seen_time + 0.05 - 2.0 * lclk_period;
  endfunction

  task automatic expect_flag_credits(int expected, string label);
    lclk_wait(100);
    if (u_fabric.credits[4] != expected)
      fail($sformatf("%s: %0d flag credits after w_up rose, expected %0d", label, u_fabric.credits[4], expected));
  endtask

  // EPOCH_LIMIT written at the edges of the datapath reset: in the last cclk
  // cycles before the release, and in the first cclk cycles after w_up rises
  task automatic epoch_limit_edges();
    realtime performed;

    // Performed before the release: taken by this reset
    fork
      apply_reset(0, 1, 0, 0);
      begin
        #(RESET_LENGTH_NS - 8.0);
        reg_write(REG_EPOCH_LIMIT, 32'h2);
      end
    join
    performed = write_performed_at();
    if (performed >= reset_released_at)
      fail($sformatf("bench: EPOCH_LIMIT write performed %0.3f ns after the release, not inside the reset",
                     performed - reset_released_at));
    env.flag_pool = 2;
    wait_datapath_up("EPOCH_LIMIT written before the release");
    expect_flag_credits(2, "EPOCH_LIMIT written 2 in the last cclk cycles of a reset");

    // Performed after w_up rose: kept for the next reset
    fork
      apply_reset(1, 0, 0, 0);
      begin
        @(posedge w_up);
        reg_write(REG_EPOCH_LIMIT, 32'h6);
      end
    join
    performed = write_performed_at();
    if (performed <= w_up_rose_at)
      fail($sformatf("bench: EPOCH_LIMIT write performed %0.3f ns before w_up rose", w_up_rose_at - performed));
    wait_datapath_up("EPOCH_LIMIT written after w_up");
    expect_flag_credits(2, "EPOCH_LIMIT written 6 just after w_up rose");

    // The register reads the stored value while the datapath keeps 2
    reg_expect(REG_EPOCH_LIMIT, 32'h6);
    send(tlp_beat(TLP_P, 1));
    send(tlp_beat(TLP_P, 1));
    wait_west();
    drain("flags under the sampled EPOCH_LIMIT");
    if (u_fabric.credits[4] != 2)
      fail($sformatf("%0d flag credits after two flags, the sampled EPOCH_LIMIT is 2", u_fabric.credits[4]));
    apply_reset(0, 1, 0, 0);
    env.flag_pool = 6;
    wait_datapath_up("EPOCH_LIMIT at the next reset");
    expect_flag_credits(6, "EPOCH_LIMIT written 6 before the previous reset ended");
  endtask

  // In test mode cclk follows lclk, and s_cclk with it. The run ends in
  // test mode, since leaving it can give cclk a short pulse.
  task automatic test_mode_clock();
    @(negedge lclk);
    test_mode = 1;
    for (int i = 0; i < 8; i++) begin
      @(posedge lclk);
      #(lclk_period / 4.0);
      if (s_cclk !== 1'b1)
        fail("s_cclk low in the high phase of lclk in test mode");
      @(negedge lclk);
      #(lclk_period / 4.0);
      if (s_cclk !== 1'b0)
        fail("s_cclk high in the low phase of lclk in test mode");
    end
  endtask

  // ------------------------------------------------------------------ backpressure

  task automatic test_backpressure();
    watchdog_ns = $realtime + 9000.0;
    env.settings.generate_traffic   = 1;
    env.settings.req_percent        = 70;
    env.settings.io_percent         = 70;
    env.settings.ordered_percent    = 10;
    env.settings.flag_percent       = 3;
    env.settings.drop_percent       = 5;
    env.settings.mixed_plans        = 1;
    env.settings.round_trip         = 20;
    env.settings.round_trip_spread  = 60;
    env.settings.rdone_offset       = 2;
    env.settings.rdone_spread       = 20;
    env.settings.ready_mode         = '{READY_DROPS, READY_DROPS, READY_DROPS};
    env.settings.drop_percent_ready = 25;
    env.settings.io_credit_pool     = '{8, 4, 4};
    env.settings.io_credit_delay    = 6;
    env.settings.credit_stalls      = 1;
    lclk_wait(lclk_cycles_of(3500.0));
    env.stop_traffic = 1;
    drain("backpressure");
    $display("backpressure: %0d requests, %0d lines, %0d TLPs", u_link.req_sent, u_link.data_lines, u_link.io_lines);
    check_counters("backpressure");
    check_errors("backpressure");
  endtask

  // ------------------------------------------------------------------ write rate

  task automatic writes_only(real round_trip_ns, int plan);
    env.settings.generate_traffic = 1;
    env.settings.req_percent      = 100;
    env.settings.io_percent       = 0;
    env.settings.write_weight     = 100;
    env.settings.rd_weight        = 0;
    env.settings.rc_weight        = 0;
    env.settings.gn_weight        = 0;
    env.settings.round_trip       = lclk_cycles_of(round_trip_ns);
    env.settings.response_plan    = plan;
  endtask

  // Average west-to-east time and east-to-line time of the writes sent in a window
  function automatic void report_write_times(longint first_cycle, longint last_cycle);
    real west_to_east;
    real east_to_line;
    int  count;
    int  shortest;
    west_to_east = 0;
    east_to_line = 0;
    count        = 0;
    shortest     = 1 << 30;
    foreach (env.model.request_index[address]) begin
      request_record request;
      request = env.model.request_index[address];
      if (request.kind == KIND_W && request.sent && request.data_done && request.sent_cycle >= first_cycle &&
          request.sent_cycle < last_cycle) begin
        west_to_east += request.sent_time - request.west_time;
        east_to_line += request.data_cycle - request.sent_cycle;
        if (request.data_cycle - request.sent_cycle < shortest)
          shortest = int'(request.data_cycle - request.sent_cycle);
        count++;
      end
    end
    if (count > 0)
      $display("writes: %0d sent, launch to e_req %0.2f ns, e_req to line %0.2f lclk cycles on average, %0d at least",
               count, west_to_east / count, east_to_line / count, shortest);
  endfunction

  task automatic test_writes(real round_trip_ns, string figure_name, bit full_rate_expected);
    real    figure;
    longint first_cycle;
    watchdog_ns = $realtime + 8000.0;
    writes_only(round_trip_ns, PLAN_COMBINED);
    lclk_wait(lclk_cycles_of(round_trip_ns + 500.0));
    u_link.open_window();
    first_cycle = u_link.cycle;
    lclk_wait(lclk_cycles_of(2000.0));
    u_link.close_window();
    report_write_times(first_cycle, u_link.cycle - round_trip_ns);
    figure = u_link.window_lines * 64.0 / (u_link.window_cycles * lclk_period);
    $display("writes at %0.1f ns round trip: %0d lines in %0d lclk cycles", round_trip_ns, u_link.window_lines,
             u_link.window_cycles);
    $display("FIGURE %s %0.2f", figure_name, figure);
    if (full_rate_expected && u_link.window_lines < u_link.window_cycles - 1)
      fail($sformatf("writes at %0.1f ns round trip below one line a cycle", round_trip_ns));
    env.stop_traffic = 1;
    drain("writes");
    check_counters("writes");
    check_errors("writes");
  endtask

  task automatic test_split();
    real figure;
    watchdog_ns = $realtime + 8000.0;
    writes_only(40.0, PLAN_SPLIT);
    lclk_wait(lclk_cycles_of(400.0));
    u_link.open_window();
    lclk_wait(lclk_cycles_of(2000.0));
    u_link.close_window();
    figure = u_link.window_lines * 64.0 / (u_link.window_cycles * lclk_period);
    $display("split responses: %0d lines in %0d lclk cycles", u_link.window_lines, u_link.window_cycles);
    $display("FIGURE split_rsp_gbyte_s %0.2f", figure);
    if (2 * u_link.window_lines < u_link.window_cycles - 2)
      fail("split responses below half a line a cycle");
    env.stop_traffic = 1;
    drain("split responses");
    check_counters("split responses");
    check_errors("split responses");
  endtask

  // ------------------------------------------------------------------ err_first

  // Bits 7, 8 and 11 come from a response or e_rdone beat to an idle slot,
  // so the datapath must hold no request
  task automatic start_error(int error_bit);
    west_beat_t beat;
    case (error_bit)
      ERR_WRITE_NO_DATA: begin
        beat = request_beat(random_opcode(KIND_W));
        beat.data_valid = 0;
        send(beat);
      end
      ERR_DATA_NO_WRITE: begin
        beat = idle_beat();
        beat.data_valid = 1;
        beat.data       = env.random.line();
        send(beat);
      end
      ERR_REQ_OPCODE:      send(request_beat(5'b11111));
      ERR_FLAG_NOT_POSTED: send(tlp_beat(TLP_NP, 1));
      ERR_RSP_OPCODE:      u_link.inject_response(0, 4'b0000, 12'(env.random.next()));
      ERR_RSP_STALE:       u_link.inject_response(0, RSP_GO, 12'(env.random.next()));
      ERR_RDONE:           u_link.inject_rdone(0, 12'(env.random.next()));
      default:             fail($sformatf("bench: no way to raise error bit %0d", error_bit));
    endcase
  endtask

  // Both edges idle, then 20 cclk cycles, more than the 16 allowed for a bit to set
  task automatic settle_errors();
    int waited;
    waited = 0;
    while (!(u_fabric.idle() && u_link.idle()) && waited < 2000) begin
      @(negedge lclk);
      waited++;
    end
    if (waited >= 2000)
      fail("error beats not sent within 2000 lclk cycles");
    lclk_wait(40);
  endtask

  task automatic raise_error(int error_bit);
    start_error(error_bit);
    settle_errors();
  endtask

  function automatic logic [31:0] pointer(bit held, int index);
    return {27'd0, held, 4'(index)};
  endfunction

  function automatic logic [31:0] bits(int first, int second = -1, int third = -1, int fourth = -1);
    logic [31:0] value;
    value = 32'h1 << first;
    if (second >= 0)
      value |= 32'h1 << second;
    if (third >= 0)
      value |= 32'h1 << third;
    if (fourth >= 0)
      value |= 32'h1 << fourth;
    return value;
  endfunction

  task automatic expect_first(logic [31:0] first, logic [31:0] status, string label);
    logic [31:0] data;
    reg_read(REG_ERR_FIRST, data);
    if (data !== first)
      fail($sformatf("%s: ERR_FIRST reads %h, expected %h", label, data, first));
    reg_read(REG_ERR_STATUS, data);
    if (data !== status)
      fail($sformatf("%s: ERR_STATUS reads %h, expected %h", label, data, status));
  endtask

  task automatic clear_all_errors();
    reg_write(REG_ERR_STATUS, ERR_MASK);
    env.model.errors_expected = '0;
    env.model.errors_possible = '0;
  endtask

  // Two events less than 16 cclk cycles apart, either of which may be recorded
  task automatic close_pair(int fclk_bit, int lclk_bit, int offset, ref int recorded [2]);
    logic [31:0] data;
    clear_all_errors();
    if (offset < 0) begin
      start_error(lclk_bit);
      lclk_wait(-offset);
      start_error(fclk_bit);
    end else begin
      start_error(fclk_bit);
      lclk_wait(offset);
      start_error(lclk_bit);
    end
    settle_errors();
    reg_read(REG_ERR_FIRST, data);
    if (data === pointer(1, fclk_bit))
      recorded[0]++;
    else if (data === pointer(1, lclk_bit))
      recorded[1]++;
    else
      fail($sformatf("bits %0d and %0d %0d lclk cycles apart: ERR_FIRST reads %h, expected %h or %h", fclk_bit,
                     lclk_bit, offset, data, pointer(1, fclk_bit), pointer(1, lclk_bit)));
    reg_expect(REG_ERR_STATUS, bits(fclk_bit, lclk_bit));
  endtask

  // A clearing write of ERR_STATUS and a reserved-opcode response. offset is
  // the handshake edge less the edge at which the write is performed, in
  // lclk cycles.
  task automatic clear_meets_event(logic [31:0] clear, int delay, int write_wait, int window, output int offset,
                                   output bit dip);
    realtime handshake_at;
    handshake_at = 0;
    dip          = 0;
    @(negedge s_cclk);
    if (s_irq !== 1'b1)
      fail("s_irq low before a clearing write, with an enabled bit set");
    fork
      begin
        repeat (write_wait)
          @(negedge s_cclk);
        reg_write(REG_ERR_STATUS, clear);
      end
      begin
        lclk_wait(delay);
        inject_reserved_response(handshake_at);
      end
      repeat (window) begin
        @(negedge lclk);
        if (s_irq !== 1'b1)
          dip = 1;
      end
    join
    offset = int'($floor((handshake_at - write_performed_at()) / lclk_period + 0.5));
  endtask

  // Injected just after a falling lclk edge, which the link has already
  // driven, so the response is presented at the next one whatever the order
  // of the processes
  task automatic inject_reserved_response(output realtime handshake_at);
    int waited;
    #(0.1);
    u_link.inject_response(0, 4'b0000, 12'(env.random.next()));
    handshake_at = 0;
    waited       = 0;
    while (handshake_at == 0 && waited < 100) begin
      @(negedge lclk);
      #(lclk_period / 2.0 - 0.05);
      if (e_rsp_valid && e_rsp_ready)
        handshake_at = $realtime + 0.05;
      waited++;
    end
    if (handshake_at == 0)
      fail("reserved-opcode response not taken within 100 lclk cycles");
  endtask

  // AR offered from the first s_cclk falling edge after the release
  task automatic first_read_after_reset(logic [31:0] expected, bit slave_reset, string label);
    logic [31:0] data;
    if (slave_reset)
      fork
        begin
          @(negedge s_cclk);
          if (s_arready === 1'b1)
            fail($sformatf("%s: bench offered the first read after s_arready rose", label));
        end
      join_none
    reg_read(REG_ERR_FIRST, data);
    if (data !== expected)
      fail($sformatf("%s: ERR_FIRST reads %h in the first read after the release, expected %h", label, data,
                     expected));
  endtask

  // Bit 7 and the named bit set in that order, then one write clears both
  // while bit 7 is set again. s_irq watches the two, so it stays high only
  // if bit 7 is set again in the write's cycle, falls and rises for a later
  // event, and stays low for an earlier one.
  task automatic sweep_cleared_event(int named_bit, int first_delay, int window, ref int cycle_offsets [$]);
    logic [31:0] clear;
    logic [31:0] status;
    logic [31:0] first;
    string       label;
    string       offsets;
    int          offset;
    bit          dip;
    int          state;
    int          last_state;
    int          before_seen;
    int          after_seen;
    clear       = bits(ERR_RSP_OPCODE, named_bit);
    label       = named_bit == ERR_RSP_OPCODE ? string'("named bit 7") : $sformatf("bits 7 and %0d", named_bit);
    before_seen = 0;
    after_seen  = 0;
    last_state  = 0;
    cycle_offsets.delete();
    reg_write(REG_IRQ_ENABLE, clear);
    for (int delay = first_delay; delay < first_delay + 12; delay++) begin
      clear_all_errors();
      raise_error(named_bit);
      if (named_bit != ERR_RSP_OPCODE)
        raise_error(ERR_RSP_OPCODE);
      raise_error(ERR_DATA_NO_WRITE);
      expect_first(pointer(1, named_bit), clear | bits(ERR_DATA_NO_WRITE), {label, " set"});
      clear_meets_event(clear, delay, 8, window, offset, dip);
      settle_errors();
      reg_read(REG_ERR_STATUS, status);
      reg_read(REG_ERR_FIRST, first);
      if (!dip && status[ERR_RSP_OPCODE]) begin
        state = 1;
        cycle_offsets.push_back(offset);
        if (first !== pointer(1, ERR_RSP_OPCODE))
          fail($sformatf("%s cleared as bit 7 is set in the write's cycle (offset %0d): ERR_FIRST reads %h, expected %h",
                         label, offset, first, pointer(1, ERR_RSP_OPCODE)));
      end else if (dip && status[ERR_RSP_OPCODE]) begin
        state = 2;
        after_seen++;
        if (first !== pointer(1, ERR_RSP_OPCODE))
          fail($sformatf("%s cleared, bit 7 set after the write (offset %0d): ERR_FIRST reads %h, expected %h", label,
                         offset, first, pointer(1, ERR_RSP_OPCODE)));
      end else if (dip) begin
        state = 0;
        before_seen++;
        if (first !== pointer(0, 0))
          fail($sformatf("%s cleared after the event of bit 7 (offset %0d): ERR_FIRST reads %h, expected %h", label,
                         offset, first, pointer(0, 0)));
      end else begin
        state = 0;
        fail($sformatf("%s cleared without s_irq falling (offset %0d)", label, offset));
      end
      if (status !== (bits(ERR_DATA_NO_WRITE) | (32'(status[ERR_RSP_OPCODE]) << ERR_RSP_OPCODE)))
        fail($sformatf("%s swept (offset %0d): ERR_STATUS reads %h", label, offset, status));
      if (state < last_state)
        fail($sformatf("%s swept: class %0d at offset %0d after class %0d", label, state, offset, last_state));
      last_state = state;
    end
    offsets = "";
    foreach (cycle_offsets[i])
      offsets = {offsets, $sformatf(" %0d", cycle_offsets[i])};
    phase($sformatf("ERR_FIRST: %s swept, %0d trials before the write, %0d in its cycle (offsets%s), %0d after",
                    label, before_seen, cycle_offsets.size(), offsets, after_seen));
    if (cycle_offsets.size() == 0 || before_seen == 0 || after_seen == 0)
      fail($sformatf("%s swept: the sweep did not reach the write's cycle from both sides", label));
  endtask

  task automatic test_err_first();
    int          recorded [2];
    int          offset;
    bit          dip;
    realtime     irq_seen;
    int          window;
    int          occurred;
    realtime     handshake_at;
    realtime     start;
    int          write_cycles;
    int          handshake_cycles;
    int          latency;
    int          first_delay;
    int          cycle_offsets [$];
    int          other_offsets [$];
    int          before_seen;
    int          after_seen;
    logic [31:0] status;
    logic [31:0] first;
    watchdog_ns = $realtime + 16000.0;
    env.settings.round_trip   = 20;
    env.settings.rdone_offset = 2;

    // Reset value, and one error from each side
    expect_first(pointer(0, 0), 32'h0, "after power-on");
    raise_error(ERR_RSP_STALE);
    expect_first(pointer(1, ERR_RSP_STALE), bits(ERR_RSP_STALE), "one lclk error");
    clear_all_errors();
    expect_first(pointer(0, 0), 32'h0, "one lclk error cleared");
    raise_error(ERR_DATA_NO_WRITE);
    expect_first(pointer(1, ERR_DATA_NO_WRITE), bits(ERR_DATA_NO_WRITE), "one fclk error");
    clear_all_errors();

    // Two errors 20 cclk cycles apart, the earlier recorded though higher
    raise_error(ERR_RDONE);
    raise_error(ERR_WRITE_NO_DATA);
    expect_first(pointer(1, ERR_RDONE), bits(ERR_RDONE, ERR_WRITE_NO_DATA), "lclk error, then fclk error");

    // Errors while a pointer is held
    raise_error(ERR_RSP_STALE);
    raise_error(ERR_DATA_NO_WRITE);
    expect_first(pointer(1, ERR_RDONE), bits(ERR_RDONE, ERR_WRITE_NO_DATA, ERR_RSP_STALE, ERR_DATA_NO_WRITE),
                 "errors while held");

    // Clearing other bits, and a write of the named bit without its byte strobe
    reg_write(REG_ERR_STATUS, bits(ERR_WRITE_NO_DATA, ERR_RSP_STALE));
    expect_first(pointer(1, ERR_RDONE), bits(ERR_RDONE, ERR_DATA_NO_WRITE), "other bits cleared");
    reg_write(REG_ERR_STATUS, bits(ERR_RDONE), 4'hD);
    expect_first(pointer(1, ERR_RDONE), bits(ERR_RDONE, ERR_DATA_NO_WRITE), "named bit written without its strobe");

    // Writes to ERR_FIRST are ignored with OKAY
    for (int order = 0; order < 3; order++) begin
      reg_write(REG_ERR_FIRST, 32'h0000_0000, 4'hF, order);
      reg_write(REG_ERR_FIRST | 12'h2, 32'hFFFF_FFEF, 4'hF, order);
    end
    reg_expect(REG_ERR_FIRST | 12'h3, pointer(1, ERR_RDONE));

    // The named bit cleared: the pointer drops, a bit still set is not new,
    // and the next new bit is recorded
    reg_write(REG_ERR_STATUS, bits(ERR_RDONE));
    expect_first(pointer(0, 0), bits(ERR_DATA_NO_WRITE), "named bit cleared");
    reg_write(REG_ERR_FIRST, 32'h0000_001F);
    reg_expect(REG_ERR_FIRST, pointer(0, 0));
    raise_error(ERR_DATA_NO_WRITE);
    expect_first(pointer(0, 0), bits(ERR_DATA_NO_WRITE), "event of a bit already set");
    raise_error(ERR_RSP_OPCODE);
    expect_first(pointer(1, ERR_RSP_OPCODE), bits(ERR_DATA_NO_WRITE, ERR_RSP_OPCODE), "new bit after the drop");
    clear_all_errors();
    expect_first(pointer(0, 0), 32'h0, "all cleared");

    // Two fclk errors 20 cclk cycles apart
    raise_error(ERR_REQ_OPCODE);
    raise_error(ERR_DATA_NO_WRITE);
    expect_first(pointer(1, ERR_REQ_OPCODE), bits(ERR_REQ_OPCODE, ERR_DATA_NO_WRITE), "two fclk errors");

    // Several bits from one west beat. Its checks are made at one fclk edge
    // and its bits cross to cclk in one handshake word, so they are newly
    // set in one cclk cycle.
    begin
      west_beat_t beat;
      clear_all_errors();
      beat = request_beat(5'b11111);
      beat.data_valid = 1;
      beat.data       = env.random.line();
      send(beat);
      settle_errors();
      expect_first(pointer(1, ERR_DATA_NO_WRITE), bits(ERR_DATA_NO_WRITE, ERR_REQ_OPCODE),
                   "reserved opcode with data in one beat");
      clear_all_errors();
      beat = with_request(tlp_beat(TLP_CPL, 1), random_opcode(KIND_W), 0);
      beat.data_valid = 0;
      send(beat);
      settle_errors();
      expect_first(pointer(1, ERR_WRITE_NO_DATA), bits(ERR_WRITE_NO_DATA, ERR_FLAG_NOT_POSTED),
                   "write without data and a flag on Cpl in one beat");
      clear_all_errors();
      beat = with_request(tlp_beat(TLP_NP, 1), 5'b11111, 0);
      send(beat);
      settle_errors();
      expect_first(pointer(1, ERR_REQ_OPCODE), bits(ERR_REQ_OPCODE, ERR_FLAG_NOT_POSTED),
                   "reserved opcode and a flag on NP in one beat");
    end

    // Errors from fclk and lclk less than 16 cclk cycles apart
    recorded = '{0, 0};
    for (int offset_cycles = -8; offset_cycles <= 8; offset_cycles += 4)
      close_pair(ERR_REQ_OPCODE, ERR_RSP_STALE, offset_cycles, recorded);
    for (int offset_cycles = -8; offset_cycles <= 8; offset_cycles += 4)
      close_pair(ERR_FLAG_NOT_POSTED, ERR_RDONE, offset_cycles, recorded);
    phase($sformatf("ERR_FIRST: close pairs recorded the fclk bit %0d times and the lclk bit %0d times",
                    recorded[0], recorded[1]));

    // ------------------------------------------------------------------
    // Clearing writes that meet an event
    // ------------------------------------------------------------------

    // An event in the very cclk cycle of a clearing write cannot be told
    // from one a cycle later by reading the registers, so a response is
    // swept in lclk steps across the write and each trial is classed by
    // s_irq. With bit 7 alone enabled and cleared by the write, s_irq stays
    // high only if the event sets bit 7 again in the write's cycle. It falls
    // and rises again for a later event, and stays low for an earlier one.
    // The sweep is centred on the measured latency to s_irq, and the classes
    // must follow the order of the trials.

    // latency of the response to s_irq, and of the write
    clear_all_errors();
    reg_write(REG_IRQ_ENABLE, bits(ERR_RSP_OPCODE));
    @(negedge s_cclk);
    start = $realtime;
    lclk_wait(4);
    inject_reserved_response(handshake_at);
    handshake_cycles = int'($floor((handshake_at - start) / lclk_period + 0.5)) - 4;
    irq_seen = 0;
    repeat (80) begin
      @(negedge lclk);
      if (s_irq === 1'b1 && irq_seen == 0)
        irq_seen = $realtime;
    end
    if (irq_seen == 0) begin
      fail("s_irq did not rise after a reserved-opcode response with bit 7 enabled");
      irq_seen = handshake_at + 20.5;
    end
    latency = int'($floor((irq_seen - 0.5 - handshake_at) / lclk_period + 0.5));
    @(negedge s_cclk);
    start = $realtime;
    reg_write(REG_ERR_STATUS, 32'h0);
    write_cycles = int'($floor((write_performed_at() - start) / lclk_period + 0.5));
    phase($sformatf("ERR_FIRST: response taken %0d lclk cycles after its injection, s_irq %0d after that, write performed %0d after its start",
                    handshake_cycles, latency, write_cycles));

    // The write waits 8 cclk cycles, and the first trial takes the response
    // 3 lclk cycles before the one whose s_irq would rise at the write
    first_delay = 16 + write_cycles - handshake_cycles - latency - 3;
    window      = 16 + write_cycles + 16;
    if (first_delay < 0)
      fail($sformatf("bench: s_irq latency of %0d lclk cycles too long for the sweep", latency));

    // Named bit set again in the cycle of the write: the pointer stays
    sweep_cleared_event(ERR_RSP_OPCODE, first_delay, window, cycle_offsets);

    // Named bit and bit 7 cleared together as bit 7 is set again: bit 7 is
    // newly set and recorded
    sweep_cleared_event(ERR_RDONE, first_delay, window, other_offsets);

    // Another bit newly set in the cycle of the write that drops the
    // pointer. The response takes the same path, so the offsets found above
    // mark the write's cycle. With bits 7 and 11 enabled, s_irq must fall
    // only for the later offsets.
    reg_write(REG_IRQ_ENABLE, bits(ERR_RSP_OPCODE, ERR_RDONE));
    before_seen = 0;
    after_seen  = 0;
    occurred    = 0;
    for (int delay = first_delay; delay < first_delay + 12; delay++) begin
      bit in_cycle;
      clear_all_errors();
      raise_error(ERR_RDONE);
      raise_error(ERR_DATA_NO_WRITE);
      expect_first(pointer(1, ERR_RDONE), bits(ERR_RDONE, ERR_DATA_NO_WRITE), "bit 11 named");
      clear_meets_event(bits(ERR_RDONE), delay, 8, window, offset, dip);
      settle_errors();
      reg_read(REG_ERR_STATUS, status);
      reg_read(REG_ERR_FIRST, first);
      in_cycle = 0;
      foreach (cycle_offsets[i])
        if (cycle_offsets[i] == offset)
          in_cycle = 1;
      if (status !== bits(ERR_DATA_NO_WRITE, ERR_RSP_OPCODE))
        fail($sformatf("another bit at the drop (offset %0d): ERR_STATUS reads %h, expected %h", offset, status,
                       bits(ERR_DATA_NO_WRITE, ERR_RSP_OPCODE)));
      if (in_cycle) begin
        occurred++;
        if (dip)
          fail($sformatf("another bit at the drop (offset %0d): s_irq fell though bit 7 was set in the write's cycle",
                         offset));
        if (first !== pointer(1, ERR_RSP_OPCODE))
          fail($sformatf("bit 7 newly set in the cycle of the write that drops bit 11 (offset %0d): ERR_FIRST reads %h, expected %h",
                         offset, first, pointer(1, ERR_RSP_OPCODE)));
      end else if (cycle_offsets.size() > 0 && offset > cycle_offsets[$]) begin
        after_seen++;
        if (!dip)
          fail($sformatf("another bit at the drop (offset %0d): s_irq stayed high though bit 7 came after the write",
                         offset));
        if (first !== pointer(1, ERR_RSP_OPCODE))
          fail($sformatf("bit 7 newly set after the write that drops bit 11 (offset %0d): ERR_FIRST reads %h, expected %h",
                         offset, first, pointer(1, ERR_RSP_OPCODE)));
      end else begin
        before_seen++;
        if (dip)
          fail($sformatf("another bit at the drop (offset %0d): s_irq fell though bit 7 came before the write",
                         offset));
        if (first !== pointer(0, 0))
          fail($sformatf("bit 7 set while bit 11 was named, then bit 11 cleared (offset %0d): ERR_FIRST reads %h, expected %h",
                         offset, first, pointer(0, 0)));
      end
    end
    phase($sformatf("ERR_FIRST: another bit swept, %0d trials before the write, %0d in its cycle, %0d after",
                    before_seen, occurred, after_seen));
    if (occurred == 0 || before_seen == 0 || after_seen == 0)
      fail("another bit swept: the sweep did not reach the write's cycle from both sides");
    reg_write(REG_IRQ_ENABLE, 32'h0);
    clear_all_errors();
    drain("ERR_FIRST sweeps");

    // ------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------

    // A datapath reset alone keeps the pointer, read in the reset and in the
    // first cclk cycle after the release
    for (int which = 0; which < 2; which++) begin
      string label;
      label = which == 0 ? string'("fclk reset") : string'("lclk reset");
      clear_all_errors();
      raise_error(ERR_RSP_STALE);
      raise_error(ERR_REQ_OPCODE);
      fork
        apply_reset(which == 0, which == 1, 0, 0);
        begin
          #(2.0);
          reg_expect(REG_ERR_FIRST, pointer(1, ERR_RSP_STALE));
        end
      join
      first_read_after_reset(pointer(1, ERR_RSP_STALE), 0, label);
      wait_datapath_up(label);
      expect_first(pointer(1, ERR_RSP_STALE), bits(ERR_RSP_STALE, ERR_REQ_OPCODE), {label, ", after w_up"});
      raise_error(ERR_DATA_NO_WRITE);
      expect_first(pointer(1, ERR_RSP_STALE), bits(ERR_RSP_STALE, ERR_REQ_OPCODE, ERR_DATA_NO_WRITE),
                   {label, ", error after the reset"});
    end

    // A cclk reset and a power-on reset clear it, from the first read on
    for (int which = 0; which < 2; which++) begin
      string label;
      bit    power;
      power = which == 1;
      label = power ? string'("power-on reset") : string'("cclk reset");
      clear_all_errors();
      raise_error(ERR_RDONE);
      raise_error(ERR_REQ_OPCODE);
      expect_first(pointer(1, ERR_RDONE), bits(ERR_RDONE, ERR_REQ_OPCODE), {label, ", before"});
      apply_reset(power, power, 1, power);
      fork
        wait_control_up();
        first_read_after_reset(pointer(0, 0), 1, label);
        if (power)
          wait_datapath_up(label);
      join
      expect_first(pointer(0, 0), 32'h0, {label, ", after"});
      raise_error(ERR_REQ_OPCODE);
      expect_first(pointer(1, ERR_REQ_OPCODE), bits(ERR_REQ_OPCODE), {label, ", error after the reset"});
    end

    clear_all_errors();
    drain("ERR_FIRST");
    check_counters("ERR_FIRST");
    check_errors("ERR_FIRST");
  endtask

  // --------------------------------------------------------------------------
  // Run
  // --------------------------------------------------------------------------

  initial begin
    real period;
    if ($value$plusargs("period_ns=%f", period))
      lclk_period = period;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    env.random = new(64'(seed) * 64'd2654435761 + 64'd7);
    fclk_phase = 0.05 + (env.random.next() % 800) / 1000.0;
    u_link.sample_delay = lclk_period / 2.0 - 0.05;
    u_axi.sample_delay  = lclk_period - 0.05;

    fork
      forever begin
        #(lclk_period / 2.0);
        lclk = ~lclk;
      end
      begin
        #(fclk_phase);
        forever begin
          fclk = 1;
          #(FCLK_HIGH);
          fclk = 0;
          #(FCLK_LOW);
        end
      end
      forever begin
        #(100.0);
        if ($realtime > watchdog_ns) begin
          $display("BENCH FAIL watchdog expired at %0.1f ns in test %s", $realtime, test_name);
          $finish;
        end
      end
    join_none

    $display("test %s seed %0d lclk %0.3f ns fclk %0.3f ns", test_name, seed, lclk_period, FCLK_PERIOD);
    power_on();

    case (test_name)
      "workload":     test_workload();
      "latency":      test_latency();
      "ordering":     test_ordering();
      "epochs":       test_epochs();
      "resets":       test_resets();
      "reset_random": test_reset_random();
      "errors": begin
        test_err_first();
        test_errors();
      end
      "registers":    test_registers();
      "backpressure": test_backpressure();
      "writes_bound": test_writes($floor(WRITE_BOUND_NS / lclk_period) * lclk_period, "writes_bound_gbyte_s", 1);
      "writes_127":   test_writes(127.0, "writes_127_gbyte_s", 0);
      "split_rsp":    test_split();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase

    if (env.model.failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d checks failed", env.model.failures);
    $finish;
  end

endmodule

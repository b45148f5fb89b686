// ============================================================================
// ord_tb_axi.sv      AXI4-Lite master on the south edge
// ============================================================================

`timescale 1ns/1ps

module ord_tb_axi (
  input  logic        s_cclk,
  output logic        s_awvalid,
  input  logic        s_awready,
  output logic [11:0] s_awaddr,
  output logic        s_wvalid,
  input  logic        s_wready,
  output logic [31:0] s_wdata,
  output logic [3:0]  s_wstrb,
  input  logic        s_bvalid,
  output logic        s_bready,
  input  logic [1:0]  s_bresp,
  output logic        s_arvalid,
  input  logic        s_arready,
  output logic [11:0] s_araddr,
  input  logic        s_rvalid,
  output logic        s_rready,
  input  logic [31:0] s_rdata,
  input  logic [1:0]  s_rresp
);

  import ord_tb_pkg::*;

  localparam int TIMEOUT = 4000;

  // Low phase of s_cclk is one lclk period; sample 50 ps before the rise
  realtime sample_delay;
  realtime b_seen_time;
  realtime r_seen_time;
  bit      write_active;
  bit      read_active;
  realtime write_idle_since;
  realtime read_idle_since;

  initial begin
    sample_delay = 0.95;
    b_seen_time  = 0;
    r_seen_time  = 0;
    write_active = 0;
    read_active  = 0;
    write_idle_since = 0;
    read_idle_since  = 0;
    s_awvalid    = 0;
    s_awaddr     = '0;
    s_wvalid     = 0;
    s_wdata      = '0;
    s_wstrb      = '0;
    s_bready     = 0;
    s_arvalid    = 0;
    s_araddr     = '0;
    s_rready     = 0;
  end

  // order 0: AW and W together, 1: AW first, 2: W first
  task automatic write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                       input int order, output logic [1:0] response);
    int cycle;
    int aw_at;
    int w_at;
    int b_at;
    bit aw_done;
    bit w_done;
    write_active = 1;
    aw_at    = order == 2 ? env.random.range(1, 3) : 0;
    w_at     = order == 1 ? env.random.range(1, 3) : 0;
    b_at     = env.random.range(0, 2);
    aw_done  = 0;
    w_done   = 0;
    response = 2'bxx;
    cycle    = 0;
    while (!(aw_done && w_done)) begin
      @(negedge s_cclk);
      s_awvalid = !aw_done && cycle >= aw_at;
      s_awaddr  = address;
      s_wvalid  = !w_done && cycle >= w_at;
      s_wdata   = data;
      s_wstrb   = strobe;
      s_bready  = 0;
      #(sample_delay);
      if (s_bvalid)
        env.model.fail($sformatf("s_bvalid before both AW and W of the write to %h", address));
      if (s_awvalid && s_awready)
        aw_done = 1;
      if (s_wvalid && s_wready)
        w_done = 1;
      cycle++;
      if (cycle > TIMEOUT) begin
        env.model.fail($sformatf("AXI write to %h not accepted", address));
        s_awvalid = 0;
        s_wvalid  = 0;
        write_active = 0;
        write_idle_since = $realtime;
        return;
      end
    end
    // The write is performed as s_bvalid rises, at most 2 cclk cycles after AW and W
    cycle = 0;
    b_seen_time = 0;
    forever begin
      @(negedge s_cclk);
      s_awvalid = 0;
      s_wvalid  = 0;
      s_awaddr  = env.random.next();
      s_wdata   = env.random.next();
      s_bready  = cycle >= b_at;
      #(sample_delay);
      if (s_bvalid && b_seen_time == 0) begin
        b_seen_time = $realtime;
        if (cycle > 2)
          env.model.fail($sformatf("s_bvalid rose %0d cclk cycles after the write to %h was taken", cycle, address));
      end
      if (s_bvalid && s_bready) begin
        response = s_bresp;
        break;
      end
      cycle++;
      if (cycle > TIMEOUT) begin
        env.model.fail($sformatf("AXI write to %h got no response", address));
        break;
      end
    end
    @(negedge s_cclk);
    s_bready = 0;
    write_active = 0;
    write_idle_since = $realtime;
  endtask

  // A second write offered while the first waits hold cclk cycles for its
  // B handshake. Neither its AW nor its W may be taken before that handshake.
  task automatic write_behind(input logic [11:0] first_address, input logic [31:0] first_data,
                              input logic [11:0] second_address, input logic [31:0] second_data, input int hold,
                              output logic [1:0] first_response, output logic [1:0] second_response);
    int cycle;
    int b_wait;
    bit aw_done;
    bit w_done;
    bit b_done;
    write_active    = 1;
    first_response  = 2'bxx;
    second_response = 2'bxx;

    // first write, AW and W together
    aw_done = 0;
    w_done  = 0;
    cycle   = 0;
    while (!(aw_done && w_done)) begin
      @(negedge s_cclk);
      s_awvalid = !aw_done;
      s_awaddr  = first_address;
      s_wvalid  = !w_done;
      s_wdata   = first_data;
      s_wstrb   = 4'hF;
      s_bready  = 0;
      #(sample_delay);
      if (s_awvalid && s_awready)
        aw_done = 1;
      if (s_wvalid && s_wready)
        w_done = 1;
      cycle++;
      if (cycle > TIMEOUT) begin
        env.model.fail($sformatf("AXI write to %h not accepted", first_address));
        break;
      end
    end

    // second write offered at once, B of the first held back
    aw_done = 0;
    w_done  = 0;
    b_done  = 0;
    b_wait  = 0;
    cycle   = 0;
    while (!(aw_done && w_done && b_done)) begin
      @(negedge s_cclk);
      s_awvalid = !aw_done;
      s_awaddr  = second_address;
      s_wvalid  = !w_done;
      s_wdata   = second_data;
      s_wstrb   = 4'hF;
      s_bready  = !b_done && s_bvalid && b_wait >= hold;
      #(sample_delay);
      if (!b_done && s_awvalid && s_awready && !(s_bvalid && s_bready))
        env.model.fail($sformatf("AW of the write to %h taken before the B handshake of the write to %h",
                                 second_address, first_address));
      if (!b_done && s_wvalid && s_wready && !(s_bvalid && s_bready))
        env.model.fail($sformatf("W of the write to %h taken before the B handshake of the write to %h",
                                 second_address, first_address));
      if (s_awvalid && s_awready)
        aw_done = 1;
      if (s_wvalid && s_wready)
        w_done = 1;
      if (!b_done && s_bvalid) begin
        if (s_bready) begin
          first_response = s_bresp;
          b_done = 1;
        end else begin
          b_wait++;
        end
      end
      cycle++;
      if (cycle > TIMEOUT) begin
        env.model.fail($sformatf("AXI write to %h behind the write to %h not completed", second_address,
                                 first_address));
        break;
      end
    end

    // B of the second write
    cycle = 0;
    forever begin
      @(negedge s_cclk);
      s_awvalid = 0;
      s_wvalid  = 0;
      s_bready  = 1;
      #(sample_delay);
      if (s_bvalid) begin
        second_response = s_bresp;
        break;
      end
      cycle++;
      if (cycle > TIMEOUT) begin
        env.model.fail($sformatf("AXI write to %h got no response", second_address));
        break;
      end
    end
    @(negedge s_cclk);
    s_bready = 0;
    write_active = 0;
    write_idle_since = $realtime;
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    int cycle;
    int r_at;
    read_active = 1;
    r_at     = env.random.range(0, 2);
    data     = 'x;
    response = 2'bxx;
    cycle    = 0;
    forever begin
      @(negedge s_cclk);
      s_arvalid = 1;
      s_araddr  = address;
      s_rready  = 0;
      #(sample_delay);
      if (s_rvalid)
        env.model.fail($sformatf("s_rvalid before the read of %h was accepted", address));
      if (s_arready)
        break;
      cycle++;
      if (cycle > TIMEOUT) begin
        env.model.fail($sformatf("AXI read of %h not accepted", address));
        s_arvalid = 0;
        read_active = 0;
        read_idle_since = $realtime;
        return;
      end
    end
    cycle = 0;
    r_seen_time = 0;
    forever begin
      @(negedge s_cclk);
      s_arvalid = 0;
      s_araddr  = env.random.next();
      s_rready  = cycle >= r_at;
      #(sample_delay);
      if (s_rvalid && r_seen_time == 0) begin
        r_seen_time = $realtime;
        if (cycle > 2)
          env.model.fail($sformatf("s_rvalid rose %0d cclk cycles after the read of %h was taken", cycle, address));
      end
      if (s_rvalid && s_rready) begin
        data     = s_rdata;
        response = s_rresp;
        break;
      end
      cycle++;
      if (cycle > TIMEOUT) begin
        env.model.fail($sformatf("AXI read of %h got no data", address));
        break;
      end
    end
    @(negedge s_cclk);
    s_rready = 0;
    read_active = 0;
    read_idle_since = $realtime;
  endtask

endmodule

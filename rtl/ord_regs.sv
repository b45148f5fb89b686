// -----------------------------------------------------------------------------
// ord_regs.sv : AXI4-Lite registers, event counters and error status
// -----------------------------------------------------------------------------
module ord_regs #(
  parameter int SLOTS = 128
) (
  input  logic        cclk,
  input  logic        cclk_reset,
  input  logic        cclk_hold,
  input  logic        lclk,
  input  logic        lclk_reset,
  input  logic        lclk_por_reset,
  input  logic        scan_en,

  input  logic        s_awvalid,
  output logic        s_awready,
  // Registers are selected by the word address
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0] s_awaddr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        s_wvalid,
  output logic        s_wready,
  // No register field lies above bit 11
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0] s_wdata,
  input  logic [3:0]  s_wstrb,
  // verilator lint_on UNUSEDSIGNAL
  output logic        s_bvalid,
  input  logic        s_bready,
  output logic [1:0]  s_bresp,
  input  logic        s_arvalid,
  output logic        s_arready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0] s_araddr,
  // verilator lint_on UNUSEDSIGNAL
  output logic        s_rvalid,
  input  logic        s_rready,
  output logic [31:0] s_rdata,
  output logic [1:0]  s_rresp,
  output logic        s_irq,

  output logic        cache_en,
  output logic        io_en,
  output logic [3:0]  epoch_limit,

  input  logic        datapath_up,
  input  logic [7:0]  slots_busy,
  input  logic [6:0]  events,
  input  logic [4:0]  lclk_errors,
  input  logic [6:0]  fclk_errors
);

  localparam logic [1:0]  OKAY   = 2'b00;
  localparam logic [1:0]  SLVERR = 2'b10;
  localparam logic [31:0] ID     = 32'h4C4F_0000 + 32'(SLOTS);

  localparam logic [9:0] ADDR_ID          = 10'h000;
  localparam logic [9:0] ADDR_CTRL        = 10'h001;
  localparam logic [9:0] ADDR_EPOCH_LIMIT = 10'h002;
  localparam logic [9:0] ADDR_STATUS      = 10'h003;
  localparam logic [9:0] ADDR_ERR_STATUS  = 10'h004;
  localparam logic [9:0] ADDR_IRQ_ENABLE  = 10'h005;
  localparam logic [9:0] ADDR_ERR_FIRST   = 10'h006;
  localparam logic [9:0] ADDR_CNT_FIRST   = 10'h008;
  localparam logic [9:0] ADDR_CNT_LAST    = 10'h00E;

  // ---------------------------------------------------------------------------
  // Event counters (lclk)
  // ---------------------------------------------------------------------------
  logic        counter_clk;
  logic [31:0] counter [7];

  ord_clock_gate u_counter_gate (
    .clk         (lclk),
    .enable      (lclk_reset | (events != 7'd0)),
    .test_enable (scan_en),
    .gated_clk   (counter_clk)
  );

  always_ff @(posedge counter_clk) begin
    for (int i = 0; i < 7; i++) begin
      if (lclk_reset) begin
        counter[i] <= '0;
      end else if (events[i]) begin
        counter[i] <= counter[i] + 32'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // lclk error bits
  // ---------------------------------------------------------------------------
  // Sticky on lclk until the cclk side has taken them. cclk is lclk divided
  // by two, so the clear mask is seen on two lclk edges and a bit set on the
  // second of them has already been taken at the cclk edge that ends the mask.
  // Only power-on reset clears the bits. A datapath reset would drop an event
  // that cclk has not taken yet, and a cclk reset one that waits for its end.
  logic [4:0] lclk_sticky;
  logic [4:0] lclk_taken;

  always_ff @(posedge lclk) begin
    if (lclk_por_reset) begin
      lclk_sticky <= '0;
    end else begin
      lclk_sticky <= (lclk_sticky & ~lclk_taken) | lclk_errors;
    end
  end

  always_ff @(posedge cclk) begin
    if (cclk_reset) begin
      lclk_taken <= '0;
    end else begin
      lclk_taken <= lclk_sticky;
    end
  end

  // ---------------------------------------------------------------------------
  // fclk error bits
  // ---------------------------------------------------------------------------
  // The handshake's word is taken into one cclk flop a bit, and only these
  // flops are read, so ERR_STATUS and ERR_FIRST see each word in one cycle.
  logic [6:0] fclk_taken;

  always_ff @(posedge cclk) begin
    if (cclk_reset) begin
      fclk_taken <= '0;
    end else begin
      fclk_taken <= fclk_errors;
    end
  end

  // ---------------------------------------------------------------------------
  // Write channel
  // ---------------------------------------------------------------------------
  // Handshake flops and readies are cleared from cclk_hold, the lclk flop
  // that cclk_reset is taken from, so the port is low from the first cclk
  // edge of a reset. In power-on reset that edge comes before cclk stops.
  logic        aw_held;
  logic        aw_held_next;
  logic [9:0]  aw_word;
  logic        w_held;
  logic        w_held_next;
  logic [11:0] w_data;
  logic [1:0]  w_strb;
  logic        write_done;
  logic        write_done_next;
  logic        write_fire;
  logic        write_mapped;
  logic [9:0]  write_word;
  logic [11:0] write_bits;

  assign s_bvalid   = write_done;
  assign write_fire = aw_held & w_held;
  assign write_word = aw_word;

  always_comb begin
    write_bits[7:0]  = {8{w_strb[0]}} & w_data[7:0];
    write_bits[11:8] = {4{w_strb[1]}} & w_data[11:8];
  end

  always_comb begin
    write_mapped = (write_word <= ADDR_ERR_FIRST)
                 | ((write_word >= ADDR_CNT_FIRST) & (write_word <= ADDR_CNT_LAST));
  end

  always_comb begin
    aw_held_next    = aw_held;
    w_held_next     = w_held;
    write_done_next = write_done;
    if (s_awvalid && s_awready) begin
      aw_held_next = 1'b1;
    end
    if (s_wvalid && s_wready) begin
      w_held_next = 1'b1;
    end
    if (write_fire) begin
      aw_held_next    = 1'b0;
      w_held_next     = 1'b0;
      write_done_next = 1'b1;
    end else if (s_bvalid && s_bready) begin
      write_done_next = 1'b0;
    end
    if (cclk_hold) begin
      aw_held_next    = 1'b0;
      w_held_next     = 1'b0;
      write_done_next = 1'b0;
    end
  end

  always_ff @(posedge cclk) begin
    aw_held    <= aw_held_next;
    w_held     <= w_held_next;
    write_done <= write_done_next;
    s_awready  <= ~cclk_hold & ~aw_held_next & ~write_done_next;
    s_wready   <= ~cclk_hold & ~w_held_next & ~write_done_next;
  end

  always_ff @(posedge cclk) begin
    if (cclk_reset) begin
      aw_word <= '0;
      w_data  <= '0;
      w_strb  <= '0;
      s_bresp <= OKAY;
    end else begin
      if (s_awvalid && s_awready) begin
        aw_word <= s_awaddr[11:2];
      end
      if (s_wvalid && s_wready) begin
        w_data <= s_wdata[11:0];
        w_strb <= s_wstrb[1:0];
      end
      if (write_fire) begin
        s_bresp <= write_mapped ? OKAY : SLVERR;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Control registers
  // ---------------------------------------------------------------------------
  logic       config_clk;
  logic       config_write;
  logic [3:0] limit_written;
  logic [11:0] irq_enable;

  assign config_write  = write_fire;
  assign limit_written = (write_bits[3:0] == 4'd0) ? 4'd1 : write_bits[3:0];

  ord_clock_gate u_config_gate (
    .clk         (cclk),
    .enable      (cclk_reset | config_write),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (cclk_reset) begin
      cache_en    <= 1'b1;
      io_en       <= 1'b1;
      epoch_limit <= 4'hF;
      irq_enable  <= '0;
    end else begin
      if ((write_word == ADDR_CTRL) && w_strb[0]) begin
        cache_en <= w_data[0];
        io_en    <= w_data[1];
      end
      if ((write_word == ADDR_EPOCH_LIMIT) && w_strb[0]) begin
        epoch_limit <= limit_written;
      end
      if ((write_word == ADDR_IRQ_ENABLE) && w_strb[0]) begin
        irq_enable[7:0] <= w_data[7:0];
      end
      if ((write_word == ADDR_IRQ_ENABLE) && w_strb[1]) begin
        irq_enable[11:8] <= w_data[11:8];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Error status and interrupt
  // ---------------------------------------------------------------------------
  logic [11:0] err_status;
  logic [11:0] err_clear;

  assign err_clear = (config_write && (write_word == ADDR_ERR_STATUS)) ? write_bits : 12'd0;

  // A bit set in the same cycle as its clear stays set
  always_ff @(posedge cclk) begin
    if (cclk_reset) begin
      err_status <= '0;
    end else begin
      err_status <= (err_status & ~err_clear) | {lclk_sticky, fclk_taken};
    end
  end

  always_ff @(posedge cclk) begin
    if (cclk_hold) begin
      s_irq <= 1'b0;
    end else begin
      s_irq <= |(err_status & irq_enable);
    end
  end

  // ---------------------------------------------------------------------------
  // First error pointer
  // ---------------------------------------------------------------------------
  // A bit set again in the cycle of its clearing write counts as newly set,
  // because the set-wins rule keeps it at 1.
  logic [11:0] err_set;
  logic [11:0] err_new;
  logic [3:0]  new_index;
  logic        first_held;
  logic [3:0]  first_index;
  logic        first_named_clear;
  logic        first_named_set;
  logic        first_drop;

  assign err_set = {lclk_sticky, fclk_taken};
  assign err_new = err_set & (~err_status | err_clear);

  always_comb begin
    new_index = '0;
    for (int i = 11; i >= 0; i--) begin
      if (err_new[i]) begin
        new_index = 4'(i);
      end
    end
  end

  always_comb begin
    first_named_clear = 1'b0;
    first_named_set   = 1'b0;
    for (int i = 0; i < 12; i++) begin
      if (first_index == 4'(i)) begin
        first_named_clear = err_clear[i];
        first_named_set   = err_set[i];
      end
    end
  end

  assign first_drop = first_held & first_named_clear & ~first_named_set;

  always_ff @(posedge cclk) begin
    if (cclk_reset) begin
      first_held  <= 1'b0;
      first_index <= '0;
    end else if ((!first_held || first_drop) && (err_new != 12'd0)) begin
      first_held  <= 1'b1;
      first_index <= new_index;
    end else if (first_drop) begin
      first_held  <= 1'b0;
      first_index <= '0;
    end
  end

  // ---------------------------------------------------------------------------
  // Read channel
  // ---------------------------------------------------------------------------
  logic [9:0]  read_word;
  logic [31:0] read_value;
  logic        read_mapped;
  logic        read_done;
  logic        read_done_next;

  assign s_rvalid  = read_done;
  assign read_word = s_araddr[11:2];

  always_comb begin
    read_value  = '0;
    read_mapped = 1'b1;
    case (read_word)
      ADDR_ID:          read_value = ID;
      ADDR_CTRL:        read_value = {30'd0, io_en, cache_en};
      ADDR_EPOCH_LIMIT: read_value = {28'd0, epoch_limit};
      ADDR_STATUS:      read_value = {16'd0, slots_busy, 7'd0, datapath_up};
      ADDR_ERR_STATUS:  read_value = {20'd0, err_status};
      ADDR_IRQ_ENABLE:  read_value = {20'd0, irq_enable};
      ADDR_ERR_FIRST:   read_value = {27'd0, first_held, first_index};
      10'h008:          read_value = counter[0];
      10'h009:          read_value = counter[1];
      10'h00A:          read_value = counter[2];
      10'h00B:          read_value = counter[3];
      10'h00C:          read_value = counter[4];
      10'h00D:          read_value = counter[5];
      10'h00E:          read_value = counter[6];
      default:          read_mapped = 1'b0;
    endcase
    if (!read_mapped) begin
      read_value = '0;
    end
  end

  always_comb begin
    read_done_next = read_done;
    if (s_arvalid && s_arready) begin
      read_done_next = 1'b1;
    end else if (s_rvalid && s_rready) begin
      read_done_next = 1'b0;
    end
    if (cclk_hold) begin
      read_done_next = 1'b0;
    end
  end

  always_ff @(posedge cclk) begin
    read_done <= read_done_next;
    s_arready <= ~cclk_hold & ~read_done_next;
  end

  always_ff @(posedge cclk) begin
    if (cclk_reset) begin
      s_rdata <= '0;
      s_rresp <= OKAY;
    end else if (s_arvalid && s_arready) begin
      s_rdata <= read_value;
      s_rresp <= read_mapped ? OKAY : SLVERR;
    end
  end

endmodule

--- a/tb/lifford_ord_tb.sv
+++ b/tb/lifford_ord_tb.sv
@@ -1910,8 +1910,8 @@
 
     // Unmapped addresses
     begin
-      logic [11:0] unmapped [6];
-      unmapped = '{12'h018, 12'h01C, 12'h03C, 12'h040, 12'h800, 12'hFFC};
+      logic [11:0] unmapped [5];
+      unmapped = '{12'h01C, 12'h03C, 12'h040, 12'h800, 12'hFFC};
       foreach (unmapped[i]) begin
         reg_read(unmapped[i], data, 2'b10);
         if (data != 0)
@@ -2231,6 +2231,525 @@
     check_errors("split responses");
   endtask
 
+  // ------------------------------------------------------------------ err_first
+
+  // Bits 7, 8 and 11 come from a response or e_rdone beat to an idle slot,
+  // so the datapath must hold no request
+  task automatic start_error(int error_bit);
+    west_beat_t beat;
+    case (error_bit)
+      ERR_WRITE_NO_DATA: begin
+        beat = request_beat(random_opcode(KIND_W));
+        beat.data_valid = 0;
+        send(beat);
+      end
+      ERR_DATA_NO_WRITE: begin
+        beat = idle_beat();
+        beat.data_valid = 1;
+        beat.data       = env.random.line();
+        send(beat);
+      end
+      ERR_REQ_OPCODE:      send(request_beat(5'b11111));
+      ERR_FLAG_NOT_POSTED: send(tlp_beat(TLP_NP, 1));
+      ERR_RSP_OPCODE:      u_link.inject_response(0, 4'b0000, 12'(env.random.next()));
+      ERR_RSP_STALE:       u_link.inject_response(0, RSP_GO, 12'(env.random.next()));
+      ERR_RDONE:           u_link.inject_rdone(0, 12'(env.random.next()));
+      default:             fail($sformatf("bench: no way to raise error bit %0d", error_bit));
+    endcase
+  endtask
+
+  // Both edges idle, then 20 cclk cycles, more than the 16 allowed for a bit to set
+  task automatic settle_errors();
+    int waited;
+    waited = 0;
+    while (!(u_fabric.idle() && u_link.idle()) && waited < 2000) begin
+      @(negedge lclk);
+      waited++;
+    end
+    if (waited >= 2000)
+      fail("error beats not sent within 2000 lclk cycles");
+    lclk_wait(40);
+  endtask
+
+  task automatic raise_error(int error_bit);
+    start_error(error_bit);
+    settle_errors();
+  endtask
+
+  function automatic logic [31:0] pointer(bit held, int index);
+    return {27'd0, held, 4'(index)};
+  endfunction
+
+  function automatic logic [31:0] bits(int first, int second = -1, int third = -1, int fourth = -1);
+    logic [31:0] value;
+    value = 32'h1 << first;
+    if (second >= 0)
+      value |= 32'h1 << second;
+    if (third >= 0)
+      value |= 32'h1 << third;
+    if (fourth >= 0)
+      value |= 32'h1 << fourth;
+    return value;
+  endfunction
+
+  task automatic expect_first(logic [31:0] first, logic [31:0] status, string label);
+    logic [31:0] data;
+    reg_read(REG_ERR_FIRST, data);
+    if (data !== first)
+      fail($sformatf("%s: ERR_FIRST reads %h, expected %h", label, data, first));
+    reg_read(REG_ERR_STATUS, data);
+    if (data !== status)
+      fail($sformatf("%s: ERR_STATUS reads %h, expected %h", label, data, status));
+  endtask
+
+  task automatic clear_all_errors();
+    reg_write(REG_ERR_STATUS, ERR_MASK);
+    env.model.errors_expected = '0;
+    env.model.errors_possible = '0;
+  endtask
+
+  // Two events less than 16 cclk cycles apart, either of which may be recorded
+  task automatic close_pair(int fclk_bit, int lclk_bit, int offset, ref int recorded [2]);
+    logic [31:0] data;
+    clear_all_errors();
+    if (offset < 0) begin
+      start_error(lclk_bit);
+      lclk_wait(-offset);
+      start_error(fclk_bit);
+    end else begin
+      start_error(fclk_bit);
+      lclk_wait(offset);
+      start_error(lclk_bit);
+    end
+    settle_errors();
+    reg_read(REG_ERR_FIRST, data);
+    if (data === pointer(1, fclk_bit))
+      recorded[0]++;
+    else if (data === pointer(1, lclk_bit))
+      recorded[1]++;
+    else
+      fail($sformatf("bits %0d and %0d %0d lclk cycles apart: ERR_FIRST reads %h, expected %h or %h", fclk_bit,
+                     lclk_bit, offset, data, pointer(1, fclk_bit), pointer(1, lclk_bit)));
+    reg_expect(REG_ERR_STATUS, bits(fclk_bit, lclk_bit));
+  endtask
+
+  // A clearing write of ERR_STATUS and a reserved-opcode response. offset is
+  // the handshake edge less the edge at which the write is performed, in
+  // lclk cycles.
+  task automatic clear_meets_event(logic [31:0] clear, int delay, int write_wait, int window, output int offset,
+                                   output bit dip);
+    realtime handshake_at;
+    handshake_at = 0;
+    dip          = 0;
+    @(negedge s_cclk);
+    if (s_irq !== 1'b1)
+      fail("s_irq low before a clearing write, with an enabled bit set");
+    fork
+      begin
+        repeat (write_wait)
+          @(negedge s_cclk);
+        reg_write(REG_ERR_STATUS, clear);
+      end
+      begin
+        lclk_wait(delay);
+        inject_reserved_response(handshake_at);
+      end
+      repeat (window) begin
+        @(negedge lclk);
+        if (s_irq !== 1'b1)
+          dip = 1;
+      end
+    join
+    offset = int'($floor((handshake_at - write_performed_at()) / lclk_period + 0.5));
+  endtask
+
+  // Injected just after a falling lclk edge, which the link has already
+  // driven, so the response is presented at the next one whatever the order
+  // of the processes
+  task automatic inject_reserved_response(output realtime handshake_at);
+    int waited;
+    #(0.1);
+    u_link.inject_response(0, 4'b0000, 12'(env.random.next()));
+    handshake_at = 0;
+    waited       = 0;
+    while (handshake_at == 0 && waited < 100) begin
+      @(negedge lclk);
+      #(lclk_period / 2.0 - 0.05);
+      if (e_rsp_valid && e_rsp_ready)
+        handshake_at = $realtime + 0.05;
+      waited++;
+    end
+    if (handshake_at == 0)
+      fail("reserved-opcode response not taken within 100 lclk cycles");
+  endtask
+
+  // AR offered from the first s_cclk falling edge after the release
+  task automatic first_read_after_reset(logic [31:0] expected, bit slave_reset, string label);
+    logic [31:0] data;
+    if (slave_reset)
+      fork
+        begin
+          @(negedge s_cclk);
+          if (s_arready === 1'b1)
+            fail($sformatf("%s: bench offered the first read after s_arready rose", label));
+        end
+      join_none
+    reg_read(REG_ERR_FIRST, data);
+    if (data !== expected)
+      fail($sformatf("%s: ERR_FIRST reads %h in the first read after the release, expected %h", label, data,
+                     expected));
+  endtask
+
+  // Bit 7 and the named bit set in that order, then one write clears both
+  // while bit 7 is set again. s_irq watches the two, so it stays high only
+  // if bit 7 is set again in the write's cycle, falls and rises for a later
+  // event, and stays low for an earlier one.
+  task automatic sweep_cleared_event(int named_bit, int first_delay, int window, ref int cycle_offsets [$]);
+    logic [31:0] clear;
+    logic [31:0] status;
+    logic [31:0] first;
+    string       label;
+    string       offsets;
+    int          offset;
+    bit          dip;
+    int          state;
+    int          last_state;
+    int          before_seen;
+    int          after_seen;
+    clear       = bits(ERR_RSP_OPCODE, named_bit);
+    label       = named_bit == ERR_RSP_OPCODE ? string'("named bit 7") : $sformatf("bits 7 and %0d", named_bit);
+    before_seen = 0;
+    after_seen  = 0;
+    last_state  = 0;
+    cycle_offsets.delete();
+    reg_write(REG_IRQ_ENABLE, clear);
+    for (int delay = first_delay; delay < first_delay + 12; delay++) begin
+      clear_all_errors();
+      raise_error(named_bit);
+      if (named_bit != ERR_RSP_OPCODE)
+        raise_error(ERR_RSP_OPCODE);
+      raise_error(ERR_DATA_NO_WRITE);
+      expect_first(pointer(1, named_bit), clear | bits(ERR_DATA_NO_WRITE), {label, " set"});
+      clear_meets_event(clear, delay, 8, window, offset, dip);
+      settle_errors();
+      reg_read(REG_ERR_STATUS, status);
+      reg_read(REG_ERR_FIRST, first);
+      if (!dip && status[ERR_RSP_OPCODE]) begin
+        state = 1;
+        cycle_offsets.push_back(offset);
+        if (first !== pointer(1, ERR_RSP_OPCODE))
+          fail($sformatf("%s cleared as bit 7 is set in the write's cycle (offset %0d): ERR_FIRST reads %h, expected %h",
+                         label, offset, first, pointer(1, ERR_RSP_OPCODE)));
+      end else if (dip && status[ERR_RSP_OPCODE]) begin
+        state = 2;
+        after_seen++;
+        if (first !== pointer(1, ERR_RSP_OPCODE))
+          fail($sformatf("%s cleared, bit 7 set after the write (offset %0d): ERR_FIRST reads %h, expected %h", label,
+                         offset, first, pointer(1, ERR_RSP_OPCODE)));
+      end else if (dip) begin
+        state = 0;
+        before_seen++;
+        if (first !== pointer(0, 0))
+          fail($sformatf("%s cleared after the event of bit 7 (offset %0d): ERR_FIRST reads %h, expected %h", label,
+                         offset, first, pointer(0, 0)));
+      end else begin
+        state = 0;
+        fail($sformatf("%s cleared without s_irq falling (offset %0d)", label, offset));
+      end
+      if (status !== (bits(ERR_DATA_NO_WRITE) | (32'(status[ERR_RSP_OPCODE]) << ERR_RSP_OPCODE)))
+        fail($sformatf("%s swept (offset %0d): ERR_STATUS reads %h", label, offset, status));
+      if (state < last_state)
+        fail($sformatf("%s swept: class %0d at offset %0d after class %0d", label, state, offset, last_state));
+      last_state = state;
+    end
+    offsets = "";
+    foreach (cycle_offsets[i])
+      offsets = {offsets, $sformatf(" %0d", cycle_offsets[i])};
+    phase($sformatf("ERR_FIRST: %s swept, %0d trials before the write, %0d in its cycle (offsets%s), %0d after",
+                    label, before_seen, cycle_offsets.size(), offsets, after_seen));
+    if (cycle_offsets.size() == 0 || before_seen == 0 || after_seen == 0)
+      fail($sformatf("%s swept: the sweep did not reach the write's cycle from both sides", label));
+  endtask
+
+  task automatic test_err_first();
+    int          recorded [2];
+    int          offset;
+    bit          dip;
+    realtime     irq_seen;
+    int          window;
+    int          occurred;
+    realtime     handshake_at;
+    realtime     start;
+    int          write_cycles;
+    int          handshake_cycles;
+    int          latency;
+    int          first_delay;
+    int          cycle_offsets [$];
+    int          other_offsets [$];
+    int          before_seen;
+    int          after_seen;
+    logic [31:0] status;
+    logic [31:0] first;
+    watchdog_ns = $realtime + 16000.0;
+    env.settings.round_trip   = 20;
+    env.settings.rdone_offset = 2;
+
+    // Reset value, and one error from each side
+    expect_first(pointer(0, 0), 32'h0, "after power-on");
+    raise_error(ERR_RSP_STALE);
+    expect_first(pointer(1, ERR_RSP_STALE), bits(ERR_RSP_STALE), "one lclk error");
+    clear_all_errors();
+    expect_first(pointer(0, 0), 32'h0, "one lclk error cleared");
+    raise_error(ERR_DATA_NO_WRITE);
+    expect_first(pointer(1, ERR_DATA_NO_WRITE), bits(ERR_DATA_NO_WRITE), "one fclk error");
+    clear_all_errors();
+
+    // Two errors 20 cclk cycles apart, the earlier recorded though higher
+    raise_error(ERR_RDONE);
+    raise_error(ERR_WRITE_NO_DATA);
+    expect_first(pointer(1, ERR_RDONE), bits(ERR_RDONE, ERR_WRITE_NO_DATA), "lclk error, then fclk error");
+
+    // Errors while a pointer is held
+    raise_error(ERR_RSP_STALE);
+    raise_error(ERR_DATA_NO_WRITE);
+    expect_first(pointer(1, ERR_RDONE), bits(ERR_RDONE, ERR_WRITE_NO_DATA, ERR_RSP_STALE, ERR_DATA_NO_WRITE),
+                 "errors while held");
+
+    // Clearing other bits, and a write of the named bit without its byte strobe
+    reg_write(REG_ERR_STATUS, bits(ERR_WRITE_NO_DATA, ERR_RSP_STALE));
+    expect_first(pointer(1, ERR_RDONE), bits(ERR_RDONE, ERR_DATA_NO_WRITE), "other bits cleared");
+    reg_write(REG_ERR_STATUS, bits(ERR_RDONE), 4'hD);
+    expect_first(pointer(1, ERR_RDONE), bits(ERR_RDONE, ERR_DATA_NO_WRITE), "named bit written without its strobe");
+
+    // Writes to ERR_FIRST are ignored with OKAY
+    for (int order = 0; order < 3; order++) begin
+      reg_write(REG_ERR_FIRST, 32'h0000_0000, 4'hF, order);
+      reg_write(REG_ERR_FIRST | 12'h2, 32'hFFFF_FFEF, 4'hF, order);
+    end
+    reg_expect(REG_ERR_FIRST | 12'h3, pointer(1, ERR_RDONE));
+
+    // The named bit cleared: the pointer drops, a bit still set is not new,
+    // and the next new bit is recorded
+    reg_write(REG_ERR_STATUS, bits(ERR_RDONE));
+    expect_first(pointer(0, 0), bits(ERR_DATA_NO_WRITE), "named bit cleared");
+    reg_write(REG_ERR_FIRST, 32'h0000_001F);
+    reg_expect(REG_ERR_FIRST, pointer(0, 0));
+    raise_error(ERR_DATA_NO_WRITE);
+    expect_first(pointer(0, 0), bits(ERR_DATA_NO_WRITE), "event of a bit already set");
+    raise_error(ERR_RSP_OPCODE);
+    expect_first(pointer(1, ERR_RSP_OPCODE), bits(ERR_DATA_NO_WRITE, ERR_RSP_OPCODE), "new bit after the drop");
+    clear_all_errors();
+    expect_first(pointer(0, 0), 32'h0, "all cleared");
+
+    // Two fclk errors 20 cclk cycles apart
+    raise_error(ERR_REQ_OPCODE);
+    raise_error(ERR_DATA_NO_WRITE);
+    expect_first(pointer(1, ERR_REQ_OPCODE), bits(ERR_REQ_OPCODE, ERR_DATA_NO_WRITE), "two fclk errors");
+
+    // Several bits from one west beat. Its checks are made at one fclk edge
+    // and its bits cross to cclk in one handshake word, so they are newly
+    // set in one cclk cycle.
+    begin
+      west_beat_t beat;
+      clear_all_errors();
+      beat = request_beat(5'b11111);
+      beat.data_valid = 1;
+      beat.data       = env.random.line();
+      send(beat);
+      settle_errors();
+      expect_first(pointer(1, ERR_DATA_NO_WRITE), bits(ERR_DATA_NO_WRITE, ERR_REQ_OPCODE),
+                   "reserved opcode with data in one beat");
+      clear_all_errors();
+      beat = with_request(tlp_beat(TLP_CPL, 1), random_opcode(KIND_W), 0);
+      beat.data_valid = 0;
+      send(beat);
+      settle_errors();
+      expect_first(pointer(1, ERR_WRITE_NO_DATA), bits(ERR_WRITE_NO_DATA, ERR_FLAG_NOT_POSTED),
+                   "write without data and a flag on Cpl in one beat");
+      clear_all_errors();
+      beat = with_request(tlp_beat(TLP_NP, 1), 5'b11111, 0);
+      send(beat);
+      settle_errors();
+      expect_first(pointer(1, ERR_REQ_OPCODE), bits(ERR_REQ_OPCODE, ERR_FLAG_NOT_POSTED),
+                   "reserved opcode and a flag on NP in one beat");
+    end
+
+    // Errors from fclk and lclk less than 16 cclk cycles apart
+    recorded = '{0, 0};
+    for (int offset_cycles = -8; offset_cycles <= 8; offset_cycles += 4)
+      close_pair(ERR_REQ_OPCODE, ERR_RSP_STALE, offset_cycles, recorded);
+    for (int offset_cycles = -8; offset_cycles <= 8; offset_cycles += 4)
+      close_pair(ERR_FLAG_NOT_POSTED, ERR_RDONE, offset_cycles, recorded);
+    phase($sformatf("ERR_FIRST: close pairs recorded the fclk bit %0d times and the lclk bit %0d times",
+                    recorded[0], recorded[1]));
+
+    // ------------------------------------------------------------------
+    // Clearing writes that meet an event
+    // ------------------------------------------------------------------
+
+    // An event in the very cclk cycle of a clearing write cannot be told
+    // from one a cycle later by reading the registers, so a response is
+    // swept in lclk steps across the write and each trial is classed by
+    // s_irq. With bit 7 alone enabled and cleared by the write, s_irq stays
+    // high only if the event sets bit 7 again in the write's cycle. It falls
+    // and rises again for a later event, and stays low for an earlier one.
+    // The sweep is centred on the measured latency to s_irq, and the classes
+    // must follow the order of the trials.
+
+    // latency of the response to s_irq, and of the write
+    clear_all_errors();
+    reg_write(REG_IRQ_ENABLE, bits(ERR_RSP_OPCODE));
+    @(negedge s_cclk);
+    start = $realtime;
+    lclk_wait(4);
+    inject_reserved_response(handshake_at);
+    handshake_cycles = int'($floor((handshake_at - start) / lclk_period + 0.5)) - 4;
+    irq_seen = 0;
+    repeat (80) begin
+      @(negedge lclk);
+      if (s_irq === 1'b1 && irq_seen == 0)
+        irq_seen = $realtime;
+    end
+    if (irq_seen == 0) begin
+      fail("s_irq did not rise after a reserved-opcode response with bit 7 enabled");
+      irq_seen = handshake_at + 20.5;
+    end
+    latency = int'($floor((irq_seen - 0.5 - handshake_at) / lclk_period + 0.5));
+    @(negedge s_cclk);
+    start = $realtime;
+    reg_write(REG_ERR_STATUS, 32'h0);
+    write_cycles = int'($floor((write_performed_at() - start) / lclk_period + 0.5));
+    phase($sformatf("ERR_FIRST: response taken %0d lclk cycles after its injection, s_irq %0d after that, write performed %0d after its start",
+                    handshake_cycles, latency, write_cycles));
+
+    // The write waits 8 cclk cycles, and the first trial takes the response
+    // 3 lclk cycles before the one whose s_irq would rise at the write
+    first_delay = 16 + write_cycles - handshake_cycles - latency - 3;
+    window      = 16 + write_cycles + 16;
+    if (first_delay < 0)
+      fail($sformatf("bench: s_irq latency of %0d lclk cycles too long for the sweep", latency));
+
+    // Named bit set again in the cycle of the write: the pointer stays
+    sweep_cleared_event(ERR_RSP_OPCODE, first_delay, window, cycle_offsets);
+
+    // Named bit and bit 7 cleared together as bit 7 is set again: bit 7 is
+    // newly set and recorded
+    sweep_cleared_event(ERR_RDONE, first_delay, window, other_offsets);
+
+    // Another bit newly set in the cycle of the write that drops the
+    // pointer. The response takes the same path, so the offsets found above
+    // mark the write's cycle. With bits 7 and 11 enabled, s_irq must fall
+    // only for the later offsets.
+    reg_write(REG_IRQ_ENABLE, bits(ERR_RSP_OPCODE, ERR_RDONE));
+    before_seen = 0;
+    after_seen  = 0;
+    occurred    = 0;
+    for (int delay = first_delay; delay < first_delay + 12; delay++) begin
+      bit in_cycle;
+      clear_all_errors();
+      raise_error(ERR_RDONE);
+      raise_error(ERR_DATA_NO_WRITE);
+      expect_first(pointer(1, ERR_RDONE), bits(ERR_RDONE, ERR_DATA_NO_WRITE), "bit 11 named");
+      clear_meets_event(bits(ERR_RDONE), delay, 8, window, offset, dip);
+      settle_errors();
+      reg_read(REG_ERR_STATUS, status);
+      reg_read(REG_ERR_FIRST, first);
+      in_cycle = 0;
+      foreach (cycle_offsets[i])
+        if (cycle_offsets[i] == offset)
+          in_cycle = 1;
+      if (status !== bits(ERR_DATA_NO_WRITE, ERR_RSP_OPCODE))
+        fail($sformatf("another bit at the drop (offset %0d): ERR_STATUS reads %h, expected %h", offset, status,
+                       bits(ERR_DATA_NO_WRITE, ERR_RSP_OPCODE)));
+      if (in_cycle) begin
+        occurred++;
+        if (dip)
+          fail($sformatf("another bit at the drop (offset %0d): s_irq fell though bit 7 was set in the write's cycle",
+                         offset));
+        if (first !== pointer(1, ERR_RSP_OPCODE))
+          fail($sformatf("bit 7 newly set in the cycle of the write that drops bit 11 (offset %0d): ERR_FIRST reads %h, expected %h",
+                         offset, first, pointer(1, ERR_RSP_OPCODE)));
+      end else if (cycle_offsets.size() > 0 && offset > cycle_offsets[$]) begin
+        after_seen++;
+        if (!dip)
+          fail($sformatf("another bit at the drop (offset %0d): s_irq stayed high though bit 7 came after the write",
+                         offset));
+        if (first !== pointer(1, ERR_RSP_OPCODE))
+          fail($sformatf("bit 7 newly set after the write that drops bit 11 (offset %0d): ERR_FIRST reads %h, expected %h",
+                         offset, first, pointer(1, ERR_RSP_OPCODE)));
+      end else begin
+        before_seen++;
+        if (dip)
+          fail($sformatf("another bit at the drop (offset %0d): s_irq fell though bit 7 came before the write",
+                         offset));
+        if (first !== pointer(0, 0))
+          fail($sformatf("bit 7 set while bit 11 was named, then bit 11 cleared (offset %0d): ERR_FIRST reads %h, expected %h",
+                         offset, first, pointer(0, 0)));
+      end
+    end
+    phase($sformatf("ERR_FIRST: another bit swept, %0d trials before the write, %0d in its cycle, %0d after",
+                    before_seen, occurred, after_seen));
+    if (occurred == 0 || before_seen == 0 || after_seen == 0)
+      fail("another bit swept: the sweep did not reach the write's cycle from both sides");
+    reg_write(REG_IRQ_ENABLE, 32'h0);
+    clear_all_errors();
+    drain("ERR_FIRST sweeps");
+
+    // ------------------------------------------------------------------
+    // Resets
+    // ------------------------------------------------------------------
+
+    // A datapath reset alone keeps the pointer, read in the reset and in the
+    // first cclk cycle after the release
+    for (int which = 0; which < 2; which++) begin
+      string label;
+      label = which == 0 ? string'("fclk reset") : string'("lclk reset");
+      clear_all_errors();
+      raise_error(ERR_RSP_STALE);
+      raise_error(ERR_REQ_OPCODE);
+      fork
+        apply_reset(which == 0, which == 1, 0, 0);
+        begin
+          #(2.0);
+          reg_expect(REG_ERR_FIRST, pointer(1, ERR_RSP_STALE));
+        end
+      join
+      first_read_after_reset(pointer(1, ERR_RSP_STALE), 0, label);
+      wait_datapath_up(label);
+      expect_first(pointer(1, ERR_RSP_STALE), bits(ERR_RSP_STALE, ERR_REQ_OPCODE), {label, ", after w_up"});
+      raise_error(ERR_DATA_NO_WRITE);
+      expect_first(pointer(1, ERR_RSP_STALE), bits(ERR_RSP_STALE, ERR_REQ_OPCODE, ERR_DATA_NO_WRITE),
+                   {label, ", error after the reset"});
+    end
+
+    // A cclk reset and a power-on reset clear it, from the first read on
+    for (int which = 0; which < 2; which++) begin
+      string label;
+      bit    power;
+      power = which == 1;
+      label = power ? string'("power-on reset") : string'("cclk reset");
+      clear_all_errors();
+      raise_error(ERR_RDONE);
+      raise_error(ERR_REQ_OPCODE);
+      expect_first(pointer(1, ERR_RDONE), bits(ERR_RDONE, ERR_REQ_OPCODE), {label, ", before"});
+      apply_reset(power, power, 1, power);
+      fork
+        wait_control_up();
+        first_read_after_reset(pointer(0, 0), 1, label);
+        if (power)
+          wait_datapath_up(label);
+      join
+      expect_first(pointer(0, 0), 32'h0, {label, ", after"});
+      raise_error(ERR_REQ_OPCODE);
+      expect_first(pointer(1, ERR_REQ_OPCODE), bits(ERR_REQ_OPCODE), {label, ", error after the reset"});
+    end
+
+    clear_all_errors();
+    drain("ERR_FIRST");
+    check_counters("ERR_FIRST");
+    check_errors("ERR_FIRST");
+  endtask
+
   // --------------------------------------------------------------------------
   // Run
   // --------------------------------------------------------------------------
@@ -2279,7 +2798,10 @@
       "epochs":       test_epochs();
       "resets":       test_resets();
       "reset_random": test_reset_random();
-      "errors":       test_errors();
+      "errors": begin
+        test_err_first();
+        test_errors();
+      end
       "registers":    test_registers();
       "backpressure": test_backpressure();
       "writes_bound": test_writes($floor(WRITE_BOUND_NS / lclk_period) * lclk_period, "writes_bound_gbyte_s", 1);
--- a/tb/ord_tb_pkg.sv
+++ b/tb/ord_tb_pkg.sv
@@ -69,6 +69,7 @@
   localparam logic [11:0] REG_STATUS      = 12'h00C;
   localparam logic [11:0] REG_ERR_STATUS  = 12'h010;
   localparam logic [11:0] REG_IRQ_ENABLE  = 12'h014;
+  localparam logic [11:0] REG_ERR_FIRST   = 12'h018;
   localparam logic [11:0] REG_CNT_REQ     = 12'h020;
   localparam logic [11:0] REG_CNT_DATA    = 12'h024;
   localparam logic [11:0] REG_CNT_P       = 12'h028;
--- a/tb/runs.txt
+++ b/tb/runs.txt
@@ -4,7 +4,7 @@
 +test=epochs         GO and data events every cycle on one epoch, split events, epoch wrap, flag past 256 requests, a flag at every P position behind an unissued write, flag credits
 +test=resets         each reset alone in mid-traffic and all with por_n, first access after each, stale responses and e_rdone, ERR_STATUS cleared by a cclk reset after odd and even error counts in both cclk phases
 +test=reset_random   minimum-length resets from random traffic, alone and together, at each cycle of a transfer between clocks
-+test=errors         every protocol error and bad response, dropped-write credits, single-event classes, GO_WritePull_Drop
++test=errors         every protocol error and bad response, dropped-write credits, single-event classes, GO_WritePull_Drop; from release 1.1, first ERR_FIRST: one error, errors apart and within 16 cclk cycles, several bits in one beat, clears of other and named bits, a clearing write swept across an event, each reset and the first read after it, writes to 0x018
 +test=registers      every register, WSTRB, W1C, SLVERR, AW and W order, read beside write, a write behind a pending B, enables in traffic, EPOCH_LIMIT at the reset edges, s_irq, cclk in test mode
 +test=backpressure   random 1 to 4 cycle ready drops on every east channel, class credits withheld in turn, mixed traffic
 +test=writes_bound   writes alone at a 107 ns round trip, full line rate expected (derived bound 105.8 ns)

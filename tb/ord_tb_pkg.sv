// ============================================================================
// ord_tb_pkg.sv      Testbench types, random source and reference model
// ============================================================================

`timescale 1ns/1ps

package ord_tb_pkg;

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------

  localparam int SLOTS       = 128;
  localparam int SLOT_BITS   = 7;
  localparam int GEN_BITS    = 5;
  localparam int GENERATIONS = 1 << GEN_BITS;
  localparam int P_ENTRIES   = 32;
  localparam int NP_ENTRIES  = 16;
  localparam int CPL_ENTRIES = 16;
  localparam int STAGE_DEPTH = 3;

  // --------------------------------------------------------------------------
  // Encodings
  // --------------------------------------------------------------------------

  typedef enum int {KIND_NONE, KIND_RC, KIND_RD, KIND_GN, KIND_W} request_kind_t;
  typedef enum int {TLP_P = 0, TLP_NP = 1, TLP_CPL = 2} tlp_kind_t;

  localparam logic [4:0] OP_RDCURR          = 5'b00001;
  localparam logic [4:0] OP_RDOWN           = 5'b00010;
  localparam logic [4:0] OP_RDSHARED        = 5'b00011;
  localparam logic [4:0] OP_RDANY           = 5'b00100;
  localparam logic [4:0] OP_RDOWNNODATA     = 5'b00101;
  localparam logic [4:0] OP_ITOMWR          = 5'b00110;
  localparam logic [4:0] OP_WRCUR           = 5'b00111;
  localparam logic [4:0] OP_CLFLUSH         = 5'b01000;
  localparam logic [4:0] OP_CLEANEVICT      = 5'b01001;
  localparam logic [4:0] OP_DIRTYEVICT      = 5'b01010;
  localparam logic [4:0] OP_CLEANEVICTNODATA = 5'b01011;
  localparam logic [4:0] OP_WOWRINV         = 5'b01100;
  localparam logic [4:0] OP_WOWRINVF        = 5'b01101;
  localparam logic [4:0] OP_WRINV           = 5'b01110;
  localparam logic [4:0] OP_CACHEFLUSHED    = 5'b10000;

  localparam logic [3:0] RSP_WRITEPULL      = 4'b0001;
  localparam logic [3:0] RSP_GO             = 4'b0100;
  localparam logic [3:0] RSP_GO_WRITEPULL   = 4'b0101;
  localparam logic [3:0] RSP_GO_WRITEPULL_DROP = 4'b1000;

  // ERR_STATUS bits
  localparam int ERR_WRITE_NO_DATA   = 0;
  localparam int ERR_DATA_NO_WRITE   = 1;
  localparam int ERR_REQ_OPCODE      = 2;
  localparam int ERR_REQ_OVERRUN     = 3;
  localparam int ERR_IO_OVERRUN      = 4;
  localparam int ERR_FLAG_NOT_POSTED = 5;
  localparam int ERR_FLAG_OVERRUN    = 6;
  localparam int ERR_RSP_OPCODE      = 7;
  localparam int ERR_RSP_STALE       = 8;
  localparam int ERR_RSP_DUPLICATE   = 9;
  localparam int ERR_RSP_CLASS       = 10;
  localparam int ERR_RDONE           = 11;
  localparam logic [31:0] ERR_MASK   = 32'h0000_0FFF;

  // Register map
  localparam logic [11:0] REG_ID          = 12'h000;
  localparam logic [11:0] REG_CTRL        = 12'h004;
  localparam logic [11:0] REG_EPOCH_LIMIT = 12'h008;
  localparam logic [11:0] REG_STATUS      = 12'h00C;
  localparam logic [11:0] REG_ERR_STATUS  = 12'h010;
  localparam logic [11:0] REG_IRQ_ENABLE  = 12'h014;
  localparam logic [11:0] REG_ERR_FIRST   = 12'h018;
  localparam logic [11:0] REG_CNT_REQ     = 12'h020;
  localparam logic [11:0] REG_CNT_DATA    = 12'h024;
  localparam logic [11:0] REG_CNT_P       = 12'h028;
  localparam logic [11:0] REG_CNT_NP      = 12'h02C;
  localparam logic [11:0] REG_CNT_CPL     = 12'h030;
  localparam logic [11:0] REG_CNT_FLAG    = 12'h034;
  localparam logic [11:0] REG_CNT_RSP     = 12'h038;

  // Host response plans
  localparam int PLAN_DEFAULT       = 0;
  localparam int PLAN_COMBINED      = 1;
  localparam int PLAN_SPLIT         = 2;
  localparam int PLAN_SPLIT_GO_FIRST = 3;
  localparam int PLAN_DROP          = 4;
  localparam int PLAN_HOLD          = 5;
  localparam int PLAN_SILENT        = 6;

  // Link ready behaviour
  localparam int READY_ALWAYS = 0;
  localparam int READY_DROPS  = 1;
  localparam int READY_LOW    = 2;

  // --------------------------------------------------------------------------
  // Classification
  // --------------------------------------------------------------------------

  function automatic request_kind_t request_kind(logic [4:0] opcode);
    case (opcode)
      OP_RDCURR:                                   return KIND_RC;
      OP_RDOWN, OP_RDSHARED, OP_RDANY:             return KIND_RD;
      OP_RDOWNNODATA, OP_CLFLUSH,
      OP_CLEANEVICTNODATA, OP_CACHEFLUSHED:        return KIND_GN;
      OP_ITOMWR, OP_WRCUR, OP_CLEANEVICT, OP_DIRTYEVICT,
      OP_WOWRINV, OP_WOWRINVF, OP_WRINV:           return KIND_W;
      default:                                     return KIND_NONE;
    endcase
  endfunction

  function automatic tlp_kind_t tlp_kind(logic [127:0] header);
    logic [2:0] fmt;
    logic [4:0] kind;
    fmt  = header[31:29];
    kind = header[28:24];
    if (kind[4:1] == 4'b0101)
      return TLP_CPL;
    if ((fmt[1] && kind == 5'b00000) || kind[4:3] == 2'b10)
      return TLP_P;
    return TLP_NP;
  endfunction

  function automatic bit needs_go(request_kind_t kind);
    return kind == KIND_RD || kind == KIND_GN || kind == KIND_W;
  endfunction

  function automatic bit needs_rdone(request_kind_t kind);
    return kind == KIND_RC || kind == KIND_RD;
  endfunction

  function automatic string kind_name(request_kind_t kind);
    case (kind)
      KIND_RC: return "RC";
      KIND_RD: return "RD";
      KIND_GN: return "GN";
      KIND_W:  return "W";
      default: return "reserved";
    endcase
  endfunction

  function automatic string tlp_name(tlp_kind_t kind);
    case (kind)
      TLP_P:   return "P";
      TLP_NP:  return "NP";
      default: return "Cpl";
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Random source
  // --------------------------------------------------------------------------

  // Own generator, so that a run repeats exactly whatever the simulator seeds
  class ord_random;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0)
        state = 64'h1;
    endfunction

    function bit [31:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[63:32] ^ state[31:0];
    endfunction

    function int range(int low, int high);
      if (high <= low)
        return low;
      return low + int'(next() % (high - low + 1));
    endfunction

    function bit chance(int percent);
      return int'(next() % 100) < percent;
    endfunction

    function logic [511:0] line();
      logic [511:0] value;
      for (int i = 0; i < 16; i++)
        value[i*32 +: 32] = next();
      return value;
    endfunction

    function logic [127:0] wide128();
      logic [127:0] value;
      for (int i = 0; i < 4; i++)
        value[i*32 +: 32] = next();
      return value;
    endfunction
  endclass

  // --------------------------------------------------------------------------
  // West beats and records
  // --------------------------------------------------------------------------

  typedef struct {
    bit           req_valid;
    logic [63:0]  req;
    bit           data_valid;
    logic [511:0] data;
    bit           io_valid;
    logic [127:0] io_hdr;
    logic [511:0] io_data;
    bit           io_flag;
    bit           ignore_credits;
    bit           expect_req_drop;
    bit           expect_io_drop;
    int           plan;
    int           go_delay;
    int           pull_delay;
    int           rdone_delay;
  } west_beat_t;

  class request_record;
    int            seq;
    int            lifetime;
    int            index;
    logic [63:0]   word;
    logic [4:0]    opcode;
    request_kind_t kind;
    bit            ordered;
    bit            nt;
    logic [45:0]   address;
    logic [511:0]  data;
    bit            drop_predicted;
    bit            drop_certain;
    bit            dropped;
    bit            beat_seen;
    int            pstamp;
    logic [11:0]   cqid;
    realtime       west_time;
    bit            sent;
    longint        sent_cycle;
    realtime       sent_time;
    bit            go_done;
    longint        go_cycle;
    bit            pulled;
    bit            data_done;
    longint        data_cycle;
    bit            rdone_done;
    bit            retired;
    int            plan;
    int            go_delay;
    int            pull_delay;
    int            rdone_delay;
    int            responses_left;

    function bit complete();
      case (kind)
        KIND_RC: return rdone_done;
        KIND_RD: return go_done && rdone_done;
        KIND_GN: return go_done;
        KIND_W:  return go_done && data_done;
        default: return 1'b1;
      endcase
    endfunction

    function string describe();
      return $sformatf("%s op=%b addr=%h seq=%0d cqid=%h", kind_name(kind), opcode, address, seq, cqid);
    endfunction
  endclass

  class tlp_record;
    int           seq;
    int           lifetime;
    tlp_kind_t    kind;
    bit           flag;
    logic [127:0] header;
    logic [511:0] data;
    int           pstamp;
    bit           dropped;
    realtime      west_time;
    bit           sent;
    longint       sent_cycle;
  endclass

  typedef struct {
    logic [511:0]  data;
    logic [11:0]   uqid;
    bit            bogus;
    request_record owner;
  } data_expect_t;

  // --------------------------------------------------------------------------
  // Run configuration
  // --------------------------------------------------------------------------

  class ord_settings;
    // fabric traffic
    bit generate_traffic;
    int req_percent;
    int io_percent;
    int write_weight;
    int rd_weight;
    int rc_weight;
    int gn_weight;
    int ordered_percent;
    int p_weight;
    int np_weight;
    int cpl_weight;
    int flag_percent;
    int drop_percent;
    bit mixed_plans;
    int line_percent;

    // host
    int round_trip;
    int round_trip_spread;
    int response_plan;
    int rdone_offset;
    int rdone_spread;
    bit hold_stale;

    // link
    int  ready_mode[3];
    int  drop_percent_ready;
    bit  one_line_per_cycle;
    int  io_credit_pool[3];
    int  io_credit_delay;
    bit  credit_stalls;

    function new();
      generate_traffic   = 0;
      req_percent        = 50;
      io_percent         = 50;
      write_weight       = 60;
      rd_weight          = 20;
      rc_weight          = 10;
      gn_weight          = 10;
      ordered_percent    = 10;
      p_weight           = 50;
      np_weight          = 25;
      cpl_weight         = 25;
      flag_percent       = 0;
      drop_percent       = 0;
      mixed_plans        = 0;
      line_percent       = 60;
      round_trip         = 40;
      round_trip_spread  = 0;
      response_plan      = PLAN_COMBINED;
      rdone_offset       = 4;
      rdone_spread       = 0;
      hold_stale         = 0;
      ready_mode         = '{READY_ALWAYS, READY_ALWAYS, READY_ALWAYS};
      drop_percent_ready = 20;
      one_line_per_cycle = 0;
      io_credit_pool     = '{16, 16, 16};
      io_credit_delay    = 2;
      credit_stalls      = 0;
    endfunction
  endclass

  // --------------------------------------------------------------------------
  // Reference model
  // --------------------------------------------------------------------------

  class ord_reference;
    int            failures;
    int            lifetime;
    int            seq_next;
    longint        lclk_cycle;

    request_record pending_beat[$];
    request_record pending_send[$];
    tlp_record     pending_p[$];
    tlp_record     pending_np[$];
    tlp_record     pending_cpl[$];
    request_record slot_owner[SLOTS];
    request_record open_writes[$];
    data_expect_t  pending_data[$];
    request_record request_index[logic [45:0]];
    tlp_record     tlp_index[logic [127:0]];

    int            generation;
    bit            generation_known;
    int            generation_expected;
    bit            generation_expected_known;

    int            tlps_accepted[3];
    int            tlps_sent[3];
    int            flags_accepted;
    int            flags_sent;
    int            slots_held;

    logic [31:0]   errors_expected;
    logic [31:0]   errors_possible;
    bit            reset_window;

    int            count_req;
    int            count_data;
    int            count_p;
    int            count_np;
    int            count_cpl;
    int            count_flag;
    int            count_rsp;

    realtime       latency_max;
    string         latency_worst;
    int            latency_samples;
    bit            latency_enable;

    function new();
      failures                  = 0;
      lifetime                  = 0;
      seq_next                  = 0;
      lclk_cycle                = 0;
      generation                = 0;
      generation_known          = 0;
      generation_expected       = 0;
      generation_expected_known = 0;
      errors_expected           = '0;
      errors_possible           = '0;
      reset_window              = 0;
      latency_max               = 0;
      latency_worst             = "";
      latency_samples           = 0;
      latency_enable            = 0;
      flush();
    endfunction

    // ------------------------------------------------------------ reporting

    function void fail(string message);
      failures++;
      if (failures <= 40)
        $display("CHECK FAIL %0.3f ns: %s", $realtime, message);
      else if (failures == 41)
        $display("CHECK FAIL further failures not printed");
    endfunction

    function void note_error(int bit_number);
      if (reset_window)
        errors_possible[bit_number] = 1'b1;
      else
        errors_expected[bit_number] = 1'b1;
    endfunction

    // ------------------------------------------------------------ datapath reset

    // Called once both sides of the datapath are seen in reset
    function void flush();
      pending_beat.delete();
      pending_send.delete();
      pending_p.delete();
      pending_np.delete();
      pending_cpl.delete();
      for (int k = 0; k < 3; k++) begin
        tlps_accepted[k] = 0;
        tlps_sent[k] = 0;
      end
      for (int s = 0; s < SLOTS; s++)
        slot_owner[s] = null;
      open_writes.delete();
      pending_data.delete();
      flags_accepted    = 0;
      flags_sent        = 0;
      slots_held        = 0;
      count_req         = 0;
      count_data        = 0;
      count_p           = 0;
      count_np          = 0;
      count_cpl         = 0;
      count_flag        = 0;
      count_rsp         = 0;
      lifetime++;
      // A lifetime with no request still ends with a new generation
      if (generation_known) begin
        generation_expected       = (generation + 1) % GENERATIONS;
        generation_expected_known = 1;
      end else if (generation_expected_known) begin
        generation_expected = (generation_expected + 1) % GENERATIONS;
      end
      generation_known = 0;
    endfunction

    function void power_on(int first_generation);
      generation_known          = 0;
      generation_expected       = first_generation;
      generation_expected_known = 1;
    endfunction

    // ------------------------------------------------------------ west edge

    // One fclk cycle accepted by the block. Within a cycle the TLP is earlier
    // than the request.
    function request_record west(west_beat_t beat, realtime edge_time,
                                 bit req_credit, bit io_credit, bit flag_credit);
      tlp_record     tlp;
      request_record request;
      request = null;

      if (beat.io_valid) begin
        tlp           = new();
        tlp.seq       = seq_next++;
        tlp.lifetime  = lifetime;
        tlp.kind      = tlp_kind(beat.io_hdr);
        tlp.header    = beat.io_hdr;
        tlp.data      = beat.io_data;
        tlp.flag      = beat.io_flag && tlp.kind == TLP_P;
        tlp.west_time = edge_time;
        tlp.dropped   = 0;
        // Checks in order, the first drop ending them
        if (!io_credit) begin
          if (!beat.expect_io_drop)
            fail("bench: TLP sent without credit and without a predicted outcome");
          tlp.dropped = 1;
          note_error(ERR_IO_OVERRUN);
        end else if (beat.io_flag && tlp.kind != TLP_P) begin
          note_error(ERR_FLAG_NOT_POSTED);
        end else if (tlp.flag && !flag_credit) begin
          if (!beat.expect_io_drop)
            fail("bench: flag sent without flag credit and without a predicted outcome");
          tlp.dropped = 1;
          note_error(ERR_FLAG_OVERRUN);
        end
        if (!tlp.dropped) begin
          tlp.pstamp = tlps_accepted[TLP_P];
          tlps_accepted[tlp.kind]++;
          if (tlp.flag)
            flags_accepted++;
          case (tlp.kind)
            TLP_P:   pending_p.push_back(tlp);
            TLP_NP:  pending_np.push_back(tlp);
            default: pending_cpl.push_back(tlp);
          endcase
        end
        tlp_index[tlp.header] = tlp;
      end

      if (beat.req_valid) begin
        request              = new();
        request.seq          = seq_next++;
        request.lifetime     = lifetime;
        request.word         = beat.req;
        request.opcode       = beat.req[4:0];
        request.kind         = request_kind(request.opcode);
        request.ordered      = beat.req[5] && (request.kind == KIND_RC || request.kind == KIND_RD);
        request.address      = beat.req[51:6];
        request.nt           = beat.req[52];
        request.data         = beat.data;
        request.west_time    = edge_time;
        request.pstamp       = tlps_accepted[TLP_P];
        request.plan         = beat.plan;
        request.go_delay     = beat.go_delay;
        request.pull_delay   = beat.pull_delay;
        request.rdone_delay  = beat.rdone_delay;
        request.drop_certain = 1;
        request.cqid         = '0;
        if (request.kind == KIND_NONE) begin
          request.drop_predicted = 1;
          note_error(ERR_REQ_OPCODE);
        end else if (request.kind == KIND_W && !beat.data_valid) begin
          request.drop_predicted = 1;
          note_error(ERR_WRITE_NO_DATA);
        end else if (!req_credit) begin
          // No credit: the slot pool decides, which the test declares
          request.drop_predicted = beat.expect_req_drop;
          request.drop_certain   = beat.expect_req_drop ? (slots_held >= SLOTS) : 1'b0;
          if (beat.expect_req_drop)
            note_error(ERR_REQ_OVERRUN);
        end
        if (beat.data_valid && request.kind != KIND_W)
          note_error(ERR_DATA_NO_WRITE);
        pending_beat.push_back(request);
        request_index[request.address] = request;
        if (!request.drop_predicted || !request.drop_certain)
          pending_send.push_back(request);
        if (!request.drop_predicted) begin
          slots_held++;
          if (request.kind == KIND_W)
            open_writes.push_back(request);
        end
      end else if (beat.data_valid) begin
        note_error(ERR_DATA_NO_WRITE);
      end

      return request;
    endfunction

    // w_cqid beat, one per request in request order
    function void cqid_beat(logic [11:0] cqid, bit drop);
      request_record request;
      int slot;
      int gen;
      if (pending_beat.size() == 0) begin
        fail($sformatf("w_cqid beat %h (drop %0b) with no request waiting for it", cqid, drop));
        return;
      end
      request = pending_beat.pop_front();
      request.beat_seen = 1;
      if (request.drop_certain && drop != request.drop_predicted)
        fail($sformatf("w_cqid_drop=%0b, expected %0b for %s", drop, request.drop_predicted, request.describe()));
      if (drop) begin
        if (cqid != 0)
          fail($sformatf("w_cqid %h on a dropped request, expected 0", cqid));
        if (!request.drop_predicted) begin
          slots_held--;
          for (int i = 0; i < open_writes.size(); i++)
            if (open_writes[i] == request) begin
              open_writes.delete(i);
              break;
            end
        end
        for (int i = 0; i < pending_send.size(); i++)
          if (pending_send[i] == request) begin
            pending_send.delete(i);
            break;
          end
        request.dropped = 1;
        return;
      end
      if (request.drop_predicted && !request.drop_certain) begin
        // Overrun predicted but a slot was free after all
        request.drop_predicted = 0;
        slots_held++;
        if (request.kind == KIND_W)
          open_writes.push_back(request);
      end
      slot = int'(cqid[SLOT_BITS-1:0]);
      gen  = int'(cqid[11:SLOT_BITS]);
      request.cqid = cqid;
      if (!generation_known) begin
        if (generation_expected_known && gen != generation_expected)
          fail($sformatf("generation %0d after reset, expected %0d", gen, generation_expected));
        generation       = gen;
        generation_known = 1;
      end else if (gen != generation) begin
        fail($sformatf("w_cqid %h carries generation %0d, current is %0d", cqid, gen, generation));
      end
      if (slot_owner[slot] != null)
        fail($sformatf("CQID %h issued while slot %0d is still outstanding (%s)", cqid, slot,
                       slot_owner[slot].describe()));
      slot_owner[slot] = request;
    endfunction

    // ------------------------------------------------------------ east edge

    function request_record request_sent(logic [63:0] word, realtime edge_time);
      request_record request;
      count_req++;
      if (pending_send.size() == 0) begin
        fail($sformatf("e_req %h with no request outstanding", word));
        return null;
      end
      request = pending_send.pop_front();
      if (word[4:0] != request.opcode || word[5] != request.nt || word[51:6] != request.address) begin
        fail($sformatf("e_req %h does not match the next request %s nt=%0b", word, request.describe(), request.nt));
        return request;
      end
      if (request.drop_predicted && !request.drop_certain) begin
        request.drop_predicted = 0;
        slots_held++;
        if (request.kind == KIND_W)
          open_writes.push_back(request);
      end
      if (request.beat_seen) begin
        if (word[63:52] != request.cqid)
          fail($sformatf("e_req CQID %h, w_cqid gave %h for %s", word[63:52], request.cqid, request.describe()));
      end else begin
        fail($sformatf("e_req for %s before its w_cqid beat", request.describe()));
        request.cqid = word[63:52];
      end
      if (request.ordered && tlps_sent[TLP_P] < request.pstamp)
        fail($sformatf("ordered read %s left with %0d of its %0d earlier P TLPs sent",
                       request.describe(), tlps_sent[TLP_P], request.pstamp));
      request.sent       = 1;
      request.sent_cycle = lclk_cycle;
      request.sent_time  = edge_time;
      if (latency_enable)
        record_latency(edge_time - request.west_time, request.describe());
      return request;
    endfunction

    function void record_latency(realtime latency, string what);
      latency_samples++;
      if (latency > latency_max) begin
        latency_max   = latency;
        latency_worst = what;
      end
    endfunction

    function tlp_record tlp_sent(logic [127:0] header, logic [511:0] data, realtime edge_time);
      tlp_record tlp;
      tlp_kind_t kind;
      kind = tlp_kind(header);
      case (kind)
        TLP_P:   count_p++;
        TLP_NP:  count_np++;
        default: count_cpl++;
      endcase
      if (pending_size(kind) == 0) begin
        fail($sformatf("e_io %s TLP %h with none outstanding", tlp_name(kind), header[31:0]));
        return null;
      end
      case (kind)
        TLP_P:   tlp = pending_p.pop_front();
        TLP_NP:  tlp = pending_np.pop_front();
        default: tlp = pending_cpl.pop_front();
      endcase
      if (header != tlp.header || data != tlp.data)
        fail($sformatf("e_io %s TLP header %h does not match the next of its class %h%s", tlp_name(kind),
                       header, tlp.header, data != tlp.data ? " (payload differs)" : ""));
      if (kind != TLP_P && tlps_sent[TLP_P] < tlp.pstamp)
        fail($sformatf("%s TLP seq %0d passed a P TLP: %0d of %0d earlier P sent", tlp_name(kind), tlp.seq,
                       tlps_sent[TLP_P], tlp.pstamp));
      if (tlp.flag) begin
        check_flag(tlp);
        count_flag++;
        flags_sent++;
      end
      tlps_sent[kind]++;
      tlp.sent       = 1;
      tlp.sent_cycle = lclk_cycle;
      if (latency_enable)
        record_latency(edge_time - tlp.west_time, $sformatf("%s TLP", tlp_name(kind)));
      return tlp;
    endfunction

    // Every earlier write must have its GO and its data event in an earlier cycle
    function void check_flag(tlp_record flag);
      for (int i = 0; i < open_writes.size(); i++) begin
        request_record write;
        write = open_writes[i];
        if (write.seq > flag.seq)
          continue;
        if (!(write.go_done && write.go_cycle < lclk_cycle && write.data_done && write.data_cycle < lclk_cycle))
          fail($sformatf("flag seq %0d left before write %s had GO (%0b) and data (%0b)", flag.seq,
                         write.describe(), write.go_done, write.data_done));
      end
      prune_writes();
    endfunction

    function void prune_writes();
      request_record keep[$];
      foreach (open_writes[i])
        if (!(open_writes[i].go_done && open_writes[i].data_done && open_writes[i].go_cycle < lclk_cycle &&
              open_writes[i].data_cycle < lclk_cycle))
          keep.push_back(open_writes[i]);
      open_writes = keep;
    endfunction

    function void data_sent(logic [511:0] data, logic [11:0] uqid, bit bogus);
      data_expect_t expected;
      count_data++;
      if (pending_data.size() == 0) begin
        fail($sformatf("e_data line (uqid %h bogus %0b) with no WritePull outstanding", uqid, bogus));
        return;
      end
      expected = pending_data.pop_front();
      if (uqid != expected.uqid || bogus != expected.bogus || data != expected.data) begin
        string owner;
        owner = "";
        if (expected.owner != null)
          owner = {" for ", expected.owner.describe()};
        fail($sformatf("e_data uqid %h bogus %0b%s, expected uqid %h bogus %0b%s", uqid, bogus,
                       data != expected.data ? " with wrong data" : "", expected.uqid, expected.bogus, owner));
        return;
      end
      if (!bogus && expected.owner != null) begin
        expected.owner.data_done  = 1;
        expected.owner.data_cycle = lclk_cycle;
        retire_check(expected.owner);
      end
    endfunction

    // Current owner of a CQID, or null when the filter must call it stale
    function request_record owner_of(logic [11:0] cqid);
      request_record request;
      if (!generation_known || int'(cqid[11:SLOT_BITS]) != generation)
        return null;
      // Nested tests: this simulator does not always short-circuit on a null handle
      request = slot_owner[cqid[SLOT_BITS-1:0]];
      if (request == null)
        return null;
      if (!request.sent)
        return null;
      return request;
    endfunction

    // Outcome of an H2D response at its e_rsp handshake
    function void response(logic [31:0] word);
      logic [3:0]    opcode;
      logic [11:0]   uqid;
      logic [11:0]   cqid;
      request_record request;
      bit            has_go;
      bit            has_pull;
      bit            is_drop;
      int            error;
      data_expect_t  line;

      count_rsp++;
      opcode = word[3:0];
      uqid   = word[15:4];
      cqid   = word[27:16];
      has_go   = opcode == RSP_GO || opcode == RSP_GO_WRITEPULL || opcode == RSP_GO_WRITEPULL_DROP;
      has_pull = opcode == RSP_WRITEPULL || opcode == RSP_GO_WRITEPULL || opcode == RSP_GO_WRITEPULL_DROP;
      is_drop  = opcode == RSP_GO_WRITEPULL_DROP;
      if (!has_go && !has_pull) begin
        note_error(ERR_RSP_OPCODE);
        return;
      end

      request = owner_of(cqid);
      error = -1;
      if (request == null)
        error = ERR_RSP_STALE;
      else if ((has_go && !needs_go(request.kind)) || (has_pull && request.kind != KIND_W))
        error = ERR_RSP_CLASS;
      else if ((has_go && request.go_done) || (has_pull && request.pulled))
        error = ERR_RSP_DUPLICATE;

      if (error >= 0) begin
        note_error(error);
        if (has_pull && !is_drop) begin
          line.data  = '0;
          line.uqid  = uqid;
          line.bogus = 1;
          line.owner = null;
          pending_data.push_back(line);
        end
        return;
      end

      if (has_go) begin
        request.go_done  = 1;
        request.go_cycle = lclk_cycle;
      end
      if (has_pull) begin
        request.pulled = 1;
        if (is_drop) begin
          request.data_done  = 1;
          request.data_cycle = lclk_cycle;
        end else begin
          line.data  = request.data;
          line.uqid  = uqid;
          line.bogus = 0;
          line.owner = request;
          pending_data.push_back(line);
        end
      end
      retire_check(request);
    endfunction

    function void rdone(logic [11:0] cqid);
      request_record request;
      request = owner_of(cqid);
      if (request == null) begin
        note_error(ERR_RDONE);
        return;
      end
      if (!needs_rdone(request.kind) || request.rdone_done) begin
        note_error(ERR_RDONE);
        return;
      end
      request.rdone_done = 1;
      retire_check(request);
    endfunction

    function void retire_check(request_record request);
      if (request.retired || !request.complete())
        return;
      request.retired = 1;
      if (request.lifetime == lifetime && slot_owner[request.cqid[SLOT_BITS-1:0]] == request) begin
        slot_owner[request.cqid[SLOT_BITS-1:0]] = null;
        slots_held--;
      end
    endfunction

    // ------------------------------------------------------------ state queries

    function bit drained();
      return pending_beat.size() == 0 && pending_send.size() == 0 && pending_p.size() == 0 &&
             pending_np.size() == 0 && pending_cpl.size() == 0 && pending_data.size() == 0 &&
             slots_held == 0;
    endfunction

    function string backlog();
      return $sformatf("beats %0d requests %0d P %0d NP %0d Cpl %0d lines %0d slots %0d",
                       pending_beat.size(), pending_send.size(), pending_p.size(),
                       pending_np.size(), pending_cpl.size(), pending_data.size(), slots_held);
    endfunction

    function int pending_size(tlp_kind_t kind);
      case (kind)
        TLP_P:   return pending_p.size();
        TLP_NP:  return pending_np.size();
        default: return pending_cpl.size();
      endcase
    endfunction
  endclass

  // --------------------------------------------------------------------------
  // Shared testbench state
  // --------------------------------------------------------------------------

  class ord_environment;
    ord_settings   settings;
    ord_reference  model;
    ord_random     random;
    west_beat_t    west_queue[$];
    request_record held[$];
    int            flag_pool;
    bit            west_garbage;
    bit            stop_traffic;
    west_beat_t    first_beat;
    bit            first_beat_pending;
    bit            armed;
    bit            east_garbage;

    function new();
      settings     = new();
      model        = new();
      random       = new(64'd1);
      flag_pool    = 15;
      west_garbage = 0;
      stop_traffic = 0;
      first_beat_pending = 0;
      armed              = 0;
      east_garbage       = 0;
    endfunction
  endclass

  ord_environment env = new();

  // --------------------------------------------------------------------------
  // Beat builders
  // --------------------------------------------------------------------------

  int address_tag = 0;

  function automatic west_beat_t idle_beat();
    west_beat_t beat;
    beat.req_valid       = 0;
    beat.req             = '0;
    beat.data_valid      = 0;
    beat.data            = '0;
    beat.io_valid        = 0;
    beat.io_hdr          = '0;
    beat.io_data         = '0;
    beat.io_flag         = 0;
    beat.ignore_credits  = 0;
    beat.expect_req_drop = 0;
    beat.expect_io_drop  = 0;
    beat.plan            = PLAN_DEFAULT;
    beat.go_delay        = 0;
    beat.pull_delay      = 0;
    beat.rdone_delay     = 0;
    return beat;
  endfunction

  // Bits 63:53 are ignored by the block, so they carry noise
  function automatic logic [63:0] request_word(logic [4:0] opcode, bit ordered);
    logic [45:0] address;
    logic [31:0] noise;
    noise       = env.random.next();
    address     = {env.random.next(), address_tag[13:0]};
    address_tag = address_tag + 1;
    return {noise[10:0], noise[11], address, ordered, opcode};
  endfunction

  function automatic west_beat_t with_request(west_beat_t beat, logic [4:0] opcode, bit ordered);
    beat.req_valid = 1;
    beat.req       = request_word(opcode, ordered);
    if (request_kind(opcode) == KIND_W) begin
      beat.data_valid = 1;
      beat.data       = env.random.line();
    end
    return beat;
  endfunction

  function automatic logic [4:0] random_opcode(request_kind_t kind);
    logic [4:0] writes [7] = '{OP_ITOMWR, OP_WRCUR, OP_CLEANEVICT, OP_DIRTYEVICT, OP_WOWRINV, OP_WOWRINVF, OP_WRINV};
    logic [4:0] reads  [3] = '{OP_RDOWN, OP_RDSHARED, OP_RDANY};
    logic [4:0] others [4] = '{OP_RDOWNNODATA, OP_CLFLUSH, OP_CLEANEVICTNODATA, OP_CACHEFLUSHED};
    case (kind)
      KIND_W:  return writes[env.random.range(0, 6)];
      KIND_RD: return reads[env.random.range(0, 2)];
      KIND_GN: return others[env.random.range(0, 3)];
      KIND_RC: return OP_RDCURR;
      default: return 5'b11111;
    endcase
  endfunction

  // Fmt[1] set means the TLP carries a line
  function automatic logic [127:0] tlp_header(tlp_kind_t kind);
    logic [127:0] header;
    logic [2:0]   fmt;
    logic [4:0]   kind_field;
    bit           line;
    int           choice;
    header = env.random.wide128();
    line   = env.random.chance(env.settings.line_percent);
    choice = env.random.range(0, 2);
    case (kind)
      TLP_P: begin
        if (line && choice < 2) begin
          fmt        = {2'b01, header[29]};
          kind_field = 5'b00000;
        end else begin
          fmt        = {1'b0, line, 1'b1};
          kind_field = {2'b10, header[26:24]};
        end
      end
      TLP_NP: begin
        if (!line) begin
          fmt        = {2'b00, header[29]};
          kind_field = choice == 0 ? 5'b00001 : (choice == 1 ? 5'b00100 : 5'b00000);
        end else begin
          case (choice)
            0:       begin fmt = 3'b010; kind_field = 5'b00010; end
            1:       begin fmt = 3'b010; kind_field = 5'b00100; end
            default: begin fmt = {2'b01, header[29]}; kind_field = {3'b011, header[25] ? 2'b01 : 2'b00}; end
          endcase
        end
      end
      default: begin
        fmt        = {1'b0, line, 1'b0};
        kind_field = {4'b0101, header[24]};
      end
    endcase
    header[31:24] = {fmt, kind_field};
    return header;
  endfunction

  function automatic west_beat_t with_tlp(west_beat_t beat, tlp_kind_t kind, bit flag);
    beat.io_valid = 1;
    beat.io_hdr   = tlp_header(kind);
    beat.io_data  = env.random.line();
    beat.io_flag  = flag;
    return beat;
  endfunction

  function automatic request_kind_t random_request_kind();
    int total;
    int pick;
    total = env.settings.write_weight + env.settings.rd_weight + env.settings.rc_weight + env.settings.gn_weight;
    pick  = env.random.range(0, total - 1);
    if (pick < env.settings.write_weight)
      return KIND_W;
    pick -= env.settings.write_weight;
    if (pick < env.settings.rd_weight)
      return KIND_RD;
    pick -= env.settings.rd_weight;
    if (pick < env.settings.rc_weight)
      return KIND_RC;
    return KIND_GN;
  endfunction

  function automatic tlp_kind_t random_tlp_kind();
    int total;
    int pick;
    total = env.settings.p_weight + env.settings.np_weight + env.settings.cpl_weight;
    pick  = env.random.range(0, total - 1);
    if (pick < env.settings.p_weight)
      return TLP_P;
    if (pick < env.settings.p_weight + env.settings.np_weight)
      return TLP_NP;
    return TLP_CPL;
  endfunction

endpackage

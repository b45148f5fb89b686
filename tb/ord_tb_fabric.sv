// ============================================================================
// ord_tb_fabric.sv   Coherent fabric model on the west edge
// ============================================================================

`timescale 1ns/1ps

module ord_tb_fabric (
  input  logic         fclk,
  output logic         w_req_valid,
  output logic [63:0]  w_req,
  output logic         w_data_valid,
  output logic [511:0] w_data,
  output logic         w_io_valid,
  output logic [127:0] w_io_hdr,
  output logic [511:0] w_io_data,
  output logic         w_io_flag,
  input  logic         w_req_credit,
  input  logic         w_io_credit_p,
  input  logic         w_io_credit_np,
  input  logic         w_io_credit_cpl,
  input  logic         w_flag_credit,
  input  logic         w_cqid_valid,
  input  logic [11:0]  w_cqid,
  input  logic         w_cqid_drop,
  input  logic         w_up
);

  import ord_tb_pkg::*;

  // Inputs are driven at the falling edge and everything is sampled 50 ps
  // before the rising edge, which holds with or without delays in the DUT.
  localparam realtime SAMPLE_DELAY = 0.404;
  localparam realtime SAMPLE_LEAD  = 0.050;
  localparam realtime FCLK_PERIOD  = 0.909;

  localparam int CREDIT_REQ  = 0;
  localparam int CREDIT_P    = 1;
  localparam int CREDIT_NP   = 2;
  localparam int CREDIT_CPL  = 3;
  localparam int CREDIT_FLAG = 4;

  int          credits [5];
  bit          up;
  longint      cycle;
  west_beat_t  driven;
  bit          driving;
  bit          spent [3];
  int          short_pool [5];
  longint      request_cycles [$];
  int          beat_offset;

  // ------------------------------------------------------------------ reset state

  initial begin
    for (int i = 0; i < 5; i++) begin
      credits[i]  = 0;
    end
    up           = 0;
    cycle        = 0;
    driving      = 0;
    spent        = '{0, 0, 0};
    beat_offset  = -1;
    for (int i = 0; i < 5; i++)
      short_pool[i] = 0;
    driven       = idle_beat();
    w_req_valid  = 0;
    w_req        = '0;
    w_data_valid = 0;
    w_data       = '0;
    w_io_valid   = 0;
    w_io_hdr     = '0;
    w_io_data    = '0;
    w_io_flag    = 0;
  end

  // ------------------------------------------------------------------ credit helpers

  function automatic int class_credit(tlp_kind_t kind);
    case (kind)
      TLP_P:   return CREDIT_P;
      TLP_NP:  return CREDIT_NP;
      default: return CREDIT_CPL;
    endcase
  endfunction

  function automatic int pool(int index);
    case (index)
      CREDIT_REQ:  return SLOTS;
      CREDIT_P:    return P_ENTRIES;
      CREDIT_NP:   return NP_ENTRIES;
      CREDIT_CPL:  return CPL_ENTRIES;
      default:     return env.flag_pool;
    endcase
  endfunction

  // A flag dropped for want of a flag credit keeps its P credit until the
  // next datapath reset
  function automatic bit full_pool();
    for (int i = 0; i < 5; i++)
      if (credits[i] != pool(i) - short_pool[i])
        return 0;
    return 1;
  endfunction

  function automatic string credit_text();
    return $sformatf("req %0d P %0d NP %0d Cpl %0d flag %0d", credits[0], credits[1], credits[2], credits[3],
                     credits[4]);
  endfunction

  function automatic bit can_send(west_beat_t beat);
    if (beat.ignore_credits)
      return 1;
    if (beat.req_valid && credits[CREDIT_REQ] == 0)
      return 0;
    if (beat.io_valid && credits[class_credit(tlp_kind(beat.io_hdr))] == 0)
      return 0;
    if (beat.io_valid && beat.io_flag && tlp_kind(beat.io_hdr) == TLP_P && credits[CREDIT_FLAG] == 0)
      return 0;
    return 1;
  endfunction

  // Random beat built from the credits in hand
  function automatic west_beat_t random_beat();
    west_beat_t    beat;
    request_kind_t kind;
    tlp_kind_t     tlp;
    bit            flag;
    beat = idle_beat();
    if (credits[CREDIT_REQ] > 0 && env.random.chance(env.settings.req_percent)) begin
      kind = random_request_kind();
      beat = with_request(beat, random_opcode(kind),
                          (kind == KIND_RD || kind == KIND_RC) && env.random.chance(env.settings.ordered_percent));
      if (kind == KIND_W && env.random.chance(env.settings.drop_percent))
        beat.plan = PLAN_DROP;
      else if (kind == KIND_W && env.settings.mixed_plans)
        case (env.random.range(0, 3))
          0:       beat.plan = PLAN_SPLIT;
          1:       beat.plan = PLAN_SPLIT_GO_FIRST;
          default: beat.plan = PLAN_COMBINED;
        endcase
    end
    if (env.random.chance(env.settings.io_percent)) begin
      tlp  = random_tlp_kind();
      flag = tlp == TLP_P && env.random.chance(env.settings.flag_percent);
      if (credits[class_credit(tlp)] > 0 && (!flag || credits[CREDIT_FLAG] > 0))
        beat = with_tlp(beat, tlp, flag);
    end
    return beat;
  endfunction

  // ------------------------------------------------------------------ drive

  task automatic drive();
    west_beat_t beat;
    driving      = 0;
    spent        = '{0, 0, 0};
    w_req_valid  = 0;
    w_data_valid = 0;
    w_io_valid   = 0;
    w_io_flag    = 0;
    if (!env.armed)
      return;

    // Noise on the inputs while the datapath is down, which the block must ignore
    if (!w_up) begin
      if (env.west_garbage) begin
        w_req_valid  = env.random.chance(50);
        w_req        = {env.random.next(), env.random.next()};
        w_data_valid = env.random.chance(50);
        w_data       = env.random.line();
        w_io_valid   = env.random.chance(50);
        w_io_hdr     = env.random.wide128();
        w_io_data    = env.random.line();
        w_io_flag    = env.random.chance(50);
      end
      return;
    end

    // A first access in the first cycle of w_up, against credits of the
    // pool that the block is about to return
    if (env.first_beat_pending) begin
      beat = env.first_beat;
      env.first_beat_pending = 0;
      if (beat.req_valid) begin
        credits[CREDIT_REQ]--;
        spent[0] = 1;
      end
      if (beat.io_valid) begin
        credits[class_credit(tlp_kind(beat.io_hdr))]--;
        spent[1] = 1;
      end
      driven       = beat;
      driving      = 1;
      w_req_valid  = beat.req_valid;
      w_req        = beat.req;
      w_data_valid = beat.data_valid;
      w_data       = beat.data;
      w_io_valid   = beat.io_valid;
      w_io_hdr     = beat.io_hdr;
      w_io_data    = beat.io_data;
      w_io_flag    = beat.io_flag;
      return;
    end

    if (env.west_queue.size() > 0) begin
      if (!can_send(env.west_queue[0]))
        return;
      beat = env.west_queue.pop_front();
    end else if (env.settings.generate_traffic && !env.stop_traffic) begin
      beat = random_beat();
    end else begin
      return;
    end

    if (beat.req_valid && credits[CREDIT_REQ] > 0) begin
      credits[CREDIT_REQ]--;
      spent[0] = 1;
    end
    if (beat.io_valid) begin
      int index;
      index = class_credit(tlp_kind(beat.io_hdr));
      if (credits[index] > 0) begin
        credits[index]--;
        spent[1] = 1;
      end
      if (beat.io_flag && tlp_kind(beat.io_hdr) == TLP_P && credits[CREDIT_FLAG] > 0) begin
        credits[CREDIT_FLAG]--;
        spent[2] = 1;
      end
    end

    driven       = beat;
    driving      = beat.req_valid || beat.data_valid || beat.io_valid;
    w_req_valid  = beat.req_valid;
    w_req        = beat.req;
    w_data_valid = beat.data_valid;
    w_data       = beat.data;
    w_io_valid   = beat.io_valid;
    w_io_hdr     = beat.io_hdr;
    w_io_data    = beat.io_data;
    w_io_flag    = beat.io_flag;
  endtask

  // ------------------------------------------------------------------ sample

  task automatic sample();
    bit pulses [5];
    cycle++;
    // Nothing is judged before the power-on reset has acted
    if (!env.armed) begin
      driving = 0;
      return;
    end
    pulses = '{w_req_credit, w_io_credit_p, w_io_credit_np, w_io_credit_cpl, w_flag_credit};

    assert (w_up || !(w_req_credit || w_io_credit_p || w_io_credit_np || w_io_credit_cpl || w_flag_credit))
    assert (w_up || !w_cqid_valid)
      else env.model.fail("w_cqid_valid while w_up is low");
    if (!w_up) begin
      if (up) begin
        for (int i = 0; i < 5; i++) begin
          credits[i]    = 0;
          short_pool[i] = 0;
        end
        request_cycles.delete();
      end
      up = 0;
      driving = 0;
      return;
    end

    up = 1;

    // Credit returns, never beyond what the block can owe
    for (int i = 0; i < 5; i++)
      if (pulses[i]) begin
        credits[i]++;
      end
    assert (credits[CREDIT_REQ] + env.model.slots_held <= SLOTS - short_pool[CREDIT_REQ])
      else env.model.fail($sformatf("request credits %0d with %0d slots held", credits[CREDIT_REQ],
                                    env.model.slots_held));
    for (int k = 0; k < 3; k++) begin
      int held;
      held = env.model.tlps_accepted[k] - env.model.tlps_sent[k] - STAGE_DEPTH;
      if (held < 0)
        held = 0;
      assert (credits[1 + k] + held <= pool(1 + k) - short_pool[1 + k])
        else env.model.fail($sformatf("%s credits %0d with %0d entries certainly held", tlp_name(tlp_kind_t'(k)),
                                      credits[1 + k], held));
    end
    assert (credits[CREDIT_FLAG] + env.model.flags_accepted - env.model.flags_sent <= env.flag_pool)
      else env.model.fail($sformatf("flag credits %0d with %0d flags outstanding, limit %0d", credits[CREDIT_FLAG],
                               env.model.flags_accepted - env.model.flags_sent, env.flag_pool));

    // CQID beats follow their requests at one fixed distance of 3 cycles at most
    if (w_cqid_valid) begin
      if (request_cycles.size() == 0) begin
        env.model.fail("w_cqid beat without a request taken");
      end else begin
        int offset;
        // visible one cycle after the edge that raised it
        offset = int'(cycle - request_cycles.pop_front()) - 1;
        if (offset > 3)
          env.model.fail($sformatf("w_cqid beat %0d fclk cycles after its request", offset));
        else if (beat_offset >= 0 && offset != beat_offset)
          env.model.fail($sformatf("w_cqid beat %0d fclk cycles after its request, earlier beats %0d", offset,
                                   beat_offset));
        beat_offset = offset;
      end
      env.model.cqid_beat(w_cqid, w_cqid_drop);
    end

    // The beat driven for the coming edge, launched one fclk cycle earlier
    if (driving) begin
      void'(env.model.west(driven, $realtime + SAMPLE_LEAD - FCLK_PERIOD, spent[0],
                           spent[1] || !driven.io_valid, spent[2] || !driven.io_flag));
      if (driven.req_valid)
        request_cycles.push_back(cycle);
      if (driven.io_valid && driven.io_flag && tlp_kind(driven.io_hdr) == TLP_P && spent[1] && !spent[2])
        short_pool[CREDIT_P]++;
      driving = 0;
    end
  endtask

  always begin
    @(negedge fclk);
    drive();
    #(SAMPLE_DELAY);
    sample();
  end

  // ------------------------------------------------------------------ test access

  function automatic bit idle();
    return env.west_queue.size() == 0 && !driving;
  endfunction

endmodule

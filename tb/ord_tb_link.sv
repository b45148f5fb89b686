// ============================================================================
// ord_tb_link.sv     Link layer and host model on the east edge
// ============================================================================

`timescale 1ns/1ps

module ord_tb_link (
  input  logic         lclk,
  input  logic         e_up,
  input  logic         e_req_valid,
  output logic         e_req_ready,
  input  logic [63:0]  e_req,
  input  logic         e_data_valid,
  output logic         e_data_ready,
  input  logic [511:0] e_data,
  input  logic [11:0]  e_data_uqid,
  input  logic         e_data_bogus,
  input  logic         e_io_valid,
  output logic         e_io_ready,
  input  logic [127:0] e_io_hdr,
  input  logic [511:0] e_io_data,
  output logic         e_io_credit_p,
  output logic         e_io_credit_np,
  output logic         e_io_credit_cpl,
  output logic         e_rsp_valid,
  input  logic         e_rsp_ready,
  output logic [31:0]  e_rsp,
  output logic         e_rdone_valid,
  output logic [11:0]  e_rdone_cqid
);

  import ord_tb_pkg::*;

  localparam realtime SAMPLE_LEAD = 0.050;

  localparam int CHANNEL_REQ  = 0;
  localparam int CHANNEL_DATA = 1;
  localparam int CHANNEL_IO   = 2;

  typedef struct {
    longint      due;
    logic [31:0] word;
  } host_event_t;

  realtime     sample_delay;
  longint      cycle;
  bit          up;
  bit          up_seen;

  // host responses
  host_event_t rsp_queue [$];
  host_event_t rdone_queue [$];
  bit          rsp_presenting;
  logic [11:0] uqid_next;
  bit          rdone_in_reset;

  // link credits for .io classes
  int          credit_to_give [3];
  int          credit_given [3];
  int          credit_sent [3];
  longint      due_p [$];
  longint      due_np [$];
  longint      due_cpl [$];
  bit          credit_hold [3];
  int          credit_once [3];
  int          stall_left [3];

  // readies
  int          drop_left [3];
  bit          ready_force_low [3];
  int          ready_once [3];
  bit          prefer_io;

  // valid/ready rule
  bit          last_valid [3];
  bit          last_ready [3];
  logic [63:0]  last_req;
  logic [511:0] last_data;
  logic [11:0]  last_uqid;
  bit           last_bogus;
  logic [127:0] last_hdr;
  logic [511:0] last_payload;

  // measurements
  bit          window_open;
  longint      window_cycles;
  longint      window_lines;
  longint      window_empty;
  longint      window_header_only;
  longint      window_data_stalled;
  longint      window_data_lines;
  longint      window_slots;
  longint      data_lines;
  longint      io_lines;
  longint      req_sent;
  int          data_run;
  int          data_run_max;
  int          rsp_run;
  int          rsp_run_max;

  // ------------------------------------------------------------------ reset state

  initial begin
    sample_delay    = 0.45;
    cycle           = 0;
    up              = 0;
    up_seen         = 0;
    rsp_presenting  = 0;
    uqid_next       = '0;
    rdone_in_reset  = 0;
    prefer_io       = 0;
    window_open     = 0;
    window_cycles   = 0;
    window_lines    = 0;
    window_empty    = 0;
    window_header_only = 0;
    window_data_stalled = 0;
    data_lines      = 0;
    io_lines        = 0;
    req_sent        = 0;
    data_run        = 0;
    data_run_max    = 0;
    rsp_run         = 0;
    rsp_run_max     = 0;
    last_req        = '0;
    last_data       = '0;
    last_uqid       = '0;
    last_bogus      = 0;
    last_hdr        = '0;
    last_payload    = '0;
    for (int k = 0; k < 3; k++) begin
      credit_to_give[k]       = 0;
      credit_given[k]         = 0;
      credit_sent[k]          = 0;
      credit_hold[k]          = 0;
      credit_once[k]          = 0;
      stall_left[k]           = 0;
      drop_left[k]            = 0;
      ready_force_low[k]      = 0;
      ready_once[k]           = 0;
      last_valid[k]           = 0;
      last_ready[k]           = 0;
    end
    e_req_ready     = 0;
    e_data_ready    = 0;
    e_io_ready      = 0;
    e_io_credit_p   = 0;
    e_io_credit_np  = 0;
    e_io_credit_cpl = 0;
    e_rsp_valid     = 0;
    e_rsp           = '0;
    e_rdone_valid   = 0;
    e_rdone_cqid    = '0;
  end

  // ------------------------------------------------------------------ host scheduling

  function automatic void insert_event(ref host_event_t queue [$], input longint due, input logic [31:0] word);
    host_event_t item;
    int position;
    item.due  = due;
    item.word = word;
    position  = queue.size();
    while (position > 0 && queue[position - 1].due > due)
      position--;
    queue.insert(position, item);
  endfunction

  function automatic void push_response(longint due, logic [3:0] opcode, logic [11:0] cqid);
    insert_event(rsp_queue, due, {4'h0, cqid, uqid_next, opcode});
    uqid_next = uqid_next + 1;
  endfunction

  function automatic void push_rdone(longint due, logic [11:0] cqid);
    insert_event(rdone_queue, due, {20'h0, cqid});
  endfunction

  // Responses of one request, counted from its e_req handshake
  function automatic void schedule(request_record request, longint base_cycle);
    int     plan;
    longint base;
    longint go_at;
    longint pull_at;
    longint rdone_at;
    plan = request.plan == PLAN_DEFAULT ? env.settings.response_plan : request.plan;
    if (plan == PLAN_SILENT)
      return;
    if (plan == PLAN_HOLD) begin
      env.held.push_back(request);
      return;
    end
    base     = base_cycle + env.settings.round_trip + env.random.range(0, env.settings.round_trip_spread);
    go_at    = request.go_delay > 0 ? base_cycle + request.go_delay : base;
    pull_at  = request.pull_delay > 0 ? base_cycle + request.pull_delay : base;
    rdone_at = request.rdone_delay > 0 ? base_cycle + request.rdone_delay :
               go_at + env.settings.rdone_offset + env.random.range(0, env.settings.rdone_spread);
    if (rdone_at <= base_cycle)
      rdone_at = base_cycle + 1;
    case (request.kind)
      KIND_W: begin
        if (plan == PLAN_DROP)
          push_response(go_at, RSP_GO_WRITEPULL_DROP, request.cqid);
        else if (plan == PLAN_COMBINED && go_at == pull_at)
          push_response(go_at, RSP_GO_WRITEPULL, request.cqid);
        else if (plan == PLAN_SPLIT_GO_FIRST) begin
          push_response(go_at, RSP_GO, request.cqid);
          push_response(pull_at > go_at ? pull_at : go_at + 1, RSP_WRITEPULL, request.cqid);
        end else begin
          push_response(pull_at, RSP_WRITEPULL, request.cqid);
          push_response(go_at, RSP_GO, request.cqid);
        end
      end
      KIND_RD: begin
        push_response(go_at, RSP_GO, request.cqid);
        push_rdone(rdone_at, request.cqid);
      end
      KIND_RC: push_rdone(rdone_at, request.cqid);
      KIND_GN: push_response(go_at, RSP_GO, request.cqid);
      default: ;
    endcase
  endfunction

  // Takes one credit return that has fallen due
  function automatic bit credit_return_due(int kind);
    case (kind)
      0: if (due_p.size() > 0 && due_p[0] <= cycle + 1) begin
        void'(due_p.pop_front());
        return 1;
      end
      1: if (due_np.size() > 0 && due_np[0] <= cycle + 1) begin
        void'(due_np.pop_front());
        return 1;
      end
      default: if (due_cpl.size() > 0 && due_cpl[0] <= cycle + 1) begin
        void'(due_cpl.pop_front());
        return 1;
      end
    endcase
    return 0;
  endfunction

  // ------------------------------------------------------------------ drive

  task automatic drive();
    bit ready [3];

    // readies, with the link taking at most one line a cycle when asked
    for (int k = 0; k < 3; k++) begin
      case (env.settings.ready_mode[k])
        READY_ALWAYS: ready[k] = 1;
        READY_LOW:    ready[k] = 0;
        default: begin
          if (drop_left[k] > 0) begin
            drop_left[k]--;
            ready[k] = 0;
          end else if (env.random.chance(env.settings.drop_percent_ready)) begin
            drop_left[k] = env.random.range(1, 4) - 1;
            ready[k] = 0;
          end else begin
            ready[k] = 1;
          end
        end
      endcase
      // A channel held low may be granted single handshakes
      if (ready_force_low[k])
        ready[k] = ready_once[k] > 0;
    end
    // A TLP without a payload is not a line and does not compete with e_data
    if (env.settings.one_line_per_cycle && ready[CHANNEL_DATA] && ready[CHANNEL_IO] && e_data_valid && e_io_valid &&
        !e_data_bogus && e_io_hdr[30]) begin
      if (prefer_io)
        ready[CHANNEL_DATA] = 0;
      else
        ready[CHANNEL_IO] = 0;
      prefer_io = !prefer_io;
    end
    if (!e_up && env.east_garbage)
      for (int k = 0; k < 3; k++)
        ready[k] = env.random.chance(50);
    e_req_ready  = ready[CHANNEL_REQ];
    e_data_ready = ready[CHANNEL_DATA];
    e_io_ready   = ready[CHANNEL_IO];

    // class credits, one pulse a cycle each, the pools from the first cycle of e_up
    if (e_up && !up_seen)
      for (int k = 0; k < 3; k++)
        credit_to_give[k] = env.settings.io_credit_pool[k];
    up_seen = e_up;
    begin
      bit pulse [3];
      // Classes starve in turn, so one class without credit must not hold the others
      for (int k = 0; k < 3; k++) begin
        pulse[k] = 0;
        if (stall_left[k] > 0)
          stall_left[k]--;
        else if (env.settings.credit_stalls && env.random.chance(1))
          stall_left[k] = env.random.range(20, 120);
        if (e_up && !credit_hold[k] && stall_left[k] == 0) begin
          if (credit_to_give[k] > 0) begin
            credit_to_give[k]--;
            pulse[k] = 1;
          end else if (credit_return_due(k)) begin
            pulse[k] = 1;
          end
        end else if (e_up && credit_hold[k] && credit_once[k] > 0) begin
          // Single credits granted while the class is held, from the same pool
          if (credit_to_give[k] > 0) begin
            credit_to_give[k]--;
            credit_once[k]--;
            pulse[k] = 1;
          end else if (credit_return_due(k)) begin
            credit_once[k]--;
            pulse[k] = 1;
          end
        end
      end
      // Credits offered while the datapath is in reset must be ignored
      if (!e_up && env.east_garbage)
        for (int k = 0; k < 3; k++)
          pulse[k] = env.random.chance(50);
      e_io_credit_p   = pulse[0];
      e_io_credit_np  = pulse[1];
      e_io_credit_cpl = pulse[2];
    end

    // responses, held until taken
    if (!rsp_presenting && rsp_queue.size() > 0 && rsp_queue[0].due <= cycle + 1) begin
      host_event_t item;
      item           = rsp_queue.pop_front();
      e_rsp          = item.word;
      e_rsp_valid    = 1;
      rsp_presenting = 1;
    end else if (!rsp_presenting) begin
      e_rsp_valid = 0;
    end

    // read data delivered, one a cycle
    e_rdone_valid = 0;
    if ((e_up || rdone_in_reset) && rdone_queue.size() > 0 && rdone_queue[0].due <= cycle + 1) begin
      host_event_t item;
      item          = rdone_queue.pop_front();
      e_rdone_cqid  = item.word[11:0];
      e_rdone_valid = 1;
    end
  endtask

  // ------------------------------------------------------------------ sample

  task automatic sample();
    realtime edge_time;
    cycle++;
    env.model.lclk_cycle     = cycle;
    edge_time                = $realtime + SAMPLE_LEAD;
    // Nothing is judged before the power-on reset has acted
    if (!env.armed) begin
      last_valid = '{0, 0, 0};
      return;
    end

    // Ports stay idle while the datapath is in reset
    assert (e_up || !(e_req_valid || e_data_valid || e_io_valid))
      else env.model.fail($sformatf("east valid (req %0b data %0b io %0b) while e_up is low", e_req_valid,
                                    e_data_valid, e_io_valid));
    assert (e_up || !e_rsp_ready)
      else env.model.fail("e_rsp_ready while e_up is low");
    if (!e_up) begin
      if (up) begin
        for (int k = 0; k < 3; k++) begin
          credit_to_give[k] = 0;
          credit_given[k]   = 0;
          credit_sent[k]    = 0;
        end
        due_p.delete();
        due_np.delete();
        due_cpl.delete();
      end
      up = 0;
    end else begin
      up = 1;
    end

    // Valid and payload held until taken
    assert (!(last_valid[CHANNEL_REQ] && !last_ready[CHANNEL_REQ] && e_up) || (e_req_valid && e_req == last_req))
      else env.model.fail("e_req changed or dropped before its handshake");
    assert (!(last_valid[CHANNEL_DATA] && !last_ready[CHANNEL_DATA] && e_up) ||
            (e_data_valid && e_data == last_data && e_data_uqid == last_uqid && e_data_bogus == last_bogus))
      else env.model.fail("e_data changed or dropped before its handshake");
    assert (!(last_valid[CHANNEL_IO] && !last_ready[CHANNEL_IO] && e_up) ||
            (e_io_valid && e_io_hdr == last_hdr && e_io_data == last_payload))
      else env.model.fail("e_io changed or dropped before its handshake");

    // Credits seen by the block
    if (e_up) begin
      if (e_io_credit_p)
        credit_given[0]++;
      if (e_io_credit_np)
        credit_given[1]++;
      if (e_io_credit_cpl)
        credit_given[2]++;
    end

    // Handshakes of the coming edge
    if (e_req_valid && e_req_ready && ready_force_low[CHANNEL_REQ] && ready_once[CHANNEL_REQ] > 0)
      ready_once[CHANNEL_REQ]--;
    if (e_data_valid && e_data_ready && ready_force_low[CHANNEL_DATA] && ready_once[CHANNEL_DATA] > 0)
      ready_once[CHANNEL_DATA]--;
    if (e_io_valid && e_io_ready && ready_force_low[CHANNEL_IO] && ready_once[CHANNEL_IO] > 0)
      ready_once[CHANNEL_IO]--;
    if (e_rsp_valid && e_rsp_ready) begin
      env.model.response(e_rsp);
      rsp_presenting = 0;
    end
    if (e_rdone_valid && e_up)
      env.model.rdone(e_rdone_cqid);
    if (e_data_valid && e_data_ready) begin
      env.model.data_sent(e_data, e_data_uqid, e_data_bogus);
      data_lines++;
    end
    if (e_req_valid && e_req_ready) begin
      request_record request;
      request = env.model.request_sent(e_req, edge_time);
      if (request != null)
        schedule(request, cycle);
      req_sent++;
    end
    if (e_io_valid && e_io_ready) begin
      tlp_kind_t kind;
      kind = tlp_kind(e_io_hdr);
      void'(env.model.tlp_sent(e_io_hdr, e_io_data, edge_time));
      credit_sent[kind]++;
      assert (credit_sent[kind] <= credit_given[kind])
        else env.model.fail($sformatf("%s TLP sent with no link credit (%0d sent, %0d given)", tlp_name(kind),
                                      credit_sent[kind], credit_given[kind]));
      case (kind)
        TLP_P:   due_p.push_back(cycle + env.settings.io_credit_delay);
        TLP_NP:  due_np.push_back(cycle + env.settings.io_credit_delay);
        default: due_cpl.push_back(cycle + env.settings.io_credit_delay);
      endcase
      io_lines++;
    end

    // longest runs of back-to-back events
    data_run = (e_data_valid && e_data_ready) ? data_run + 1 : 0;
    rsp_run  = (e_rsp_valid && e_rsp_ready) ? rsp_run + 1 : 0;
    if (data_run > data_run_max)
      data_run_max = data_run;
    if (rsp_run > rsp_run_max)
      rsp_run_max = rsp_run;

    if (window_open) begin
      window_cycles++;
      window_lines += (e_data_valid && e_data_ready && !e_data_bogus) + (e_io_valid && e_io_ready && e_io_hdr[30]);
      window_data_lines += e_data_valid && e_data_ready && !e_data_bogus;
      window_slots += env.model.slots_held;
      if (!e_data_valid && !e_io_valid)
        window_empty++;
      else if (!e_data_valid && e_io_valid && !e_io_hdr[30])
        window_header_only++;
      if (!e_data_valid && !e_rsp_ready)
        window_data_stalled++;
    end

    last_valid   = '{e_req_valid, e_data_valid, e_io_valid};
    last_ready   = '{e_req_ready, e_data_ready, e_io_ready};
    last_req     = e_req;
    last_data    = e_data;
    last_uqid    = e_data_uqid;
    last_bogus   = e_data_bogus;
    last_hdr     = e_io_hdr;
    last_payload = e_io_data;
  endtask

  always begin
    @(negedge lclk);
    drive();
    #(sample_delay);
    sample();
  end

  // ------------------------------------------------------------------ test access

  function automatic bit idle();
    return rsp_queue.size() == 0 && !rsp_presenting && rdone_queue.size() == 0;
  endfunction

  function automatic void inject_response(longint delay, logic [3:0] opcode, logic [11:0] cqid);
    push_response(cycle + delay, opcode, cqid);
  endfunction

  function automatic void inject_rdone(longint delay, logic [11:0] cqid);
    push_rdone(cycle + delay, cqid);
  endfunction

  // Held requests get their responses from now on
  function automatic void release_held(int delay, int plan);
    while (env.held.size() > 0) begin
      request_record request;
      request = env.held.pop_front();
      request.plan     = plan;
      request.go_delay = 0;
      request.pull_delay = 0;
      request.rdone_delay = 0;
      schedule(request, cycle + delay - env.settings.round_trip);
    end
  endfunction

  function automatic void forget_all();
    rsp_queue.delete();
    rdone_queue.delete();
    rsp_presenting = 0;
    e_rsp_valid    = 0;
  endfunction

  function automatic void open_window();
    window_open   = 1;
    window_cycles = 0;
    window_lines  = 0;
    window_empty  = 0;
    window_header_only = 0;
    window_data_stalled = 0;
    window_data_lines = 0;
    window_slots = 0;
  endfunction

  function automatic void close_window();
    window_open = 0;
  endfunction

endmodule

// -----------------------------------------------------------------------------
// ord_scoreboard.sv : slot state, response filter and epoch counters
// -----------------------------------------------------------------------------
module ord_scoreboard #(
  parameter int SLOTS = 128,
  localparam int SLOT_BITS = $clog2(SLOTS),
  localparam int GEN_BITS = 12 - SLOT_BITS
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic [GEN_BITS-1:0]  generation,

  input  logic                 load_valid,
  input  logic [SLOT_BITS-1:0] load_slot,
  input  logic [4:0]           load_opcode,
  input  logic [3:0]           load_epoch,
  output logic                 issue_valid,

  input  logic                 response_valid,
  input  logic [27:0]          response,
  input  logic                 rdone_valid,
  input  logic [11:0]          rdone_cqid,

  input  logic                 line_sent,
  input  logic [SLOT_BITS-1:0] line_slot,
  input  logic [3:0]           line_epoch,

  output logic                 pull_valid,
  output logic [SLOT_BITS-1:0] pull_slot,
  output logic [11:0]          pull_uqid,
  output logic [3:0]           pull_epoch,
  output logic                 pull_bogus,

  output logic [15:0]          epoch_zero,

  output logic                 ret_push,
  output logic [SLOT_BITS-1:0] ret_slot,
  input  logic                 ret_full,

  output logic                 response_taken,
  output logic                 err_opcode,
  output logic                 err_stale,
  output logic                 err_duplicate,
  output logic                 err_class,
  output logic                 err_rdone,
  output logic [7:0]           slots_held
);

  // Request classes
  localparam logic [1:0] CLASS_RC = 2'd0;
  localparam logic [1:0] CLASS_RD = 2'd1;
  localparam logic [1:0] CLASS_GN = 2'd2;
  localparam logic [1:0] CLASS_W  = 2'd3;

  // Response opcodes
  localparam logic [3:0] RSP_WRITEPULL    = 4'b0001;
  localparam logic [3:0] RSP_GO           = 4'b0100;
  localparam logic [3:0] RSP_GO_WRITEPULL = 4'b0101;
  localparam logic [3:0] RSP_GO_DROP      = 4'b1000;

  localparam int GROUP_SIZE = 16;
  localparam int GROUPS     = SLOTS / GROUP_SIZE;
  localparam int GROUP_BITS = SLOT_BITS - 4;

  // ---------------------------------------------------------------------------
  // Slot state
  // ---------------------------------------------------------------------------

  logic [SLOTS-1:0] busy;
  logic [1:0]       slot_class [SLOTS];
  logic [3:0]       slot_epoch [SLOTS];
  logic [SLOTS-1:0] got_go;
  logic [SLOTS-1:0] pulled;
  logic [SLOTS-1:0] got_data;
  logic [SLOTS-1:0] done;

  // ---------------------------------------------------------------------------
  // Issue and line-sent registers
  // ---------------------------------------------------------------------------

  // Both events are registered here with their epoch already decoded, so
  // the counter update starts from flops.

  logic [1:0]           load_class;
  logic [SLOT_BITS-1:0] issue_slot;
  logic [1:0]           issue_class;
  logic [3:0]           issue_epoch;
  logic [15:0]          issue_write_hit;
  logic                 sent_valid;
  logic [SLOT_BITS-1:0] sent_slot;
  logic [15:0]          sent_hit;

  always_comb begin
    case (load_opcode)
      5'b00001:
        load_class = CLASS_RC;
      5'b00010,
      5'b00011,
      5'b00100:
        load_class = CLASS_RD;
      5'b00110,
      5'b00111,
      5'b01001,
      5'b01010,
      5'b01100,
      5'b01101,
      5'b01110:
        load_class = CLASS_W;
      default:
        load_class = CLASS_GN;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_valid     <= 1'b0;
      issue_write_hit <= '0;
      sent_valid      <= 1'b0;
      sent_hit        <= '0;
    end else begin
      issue_valid <= load_valid;
      sent_valid  <= line_sent;
      for (int e = 0; e < 16; e++) begin
        issue_write_hit[e] <= load_valid & (load_class == CLASS_W) & (load_epoch == 4'(e));
        sent_hit[e]        <= line_sent & (line_epoch == 4'(e));
      end
    end
  end

  always_ff @(posedge clk) begin
    issue_slot  <= load_slot;
    issue_class <= load_class;
    issue_epoch <= load_epoch;
    sent_slot   <= line_slot;
  end

  // ---------------------------------------------------------------------------
  // Response input register
  // ---------------------------------------------------------------------------

  logic                 rsp_in_valid;
  logic [3:0]           rsp_in_opcode;
  logic [11:0]          rsp_in_uqid;
  logic [11:0]          rsp_in_cqid;
  logic [SLOT_BITS-1:0] rsp_in_slot;
  logic [SLOTS-1:0]     rsp_in_hit;
  logic                 rdone_in_valid;
  logic [11:0]          rdone_in_cqid;
  logic [SLOT_BITS-1:0] rdone_in_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      rsp_in_valid   <= 1'b0;
      rdone_in_valid <= 1'b0;
    end else begin
      rsp_in_valid   <= response_valid;
      rdone_in_valid <= rdone_valid;
    end
  end

  always_ff @(posedge clk) begin
    rsp_in_opcode <= response[3:0];
    rsp_in_uqid   <= response[15:4];
    rsp_in_cqid   <= response[27:16];
    rdone_in_cqid <= rdone_cqid;
  end

  // The response slot is also kept decoded, so the lookup below is a
  // shallow AND-OR rather than a mux with a heavily loaded select.
  always_ff @(posedge clk) begin
    for (int i = 0; i < SLOTS; i++) begin
      rsp_in_hit[i] <= response[16 +: SLOT_BITS] == SLOT_BITS'(i);
    end
  end

  assign rsp_in_slot    = rsp_in_cqid[SLOT_BITS-1:0];
  assign rdone_in_slot  = rdone_in_cqid[SLOT_BITS-1:0];
  assign response_taken = rsp_in_valid;

  // ---------------------------------------------------------------------------
  // Slot lookup
  // ---------------------------------------------------------------------------

  // The lookup is registered a cycle ahead of the apply step, so an event
  // applied to the same slot in that cycle is merged into the looked-up bits.

  logic                 rsp_look_valid;
  logic [3:0]           rsp_look_opcode;
  logic [11:0]          rsp_look_uqid;
  logic [SLOT_BITS-1:0] rsp_look_slot;
  logic                 rsp_look_current;
  logic                 rsp_look_busy;
  logic [1:0]           rsp_look_class;
  logic [3:0]           rsp_look_epoch;
  logic                 rsp_look_go;
  logic                 rsp_look_pulled;

  logic                 rdone_look_valid;
  logic [SLOT_BITS-1:0] rdone_look_slot;
  logic                 rdone_look_current;
  logic                 rdone_look_busy;
  logic [1:0]           rdone_look_class;
  logic                 rdone_look_data;

  logic                 go_event;
  logic                 pull_event;
  logic                 drop_event;
  logic                 rdone_event;
  logic                 rsp_repeat;
  logic                 rdone_repeat;

  logic       rsp_in_busy;
  logic [1:0] rsp_in_class;
  logic [3:0] rsp_in_epoch;
  logic       rsp_in_go;
  logic       rsp_in_pulled;

  always_comb begin
    rsp_in_busy   = 1'b0;
    rsp_in_class  = '0;
    rsp_in_epoch  = '0;
    rsp_in_go     = 1'b0;
    rsp_in_pulled = 1'b0;
    for (int i = 0; i < SLOTS; i++) begin
      rsp_in_busy   = rsp_in_busy | (rsp_in_hit[i] & busy[i]);
      rsp_in_class  = rsp_in_class | ({2{rsp_in_hit[i]}} & slot_class[i]);
      rsp_in_epoch  = rsp_in_epoch | ({4{rsp_in_hit[i]}} & slot_epoch[i]);
      rsp_in_go     = rsp_in_go | (rsp_in_hit[i] & got_go[i]);
      rsp_in_pulled = rsp_in_pulled | (rsp_in_hit[i] & pulled[i]);
    end
  end

  assign rsp_repeat   = rsp_look_valid & (rsp_look_slot == rsp_in_slot);
  assign rdone_repeat = rdone_look_valid & (rdone_look_slot == rdone_in_slot);

  always_ff @(posedge clk) begin
    if (rst) begin
      rsp_look_valid   <= 1'b0;
      rdone_look_valid <= 1'b0;
    end else begin
      rsp_look_valid   <= rsp_in_valid;
      rdone_look_valid <= rdone_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    rsp_look_opcode    <= rsp_in_opcode;
    rsp_look_uqid      <= rsp_in_uqid;
    rsp_look_slot      <= rsp_in_slot;
    rsp_look_current   <= rsp_in_cqid[11:SLOT_BITS] == generation;
    rsp_look_busy      <= rsp_in_busy;
    rsp_look_class     <= rsp_in_class;
    rsp_look_epoch     <= rsp_in_epoch;
    rsp_look_go        <= rsp_in_go | (rsp_repeat & go_event);
    rsp_look_pulled    <= rsp_in_pulled | (rsp_repeat & pull_event);
    rdone_look_slot    <= rdone_in_slot;
    rdone_look_current <= rdone_in_cqid[11:SLOT_BITS] == generation;
    rdone_look_busy    <= busy[rdone_in_slot];
    rdone_look_class   <= slot_class[rdone_in_slot];
    rdone_look_data    <= got_data[rdone_in_slot] | (rdone_repeat & rdone_event);
  end

  // ---------------------------------------------------------------------------
  // Response filter
  // ---------------------------------------------------------------------------

  logic rsp_pull;
  logic rsp_go;
  logic rsp_go_pull;
  logic rsp_drop;
  logic rsp_reserved;
  logic rsp_wants_go;
  logic rsp_wants_pull;
  logic rsp_stale;
  logic rsp_wrong_class;
  logic rsp_duplicate;
  logic rsp_legal;

  assign rsp_pull        = rsp_look_opcode == RSP_WRITEPULL;
  assign rsp_go          = rsp_look_opcode == RSP_GO;
  assign rsp_go_pull     = rsp_look_opcode == RSP_GO_WRITEPULL;
  assign rsp_drop        = rsp_look_opcode == RSP_GO_DROP;
  assign rsp_reserved    = ~(rsp_pull | rsp_go | rsp_go_pull | rsp_drop);
  assign rsp_wants_go    = rsp_go | rsp_go_pull | rsp_drop;
  assign rsp_wants_pull  = rsp_pull | rsp_go_pull | rsp_drop;
  assign rsp_stale       = ~rsp_look_current | ~rsp_look_busy;
  assign rsp_wrong_class = (rsp_wants_go & (rsp_look_class == CLASS_RC))
                         | (rsp_wants_pull & (rsp_look_class != CLASS_W));
  assign rsp_duplicate   = (rsp_wants_go & rsp_look_go) | (rsp_wants_pull & rsp_look_pulled);
  assign rsp_legal       = ~rsp_reserved & ~rsp_stale & ~rsp_wrong_class & ~rsp_duplicate;

  assign go_event   = rsp_look_valid & rsp_legal & rsp_wants_go;
  assign pull_event = rsp_look_valid & rsp_legal & rsp_wants_pull;
  assign drop_event = rsp_look_valid & rsp_legal & rsp_drop;

  // A rejected WritePull is still answered, with a bogus line
  assign pull_valid = rsp_look_valid & (rsp_pull | rsp_go_pull);
  assign pull_slot  = rsp_look_slot;
  assign pull_uqid  = rsp_look_uqid;
  assign pull_epoch = rsp_look_epoch;
  assign pull_bogus = ~rsp_legal;

  // ---------------------------------------------------------------------------
  // Read completion filter
  // ---------------------------------------------------------------------------

  logic rdone_legal;

  assign rdone_legal = rdone_look_current
                     & rdone_look_busy
                     & ((rdone_look_class == CLASS_RC) | (rdone_look_class == CLASS_RD))
                     & ~rdone_look_data;
  assign rdone_event = rdone_look_valid & rdone_legal;

  // ---------------------------------------------------------------------------
  // Error pulses
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      err_opcode    <= 1'b0;
      err_stale     <= 1'b0;
      err_class     <= 1'b0;
      err_duplicate <= 1'b0;
      err_rdone     <= 1'b0;
    end else begin
      err_opcode    <= rsp_look_valid & rsp_reserved;
      err_stale     <= rsp_look_valid & ~rsp_reserved & rsp_stale;
      err_class     <= rsp_look_valid & ~rsp_reserved & ~rsp_stale & rsp_wrong_class;
      err_duplicate <= rsp_look_valid & ~rsp_reserved & ~rsp_stale & ~rsp_wrong_class & rsp_duplicate;
      err_rdone     <= rdone_look_valid & ~rdone_legal;
    end
  end

  // ---------------------------------------------------------------------------
  // Retire selection
  // ---------------------------------------------------------------------------

  // Lowest completed slot first, found in groups of 16 to keep the search
  // shallow. The slot leaves the busy set when it is selected.

  logic [SLOTS-1:0]      first_in_group;
  logic [3:0]            group_offset [GROUPS];
  logic [GROUPS-1:0]     group_any;
  logic [GROUPS-1:0]     group_first;
  logic [GROUP_BITS-1:0] select_group;
  logic [3:0]            select_offset;
  logic                  select_found;
  logic                  select_load;
  logic [SLOTS-1:0]      select_hit;
  logic                  held_valid;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic [GROUP_SIZE-1:0] group_done;

    assign group_done   = done[g*GROUP_SIZE +: GROUP_SIZE];
    assign group_any[g] = |group_done;

    if (g == 0) begin : g_lowest
      assign group_first[g] = group_any[g];
    end else begin : g_upper
      assign group_first[g] = group_any[g] & ~|group_any[g-1:0];
    end

    for (genvar j = 0; j < GROUP_SIZE; j++) begin : g_slot
      if (j == 0) begin : g_lowest
        assign first_in_group[g*GROUP_SIZE+j] = group_done[j];
      end else begin : g_upper
        assign first_in_group[g*GROUP_SIZE+j] = group_done[j] & ~|group_done[j-1:0];
      end
    end

    always_comb begin
      group_offset[g] = '0;
      for (int j = 0; j < GROUP_SIZE; j++) begin
        group_offset[g] = group_offset[g] | ({4{first_in_group[g*GROUP_SIZE+j]}} & 4'(j));
      end
    end
  end

  always_comb begin
    select_group  = '0;
    select_offset = '0;
    for (int g = 0; g < GROUPS; g++) begin
      select_group  = select_group | ({GROUP_BITS{group_first[g]}} & GROUP_BITS'(g));
      select_offset = select_offset | ({4{group_first[g]}} & group_offset[g]);
    end
  end

  for (genvar i = 0; i < SLOTS; i++) begin : g_hit
    assign select_hit[i] = select_load & first_in_group[i] & group_first[i/GROUP_SIZE];
  end

  assign select_found = |group_any;
  assign select_load  = ~held_valid | ~ret_full;
  assign ret_push     = held_valid & ~ret_full;

  always_ff @(posedge clk) begin
    if (rst)
      held_valid <= 1'b0;
    else if (select_load)
      held_valid <= select_found;
  end

  always_ff @(posedge clk) begin
    if (select_load)
      ret_slot <= {select_group, select_offset};
  end

  // ---------------------------------------------------------------------------
  // Slot state update
  // ---------------------------------------------------------------------------

  for (genvar i = 0; i < SLOTS; i++) begin : g_slot
    logic issue_hit;
    logic data_hit;

    assign issue_hit = issue_valid & (issue_slot == SLOT_BITS'(i));
    assign data_hit  = (drop_event & (rsp_look_slot == SLOT_BITS'(i)))
                     | (rdone_event & (rdone_look_slot == SLOT_BITS'(i)))
                     | (sent_valid & (sent_slot == SLOT_BITS'(i)));
    assign done[i]   = busy[i]
                     & (got_go[i] | (slot_class[i] == CLASS_RC))
                     & (got_data[i] | (slot_class[i] == CLASS_GN));

    always_ff @(posedge clk) begin
      if (rst)
        busy[i] <= 1'b0;
      else if (issue_hit)
        busy[i] <= 1'b1;
      else if (select_hit[i])
        busy[i] <= 1'b0;
    end

    always_ff @(posedge clk) begin
      if (issue_hit) begin
        slot_class[i] <= issue_class;
        slot_epoch[i] <= issue_epoch;
        got_go[i]     <= 1'b0;
        pulled[i]     <= 1'b0;
        got_data[i]   <= 1'b0;
      end else begin
        if (go_event & (rsp_look_slot == SLOT_BITS'(i)))
          got_go[i] <= 1'b1;
        if (pull_event & (rsp_look_slot == SLOT_BITS'(i)))
          pulled[i] <= 1'b1;
        if (data_hit)
          got_data[i] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      slots_held <= '0;
    else
      slots_held <= slots_held + {7'd0, issue_valid} - {7'd0, select_load & select_found};
  end

  // ---------------------------------------------------------------------------
  // Epoch counters
  // ---------------------------------------------------------------------------

  // A GO or a drop reaches its counter a cycle after the filter, which can
  // only hold a flag longer. The add of an issue and the issued count move
  // on the same edge.

  logic [15:0] take_go_hit;
  logic [15:0] take_drop_hit;
  logic [8:0]  epoch_count [16];

  always_ff @(posedge clk) begin
    if (rst) begin
      take_go_hit   <= '0;
      take_drop_hit <= '0;
    end else begin
      for (int e = 0; e < 16; e++) begin
        take_go_hit[e]   <= go_event & (rsp_look_class == CLASS_W) & (rsp_look_epoch == 4'(e));
        take_drop_hit[e] <= drop_event & (rsp_look_epoch == 4'(e));
      end
    end
  end

  for (genvar e = 0; e < 16; e++) begin : g_epoch
    logic [1:0] subtract;

    assign subtract = {1'b0, take_go_hit[e]} + {1'b0, take_drop_hit[e]} + {1'b0, sent_hit[e]};

    always_ff @(posedge clk) begin
      if (rst)
        epoch_count[e] <= '0;
      else
        epoch_count[e] <= epoch_count[e] + {7'd0, issue_write_hit[e], 1'b0} - {7'd0, subtract};
    end

    assign epoch_zero[e] = epoch_count[e] == 9'd0;
  end

endmodule

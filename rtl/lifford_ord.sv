// -----------------------------------------------------------------------------
// lifford_ord.sv : CXL.cache and CXL.io ordering merger
// -----------------------------------------------------------------------------
module lifford_ord #(
  parameter int SLOTS       = 128,
  parameter int SCAN_CHAINS = 32
) (
  input  logic                   fclk,
  input  logic                   fclk_rst_n,
  input  logic                   lclk,
  input  logic                   lclk_rst_n,
  input  logic                   por_n,
  input  logic                   cclk_rst_n,
  input  logic                   test_mode,
  input  logic                   scan_en,
  // Chains are stitched after synthesis
  // verilator lint_off UNUSEDSIGNAL
  input  logic [SCAN_CHAINS-1:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [SCAN_CHAINS-1:0] scan_out,

  input  logic                   w_req_valid,
  // Request bits 63:53 are ignored
  // verilator lint_off UNUSEDSIGNAL
  input  logic [63:0]            w_req,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                   w_data_valid,
  input  logic [511:0]           w_data,
  input  logic                   w_io_valid,
  input  logic [127:0]           w_io_hdr,
  input  logic [511:0]           w_io_data,
  input  logic                   w_io_flag,
  output logic                   w_req_credit,
  output logic                   w_io_credit_p,
  output logic                   w_io_credit_np,
  output logic                   w_io_credit_cpl,
  output logic                   w_flag_credit,
  output logic                   w_cqid_valid,
  output logic [11:0]            w_cqid,
  output logic                   w_cqid_drop,
  output logic                   w_up,

  output logic                   e_req_valid,
  input  logic                   e_req_ready,
  output logic [63:0]            e_req,
  output logic                   e_data_valid,
  input  logic                   e_data_ready,
  output logic [511:0]           e_data,
  output logic [11:0]            e_data_uqid,
  output logic                   e_data_bogus,
  output logic                   e_io_valid,
  input  logic                   e_io_ready,
  output logic [127:0]           e_io_hdr,
  output logic [511:0]           e_io_data,
  input  logic                   e_io_credit_p,
  input  logic                   e_io_credit_np,
  input  logic                   e_io_credit_cpl,
  input  logic                   e_rsp_valid,
  output logic                   e_rsp_ready,
  input  logic [31:0]            e_rsp,
  input  logic                   e_rdone_valid,
  input  logic [11:0]            e_rdone_cqid,
  output logic                   e_up,

  input  logic                   s_awvalid,
  output logic                   s_awready,
  input  logic [11:0]            s_awaddr,
  input  logic                   s_wvalid,
  output logic                   s_wready,
  input  logic [31:0]            s_wdata,
  input  logic [3:0]             s_wstrb,
  output logic                   s_bvalid,
  input  logic                   s_bready,
  output logic [1:0]             s_bresp,
  input  logic                   s_arvalid,
  output logic                   s_arready,
  input  logic [11:0]            s_araddr,
  output logic                   s_rvalid,
  input  logic                   s_rready,
  output logic [31:0]            s_rdata,
  output logic [1:0]             s_rresp,
  output logic                   s_irq,
  output logic                   s_cclk
);

  localparam int SLOT_BITS  = (SLOTS > 64) ? 7 : 6;
  localparam int GEN_BITS   = 12 - SLOT_BITS;
  localparam int COUNT_BITS = 9;

  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------
  logic                cclk;
  logic                cclk_reset;
  logic                cclk_hold;
  logic                fclk_up;
  logic                fclk_reset;
  logic                fclk_por_reset;
  logic                lclk_por_reset;
  logic                lclk_up;
  logic                lclk_reset;
  logic [GEN_BITS-1:0] generation;
  logic [GEN_BITS-1:0] fclk_generation;
  logic [3:0]          fclk_flag_limit;
  logic [3:0]          epoch_limit;

  ord_clock_reset #(
    .GEN_BITS (GEN_BITS)
  ) u_clock_reset (
    .fclk            (fclk),
    .lclk            (lclk),
    .fclk_rst_n      (fclk_rst_n),
    .lclk_rst_n      (lclk_rst_n),
    .por_n           (por_n),
    .cclk_rst_n      (cclk_rst_n),
    .test_mode       (test_mode),
    .epoch_limit     (epoch_limit),
    .cclk            (cclk),
    .cclk_reset      (cclk_reset),
    .cclk_hold       (cclk_hold),
    .fclk_up         (fclk_up),
    .fclk_reset      (fclk_reset),
    .fclk_por_reset  (fclk_por_reset),
    .lclk_por_reset  (lclk_por_reset),
    .lclk_up         (lclk_up),
    .lclk_reset      (lclk_reset),
    .generation      (generation),
    .fclk_generation (fclk_generation),
    .fclk_flag_limit (fclk_flag_limit)
  );

  assign s_cclk   = cclk;
  assign w_up     = fclk_up;
  assign e_up     = lclk_up;
  assign scan_out = '0;

  // ---------------------------------------------------------------------------
  // Ingress
  // ---------------------------------------------------------------------------
  logic                  req_push;
  logic [63:0]           req_header;
  logic                  req_ordered;
  logic [COUNT_BITS-1:0] req_pstamp;
  logic                  data_push;
  logic [SLOT_BITS-1:0]  data_slot;
  logic [511:0]          data_line;
  logic [COUNT_BITS-1:0] fclk_req_wcount;
  logic                  io_push;
  logic [2:0]            io_class;
  logic [127:0]          io_header;
  logic [511:0]          io_payload;
  logic                  io_flag;
  logic [3:0]            io_epoch;
  logic [COUNT_BITS-1:0] io_stamp;
  logic [COUNT_BITS-1:0] fclk_p_wcount;
  logic                  p_full;
  logic                  np_full;
  logic                  cpl_full;
  logic                  p_freed;
  logic                  np_freed;
  logic                  cpl_freed;
  logic                  flag_freed;
  logic                  ret_valid;
  logic [SLOT_BITS-1:0]  ret_slot_fclk;
  logic [6:0]            fclk_errors;

  ord_ingress #(
    .SLOTS      (SLOTS),
    .SLOT_BITS  (SLOT_BITS),
    .GEN_BITS   (GEN_BITS),
    .COUNT_BITS (COUNT_BITS)
  ) u_ingress (
    .clk             (fclk),
    .reset           (fclk_reset),
    .up              (fclk_up),
    .scan_en         (scan_en),
    .generation      (fclk_generation),
    .flag_limit      (fclk_flag_limit),
    .w_req_valid     (w_req_valid),
    .w_req           (w_req[52:0]),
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
    .req_push        (req_push),
    .req_header      (req_header),
    .req_ordered     (req_ordered),
    .req_pstamp      (req_pstamp),
    .data_push       (data_push),
    .data_slot       (data_slot),
    .data_line       (data_line),
    .req_wcount      (fclk_req_wcount),
    .io_push         (io_push),
    .io_class        (io_class),
    .io_header       (io_header),
    .io_payload      (io_payload),
    .io_flag         (io_flag),
    .io_epoch        (io_epoch),
    .io_stamp        (io_stamp),
    .p_wcount        (fclk_p_wcount),
    .p_full          (p_full),
    .np_full         (np_full),
    .cpl_full        (cpl_full),
    .p_freed         (p_freed),
    .np_freed        (np_freed),
    .cpl_freed       (cpl_freed),
    .flag_freed      (flag_freed),
    .ret_valid       (ret_valid),
    .ret_slot        (ret_slot_fclk),
    .error           (fclk_errors)
  );

  // ---------------------------------------------------------------------------
  // Queues
  // ---------------------------------------------------------------------------
  logic [COUNT_BITS-1:0] req_wcount;
  logic [SLOT_BITS-1:0]  req_raddr;
  logic                  req_ren;
  logic [63:0]           req_rdata;
  logic [SLOT_BITS-1:0]  req_sb_index;
  logic                  req_sb_ordered;
  logic [COUNT_BITS-1:0] req_sb_pstamp;
  logic [SLOT_BITS-1:0]  data_raddr;
  logic                  data_ren;
  logic [511:0]          data_rdata;

  ord_cache_queue #(
    .SLOTS      (SLOTS),
    .SLOT_BITS  (SLOT_BITS),
    .COUNT_BITS (COUNT_BITS)
  ) u_cache_queue (
    .fclk            (fclk),
    .fclk_reset      (fclk_reset),
    .lclk            (lclk),
    .lclk_reset      (lclk_reset),
    .req_push        (req_push),
    .req_header      (req_header),
    .req_ordered     (req_ordered),
    .req_pstamp      (req_pstamp),
    .data_push       (data_push),
    .data_slot       (data_slot),
    .data_line       (data_line),
    .fclk_req_wcount (fclk_req_wcount),
    .req_wcount      (req_wcount),
    .req_raddr       (req_raddr),
    .req_ren         (req_ren),
    .req_rdata       (req_rdata),
    .req_sb_index    (req_sb_index),
    .req_sb_ordered  (req_sb_ordered),
    .req_sb_pstamp   (req_sb_pstamp),
    .data_raddr      (data_raddr),
    .data_ren        (data_ren),
    .data_rdata      (data_rdata)
  );

  logic [COUNT_BITS-1:0] p_wcount;
  logic [COUNT_BITS-1:0] np_wcount;
  logic [COUNT_BITS-1:0] cpl_wcount;
  logic [COUNT_BITS-1:0] p_rcount;
  logic [COUNT_BITS-1:0] np_rcount;
  logic [COUNT_BITS-1:0] cpl_rcount;
  logic [5:0]            io_raddr;
  logic                  io_ren;
  logic [127:0]          io_hdr_rdata;
  logic [511:0]          io_data_rdata;
  logic [5:0]            p_sb_index;
  logic                  p_sb_flag;
  logic [COUNT_BITS-1:0] p_sb_stamp;
  logic [5:0]            phead_sb_index;
  logic                  phead_sb_flag;
  logic [3:0]            phead_sb_epoch;
  logic [5:0]            np_sb_index;
  logic [COUNT_BITS-1:0] np_sb_stamp;
  logic [5:0]            cpl_sb_index;
  logic [COUNT_BITS-1:0] cpl_sb_stamp;
  logic [6:0]            events;

  ord_io_queue #(
    .COUNT_BITS (COUNT_BITS)
  ) u_io_queue (
    .fclk           (fclk),
    .fclk_reset     (fclk_reset),
    .lclk           (lclk),
    .lclk_reset     (lclk_reset),
    .io_push        (io_push),
    .io_class       (io_class),
    .io_header      (io_header),
    .io_payload     (io_payload),
    .io_flag        (io_flag),
    .io_epoch       (io_epoch),
    .io_stamp       (io_stamp),
    .fclk_p_wcount  (fclk_p_wcount),
    .p_full         (p_full),
    .np_full        (np_full),
    .cpl_full       (cpl_full),
    .p_freed        (p_freed),
    .np_freed       (np_freed),
    .cpl_freed      (cpl_freed),
    .flag_freed     (flag_freed),
    .p_wcount       (p_wcount),
    .np_wcount      (np_wcount),
    .cpl_wcount     (cpl_wcount),
    .p_rcount       (p_rcount),
    .np_rcount      (np_rcount),
    .cpl_rcount     (cpl_rcount),
    .flag_sent      (events[5]),
    .io_raddr       (io_raddr),
    .io_ren         (io_ren),
    .io_hdr_rdata   (io_hdr_rdata),
    .io_data_rdata  (io_data_rdata),
    .p_sb_index     (p_sb_index),
    .p_sb_flag      (p_sb_flag),
    .p_sb_stamp     (p_sb_stamp),
    .phead_sb_index (phead_sb_index),
    .phead_sb_flag  (phead_sb_flag),
    .phead_sb_epoch (phead_sb_epoch),
    .np_sb_index    (np_sb_index),
    .np_sb_stamp    (np_sb_stamp),
    .cpl_sb_index   (cpl_sb_index),
    .cpl_sb_stamp   (cpl_sb_stamp)
  );

  logic                 ret_push;
  logic [SLOT_BITS-1:0] ret_slot;
  logic                 ret_full;

  ord_slot_return #(
    .SLOT_BITS (SLOT_BITS)
  ) u_slot_return (
    .lclk       (lclk),
    .lclk_reset (lclk_reset),
    .push       (ret_push),
    .push_slot  (ret_slot),
    .full       (ret_full),
    .fclk       (fclk),
    .fclk_reset (fclk_reset),
    .pop_valid  (ret_valid),
    .pop_slot   (ret_slot_fclk)
  );

  // ---------------------------------------------------------------------------
  // Egress
  // ---------------------------------------------------------------------------
  // East handshakes are masked while e_up is low, so that no transfer is taken
  // in the cycles between the ports going idle and the state reset
  logic       cache_en;
  logic       io_en;
  logic       egress_req_valid;
  logic       egress_data_valid;
  logic       egress_io_valid;
  logic       egress_rsp_ready;
  logic [4:0] lclk_errors;
  logic [7:0] slots_busy;

  ord_egress #(
    .SLOTS (SLOTS)
  ) u_egress (
    .clk               (lclk),
    .rst               (lclk_reset),
    .scan_en           (scan_en),
    .generation        (generation),
    .cache_en          (cache_en),
    .io_en             (io_en),
    .req_wcount        (req_wcount),
    .req_raddr         (req_raddr),
    .req_ren           (req_ren),
    .req_rdata         (req_rdata),
    .req_sb_index      (req_sb_index),
    .req_sb_ordered    (req_sb_ordered),
    .req_sb_pstamp     (req_sb_pstamp),
    .data_raddr        (data_raddr),
    .data_ren          (data_ren),
    .data_rdata        (data_rdata),
    .p_wcount          (p_wcount),
    .np_wcount         (np_wcount),
    .cpl_wcount        (cpl_wcount),
    .p_rcount          (p_rcount),
    .np_rcount         (np_rcount),
    .cpl_rcount        (cpl_rcount),
    .io_raddr          (io_raddr),
    .io_ren            (io_ren),
    .io_hdr_rdata      (io_hdr_rdata),
    .io_data_rdata     (io_data_rdata),
    .p_sb_index        (p_sb_index),
    .p_sb_flag         (p_sb_flag),
    .p_sb_stamp        (p_sb_stamp),
    .phead_sb_index    (phead_sb_index),
    .phead_sb_flag     (phead_sb_flag),
    .phead_sb_epoch    (phead_sb_epoch),
    .np_sb_index       (np_sb_index),
    .cpl_sb_index      (cpl_sb_index),
    .np_sb_stamp       (np_sb_stamp),
    .cpl_sb_stamp      (cpl_sb_stamp),
    .ret_push          (ret_push),
    .ret_slot          (ret_slot),
    .ret_full          (ret_full),
    .e_req_valid       (egress_req_valid),
    .e_req_ready       (e_req_ready & lclk_up),
    .e_req             (e_req),
    .e_data_valid      (egress_data_valid),
    .e_data_ready      (e_data_ready & lclk_up),
    .e_data            (e_data),
    .e_data_uqid       (e_data_uqid),
    .e_data_bogus      (e_data_bogus),
    .e_io_valid        (egress_io_valid),
    .e_io_ready        (e_io_ready & lclk_up),
    .e_io_hdr          (e_io_hdr),
    .e_io_data         (e_io_data),
    .e_io_credit_p     (e_io_credit_p & lclk_up),
    .e_io_credit_np    (e_io_credit_np & lclk_up),
    .e_io_credit_cpl   (e_io_credit_cpl & lclk_up),
    .e_rsp_valid       (e_rsp_valid & lclk_up),
    .e_rsp_ready       (egress_rsp_ready),
    .e_rsp             (e_rsp),
    .e_rdone_valid     (e_rdone_valid & lclk_up),
    .e_rdone_cqid      (e_rdone_cqid),
    .ev_req_sent       (events[0]),
    .ev_data_sent      (events[1]),
    .ev_p_sent         (events[2]),
    .ev_np_sent        (events[3]),
    .ev_cpl_sent       (events[4]),
    .ev_flag_sent      (events[5]),
    .ev_rsp            (events[6]),
    .err_rsp_opcode    (lclk_errors[0]),
    .err_rsp_stale     (lclk_errors[1]),
    .err_rsp_duplicate (lclk_errors[2]),
    .err_rsp_class     (lclk_errors[3]),
    .err_rdone         (lclk_errors[4]),
    .slots_busy        (slots_busy)
  );

  assign e_req_valid  = egress_req_valid & lclk_up;
  assign e_data_valid = egress_data_valid & lclk_up;
  assign e_io_valid   = egress_io_valid & lclk_up;
  assign e_rsp_ready  = egress_rsp_ready & lclk_up;

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------
  logic [6:0] fclk_errors_in_cclk;

  ord_event_handshake #(
    .WIDTH (7)
  ) u_error_handshake (
    .source_clk         (fclk),
    .source_reset       (fclk_por_reset),
    .source_events      (fclk_errors),
    .destination_clk    (cclk),
    .destination_events (fclk_errors_in_cclk)
  );

  ord_regs #(
    .SLOTS (SLOTS)
  ) u_regs (
    .cclk           (cclk),
    .cclk_reset     (cclk_reset),
    .cclk_hold      (cclk_hold),
    .lclk           (lclk),
    .lclk_reset     (lclk_reset),
    .lclk_por_reset (lclk_por_reset),
    .scan_en        (scan_en),
    .s_awvalid      (s_awvalid),
    .s_awready      (s_awready),
    .s_awaddr       (s_awaddr),
    .s_wvalid       (s_wvalid),
    .s_wready       (s_wready),
    .s_wdata        (s_wdata),
    .s_wstrb        (s_wstrb),
    .s_bvalid       (s_bvalid),
    .s_bready       (s_bready),
    .s_bresp        (s_bresp),
    .s_arvalid      (s_arvalid),
    .s_arready      (s_arready),
    .s_araddr       (s_araddr),
    .s_rvalid       (s_rvalid),
    .s_rready       (s_rready),
    .s_rdata        (s_rdata),
    .s_rresp        (s_rresp),
    .s_irq          (s_irq),
    .cache_en       (cache_en),
    .io_en          (io_en),
    .epoch_limit    (epoch_limit),
    .datapath_up    (lclk_up),
    .slots_busy     (slots_busy),
    .events         (events),
    .lclk_errors    (lclk_errors),
    .fclk_errors    (fclk_errors_in_cclk)
  );

endmodule

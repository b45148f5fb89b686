// -----------------------------------------------------------------------------
// lifford_ord_ports.svh : port signals of lifford_ord for the check benches
// -----------------------------------------------------------------------------

  logic         fclk;
  logic         fclk_rst_n;
  logic         lclk;
  logic         lclk_rst_n;
  logic         por_n;
  logic         cclk_rst_n;
  logic         test_mode;
  logic         scan_en;
  logic [31:0]  scan_in;
  wire  [31:0]  scan_out;

  logic         w_req_valid;
  logic [63:0]  w_req;
  logic         w_data_valid;
  logic [511:0] w_data;
  logic         w_io_valid;
  logic [127:0] w_io_hdr;
  logic [511:0] w_io_data;
  logic         w_io_flag;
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
  logic         e_req_ready;
  wire  [63:0]  e_req;
  wire          e_data_valid;
  logic         e_data_ready;
  wire  [511:0] e_data;
  wire  [11:0]  e_data_uqid;
  wire          e_data_bogus;
  wire          e_io_valid;
  logic         e_io_ready;
  wire  [127:0] e_io_hdr;
  wire  [511:0] e_io_data;
  logic         e_io_credit_p;
  logic         e_io_credit_np;
  logic         e_io_credit_cpl;
  logic         e_rsp_valid;
  wire          e_rsp_ready;
  logic [31:0]  e_rsp;
  logic         e_rdone_valid;
  logic [11:0]  e_rdone_cqid;
  wire          e_up;

  logic         s_awvalid;
  wire          s_awready;
  logic [11:0]  s_awaddr;
  logic         s_wvalid;
  wire          s_wready;
  logic [31:0]  s_wdata;
  logic [3:0]   s_wstrb;
  wire          s_bvalid;
  logic         s_bready;
  wire  [1:0]   s_bresp;
  logic         s_arvalid;
  wire          s_arready;
  logic [11:0]  s_araddr;
  wire          s_rvalid;
  logic         s_rready;
  wire  [31:0]  s_rdata;
  wire  [1:0]   s_rresp;
  wire          s_irq;
  wire          s_cclk;

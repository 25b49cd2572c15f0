// ============================================================================
// l2c.sv : logical-to-chunk map translator, top level
// ============================================================================

module l2c
  import l2c_pkg::*;
(
  // Clocks, resets and test
  input  logic                 clk,
  input  logic                 clk_reg,
  input  logic                 rst_n,
  input  logic                 rst_reg_n,
  input  logic                 scan_en,
  input  logic                 test_mode,
  input  logic [30:0]          scan_in,
  output logic [30:0]          scan_out,

  // West: request link
  input  logic                 req_valid,
  output logic                 req_ready,
  input  logic [127:0]         req_data,

  // East: extent link
  output logic                 ext_valid,
  input  logic                 ext_ready,
  output logic [127:0]         ext_data,

  // South: AXI4 master
  output logic                 axi_awvalid,
  input  logic                 axi_awready,
  output logic [5:0]           axi_awid,
  output logic [39:0]          axi_awaddr,
  output logic [7:0]           axi_awlen,
  output logic                 axi_wvalid,
  input  logic                 axi_wready,
  output logic [127:0]         axi_wdata,
  output logic                 axi_wlast,
  input  logic                 axi_bvalid,
  output logic                 axi_bready,
  input  logic [5:0]           axi_bid,
  input  logic [1:0]           axi_bresp,
  output logic                 axi_arvalid,
  input  logic                 axi_arready,
  output logic [5:0]           axi_arid,
  output logic [39:0]          axi_araddr,
  output logic [7:0]           axi_arlen,
  input  logic                 axi_rvalid,
  output logic                 axi_rready,
  input  logic [5:0]           axi_rid,
  input  logic [127:0]         axi_rdata,
  input  logic [1:0]           axi_rresp,
  input  logic                 axi_rlast,

  // North: register port
  input  logic                 reg_req,
  input  logic                 reg_write,
  input  logic [11:0]          reg_addr,
  input  logic [31:0]          reg_wdata,
  output logic                 reg_ack,
  output logic [31:0]          reg_rdata,
  output logic                 reg_err,
  output logic                 reg_irq
);

  // --------------------------------------------------------------------------
  // Internal nets
  // --------------------------------------------------------------------------
  logic                 core_rst_n;
  logic [5:0]           walk_awid;
  logic [39:0]          walk_awaddr;
  logic [7:0]           walk_awlen;
  logic [5:0]           walk_arid;
  logic [39:0]          walk_araddr;
  logic [7:0]           walk_arlen;
  logic                 reg_rst_n;
  logic                 core_ready;

  // Spine request
  logic                 request_accepted;
  logic                 request_valid;
  logic                 request_op;
  logic [7:0]           request_tag;
  logic [27:0]          request_lbn;
  logic [3:0]           request_len;
  logic [3:0]           request_last;
  logic [39:0]          request_chunk;
  logic [7:0]           request_flags;

  // Hazard and credits
  logic                 issue_valid;
  logic [3:0]           issue_slot;
  logic                 waiter_available;
  logic [3:0]           bank_available;
  logic                 waiter_return;
  logic                 park_valid;
  logic [3:0]           park_slot;
  logic                 access_parked;
  logic [15:0]          release_slots;
  logic [4:0]           slots_in_use;
  logic [3:0]           payload_slot;
  logic [3:0]           payload_offset;
  logic [3:0]           payload_len;
  logic [39:0]          payload_chunk;
  logic [7:0]           payload_flags;

  // Access toward the banks
  logic [3:0]           acc_valid;
  logic                 acc_op;
  logic [7:0]           acc_tag;
  logic [27:0]          acc_lbn;
  logic [3:0]           acc_len;
  logic [39:0]          acc_chunk;
  logic [7:0]           acc_flags;
  logic [3:0]           acc_slot;
  logic [3:0]           acc_credit;

  // Bank responses
  logic [3:0]           rsp_valid;
  logic [3:0]           rsp_op;
  logic [3:0][7:0]      rsp_tag;
  logic [3:0][2:0]      rsp_status;
  logic [3:0][27:0]     rsp_lbn;
  logic [3:0][3:0]      rsp_left;
  logic [3:0][39:0]     rsp_chunk;
  logic [3:0][7:0]      rsp_flags;
  logic [3:0][3:0]      rsp_slot;
  logic [3:0]           rsp_credit;

  // Bank misses
  logic [3:0]           miss_valid;
  logic [3:0]           miss_kind;
  logic [3:0]           miss_hit;
  logic [3:0]           miss_op;
  logic [3:0][7:0]      miss_tag;
  logic [3:0][23:0]     miss_line;
  logic [3:0][3:0]      miss_offset;
  logic [3:0][3:0]      miss_len;
  logic [3:0][3:0]      miss_slot;
  logic [3:0]           miss_credit;

  // Miss port of the walk
  logic                 walk_miss_valid;
  logic [1:0]           walk_miss_bank;
  logic                 walk_miss_kind;
  logic                 walk_miss_hit;
  logic                 walk_miss_op;
  logic [7:0]           walk_miss_tag;
  logic [23:0]          walk_miss_line;
  logic [3:0]           walk_miss_offset;
  logic [3:0]           walk_miss_len;
  logic [3:0]           walk_miss_slot;
  logic                 walk_miss_ready;

  // Fill bus of the walk
  logic [3:0]           walk_fill_valid;
  logic [2:0]           walk_fill_kind;
  logic                 walk_fill_last;
  logic [2:0]           walk_fill_status;
  logic [23:0]          walk_fill_line;
  logic [35:0]          walk_fill_addr;
  logic [127:0]         walk_fill_data;
  logic                 walk_fill_op;
  logic [7:0]           walk_fill_tag;
  logic [3:0]           walk_fill_offset;
  logic [3:0]           walk_fill_len;
  logic [3:0]           walk_fill_slot;
  logic [3:0]           walk_fill_credit;

  // Fill bus of the banks
  logic [3:0]           fill_valid;
  logic [2:0]           fill_kind;
  logic                 fill_last;
  logic [2:0]           fill_status;
  logic [23:0]          fill_line;
  logic [35:0]          fill_addr;
  logic [127:0]         fill_data;
  logic                 fill_op;
  logic [7:0]           fill_tag;
  logic [3:0]           fill_offset;
  logic [3:0]           fill_len;
  logic [3:0]           fill_slot;
  logic [39:0]          fill_chunk;
  logic [7:0]           fill_flags;
  logic [3:0]           fill_credit;

  // Write-throughs and write requests
  logic [3:0]           wt_valid;
  logic [3:0][1:0]      wt_kind;
  logic [3:0][23:0]     wt_line;
  logic [3:0][35:0]     wt_addr;
  logic [3:0][127:0]    wt_data;
  logic [3:0]           wt_credit;
  logic                 wr_valid;
  logic [1:0]           wr_kind;
  logic [23:0]          wr_line;
  logic [35:0]          wr_addr;
  logic [127:0]         wr_data;
  logic                 wr_last;
  logic                 wr_credit;
  logic                 wdone_valid;
  logic [1:0]           wdone_kind;
  logic                 wdone_error;
  logic [23:0]          wdone_line;

  // Configuration and journal control
  logic [30:0]          cfg_root;
  logic                 cfg_werr_valid;
  logic [23:0]          cfg_werr_line;
  logic [27:0]          journal_base;
  logic                 journal_flush;
  logic [1:0]           batch_busy;
  logic                 batch_written;

  // --------------------------------------------------------------------------
  // Resets and scan
  // --------------------------------------------------------------------------
  l2c_reset_sync u_core_reset (
    .clk        (clk),
    .rst_pin_n  (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_rst_n)
  );

  l2c_reset_sync u_reg_reset (
    .clk        (clk_reg),
    .rst_pin_n  (rst_reg_n),
    .test_mode  (test_mode),
    .rst_sync_n (reg_rst_n)
  );

  assign scan_out = '0;

  // --------------------------------------------------------------------------
  // West link and spine
  // --------------------------------------------------------------------------
  l2c_ingress u_ingress (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .core_ready       (core_ready),
    .req_valid        (req_valid),
    .req_ready        (req_ready),
    .req_data         (req_data),
    .request_accepted (request_accepted),
    .request_valid    (request_valid),
    .request_issue    (issue_valid),
    .request_op       (request_op),
    .request_tag      (request_tag),
    .request_lbn      (request_lbn),
    .request_len      (request_len),
    .request_last     (request_last),
    .request_chunk    (request_chunk),
    .request_flags    (request_flags)
  );

  // --------------------------------------------------------------------------
  // Hazard tracker
  // --------------------------------------------------------------------------
  l2c_hazard u_hazard (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .request_valid    (request_valid),
    .request_op       (request_op),
    .request_lbn      (request_lbn),
    .request_last     (request_last),
    .request_chunk    (request_chunk),
    .request_flags    (request_flags),
    .waiter_available (waiter_available),
    .bank_available   (bank_available),
    .issue_valid      (issue_valid),
    .issue_slot       (issue_slot),
    .park_valid       (park_valid),
    .park_slot        (park_slot),
    .release_slots    (release_slots),
    .payload_slot     (payload_slot),
    .payload_offset   (payload_offset),
    .payload_len      (payload_len),
    .payload_chunk    (payload_chunk),
    .payload_flags    (payload_flags),
    .slots_in_use     (slots_in_use)
  );

  // --------------------------------------------------------------------------
  // Steering, miss arbiter and fill path
  // --------------------------------------------------------------------------
  l2c_steer u_steer (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .issue_valid      (issue_valid),
    .issue_slot       (issue_slot),
    .request_op       (request_op),
    .request_tag      (request_tag),
    .request_lbn      (request_lbn),
    .request_len      (request_len),
    .request_chunk    (request_chunk),
    .request_flags    (request_flags),
    .waiter_available (waiter_available),
    .bank_available   (bank_available),
    .waiter_return    (waiter_return),
    .core_ready       (core_ready),
    .acc_valid        (acc_valid),
    .acc_op           (acc_op),
    .acc_tag          (acc_tag),
    .acc_lbn          (acc_lbn),
    .acc_len          (acc_len),
    .acc_chunk        (acc_chunk),
    .acc_flags        (acc_flags),
    .acc_slot         (acc_slot),
    .acc_credit       (acc_credit),
    .bank_miss_valid  (miss_valid),
    .bank_miss_kind   (miss_kind),
    .bank_miss_hit    (miss_hit),
    .bank_miss_op     (miss_op),
    .bank_miss_tag    (miss_tag),
    .bank_miss_line   (miss_line),
    .bank_miss_offset (miss_offset),
    .bank_miss_len    (miss_len),
    .bank_miss_slot   (miss_slot),
    .bank_miss_credit (miss_credit),
    .walk_miss_valid  (walk_miss_valid),
    .walk_miss_bank   (walk_miss_bank),
    .walk_miss_kind   (walk_miss_kind),
    .walk_miss_hit    (walk_miss_hit),
    .walk_miss_op     (walk_miss_op),
    .walk_miss_tag    (walk_miss_tag),
    .walk_miss_line   (walk_miss_line),
    .walk_miss_offset (walk_miss_offset),
    .walk_miss_len    (walk_miss_len),
    .walk_miss_slot   (walk_miss_slot),
    .walk_miss_ready  (walk_miss_ready),
    .park_valid       (park_valid),
    .park_slot        (park_slot),
    .access_parked    (access_parked),
    .walk_fill_valid  (walk_fill_valid),
    .walk_fill_kind   (walk_fill_kind),
    .walk_fill_last   (walk_fill_last),
    .walk_fill_status (walk_fill_status),
    .walk_fill_line   (walk_fill_line),
    .walk_fill_addr   (walk_fill_addr),
    .walk_fill_data   (walk_fill_data),
    .walk_fill_op     (walk_fill_op),
    .walk_fill_tag    (walk_fill_tag),
    .walk_fill_offset (walk_fill_offset),
    .walk_fill_len    (walk_fill_len),
    .walk_fill_slot   (walk_fill_slot),
    .walk_fill_credit (walk_fill_credit),
    .payload_slot     (payload_slot),
    .payload_offset   (payload_offset),
    .payload_len      (payload_len),
    .payload_chunk    (payload_chunk),
    .payload_flags    (payload_flags),
    .fill_valid       (fill_valid),
    .fill_kind        (fill_kind),
    .fill_last        (fill_last),
    .fill_status      (fill_status),
    .fill_line        (fill_line),
    .fill_addr        (fill_addr),
    .fill_data        (fill_data),
    .fill_op          (fill_op),
    .fill_tag         (fill_tag),
    .fill_offset      (fill_offset),
    .fill_len         (fill_len),
    .fill_slot        (fill_slot),
    .fill_chunk       (fill_chunk),
    .fill_flags       (fill_flags),
    .fill_credit      (fill_credit)
  );

  // --------------------------------------------------------------------------
  // Response merge and east link
  // --------------------------------------------------------------------------
  l2c_merge u_merge (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .rsp_valid     (rsp_valid),
    .rsp_op        (rsp_op),
    .rsp_tag       (rsp_tag),
    .rsp_status    (rsp_status),
    .rsp_lbn       (rsp_lbn),
    .rsp_left      (rsp_left),
    .rsp_chunk     (rsp_chunk),
    .rsp_flags     (rsp_flags),
    .rsp_slot      (rsp_slot),
    .rsp_credit    (rsp_credit),
    .release_slots (release_slots),
    .waiter_return (waiter_return),
    .ext_valid     (ext_valid),
    .ext_ready     (ext_ready),
    .ext_data      (ext_data)
  );

  // --------------------------------------------------------------------------
  // Journal
  // --------------------------------------------------------------------------
  l2c_journal u_journal (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .wt_valid      (wt_valid),
    .wt_kind       (wt_kind),
    .wt_line       (wt_line),
    .wt_addr       (wt_addr),
    .wt_data       (wt_data),
    .wt_credit     (wt_credit),
    .wr_valid      (wr_valid),
    .wr_kind       (wr_kind),
    .wr_line       (wr_line),
    .wr_addr       (wr_addr),
    .wr_data       (wr_data),
    .wr_last       (wr_last),
    .wr_credit     (wr_credit),
    .wdone_valid   (wdone_valid),
    .wdone_kind    (wdone_kind),
    .journal_base  (journal_base),
    .journal_flush (journal_flush),
    .batch_busy    (batch_busy),
    .batch_written (batch_written)
  );

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------
  l2c_regs u_regs (
    .clk_reg          (clk_reg),
    .reg_rst_n        (reg_rst_n),
    .reg_req          (reg_req),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .reg_err          (reg_err),
    .reg_irq          (reg_irq),
    .clk              (clk),
    .rst_n            (core_rst_n),
    .core_ready       (core_ready),
    .batch_busy       (batch_busy),
    .slots_in_use     (slots_in_use),
    .request_accepted (request_accepted),
    .access_parked    (access_parked),
    .batch_written    (batch_written),
    .wdone_valid      (wdone_valid),
    .wdone_kind       (wdone_kind),
    .wdone_error      (wdone_error),
    .wdone_line       (wdone_line),
    .cfg_root         (cfg_root),
    .cfg_werr_valid   (cfg_werr_valid),
    .cfg_werr_line    (cfg_werr_line),
    .journal_base     (journal_base),
    .journal_flush    (journal_flush)
  );

  // --------------------------------------------------------------------------
  // Cache banks
  // --------------------------------------------------------------------------
  l2c_bank u_bank0 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[3:0]),
    .scan_out    (),
    .acc_valid   (acc_valid[0]),
    .acc_op      (acc_op),
    .acc_tag     (acc_tag),
    .acc_lbn     (acc_lbn),
    .acc_len     (acc_len),
    .acc_chunk   (acc_chunk),
    .acc_flags   (acc_flags),
    .acc_slot    (acc_slot),
    .acc_credit  (acc_credit[0]),
    .rsp_valid   (rsp_valid[0]),
    .rsp_op      (rsp_op[0]),
    .rsp_tag     (rsp_tag[0]),
    .rsp_status  (rsp_status[0]),
    .rsp_lbn     (rsp_lbn[0]),
    .rsp_left    (rsp_left[0]),
    .rsp_chunk   (rsp_chunk[0]),
    .rsp_flags   (rsp_flags[0]),
    .rsp_slot    (rsp_slot[0]),
    .rsp_credit  (rsp_credit[0]),
    .miss_valid  (miss_valid[0]),
    .miss_kind   (miss_kind[0]),
    .miss_hit    (miss_hit[0]),
    .miss_op     (miss_op[0]),
    .miss_tag    (miss_tag[0]),
    .miss_line   (miss_line[0]),
    .miss_offset (miss_offset[0]),
    .miss_len    (miss_len[0]),
    .miss_slot   (miss_slot[0]),
    .miss_credit (miss_credit[0]),
    .fill_valid  (fill_valid[0]),
    .fill_kind   (fill_kind),
    .fill_last   (fill_last),
    .fill_status (fill_status),
    .fill_line   (fill_line),
    .fill_addr   (fill_addr),
    .fill_data   (fill_data),
    .fill_op     (fill_op),
    .fill_tag    (fill_tag),
    .fill_offset (fill_offset),
    .fill_len    (fill_len),
    .fill_slot   (fill_slot),
    .fill_chunk  (fill_chunk),
    .fill_flags  (fill_flags),
    .fill_credit (fill_credit[0]),
    .wt_valid    (wt_valid[0]),
    .wt_kind     (wt_kind[0]),
    .wt_line     (wt_line[0]),
    .wt_addr     (wt_addr[0]),
    .wt_data     (wt_data[0]),
    .wt_credit   (wt_credit[0])
  );

  l2c_bank u_bank1 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[7:4]),
    .scan_out    (),
    .acc_valid   (acc_valid[1]),
    .acc_op      (acc_op),
    .acc_tag     (acc_tag),
    .acc_lbn     (acc_lbn),
    .acc_len     (acc_len),
    .acc_chunk   (acc_chunk),
    .acc_flags   (acc_flags),
    .acc_slot    (acc_slot),
    .acc_credit  (acc_credit[1]),
    .rsp_valid   (rsp_valid[1]),
    .rsp_op      (rsp_op[1]),
    .rsp_tag     (rsp_tag[1]),
    .rsp_status  (rsp_status[1]),
    .rsp_lbn     (rsp_lbn[1]),
    .rsp_left    (rsp_left[1]),
    .rsp_chunk   (rsp_chunk[1]),
    .rsp_flags   (rsp_flags[1]),
    .rsp_slot    (rsp_slot[1]),
    .rsp_credit  (rsp_credit[1]),
    .miss_valid  (miss_valid[1]),
    .miss_kind   (miss_kind[1]),
    .miss_hit    (miss_hit[1]),
    .miss_op     (miss_op[1]),
    .miss_tag    (miss_tag[1]),
    .miss_line   (miss_line[1]),
    .miss_offset (miss_offset[1]),
    .miss_len    (miss_len[1]),
    .miss_slot   (miss_slot[1]),
    .miss_credit (miss_credit[1]),
    .fill_valid  (fill_valid[1]),
    .fill_kind   (fill_kind),
    .fill_last   (fill_last),
    .fill_status (fill_status),
    .fill_line   (fill_line),
    .fill_addr   (fill_addr),
    .fill_data   (fill_data),
    .fill_op     (fill_op),
    .fill_tag    (fill_tag),
    .fill_offset (fill_offset),
    .fill_len    (fill_len),
    .fill_slot   (fill_slot),
    .fill_chunk  (fill_chunk),
    .fill_flags  (fill_flags),
    .fill_credit (fill_credit[1]),
    .wt_valid    (wt_valid[1]),
    .wt_kind     (wt_kind[1]),
    .wt_line     (wt_line[1]),
    .wt_addr     (wt_addr[1]),
    .wt_data     (wt_data[1]),
    .wt_credit   (wt_credit[1])
  );

  l2c_bank u_bank2 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[11:8]),
    .scan_out    (),
    .acc_valid   (acc_valid[2]),
    .acc_op      (acc_op),
    .acc_tag     (acc_tag),
    .acc_lbn     (acc_lbn),
    .acc_len     (acc_len),
    .acc_chunk   (acc_chunk),
    .acc_flags   (acc_flags),
    .acc_slot    (acc_slot),
    .acc_credit  (acc_credit[2]),
    .rsp_valid   (rsp_valid[2]),
    .rsp_op      (rsp_op[2]),
    .rsp_tag     (rsp_tag[2]),
    .rsp_status  (rsp_status[2]),
    .rsp_lbn     (rsp_lbn[2]),
    .rsp_left    (rsp_left[2]),
    .rsp_chunk   (rsp_chunk[2]),
    .rsp_flags   (rsp_flags[2]),
    .rsp_slot    (rsp_slot[2]),
    .rsp_credit  (rsp_credit[2]),
    .miss_valid  (miss_valid[2]),
    .miss_kind   (miss_kind[2]),
    .miss_hit    (miss_hit[2]),
    .miss_op     (miss_op[2]),
    .miss_tag    (miss_tag[2]),
    .miss_line   (miss_line[2]),
    .miss_offset (miss_offset[2]),
    .miss_len    (miss_len[2]),
    .miss_slot   (miss_slot[2]),
    .miss_credit (miss_credit[2]),
    .fill_valid  (fill_valid[2]),
    .fill_kind   (fill_kind),
    .fill_last   (fill_last),
    .fill_status (fill_status),
    .fill_line   (fill_line),
    .fill_addr   (fill_addr),
    .fill_data   (fill_data),
    .fill_op     (fill_op),
    .fill_tag    (fill_tag),
    .fill_offset (fill_offset),
    .fill_len    (fill_len),
    .fill_slot   (fill_slot),
    .fill_chunk  (fill_chunk),
    .fill_flags  (fill_flags),
    .fill_credit (fill_credit[2]),
    .wt_valid    (wt_valid[2]),
    .wt_kind     (wt_kind[2]),
    .wt_line     (wt_line[2]),
    .wt_addr     (wt_addr[2]),
    .wt_data     (wt_data[2]),
    .wt_credit   (wt_credit[2])
  );

  l2c_bank u_bank3 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[15:12]),
    .scan_out    (),
    .acc_valid   (acc_valid[3]),
    .acc_op      (acc_op),
    .acc_tag     (acc_tag),
    .acc_lbn     (acc_lbn),
    .acc_len     (acc_len),
    .acc_chunk   (acc_chunk),
    .acc_flags   (acc_flags),
    .acc_slot    (acc_slot),
    .acc_credit  (acc_credit[3]),
    .rsp_valid   (rsp_valid[3]),
    .rsp_op      (rsp_op[3]),
    .rsp_tag     (rsp_tag[3]),
    .rsp_status  (rsp_status[3]),
    .rsp_lbn     (rsp_lbn[3]),
    .rsp_left    (rsp_left[3]),
    .rsp_chunk   (rsp_chunk[3]),
    .rsp_flags   (rsp_flags[3]),
    .rsp_slot    (rsp_slot[3]),
    .rsp_credit  (rsp_credit[3]),
    .miss_valid  (miss_valid[3]),
    .miss_kind   (miss_kind[3]),
    .miss_hit    (miss_hit[3]),
    .miss_op     (miss_op[3]),
    .miss_tag    (miss_tag[3]),
    .miss_line   (miss_line[3]),
    .miss_offset (miss_offset[3]),
    .miss_len    (miss_len[3]),
    .miss_slot   (miss_slot[3]),
    .miss_credit (miss_credit[3]),
    .fill_valid  (fill_valid[3]),
    .fill_kind   (fill_kind),
    .fill_last   (fill_last),
    .fill_status (fill_status),
    .fill_line   (fill_line),
    .fill_addr   (fill_addr),
    .fill_data   (fill_data),
    .fill_op     (fill_op),
    .fill_tag    (fill_tag),
    .fill_offset (fill_offset),
    .fill_len    (fill_len),
    .fill_slot   (fill_slot),
    .fill_chunk  (fill_chunk),
    .fill_flags  (fill_flags),
    .fill_credit (fill_credit[3]),
    .wt_valid    (wt_valid[3]),
    .wt_kind     (wt_kind[3]),
    .wt_line     (wt_line[3]),
    .wt_addr     (wt_addr[3]),
    .wt_data     (wt_data[3]),
    .wt_credit   (wt_credit[3])
  );

  // --------------------------------------------------------------------------
  // Walk engine
  // --------------------------------------------------------------------------
  l2c_walk u_walk (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[23:16]),
    .scan_out       (),
    .miss_valid     (walk_miss_valid),
    .miss_bank      (walk_miss_bank),
    .miss_kind      (walk_miss_kind),
    .miss_hit       (walk_miss_hit),
    .miss_op        (walk_miss_op),
    .miss_tag       (walk_miss_tag),
    .miss_line      (walk_miss_line),
    .miss_offset    (walk_miss_offset),
    .miss_len       (walk_miss_len),
    .miss_slot      (walk_miss_slot),
    .miss_ready     (walk_miss_ready),
    .fill_valid     (walk_fill_valid),
    .fill_kind      (walk_fill_kind),
    .fill_last      (walk_fill_last),
    .fill_status    (walk_fill_status),
    .fill_line      (walk_fill_line),
    .fill_addr      (walk_fill_addr),
    .fill_data      (walk_fill_data),
    .fill_op        (walk_fill_op),
    .fill_tag       (walk_fill_tag),
    .fill_offset    (walk_fill_offset),
    .fill_len       (walk_fill_len),
    .fill_slot      (walk_fill_slot),
    .fill_credit    (walk_fill_credit),
    .wr_valid       (wr_valid),
    .wr_kind        (wr_kind),
    .wr_line        (wr_line),
    .wr_addr        (wr_addr),
    .wr_data        (wr_data),
    .wr_last        (wr_last),
    .wr_credit      (wr_credit),
    .wdone_valid    (wdone_valid),
    .wdone_kind     (wdone_kind),
    .wdone_error    (wdone_error),
    .wdone_line     (wdone_line),
    .cfg_root       (cfg_root),
    .cfg_werr_valid (cfg_werr_valid),
    .cfg_werr_line  (cfg_werr_line),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (axi_awready),
    .axi_awid       (walk_awid),
    .axi_awaddr     (walk_awaddr),
    .axi_awlen      (walk_awlen),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (axi_wready),
    .axi_wdata      (axi_wdata),
    .axi_wlast      (axi_wlast),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (axi_bready),
    .axi_bid        (axi_bid),
    .axi_bresp      (axi_bresp),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_arid       (walk_arid),
    .axi_araddr     (walk_araddr),
    .axi_arlen      (walk_arlen),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready),
    .axi_rid        (axi_rid),
    .axi_rdata      (axi_rdata),
    .axi_rresp      (axi_rresp),
    .axi_rlast      (axi_rlast)
  );

  // --------------------------------------------------------------------------
  // Fixed AXI fields
  // --------------------------------------------------------------------------
  // A partition's timing view carries no arc for an output that never
  // changes, so the top drives the fixed fields itself: write ID 0, aligned
  // addresses, bursts of at most 16 beats and 4-beat reads.
  assign axi_awid   = 6'd0;
  assign axi_awaddr = {walk_awaddr[39:4], 4'd0};
  assign axi_awlen  = {4'd0, walk_awlen[3:0]};
  assign axi_arid   = {1'b0, walk_arid[4:0]};
  assign axi_araddr = {walk_araddr[39:6], 6'd0};
  assign axi_arlen  = 8'd3;

endmodule

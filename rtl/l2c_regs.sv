// ============================================================================
// l2c_regs.sv : register port, status and configuration registers
// ============================================================================

module l2c_regs
  import l2c_pkg::*;
(
  // Register port
  input  logic                 clk_reg,
  input  logic                 reg_rst_n,
  input  logic                 reg_req,
  input  logic                 reg_write,
  input  logic [11:0]          reg_addr,
  input  logic [31:0]          reg_wdata,
  output logic                 reg_ack,
  output logic [31:0]          reg_rdata,
  output logic                 reg_err,
  output logic                 reg_irq,

  // Core domain
  input  logic                 clk,
  input  logic                 rst_n,

  // Status
  input  logic                 core_ready,
  input  logic [1:0]           batch_busy,
  input  logic [4:0]           slots_in_use,

  // Events
  input  logic                 request_accepted,
  input  logic                 access_parked,
  input  logic                 batch_written,
  input  logic                 wdone_valid,
  input  logic [1:0]           wdone_kind,
  input  logic                 wdone_error,
  input  logic [23:0]          wdone_line,

  // Configuration
  output logic [30:0]          cfg_root,
  output logic                 cfg_werr_valid,
  output logic [23:0]          cfg_werr_line,
  output logic [27:0]          journal_base,
  output logic                 journal_flush
);

  // --------------------------------------------------------------------------
  // Register map, word addresses
  // --------------------------------------------------------------------------
  localparam logic [9:0] ADDR_ID            = 10'h000;
  localparam logic [9:0] ADDR_STATUS        = 10'h001;
  localparam logic [9:0] ADDR_ROOT_LO       = 10'h002;
  localparam logic [9:0] ADDR_ROOT_HI       = 10'h003;
  localparam logic [9:0] ADDR_JOURNAL_LO    = 10'h004;
  localparam logic [9:0] ADDR_JOURNAL_HI    = 10'h005;
  localparam logic [9:0] ADDR_IRQ_STATUS    = 10'h006;
  localparam logic [9:0] ADDR_IRQ_ENABLE    = 10'h007;
  localparam logic [9:0] ADDR_WERR_LINE     = 10'h008;
  localparam logic [9:0] ADDR_JOURNAL_COUNT = 10'h009;
  localparam logic [9:0] ADDR_JOURNAL_FLUSH = 10'h00A;
  localparam logic [9:0] ADDR_REQUEST_COUNT = 10'h00C;
  localparam logic [9:0] ADDR_PARK_COUNT    = 10'h00D;

  localparam logic [31:0] BLOCK_ID          = 32'h4C32_4301;

  localparam int IRQ_WRITE_ERROR  = 0;
  localparam int IRQ_JOURNAL_DONE = 1;

  logic        access_valid;
  logic        access_write;
  logic [11:0] access_addr;
  logic [31:0] access_wdata;
  logic [31:0] access_rdata;
  logic        access_err;
  logic [9:0]  word;
  logic        known;
  logic        read_only;
  logic        write_enable;

  logic [1:0]  irq_status;
  logic [1:0]  irq_enable;
  logic        irq_level;
  logic [31:0] journal_count;
  logic [31:0] request_count;
  logic [31:0] park_count;
  logic        write_error;
  logic        journal_error;
  logic        clear_write_error;
  logic        clear_journal_done;

  // --------------------------------------------------------------------------
  // Crossing
  // --------------------------------------------------------------------------
  l2c_regs_crossing u_crossing (
    .clk_reg      (clk_reg),
    .reg_rst_n    (reg_rst_n),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .reg_err      (reg_err),
    .reg_irq      (reg_irq),
    .clk          (clk),
    .core_rst_n   (rst_n),
    .access_valid (access_valid),
    .access_write (access_write),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .access_rdata (access_rdata),
    .access_err   (access_err),
    .irq_level    (irq_level)
  );

  // --------------------------------------------------------------------------
  // Decode and read
  // --------------------------------------------------------------------------
  assign word = access_addr[11:2];

  always_comb begin
    known        = 1'b1;
    read_only    = 1'b0;
    access_rdata = '0;
    case (word)
      ADDR_ID: begin
        read_only    = 1'b1;
        access_rdata = BLOCK_ID;
      end
      ADDR_STATUS: begin
        read_only         = 1'b1;
        access_rdata[0]   = core_ready;
        access_rdata[2:1] = batch_busy;
        access_rdata[8:4] = slots_in_use;
      end
      ADDR_ROOT_LO: begin
        access_rdata[31:9] = cfg_root[22:0];
      end
      ADDR_ROOT_HI: begin
        access_rdata[7:0] = cfg_root[30:23];
      end
      ADDR_JOURNAL_LO: begin
        access_rdata[31:12] = journal_base[19:0];
      end
      ADDR_JOURNAL_HI: begin
        access_rdata[7:0] = journal_base[27:20];
      end
      ADDR_IRQ_STATUS: begin
        access_rdata[1:0] = irq_status;
      end
      ADDR_IRQ_ENABLE: begin
        access_rdata[1:0] = irq_enable;
      end
      ADDR_WERR_LINE: begin
        read_only          = 1'b1;
        access_rdata[31]   = cfg_werr_valid;
        access_rdata[23:0] = cfg_werr_line;
      end
      ADDR_JOURNAL_COUNT: begin
        read_only    = 1'b1;
        access_rdata = journal_count;
      end
      ADDR_JOURNAL_FLUSH: begin
        access_rdata = '0;
      end
      ADDR_REQUEST_COUNT: begin
        read_only    = 1'b1;
        access_rdata = request_count;
      end
      ADDR_PARK_COUNT: begin
        read_only    = 1'b1;
        access_rdata = park_count;
      end
      default: begin
        known = 1'b0;
      end
    endcase

    if (access_addr[1:0] != 2'b00 || !known || (access_write && read_only)) begin
      access_err   = 1'b1;
      access_rdata = '0;
    end else begin
      access_err = 1'b0;
    end
  end

  assign write_enable = access_valid && access_write && !access_err;

  // --------------------------------------------------------------------------
  // Configuration
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_root      <= '0;
      journal_base  <= '0;
      irq_enable    <= '0;
      journal_flush <= 1'b0;
    end else begin
      journal_flush <= write_enable && word == ADDR_JOURNAL_FLUSH && access_wdata[0];
      if (write_enable) begin
        case (word)
          ADDR_ROOT_LO:    cfg_root[22:0]      <= access_wdata[31:9];
          ADDR_ROOT_HI:    cfg_root[30:23]     <= access_wdata[7:0];
          ADDR_JOURNAL_LO: journal_base[19:0]  <= access_wdata[31:12];
          ADDR_JOURNAL_HI: journal_base[27:20] <= access_wdata[7:0];
          ADDR_IRQ_ENABLE: irq_enable          <= access_wdata[1:0];
          default:         ;
        endcase
      end
    end
  end

  // --------------------------------------------------------------------------
  // Interrupts and write-error log
  // --------------------------------------------------------------------------
  // An event in the same cycle as its clear wins, so no error is lost. The
  // line of the first error stays until software clears WRITE_ERROR.
  assign write_error        = wdone_valid && wdone_kind == WR_LINE && wdone_error;
  assign journal_error      = wdone_valid && wdone_kind == WR_JOURNAL && wdone_error;
  assign clear_write_error  = write_enable && word == ADDR_IRQ_STATUS && access_wdata[IRQ_WRITE_ERROR];
  assign clear_journal_done = write_enable && word == ADDR_IRQ_STATUS && access_wdata[IRQ_JOURNAL_DONE];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_status     <= '0;
      cfg_werr_valid <= 1'b0;
      cfg_werr_line  <= '0;
      irq_level      <= 1'b0;
    end else begin
      irq_status[IRQ_WRITE_ERROR]  <= write_error || journal_error || (irq_status[IRQ_WRITE_ERROR] && !clear_write_error);
      irq_status[IRQ_JOURNAL_DONE] <= batch_written || (irq_status[IRQ_JOURNAL_DONE] && !clear_journal_done);
      cfg_werr_valid               <= write_error || (cfg_werr_valid && !clear_write_error);
      if (write_error && (!cfg_werr_valid || clear_write_error)) begin
        cfg_werr_line <= wdone_line;
      end
      irq_level <= |(irq_status & irq_enable);
    end
  end

  // --------------------------------------------------------------------------
  // Counters
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      journal_count <= '0;
      request_count <= '0;
      park_count    <= '0;
    end else begin
      journal_count <= journal_count + 32'(batch_written);
      request_count <= request_count + 32'(request_accepted);
      park_count    <= park_count + 32'(access_parked);
    end
  end

endmodule

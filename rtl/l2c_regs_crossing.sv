// ============================================================================
// l2c_regs_crossing.sv : four-phase register port crossing
// ============================================================================

module l2c_regs_crossing (
  // Register port side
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

  // Core side
  input  logic                 clk,
  input  logic                 core_rst_n,
  output logic                 access_valid,
  output logic                 access_write,
  output logic [11:0]          access_addr,
  output logic [31:0]          access_wdata,
  input  logic [31:0]          access_rdata,
  input  logic                 access_err,
  input  logic                 irq_level
);

  typedef enum logic [1:0] {
    PORT_IDLE,
    PORT_BUSY,
    PORT_RELEASE
  } port_state_t;

  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_EXECUTE,
    CORE_ACK
  } core_state_t;

  port_state_t port_state;
  core_state_t core_state;

  // Register port side
  logic        cross_req;
  logic        ack_seen;
  logic        held_write;
  logic [11:0] held_addr;
  logic [31:0] held_wdata;

  // Core side
  logic        cross_ack;
  logic        req_seen;
  logic [31:0] result_rdata;
  logic        result_err;

  // ==========================================================================
  // Register port side
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Request and acknowledge
  // --------------------------------------------------------------------------
  // A new request waits until the core has dropped the previous acknowledge.
  // After a reset of this side alone, the core sees cross_req low for the
  // whole reset and drops its acknowledge within a few core cycles, well
  // before the synchronizer below resumes sampling.
  always_ff @(posedge clk_reg) begin
    if (!reg_rst_n) begin
      port_state <= PORT_IDLE;
      cross_req  <= 1'b0;
      reg_ack    <= 1'b0;
    end else begin
      reg_ack <= 1'b0;
      case (port_state)
        PORT_IDLE: begin
          if (reg_req && !ack_seen) begin
            cross_req  <= 1'b1;
            port_state <= PORT_BUSY;
          end
        end
        PORT_BUSY: begin
          if (ack_seen) begin
            cross_req  <= 1'b0;
            reg_ack    <= 1'b1;
            port_state <= PORT_RELEASE;
          end
        end
        default: begin
          if (!ack_seen) begin
            port_state <= PORT_IDLE;
          end
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Held command
  // --------------------------------------------------------------------------
  always_ff @(posedge clk_reg) begin
    if (port_state == PORT_IDLE && reg_req && !ack_seen) begin
      held_write <= reg_write;
      held_addr  <= reg_addr;
      held_wdata <= reg_wdata;
    end
  end

  // --------------------------------------------------------------------------
  // Result capture
  // --------------------------------------------------------------------------
  always_ff @(posedge clk_reg) begin
    if (!reg_rst_n) begin
      reg_rdata <= '0;
      reg_err   <= 1'b0;
    end else if (port_state == PORT_BUSY && ack_seen) begin
      reg_rdata <= result_rdata;
      reg_err   <= result_err;
    end
  end

  // --------------------------------------------------------------------------
  // Synchronizers into clk_reg
  // --------------------------------------------------------------------------
  l2c_sync u_ack_sync (
    .clk   (clk_reg),
    .rst_n (reg_rst_n),
    .d     (cross_ack),
    .q     (ack_seen)
  );

  l2c_sync u_irq_sync (
    .clk   (clk_reg),
    .rst_n (reg_rst_n),
    .d     (irq_level),
    .q     (reg_irq)
  );

  // ==========================================================================
  // Core side
  // ==========================================================================

  l2c_sync u_req_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (cross_req),
    .q     (req_seen)
  );

  // --------------------------------------------------------------------------
  // Execute and acknowledge
  // --------------------------------------------------------------------------
  // The command is captured only in the cycle that req_seen rises, while the
  // port side holds it still until the acknowledge returns.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      core_state <= CORE_IDLE;
      cross_ack  <= 1'b0;
    end else begin
      case (core_state)
        CORE_IDLE: begin
          if (req_seen) begin
            core_state <= CORE_EXECUTE;
          end
        end
        CORE_EXECUTE: begin
          cross_ack  <= 1'b1;
          core_state <= CORE_ACK;
        end
        default: begin
          if (!req_seen) begin
            cross_ack  <= 1'b0;
            core_state <= CORE_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (core_state == CORE_IDLE && req_seen) begin
      access_write <= held_write;
      access_addr  <= held_addr;
      access_wdata <= held_wdata;
    end
  end

  assign access_valid = core_state == CORE_EXECUTE;

  always_ff @(posedge clk) begin
    if (access_valid) begin
      result_rdata <= access_rdata;
      result_err   <= access_err;
    end
  end

endmodule

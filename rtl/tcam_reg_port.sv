// ============================================================================
// tcam_reg_port.sv  Register port on reg_clk, request side of the handshake
// ============================================================================

module tcam_reg_port
  import tcam_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 rst_n_retimed,

  // Register port pins
  input  logic                 reg_req,
  input  logic                 reg_write,
  input  logic [ADDR_BITS-1:0] reg_addr,
  input  logic [DATA_BITS-1:0] reg_wdata,
  output logic                 reg_ack,
  output logic [DATA_BITS-1:0] reg_rdata,

  // Handshake with the core clock
  output logic                 request_level,
  output logic                 hold_write,
  output logic [ADDR_BITS-1:0] hold_addr,
  output logic [DATA_BITS-1:0] hold_wdata,
  input  logic                 ack_level,
  input  logic [DATA_BITS-1:0] core_read_data
);

  logic ack_seen;
  logic armed_q;
  logic take;

  // --------------------------------------------------------------------------
  // Acknowledge synchronizer
  // --------------------------------------------------------------------------

  // Reads 1 in reset, so a request waits for the core's true level
  tcam_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_ack_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (ack_level),
    .data_out (ack_seen)
  );

  // --------------------------------------------------------------------------
  // Request level and holding registers
  // --------------------------------------------------------------------------

  // A request is taken once reg_req has been low since the last acknowledge
  // and the core's acknowledge has fallen.
  assign take = reg_req & armed_q & ~request_level & ~ack_seen;

  always_ff @(posedge clk) begin
    if (take) begin
      hold_write <= reg_write;
      hold_addr  <= reg_addr;
      hold_wdata <= reg_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_level <= 1'b0;
      armed_q       <= 1'b1;
      reg_ack       <= 1'b0;
      reg_rdata     <= '0;
    end else begin
      reg_ack   <= 1'b0;
      reg_rdata <= '0;
      if (!reg_req) begin
        armed_q <= 1'b1;
      end
      // Once reg_rst_n has fallen the access is withdrawn, and the core may
      // still raise its level for it. That level could raise reg_ack at the
      // third edge after the fall at the earliest, and the retimed reset is
      // low from the second, so no acknowledge is given for it.
      if (take) begin
        request_level <= 1'b1;
      end else if (request_level && ack_seen && rst_n_retimed) begin
        request_level <= 1'b0;
        armed_q       <= 1'b0;
        reg_ack       <= 1'b1;
        reg_rdata     <= core_read_data;
      end
    end
  end

endmodule

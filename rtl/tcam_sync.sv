// ============================================================================
// tcam_sync.sv  Two-flop synchronizer
// ============================================================================

module tcam_sync #(
  parameter int               WIDTH       = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic [WIDTH-1:0] stage_q;

  // First stage
  // It has no reset, so nothing but a wire lies between the crossing and it.
  always_ff @(posedge clk) begin
    stage_q <= data_in;
  end

  // Second stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_out <= RESET_VALUE;
    end else begin
      data_out <= stage_q;
    end
  end

endmodule

// ============================================================================
// tcam_reset_sync.sv  Reset synchronizer with two retiming flops
// ============================================================================

module tcam_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_early,
  output logic rst_n_retimed,
  output logic rst_n_out
);

  logic [1:0] sync_q;
  logic [1:0] retime_q;

  // Synchronizer stages, cleared at once
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      sync_q <= 2'b00;
    end else begin
      sync_q <= {sync_q[0], 1'b1};
    end
  end

  // Retiming stages
  always_ff @(posedge clk) begin
    retime_q <= {retime_q[0], sync_q[1]};
  end

  // Test mode bypass. rst_n_retimed has none, so that logic that takes it
  // never sees the reset input asynchronously.
  assign rst_n_early   = test_mode ? rst_n_in : sync_q[1];
  assign rst_n_retimed = retime_q[1];
  assign rst_n_out     = test_mode ? rst_n_in : retime_q[1];

endmodule

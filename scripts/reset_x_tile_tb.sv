// ============================================================================
// reset_x_tile_tb.sv  Known outputs of the tile after each reset
// ============================================================================

`timescale 1ns/1ps

module reset_x_tile_tb;

  import tcam_pkg::*;

  // Minimum low time, and the rising edge after the fall from which the
  // logic is held in reset (the pin is registered once)
  localparam int RESET_CYCLES = 8;
  localparam int RESET_TAKEN  = 2;
  localparam int REPORTED     = 20;

  logic                       clk = 1'b0;
  logic                       rst_n;
  logic                       lookup_valid;
  logic                       lookup_hit;
  logic [RULE_BITS-1:0]       lookup_rule;
  logic                       lookup_error;
  logic                       lookup_fenced;
  logic                       lookup_bist;
  logic [BUCKET_BITS-1:0]     lookup_bucket;
  logic                       rsp_valid;
  logic [DATA_BITS-1:0]       rsp_data;
  logic                       rsp_write_done;
  logic                       rsp_copy_done;
  logic                       bist_done;
  logic [MACROS_PER_TILE-1:0] bist_fail;
  logic [TILE_CHAINS-1:0]     scan_out;

  bit    checked;
  int    failures;
  int    samples;
  string step;

  always #0.5 clk = ~clk;

  // --------------------------------------------------------------------------
  // Tile in functional mode
  // --------------------------------------------------------------------------

  // No key, command or BIST start; data inputs stay unknown
  tcam_tile dut (
    .core_clk       (clk),
    .core_rst_n     (rst_n),
    .key_valid      (1'b0),
    .key_value      ('x),
    .lookup_valid   (lookup_valid),
    .lookup_hit     (lookup_hit),
    .lookup_rule    (lookup_rule),
    .lookup_error   (lookup_error),
    .lookup_fenced  (lookup_fenced),
    .lookup_bist    (lookup_bist),
    .lookup_bucket  (lookup_bucket),
    .cmd_valid      (1'b0),
    .cmd_opcode     ('x),
    .cmd_data       ('x),
    .rsp_valid      (rsp_valid),
    .rsp_data       (rsp_data),
    .rsp_write_done (rsp_write_done),
    .rsp_copy_done  (rsp_copy_done),
    .bist_start     (1'b0),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        ('x),
    .scan_out       (scan_out)
  );

  // --------------------------------------------------------------------------
  // Output checks
  // --------------------------------------------------------------------------

  task automatic fail(input string message);
    failures++;
    if (failures <= REPORTED) begin
      $display("reset_x: FAIL at %0.1f ns, %s: %s", $realtime, step, message);
    end
  endtask

  // No key, command or BIST run is given, so every control output is 0
  always @(negedge clk) begin
    if (checked) begin
      samples++;
      if ({lookup_valid, rsp_valid, rsp_write_done, rsp_copy_done, bist_done} !== '0) begin
        fail($sformatf("lookup_valid %b rsp_valid %b rsp_write_done %b rsp_copy_done %b bist_done %b",
                       lookup_valid, rsp_valid, rsp_write_done, rsp_copy_done, bist_done));
      end
      if (lookup_valid !== 1'b1 &&
          {lookup_hit, lookup_rule, lookup_error, lookup_fenced, lookup_bist, lookup_bucket} !== '0) begin
        fail($sformatf("lookup_valid %b with lookup_hit %b lookup_rule %h lookup_error %b lookup_fenced %b lookup_bist %b lookup_bucket %h",
                       lookup_valid, lookup_hit, lookup_rule, lookup_error, lookup_fenced, lookup_bist, lookup_bucket));
      end
    end
  end

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  task automatic reset();
    @(negedge clk);
    rst_n = 1'b0;
    repeat (RESET_TAKEN) @(posedge clk);
    @(negedge clk);
    checked = 1'b1;
    repeat (RESET_CYCLES - RESET_TAKEN) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  initial begin
    #0.1;
    if (!$isunknown({lookup_valid, rsp_valid, bist_done})) begin
      step = "start";
      fail("outputs known before any clock edge, so the run did not start unknown");
    end

    step = "reset from the unknown start";
    reset();
    repeat (100) @(posedge clk);

    step = "reset while running";
    reset();
    repeat (100) @(posedge clk);

    // Outputs that the specification leaves free without their valid
    $display("reset_x: rsp_data %h, bist_fail %b at the end", rsp_data, bist_fail);
    if (samples == 0) begin
      fail("no output was sampled");
    end
    if (failures > 0) begin
      $error("reset_x: FAIL, %0d problems", failures);
    end else begin
      $display("reset_x: PASS, %0d samples", samples);
    end
    $finish;
  end

endmodule

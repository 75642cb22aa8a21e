// ============================================================================
// scan_shift_tb.sv  Shift-mode benches of the tile and top netlists
// ============================================================================

`timescale 1ns/1ps

// Applies one line of scan_in.txt a cycle and writes scan_out to scan_out.txt
module scan_shift_driver #(
  parameter int CHAINS = 1
) (
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  int                stimulus;
  int                response;
  int                cycle;
  logic [CHAINS-1:0] pattern;

  // scan_in stays unknown until the first pattern, so that no edge before it
  // shifts in a known value
  initial begin
    scan_in  = 'x;
    stimulus = $fopen("scan_in.txt", "r");
    response = $fopen("scan_out.txt", "w");
    if (stimulus == 0 || response == 0) begin
      $fatal(1, "scan_shift: cannot open scan_in.txt or scan_out.txt");
    end

    // Sample before each rising edge, then drive the next bit
    cycle = 0;
    while ($fscanf(stimulus, "%b\n", pattern) == 1) begin
      @(negedge clk);
      $fdisplay(response, "%b", scan_out);
      scan_in = pattern;
      cycle++;
    end
    @(negedge clk);
    $fdisplay(response, "%b", scan_out);

    $fclose(stimulus);
    $fclose(response);
    $display("scan_shift: %0d cycles on %0d chains", cycle, CHAINS);
    $finish;
  end

endmodule

// ----------------------------------------------------------------------------
// Tile
// ----------------------------------------------------------------------------

module scan_shift_tile_tb;

  import tcam_pkg::*;

  logic                   clk = 1'b0;
  logic [TILE_CHAINS-1:0] scan_in;
  logic [TILE_CHAINS-1:0] scan_out;

  // Shift clock, 5 ns
  always #2.5 clk = ~clk;

  tcam_tile dut (
    .core_clk       (clk),
    .core_rst_n     (1'b1),
    .key_valid      (1'b0),
    .key_value      ('0),
    .lookup_valid   (),
    .lookup_hit     (),
    .lookup_rule    (),
    .lookup_error   (),
    .lookup_fenced  (),
    .lookup_bist    (),
    .lookup_bucket  (),
    .cmd_valid      (1'b0),
    .cmd_opcode     ('0),
    .cmd_data       ('0),
    .rsp_valid      (),
    .rsp_data       (),
    .rsp_write_done (),
    .rsp_copy_done  (),
    .bist_start     (1'b0),
    .bist_done      (),
    .bist_fail      (),
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  scan_shift_driver #(.CHAINS(TILE_CHAINS)) u_driver (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule

// ----------------------------------------------------------------------------
// Top
// ----------------------------------------------------------------------------

module scan_shift_top_tb;

  import tcam_pkg::*;

  logic                   clk = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  // core_clk and reg_clk both shift at 5 ns, in phase
  always #2.5 clk = ~clk;

  tcam_top dut (
    .core_clk     (clk),
    .reg_clk      (clk),
    .core_rst_n   (1'b1),
    .reg_rst_n    (1'b1),
    .key_valid    (1'b0),
    .key_value    ('0),
    .key_tag      ('0),
    .result_valid (),
    .result_hit   (),
    .result_error (),
    .result_rule  (),
    .result_tag   (),
    .reg_req      (1'b0),
    .reg_write    (1'b0),
    .reg_addr     ('0),
    .reg_wdata    ('0),
    .reg_ack      (),
    .reg_rdata    (),
    .scan_en      (1'b1),
    .test_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  scan_shift_driver #(.CHAINS(SCAN_CHAINS)) u_driver (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule

// ============================================================================
// reset_x_top_tb.sv  Known outputs of the top after each reset
// ============================================================================

`timescale 1ns/1ps

module reset_x_top_tb;

  import tcam_pkg::*;

  // Minimum low time, and the rising edge after the fall from which the
  // logic is held in reset
  localparam int RESET_CYCLES = 8;
  localparam int RESET_TAKEN  = 5;
  localparam int ACK_CYCLES   = 200;
  localparam int REPORTED     = 20;

  logic                   core_clk = 1'b0;
  logic                   reg_clk  = 1'b0;
  logic                   core_rst_n;
  logic                   reg_rst_n;
  logic                   key_valid;
  logic [KEY_BITS-1:0]    key_value;
  logic [TAG_BITS-1:0]    key_tag;
  logic                   result_valid;
  logic                   result_hit;
  logic                   result_error;
  logic [RULE_BITS-1:0]   result_rule;
  logic [TAG_BITS-1:0]    result_tag;
  logic                   reg_req;
  logic                   reg_write;
  logic [ADDR_BITS-1:0]   reg_addr;
  logic [DATA_BITS-1:0]   reg_wdata;
  logic                   reg_ack;
  logic [DATA_BITS-1:0]   reg_rdata;
  logic [SCAN_CHAINS-1:0] scan_out;

  // Every register with a value after reset, and one address outside the map
  logic [ADDR_BITS-1:0] addresses [] = '{
    REG_CONFIG, REG_STATUS, REG_REPAIR_COUNT, REG_SHADOW_ERROR, REG_BIST_CONTROL,
    REG_BIST_RESULT, REG_BIST_CYCLES, REG_ENTRY_0, REG_ENTRY_1, REG_ENTRY_2, REG_ENTRY_3,
    REG_RULE_COMMAND, REG_READBACK_COMMAND, REG_FENCE,
    REG_SELECT_BASE, REG_SELECT_BASE + 16'd1, REG_SELECT_BASE + 16'd6, REG_SELECT_BASE + 16'd7,
    16'h00ff
  };

  bit    core_checked;
  bit    reg_checked;
  int    failures;
  int    core_samples;
  int    reg_samples;
  int    reads;
  string step;

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  // reg_clk is offset from core_clk, so that no edges of the two meet
  always #0.5 core_clk = ~core_clk;

  initial begin
    #0.3;
    forever #2.0 reg_clk = ~reg_clk;
  end

  // --------------------------------------------------------------------------
  // Block in functional mode
  // --------------------------------------------------------------------------

  // Data inputs stay unknown whenever their request or valid is low
  tcam_top dut (
    .core_clk     (core_clk),
    .reg_clk      (reg_clk),
    .core_rst_n   (core_rst_n),
    .reg_rst_n    (reg_rst_n),
    .key_valid    (key_valid),
    .key_value    (key_value),
    .key_tag      (key_tag),
    .result_valid (result_valid),
    .result_hit   (result_hit),
    .result_error (result_error),
    .result_rule  (result_rule),
    .result_tag   (result_tag),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      ('x),
    .scan_out     (scan_out)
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

  // Outputs change at rising edges, so they are sampled at falling edges
  always @(negedge core_clk) begin
    if (core_checked) begin
      core_samples++;
      if ($isunknown({result_valid, result_hit, result_error})) begin
        fail($sformatf("result_valid %b result_hit %b result_error %b", result_valid, result_hit, result_error));
      end
      if (result_valid !== 1'b1 && {result_hit, result_error, result_rule, result_tag} !== '0) begin
        fail($sformatf("result_valid %b with result_hit %b result_error %b result_rule %h result_tag %h",
                       result_valid, result_hit, result_error, result_rule, result_tag));
      end
      if (result_valid === 1'b1) begin
        fail("result_valid without a key");
      end
    end
  end

  always @(negedge reg_clk) begin
    if (reg_checked) begin
      reg_samples++;
      if ($isunknown(reg_ack)) begin
        fail($sformatf("reg_ack %b", reg_ack));
      end
      if (reg_ack !== 1'b1 && reg_rdata !== '0) begin
        fail($sformatf("reg_ack %b with reg_rdata %h", reg_ack, reg_rdata));
      end
      if (reg_ack === 1'b1 && $isunknown(reg_rdata)) begin
        fail($sformatf("reg_rdata %h with reg_ack", reg_rdata));
      end
    end
  end

  // --------------------------------------------------------------------------
  // Resets and reads
  // --------------------------------------------------------------------------

  // Low for the minimum time, from a falling edge to the falling edge after
  // the eighth rising edge. Checks start once the logic is held in reset.
  task automatic core_reset();
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (RESET_TAKEN) @(posedge core_clk);
    @(negedge core_clk);
    core_checked = 1'b1;
    repeat (RESET_CYCLES - RESET_TAKEN) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  task automatic reg_reset();
    @(negedge reg_clk);
    reg_rst_n = 1'b0;
    repeat (RESET_TAKEN) @(posedge reg_clk);
    @(negedge reg_clk);
    reg_checked = 1'b1;
    repeat (RESET_CYCLES - RESET_TAKEN) @(posedge reg_clk);
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
  endtask

  // Logic runs from the seventh rising edge after the release
  task automatic settle();
    repeat (8) @(posedge reg_clk);
  endtask

  task automatic read(input logic [ADDR_BITS-1:0] address);
    int waited;
    @(negedge reg_clk);
    reg_req   = 1'b1;
    reg_write = 1'b0;
    reg_addr  = address;
    waited    = 0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < ACK_CYCLES);
    if (reg_ack !== 1'b1) begin
      fail($sformatf("read of %h not acknowledged within %0d reg_clk cycles", address, ACK_CYCLES));
    end
    reads++;
    reg_req   = 1'b0;
    reg_write = 1'bx;
    reg_addr  = 'x;
    @(negedge reg_clk);
  endtask

  task automatic read_registers();
    foreach (addresses[index]) begin
      read(addresses[index]);
    end
  endtask

  initial begin
    key_valid  = 1'b0;
    key_value  = 'x;
    key_tag    = 'x;
    reg_req    = 1'b0;
    reg_write  = 1'bx;
    reg_addr   = 'x;
    reg_wdata  = 'x;

    // Unknown start: the outputs must be unknown before any edge
    #0.1;
    if (!$isunknown({result_valid, reg_ack})) begin
      step = "start";
      fail("outputs known before any clock edge, so the run did not start unknown");
    end

    step = "both resets from the unknown start";
    fork
      core_reset();
      reg_reset();
    join
    settle();
    read_registers();

    step = "core reset alone";
    core_reset();
    settle();
    read_registers();

    step = "register port reset alone";
    reg_reset();
    settle();
    read_registers();

    step = "both resets together";
    fork
      core_reset();
      reg_reset();
    join
    settle();
    read_registers();
    repeat (50) @(posedge core_clk);

    if (core_samples == 0 || reg_samples == 0) begin
      fail("no output was sampled");
    end
    if (failures > 0) begin
      $error("reset_x: FAIL, %0d problems", failures);
    end else begin
      $display("reset_x: PASS, %0d core and %0d reg_clk samples, %0d reads", core_samples, reg_samples, reads);
    end
    $finish;
  end

endmodule

// ============================================================================
// tcam_bist_sequencer.sv  BIST start, done and per-macro results
// ============================================================================

module tcam_bist_sequencer
  import tcam_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,

  // Register port
  input  logic                                  start_request,
  output logic                                  started,
  output logic                                  running,
  output logic                                  done,
  output logic [MACROS-1:0]                     result,
  output logic [COUNT_BITS-1:0]                 cycles,

  // Work that a start waits for
  input  logic                                  repair_busy,
  input  logic                                  command_busy,
  output logic                                  hold,
  output logic                                  clear,

  // Tile pins
  output logic                                  bist_start,
  input  logic [TILES-1:0]                      bist_done,
  input  logic [TILES-1:0][MACROS_PER_TILE-1:0] bist_fail
);

  typedef enum logic [1:0] {
    BIST_IDLE = 2'd0,
    BIST_WAIT = 2'd1,
    BIST_RUN  = 2'd2
  } bist_state_t;

  bist_state_t            state_q;
  logic                   all_done;
  logic                   all_done_q;
  logic [COUNT_BITS-1:0]  count_q;

  // The tiles end together. Their done flags stay high from the last run
  // until a start, so the run ends on their rising edge.
  assign all_done = &bist_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q    <= BIST_IDLE;
      all_done_q <= 1'b0;
      count_q    <= '0;
      bist_start <= 1'b0;
      clear      <= 1'b0;
      done       <= 1'b0;
      result     <= '0;
      cycles     <= '0;
    end else begin
      all_done_q <= all_done;
      bist_start <= 1'b0;
      clear      <= 1'b0;

      case (state_q)
        BIST_IDLE: begin
          if (start_request) begin
            state_q <= BIST_WAIT;
          end
        end

        // New repairs are held off while the last ones finish
        BIST_WAIT: begin
          if (!repair_busy && !command_busy) begin
            state_q    <= BIST_RUN;
            bist_start <= 1'b1;
            done       <= 1'b0;
            count_q    <= '0;
          end
        end

        default: begin
          if (count_q != '1) begin
            count_q <= count_q + 1'b1;
          end
          if (all_done && !all_done_q) begin
            state_q <= BIST_IDLE;
            clear   <= 1'b1;
            done    <= 1'b1;
            result  <= bist_fail;
            cycles  <= count_q;
          end
        end
      endcase
    end
  end

  // The register write is acknowledged once the tiles have their start
  assign started = bist_start;
  assign running = state_q == BIST_RUN;
  assign hold    = (state_q != BIST_IDLE) | clear;

endmodule

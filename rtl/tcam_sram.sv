// ============================================================================
// tcam_sram.sv  Wrapper of the 256 x 128 kit memory
// ============================================================================

module tcam_sram
  import tcam_pkg::*;
(
  input  logic                   clk,
  input  logic                   enable,
  input  logic                   write,
  input  logic [BUCKET_BITS-1:0] address,
  input  logic [WORD_BITS-1:0]   write_data,
  output logic [WORD_BITS-1:0]   read_data
);

  fakeram_256x128 u_macro (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule

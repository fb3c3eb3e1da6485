// ==========================================================================
// rfe_reset_sync.sv
// Reset synchronizer, held inactive in shift mode
// ==========================================================================

module rfe_reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  input  logic scan_mode,
  output logic reset
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= reset_n_in;
    stage2 <= stage1;
  end

  // shift mode keeps every register out of reset
  assign reset = ~stage2 & ~scan_mode;

endmodule

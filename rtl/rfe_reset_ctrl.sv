// ==========================================================================
// rfe_reset_ctrl.sv
// Core and APB resets and the partition resets
// ==========================================================================

module rfe_reset_ctrl (
  input  logic       core_clk,
  input  logic       apb_clk,
  input  logic       rst_n,
  input  logic       presetn,
  input  logic       scan_mode,
  output logic       core_reset,
  output logic       core_reset_next,
  output logic       core_ready,
  output logic [3:0] shard_rst_n,
  output logic       apb_reset
);

  // ------------------------------------------------------------------------
  // Core reset, held 16 cycles after the synchronized release
  // ------------------------------------------------------------------------

  logic       core_sync_reset;
  logic [4:0] hold;
  logic [4:0] hold_next;

  rfe_reset_sync u_core_sync (
    .clk        (core_clk),
    .reset_n_in (rst_n),
    .scan_mode  (scan_mode),
    .reset      (core_sync_reset)
  );

  assign hold_next       = core_sync_reset ? 5'd0 : ((hold == 5'd16) ? hold : (hold + 5'd1));
  assign core_reset_next = core_sync_reset | (hold_next != 5'd16);

  always_ff @(posedge core_clk) begin
    hold       <= hold_next;
    core_reset <= core_reset_next;
    core_ready <= ~core_reset_next;
  end

  // One register stage to each partition pin. A beat taken in the first
  // cycle after the core reset reaches a partition pin at least two cycles
  // later (embedding lane) or five cycles later (posting lanes), after the
  // partition's own reset register has released.
  always_ff @(posedge core_clk) begin
    shard_rst_n <= {4{~core_reset}};
  end

  // ------------------------------------------------------------------------
  // APB reset
  // ------------------------------------------------------------------------

  rfe_reset_sync u_apb_sync (
    .clk        (apb_clk),
    .reset_n_in (presetn),
    .scan_mode  (scan_mode),
    .reset      (apb_reset)
  );

endmodule

// ==========================================================================
// rfe_shard_sweep.sv
// Sweep sequencing and candidate read-out to fusion
// ==========================================================================

module rfe_shard_sweep
  import rfe_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,

  // start conditions
  input  logic                   dense_done,
  input  logic                   marks_done,
  input  logic                   results_held,
  input  logic                   sweep_end,
  output logic                   sweep_active,
  output logic                   sweep_parity,

  // bank and store word buffers
  input  logic [BANKS-1:0]       bank_ready,
  input  logic [BANKS-1:0][63:0] bank_data,
  output logic [BANKS-1:0]       bank_pop,
  input  logic                   store_ready,
  input  logic [127:0]           store_data,
  output logic                   store_pop,

  // candidates to fusion
  output logic                   cand_valid,
  output logic                   cand_last,
  output logic [9:0]             cand_index,
  output logic signed [22:0]     cand_dense,
  output logic [15:0]            cand_sparse
);

  logic       sweep_start;
  logic       emitting;
  logic [9:0] index;
  logic [1:0] bank;
  logic       emit;

  // ------------------------------------------------------------------
  // Sweep state
  // ------------------------------------------------------------------

  assign sweep_start = ~sweep_active & ~results_held & dense_done & marks_done;

  always_ff @(posedge clk) begin
    if (reset) begin
      sweep_active <= 1'b0;
      sweep_parity <= 1'b0;
    end else begin
      if (sweep_start) begin
        sweep_active <= 1'b1;
      end else if (sweep_end) begin
        sweep_active <= 1'b0;
      end
      if (sweep_end) begin
        sweep_parity <= ~sweep_parity;
      end
    end
  end

  // ------------------------------------------------------------------
  // Candidate read-out
  // ------------------------------------------------------------------

  assign bank = index[1:0];
  assign emit = emitting & bank_ready[bank] & store_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      emitting <= 1'b0;
      index    <= '0;
    end else if (sweep_start) begin
      emitting <= 1'b1;
      index    <= '0;
    end else if (emit) begin
      index <= index + 1'b1;
      if (index == 10'd1023) begin
        emitting <= 1'b0;
      end
    end
  end

  // a bank word serves 16 candidates and a store word 4
  for (genvar b = 0; b < BANKS; b++) begin : g_pop
    assign bank_pop[b] = emit & (bank == 2'(b)) & (index[3:2] == 2'd3);
  end

  assign store_pop = emit & (index[1:0] == 2'd3);

  always_ff @(posedge clk) begin
    if (reset) begin
      cand_valid <= 1'b0;
    end else begin
      cand_valid <= emit;
    end
  end

  logic [63:0] bank_word;

  assign bank_word = bank_data[bank];

  always_ff @(posedge clk) begin
    cand_last   <= (index == 10'd1023);
    cand_index  <= index;
    cand_dense  <= store_data[32*index[1:0] +: 23];
    cand_sparse <= bank_word[16*index[3:2] +: 16];
  end

endmodule

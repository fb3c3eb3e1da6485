// ==========================================================================
// rfe_top16.sv
// Sorted insertion list of the 16 best candidates
// ==========================================================================

module rfe_top16
  import rfe_pkg::*;
(
  input  logic               clk,
  input  logic               reset,
  input  logic               scan_en,

  // fused scores in local index order
  input  logic               fused_valid,
  input  logic               fused_last,
  input  logic [9:0]         fused_index,
  input  logic signed [31:0] fused_score,

  // result port
  input  logic               pop,
  input  logic               release_results,
  output logic               sweep_end,
  output logic               rs_valid,
  output logic [9:0]         rs_index,
  output logic [31:0]        rs_score
);

  logic signed [31:0] entry_score [TOPK];
  logic [9:0]         entry_index [TOPK];
  logic [TOPK-1:0]    entry_valid;

  logic               insert_valid;
  logic               insert_last;
  logic signed [31:0] insert_score;
  logic [9:0]         insert_index;
  logic [TOPK-1:0]    insert_above_entry;
  logic               insert_above_ahead;
  logic [TOPK-1:0]    prior_keep;
  logic [TOPK-1:1]    prior_shift;

  logic [TOPK-1:0]    above;
  logic [TOPK-1:0]    better;
  logic [TOPK-1:0]    keep;
  logic [TOPK-1:0]    shift;

  // ------------------------------------------------------------------
  // Compare stage
  // ------------------------------------------------------------------

  // A candidate is compared one cycle ahead of its insertion, against the
  // entries as they stand and against the candidate being inserted. The
  // insert stage then corrects for the move that insertion makes.
  // Candidates arrive in rising index order, so an equal score never
  // displaces an entry and ties keep the lower index.
  always_ff @(posedge clk) begin
    if (reset) begin
      insert_valid <= 1'b0;
    end else begin
      insert_valid <= fused_valid;
    end
  end

  always_ff @(posedge clk) begin
    insert_last        <= fused_last;
    insert_score       <= fused_score;
    insert_index       <= fused_index;
    insert_above_ahead <= (fused_score > insert_score);
  end

  for (genvar i = 0; i < TOPK; i++) begin : g_compare
    always_ff @(posedge clk) begin
      insert_above_entry[i] <= (fused_score > entry_score[i]);
    end
  end

  // ------------------------------------------------------------------
  // Insert stage
  // ------------------------------------------------------------------

  for (genvar i = 0; i < TOPK; i++) begin : g_select
    if (i == 0) begin : g_head
      assign above[i] = prior_keep[i] ? insert_above_entry[i] : insert_above_ahead;
      assign shift[i] = 1'b0;
    end else begin : g_body
      always_comb begin
        if (prior_keep[i]) begin
          above[i] = insert_above_entry[i];
        end else if (prior_shift[i]) begin
          above[i] = insert_above_entry[i-1];
        end else begin
          above[i] = insert_above_ahead;
        end
      end

      assign shift[i] = insert_valid & better[i] & better[i-1];
    end

    assign better[i] = ~entry_valid[i] | above[i];
    assign keep[i]   = ~(insert_valid & better[i]);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      prior_keep  <= '1;
      prior_shift <= '0;
    end else begin
      prior_keep  <= keep;
      prior_shift <= shift[TOPK-1:1];
    end
  end

  // ------------------------------------------------------------------
  // Entry array
  // ------------------------------------------------------------------

  logic array_clk;

  rfe_icg u_icg (
    .clk       (clk),
    .enable    (insert_valid | pop),
    .scan_en   (scan_en),
    .gated_clk (array_clk)
  );

  for (genvar i = 0; i < TOPK; i++) begin : g_entry
    logic signed [31:0] next_score;
    logic [9:0]         next_index;

    if (i < TOPK - 1) begin : g_pop_source
      assign next_score = entry_score[i+1];
      assign next_index = entry_index[i+1];
    end else begin : g_pop_tail
      assign next_score = entry_score[i];
      assign next_index = entry_index[i];
    end

    always_ff @(posedge array_clk) begin
      if (pop) begin
        entry_score[i] <= next_score;
        entry_index[i] <= next_index;
      end else if (shift[i]) begin
        entry_score[i] <= entry_score[(i+TOPK-1) % TOPK];
        entry_index[i] <= entry_index[(i+TOPK-1) % TOPK];
      end else if (!keep[i]) begin
        entry_score[i] <= insert_score;
        entry_index[i] <= insert_index;
      end
    end

    always_ff @(posedge clk) begin
      if (reset | release_results) begin
        entry_valid[i] <= 1'b0;
      end else if (pop) begin
        entry_valid[i] <= (i < TOPK - 1) ? entry_valid[(i+1) % TOPK] : 1'b0;
      end else if (shift[i]) begin
        entry_valid[i] <= entry_valid[(i+TOPK-1) % TOPK];
      end else if (!keep[i]) begin
        entry_valid[i] <= 1'b1;
      end
    end
  end

  // ------------------------------------------------------------------
  // Result port
  // ------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      sweep_end <= 1'b0;
    end else begin
      sweep_end <= insert_valid & insert_last;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      rs_valid <= 1'b0;
    end else if (sweep_end) begin
      rs_valid <= 1'b1;
    end else if (release_results) begin
      rs_valid <= 1'b0;
    end
  end

  // the next entry shows in the cycle after a pop
  always_ff @(posedge clk) begin
    rs_index <= pop ? entry_index[1] : entry_index[0];
    rs_score <= pop ? entry_score[1] : entry_score[0];
  end

endmodule

// ==========================================================================
// rfe_fusion.sv
// Weighted fusion of dense and sparse scores
// ==========================================================================

module rfe_fusion (
  input  logic               clk,
  input  logic               reset,
  input  logic               scan_en,

  // weight sets from the query beats
  input  logic [1:0]         weight_write,
  input  logic [15:0]        weight_data,
  input  logic               sweep_parity,

  // candidates from the sweep
  input  logic               cand_valid,
  input  logic               cand_last,
  input  logic [9:0]         cand_index,
  input  logic signed [22:0] cand_dense,
  input  logic [15:0]        cand_sparse,

  // fused scores
  output logic               fused_valid,
  output logic               fused_last,
  output logic [9:0]         fused_index,
  output logic signed [31:0] fused_score
);

  // ------------------------------------------------------------------
  // Weight sets
  // ------------------------------------------------------------------

  logic [15:0] weight_set [2];

  for (genvar i = 0; i < 2; i++) begin : g_weight
    logic        weight_clk;
    logic [15:0] weight_value;

    rfe_icg u_icg (
      .clk       (clk),
      .enable    (weight_write[i]),
      .scan_en   (scan_en),
      .gated_clk (weight_clk)
    );

    always_ff @(posedge weight_clk) begin
      weight_value <= weight_data;
    end

    assign weight_set[i] = weight_value;
  end

  // The set of the query being swept is steady for the whole sweep.
  logic [7:0] w_dense;
  logic [7:0] w_sparse;

  always_ff @(posedge clk) begin
    w_dense  <= weight_set[sweep_parity][7:0];
    w_sparse <= weight_set[sweep_parity][15:8];
  end

  // ------------------------------------------------------------------
  // Byte products
  // ------------------------------------------------------------------

  logic               product_valid;
  logic               product_last;
  logic [9:0]         product_index;
  logic [15:0]        dense_byte0;
  logic [15:0]        dense_byte1;
  logic signed [15:0] dense_byte2;
  logic [15:0]        sparse_byte0;
  logic [15:0]        sparse_byte1;
  logic signed [8:0]  w_dense_signed;
  logic signed [6:0]  dense_top;

  assign w_dense_signed = {1'b0, w_dense};
  assign dense_top      = cand_dense[22:16];

  always_ff @(posedge clk) begin
    if (reset) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= cand_valid;
    end
  end

  always_ff @(posedge clk) begin
    product_last  <= cand_last;
    product_index <= cand_index;
    dense_byte0   <= w_dense * cand_dense[7:0];
    dense_byte1   <= w_dense * cand_dense[15:8];
    dense_byte2   <= w_dense_signed * dense_top;
    sparse_byte0  <= w_sparse * cand_sparse[7:0];
    sparse_byte1  <= w_sparse * cand_sparse[15:8];
  end

  // ------------------------------------------------------------------
  // Partial sums
  // ------------------------------------------------------------------

  logic               partial_valid;
  logic               partial_last;
  logic [9:0]         partial_index;
  logic [23:0]        dense_low;
  logic signed [15:0] dense_high;
  logic [23:0]        sparse_sum;

  always_ff @(posedge clk) begin
    if (reset) begin
      partial_valid <= 1'b0;
    end else begin
      partial_valid <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    partial_last  <= product_last;
    partial_index <= product_index;
    dense_low     <= {8'd0, dense_byte0} + {dense_byte1, 8'd0};
    dense_high    <= dense_byte2;
    sparse_sum    <= {8'd0, sparse_byte0} + {sparse_byte1, 8'd0};
  end

  // ------------------------------------------------------------------
  // Fused score
  // ------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      fused_valid <= 1'b0;
    end else begin
      fused_valid <= partial_valid;
    end
  end

  always_ff @(posedge clk) begin
    fused_last  <= partial_last;
    fused_index <= partial_index;
    fused_score <= {dense_high, 16'd0} + {8'd0, dense_low} + {8'd0, sparse_sum};
  end

endmodule

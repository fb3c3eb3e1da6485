// ==========================================================================
// rfe_counter.sv
// Wrapping 32-bit event counter with registered chunk carries
// ==========================================================================

module rfe_counter #(
  parameter int STEP_WIDTH = 1
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic [STEP_WIDTH-1:0] step,
  output logic [31:0]           value,
  output logic                  settled
);

  // A carry out of one 8-bit chunk is added to the next chunk a cycle
  // later, so no carry chain is longer than 8 bits. The value is exact
  // whenever no carry is on its way (settled), at most 3 cycles after an
  // overflow of the low chunk.
  logic [8:0] low_sum;
  logic [3:1] carry;

  assign low_sum = {1'b0, value[7:0]} + 9'(step);
  assign settled = (carry == 3'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      value <= 32'd0;
      carry <= 3'd0;
    end else begin
      value[7:0] <= low_sum[7:0];
      carry[1]   <= low_sum[8];
      for (int j = 1; j < 4; j++) begin
        if (carry[j]) begin
          value[8*j +: 8] <= value[8*j +: 8] + 8'd1;
        end
      end
      carry[2] <= carry[1] & (value[15:8] == 8'hff);
      carry[3] <= carry[2] & (value[23:16] == 8'hff);
    end
  end

endmodule

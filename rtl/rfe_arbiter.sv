// ==========================================================================
// rfe_arbiter.sv
// Round-robin arbiter with a one-hot grant
// ==========================================================================

module rfe_arbiter #(
  parameter int N = 4
) (
  input  logic         clk,
  input  logic         reset,
  input  logic [N-1:0] request,
  output logic [N-1:0] grant
);

  // requesters above the last grant go first
  logic [N-1:0] mask;
  logic [N-1:0] masked_request;
  logic [N-1:0] masked_grant;
  logic [N-1:0] plain_grant;

  function automatic logic [N-1:0] lowest(input logic [N-1:0] bits);
    logic [N-1:0] result;
    logic         found;
    result = '0;
    found  = 1'b0;
    for (int i = 0; i < N; i++) begin
      if (bits[i] && !found) begin
        result[i] = 1'b1;
        found     = 1'b1;
      end
    end
    return result;
  endfunction

  function automatic logic [N-1:0] above(input logic [N-1:0] one_hot);
    logic [N-1:0] result;
    logic         seen;
    result = '0;
    seen   = 1'b0;
    for (int i = 0; i < N; i++) begin
      result[i] = seen;
      seen      = seen | one_hot[i];
    end
    return result;
  endfunction

  assign masked_request = request & mask;
  assign masked_grant   = lowest(masked_request);
  assign plain_grant    = lowest(request);
  assign grant          = (masked_request != '0) ? masked_grant : plain_grant;

  always_ff @(posedge clk) begin
    if (reset) begin
      mask <= '0;
    end else if (request != '0) begin
      mask <= above(grant);
    end
  end

endmodule

// ==========================================================================
// rfe_weight_read.sv
// Read port arbitration of the two query buffers
// ==========================================================================

module rfe_weight_read (
  input  logic            clk,
  input  logic            reset,

  input  logic            term_buffer,
  input  logic [3:0]      term_request,
  input  logic [3:0][4:0] term_row,
  output logic [3:0]      term_grant,
  output logic [3:0]      term_return,
  output logic            term_return_buffer,

  input  logic            query_buffer,
  input  logic            query_request,
  input  logic [2:0]      query_word,
  output logic            query_grant,

  output logic [1:0]      read_enable,
  output logic [1:0][5:0] read_address
);

  // Requesters per buffer: the four streams' term reads and the query
  // broadcast. Term reads all go to the buffer of the posting query. The
  // broadcast and the term reads take turns, so that neither the 9 query
  // reads nor a list's weight waits more than one read for the other.

  logic [4:0] grant [2];

  for (genvar b = 0; b < 2; b++) begin : g_buffer
    logic       query_wants;
    logic [3:0] term_wants;
    logic [1:0] turn;
    logic [3:0] term_winner;

    assign query_wants = query_request & (query_buffer == 1'(b));
    assign term_wants  = (term_buffer == 1'(b)) ? term_request : 4'd0;

    rfe_arbiter #(
      .N (2)
    ) u_turn (
      .clk     (clk),
      .reset   (reset),
      .request ({query_wants, term_wants != 4'd0}),
      .grant   (turn)
    );

    rfe_arbiter #(
      .N (4)
    ) u_term (
      .clk     (clk),
      .reset   (reset),
      .request (turn[0] ? term_wants : 4'd0),
      .grant   (term_winner)
    );

    assign grant[b] = {turn[1], term_winner};

    // address: term weights in words 32 to 63, query words 0 to 4
    always_comb begin
      read_enable[b]  = (grant[b] != 5'd0);
      read_address[b] = {3'b000, query_word};
      for (int s = 0; s < 4; s++) begin
        if (grant[b][s]) begin
          read_address[b] = {1'b1, term_row[s]};
        end
      end
    end
  end

  assign term_grant  = grant[0][3:0] | grant[1][3:0];
  assign query_grant = grant[0][4] | grant[1][4];

  // read data arrives in the cycle after the grant
  always_ff @(posedge clk) begin
    if (reset) begin
      term_return <= 4'd0;
    end else begin
      term_return <= term_grant;
    end
  end

  always_ff @(posedge clk) begin
    term_return_buffer <= term_buffer;
  end

endmodule

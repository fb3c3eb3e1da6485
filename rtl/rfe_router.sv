// ==========================================================================
// rfe_router.sv
// Posting crossbar from four streams to sixteen bank lanes
// ==========================================================================

module rfe_router
  import rfe_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset,

  input  logic [3:0][3:0]             slot_valid,
  input  logic [3:0][3:0][11:0]       slot_doc,
  input  logic [3:0][3:0][7:0]        slot_impact,
  input  logic [3:0][7:0]             slot_weight,
  input  logic [3:0]                  head_eoq,
  output logic [3:0][3:0]             slot_grant,
  output logic                        eoq_take,

  input  logic [15:0]                 credit_return,
  output logic [15:0]                 lane_valid,
  output logic [15:0]                 lane_eoq,
  output logic [15:0][5:0]            lane_word,
  output logic [15:0][1:0]            lane_field,
  output logic [15:0][15:0]           lane_value
);

  // Lane l serves doc IDs with d[3:0] = l, so partition l[1:0] and bank l[3:2].

  // ------------------------------------------------------------------------
  // Sources
  // ------------------------------------------------------------------------

  logic [3:0]  source_valid [4];
  logic [11:0] source_doc [4][4];
  logic [7:0]  source_impact [4][4];
  logic [7:0]  source_weight [4];

  for (genvar s = 0; s < 4; s++) begin : g_stream
    assign source_valid[s]  = slot_valid[s];
    assign source_weight[s] = slot_weight[s];
    for (genvar k = 0; k < 4; k++) begin : g_slot
      assign source_doc[s][k]    = slot_doc[s][k];
      assign source_impact[s][k] = slot_impact[s][k];
    end
  end

  // ------------------------------------------------------------------------
  // Lanes
  // ------------------------------------------------------------------------

  logic [15:0] credit_ok;
  logic [3:0]  lane_grant_slots [16][4];

  // all four streams at an end-of-query header and a credit on every lane
  assign eoq_take = (head_eoq == 4'b1111) & (credit_ok == 16'hffff);

  for (genvar l = 0; l < 16; l++) begin : g_lane

    // Credits. The nonzero flag is a register of its own, which holds
    // because a take always finds a credit.
    logic       credit_return_q;
    logic [3:0] credit;
    logic       credit_available;
    logic       take;

    always_ff @(posedge clk) begin
      if (reset) begin
        credit_return_q  <= 1'b0;
        credit           <= 4'(LANE_DEPTH);
        credit_available <= 1'b1;
      end else begin
        credit_return_q  <= credit_return[l];
        credit           <= credit - {3'b000, take} + {3'b000, credit_return_q};
        credit_available <= credit_return_q | (credit > 4'd1) | ((credit == 4'd1) & ~take);
      end
    end

    assign credit_ok[l] = credit_available;

    // Stage 4: the lowest hit slot of each stream, round robin among streams
    logic [3:0] first_slot [4];
    logic [3:0] request;
    logic [3:0] grant;

    always_comb begin
      for (int s = 0; s < 4; s++) begin
        logic [3:0] hit;
        for (int k = 0; k < 4; k++) begin
          hit[k] = source_valid[s][k] & (source_doc[s][k][3:0] == 4'(l));
        end
        first_slot[s] = hit & ~(hit << 1) & ~(hit << 2) & ~(hit << 3);
        request[s]    = (hit != 4'd0) & credit_ok[l];
      end
    end

    rfe_arbiter #(
      .N (4)
    ) u_arbiter (
      .clk     (clk),
      .reset   (reset),
      .request (request),
      .grant   (grant)
    );

    assign take = (grant != 4'd0) | eoq_take;

    always_comb begin
      for (int s = 0; s < 4; s++) begin
        lane_grant_slots[l][s] = grant[s] ? first_slot[s] : 4'd0;
      end
    end

    // selected posting, with the weight of its stream
    logic [5:0]  select_word;
    logic [1:0]  select_field;
    logic [7:0]  select_impact;
    logic [7:0]  select_weight;

    // Each stream's first slot is picked while the arbiter decides, so the
    // grant only chooses among four streams.
    logic [5:0] first_word [4];
    logic [1:0] first_field [4];
    logic [7:0] first_impact [4];

    always_comb begin
      for (int s = 0; s < 4; s++) begin
        first_word[s]   = '0;
        first_field[s]  = '0;
        first_impact[s] = '0;
        for (int k = 0; k < 4; k++) begin
          if (first_slot[s][k]) begin
            first_word[s]   = first_word[s] | source_doc[s][k][11:6];
            first_field[s]  = first_field[s] | source_doc[s][k][5:4];
            first_impact[s] = first_impact[s] | source_impact[s][k];
          end
        end
      end
    end

    always_comb begin
      select_word   = '0;
      select_field  = '0;
      select_impact = '0;
      select_weight = '0;
      for (int s = 0; s < 4; s++) begin
        if (grant[s]) begin
          select_word   = select_word | first_word[s];
          select_field  = select_field | first_field[s];
          select_impact = select_impact | first_impact[s];
          select_weight = select_weight | source_weight[s];
        end
      end
    end

    logic        select_valid_q;
    logic        select_eoq_q;
    logic [5:0]  select_word_q;
    logic [1:0]  select_field_q;
    logic [7:0]  select_impact_q;
    logic [7:0]  select_weight_q;

    always_ff @(posedge clk) begin
      if (reset) begin
        select_valid_q <= 1'b0;
        select_eoq_q   <= 1'b0;
      end else begin
        select_valid_q <= take;
        select_eoq_q   <= eoq_take;
      end
    end

    always_ff @(posedge clk) begin
      select_word_q   <= select_word;
      select_field_q  <= select_field;
      select_impact_q <= select_impact;
      select_weight_q <= select_weight;
    end

    // Stage 5: product and transport to the partition pin
    logic [15:0] product;

    assign product = select_impact_q * select_weight_q;

    always_ff @(posedge clk) begin
      if (reset) begin
        lane_valid[l] <= 1'b0;
        lane_eoq[l]   <= 1'b0;
      end else begin
        lane_valid[l] <= select_valid_q;
        lane_eoq[l]   <= select_eoq_q;
      end
    end

    always_ff @(posedge clk) begin
      lane_word[l]  <= select_word_q;
      lane_field[l] <= select_field_q;
      lane_value[l] <= product;
    end
  end

  // ------------------------------------------------------------------------
  // Granted slots back to the streams
  // ------------------------------------------------------------------------

  logic [3:0] stream_grant_slots [4];

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      stream_grant_slots[s] = 4'd0;
      for (int l = 0; l < 16; l++) begin
        stream_grant_slots[s] = stream_grant_slots[s] | lane_grant_slots[l][s];
      end
    end
  end

  for (genvar s = 0; s < 4; s++) begin : g_grant
    assign slot_grant[s] = stream_grant_slots[s];
  end

endmodule

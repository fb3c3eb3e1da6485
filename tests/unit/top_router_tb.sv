// ==========================================================================
// top_router_tb.sv
// Directed test of the posting router
// ==========================================================================

`timescale 1ns/1ps

module top_router_tb;

  // ------------------------------------------------------------------------
  // Design and partition credit model
  // ------------------------------------------------------------------------

  logic clk = 1'b0;
  logic reset = 1'b1;

  always #0.5 clk = ~clk;

  logic [3:0][3:0]       slot_valid;
  logic [3:0][3:0][11:0] slot_doc;
  logic [3:0][3:0][7:0]  slot_impact;
  logic [3:0][7:0]       slot_weight;
  logic [3:0]            head_eoq;
  logic [3:0][3:0]       slot_grant;
  logic                  eoq_take;
  logic [15:0]           credit_return;
  logic [15:0]           lane_valid;
  logic [15:0]           lane_eoq;
  logic [15:0][5:0]      lane_word;
  logic [15:0][1:0]      lane_field;
  logic [15:0][15:0]     lane_value;

  rfe_router u_router (
    .clk           (clk),
    .reset         (reset),
    .slot_valid    (slot_valid),
    .slot_doc      (slot_doc),
    .slot_impact   (slot_impact),
    .slot_weight   (slot_weight),
    .head_eoq      (head_eoq),
    .slot_grant    (slot_grant),
    .eoq_take      (eoq_take),
    .credit_return (credit_return),
    .lane_valid    (lane_valid),
    .lane_eoq      (lane_eoq),
    .lane_word     (lane_word),
    .lane_field    (lane_field),
    .lane_value    (lane_value)
  );

  // The partition frees an entry a fixed delay after it arrives, or later
  // while the test holds a lane.
  int          return_delay = 2;
  logic [15:0] hold_lane = '0;
  int          outstanding [16];
  int          max_outstanding = 0;
  int          arrival [16][16];
  int          arrival_head [16];
  int          arrival_tail [16];
  int          cycle = 0;

  always @(posedge clk) begin
    for (int l = 0; l < 16; l++) begin
      credit_return[l] <= 1'b0;
      if (lane_valid[l]) begin
        arrival[l][arrival_tail[l] % 16] = cycle;
        arrival_tail[l]++;
        outstanding[l]++;
        if (outstanding[l] > max_outstanding) begin
          max_outstanding = outstanding[l];
        end
      end
      if (!hold_lane[l] && arrival_head[l] != arrival_tail[l]
          && cycle - arrival[l][arrival_head[l] % 16] >= return_delay) begin
        arrival_head[l]++;
        credit_return[l] <= 1'b1;
        outstanding[l]--;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Stream heads, as the posting ingress drives them
  // ------------------------------------------------------------------------

  typedef struct packed {
    logic [3:0]       valid;
    logic             eoq;
    logic [3:0][11:0] doc;
    logic [3:0][7:0]  impact;
    logic [7:0]       weight;
  } beat_t;

  beat_t beats [4][1024];
  int    beat_head [4];
  int    beat_tail [4];

  always @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      logic  done;
      beat_t beat;
      done = head_eoq[s] ? eoq_take : ((slot_valid[s] & ~slot_grant[s]) == 4'd0);
      if (reset) begin
        slot_valid[s] <= 4'd0;
        head_eoq[s]   <= 1'b0;
      end else if (done) begin
        if (beat_head[s] != beat_tail[s]) begin
          beat = beats[s][beat_head[s] % 1024];
          beat_head[s]++;
          slot_valid[s]  <= beat.valid;
          head_eoq[s]    <= beat.eoq;
          slot_doc[s]    <= beat.doc;
          slot_impact[s] <= beat.impact;
          slot_weight[s] <= beat.weight;
        end else begin
          slot_valid[s] <= 4'd0;
          head_eoq[s]   <= 1'b0;
        end
      end else begin
        slot_valid[s] <= slot_valid[s] & ~slot_grant[s];
      end
    end
  end

  // ------------------------------------------------------------------------
  // Scoreboard per lane and query
  // ------------------------------------------------------------------------

  // Postings still owed per lane and query, as a count and a sum of keys.
  int       expected_count [16][8];
  longint   expected_sum [16][8];
  int       lane_query [16];
  int       failures = 0;
  int       lane_count [16];
  logic     saw_all_lanes = 1'b0;

  function automatic longint posting_key(input logic [11:0] doc, input logic [15:0] value);
    return longint'({doc, value}) * longint'({doc, value}) + longint'({doc, value});
  endfunction

  always @(posedge clk) begin
    cycle++;
    if (lane_valid == 16'hffff && lane_eoq == 16'h0000) begin
      saw_all_lanes <= 1'b1;
    end
    for (int l = 0; l < 16; l++) begin
      if (!reset && lane_valid[l]) begin
        lane_count[l]++;
        if (lane_eoq[l]) begin
          if (expected_count[l][lane_query[l]] != 0 || expected_sum[l][lane_query[l]] != 0) begin
            $display("FAIL lane %0d query %0d: mark with %0d postings owed", l, lane_query[l],
                     expected_count[l][lane_query[l]]);
            failures++;
          end
          lane_query[l]++;
        end else begin
          expected_count[l][lane_query[l]]--;
          expected_sum[l][lane_query[l]] -= posting_key({lane_word[l], lane_field[l], 4'(l)}, lane_value[l]);
        end
      end
    end
  end

  // ------------------------------------------------------------------------
  // Stimulus helpers
  // ------------------------------------------------------------------------

  int query_of_stream [4];

  task automatic add_beat(input int s, input logic [3:0] valid, input logic [3:0][11:0] doc,
                          input logic [3:0][7:0] impact, input logic [7:0] weight);
    beat_t beat;
    beat.valid  = valid;
    beat.eoq    = 1'b0;
    beat.doc    = doc;
    beat.impact = impact;
    beat.weight = weight;
    beats[s][beat_tail[s] % 1024] = beat;
    beat_tail[s]++;
    for (int k = 0; k < 4; k++) begin
      logic [11:0] slot_doc_k;
      logic [7:0]  slot_impact_k;
      slot_doc_k    = doc[k];
      slot_impact_k = impact[k];
      if (valid[k]) begin
        expected_count[slot_doc_k[3:0]][query_of_stream[s]]++;
        expected_sum[slot_doc_k[3:0]][query_of_stream[s]] += posting_key(slot_doc_k, 16'(slot_impact_k * weight));
      end
    end
  endtask

  task automatic add_eoq(input int s);
    beat_t beat;
    beat.valid  = 4'd0;
    beat.eoq    = 1'b1;
    beat.doc    = '0;
    beat.impact = '0;
    beat.weight = '0;
    beats[s][beat_tail[s] % 1024] = beat;
    beat_tail[s]++;
    query_of_stream[s]++;
  endtask

  task automatic wait_idle(input int limit);
    int waited;
    waited = 0;
    while ((beat_head[0] != beat_tail[0] || beat_head[1] != beat_tail[1]
            || beat_head[2] != beat_tail[2] || beat_head[3] != beat_tail[3]
            || slot_valid != '0 || head_eoq != '0) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    repeat (8) @(posedge clk);
  endtask

  function automatic logic [11:0] random_doc();
    return 12'($urandom_range(0, 4095));
  endfunction

  // ------------------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------------------

  initial begin
    int start;
    int taken;
    logic [3:0][11:0] docs;
    logic [3:0][7:0]  impacts;

    for (int s = 0; s < 4; s++) begin
      query_of_stream[s] = 0;
      beat_head[s] = 0;
      beat_tail[s] = 0;
    end
    for (int l = 0; l < 16; l++) begin
      lane_query[l] = 0;
      outstanding[l] = 0;
      lane_count[l] = 0;
      arrival_head[l] = 0;
      arrival_tail[l] = 0;
      for (int q = 0; q < 8; q++) begin
        expected_count[l][q] = 0;
        expected_sum[l][q] = 0;
      end
    end
    repeat (3) @(posedge clk);
    #0.1 reset = 1'b0;

    // conflict-free: 16 postings to 16 lanes leave in one cycle
    for (int s = 0; s < 4; s++) begin
      for (int k = 0; k < 4; k++) begin
        docs[k]    = 12'(64 * (s + 1) + 16 * k + 4 * k + s);
        impacts[k] = 8'(17 * s + k + 1);
      end
      add_beat(s, 4'hf, docs, impacts, 8'(200 + s));
    end
    @(posedge clk);
    start = cycle;
    wait_idle(100);
    for (int l = 0; l < 16; l++) begin
      if (lane_count[l] != 1) begin
        $display("FAIL conflict-free: lane %0d took %0d postings", l, lane_count[l]);
        failures++;
      end
    end
    if (!saw_all_lanes) begin
      $display("FAIL conflict-free: the 16 postings did not leave in one cycle");
      failures++;
    end

    // all 16 postings on one lane: one a cycle, every one delivered once
    for (int l = 0; l < 16; l++) begin
      lane_count[l] = 0;
    end
    for (int s = 0; s < 4; s++) begin
      for (int k = 0; k < 4; k++) begin
        docs[k]    = 12'(16 * (4 * s + k) + 5);
        impacts[k] = 8'(255 - s - k);
      end
      add_beat(s, 4'hf, docs, impacts, 8'(255 - s));
    end
    start = cycle;
    wait_idle(100);
    if (cycle - start < 16 + 8) begin
      $display("FAIL one lane: 16 postings left in %0d cycles", cycle - start - 8);
      failures++;
    end
    if (lane_count[5] != 16) begin
      $display("FAIL one lane: lane 5 took %0d postings", lane_count[5]);
      failures++;
    end

    // one lane held: no more than 8 entries outstanding, none lost
    hold_lane = 16'h0001;
    for (int b = 0; b < 6; b++) begin
      for (int s = 0; s < 4; s++) begin
        for (int k = 0; k < 4; k++) begin
          docs[k]    = 12'(16 * ($urandom_range(0, 255) & 8'hff));
          impacts[k] = 8'($urandom_range(1, 255));
        end
        add_beat(s, 4'hf, docs, impacts, 8'($urandom_range(0, 255)));
      end
    end
    repeat (60) @(posedge clk);
    if (max_outstanding > 8) begin
      $display("FAIL credits: %0d entries outstanding on one lane", max_outstanding);
      failures++;
    end
    hold_lane = 16'h0000;
    wait_idle(400);

    // end-of-query order: stream 3 is late, streams 0 and 1 start the next query
    return_delay = 4;
    for (int q = 0; q < 3; q++) begin
      for (int s = 0; s < 4; s++) begin
        int beats;
        beats = (s == 3) ? 12 : $urandom_range(0, 5);
        for (int b = 0; b < beats; b++) begin
          for (int k = 0; k < 4; k++) begin
            docs[k]    = random_doc();
            impacts[k] = 8'($urandom_range(1, 255));
          end
          add_beat(s, 4'($urandom_range(1, 15)), docs, impacts, 8'($urandom_range(0, 255)));
        end
        add_eoq(s);
      end
    end
    wait_idle(2000);
    for (int l = 0; l < 16; l++) begin
      if (lane_query[l] != 3) begin
        $display("FAIL lane %0d saw %0d marks", l, lane_query[l]);
        failures++;
      end
      for (int q = 0; q < 4; q++) begin
        if (expected_count[l][q] != 0 || expected_sum[l][q] != 0) begin
          $display("FAIL lane %0d query %0d: %0d postings owed", l, q, expected_count[l][q]);
          failures++;
        end
      end
    end

    // random traffic with random bank conflicts across two queries
    return_delay = 6;
    for (int q = 0; q < 2; q++) begin
      for (int s = 0; s < 4; s++) begin
        for (int b = 0; b < 40; b++) begin
          for (int k = 0; k < 4; k++) begin
            docs[k]    = random_doc();
            impacts[k] = 8'($urandom_range(0, 255));
          end
          add_beat(s, 4'($urandom_range(1, 15)), docs, impacts, 8'($urandom_range(0, 255)));
        end
        add_eoq(s);
      end
    end
    wait_idle(4000);
    for (int l = 0; l < 16; l++) begin
      if (lane_query[l] != 5) begin
        $display("FAIL lane %0d saw %0d marks", l, lane_query[l]);
        failures++;
      end
      for (int q = 0; q < 6; q++) begin
        if (expected_count[l][q] != 0 || expected_sum[l][q] != 0) begin
          $display("FAIL lane %0d query %0d: %0d postings owed", l, q, expected_count[l][q]);
          failures++;
        end
      end
    end

    if (failures == 0) begin
      $display("TOP ROUTER PASS, at most %0d entries outstanding on a lane", max_outstanding);
    end else begin
      $display("TOP ROUTER FAIL %0d", failures);
    end
    $finish;
  end

  initial begin
    #50000;
    $display("TOP ROUTER FAIL watchdog");
    $finish;
  end

endmodule

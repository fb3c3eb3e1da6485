// ==========================================================================
// sweep_loss_tb.sv
// Posting slots lost to the sweep, and the boundary stall
// ==========================================================================

module sweep_loss_tb;

  import rfe_tb_pkg::*;

  localparam int MAX_CYCLES    = 80000;
  localparam int LONG_POSTINGS = 800;
  localparam int LIST_DELAY    = 700;
  localparam int MERGE_CYCLES  = 64;

  logic clk;
  logic pclk;
  logic rst_n;
  logic presetn;

  initial begin
    clk = 1'b0;
    forever begin
      #471ps;
      clk = 1'b1;
      #470ps;
      clk = 1'b0;
    end
  end

  initial begin
    pclk = 1'b0;
    forever begin
      #5ns;
      pclk = ~pclk;
    end
  end

  logic [63:0]  post_data  [STREAMS];
  logic         post_valid [STREAMS];
  logic         post_last  [STREAMS];
  logic         post_ready [STREAMS];
  logic [127:0] emb_data   [STREAMS];
  logic         emb_valid  [STREAMS];
  logic         emb_last   [STREAMS];
  logic         emb_ready  [STREAMS];
  logic [63:0]  res_data;
  logic         res_valid;
  logic         res_last;

  rfe dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_clk    (1'b0),
    .scan_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     ('0),
    .scan_out    (),
    .post0_data  (post_data[0]),
    .post0_valid (post_valid[0]),
    .post0_last  (post_last[0]),
    .post0_ready (post_ready[0]),
    .post1_data  (post_data[1]),
    .post1_valid (post_valid[1]),
    .post1_last  (post_last[1]),
    .post1_ready (post_ready[1]),
    .post2_data  (post_data[2]),
    .post2_valid (post_valid[2]),
    .post2_last  (post_last[2]),
    .post2_ready (post_ready[2]),
    .post3_data  (post_data[3]),
    .post3_valid (post_valid[3]),
    .post3_last  (post_last[3]),
    .post3_ready (post_ready[3]),
    .emb0_data   (emb_data[0]),
    .emb0_valid  (emb_valid[0]),
    .emb0_last   (emb_last[0]),
    .emb0_ready  (emb_ready[0]),
    .emb1_data   (emb_data[1]),
    .emb1_valid  (emb_valid[1]),
    .emb1_last   (emb_last[1]),
    .emb1_ready  (emb_ready[1]),
    .emb2_data   (emb_data[2]),
    .emb2_valid  (emb_valid[2]),
    .emb2_last   (emb_last[2]),
    .emb2_ready  (emb_ready[2]),
    .emb3_data   (emb_data[3]),
    .emb3_valid  (emb_valid[3]),
    .emb3_last   (emb_last[3]),
    .emb3_ready  (emb_ready[3]),
    .res_data    (res_data),
    .res_valid   (res_valid),
    .res_last    (res_last),
    .res_ready   (1'b1),
    .pclk        (pclk),
    .presetn     (presetn),
    .paddr       (12'd0),
    .psel        (1'b0),
    .penable     (1'b0),
    .pwrite      (1'b0),
    .pwdata      (32'd0),
    .pstrb       (4'd0),
    .prdata      (),
    .pready      (),
    .pslverr     ()
  );

  // ========================================================================
  // Senders and monitors
  // ========================================================================

  rfe_tb_model sb;
  longint      cycle;
  bit          post_shown      [STREAMS];
  bit          emb_shown       [STREAMS];
  longint      post_taken      [STREAMS];
  longint      emb_taken       [STREAMS];
  longint      last_candidate  [4];
  longint      first_result    [4];
  longint      results_taken;
  bit          post_stalled    [2][STREAMS][MAX_CYCLES];
  bit          post_moved      [2][STREAMS][MAX_CYCLES];
  int          shown_kind      [STREAMS];

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle >= MAX_CYCLES - 1) begin
      fail("watchdog: sweep-loss test did not finish");
    end
  end

  for (genvar s = 0; s < STREAMS; s++) begin : g_sender

    always @(posedge clk) begin
      post_beat_t beat;

      // the long lists carry their start time, the full-range lists 1
      if (shown_kind[s] >= 0) begin
        post_stalled[shown_kind[s]][s][cycle] = post_valid[s] && !post_ready[s];
        post_moved[shown_kind[s]][s][cycle] = post_valid[s] && post_ready[s];
      end
      if (post_valid[s] && post_ready[s]) begin
        post_shown[s] = 1'b0;
        post_taken[s]++;
      end
      if (!post_shown[s]) begin
        if (sb != null && sb.post_queue[s].size() != 0 && cycle >= longint'(sb.post_queue[s][0].not_before)) begin
          beat = sb.post_queue[s].pop_front();
          post_data[s] <= beat.data;
          post_last[s] <= beat.last;
          post_valid[s] <= 1'b1;
          post_shown[s] = 1'b1;
          shown_kind[s] = beat.not_before > 1 ? 0 : beat.not_before == 1 ? 1 : -1;
        end else begin
          post_valid[s] <= 1'b0;
        end
      end
    end

    always @(posedge clk) begin
      emb_beat_t beat;
      if (emb_valid[s] && emb_ready[s]) begin
        emb_shown[s] = 1'b0;
        if (s == 0 && emb_taken[s] % QUERY_BEATS == QUERY_BEATS - 1 && emb_taken[s] / QUERY_BEATS < 4) begin
          last_candidate[emb_taken[s] / QUERY_BEATS] = cycle;
        end
        emb_taken[s]++;
      end
      if (!emb_shown[s]) begin
        if (sb != null && sb.emb_queue[s].size() != 0) begin
          beat = sb.emb_queue[s].pop_front();
          emb_data[s] <= beat.data;
          emb_last[s] <= beat.last;
          emb_valid[s] <= 1'b1;
          emb_shown[s] = 1'b1;
        end else begin
          emb_valid[s] <= 1'b0;
        end
      end
    end

  end

  always @(posedge clk) begin
    logic [63:0] expected;
    if (res_valid === 1'b1) begin
      if (results_taken / TOPK < 4 && first_result[results_taken / TOPK] < 0) begin
        first_result[results_taken / TOPK] = cycle;
      end
      if (sb.expected_results.size() == 0) begin
        fail("unexpected result beat");
      end
      expected = sb.expected_results.pop_front();
      if (res_data !== expected) begin
        fail($sformatf("result beat %h, expected %h", res_data, expected));
      end
      results_taken++;
    end
  end

  // ========================================================================
  // Lists
  // ========================================================================

  // stream s stays in partition s with one posting a bank in every beat
  function automatic void long_list(int s, int count, int delta, int not_before);
    int deltas [$];
    int impacts [$];
    for (int i = 0; i < count; i++) begin
      deltas.push_back(i == 0 ? s : delta);
      impacts.push_back(sb.random_range(1, 255));
    end
    sb.add_list(s, sb.random_range(0, TERMS - 1), 0, deltas, impacts, not_before);
  endfunction

  function automatic void wait_stats(int kind, int s, longint from, longint to, output int moved, output int stalled);
    moved = 0;
    stalled = 0;
    for (longint c = from; c < to; c++) begin
      moved += int'(post_moved[kind][s][c]);
      stalled += int'(post_stalled[kind][s][c]);
    end
  endfunction

  // ========================================================================
  // Measurement
  // ========================================================================

  initial begin
    longint start;
    longint stop;
    longint boundary_start [STREAMS];
    int     moved;
    int     stalled;
    int     worst_stall;
    real    loss;
    real    worst_loss;

    rst_n = 1'b0;
    presetn = 1'b0;
    cycle = 0;
    results_taken = 0;
    for (int s = 0; s < STREAMS; s++) begin
      post_valid[s] = 1'b0;
      emb_valid[s] = 1'b0;
      post_shown[s] = 1'b0;
      emb_shown[s] = 1'b0;
      shown_kind[s] = -1;
      post_taken[s] = 0;
      emb_taken[s] = 0;
    end
    for (int q = 0; q < 4; q++) begin
      last_candidate[q] = -1;
      first_result[q] = -1;
    end
    sb = new(5);
    sb.term_weight_high = 15;
    #100ns;
    presetn = 1'b1;
    rst_n = 1'b1;
    repeat (30) @(posedge clk);

    // query 0 with short lists
    sb.random_query(4, 12);

    // query 1: one long list a stream, sent late in the sweep of query 0
    // so that its doc IDs stay behind the sweep
    sb.make_query();
    while (last_candidate[0] < 0) begin
      @(posedge clk);
    end
    for (int s = 0; s < STREAMS; s++) begin
      long_list(s, LONG_POSTINGS, 4, int'(last_candidate[0]) + LIST_DELAY);
      sb.add_end(s);
    end
    sb.finish_query();

    // query 2: lists across all doc IDs at the boundary
    sb.make_query();
    for (int s = 0; s < STREAMS; s++) begin
      for (int j = 0; j < 8; j++) begin
        long_list(s, 60, 68, 1);
      end
      sb.add_end(s);
    end
    sb.finish_query();

    while (sb.expected_results.size() != 0) begin
      @(posedge clk);
    end

    // long lists: loss while the sweep of query 0 runs
    worst_loss = 0.0;
    start = last_candidate[0] + LIST_DELAY;
    stop = first_result[0] - MERGE_CYCLES;
    for (int s = 0; s < STREAMS; s++) begin
      wait_stats(0, s, start, stop, moved, stalled);
      loss = 16.0 * real'(stalled) / real'(moved + stalled);
      $display("stream %0d: %0d beats and %0d stalls in the sweep, %0.3f slots lost per bank in 16 cycles",
               s, moved, stalled, loss);
      if (moved < 150) begin
        fail("long list overlaps too little of the sweep");
      end
      if (loss > worst_loss) begin
        worst_loss = loss;
      end
    end

    // full-range lists: stall behind the sweep of query 1, from the first
    // header that the block takes to the last beat
    worst_stall = 0;
    for (int s = 0; s < STREAMS; s++) begin
      start = last_candidate[1];
      while (!post_moved[1][s][start] && start < cycle) begin
        start++;
      end
      stop = cycle;
      while (!post_moved[1][s][stop] && stop > start) begin
        stop--;
      end
      wait_stats(1, s, start, stop + 1, moved, stalled);
      $display("stream %0d: full-range lists of query 2 take %0d beats in %0d cycles, %0d stalled",
               s, moved, stop - start + 1, stalled);
      if (stalled > worst_stall) begin
        worst_stall = stalled;
      end
    end

    $display("FIGURE sweep_loss_per_bank_16 %0.3f", worst_loss);
    $display("FIGURE boundary_stall_cycles %0d", worst_stall);
    if (worst_loss > 1.0) begin
      fail("more than one posting slot a bank lost in 16 cycles of the sweep");
    end
    if (worst_stall > 1100) begin
      fail("full-range lists stall longer than the sweep");
    end
    $display("SWEEP LOSS PASS");
    $finish;
  end

endmodule

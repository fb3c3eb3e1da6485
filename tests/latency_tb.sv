// ==========================================================================
// latency_tb.sv
// Posting latency from the stream port to the bank write
// ==========================================================================

module latency_tb;

  import rfe_tb_pkg::*;

  localparam int LIMIT = 9;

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
    .res_data    (),
    .res_valid   (),
    .res_last    (),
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
  // Bank writes
  // ========================================================================

  longint cycle;
  int     write_count;
  int     write_shard;
  int     write_bank;
  int     write_word;
  longint write_cycle;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  function automatic void note_write(int p, int b, logic [5:0] word);
    write_count++;
    write_shard = p;
    write_bank = b;
    write_word = int'(word);
    write_cycle = cycle;
  endfunction

  for (genvar b = 0; b < 4; b++) begin : g_watch
    always @(posedge clk) begin
      if (dut.u_shard0.u_sparse.g_bank[b].u_ram.write_enable === 1'b1) begin
        note_write(0, b, dut.u_shard0.u_sparse.g_bank[b].u_ram.write_addr);
      end
      if (dut.u_shard1.u_sparse.g_bank[b].u_ram.write_enable === 1'b1) begin
        note_write(1, b, dut.u_shard1.u_sparse.g_bank[b].u_ram.write_addr);
      end
      if (dut.u_shard2.u_sparse.g_bank[b].u_ram.write_enable === 1'b1) begin
        note_write(2, b, dut.u_shard2.u_sparse.g_bank[b].u_ram.write_addr);
      end
      if (dut.u_shard3.u_sparse.g_bank[b].u_ram.write_enable === 1'b1) begin
        note_write(3, b, dut.u_shard3.u_sparse.g_bank[b].u_ram.write_addr);
      end
    end
  end

  // ========================================================================
  // Stream drivers
  // ========================================================================

  // returns the cycle counter at the edge that takes the beat
  task automatic post_send(input int s, input logic [63:0] data, input logic last, output longint taken);
    post_data[s] <= data;
    post_last[s] <= last;
    post_valid[s] <= 1'b1;
    do begin
      @(posedge clk);
    end while (post_ready[s] !== 1'b1);
    taken = cycle;
    post_valid[s] <= 1'b0;
  endtask

  task automatic emb_send(input int s, input logic [127:0] data, input logic last);
    emb_data[s] <= data;
    emb_last[s] <= last;
    emb_valid[s] <= 1'b1;
    do begin
      @(posedge clk);
    end while (emb_ready[s] !== 1'b1);
    emb_valid[s] <= 1'b0;
  endtask

  // ========================================================================
  // Measurement
  // ========================================================================

  initial begin
    rfe_tb_model sb;
    int worst;
    int latency;
    int doc;
    int count;
    int word;
    int measured;
    longint taken;
    logic [63:0] data;

    rst_n = 1'b0;
    presetn = 1'b0;
    cycle = 0;
    write_count = 0;
    for (int s = 0; s < STREAMS; s++) begin
      post_valid[s] = 1'b0;
      post_last[s] = 1'b0;
      post_data[s] = 64'd0;
      emb_valid[s] = 1'b0;
      emb_last[s] = 1'b0;
      emb_data[s] = 128'd0;
    end
    #100ns;
    presetn = 1'b1;
    rst_n = 1'b1;
    repeat (30) @(posedge clk);

    // frame of query 0 with every term weight 1; the candidates never come
    sb = new(3);
    sb.term_weight_low = 1;
    sb.term_weight_high = 1;
    sb.make_query();
    for (int s = 0; s < STREAMS; s++) begin
      fork
        automatic int stream = s;
        begin
          for (int i = 0; i < FRAME_BEATS; i++) begin
            emb_send(stream, sb.emb_queue[stream][i].data, sb.emb_queue[stream][i].last);
          end
        end
      join_none
    end
    wait fork;
    repeat (100) @(posedge clk);

    // one posting at a time from every stream and slot into every bank
    worst = 0;
    measured = 0;
    for (int s = 0; s < STREAMS; s++) begin
      for (int k = 0; k < 4; k++) begin
        for (int bank = 0; bank < 16; bank++) begin
          word = sb.random_range(0, 63);
          doc = 64 * word + 16 * sb.random_range(0, 3) + 4 * (bank / 4) + bank % 4;
          post_send(s, sb.header(0, k + 1, doc, sb.random_range(0, TERMS - 1)), 1'b0, taken);
          data = 64'd0;
          data[16 * k +: 16] = {8'd0, 8'(sb.random_range(1, 255))};
          count = write_count;
          post_send(s, data, 1'b1, taken);
          repeat (LIMIT + 12) @(posedge clk);
          if (write_count != count + 1) begin
            fail($sformatf("stream %0d slot %0d doc %0d: %0d bank writes", s, k, doc, write_count - count));
          end
          if (write_shard != bank % 4 || write_bank != bank / 4 || write_word != word) begin
            fail($sformatf("doc %0d written to shard %0d bank %0d word %0d", doc, write_shard, write_bank, write_word));
          end
          latency = int'(write_cycle - taken);
          if (latency > worst) begin
            worst = latency;
          end
          measured++;
        end
      end
    end

    $display("posting latency: %0d postings, at most %0d cycles from the beat taken to the bank write", measured, worst);
    if (worst > LIMIT) begin
      fail($sformatf("posting latency %0d cycles exceeds %0d", worst, LIMIT));
    end
    $display("LATENCY PASS");
    $finish;
  end

  // watchdog
  initial begin
    #200us;
    fail("watchdog: latency test did not finish");
  end

endmodule

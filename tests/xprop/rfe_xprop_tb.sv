// ==========================================================================
// rfe_xprop_tb.sv
// Four-state check of the control outputs after reset
// ==========================================================================

`timescale 1ns / 1ps

module rfe_xprop_tb;

  logic         clk;
  logic         pclk;
  logic         rst_n;
  logic         presetn;
  logic [63:0]  post_data  [4];
  logic         post_valid [4];
  logic         post_last  [4];
  wire          post_ready [4];
  logic [127:0] emb_data   [4];
  logic         emb_valid  [4];
  logic         emb_last   [4];
  wire          emb_ready  [4];
  wire  [63:0]  res_data;
  wire          res_valid;
  wire          res_last;
  logic [11:0]  paddr;
  logic         psel;
  logic         penable;
  logic         pwrite;
  logic [31:0]  pwdata;
  wire  [31:0]  prdata;
  wire          pready;
  wire          pslverr;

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
    .paddr       (paddr),
    .psel        (psel),
    .penable     (penable),
    .pwrite      (pwrite),
    .pwdata      (pwdata),
    .pstrb       (4'hF),
    .prdata      (prdata),
    .pready      (pready),
    .pslverr     (pslverr)
  );

  // ========================================================================
  // Clocks and resets
  // ========================================================================

  initial begin
    clk = 1'b0;
    forever begin
      #0.471;
      clk = 1'b1;
      #0.470;
      clk = 1'b0;
    end
  end

  initial begin
    pclk = 1'b0;
    #3.3;
    forever begin
      pclk = 1'b1;
      #5;
      pclk = 1'b0;
      #5;
    end
  end

  // XPROP_SKIP_RESET leaves both resets inactive from the start, and the
  // check must then fail; the run script uses it to show that it can
  bit checking;

  initial begin
    checking = 1'b0;
`ifdef XPROP_SKIP_RESET
    rst_n = 1'b1;
    presetn = 1'b1;
    #100;
`else
    rst_n = 1'b0;
    presetn = 1'b0;
    #100;
    rst_n = 1'b1;
    presetn = 1'b1;
`endif
    // the internal core reset ends 18 cycles after rst_n rises
    #20;
    checking = 1'b1;
  end

  // ========================================================================
  // Check
  // ========================================================================

  int unknown_count;

  always @(posedge clk) begin
    logic [11:0] controls;
    if (checking) begin
      controls = {post_ready[0], post_ready[1], post_ready[2], post_ready[3],
                  emb_ready[0], emb_ready[1], emb_ready[2], emb_ready[3],
                  res_valid, res_last, pready, pslverr};
      if ($isunknown(controls)) begin
        unknown_count++;
        if (unknown_count <= 5) begin
          $display("XPROP: unknown control output at %0.3f ns: ready/valid/last/pready/pslverr %b",
                   $realtime, controls);
        end
        if (unknown_count == 100) begin
          $display("XPROP FAIL: 100 cycles with an unknown control output");
          $finish;
        end
      end
    end
  end

  // ========================================================================
  // Traffic
  // ========================================================================

  task automatic apb_read(input logic [11:0] address);
    @(posedge pclk);
    psel <= 1'b1;
    paddr <= address;
    pwrite <= 1'b0;
    @(posedge pclk);
    penable <= 1'b1;
    repeat (20) begin
      @(posedge pclk);
      if (pready === 1'b1) begin
        break;
      end
    end
    psel <= 1'b0;
    penable <= 1'b0;
  endtask

  task automatic emb_send(input int s, input logic [127:0] data, input logic last);
    emb_data[s] <= data;
    emb_last[s] <= last;
    emb_valid[s] <= 1'b1;
    @(posedge clk);
    while (emb_ready[s] !== 1'b1) begin
      @(posedge clk);
    end
    emb_valid[s] <= 1'b0;
  endtask

  task automatic post_send(input int s, input logic [63:0] data, input logic last);
    post_data[s] <= data;
    post_last[s] <= last;
    post_valid[s] <= 1'b1;
    @(posedge clk);
    while (post_ready[s] !== 1'b1) begin
      @(posedge clk);
    end
    post_valid[s] <= 1'b0;
  endtask

  // one query: frame, zero candidates and a posting a stream; the frame
  // gives every term the weight 1 and both fusion weights 1
  task automatic stream_query(input int s);
    logic [127:0] beat;
    for (int i = 0; i < 8224; i++) begin
      beat = 128'd0;
      if (i < 32 && (s >= 2 || (s == 0 && i == 8))) begin
        beat = {16{8'h01}};
      end
      if (i >= 32 && (i - 32) % 8 == 0) begin
        beat = 128'(i);
      end
      emb_send(s, beat, i < 32 ? i == 31 : (i - 32) % 8 == 7);
    end
  endtask

  task automatic post_query(input int s);
    post_send(s, {2'b00, 18'd0, 12'd1, 4'd0, 12'(100 * s + 7), 6'd0, 10'(s)}, 1'b0);
    post_send(s, 64'h0000_0000_0000_0050, 1'b1);
    post_send(s, {2'b01, 62'd0}, 1'b1);
  endtask

  initial begin
    unknown_count = 0;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = 12'd0;
    pwdata = 32'd0;
    for (int s = 0; s < 4; s++) begin
      post_valid[s] = 1'b0;
      post_last[s] = 1'b0;
      post_data[s] = 64'd0;
      emb_valid[s] = 1'b0;
      emb_last[s] = 1'b0;
      emb_data[s] = 128'd0;
    end
    wait (checking);
    apb_read(12'h000);
    apb_read(12'h004);
    fork
      stream_query(0);
      stream_query(1);
      stream_query(2);
      stream_query(3);
      post_query(0);
      post_query(1);
      post_query(2);
      post_query(3);
      apb_read(12'h008);
    join
    wait (res_valid === 1'b1 && res_last === 1'b1);
    repeat (20) @(posedge clk);
    apb_read(12'h00C);
    if (unknown_count != 0) begin
      $display("XPROP FAIL: %0d cycles with an unknown control output", unknown_count);
    end else begin
      $display("XPROP PASS");
    end
    $finish;
  end

  // watchdog
  initial begin
    #40000;
    $display("XPROP FAIL: watchdog, %0d cycles with an unknown control output", unknown_count);
    $finish;
  end

endmodule

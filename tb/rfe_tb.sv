// ==========================================================================
// rfe_tb.sv
// Self-checking top-level testbench of the fusion engine
// ==========================================================================

// Expected results come from the scoreboard model in this bench in every run.
// The smoke run also reads the case tests/cases/smoke_*.hex written by
// model/rfe_model.py, checks that the scoreboard gives the same result beats
// as the Python model and then checks the design against both.

module rfe_tb;

  import rfe_tb_pkg::*;

  // ========================================================================
  // Registers and modes
  // ========================================================================

  localparam int MAX_QUERIES = 64;

  localparam logic [11:0] REG_ID          = 12'h000;
  localparam logic [11:0] REG_STATUS      = 12'h004;
  localparam logic [11:0] REG_ERROR       = 12'h008;
  localparam logic [11:0] REG_QUERY_COUNT = 12'h00C;
  localparam logic [11:0] REG_DROP_COUNT  = 12'h010;

  localparam int READY_LOW    = 0;
  localparam int READY_HIGH   = 1;
  localparam int READY_RANDOM = 2;

  rfe_tb_model sb;

  // ========================================================================
  // Clocks, resets and the design
  // ========================================================================

  logic clk;
  logic pclk;
  logic rst_n;
  logic presetn;
  logic scan_mode;
  real  period_ns;
  int   seed;
  string test_name;

  // Clearing clk_run stops clk low after the pulse in progress. Setting it
  // again restarts clk with a full low phase before its first rising edge.
  bit clk_run = 1'b1;
  int clk_period_ps;

  initial begin
    int high_ps;
    int low_ps;
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.94117;
    end
    high_ps = int'(period_ns * 500.0);
    low_ps = int'(period_ns * 1000.0) - high_ps;
    clk_period_ps = low_ps + high_ps;
    forever begin
      if (!clk_run) begin
        wait (clk_run);
      end
      #(low_ps * 1ps);
      if (clk_run) begin
        clk = 1'b1;
        #(high_ps * 1ps);
        clk = 1'b0;
      end
    end
  end

  // pclk starts at a phase taken from the seed, since it is asynchronous
  initial begin
    int phase_ps;
    pclk = 1'b0;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    phase_ps = 1000 + (seed * 2713) % 9000;
    #(phase_ps * 1ps);
    forever begin
      pclk = 1'b1;
      #5ns;
      pclk = 1'b0;
      #5ns;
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
  logic         res_ready;
  logic [11:0]  paddr;
  logic         psel;
  logic         penable;
  logic         pwrite;
  logic [31:0]  pwdata;
  logic [3:0]   pstrb;
  logic [31:0]  prdata;
  logic         pready;
  logic         pslverr;

  rfe dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_clk    (1'b0),
    .scan_mode   (scan_mode),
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
    .res_ready   (res_ready),
    .pclk        (pclk),
    .presetn     (presetn),
    .paddr       (paddr),
    .psel        (psel),
    .penable     (penable),
    .pwrite      (pwrite),
    .pwdata      (pwdata),
    .pstrb       (pstrb),
    .prdata      (prdata),
    .pready      (pready),
    .pslverr     (pslverr)
  );

  // ========================================================================
  // Checks
  // ========================================================================

  longint cycle;
  longint last_progress;
  longint core_edges_low;
  longint core_edges_high;
  longint apb_edges_low;

  function automatic void fail(string message);
    $display("BENCH FAIL: %s (test %s, cycle %0d, %0.3f ns)", message, test_name, cycle, $realtime / 1.0ns);
    $error("%s", message);
    $finish;
  endfunction

  function automatic void bench_bug(string message);
    fail({"testbench: ", message});
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ========================================================================
  // Stream senders
  // ========================================================================

  int         post_idle   [STREAMS];
  int         emb_idle    [STREAMS];
  bit         post_shown  [STREAMS];
  bit         emb_shown   [STREAMS];
  bit         sender_stop;

  longint post_taken      [STREAMS];
  longint post_stalls     [STREAMS];
  longint range_low       [STREAMS];
  longint range_high      [STREAMS];
  longint range_stalls    [STREAMS];
  longint range_end       [STREAMS];
  longint range_first_stall [STREAMS];
  longint range_last_stall  [STREAMS];
  longint watch_stalls    [STREAMS];
  longint watch_first_stall [STREAMS];
  longint emb_taken       [STREAMS];
  longint emb_stall_run   [STREAMS];
  longint emb_stall_max   [STREAMS];
  longint first_candidate [MAX_QUERIES];
  longint last_candidate  [MAX_QUERIES];
  longint dense_end       [MAX_QUERIES];
  realtime first_candidate_time [MAX_QUERIES];
  bit     watch_on;
  longint reset_rise_cycle;
  longint first_emb_after_reset [STREAMS];

  // Senders and monitors hold still in shift mode, since the design takes
  // no transfer while its clocks are stopped.
  for (genvar s = 0; s < STREAMS; s++) begin : g_sender

    always @(posedge clk) begin
      post_beat_t beat;
      if (sender_stop) begin
        post_valid[s] <= 1'b0;
        post_shown[s] = 1'b0;
        post_idle[s] = 0;
      end else if (!scan_mode) begin
        if (post_valid[s] && !post_ready[s]) begin
          post_stalls[s]++;
          if (post_taken[s] >= range_low[s] && post_taken[s] < range_high[s]) begin
            range_stalls[s]++;
            if (range_first_stall[s] < 0) begin
              range_first_stall[s] = cycle;
            end
            range_last_stall[s] = cycle;
          end
          if (watch_on) begin
            watch_stalls[s]++;
            if (watch_first_stall[s] < 0) begin
              watch_first_stall[s] = cycle;
            end
          end
        end
        if (post_valid[s] && post_ready[s]) begin
          if (post_taken[s] == range_high[s] - 1) begin
            range_end[s] = cycle;
          end
          post_shown[s] = 1'b0;
          post_taken[s]++;
          last_progress = cycle;
        end
        if (!post_shown[s]) begin
          if (sb.post_queue[s].size() != 0 && post_idle[s] >= int'(sb.post_queue[s][0].gap)
              && cycle >= longint'(sb.post_queue[s][0].not_before)) begin
            beat = sb.post_queue[s].pop_front();
            post_data[s] <= beat.data;
            post_last[s] <= beat.last;
            post_valid[s] <= 1'b1;
            post_shown[s] = 1'b1;
            post_idle[s] = 0;
          end else begin
            post_valid[s] <= 1'b0;
            post_idle[s]++;
          end
        end
      end
    end

    always @(posedge clk) begin
      emb_beat_t beat;
      longint index;
      longint number;
      if (sender_stop) begin
        emb_valid[s] <= 1'b0;
        emb_shown[s] = 1'b0;
        emb_idle[s] = 0;
        emb_stall_run[s] = 0;
      end else if (!scan_mode) begin
        if (emb_valid[s] && !emb_ready[s]) begin
          emb_stall_run[s]++;
          if (emb_stall_run[s] > emb_stall_max[s]) begin
            emb_stall_max[s] = emb_stall_run[s];
          end
        end else begin
          emb_stall_run[s] = 0;
        end
        if (emb_valid[s] && emb_ready[s]) begin
          emb_shown[s] = 1'b0;
          index = emb_taken[s] % QUERY_BEATS;
          number = emb_taken[s] / QUERY_BEATS;
          if (first_emb_after_reset[s] < 0) begin
            first_emb_after_reset[s] = cycle;
          end
          if (s == 0 && number < MAX_QUERIES && index == FRAME_BEATS) begin
            first_candidate[number] = cycle;
            first_candidate_time[number] = $realtime;
          end
          if (s == 0 && number < MAX_QUERIES && index == QUERY_BEATS - 1) begin
            last_candidate[number] = cycle;
          end
          if (number < MAX_QUERIES && index == QUERY_BEATS - 1) begin
            dense_end[number] = cycle;
          end
          emb_taken[s]++;
          last_progress = cycle;
        end
        if (!emb_shown[s]) begin
          if (sb.emb_queue[s].size() != 0 && emb_idle[s] >= int'(sb.emb_queue[s][0].gap)
              && cycle >= longint'(sb.emb_queue[s][0].not_before)) begin
            beat = sb.emb_queue[s].pop_front();
            emb_data[s] <= beat.data;
            emb_last[s] <= beat.last;
            emb_valid[s] <= 1'b1;
            emb_shown[s] = 1'b1;
            emb_idle[s] = 0;
          end else begin
            emb_valid[s] <= 1'b0;
            emb_idle[s]++;
          end
        end
      end
    end

  end

  // ========================================================================
  // Result monitor
  // ========================================================================

  int      res_ready_mode;
  int      res_ready_percent;
  longint  results_taken;
  longint  first_result_cycle [MAX_QUERIES];
  realtime first_result_time  [MAX_QUERIES];
  logic    res_valid_before;
  logic    res_ready_before;
  logic    res_last_before;
  logic [63:0] res_data_before;

  always @(posedge clk) begin
    logic [63:0] expected;
    longint number;
    if (!scan_mode) begin
      if (rst_n && res_valid_before && !res_ready_before) begin
        if (res_valid !== 1'b1 || res_data !== res_data_before || res_last !== res_last_before) begin
          fail("result beat changed or withdrawn before it was taken");
        end
      end
      if (res_valid === 1'b1 && rst_n && core_edges_high > 17) begin
        number = results_taken / TOPK;
        if (number < MAX_QUERIES && first_result_cycle[number] < 0) begin
          first_result_cycle[number] = cycle;
          first_result_time[number] = $realtime;
        end
      end
      if (res_valid === 1'b1 && res_ready) begin
        if (sb.expected_results.size() == 0) begin
          fail($sformatf("unexpected result beat %h", res_data));
        end
        expected = sb.expected_results.pop_front();
        if (res_data !== expected) begin
          fail($sformatf("result beat %h, expected %h (query %0d rank %0d: doc %0d score %0d)",
                         res_data, expected, expected[63:48], expected[47:44], expected[43:32],
                         $signed(expected[31:0])));
        end
        if (res_last !== (expected[47:44] == 4'd15)) begin
          fail($sformatf("res_last %b on rank %0d", res_last, expected[47:44]));
        end
        results_taken++;
        last_progress = cycle;
      end
      res_valid_before <= res_valid;
      res_ready_before <= res_ready;
      res_last_before <= res_last;
      res_data_before <= res_data;
      case (res_ready_mode)
        READY_LOW:  res_ready <= 1'b0;
        READY_HIGH: res_ready <= 1'b1;
        default:    res_ready <= sb.random_percent(res_ready_percent);
      endcase
    end
  end

  // ========================================================================
  // Reset windows
  // ========================================================================

  // ports stay closed from the fifth edge after rst_n falls until the
  // internal reset has run its 16 cycles behind the synchronizer, except in
  // shift mode, which holds the resets inactive
  always @(posedge clk) begin
    bit quiet;
    if (!scan_mode) begin
      if (!rst_n) begin
        core_edges_low++;
        core_edges_high = 0;
      end else begin
        core_edges_high++;
      end
      quiet = (!rst_n && core_edges_low >= 5) || (rst_n && core_edges_high <= 17);
      if (quiet) begin
        for (int s = 0; s < STREAMS; s++) begin
          if (post_ready[s] !== 1'b0 || emb_ready[s] !== 1'b0) begin
            fail($sformatf("stream %0d ready during the core reset", s));
          end
        end
        if (res_valid !== 1'b0) begin
          fail("res_valid during the core reset");
        end
      end
      if (rst_n) begin
        core_edges_low = 0;
      end
    end
  end

  always @(posedge pclk) begin
    if (!presetn && !scan_mode) begin
      apb_edges_low++;
      if (apb_edges_low >= 4 && (pready !== 1'b0 || pslverr !== 1'b0 || prdata !== 32'd0)) begin
        fail("APB outputs not 0 during the APB reset");
      end
    end else begin
      apb_edges_low = 0;
    end
  end

  // ========================================================================
  // Watchdog
  // ========================================================================

  longint cycle_limit;

  always @(posedge clk) begin
    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: run longer than %0d cycles", cycle_limit));
    end
    if (cycle - last_progress > 60000) begin
      fail("watchdog: no transfer on any stream for 60000 cycles");
    end
  end

  // ========================================================================
  // APB master
  // ========================================================================

  typedef struct {
    bit          write;
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0]  strobe;
  } apb_request_t;

  typedef struct {
    logic [31:0] data;
    bit          error;
    int          waits;
  } apb_response_t;

  logic [31:0] apb_data;
  bit          apb_error;
  int          apb_waits;
  bit          apb_dropped;

  bit            apb_pending;
  bit            apb_request_write;
  logic [11:0]   apb_request_address;
  logic [31:0]   apb_request_data;
  logic [3:0]    apb_request_strobe;
  apb_request_t  apb_chain_rest [$];
  apb_response_t apb_responses [$];

  // One process drives every access, so the protocol exists once. It
  // starts the setup phase in the time step of the request, and a chain
  // keeps psel at 1 from each completion into the next setup phase.
  initial begin : apb_server
    apb_request_t next;
    bit follow;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = 12'd0;
    pwdata = 32'd0;
    pstrb = 4'd0;
    forever begin
      wait (apb_pending);
      apb_dropped = 1'b0;
      follow = 1'b1;
      while (follow) begin
        apb_waits = 0;
        psel <= 1'b1;
        penable <= 1'b0;
        paddr <= apb_request_address;
        pwrite <= apb_request_write;
        pwdata <= apb_request_data;
        pstrb <= apb_request_write ? apb_request_strobe : 4'd0;
        @(posedge pclk);
        if (!presetn) begin
          apb_dropped = 1'b1;
        end else begin
          penable <= 1'b1;
          while (1) begin
            @(posedge pclk);
            if (!presetn) begin
              apb_dropped = 1'b1;
              break;
            end
            if (pready === 1'b1) begin
              break;
            end
            if (pready !== 1'b0) begin
              fail("pready unknown");
            end
            apb_waits++;
            if (apb_waits > 100) begin
              fail($sformatf("APB access to %h never completes", apb_request_address));
            end
          end
        end
        apb_data = prdata;
        apb_error = pslverr;
        if (!apb_dropped && ($isunknown(prdata) || $isunknown(pslverr))) begin
          fail($sformatf("APB response to %h unknown", apb_request_address));
        end
        apb_responses.push_back('{data: apb_data, error: apb_error, waits: apb_waits});
        penable <= 1'b0;

        // Next transfer of the chain. Verilator can let the APB registers,
        // behind their clock mux, take what this process drives at the edge
        // that resumed it. The completion edge is such an edge, and the APB
        // side ignores its inputs there, so the race changes nothing.
        follow = !apb_dropped && apb_chain_rest.size() != 0;
        if (follow) begin
          next = apb_chain_rest.pop_front();
          apb_request_write = next.write;
          apb_request_address = next.address;
          apb_request_data = next.data;
          apb_request_strobe = next.strobe;
        end
      end
      apb_chain_rest.delete();
      psel <= 1'b0;
      penable <= 1'b0;
      pwrite <= 1'b0;
      apb_pending = 1'b0;
    end
  end

  // The server must hold psel, paddr, pwrite, pwdata and pstrb from the
  // setup phase until pready. Setups right after a completion with psel
  // held, and cycles with pready low, are counted for the chain checks.
  // The falling edge samples each cycle clear of the updates at the rising
  // edge, whose order against this block Verilator does not fix.
  longint      apb_chained_setups;
  longint      apb_wait_cycles;
  bit          apb_open;
  bit          apb_completed;
  logic [48:0] apb_held;

  always @(negedge pclk) begin
    if (!presetn) begin
      apb_open = 1'b0;
      apb_completed = 1'b0;
    end else begin
      if (psel && !penable) begin
        if (apb_open) begin
          fail($sformatf("APB setup phase before pready of the access to %h", apb_held[48:37]));
        end
        if (apb_completed) begin
          apb_chained_setups++;
        end
        apb_open = 1'b1;
        apb_held = {paddr, pwrite, pwdata, pstrb};
      end else if (psel && penable) begin
        if (!apb_open) begin
          fail($sformatf("APB access phase at %h without a setup phase", paddr));
        end
        if ({paddr, pwrite, pwdata, pstrb} !== apb_held) begin
          fail($sformatf("APB access to %h: paddr, pwrite, pwdata or pstrb changed before pready",
                         apb_held[48:37]));
        end
        if (pready === 1'b1) begin
          apb_open = 1'b0;
        end else begin
          apb_wait_cycles++;
        end
      end else if (apb_open) begin
        fail($sformatf("APB access to %h: psel or penable fell before pready", apb_held[48:37]));
      end
      apb_completed = psel && penable && pready === 1'b1;
    end
  end

  // call right after a rising edge of pclk to start in the next cycle
  task automatic apb_transfer(input bit write, input logic [11:0] address,
                              input logic [31:0] data, input logic [3:0] strobe);
    apb_responses.delete();
    apb_request_write = write;
    apb_request_address = address;
    apb_request_data = data;
    apb_request_strobe = strobe;
    apb_pending = 1'b1;
    wait (!apb_pending);
  endtask

  // transfers back to back, with psel held at 1 between them
  task automatic apb_chain(input apb_request_t requests [$]);
    @(posedge pclk);
    apb_chain_rest = requests[1:$];
    apb_transfer(requests[0].write, requests[0].address, requests[0].data, requests[0].strobe);
    if (apb_dropped || apb_responses.size() != requests.size()) begin
      fail($sformatf("APB chain of %0d gave %0d responses", requests.size(), apb_responses.size()));
    end
  endtask

  task automatic apb_read(input logic [11:0] address);
    @(posedge pclk);
    apb_transfer(1'b0, address, 32'd0, 4'd0);
    if (apb_dropped) begin
      fail("APB read dropped without a reset");
    end
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe);
    @(posedge pclk);
    apb_transfer(1'b1, address, data, strobe);
    if (apb_dropped) begin
      fail("APB write dropped without a reset");
    end
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected,
                                 input logic [31:0] mask, input string name);
    apb_read(address);
    if (apb_error) begin
      fail($sformatf("%s read answered pslverr", name));
    end
    if ((apb_data & mask) !== (expected & mask)) begin
      fail($sformatf("%s reads %h, expected %h under mask %h", name, apb_data, expected, mask));
    end
  endtask

  task automatic expect_slave_error(input bit write, input logic [11:0] address, input string name);
    @(posedge pclk);
    apb_transfer(write, address, 32'hFFFF_FFFF, 4'hF);
    if (!apb_error) begin
      fail($sformatf("%s completes without pslverr", name));
    end
    if (!write && apb_data !== 32'd0) begin
      fail($sformatf("%s returns %h with pslverr", name, apb_data));
    end
  endtask

  int     mac_lanes;
  longint query_cycles;

  // time limits follow the dense phase of 131,072/MAC_LANES cycles
  function automatic void set_limit(int queries);
    cycle_limit = cycle + longint'(queries) * query_cycles * 5 / 4 + 20000;
  endfunction

  task automatic read_id();
    apb_read(REG_ID);
    if (apb_error || apb_data[31:8] !== 24'h5246_01) begin
      fail($sformatf("ID reads %h", apb_data));
    end
    if (apb_waits != 0) begin
      fail($sformatf("ID read took %0d wait states", apb_waits));
    end
    mac_lanes = int'(apb_data[7:0]);
    if (mac_lanes < 8 || mac_lanes > 16) begin
      fail($sformatf("MAC_LANES %0d outside 8 to 16", mac_lanes));
    end
    query_cycles = 131072 / mac_lanes + 400;
  endtask

  // ========================================================================
  // Sequencing helpers
  // ========================================================================

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // index that the next beat built for stream s will have
  function automatic longint next_post_beat(int s);
    return post_taken[s] + sb.post_queue[s].size() + (post_shown[s] ? 1 : 0) + sb.build_post[s].size();
  endfunction

  // ------------------------------------------------------------------------
  // Sweep timing
  // ------------------------------------------------------------------------

  // From the last candidate beat of a query to its first result: the dense
  // pipeline, the sweep of 1,024 candidates, fusion and the first merge
  // round. The pipeline outside the sweep measures 39 cycles.
  localparam int SWEEP_CANDIDATES = 1024;
  localparam int SWEEP_PIPELINE   = 56;

  function automatic longint sweep_latency(int q);
    if (dense_end[q] < 0 || first_result_cycle[q] < 0) begin
      bench_bug($sformatf("sweep latency of query %0d not measured", q));
    end
    return first_result_cycle[q] - dense_end[q];
  endfunction

  // A sweep whose banks carry no posting is never held off, so it takes
  // exactly 1,024 cycles plus the pipeline.
  function automatic longint check_idle_sweep(int q);
    longint latency;
    latency = sweep_latency(q);
    $display("sweep of query %0d with idle banks: first result %0d cycles after the last candidate", q, latency);
    if (latency > SWEEP_CANDIDATES + SWEEP_PIPELINE) begin
      fail($sformatf("sweep of query %0d with idle banks takes %0d cycles to its first result, more than %0d",
                     q, latency, SWEEP_CANDIDATES + SWEEP_PIPELINE));
    end
    return latency;
  endfunction

  // keeps the embedding senders fed without holding many queries in memory
  task automatic wait_queue_below(input int beats);
    while (sb.emb_queue[0].size() >= beats) begin
      @(posedge clk);
    end
  endtask

  // every query still expected gets a dense phase and a quarter
  task automatic wait_results();
    longint limit;
    limit = cycle + (longint'(sb.expected_results.size() / TOPK) + 1) * query_cycles * 5 / 4;
    while (sb.expected_results.size() != 0) begin
      @(posedge clk);
      if (cycle > limit) begin
        fail($sformatf("%0d result beats still missing", sb.expected_results.size()));
      end
    end
    for (int s = 0; s < STREAMS; s++) begin
      if (sb.post_queue[s].size() != 0 || sb.emb_queue[s].size() != 0 || post_shown[s] || emb_shown[s]) begin
        fail($sformatf("stream %0d still holds beats after the last result", s));
      end
    end
  endtask

  // QUERY_COUNT is checked in full, but no run reaches its upper bytes:
  // 256 queries take over a minute of simulation.
  task automatic check_idle_registers();
    expect_register(REG_STATUS, 32'd0, 32'h000F_01FF, "STATUS");
    expect_register(REG_QUERY_COUNT, 32'(sb.query_number), 32'hFFFF_FFFF, "QUERY_COUNT");
    expect_register(REG_DROP_COUNT, 32'(sb.expected_drops), 32'hFFFF_FFFF, "DROP_COUNT");
    expect_register(REG_ERROR, {16'd0, sb.expected_error}, 32'h0000_FFFF, "ERROR");
  endtask

  function automatic void flush_bench();
    sb.flush();
    for (int s = 0; s < STREAMS; s++) begin
      post_taken[s] = 0;
      post_stalls[s] = 0;
      range_low[s] = -1;
      range_high[s] = -1;
      range_stalls[s] = 0;
      range_end[s] = -1;
      range_first_stall[s] = -1;
      range_last_stall[s] = -1;
      watch_stalls[s] = 0;
      watch_first_stall[s] = -1;
      emb_taken[s] = 0;
    end
    results_taken = 0;
    watch_on = 1'b0;
    for (int q = 0; q < MAX_QUERIES; q++) begin
      first_candidate[q] = -1;
      last_candidate[q] = -1;
      dense_end[q] = -1;
      first_result_cycle[q] = -1;
    end
  endfunction

  // the upstream senders are reset with the core, so their beats are dropped
  task automatic core_reset_begin();
    rst_n = 1'b0;
    res_ready = 1'b0;
    res_ready_mode = READY_LOW;
    for (int s = 0; s < STREAMS; s++) begin
      post_valid[s] = 1'b0;
      emb_valid[s] = 1'b0;
    end
    sender_stop = 1'b1;
    flush_bench();
  endtask

  task automatic core_reset_end();
    for (int s = 0; s < STREAMS; s++) begin
      first_emb_after_reset[s] = -1;
    end
    sender_stop = 1'b0;
    rst_n = 1'b1;
    reset_rise_cycle = cycle;
  endtask

  // the internal reset ends 18 cycles after rst_n rises, and the APB side
  // sees it through its synchronizer two pclk cycles later
  task automatic wait_core_ready();
    wait_cycles(24);
    repeat (3) @(posedge pclk);
  endtask

  // ------------------------------------------------------------------------
  // Shift mode with scan_clk held low
  // ------------------------------------------------------------------------

  // The mode changes only while clk and pclk are both low, so that neither
  // clock mux makes an edge. Both resets are pulsed well past their minimum
  // lengths inside the pause and must have no effect.
  task automatic shift_mode_pause();
    logic [2*STREAMS-1:0] ready_held;
    logic [65:0]          result_held;
    logic [33:0]          apb_held;
    @(negedge pclk);
    @(negedge clk);
    scan_mode = 1'b1;
    for (int s = 0; s < STREAMS; s++) begin
      ready_held[2*s +: 2] = {post_ready[s], emb_ready[s]};
    end
    result_held = {res_valid, res_last, res_data};
    apb_held = {pready, pslverr, prdata};

    for (int i = 0; i < 200; i++) begin
      @(posedge clk);
      if (i == 20) begin
        rst_n = 1'b0;
        presetn = 1'b0;
      end
      if (i == 150) begin
        rst_n = 1'b1;
        presetn = 1'b1;
      end
      for (int s = 0; s < STREAMS; s++) begin
        if ({post_ready[s], emb_ready[s]} !== ready_held[2*s +: 2]) begin
          fail($sformatf("stream %0d ready moved in shift mode", s));
        end
      end
      if ({res_valid, res_last, res_data} !== result_held) begin
        fail("result port moved in shift mode");
      end
      if ({pready, pslverr, prdata} !== apb_held) begin
        fail("APB outputs moved in shift mode");
      end
    end

    @(negedge pclk);
    @(negedge clk);
    scan_mode = 1'b0;
  endtask

  // ========================================================================
  // Case written by the Python model
  // ========================================================================

  logic [128:0] case_emb0 [QUERY_BEATS];
  logic [128:0] case_emb1 [QUERY_BEATS];
  logic [128:0] case_emb2 [QUERY_BEATS];
  logic [128:0] case_emb3 [QUERY_BEATS];
  logic [64:0]  case_post0 [4096];
  logic [64:0]  case_post1 [4096];
  logic [64:0]  case_post2 [4096];
  logic [64:0]  case_post3 [4096];
  logic [63:0]  case_results [TOPK];
  logic [31:0]  case_size [6];

  function automatic logic [128:0] case_emb(int s, int i);
    case (s)
      0:       return case_emb0[i];
      1:       return case_emb1[i];
      2:       return case_emb2[i];
      default: return case_emb3[i];
    endcase
  endfunction

  function automatic logic [64:0] case_post(int s, int i);
    case (s)
      0:       return case_post0[i];
      1:       return case_post1[i];
      2:       return case_post2[i];
      default: return case_post3[i];
    endcase
  endfunction

  // frame beats of every stream go first, as the model needs them
  task automatic load_case(input string name);
    logic [128:0] beat;
    logic [64:0] posting;
    int s;
    int index;
    $readmemh({"tests/cases/", name, "_size.hex"}, case_size);
    $readmemh({"tests/cases/", name, "_emb0.hex"}, case_emb0);
    $readmemh({"tests/cases/", name, "_emb1.hex"}, case_emb1);
    $readmemh({"tests/cases/", name, "_emb2.hex"}, case_emb2);
    $readmemh({"tests/cases/", name, "_emb3.hex"}, case_emb3);
    $readmemh({"tests/cases/", name, "_post0.hex"}, case_post0);
    $readmemh({"tests/cases/", name, "_post1.hex"}, case_post1);
    $readmemh({"tests/cases/", name, "_post2.hex"}, case_post2);
    $readmemh({"tests/cases/", name, "_post3.hex"}, case_post3);
    $readmemh({"tests/cases/", name, "_res.hex"}, case_results);
    if ($isunknown(case_size[0]) || case_size[0] != QUERY_BEATS || case_size[5] != TOPK) begin
      fail({"case ", name, " is missing or holds other than one query"});
    end
    sb.model_start_query();
    for (int i = 0; i < STREAMS * QUERY_BEATS; i++) begin
      s = i < STREAMS * FRAME_BEATS ? i / FRAME_BEATS : (i - STREAMS * FRAME_BEATS) / (QUERY_BEATS - FRAME_BEATS);
      index = i < STREAMS * FRAME_BEATS ? i % FRAME_BEATS : FRAME_BEATS + (i - STREAMS * FRAME_BEATS) % (QUERY_BEATS - FRAME_BEATS);
      beat = case_emb(s, index);
      if ($isunknown(beat)) begin
        fail({"case ", name, " embedding file is short"});
      end
      sb.case_emb_beat(s, beat[127:0], beat[128]);
    end
    for (int i = 0; i < 4096 * STREAMS; i++) begin
      s = i / 4096;
      if (i % 4096 < int'(case_size[1 + s])) begin
        posting = case_post(s, i % 4096);
        sb.case_post_beat(s, posting[63:0], posting[64]);
      end
    end
    sb.finish_query();
    for (int r = 0; r < TOPK; r++) begin
      if (sb.expected_results[r] !== case_results[r]) begin
        fail($sformatf("scoreboard beat %0d is %h, the Python model gives %h",
                       r, sb.expected_results[r], case_results[r]));
      end
    end
    $display("case %s: scoreboard agrees with the Python model on %0d beats", name, TOPK);
  endtask

  // ========================================================================
  // Runs
  // ========================================================================

  // default knobs with idle cycles between some beats of every stream
  function automatic void uneven_streams();
    sb.reset_knobs();
    sb.emb_gap_percent = 10;
    sb.post_gap_percent = 20;
  endfunction

  // both resets at ordinary lengths, then the ports open
  task automatic start_normal();
    rst_n = 1'b0;
    presetn = 1'b0;
    #50ns;
    presetn = 1'b1;
    #50ns;
    core_reset_end();
    wait_core_ready();
  endtask

  function automatic void expect_window(string name, longint first, longint reference, int low, int high);
    longint edges;
    edges = first - reference + 1;
    $display("%s: first transfer %0d clk edges after rst_n rose", name, edges);
    if (edges < low || edges > high) begin
      fail($sformatf("%s: first transfer %0d edges after rst_n rose, expected %0d to %0d", name, edges, low, high));
    end
  endfunction

  // ------------------------------------------------------------------------
  // smoke: the Python model's case
  // ------------------------------------------------------------------------

  task automatic run_smoke();
    start_normal();
    read_id();
    set_limit(1);
    check_idle_registers();
    load_case("smoke");
    res_ready_mode = READY_HIGH;
    wait_results();
    check_idle_registers();
    void'(check_idle_sweep(0));
  endtask

  // ------------------------------------------------------------------------
  // workload: back-to-back queries with rising full-rate lists
  // ------------------------------------------------------------------------

  task automatic run_workload();
    longint interval;
    longint steady;
    longint dense;
    start_normal();
    read_id();
    set_limit(4);
    res_ready_mode = READY_HIGH;
    for (int q = 0; q < 4; q++) begin
      wait_queue_below(4000);
      sb.reset_knobs();
      sb.term_weight_high = 31;
      sb.make_query();
      for (int s = 0; s < STREAMS; s++) begin
        sb.add_trailing_lists(s, 0, 150, 8, 1'b0, 0, 255);
        sb.add_end(s);
      end
      sb.finish_query();
    end
    wait_results();
    check_idle_registers();

    steady = 0;
    for (int q = 1; q < 4; q++) begin
      interval = first_candidate[q] - first_candidate[q - 1];
      $display("query %0d starts %0d cycles after query %0d", q, interval, q - 1);
      if (q >= 2 && interval > steady) begin
        steady = interval;
      end
    end
    dense = last_candidate[2] - first_candidate[2] + 1;
    $display("FIGURE query_interval_cycles %0d", steady);
    $display("FIGURE dense_cycles %0d", dense);
    $display("FIGURE mac_lanes %0d", mac_lanes);
  endtask

  // ------------------------------------------------------------------------
  // virus: every unit busy in the sweep of query 0 under query 1
  // ------------------------------------------------------------------------

  task automatic run_virus();
    longint window_start;
    longint window_end;
    longint posts_start [STREAMS];
    longint posts_end   [STREAMS];
    longint lost        [STREAMS];
    longint loaded;
    longint idle;
    real    rate;
    start_normal();
    read_id();
    set_limit(2);
    res_ready_mode = READY_HIGH;
    for (int q = 0; q < 2; q++) begin
      sb.reset_knobs();
      sb.emb_pattern = PATTERN_VIRUS;
      sb.vector_mode = VECTOR_ALTERNATING;
      sb.term_weight_low = 0;
      sb.term_weight_high = 7;
      sb.make_query();
      if (q == 0) begin
        for (int s = 0; s < STREAMS; s++) begin
          sb.add_trailing_lists(s, 0, 300, 5, 1'b1, 1, 255);
          sb.add_end(s);
        end
        sb.finish_query();
      end
    end

    // query 1 sends conflict-free lists of 60 from the start of the sweep
    // of query 0 to well past its end, every stream at full rate
    while (last_candidate[0] < 0) begin
      @(posedge clk);
    end
    for (int s = 0; s < STREAMS; s++) begin
      sb.add_trailing_lists(s, 0, 480, 5, 1'b1, 1, 255);
      sb.add_end(s);
    end
    sb.finish_query();

    // window: first candidate of query 1 to the first result of query 0
    while (first_candidate[1] < 0) begin
      @(posedge clk);
    end
    window_start = cycle;
    watch_on = 1'b1;
    for (int s = 0; s < STREAMS; s++) begin
      posts_start[s] = post_taken[s];
    end
    while (first_result_cycle[0] < 0) begin
      @(posedge clk);
    end
    window_end = cycle;
    watch_on = 1'b0;
    for (int s = 0; s < STREAMS; s++) begin
      posts_end[s] = post_taken[s];
      lost[s] = watch_stalls[s];
    end
    wait_results();
    check_idle_registers();

    // Each header of a list of 60 leaves its four banks a cycle without a
    // posting in every 16, which the sweep takes before it has waited 16
    // cycles. Once frame 1 is complete and its postings are released,
    // query 1 therefore sees ready high in every cycle of the sweep in which
    // it offers a beat, and the sweep is not slowed.
    $display("virus window %0d cycles", window_end - window_start);
    if (window_end - window_start < 900) begin
      fail("sweep window of query 0 shorter than 900 cycles");
    end
    for (int s = 0; s < STREAMS; s++) begin
      rate = real'(posts_end[s] - posts_start[s]) / real'(window_end - window_start);
      $display("virus window: posting stream %0d takes %0.3f beats a cycle, %0d stalls in lists of 60",
               s, rate, lost[s]);
      if (lost[s] != 0) begin
        fail($sformatf("posting stream %0d loses %0d slots in lists of 60 during the sweep, first in cycle %0d",
                       s, lost[s], watch_first_stall[s]));
      end
    end
    idle = check_idle_sweep(1);
    loaded = sweep_latency(0);
    $display("sweep of query 0 under lists of 60: first result %0d cycles after the last candidate", loaded);
    if (loaded > idle + 4) begin
      fail($sformatf("lists of 60 slow the sweep by %0d cycles", loaded - idle));
    end
    $display("FIGURE virus_start_ns %0.3f", first_candidate_time[1] / 1.0ns);
    $display("FIGURE virus_end_ns %0.3f", first_result_time[0] / 1.0ns);
  endtask

  // ------------------------------------------------------------------------
  // banks: conflicts and forwarding in all 16 banks, then the sweep of
  // query 1 against a long list of query 2
  // ------------------------------------------------------------------------

  localparam int LONG_POSTINGS = 800;

  task automatic run_banks();
    int word [4][4];
    int index;
    int docs [$];
    int impacts [$];
    longint long_beats;
    longint spacing;
    longint loaded;
    longint idle;
    longint allowed;
    real    loss;
    start_normal();
    read_id();
    set_limit(3);
    res_ready_mode = READY_RANDOM;
    for (int q = 0; q < 2; q++) begin
      sb.reset_knobs();
      sb.dense_weight_set = 0;
      sb.sparse_weight_set = 1;
      sb.term_weight_fixed[1] = 8;
      sb.make_query();
      for (int p = 0; p < 4; p++) begin
        for (int b = 0; b < 4; b++) begin
          word[p][b] = (p == 0 && b == 0) ? 0 : (p == 3 && b == 3) ? 63 : sb.random_range(0, 63);
        end
      end
      for (int s = 0; s < STREAMS; s++) begin
        for (int i = 0; i < 16; i++) begin
          index = (i + 4 * s) % 16;
          sb.add_bank_lists(s, index % 4, index / 4, word[index % 4][index / 4], (index % 4 + index / 4 + 2 * q) % 4);
        end

        // all four streams on one bank at once
        for (int corner = 0; corner < 2; corner++) begin
          docs.delete();
          impacts.delete();
          for (int i = 0; i < 4; i++) begin
            docs.push_back(sb.probe_doc(3 * corner, 3 * corner, word[3 * corner][3 * corner],
                                     (6 * corner + 2 * q) % 4));
            impacts.push_back(sb.random_range(40, 120));
          end
          sb.add_docs(s, 1, docs, impacts);
        end
        sb.add_end(s);
      end
      sb.finish_query();
    end

    // Query 2 sends 42 conflict-free lists of 60, then one list of 800
    // postings without a header late in the sweep of query 1, whose doc IDs
    // still trail it, then lists of 60.
    sb.reset_knobs();
    sb.make_query();
    while (last_candidate[1] < 0) begin
      @(posedge clk);
    end
    long_beats = 1 + LONG_POSTINGS / 4;
    for (int s = 0; s < STREAMS; s++) begin
      sb.add_trailing_lists(s, 0, 42, 5, 1'b1, 1, 255);
      range_low[s] = next_post_beat(s);
      range_high[s] = range_low[s] + long_beats + 16;
      sb.add_long_list(s, LONG_POSTINGS);
      sb.add_trailing_lists(s, 55, 120, 5, 1'b1, 1, 255);
      sb.add_end(s);
    end
    sb.finish_query();
    wait_results();
    check_idle_registers();

    // In the list of 800 the sweep takes the read port once it has waited
    // 16 cycles, so each bank loses one slot in 17 cycles, and it may still
    // do so once in the list that follows. The lane buffers hide the first
    // few losses from the port, and the stalls that follow come 17 cycles
    // apart. Closer than 16 breaks the bound of one slot in 16 cycles, and
    // wider than 18 means that the sweep waited longer than 16 cycles.
    for (int s = 0; s < STREAMS; s++) begin
      loss = 16.0 * real'(range_stalls[s]) / real'(range_stalls[s] + long_beats + 16);
      spacing = range_stalls[s] > 1 ? (range_last_stall[s] - range_first_stall[s]) * 10 / (range_stalls[s] - 1) : 0;
      $display("list of %0d on stream %0d: %0d stalls %0d.%0d cycles apart, %0.3f slots a bank in 16 cycles",
               LONG_POSTINGS, s, range_stalls[s], spacing / 10, spacing % 10, loss);
      if (range_end[s] < 0 || range_end[s] > first_result_cycle[1] - 48) begin
        fail($sformatf("list of %0d on stream %0d ends in cycle %0d, the first result of query 1 comes in %0d",
                       LONG_POSTINGS, s, range_end[s], first_result_cycle[1]));
      end
      if (loss > 1.0) begin
        fail($sformatf("posting stream %0d loses more than one slot a bank in 16 cycles", s));
      end
      if (range_stalls[s] < long_beats / 32) begin
        fail($sformatf("sweep takes the read port only %0d times from the list of %0d on stream %0d",
                       range_stalls[s], LONG_POSTINGS, s));
      end
      if (spacing < 160 || spacing > 180) begin
        fail($sformatf("sweep takes the read port from the list on stream %0d every %0d.%0d cycles, not every 17",
                       s, spacing / 10, spacing % 10));
      end
    end

    // Under the list each bank word costs the sweep one cycle more, and the
    // first wait up to 16.
    idle = check_idle_sweep(2);
    loaded = sweep_latency(1);
    allowed = idle + long_beats / 16 + 24;
    $display("sweep of query 1 under the list of %0d: first result %0d cycles after the last candidate",
             LONG_POSTINGS, loaded);
    if (loaded > allowed) begin
      fail($sformatf("sweep of query 1 under the list of %0d takes %0d cycles to its first result, more than %0d",
                     LONG_POSTINGS, loaded, allowed));
    end
  endtask

  // ------------------------------------------------------------------------
  // saturation, ties, high local indices and stale sums
  // ------------------------------------------------------------------------

  task automatic run_saturation();
    int docs [$];
    int impacts [$];
    int tied [$];
    int partition;
    int bank;
    int word;
    int field;
    start_normal();
    read_id();
    set_limit(8);
    res_ready_mode = READY_RANDOM;

    // query 0: sums at, just below and past 65,535 on the largest dense score
    uneven_streams();
    sb.vector_mode = VECTOR_CONSTANT;
    sb.vector_value = 8'h80;
    sb.dense_weight_set = 255;
    sb.sparse_weight_set = 255;
    sb.emb_pattern = PATTERN_LEVEL;
    sb.term_weight_fixed[5] = 255;
    sb.term_weight_fixed[6] = 1;
    for (int d = 100; d < 106; d++) begin
      sb.doc_level_random[d] = 1'b0;
      sb.doc_level[d] = 8'h80;
    end
    sb.doc_level_random[7] = 1'b0;
    sb.doc_level[7] = 8'h80;
    sb.doc_level_random[4095] = 1'b0;
    sb.doc_level[4095] = 8'h80;
    sb.doc_level_random[8] = 1'b0;
    sb.doc_level[8] = 8'h7F;
    sb.make_query();
    docs = '{100, 101, 102, 103, 104, 105};
    impacts = '{255, 255, 255, 255, 255, 255};
    sb.add_docs(0, 5, docs, impacts);
    docs = '{100, 101, 101, 102, 103, 103, 103};
    impacts = '{2, 2, 0, 1, 255, 255, 255};
    sb.add_docs(1, 5, docs, impacts);
    docs = '{101, 102, 104};
    impacts = '{1, 254, 1};
    sb.add_docs(2, 6, docs, impacts);
    docs = '{104, 104, 105};
    impacts = '{255, 255, 254};
    sb.add_docs(3, 5, docs, impacts);
    docs = '{103};
    impacts = '{255};
    for (int i = 0; i < 6; i++) begin
      sb.add_docs(3, 5, docs, impacts);
    end
    for (int s = 0; s < STREAMS; s++) begin
      sb.add_end(s);
    end
    sb.finish_query();

    // query 1: equal negative scores across and within partitions
    uneven_streams();
    sb.vector_mode = VECTOR_CONSTANT;
    sb.vector_value = 8'h01;
    sb.dense_weight_set = 2;
    sb.sparse_weight_set = 1;
    sb.emb_pattern = PATTERN_LEVEL;
    sb.term_weight_fixed[9] = 128;
    sb.term_weight_fixed[10] = 255;
    for (int d = 0; d < DOCS; d++) begin
      sb.doc_level_random[d] = 1'b0;
      sb.doc_level[d] = 8'hFD;
    end
    tied = '{5, 6, 7, 8, 9, 13, 17, 21, 1000, 1001, 1002, 1003, 2047, 2051, 3000, 4095};
    foreach (tied[i]) begin
      sb.doc_level[tied[i]] = 8'hFF;
    end
    docs = '{3, 4, 11, 2050};
    foreach (docs[i]) begin
      sb.doc_level[docs[i]] = 8'hFE;
    end
    sb.make_query();
    docs = '{3, 11};
    impacts = '{2, 2};
    sb.add_docs(0, 9, docs, impacts);
    docs = '{2050};
    impacts = '{2};
    sb.add_docs(2, 9, docs, impacts);
    docs = '{4};
    impacts = '{1};
    sb.add_docs(1, 10, docs, impacts);
    for (int s = 0; s < STREAMS; s++) begin
      sb.add_end(s);
    end
    sb.finish_query();

    // queries 2 and 3: one shard holds the top 16 at high local indices
    sb.spread_query(1, 1'b1);
    sb.spread_query(2, 1'b0);

    // query 4 sums into every doc ID, so that every bank word of every
    // partition holds a large value in its SRAM
    wait_queue_below(4000);
    uneven_streams();
    sb.sparse_weight_set = 255;
    sb.term_weight_fixed[50] = 255;
    sb.make_query();
    for (int s = 0; s < STREAMS; s++) begin
      docs.delete();
      impacts.delete();
      for (int d = 1024 * s; d < 1024 * (s + 1); d++) begin
        docs.push_back(d);
        impacts.push_back(sb.random_range(128, 255));
      end
      sb.add_docs(s, 50, docs, impacts);
      sb.add_end(s);
    end
    sb.finish_query();

    // Query 5 carries no posting and query 6 one posting of impact 1 to
    // every doc ID, so every candidate scores the same and the results are
    // doc IDs 0 to 15. A sum left from query 4 in any bank word, read by the
    // sweep or by the first posting of query 6, puts another doc ahead.
    for (int q = 0; q < 2; q++) begin
      wait_queue_below(4000);
      uneven_streams();
      sb.vector_mode = VECTOR_CONSTANT;
      sb.vector_value = 8'h00;
      sb.sparse_weight_set = 255;
      sb.term_weight_fixed[51] = 1;
      sb.make_query();
      for (int s = 0; s < STREAMS; s++) begin
        if (q == 1) begin
          docs.delete();
          impacts.delete();
          for (int d = 1024 * s; d < 1024 * (s + 1); d++) begin
            docs.push_back(d);
            impacts.push_back(1);
          end
          sb.add_docs(s, 51, docs, impacts);
        end
        sb.add_end(s);
      end
      sb.finish_query();
      for (int r = 0; r < TOPK; r++) begin
        if (sb.expected_results[sb.expected_results.size() - TOPK + r][43:0] != {12'(r), 32'(255 * q)}) begin
          bench_bug($sformatf("empty query gives rank %0d as %h", r, sb.expected_results[sb.expected_results.size() - TOPK + r]));
        end
      end
    end

    // Query 7 gives one doc in each of the 16 banks a sum, in words 14 to 44,
    // and these 16 are its results. The list goes out as soon as frame 7 is
    // in, so every posting waits at its bank for the sweep of query 6 and is
    // written just after the sweep has read its word. Its flag must then
    // hold while the sweep clears the rest of the bank. A lost flag drops the
    // doc from the results, and a flag set early adds the sum of query 6.
    wait_queue_below(4000);
    uneven_streams();
    sb.vector_mode = VECTOR_CONSTANT;
    sb.vector_value = 8'h00;
    sb.sparse_weight_set = 255;
    sb.term_weight_fixed[52] = 255;
    sb.make_query();
    docs.delete();
    impacts.delete();
    for (int i = 0; i < 16; i++) begin
      partition = i % 4;
      bank = i / 4;
      word = 14 + 2 * i;
      field = i % 4;
      docs.push_back(4 * (16 * word + 4 * field + bank) + partition);
      impacts.push_back(100 + i);
    end
    sb.add_docs(0, 52, docs, impacts);
    for (int s = 0; s < STREAMS; s++) begin
      sb.add_end(s);
    end
    sb.finish_query();
    for (int r = 0; r < TOPK; r++) begin
      if (sb.expected_results[sb.expected_results.size() - TOPK + r][43:32] != 12'(docs[15 - r])) begin
        bench_bug($sformatf("query 7 gives rank %0d as %h", r, sb.expected_results[sb.expected_results.size() - TOPK + r]));
      end
    end

    wait_results();
    check_idle_registers();
  endtask

  // ------------------------------------------------------------------------
  // result back-pressure past 16 queries
  // ------------------------------------------------------------------------

  task automatic run_backpressure();
    longint started;
    longint limit;
    start_normal();
    read_id();
    set_limit(19);
    res_ready_mode = READY_LOW;
    for (int q = 0; q < 19; q++) begin
      wait_queue_below(4000);
      sb.reset_knobs();
      sb.random_query(3, 12);
    end

    // the 19th query stalls behind the sweep that waits for the full FIFO
    limit = cycle + 3 * query_cycles;
    while (emb_stall_run[0] < 2000) begin
      @(posedge clk);
      if (cycle > limit) begin
        fail("embedding stream never stalls behind a full result FIFO");
      end
    end
    started = 0;
    for (int s = 0; s < STREAMS; s++) begin
      if ((emb_taken[s] + QUERY_BEATS - 1) / QUERY_BEATS > started) begin
        started = (emb_taken[s] + QUERY_BEATS - 1) / QUERY_BEATS;
      end
    end
    $display("stalled with %0d queries started, %0d results taken", started, results_taken);
    expect_register(REG_QUERY_COUNT, 32'd16, 32'hFFFF_FFFF, "QUERY_COUNT");
    expect_register(REG_STATUS, {12'd0, 4'(started - 16), 7'd0, 9'd256}, 32'h000F_01FF, "STATUS");
    if (results_taken != 0) begin
      fail("results taken while res_ready was low");
    end
    res_ready_mode = READY_RANDOM;
    res_ready_percent = 60;
    wait_results();
    check_idle_registers();
  endtask

  // ------------------------------------------------------------------------
  // guard: query 0 ends its postings long after its embeddings
  // ------------------------------------------------------------------------

  task automatic run_guard();
    int docs [$];
    int impacts [$];
    start_normal();
    read_id();
    set_limit(3);
    res_ready_mode = READY_RANDOM;
    uneven_streams();
    sb.sparse_weight_set = 200;
    sb.make_query();
    for (int s = 0; s < STREAMS; s++) begin
      sb.add_random_lists(s, 6, 12);
    end
    docs = '{10, 20, 30, 2000};
    impacts = '{255, 200, 100, 50};
    sb.add_docs(1, 3, docs, impacts, int'(cycle + query_cycles) + 5000);
    for (int s = 0; s < STREAMS; s++) begin
      sb.add_end(s, s == 1 ? int'(cycle + query_cycles) + 5000 : 0);
    end
    sb.finish_query();
    uneven_streams();
    sb.random_query(6, 12);
    wait_results();
    check_idle_registers();
    $display("longest embedding stall %0d cycles", emb_stall_max[0]);
    if (emb_stall_max[0] < 1000) begin
      fail("embeddings of query 1 did not wait for the sweep of query 0");
    end
  endtask

  // ------------------------------------------------------------------------
  // boundary: next-query postings, an empty stream, late last postings
  // ------------------------------------------------------------------------

  task automatic run_boundary();
    int docs [$];
    int impacts [$];
    int hold_start;
    start_normal();
    read_id();
    set_limit(4);
    res_ready_mode = READY_RANDOM;
    for (int q = 0; q < 2; q++) begin
      uneven_streams();
      sb.sparse_weight_set = 220;
      sb.dense_weight_set = 1;
      sb.term_weight_fixed[40 + q] = 255;
      sb.make_query();

      // stream 0 runs ahead into the next query, whose lists reach across
      // all doc IDs and wait at the banks for the sweep of query 0
      if (q == 0) begin
        sb.add_random_lists(0, 4, 12);
      end else begin
        sb.add_full_range_lists(0, 6);
      end
      docs = '{64 + 4 * q, 65 + 4 * q, 66 + 4 * q, 67 + 4 * q, 1025, 3000};
      impacts = '{255, 255, 255, 255, 255, 255};
      sb.add_docs(0, 40 + q, docs, impacts);
      sb.add_end(0);

      // streams 1 and 2 end query 0 late in its dense phase
      if (q == 0) begin
        sb.post_hold_until = int'(cycle + query_cycles * 3 / 4);
      end
      for (int s = 1; s < 3; s++) begin
        if (q == 0) begin
          sb.add_random_lists(s, 5, 12);
        end else begin
          sb.add_full_range_lists(s, 6);
        end
        sb.add_end(s);
      end
      sb.post_hold_until = 0;

      // stream 3 carries no list
      sb.add_end(3);
      sb.finish_query();
    end

    // A posting of query 3 must not overtake the last postings of query 2
    // at the router. Streams 0 to 2 end query 2 at once; stream 3 sends its
    // eight postings to partition 0 bank 0 in two beats only after frame 3
    // is in, and stream 0 opens query 3 with doc 0 in that bank.
    hold_start = int'(cycle + 3 * query_cycles + 1000);
    for (int q = 2; q < 4; q++) begin
      sb.sparse_weight_set = 220;
      sb.dense_weight_set = 1;
      sb.term_weight_fixed[40 + q] = 255;
      sb.make_query();
      if (q == 2) begin
        for (int s = 0; s < 3; s++) begin
          sb.add_end(s);
        end
        docs = '{0, 16, 32, 48, 64, 80, 96, 112};
        impacts = '{200, 201, 202, 203, 204, 205, 206, 207};
        sb.add_docs(3, 42, docs, impacts, hold_start);
        sb.add_end(3, hold_start);
      end else begin
        docs = '{0, 16, 4000};
        impacts = '{250, 251, 252};
        sb.add_docs(0, 43, docs, impacts);
        sb.add_end(0);
        for (int s = 1; s < 4; s++) begin
          sb.add_end(s);
        end
      end
      sb.finish_query();
    end

    wait_results();
    check_idle_registers();
  endtask

  // ------------------------------------------------------------------------
  // back-to-back APB transfers
  // ------------------------------------------------------------------------

  apb_request_t  chain_requests [$];
  apb_response_t chain_expected [$];
  string         chain_names [$];

  function automatic void chain_add(string name, bit write, logic [11:0] address, logic [31:0] data,
                                    logic [3:0] strobe, logic [31:0] expected, bit error, int waits);
    chain_requests.push_back('{write: write, address: address, data: data, strobe: strobe});
    chain_expected.push_back('{data: expected, error: error, waits: waits});
    chain_names.push_back(name);
  endfunction

  // read data, pslverr and wait states of every transfer in the chain
  task automatic chain_run();
    longint setups;
    longint waited;
    int expected_waits;
    apb_response_t response;
    setups = apb_chained_setups;
    waited = apb_wait_cycles;
    expected_waits = 0;
    apb_chain(chain_requests);
    for (int i = 0; i < chain_requests.size(); i++) begin
      response = apb_responses[i];
      if (!chain_requests[i].write && response.data !== chain_expected[i].data) begin
        fail($sformatf("chained %s reads %h, expected %h", chain_names[i], response.data, chain_expected[i].data));
      end
      if (response.error !== chain_expected[i].error) begin
        fail($sformatf("chained %s gives pslverr %b", chain_names[i], response.error));
      end
      if (response.waits != chain_expected[i].waits) begin
        fail($sformatf("chained %s takes %0d wait states, expected %0d",
                       chain_names[i], response.waits, chain_expected[i].waits));
      end
      expected_waits += chain_expected[i].waits;
    end
    if (apb_chained_setups - setups != longint'(chain_requests.size() - 1)) begin
      fail($sformatf("chain of %0d transfers held psel into %0d setup phases",
                     chain_requests.size(), apb_chained_setups - setups));
    end
    if (apb_wait_cycles - waited != longint'(expected_waits)) begin
      fail($sformatf("chain of %0d transfers shows %0d wait cycles, expected %0d",
                     chain_requests.size(), apb_wait_cycles - waited, expected_waits));
    end
    $display("chain of %0d APB transfers with psel held: %0d wait cycles", chain_requests.size(), expected_waits);
    chain_requests.delete();
    chain_expected.delete();
    chain_names.delete();
  endtask

  // ID and refused accesses have no wait state, and the core registers 4.
  // The writes clear ERROR bits 0, 2 and 10, which must be set.
  task automatic check_back_to_back();
    logic [15:0] error;
    logic [31:0] id;
    error = sb.expected_error;
    id = {24'h5246_01, 8'(mac_lanes)};
    if ((error & 16'h0405) != 16'h0405) begin
      bench_bug($sformatf("ERROR %h lacks bits 0, 2 and 10 for the chained writes", error));
    end

    // reads
    chain_add("ID read", 1'b0, REG_ID, 32'd0, 4'd0, id, 1'b0, 0);
    chain_add("ERROR read", 1'b0, REG_ERROR, 32'd0, 4'd0, {16'd0, error}, 1'b0, 4);
    chain_add("DROP_COUNT read", 1'b0, REG_DROP_COUNT, 32'd0, 4'd0, 32'(sb.expected_drops), 1'b0, 4);
    chain_add("ID read after DROP_COUNT", 1'b0, REG_ID, 32'd0, 4'd0, id, 1'b0, 0);
    chain_add("misaligned read", 1'b0, 12'h00A, 32'd0, 4'd0, 32'd0, 1'b1, 0);
    chain_add("ERROR read after pslverr", 1'b0, REG_ERROR, 32'd0, 4'd0, {16'd0, error}, 1'b0, 4);
    chain_add("unmapped read", 1'b0, 12'h014, 32'd0, 4'd0, 32'd0, 1'b1, 0);
    chain_add("ID read after pslverr", 1'b0, REG_ID, 32'd0, 4'd0, id, 1'b0, 0);
    chain_run();

    // writes, each seen by the access after it
    chain_add("ERROR clear of bits 0 and 2", 1'b1, REG_ERROR, 32'h0000_0005, 4'b0001, 32'd0, 1'b0, 4);
    error &= ~16'h0005;
    chain_add("ERROR read after a clear", 1'b0, REG_ERROR, 32'd0, 4'd0, {16'd0, error}, 1'b0, 4);
    chain_add("ERROR write of lanes 3 and 2", 1'b1, REG_ERROR, 32'hFFFF_0000, 4'b1100, 32'd0, 1'b0, 4);
    chain_add("ERROR clear of bit 10", 1'b1, REG_ERROR, 32'h0000_0400, 4'b0010, 32'd0, 1'b0, 4);
    error &= ~16'h0400;
    chain_add("ERROR read after two writes", 1'b0, REG_ERROR, 32'd0, 4'd0, {16'd0, error}, 1'b0, 4);
    chain_add("STATUS write", 1'b1, REG_STATUS, 32'hFFFF_FFFF, 4'hF, 32'd0, 1'b1, 0);
    chain_add("ERROR write without strobes", 1'b1, REG_ERROR, 32'hFFFF_FFFF, 4'd0, 32'd0, 1'b0, 4);
    chain_add("ERROR read after refused writes", 1'b0, REG_ERROR, 32'd0, 4'd0, {16'd0, error}, 1'b0, 4);
    chain_add("DROP_COUNT read after writes", 1'b0, REG_DROP_COUNT, 32'd0, 4'd0, 32'(sb.expected_drops), 1'b0, 4);
    chain_run();
    sb.expected_error = error;
  endtask

  // ------------------------------------------------------------------------
  // malformed input
  // ------------------------------------------------------------------------

  task automatic run_malformed();
    int docs [$];
    int impacts [$];
    int deltas [$];
    logic [63:0] data;
    start_normal();
    read_id();
    set_limit(2);
    res_ready_mode = READY_RANDOM;

    // query 0
    uneven_streams();
    sb.sparse_weight_set = 100;
    sb.emb_flip_stream = '{0, 1, 2, 2};
    sb.emb_flip_index = '{10, 31, FRAME_BEATS + 8 * 5 + 6, FRAME_BEATS + 8 * 5 + 7};
    sb.make_query();

    // stream 0: early last, missing last, last on a sb.header with postings
    sb.add_random_lists(0, 2, 8);
    sb.post_push(0, sb.header(0, 12, 300, 17), 1'b0);
    sb.post_push(0, 64'h0101_0203_0104_0005, 1'b0);
    sb.post_push(0, 64'h0106_0107_0108_0109, 1'b1);
    sb.post_push(0, 64'h010A_010B_010C_010D, 1'b1);
    sb.post_push(0, sb.header(0, 8, 500, 18), 1'b0);
    sb.post_push(0, 64'h0001_0002_0003_0004, 1'b0);
    sb.post_push(0, 64'h0005_0006_0007_0008, 1'b0);
    sb.post_push(0, sb.header(0, 4, 700, 19), 1'b1);
    sb.post_push(0, 64'h0A11_0A12_0A13_0A14, 1'b1);
    sb.add_end(0);

    // stream 1: doc IDs past 4,095
    deltas = '{30, 30, 30, 30, 30, 30, 30, 30};
    impacts = '{11, 12, 13, 14, 15, 16, 17, 18};
    sb.add_list(1, 21, 4000, deltas, impacts);
    deltas = '{1};
    impacts = '{9};
    sb.add_list(1, 22, 4095, deltas, impacts);
    deltas = '{0};
    impacts = '{7};
    sb.add_list(1, 23, 4095, deltas, impacts);
    sb.add_random_lists(1, 2, 8);

    // Full lists past doc ID 4,095 here and on stream 3 take DROP_COUNT
    // past 65,535, so that its second and third bytes count. The top byte
    // would need 2^24 drops and is not reached.
    sb.post_gap_percent = 0;
    sb.add_drop_lists(1, 9, 255, 0, 255);
    sb.post_gap_percent = 20;
    sb.add_end(1);

    // stream 2: reserved kinds and wrong counts
    sb.post_push(2, sb.header(2, 8, 100, 30), 1'b1);
    sb.post_push(2, sb.header(3, 0, 100, 31), 1'b1);
    sb.post_push(2, sb.header(0, 5, 900, 32), 1'b0);
    sb.post_push(2, 64'h0021_0022_0023_0024, 1'b0);
    sb.post_push(2, 64'h0025_0026_0027_0028, 1'b0);
    sb.post_push(2, {2'b00, 18'd0, 12'd0, 4'd0, 12'd0, 6'd0, 10'd33}, 1'b1);
    sb.post_push(2, sb.header(0, 16, 1200, 34), 1'b0);
    sb.post_push(2, 64'h0131_0132_0133_0134, 1'b0);
    sb.post_push(2, 64'h0135_0136_0137_0138, 1'b1);
    data = {2'b00, 18'd0, 12'd4, 4'd0, 12'h010, 6'd0, 10'h005};
    sb.post_push(2, data, 1'b0);
    sb.post_push(2, 64'h0241_0242_0243_0244, 1'b1);
    sb.add_random_lists(2, 2, 8);
    sb.add_end(2);

    // stream 3: postings of impact 0 past doc ID 4,095, which are dropped
    // and counted as well, and an end-of-query header without last
    sb.add_random_lists(3, 2, 8);
    deltas = '{0, 1, 0, 3};
    impacts = '{0, 0, 0, 0};
    sb.add_list(3, 24, 4095, deltas, impacts);
    sb.post_gap_percent = 0;
    sb.add_drop_lists(3, 9, 3, 0, 0);
    sb.post_gap_percent = 20;
    sb.post_push(3, {2'b01, 62'd0}, 1'b0);
    sb.finish_query();

    // query 1 is well formed, and shard 0 gives every result
    sb.ranking_query(0, 1'b0);

    while (results_taken < TOPK) begin
      @(posedge clk);
    end
    $display("malformed query: ERROR %h, %0d postings dropped", sb.expected_error, sb.expected_drops);
    if (sb.expected_error != 16'h74AD || sb.expected_drops <= 65535) begin
      bench_bug($sformatf("malformed query sets %h and drops %0d in the model", sb.expected_error, sb.expected_drops));
    end

    // shift mode in the dense phase of query 1, which must then complete
    // with ERROR and DROP_COUNT kept
    if (emb_taken[0] < QUERY_BEATS + FRAME_BEATS || emb_taken[0] > 2 * QUERY_BEATS - 1000) begin
      bench_bug($sformatf("query 1 not in its dense phase at the shift mode pause (beat %0d)", emb_taken[0]));
    end
    shift_mode_pause();
    $display("shift mode pause at embedding beat %0d", emb_taken[0]);
    expect_register(REG_ERROR, {16'd0, sb.expected_error}, 32'h0000_FFFF, "ERROR");
    expect_register(REG_DROP_COUNT, 32'(sb.expected_drops), 32'hFFFF_FFFF, "DROP_COUNT");
    check_back_to_back();

    // W1C by byte lane
    apb_write(REG_ERROR, 32'd0, 4'hF);
    expect_register(REG_ERROR, {16'd0, sb.expected_error}, 32'h0000_FFFF, "ERROR after writing 0");
    apb_write(REG_ERROR, 32'hFFFF_FFFF, 4'b0001);
    sb.expected_error[7:0] = 8'd0;
    expect_register(REG_ERROR, {16'd0, sb.expected_error}, 32'h0000_FFFF, "ERROR after clearing lane 0");
    apb_write(REG_ERROR, 32'h0000_1000, 4'b0010);
    sb.expected_error[12] = 1'b0;
    expect_register(REG_ERROR, {16'd0, sb.expected_error}, 32'h0000_FFFF, "ERROR after clearing bit 12");
    apb_write(REG_ERROR, 32'hFFFF_FFFF, 4'b1110);
    sb.expected_error = 16'd0;
    expect_register(REG_ERROR, 32'd0, 32'h0000_FFFF, "ERROR after clearing all");

    // accesses that answer pslverr
    expect_slave_error(1'b0, 12'h014, "read of an unmapped address");
    expect_slave_error(1'b1, 12'h014, "write of an unmapped address");
    expect_slave_error(1'b0, 12'hFFC, "read of the last address");
    expect_slave_error(1'b0, 12'h006, "misaligned read");
    expect_slave_error(1'b1, 12'h009, "misaligned write");
    expect_slave_error(1'b1, REG_ID, "write to ID");
    expect_slave_error(1'b1, REG_STATUS, "write to STATUS");
    expect_slave_error(1'b1, REG_QUERY_COUNT, "write to QUERY_COUNT");
    expect_slave_error(1'b1, REG_DROP_COUNT, "write to DROP_COUNT");
    expect_register(REG_DROP_COUNT, 32'(sb.expected_drops), 32'hFFFF_FFFF, "DROP_COUNT after a write");
    read_id();

    wait_results();
    check_idle_registers();
  endtask

  // ------------------------------------------------------------------------
  // core reset in mid-traffic
  // ------------------------------------------------------------------------

  task automatic run_core_reset();
    int docs [$];
    int impacts [$];
    int deltas [$];
    longint rise;
    start_normal();
    read_id();
    set_limit(3);
    res_ready_mode = READY_RANDOM;
    res_ready_percent = 80;

    // query 0 leaves errors and a drop, query 1 partial sums
    uneven_streams();
    sb.emb_flip_stream = '{3};
    sb.emb_flip_index = '{FRAME_BEATS - 1};
    sb.make_query();
    for (int s = 0; s < STREAMS; s++) begin
      sb.add_random_lists(s, 4, 12);
    end
    docs = '{4095};
    impacts = '{9};
    sb.add_docs(1, 3, docs, impacts);
    deltas = '{1};
    impacts = '{1};
    sb.add_list(1, 3, 4095, deltas, impacts);
    for (int s = 0; s < STREAMS; s++) begin
      sb.add_end(s);
    end
    sb.finish_query();
    uneven_streams();
    sb.term_weight_fixed[77] = 255;
    sb.make_query();
    docs = '{200, 201, 202, 203, 1500};
    impacts = '{255, 255, 255, 255, 255};
    for (int s = 0; s < STREAMS; s++) begin
      sb.add_docs(s, 77, docs, impacts);
      sb.add_end(s);
    end
    sb.finish_query();

    while (results_taken < TOPK || emb_taken[0] < QUERY_BEATS + 4000) begin
      @(posedge clk);
    end
    expect_register(REG_ERROR, {16'd0, sb.expected_error}, 32'h0000_FFFF, "ERROR before the reset");
    expect_register(REG_DROP_COUNT, 32'(sb.expected_drops), 32'hFFFF_FFFF, "DROP_COUNT before the reset");
    expect_register(REG_QUERY_COUNT, 32'd1, 32'hFFFF_FFFF, "QUERY_COUNT before the reset");

    // reset with the APB side working
    @(posedge clk);
    #200ps;
    core_reset_begin();
    #60ns;
    read_id();
    @(posedge pclk);
    apb_transfer(1'b0, REG_STATUS, 32'd0, 4'd0);
    if (!apb_error || apb_data !== 32'd0) begin
      fail($sformatf("STATUS read in the core reset gives pslverr %b data %h", apb_error, apb_data));
    end
    @(posedge pclk);
    apb_transfer(1'b1, REG_ERROR, 32'hFFFF_FFFF, 4'hF);
    if (!apb_error) begin
      fail("ERROR write in the core reset completes without pslverr");
    end

    // the next query is ready at the ports before the reset ends, and it
    // has no posting for the docs that query 1 had summed
    uneven_streams();
    sb.sparse_weight_set = 255;
    sb.dense_weight_set = 1;
    sb.make_query();
    for (int s = 0; s < STREAMS; s++) begin
      docs.delete();
      impacts.delete();
      for (int i = 0; i < 20; i++) begin
        docs.push_back(2048 + 100 * i + s);
        impacts.push_back(sb.random_range(1, 40));
      end
      sb.add_docs(s, sb.random_range(0, 1023), docs, impacts);
      sb.add_end(s);
    end
    sb.finish_query();
    #100ns;
    core_reset_end();
    rise = reset_rise_cycle;

    // an access in the first APB cycle after the internal reset ends
    while (cycle < rise + 18) begin
      @(posedge clk);
    end
    @(posedge pclk);
    apb_transfer(1'b0, REG_ERROR, 32'd0, 4'd0);
    if (apb_data !== 32'd0) begin
      fail($sformatf("first ERROR read after the core reset gives %h", apb_data));
    end
    $display("first ERROR read after the core reset: pslverr %b", apb_error);
    for (int s = 0; s < STREAMS; s++) begin
      while (first_emb_after_reset[s] < 0) begin
        @(posedge clk);
      end
      expect_window($sformatf("embedding stream %0d", s), first_emb_after_reset[s], rise, 18, 21);
    end
    expect_register(REG_ERROR, 32'd0, 32'h0000_FFFF, "ERROR after the core reset");
    expect_register(REG_DROP_COUNT, 32'd0, 32'hFFFF_FFFF, "DROP_COUNT after the core reset");
    res_ready_mode = READY_HIGH;
    wait_results();
    check_idle_registers();
  endtask

  // ------------------------------------------------------------------------
  // APB reset in mid-traffic
  // ------------------------------------------------------------------------

  task automatic run_apb_reset();
    int barrage;
    int shard;
    int floor;
    logic [63:0] result;
    start_normal();
    read_id();
    set_limit(7);
    res_ready_mode = READY_RANDOM;

    // stream 3 sets POST_KIND[3] in every cycle of a long run of reserved headers
    barrage = 3000;
    uneven_streams();
    sb.make_query();
    for (int s = 0; s < 3; s++) begin
      sb.add_random_lists(s, 6, 12);
      sb.add_end(s);
    end
    sb.post_gap_percent = 0;
    for (int i = 0; i < barrage; i++) begin
      sb.post_push(3, sb.header(2 + i % 2, i % 7, i, i), 1'b1);
    end
    sb.post_gap_percent = 20;
    sb.add_random_lists(3, 3, 12);
    sb.add_end(3);
    sb.finish_query();
    // query 1: shard 3 gives every result, in rising order behind the high
    // scores that query 0 left in its top-16
    sb.ranking_query(3, 1'b1);

    // a clear against a set in the same cycle leaves the bit set
    while (post_taken[3] < 20) begin
      @(posedge clk);
    end
    apb_write(REG_ERROR, 32'h0000_0800, 4'b0010);
    expect_register(REG_ERROR, 32'h0000_0800, 32'h0000_0800, "POST_KIND[3] cleared against a set");
    if (post_taken[3] >= barrage) begin
      bench_bug("reserved headers ended before the clear");
    end
    while (post_taken[3] < barrage) begin
      @(posedge clk);
    end
    wait_cycles(20);
    apb_write(REG_ERROR, 32'h0000_0800, 4'b0010);
    sb.expected_error[ERR_POST_KIND + 3] = 1'b0;
    expect_register(REG_ERROR, {16'd0, sb.expected_error}, 32'h0000_FFFF, "ERROR after the reserved headers");

    // APB reset in the wait states of a core register read, then an access
    // in the first cycle after it
    for (int trial = 0; trial < 2; trial++) begin
      fork
        begin
          @(posedge pclk);
          apb_transfer(trial[0], trial == 0 ? REG_QUERY_COUNT : REG_ERROR, 32'd0, 4'hF);
        end
        begin
          repeat (2) @(posedge pclk);
          #3ns;
          presetn = 1'b0;
          #50ns;
          presetn = 1'b1;
        end
      join
      if (!apb_dropped) begin
        fail("APB access completed through the APB reset");
      end
      @(posedge pclk);
      apb_transfer(1'b0, REG_ERROR, 32'd0, 4'd0);
      if (apb_dropped || apb_error || apb_data[15:0] !== sb.expected_error) begin
        fail($sformatf("first access after the APB reset: pslverr %b data %h", apb_error, apb_data));
      end
      $display("first access after the APB reset took %0d wait states", apb_waits);
      read_id();
    end

    // Queries 3 to 6 give every result to partitions 1, 2, 3 and 0 in turn,
    // all below the floor score that the query before left in every entry of
    // that partition's top-16. A released entry that counts again in the
    // next sweep then shows among the results. Query 2 sets the first floor.
    for (int q = 2; q < 7; q++) begin
      wait_queue_below(4000);
      shard = (q - 2) % 4;
      floor = 110 - 20 * (q - 2);
      sb.ranking_query(shard, 1'b1, floor + 1, floor);
      for (int r = 0; r < TOPK; r++) begin
        result = sb.expected_results[sb.expected_results.size() - TOPK + r];
        if (result[33:32] != 2'(shard) || $signed(result[31:0]) != 128 * (floor + 16 - r)) begin
          bench_bug($sformatf("query %0d gives rank %0d as %h", q, r, result));
        end
      end
    end

    wait_results();
    check_idle_registers();
  endtask

  // ------------------------------------------------------------------------
  // resets at their minimum lengths
  // ------------------------------------------------------------------------

  localparam realtime CORE_RESET_MIN = 40ns;
  localparam realtime APB_RESET_MIN  = 30ns;

  bit error_armed;

  // a frame beat with last set gives ERROR.EMB_LAST[3] a known 1
  task automatic arm_error();
    longint limit;
    if (error_armed) begin
      return;
    end
    sb.emb_queue[3].push_back('{gap: 32'd0, not_before: 32'd0, last: 1'b1, data: 128'd0});
    limit = cycle + 200;
    while (emb_taken[3] == 0) begin
      @(posedge clk);
      if (cycle > limit) begin
        fail("frame beat not taken after a reset");
      end
    end
    wait_cycles(10);
    sb.expected_error[ERR_EMB_LAST + 3] = 1'b1;
    error_armed = 1'b1;
  endtask

  task automatic min_reset(input int kind);
    fork
      begin
        if (kind != 1) begin
          core_reset_begin();
          error_armed = 1'b0;
          #(CORE_RESET_MIN);
          core_reset_end();
        end
      end
      begin
        if (kind != 0) begin
          presetn = 1'b0;
          #(APB_RESET_MIN);
          presetn = 1'b1;
        end
      end
    join
  endtask

  task automatic run_reset_min();
    logic [15:0] error_before;
    realtime offset;
    realtime jitter;
    int lead;
    string name;

    // power-up from whatever state the simulator gave
    fork
      begin
        #(CORE_RESET_MIN);
        core_reset_end();
      end
      begin
        #(APB_RESET_MIN);
        presetn = 1'b1;
      end
    join
    wait_core_ready();
    read_id();
    check_idle_registers();
    res_ready_mode = READY_HIGH;
    error_armed = 1'b0;

    jitter = (seed % 10) * 0.5ns;
    for (int kind = 0; kind < 3; kind++) begin
      name = kind == 0 ? "core" : kind == 1 ? "APB" : "both";
      for (int step = -4; step < 18; step++) begin
        arm_error();
        error_before = sb.expected_error;
        offset = step * 5ns + jitter;

        // a negative offset starts the reset up to two pclk cycles ahead
        lead = step < 0 ? 2 : 0;
        fork
          begin
            repeat (1 + lead) @(posedge pclk);
            apb_transfer(1'b0, REG_ERROR, 32'd0, 4'd0);
          end
          begin
            @(posedge pclk);
            #(offset + lead * 10ns);
            min_reset(kind);
          end
        join

        // outcome of the interrupted read
        if (!apb_dropped) begin
          if (apb_error && apb_data !== 32'd0) begin
            fail($sformatf("%s reset at %0.1f ns: pslverr with data %h", name, offset / 1.0ns, apb_data));
          end
          if (!apb_error && apb_data[15:0] !== error_before && apb_data !== 32'd0) begin
            fail($sformatf("%s reset at %0.1f ns: ERROR reads %h", name, offset / 1.0ns, apb_data));
          end
        end else if (kind == 0) begin
          fail($sformatf("core reset at %0.1f ns dropped an APB access", offset / 1.0ns));
        end

        // A core reset that starts ahead of the access holds the internal
        // reset over all of it, so the access must answer pslverr.
        if (kind == 0 && step < 0 && (!apb_error || apb_data !== 32'd0)) begin
          fail($sformatf("core reset at %0.1f ns: access in the reset gives pslverr %b data %h",
                         offset / 1.0ns, apb_error, apb_data));
        end

        // an access in the first cycle after the reset ends
        if (kind == 0) begin
          while (cycle < reset_rise_cycle + 18) begin
            @(posedge clk);
          end
        end
        @(posedge pclk);
        apb_transfer(1'b0, REG_ERROR, 32'd0, 4'd0);
        if (apb_dropped || (apb_error && apb_data !== 32'd0)
            || (!apb_error && apb_data[15:0] !== sb.expected_error)) begin
          fail($sformatf("%s reset at %0.1f ns: next access pslverr %b data %h, expected %h",
                         name, offset / 1.0ns, apb_error, apb_data, sb.expected_error));
        end
        if (apb_error && kind == 1) begin
          fail($sformatf("APB reset at %0.1f ns: next access answers pslverr", offset / 1.0ns));
        end
        wait_core_ready();
        expect_register(REG_ERROR, {16'd0, sb.expected_error}, 32'h0000_FFFF, {"ERROR after a ", name, " reset"});
      end
      $display("%s reset swept over 22 starts around one ERROR read", name);
    end

    // both at once, then a query
    @(posedge pclk);
    #(jitter);
    min_reset(2);
    wait_core_ready();
    read_id();
    check_idle_registers();
    res_ready_mode = READY_RANDOM;
    set_limit(1);
    sb.reset_knobs();
    sb.random_query(6, 12);
    wait_results();
    check_idle_registers();
  endtask

  // ------------------------------------------------------------------------
  // APB reset while the core holds its acknowledge, clk stopped
  // ------------------------------------------------------------------------

  localparam int CORE_READ_WAITS = 4;
  // first core register access after the APB reset, with clk restarted
  // 1 ns into its setup cycle
  localparam int ACK_DROP_WAITS  = 5;

  // no pready from the fall of presetn until the next access starts,
  // sampled at the falling edge clear of the updates at the rising edge
  bit pready_quiet;

  always @(negedge pclk) begin
    if (pready_quiet && pready !== 1'b0) begin
      fail("pready for an access dropped by the APB reset");
    end
  end

  task automatic clk_stop();
    clk_run = 1'b0;
    if (clk) begin
      @(negedge clk);
    end
  endtask

  task automatic clk_start();
    clk_run = 1'b1;
  endtask

  task automatic run_apb_reset_acknowledge();
    longint edges;
    // runs after another test in the same run
    core_reset_begin();
    start_normal();
    read_id();
    set_limit(1);

    // one query, so that QUERY_COUNT reads 1
    res_ready_mode = READY_HIGH;
    sb.random_query(2, 8);
    wait_results();
    check_idle_registers();

    // A QUERY_COUNT read is dropped with the core's acknowledge up. Its
    // request rises at the start of the second wait state and the core
    // acknowledges within three clk cycles. presetn falls 5 ns into that
    // wait state and acts at the third rising edge of pclk, at the latest
    // with the synchronized acknowledge, so the access sees no pready. clk
    // stops as presetn falls, before the core side can see the request
    // fall, so the core holds its acknowledge.
    pready_quiet = 1'b0;
    fork
      begin
        @(posedge pclk);
        apb_transfer(1'b0, REG_QUERY_COUNT, 32'd0, 4'd0);
      end
      begin
        @(posedge pclk);
        #25ns;
        presetn = 1'b0;
        pready_quiet = 1'b1;
        fork
          clk_stop();
          #(APB_RESET_MIN);
        join
        presetn = 1'b1;
      end
    join
    if (!apb_dropped) begin
      fail("QUERY_COUNT read completed through the APB reset");
    end

    // An ID read with clk stopped, once the APB side has left its reset two
    // rising edges after presetn rose. An access in the first of those
    // cycles meets the reset and takes a wait state more.
    edges = cycle;
    repeat (2) @(posedge pclk);
    pready_quiet = 1'b0;
    apb_transfer(1'b0, REG_ID, 32'd0, 4'd0);
    if (apb_dropped || apb_error || apb_data[31:8] !== 24'h5246_01 || apb_data[7:0] !== 8'(mac_lanes)) begin
      fail($sformatf("ID read with clk stopped: pslverr %b data %h", apb_error, apb_data));
    end
    if (apb_waits != 0) begin
      fail($sformatf("ID read with clk stopped took %0d wait states", apb_waits));
    end
    if (cycle != edges) begin
      bench_bug("clk ran while stopped");
    end

    // clk runs again in the setup cycle of the first core register access
    @(posedge pclk);
    fork
      apb_transfer(1'b0, REG_QUERY_COUNT, 32'd0, 4'd0);
      begin
        #1ns;
        clk_start();
      end
    join
    $display("FIGURE apb_reset_acknowledge_wait_states %0d", apb_waits);
    if (apb_dropped || apb_error || apb_data !== 32'(sb.query_number)) begin
      fail($sformatf("first QUERY_COUNT read after the APB reset: pslverr %b data %h, expected %h",
                     apb_error, apb_data, 32'(sb.query_number)));
    end
    if (apb_waits <= CORE_READ_WAITS) begin
      fail($sformatf("first QUERY_COUNT read after the APB reset took %0d wait states, no more than a normal read",
                     apb_waits));
    end
    if (apb_waits != ACK_DROP_WAITS) begin
      fail($sformatf("first QUERY_COUNT read after the APB reset took %0d wait states, expected %0d",
                     apb_waits, ACK_DROP_WAITS));
    end

    // the next read is an ordinary one
    expect_register(REG_QUERY_COUNT, 32'(sb.query_number), 32'hFFFF_FFFF, "QUERY_COUNT after the APB reset");
    if (apb_waits != CORE_READ_WAITS) begin
      fail($sformatf("second QUERY_COUNT read after the APB reset took %0d wait states", apb_waits));
    end
    read_id();
    check_idle_registers();
  endtask

  // ------------------------------------------------------------------------
  // core reset across a DROP_COUNT read
  // ------------------------------------------------------------------------

  localparam int CORE_RESET_CYCLES = 43;

  // a frame with a list past doc ID 4,095 on every stream, then idle
  // until DROP_COUNT has counted every posting
  task automatic make_drops();
    int deltas [$];
    int impacts [$];
    longint limit;
    bit busy;
    sb.reset_knobs();
    sb.make_frame();
    for (int s = 0; s < STREAMS; s++) begin
      deltas.delete();
      impacts.delete();
      for (int i = sb.random_range(3, 7); i > 0; i--) begin
        deltas.push_back(sb.random_range(1, 30));
        impacts.push_back(sb.random_range(0, 255));
      end
      sb.add_list(s, sb.random_range(0, TERMS - 1), DOCS - 1, deltas, impacts);
      sb.add_end(s);
    end
    sb.finish_query();
    limit = cycle + 2000;
    busy = 1'b1;
    while (busy) begin
      @(posedge clk);
      busy = 1'b0;
      for (int s = 0; s < STREAMS; s++) begin
        if (sb.post_queue[s].size() != 0 || sb.emb_queue[s].size() != 0 || post_shown[s] || emb_shown[s]) begin
          busy = 1'b1;
        end
      end
      if (cycle > limit) begin
        fail("frame and postings past doc ID 4,095 not taken");
      end
    end
    wait_cycles(40);
  endtask

  task automatic run_core_reset_read();
    realtime offset;
    logic [31:0] held;
    int errors;
    int served;
    int others;
    // runs after another test in the same run
    core_reset_begin();
    start_normal();
    read_id();
    cycle_limit = cycle + 200000;
    errors = 0;
    served = 0;
    others = 0;
    for (int step = 0; step <= 40; step++) begin
      offset = step * 1.5ns;
      expect_register(REG_DROP_COUNT, 32'd0, 32'hFFFF_FFFF, "DROP_COUNT after the core reset");
      make_drops();
      held = 32'(sb.expected_drops);
      if (held == 32'd0) begin
        bench_bug("no posting past doc ID 4,095");
      end
      expect_register(REG_DROP_COUNT, held, 32'hFFFF_FFFF, "DROP_COUNT before the read");

      // rst_n falls offset after the setup cycle begins and stays low for
      // the minimum length; the APB side bounds the wait states
      @(posedge pclk);
      fork
        apb_transfer(1'b0, REG_DROP_COUNT, 32'd0, 4'd0);
        begin
          #(offset);
          core_reset_begin();
          #(CORE_RESET_CYCLES * clk_period_ps * 1ps);
          core_reset_end();
        end
      join
      if (apb_dropped) begin
        fail(($sformatf("core reset at %0.1f ns dropped the DROP_COUNT read", offset / 1.0ns)));
      end
      $display("core reset at %4.1f ns: DROP_COUNT read gives pslverr %b data %h in %0d wait states, held %h",
               offset / 1.0ns, apb_error, apb_data, apb_waits, held);
      if (apb_error && apb_data === 32'd0) begin
        errors++;
      end else if (!apb_error && apb_data === held) begin
        served++;
      end else begin
        others++;
        $display("core reset at %0.1f ns: DROP_COUNT read answers neither pslverr with 0 nor the held count",
                 offset / 1.0ns);
      end
      wait_core_ready();
    end
    expect_register(REG_DROP_COUNT, 32'd0, 32'hFFFF_FFFF, "DROP_COUNT after the last core reset");
    $display("FIGURE core_reset_read_error %0d", errors);
    $display("FIGURE core_reset_read_served %0d", served);
    if (others != 0) begin
      fail($sformatf("%0d DROP_COUNT reads across a core reset gave neither pslverr with 0 nor the held count",
                     others));
    end

    // a query after the sweep
    set_limit(1);
    res_ready_mode = READY_HIGH;
    sb.random_query(2, 8);
    wait_results();
    check_idle_registers();
  endtask

  // ------------------------------------------------------------------------
  // Selection
  // ------------------------------------------------------------------------

  task automatic run_test();
    case (test_name)
      "smoke":        run_smoke();
      "workload":     run_workload();
      "virus":        run_virus();
      "banks":        run_banks();
      "saturation":   run_saturation();
      "backpressure": run_backpressure();
      "guard":        run_guard();
      "boundary":     run_boundary();
      "malformed":    run_malformed();
      "core_reset": begin
        run_core_reset();
        run_core_reset_read();
      end
      "apb_reset": begin
        run_apb_reset();
        run_apb_reset_acknowledge();
      end
      "reset_min":    run_reset_min();
      default:        fail({"unknown test ", test_name});
    endcase
  endtask

  initial begin
    rst_n = 1'b0;
    presetn = 1'b0;
    scan_mode = 1'b0;
    apb_pending = 1'b0;
    res_ready = 1'b0;
    res_ready_mode = READY_LOW;
    res_ready_percent = 70;
    cycle = 0;
    last_progress = 0;
    cycle_limit = 200000;
    query_cycles = 20000;
    sender_stop = 1'b1;
    core_edges_low = 0;
    core_edges_high = 0;
    apb_edges_low = 0;
    apb_chained_setups = 0;
    apb_wait_cycles = 0;
    res_valid_before = 1'b0;
    res_ready_before = 1'b0;
    res_last_before = 1'b0;
    res_data_before = 64'd0;
    for (int s = 0; s < STREAMS; s++) begin
      post_valid[s] = 1'b0;
      post_last[s] = 1'b0;
      post_data[s] = 64'd0;
      emb_valid[s] = 1'b0;
      emb_last[s] = 1'b0;
      emb_data[s] = 128'd0;
      post_idle[s] = 0;
      emb_idle[s] = 0;
      post_shown[s] = 1'b0;
      emb_shown[s] = 1'b0;
      emb_stall_run[s] = 0;
      emb_stall_max[s] = 0;
      first_emb_after_reset[s] = -1;
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "smoke";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    sb = new(seed);
    flush_bench();
    $display("test %s seed %0d clk period %0.5f ns", test_name, seed, period_ns);
    run_test();
    $display("FIGURE cycles %0d", cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule

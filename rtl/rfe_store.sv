// ==========================================================================
// rfe_store.sv
// Dense score store with write buffer and sweep reads
// ==========================================================================

module rfe_store (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  // dense scores
  input  logic         score_commit,
  output logic         score_space,
  input  logic         score_valid,
  input  logic [31:0]  score,

  // sweep side
  input  logic         sweep_active,
  input  logic         sweep_end,
  output logic         dense_done,
  output logic         store_ready,
  output logic [127:0] store_data,
  input  logic         store_pop
);

  // ------------------------------------------------------------------
  // Write buffer
  // ------------------------------------------------------------------

  logic [9:0]   score_count;
  logic [31:0]  staged [3];
  logic         write_pending;
  logic [7:0]   write_addr;
  logic [127:0] write_word;
  logic         write_grant;
  logic         word_complete;

  assign word_complete = score_valid & (score_count[1:0] == 2'd3);

  always_ff @(posedge clk) begin
    if (reset) begin
      score_count <= '0;
    end else if (score_valid) begin
      score_count <= score_count + 1'b1;
    end
  end

  for (genvar j = 0; j < 3; j++) begin : g_stage
    logic        stage_clk;
    logic [31:0] stage_data;

    rfe_icg u_icg (
      .clk       (clk),
      .enable    (score_valid & (score_count[1:0] == 2'(j))),
      .scan_en   (scan_en),
      .gated_clk (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      stage_data <= score;
    end

    assign staged[j] = stage_data;
  end

  logic word_clk;

  rfe_icg u_word_icg (
    .clk       (clk),
    .enable    (word_complete),
    .scan_en   (scan_en),
    .gated_clk (word_clk)
  );

  always_ff @(posedge word_clk) begin
    write_word <= {score, staged[2], staged[1], staged[0]};
    write_addr <= score_count[9:2];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pending <= 1'b0;
    end else if (word_complete) begin
      write_pending <= 1'b1;
    end else if (write_grant) begin
      write_pending <= 1'b0;
    end
  end

  // Scores committed at the MAC array and not yet written. Three staged
  // scores and a pending word make seven, and the eighth would have no
  // place, so the array holds its score beat at seven.
  logic [2:0] outstanding;

  always_ff @(posedge clk) begin
    if (reset) begin
      outstanding <= '0;
    end else if (write_grant) begin
      outstanding <= outstanding - 3'd4 + 3'(score_commit);
    end else if (score_commit) begin
      outstanding <= outstanding + 1'b1;
    end
  end

  assign score_space = (outstanding != 3'd7);

  // ------------------------------------------------------------------
  // Query guard
  // ------------------------------------------------------------------

  // store_lag counts the queries whose scores are all written and whose
  // sweep has not ended. A word of the next query is written only behind
  // the sweep of the query before it.
  logic [1:0] store_lag;
  logic [8:0] read_ptr;
  logic       guard_pass;
  logic       last_word_written;

  always_comb begin
    if (store_lag == 2'd0) begin
      guard_pass = 1'b1;
    end else if (store_lag == 2'd1) begin
      guard_pass = ({1'b0, write_addr} < read_ptr);
    end else begin
      guard_pass = 1'b0;
    end
  end

  assign last_word_written = write_grant & (write_addr == 8'd255);

  always_ff @(posedge clk) begin
    if (reset) begin
      store_lag <= '0;
    end else if (last_word_written & ~sweep_end) begin
      store_lag <= store_lag + 1'b1;
    end else if (sweep_end & ~last_word_written) begin
      store_lag <= store_lag - 1'b1;
    end
  end

  assign dense_done = (store_lag != 2'd0);

  // ------------------------------------------------------------------
  // Store port
  // ------------------------------------------------------------------

  logic [1:0]   read_slots;
  logic         read_request;
  logic         read_returning;
  logic         ram_enable;
  logic [7:0]   ram_addr;
  logic [127:0] ram_data;

  // sweep reads come first
  assign read_request = sweep_active & ~read_ptr[8] & (read_slots != 2'd2);
  assign write_grant  = write_pending & guard_pass & ~read_request;
  assign ram_enable   = read_request | write_grant;
  assign ram_addr     = read_request ? read_ptr[7:0] : write_addr;

  rfe_store_ram u_ram (
    .clk        (clk),
    .enable     (ram_enable),
    .write      (write_grant),
    .addr       (ram_addr),
    .write_data (write_word),
    .read_data  (ram_data)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      read_ptr <= '0;
    end else if (sweep_end) begin
      read_ptr <= '0;
    end else if (read_request) begin
      read_ptr <= read_ptr + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_slots     <= '0;
      read_returning <= 1'b0;
    end else begin
      read_returning <= read_request;
      if (read_request & ~store_pop) begin
        read_slots <= read_slots + 1'b1;
      end else if (store_pop & ~read_request) begin
        read_slots <= read_slots - 1'b1;
      end
    end
  end

  // ------------------------------------------------------------------
  // Sweep word buffer
  // ------------------------------------------------------------------

  logic [127:0] sweep_word [2];
  logic         fill_ptr;
  logic         drain_ptr;
  logic [1:0]   fill_count;

  for (genvar i = 0; i < 2; i++) begin : g_sweep_word
    logic         buffer_clk;
    logic [127:0] buffer_data;

    rfe_icg u_icg (
      .clk       (clk),
      .enable    (read_returning & (fill_ptr == 1'(i))),
      .scan_en   (scan_en),
      .gated_clk (buffer_clk)
    );

    always_ff @(posedge buffer_clk) begin
      buffer_data <= ram_data;
    end

    assign sweep_word[i] = buffer_data;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fill_ptr   <= 1'b0;
      drain_ptr  <= 1'b0;
      fill_count <= '0;
    end else begin
      if (read_returning) begin
        fill_ptr <= ~fill_ptr;
      end
      if (store_pop) begin
        drain_ptr <= ~drain_ptr;
      end
      if (read_returning & ~store_pop) begin
        fill_count <= fill_count + 1'b1;
      end else if (store_pop & ~read_returning) begin
        fill_count <= fill_count - 1'b1;
      end
    end
  end

  assign store_ready = (fill_count != 2'd0);
  assign store_data  = sweep_word[drain_ptr];

endmodule

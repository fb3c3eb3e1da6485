// ==========================================================================
// rfe_sparse.sv
// Posting lanes, bank guard and read-modify-write pipes
// ==========================================================================

module rfe_sparse
  import rfe_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,

  // posting lanes from the port registers
  input  logic [BANKS-1:0]       lane_valid,
  input  logic [BANKS-1:0]       lane_eoq,
  input  logic [BANKS-1:0][5:0]  lane_word,
  input  logic [BANKS-1:0][1:0]  lane_field,
  input  logic [BANKS-1:0][15:0] lane_value,
  output logic [BANKS-1:0]       lane_credit,

  // sweep side
  input  logic                   sweep_active,
  input  logic                   sweep_end,
  output logic                   marks_done,
  output logic [BANKS-1:0]       bank_ready,
  output logic [BANKS-1:0][63:0] bank_data,
  input  logic [BANKS-1:0]       bank_pop
);

  localparam int ENTRY_BITS = 25;
  localparam int WAIT_LIMIT = 16;

  logic [BANKS-1:0] lane_done;

  assign marks_done = &lane_done;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank

    logic [ENTRY_BITS-1:0] head;
    logic                  head_valid;
    logic                  head_ready;
    logic                  head_eoq;
    logic [5:0]            head_word;
    logic [1:0]            head_field;
    logic [15:0]           head_value;

    // ------------------------------------------------------------------
    // Lane buffer
    // ------------------------------------------------------------------

    rfe_lane_buffer #(
      .WIDTH (ENTRY_BITS),
      .DEPTH (LANE_DEPTH)
    ) u_lane (
      .clk       (clk),
      .reset     (reset),
      .scan_en   (scan_en),
      .in_valid  (lane_valid[b]),
      .in_data   ({lane_eoq[b], lane_word[b], lane_field[b], lane_value[b]}),
      .out_valid (head_valid),
      .out_data  (head),
      .out_ready (head_ready),
      .credit    (lane_credit[b])
    );

    assign head_eoq   = head[24];
    assign head_word  = head[23:18];
    assign head_field = head[17:16];
    assign head_value = head[15:0];

    // ------------------------------------------------------------------
    // Query guard
    // ------------------------------------------------------------------

    // lane_lag counts the marks that have passed arbitration on this lane
    // and whose sweep has not ended. done_lag counts the marks that have
    // left the read-modify-write stage, against the same sweeps.
    logic [1:0] lane_lag;
    logic [1:0] done_lag;
    logic [6:0] read_word;
    logic       guard_pass;
    logic       head_go;
    logic       mark_grant;
    logic       mark_leave;

    always_comb begin
      if (head_eoq) begin
        guard_pass = (lane_lag != 2'd2);
      end else if (lane_lag == 2'd0) begin
        guard_pass = 1'b1;
      end else if (lane_lag == 2'd1) begin
        guard_pass = ({1'b0, head_word} < read_word);
      end else begin
        guard_pass = 1'b0;
      end
    end

    assign head_go = head_valid & guard_pass;

    always_ff @(posedge clk) begin
      if (reset) begin
        lane_lag <= '0;
      end else if (mark_grant & ~sweep_end) begin
        lane_lag <= lane_lag + 1'b1;
      end else if (sweep_end & ~mark_grant) begin
        lane_lag <= lane_lag - 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        done_lag <= '0;
      end else if (mark_leave & ~sweep_end) begin
        done_lag <= done_lag + 1'b1;
      end else if (sweep_end & ~mark_leave) begin
        done_lag <= done_lag - 1'b1;
      end
    end

    assign lane_done[b] = (done_lag != 2'd0);

    // ------------------------------------------------------------------
    // Bank arbitration
    // ------------------------------------------------------------------

    logic [1:0] read_slots;
    logic [4:0] wait_count;
    logic       sweep_request;
    logic       sweep_grant;
    logic       force_sweep;

    assign sweep_request = sweep_active & ~read_word[6] & (read_slots != 2'd2);
    assign force_sweep   = (wait_count == 5'(WAIT_LIMIT));
    assign sweep_grant   = sweep_request & (~head_go | force_sweep);
    assign head_ready    = head_go & ~sweep_grant;
    assign mark_grant    = head_ready & head_eoq;

    // the sweep takes the port once it has waited WAIT_LIMIT cycles
    always_ff @(posedge clk) begin
      if (reset) begin
        wait_count <= '0;
      end else if (sweep_request & ~sweep_grant) begin
        wait_count <= wait_count + 1'b1;
      end else begin
        wait_count <= '0;
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        read_word <= '0;
      end else if (sweep_end) begin
        read_word <= '0;
      end else if (sweep_grant) begin
        read_word <= read_word + 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        read_slots <= '0;
      end else if (sweep_grant & ~bank_pop[b]) begin
        read_slots <= read_slots + 1'b1;
      end else if (bank_pop[b] & ~sweep_grant) begin
        read_slots <= read_slots - 1'b1;
      end
    end

    // ------------------------------------------------------------------
    // Read stage
    // ------------------------------------------------------------------

    logic        read_posting;
    logic        read_mark;
    logic        read_sweep;
    logic [5:0]  read_addr;
    logic [1:0]  read_field;
    logic [15:0] read_value;

    always_ff @(posedge clk) begin
      if (reset) begin
        read_posting <= 1'b0;
        read_mark    <= 1'b0;
        read_sweep   <= 1'b0;
      end else begin
        read_posting <= head_ready & ~head_eoq;
        read_mark    <= mark_grant;
        read_sweep   <= sweep_grant;
      end
    end

    always_ff @(posedge clk) begin
      read_addr  <= sweep_grant ? read_word[5:0] : head_word;
      read_field <= head_field;
      read_value <= head_value;
    end

    // ------------------------------------------------------------------
    // Read-modify-write stage
    // ------------------------------------------------------------------

    logic        rmw_posting;
    logic        rmw_sweep;
    logic [5:0]  rmw_word;
    logic [3:0]  rmw_field;
    logic [15:0] rmw_value;
    logic        rmw_word_valid;
    logic        rmw_forward;
    logic [63:0] word_valid;
    logic [63:0] ram_data;
    logic [63:0] last_data;
    logic [63:0] old_word;
    logic [63:0] merged;

    always_ff @(posedge clk) begin
      if (reset) begin
        rmw_posting <= 1'b0;
        rmw_sweep   <= 1'b0;
        mark_leave  <= 1'b0;
      end else begin
        rmw_posting <= read_posting;
        rmw_sweep   <= read_sweep;
        mark_leave  <= read_mark;
      end
    end

    // A read of the word written in the same cycle returns unknown data,
    // so the whole merged word of the previous cycle is forwarded. The
    // match is found one stage early to keep it off the add path.
    always_ff @(posedge clk) begin
      rmw_word       <= read_addr;
      rmw_field      <= 4'b0001 << read_field;
      rmw_value      <= read_value;
      rmw_word_valid <= word_valid[read_addr];
      rmw_forward    <= rmw_posting & (rmw_word == read_addr);
    end

    // Word flags. The sweep clears a flag as it reads the word, and a
    // posting sets it with its write. A clear flag makes the word read as
    // zero, so the banks need no clearing writes after a query or a reset.
    always_ff @(posedge clk) begin
      if (reset) begin
        word_valid <= '0;
      end else begin
        if (read_sweep) begin
          word_valid[read_addr] <= 1'b0;
        end
        if (rmw_posting) begin
          word_valid[rmw_word] <= 1'b1;
        end
      end
    end

    always_comb begin
      if (rmw_forward) begin
        old_word = last_data;
      end else if (rmw_word_valid) begin
        old_word = ram_data;
      end else begin
        old_word = '0;
      end
    end

    // Saturating add, one adder a field. The other fields add zero, which
    // keeps the field select and the merge off the path from the bank. The
    // upper byte is added for both carries and selected by the lower one,
    // because the bank's late read data leaves little time for a carry chain.
    for (genvar f = 0; f < 4; f++) begin : g_field
      logic [15:0] addend;
      logic [8:0]  low_sum;
      logic [8:0]  high_sum;
      logic [8:0]  high_sum_carry;
      logic [16:0] field_sum;

      assign addend         = rmw_value & {16{rmw_field[f]}};
      assign low_sum        = {1'b0, old_word[16*f +: 8]} + {1'b0, addend[7:0]};
      assign high_sum       = {1'b0, old_word[16*f+8 +: 8]} + {1'b0, addend[15:8]};
      assign high_sum_carry = {1'b0, old_word[16*f+8 +: 8]} + {1'b0, addend[15:8]} + 9'd1;
      assign field_sum      = {low_sum[8] ? high_sum_carry : high_sum, low_sum[7:0]};

      assign merged[16*f +: 16] = field_sum[15:0] | {16{field_sum[16]}};
    end

    always_ff @(posedge clk) begin
      last_data <= merged;
    end

    // ------------------------------------------------------------------
    // Accumulator bank
    // ------------------------------------------------------------------

    rfe_bank_ram u_ram (
      .clk          (clk),
      .read_enable  (read_posting | read_sweep),
      .read_addr    (read_addr),
      .read_data    (ram_data),
      .write_enable (rmw_posting),
      .write_addr   (rmw_word),
      .write_data   (merged)
    );

    // ------------------------------------------------------------------
    // Sweep word buffer
    // ------------------------------------------------------------------

    logic [63:0] sweep_word [2];
    logic        fill_ptr;
    logic        drain_ptr;
    logic [1:0]  fill_count;

    for (genvar i = 0; i < 2; i++) begin : g_sweep_word
      logic        word_clk;
      logic [63:0] word_data;

      rfe_icg u_icg (
        .clk       (clk),
        .enable    (rmw_sweep & (fill_ptr == 1'(i))),
        .scan_en   (scan_en),
        .gated_clk (word_clk)
      );

      always_ff @(posedge word_clk) begin
        word_data <= rmw_word_valid ? ram_data : '0;
      end

      assign sweep_word[i] = word_data;
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        fill_ptr   <= 1'b0;
        drain_ptr  <= 1'b0;
        fill_count <= '0;
      end else begin
        if (rmw_sweep) begin
          fill_ptr <= ~fill_ptr;
        end
        if (bank_pop[b]) begin
          drain_ptr <= ~drain_ptr;
        end
        if (rmw_sweep & ~bank_pop[b]) begin
          fill_count <= fill_count + 1'b1;
        end else if (bank_pop[b] & ~rmw_sweep) begin
          fill_count <= fill_count - 1'b1;
        end
      end
    end

    assign bank_ready[b] = (fill_count != 2'd0);
    assign bank_data[b]  = sweep_word[drain_ptr];

  end

endmodule

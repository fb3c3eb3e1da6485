// ==========================================================================
// rfe_merge.sv
// Four-way merge of the partition top-16 lists
// ==========================================================================

module rfe_merge
  import rfe_pkg::*;
(
  input  logic            clk,
  input  logic            reset,

  input  logic [3:0]       rs_valid,
  input  logic [3:0][9:0]  rs_index,
  input  logic [3:0][31:0] rs_score,
  output logic [3:0]       rs_pop,
  output logic [3:0]       rs_release,

  input  logic [8:0]       fifo_level,
  output logic             write_valid,
  output logic [63:0]      write_beat,
  input  logic             write_taken,

  output logic             query_merged
);

  // ------------------------------------------------------------------------
  // Partition heads
  // ------------------------------------------------------------------------

  logic [3:0]       head_valid;
  logic [3:0][9:0]  head_index;
  logic [3:0][31:0] head_score;

  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= 4'd0;
    end else begin
      head_valid <= rs_valid;
    end
  end

  always_ff @(posedge clk) begin
    head_index <= rs_index;
    head_score <= rs_score;
  end

  // A popped head is stale for 3 cycles: the pop register, the partition's
  // two cycles to show the next result, and the head register here.
  logic [3:0][1:0] stale;
  logic [3:0]      fresh;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      fresh[s] = (stale[s] == 2'd0);
    end
  end

  // ------------------------------------------------------------------------
  // Best head: higher score, then lower doc ID
  // ------------------------------------------------------------------------

  logic [3:0]      beats [4];
  logic [3:0]      best;
  logic [1:0]      best_shard;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        if (i == j) begin
          beats[i][j] = 1'b1;
        end else if ($signed(head_score[i]) != $signed(head_score[j])) begin
          beats[i][j] = ($signed(head_score[i]) > $signed(head_score[j]));
        end else if (head_index[i] != head_index[j]) begin
          beats[i][j] = (head_index[i] < head_index[j]);
        end else begin
          beats[i][j] = (i < j);
        end
      end
      best[i] = (beats[i] == 4'hf);
    end
  end

  always_comb begin
    best_shard = 2'd0;
    for (int s = 0; s < 4; s++) begin
      if (best[s]) begin
        best_shard = 2'(s);
      end
    end
  end

  // ------------------------------------------------------------------------
  // Rounds
  // ------------------------------------------------------------------------

  logic        running;
  logic [3:0]  round;
  logic        last_round;
  logic [15:0] query_number;
  logic [2:0]  cooldown;
  logic        start;
  logic        decide;
  logic        finish;

  // start only with 16 free entries in the result FIFO
  assign start  = ~running & (cooldown == 3'd0) & (head_valid == 4'hf) & (fifo_level <= 9'd240);
  assign decide = running & ~last_round & ~write_valid & (fresh == 4'hf);
  assign finish = running & last_round & write_taken;

  always_ff @(posedge clk) begin
    if (reset) begin
      running      <= 1'b0;
      round        <= 4'd0;
      last_round   <= 1'b0;
      query_number <= 16'd0;
      cooldown     <= 3'd0;
      write_valid  <= 1'b0;
      rs_pop       <= 4'd0;
      rs_release   <= 4'd0;
      query_merged <= 1'b0;
      for (int s = 0; s < 4; s++) begin
        stale[s] <= 2'd0;
      end
    end else begin
      if (start) begin
        running    <= 1'b1;
        round      <= 4'd0;
        last_round <= 1'b0;
      end

      if (decide) begin
        round <= round + 4'd1;
        if (round == 4'd15) begin
          last_round <= 1'b1;
        end
      end

      if (decide) begin
        write_valid <= 1'b1;
      end else if (write_taken) begin
        write_valid <= 1'b0;
      end

      rs_pop <= decide ? best : 4'd0;
      for (int s = 0; s < 4; s++) begin
        if (decide && best[s]) begin
          stale[s] <= 2'd3;
        end else if (stale[s] != 2'd0) begin
          stale[s] <= stale[s] - 2'd1;
        end
      end

      // Release, then let the partitions' valid flags fall before looking
      // at them again.
      rs_release   <= {4{finish}};
      query_merged <= finish;
      if (finish) begin
        running      <= 1'b0;
        last_round   <= 1'b0;
        query_number <= query_number + 16'd1;
        cooldown     <= 3'd7;
      end else if (cooldown != 3'd0) begin
        cooldown <= cooldown - 3'd1;
      end
    end
  end

  // result beat: score, doc ID, rank, query number
  always_ff @(posedge clk) begin
    if (decide) begin
      write_beat <= {query_number, round, head_index[best_shard], best_shard, head_score[best_shard]};
    end
  end

endmodule

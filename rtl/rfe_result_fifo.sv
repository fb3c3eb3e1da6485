// ==========================================================================
// rfe_result_fifo.sv
// Result FIFO of 256 beats and the result stream
// ==========================================================================

module rfe_result_fifo (
  input  logic        clk,
  input  logic        reset,

  input  logic        write_valid,
  input  logic [63:0] write_beat,
  output logic        write_taken,
  output logic [8:0]  level,

  output logic [63:0] res_data,
  output logic        res_valid,
  output logic        res_last,
  input  logic        res_ready
);

  // ------------------------------------------------------------------------
  // Storage, one access a cycle
  // ------------------------------------------------------------------------

  logic [7:0]  write_pointer;
  logic [7:0]  read_pointer;
  logic [8:0]  stored;
  logic        read_enable;
  logic        read_pending;
  logic        skid_valid;
  logic [63:0] skid_data;
  logic        skid_last;
  logic [63:0] read_data;
  logic [1:0]  held;
  logic        take;

  // the output stage holds at most two beats, counting a read in flight
  assign held        = {1'b0, res_valid} + {1'b0, skid_valid} + {1'b0, read_pending};
  assign read_enable = (stored != 9'd0) & (held < 2'd2);
  assign write_taken = write_valid & ~read_enable;

  rfe_result_ram u_ram (
    .clk        (clk),
    .enable     (read_enable | write_taken),
    .write      (write_taken),
    .addr       (read_enable ? read_pointer : write_pointer),
    .write_data (write_beat),
    .read_data  (read_data)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= 8'd0;
      read_pointer  <= 8'd0;
      stored        <= 9'd0;
      read_pending  <= 1'b0;
    end else begin
      write_pointer <= write_pointer + {7'd0, write_taken};
      read_pointer  <= read_pointer + {7'd0, read_enable};
      stored        <= stored + {8'd0, write_taken} - {8'd0, read_enable};
      read_pending  <= read_enable;
    end
  end

  // ------------------------------------------------------------------------
  // Output register with skid
  // ------------------------------------------------------------------------

  // res_ready enables the output register directly, so that a beat leaves
  // on exactly the edge on which it is taken.
  logic output_free;
  logic read_last;

  assign take        = res_valid & res_ready;
  assign output_free = ~res_valid | res_ready;
  assign read_last   = (read_data[47:44] == 4'd15);

  always_ff @(posedge clk) begin
    if (reset) begin
      res_valid  <= 1'b0;
      res_last   <= 1'b0;
      skid_valid <= 1'b0;
    end else if (output_free) begin
      res_valid  <= skid_valid | read_pending;
      res_last   <= skid_valid ? skid_last : (read_pending & read_last);
      skid_valid <= skid_valid & read_pending;
    end else if (read_pending) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (output_free) begin
      if (skid_valid) begin
        res_data <= skid_data;
      end else if (read_pending) begin
        res_data <= read_data;
      end
    end
    if (read_pending && (!output_free || skid_valid)) begin
      skid_data <= read_data;
      skid_last <= read_last;
    end
  end

  // Beats written by the merge and not yet taken. The take is registered
  // first, so that res_ready reaches only the output stage in its own
  // cycle. The level falls one cycle after a take, which errs on the full
  // side for the merge.
  logic take_seen;

  always_ff @(posedge clk) begin
    if (reset) begin
      take_seen <= 1'b0;
      level     <= 9'd0;
    end else begin
      take_seen <= take;
      level     <= level + {8'd0, write_taken} - {8'd0, take_seen};
    end
  end

endmodule

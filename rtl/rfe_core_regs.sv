// ==========================================================================
// rfe_core_regs.sv
// Core-side registers and acknowledge of the crossing
// ==========================================================================

module rfe_core_regs (
  input  logic            clk,
  input  logic            reset,

  input  logic            request,
  input  logic [2:0]      request_register,
  input  logic            request_write,
  input  logic [15:0]     request_data,
  input  logic [1:0]      request_strobe,
  output logic            acknowledge,
  output logic [31:0]     read_data,

  input  logic [15:0]     error_set,
  input  logic [3:0][2:0] drop_increment,
  input  logic            frame_started,
  input  logic            query_merged,
  input  logic [8:0]      fifo_level
);

  // ------------------------------------------------------------------------
  // Registers
  // ------------------------------------------------------------------------

  logic [15:0] error;
  logic [31:0] query_count;
  logic [31:0] drop_count;
  logic [3:0]  in_flight;
  logic [4:0]  drop_sum;
  logic [15:0] error_clear;
  logic        query_count_settled;
  logic        drop_count_settled;
  logic        request_sync;
  logic        seen_low;
  logic        serve;

  // drops are summed a cycle ahead
  always_ff @(posedge clk) begin
    if (reset) begin
      drop_sum  <= 5'd0;
      in_flight <= 4'd0;
    end else begin
      drop_sum  <= {2'b00, drop_increment[0]} + {2'b00, drop_increment[1]}
                 + {2'b00, drop_increment[2]} + {2'b00, drop_increment[3]};
      in_flight <= in_flight + {3'd0, frame_started} - {3'd0, query_merged};
    end
  end

  rfe_counter #(
    .STEP_WIDTH (1)
  ) u_query_count (
    .clk     (clk),
    .reset   (reset),
    .step    (query_merged),
    .value   (query_count),
    .settled (query_count_settled)
  );

  rfe_counter #(
    .STEP_WIDTH (5)
  ) u_drop_count (
    .clk     (clk),
    .reset   (reset),
    .step    (drop_sum),
    .value   (drop_count),
    .settled (drop_count_settled)
  );

  // a clear affects only bits set before it
  assign error_clear = (serve & request_write & (request_register == 3'd2))
                     ? (request_data & {{8{request_strobe[1]}}, {8{request_strobe[0]}}})
                     : 16'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      error <= 16'd0;
    end else begin
      error <= (error & ~error_clear) | error_set;
    end
  end

  // ------------------------------------------------------------------------
  // Request from the APB side
  // ------------------------------------------------------------------------

  rfe_sync u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  // A request still up from before a core reset is dropped: one is served
  // only after the request has been seen low. It also waits while a counter
  // carry is on its way, so that a read returns an exact count.
  assign serve = request_sync & ~acknowledge & seen_low & query_count_settled & drop_count_settled;

  always_ff @(posedge clk) begin
    if (reset) begin
      seen_low    <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      if (!request_sync) begin
        seen_low <= 1'b1;
      end

      if (serve) begin
        acknowledge <= 1'b1;
      end else if (!request_sync) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // The read data has no reset. The APB side can still see the acknowledge
  // of a served read for two pclk edges after a core reset has started, and
  // must then take the served value, not a cleared one.
  always_ff @(posedge clk) begin
    if (serve) begin
      case (request_register)
        3'd1:    read_data <= {12'd0, in_flight, 7'd0, fifo_level};
        3'd2:    read_data <= {16'd0, error};
        3'd3:    read_data <= query_count;
        3'd4:    read_data <= drop_count;
        default: read_data <= 32'd0;
      endcase
    end
  end

endmodule

// ==========================================================================
// rfe_lane_buffer.sv
// Credited lane buffer with bypass when empty
// ==========================================================================

module rfe_lane_buffer #(
  parameter int WIDTH = 25,
  parameter int DEPTH = 8
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready,
  output logic             credit
);

  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [WIDTH-1:0]      entry [DEPTH];
  logic [DEPTH-1:0]      read_slot;
  logic [DEPTH-1:0]      write_slot;
  logic [COUNT_BITS-1:0] count;
  logic [COUNT_BITS-1:0] count_next;
  logic                  empty;
  logic                  push;
  logic                  pop;
  logic [WIDTH-1:0]      stored_head;

  // ------------------------------------------------------------------
  // Head selection
  // ------------------------------------------------------------------

  always_comb begin
    stored_head = '0;
    for (int i = 0; i < DEPTH; i++) begin
      stored_head = stored_head | (entry[i] & {WIDTH{read_slot[i]}});
    end
  end

  assign out_valid = empty ? in_valid : 1'b1;
  assign out_data  = empty ? in_data : stored_head;

  // ------------------------------------------------------------------
  // Occupancy
  // ------------------------------------------------------------------

  // An entry that arrives while the buffer is empty and is taken in the
  // same cycle is not kept. The sender's credits bound the occupancy to
  // DEPTH, so push needs no full check.
  assign push = in_valid & ~(empty & out_ready);
  assign pop  = ~empty & out_ready;

  always_comb begin
    count_next = count;
    if (push & ~pop) begin
      count_next = count + 1'b1;
    end else if (pop & ~push) begin
      count_next = count - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_slot  <= DEPTH'(1);
      write_slot <= DEPTH'(1);
      count      <= '0;
      empty      <= 1'b1;
    end else begin
      if (push) begin
        write_slot <= {write_slot[DEPTH-2:0], write_slot[DEPTH-1]};
      end
      if (pop) begin
        read_slot <= {read_slot[DEPTH-2:0], read_slot[DEPTH-1]};
      end
      count <= count_next;
      empty <= (count_next == '0);
    end
  end

  // ------------------------------------------------------------------
  // Entry storage
  // ------------------------------------------------------------------

  // Every arriving entry is written at the tail, also one that bypasses.
  // The tail slot is free in either case, and the write enable then does
  // not wait for the consumer's decision.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] entry_data;

    rfe_icg u_icg (
      .clk       (clk),
      .enable    (in_valid & write_slot[i]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= in_data;
    end

    assign entry[i] = entry_data;
  end

  // ------------------------------------------------------------------
  // Credit return
  // ------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      credit <= 1'b0;
    end else begin
      credit <= out_valid & out_ready;
    end
  end

endmodule

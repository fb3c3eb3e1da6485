// ==========================================================================
// rfe_port_buffer.sv
// Two-entry stream port register with registered ready
// ==========================================================================

module rfe_port_buffer #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             reset_next,
  input  logic             accept_next,
  input  logic             single,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_ready,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_pop,
  output logic [1:0]       count
);

  logic [WIDTH-1:0] entry [2];
  logic             write_pointer;
  logic             read_pointer;
  logic             push;
  logic [2:0]       count_bound;

  assign push      = in_valid & in_ready;
  assign out_valid = (count != 2'd0);
  assign out_data  = entry[read_pointer];

  // storage
  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_pointer] <= in_data;
    end
  end

  // Ready is computed as if a beat arrives whenever ready is up, so that it
  // does not depend on the valid input of the same cycle.
  assign count_bound = {1'b0, count} + {2'b00, in_ready} - {2'b00, out_pop};

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
      count         <= 2'd0;
    end else begin
      write_pointer <= write_pointer ^ push;
      read_pointer  <= read_pointer ^ out_pop;
      count         <= count + {1'b0, push} - {1'b0, out_pop};
    end
  end

  // Ready rises in the last cycle of reset. With single set, the port
  // admits one beat and then waits until it has left.
  always_ff @(posedge clk) begin
    if (single) begin
      in_ready <= ~reset_next & accept_next & (count == 2'd0) & ~in_ready;
    end else begin
      in_ready <= ~reset_next & accept_next & (count_bound < 3'd2);
    end
  end

endmodule

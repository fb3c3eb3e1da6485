// ==========================================================================
// rfe_store_ram.sv
// Dense score store, 256 words of 128 bits
// ==========================================================================

module rfe_store_ram (
  input  logic             clk,
  input  logic             enable,
  input  logic             write,
  input  logic [7:0]   addr,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  fakeram_256x128 u_ram (
    .clk    (clk),
    .ce_in  (enable),
    .we_in  (write),
    .addr_in(addr),
    .wd_in  (write_data),
    .rd_out (read_data)
  );

endmodule

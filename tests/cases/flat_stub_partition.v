// ==========================================================================
// flat_stub_partition.v
// Partition netlist that keeps only its clock port
// ==========================================================================

// Deliberate fault for flat timing: the top's other connections to each
// copy find no port, so the netlists must not link

module rfe_shard (clk);
  input clk;
endmodule

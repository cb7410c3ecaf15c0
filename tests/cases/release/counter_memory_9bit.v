// ---------------------------------------------------------------------------
// counter_memory_9bit.v  Counter memory written as 2048x9 blocks
// ---------------------------------------------------------------------------

// Cut down from the write_verilog output of iptfs_subsystem, with the
// counter memory in the 9-bit shape, whose row holds two entries.
module iptfs_subsystem;

  DP16KD #(
    .DATA_WIDTH_A(32'd9),
    .DATA_WIDTH_B(32'd9),
    .REGMODE_A("NOREG"),
    .REGMODE_B("NOREG")
  ) \counters.memory.0.0  (
    .CEA(1'h1),
    .CEB(1'h1)
  );

  DP16KD #(
    .DATA_WIDTH_A(32'd36),
    .DATA_WIDTH_B(32'd36),
    .REGMODE_A("NOREG"),
    .REGMODE_B("NOREG")
  ) \sa.store.macro.block_row[0].wide.block_column[0].block  (
    .CEA(1'h1),
    .CEB(1'h1)
  );

endmodule

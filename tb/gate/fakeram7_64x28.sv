// Four-state model of the kit's 64x28 single-port SRAM macro for netlist simulation.
module fakeram7_64x28 (
  output logic [27:0]  rd_out,
  input  logic [5:0]   addr_in,
  input  logic         we_in,
  input  logic [27:0]  wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [27:0] mem [64];
  integer      seed = 1;
  integer      row;

  // Rows and read data that hold an unknown bit take random values, for a start from an arbitrary state.
  task fill_unknown();
    for (row = 0; row < 64; row++)
      if ($isunknown(mem[row]))
        mem[row] = $random(seed);
    if ($isunknown(rd_out))
      rd_out = $random(seed);
  endtask

  // With +kit_macros the read data has the kit's semantics: unknown in every cycle in which ce_in is low,
  // and the row's old word in a write cycle. Without it, read data holds through idle and write cycles.
  bit          kit;
  logic        read_done = 1'b0;   // the cycle after a read, whose data the design may use

  initial kit = $test$plusargs("kit_macros");

  // An unknown enable, write enable or address corrupts the read data, and the rows that a write may reach.
  always @(posedge clk) begin
    read_done <= ce_in !== 1'b0 && we_in !== 1'b1;
    if (ce_in === 1'b1 && we_in === 1'b0 && !$isunknown(addr_in))
      rd_out <= mem[addr_in];
    else if (ce_in === 1'b1 && we_in === 1'b1 && !$isunknown(addr_in)) begin
      mem[addr_in] <= wd_in;
      if (kit)
        rd_out <= mem[addr_in];
    end else if (ce_in === 1'b0) begin
      if (kit)
        rd_out <= 'x;
    end else begin
      if (we_in !== 1'b1 || kit)
        rd_out <= 'x;
      if (we_in !== 1'b0) begin
        if ($isunknown(addr_in)) begin
          for (row = 0; row < 64; row++)
            mem[row] <= 'x;
        end else begin
          mem[addr_in] <= 'x;
        end
      end
    end
  end

endmodule

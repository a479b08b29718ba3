// Behavioral model of the kit's 64x28 single-port SRAM macro.
module fakeram7_64x28 (
  output logic [27:0]  rd_out,
  input  logic [5:0]   addr_in,
  input  logic         we_in,
  input  logic [27:0]  wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [27:0]  mem [64];
  logic [31:0]  noise = 32'h2545f491;  // own sequence, so the bench's stimulus does not depend on the models

  function automatic logic [31:0] step(logic [31:0] value);
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  always_ff @(posedge clk) begin
    if (ce_in && we_in)
      mem[addr_in] <= wd_in;
  end

  // Read data is good only in the cycle after a read. A write cycle gives the row's old word, and the
  // unknown output of an idle cycle is taken as random bits.
  always_ff @(posedge clk) begin
    logic [31:0] word;
    if (ce_in)
      rd_out <= mem[addr_in];
    else begin
      word   = step(noise);
      rd_out <= word[27:0];
      noise  <= word;
    end
  end

endmodule

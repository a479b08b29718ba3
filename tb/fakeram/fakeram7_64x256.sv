// Behavioral model of the kit's 64x256 single-port SRAM macro.
module fakeram7_64x256 (
  output logic [255:0] rd_out,
  input  logic [5:0]   addr_in,
  input  logic         we_in,
  input  logic [255:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [255:0] mem [64];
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
      word = noise;
      for (int i = 0; i < 8; i++) begin
        word = step(word);
        rd_out[32 * i +: 32] <= word;
      end
      noise <= word;
    end
  end

endmodule

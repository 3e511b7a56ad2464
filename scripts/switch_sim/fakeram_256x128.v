`timescale 1ns/1ps

module fakeram_256x128 (
  output reg [127:0] rd_out,
  input      [7:0]   addr_in,
  input              we_in,
  input      [127:0] wd_in,
  input              clk,
  input              ce_in
);

  reg [127:0] memory [0:255];

  // A write replaces the word and the read returns the old one. The kit's
  // model ORs the new word into the old, which is not the macro's function.
  always @(posedge clk) begin
    if (ce_in === 1'b1) begin
      if (^addr_in === 1'bx || we_in === 1'bx) begin
        rd_out <= #(`SRAM_READ_DELAY) 128'bx;
      end else begin
        rd_out <= #(`SRAM_READ_DELAY) memory[addr_in];
        if (we_in)
          memory[addr_in] <= wd_in;
      end
    end else if (ce_in !== 1'b0) begin
      rd_out <= #(`SRAM_READ_DELAY) 128'bx;
    end
  end

endmodule

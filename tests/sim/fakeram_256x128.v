// ----------------------------------------------------------------------------
// fakeram_256x128.v : 256x128 single-port SRAM simulation model
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module fakeram_256x128 (rd_out, addr_in, we_in, wd_in, clk, ce_in);

  output reg [127:0] rd_out;
  input      [7:0]   addr_in;
  input              we_in;
  input      [127:0] wd_in;
  input              clk;
  input              ce_in;

  reg [127:0] memory [0:255];
  integer     index;

  // Read data is unknown after any cycle without a clean read, as in the
  // kit's model, so that no logic can lean on a held output.
  always @(posedge clk) begin
    rd_out <= {128{1'bx}};
    if (ce_in !== 1'b0) begin
      if (ce_in === 1'b1 && !$isunknown(addr_in))
        rd_out <= memory[addr_in];

      // Write, or corrupt whatever an unknown write may have reached
      if (we_in !== 1'b0) begin
        if (!$isunknown(addr_in))
          memory[addr_in] <= (ce_in === 1'b1 && we_in === 1'b1) ? wd_in : {128{1'bx}};
        else
          for (index = 0; index < 256; index = index + 1)
            memory[index] <= {128{1'bx}};
      end
    end
  end

endmodule

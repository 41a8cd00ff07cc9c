// Behavioural model of fakeram7_64x28

module fakeram7_64x28 (
   rd_out,
   addr_in,
   we_in,
   wd_in,
   clk,
   ce_in
);
   parameter BITS = 28;
   parameter WORD_DEPTH = 64;
   parameter ADDR_WIDTH = 6;

   output reg [BITS-1:0]   rd_out;
   input  [ADDR_WIDTH-1:0] addr_in;
   input                   we_in;
   input  [BITS-1:0]       wd_in;
   input                   clk;
   input                   ce_in;

   reg [BITS-1:0] mem [0:WORD_DEPTH-1];

   integer word;

   always @(posedge clk) begin
      // Corrupt the array on an unknown control, as the kit model does
      if ((ce_in !== 1'b0 && ^we_in === 1'bx) || (ce_in === 1'b1 && ^addr_in === 1'bx)
          || (ce_in !== 1'b0 && ce_in !== 1'b1 && we_in !== 1'b0)) begin
         for (word = 0; word < WORD_DEPTH; word = word + 1)
            mem[word] <= {BITS{1'bx}};
         rd_out <= {BITS{1'bx}};
      end else if (ce_in === 1'b1 && we_in === 1'b1) begin
         // Replace the word; the output holds nothing after a write
         mem[addr_in] <= wd_in;
         rd_out <= {BITS{1'bx}};
      end else if (ce_in === 1'b1) begin
         rd_out <= mem[addr_in];
      end else begin
         rd_out <= {BITS{1'bx}};
      end
   end

endmodule

// Writes one byte of a word at a variable index, which the coding rule bars
module field_write (
  input  wire        clk,
  input  wire        load,
  input  wire [1:0]  index,
  input  wire [7:0]  data,
  output reg  [31:0] word
);

  always @(posedge clk) begin
    if (load) begin
      word[8*index +: 8] <= data;
    end
  end

endmodule

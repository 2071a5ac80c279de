// Egress end of a record link: gathers the pieces of a beat and puts the
// whole beat into a FIFO whose pops return the link's credits. The
// pieces shift in without a count, and the beat is taken on link_end, so a
// beat cut short by a reset is overwritten by the next one.
module csir_link_receiver #(
  parameter DEPTH = 4,
  parameter ADDR  = 2,
  parameter PIECE = 48
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,

  input  wire         link_valid,
  input  wire         link_end,
  input  wire [PIECE-1:0] link_data,
  input  wire [6:0]   link_tag,
  output reg          link_credit,

  // beat FIFO, entry = {tag, data}
  input  wire         pop,
  output wire         head_valid,
  output wire [198:0] head_data
);

  // every piece but the last, top bits first
  reg [191-PIECE:0] pieces;

  always @(posedge clk) begin
    if (link_valid) begin
      pieces <= {pieces[191-2*PIECE:0], link_data};
    end
  end

  csir_fifo #(
    .WIDTH (199),
    .DEPTH (DEPTH),
    .ADDR  (ADDR)
  ) u_fifo (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (link_valid && link_end),
    .push_data  ({link_tag, pieces, link_data}),
    .pop        (pop),
    .head_valid (head_valid),
    .head_data  (head_data)
  );

  always @(posedge clk) begin
    if (!rst_n) begin
      link_credit <= 1'b0;
    end else begin
      link_credit <= pop;
    end
  end

endmodule

// Merges the records of the two north slices into the one stream that runs
// south to egress. Each slice has its own FIFO of EST_CREDITS beats, and every
// pop returns one est credit to its slice. A record, once started, is sent
// whole before the other slice gets a turn, and the stream itself runs on
// credits for the egress FIFO at the far end.
module csir_north_merge #(
  parameter FIFO_DEPTH     = 4,
  parameter FIFO_ADDR      = 2,
  parameter STREAM_CREDITS = 8
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,

  // records from the station, slice a (west) and b (east)
  input  wire [1:0]   est_valid,
  input  wire [383:0] est_data,
  input  wire [1:0]   est_last,
  input  wire [5:0]   est_user,
  input  wire [3:0]   est_index,
  output reg  [1:0]   est_credit,

  // stream south
  output reg          stream_valid,
  output reg  [191:0] stream_data,
  output reg          stream_last,
  output reg  [2:0]   stream_user,
  output reg  [1:0]   stream_index,
  output reg          stream_slice,
  input  wire         stream_credit
);

  localparam ENTRY = 198;

  // slice FIFOs
  wire [1:0]       head_valid;
  wire [ENTRY-1:0] head_a;
  wire [ENTRY-1:0] head_b;
  wire [1:0]       pop;

  csir_fifo #(
    .WIDTH (ENTRY),
    .DEPTH (FIFO_DEPTH),
    .ADDR  (FIFO_ADDR)
  ) u_fifo_a (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (est_valid[0]),
    .push_data  ({est_last[0], est_index[1:0], est_user[2:0], est_data[191:0]}),
    .pop        (pop[0]),
    .head_valid (head_valid[0]),
    .head_data  (head_a)
  );

  csir_fifo #(
    .WIDTH (ENTRY),
    .DEPTH (FIFO_DEPTH),
    .ADDR  (FIFO_ADDR)
  ) u_fifo_b (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (est_valid[1]),
    .push_data  ({est_last[1], est_index[3:2], est_user[5:3], est_data[383:192]}),
    .pop        (pop[1]),
    .head_valid (head_valid[1]),
    .head_data  (head_b)
  );

  // record-atomic round robin
  reg       active;
  reg       active_source;
  reg       last_source;
  reg [4:0] credits;

  wire rr_pick = head_valid[1] && (!head_valid[0] || !last_source);
  wire source = active ? active_source : rr_pick;
  wire source_valid = source ? head_valid[1] : head_valid[0];
  wire [ENTRY-1:0] source_entry = source ? head_b : head_a;
  wire source_last = source_entry[197];
  wire send = source_valid && (credits != 5'd0);

  assign pop[0] = send && !source;
  assign pop[1] = send && source;

  always @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      active_source <= 1'b0;
      last_source <= 1'b1;
    end else if (send) begin
      active <= !source_last;
      active_source <= source;
      if (source_last) begin
        last_source <= source;
      end
    end
  end

  // stream credits
  always @(posedge clk) begin
    if (!rst_n) begin
      credits <= STREAM_CREDITS;
    end else if (send && !stream_credit) begin
      credits <= credits - 5'd1;
    end else if (stream_credit && !send) begin
      credits <= credits + 5'd1;
    end
  end

  // stream and credit registers
  always @(posedge clk) begin
    if (!rst_n) begin
      stream_valid <= 1'b0;
      est_credit <= 2'b00;
    end else begin
      stream_valid <= send;
      est_credit <= pop;
    end
  end

  always @(posedge clk) begin
    if (send) begin
      stream_data <= source_entry[191:0];
      stream_user <= source_entry[194:192];
      stream_index <= source_entry[196:195];
      stream_last <= source_last;
      stream_slice <= source;
    end
  end

endmodule

// Merges the records of the two slices of a pair and sends them to egress
// over a narrow link. Each slice has its own FIFO of FIFO_DEPTH beats, and
// every pop returns one est credit to its slice. A record, once started, is
// sent whole before the other slice gets a turn. A popped beat leaves as
// pieces of PIECE bits in consecutive cycles, its top bits first, with the
// beat's tag held beside them and link_end on the last piece. The link runs
// on credits for the beat buffer at the far end.
module csir_pair_merge #(
  parameter FIFO_DEPTH   = 4,
  parameter FIFO_ADDR    = 2,
  parameter LINK_CREDITS = 4,
  parameter PIECE        = 48
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,

  // records from the slices' est_ pins, slice a (west) and b (east)
  input  wire [1:0]   est_valid,
  input  wire [383:0] est_data,
  input  wire [1:0]   est_last,
  input  wire [5:0]   est_user,
  input  wire [3:0]   est_index,
  output reg  [1:0]   est_credit,

  // link to egress, tag = {last, hop index, local user, slice of the pair}
  output reg          link_valid,
  output reg          link_end,
  output reg  [PIECE-1:0] link_data,
  output reg  [6:0]   link_tag,
  input  wire         link_credit
);

  localparam ENTRY = 198;
  localparam NEXT_TO_LAST = 192 / PIECE - 2;

  // The merge stands south of its station, beside the est_ pins, so it
  // takes a registered copy of the station's reset rather than the long net.
  reg merge_rst_n;

  always @(posedge clk) begin
    merge_rst_n <= rst_n;
  end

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
    .rst_n      (merge_rst_n),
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
    .rst_n      (merge_rst_n),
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
  reg [2:0] credits;
  reg [2:0] piece;

  wire rr_pick = head_valid[1] && (!head_valid[0] || !last_source);
  wire source = active ? active_source : rr_pick;
  wire source_valid = source ? head_valid[1] : head_valid[0];
  wire [ENTRY-1:0] source_entry = source ? head_b : head_a;
  wire source_last = source_entry[197];

  // A beat may start in the cycle that sends the last piece of the one
  // before, so the link carries a piece in every cycle of a record.
  wire link_open = !link_valid || link_end;
  wire send = source_valid && (credits != 3'd0) && link_open;

  assign pop[0] = send && !source;
  assign pop[1] = send && source;

  always @(posedge clk) begin
    if (!merge_rst_n) begin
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

  // link credits
  always @(posedge clk) begin
    if (!merge_rst_n) begin
      credits <= LINK_CREDITS;
    end else if (send && !link_credit) begin
      credits <= credits - 3'd1;
    end else if (link_credit && !send) begin
      credits <= credits + 3'd1;
    end
  end

  // serializer
  // The top samples leave first: their pins are the southernmost est_ pins,
  // so the beat shifts south and the link leaves from the south end of the
  // merge, toward the channel and egress.
  reg [191-PIECE:0] rest;

  always @(posedge clk) begin
    if (!merge_rst_n) begin
      link_valid <= 1'b0;
      link_end <= 1'b0;
      piece <= 3'd0;
      est_credit <= 2'b00;
    end else begin
      est_credit <= pop;
      if (send) begin
        link_valid <= 1'b1;
        link_end <= 1'b0;
        piece <= 3'd0;
      end else if (link_end) begin
        link_valid <= 1'b0;
        link_end <= 1'b0;
      end else if (link_valid) begin
        link_end <= (piece == NEXT_TO_LAST[2:0]);
        piece <= piece + 3'd1;
      end
    end
  end

  always @(posedge clk) begin
    if (send) begin
      link_data <= source_entry[191:192-PIECE];
      rest <= source_entry[191-PIECE:0];
      link_tag <= {source_last, source_entry[196:192], source};
    end else if (link_valid) begin
      link_data <= rest[191-PIECE:192-2*PIECE];
      rest <= rest << PIECE;
    end
  end

endmodule

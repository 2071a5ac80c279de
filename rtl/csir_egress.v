// Merges the records of the north and the south slice pairs onto the output
// stream, one whole record at a time, taking the two pairs in turn. Each pair
// arrives on a narrow link, a piece of a beat a cycle, and its receiver gathers
// whole beats into a small FIFO whose pops return the link's credits. The
// port is driven from two output slots chosen by a select register, so
// m_axis_csi_tready only flips the select and clears a valid bit; the slots
// refill from their own registered state a cycle later. The framer counts
// the beats that leave the port and is cleared only when both resets are
// asserted. When a core reset alone cuts a record after b beats, it sends
// the other 256 - b beats after the reset, with zero data and tuser[7] set,
// and counts one cut.
module csir_egress #(
  parameter LINK_DEPTH = 4,
  parameter LINK_ADDR  = 2,
  parameter PIECE      = 48
) (
  input  wire         clk,
  input  wire         rst_early_n,
  input  wire         rst_n,
  input  wire         joint_rst_n,
  input  wire         scan_en,

  // link from the north pair's merge
  input  wire         north_valid,
  input  wire         north_end,
  input  wire [PIECE-1:0] north_data,
  input  wire [6:0]   north_tag,
  output wire         north_credit,

  // link from the south pair's merge
  input  wire         south_valid,
  input  wire         south_end,
  input  wire [PIECE-1:0] south_data,
  input  wire [6:0]   south_tag,
  output wire         south_credit,

  // output stream
  output wire         m_tvalid,
  input  wire         m_tready,
  output wire [191:0] m_tdata,
  output wire [7:0]   m_tuser,
  output wire         m_tlast,

  output reg          ev_cut
);

  // beat FIFOs: 0 north pair, 1 south pair
  wire [1:0]   head_valid;
  wire [198:0] head_north;
  wire [198:0] head_south;
  wire [1:0]   pop;

  csir_link_receiver #(
    .DEPTH (LINK_DEPTH),
    .ADDR  (LINK_ADDR),
    .PIECE (PIECE)
  ) u_receive_north (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .link_valid  (north_valid),
    .link_end    (north_end),
    .link_data   (north_data),
    .link_tag    (north_tag),
    .link_credit (north_credit),
    .pop         (pop[0]),
    .head_valid  (head_valid[0]),
    .head_data   (head_north)
  );

  csir_link_receiver #(
    .DEPTH (LINK_DEPTH),
    .ADDR  (LINK_ADDR),
    .PIECE (PIECE)
  ) u_receive_south (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .link_valid  (south_valid),
    .link_end    (south_end),
    .link_data   (south_data),
    .link_tag    (south_tag),
    .link_credit (south_credit),
    .pop         (pop[1]),
    .head_valid  (head_valid[1]),
    .head_data   (head_south)
  );

  // round robin between the pairs, starting after the one served last
  reg active;
  reg active_source;
  reg last_source;

  wire rr_pick = head_valid[1] && (!head_valid[0] || !last_source);
  wire source = active ? active_source : rr_pick;
  wire source_valid = source ? head_valid[1] : head_valid[0];
  wire [198:0] source_entry = source ? head_south : head_north;
  wire [191:0] source_data = source_entry[191:0];
  wire source_last = source_entry[198];

  // tag = {hop index, local user, slice}
  wire [6:0] source_tag = {source_entry[197:193], source, source_entry[192]};

  // framer state, cleared only by the joint reset
  reg [7:0] beat;
  reg [6:0] cut_tag;
  reg       cut;
  reg [8:0] fill_beat;

  // output slots
  reg [1:0]   slot_valid;
  reg [191:0] slot_data0;
  reg [191:0] slot_data1;
  reg [7:0]   slot_user0;
  reg [7:0]   slot_user1;
  reg         slot_last0;
  reg         slot_last1;
  reg         write_slot;

  // The read select is kept in nine copies, one beside each sample's 24
  // output bits and one for the control outputs, to keep the select fanout
  // short at the port.
  reg [8:0]   read_slot;

  assign m_tvalid = read_slot[8] ? slot_valid[1] : slot_valid[0];
  assign m_tuser = read_slot[8] ? slot_user1 : slot_user0;
  assign m_tlast = read_slot[8] ? slot_last1 : slot_last0;

  genvar k;

  generate
    for (k = 0; k < 8; k = k + 1) begin : g_sample
      assign m_tdata[24*k +: 24] = read_slot[k] ? slot_data1[24*k +: 24] : slot_data0[24*k +: 24];
    end
  endgenerate

  wire transfer = m_tvalid && m_tready;

  // refill
  wire       slot_free = write_slot ? !slot_valid[1] : !slot_valid[0];
  wire       fill_cut = cut && joint_rst_n && !fill_beat[8];
  wire       fill_merge = !cut && source_valid;
  wire       load = slot_free && (fill_cut || fill_merge);
  wire       take = slot_free && fill_merge;
  wire [191:0] next_data = cut ? 192'd0 : source_data;
  wire [7:0]   next_user = cut ? {1'b1, cut_tag} : {1'b0, source_tag};
  wire         next_last = cut ? (fill_beat == 9'd255) : source_last;

  assign pop[0] = take && !source;
  assign pop[1] = take && source;

  always @(posedge clk) begin
    if (!rst_early_n) begin
      slot_valid <= 2'b00;
      write_slot <= 1'b0;
      read_slot <= 9'd0;
      slot_user0 <= 8'd0;
      slot_user1 <= 8'd0;
      slot_last0 <= 1'b0;
      slot_last1 <= 1'b0;
    end else begin
      if (load && !write_slot) begin
        slot_valid[0] <= 1'b1;
        slot_user0 <= next_user;
        slot_last0 <= next_last;
      end else if (transfer && !read_slot[8]) begin
        slot_valid[0] <= 1'b0;
      end
      if (load && write_slot) begin
        slot_valid[1] <= 1'b1;
        slot_user1 <= next_user;
        slot_last1 <= next_last;
      end else if (transfer && read_slot[8]) begin
        slot_valid[1] <= 1'b0;
      end
      if (load) begin
        write_slot <= !write_slot;
      end
      if (transfer) begin
        read_slot <= ~read_slot;
      end
    end
  end

  // A free slot takes the data on offer whether valid or not, so the wide
  // enables come from registers only.
  always @(posedge clk) begin
    if (slot_free && !write_slot) begin
      slot_data0 <= next_data;
    end
    if (slot_free && write_slot) begin
      slot_data1 <= next_data;
    end
  end

  // merge state
  always @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      active_source <= 1'b0;
      last_source <= 1'b1;
    end else if (take) begin
      active <= !source_last;
      active_source <= source;
      if (source_last) begin
        last_source <= source;
      end
    end
  end

  // While the output is held in reset, the next cut beat to fill follows the
  // beats already sent, so a completion resumes where the port stopped.
  always @(posedge clk) begin
    if (!rst_early_n) begin
      fill_beat <= {1'b0, beat};
    end else if (load && cut) begin
      fill_beat <= fill_beat + 9'd1;
    end
  end

  // framer
  // A record's last beat always carries tlast, so a record is open after a
  // transfer exactly when the beat had none.
  wire [7:0] beat_next = transfer ? (m_tlast ? 8'd0 : beat + 8'd1) : beat;
  wire       record_open = transfer ? !m_tlast : (beat != 8'd0);

  always @(posedge clk) begin
    if (!joint_rst_n) begin
      beat <= 8'd0;
      cut_tag <= 7'd0;
      cut <= 1'b0;
      ev_cut <= 1'b0;
    end else begin
      beat <= beat_next;
      if (transfer) begin
        cut_tag <= m_tuser[6:0];
      end
      if (!rst_early_n && record_open) begin
        cut <= 1'b1;
      end else if (transfer && m_tlast) begin
        cut <= 1'b0;
      end
      ev_cut <= !rst_early_n && record_open && !cut;
    end
  end

endmodule

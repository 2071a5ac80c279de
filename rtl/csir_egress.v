// Merges the north stream and the two south slices onto the output stream,
// one whole record at a time in round-robin order, with a FIFO per source
// whose pops return credits. The port is driven from two output slots chosen
// by a select register, so m_axis_csi_tready only flips the select and clears
// a valid bit; the slots refill from their own registered state a cycle later.
// The framer counts the beats that leave the port and is cleared only when
// both resets are asserted. When a core reset alone cuts a record after b
// beats, it sends the other 256 - b beats after the reset, with zero data and
// tuser[7] set, and counts one cut.
module csir_egress #(
  parameter NORTH_DEPTH = 8,
  parameter NORTH_ADDR  = 3,
  parameter FIFO_DEPTH  = 4,
  parameter FIFO_ADDR   = 2
) (
  input  wire         clk,
  input  wire         rst_early_n,
  input  wire         rst_n,
  input  wire         joint_rst_n,
  input  wire         scan_en,

  // stream from the north merge
  input  wire         north_valid,
  input  wire [191:0] north_data,
  input  wire         north_last,
  input  wire [2:0]   north_user,
  input  wire [1:0]   north_index,
  input  wire         north_slice,
  output reg          north_credit,

  // records of slices 2 (a) and 3 (b) from the south station
  input  wire [1:0]   est_valid,
  input  wire [383:0] est_data,
  input  wire [1:0]   est_last,
  input  wire [5:0]   est_user,
  input  wire [3:0]   est_index,
  output reg  [1:0]   est_credit,

  // output stream
  output wire         m_tvalid,
  input  wire         m_tready,
  output wire [191:0] m_tdata,
  output wire [7:0]   m_tuser,
  output wire         m_tlast,

  output reg          ev_cut
);

  localparam ENTRY = 198;

  // source FIFOs: 0 north stream, 1 slice 2, 2 slice 3
  wire [2:0]       head_valid;
  wire [ENTRY:0]   head_north;
  wire [ENTRY-1:0] head_a;
  wire [ENTRY-1:0] head_b;
  wire [2:0]       pop;

  csir_fifo #(
    .WIDTH (ENTRY + 1),
    .DEPTH (NORTH_DEPTH),
    .ADDR  (NORTH_ADDR)
  ) u_fifo_north (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (north_valid),
    .push_data  ({north_slice, north_last, north_index, north_user, north_data}),
    .pop        (pop[0]),
    .head_valid (head_valid[0]),
    .head_data  (head_north)
  );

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
    .pop        (pop[1]),
    .head_valid (head_valid[1]),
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
    .pop        (pop[2]),
    .head_valid (head_valid[2]),
    .head_data  (head_b)
  );

  // round-robin pick, starting after the source served last
  reg       active;
  reg [1:0] active_source;
  reg [1:0] last_source;
  reg [1:0] rr_pick;

  always @(*) begin
    case (last_source)
      2'd0: begin
        if (head_valid[1]) begin
          rr_pick = 2'd1;
        end else if (head_valid[2]) begin
          rr_pick = 2'd2;
        end else begin
          rr_pick = 2'd0;
        end
      end
      2'd1: begin
        if (head_valid[2]) begin
          rr_pick = 2'd2;
        end else if (head_valid[0]) begin
          rr_pick = 2'd0;
        end else begin
          rr_pick = 2'd1;
        end
      end
      default: begin
        if (head_valid[0]) begin
          rr_pick = 2'd0;
        end else if (head_valid[1]) begin
          rr_pick = 2'd1;
        end else begin
          rr_pick = 2'd2;
        end
      end
    endcase
  end

  wire [1:0] source = active ? active_source : rr_pick;

  reg         source_valid;
  reg [191:0] source_data;
  reg         source_last;
  reg [6:0]   source_tag;

  // tag = {hop index, local user, slice}
  always @(*) begin
    case (source)
      2'd0: begin
        source_valid = head_valid[0];
        source_data = head_north[191:0];
        source_last = head_north[197];
        source_tag = {head_north[196:192], 1'b0, head_north[198]};
      end
      2'd1: begin
        source_valid = head_valid[1];
        source_data = head_a[191:0];
        source_last = head_a[197];
        source_tag = {head_a[196:192], 2'd2};
      end
      default: begin
        source_valid = head_valid[2];
        source_data = head_b[191:0];
        source_last = head_b[197];
        source_tag = {head_b[196:192], 2'd3};
      end
    endcase
  end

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

  assign pop[0] = take && (source == 2'd0);
  assign pop[1] = take && (source == 2'd1);
  assign pop[2] = take && (source == 2'd2);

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
      active_source <= 2'd0;
      last_source <= 2'd2;
    end else if (take) begin
      active <= !source_last;
      active_source <= source;
      if (source_last) begin
        last_source <= source;
      end
    end
  end

  // credits back to the sources
  always @(posedge clk) begin
    if (!rst_n) begin
      north_credit <= 1'b0;
      est_credit <= 2'b00;
    end else begin
      north_credit <= pop[0];
      est_credit <= pop[2:1];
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

// Takes hops from the SRS stream, checks their length and forwards each hop
// to the slice that owns its user. A port parser classifies every accepted
// beat; its state survives a core reset alone, so a hop cut by that reset is
// counted as lost and its remaining beats are skipped up to the next tlast. A
// two-entry buffer holds beats while a first beat waits for a free ping-pong
// half of its slice. After the last beat of a good hop we take the user's
// restart bit from the register block on one clk_reg edge, then send hop_end.
module csir_ingest (
  input  wire        clk,
  input  wire        rst_early_n,
  input  wire        rst_n,
  input  wire        joint_rst_n,

  // input stream
  input  wire        s_tvalid,
  output reg         s_tready,
  input  wire [95:0] s_tdata,
  input  wire [7:0]  s_tuser,
  input  wire        s_tlast,

  // register block
  input  wire        cfg_enable,
  input  wire        reg_edge,
  input  wire        take_bit,
  output reg         take_req,
  output reg  [4:0]  take_user,

  // ping-pong halves freed by the slices
  input  wire [3:0]  hop_release,

  // hop bus to the stations
  output reg         hop_valid,
  output reg         hop_first,
  output reg  [95:0] hop_data,
  output reg  [2:0]  hop_user,
  output reg  [1:0]  hop_index,
  output reg         hop_end,
  output reg         hop_good,
  output reg         hop_restart,
  output reg  [1:0]  hop_slice,

  // events
  output reg         ev_malformed,
  output reg         ev_lost
);

  localparam [1:0] PORT_IDLE = 2'd0;
  localparam [1:0] PORT_HOP  = 2'd1;
  localparam [1:0] PORT_SKIP = 2'd2;

  localparam [1:0] FWD_RUN  = 2'd0;
  localparam [1:0] FWD_TAKE = 2'd1;
  localparam [1:0] FWD_BIT  = 2'd2;
  localparam [1:0] FWD_DROP = 2'd3;

  // port parser
  reg  [1:0] port_mode;
  reg  [6:0] port_beat;

  wire accept = s_tvalid && s_tready;
  wire beat_first = (port_mode == PORT_IDLE);
  wire beat_at_end = (port_beat == 7'd127);
  wire beat_end = beat_first ? s_tlast : (s_tlast || beat_at_end);
  wire beat_good = !beat_first && s_tlast && beat_at_end;
  wire beat_keep = accept && (port_mode != PORT_SKIP);
  wire beat_malformed = beat_keep && beat_end && !beat_good;

  always @(posedge clk) begin
    if (!joint_rst_n) begin
      port_mode <= PORT_IDLE;
      port_beat <= 7'd0;
    end else if (!rst_n) begin
      if (port_mode == PORT_HOP) begin
        port_mode <= PORT_SKIP;
      end
    end else if (accept) begin
      case (port_mode)
        PORT_IDLE: begin
          if (!s_tlast) begin
            port_mode <= PORT_HOP;
            port_beat <= 7'd1;
          end
        end
        PORT_HOP: begin
          if (s_tlast) begin
            port_mode <= PORT_IDLE;
          end else if (beat_at_end) begin
            port_mode <= PORT_SKIP;
          end else begin
            port_beat <= port_beat + 7'd1;
          end
        end
        default: begin
          if (s_tlast) begin
            port_mode <= PORT_IDLE;
          end
        end
      endcase
    end
  end

  // events survive a core reset alone
  always @(posedge clk) begin
    if (!joint_rst_n) begin
      ev_malformed <= 1'b0;
      ev_lost <= 1'b0;
    end else begin
      ev_malformed <= beat_malformed;
      ev_lost <= !rst_n && (port_mode == PORT_HOP);
    end
  end

  // Input buffer, two slots in a ring. While tready is high the slot under
  // the write pointer is free, so it loads on the registered tready alone and
  // the late tvalid only moves the pointer; a slot that took no beat stays
  // invalid.
  localparam ENTRY = 107;

  reg [ENTRY-1:0] slot0;
  reg [ENTRY-1:0] slot1;
  reg             write_slot;
  reg             read_slot;
  reg [1:0]       fill;

  wire [ENTRY-1:0] new_entry = {s_tuser, beat_good, beat_end, beat_first, s_tdata};
  wire [ENTRY-1:0] head = read_slot ? slot1 : slot0;
  wire             head_valid = (fill != 2'd0);
  wire [95:0]      head_data = head[95:0];
  wire             head_first = head[96];
  wire             head_end = head[97];
  wire             head_good = head[98];
  wire [7:0]       head_tuser = head[106:99];
  wire [1:0]       head_slice = head_tuser[1:0];

  always @(posedge clk) begin
    if (s_tready && !write_slot) begin
      slot0 <= new_entry;
    end
    if (s_tready && write_slot) begin
      slot1 <= new_entry;
    end
  end

  // ping-pong credits, two per slice
  reg  [7:0] credit;
  reg  [1:0] fwd_state;

  wire [1:0] head_credit = credit[2*head_slice +: 2];
  wire       pop = (fwd_state == FWD_RUN) && head_valid && (!head_first || (head_credit != 2'd0));
  wire       claim = pop && head_first;

  wire [1:0] fill_next = fill + {1'b0, beat_keep} - {1'b0, pop};

  always @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= 1'b0;
      read_slot <= 1'b0;
      fill <= 2'd0;
    end else begin
      if (beat_keep) begin
        write_slot <= !write_slot;
      end
      if (pop) begin
        read_slot <= !read_slot;
      end
      fill <= fill_next;
    end
  end

  genvar s;

  generate
    for (s = 0; s < 4; s = s + 1) begin : g_credit
      wire spend = claim && (head_slice == s);

      always @(posedge clk) begin
        if (!rst_n) begin
          credit[2*s +: 2] <= 2'd2;
        end else if (spend && !hop_release[s]) begin
          credit[2*s +: 2] <= credit[2*s +: 2] - 2'd1;
        end else if (hop_release[s] && !spend) begin
          credit[2*s +: 2] <= credit[2*s +: 2] + 2'd1;
        end
      end
    end
  endgenerate

  // recovery after reset
  reg [1:0] recover_count;

  always @(posedge clk) begin
    if (!rst_n) begin
      recover_count <= 2'd0;
    end else if (recover_count != 2'd3) begin
      recover_count <= recover_count + 2'd1;
    end
  end

  // tready takes the early reset and falls one cycle before the logic resets,
  // so the port never accepts a beat that the logic behind it drops.
  always @(posedge clk) begin
    if (!rst_early_n) begin
      s_tready <= 1'b0;
    end else begin
      s_tready <= (recover_count == 2'd3) && cfg_enable && (fill_next != 2'd2);
    end
  end

  // forwarding
  reg [4:0] hop_owner;
  reg       hop_owner_restart;

  always @(posedge clk) begin
    if (claim) begin
      hop_owner <= head_tuser[4:0];
      hop_owner_restart <= head_tuser[7];
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      fwd_state <= FWD_RUN;
      take_req <= 1'b0;
    end else begin
      case (fwd_state)
        FWD_RUN: begin
          if (pop && head_end && head_good) begin
            fwd_state <= FWD_TAKE;
            take_req <= 1'b1;
          end else if (pop && head_end) begin
            fwd_state <= FWD_DROP;
          end
        end
        FWD_TAKE: begin
          if (reg_edge) begin
            fwd_state <= FWD_BIT;
            take_req <= 1'b0;
          end
        end
        default: begin
          fwd_state <= FWD_RUN;
        end
      endcase
    end
  end

  // A good hop has at least two beats, so hop_owner is already set when its
  // last beat leaves.
  always @(posedge clk) begin
    if (pop && head_end && head_good) begin
      take_user <= hop_owner;
    end
  end

  // bus registers
  always @(posedge clk) begin
    if (!rst_n) begin
      hop_valid <= 1'b0;
      hop_end <= 1'b0;
    end else begin
      hop_valid <= pop;
      hop_end <= (fwd_state == FWD_BIT) || (fwd_state == FWD_DROP);
    end
  end

  always @(posedge clk) begin
    if (pop) begin
      hop_first <= head_first;
      hop_data <= head_data;
    end
    if (claim) begin
      hop_user <= head_tuser[4:2];
      hop_index <= head_tuser[6:5];
      hop_slice <= head_slice;
    end
    if (fwd_state == FWD_BIT) begin
      hop_good <= 1'b1;
      hop_restart <= hop_owner_restart || take_bit;
    end
    if (fwd_state == FWD_DROP) begin
      hop_good <= 1'b0;
      hop_restart <= 1'b0;
    end
  end

endmodule

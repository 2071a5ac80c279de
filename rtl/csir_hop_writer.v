// Writes incoming hops into the ping-pong halves and queues the good ones.
// A hop takes the free half at its first beat and fills rows 0..127 in beat
// order. At hop_end a good hop joins a two-entry queue for the sequencer,
// flagged when every one of its samples is (0, 0), and a discarded one frees
// its half at once. Every freed half, by discard or by the sequencer, gives
// one hop_release pulse, queued when two meet.
module csir_hop_writer (
  input  wire        clk,
  input  wire        rst_n,

  // beats from the slice edge
  input  wire        hop_valid,
  input  wire        hop_first,
  input  wire [95:0] hop_data,
  input  wire [2:0]  hop_user,
  input  wire [1:0]  hop_index,
  input  wire        hop_end,
  input  wire        hop_good,
  input  wire        hop_restart,
  output wire        hop_release,

  // ping-pong write port
  output wire        mem_wr_en,
  output wire        mem_wr_half,
  output wire [6:0]  mem_wr_addr,
  output wire [95:0] mem_wr_data,

  // committed hops, oldest first
  output wire        queue_valid,
  output wire        queue_half,
  output wire [2:0]  queue_user,
  output wire [1:0]  queue_index,
  output wire        queue_restart,
  output wire        queue_zero,
  input  wire        queue_pop,

  // half released by the sequencer
  input  wire        release_en,
  input  wire        release_half
);

  reg       low_busy;
  reg       write_half;
  reg [7:0] beat;
  reg [2:0] write_user;
  reg [1:0] write_index;

  // the low half is taken when free, the high half is then free by credit
  wire first_half = low_busy;

  // beat counter and half choice
  always @(posedge clk) begin
    if (!rst_n) begin
      beat <= 8'd0;
      write_half <= 1'b0;
    end else if (hop_valid) begin
      if (hop_first) begin
        beat <= 8'd1;
        write_half <= first_half;
      end else if (!beat[7]) begin
        beat <= beat + 8'd1;
      end
    end
  end

  always @(posedge clk) begin
    if (hop_valid && hop_first) begin
      write_user <= hop_user;
      write_index <= hop_index;
    end
  end

  // any nonzero sample bit so far; hop_end never comes with a beat
  reg  write_nonzero;
  wire beat_nonzero = |hop_data;

  always @(posedge clk) begin
    if (hop_valid) begin
      write_nonzero <= beat_nonzero || (write_nonzero && !hop_first);
    end
  end

  assign mem_wr_en = hop_valid && (hop_first || !beat[7]);
  assign mem_wr_half = hop_first ? first_half : write_half;
  assign mem_wr_addr = hop_first ? 7'd0 : beat[6:0];
  assign mem_wr_data = hop_data;

  // low half ownership
  wire discard = hop_end && !hop_good;
  wire commit = hop_end && hop_good;

  always @(posedge clk) begin
    if (!rst_n) begin
      low_busy <= 1'b0;
    end else if (hop_valid && hop_first && !first_half) begin
      low_busy <= 1'b1;
    end else if ((discard && !write_half) || (release_en && !release_half)) begin
      low_busy <= 1'b0;
    end
  end

  // queue of committed hops
  reg [1:0] entry_valid;
  reg [7:0] entry [0:1];

  wire [7:0] commit_entry = {!write_nonzero, write_half, write_user, write_index, hop_restart};

  always @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= 2'b00;
    end else begin
      case ({commit, queue_pop})
        2'b10: begin
          if (entry_valid[0]) begin
            entry_valid[1] <= 1'b1;
          end else begin
            entry_valid[0] <= 1'b1;
          end
        end
        2'b01: begin
          entry_valid <= {1'b0, entry_valid[1]};
        end
        2'b11: begin
          entry_valid[0] <= 1'b1;
          entry_valid[1] <= entry_valid[1];
        end
        default: begin
        end
      endcase
    end
  end

  always @(posedge clk) begin
    case ({commit, queue_pop})
      2'b10: begin
        if (entry_valid[0]) begin
          entry[1] <= commit_entry;
        end else begin
          entry[0] <= commit_entry;
        end
      end
      2'b01: begin
        entry[0] <= entry[1];
      end
      2'b11: begin
        if (entry_valid[1]) begin
          entry[0] <= entry[1];
          entry[1] <= commit_entry;
        end else begin
          entry[0] <= commit_entry;
        end
      end
      default: begin
      end
    endcase
  end

  assign queue_valid = entry_valid[0];
  assign queue_zero = entry[0][7];
  assign queue_half = entry[0][6];
  assign queue_user = entry[0][5:3];
  assign queue_index = entry[0][2:1];
  assign queue_restart = entry[0][0];

  // release pulses, at most two pending
  reg [1:0] pending;

  wire [1:0] pending_sum = pending + {1'b0, discard} + {1'b0, release_en};

  always @(posedge clk) begin
    if (!rst_n) begin
      pending <= 2'd0;
    end else if (pending_sum != 2'd0) begin
      pending <= pending_sum - 2'd1;
    end
  end

  assign hop_release = (pending_sum != 2'd0);

endmodule

// Test double of csir_slice for the spine testbench (behavioural, not RTL).
// It keeps the slice's port protocol: two ping-pong halves taken at a first
// beat and released later, records of 256 beats sent under 4 est credits,
// and status pulses. A record beat carries the hop's beats and the values the
// double sampled, so the testbench can check routing, configuration and the
// restart verdict end to end. Protocol faults of the spine are counted in
// error_count.
module csir_slice #(
  parameter LANES = 4
) (
  input  wire         hop_valid,
  input  wire         hop_first,
  input  wire [95:0]  hop_data,
  input  wire [2:0]   hop_user,
  input  wire [1:0]   hop_index,
  input  wire         hop_end,
  input  wire         hop_good,
  input  wire         hop_restart,
  output reg          hop_release,
  input  wire [15:0]  cfg_lambda,
  input  wire [15:0]  cfg_eps,
  input  wire [15:0]  cfg_delta,
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         test_mode,
  output reg          sts_hop_done,
  output reg          sts_degenerate,
  output reg  [7:0]   sts_gs_gap,
  input  wire [7:0]   scan_in,
  output wire [7:0]   scan_out,
  output reg          est_valid,
  output reg  [191:0] est_data,
  output reg          est_last,
  output reg  [2:0]   est_user,
  output reg  [1:0]   est_index,
  input  wire         est_credit
);

  // processing time from hop_end to the record, in clk cycles
  int process_cycles = 150;
  // percentage of cycles in which a beat may leave when credit allows
  int send_percent = 80;

  // checks start with the first reset, before it the ports carry start-up state
  bit was_reset = 1'b0;
  int error_count = 0;
  int hops_committed = 0;
  int hops_discarded = 0;
  int records_sent = 0;
  int max_credits_seen = 0;

  assign scan_out = 8'd0;

  // ping-pong halves
  logic [95:0] half_beats [2][128];
  logic        half_busy [2];
  logic [15:0] half_lambda [2];
  logic [15:0] half_eps [2];
  logic [15:0] half_delta [2];
  logic [2:0]  half_user [2];
  logic [1:0]  half_index [2];

  logic        hop_open;
  int          write_half;
  int          write_beat;

  // committed hops, oldest first
  int          queue_half [$];
  logic        queue_restart [$];

  // record being processed or sent
  logic [95:0] record_beats [128];
  logic [15:0] record_lambda;
  logic [15:0] record_eps;
  logic [15:0] record_delta;
  logic [2:0]  record_user;
  logic [1:0]  record_index;
  logic        record_restart;
  int          state;
  int          timer;
  int          send_beat;
  int          credits;
  int          release_pending;
  int          degenerate_left;
  int          pause;

  localparam int IDLE = 0;
  localparam int PROCESS = 1;
  localparam int SEND = 2;
  localparam int STATUS = 3;

  task automatic fault(input string what);
    if (was_reset) begin
      error_count++;
      $display("ERROR %m: %s at %0t", what, $time);
    end
  endtask

  always @(posedge clk) begin
    hop_release <= 1'b0;
    sts_hop_done <= 1'b0;
    sts_degenerate <= 1'b0;
    est_valid <= 1'b0;
    if (!rst_n) begin
      was_reset = 1'b1;
      half_busy[0] = 1'b0;
      half_busy[1] = 1'b0;
      hop_open = 1'b0;
      queue_half.delete();
      queue_restart.delete();
      state = IDLE;
      credits = 4;
      release_pending = 0;
      pause = 0;
    end else begin
      // hop input
      if (hop_valid && hop_end) begin
        fault("hop_end with hop_valid");
      end
      if (hop_valid && hop_first) begin
        if (hop_open) begin
          fault("first beat inside a hop");
        end
        if (!half_busy[0]) begin
          write_half = 0;
        end else if (!half_busy[1]) begin
          write_half = 1;
        end else begin
          fault("first beat with no free half");
          write_half = 0;
        end
        half_busy[write_half] = 1'b1;
        half_lambda[write_half] = cfg_lambda;
        half_eps[write_half] = cfg_eps;
        half_delta[write_half] = cfg_delta;
        half_user[write_half] = hop_user;
        half_index[write_half] = hop_index;
        half_beats[write_half][0] = hop_data;
        write_beat = 1;
        hop_open = 1'b1;
      end else if (hop_valid) begin
        if (!hop_open) begin
          fault("beat outside a hop");
        end else if (write_beat >= 128) begin
          fault("hop longer than 128 beats");
        end else begin
          half_beats[write_half][write_beat] = hop_data;
          write_beat++;
        end
      end
      if (hop_end) begin
        if (!hop_open) begin
          fault("hop_end outside a hop");
        end else if (hop_good) begin
          if (write_beat != 128) begin
            fault($sformatf("good hop of %0d beats", write_beat));
          end
          queue_half.push_back(write_half);
          queue_restart.push_back(hop_restart);
          hops_committed++;
        end else begin
          half_busy[write_half] = 1'b0;
          release_pending++;
          hops_discarded++;
        end
        hop_open = 1'b0;
      end

      // est credits
      if (est_credit) begin
        credits++;
        if (credits > 4) begin
          fault("est credit above 4");
        end
      end

      // hop processing and record
      case (state)
        IDLE: begin
          if (queue_half.size() != 0) begin
            state = PROCESS;
            timer = process_cycles;
          end
        end
        PROCESS: begin
          timer--;
          if (timer == 0) begin
            automatic int h = queue_half.pop_front();
            record_restart = queue_restart.pop_front();
            record_beats = half_beats[h];
            record_lambda = half_lambda[h];
            record_eps = half_eps[h];
            record_delta = half_delta[h];
            record_user = half_user[h];
            record_index = half_index[h];
            half_busy[h] = 1'b0;
            release_pending++;
            send_beat = 0;
            state = SEND;
          end
        end
        SEND: begin
          if (credits > 0 && $urandom_range(99) < send_percent) begin
            est_valid <= 1'b1;
            est_data <= {record_beats[send_beat / 2], 8'(send_beat), record_lambda, record_eps, record_delta, record_restart, record_user, record_index, 34'd0};
            est_last <= (send_beat == 255);
            est_user <= record_user;
            est_index <= record_index;
            credits--;
            send_beat++;
            if (send_beat == 256) begin
              records_sent++;
              degenerate_left = record_beats[0][9:8];
              timer = 0;
              state = STATUS;
            end
          end
        end
        default: begin
          timer++;
          if (degenerate_left > 0 && timer % 2 == 0) begin
            sts_degenerate <= 1'b1;
            degenerate_left--;
          end else if (degenerate_left == 0 && timer > 8) begin
            sts_hop_done <= 1'b1;
            sts_gs_gap <= record_beats[0][7:0];
            state = IDLE;
          end
        end
      endcase

      // one release pulse per cycle
      if (release_pending > 0) begin
        hop_release <= 1'b1;
        release_pending--;
      end
    end
  end

endmodule

// Streams a finished record out of the estimates memory, one row per beat.
// A read is issued only while a beat of credit is left, and the credit is
// spent at the read, so the beats in flight never exceed the spine's FIFO.
// Reads take the memory port ahead of the covariance phase. The record
// counts as read out once its last row has been addressed, which is when the
// sequencer may let the next stitch overwrite the memory.
module csir_egress_reader #(
  parameter EST_CREDITS = 16
) (
  input  wire         clk,
  input  wire         rst_n,

  input  wire         start,
  input  wire [2:0]   start_user,
  input  wire [1:0]   start_index,
  output wire         busy,

  // estimates memory, read data three cycles after the request
  output wire         mem_rd_en,
  output wire [7:0]   mem_rd_addr,
  input  wire [191:0] mem_rd_data,

  output wire         beat_valid,
  output wire [191:0] beat_data,
  output wire         beat_last,
  output wire [2:0]   beat_user,
  output wire [1:0]   beat_index,
  input  wire         credit_return
);

  reg       reading;
  reg [7:0] row;
  reg [4:0] credits;
  reg [2:0] record_user;
  reg [1:0] record_index;

  wire issue = reading && (credits != 5'd0);

  always @(posedge clk) begin
    if (!rst_n) begin
      reading <= 1'b0;
      row <= 8'd0;
    end else if (start) begin
      reading <= 1'b1;
      row <= 8'd0;
    end else if (issue) begin
      row <= row + 8'd1;
      if (row == 8'd255) begin
        reading <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (start) begin
      record_user <= start_user;
      record_index <= start_index;
    end
  end

  // credits
  always @(posedge clk) begin
    if (!rst_n) begin
      credits <= EST_CREDITS[4:0];
    end else if (issue && !credit_return) begin
      credits <= credits - 5'd1;
    end else if (credit_return && !issue) begin
      credits <= credits + 5'd1;
    end
  end

  assign busy = reading;
  assign mem_rd_en = issue;
  assign mem_rd_addr = row;

  // beats follow their reads by the memory latency
  reg [2:0] flight_valid;
  reg [2:0] flight_last;

  always @(posedge clk) begin
    if (!rst_n) begin
      flight_valid <= 3'd0;
      flight_last <= 3'd0;
    end else begin
      flight_valid <= {flight_valid[1:0], issue};
      flight_last <= {flight_last[1:0], issue && (row == 8'd255)};
    end
  end

  assign beat_valid = flight_valid[2];
  assign beat_last = flight_last[2];
  assign beat_data = mem_rd_data;
  assign beat_user = record_user;
  assign beat_index = record_index;

endmodule

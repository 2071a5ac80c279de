// Register FIFO; the owner keeps it from overflow by credits. Each entry has
// its own clock gate, opened by a push to that entry, so the storage needs no
// load enable.
module csir_fifo #(
  parameter WIDTH = 8,
  parameter DEPTH = 16,
  parameter ADDR  = 4
) (
  input  wire             clk,
  input  wire             rst_n,
  input  wire             scan_en,
  input  wire             push,
  input  wire [WIDTH-1:0] push_data,
  input  wire             pop,
  output wire             head_valid,
  output wire [WIDTH-1:0] head_data
);

  reg  [ADDR-1:0]        write_ptr;
  reg  [ADDR-1:0]        read_ptr;
  reg  [ADDR:0]          fill;
  wire [WIDTH*DEPTH-1:0] entries;

  // storage
  genvar i;

  generate
    for (i = 0; i < DEPTH; i = i + 1) begin : g_entry
      wire            entry_clk;
      reg [WIDTH-1:0] entry_q;

      csir_clock_gate u_gate (
        .CLK  (clk),
        .ENA  (push && (write_ptr == i)),
        .SE   (scan_en),
        .GCLK (entry_clk)
      );

      always @(posedge entry_clk) begin
        entry_q <= push_data;
      end

      assign entries[WIDTH*i +: WIDTH] = entry_q;
    end
  endgenerate

  // pointers and fill level
  always @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= {ADDR{1'b0}};
      read_ptr <= {ADDR{1'b0}};
      fill <= {(ADDR+1){1'b0}};
    end else begin
      if (push) begin
        write_ptr <= write_ptr + 1'b1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 1'b1;
      end
      if (push && !pop) begin
        fill <= fill + 1'b1;
      end else if (pop && !push) begin
        fill <= fill - 1'b1;
      end
    end
  end

  assign head_valid = (fill != {(ADDR+1){1'b0}});
  assign head_data = entries[WIDTH*read_ptr +: WIDTH];

endmodule

// Per-user tracking state of the slice's eight local users
module csir_user_state (
  input  wire        clk,
  input  wire        rst_n,
  input  wire [2:0]  rd_user,
  output wire        rd_valid,
  output wire [3:0]  rd_exp,
  output wire [15:0] rd_max_diag,
  input  wire        clear_en,
  input  wire [2:0]  clear_user,
  input  wire        wr_en,
  input  wire [2:0]  wr_user,
  input  wire [3:0]  wr_exp,
  input  wire [15:0] wr_max_diag
);

  reg [7:0]   valid;
  reg [31:0]  exponent;
  reg [127:0] max_diag;

  integer field;

  // a hop's final write sets valid, a restart or reset clears it
  always @(posedge clk) begin
    if (!rst_n) begin
      valid <= 8'd0;
    end else begin
      if (clear_en) begin
        valid[clear_user] <= 1'b0;
      end
      if (wr_en) begin
        valid[wr_user] <= 1'b1;
      end
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      exponent <= 32'd0;
      max_diag <= 128'd0;
    end else begin
      for (field = 0; field < 8; field = field + 1) begin
        if (wr_en && (wr_user == field[2:0])) begin
          exponent[4*field +: 4] <= wr_exp;
          max_diag[16*field +: 16] <= wr_max_diag;
        end
      end
    end
  end

  assign rd_valid = valid[rd_user];
  assign rd_exp = exponent[4*rd_user +: 4];
  assign rd_max_diag = max_diag[16*rd_user +: 16];

endmodule

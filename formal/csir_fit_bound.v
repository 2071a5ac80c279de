// Fit engine's slot indexes at the lanes, held below 28 where a slot is read
module csir_fit_bound (
  input  wire [2:0] op1_kind,
  input  wire       op1_valid,
  input  wire       op1_scale,
  input  wire [2:0] op1_row,
  input  wire [2:0] op1_col,
  input  wire [4:0] op1_aslot,
  input  wire [4:0] op1_bslot,
  output wire [4:0] op1_aslot_bound,
  output wire [4:0] op1_bslot_bound
);

  // A chain start on the diagonal comes with slot 28 and reads neither slot.
  wire kind_1_low;
  wire chain_kind;
  wire same_0;
  wire same_1;
  wire same_2;
  wire a_read;
  INVx1_ASAP7_75t_R u_kind_1_low (.A(op1_kind[1]), .Y(kind_1_low));
  NOR3xp33_ASAP7_75t_R u_chain_kind (.A(op1_kind[2]), .B(kind_1_low), .C(op1_kind[0]), .Y(chain_kind));
  XNOR2xp5_ASAP7_75t_R u_same_0 (.A(op1_row[0]), .B(op1_col[0]), .Y(same_0));
  XNOR2xp5_ASAP7_75t_R u_same_1 (.A(op1_row[1]), .B(op1_col[1]), .Y(same_1));
  XNOR2xp5_ASAP7_75t_R u_same_2 (.A(op1_row[2]), .B(op1_col[2]), .Y(same_2));
  NAND5xp2_ASAP7_75t_R u_a_read (.A(chain_kind), .B(op1_scale), .C(same_0), .D(same_1), .E(same_2), .Y(a_read));

  // a slot: 28 to 31 lose bit 2 unless op1 is empty or starts a diagonal chain
  wire a_keep;
  NAND4xp25_ASAP7_75t_R u_a_keep (.A(op1_valid), .B(a_read), .C(op1_aslot[4]), .D(op1_aslot[3]), .Y(a_keep));
  AND2x2_ASAP7_75t_R u_a_bit_2 (.A(op1_aslot[2]), .B(a_keep), .Y(op1_aslot_bound[2]));
  assign op1_aslot_bound[4:3] = op1_aslot[4:3];
  assign op1_aslot_bound[1:0] = op1_aslot[1:0];

  // b slot: likewise unless op1 is empty or scaled
  wire b_read;
  wire b_keep;
  INVx1_ASAP7_75t_R u_b_read (.A(op1_scale), .Y(b_read));
  NAND4xp25_ASAP7_75t_R u_b_keep (.A(op1_valid), .B(b_read), .C(op1_bslot[4]), .D(op1_bslot[3]), .Y(b_keep));
  AND2x2_ASAP7_75t_R u_b_bit_2 (.A(op1_bslot[2]), .B(b_keep), .Y(op1_bslot_bound[2]));
  assign op1_bslot_bound[4:3] = op1_bslot[4:3];
  assign op1_bslot_bound[1:0] = op1_bslot[1:0];

endmodule

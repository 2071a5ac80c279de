// Fit engine's slot indexes at the lanes, held below 28 where a slot is read
module csir_fit_bound (
  input  wire [9:0]  op1_a,
  input  wire [12:0] op1_b,
  input  wire        op1_valid,
  input  wire [2:0]  op1_row,
  input  wire [2:0]  op1_col,
  input  wire        jmode,
  input  wire [4:0]  op1_aslot,
  input  wire [4:0]  op1_bslot,
  output wire [4:0]  op1_aslot_bound,
  output wire [4:0]  op1_bslot_bound
);

  // The a slot is read by a slot operand (op1_a bit 4, A_SLOT) and by a
  // chain start (op1_b bit 2, B_START) off the diagonal or in the junction's
  // factor (jmode); any other chain start on the diagonal takes the pivot.
  // The junction's sums read the slots at their own index, not at op1_aslot.
  wire same_0;
  wire same_1;
  wire same_2;
  wire pivot_start;
  wire start_slot;
  wire start_read;
  wire a_read;
  XNOR2xp5_ASAP7_75t_R u_same_0 (.A(op1_row[0]), .B(op1_col[0]), .Y(same_0));
  XNOR2xp5_ASAP7_75t_R u_same_1 (.A(op1_row[1]), .B(op1_col[1]), .Y(same_1));
  XNOR2xp5_ASAP7_75t_R u_same_2 (.A(op1_row[2]), .B(op1_col[2]), .Y(same_2));
  NAND3xp33_ASAP7_75t_R u_pivot_start (.A(same_0), .B(same_1), .C(same_2), .Y(pivot_start));
  OR2x2_ASAP7_75t_R u_start_slot (.A(pivot_start), .B(jmode), .Y(start_slot));
  AND2x2_ASAP7_75t_R u_start_read (.A(op1_b[2]), .B(start_slot), .Y(start_read));
  OR2x2_ASAP7_75t_R u_a_read (.A(op1_a[4]), .B(start_read), .Y(a_read));

  // a slot: 28 to 31 lose bit 2 unless op1 is empty or reads no a slot
  wire a_keep;
  NAND4xp25_ASAP7_75t_R u_a_keep (.A(op1_valid), .B(a_read), .C(op1_aslot[4]), .D(op1_aslot[3]), .Y(a_keep));
  AND2x2_ASAP7_75t_R u_a_bit_2 (.A(op1_aslot[2]), .B(a_keep), .Y(op1_aslot_bound[2]));
  assign op1_aslot_bound[4:3] = op1_aslot[4:3];
  assign op1_aslot_bound[1:0] = op1_aslot[1:0];

  // b slot: likewise where a slot operand is read, negated (op1_b bit 3,
  // B_SLOT) or as it is (op1_b bit 11, B_SLOT_POSITIVE)
  wire b_read;
  wire b_keep;
  OR2x2_ASAP7_75t_R u_b_read (.A(op1_b[3]), .B(op1_b[11]), .Y(b_read));
  NAND4xp25_ASAP7_75t_R u_b_keep (.A(op1_valid), .B(b_read), .C(op1_bslot[4]), .D(op1_bslot[3]), .Y(b_keep));
  AND2x2_ASAP7_75t_R u_b_bit_2 (.A(op1_bslot[2]), .B(b_keep), .Y(op1_bslot_bound[2]));
  assign op1_bslot_bound[4:3] = op1_bslot[4:3];
  assign op1_bslot_bound[1:0] = op1_bslot[1:0];

endmodule

// Gram-Schmidt slot numbers read by index, held below 6
module csir_gram_schmidt_bound (
  input  wire [2:0] issue_select,
  input  wire [2:0] tag_slot_7,
  output wire [2:0] issue_select_bound,
  output wire [2:0] tag_slot_7_bound
);

  // 6 and 7 lose bit 1
  wire select_low;
  wire tag_low;
  INVx1_ASAP7_75t_R u_select_low (.A(issue_select[2]), .Y(select_low));
  AND2x2_ASAP7_75t_R u_select_bit_1 (.A(issue_select[1]), .B(select_low), .Y(issue_select_bound[1]));
  assign issue_select_bound[2] = issue_select[2];
  assign issue_select_bound[0] = issue_select[0];

  INVx1_ASAP7_75t_R u_tag_low (.A(tag_slot_7[2]), .Y(tag_low));
  AND2x2_ASAP7_75t_R u_tag_bit_1 (.A(tag_slot_7[1]), .B(tag_low), .Y(tag_slot_7_bound[1]));
  assign tag_slot_7_bound[2] = tag_slot_7[2];
  assign tag_slot_7_bound[0] = tag_slot_7[0];

endmodule

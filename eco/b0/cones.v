// Revision b0 of the bank as hand-mapped cones on the routed a0 netlist.
// Each module holds the new logic of one a0 instance (wqu_bank_cursor is
// u_cursor, wqu_bank_result is u_result). A port names the a0 register whose
// output it reads or whose input it drives, and flow/eco_b0_cones.py ties it
// to the routed database by that name.

module wqu_bank_cursor_b0_cones (
  input          g2_bypass_q_n,
  input          g2_a_big_q_n,
  input  [1:0]   g2_kind_q_n,
  input  [15:1]  g2_exceeds_q,
  input  [119:0] g2_sums_q_n,
  input  [7:0]   g2_a_q_n,
  input  [3:0]   g2_slots_q_n,
  input  [23:0]  g2_count_q_n,
  input  [3:0]   g3_slots_d,
  output [3:0]   g3_grant_net,
  output [3:0]   g3_grant_d,
  output [119:0] g2_sums_q_to_step,
  output [119:0] g2_sums_q_n_to_step,
  output [119:0] g3_sums_d,
  output [23:0]  g3_count_d,
  output [3:0]   g3_partial_d
);

  wire        avail_small;
  wire  [3:0] fits;
  wire  [3:0] cut;
  wire  [7:0] taken_1;
  wire  [7:0] taken_3;
  wire  [7:0] taken_7;
  wire  [7:0] taken_15;
  wire  [5:0] taken_3_n;
  wire  [7:0] taken_7_n;
  wire  [7:0] taken_15_n;
  wire  [4:0] taken_1_n;
  wire  [5:0] granted_1;
  wire  [5:1] borrow_1;
  wire  [4:2] borrow_1_n;
  wire        granted_1_low_n;
  wire        granted_1_high_n;
  wire        differ_1;
  wire  [5:0] granted_2;
  wire  [5:1] borrow_2;
  wire  [4:2] borrow_2_n;
  wire        granted_2_low_n;
  wire        granted_2_high_n;
  wire        differ_2;
  wire  [5:0] granted_3;
  wire  [5:1] borrow_3;
  wire  [4:2] borrow_3_n;
  wire        granted_3_low_n;
  wire        granted_3_high_n;
  wire        differ_3;
  wire  [3:0] none_low;
  wire  [3:0] none_high;
  wire  [3:0] partial;

  // Grant: every claim of the group
  INVx2_ASAP7_75t_L grant_0 (.A(g2_slots_q_n[0]), .Y(g3_grant_net[0]));
  INVx1_ASAP7_75t_L grant_1 (.A(g2_slots_q_n[1]), .Y(g3_grant_net[1]));
  INVx3_ASAP7_75t_L grant_2 (.A(g2_slots_q_n[2]), .Y(g3_grant_net[2]));
  INVx3_ASAP7_75t_L grant_3 (.A(g2_slots_q_n[3]), .Y(g3_grant_net[3]));

  // The grant register takes the net of g3_slots, which already carries the
  // hold buffers that this short path needs.
  assign g3_grant_d = g3_slots_d;

  // Prefix fits
  AND4x1_ASAP7_75t_L avail_small_gate (.A(g2_bypass_q_n), .B(g2_a_big_q_n), .C(g2_kind_q_n[0]), .D(g2_kind_q_n[1]), .Y(avail_small));
  NAND2x1_ASAP7_75t_L fits_0 (.A(avail_small), .B(g2_exceeds_q[1]), .Y(fits[0]));
  AND2x2_ASAP7_75t_L cut_0 (.A(avail_small), .B(g2_exceeds_q[1]), .Y(cut[0]));
  NAND2x1_ASAP7_75t_L fits_1 (.A(avail_small), .B(g2_exceeds_q[3]), .Y(fits[1]));
  AND2x2_ASAP7_75t_L cut_1 (.A(avail_small), .B(g2_exceeds_q[3]), .Y(cut[1]));
  NAND2x1_ASAP7_75t_L fits_2 (.A(avail_small), .B(g2_exceeds_q[7]), .Y(fits[2]));
  AND2x2_ASAP7_75t_L cut_2 (.A(avail_small), .B(g2_exceeds_q[7]), .Y(cut[2]));
  NAND2x1_ASAP7_75t_L fits_3 (.A(avail_small), .B(g2_exceeds_q[15]), .Y(fits[3]));
  AND2x2_ASAP7_75t_L cut_3 (.A(avail_small), .B(g2_exceeds_q[15]), .Y(cut[3]));

  // Prefix sums cut at A
  AOI22x1_ASAP7_75t_L taken_1_bit_0 (.A1(fits[0]), .A2(g2_sums_q_n[0]), .B1(cut[0]), .B2(g2_a_q_n[0]), .Y(taken_1[0]));
  AOI22x1_ASAP7_75t_L taken_1_bit_1 (.A1(fits[0]), .A2(g2_sums_q_n[1]), .B1(cut[0]), .B2(g2_a_q_n[1]), .Y(taken_1[1]));
  AOI22x1_ASAP7_75t_L taken_1_bit_2 (.A1(fits[0]), .A2(g2_sums_q_n[2]), .B1(cut[0]), .B2(g2_a_q_n[2]), .Y(taken_1[2]));
  AOI22x1_ASAP7_75t_L taken_1_bit_3 (.A1(fits[0]), .A2(g2_sums_q_n[3]), .B1(cut[0]), .B2(g2_a_q_n[3]), .Y(taken_1[3]));
  AOI22x1_ASAP7_75t_L taken_1_bit_4 (.A1(fits[0]), .A2(g2_sums_q_n[4]), .B1(cut[0]), .B2(g2_a_q_n[4]), .Y(taken_1[4]));
  AOI22x1_ASAP7_75t_L taken_1_bit_5 (.A1(fits[0]), .A2(g2_sums_q_n[5]), .B1(cut[0]), .B2(g2_a_q_n[5]), .Y(taken_1[5]));
  AOI22x1_ASAP7_75t_L taken_1_bit_6 (.A1(fits[0]), .A2(g2_sums_q_n[6]), .B1(cut[0]), .B2(g2_a_q_n[6]), .Y(taken_1[6]));
  AOI22x1_ASAP7_75t_L taken_1_bit_7 (.A1(fits[0]), .A2(g2_sums_q_n[7]), .B1(cut[0]), .B2(g2_a_q_n[7]), .Y(taken_1[7]));
  AOI22x1_ASAP7_75t_L taken_3_bit_0 (.A1(fits[1]), .A2(g2_sums_q_n[16]), .B1(cut[1]), .B2(g2_a_q_n[0]), .Y(taken_3[0]));
  AOI22x1_ASAP7_75t_L taken_3_bit_1 (.A1(fits[1]), .A2(g2_sums_q_n[17]), .B1(cut[1]), .B2(g2_a_q_n[1]), .Y(taken_3[1]));
  AOI22x1_ASAP7_75t_L taken_3_bit_2 (.A1(fits[1]), .A2(g2_sums_q_n[18]), .B1(cut[1]), .B2(g2_a_q_n[2]), .Y(taken_3[2]));
  AOI22x1_ASAP7_75t_L taken_3_bit_3 (.A1(fits[1]), .A2(g2_sums_q_n[19]), .B1(cut[1]), .B2(g2_a_q_n[3]), .Y(taken_3[3]));
  AOI22x1_ASAP7_75t_L taken_3_bit_4 (.A1(fits[1]), .A2(g2_sums_q_n[20]), .B1(cut[1]), .B2(g2_a_q_n[4]), .Y(taken_3[4]));
  AOI22x1_ASAP7_75t_L taken_3_bit_5 (.A1(fits[1]), .A2(g2_sums_q_n[21]), .B1(cut[1]), .B2(g2_a_q_n[5]), .Y(taken_3[5]));
  AOI22x1_ASAP7_75t_L taken_3_bit_6 (.A1(fits[1]), .A2(g2_sums_q_n[22]), .B1(cut[1]), .B2(g2_a_q_n[6]), .Y(taken_3[6]));
  AOI22x1_ASAP7_75t_L taken_3_bit_7 (.A1(fits[1]), .A2(g2_sums_q_n[23]), .B1(cut[1]), .B2(g2_a_q_n[7]), .Y(taken_3[7]));
  AOI22x1_ASAP7_75t_L taken_7_bit_0 (.A1(fits[2]), .A2(g2_sums_q_n[48]), .B1(cut[2]), .B2(g2_a_q_n[0]), .Y(taken_7[0]));
  AOI22x1_ASAP7_75t_L taken_7_bit_1 (.A1(fits[2]), .A2(g2_sums_q_n[49]), .B1(cut[2]), .B2(g2_a_q_n[1]), .Y(taken_7[1]));
  AOI22x1_ASAP7_75t_L taken_7_bit_2 (.A1(fits[2]), .A2(g2_sums_q_n[50]), .B1(cut[2]), .B2(g2_a_q_n[2]), .Y(taken_7[2]));
  AOI22x1_ASAP7_75t_L taken_7_bit_3 (.A1(fits[2]), .A2(g2_sums_q_n[51]), .B1(cut[2]), .B2(g2_a_q_n[3]), .Y(taken_7[3]));
  AOI22x1_ASAP7_75t_L taken_7_bit_4 (.A1(fits[2]), .A2(g2_sums_q_n[52]), .B1(cut[2]), .B2(g2_a_q_n[4]), .Y(taken_7[4]));
  AOI22x1_ASAP7_75t_L taken_7_bit_5 (.A1(fits[2]), .A2(g2_sums_q_n[53]), .B1(cut[2]), .B2(g2_a_q_n[5]), .Y(taken_7[5]));
  AOI22x1_ASAP7_75t_L taken_7_bit_6 (.A1(fits[2]), .A2(g2_sums_q_n[54]), .B1(cut[2]), .B2(g2_a_q_n[6]), .Y(taken_7[6]));
  AOI22x1_ASAP7_75t_L taken_7_bit_7 (.A1(fits[2]), .A2(g2_sums_q_n[55]), .B1(cut[2]), .B2(g2_a_q_n[7]), .Y(taken_7[7]));
  AOI22x1_ASAP7_75t_L taken_15_bit_0 (.A1(fits[3]), .A2(g2_sums_q_n[112]), .B1(cut[3]), .B2(g2_a_q_n[0]), .Y(taken_15[0]));
  AOI22x1_ASAP7_75t_L taken_15_bit_1 (.A1(fits[3]), .A2(g2_sums_q_n[113]), .B1(cut[3]), .B2(g2_a_q_n[1]), .Y(taken_15[1]));
  AOI22x1_ASAP7_75t_L taken_15_bit_2 (.A1(fits[3]), .A2(g2_sums_q_n[114]), .B1(cut[3]), .B2(g2_a_q_n[2]), .Y(taken_15[2]));
  AOI22x1_ASAP7_75t_L taken_15_bit_3 (.A1(fits[3]), .A2(g2_sums_q_n[115]), .B1(cut[3]), .B2(g2_a_q_n[3]), .Y(taken_15[3]));
  AOI22x1_ASAP7_75t_L taken_15_bit_4 (.A1(fits[3]), .A2(g2_sums_q_n[116]), .B1(cut[3]), .B2(g2_a_q_n[4]), .Y(taken_15[4]));
  AOI22x1_ASAP7_75t_L taken_15_bit_5 (.A1(fits[3]), .A2(g2_sums_q_n[117]), .B1(cut[3]), .B2(g2_a_q_n[5]), .Y(taken_15[5]));
  AOI22x1_ASAP7_75t_L taken_15_bit_6 (.A1(fits[3]), .A2(g2_sums_q_n[118]), .B1(cut[3]), .B2(g2_a_q_n[6]), .Y(taken_15[6]));
  AOI22x1_ASAP7_75t_L taken_15_bit_7 (.A1(fits[3]), .A2(g2_sums_q_n[119]), .B1(cut[3]), .B2(g2_a_q_n[7]), .Y(taken_15[7]));

  // The step select of masks 7 and 15 reads the sums inverted
  AO22x1_ASAP7_75t_L taken_7_n_bit_0 (.A1(fits[2]), .A2(g2_sums_q_n[48]), .B1(cut[2]), .B2(g2_a_q_n[0]), .Y(taken_7_n[0]));
  AO22x1_ASAP7_75t_L taken_7_n_bit_1 (.A1(fits[2]), .A2(g2_sums_q_n[49]), .B1(cut[2]), .B2(g2_a_q_n[1]), .Y(taken_7_n[1]));
  AO22x1_ASAP7_75t_L taken_7_n_bit_2 (.A1(fits[2]), .A2(g2_sums_q_n[50]), .B1(cut[2]), .B2(g2_a_q_n[2]), .Y(taken_7_n[2]));
  AO22x1_ASAP7_75t_L taken_7_n_bit_3 (.A1(fits[2]), .A2(g2_sums_q_n[51]), .B1(cut[2]), .B2(g2_a_q_n[3]), .Y(taken_7_n[3]));
  AO22x1_ASAP7_75t_L taken_7_n_bit_4 (.A1(fits[2]), .A2(g2_sums_q_n[52]), .B1(cut[2]), .B2(g2_a_q_n[4]), .Y(taken_7_n[4]));
  AO22x1_ASAP7_75t_L taken_7_n_bit_5 (.A1(fits[2]), .A2(g2_sums_q_n[53]), .B1(cut[2]), .B2(g2_a_q_n[5]), .Y(taken_7_n[5]));
  AO22x1_ASAP7_75t_L taken_7_n_bit_6 (.A1(fits[2]), .A2(g2_sums_q_n[54]), .B1(cut[2]), .B2(g2_a_q_n[6]), .Y(taken_7_n[6]));
  AO22x1_ASAP7_75t_L taken_7_n_bit_7 (.A1(fits[2]), .A2(g2_sums_q_n[55]), .B1(cut[2]), .B2(g2_a_q_n[7]), .Y(taken_7_n[7]));
  AO22x1_ASAP7_75t_L taken_15_n_bit_0 (.A1(fits[3]), .A2(g2_sums_q_n[112]), .B1(cut[3]), .B2(g2_a_q_n[0]), .Y(taken_15_n[0]));
  AO22x1_ASAP7_75t_L taken_15_n_bit_1 (.A1(fits[3]), .A2(g2_sums_q_n[113]), .B1(cut[3]), .B2(g2_a_q_n[1]), .Y(taken_15_n[1]));
  AO22x1_ASAP7_75t_L taken_15_n_bit_2 (.A1(fits[3]), .A2(g2_sums_q_n[114]), .B1(cut[3]), .B2(g2_a_q_n[2]), .Y(taken_15_n[2]));
  AO22x1_ASAP7_75t_L taken_15_n_bit_3 (.A1(fits[3]), .A2(g2_sums_q_n[115]), .B1(cut[3]), .B2(g2_a_q_n[3]), .Y(taken_15_n[3]));
  AO22x1_ASAP7_75t_L taken_15_n_bit_4 (.A1(fits[3]), .A2(g2_sums_q_n[116]), .B1(cut[3]), .B2(g2_a_q_n[4]), .Y(taken_15_n[4]));
  AO22x1_ASAP7_75t_L taken_15_n_bit_5 (.A1(fits[3]), .A2(g2_sums_q_n[117]), .B1(cut[3]), .B2(g2_a_q_n[5]), .Y(taken_15_n[5]));
  AO22x1_ASAP7_75t_L taken_15_n_bit_6 (.A1(fits[3]), .A2(g2_sums_q_n[118]), .B1(cut[3]), .B2(g2_a_q_n[6]), .Y(taken_15_n[6]));
  AO22x1_ASAP7_75t_L taken_15_n_bit_7 (.A1(fits[3]), .A2(g2_sums_q_n[119]), .B1(cut[3]), .B2(g2_a_q_n[7]), .Y(taken_15_n[7]));

  assign g2_sums_q_to_step[0] = taken_1[0];
  assign g2_sums_q_to_step[1] = taken_1[1];
  assign g2_sums_q_to_step[2] = taken_1[2];
  assign g2_sums_q_to_step[3] = taken_1[3];
  assign g2_sums_q_to_step[4] = taken_1[4];
  assign g2_sums_q_to_step[5] = taken_1[5];
  assign g2_sums_q_to_step[6] = taken_1[6];
  assign g2_sums_q_to_step[7] = taken_1[7];
  assign g3_sums_d[0] = taken_1[0];
  assign g3_sums_d[1] = taken_1[1];
  assign g3_sums_d[2] = taken_1[2];
  assign g3_sums_d[3] = taken_1[3];
  assign g3_sums_d[4] = taken_1[4];
  assign g3_sums_d[5] = taken_1[5];
  assign g3_sums_d[6] = taken_1[6];
  assign g3_sums_d[7] = taken_1[7];
  assign g2_sums_q_to_step[16] = taken_3[0];
  assign g2_sums_q_to_step[17] = taken_3[1];
  assign g2_sums_q_to_step[18] = taken_3[2];
  assign g2_sums_q_to_step[19] = taken_3[3];
  assign g2_sums_q_to_step[20] = taken_3[4];
  assign g2_sums_q_to_step[21] = taken_3[5];
  assign g2_sums_q_to_step[22] = taken_3[6];
  assign g2_sums_q_to_step[23] = taken_3[7];
  assign g3_sums_d[16] = taken_3[0];
  assign g3_sums_d[17] = taken_3[1];
  assign g3_sums_d[18] = taken_3[2];
  assign g3_sums_d[19] = taken_3[3];
  assign g3_sums_d[20] = taken_3[4];
  assign g3_sums_d[21] = taken_3[5];
  assign g3_sums_d[22] = taken_3[6];
  assign g3_sums_d[23] = taken_3[7];
  assign g2_sums_q_n_to_step[48] = taken_7_n[0];
  assign g2_sums_q_n_to_step[49] = taken_7_n[1];
  assign g2_sums_q_n_to_step[50] = taken_7_n[2];
  assign g2_sums_q_n_to_step[51] = taken_7_n[3];
  assign g2_sums_q_n_to_step[52] = taken_7_n[4];
  assign g2_sums_q_n_to_step[53] = taken_7_n[5];
  assign g2_sums_q_n_to_step[54] = taken_7_n[6];
  assign g2_sums_q_n_to_step[55] = taken_7_n[7];
  assign g3_sums_d[48] = taken_7[0];
  assign g3_sums_d[49] = taken_7[1];
  assign g3_sums_d[50] = taken_7[2];
  assign g3_sums_d[51] = taken_7[3];
  assign g3_sums_d[52] = taken_7[4];
  assign g3_sums_d[53] = taken_7[5];
  assign g3_sums_d[54] = taken_7[6];
  assign g3_sums_d[55] = taken_7[7];
  assign g2_sums_q_n_to_step[112] = taken_15_n[0];
  assign g2_sums_q_n_to_step[113] = taken_15_n[1];
  assign g2_sums_q_n_to_step[114] = taken_15_n[2];
  assign g2_sums_q_n_to_step[115] = taken_15_n[3];
  assign g2_sums_q_n_to_step[116] = taken_15_n[4];
  assign g2_sums_q_n_to_step[117] = taken_15_n[5];
  assign g2_sums_q_n_to_step[118] = taken_15_n[6];
  assign g2_sums_q_n_to_step[119] = taken_15_n[7];
  assign g3_sums_d[112] = taken_15[0];
  assign g3_sums_d[113] = taken_15[1];
  assign g3_sums_d[114] = taken_15[2];
  assign g3_sums_d[115] = taken_15[3];
  assign g3_sums_d[116] = taken_15[4];
  assign g3_sums_d[117] = taken_15[5];
  assign g3_sums_d[118] = taken_15[6];
  assign g3_sums_d[119] = taken_15[7];

  // Granted counts
  // Claim k gets taken_hi - taken_lo, with the borrow in alternate polarity so that
  // each full adder takes one inverted operand: bits 1 and 3 find a true borrow,
  // bits 2 and 4 an inverted one and give an inverted difference.
  assign g3_count_d[0] = taken_1[0];
  assign g3_count_d[1] = taken_1[1];
  assign g3_count_d[2] = taken_1[2];
  assign g3_count_d[3] = taken_1[3];
  assign g3_count_d[4] = taken_1[4];
  assign g3_count_d[5] = taken_1[5];

  INVx1_ASAP7_75t_L taken_1_invert_0 (.A(taken_1[0]), .Y(taken_1_n[0]));
  INVx1_ASAP7_75t_L taken_1_invert_2 (.A(taken_1[2]), .Y(taken_1_n[2]));
  INVx1_ASAP7_75t_L taken_1_invert_4 (.A(taken_1[4]), .Y(taken_1_n[4]));
  INVx1_ASAP7_75t_L taken_3_invert_0 (.A(taken_3[0]), .Y(taken_3_n[0]));
  INVx1_ASAP7_75t_L taken_3_invert_1 (.A(taken_3[1]), .Y(taken_3_n[1]));
  INVx1_ASAP7_75t_L taken_3_invert_2 (.A(taken_3[2]), .Y(taken_3_n[2]));
  INVx1_ASAP7_75t_L taken_3_invert_3 (.A(taken_3[3]), .Y(taken_3_n[3]));
  INVx1_ASAP7_75t_L taken_3_invert_4 (.A(taken_3[4]), .Y(taken_3_n[4]));
  INVx1_ASAP7_75t_L taken_3_invert_5 (.A(taken_3[5]), .Y(taken_3_n[5]));

  XOR2x2_ASAP7_75t_L granted_1_bit_0 (.A(taken_3[0]), .B(taken_1[0]), .Y(granted_1[0]));
  NOR2x1_ASAP7_75t_L granted_1_borrow_1 (.A(taken_3[0]), .B(taken_1_n[0]), .Y(borrow_1[1]));
  FAx1_ASAP7_75t_L granted_1_bit_1 (.A(taken_3_n[1]), .B(taken_1[1]), .CI(borrow_1[1]), .SN(granted_1[1]), .CON(borrow_1_n[2]));
  FAx1_ASAP7_75t_L granted_1_bit_2 (.A(taken_3[2]), .B(taken_1_n[2]), .CI(borrow_1_n[2]), .SN(granted_1_low_n), .CON(borrow_1[3]));
  INVx1_ASAP7_75t_L granted_1_invert_2 (.A(granted_1_low_n), .Y(granted_1[2]));
  FAx1_ASAP7_75t_L granted_1_bit_3 (.A(taken_3_n[3]), .B(taken_1[3]), .CI(borrow_1[3]), .SN(granted_1[3]), .CON(borrow_1_n[4]));
  FAx1_ASAP7_75t_L granted_1_bit_4 (.A(taken_3[4]), .B(taken_1_n[4]), .CI(borrow_1_n[4]), .SN(granted_1_high_n), .CON(borrow_1[5]));
  INVx1_ASAP7_75t_L granted_1_invert_4 (.A(granted_1_high_n), .Y(granted_1[4]));
  XOR2x2_ASAP7_75t_L granted_1_differ_5 (.A(taken_3[5]), .B(taken_1[5]), .Y(differ_1));
  XOR2x2_ASAP7_75t_L granted_1_bit_5 (.A(differ_1), .B(borrow_1[5]), .Y(granted_1[5]));
  assign g3_count_d[6] = granted_1[0];
  assign g3_count_d[7] = granted_1[1];
  assign g3_count_d[8] = granted_1[2];
  assign g3_count_d[9] = granted_1[3];
  assign g3_count_d[10] = granted_1[4];
  assign g3_count_d[11] = granted_1[5];

  XOR2x2_ASAP7_75t_L granted_2_bit_0 (.A(taken_7[0]), .B(taken_3[0]), .Y(granted_2[0]));
  NOR2x1_ASAP7_75t_L granted_2_borrow_1 (.A(taken_7[0]), .B(taken_3_n[0]), .Y(borrow_2[1]));
  FAx1_ASAP7_75t_L granted_2_bit_1 (.A(taken_7_n[1]), .B(taken_3[1]), .CI(borrow_2[1]), .SN(granted_2[1]), .CON(borrow_2_n[2]));
  FAx1_ASAP7_75t_L granted_2_bit_2 (.A(taken_7[2]), .B(taken_3_n[2]), .CI(borrow_2_n[2]), .SN(granted_2_low_n), .CON(borrow_2[3]));
  INVx1_ASAP7_75t_L granted_2_invert_2 (.A(granted_2_low_n), .Y(granted_2[2]));
  FAx1_ASAP7_75t_L granted_2_bit_3 (.A(taken_7_n[3]), .B(taken_3[3]), .CI(borrow_2[3]), .SN(granted_2[3]), .CON(borrow_2_n[4]));
  FAx1_ASAP7_75t_L granted_2_bit_4 (.A(taken_7[4]), .B(taken_3_n[4]), .CI(borrow_2_n[4]), .SN(granted_2_high_n), .CON(borrow_2[5]));
  INVx1_ASAP7_75t_L granted_2_invert_4 (.A(granted_2_high_n), .Y(granted_2[4]));
  XOR2x2_ASAP7_75t_L granted_2_differ_5 (.A(taken_7[5]), .B(taken_3[5]), .Y(differ_2));
  XOR2x2_ASAP7_75t_L granted_2_bit_5 (.A(differ_2), .B(borrow_2[5]), .Y(granted_2[5]));
  assign g3_count_d[12] = granted_2[0];
  assign g3_count_d[13] = granted_2[1];
  assign g3_count_d[14] = granted_2[2];
  assign g3_count_d[15] = granted_2[3];
  assign g3_count_d[16] = granted_2[4];
  assign g3_count_d[17] = granted_2[5];

  XOR2x2_ASAP7_75t_L granted_3_bit_0 (.A(taken_15[0]), .B(taken_7[0]), .Y(granted_3[0]));
  NOR2x1_ASAP7_75t_L granted_3_borrow_1 (.A(taken_15[0]), .B(taken_7_n[0]), .Y(borrow_3[1]));
  FAx1_ASAP7_75t_L granted_3_bit_1 (.A(taken_15_n[1]), .B(taken_7[1]), .CI(borrow_3[1]), .SN(granted_3[1]), .CON(borrow_3_n[2]));
  FAx1_ASAP7_75t_L granted_3_bit_2 (.A(taken_15[2]), .B(taken_7_n[2]), .CI(borrow_3_n[2]), .SN(granted_3_low_n), .CON(borrow_3[3]));
  INVx1_ASAP7_75t_L granted_3_invert_2 (.A(granted_3_low_n), .Y(granted_3[2]));
  FAx1_ASAP7_75t_L granted_3_bit_3 (.A(taken_15_n[3]), .B(taken_7[3]), .CI(borrow_3[3]), .SN(granted_3[3]), .CON(borrow_3_n[4]));
  FAx1_ASAP7_75t_L granted_3_bit_4 (.A(taken_15[4]), .B(taken_7_n[4]), .CI(borrow_3_n[4]), .SN(granted_3_high_n), .CON(borrow_3[5]));
  INVx1_ASAP7_75t_L granted_3_invert_4 (.A(granted_3_high_n), .Y(granted_3[4]));
  XOR2x2_ASAP7_75t_L granted_3_differ_5 (.A(taken_15[5]), .B(taken_7[5]), .Y(differ_3));
  XOR2x2_ASAP7_75t_L granted_3_bit_5 (.A(differ_3), .B(borrow_3[5]), .Y(granted_3[5]));
  assign g3_count_d[18] = granted_3[0];
  assign g3_count_d[19] = granted_3[1];
  assign g3_count_d[20] = granted_3[2];
  assign g3_count_d[21] = granted_3[3];
  assign g3_count_d[22] = granted_3[4];
  assign g3_count_d[23] = granted_3[5];

  // Partial: in the group, not fitting, and asking for more than nothing
  AND3x1_ASAP7_75t_L none_low_0 (.A(g2_count_q_n[0]), .B(g2_count_q_n[1]), .C(g2_count_q_n[2]), .Y(none_low[0]));
  AND3x1_ASAP7_75t_L none_high_0 (.A(g2_count_q_n[3]), .B(g2_count_q_n[4]), .C(g2_count_q_n[5]), .Y(none_high[0]));
  AOI211x1_ASAP7_75t_L partial_0 (.A1(none_low[0]), .A2(none_high[0]), .B(g2_slots_q_n[0]), .C(fits[0]), .Y(partial[0]));
  AND3x1_ASAP7_75t_L none_low_1 (.A(g2_count_q_n[6]), .B(g2_count_q_n[7]), .C(g2_count_q_n[8]), .Y(none_low[1]));
  AND3x1_ASAP7_75t_L none_high_1 (.A(g2_count_q_n[9]), .B(g2_count_q_n[10]), .C(g2_count_q_n[11]), .Y(none_high[1]));
  AOI211x1_ASAP7_75t_L partial_1 (.A1(none_low[1]), .A2(none_high[1]), .B(g2_slots_q_n[1]), .C(fits[1]), .Y(partial[1]));
  AND3x1_ASAP7_75t_L none_low_2 (.A(g2_count_q_n[12]), .B(g2_count_q_n[13]), .C(g2_count_q_n[14]), .Y(none_low[2]));
  AND3x1_ASAP7_75t_L none_high_2 (.A(g2_count_q_n[15]), .B(g2_count_q_n[16]), .C(g2_count_q_n[17]), .Y(none_high[2]));
  AOI211x1_ASAP7_75t_L partial_2 (.A1(none_low[2]), .A2(none_high[2]), .B(g2_slots_q_n[2]), .C(fits[2]), .Y(partial[2]));
  AND3x1_ASAP7_75t_L none_low_3 (.A(g2_count_q_n[18]), .B(g2_count_q_n[19]), .C(g2_count_q_n[20]), .Y(none_low[3]));
  AND3x1_ASAP7_75t_L none_high_3 (.A(g2_count_q_n[21]), .B(g2_count_q_n[22]), .C(g2_count_q_n[23]), .Y(none_high[3]));
  AOI211x1_ASAP7_75t_L partial_3 (.A1(none_low[3]), .A2(none_high[3]), .B(g2_slots_q_n[3]), .C(fits[3]), .Y(partial[3]));

  // Hold: g2_count_q and g2_slots_q are clocked through a clock gate, about
  // 45 ps at FF ahead of the free leaf that clocks g3_partial, and two gates
  // between them left claim 1 at -0.4 ps (first layout of run r22). So each
  // flag passes a hold buffer, about 30 ps at FF, against 720 ps of setup slack.
  HB4xp67_ASAP7_75t_L partial_hold_0 (.A(partial[0]), .Y(g3_partial_d[0]));
  HB4xp67_ASAP7_75t_L partial_hold_1 (.A(partial[1]), .Y(g3_partial_d[1]));
  HB4xp67_ASAP7_75t_L partial_hold_2 (.A(partial[2]), .Y(g3_partial_d[2]));
  HB4xp67_ASAP7_75t_L partial_hold_3 (.A(partial[3]), .Y(g3_partial_d[3]));

endmodule

module wqu_bank_result_b0_cones (
  input  [3:0] g3_grant,
  input  [3:0] g3_partial_n,
  output [3:0] g3_grant_to_status,
  output [3:0] g3_grant_n_to_status,
  output [3:0] g3_grant_n_to_refusals
);

  wire  [3:0] kept;
  wire  [3:0] kept_n;

  // A partial claim answers and counts as a refused one
  NAND2x1_ASAP7_75t_L kept_n_0 (.A(g3_grant[0]), .B(g3_partial_n[0]), .Y(kept_n[0]));
  assign g3_grant_n_to_status[0] = kept_n[0];
  assign g3_grant_n_to_refusals[0] = kept_n[0];
  AND2x2_ASAP7_75t_L kept_1 (.A(g3_grant[1]), .B(g3_partial_n[1]), .Y(kept[1]));
  NAND2x1_ASAP7_75t_L kept_n_1 (.A(g3_grant[1]), .B(g3_partial_n[1]), .Y(kept_n[1]));
  assign g3_grant_to_status[1] = kept[1];
  assign g3_grant_n_to_refusals[1] = kept_n[1];
  AND2x2_ASAP7_75t_L kept_2 (.A(g3_grant[2]), .B(g3_partial_n[2]), .Y(kept[2]));
  NAND2x1_ASAP7_75t_L kept_n_2 (.A(g3_grant[2]), .B(g3_partial_n[2]), .Y(kept_n[2]));
  assign g3_grant_to_status[2] = kept[2];
  assign g3_grant_n_to_refusals[2] = kept_n[2];
  AND2x2_ASAP7_75t_L kept_3 (.A(g3_grant[3]), .B(g3_partial_n[3]), .Y(kept[3]));
  NAND2x1_ASAP7_75t_L kept_n_3 (.A(g3_grant[3]), .B(g3_partial_n[3]), .Y(kept_n[3]));
  assign g3_grant_to_status[3] = kept[3];
  assign g3_grant_n_to_refusals[3] = kept_n[3];

endmodule

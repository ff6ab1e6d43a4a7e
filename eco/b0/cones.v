// Revision b0 of the bank as hand-mapped cones on the routed a0 netlist
// (wqu_bank_cursor stands for u_cursor, wqu_bank_result for u_result)

module wqu_bank_cursor_b0_cones (
  input  [1:0]   g2_kind_q_n,
  input  [15:1]  exceeds_net,
  input  [7:0]   g3_a_d,
  input  [119:0] g2_sums_q,
  input  [119:0] g2_sums_q_n,
  input  [3:0]   g2_slots_q_n,
  input  [3:0]   g3_slots_d,
  output [3:0]   g3_grant_net,
  output [3:0]   g3_grant_d,
  output [119:0] g2_sums_q_to_step,
  output [119:0] g2_sums_q_n_to_step,
  output [119:0] g3_sums_d,
  output [11:0]  g3_count_d,
  output [3:0]   g3_partial_d
);

  wire        claims;
  wire  [3:0] fits;
  wire  [3:0] cut;
  wire  [5:0] taken_1;
  wire  [5:0] taken_1_n;
  wire  [6:0] taken_3;
  wire  [4:1] taken_3_n;
  wire  [7:0] taken_7;
  wire  [6:0] taken_7_n;
  wire  [7:0] taken_15;
  wire  [7:0] taken_15_n;
  wire  [5:0] granted_1;
  wire  [5:0] granted_2;
  wire  [5:0] granted_3;
  wire  [4:2] granted_1_n;
  wire  [3:1] granted_2_n;
  wire  [4:2] granted_3_n;
  wire  [5:1] borrow_1;
  wire  [4:2] borrow_1_n;
  wire  [4:2] borrow_2;
  wire  [5:1] borrow_2_n;
  wire  [5:1] borrow_3;
  wire  [4:2] borrow_3_n;
  wire        differ_1;
  wire        differ_2;
  wire        differ_3;
  wire  [3:0] none_low;
  wire  [3:0] none_high;

  // Grant: every claim of the group
  INVx2_ASAP7_75t_L grant_0 (.A(g2_slots_q_n[0]), .Y(g3_grant_net[0]));
  INVx1_ASAP7_75t_L grant_1 (.A(g2_slots_q_n[1]), .Y(g3_grant_net[1]));
  INVx3_ASAP7_75t_L grant_2 (.A(g2_slots_q_n[2]), .Y(g3_grant_net[2]));
  INVx3_ASAP7_75t_L grant_3 (.A(g2_slots_q_n[3]), .Y(g3_grant_net[3]));

  // The grant register takes the net of g3_slots, which already carries the
  // hold buffers that this short path needs.
  assign g3_grant_d = g3_slots_d;

  // Prefix fits
  AND2x2_ASAP7_75t_L claims_gate (.A(g2_kind_q_n[0]), .B(g2_kind_q_n[1]), .Y(claims));
  NAND2x1_ASAP7_75t_L fits_0 (.A(claims), .B(exceeds_net[1]), .Y(fits[0]));
  AND2x2_ASAP7_75t_L cut_0 (.A(claims), .B(exceeds_net[1]), .Y(cut[0]));
  NAND2x1_ASAP7_75t_L fits_1 (.A(claims), .B(exceeds_net[3]), .Y(fits[1]));
  AND2x2_ASAP7_75t_L cut_1 (.A(claims), .B(exceeds_net[3]), .Y(cut[1]));
  NAND2x1_ASAP7_75t_L fits_2 (.A(claims), .B(exceeds_net[7]), .Y(fits[2]));
  AND2x2_ASAP7_75t_L cut_2 (.A(claims), .B(exceeds_net[7]), .Y(cut[2]));
  NAND2x1_ASAP7_75t_L fits_3 (.A(claims), .B(exceeds_net[15]), .Y(fits[3]));
  AND2x2_ASAP7_75t_L cut_3 (.A(claims), .B(exceeds_net[15]), .Y(cut[3]));

  // Prefix sums cut at A
  // A is taken at the D pins of g3_a, where a0 has the low bits of A behind
  // the bypass select. Each sum is made in the polarities that its readers
  // in the step select and the subtractors want.
  AO22x1_ASAP7_75t_L taken_1_bit_0 (.A1(fits[0]), .A2(g2_sums_q[0]), .B1(cut[0]), .B2(g3_a_d[0]), .Y(taken_1[0]));
  AO22x1_ASAP7_75t_L taken_1_bit_1 (.A1(fits[0]), .A2(g2_sums_q[1]), .B1(cut[0]), .B2(g3_a_d[1]), .Y(taken_1[1]));
  AO22x1_ASAP7_75t_L taken_1_bit_2 (.A1(fits[0]), .A2(g2_sums_q[2]), .B1(cut[0]), .B2(g3_a_d[2]), .Y(taken_1[2]));
  AO22x1_ASAP7_75t_L taken_1_bit_3 (.A1(fits[0]), .A2(g2_sums_q[3]), .B1(cut[0]), .B2(g3_a_d[3]), .Y(taken_1[3]));
  AO22x1_ASAP7_75t_L taken_1_bit_4 (.A1(fits[0]), .A2(g2_sums_q[4]), .B1(cut[0]), .B2(g3_a_d[4]), .Y(taken_1[4]));
  AO22x1_ASAP7_75t_L taken_1_bit_5 (.A1(fits[0]), .A2(g2_sums_q[5]), .B1(cut[0]), .B2(g3_a_d[5]), .Y(taken_1[5]));
  AOI22x1_ASAP7_75t_L taken_1_n_bit_0 (.A1(fits[0]), .A2(g2_sums_q[0]), .B1(cut[0]), .B2(g3_a_d[0]), .Y(taken_1_n[0]));
  AOI22x1_ASAP7_75t_L taken_1_n_bit_1 (.A1(fits[0]), .A2(g2_sums_q[1]), .B1(cut[0]), .B2(g3_a_d[1]), .Y(taken_1_n[1]));
  AOI22x1_ASAP7_75t_L taken_1_n_bit_2 (.A1(fits[0]), .A2(g2_sums_q[2]), .B1(cut[0]), .B2(g3_a_d[2]), .Y(taken_1_n[2]));
  AOI22x1_ASAP7_75t_L taken_1_n_bit_3 (.A1(fits[0]), .A2(g2_sums_q[3]), .B1(cut[0]), .B2(g3_a_d[3]), .Y(taken_1_n[3]));
  AOI22x1_ASAP7_75t_L taken_1_n_bit_4 (.A1(fits[0]), .A2(g2_sums_q[4]), .B1(cut[0]), .B2(g3_a_d[4]), .Y(taken_1_n[4]));
  AOI22x1_ASAP7_75t_L taken_1_n_bit_5 (.A1(fits[0]), .A2(g2_sums_q[5]), .B1(cut[0]), .B2(g3_a_d[5]), .Y(taken_1_n[5]));

  AO22x1_ASAP7_75t_L taken_3_bit_0 (.A1(fits[1]), .A2(g2_sums_q[16]), .B1(cut[1]), .B2(g3_a_d[0]), .Y(taken_3[0]));
  AO22x1_ASAP7_75t_L taken_3_bit_1 (.A1(fits[1]), .A2(g2_sums_q[17]), .B1(cut[1]), .B2(g3_a_d[1]), .Y(taken_3[1]));
  AO22x1_ASAP7_75t_L taken_3_bit_2 (.A1(fits[1]), .A2(g2_sums_q[18]), .B1(cut[1]), .B2(g3_a_d[2]), .Y(taken_3[2]));
  AO22x1_ASAP7_75t_L taken_3_bit_3 (.A1(fits[1]), .A2(g2_sums_q[19]), .B1(cut[1]), .B2(g3_a_d[3]), .Y(taken_3[3]));
  AO22x1_ASAP7_75t_L taken_3_bit_4 (.A1(fits[1]), .A2(g2_sums_q[20]), .B1(cut[1]), .B2(g3_a_d[4]), .Y(taken_3[4]));
  AO22x1_ASAP7_75t_L taken_3_bit_5 (.A1(fits[1]), .A2(g2_sums_q[21]), .B1(cut[1]), .B2(g3_a_d[5]), .Y(taken_3[5]));
  AO22x1_ASAP7_75t_L taken_3_bit_6 (.A1(fits[1]), .A2(g2_sums_q[22]), .B1(cut[1]), .B2(g3_a_d[6]), .Y(taken_3[6]));
  AOI22x1_ASAP7_75t_L taken_3_n_bit_1 (.A1(fits[1]), .A2(g2_sums_q[17]), .B1(cut[1]), .B2(g3_a_d[1]), .Y(taken_3_n[1]));
  AOI22x1_ASAP7_75t_L taken_3_n_bit_3 (.A1(fits[1]), .A2(g2_sums_q[19]), .B1(cut[1]), .B2(g3_a_d[3]), .Y(taken_3_n[3]));
  AOI22x1_ASAP7_75t_L taken_3_n_bit_4 (.A1(fits[1]), .A2(g2_sums_q[20]), .B1(cut[1]), .B2(g3_a_d[4]), .Y(taken_3_n[4]));

  AO22x1_ASAP7_75t_L taken_7_bit_0 (.A1(fits[2]), .A2(g2_sums_q[48]), .B1(cut[2]), .B2(g3_a_d[0]), .Y(taken_7[0]));
  AO22x1_ASAP7_75t_L taken_7_bit_1 (.A1(fits[2]), .A2(g2_sums_q[49]), .B1(cut[2]), .B2(g3_a_d[1]), .Y(taken_7[1]));
  AO22x1_ASAP7_75t_L taken_7_bit_2 (.A1(fits[2]), .A2(g2_sums_q[50]), .B1(cut[2]), .B2(g3_a_d[2]), .Y(taken_7[2]));
  AO22x1_ASAP7_75t_L taken_7_bit_3 (.A1(fits[2]), .A2(g2_sums_q[51]), .B1(cut[2]), .B2(g3_a_d[3]), .Y(taken_7[3]));
  AO22x1_ASAP7_75t_L taken_7_bit_4 (.A1(fits[2]), .A2(g2_sums_q[52]), .B1(cut[2]), .B2(g3_a_d[4]), .Y(taken_7[4]));
  AO22x1_ASAP7_75t_L taken_7_bit_5 (.A1(fits[2]), .A2(g2_sums_q[53]), .B1(cut[2]), .B2(g3_a_d[5]), .Y(taken_7[5]));
  AO22x1_ASAP7_75t_L taken_7_bit_6 (.A1(fits[2]), .A2(g2_sums_q[54]), .B1(cut[2]), .B2(g3_a_d[6]), .Y(taken_7[6]));
  AO22x1_ASAP7_75t_L taken_7_bit_7 (.A1(fits[2]), .A2(g2_sums_q[55]), .B1(cut[2]), .B2(g3_a_d[7]), .Y(taken_7[7]));
  AOI22x1_ASAP7_75t_L taken_7_n_bit_0 (.A1(fits[2]), .A2(g2_sums_q[48]), .B1(cut[2]), .B2(g3_a_d[0]), .Y(taken_7_n[0]));
  AOI22x1_ASAP7_75t_L taken_7_n_bit_1 (.A1(fits[2]), .A2(g2_sums_q[49]), .B1(cut[2]), .B2(g3_a_d[1]), .Y(taken_7_n[1]));
  AOI22x1_ASAP7_75t_L taken_7_n_bit_2 (.A1(fits[2]), .A2(g2_sums_q[50]), .B1(cut[2]), .B2(g3_a_d[2]), .Y(taken_7_n[2]));
  AOI22x1_ASAP7_75t_L taken_7_n_bit_3 (.A1(fits[2]), .A2(g2_sums_q[51]), .B1(cut[2]), .B2(g3_a_d[3]), .Y(taken_7_n[3]));
  AOI22x1_ASAP7_75t_L taken_7_n_bit_4 (.A1(fits[2]), .A2(g2_sums_q[52]), .B1(cut[2]), .B2(g3_a_d[4]), .Y(taken_7_n[4]));
  AOI22x1_ASAP7_75t_L taken_7_n_bit_5 (.A1(fits[2]), .A2(g2_sums_q[53]), .B1(cut[2]), .B2(g3_a_d[5]), .Y(taken_7_n[5]));
  AOI22x1_ASAP7_75t_L taken_7_n_bit_6 (.A1(fits[2]), .A2(g2_sums_q[54]), .B1(cut[2]), .B2(g3_a_d[6]), .Y(taken_7_n[6]));

  AO22x1_ASAP7_75t_L taken_15_bit_0 (.A1(fits[3]), .A2(g2_sums_q[112]), .B1(cut[3]), .B2(g3_a_d[0]), .Y(taken_15[0]));
  AO22x1_ASAP7_75t_L taken_15_bit_1 (.A1(fits[3]), .A2(g2_sums_q[113]), .B1(cut[3]), .B2(g3_a_d[1]), .Y(taken_15[1]));
  AO22x1_ASAP7_75t_L taken_15_bit_2 (.A1(fits[3]), .A2(g2_sums_q[114]), .B1(cut[3]), .B2(g3_a_d[2]), .Y(taken_15[2]));
  AO22x1_ASAP7_75t_L taken_15_bit_3 (.A1(fits[3]), .A2(g2_sums_q[115]), .B1(cut[3]), .B2(g3_a_d[3]), .Y(taken_15[3]));
  AO22x1_ASAP7_75t_L taken_15_bit_4 (.A1(fits[3]), .A2(g2_sums_q[116]), .B1(cut[3]), .B2(g3_a_d[4]), .Y(taken_15[4]));
  AO22x1_ASAP7_75t_L taken_15_bit_5 (.A1(fits[3]), .A2(g2_sums_q[117]), .B1(cut[3]), .B2(g3_a_d[5]), .Y(taken_15[5]));
  AO22x1_ASAP7_75t_L taken_15_bit_6 (.A1(fits[3]), .A2(g2_sums_q[118]), .B1(cut[3]), .B2(g3_a_d[6]), .Y(taken_15[6]));
  AO22x1_ASAP7_75t_L taken_15_bit_7 (.A1(fits[3]), .A2(g2_sums_q[119]), .B1(cut[3]), .B2(g3_a_d[7]), .Y(taken_15[7]));
  AOI22x1_ASAP7_75t_L taken_15_n_bit_0 (.A1(fits[3]), .A2(g2_sums_q[112]), .B1(cut[3]), .B2(g3_a_d[0]), .Y(taken_15_n[0]));
  AOI22x1_ASAP7_75t_L taken_15_n_bit_1 (.A1(fits[3]), .A2(g2_sums_q[113]), .B1(cut[3]), .B2(g3_a_d[1]), .Y(taken_15_n[1]));
  AOI22x1_ASAP7_75t_L taken_15_n_bit_2 (.A1(fits[3]), .A2(g2_sums_q[114]), .B1(cut[3]), .B2(g3_a_d[2]), .Y(taken_15_n[2]));
  AOI22x1_ASAP7_75t_L taken_15_n_bit_3 (.A1(fits[3]), .A2(g2_sums_q[115]), .B1(cut[3]), .B2(g3_a_d[3]), .Y(taken_15_n[3]));
  AOI22x1_ASAP7_75t_L taken_15_n_bit_4 (.A1(fits[3]), .A2(g2_sums_q[116]), .B1(cut[3]), .B2(g3_a_d[4]), .Y(taken_15_n[4]));
  AOI22x1_ASAP7_75t_L taken_15_n_bit_5 (.A1(fits[3]), .A2(g2_sums_q[117]), .B1(cut[3]), .B2(g3_a_d[5]), .Y(taken_15_n[5]));
  AOI22x1_ASAP7_75t_L taken_15_n_bit_6 (.A1(fits[3]), .A2(g2_sums_q[118]), .B1(cut[3]), .B2(g3_a_d[6]), .Y(taken_15_n[6]));
  AOI22x1_ASAP7_75t_L taken_15_n_bit_7 (.A1(fits[3]), .A2(g2_sums_q[119]), .B1(cut[3]), .B2(g3_a_d[7]), .Y(taken_15_n[7]));

  // Step select and B4 sums
  assign g2_sums_q_to_step[0] = taken_1[0];
  assign g2_sums_q_to_step[1] = taken_1[1];
  assign g2_sums_q_to_step[2] = taken_1[2];
  assign g2_sums_q_to_step[3] = taken_1[3];
  assign g2_sums_q_to_step[4] = taken_1[4];
  assign g2_sums_q_to_step[5] = taken_1[5];
  assign g2_sums_q_n_to_step[0] = taken_1_n[0];
  assign g2_sums_q_n_to_step[1] = taken_1_n[1];
  assign g2_sums_q_n_to_step[2] = taken_1_n[2];
  assign g2_sums_q_n_to_step[3] = taken_1_n[3];
  assign g2_sums_q_n_to_step[4] = taken_1_n[4];
  assign g2_sums_q_n_to_step[5] = taken_1_n[5];

  assign g2_sums_q_to_step[16] = taken_3[0];
  assign g2_sums_q_to_step[17] = taken_3[1];
  assign g2_sums_q_to_step[18] = taken_3[2];
  assign g2_sums_q_to_step[19] = taken_3[3];
  assign g2_sums_q_n_to_step[20] = taken_3_n[4];
  assign g2_sums_q_to_step[21] = taken_3[5];
  assign g2_sums_q_to_step[22] = taken_3[6];
  assign g3_sums_d[16] = taken_3[0];
  assign g3_sums_d[17] = taken_3[1];
  assign g3_sums_d[18] = taken_3[2];
  assign g3_sums_d[19] = taken_3[3];
  assign g3_sums_d[20] = taken_3[4];
  assign g3_sums_d[21] = taken_3[5];
  assign g3_sums_d[22] = taken_3[6];

  assign g2_sums_q_n_to_step[48] = taken_7_n[0];
  assign g2_sums_q_n_to_step[49] = taken_7_n[1];
  assign g2_sums_q_n_to_step[50] = taken_7_n[2];
  assign g2_sums_q_n_to_step[51] = taken_7_n[3];
  assign g2_sums_q_n_to_step[52] = taken_7_n[4];
  assign g2_sums_q_n_to_step[53] = taken_7_n[5];
  assign g2_sums_q_n_to_step[54] = taken_7_n[6];
  assign g2_sums_q_to_step[55] = taken_7[7];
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
  // a0 keeps each claim's count in one register with the sum of its own mask,
  // g3_count[11:0] for claims 0 and 1 and g3_sums[29:24] and [61:56] for claims
  // 2 and 3, and b0 gives both the granted count.
  // Claim k gets taken_hi - taken_lo in ripple borrow. Each full adder takes one
  // operand inverted, so the borrow alternates in polarity and every other
  // difference comes out inverted. Claim 2 starts with an inverted borrow, so
  // that it reads the inverted sums that the step select already has.
  assign g3_count_d[0] = taken_1[0];
  assign g3_count_d[1] = taken_1[1];
  assign g3_count_d[2] = taken_1[2];
  assign g3_count_d[3] = taken_1[3];
  assign g3_count_d[4] = taken_1[4];
  assign g3_count_d[5] = taken_1[5];

  XOR2x2_ASAP7_75t_L granted_1_bit_0 (.A(taken_3[0]), .B(taken_1[0]), .Y(granted_1[0]));
  NOR2x1_ASAP7_75t_L granted_1_borrow_1 (.A(taken_3[0]), .B(taken_1_n[0]), .Y(borrow_1[1]));
  FAx1_ASAP7_75t_L granted_1_bit_1 (.A(taken_3_n[1]), .B(taken_1[1]), .CI(borrow_1[1]), .SN(granted_1[1]), .CON(borrow_1_n[2]));
  FAx1_ASAP7_75t_L granted_1_bit_2 (.A(taken_3[2]), .B(taken_1_n[2]), .CI(borrow_1_n[2]), .SN(granted_1_n[2]), .CON(borrow_1[3]));
  INVx1_ASAP7_75t_L granted_1_invert_2 (.A(granted_1_n[2]), .Y(granted_1[2]));
  FAx1_ASAP7_75t_L granted_1_bit_3 (.A(taken_3_n[3]), .B(taken_1[3]), .CI(borrow_1[3]), .SN(granted_1[3]), .CON(borrow_1_n[4]));
  FAx1_ASAP7_75t_L granted_1_bit_4 (.A(taken_3[4]), .B(taken_1_n[4]), .CI(borrow_1_n[4]), .SN(granted_1_n[4]), .CON(borrow_1[5]));
  INVx1_ASAP7_75t_L granted_1_invert_4 (.A(granted_1_n[4]), .Y(granted_1[4]));
  XOR2x2_ASAP7_75t_L granted_1_differ_5 (.A(taken_3[5]), .B(taken_1[5]), .Y(differ_1));
  XOR2x2_ASAP7_75t_L granted_1_bit_5 (.A(differ_1), .B(borrow_1[5]), .Y(granted_1[5]));
  assign g3_count_d[6] = granted_1[0];
  assign g3_count_d[7] = granted_1[1];
  assign g3_count_d[8] = granted_1[2];
  assign g3_count_d[9] = granted_1[3];
  assign g3_count_d[10] = granted_1[4];
  assign g3_count_d[11] = granted_1[5];

  XOR2x2_ASAP7_75t_L granted_2_bit_0 (.A(taken_7[0]), .B(taken_3[0]), .Y(granted_2[0]));
  NAND2x1_ASAP7_75t_L granted_2_borrow_1 (.A(taken_7_n[0]), .B(taken_3[0]), .Y(borrow_2_n[1]));
  FAx1_ASAP7_75t_L granted_2_bit_1 (.A(taken_7[1]), .B(taken_3_n[1]), .CI(borrow_2_n[1]), .SN(granted_2_n[1]), .CON(borrow_2[2]));
  INVx1_ASAP7_75t_L granted_2_invert_1 (.A(granted_2_n[1]), .Y(granted_2[1]));
  FAx1_ASAP7_75t_L granted_2_bit_2 (.A(taken_7_n[2]), .B(taken_3[2]), .CI(borrow_2[2]), .SN(granted_2[2]), .CON(borrow_2_n[3]));
  FAx1_ASAP7_75t_L granted_2_bit_3 (.A(taken_7[3]), .B(taken_3_n[3]), .CI(borrow_2_n[3]), .SN(granted_2_n[3]), .CON(borrow_2[4]));
  INVx1_ASAP7_75t_L granted_2_invert_3 (.A(granted_2_n[3]), .Y(granted_2[3]));
  FAx1_ASAP7_75t_L granted_2_bit_4 (.A(taken_7_n[4]), .B(taken_3[4]), .CI(borrow_2[4]), .SN(granted_2[4]), .CON(borrow_2_n[5]));
  XOR2x2_ASAP7_75t_L granted_2_differ_5 (.A(taken_7[5]), .B(taken_3[5]), .Y(differ_2));
  XNOR2x2_ASAP7_75t_L granted_2_bit_5 (.A(differ_2), .B(borrow_2_n[5]), .Y(granted_2[5]));
  assign g3_sums_d[24] = granted_2[0];
  assign g3_sums_d[25] = granted_2[1];
  assign g3_sums_d[26] = granted_2[2];
  assign g3_sums_d[27] = granted_2[3];
  assign g3_sums_d[28] = granted_2[4];
  assign g3_sums_d[29] = granted_2[5];

  XOR2x2_ASAP7_75t_L granted_3_bit_0 (.A(taken_15[0]), .B(taken_7[0]), .Y(granted_3[0]));
  NOR2x1_ASAP7_75t_L granted_3_borrow_1 (.A(taken_15[0]), .B(taken_7_n[0]), .Y(borrow_3[1]));
  FAx1_ASAP7_75t_L granted_3_bit_1 (.A(taken_15_n[1]), .B(taken_7[1]), .CI(borrow_3[1]), .SN(granted_3[1]), .CON(borrow_3_n[2]));
  FAx1_ASAP7_75t_L granted_3_bit_2 (.A(taken_15[2]), .B(taken_7_n[2]), .CI(borrow_3_n[2]), .SN(granted_3_n[2]), .CON(borrow_3[3]));
  INVx1_ASAP7_75t_L granted_3_invert_2 (.A(granted_3_n[2]), .Y(granted_3[2]));
  FAx1_ASAP7_75t_L granted_3_bit_3 (.A(taken_15_n[3]), .B(taken_7[3]), .CI(borrow_3[3]), .SN(granted_3[3]), .CON(borrow_3_n[4]));
  FAx1_ASAP7_75t_L granted_3_bit_4 (.A(taken_15[4]), .B(taken_7_n[4]), .CI(borrow_3_n[4]), .SN(granted_3_n[4]), .CON(borrow_3[5]));
  INVx1_ASAP7_75t_L granted_3_invert_4 (.A(granted_3_n[4]), .Y(granted_3[4]));
  XOR2x2_ASAP7_75t_L granted_3_differ_5 (.A(taken_15[5]), .B(taken_7[5]), .Y(differ_3));
  XOR2x2_ASAP7_75t_L granted_3_bit_5 (.A(differ_3), .B(borrow_3[5]), .Y(granted_3[5]));
  assign g3_sums_d[56] = granted_3[0];
  assign g3_sums_d[57] = granted_3[1];
  assign g3_sums_d[58] = granted_3[2];
  assign g3_sums_d[59] = granted_3[3];
  assign g3_sums_d[60] = granted_3[4];
  assign g3_sums_d[61] = granted_3[5];

  // Partial: in the group, not fitting, and asking for more than nothing
  // a0 keeps each claim's count in the register of the sum of its own mask
  // (1, 2, 4 and 8).
  AND3x1_ASAP7_75t_L none_low_0 (.A(g2_sums_q_n[0]), .B(g2_sums_q_n[1]), .C(g2_sums_q_n[2]), .Y(none_low[0]));
  AND3x1_ASAP7_75t_L none_high_0 (.A(g2_sums_q_n[3]), .B(g2_sums_q_n[4]), .C(g2_sums_q_n[5]), .Y(none_high[0]));
  AOI211x1_ASAP7_75t_L partial_0 (.A1(none_low[0]), .A2(none_high[0]), .B(g2_slots_q_n[0]), .C(fits[0]), .Y(g3_partial_d[0]));
  AND3x1_ASAP7_75t_L none_low_1 (.A(g2_sums_q_n[8]), .B(g2_sums_q_n[9]), .C(g2_sums_q_n[10]), .Y(none_low[1]));
  AND3x1_ASAP7_75t_L none_high_1 (.A(g2_sums_q_n[11]), .B(g2_sums_q_n[12]), .C(g2_sums_q_n[13]), .Y(none_high[1]));
  AOI211x1_ASAP7_75t_L partial_1 (.A1(none_low[1]), .A2(none_high[1]), .B(g2_slots_q_n[1]), .C(fits[1]), .Y(g3_partial_d[1]));
  AND3x1_ASAP7_75t_L none_low_2 (.A(g2_sums_q_n[24]), .B(g2_sums_q_n[25]), .C(g2_sums_q_n[26]), .Y(none_low[2]));
  AND3x1_ASAP7_75t_L none_high_2 (.A(g2_sums_q_n[27]), .B(g2_sums_q_n[28]), .C(g2_sums_q_n[29]), .Y(none_high[2]));
  AOI211x1_ASAP7_75t_L partial_2 (.A1(none_low[2]), .A2(none_high[2]), .B(g2_slots_q_n[2]), .C(fits[2]), .Y(g3_partial_d[2]));
  AND3x1_ASAP7_75t_L none_low_3 (.A(g2_sums_q_n[56]), .B(g2_sums_q_n[57]), .C(g2_sums_q_n[58]), .Y(none_low[3]));
  AND3x1_ASAP7_75t_L none_high_3 (.A(g2_sums_q_n[59]), .B(g2_sums_q_n[60]), .C(g2_sums_q_n[61]), .Y(none_high[3]));
  AOI211x1_ASAP7_75t_L partial_3 (.A1(none_low[3]), .A2(none_high[3]), .B(g2_slots_q_n[3]), .C(fits[3]), .Y(g3_partial_d[3]));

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

module dfe_lms_tree (
  input  logic [26:0] operands [11],
  output logic [26:0] total
);

  logic [26:0] sum1 [3];
  logic [26:0] carry1 [3];
  logic [26:0] sum2 [2];
  logic [26:0] carry2 [2];
  logic [26:0] sum3 [2];
  logic [26:0] carry3 [2];
  logic [26:0] sum4;
  logic [26:0] carry4;
  logic [26:0] sum5;
  logic [26:0] carry5;

  // eleven to eight
  for (genvar i = 0; i < 3; i++) begin : g_level1
    dfe_lms_csa u_csa (
      .a(operands[3*i]),
      .b(operands[3*i+1]),
      .c(operands[3*i+2]),
      .sum(sum1[i]),
      .carry(carry1[i])
    );
  end

  // eight to six
  dfe_lms_csa u_level2a (.a(sum1[0]), .b(carry1[0]), .c(sum1[1]), .sum(sum2[0]), .carry(carry2[0]));
  dfe_lms_csa u_level2b (.a(carry1[1]), .b(sum1[2]), .c(carry1[2]), .sum(sum2[1]), .carry(carry2[1]));

  // six to four
  dfe_lms_csa u_level3a (.a(sum2[0]), .b(carry2[0]), .c(sum2[1]), .sum(sum3[0]), .carry(carry3[0]));
  dfe_lms_csa u_level3b (.a(carry2[1]), .b(operands[9]), .c(operands[10]), .sum(sum3[1]), .carry(carry3[1]));

  // four to three to two
  dfe_lms_csa u_level4 (.a(sum3[0]), .b(carry3[0]), .c(sum3[1]), .sum(sum4), .carry(carry4));
  dfe_lms_csa u_level5 (.a(sum4), .b(carry4), .c(carry3[1]), .sum(sum5), .carry(carry5));

  dfe_lms_adder u_adder (.a(sum5), .b(carry5), .sum(total));

endmodule

module dfe_fir_mac (
  input  logic               clk,
  input  logic signed [15:0] sample,
  input  logic signed [15:0] coef,
  input  logic               first,
  input  logic               window,
  output logic [39:0]        acc,
  output logic [3:0]         acc_carry
);

  logic [16:0]  digits;
  logic [39:0]  rows [9];
  logic [39:0]  level1 [6];
  logic [39:0]  level2 [4];
  logic [39:0]  level3 [3];
  logic [39:0]  product_sum;
  logic [39:0]  product_carry;
  logic [39:0]  base;
  logic [3:0]   base_carry;
  logic [15:0]  sum_0;
  logic [14:0]  sum_1;
  logic [12:0]  sum_2;

  function automatic logic [39:0] csa_carry(logic [39:0] a, logic [39:0] b, logic [39:0] c);
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // radix-4 booth rows, negated rows get their +1 in the last row
  assign digits = {coef, 1'b0};

  always_comb begin
    logic [2:0]  triplet;
    logic [39:0] magnitude;
    logic        negative;

    rows[8] = '0;
    for (int j = 0; j < 8; j++) begin
      triplet = digits[2 * j +: 3];
      case (triplet)
        3'b001, 3'b010, 3'b101, 3'b110: magnitude = 40'(sample);
        3'b011, 3'b100: magnitude = 40'(sample) << 1;
        default: magnitude = '0;
      endcase
      negative = triplet[2] & ~(triplet[1] & triplet[0]);
      rows[j] = (negative ? ~magnitude : magnitude) << (2 * j);
      rows[8][2 * j] = negative;
    end
  end

  // carry-save tree, the product stays as two vectors
  always_comb begin
    level1[0] = rows[0] ^ rows[1] ^ rows[2];
    level1[1] = csa_carry(rows[0], rows[1], rows[2]);
    level1[2] = rows[3] ^ rows[4] ^ rows[5];
    level1[3] = csa_carry(rows[3], rows[4], rows[5]);
    level1[4] = rows[6] ^ rows[7] ^ rows[8];
    level1[5] = csa_carry(rows[6], rows[7], rows[8]);

    level2[0] = level1[0] ^ level1[1] ^ level1[2];
    level2[1] = csa_carry(level1[0], level1[1], level1[2]);
    level2[2] = level1[3] ^ level1[4] ^ level1[5];
    level2[3] = csa_carry(level1[3], level1[4], level1[5]);

    level3[0] = level2[0] ^ level2[1] ^ level2[2];
    level3[1] = csa_carry(level2[0], level2[1], level2[2]);
    level3[2] = level2[3];
  end

  always_ff @(posedge clk) begin
    product_sum <= level3[0] ^ level3[1] ^ level3[2];
    product_carry <= csa_carry(level3[0], level3[1], level3[2]);
  end

  // accumulate in three segments
  // the carry out of a segment enters the next segment one cycle later, so that no carry runs
  // further than 14 bits in one cycle. The sum is acc + (acc_carry[1:0] << 14)
  // + (acc_carry[3:2] << 27).
  assign base = first ? 40'd0 : acc;
  assign base_carry = first ? 4'd0 : acc_carry;
  assign sum_0 = 16'(base[13:0]) + 16'(product_sum[13:0]) + 16'(product_carry[13:0]);
  assign sum_1 = 15'(base[26:14]) + 15'(product_sum[26:14]) + 15'(product_carry[26:14])
               + 15'(base_carry[1:0]);
  assign sum_2 = base[39:27] + product_sum[39:27] + product_carry[39:27] + 13'(base_carry[3:2]);

  always_ff @(posedge clk) begin
    if (first | window) begin
      acc <= {sum_2, sum_1[12:0], sum_0[13:0]};
      acc_carry <= {sum_1[14:13], sum_0[15:14]};
    end
  end

endmodule

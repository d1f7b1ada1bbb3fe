module dfe_lms_model (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        step,
  input  logic        load,
  input  logic [31:0] load_state,
  input  logic [9:0]  pole_in_re,
  input  logic [9:0]  pole_in_im,
  input  logic [26:0] term_in_re,
  input  logic [26:0] term_in_im,
  output logic [31:0] state,
  output logic [19:0] pole
);

  // sign extension of the ten partial products, -2 * 341 * 2^16, folded into the term
  localparam logic [26:0] BOOTH_OFFSET = 27'h5560000;

  function automatic logic [14:0] booth(input logic [9:0] value, input logic negate);
    logic [14:0] digits;
    logic high;
    logic middle;
    logic low;
    for (int k = 0; k < 5; k++) begin
      high = value[2*k+1];
      middle = value[2*k];
      low = (k == 0) ? 1'b0 : value[2*k-1];
      digits[3*k] = middle ^ low;
      digits[3*k+1] = (high & ~middle & ~low) | (~high & middle & low);
      digits[3*k+2] = negate ? (~high & (middle | low)) : (high & ~(middle & low));
    end
    return digits;
  endfunction

  function automatic logic [9:0] neg_pairs(input logic [14:0] first, input logic [14:0] second);
    logic [9:0] pairs;
    for (int k = 0; k < 5; k++) begin
      pairs[2*k] = first[3*k+2] ^ second[3*k+2];
      pairs[2*k+1] = first[3*k+2] & second[3*k+2];
    end
    return pairs;
  endfunction

  function automatic logic [26:0] partial(input logic [15:0] value, input logic [2:0] low_digit,
                                          input logic [2:0] high_digit, input int shift);
    logic [16:0] wide;
    logic [16:0] doubled;
    logic [16:0] signed_value;
    logic [26:0] placed;
    wide = {value[15], value};
    doubled = {value, 1'b0};
    for (int i = 0; i < 17; i++) begin
      if (i < 9) begin
        signed_value[i] = ((low_digit[0] & wide[i]) | (low_digit[1] & doubled[i])) ^ low_digit[2];
      end else begin
        signed_value[i] = ((high_digit[0] & wide[i]) | (high_digit[1] & doubled[i])) ^ high_digit[2];
      end
    end
    placed = 27'({~signed_value[16], signed_value[15:0]}) << shift;
    return placed;
  endfunction

  // pole register with its booth digits
  // Every digit set is held twice, once for each half of its partial-product
  // row, and the state once for each product, to halve the fanout in the loop.
  (* keep *) logic [14:0] digits_a [2];
  (* keep *) logic [14:0] digits_b [2];
  (* keep *) logic [14:0] digits_c [2];
  (* keep *) logic [14:0] digits_d [2];
  logic [9:0]  pole_re;
  logic [9:0]  pole_im;
  logic [14:0] next_digits_re;
  logic [14:0] next_digits_im;
  logic [14:0] next_digits_im_neg;
  logic [9:0]  next_negs_re;
  logic [9:0]  next_negs_im;

  assign next_digits_re = booth(pole_in_re, 1'b0);
  assign next_digits_im = booth(pole_in_im, 1'b0);
  assign next_digits_im_neg = booth(pole_in_im, 1'b1);
  assign next_negs_re = neg_pairs(next_digits_re, next_digits_im_neg);
  assign next_negs_im = neg_pairs(next_digits_re, next_digits_im);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int half = 0; half < 2; half++) begin
        digits_a[half] <= '0;
        digits_b[half] <= '0;
        digits_c[half] <= '0;
        digits_d[half] <= '0;
      end
      pole_re <= '0;
      pole_im <= '0;
    end else begin
      for (int half = 0; half < 2; half++) begin
        digits_a[half] <= next_digits_re;
        digits_b[half] <= next_digits_im_neg;
        digits_c[half] <= next_digits_re;
        digits_d[half] <= next_digits_im;
      end
      pole_re <= pole_in_re;
      pole_im <= pole_in_im;
    end
  end

  assign pole = {pole_im, pole_re};

  // input term with the correction bits of the negative digits, formed a cycle ahead
  logic [26:0] term_re;
  logic [26:0] term_im;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      term_re <= BOOTH_OFFSET;
      term_im <= BOOTH_OFFSET;
    end else begin
      term_re <= term_in_re + BOOTH_OFFSET + 27'(next_negs_re);
      term_im <= term_in_im + BOOTH_OFFSET + 27'(next_negs_im);
    end
  end

  // partial products
  (* keep *) logic [15:0] state_a;
  (* keep *) logic [15:0] state_b;
  (* keep *) logic [15:0] state_c;
  (* keep *) logic [15:0] state_d;
  logic [26:0] operands_re [11];
  logic [26:0] operands_im [11];

  always_comb begin
    for (int k = 0; k < 5; k++) begin
      operands_re[k] = partial(state_a, digits_a[0][3*k +: 3], digits_a[1][3*k +: 3], 2 * k);
      operands_re[5+k] = partial(state_b, digits_b[0][3*k +: 3], digits_b[1][3*k +: 3], 2 * k);
      operands_im[k] = partial(state_c, digits_c[0][3*k +: 3], digits_c[1][3*k +: 3], 2 * k);
      operands_im[5+k] = partial(state_d, digits_d[0][3*k +: 3], digits_d[1][3*k +: 3], 2 * k);
    end
    operands_re[10] = term_re;
    operands_im[10] = term_im;
  end

  // carry-save trees and saturation
  logic [26:0] total_re;
  logic [26:0] total_im;
  logic [15:0] next_re;
  logic [15:0] next_im;

  dfe_lms_tree u_tree_re (.operands(operands_re), .total(total_re));
  dfe_lms_tree u_tree_im (.operands(operands_im), .total(total_im));

  assign next_re = (total_re[26:24] == 3'b000 || total_re[26:24] == 3'b111) ? total_re[24:9]
                 : (total_re[26] ? 16'h8000 : 16'h7fff);
  assign next_im = (total_im[26:24] == 3'b000 || total_im[26:24] == 3'b111) ? total_im[24:9]
                 : (total_im[26] ? 16'h8000 : 16'h7fff);

  // state register and its copies for the products
  logic [31:0] next_state;

  assign next_state = step ? {next_im, next_re} : (load ? load_state : state);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= '0;
      state_a <= '0;
      state_b <= '0;
      state_c <= '0;
      state_d <= '0;
    end else begin
      state <= next_state;
      state_a <= next_state[15:0];
      state_b <= next_state[31:16];
      state_c <= next_state[31:16];
      state_d <= next_state[15:0];
    end
  end

endmodule

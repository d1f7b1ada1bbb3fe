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

  function automatic logic [26:0] partial(input logic [15:0] value, input logic [2:0] digit, input int shift);
    logic [16:0] wide;
    logic [16:0] doubled;
    logic [16:0] signed_value;
    logic [26:0] placed;
    wide = {value[15], value};
    doubled = {value, 1'b0};
    signed_value = ((wide & {17{digit[0]}}) | (doubled & {17{digit[1]}})) ^ {17{digit[2]}};
    placed = 27'({~signed_value[16], signed_value[15:0]}) << shift;
    return placed;
  endfunction

  // pole register with its booth digits
  logic [14:0] digits_re;
  logic [14:0] digits_im;
  logic [14:0] digits_im_neg;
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
      digits_re <= '0;
      digits_im <= '0;
      digits_im_neg <= '0;
      pole_re <= '0;
      pole_im <= '0;
    end else begin
      digits_re <= next_digits_re;
      digits_im <= next_digits_im;
      digits_im_neg <= next_digits_im_neg;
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
  logic [15:0] state_re;
  logic [15:0] state_im;
  logic [26:0] operands_re [11];
  logic [26:0] operands_im [11];

  assign state_re = state[15:0];
  assign state_im = state[31:16];

  always_comb begin
    for (int k = 0; k < 5; k++) begin
      operands_re[k] = partial(state_re, digits_re[3*k +: 3], 2 * k);
      operands_re[5+k] = partial(state_im, digits_im_neg[3*k +: 3], 2 * k);
      operands_im[k] = partial(state_im, digits_re[3*k +: 3], 2 * k);
      operands_im[5+k] = partial(state_re, digits_im[3*k +: 3], 2 * k);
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

  // state register
  logic [31:0] next_state;

  assign next_state = step ? {next_im, next_re} : (load ? load_state : state);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= '0;
    end else begin
      state <= next_state;
    end
  end

endmodule

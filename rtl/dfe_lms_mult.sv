module dfe_lms_mult #(
  parameter int A_WIDTH = 12,
  parameter int B_WIDTH = 10
) (
  input  logic signed [A_WIDTH-1:0]         a,
  input  logic signed [B_WIDTH-1:0]         b,
  output logic signed [A_WIDTH+B_WIDTH-1:0] product
);

  localparam int DIGITS = (B_WIDTH + 1) / 2;
  localparam int WIDTH = A_WIDTH + B_WIDTH;

  // radix-4 booth digits of b, with the negation as an inversion and a carry bit
  logic signed [2*DIGITS:0]   recode;
  logic signed [WIDTH-1:0]    rows [DIGITS];
  logic        [WIDTH-1:0]    carries;

  assign recode = {(2*DIGITS)'(b), 1'b0};

  always_comb begin
    carries = '0;
    for (int k = 0; k < DIGITS; k++) begin
      logic [2:0]         bits;
      logic signed [A_WIDTH:0] selected;
      logic               negative;
      bits = recode[2*k +: 3];
      case (bits)
        3'b001, 3'b010, 3'b101, 3'b110: selected = (A_WIDTH+1)'(a);
        3'b011, 3'b100: selected = (A_WIDTH+1)'(a) <<< 1;
        default: selected = '0;
      endcase
      negative = bits[2] & ~(bits[1] & bits[0]);
      rows[k] = WIDTH'(signed'(selected ^ {(A_WIDTH+1){negative}})) <<< (2 * k);
      carries[2*k] = negative;
    end
  end

  always_comb begin
    product = WIDTH'(carries);
    for (int k = 0; k < DIGITS; k++) begin
      product = product + rows[k];
    end
  end

endmodule

module dfe_fir_mac (
  input  logic               clk,
  input  logic signed [15:0] sample,
  input  logic signed [15:0] coef,
  input  logic               first,
  input  logic               window,
  output logic signed [39:0] acc
);

  logic signed [24:0] product_low;
  logic signed [23:0] product_high;
  logic signed [39:0] product;

  // multiply split by coefficient byte, so each stage holds half of a 16 by 16 product
  always_ff @(posedge clk) begin
    product_low <= sample * $signed({1'b0, coef[7:0]});
    product_high <= sample * $signed(coef[15:8]);
  end

  assign product = 40'(product_low) + (40'(product_high) <<< 8);

  // accumulate, first tap of the block loads
  always_ff @(posedge clk) begin
    if (first) begin
      acc <= product;
    end else if (window) begin
      acc <= acc + product;
    end
  end

endmodule

module dfe_cic (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [15:0]        in_samples,
  input  logic               in_valid,
  input  logic               in_start,
  input  logic               in_chirp,
  input  logic               in_ovld,
  output logic signed [11:0] y,
  output logic               y_valid,
  output logic               y_start,
  output logic               y_chirp,
  output logic               y_ovld,
  output logic               cal_valid,
  output logic               cal_start
);

  logic [15:0]        word_1;
  logic [15:0]        word_2;
  logic [3:0]         sample_9;
  logic [15:0]        old_1;
  logic [15:0]        old_2;
  logic [3:0]         old_9;
  logic signed [3:0]  v [0:12];
  logic signed [11:0] part_0;
  logic signed [11:0] part_1;
  logic signed [11:0] part_2;
  logic signed [11:0] sum_0;
  logic signed [11:0] sum_1;
  logic signed [11:0] sum_2;
  logic               valid_1;
  logic               start_1;
  logic               chirp_1;
  logic               ovld_1;

  // older words read as zero in the first cycle of a chirp or slot
  assign old_1 = in_start ? 16'h0000 : word_1;
  assign old_2 = in_start ? 16'h0000 : word_2;
  assign old_9 = in_start ? 4'h0 : sample_9;

  // v[k] multiplies h[k]
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      v[3 - j] = in_samples[4 * j +: 4];
      v[7 - j] = old_1[4 * j +: 4];
      v[11 - j] = old_2[4 * j +: 4];
    end
    v[12] = old_9;
  end

  assign sum_0 = 12'(v[0]) + 12'(v[1]) * 12'sd4 + 12'(v[2]) * 12'sd10 + 12'(v[3]) * 12'sd20;
  assign sum_1 = 12'(v[4]) * 12'sd31 + 12'(v[5]) * 12'sd40 + 12'(v[6]) * 12'sd44 + 12'(v[7]) * 12'sd40;
  assign sum_2 = 12'(v[8]) * 12'sd31 + 12'(v[9]) * 12'sd20 + 12'(v[10]) * 12'sd10 + 12'(v[11]) * 12'sd4 + 12'(v[12]);

  // delay line and partial sums
  always_ff @(posedge clk) begin
    if (in_valid) begin
      word_1 <= in_samples;
      word_2 <= old_1;
      sample_9 <= old_2[15:12];
    end
    part_0 <= sum_0;
    part_1 <= sum_1;
    part_2 <= sum_2;
  end

  // output sum
  always_ff @(posedge clk) begin
    y <= part_0 + part_1 + part_2;
  end

  // flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
      start_1 <= 1'b0;
      chirp_1 <= 1'b0;
      ovld_1 <= 1'b0;
      y_valid <= 1'b0;
      y_start <= 1'b0;
      y_chirp <= 1'b0;
      y_ovld <= 1'b0;
      cal_valid <= 1'b0;
      cal_start <= 1'b0;
    end else begin
      valid_1 <= in_valid;
      start_1 <= in_valid & in_start;
      chirp_1 <= in_valid & in_chirp;
      ovld_1 <= in_valid & in_ovld;
      y_valid <= valid_1;
      y_start <= start_1;
      y_chirp <= chirp_1;
      y_ovld <= ovld_1;
      cal_valid <= valid_1 & ~chirp_1;
      cal_start <= start_1 & ~chirp_1;
    end
  end

endmodule

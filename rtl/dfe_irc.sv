module dfe_irc (
  input  logic               clk,
  input  logic               rst_n,
  input  logic signed [11:0] y_i,
  input  logic signed [11:0] y_q,
  input  logic               y_valid,
  input  logic               y_start,
  input  logic               y_chirp,
  input  logic [1:0]         y_ovld,
  input  logic               cfg_irc_auto,
  input  logic [15:0]        cfg_irc_gamma,
  input  logic [15:0]        cfg_irc_phi,
  input  logic [15:0]        irc_gamma,
  input  logic [15:0]        irc_phi,
  output logic signed [15:0] x_i,
  output logic signed [15:0] x_q,
  output logic               x_valid,
  output logic               x_start,
  output logic               x_ovld,
  output logic               front_busy
);

  logic                      latch;
  logic [15:0]               gamma_held;
  logic [15:0]               phi_held;
  logic [15:0]               gamma;
  logic [15:0]               phi;
  logic signed [11:0]        i_1;
  logic signed [11:0]        q_1;
  logic signed [20:0]        q_gamma_low;
  logic signed [19:0]        q_gamma_high;
  logic signed [20:0]        i_phi_low;
  logic signed [19:0]        i_phi_high;
  logic signed [11:0]        i_2;
  logic signed [29:0]        sum_2;
  logic signed [18:0]        scaled;
  logic                      valid_1;
  logic                      start_1;
  logic                      ovld_1;
  logic                      valid_2;
  logic                      start_2;
  logic                      ovld_2;

  // correction words, latched with the first chirp sample
  assign latch = y_valid & y_chirp & y_start;
  assign gamma = latch ? (cfg_irc_auto ? irc_gamma : cfg_irc_gamma) : gamma_held;
  assign phi = latch ? (cfg_irc_auto ? irc_phi : cfg_irc_phi) : phi_held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gamma_held <= '0;
      phi_held <= '0;
    end else if (latch) begin
      gamma_held <= gamma;
      phi_held <= phi;
    end
  end

  // stage 1, partial products
  always_ff @(posedge clk) begin
    i_1 <= y_i;
    q_1 <= y_q;
    q_gamma_low <= y_q * $signed({1'b0, gamma[7:0]});
    q_gamma_high <= y_q * $signed(gamma[15:8]);
    i_phi_low <= y_i * $signed({1'b0, phi[7:0]});
    i_phi_high <= y_i * $signed(phi[15:8]);
  end

  // stage 2, sum with rounding
  always_ff @(posedge clk) begin
    i_2 <= i_1;
    sum_2 <= (30'(q_1) <<< 15) + 30'(q_gamma_low) + (30'(q_gamma_high) <<< 8)
           + 30'(i_phi_low) + (30'(i_phi_high) <<< 8) + 30'sd1024;
  end

  // stage 3, shift and saturation
  assign scaled = sum_2[29:11];

  always_ff @(posedge clk) begin
    x_i <= {i_2, 4'b0000};
    if (scaled > 19'sd32767) begin
      x_q <= 16'sh7fff;
    end else if (scaled < -19'sd32768) begin
      x_q <= -16'sh8000;
    end else begin
      x_q <= scaled[15:0];
    end
  end

  // flags, chirp samples only
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
      start_1 <= 1'b0;
      ovld_1 <= 1'b0;
      valid_2 <= 1'b0;
      start_2 <= 1'b0;
      ovld_2 <= 1'b0;
      x_valid <= 1'b0;
      x_start <= 1'b0;
      x_ovld <= 1'b0;
    end else begin
      valid_1 <= y_valid & y_chirp;
      start_1 <= latch;
      ovld_1 <= |y_ovld;
      valid_2 <= valid_1;
      start_2 <= start_1;
      ovld_2 <= ovld_1;
      x_valid <= valid_2;
      x_start <= start_2;
      x_ovld <= ovld_2;
    end
  end

  assign front_busy = valid_1 | valid_2 | x_valid;

endmodule

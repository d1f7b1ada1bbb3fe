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
  logic [29:0]               terms [6];
  logic [17:0]               low_terms;
  logic [14:0]               high_terms;
  logic [17:11]              low_2;
  logic [14:0]               high_2;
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

  // stage 2, sum with rounding in two halves
  // the halves are added in parallel and the lower carry joins the upper half in stage 3
  assign terms[0] = 30'(q_1) <<< 15;
  assign terms[1] = 30'(q_gamma_low);
  assign terms[2] = 30'(q_gamma_high) <<< 8;
  assign terms[3] = 30'(i_phi_low);
  assign terms[4] = 30'(i_phi_high) <<< 8;
  assign terms[5] = 30'd1024;

  always_comb begin
    low_terms = '0;
    high_terms = '0;
    for (int n = 0; n < 6; n++) begin
      low_terms = low_terms + 18'(terms[n][14:0]);
      high_terms = high_terms + terms[n][29:15];
    end
  end

  always_ff @(posedge clk) begin
    i_2 <= i_1;
    low_2 <= low_terms[17:11];
    high_2 <= high_terms;
  end

  // stage 3, carry, shift and saturation
  assign scaled = {high_2 + 15'(low_2[17:15]), low_2[14:11]};

  always_ff @(posedge clk) begin
    x_i <= {i_2, 4'b0000};
    if (scaled[18:15] != {4{scaled[18]}}) begin
      x_q <= {scaled[18], {15{~scaled[18]}}};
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

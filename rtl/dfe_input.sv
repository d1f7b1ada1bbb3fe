module dfe_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] mod_data,
  input  logic [1:0]  mod_ovld,
  input  logic        mod_chirp,
  input  logic        mod_cal,
  input  logic        cfg_valid,
  input  logic [1:0]  dac_bits,
  input  logic        dac_en,
  output logic [1:0]  mod_dac_test,
  output logic        mod_dac_test_en,
  output logic [31:0] in_data,
  output logic [1:0]  in_ovld,
  output logic        in_chirp,
  output logic        in_cal,
  output logic        in_valid,
  output logic        in_start,
  output logic        chirp_q1,
  output logic        cal_q1
);

  logic [31:0] data_q1;
  logic [1:0]  ovld_q1;
  logic        chirp_armed;
  logic        cal_armed;
  logic        slot_level;

  assign slot_level = mod_cal & ~mod_chirp;

  // stage 1
  // a level that is already high when reset ends, or when the configuration arrives, is
  // ignored until it has been low once, so no chirp runs on the reset configuration
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_q1 <= '0;
      ovld_q1 <= '0;
      chirp_q1 <= 1'b0;
      cal_q1 <= 1'b0;
      chirp_armed <= 1'b0;
      cal_armed <= 1'b0;
    end else begin
      data_q1 <= mod_data;
      ovld_q1 <= mod_ovld;
      chirp_q1 <= mod_chirp & chirp_armed;
      cal_q1 <= slot_level & cal_armed;
      chirp_armed <= cfg_valid & (chirp_armed | ~mod_chirp);
      cal_armed <= cfg_valid & (cal_armed | ~slot_level);
    end
  end

  // stage 2
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_data <= '0;
      in_ovld <= '0;
      in_chirp <= 1'b0;
      in_cal <= 1'b0;
      in_valid <= 1'b0;
      in_start <= 1'b0;
    end else begin
      in_data <= data_q1;
      in_ovld <= ovld_q1;
      in_chirp <= chirp_q1;
      in_cal <= cal_q1;
      in_valid <= chirp_q1 | cal_q1;
      in_start <= (chirp_q1 & ~in_chirp) | (cal_q1 & ~in_cal);
    end
  end

  // dac test bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mod_dac_test <= '0;
      mod_dac_test_en <= 1'b0;
    end else begin
      mod_dac_test <= dac_en ? dac_bits : 2'b00;
      mod_dac_test_en <= dac_en;
    end
  end

endmodule

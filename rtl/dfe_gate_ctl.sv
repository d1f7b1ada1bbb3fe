module dfe_gate_ctl (
  input  logic clk,
  input  logic rst_n,
  input  logic chirp_q1,
  input  logic cal_q1,
  input  logic front_busy,
  input  logic fir_busy,
  input  logic cal_busy,
  input  logic cmd_busy,
  input  logic cmd_req_seen,
  output logic en_front,
  output logic en_fir,
  output logic en_cal,
  output logic en_cmd
);

  localparam int FRONT_DRAIN = 6;
  localparam int FIR_DRAIN = 17;
  localparam int CAL_DRAIN = 6;
  localparam int CMD_DRAIN = 4;
  localparam int RESET_HOLD = 4;

  logic [2:0] front_count;
  logic [4:0] fir_count;
  logic [2:0] cal_count;
  logic [2:0] cmd_count;
  logic [2:0] hold_count;
  logic       front_level;
  logic       cmd_level;
  logic       hold;

  assign front_level = chirp_q1 | cal_q1;
  assign cmd_level = cmd_req_seen | cmd_busy;
  assign hold = hold_count != 0;

  // drain counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      front_count <= '0;
      fir_count <= '0;
      cal_count <= '0;
      cmd_count <= '0;
      hold_count <= 3'(RESET_HOLD);
    end else begin
      if (front_level) begin
        front_count <= 3'(FRONT_DRAIN);
      end else if (front_count != 0) begin
        front_count <= front_count - 3'd1;
      end

      if (chirp_q1) begin
        fir_count <= 5'(FIR_DRAIN);
      end else if (fir_count != 0) begin
        fir_count <= fir_count - 5'd1;
      end

      if (cal_q1) begin
        cal_count <= 3'(CAL_DRAIN);
      end else if (cal_count != 0) begin
        cal_count <= cal_count - 3'd1;
      end

      if (cmd_level) begin
        cmd_count <= 3'(CMD_DRAIN);
      end else if (cmd_count != 0) begin
        cmd_count <= cmd_count - 3'd1;
      end

      if (hold) begin
        hold_count <= hold_count - 3'd1;
      end
    end
  end

  // enables, reset taken synchronously because they feed the clock gates
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      en_front <= 1'b1;
      en_fir <= 1'b1;
      en_cal <= 1'b1;
      en_cmd <= 1'b1;
    end else begin
      en_front <= hold | front_level | front_count != 0 | front_busy;
      en_fir <= hold | chirp_q1 | fir_count != 0 | fir_busy | cmd_level | cmd_count != 0;
      en_cal <= hold | cal_q1 | cal_count != 0 | cal_busy | cmd_level | cmd_count != 0;
      en_cmd <= hold | cmd_level | cmd_count != 0;
    end
  end

endmodule

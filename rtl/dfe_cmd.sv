module dfe_cmd (
  input  logic         clk,
  input  logic         clk_root,
  input  logic         rst_n,
  input  logic         rst_q_n,

  input  logic         ch_req,
  input  logic [2:0]   ch_op,
  input  logic [8:0]   ch_addr,
  input  logic [31:0]  ch_wdata,
  input  logic [118:0] ch_cfg,
  output logic         ch_ack,
  output logic         ch_err,
  output logic [31:0]  ch_rdata,

  output logic [6:0]   cfg_decim,
  output logic [6:0]   cfg_taps,
  output logic [4:0]   cfg_fir_shift,
  output logic         cfg_profile_auto,
  output logic [1:0]   cfg_profile_sel,
  output logic [3:0]   cfg_profile_en,
  output logic         cfg_irc_auto,
  output logic [15:0]  cfg_irc_gamma,
  output logic [15:0]  cfg_irc_phi,
  output logic         cfg_cal_en,
  output logic [3:0]   cfg_loop_delay,
  output logic [3:0]   cfg_mu_p,
  output logic [3:0]   cfg_mu_g,
  output logic [3:0]   cfg_mu_t,
  output logic [6:0]   cfg_cal_index,
  output logic [11:0]  cfg_tau_thr0,
  output logic [11:0]  cfg_tau_thr1,
  output logic [11:0]  cfg_tau_thr2,
  output logic         cfg_valid,

  input  logic         fir_active,
  input  logic [1:0]   fir_profile,
  input  logic         slot_active,
  input  logic [15:0]  drop_count,

  output logic         coef0_csb0,
  output logic         coef0_web0,
  output logic [3:0]   coef0_wmask0_n,
  output logic [7:0]   coef0_addr0_n,
  output logic [31:0]  coef0_din0,
  input  logic [31:0]  coef0_dout0,
  output logic         coef1_csb0,
  output logic         coef1_web0,
  output logic [3:0]   coef1_wmask0_n,
  output logic [7:0]   coef1_addr0_n,
  output logic [31:0]  coef1_din0,
  input  logic [31:0]  coef1_dout0,

  output logic         est_req,
  output logic         est_we,
  output logic         est_sel,
  output logic [7:0]   est_addr,
  output logic [31:0]  est_wdata,
  input  logic         est_ack,
  input  logic [31:0]  est_rdata,

  output logic         cmd_req_seen,
  output logic         cmd_busy,
  output logic         cmd_fir_busy,
  output logic         cmd_cal_busy
);

  localparam logic [2:0] OP_APPLY = 3'd0;
  localparam logic [2:0] OP_COEF_READ = 3'd1;
  localparam logic [2:0] OP_COEF_WRITE = 3'd2;
  localparam logic [2:0] OP_EST_READ = 3'd3;
  localparam logic [2:0] OP_EST_WRITE = 3'd4;
  localparam logic [2:0] OP_STATUS = 3'd5;

  typedef enum logic [2:0] {
    CMD_IDLE,
    CMD_EXEC,
    CMD_COEF,
    CMD_EST,
    CMD_DONE,
    CMD_HOLD
  } cmd_state_t;

  // request seen on the root clock, which also opens clk_cmd
  logic req_s;

  dfe_sync u_sync_req (
    .clk(clk_root),
    .rst_n(rst_n),
    .d(ch_req),
    .q(req_s)
  );

  assign cmd_req_seen = req_s;

  cmd_state_t  state;
  logic [2:0]  op;
  logic [8:0]  addr;
  logic [31:0] wdata;
  logic        abandoned;
  logic [2:0]  wait_count;
  logic        issue;
  logic        profile_free;
  logic        coef_op;

  assign coef_op = (op == OP_COEF_READ) | (op == OP_COEF_WRITE);
  assign profile_free = ~cfg_profile_en[addr[7:6]] & ~(fir_active & (fir_profile == addr[7:6]));
  assign issue = (state == CMD_EXEC) & ((op == OP_COEF_READ) | ((op == OP_COEF_WRITE) & profile_free));

  // port 0 pipeline, stage 1 reset-free, stages 2 and 3 cleared synchronously
  logic        s1_access;
  logic        s1_write;
  logic        s1_sel;
  logic [7:0]  s1_addr;
  logic [31:0] s1_data;
  logic        s2_access;
  logic        s2_write;
  logic        s2_sel;
  logic [7:0]  s2_addr;
  logic [31:0] s2_data;
  logic        s3_read;
  logic        capture;
  logic        capture_sel;
  logic        captured;
  logic [31:0] coef0_read;
  logic [31:0] coef1_read;

  always_ff @(posedge clk) begin
    s1_access <= issue;
    s1_write <= op == OP_COEF_WRITE;
    s1_sel <= addr[8];
    s1_addr <= addr[7:0];
    s1_data <= wdata;

    if (!rst_q_n) begin
      s2_access <= 1'b0;
    end else begin
      s2_access <= s1_access;
    end
    s2_write <= s1_write;
    s2_sel <= s1_sel;
    s2_addr <= s1_addr;
    s2_data <= s1_data;

    if (!rst_q_n) begin
      coef0_csb0 <= 1'b1;
      coef1_csb0 <= 1'b1;
      coef0_web0 <= 1'b1;
      coef1_web0 <= 1'b1;
      s3_read <= 1'b0;
    end else begin
      coef0_csb0 <= ~(s2_access & ~s2_sel);
      coef1_csb0 <= ~(s2_access & s2_sel);
      coef0_web0 <= ~(s2_access & ~s2_sel & s2_write);
      coef1_web0 <= ~(s2_access & s2_sel & s2_write);
      s3_read <= s2_access & ~s2_write;
    end
    coef0_addr0_n <= ~s2_addr;
    coef1_addr0_n <= ~s2_addr;
    coef0_din0 <= s2_data;
    coef1_din0 <= s2_data;
    capture_sel <= s2_sel;
  end

  // whole-word writes only
  assign coef0_wmask0_n = 4'b0000;
  assign coef1_wmask0_n = 4'b0000;

  // read data leaves the macro after the falling edge, so it goes into a flop with no logic in front
  always_ff @(posedge clk) begin
    coef0_read <= coef0_dout0;
    coef1_read <= coef1_dout0;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture <= 1'b0;
      captured <= 1'b0;
    end else begin
      capture <= s3_read;
      captured <= capture;
    end
  end

  // command sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= CMD_IDLE;
      op <= OP_APPLY;
      addr <= 9'd0;
      wdata <= 32'd0;
      abandoned <= 1'b0;
      wait_count <= 3'd0;
      ch_ack <= 1'b0;
      est_req <= 1'b0;
    end else begin
      if (state != CMD_IDLE && state != CMD_HOLD && !req_s) begin
        abandoned <= 1'b1;
      end

      case (state)
        CMD_IDLE: begin
          if (req_s) begin
            op <= ch_op;
            addr <= ch_addr;
            wdata <= ch_wdata;
            abandoned <= 1'b0;
            state <= CMD_EXEC;
          end
        end
        CMD_EXEC: begin
          case (op)
            OP_APPLY, OP_STATUS: begin
              state <= CMD_DONE;
            end
            OP_COEF_READ: begin
              wait_count <= 3'd5;
              state <= CMD_COEF;
            end
            OP_COEF_WRITE: begin
              if (profile_free) begin
                wait_count <= 3'd5;
                state <= CMD_COEF;
              end else begin
                state <= CMD_DONE;
              end
            end
            OP_EST_READ, OP_EST_WRITE: begin
              if (slot_active) begin
                state <= CMD_DONE;
              end else begin
                est_req <= 1'b1;
                state <= CMD_EST;
              end
            end
            default: begin
              state <= CMD_DONE;
            end
          endcase
        end
        CMD_COEF: begin
          wait_count <= wait_count - 3'd1;
          if (wait_count == 3'd1) begin
            state <= CMD_DONE;
          end
        end
        CMD_EST: begin
          if (est_ack) begin
            est_req <= 1'b0;
            state <= CMD_DONE;
          end
        end
        CMD_DONE: begin
          if (abandoned || !req_s) begin
            state <= CMD_IDLE;
          end else begin
            ch_ack <= 1'b1;
            state <= CMD_HOLD;
          end
        end
        CMD_HOLD: begin
          if (!req_s) begin
            ch_ack <= 1'b0;
            state <= CMD_IDLE;
          end
        end
        default: begin
          state <= CMD_IDLE;
        end
      endcase
    end
  end

  // not reset, so the result holds while hclk may still see ch_ack, up to two of its edges after
  // a mod reset has cleared it
  always_ff @(posedge clk) begin
    if (state == CMD_EXEC) begin
      case (op)
        OP_APPLY, OP_STATUS, OP_COEF_READ: begin
          ch_err <= 1'b0;
        end
        OP_COEF_WRITE: begin
          ch_err <= ~profile_free;
        end
        OP_EST_READ, OP_EST_WRITE: begin
          ch_err <= slot_active;
        end
        default: begin
          ch_err <= 1'b1;
        end
      endcase
    end

    if (state == CMD_EXEC && op == OP_STATUS) begin
      ch_rdata <= {16'h0000, drop_count};
    end else if (state == CMD_COEF && captured) begin
      ch_rdata <= capture_sel ? coef1_read : coef0_read;
    end else if (state == CMD_EST && est_ack && op == OP_EST_READ) begin
      ch_rdata <= est_rdata;
    end
  end

  assign est_we = op == OP_EST_WRITE;
  assign est_sel = addr[8];
  assign est_addr = addr[7:0];
  assign est_wdata = wdata;

  // configuration copy, written as a whole by the apply
  logic apply;

  assign apply = (state == CMD_EXEC) & (op == OP_APPLY);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_decim <= 7'd4;
      cfg_taps <= 7'd4;
      cfg_fir_shift <= 5'd0;
      cfg_profile_auto <= 1'b0;
      cfg_profile_sel <= 2'd0;
      cfg_profile_en <= 4'd0;
      cfg_irc_auto <= 1'b0;
      cfg_irc_gamma <= 16'd0;
      cfg_irc_phi <= 16'd0;
      cfg_cal_en <= 1'b0;
      cfg_loop_delay <= 4'd0;
      cfg_mu_p <= 4'd0;
      cfg_mu_g <= 4'd0;
      cfg_mu_t <= 4'd0;
      cfg_cal_index <= 7'd0;
      cfg_tau_thr0 <= 12'd0;
      cfg_tau_thr1 <= 12'd0;
      cfg_tau_thr2 <= 12'd0;
    end else if (apply) begin
      {cfg_decim, cfg_taps, cfg_fir_shift, cfg_profile_auto, cfg_profile_sel, cfg_profile_en,
       cfg_irc_auto, cfg_irc_gamma, cfg_irc_phi, cfg_cal_en, cfg_loop_delay, cfg_mu_p,
       cfg_mu_g, cfg_mu_t, cfg_cal_index, cfg_tau_thr0, cfg_tau_thr1, cfg_tau_thr2} <= ch_cfg;
    end
  end

  // the copy holds the registers once the first apply after reset has landed
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_valid <= 1'b0;
    end else if (apply) begin
      cfg_valid <= 1'b1;
    end
  end

  assign cmd_busy = (state != CMD_IDLE) | s1_access | s2_access | ~coef0_csb0 | ~coef1_csb0 | capture | captured;
  assign cmd_fir_busy = ((state == CMD_EXEC) & coef_op) | (state == CMD_COEF) | s1_access | s2_access | ~coef0_csb0 | ~coef1_csb0;
  assign cmd_cal_busy = est_req;

endmodule

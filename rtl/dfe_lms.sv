module dfe_lms (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        cal_valid,
  input  logic        cal_start,
  input  logic        y_valid,
  input  logic [11:0] y_i,
  input  logic [11:0] y_q,
  input  logic        mod_stop,

  input  logic        cfg_cal_en,
  input  logic [3:0]  cfg_loop_delay,
  input  logic [3:0]  cfg_mu_p,
  input  logic [3:0]  cfg_mu_g,
  input  logic [3:0]  cfg_mu_t,

  input  logic        work_ready,
  input  logic        load_word0,
  input  logic        load_word1,
  input  logic [31:0] load_data0,
  input  logic [31:0] load_data1,

  output logic [1:0]  dac_bits,
  output logic        dac_en,
  output logic        lms_idle,
  output logic        lms_busy,
  output logic        store_req,
  output logic        work_dirty,
  output logic [31:0] work_g,
  output logic [31:0] work_gc,
  output logic [31:0] work_pt,
  output logic [31:0] work_s
);

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] SLOT = 2'd1;
  localparam logic [1:0] DRAIN = 2'd2;

  localparam logic [14:0] SEED_I = 15'h1d2b;
  localparam logic [16:0] SEED_Q = 17'h1a5e3;
  localparam int HISTORY = 19;

  // slot control
  logic [1:0] phase;
  logic [2:0] drain_count;
  logic       slot_run;
  logic       slot_ran;
  logic       blocked;
  logic       run_now;
  logic       slot_begin;
  logic       advance;
  logic [1:0] advanced;
  logic       step;
  logic       store_now;
  logic [3:0] slot_loop_delay;
  logic [3:0] slot_mu_p;
  logic [3:0] slot_mu_g;
  logic [3:0] slot_mu_t;

  assign run_now = cfg_cal_en & work_ready & ~blocked & ~mod_stop & (phase == IDLE);
  assign slot_begin = cal_valid & cal_start & (phase == IDLE);
  assign advance = (slot_begin & run_now) | ((phase == SLOT) & slot_run & cal_valid & ~cal_start);
  // only the slot's own samples step the model, each two edges after its advance, because
  // y of an ignored slot that starts during the drain is still valid
  assign step = y_valid & advanced[1] & slot_run;
  assign store_now = slot_run & ~mod_stop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= IDLE;
      drain_count <= '0;
      slot_run <= 1'b0;
      slot_ran <= 1'b0;
      blocked <= 1'b1;
      store_req <= 1'b0;
      work_dirty <= 1'b0;
      advanced <= '0;
      slot_loop_delay <= '0;
      slot_mu_p <= '0;
      slot_mu_g <= '0;
      slot_mu_t <= '0;
    end else begin
      store_req <= 1'b0;
      work_dirty <= 1'b0;
      advanced <= {advanced[0], advance};
      if (!cal_valid) begin
        blocked <= 1'b0;
      end
      case (phase)
        IDLE: begin
          if (slot_begin) begin
            phase <= SLOT;
            slot_run <= run_now;
            slot_ran <= run_now;

            // held for the whole slot, because an apply can change the copy in mid-slot
            slot_loop_delay <= cfg_loop_delay;
            slot_mu_p <= cfg_mu_p;
            slot_mu_g <= cfg_mu_g;
            slot_mu_t <= cfg_mu_t;
          end
        end
        SLOT: begin
          if (mod_stop) begin
            slot_run <= 1'b0;
          end
          if (!cal_valid) begin
            phase <= DRAIN;
            drain_count <= '0;
          end
        end
        default: begin
          if (mod_stop) begin
            slot_run <= 1'b0;
          end
          drain_count <= drain_count + 3'd1;
          if (drain_count == 3'd6) begin
            phase <= IDLE;
            drain_count <= '0;
            store_req <= store_now;
            work_dirty <= slot_ran & ~store_now;
            slot_run <= 1'b0;
            slot_ran <= 1'b0;
          end
        end
      endcase
    end
  end

  assign lms_idle = (phase == IDLE) & ~cal_valid;
  assign lms_busy = (phase != IDLE) | cal_valid | blocked | store_req | work_dirty;

  // prbs and bit history
  logic [14:0] lfsr_i;
  logic [16:0] lfsr_q;
  logic [14:0] lfsr_i_from;
  logic [16:0] lfsr_q_from;
  logic        bit_i;
  logic        bit_q;
  logic [HISTORY-1:0] history_valid;
  logic [HISTORY-1:0] history_i;
  logic [HISTORY-1:0] history_q;

  assign lfsr_i_from = slot_begin ? SEED_I : lfsr_i;
  assign lfsr_q_from = slot_begin ? SEED_Q : lfsr_q;
  assign bit_i = lfsr_i_from[14] ^ lfsr_i_from[13];
  assign bit_q = lfsr_q_from[16] ^ lfsr_q_from[13];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lfsr_i <= '0;
      lfsr_q <= '0;
      dac_bits <= '0;
      dac_en <= 1'b0;
      history_valid <= '0;
      history_i <= '0;
      history_q <= '0;
    end else begin
      dac_bits <= '0;
      dac_en <= 1'b0;
      if (advance) begin
        lfsr_i <= {lfsr_i_from[13:0], bit_i};
        lfsr_q <= {lfsr_q_from[15:0], bit_q};
        if (!mod_stop) begin
          dac_bits <= {bit_q, bit_i};
          dac_en <= 1'b1;
        end
        if (slot_begin) begin
          history_valid <= HISTORY'(1);
          history_i <= HISTORY'(bit_i);
          history_q <= HISTORY'(bit_q);
        end else begin
          history_valid <= {history_valid[HISTORY-2:0], 1'b1};
          history_i <= {history_i[HISTORY-2:0], bit_i};
          history_q <= {history_q[HISTORY-2:0], bit_q};
        end
      end
    end
  end

  // working estimates
  logic signed [23:0] pacc_re;
  logic signed [23:0] pacc_im;
  logic signed [23:0] gacc_re;
  logic signed [23:0] gacc_im;
  logic signed [23:0] gcacc_re;
  logic signed [23:0] gcacc_im;
  logic        [23:0] tacc;
  logic signed [15:0] g_re;
  logic signed [15:0] g_im;
  logic signed [15:0] gc_re;
  logic signed [15:0] gc_im;
  logic        [11:0] tau;

  assign g_re = gacc_re[23:8];
  assign g_im = gacc_im[23:8];
  assign gc_re = gcacc_re[23:8];
  assign gc_im = gcacc_im[23:8];
  assign tau = tacc[23:12];

  // input parts from the history, two samples ahead
  logic               read_history;
  logic         [4:0] newer;
  logic signed  [1:0] first_i;
  logic signed  [1:0] first_q;
  logic signed  [1:0] second_i;
  logic signed  [1:0] second_q;

  function automatic logic signed [1:0] level(input logic valid, input logic value);
    return valid ? (value ? 2'sd1 : -2'sd1) : 2'sd0;
  endfunction

  assign read_history = (phase == SLOT) & slot_run & cal_valid;
  assign newer = 5'd1 + 5'(slot_loop_delay);
  assign first_i = level(history_valid[newer], history_i[newer]);
  assign first_q = level(history_valid[newer], history_q[newer]);
  assign second_i = level(history_valid[newer+5'd1], history_i[newer+5'd1]);
  assign second_q = level(history_valid[newer+5'd1], history_q[newer+5'd1]);

  // input term pipeline, W = 64 X + 4 (tau/4) (D/64) + 256 with X = A u(n-4-L) and D = A Delta
  logic signed  [1:0] ud_first_re;
  logic signed  [1:0] ud_first_im;
  logic signed  [2:0] ud_delta_re;
  logic signed  [2:0] ud_delta_im;
  logic         [9:0] ud_tau;
  logic        [17:0] ud_delay [4];
  logic signed [16:0] sum1;
  logic signed [16:0] sum2;
  logic signed [16:0] sum3;
  logic signed [16:0] sum4;
  logic signed [18:0] part_x_re;
  logic signed [18:0] part_x_im;
  logic signed [19:0] part_d_re;
  logic signed [19:0] part_d_im;
  logic         [9:0] part_tau;
  logic signed [18:0] product_x_re;
  logic signed [18:0] product_x_im;
  logic signed [23:0] product_t_re;
  logic signed [23:0] product_t_im;
  logic signed [26:0] term_re;
  logic signed [26:0] term_im;

  // factors are -2 to 2, so the products are selections
  function automatic logic signed [31:0] scale(input logic signed [31:0] value, input logic signed [2:0] factor);
    case (factor)
      3'sd1: return value;
      3'sd2: return value <<< 1;
      -3'sd1: return -value;
      -3'sd2: return -(value <<< 1);
      default: return '0;
    endcase
  endfunction

  function automatic logic signed [19:0] combine(input logic signed [16:0] first, input logic signed [2:0] first_factor,
                                                 input logic signed [16:0] second, input logic signed [2:0] second_factor);
    return 20'(scale(32'(first), first_factor)) + 20'(scale(32'(second), second_factor));
  endfunction

  assign term_re = (27'(product_x_re) <<< 6) + (27'(product_t_re) <<< 2) + 27'sd256;
  assign term_im = (27'(product_x_im) <<< 6) + (27'(product_t_im) <<< 2) + 27'sd256;

  logic signed [24:0] term_product_re;
  logic signed [24:0] term_product_im;

  dfe_lms_mult #(.A_WIDTH(14), .B_WIDTH(11)) u_term_re (
    .a(14'(part_d_re >>> 6)),
    .b({1'b0, part_tau}),
    .product(term_product_re)
  );

  dfe_lms_mult #(.A_WIDTH(14), .B_WIDTH(11)) u_term_im (
    .a(14'(part_d_im >>> 6)),
    .b({1'b0, part_tau}),
    .product(term_product_im)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ud_first_re <= '0;
      ud_first_im <= '0;
      ud_delta_re <= '0;
      ud_delta_im <= '0;
      ud_tau <= '0;
      for (int i = 0; i < 4; i++) begin
        ud_delay[i] <= '0;
      end
      part_x_re <= '0;
      part_x_im <= '0;
      part_d_re <= '0;
      part_d_im <= '0;
      part_tau <= '0;
      product_x_re <= '0;
      product_x_im <= '0;
      product_t_re <= '0;
      product_t_im <= '0;
      sum1 <= '0;
      sum2 <= '0;
      sum3 <= '0;
      sum4 <= '0;
    end else begin
      if (read_history) begin
        ud_first_re <= first_i;
        ud_first_im <= first_q;
        ud_delta_re <= 3'(second_i) - 3'(first_i);
        ud_delta_im <= 3'(second_q) - 3'(first_q);
        ud_tau <= tau[11:2];
      end else begin
        ud_first_re <= '0;
        ud_first_im <= '0;
        ud_delta_re <= '0;
        ud_delta_im <= '0;
        ud_tau <= '0;
      end
      ud_delay[0] <= {ud_first_re, ud_first_im, ud_delta_re, ud_delta_im, ud_tau[9:2]};
      ud_delay[1] <= ud_delay[0];
      ud_delay[2] <= ud_delay[1];
      ud_delay[3] <= ud_delay[2];
      part_x_re <= 19'(combine(sum1, 3'(ud_first_re), sum2, 3'(ud_first_im)));
      part_x_im <= 19'(combine(sum3, 3'(ud_first_re), sum4, 3'(ud_first_im)));
      part_d_re <= combine(sum1, ud_delta_re, sum2, ud_delta_im);
      part_d_im <= combine(sum3, ud_delta_re, sum4, ud_delta_im);
      part_tau <= ud_tau;
      product_x_re <= part_x_re;
      product_x_im <= part_x_im;
      product_t_re <= 24'(term_product_re);
      product_t_im <= 24'(term_product_im);
      sum1 <= 17'(g_re) + 17'(gc_re);
      sum2 <= 17'(gc_im) - 17'(g_im);
      sum3 <= 17'(g_im) + 17'(gc_im);
      sum4 <= 17'(g_re) - 17'(gc_re);
    end
  end

  // model recursion
  logic signed [9:0]  round_re;
  logic signed [9:0]  round_im;
  logic        [31:0] state;
  logic        [19:0] pole;

  dfe_lms_model u_model (
    .clk(clk),
    .rst_n(rst_n),
    .step(step),
    .load(load_word1),
    .load_state(load_data1),
    .pole_in_re(round_re),
    .pole_in_im(round_im),
    .term_in_re(term_re),
    .term_in_im(term_im),
    .state(state),
    .pole(pole)
  );

  // error register
  logic signed [15:0] state_prev_re;
  logic signed [15:0] state_prev_im;
  logic signed [11:0] hold_i;
  logic signed [11:0] hold_q;
  logic               stepped;
  logic signed [16:0] err_re;
  logic signed [16:0] err_im;
  logic signed [15:0] regress_re;
  logic signed [15:0] regress_im;
  logic signed  [1:0] err_first_re;
  logic signed  [1:0] err_first_im;
  logic signed  [2:0] err_delta_re;
  logic signed  [2:0] err_delta_im;
  logic         [7:0] err_tau;
  logic               err_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_prev_re <= '0;
      state_prev_im <= '0;
      hold_i <= '0;
      hold_q <= '0;
      stepped <= 1'b0;
      err_re <= '0;
      err_im <= '0;
      regress_re <= '0;
      regress_im <= '0;
      err_first_re <= '0;
      err_first_im <= '0;
      err_delta_re <= '0;
      err_delta_im <= '0;
      err_tau <= '0;
      err_valid <= 1'b0;
    end else begin
      if (step) begin
        state_prev_re <= state[15:0];
        state_prev_im <= state[31:16];
        hold_i <= y_i;
        hold_q <= y_q;
      end
      stepped <= step;
      err_re <= (17'(hold_i) <<< 4) - 17'(signed'(state[15:0]));
      err_im <= (17'(hold_q) <<< 4) - 17'(signed'(state[31:16]));
      regress_re <= state_prev_re;
      regress_im <= state_prev_im;
      {err_first_re, err_first_im, err_delta_re, err_delta_im, err_tau} <= ud_delay[3];
      err_valid <= stepped;
    end
  end

  // first product stage, the pole gradient from the upper bits of e and s
  logic signed [21:0] pole_a;
  logic signed [21:0] pole_b;
  logic signed [21:0] pole_c;
  logic signed [21:0] pole_d;
  logic signed [20:0] tau_err_re;
  logic signed [20:0] tau_err_im;
  logic signed [19:0] slope_re;
  logic signed [19:0] slope_im;
  logic signed [16:0] m1_err_re;
  logic signed [16:0] m1_err_im;
  logic signed  [1:0] m1_first_re;
  logic signed  [1:0] m1_first_im;
  logic signed  [2:0] m1_delta_re;
  logic signed  [2:0] m1_delta_im;
  logic               m1_valid;
  logic signed [11:0] err_top_re;
  logic signed [11:0] err_top_im;
  logic signed  [9:0] regress_top_re;
  logic signed  [9:0] regress_top_im;

  logic signed [21:0] next_pole_a;
  logic signed [21:0] next_pole_b;
  logic signed [21:0] next_pole_c;
  logic signed [21:0] next_pole_d;
  logic signed [21:0] next_tau_err_re;
  logic signed [21:0] next_tau_err_im;

  assign err_top_re = 12'(err_re >>> 5);
  assign err_top_im = 12'(err_im >>> 5);
  assign regress_top_re = 10'(regress_re >>> 6);
  assign regress_top_im = 10'(regress_im >>> 6);

  dfe_lms_mult #(.A_WIDTH(12), .B_WIDTH(10)) u_pole_a (.a(err_top_re), .b(regress_top_re), .product(next_pole_a));
  dfe_lms_mult #(.A_WIDTH(12), .B_WIDTH(10)) u_pole_b (.a(err_top_im), .b(regress_top_im), .product(next_pole_b));
  dfe_lms_mult #(.A_WIDTH(12), .B_WIDTH(10)) u_pole_c (.a(err_top_im), .b(regress_top_re), .product(next_pole_c));
  dfe_lms_mult #(.A_WIDTH(12), .B_WIDTH(10)) u_pole_d (.a(err_top_re), .b(regress_top_im), .product(next_pole_d));

  dfe_lms_mult #(.A_WIDTH(13), .B_WIDTH(9)) u_tau_err_re (
    .a(13'(err_re >>> 4)),
    .b({1'b0, err_tau}),
    .product(next_tau_err_re)
  );

  dfe_lms_mult #(.A_WIDTH(13), .B_WIDTH(9)) u_tau_err_im (
    .a(13'(err_im >>> 4)),
    .b({1'b0, err_tau}),
    .product(next_tau_err_im)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pole_a <= '0;
      pole_b <= '0;
      pole_c <= '0;
      pole_d <= '0;
      tau_err_re <= '0;
      tau_err_im <= '0;
      slope_re <= '0;
      slope_im <= '0;
      m1_err_re <= '0;
      m1_err_im <= '0;
      m1_first_re <= '0;
      m1_first_im <= '0;
      m1_delta_re <= '0;
      m1_delta_im <= '0;
      m1_valid <= 1'b0;
    end else begin
      pole_a <= next_pole_a;
      pole_b <= next_pole_b;
      pole_c <= next_pole_c;
      pole_d <= next_pole_d;
      tau_err_re <= 21'(next_tau_err_re);
      tau_err_im <= 21'(next_tau_err_im);
      slope_re <= combine(sum1, err_delta_re, sum2, err_delta_im);
      slope_im <= combine(sum3, err_delta_re, sum4, err_delta_im);
      m1_err_re <= err_re;
      m1_err_im <= err_im;
      m1_first_re <= err_first_re;
      m1_first_im <= err_first_im;
      m1_delta_re <= err_delta_re;
      m1_delta_im <= err_delta_im;
      m1_valid <= err_valid;
    end
  end

  // second product stage, e U from 4096 e u(n-4-L) + 256 (tau/16) (e/16) Delta
  function automatic logic signed [31:0] times_u(input logic signed [16:0] err, input logic signed [1:0] first,
                                                 input logic signed [20:0] tau_err, input logic signed [2:0] delta);
    return scale(32'(err) <<< 12, 3'(first)) + scale(32'(tau_err) <<< 8, delta);
  endfunction

  logic signed [31:0] gain_a;
  logic signed [31:0] gain_b;
  logic signed [31:0] gain_c;
  logic signed [31:0] gain_d;
  logic signed [22:0] grad_p_re;
  logic signed [22:0] grad_p_im;
  logic signed [32:0] grad_g_re;
  logic signed [32:0] grad_g_im;
  logic signed [32:0] grad_c_re;
  logic signed [32:0] grad_c_im;
  logic signed [23:0] slope_a;
  logic signed [23:0] slope_b;
  logic               m2_valid;
  logic signed [23:0] next_slope_a;
  logic signed [23:0] next_slope_b;

  dfe_lms_mult #(.A_WIDTH(12), .B_WIDTH(12)) u_slope_a (
    .a(12'(m1_err_re >>> 5)),
    .b(12'(slope_re >>> 8)),
    .product(next_slope_a)
  );

  dfe_lms_mult #(.A_WIDTH(12), .B_WIDTH(12)) u_slope_b (
    .a(12'(m1_err_im >>> 5)),
    .b(12'(slope_im >>> 8)),
    .product(next_slope_b)
  );

  assign gain_a = times_u(m1_err_re, m1_first_re, tau_err_re, m1_delta_re);
  assign gain_b = times_u(m1_err_im, m1_first_im, tau_err_im, m1_delta_im);
  assign gain_c = times_u(m1_err_im, m1_first_re, tau_err_im, m1_delta_re);
  assign gain_d = times_u(m1_err_re, m1_first_im, tau_err_re, m1_delta_im);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grad_p_re <= '0;
      grad_p_im <= '0;
      grad_g_re <= '0;
      grad_g_im <= '0;
      grad_c_re <= '0;
      grad_c_im <= '0;
      slope_a <= '0;
      slope_b <= '0;
      m2_valid <= 1'b0;
    end else begin
      grad_p_re <= 23'(pole_a) + 23'(pole_b);
      grad_p_im <= 23'(pole_c) - 23'(pole_d);
      grad_g_re <= 33'(gain_a) + 33'(gain_b);
      grad_g_im <= 33'(gain_c) - 33'(gain_d);
      grad_c_re <= 33'(gain_a) - 33'(gain_b);
      grad_c_im <= 33'(gain_c) + 33'(gain_d);
      slope_a <= next_slope_a;
      slope_b <= next_slope_b;
      m2_valid <= m1_valid;
    end
  end

  // accumulators
  function automatic logic signed [23:0] accumulate(input logic signed [23:0] value,
                                                    input logic signed [33:0] gradient,
                                                    input logic [4:0] shift);
    logic signed [33:0] increment;
    logic signed [34:0] total;
    increment = gradient >>> shift;
    total = 35'(value) + 35'(increment);
    if (total[34:23] != {12{total[34]}}) begin
      return total[34] ? -24'sh800000 : 24'sh7fffff;
    end
    return total[23:0];
  endfunction

  logic               adapt;
  logic         [4:0] shift_p;
  logic         [4:0] shift_g;
  logic         [4:0] shift_t;
  logic signed [24:0] tau_sum;
  logic               tau_valid;
  logic signed [38:0] tau_total;

  logic signed [23:0] next_pacc_re;
  logic signed [23:0] next_pacc_im;
  logic               pole_moves;

  assign adapt = m2_valid & slot_run;
  assign next_pacc_re = accumulate(pacc_re, 34'(grad_p_re) <<< 9, shift_p);
  assign next_pacc_im = accumulate(pacc_im, 34'(grad_p_im) <<< 9, shift_p);
  assign pole_moves = adapt & ~load_word0 & ((round_pole(next_pacc_re) != round_pole(pacc_re))
                                           | (round_pole(next_pacc_im) != round_pole(pacc_im)));
  assign shift_p = 5'(slot_mu_p);
  assign shift_g = 5'(slot_mu_g) + 5'd2;
  assign shift_t = 5'(slot_mu_t);
  assign tau_total = 39'(signed'({1'b0, tacc})) + 39'((38'(tau_sum) <<< 11) >>> shift_t);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pacc_re <= '0;
      pacc_im <= '0;
      gacc_re <= '0;
      gacc_im <= '0;
      gcacc_re <= '0;
      gcacc_im <= '0;
      tau_sum <= '0;
      tau_valid <= 1'b0;
      tacc <= '0;
      round_re <= '0;
      round_im <= '0;
    end else begin
      if (adapt) begin
        pacc_re <= next_pacc_re;
        pacc_im <= next_pacc_im;
        gacc_re <= accumulate(gacc_re, 34'(grad_g_re), shift_g);
        gacc_im <= accumulate(gacc_im, 34'(grad_g_im), shift_g);
        gcacc_re <= accumulate(gcacc_re, 34'(grad_c_re), shift_g);
        gcacc_im <= accumulate(gcacc_im, 34'(grad_c_im), shift_g);
      end
      if (load_word0) begin
        pacc_re <= {load_data1[21:12], 14'd0};
        pacc_im <= {load_data1[31:22], 14'd0};
        gacc_re <= {load_data0[15:0], 8'd0};
        gacc_im <= {load_data0[31:16], 8'd0};
      end
      if (load_word1) begin
        gcacc_re <= {load_data0[15:0], 8'd0};
        gcacc_im <= {load_data0[31:16], 8'd0};
      end
      tau_sum <= 25'(slope_a) + 25'(slope_b);
      tau_valid <= m2_valid;
      if (tau_valid && slot_run) begin
        if (tau_total < 0) begin
          tacc <= '0;
        end else if (tau_total > 39'sd16777215) begin
          tacc <= 24'hffffff;
        end else begin
          tacc <= tau_total[23:0];
        end
      end
      if (load_word0) begin
        tacc <= {load_data1[11:0], 12'd0};
      end
      round_re <= round_pole(pacc_re);
      round_im <= round_pole(pacc_im);
    end
  end

  function automatic logic signed [9:0] round_pole(input logic signed [23:0] value);
    logic signed [24:0] rounded;
    logic signed [10:0] scaled;
    rounded = 25'(value) + 25'sd8192;
    scaled = 11'(rounded >>> 14);
    if (scaled > 11'sd511) begin
      return 10'sd511;
    end else if (scaled < -11'sd512) begin
      return -10'sd512;
    end
    return scaled[9:0];
  endfunction

  assign work_g = {g_im, g_re};
  assign work_gc = {gc_im, gc_re};
  assign work_pt = {pole, tau};
  assign work_s = state;

  // pole latency check: the pole register moves five edges after the error
  // register took the sample that moves it, or three edges after a load
  logic [19:0] pole_seen;
  logic [4:0]  err_history;
  logic [2:0]  moves_history;
  logic [2:0]  load_history;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pole_seen <= '0;
      err_history <= '0;
      moves_history <= '0;
      load_history <= '0;
    end else begin
      pole_seen <= pole;
      err_history <= {err_history[3:0], err_valid};
      moves_history <= {moves_history[1:0], pole_moves};
      load_history <= {load_history[1:0], load_word0};
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ((pole == pole_seen) || (moves_history[2] && err_history[4]) || load_history[2]);
      assert (!moves_history[2] || (pole != pole_seen));
    end
  end

endmodule

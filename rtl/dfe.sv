module dfe (
  input  logic        mod_clk,
  input  logic [31:0] mod_data,
  input  logic [1:0]  mod_ovld,
  input  logic        mod_chirp,
  input  logic        mod_cal,
  output logic [1:0]  mod_dac_test,
  output logic        mod_dac_test_en,

  input  logic        bb_clk,
  output logic [31:0] bb_data,
  output logic        bb_first,
  output logic        bb_ovld,
  output logic        bb_valid,
  input  logic        bb_ready,

  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [15:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [2:0]  hburst,
  input  logic [3:0]  hprot,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic [31:0] hrdata,
  output logic        hresp,

  input  logic        pm_mod_stop_req,
  output logic        pm_mod_stop_ack,
  input  logic        pm_bb_stop_req,
  output logic        pm_bb_stop_ack,
  output logic        irq,

  input  logic        por_n,
  input  logic        srst_mod_n,
  input  logic        srst_bb_n,

  input  logic        scan_clk,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // clock roots
  logic mod_clk_root;
  logic bb_clk_root;
  logic hclk_root;

  dfe_clk_mux u_mod_clk_mux (.clk0(mod_clk), .clk1(scan_clk), .sel(scan_mode), .clk_out(mod_clk_root));
  dfe_clk_mux u_bb_clk_mux (.clk0(bb_clk), .clk1(scan_clk), .sel(scan_mode), .clk_out(bb_clk_root));
  dfe_clk_mux u_hclk_mux (.clk0(hclk), .clk1(scan_clk), .sel(scan_mode), .clk_out(hclk_root));

  // domain resets
  logic rst_mod_n;
  logic rst_bb_n;
  logic rst_h_n;
  logic rst_mod_q_n;
  logic rst_bb_q_n;

  dfe_rst_sync u_rst_mod (.clk(mod_clk_root), .arst_n(por_n & srst_mod_n), .scan_mode(scan_mode), .rst_n(rst_mod_n));
  dfe_rst_sync u_rst_bb (.clk(bb_clk_root), .arst_n(por_n & srst_bb_n), .scan_mode(scan_mode), .rst_n(rst_bb_n));
  dfe_rst_sync u_rst_h (.clk(hclk_root), .arst_n(por_n & hresetn), .scan_mode(scan_mode), .rst_n(rst_h_n));

  // synchronous copies that cancel writes into reset-free state
  dfe_sync #(.RESET_VALUE(1'b1)) u_rst_mod_cancel (.clk(mod_clk_root), .rst_n(1'b1), .d(rst_mod_n), .q(rst_mod_q_n));
  dfe_sync #(.RESET_VALUE(1'b1)) u_rst_bb_cancel (.clk(bb_clk_root), .rst_n(1'b1), .d(rst_bb_n), .q(rst_bb_q_n));

  // mod_clk gates
  logic en_front;
  logic en_fir;
  logic en_cal;
  logic en_cmd;
  logic clk_front;
  logic clk_fir;
  logic clk_cal;
  logic clk_cmd;

  dfe_icg u_cg_front (.clk(mod_clk_root), .en(en_front), .test_en(scan_en), .gclk(clk_front));
  dfe_icg u_cg_fir (.clk(mod_clk_root), .en(en_fir), .test_en(scan_en), .gclk(clk_fir));
  dfe_icg u_cg_cal (.clk(mod_clk_root), .en(en_cal), .test_en(scan_en), .gclk(clk_cal));
  dfe_icg u_cg_cmd (.clk(mod_clk_root), .en(en_cmd), .test_en(scan_en), .gclk(clk_cmd));

  // memories
  logic        hist_i0_csb0;
  logic        hist_i0_web0;
  logic [3:0]  hist_i0_wmask0_n;
  logic [7:0]  hist_i0_addr0_n;
  logic [31:0] hist_i0_din0;
  logic [31:0] hist_i0_dout0;
  logic        hist_i0_csb1;
  logic [7:0]  hist_i0_addr1_n;
  logic [31:0] hist_i0_dout1;

  logic        hist_i1_csb0;
  logic        hist_i1_web0;
  logic [3:0]  hist_i1_wmask0_n;
  logic [7:0]  hist_i1_addr0_n;
  logic [31:0] hist_i1_din0;
  logic [31:0] hist_i1_dout0;
  logic        hist_i1_csb1;
  logic [7:0]  hist_i1_addr1_n;
  logic [31:0] hist_i1_dout1;

  logic        hist_q0_csb0;
  logic        hist_q0_web0;
  logic [3:0]  hist_q0_wmask0_n;
  logic [7:0]  hist_q0_addr0_n;
  logic [31:0] hist_q0_din0;
  logic [31:0] hist_q0_dout0;
  logic        hist_q0_csb1;
  logic [7:0]  hist_q0_addr1_n;
  logic [31:0] hist_q0_dout1;

  logic        hist_q1_csb0;
  logic        hist_q1_web0;
  logic [3:0]  hist_q1_wmask0_n;
  logic [7:0]  hist_q1_addr0_n;
  logic [31:0] hist_q1_din0;
  logic [31:0] hist_q1_dout0;
  logic        hist_q1_csb1;
  logic [7:0]  hist_q1_addr1_n;
  logic [31:0] hist_q1_dout1;

  logic        coef0_csb0;
  logic        coef0_web0;
  logic [3:0]  coef0_wmask0_n;
  logic [7:0]  coef0_addr0_n;
  logic [31:0] coef0_din0;
  logic [31:0] coef0_dout0;
  logic        coef0_csb1;
  logic [7:0]  coef0_addr1_n;
  logic [31:0] coef0_dout1;

  logic        coef1_csb0;
  logic        coef1_web0;
  logic [3:0]  coef1_wmask0_n;
  logic [7:0]  coef1_addr0_n;
  logic [31:0] coef1_din0;
  logic [31:0] coef1_dout0;
  logic        coef1_csb1;
  logic [7:0]  coef1_addr1_n;
  logic [31:0] coef1_dout1;

  logic        est0_csb0;
  logic        est0_web0;
  logic [3:0]  est0_wmask0_n;
  logic [7:0]  est0_addr0_n;
  logic [31:0] est0_din0;
  logic [31:0] est0_dout0;
  logic        est0_csb1;
  logic [7:0]  est0_addr1_n;
  logic [31:0] est0_dout1;

  logic        est1_csb0;
  logic        est1_web0;
  logic [3:0]  est1_wmask0_n;
  logic [7:0]  est1_addr0_n;
  logic [31:0] est1_din0;
  logic [31:0] est1_dout0;
  logic        est1_csb1;
  logic [7:0]  est1_addr1_n;
  logic [31:0] est1_dout1;

  dfe_sram u_hist_i0 (
    .clk0(clk_fir),
    .csb0(hist_i0_csb0),
    .web0(hist_i0_web0),
    .wmask0_n(hist_i0_wmask0_n),
    .addr0_n(hist_i0_addr0_n),
    .din0(hist_i0_din0),
    .dout0(hist_i0_dout0),
    .clk1(clk_fir),
    .csb1(hist_i0_csb1),
    .addr1_n(hist_i0_addr1_n),
    .dout1(hist_i0_dout1),
    .scan_mode(scan_mode)
  );

  dfe_sram u_hist_i1 (
    .clk0(clk_fir),
    .csb0(hist_i1_csb0),
    .web0(hist_i1_web0),
    .wmask0_n(hist_i1_wmask0_n),
    .addr0_n(hist_i1_addr0_n),
    .din0(hist_i1_din0),
    .dout0(hist_i1_dout0),
    .clk1(clk_fir),
    .csb1(hist_i1_csb1),
    .addr1_n(hist_i1_addr1_n),
    .dout1(hist_i1_dout1),
    .scan_mode(scan_mode)
  );

  dfe_sram u_hist_q0 (
    .clk0(clk_fir),
    .csb0(hist_q0_csb0),
    .web0(hist_q0_web0),
    .wmask0_n(hist_q0_wmask0_n),
    .addr0_n(hist_q0_addr0_n),
    .din0(hist_q0_din0),
    .dout0(hist_q0_dout0),
    .clk1(clk_fir),
    .csb1(hist_q0_csb1),
    .addr1_n(hist_q0_addr1_n),
    .dout1(hist_q0_dout1),
    .scan_mode(scan_mode)
  );

  dfe_sram u_hist_q1 (
    .clk0(clk_fir),
    .csb0(hist_q1_csb0),
    .web0(hist_q1_web0),
    .wmask0_n(hist_q1_wmask0_n),
    .addr0_n(hist_q1_addr0_n),
    .din0(hist_q1_din0),
    .dout0(hist_q1_dout0),
    .clk1(clk_fir),
    .csb1(hist_q1_csb1),
    .addr1_n(hist_q1_addr1_n),
    .dout1(hist_q1_dout1),
    .scan_mode(scan_mode)
  );

  dfe_sram u_coef0 (
    .clk0(clk_fir),
    .csb0(coef0_csb0),
    .web0(coef0_web0),
    .wmask0_n(coef0_wmask0_n),
    .addr0_n(coef0_addr0_n),
    .din0(coef0_din0),
    .dout0(coef0_dout0),
    .clk1(clk_fir),
    .csb1(coef0_csb1),
    .addr1_n(coef0_addr1_n),
    .dout1(coef0_dout1),
    .scan_mode(scan_mode)
  );

  dfe_sram u_coef1 (
    .clk0(clk_fir),
    .csb0(coef1_csb0),
    .web0(coef1_web0),
    .wmask0_n(coef1_wmask0_n),
    .addr0_n(coef1_addr0_n),
    .din0(coef1_din0),
    .dout0(coef1_dout0),
    .clk1(clk_fir),
    .csb1(coef1_csb1),
    .addr1_n(coef1_addr1_n),
    .dout1(coef1_dout1),
    .scan_mode(scan_mode)
  );

  dfe_sram u_est0 (
    .clk0(clk_cal),
    .csb0(est0_csb0),
    .web0(est0_web0),
    .wmask0_n(est0_wmask0_n),
    .addr0_n(est0_addr0_n),
    .din0(est0_din0),
    .dout0(est0_dout0),
    .clk1(clk_cal),
    .csb1(est0_csb1),
    .addr1_n(est0_addr1_n),
    .dout1(est0_dout1),
    .scan_mode(scan_mode)
  );

  dfe_sram u_est1 (
    .clk0(clk_cal),
    .csb0(est1_csb0),
    .web0(est1_web0),
    .wmask0_n(est1_wmask0_n),
    .addr0_n(est1_addr0_n),
    .din0(est1_din0),
    .dout0(est1_dout0),
    .clk1(clk_cal),
    .csb1(est1_csb1),
    .addr1_n(est1_addr1_n),
    .dout1(est1_dout1),
    .scan_mode(scan_mode)
  );

  // unit connections
  logic [31:0] in_data;
  logic [1:0]  in_ovld;
  logic        in_chirp;
  logic        in_cal;
  logic        in_valid;
  logic        in_start;
  logic        chirp_q1;
  logic        cal_q1;
  logic [1:0]  dac_bits;
  logic        dac_en;
  logic        front_busy;
  logic        fir_busy;
  logic        cal_busy;
  logic        cmd_busy;
  logic        cmd_req_seen;
  logic        cmd_fir_busy;
  logic        cmd_cal_busy;
  logic signed [11:0] y_i;
  logic signed [11:0] y_q;
  logic               y_valid;
  logic               y_start;
  logic               y_chirp;
  logic [1:0]         y_ovld;
  logic               y_cal_valid;
  logic               y_cal_start;
  logic               y_q_valid;
  logic               y_q_start;
  logic               y_q_chirp;
  logic               y_q_cal_valid;
  logic               y_q_cal_start;
  logic signed [15:0] x_i;
  logic signed [15:0] x_q;
  logic               x_valid;
  logic               x_start;
  logic               x_ovld;
  logic [15:0]        irc_gamma;
  logic [15:0]        irc_phi;
  logic        word_valid;
  logic        word_skip;
  logic        word_block0;
  logic        word_ovld;
  logic [31:0] word_data;
  logic        fir_active;
  logic [1:0]  fir_profile;
  logic [1:0]  profile_est;
  logic        mod_stop;
  logic        work_ready;
  logic        load_word0;
  logic        load_word1;
  logic [31:0] load_data0;
  logic [31:0] load_data1;
  logic        lms_idle;
  logic        lms_busy;
  logic        store_req;
  logic        work_dirty;
  logic [31:0] work_g;
  logic [31:0] work_gc;
  logic [31:0] work_pt;
  logic [31:0] work_s;
  logic        slot_done;
  logic        est_req;
  logic        est_we;
  logic        est_sel;
  logic [7:0]  est_addr;
  logic [31:0] est_wdata;
  logic        est_ack;
  logic [31:0] est_rdata;
  logic         ch_req;
  logic [2:0]   ch_op;
  logic [8:0]   ch_addr;
  logic [31:0]  ch_wdata;
  logic [118:0] ch_cfg;
  logic         ch_ack;
  logic         ch_err;
  logic [31:0]  ch_rdata;
  logic [6:0]   cfg_decim;
  logic [6:0]   cfg_taps;
  logic [4:0]   cfg_fir_shift;
  logic         cfg_profile_auto;
  logic [1:0]   cfg_profile_sel;
  logic [3:0]   cfg_profile_en;
  logic         cfg_irc_auto;
  logic [15:0]  cfg_irc_gamma;
  logic [15:0]  cfg_irc_phi;
  logic         cfg_cal_en;
  logic [3:0]   cfg_loop_delay;
  logic [3:0]   cfg_mu_p;
  logic [3:0]   cfg_mu_g;
  logic [3:0]   cfg_mu_t;
  logic [6:0]   cfg_cal_index;
  logic [11:0]  cfg_tau_thr0;
  logic [11:0]  cfg_tau_thr1;
  logic [11:0]  cfg_tau_thr2;
  logic         cfg_valid;
  logic [15:0]  drop_count;
  logic wr_link;
  logic wr_stop;
  logic wr_flush;
  logic wr_idle;
  logic wr_empty;
  logic wr_zero;
  logic wr_ready;
  logic drop_toggle;
  logic rd_link_a;
  logic rd_link_s;
  logic rd_flush;
  logic rd_ready;
  logic        chan_idle;
  logic        cfg_applied;
  logic        mod_alive_h;
  logic        mod_avail;
  logic        settled;
  logic        ev_slot_done;
  logic        ev_word_dropped;
  logic [10:0] pmc_status;
  logic        reg_write;
  logic [3:0]  reg_index;
  logic [31:0] reg_wdata;
  logic [31:0] read_data;
  logic        cfg_write_hold;
  logic        cfg_busy;
  logic        cmd_start;
  logic [2:0]  cmd_op;
  logic [8:0]  cmd_addr;
  logic        cmd_done;
  logic        cmd_fail;
  logic [31:0] cmd_rdata;
  logic        ahb_error;

  // input registers and gate enables

  dfe_input u_input (
    .clk(mod_clk_root),
    .rst_n(rst_mod_n),
    .mod_data(mod_data),
    .mod_ovld(mod_ovld),
    .mod_chirp(mod_chirp),
    .mod_cal(mod_cal),
    .cfg_valid(cfg_valid),
    .dac_bits(dac_bits),
    .dac_en(dac_en),
    .mod_dac_test(mod_dac_test),
    .mod_dac_test_en(mod_dac_test_en),
    .in_data(in_data),
    .in_ovld(in_ovld),
    .in_chirp(in_chirp),
    .in_cal(in_cal),
    .in_valid(in_valid),
    .in_start(in_start),
    .chirp_q1(chirp_q1),
    .cal_q1(cal_q1)
  );

  dfe_gate_ctl u_gate_ctl (
    .clk(mod_clk_root),
    .rst_n(rst_mod_n),
    .chirp_q1(chirp_q1),
    .cal_q1(cal_q1),
    .front_busy(front_busy),
    .fir_busy(fir_busy | cmd_fir_busy),
    .cal_busy(cal_busy | cmd_cal_busy),
    .cmd_busy(cmd_busy),
    .cmd_req_seen(cmd_req_seen),
    .en_front(en_front),
    .en_fir(en_fir),
    .en_cal(en_cal),
    .en_cmd(en_cmd)
  );

  // cic and image rejection

  dfe_cic u_cic_i (
    .clk(clk_front),
    .rst_n(rst_mod_n),
    .in_samples(in_data[15:0]),
    .in_valid(in_valid),
    .in_start(in_start),
    .in_chirp(in_chirp),
    .in_ovld(in_ovld[0]),
    .y(y_i),
    .y_valid(y_valid),
    .y_start(y_start),
    .y_chirp(y_chirp),
    .y_ovld(y_ovld[0]),
    .cal_valid(y_cal_valid),
    .cal_start(y_cal_start)
  );

  dfe_cic u_cic_q (
    .clk(clk_front),
    .rst_n(rst_mod_n),
    .in_samples(in_data[31:16]),
    .in_valid(in_valid),
    .in_start(in_start),
    .in_chirp(in_chirp),
    .in_ovld(in_ovld[1]),
    .y(y_q),
    .y_valid(y_q_valid),
    .y_start(y_q_start),
    .y_chirp(y_q_chirp),
    .y_ovld(y_ovld[1]),
    .cal_valid(y_q_cal_valid),
    .cal_start(y_q_cal_start)
  );

  dfe_irc u_irc (
    .clk(clk_front),
    .rst_n(rst_mod_n),
    .y_i(y_i),
    .y_q(y_q),
    .y_valid(y_valid),
    .y_start(y_start),
    .y_chirp(y_chirp),
    .y_ovld(y_ovld),
    .cfg_irc_auto(cfg_irc_auto),
    .cfg_irc_gamma(cfg_irc_gamma),
    .cfg_irc_phi(cfg_irc_phi),
    .irc_gamma(irc_gamma),
    .irc_phi(irc_phi),
    .x_i(x_i),
    .x_q(x_q),
    .x_valid(x_valid),
    .x_start(x_start),
    .x_ovld(x_ovld),
    .front_busy(front_busy)
  );

  // decimation filter

  dfe_fir u_fir (
    .clk(clk_fir),
    .rst_n(rst_mod_n),
    .x_i(x_i),
    .x_q(x_q),
    .x_valid(x_valid),
    .x_start(x_start),
    .x_ovld(x_ovld),
    .cfg_decim(cfg_decim),
    .cfg_taps(cfg_taps),
    .cfg_fir_shift(cfg_fir_shift),
    .cfg_profile_auto(cfg_profile_auto),
    .cfg_profile_sel(cfg_profile_sel),
    .cfg_profile_en(cfg_profile_en),
    .profile_est(profile_est),
    .hist_i0_csb0(hist_i0_csb0),
    .hist_i0_web0(hist_i0_web0),
    .hist_i0_addr0_n(hist_i0_addr0_n),
    .hist_i0_din0(hist_i0_din0),
    .hist_i0_dout0(hist_i0_dout0),
    .hist_i0_csb1(hist_i0_csb1),
    .hist_i0_addr1_n(hist_i0_addr1_n),
    .hist_i0_dout1(hist_i0_dout1),
    .hist_i1_csb0(hist_i1_csb0),
    .hist_i1_web0(hist_i1_web0),
    .hist_i1_addr0_n(hist_i1_addr0_n),
    .hist_i1_din0(hist_i1_din0),
    .hist_i1_dout0(hist_i1_dout0),
    .hist_i1_csb1(hist_i1_csb1),
    .hist_i1_addr1_n(hist_i1_addr1_n),
    .hist_i1_dout1(hist_i1_dout1),
    .hist_q0_csb0(hist_q0_csb0),
    .hist_q0_web0(hist_q0_web0),
    .hist_q0_addr0_n(hist_q0_addr0_n),
    .hist_q0_din0(hist_q0_din0),
    .hist_q0_dout0(hist_q0_dout0),
    .hist_q0_csb1(hist_q0_csb1),
    .hist_q0_addr1_n(hist_q0_addr1_n),
    .hist_q0_dout1(hist_q0_dout1),
    .hist_q1_csb0(hist_q1_csb0),
    .hist_q1_web0(hist_q1_web0),
    .hist_q1_addr0_n(hist_q1_addr0_n),
    .hist_q1_din0(hist_q1_din0),
    .hist_q1_dout0(hist_q1_dout0),
    .hist_q1_csb1(hist_q1_csb1),
    .hist_q1_addr1_n(hist_q1_addr1_n),
    .hist_q1_dout1(hist_q1_dout1),
    .coef0_csb1(coef0_csb1),
    .coef0_addr1_n(coef0_addr1_n),
    .coef0_dout1(coef0_dout1),
    .coef1_csb1(coef1_csb1),
    .coef1_addr1_n(coef1_addr1_n),
    .coef1_dout1(coef1_dout1),
    .word_valid(word_valid),
    .word_skip(word_skip),
    .word_block0(word_block0),
    .word_ovld(word_ovld),
    .word_data(word_data),
    .fir_busy(fir_busy),
    .fir_active(fir_active),
    .fir_profile(fir_profile)
  );

  // history writes always carry both halves
  assign hist_i0_wmask0_n = 4'h0;
  assign hist_i1_wmask0_n = 4'h0;
  assign hist_q0_wmask0_n = 4'h0;
  assign hist_q1_wmask0_n = 4'h0;

  // calibration

  dfe_lms u_lms (
    .clk(clk_cal),
    .rst_n(rst_mod_n),
    .cal_valid(in_cal),
    .cal_start(in_cal & in_start),
    .y_valid(y_cal_valid),
    .y_i(y_i),
    .y_q(y_q),
    .mod_stop(mod_stop),
    .cfg_cal_en(cfg_cal_en),
    .cfg_loop_delay(cfg_loop_delay),
    .cfg_mu_p(cfg_mu_p),
    .cfg_mu_g(cfg_mu_g),
    .cfg_mu_t(cfg_mu_t),
    .work_ready(work_ready),
    .load_word0(load_word0),
    .load_word1(load_word1),
    .load_data0(load_data0),
    .load_data1(load_data1),
    .dac_bits(dac_bits),
    .dac_en(dac_en),
    .lms_idle(lms_idle),
    .lms_busy(lms_busy),
    .store_req(store_req),
    .work_dirty(work_dirty),
    .work_g(work_g),
    .work_gc(work_gc),
    .work_pt(work_pt),
    .work_s(work_s)
  );

  dfe_est u_est (
    .clk(clk_cal),
    .rst_n(rst_mod_n),
    .rst_q_n(rst_mod_q_n),
    .cfg_cal_en(cfg_cal_en),
    .cfg_cal_index(cfg_cal_index),
    .cfg_tau_thr0(cfg_tau_thr0),
    .cfg_tau_thr1(cfg_tau_thr1),
    .cfg_tau_thr2(cfg_tau_thr2),
    .lms_idle(lms_idle),
    .lms_busy(lms_busy),
    .store_req(store_req),
    .work_dirty(work_dirty),
    .work_g(work_g),
    .work_gc(work_gc),
    .work_pt(work_pt),
    .work_s(work_s),
    .work_ready(work_ready),
    .load_word0(load_word0),
    .load_word1(load_word1),
    .load_data0(load_data0),
    .load_data1(load_data1),
    .est_req(est_req),
    .est_we(est_we),
    .est_sel(est_sel),
    .est_addr(est_addr),
    .est_wdata(est_wdata),
    .est_ack(est_ack),
    .est_rdata(est_rdata),
    .est0_csb0(est0_csb0),
    .est0_web0(est0_web0),
    .est0_wmask0_n(est0_wmask0_n),
    .est0_addr0_n(est0_addr0_n),
    .est0_din0(est0_din0),
    .est0_dout0(est0_dout0),
    .est0_csb1(est0_csb1),
    .est0_addr1_n(est0_addr1_n),
    .est1_csb0(est1_csb0),
    .est1_web0(est1_web0),
    .est1_wmask0_n(est1_wmask0_n),
    .est1_addr0_n(est1_addr0_n),
    .est1_din0(est1_din0),
    .est1_dout0(est1_dout0),
    .est1_csb1(est1_csb1),
    .est1_addr1_n(est1_addr1_n),
    .irc_gamma(irc_gamma),
    .irc_phi(irc_phi),
    .profile_est(profile_est),
    .slot_done(slot_done),
    .cal_busy(cal_busy)
  );

  // mod-domain configuration copy and memory commands

  dfe_cmd u_cmd (
    .clk(clk_cmd),
    .clk_root(mod_clk_root),
    .rst_n(rst_mod_n),
    .rst_q_n(rst_mod_q_n),
    .ch_req(ch_req),
    .ch_op(ch_op),
    .ch_addr(ch_addr),
    .ch_wdata(ch_wdata),
    .ch_cfg(ch_cfg),
    .ch_ack(ch_ack),
    .ch_err(ch_err),
    .ch_rdata(ch_rdata),
    .cfg_decim(cfg_decim),
    .cfg_taps(cfg_taps),
    .cfg_fir_shift(cfg_fir_shift),
    .cfg_profile_auto(cfg_profile_auto),
    .cfg_profile_sel(cfg_profile_sel),
    .cfg_profile_en(cfg_profile_en),
    .cfg_irc_auto(cfg_irc_auto),
    .cfg_irc_gamma(cfg_irc_gamma),
    .cfg_irc_phi(cfg_irc_phi),
    .cfg_cal_en(cfg_cal_en),
    .cfg_loop_delay(cfg_loop_delay),
    .cfg_mu_p(cfg_mu_p),
    .cfg_mu_g(cfg_mu_g),
    .cfg_mu_t(cfg_mu_t),
    .cfg_cal_index(cfg_cal_index),
    .cfg_tau_thr0(cfg_tau_thr0),
    .cfg_tau_thr1(cfg_tau_thr1),
    .cfg_tau_thr2(cfg_tau_thr2),
    .cfg_valid(cfg_valid),
    .fir_active(fir_active),
    .fir_profile(fir_profile),
    .slot_active(in_cal),
    .drop_count(drop_count),
    .coef0_csb0(coef0_csb0),
    .coef0_web0(coef0_web0),
    .coef0_wmask0_n(coef0_wmask0_n),
    .coef0_addr0_n(coef0_addr0_n),
    .coef0_din0(coef0_din0),
    .coef0_dout0(coef0_dout0),
    .coef1_csb0(coef1_csb0),
    .coef1_web0(coef1_web0),
    .coef1_wmask0_n(coef1_wmask0_n),
    .coef1_addr0_n(coef1_addr0_n),
    .coef1_din0(coef1_din0),
    .coef1_dout0(coef1_dout0),
    .est_req(est_req),
    .est_we(est_we),
    .est_sel(est_sel),
    .est_addr(est_addr),
    .est_wdata(est_wdata),
    .est_ack(est_ack),
    .est_rdata(est_rdata),
    .cmd_req_seen(cmd_req_seen),
    .cmd_busy(cmd_busy),
    .cmd_fir_busy(cmd_fir_busy),
    .cmd_cal_busy(cmd_cal_busy)
  );

  // output fifo

  dfe_ofifo u_ofifo (
    .wclk(mod_clk_root),
    .wrst_n(rst_mod_n),
    .wrst_q_n(rst_mod_q_n),
    .word_valid(word_valid),
    .word_skip(word_skip),
    .word_block0(word_block0),
    .word_ovld(word_ovld),
    .word_data(word_data),
    .wr_link(wr_link),
    .wr_stop(wr_stop),
    .wr_flush(wr_flush),
    .wr_idle(wr_idle),
    .wr_empty(wr_empty),
    .wr_zero(wr_zero),
    .wr_ready(wr_ready),
    .drop_count(drop_count),
    .drop_toggle(drop_toggle),
    .rclk(bb_clk_root),
    .rrst_q_n(rst_bb_q_n),
    .rd_link_a(rd_link_a),
    .rd_link_s(rd_link_s),
    .rd_flush(rd_flush),
    .rd_ready(rd_ready),
    .bb_data(bb_data),
    .bb_first(bb_first),
    .bb_ovld(bb_ovld),
    .bb_valid(bb_valid),
    .bb_ready(bb_ready)
  );

  // reset, stop and link control

  dfe_pmc u_pmc (
    .hclk(hclk_root),
    .rst_h_n(rst_h_n),
    .pm_mod_stop_req(pm_mod_stop_req),
    .pm_bb_stop_req(pm_bb_stop_req),
    .pm_mod_stop_ack(pm_mod_stop_ack),
    .pm_bb_stop_ack(pm_bb_stop_ack),
    .chan_idle(chan_idle),
    .cfg_applied(cfg_applied),
    .mod_alive_h(mod_alive_h),
    .mod_avail(mod_avail),
    .settled(settled),
    .ev_slot_done(ev_slot_done),
    .ev_word_dropped(ev_word_dropped),
    .status(pmc_status),
    .mod_clk(mod_clk_root),
    .rst_mod_n(rst_mod_n),
    .slot_done(slot_done),
    .mod_stop(mod_stop),
    .wr_idle(wr_idle),
    .wr_empty(wr_empty),
    .wr_zero(wr_zero),
    .wr_ready(wr_ready),
    .drop_toggle(drop_toggle),
    .wr_link(wr_link),
    .wr_stop(wr_stop),
    .wr_flush(wr_flush),
    .bb_clk(bb_clk_root),
    .rst_bb_n(rst_bb_n),
    .rst_bb_q_n(rst_bb_q_n),
    .rd_ready(rd_ready),
    .rd_link_a(rd_link_a),
    .rd_link_s(rd_link_s),
    .rd_flush(rd_flush)
  );

  // ahb slave and registers

  dfe_ahb u_ahb (
    .clk(hclk_root),
    .rst_n(rst_h_n),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hready),
    .hreadyout(hreadyout),
    .hrdata(hrdata),
    .hresp(hresp),
    .reg_write(reg_write),
    .reg_index(reg_index),
    .reg_wdata(reg_wdata),
    .read_data(read_data),
    .cfg_write_hold(cfg_write_hold),
    .cfg_busy(cfg_busy),
    .cmd_start(cmd_start),
    .cmd_op(cmd_op),
    .cmd_addr(cmd_addr),
    .cmd_done(cmd_done),
    .cmd_fail(cmd_fail),
    .cmd_rdata(cmd_rdata),
    .mod_avail(mod_avail),
    .ahb_error(ahb_error)
  );

  dfe_regs u_regs (
    .clk(hclk_root),
    .rst_n(rst_h_n),
    .scan_en(scan_en),
    .reg_write(reg_write),
    .reg_index(reg_index),
    .reg_wdata(reg_wdata),
    .read_index(reg_index),
    .read_data(read_data),
    .cfg_write_hold(cfg_write_hold),
    .cfg_busy(cfg_busy),
    .cmd_start(cmd_start),
    .cmd_op(cmd_op),
    .cmd_addr(cmd_addr),
    .cmd_wdata(reg_wdata),
    .cmd_done(cmd_done),
    .cmd_fail(cmd_fail),
    .cmd_rdata(cmd_rdata),
    .ahb_error(ahb_error),
    .ch_req(ch_req),
    .ch_op(ch_op),
    .ch_addr(ch_addr),
    .ch_wdata(ch_wdata),
    .ch_cfg(ch_cfg),
    .ch_ack(ch_ack),
    .ch_err(ch_err),
    .ch_rdata(ch_rdata),
    .mod_alive_h(mod_alive_h),
    .mod_avail(mod_avail),
    .settled(settled),
    .ev_slot_done(ev_slot_done),
    .ev_word_dropped(ev_word_dropped),
    .pmc_status(pmc_status),
    .chan_idle(chan_idle),
    .cfg_applied(cfg_applied),
    .irq(irq)
  );
  assign scan_out = 8'h00;

endmodule

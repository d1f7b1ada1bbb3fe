`timescale 1ns / 1ps

module tb_datapath #(
  parameter int MACS = 4
);

  localparam int MAX_CYCLES = 20000;
  localparam int MAX_WORDS = 2000;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;

  // stimulus
  logic [44:0]  stim [MAX_CYCLES];
  logic [127:0] config_table [64];
  logic [31:0]  coef0_init [256];
  logic [31:0]  coef1_init [256];
  logic [39:0]  expected [MAX_WORDS];
  logic [31:0]  counts [3];
  string        dir;

  logic [31:0] mod_data = '0;
  logic [1:0]  mod_ovld = '0;
  logic        mod_chirp = 1'b0;
  logic        mod_cal = 1'b0;
  logic [7:0]  config_index = '0;
  logic [127:0] cfg;

  // front end
  logic [1:0]  mod_dac_test;
  logic        mod_dac_test_en;
  logic [31:0] in_data;
  logic [1:0]  in_ovld;
  logic        in_chirp;
  logic        in_cal;
  logic        in_valid;
  logic        in_start;
  logic        chirp_q1;
  logic        cal_q1;
  logic        en_front;
  logic        en_fir;
  logic        en_cal;
  logic        en_cmd;
  logic        front_busy;
  logic        fir_busy;
  logic        clk_front;
  logic        clk_fir;
  logic        front_open;
  logic        fir_open;

  logic signed [11:0] y_i;
  logic signed [11:0] y_q;
  logic        y_valid;
  logic        y_start;
  logic        y_chirp;
  logic        y_ovld_i;
  logic        y_ovld_q;
  logic        cal_valid;
  logic        cal_start;
  logic        unused_valid;
  logic        unused_start;
  logic        unused_chirp;
  logic        unused_cal_valid;
  logic        unused_cal_start;
  logic [15:0] x_i;
  logic [15:0] x_q;
  logic        x_valid;
  logic        x_start;
  logic        x_ovld;

  logic        word_valid;
  logic        word_skip;
  logic        word_block0;
  logic        word_ovld;
  logic [31:0] word_data;
  logic        fir_active;
  logic [1:0]  fir_profile;

  // memories
  logic        hist_csb0 [4];
  logic        hist_web0 [4];
  logic [7:0]  hist_addr0_n [4];
  logic [31:0] hist_din0 [4];
  logic [31:0] hist_dout0 [4];
  logic        hist_csb1 [4];
  logic [7:0]  hist_addr1_n [4];
  logic [31:0] hist_dout1 [4];
  logic        coef_csb1 [2];
  logic [7:0]  coef_addr1_n [2];
  logic [31:0] coef_dout1 [2];
  logic [31:0] coef_dout0 [2];
  int          collisions [6];

  always #6 clk = ~clk;

  // clock gates, latch open while the clock is low
  always_latch begin
    if (!clk) begin
      front_open = en_front;
      fir_open = en_fir;
    end
  end

  assign clk_front = clk & front_open;
  assign clk_fir = clk & fir_open;

  assign cfg = config_table[config_index];

  dfe_input u_input (
    .clk(clk),
    .rst_n(rst_n),
    .mod_data(mod_data),
    .mod_ovld(mod_ovld),
    .mod_chirp(mod_chirp),
    .mod_cal(mod_cal),
    .cfg_valid(1'b1),
    .dac_bits(2'b00),
    .dac_en(1'b0),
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
    .clk(clk),
    .rst_n(rst_n),
    .chirp_q1(chirp_q1),
    .cal_q1(cal_q1),
    .front_busy(front_busy),
    .fir_busy(fir_busy),
    .cal_busy(1'b0),
    .cmd_busy(1'b0),
    .cmd_req_seen(1'b0),
    .en_front(en_front),
    .en_fir(en_fir),
    .en_cal(en_cal),
    .en_cmd(en_cmd)
  );

  dfe_cic u_cic_i (
    .clk(clk_front),
    .rst_n(rst_n),
    .in_samples(in_data[15:0]),
    .in_valid(in_valid),
    .in_start(in_start),
    .in_chirp(in_chirp),
    .in_ovld(in_ovld[0]),
    .y(y_i),
    .y_valid(y_valid),
    .y_start(y_start),
    .y_chirp(y_chirp),
    .y_ovld(y_ovld_i),
    .cal_valid(cal_valid),
    .cal_start(cal_start)
  );

  dfe_cic u_cic_q (
    .clk(clk_front),
    .rst_n(rst_n),
    .in_samples(in_data[31:16]),
    .in_valid(in_valid),
    .in_start(in_start),
    .in_chirp(in_chirp),
    .in_ovld(in_ovld[1]),
    .y(y_q),
    .y_valid(unused_valid),
    .y_start(unused_start),
    .y_chirp(unused_chirp),
    .y_ovld(y_ovld_q),
    .cal_valid(unused_cal_valid),
    .cal_start(unused_cal_start)
  );

  dfe_irc u_irc (
    .clk(clk_front),
    .rst_n(rst_n),
    .y_i(y_i),
    .y_q(y_q),
    .y_valid(y_valid),
    .y_start(y_start),
    .y_chirp(y_chirp),
    .y_ovld({y_ovld_q, y_ovld_i}),
    .cfg_irc_auto(cfg[44]),
    .cfg_irc_gamma(cfg[63:48]),
    .cfg_irc_phi(cfg[79:64]),
    .irc_gamma(cfg[95:80]),
    .irc_phi(cfg[111:96]),
    .x_i(x_i),
    .x_q(x_q),
    .x_valid(x_valid),
    .x_start(x_start),
    .x_ovld(x_ovld),
    .front_busy(front_busy)
  );

  dfe_fir #(.MACS(MACS)) u_fir (
    .clk(clk_fir),
    .rst_n(rst_n),
    .x_i(x_i),
    .x_q(x_q),
    .x_valid(x_valid),
    .x_start(x_start),
    .x_ovld(x_ovld),
    .cfg_decim(cfg[6:0]),
    .cfg_taps(cfg[14:8]),
    .cfg_fir_shift(cfg[20:16]),
    .cfg_profile_auto(cfg[24]),
    .cfg_profile_sel(cfg[29:28]),
    .cfg_profile_en(cfg[35:32]),
    .profile_est(cfg[41:40]),
    .hist_i0_csb0(hist_csb0[0]),
    .hist_i0_web0(hist_web0[0]),
    .hist_i0_addr0_n(hist_addr0_n[0]),
    .hist_i0_din0(hist_din0[0]),
    .hist_i0_dout0(hist_dout0[0]),
    .hist_i0_csb1(hist_csb1[0]),
    .hist_i0_addr1_n(hist_addr1_n[0]),
    .hist_i0_dout1(hist_dout1[0]),
    .hist_i1_csb0(hist_csb0[1]),
    .hist_i1_web0(hist_web0[1]),
    .hist_i1_addr0_n(hist_addr0_n[1]),
    .hist_i1_din0(hist_din0[1]),
    .hist_i1_dout0(hist_dout0[1]),
    .hist_i1_csb1(hist_csb1[1]),
    .hist_i1_addr1_n(hist_addr1_n[1]),
    .hist_i1_dout1(hist_dout1[1]),
    .hist_q0_csb0(hist_csb0[2]),
    .hist_q0_web0(hist_web0[2]),
    .hist_q0_addr0_n(hist_addr0_n[2]),
    .hist_q0_din0(hist_din0[2]),
    .hist_q0_dout0(hist_dout0[2]),
    .hist_q0_csb1(hist_csb1[2]),
    .hist_q0_addr1_n(hist_addr1_n[2]),
    .hist_q0_dout1(hist_dout1[2]),
    .hist_q1_csb0(hist_csb0[3]),
    .hist_q1_web0(hist_web0[3]),
    .hist_q1_addr0_n(hist_addr0_n[3]),
    .hist_q1_din0(hist_din0[3]),
    .hist_q1_dout0(hist_dout0[3]),
    .hist_q1_csb1(hist_csb1[3]),
    .hist_q1_addr1_n(hist_addr1_n[3]),
    .hist_q1_dout1(hist_dout1[3]),
    .coef0_csb1(coef_csb1[0]),
    .coef0_addr1_n(coef_addr1_n[0]),
    .coef0_dout1(coef_dout1[0]),
    .coef1_csb1(coef_csb1[1]),
    .coef1_addr1_n(coef_addr1_n[1]),
    .coef1_dout1(coef_dout1[1]),
    .word_valid(word_valid),
    .word_skip(word_skip),
    .word_block0(word_block0),
    .word_ovld(word_ovld),
    .word_data(word_data),
    .fir_busy(fir_busy),
    .fir_active(fir_active),
    .fir_profile(fir_profile)
  );

  for (genvar n = 0; n < 4; n++) begin : g_hist
    sram_model u_hist (
      .clk(clk_fir),
      .check(rst_n),
      .csb0(hist_csb0[n]),
      .web0(hist_web0[n]),
      .wmask0_n(4'b0000),
      .addr0_n(hist_addr0_n[n]),
      .din0(hist_din0[n]),
      .dout0(hist_dout0[n]),
      .csb1(hist_csb1[n]),
      .addr1_n(hist_addr1_n[n]),
      .dout1(hist_dout1[n]),
      .collisions(collisions[n])
    );
  end

  for (genvar n = 0; n < 2; n++) begin : g_coef
    sram_model u_coef (
      .clk(clk_fir),
      .check(rst_n),
      .csb0(1'b1),
      .web0(1'b1),
      .wmask0_n(4'b1111),
      .addr0_n(8'hff),
      .din0(32'h0),
      .dout0(coef_dout0[n]),
      .csb1(coef_csb1[n]),
      .addr1_n(coef_addr1_n[n]),
      .dout1(coef_dout1[n]),
      .collisions(collisions[4 + n])
    );
  end

  // checks
  int words_seen = 0;
  int errors = 0;
  logic [22:0] control;
  logic previous_active = 1'b0;
  logic [1:0] previous_profile = '0;

  always @(negedge clk) begin
    if (rst_n && word_valid) begin
      if (words_seen >= int'(counts[1])) begin
        errors++;
        $display("word %0d: more words than expected", words_seen);
      end else if ({word_skip, word_block0, word_ovld, word_data} != expected[words_seen][34:0]) begin
        errors++;
        if (errors <= 10) begin
          $display("word %0d: got skip %0d block0 %0d ovld %0d data %08x, expected %010x",
                   words_seen, word_skip, word_block0, word_ovld, word_data, expected[words_seen]);
        end
      end
      words_seen++;
    end

    // control outputs are never unknown once reset has acted
    control = {word_valid, word_skip, word_block0, word_ovld, fir_busy, fir_active, fir_profile,
               en_front, en_fir, en_cal, en_cmd, x_valid, y_valid, hist_csb0[0], hist_web0[0],
               hist_csb1[0], hist_csb0[1], hist_csb1[1], coef_csb1[0], coef_csb1[1],
               mod_dac_test_en, in_valid};
    if (rst_n && $isunknown(control)) begin
      errors++;
      if (errors <= 3) begin
        $display("%t unknown control output %b", $time, control);
      end
    end

    // a coefficient read must be covered by fir_active and fir_profile in its cycle and the one before
    for (int n = 0; n < 2; n++) begin
      if (rst_n && !coef_csb1[n]) begin
        if (!fir_active || fir_profile != ~coef_addr1_n[n][7:6]
            || !previous_active || previous_profile != ~coef_addr1_n[n][7:6]) begin
          errors++;
          $display("%t coefficient read of profile %0d not covered by fir_active", $time,
                   ~coef_addr1_n[n][7:6]);
        end
      end
    end
    previous_active <= fir_active;
    previous_profile <= fir_profile;
  end

  initial begin
    int line;
    int total;

    if (!$value$plusargs("dir=%s", dir)) begin
      $fatal(1, "no +dir= given");
    end
    $readmemh({dir, "/counts.hex"}, counts);
    $readmemh({dir, "/stim.hex"}, stim, 0, int'(counts[0]) - 1);
    $readmemh({dir, "/config.hex"}, config_table, 0, int'(counts[2]) - 1);
    $readmemh({dir, "/coef0.hex"}, coef0_init);
    $readmemh({dir, "/coef1.hex"}, coef1_init);
    $readmemh({dir, "/words.hex"}, expected, 0, int'(counts[1]) - 1);

    #1;
    for (int i = 0; i < 256; i++) begin
      g_coef[0].u_coef.memory[i] = coef0_init[i];
      g_coef[1].u_coef.memory[i] = coef1_init[i];
    end

    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    total = int'(counts[0]);
    for (line = 0; line < total; line++) begin
      @(negedge clk);
      mod_data = stim[line][31:0];
      mod_cal = stim[line][32];
      mod_chirp = stim[line][33];
      mod_ovld = stim[line][35:34];
      config_index = stim[line][43:36];
      rst_n = !stim[line][44];
    end
    repeat (4) @(negedge clk);

    for (int n = 0; n < 6; n++) begin
      errors += collisions[n];
    end
    if (words_seen != int'(counts[1])) begin
      errors++;
      $display("saw %0d words, expected %0d", words_seen, counts[1]);
    end
    if (errors == 0) begin
      $display("PASS: %0d words over %0d cycles, MACS_PER_RAIL %0d", words_seen, total, MACS);
    end else begin
      $display("FAIL: %0d errors, %0d words seen", errors, words_seen);
      $fatal(1, "signal path test failed");
    end
    $finish;
  end

endmodule

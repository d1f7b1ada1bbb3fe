module tb_calibration;

  localparam int MAX_CYCLES = 20000;
  localparam int MAX_WRITES = 256;

  logic         clk = 1'b0;
  logic         clock_en;
  logic         gate_open = 1'b1;
  logic         clk_cal;
  logic [135:0] stim [MAX_CYCLES];
  logic [71:0]  expect_words [MAX_CYCLES];
  logic [75:0]  writes [MAX_WRITES];
  int           cycles;
  int           write_count;
  int           writes_seen;
  int           errors;

  // clock gate, opened while the clock is low
  always @(negedge clk) begin
    gate_open <= clock_en;
  end

  assign clk_cal = clk & gate_open;

  // ports
  logic        rst_n;
  logic        rst_q_n;
  logic        cal_valid;
  logic        cal_start;
  logic        y_valid;
  logic [11:0] y_i;
  logic [11:0] y_q;
  logic        mod_stop;
  logic        cfg_cal_en;
  logic [3:0]  cfg_loop_delay;
  logic [3:0]  cfg_mu_p;
  logic [3:0]  cfg_mu_g;
  logic [3:0]  cfg_mu_t;
  logic [6:0]  cfg_cal_index;
  logic [11:0] cfg_tau_thr0;
  logic [11:0] cfg_tau_thr1;
  logic [11:0] cfg_tau_thr2;
  logic        est_req;
  logic        est_we;
  logic        est_sel;
  logic [7:0]  est_addr;
  logic [31:0] est_wdata;

  logic [1:0]  dac_bits;
  logic        dac_en;
  logic        lms_idle;
  logic        lms_busy;
  logic        store_req;
  logic        work_dirty;
  logic [31:0] work_g;
  logic [31:0] work_gc;
  logic [31:0] work_pt;
  logic [31:0] work_s;
  logic        work_ready;
  logic        load_word0;
  logic        load_word1;
  logic [31:0] load_data0;
  logic [31:0] load_data1;
  logic        est_ack;
  logic [31:0] est_rdata;
  logic [15:0] irc_gamma;
  logic [15:0] irc_phi;
  logic [1:0]  profile_est;
  logic        slot_done;
  logic        cal_busy;

  logic        est0_csb0;
  logic        est0_web0;
  logic [3:0]  est0_wmask0_n;
  logic [7:0]  est0_addr0_n;
  logic [31:0] est0_din0;
  logic [31:0] est0_dout0;
  logic        est0_csb1;
  logic [7:0]  est0_addr1_n;
  logic        est1_csb0;
  logic        est1_web0;
  logic [3:0]  est1_wmask0_n;
  logic [7:0]  est1_addr0_n;
  logic [31:0] est1_din0;
  logic [31:0] est1_dout0;
  logic        est1_csb1;
  logic [7:0]  est1_addr1_n;

  dfe_lms u_lms (
    .clk(clk_cal), .rst_n(rst_n),
    .cal_valid(cal_valid), .cal_start(cal_start), .y_valid(y_valid), .y_i(y_i), .y_q(y_q),
    .mod_stop(mod_stop),
    .cfg_cal_en(cfg_cal_en), .cfg_loop_delay(cfg_loop_delay),
    .cfg_mu_p(cfg_mu_p), .cfg_mu_g(cfg_mu_g), .cfg_mu_t(cfg_mu_t),
    .work_ready(work_ready), .load_word0(load_word0), .load_word1(load_word1),
    .load_data0(load_data0), .load_data1(load_data1),
    .dac_bits(dac_bits), .dac_en(dac_en), .lms_idle(lms_idle), .lms_busy(lms_busy),
    .store_req(store_req), .work_dirty(work_dirty),
    .work_g(work_g), .work_gc(work_gc), .work_pt(work_pt), .work_s(work_s)
  );

  dfe_est u_est (
    .clk(clk_cal), .rst_n(rst_n), .rst_q_n(rst_q_n),
    .cfg_cal_en(cfg_cal_en), .cfg_cal_index(cfg_cal_index),
    .cfg_tau_thr0(cfg_tau_thr0), .cfg_tau_thr1(cfg_tau_thr1), .cfg_tau_thr2(cfg_tau_thr2),
    .lms_idle(lms_idle), .lms_busy(lms_busy), .store_req(store_req), .work_dirty(work_dirty),
    .work_g(work_g), .work_gc(work_gc), .work_pt(work_pt), .work_s(work_s),
    .work_ready(work_ready), .load_word0(load_word0), .load_word1(load_word1),
    .load_data0(load_data0), .load_data1(load_data1),
    .est_req(est_req), .est_we(est_we), .est_sel(est_sel), .est_addr(est_addr),
    .est_wdata(est_wdata), .est_ack(est_ack), .est_rdata(est_rdata),
    .est0_csb0(est0_csb0), .est0_web0(est0_web0), .est0_wmask0_n(est0_wmask0_n),
    .est0_addr0_n(est0_addr0_n), .est0_din0(est0_din0), .est0_dout0(est0_dout0),
    .est0_csb1(est0_csb1), .est0_addr1_n(est0_addr1_n),
    .est1_csb0(est1_csb0), .est1_web0(est1_web0), .est1_wmask0_n(est1_wmask0_n),
    .est1_addr0_n(est1_addr0_n), .est1_din0(est1_din0), .est1_dout0(est1_dout0),
    .est1_csb1(est1_csb1), .est1_addr1_n(est1_addr1_n),
    .irc_gamma(irc_gamma), .irc_phi(irc_phi), .profile_est(profile_est),
    .slot_done(slot_done), .cal_busy(cal_busy)
  );

  est_sram_model u_est0 (
    .clk0(clk_cal), .csb0(est0_csb0), .web0(est0_web0), .wmask0_n(est0_wmask0_n),
    .addr0_n(est0_addr0_n), .din0(est0_din0), .dout0(est0_dout0)
  );

  est_sram_model u_est1 (
    .clk0(clk_cal), .csb0(est1_csb0), .web0(est1_web0), .wmask0_n(est1_wmask0_n),
    .addr0_n(est1_addr0_n), .din0(est1_din0), .dout0(est1_dout0)
  );

  always #5 clk = ~clk;

  task automatic apply(input logic [135:0] word);
    {clock_en, rst_n, rst_q_n, cal_valid, cal_start, y_valid, y_i, y_q, mod_stop, cfg_cal_en,
     cfg_loop_delay, cfg_mu_p, cfg_mu_g, cfg_mu_t, cfg_cal_index,
     cfg_tau_thr0, cfg_tau_thr1, cfg_tau_thr2,
     est_req, est_we, est_sel, est_addr, est_wdata} = word[133:0];
  endtask

  task automatic compare(input int cycle, input logic [71:0] want);
    logic [71:0] seen;
    logic [71:0] mask;
    seen = {dac_bits, dac_en, est_ack, est_rdata, irc_gamma, irc_phi, profile_est, slot_done, cal_busy};
    mask = '1;
    if (!want[68]) begin
      mask[67:36] = '0;
    end
    if ((seen & mask) !== (want & mask)) begin
      errors++;
      if (errors <= 10) begin
        $display("cycle %0d: outputs %h, model %h", cycle, seen & mask, want & mask);
      end
    end
  endtask

  task automatic check_write(input int cycle, input int number, input logic [7:0] address,
                             input logic [31:0] data);
    if (writes_seen >= write_count || writes[writes_seen] !== {cycle[31:0], 4'(number), address, data}) begin
      errors++;
      if (errors <= 10) begin
        $display("cycle %0d: write sram %0d word %0d data %h not in the model's order", cycle, number, address, data);
      end
    end
    writes_seen++;
  endtask

  initial begin
    int file;
    string folder;
    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = ".";
    end
    file = $fopen({folder, "/counts.txt"}, "r");
    if (file == 0 || $fscanf(file, "%d %d", cycles, write_count) != 2 || cycles > MAX_CYCLES) begin
      $display("0 passed, 1 failed");
      $finish;
    end
    $readmemh({folder, "/stim.hex"}, stim, 0, cycles - 1);
    $readmemh({folder, "/expect.hex"}, expect_words, 0, cycles - 1);
    if (write_count > 0) begin
      $readmemh({folder, "/writes.hex"}, writes, 0, write_count - 1);
    end
    errors = 0;
    writes_seen = 0;
    rst_n = 1'b1;
    #1;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      apply(stim[cycle]);
      #3;
      compare(cycle, expect_words[cycle]);

      // the reset-free command stages hold arbitrary values until the synchronized reset has cleared them
      if (cycle >= 3 && clock_en && !est0_csb0 && !est0_web0) begin
        check_write(cycle, 0, ~est0_addr0_n, est0_din0);
      end
      if (cycle >= 3 && clock_en && !est1_csb0 && !est1_web0) begin
        check_write(cycle, 1, ~est1_addr0_n, est1_din0);
      end
      @(posedge clk);
      #1;
    end
    if (writes_seen != write_count) begin
      errors++;
      $display("%0d store writes, model %0d", writes_seen, write_count);
    end
    $display("%0d cycles, %0d store writes, %0d mismatches", cycles, writes_seen, errors);
    if (errors == 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed");
    end
    $finish;
  end

endmodule

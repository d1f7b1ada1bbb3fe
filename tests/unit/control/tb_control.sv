`timescale 1ns / 1ps
`default_nettype none

module tb_control;

  // clocks, each can stop at any phase
  logic hclk = 1'b0;
  logic mod_clk = 1'b0;
  logic bb_clk = 1'b0;
  logic mod_run = 1'b1;
  logic bb_run = 1'b1;
  real  mod_half = 6.0605;
  real  bb_half = 8.0;

  always #10.0 hclk = ~hclk;

  always begin
    #(mod_half);
    if (mod_run) begin
      mod_clk = ~mod_clk;
    end
  end

  always begin
    #(bb_half);
    if (bb_run) begin
      bb_clk = ~bb_clk;
    end
  end

  logic por_n = 1'b1;
  logic hresetn = 1'b1;
  logic srst_mod_n = 1'b1;
  logic srst_bb_n = 1'b1;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;

  logic mod_clk_root;
  logic bb_clk_root;
  logic hclk_root;

  dfe_clk_mux u_mod_mux (.clk0(mod_clk), .clk1(1'b0), .sel(scan_mode), .clk_out(mod_clk_root));
  dfe_clk_mux u_bb_mux (.clk0(bb_clk), .clk1(1'b0), .sel(scan_mode), .clk_out(bb_clk_root));
  dfe_clk_mux u_h_mux (.clk0(hclk), .clk1(1'b0), .sel(scan_mode), .clk_out(hclk_root));

  logic rst_mod_n;
  logic rst_bb_n;
  logic rst_h_n;
  logic rst_mod_q_n;
  logic rst_bb_q_n;

  dfe_rst_sync u_rst_mod (.clk(mod_clk_root), .arst_n(por_n & srst_mod_n), .scan_mode(scan_mode), .rst_n(rst_mod_n));
  dfe_rst_sync u_rst_bb (.clk(bb_clk_root), .arst_n(por_n & srst_bb_n), .scan_mode(scan_mode), .rst_n(rst_bb_n));
  dfe_rst_sync u_rst_h (.clk(hclk_root), .arst_n(por_n & hresetn), .scan_mode(scan_mode), .rst_n(rst_h_n));
  dfe_sync #(.RESET_VALUE(1'b1)) u_rst_mod_cancel (.clk(mod_clk_root), .rst_n(1'b1), .d(rst_mod_n), .q(rst_mod_q_n));
  dfe_sync #(.RESET_VALUE(1'b1)) u_rst_bb_cancel (.clk(bb_clk_root), .rst_n(1'b1), .d(rst_bb_n), .q(rst_bb_q_n));

  // stand-in for dfe_gate_ctl: open during reset and for four cycles after it
  logic       en_cmd;
  logic       en_fir;
  logic       en_cal;
  logic [2:0] reset_hold;
  logic       clk_cmd;
  logic       clk_fir;
  logic       clk_cal;
  logic       cmd_req_seen;
  logic       cmd_busy;
  logic       cmd_fir_busy;
  logic       cmd_cal_busy;
  logic       chirp;

  always_ff @(posedge mod_clk_root or negedge rst_mod_n) begin
    if (!rst_mod_n) begin
      reset_hold <= 3'd4;
      en_cmd <= 1'b1;
      en_fir <= 1'b1;
      en_cal <= 1'b1;
    end else begin
      if (reset_hold != 3'd0) begin
        reset_hold <= reset_hold - 3'd1;
      end
      en_cmd <= cmd_busy | cmd_req_seen | (reset_hold != 3'd0);
      en_fir <= cmd_fir_busy | chirp | (reset_hold != 3'd0);
      en_cal <= cmd_cal_busy | (reset_hold != 3'd0);
    end
  end

  dfe_icg u_cg_cmd (.clk(mod_clk_root), .en(en_cmd), .test_en(scan_en), .gclk(clk_cmd));
  dfe_icg u_cg_fir (.clk(mod_clk_root), .en(en_fir), .test_en(scan_en), .gclk(clk_fir));
  dfe_icg u_cg_cal (.clk(mod_clk_root), .en(en_cal), .test_en(scan_en), .gclk(clk_cal));

  // AHB
  logic        hsel = 1'b0;
  logic [15:0] haddr = 16'd0;
  logic [1:0]  htrans = 2'd0;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'd2;
  logic [31:0] hwdata = 32'd0;
  logic        hreadyout;
  logic [31:0] hrdata;
  logic        hresp;
  logic        pm_mod_stop_req = 1'b0;
  logic        pm_bb_stop_req = 1'b0;
  logic        mod_stop_want = 1'b0;
  logic        bb_stop_want = 1'b0;
  logic        pm_mod_stop_ack;

  // the requests are hclk-synchronous, so they change away from the sampling edge
  always @(negedge hclk) begin
    pm_mod_stop_req <= mod_stop_want;
    pm_bb_stop_req <= bb_stop_want;
  end
  logic        pm_bb_stop_ack;
  logic        irq;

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
  logic        mod_avail;
  logic        ahb_error;

  dfe_ahb u_ahb (
    .clk(hclk_root),
    .rst_n(rst_h_n),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hreadyout),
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

  logic         ch_req;
  logic [2:0]   ch_op;
  logic [8:0]   ch_addr;
  logic [31:0]  ch_wdata;
  logic [118:0] ch_cfg;
  logic         ch_ack;
  logic         ch_err;
  logic [31:0]  ch_rdata;
  logic         mod_alive_h;
  logic         settled;
  logic         ev_slot_done;
  logic         ev_word_dropped;
  logic [10:0]  pmc_status;
  logic         chan_idle;
  logic         cfg_applied;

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

  // mod-domain command unit
  logic [6:0]  cfg_decim;
  logic [6:0]  cfg_taps;
  logic [4:0]  cfg_fir_shift;
  logic        cfg_profile_auto;
  logic [1:0]  cfg_profile_sel;
  logic [3:0]  cfg_profile_en;
  logic        cfg_irc_auto;
  logic [15:0] cfg_irc_gamma;
  logic [15:0] cfg_irc_phi;
  logic        cfg_cal_en;
  logic [3:0]  cfg_loop_delay;
  logic [3:0]  cfg_mu_p;
  logic [3:0]  cfg_mu_g;
  logic [3:0]  cfg_mu_t;
  logic [6:0]  cfg_cal_index;
  logic [11:0] cfg_tau_thr0;
  logic [11:0] cfg_tau_thr1;
  logic [11:0] cfg_tau_thr2;
  logic        fir_active;
  logic [1:0]  fir_profile = 2'd0;
  logic        slot_active = 1'b0;
  logic [15:0] drop_count;

  logic        coef0_csb0;
  logic        coef0_web0;
  logic [3:0]  coef0_wmask0_n;
  logic [7:0]  coef0_addr0_n;
  logic [31:0] coef0_din0;
  logic [31:0] coef0_dout0;
  logic        coef1_csb0;
  logic        coef1_web0;
  logic [3:0]  coef1_wmask0_n;
  logic [7:0]  coef1_addr0_n;
  logic [31:0] coef1_din0;
  logic [31:0] coef1_dout0;
  logic [31:0] coef0_dout1;
  logic [31:0] coef1_dout1;

  logic        est_req;
  logic        est_we;
  logic        est_sel;
  logic [7:0]  est_addr;
  logic [31:0] est_wdata;
  logic        est_ack;
  logic [31:0] est_rdata;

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
    .fir_active(fir_active),
    .fir_profile(fir_profile),
    .slot_active(slot_active),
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

  dfe_sram u_coef0 (
    .clk0(clk_fir),
    .csb0(coef0_csb0),
    .web0(coef0_web0),
    .wmask0_n(coef0_wmask0_n),
    .addr0_n(coef0_addr0_n),
    .din0(coef0_din0),
    .dout0(coef0_dout0),
    .clk1(clk_fir),
    .csb1(1'b1),
    .addr1_n(8'hFF),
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
    .csb1(1'b1),
    .addr1_n(8'hFF),
    .dout1(coef1_dout1),
    .scan_mode(scan_mode)
  );

  // stand-in for dfe_est's command port
  logic [31:0] est_mem [2][256];
  logic [2:0]  est_delay;

  always_ff @(posedge clk_cal or negedge rst_mod_n) begin
    if (!rst_mod_n) begin
      est_ack <= 1'b0;
      est_delay <= 3'd0;
      est_rdata <= 32'd0;
    end else begin
      est_ack <= 1'b0;
      if (est_req && !est_ack) begin
        if (est_delay == 3'd3) begin
          est_delay <= 3'd0;
          est_ack <= 1'b1;
          if (est_we) begin
            est_mem[est_sel][est_addr] <= est_wdata;
          end
          est_rdata <= est_mem[est_sel][est_addr];
        end else begin
          est_delay <= est_delay + 3'd1;
        end
      end
    end
  end

  // stand-in for dfe_fir's word output
  logic        word_valid;
  logic        word_skip;
  logic        word_block0;
  logic        word_ovld;
  logic [31:0] word_data;
  logic        skip_words = 1'b0;
  int          decim = 4;
  int          sample_count;
  logic [15:0] chirp_id = 16'd0;
  logic [15:0] block;

  assign fir_active = chirp;

  always_ff @(posedge mod_clk_root) begin
    word_valid <= 1'b0;
    word_skip <= 1'b0;
    word_block0 <= 1'b0;
    word_ovld <= 1'b0;
    if (chirp) begin
      sample_count <= sample_count + 1;
      if ((sample_count % decim) == decim - 1) begin
        word_valid <= 1'b1;
        word_skip <= skip_words;
        word_block0 <= block == 16'd0;
        word_data <= {chirp_id, block};
        block <= block + 16'd1;
      end
    end else begin
      sample_count <= 0;
      block <= 16'd0;
    end
  end

  // output FIFO and controller
  logic wr_idle;
  logic wr_empty;
  logic wr_zero;
  logic wr_ready;
  logic drop_toggle;
  logic wr_link;
  logic wr_stop;
  logic wr_flush;
  logic rd_ready;
  logic rd_link_a;
  logic rd_link_s;
  logic rd_flush;
  logic mod_stop;
  logic slot_done = 1'b0;

  logic [31:0] bb_data;
  logic        bb_first;
  logic        bb_ovld;
  logic        bb_valid;
  logic        bb_ready;

  dfe_ofifo u_fifo (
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

  // checks
  int failures = 0;
  int checks = 0;

  task automatic check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      failures++;
      $display("FAIL %0t ns: %s", $time, what);
    end
  endtask

  logic [31:0] in_fifo [$];
  logic        reset_since_link = 1'b1;

  // a reset allows the next flush to drop words
  always @(negedge por_n or negedge hresetn or negedge srst_mod_n or negedge srst_bb_n or posedge pmc_status[4]) begin
    reset_since_link = ~(por_n & hresetn & srst_mod_n & srst_bb_n & pmc_status[4]);
  end

  // seeded generator, so each seed gives its own run
  int unsigned random_state = 32'd1;

  function automatic int unsigned next_random();
    random_state = random_state * 32'd1664525 + 32'd1013904223;
    return random_state >> 8;
  endfunction

  // baseband sink, every word must follow its predecessor unless it is marked first
  int          ready_percent = 100;
  logic        have_last = 1'b0;
  logic [31:0] last_word;
  int          received = 0;
  int          written = 0;
  int          firsts = 0;

  always @(posedge bb_clk_root) begin
    bb_ready <= (next_random() % 100) < ready_percent;
  end

  always @(posedge bb_clk_root) begin
    if (bb_valid === 1'b1 && bb_ready === 1'b1) begin
      received++;
      if (in_fifo.size() == 0) begin
        check(1'b0, $sformatf("word %h received but never written", bb_data));
      end else begin
        check(in_fifo[0] == bb_data, $sformatf("word %h received, %h expected", bb_data, in_fifo[0]));
        void'(in_fifo.pop_front());
      end
      if (bb_first) begin
        firsts++;
        if (have_last) begin
          check(bb_data > last_word, $sformatf("marked word %h after %h is not later", bb_data, last_word));
        end
      end else begin
        check(have_last && (bb_data == last_word + 1 || (bb_data[15:0] == 16'd0 && bb_data[31:16] > last_word[31:16])),
              $sformatf("word %h after %h without a mark", bb_data, last_word));
      end
      have_last = 1'b1;
      last_word = bb_data;
    end
  end

  always @(posedge mod_clk_root) begin
    if (u_fifo.s3_write === 1'b1) begin
      in_fifo.push_back(u_fifo.s3_word[31:0]);
    end
    if (u_fifo.s3_zero === 1'b1 && in_fifo.size() != 0) begin
      check(reset_since_link, $sformatf("flush without a reset drops %0d words from %h", in_fifo.size(), in_fifo[0]));
      in_fifo.delete();
    end
  end

  always @(posedge mod_clk_root) begin
    if (u_fifo.s3_write === 1'b1) begin
      written++;
    end
  end

  // the SRAM model counts cycles with an unknown select or write enable
  always @(posedge clk_fir) begin
    if (rst_mod_q_n === 1'b1 && rst_mod_n === 1'b1) begin
      check(coef0_csb0 !== 1'bx && coef0_web0 !== 1'bx && coef1_csb0 !== 1'bx && coef1_web0 !== 1'bx, "unknown coefficient select");
    end
  end

  // AHB master
  logic [31:0] rdata;
  logic        rerr;
  logic [31:0] side_value;
  logic        side_error;
  int          side_cycles;
  int          wait_cycles;

  task automatic ahb_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            input logic [2:0] size, output logic [31:0] read_value,
                            output logic error, output int cycles);
    logic saw_first_error;
    @(posedge hclk_root);
    #1;
    hsel = 1'b1;
    haddr = address;
    htrans = 2'b10;
    hwrite = write;
    hsize = size;
    while (hreadyout !== 1'b1) begin
      @(posedge hclk_root);
      #1;
    end
    @(posedge hclk_root);
    #1;
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = data;
    cycles = 0;
    saw_first_error = 1'b0;
    forever begin
      cycles++;
      if (hreadyout === 1'b1) begin
        break;
      end
      if (hresp === 1'b1) begin
        saw_first_error = 1'b1;
      end
      @(posedge hclk_root);
      #1;
    end
    read_value = hrdata;
    error = hresp;
    if (error) begin
      check(saw_first_error, "ERROR without its first cycle");
    end
    if (cycles > 2000) begin
      check(1'b0, "access did not end");
    end
  endtask

  task automatic write_reg(input logic [15:0] address, input logic [31:0] data, input bit expect_error);
    ahb_access(1'b1, address, data, 3'd2, rdata, rerr, wait_cycles);
    check(rerr == expect_error, $sformatf("write %h: error %0d, expected %0d", address, rerr, expect_error));
  endtask

  task automatic read_reg(input logic [15:0] address, input logic [31:0] expected, input bit expect_error);
    ahb_access(1'b0, address, 32'd0, 3'd2, rdata, rerr, wait_cycles);
    check(rerr == expect_error, $sformatf("read %h: error %0d, expected %0d", address, rerr, expect_error));
    if (!expect_error) begin
      check(rdata === expected, $sformatf("read %h: %h, expected %h", address, rdata, expected));
    end
  endtask

  task automatic wait_h(input int count);
    repeat (count) @(posedge hclk_root);
    #1;
  endtask

  task automatic wait_link_up(input int limit);
    int count;
    count = 0;
    while (pmc_status[4] !== 1'b1 && count < limit) begin
      @(posedge hclk_root);
      count++;
    end
    check(pmc_status[4] === 1'b1, "links did not come up");
  endtask

  localparam int MOD_ACK = 0;
  localparam int BB_ACK = 1;
  localparam int APPLIED = 2;

  function automatic logic probe(input int which);
    case (which)
      MOD_ACK: return pm_mod_stop_ack;
      BB_ACK: return pm_bb_stop_ack;
      default: return pmc_status[6];
    endcase
  endfunction

  task automatic wait_signal(input int which, input logic value, input int limit, input string what);
    int count;
    count = 0;
    while (probe(which) !== value && count < limit) begin
      @(posedge hclk_root);
      count++;
    end
    check(probe(which) === value, what);
  endtask

  task automatic run_chirp(input int words);
    @(posedge mod_clk_root);
    chirp_id = chirp_id + 16'd1;
    chirp = 1'b1;
    repeat (words * decim) @(posedge mod_clk_root);
    chirp = 1'b0;
    repeat (8) @(posedge mod_clk_root);
  endtask

  task automatic drain_wait(input int limit);
    int count;
    count = 0;
    while (in_fifo.size() != 0 && count < limit) begin
      @(posedge hclk_root);
      count++;
    end
  endtask

  task automatic power_on(input bit mod_running);
    por_n = 1'b0;
    mod_run = mod_running;
    #200;
    por_n = 1'b1;
    wait_h(10);
    check(hreadyout !== 1'bx && hresp !== 1'bx && irq !== 1'bx && pm_mod_stop_ack !== 1'bx && pm_bb_stop_ack !== 1'bx,
          "unknown hclk control output after reset");
    check(bb_valid !== 1'bx && ^hrdata !== 1'bx, "unknown bb_valid or hrdata after reset");
  endtask

  // longest apply and longest mod-domain access, in hclk cycles
  int apply_cycles = 0;
  int longest_apply = 0;
  int access_cycles = 0;
  int longest_access = 0;

  always @(posedge hclk_root) begin
    if (cfg_busy === 1'b1) begin
      apply_cycles++;
      if (apply_cycles > longest_apply) begin
        longest_apply = apply_cycles;
      end
    end else begin
      apply_cycles = 0;
    end
    if (u_ahb.state == u_ahb.DATA_MOD || u_ahb.state == u_ahb.DATA_MOD_WAIT) begin
      access_cycles++;
    end else begin
      if (access_cycles > longest_access && u_ahb.state == u_ahb.DATA_OK) begin
        longest_access = access_cycles;
      end
      access_cycles = 0;
    end
  end

  // minimum lengths from the unit document, in ns
  localparam real RESET_H_NS = 160.0;
  localparam real RESET_MOD_NS = 170.0;
  localparam real RESET_BB_NS = 160.0;

  int test_count = 0;
  localparam logic [31:0] id_value = {16'hDFE0, 8'h00, 4'(dfe_pkg::MACS_PER_RAIL), 4'd1};
  logic chirp_running = 1'b0;

  logic short_chirps = 1'b0;

  always begin
    wait (chirp_running);
    if (short_chirps) begin
      @(posedge mod_clk_root);
      chirp_id = chirp_id + 16'd1;
      chirp = 1'b1;
      repeat (decim) @(posedge mod_clk_root);
      chirp = 1'b0;
      repeat (1 + next_random() % 3) @(posedge mod_clk_root);
    end else begin
      run_chirp(4 + next_random() % 30);
      repeat (next_random() % 40) @(posedge mod_clk_root);
    end
  end

  initial begin
    int expected_first;
    int unsigned seed;
    chirp = 1'b0;
    if ($value$plusargs("seed=%d", seed)) begin
      random_state = seed;
    end
    if ($test$plusargs("slow_bb")) begin
      bb_half = 20.0;
    end
    // the reset is first released, so every asynchronous reset sees a falling edge even in a two-state simulator
    #(100 + next_random() % 20);

    // power-on and register access
    power_on(1'b1);
    wait_link_up(400);
    read_reg(16'h0000, id_value, 1'b0);
    read_reg(16'h0008, 32'h0000_0404, 1'b0);
    read_reg(16'h0034, 32'h0000_0000, 1'b0);
    write_reg(16'h0004, 32'h0000_0037, 1'b0);
    read_reg(16'h0004, 32'h0000_0037, 1'b0);
    write_reg(16'h0008, 32'h0003_2040, 1'b0);
    read_reg(16'h0008, 32'h0003_2040, 1'b0);
    write_reg(16'h0008, 32'h0000_0403, 1'b1);
    write_reg(16'h0008, 32'h0000_4141, 1'b1);
    write_reg(16'h0008, 32'h0000_0508, 1'b0);
    write_reg(16'h0008, 32'h0000_0908, 1'b1);
    read_reg(16'h0008, 32'h0000_0508, 1'b0);
    write_reg(16'h0010, 32'h1234_8765, 1'b0);
    read_reg(16'h0010, 32'h0000_8765, 1'b0);
    write_reg(16'h0014, 32'h0000_4321, 1'b0);
    write_reg(16'h0018, 32'h0000_abcd, 1'b0);
    write_reg(16'h001C, 32'h0000_00ff, 1'b0);
    read_reg(16'h001C, 32'h0000_007f, 1'b0);
    write_reg(16'h0020, 32'h0000_0111, 1'b0);
    write_reg(16'h0024, 32'h0000_0222, 1'b0);
    write_reg(16'h0028, 32'h0000_0333, 1'b0);
    write_reg(16'h0000, 32'h0, 1'b1);
    write_reg(16'h0030, 32'h0, 1'b1);
    write_reg(16'h0034, 32'h0, 1'b1);
    read_reg(16'h002C, 32'h0, 1'b1);
    read_reg(16'h0040, 32'h0, 1'b1);
    read_reg(16'h0800, 32'h0, 1'b1);
    read_reg(16'h1800, 32'h0, 1'b1);
    read_reg(16'h0006, 32'h0, 1'b1);
    ahb_access(1'b0, 16'h0004, 32'd0, 3'd1, rdata, rerr, wait_cycles);
    check(rerr && wait_cycles == 2, "halfword read must end with ERROR at once");
    read_reg(16'h0038, 32'h0000_0004, 1'b0);
    write_reg(16'h003C, 32'h0000_0004, 1'b0);
    wait_h(2);
    check(irq === 1'b1, "irq for AHB error");
    write_reg(16'h0038, 32'h0000_0004, 1'b0);
    wait_h(2);
    check(irq === 1'b0, "irq cleared");
    write_reg(16'h003C, 32'h0000_0000, 1'b0);
    write_reg(16'h0038, 32'h0000_0007, 1'b0);
    @(posedge mod_clk_root);
    slot_done <= 1'b1;
    repeat (5) @(posedge mod_clk_root);
    slot_done <= 1'b0;
    wait_h(8);
    read_reg(16'h0038, 32'h0000_0001, 1'b0);
    write_reg(16'h0038, 32'h0000_0001, 1'b0);
    read_reg(16'h0038, 32'h0000_0000, 1'b0);
    wait_signal(APPLIED, 1'b1, 200, "configuration applied");
    check(cfg_profile_auto && cfg_irc_auto && cfg_cal_en && cfg_profile_sel == 2'd3, "CTRL copy");
    check(cfg_decim == 7'd8 && cfg_taps == 7'd5 && cfg_fir_shift == 5'd0, "FIR_CFG copy");
    check(cfg_irc_gamma == 16'h8765 && cfg_irc_phi == 16'h4321, "IRC copy");
    check(cfg_loop_delay == 4'hd && cfg_mu_p == 4'hc && cfg_mu_g == 4'hb && cfg_mu_t == 4'ha, "CAL_CFG copy");
    check(cfg_cal_index == 7'h7f && cfg_tau_thr0 == 12'h111 && cfg_tau_thr1 == 12'h222 && cfg_tau_thr2 == 12'h333, "CAL copy");
    write_reg(16'h0004, 32'h0, 1'b0);
    write_reg(16'h0008, 32'h0000_0404, 1'b0);
    test_count++;
    $display("group %0d done at %0t", test_count, $time);

    // coefficient and estimate access
    write_reg(16'h000C, 32'h0000_0001, 1'b0);
    write_reg(16'h1000 + 16'd4 * 16'd64, 32'hcafe_0001, 1'b0);
    write_reg(16'h1400 + 16'd4 * 16'd65, 32'hcafe_0002, 1'b0);
    read_reg(16'h1000 + 16'd4 * 16'd64, 32'hcafe_0001, 1'b0);
    read_reg(16'h1400 + 16'd4 * 16'd65, 32'hcafe_0002, 1'b0);
    write_reg(16'h1000 + 16'd4 * 16'd3, 32'hdead_0000, 1'b1);
    check(u_coef0.u_macro.mem[3] !== 32'hdead_0000, "write into an enabled profile was performed");
    fir_profile = 2'd2;
    force fir_active = 1'b1;
    write_reg(16'h1000 + 16'd4 * 16'd130, 32'hdead_0001, 1'b1);
    write_reg(16'h1000 + 16'd4 * 16'd200, 32'hbeef_0003, 1'b0);
    release fir_active;
    write_reg(16'h1000 + 16'd4 * 16'd130, 32'hbeef_0002, 1'b0);
    read_reg(16'h1000 + 16'd4 * 16'd130, 32'hbeef_0002, 1'b0);
    write_reg(16'h2000 + 16'd4 * 16'd7, 32'h1111_2222, 1'b0);
    write_reg(16'h2400 + 16'd4 * 16'd7, 32'h3333_4444, 1'b0);
    read_reg(16'h2000 + 16'd4 * 16'd7, 32'h1111_2222, 1'b0);
    read_reg(16'h2400 + 16'd4 * 16'd7, 32'h3333_4444, 1'b0);
    slot_active = 1'b1;
    read_reg(16'h2000 + 16'd4 * 16'd7, 32'h0, 1'b1);
    slot_active = 1'b0;
    write_reg(16'h000C, 32'h0000_0000, 1'b0);
    test_count++;
    $display("group %0d done at %0t", test_count, $time);

    // steady words with a random baseband
    ready_percent = 80;
    run_chirp(40);
    run_chirp(40);
    drain_wait(400);
    check(received == 80, $sformatf("steady chirps: %0d of 80 words", received));
    check(firsts == 1, $sformatf("steady chirps: %0d marked words, expected 1", firsts));
    read_reg(16'h0034, 32'h0, 1'b0);
    test_count++;
    $display("group %0d done at %0t", test_count, $time);

    // full FIFO drops and counts, then marks
    write_reg(16'h0038, 32'h7, 1'b0);
    ready_percent = 0;
    run_chirp(20);
    read_reg(16'h0038, 32'h0000_0002, 1'b0);
    ready_percent = 100;
    drain_wait(400);
    read_reg(16'h0034, 32'd12, 1'b0);
    write_reg(16'h0038, 32'h7, 1'b0);
    test_count++;
    $display("group %0d done at %0t", test_count, $time);

    // mod stop in mid-chirp, mod_clk stopped, restart
    ready_percent = 70;
    expected_first = firsts + 1;
    fork
      run_chirp(60);
      begin
        repeat (100) @(posedge mod_clk_root);
        mod_stop_want = 1'b1;
      end
    join_any
    wait_signal(MOD_ACK, 1'b1, 400, "mod stop acknowledge");
    check(mod_stop === 1'b1, "mod_stop to the LMS engine during a mod stop");
    check(in_fifo.size() == 0, $sformatf("mod stop: %0d words not received at the acknowledge", in_fifo.size()));
    ahb_access(1'b0, 16'h1000, 32'd0, 3'd2, rdata, rerr, wait_cycles);
    check(rerr && wait_cycles == 2, "access to a stopped mod domain ends with ERROR at once");
    write_reg(16'h0010, 32'h0000_0055, 1'b0);
    #3;
    mod_run = 1'b0;
    #200;
    bb_stop_want = 1'b1;
    wait_signal(BB_ACK, 1'b1, 400, "bb stop while mod_clk is stopped");
    bb_stop_want = 1'b0;
    wait_signal(BB_ACK, 1'b0, 400, "bb acknowledge falls while mod_clk is stopped");
    #300;
    mod_run = 1'b1;
    #100;
    mod_stop_want = 1'b0;
    wait_signal(MOD_ACK, 1'b0, 400, "mod stop acknowledge falls");
    wait_link_up(600);
    check(cfg_irc_gamma == 16'h0055, "configuration written during the stop is applied");
    wait (chirp == 1'b0);
    run_chirp(20);
    drain_wait(400);
    check(firsts == expected_first + 1, $sformatf("mod stop: %0d marked words, expected %0d", firsts, expected_first + 1));
    test_count++;
    $display("group %0d done at %0t", test_count, $time);

    // bb stop waits for the baseband, bb_clk stopped, restart
    ready_percent = 0;
    fork
      run_chirp(30);
      begin
        repeat (60) @(posedge mod_clk_root);
        bb_stop_want = 1'b1;
      end
    join
    wait_h(50);
    check(pm_bb_stop_ack === 1'b0, "bb stop acknowledged with words in the FIFO");
    ready_percent = 100;
    wait_signal(BB_ACK, 1'b1, 400, "bb stop acknowledge");
    check(in_fifo.size() == 0, $sformatf("bb stop: %0d words not received", in_fifo.size()));
    #7;
    bb_run = 1'b0;
    #200;
    mod_stop_want = 1'b1;
    wait_signal(MOD_ACK, 1'b1, 400, "mod stop while bb_clk is stopped");
    mod_stop_want = 1'b0;
    wait_signal(MOD_ACK, 1'b0, 400, "mod acknowledge falls while bb_clk is stopped");
    #300;
    bb_run = 1'b1;
    #50;
    bb_stop_want = 1'b0;
    wait_signal(BB_ACK, 1'b0, 400, "bb stop acknowledge falls");
    wait_link_up(600);
    expected_first = firsts + 1;
    run_chirp(20);
    drain_wait(400);
    check(firsts == expected_first, "bb restart: next chirp marked");
    test_count++;
    $display("group %0d done at %0t", test_count, $time);

    // both requests together
    ready_percent = 80;
    fork
      run_chirp(30);
      begin
        repeat (50) @(posedge mod_clk_root);
        bb_stop_want = 1'b1;
        mod_stop_want = 1'b1;
      end
    join_any
    wait_signal(MOD_ACK, 1'b1, 400, "both: mod acknowledge");
    wait_signal(BB_ACK, 1'b1, 400, "both: bb acknowledge");
    check(in_fifo.size() == 0, "both: drained");
    wait(chirp == 1'b0);
    bb_stop_want = 1'b0;
    mod_stop_want = 1'b0;
    wait_signal(MOD_ACK, 1'b0, 400, "both: mod acknowledge falls");
    wait_signal(BB_ACK, 1'b0, 400, "both: bb acknowledge falls");
    wait_link_up(600);
    test_count++;
    $display("group %0d done at %0t", test_count, $time);

    // bb reset in mid-chirp, then a mod stop before the link is up
    ready_percent = 0;
    fork
      run_chirp(30);
      begin
        repeat (60) @(posedge mod_clk_root);
        srst_bb_n = 1'b0;
        #(RESET_BB_NS);
        srst_bb_n = 1'b1;
        mod_stop_want = 1'b1;
      end
    join
    wait_signal(MOD_ACK, 1'b1, 600, "mod stop after a bb reset");
    mod_stop_want = 1'b0;
    wait_signal(MOD_ACK, 1'b0, 400, "mod acknowledge falls after a bb reset");
    ready_percent = 100;
    wait_link_up(600);
    expected_first = firsts + 1;
    run_chirp(10);
    drain_wait(400);
    check(firsts == expected_first && in_fifo.size() == 0, "words after a bb reset");
    test_count++;
    $display("group %0d done at %0t", test_count, $time);

    // each reset alone in mid-traffic and in mid-access, at its minimum length
    for (int which = 0; which < 4; which++) begin
      for (int delay = 0; delay < 24; delay += 3) begin
        ready_percent = 70;
        fork
          run_chirp(12);
          begin
            ahb_access(1'b1, 16'h2000 + 16'd4 * 16'(delay), {16'h5a5a, 16'(delay)}, 3'd2, side_value, side_error, side_cycles);
          end
          begin
            repeat (40) @(posedge mod_clk_root);
            #(delay * 3.7);
            case (which)
              0: begin
                srst_mod_n = 1'b0;
                #(RESET_MOD_NS);
                srst_mod_n = 1'b1;
              end
              1: begin
                srst_bb_n = 1'b0;
                #(RESET_BB_NS);
                srst_bb_n = 1'b1;
              end
              2: begin
                hresetn = 1'b0;
                #(RESET_H_NS);
                hresetn = 1'b1;
              end
              default: begin
                hresetn = 1'b0;
                srst_mod_n = 1'b0;
                srst_bb_n = 1'b0;
                #(RESET_MOD_NS);
                hresetn = 1'b1;
                srst_mod_n = 1'b1;
                srst_bb_n = 1'b1;
              end
            endcase
          end
        join
        wait_link_up(800);
        expected_first = firsts + 1;
        read_reg(16'h0000, id_value, 1'b0);
        write_reg(16'h2000 + 16'd4 * 16'd100, 32'h600d_0000 + 32'(delay), 1'b0);
        read_reg(16'h2000 + 16'd4 * 16'd100, 32'h600d_0000 + 32'(delay), 1'b0);
        run_chirp(8);
        drain_wait(400);
        check(firsts == expected_first && in_fifo.size() == 0,
              $sformatf("reset %0d at step %0d: words after the reset", which, delay));
      end
    end
    test_count++;
    $display("group %0d done at %0t", test_count, $time);

    // a mod reset at every point of a coefficient write
    for (int offset = 0; offset < 48; offset++) begin
      logic [31:0] snapshot [256];
      logic [31:0] old_value;
      logic [31:0] new_value;
      int          bad_before;
      for (int row = 0; row < 256; row++) begin
        snapshot[row] = u_coef0.u_macro.mem[row];
      end
      old_value = snapshot[10];
      new_value = 32'hC0DE_0000 + 32'(offset);
      bad_before = u_coef0.u_macro.bad_cycles;
      fork
        ahb_access(1'b1, 16'h1000 + 16'd4 * 16'd10, new_value, 3'd2, side_value, side_error, side_cycles);
        begin
          #(offset * 5.0);
          srst_mod_n = 1'b0;
          #(RESET_MOD_NS);
          srst_mod_n = 1'b1;
        end
      join
      wait_link_up(800);
      for (int row = 0; row < 256; row++) begin
        if (row != 10) begin
          check(u_coef0.u_macro.mem[row] === snapshot[row], $sformatf("reset at %0d ns changed coefficient row %0d", offset * 5, row));
        end
      end
      check(u_coef0.u_macro.mem[10] === old_value || u_coef0.u_macro.mem[10] === new_value,
            $sformatf("reset at %0d ns left row 10 at %h", offset * 5, u_coef0.u_macro.mem[10]));
      check(!side_error ? u_coef0.u_macro.mem[10] === new_value : 1'b1, "write answered OKAY but not performed");
      check(u_coef0.u_macro.bad_cycles == bad_before, "unknown select or write enable at the macro");
    end
    test_count++;
    $display("group %0d done at %0t", test_count, $time);

    // access in the first cycle after each reset ends
    hresetn = 1'b0;
    #(RESET_H_NS);
    @(posedge hclk_root);
    #1;
    hresetn = 1'b1;
    write_reg(16'h0014, 32'h0000_1234, 1'b0);
    read_reg(16'h0014, 32'h0000_1234, 1'b0);
    read_reg(16'h0000, id_value, 1'b0);
    srst_mod_n = 1'b0;
    #(RESET_MOD_NS);
    srst_mod_n = 1'b1;
    ahb_access(1'b0, 16'h0034, 32'd0, 3'd2, rdata, rerr, wait_cycles);
    check(rerr == 1'b1 || rdata == 32'd0, "DROP_COUNT access right after a mod reset");
    wait_link_up(800);
    test_count++;
    $display("group %0d done at %0t", test_count, $time);

    // mod reset while mod_clk is stopped, then a bb stop
    mod_stop_want = 1'b1;
    wait_signal(MOD_ACK, 1'b1, 400, "mod stop before the reset");
    mod_run = 1'b0;
    #100;
    srst_mod_n = 1'b0;
    #(RESET_MOD_NS);
    srst_mod_n = 1'b1;
    bb_stop_want = 1'b1;
    wait_signal(BB_ACK, 1'b1, 400, "bb stop while the mod domain was reset with its clock stopped");
    bb_stop_want = 1'b0;
    wait_signal(BB_ACK, 1'b0, 400, "bb acknowledge falls");
    mod_run = 1'b1;
    #100;
    mod_stop_want = 1'b0;
    wait_signal(MOD_ACK, 1'b0, 400, "mod acknowledge falls after the restart");
    wait_link_up(800);
    test_count++;
    $display("group %0d done at %0t", test_count, $time);

    // power-on without mod_clk, then a bb stop
    power_on(1'b0);
    bb_stop_want = 1'b1;
    wait_signal(BB_ACK, 1'b1, 400, "bb stop with mod_clk never started");
    ahb_access(1'b0, 16'h0034, 32'd0, 3'd2, rdata, rerr, wait_cycles);
    check(rerr && wait_cycles == 2, "access to a mod domain that never ran ends with ERROR at once");
    bb_stop_want = 1'b0;
    wait_signal(BB_ACK, 1'b0, 400, "bb acknowledge falls");
    mod_run = 1'b1;
    wait_link_up(800);
    check(irq === 1'b0 && u_regs.irq_status[1:0] == 2'd0, "no interrupt event from resets");
    test_count++;
    $display("group %0d done at %0t", test_count, $time);


    // a reset at each step of a stop handshake
    for (int which = 0; which < 6; which++) begin
      for (int delay = 0; delay < 30; delay += 5) begin
        ready_percent = 90;
        if (which < 3) begin
          mod_stop_want = 1'b1;
        end else begin
          bb_stop_want = 1'b1;
        end
        wait_h(delay);
        case (which % 3)
          0: begin
            srst_mod_n = 1'b0;
            #(RESET_MOD_NS);
            srst_mod_n = 1'b1;
          end
          1: begin
            srst_bb_n = 1'b0;
            #(RESET_BB_NS);
            srst_bb_n = 1'b1;
          end
          default: begin
            hresetn = 1'b0;
            #(RESET_H_NS);
            hresetn = 1'b1;
          end
        endcase
        if (which < 3) begin
          wait_signal(MOD_ACK, 1'b1, 800, $sformatf("mod stop with reset %0d at step %0d", which % 3, delay));
          mod_stop_want = 1'b0;
          wait_signal(MOD_ACK, 1'b0, 400, "mod acknowledge falls after the reset");
        end else begin
          wait_signal(BB_ACK, 1'b1, 800, $sformatf("bb stop with reset %0d at step %0d", which % 3, delay));
          bb_stop_want = 1'b0;
          wait_signal(BB_ACK, 1'b0, 400, "bb acknowledge falls after the reset");
        end
        wait_link_up(800);
        expected_first = firsts + 1;
        run_chirp(6);
        drain_wait(400);
        check(firsts == expected_first && in_fifo.size() == 0,
              $sformatf("stop %0d with a reset at step %0d: words after it", which, delay));
      end
    end
    test_count++;
    $display("group %0d done at %0t", test_count, $time);

    // stop releases against chirp starts, every word opens a block
    ready_percent = 100;
    short_chirps = 1'b1;
    chirp_running = 1'b1;
    for (int release_index = 0; release_index < 60; release_index++) begin
      if (release_index % 2 == 0) begin
        bb_stop_want = 1'b1;
        wait_signal(BB_ACK, 1'b1, 800, "bb stop against chirp starts");
      end else begin
        mod_stop_want = 1'b1;
        wait_signal(MOD_ACK, 1'b1, 800, "mod stop against chirp starts");
      end
      check(in_fifo.size() == 0, "stop against chirp starts: drained");
      #(next_random() % 40);
      bb_stop_want = 1'b0;
      mod_stop_want = 1'b0;
      wait_signal(BB_ACK, 1'b0, 400, "bb acknowledge falls");
      wait_signal(MOD_ACK, 1'b0, 400, "mod acknowledge falls");
      wait_link_up(800);
      repeat (next_random() % 30) @(posedge hclk_root);
    end
    // releases while the links are still coming up
    for (int release_index = 0; release_index < 80; release_index++) begin
      if (release_index % 2 == 0) begin
        bb_stop_want = 1'b1;
        wait_signal(BB_ACK, 1'b1, 800, "bb stop during a restart");
      end else begin
        mod_stop_want = 1'b1;
        wait_signal(MOD_ACK, 1'b1, 800, "mod stop during a restart");
      end
      repeat (release_index % 20) @(posedge hclk_root);
      bb_stop_want = 1'b0;
      mod_stop_want = 1'b0;
      wait_signal(BB_ACK, 1'b0, 400, "bb acknowledge falls during a restart");
      wait_signal(MOD_ACK, 1'b0, 400, "mod acknowledge falls during a restart");
    end
    wait_link_up(800);
    chirp_running = 1'b0;
    short_chirps = 1'b0;
    wait (chirp == 1'b0);
    drain_wait(400);
    test_count++;
    $display("group %0d done at %0t", test_count, $time);

    // random stops, clock stops and resets under traffic
    chirp_running = 1'b1;
    for (int event_index = 0; event_index < 40; event_index++) begin
      int kind;
      int lost_before;
      kind = next_random() % 6;
      ready_percent = 30 + next_random() % 71;
      repeat (20 + next_random() % 200) @(posedge hclk_root);
      case (kind)
        0, 1: begin
          if (kind == 0) begin
            mod_stop_want = 1'b1;
            wait_signal(MOD_ACK, 1'b1, 2000, "random mod stop");
          end else begin
            ready_percent = 100;
            bb_stop_want = 1'b1;
            wait_signal(BB_ACK, 1'b1, 2000, "random bb stop");
          end
          check(in_fifo.size() == 0, $sformatf("random stop %0d: %0d words not received", event_index, in_fifo.size()));
          #(next_random() % 17);
          if (kind == 0) begin
            mod_run = 1'b0;
          end else begin
            bb_run = 1'b0;
          end
          #(100 + next_random() % 900);
          mod_run = 1'b1;
          bb_run = 1'b1;
          #(next_random() % 50);
          mod_stop_want = 1'b0;
          bb_stop_want = 1'b0;
          wait_signal(MOD_ACK, 1'b0, 400, "random mod acknowledge falls");
          wait_signal(BB_ACK, 1'b0, 400, "random bb acknowledge falls");
        end
        2: begin
          srst_mod_n = 1'b0;
          #(RESET_MOD_NS + (next_random() % 300));
          srst_mod_n = 1'b1;
        end
        3: begin
          srst_bb_n = 1'b0;
          #(RESET_BB_NS + (next_random() % 300));
          srst_bb_n = 1'b1;
        end
        4: begin
          hresetn = 1'b0;
          #(RESET_H_NS + (next_random() % 300));
          hresetn = 1'b1;
        end
        default: begin
          mod_stop_want = 1'b1;
          bb_stop_want = 1'b1;
          wait_signal(MOD_ACK, 1'b1, 2000, "random stop of both");
          wait_signal(BB_ACK, 1'b1, 2000, "random stop of both");
          mod_stop_want = 1'b0;
          bb_stop_want = 1'b0;
          wait_signal(MOD_ACK, 1'b0, 400, "random mod acknowledge falls");
          wait_signal(BB_ACK, 1'b0, 400, "random bb acknowledge falls");
        end
      endcase
      wait_link_up(1000);
      if (kind >= 2 && kind <= 4) begin
      end
    end
    chirp_running = 1'b0;
    wait (chirp == 1'b0);
    drain_wait(1000);
    check(in_fifo.size() == 0, "random run: every written word received");
    test_count++;
    $display("group %0d done at %0t", test_count, $time);

    $display("%0d groups, %0d checks, %0d failures, %0d words received", test_count, checks, failures, received);
    $display("longest apply %0d hclk cycles, longest mod-domain access %0d hclk cycles", longest_apply, longest_access);
    if (failures == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

  initial begin
    #20000000;
    $display("FAIL: time-out");
    $finish;
  end

endmodule

`timescale 1ns / 1ps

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

  logic por_n = 1'b0;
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
  logic        pm_mod_stop_ack;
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

  // baseband sink, every word must follow its predecessor unless it is marked first
  int          ready_percent = 100;
  logic        have_last = 1'b0;
  logic [31:0] last_word;
  int          received = 0;
  int          written = 0;
  int          firsts = 0;

  always @(posedge bb_clk_root) begin
    bb_ready <= ($urandom % 100) < ready_percent;
  end

  always @(posedge bb_clk_root) begin
    if (bb_valid === 1'b1 && bb_ready === 1'b1) begin
      received++;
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
    while ((written != received) && count < limit) begin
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
  endtask

  // minimum lengths from the unit document, in ns
  localparam real RESET_H_NS = 160.0;
  localparam real RESET_MOD_NS = 170.0;
  localparam real RESET_BB_NS = 160.0;

  int test_count = 0;

  initial begin
    int expected_first;
    chirp = 1'b0;
    if ($test$plusargs("slow_bb")) begin
      bb_half = 20.0;
    end
    #($urandom % 20);

    // power-on and register access
    power_on(1'b1);
    wait_link_up(400);
    read_reg(16'h0000, 32'hDFE0_0041, 1'b0);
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
    wait_signal(APPLIED, 1'b1, 200, "configuration applied");
    check(cfg_profile_auto && cfg_irc_auto && cfg_cal_en && cfg_profile_sel == 2'd3, "CTRL copy");
    check(cfg_decim == 7'd8 && cfg_taps == 7'd5 && cfg_fir_shift == 5'd0, "FIR_CFG copy");
    check(cfg_irc_gamma == 16'h8765 && cfg_irc_phi == 16'h4321, "IRC copy");
    check(cfg_loop_delay == 4'hd && cfg_mu_p == 4'hc && cfg_mu_g == 4'hb && cfg_mu_t == 4'ha, "CAL_CFG copy");
    check(cfg_cal_index == 7'h7f && cfg_tau_thr0 == 12'h111 && cfg_tau_thr1 == 12'h222 && cfg_tau_thr2 == 12'h333, "CAL copy");
    write_reg(16'h0004, 32'h0, 1'b0);
    write_reg(16'h0008, 32'h0000_0404, 1'b0);
    test_count++;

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

    // steady words with a random baseband
    ready_percent = 80;
    run_chirp(40);
    run_chirp(40);
    drain_wait(400);
    check(received == 80, $sformatf("steady chirps: %0d of 80 words", received));
    check(firsts == 1, $sformatf("steady chirps: %0d marked words, expected 1", firsts));
    read_reg(16'h0034, 32'h0, 1'b0);
    test_count++;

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

    // mod stop in mid-chirp, mod_clk stopped, restart
    ready_percent = 70;
    expected_first = firsts + 1;
    fork
      run_chirp(60);
      begin
        repeat (100) @(posedge mod_clk_root);
        pm_mod_stop_req = 1'b1;
      end
    join_any
    wait_signal(MOD_ACK, 1'b1, 400, "mod stop acknowledge");
    check(written == received, $sformatf("mod stop: %0d written, %0d received at the acknowledge", written, received));
    ahb_access(1'b0, 16'h1000, 32'd0, 3'd2, rdata, rerr, wait_cycles);
    check(rerr && wait_cycles == 2, "access to a stopped mod domain ends with ERROR at once");
    write_reg(16'h0010, 32'h0000_0055, 1'b0);
    #3;
    mod_run = 1'b0;
    #500;
    mod_run = 1'b1;
    #100;
    pm_mod_stop_req = 1'b0;
    wait_signal(MOD_ACK, 1'b0, 400, "mod stop acknowledge falls");
    wait_link_up(600);
    check(cfg_irc_gamma == 16'h0055, "configuration written during the stop is applied");
    wait (chirp == 1'b0);
    run_chirp(20);
    drain_wait(400);
    check(firsts == expected_first + 1, $sformatf("mod stop: %0d marked words, expected %0d", firsts, expected_first + 1));
    test_count++;

    // bb stop waits for the baseband, bb_clk stopped, restart
    ready_percent = 0;
    fork
      run_chirp(30);
      begin
        repeat (60) @(posedge mod_clk_root);
        pm_bb_stop_req = 1'b1;
      end
    join
    wait_h(50);
    check(pm_bb_stop_ack === 1'b0, "bb stop acknowledged with words in the FIFO");
    ready_percent = 100;
    wait_signal(BB_ACK, 1'b1, 400, "bb stop acknowledge");
    check(written == received, $sformatf("bb stop: %0d written, %0d received", written, received));
    #7;
    bb_run = 1'b0;
    #700;
    bb_run = 1'b1;
    #50;
    pm_bb_stop_req = 1'b0;
    wait_signal(BB_ACK, 1'b0, 400, "bb stop acknowledge falls");
    wait_link_up(600);
    expected_first = firsts + 1;
    run_chirp(20);
    drain_wait(400);
    check(firsts == expected_first, "bb restart: next chirp marked");
    test_count++;

    // both requests together
    ready_percent = 80;
    fork
      run_chirp(30);
      begin
        repeat (50) @(posedge mod_clk_root);
        pm_bb_stop_req = 1'b1;
        pm_mod_stop_req = 1'b1;
      end
    join_any
    wait_signal(MOD_ACK, 1'b1, 400, "both: mod acknowledge");
    wait_signal(BB_ACK, 1'b1, 400, "both: bb acknowledge");
    check(written == received, "both: drained");
    wait(chirp == 1'b0);
    pm_bb_stop_req = 1'b0;
    pm_mod_stop_req = 1'b0;
    wait_signal(MOD_ACK, 1'b0, 400, "both: mod acknowledge falls");
    wait_signal(BB_ACK, 1'b0, 400, "both: bb acknowledge falls");
    wait_link_up(600);
    test_count++;

    // bb reset in mid-chirp, then a mod stop before the link is up
    ready_percent = 0;
    fork
      run_chirp(30);
      begin
        repeat (60) @(posedge mod_clk_root);
        srst_bb_n = 1'b0;
        #(RESET_BB_NS);
        srst_bb_n = 1'b1;
        pm_mod_stop_req = 1'b1;
      end
    join
    wait_signal(MOD_ACK, 1'b1, 600, "mod stop after a bb reset");
    pm_mod_stop_req = 1'b0;
    wait_signal(MOD_ACK, 1'b0, 400, "mod acknowledge falls after a bb reset");
    ready_percent = 100;
    wait_link_up(600);
    written = received;
    expected_first = firsts + 1;
    run_chirp(10);
    drain_wait(400);
    check(firsts == expected_first && written == received, "words after a bb reset");
    test_count++;

    // each reset alone in mid-traffic and in mid-access, at its minimum length
    for (int which = 0; which < 3; which++) begin
      for (int delay = 0; delay < 24; delay += 3) begin
        ready_percent = 70;
        fork
          run_chirp(12);
          begin
            logic [31:0] value;
            logic        error;
            int          cycles;
            ahb_access(1'b1, 16'h2000 + 16'd4 * 16'(delay), {16'h5a5a, 16'(delay)}, 3'd2, value, error, cycles);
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
              default: begin
                hresetn = 1'b0;
                #(RESET_H_NS);
                hresetn = 1'b1;
              end
            endcase
          end
        join
        wait_link_up(800);
        written = received;
        expected_first = firsts + 1;
        read_reg(16'h0000, 32'hDFE0_0041, 1'b0);
        write_reg(16'h2000 + 16'd4 * 16'd100, 32'h600d_0000 + 32'(delay), 1'b0);
        read_reg(16'h2000 + 16'd4 * 16'd100, 32'h600d_0000 + 32'(delay), 1'b0);
        run_chirp(8);
        drain_wait(400);
        check(firsts == expected_first && written == received,
              $sformatf("reset %0d at step %0d: words after the reset", which, delay));
      end
    end
    test_count++;

    // access in the first cycle after each reset ends
    hresetn = 1'b0;
    #(RESET_H_NS);
    @(negedge hclk_root);
    hresetn = 1'b1;
    wait (rst_h_n === 1'b1);
    read_reg(16'h0000, 32'hDFE0_0041, 1'b0);
    srst_mod_n = 1'b0;
    #(RESET_MOD_NS);
    srst_mod_n = 1'b1;
    ahb_access(1'b0, 16'h0034, 32'd0, 3'd2, rdata, rerr, wait_cycles);
    check(rerr == 1'b1 || rdata == 32'd0, "DROP_COUNT access right after a mod reset");
    wait_link_up(800);
    test_count++;

    // mod reset while mod_clk is stopped, then a bb stop
    pm_mod_stop_req = 1'b1;
    wait_signal(MOD_ACK, 1'b1, 400, "mod stop before the reset");
    mod_run = 1'b0;
    #100;
    srst_mod_n = 1'b0;
    #(RESET_MOD_NS);
    srst_mod_n = 1'b1;
    pm_bb_stop_req = 1'b1;
    wait_signal(BB_ACK, 1'b1, 400, "bb stop while the mod domain was reset with its clock stopped");
    pm_bb_stop_req = 1'b0;
    wait_signal(BB_ACK, 1'b0, 400, "bb acknowledge falls");
    mod_run = 1'b1;
    #100;
    pm_mod_stop_req = 1'b0;
    wait_signal(MOD_ACK, 1'b0, 400, "mod acknowledge falls after the restart");
    wait_link_up(800);
    test_count++;

    // power-on without mod_clk, then a bb stop
    power_on(1'b0);
    pm_bb_stop_req = 1'b1;
    wait_signal(BB_ACK, 1'b1, 400, "bb stop with mod_clk never started");
    ahb_access(1'b0, 16'h0034, 32'd0, 3'd2, rdata, rerr, wait_cycles);
    check(rerr && wait_cycles == 2, "access to a mod domain that never ran ends with ERROR at once");
    pm_bb_stop_req = 1'b0;
    wait_signal(BB_ACK, 1'b0, 400, "bb acknowledge falls");
    mod_run = 1'b1;
    wait_link_up(800);
    check(irq === 1'b0 && u_regs.irq_status[1:0] == 2'd0, "no interrupt event from resets");
    test_count++;

    $display("%0d groups, %0d checks, %0d failures", test_count, checks, failures);
    if (failures == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

  initial begin
    #3000000;
    $display("FAIL: time-out");
    $finish;
  end

endmodule

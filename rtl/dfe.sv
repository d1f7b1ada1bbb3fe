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

  // remaining units are connected as they are completed

  assign scan_out = 8'h00;

endmodule

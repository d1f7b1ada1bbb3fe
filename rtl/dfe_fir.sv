module dfe_fir #(
  parameter int MACS = dfe_pkg::MACS_PER_RAIL
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] x_i,
  input  logic [15:0] x_q,
  input  logic        x_valid,
  input  logic        x_start,
  input  logic        x_ovld,
  input  logic [6:0]  cfg_decim,
  input  logic [6:0]  cfg_taps,
  input  logic [4:0]  cfg_fir_shift,
  input  logic        cfg_profile_auto,
  input  logic [1:0]  cfg_profile_sel,
  input  logic [3:0]  cfg_profile_en,
  input  logic [1:0]  profile_est,
  output logic        hist_i0_csb0,
  output logic        hist_i0_web0,
  output logic [7:0]  hist_i0_addr0_n,
  output logic [31:0] hist_i0_din0,
  input  logic [31:0] hist_i0_dout0,
  output logic        hist_i0_csb1,
  output logic [7:0]  hist_i0_addr1_n,
  input  logic [31:0] hist_i0_dout1,
  output logic        hist_i1_csb0,
  output logic        hist_i1_web0,
  output logic [7:0]  hist_i1_addr0_n,
  output logic [31:0] hist_i1_din0,
  input  logic [31:0] hist_i1_dout0,
  output logic        hist_i1_csb1,
  output logic [7:0]  hist_i1_addr1_n,
  input  logic [31:0] hist_i1_dout1,
  output logic        hist_q0_csb0,
  output logic        hist_q0_web0,
  output logic [7:0]  hist_q0_addr0_n,
  output logic [31:0] hist_q0_din0,
  input  logic [31:0] hist_q0_dout0,
  output logic        hist_q0_csb1,
  output logic [7:0]  hist_q0_addr1_n,
  input  logic [31:0] hist_q0_dout1,
  output logic        hist_q1_csb0,
  output logic        hist_q1_web0,
  output logic [7:0]  hist_q1_addr0_n,
  output logic [31:0] hist_q1_din0,
  input  logic [31:0] hist_q1_dout0,
  output logic        hist_q1_csb1,
  output logic [7:0]  hist_q1_addr1_n,
  input  logic [31:0] hist_q1_dout1,
  output logic        coef0_csb1,
  output logic [7:0]  coef0_addr1_n,
  input  logic [31:0] coef0_dout1,
  output logic        coef1_csb1,
  output logic [7:0]  coef1_addr1_n,
  input  logic [31:0] coef1_dout1,
  output logic        word_valid,
  output logic        word_skip,
  output logic        word_block0,
  output logic        word_ovld,
  output logic [31:0] word_data,
  output logic        fir_busy,
  output logic        fir_active,
  output logic [1:0]  fir_profile
);

  localparam int LAGS = MACS - 1;

  logic                   read0_sel;
  logic [7:0]             read0_addr;
  logic                   read1_sel;
  logic [7:0]             read1_addr;
  logic                   port0_sel;
  logic                   port0_write;
  logic [7:0]             port0_addr;
  logic                   write;
  logic [7:0]             write_addr;
  logic [LAGS:1]          word_load;
  logic                   word_port0;
  logic [LAGS:1]          operand_zero;
  logic [LAGS:1]          operand_odd;
  logic [LAGS:1]          operand_chain;
  logic [LAGS:1][1:0]     operand_lag;
  logic [MACS-1:0][15:0]  coef;
  logic                   acc_first;
  logic                   acc_window;
  logic                   sum_load;
  logic [4:0]             sum_shift;
  logic                   total_load;
  logic                   out_load;
  logic [4:0]             out_shift;
  logic                   out_skip;
  logic [15:0]            half_i;
  logic [15:0]            half_q;

  dfe_fir_sched #(.MACS(MACS)) u_sched (
    .clk(clk),
    .rst_n(rst_n),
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
    .coef0_csb1(coef0_csb1),
    .coef0_addr1_n(coef0_addr1_n),
    .coef0_dout1(coef0_dout1),
    .coef1_csb1(coef1_csb1),
    .coef1_addr1_n(coef1_addr1_n),
    .coef1_dout1(coef1_dout1),
    .read0_sel(read0_sel),
    .read0_addr(read0_addr),
    .read1_sel(read1_sel),
    .read1_addr(read1_addr),
    .port0_sel(port0_sel),
    .port0_write(port0_write),
    .port0_addr(port0_addr),
    .write(write),
    .write_addr(write_addr),
    .word_load(word_load),
    .word_port0(word_port0),
    .operand_zero(operand_zero),
    .operand_odd(operand_odd),
    .operand_chain(operand_chain),
    .operand_lag(operand_lag),
    .coef(coef),
    .acc_first(acc_first),
    .acc_window(acc_window),
    .sum_load(sum_load),
    .sum_shift(sum_shift),
    .total_load(total_load),
    .out_load(out_load),
    .out_shift(out_shift),
    .out_skip(out_skip),
    .word_valid(word_valid),
    .word_skip(word_skip),
    .word_block0(word_block0),
    .word_ovld(word_ovld),
    .fir_busy(fir_busy),
    .fir_active(fir_active),
    .fir_profile(fir_profile)
  );

  // the image rejection's x_i has four zero bits at the bottom
  dfe_fir_rail #(.MACS(MACS), .ZERO_BITS(4)) u_rail_i (
    .clk(clk),
    .rst_n(rst_n),
    .x(x_i),
    .read0_sel(read0_sel),
    .read0_addr(read0_addr),
    .read1_sel(read1_sel),
    .read1_addr(read1_addr),
    .port0_sel(port0_sel),
    .port0_write(port0_write),
    .port0_addr(port0_addr),
    .write(write),
    .write_addr(write_addr),
    .word_load(word_load),
    .word_port0(word_port0),
    .operand_zero(operand_zero),
    .operand_odd(operand_odd),
    .operand_chain(operand_chain),
    .operand_lag(operand_lag),
    .coef(coef),
    .acc_first(acc_first),
    .acc_window(acc_window),
    .sum_load(sum_load),
    .sum_shift(sum_shift),
    .total_load(total_load),
    .out_load(out_load),
    .out_shift(out_shift),
    .out_skip(out_skip),
    .copy0_csb0(hist_i0_csb0),
    .copy0_web0(hist_i0_web0),
    .copy0_addr0_n(hist_i0_addr0_n),
    .copy0_din0(hist_i0_din0),
    .copy0_dout0(hist_i0_dout0),
    .copy0_csb1(hist_i0_csb1),
    .copy0_addr1_n(hist_i0_addr1_n),
    .copy0_dout1(hist_i0_dout1),
    .copy1_csb0(hist_i1_csb0),
    .copy1_web0(hist_i1_web0),
    .copy1_addr0_n(hist_i1_addr0_n),
    .copy1_din0(hist_i1_din0),
    .copy1_dout0(hist_i1_dout0),
    .copy1_csb1(hist_i1_csb1),
    .copy1_addr1_n(hist_i1_addr1_n),
    .copy1_dout1(hist_i1_dout1),
    .half(half_i)
  );

  dfe_fir_rail #(.MACS(MACS)) u_rail_q (
    .clk(clk),
    .rst_n(rst_n),
    .x(x_q),
    .read0_sel(read0_sel),
    .read0_addr(read0_addr),
    .read1_sel(read1_sel),
    .read1_addr(read1_addr),
    .port0_sel(port0_sel),
    .port0_write(port0_write),
    .port0_addr(port0_addr),
    .write(write),
    .write_addr(write_addr),
    .word_load(word_load),
    .word_port0(word_port0),
    .operand_zero(operand_zero),
    .operand_odd(operand_odd),
    .operand_chain(operand_chain),
    .operand_lag(operand_lag),
    .coef(coef),
    .acc_first(acc_first),
    .acc_window(acc_window),
    .sum_load(sum_load),
    .sum_shift(sum_shift),
    .total_load(total_load),
    .out_load(out_load),
    .out_shift(out_shift),
    .out_skip(out_skip),
    .copy0_csb0(hist_q0_csb0),
    .copy0_web0(hist_q0_web0),
    .copy0_addr0_n(hist_q0_addr0_n),
    .copy0_din0(hist_q0_din0),
    .copy0_dout0(hist_q0_dout0),
    .copy0_csb1(hist_q0_csb1),
    .copy0_addr1_n(hist_q0_addr1_n),
    .copy0_dout1(hist_q0_dout1),
    .copy1_csb0(hist_q1_csb0),
    .copy1_web0(hist_q1_web0),
    .copy1_addr0_n(hist_q1_addr0_n),
    .copy1_din0(hist_q1_din0),
    .copy1_dout0(hist_q1_dout0),
    .copy1_csb1(hist_q1_csb1),
    .copy1_addr1_n(hist_q1_addr1_n),
    .copy1_dout1(hist_q1_dout1),
    .half(half_q)
  );

  assign word_data = {half_q, half_i};

endmodule

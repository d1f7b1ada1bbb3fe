module dfe_fir_rail #(
  parameter int MACS = dfe_pkg::MACS_PER_RAIL,
  parameter int ZERO_BITS = 0
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [15:0]           x,
  input  logic                  read0_sel,
  input  logic [7:0]            read0_addr,
  input  logic                  read1_sel,
  input  logic [7:0]            read1_addr,
  input  logic                  port0_sel,
  input  logic                  port0_write,
  input  logic [7:0]            port0_addr,
  input  logic                  write,
  input  logic [7:0]            write_addr,
  input  logic [MACS-1:1]       word_load,
  input  logic                  word_port0,
  input  logic [MACS-1:1]       operand_zero,
  input  logic [MACS-1:1]       operand_odd,
  input  logic [MACS-1:1]       operand_chain,
  input  logic [MACS-1:1][1:0]  operand_lag,
  input  logic [MACS-1:0][15:0] coef,
  input  logic                  acc_first,
  input  logic                  acc_window,
  input  logic                  sum_load,
  input  logic [4:0]            sum_shift,
  input  logic                  total_load,
  input  logic                  out_load,
  input  logic [4:0]            out_shift,
  input  logic                  out_skip,
  output logic                  copy0_csb0,
  output logic                  copy0_web0,
  output logic [7:0]            copy0_addr0_n,
  output logic [31:0]           copy0_din0,
  input  logic [31:0]           copy0_dout0,
  output logic                  copy0_csb1,
  output logic [7:0]            copy0_addr1_n,
  input  logic [31:0]           copy0_dout1,
  output logic                  copy1_csb0,
  output logic                  copy1_web0,
  output logic [7:0]            copy1_addr0_n,
  output logic [31:0]           copy1_din0,
  input  logic [31:0]           copy1_dout0,
  output logic                  copy1_csb1,
  output logic [7:0]            copy1_addr1_n,
  input  logic [31:0]           copy1_dout1,
  output logic [15:0]           half
);

  localparam int LAGS = MACS - 1;
  localparam logic [15:0] SAMPLE_MASK = 16'hffff << ZERO_BITS;

  function automatic logic [39:0] csa_carry(logic [39:0] a, logic [39:0] b, logic [39:0] c);
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  logic [8:0][15:0]         chain;
  logic [31:0]              history_din0;
  logic [31:0]              read0_data;
  logic [31:0]              read1_data;
  logic [31:0]              port0_data;
  logic [15:0]              operand [MACS];
  logic [39:0]              acc [MACS];
  logic [3:0]               acc_carry [MACS];
  logic [39:0]              round;
  logic [39:0]              terms [13];
  logic [39:0]              level1 [9];
  logic [39:0]              level2 [6];
  logic [39:0]              level3 [4];
  logic [39:0]              level4 [3];
  logic [39:0]              sum_vector;
  logic [39:0]              carry_vector;
  logic [20:0]              total_low;
  logic [19:0]              total_high;
  logic [19:0]              total_high_plus;
  logic signed [39:0]       total;
  logic signed [39:0]       shifted;
  logic                     overflow;

  // sample chain
  // Input bits that the source always holds at zero are tied here, inside the rail, so that
  // synthesis drops their registers. The tie at the source alone stops at the rail's ports.
  always_ff @(posedge clk) begin
    chain[0] <= x & SAMPLE_MASK;
    for (int k = 1; k <= 8; k++) begin
      chain[k] <= chain[k - 1];
    end
  end

  // history write data, one register for both copies
  always_ff @(posedge clk) begin
    if (write) begin
      history_din0 <= {chain[0], chain[1]};
    end
  end

  assign copy0_din0 = history_din0;
  assign copy1_din0 = history_din0;

  // sram controls
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy0_csb0 <= 1'b1;
      copy0_web0 <= 1'b1;
      copy0_addr0_n <= 8'hff;
      copy0_csb1 <= 1'b1;
      copy0_addr1_n <= 8'hff;
      copy1_csb0 <= 1'b1;
      copy1_web0 <= 1'b1;
      copy1_addr0_n <= 8'hff;
      copy1_csb1 <= 1'b1;
      copy1_addr1_n <= 8'hff;
    end else begin
      copy0_csb0 <= ~port0_sel;
      copy0_web0 <= ~port0_write;
      copy0_addr0_n <= ~port0_addr;
      copy0_csb1 <= ~read0_sel;
      copy0_addr1_n <= ~read0_addr;
      copy1_csb0 <= ~write;
      copy1_web0 <= ~write;
      copy1_addr0_n <= ~write_addr;
      copy1_csb1 <= ~read1_sel;
      copy1_addr1_n <= ~read1_addr;
    end
  end

  // read data, straight from the macro pins
  always_ff @(posedge clk) begin
    read0_data <= copy0_dout1;
    read1_data <= copy1_dout1;
    port0_data <= copy0_dout0;
  end

  // live sample for mac 0
  always_ff @(posedge clk) begin
    operand[0] <= chain[4];
  end

  // word register and operand of each history mac
  for (genvar m = 1; m <= LAGS; m++) begin : g_hist
    logic [31:0] source;
    logic [31:0] word;

    if (m == 1) begin : g_port
      assign source = read0_data;
    end else if (m == 2) begin : g_port
      assign source = read1_data;
    end else begin : g_port
      assign source = word_port0 ? port0_data : read1_data;
    end

    always_ff @(posedge clk) begin
      if (word_load[m]) begin
        word <= source;
      end
    end

    always_ff @(posedge clk) begin
      if (operand_zero[m]) begin
        operand[m] <= '0;
      end else if (operand_chain[m]) begin
        operand[m] <= chain[5 + operand_lag[m]];
      end else if (operand_odd[m]) begin
        operand[m] <= word[31:16];
      end else begin
        operand[m] <= word[15:0];
      end
    end
  end

  for (genvar m = 0; m < MACS; m++) begin : g_mac
    dfe_fir_mac u_mac (
      .clk(clk),
      .sample(operand[m]),
      .coef(coef[m]),
      .first(acc_first),
      .window(acc_window),
      .acc(acc[m]),
      .acc_carry(acc_carry[m])
    );
  end

  // rounding constant
  always_comb begin
    round = '0;
    if (sum_shift != 0) begin
      round[6'(sum_shift) - 6'd1] = 1'b1;
    end
  end

  // sum of the macs, reduced to two vectors by carry-save adders
  always_comb begin
    for (int n = 0; n < 13; n++) begin
      terms[n] = '0;
    end
    for (int m = 0; m < MACS; m++) begin
      terms[3 * m] = acc[m];
      terms[3 * m + 1] = 40'(acc_carry[m][1:0]) << 14;
      terms[3 * m + 2] = 40'(acc_carry[m][3:2]) << 27;
    end
    terms[12] = round;

    for (int g = 0; g < 4; g++) begin
      level1[2 * g] = terms[3 * g] ^ terms[3 * g + 1] ^ terms[3 * g + 2];
      level1[2 * g + 1] = csa_carry(terms[3 * g], terms[3 * g + 1], terms[3 * g + 2]);
    end
    level1[8] = terms[12];

    for (int g = 0; g < 3; g++) begin
      level2[2 * g] = level1[3 * g] ^ level1[3 * g + 1] ^ level1[3 * g + 2];
      level2[2 * g + 1] = csa_carry(level1[3 * g], level1[3 * g + 1], level1[3 * g + 2]);
    end

    for (int g = 0; g < 2; g++) begin
      level3[2 * g] = level2[3 * g] ^ level2[3 * g + 1] ^ level2[3 * g + 2];
      level3[2 * g + 1] = csa_carry(level2[3 * g], level2[3 * g + 1], level2[3 * g + 2]);
    end

    level4[0] = level3[0] ^ level3[1] ^ level3[2];
    level4[1] = csa_carry(level3[0], level3[1], level3[2]);
    level4[2] = level3[3];
  end

  always_ff @(posedge clk) begin
    if (sum_load) begin
      sum_vector <= level4[0] ^ level4[1] ^ level4[2];
      carry_vector <= csa_carry(level4[0], level4[1], level4[2]);
    end
  end

  // final add in two halves, the upper one for both carries in
  always_ff @(posedge clk) begin
    if (total_load) begin
      total_low <= 21'(sum_vector[19:0]) + 21'(carry_vector[19:0]);
      total_high <= sum_vector[39:20] + carry_vector[39:20];
      total_high_plus <= sum_vector[39:20] + carry_vector[39:20] + 20'd1;
    end
  end

  // shift and saturation
  assign total = {total_low[20] ? total_high_plus : total_high, total_low[19:0]};
  assign shifted = total >>> out_shift;
  assign overflow = (shifted[39:15] != {25{shifted[39]}});

  always_ff @(posedge clk) begin
    if (out_load) begin
      if (out_skip) begin
        half <= '0;
      end else if (overflow) begin
        half <= {shifted[39], {15{~shifted[39]}}};
      end else begin
        half <= shifted[15:0];
      end
    end
  end

endmodule

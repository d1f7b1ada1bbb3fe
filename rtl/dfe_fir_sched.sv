module dfe_fir_sched #(
  parameter int MACS = dfe_pkg::MACS_PER_RAIL
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        x_valid,
  input  logic                        x_start,
  input  logic                        x_ovld,
  input  logic [6:0]                  cfg_decim,
  input  logic [6:0]                  cfg_taps,
  input  logic [4:0]                  cfg_fir_shift,
  input  logic                        cfg_profile_auto,
  input  logic [1:0]                  cfg_profile_sel,
  input  logic [3:0]                  cfg_profile_en,
  input  logic [1:0]                  profile_est,
  output logic                        coef0_csb1,
  output logic [7:0]                  coef0_addr1_n,
  input  logic [31:0]                 coef0_dout1,
  output logic                        coef1_csb1,
  output logic [7:0]                  coef1_addr1_n,
  input  logic [31:0]                 coef1_dout1,
  output logic                        read0_sel,
  output logic [7:0]                  read0_addr,
  output logic                        read1_sel,
  output logic [7:0]                  read1_addr,
  output logic                        port0_sel,
  output logic                        port0_write,
  output logic [7:0]                  port0_addr,
  output logic                        write,
  output logic [7:0]                  write_addr,
  output logic [MACS-1:1]             word_load,
  output logic                        word_port0,
  output logic [MACS-1:1]             operand_zero,
  output logic [MACS-1:1]             operand_odd,
  output logic [MACS-1:1]             operand_chain,
  output logic [MACS-1:1][1:0]        operand_lag,
  output logic [MACS-1:0][15:0]       coef,
  output logic                        acc_first,
  output logic                        acc_window,
  output logic                        sum_load,
  output logic [4:0]                  sum_shift,
  output logic                        total_load,
  output logic                        out_load,
  output logic [4:0]                  out_shift,
  output logic                        out_skip,
  output logic                        word_valid,
  output logic                        word_skip,
  output logic                        word_block0,
  output logic                        word_ovld,
  output logic                        fir_busy,
  output logic                        fir_active,
  output logic [1:0]                  fir_profile
);

  localparam int STAGES = 10;
  localparam int LAGS = MACS - 1;

  // chirp configuration
  logic [5:0]            decim_last;
  logic [6:0]            taps;
  logic [4:0]            shift;
  logic                  taps_even;
  logic [LAGS:1]         chain;
  logic [LAGS:1][1:0]    chain_lag;

  // slot counters
  logic                  slot_valid;
  logic [8:0]            count;
  logic [5:0]            rem;
  logic                  block0;
  logic                  block_ovld;
  logic [LAGS:1][8:0]    sample_index;
  logic [LAGS:1]         before_chirp;

  // profile
  logic [1:0]            profile_next;
  logic                  profile_used;

  // slot decisions
  logic                  window;
  logic                  extended;
  logic                  first;
  logic                  last;
  logic [LAGS:1]         read;
  logic [LAGS:1]         odd;
  logic [LAGS:1][8:0]    init_index;
  logic [LAGS:1][7:0]    lag;
  logic                  start;
  logic                  advance;

  // tag pipeline, index is the stage
  logic [STAGES-1:1]     valid_q;
  logic [STAGES-1:1]     first_q;
  logic [STAGES-1:1]     window_q;
  logic [STAGES-1:1]     last_q;
  logic [STAGES-1:1]     block0_q;
  logic [STAGES-1:1]     ovld_q;
  logic [STAGES-1:3]     skip_q;
  logic [STAGES-1:1][4:0] shift_q;
  logic [1:0]            start_q;
  logic [2:1][5:0]       tap_q;
  logic [4:1][LAGS:1]    read_q;
  logic [4:1][LAGS:1]    odd_q;
  logic [4:1][LAGS:1]    zero_q;
  logic [4:1][LAGS:1]    chain_q;
  logic [4:1][LAGS:1][1:0] lag_q;
  logic [4:1]            port0_q;
  logic [63:0]           coef_data;

  assign start = x_valid & x_start;
  assign advance = x_valid & slot_valid & ~x_start;

  // lags of the history macs for the configuration at the inputs
  for (genvar m = 1; m <= LAGS; m++) begin : g_lag
    assign lag[m] = 8'(m) * 8'(cfg_taps);
    assign init_index[m] = 9'd0 - 9'(lag[m]);
  end

  // configuration latch and slot counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= 1'b0;
      count <= '0;
      rem <= '0;
      block0 <= 1'b0;
      block_ovld <= 1'b0;
      decim_last <= '0;
      taps <= 7'd1;
      shift <= '0;
      taps_even <= 1'b0;
      chain <= '0;
      chain_lag <= '0;
      sample_index <= '0;
      before_chirp <= '0;
    end else if (start) begin
      slot_valid <= 1'b1;
      count <= '0;
      rem <= 6'(cfg_decim - 7'd1);
      block0 <= 1'b1;
      block_ovld <= x_ovld;
      decim_last <= 6'(cfg_decim - 7'd1);
      taps <= cfg_taps;
      shift <= cfg_fir_shift;
      taps_even <= ~cfg_taps[0];
      for (int m = 1; m <= LAGS; m++) begin
        chain[m] <= (lag[m] <= 8'd4);
        chain_lag[m] <= 2'(lag[m] - 8'd1);
        sample_index[m] <= init_index[m];
        before_chirp[m] <= 1'b1;
      end
    end else if (advance) begin
      count <= count + 9'd1;
      rem <= (rem == 0) ? decim_last : rem - 6'd1;
      block0 <= block0 & (rem != 0);
      block_ovld <= ((rem == 0) ? 1'b0 : block_ovld) | x_ovld;
      for (int m = 1; m <= LAGS; m++) begin
        sample_index[m] <= sample_index[m] + 9'd1;
        before_chirp[m] <= before_chirp[m] & (sample_index[m] != 9'h1ff);
      end
    end else begin
      slot_valid <= 1'b0;
    end
  end

  // slot decisions
  assign window = 7'(rem) < taps;
  assign extended = 7'(rem) <= taps;
  assign first = 7'(rem) == taps - 7'd1;
  assign last = rem == 0;

  // a history mac reads a new word for every even sample in the extended window
  for (genvar m = 1; m <= LAGS; m++) begin : g_read
    assign odd[m] = sample_index[m][0];
    assign read[m] = slot_valid & profile_used & extended & ~odd[m]
                   & ~before_chirp[m] & ~chain[m];
  end

  // port allocation
  assign write = slot_valid & count[0];
  assign write_addr = count[8:1];
  assign read0_sel = read[1];
  assign read0_addr = sample_index[1][8:1];

  if (LAGS >= 3) begin : g_mac3
    assign read1_sel = read[2] | (read[3] & ~taps_even);
    assign read1_addr = read[2] ? sample_index[2][8:1] : sample_index[3][8:1];
    assign port0_sel = write | (read[3] & taps_even);
    assign port0_write = write;
    assign port0_addr = write ? count[8:1] : sample_index[3][8:1];
  end else begin : g_no_mac3
    assign read1_sel = read[2];
    assign read1_addr = sample_index[2][8:1];
    assign port0_sel = write;
    assign port0_write = write;
    assign port0_addr = count[8:1];
  end

  // tag pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= '0;
      first_q <= '0;
      window_q <= '0;
      last_q <= '0;
      block0_q <= '0;
      ovld_q <= '0;
      skip_q <= '0;
      shift_q <= '0;
      start_q <= '0;
      tap_q <= '0;
      read_q <= '0;
      odd_q <= '0;
      zero_q <= '0;
      chain_q <= '0;
      lag_q <= '0;
      port0_q <= '0;
    end else begin
      valid_q[1] <= slot_valid;
      first_q[1] <= slot_valid & first;
      window_q[1] <= slot_valid & window;
      last_q[1] <= slot_valid & last;
      block0_q[1] <= block0;
      ovld_q[1] <= block_ovld;
      shift_q[1] <= shift;
      start_q[0] <= start;
      tap_q[1] <= rem;
      read_q[1] <= read;
      port0_q[1] <= taps_even;
      odd_q[1] <= odd;
      zero_q[1] <= before_chirp;
      chain_q[1] <= chain;
      lag_q[1] <= chain_lag;

      start_q[1] <= start_q[0];
      tap_q[2] <= tap_q[1];

      // the profile of a slot is taken in stage 2, after the latch
      skip_q[3] <= ~profile_used;
      for (int s = 2; s < STAGES; s++) begin
        valid_q[s] <= valid_q[s - 1];
        first_q[s] <= first_q[s - 1];
        window_q[s] <= window_q[s - 1];
        last_q[s] <= last_q[s - 1];
        block0_q[s] <= block0_q[s - 1];
        ovld_q[s] <= ovld_q[s - 1];
        shift_q[s] <= shift_q[s - 1];
        if (s > 3) begin
          skip_q[s] <= skip_q[s - 1];
        end
      end
      for (int s = 2; s <= 4; s++) begin
        read_q[s] <= read_q[s - 1];
        odd_q[s] <= odd_q[s - 1];
        zero_q[s] <= zero_q[s - 1];
        chain_q[s] <= chain_q[s - 1];
        lag_q[s] <= lag_q[s - 1];
        port0_q[s] <= port0_q[s - 1];
      end
    end
  end

  // profile latch at the end of slot 1
  assign profile_next = cfg_profile_auto ? profile_est : cfg_profile_sel;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fir_profile <= '0;
      profile_used <= 1'b0;
      fir_active <= 1'b0;
    end else if (start_q[1]) begin
      fir_profile <= profile_next;
      profile_used <= cfg_profile_en[profile_next];
      fir_active <= cfg_profile_en[profile_next];
    end else begin
      fir_active <= fir_active & (slot_valid | valid_q[1] | valid_q[2] | valid_q[3]);
    end
  end

  // coefficient port 1, one row a cycle in the window
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      coef0_csb1 <= 1'b1;
      coef1_csb1 <= 1'b1;
      coef0_addr1_n <= 8'hff;
      coef1_addr1_n <= 8'hff;
    end else begin
      coef0_csb1 <= ~(window_q[2] & profile_used);
      coef1_csb1 <= ~(window_q[2] & profile_used);
      coef0_addr1_n <= ~{fir_profile, tap_q[2]};
      coef1_addr1_n <= ~{fir_profile, tap_q[2]};
    end
  end

  always_ff @(posedge clk) begin
    coef_data <= {coef1_dout1, coef0_dout1};
  end

  for (genvar m = 0; m < MACS; m++) begin : g_coef
    assign coef[m] = coef_data[16 * m +: 16];
  end

  // stage outputs
  assign word_load = read_q[3];
  assign word_port0 = port0_q[3];
  assign operand_zero = zero_q[4];
  assign operand_odd = odd_q[4];
  assign operand_chain = chain_q[4];
  assign operand_lag = lag_q[4];
  assign acc_first = first_q[6];
  assign acc_window = window_q[6];
  assign sum_load = last_q[7];
  assign sum_shift = shift_q[7];
  assign total_load = last_q[8];
  assign out_load = last_q[9];
  assign out_shift = shift_q[9];
  assign out_skip = skip_q[9];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_skip <= 1'b0;
      word_block0 <= 1'b0;
      word_ovld <= 1'b0;
    end else begin
      word_valid <= last_q[9];
      word_skip <= skip_q[9];
      word_block0 <= block0_q[9];
      word_ovld <= ovld_q[9];
    end
  end

  assign fir_busy = slot_valid | (|valid_q) | word_valid;

endmodule

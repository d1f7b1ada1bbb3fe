module dfe_ofifo (
  input  logic        wclk,
  input  logic        wrst_n,
  input  logic        wrst_q_n,
  input  logic        word_valid,
  input  logic        word_skip,
  input  logic        word_block0,
  input  logic        word_ovld,
  input  logic [31:0] word_data,
  input  logic        wr_link,
  input  logic        wr_stop,
  input  logic        wr_flush,
  output logic        wr_idle,
  output logic        wr_empty,
  output logic        wr_zero,
  output logic        wr_ready,
  output logic [15:0] drop_count,
  output logic        drop_toggle,

  input  logic        rclk,
  input  logic        rrst_q_n,
  input  logic        rd_link_a,
  input  logic        rd_link_s,
  input  logic        rd_flush,
  output logic        rd_ready,
  output logic [31:0] bb_data,
  output logic        bb_first,
  output logic        bb_ovld,
  output logic        bb_valid,
  input  logic        bb_ready
);

  function automatic logic [3:0] to_gray(input logic [3:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [3:0] from_gray(input logic [3:0] value);
    logic [3:0] result;
    result[3] = value[3];
    for (int i = 2; i >= 0; i--) begin
      result[i] = result[i + 1] ^ value[i];
    end
    return result;
  endfunction

  logic [33:0] storage [8];

  // write pointer, never reset
  logic [3:0] wr_bin;
  logic [3:0] wr_gray;
  logic [3:0] rd_gray_w;
  logic [3:0] rd_bin_w;

  // read pointer, never reset
  logic [3:0] rd_bin;
  logic [3:0] rd_gray;
  logic [3:0] wr_gray_r;

  for (genvar i = 0; i < 4; i++) begin : g_ptr_sync
    dfe_sync u_rd_to_w (
      .clk(wclk),
      .rst_n(1'b1),
      .d(rd_gray[i]),
      .q(rd_gray_w[i])
    );

    dfe_sync u_wr_to_r (
      .clk(rclk),
      .rst_n(1'b1),
      .d(wr_gray[i]),
      .q(wr_gray_r[i])
    );
  end

  assign rd_bin_w = from_gray(rd_gray_w);

  // emission state
  logic       armed;
  logic       first_pending;
  logic       wrote;
  logic       zero_done;
  logic [3:0] occupancy;
  logic [1:0] in_flight;
  logic       full;
  logic       arming;
  logic       due;
  logic       write_now;
  logic       drop_now;
  logic       zero_now;
  logic       word_valid_q;
  logic       word_new;

  // write pipeline, stage 1 reset-free, stages 2 and 3 cleared synchronously
  logic        s1_write;
  logic        s1_zero;
  logic [33:0] s1_word;
  logic        s2_write;
  logic        s2_zero;
  logic [33:0] s2_word;
  logic        s3_write;
  logic        s3_zero;
  logic [33:0] s3_word;

  assign occupancy = wr_bin - rd_bin_w;
  assign in_flight = 2'(s1_write) + 2'(s2_write) + 2'(s3_write);
  assign full = ({1'b0, occupancy} + {3'b000, in_flight}) >= 5'd8;

  // a word is taken at the rising edge of word_valid, so a level held by a closed gate counts once
  assign word_new = word_valid & ~word_valid_q;
  assign arming = word_new & word_block0 & ~armed;
  assign due = word_new & wr_link & ~wr_stop & (armed | word_block0);
  assign write_now = due & ~word_skip & ~full;
  assign drop_now = due & (word_skip | full);

  assign wr_idle = ~(s1_write | s1_zero | s2_write | s2_zero | s3_write | s3_zero);
  assign zero_now = wr_flush & ~wr_link & ~zero_done & wr_idle;

  always_ff @(posedge wclk or negedge wrst_n) begin
    if (!wrst_n) begin
      word_valid_q <= 1'b0;
      armed <= 1'b0;
      first_pending <= 1'b1;
      wrote <= 1'b0;
      zero_done <= 1'b0;
      drop_count <= 16'h0000;
      drop_toggle <= 1'b0;
    end else begin
      word_valid_q <= word_valid;
      armed <= wr_link & ~wr_stop & (armed | (word_new & word_block0));

      if (write_now) begin
        first_pending <= 1'b0;
        wrote <= 1'b1;
      end else if (drop_now) begin
        first_pending <= 1'b1;
      end

      if (drop_now) begin
        drop_count <= drop_count + 16'd1;
        drop_toggle <= ~drop_toggle;
      end

      // unread words are counted once, when the write pointer is set to zero
      if (zero_now) begin
        zero_done <= 1'b1;
        wrote <= 1'b0;
        if (wrote && occupancy != 4'd0) begin
          drop_count <= drop_count + {12'h000, occupancy};
          drop_toggle <= ~drop_toggle;
        end
      end else if (!wr_flush) begin
        zero_done <= 1'b0;
      end
    end
  end

  always_ff @(posedge wclk) begin
    s1_write <= write_now;
    s1_zero <= zero_now;
    s1_word <= {first_pending | arming, word_ovld, word_data};

    if (!wrst_q_n) begin
      s2_write <= 1'b0;
      s2_zero <= 1'b0;
    end else begin
      s2_write <= s1_write;
      s2_zero <= s1_zero;
    end
    s2_word <= s1_word;

    if (!wrst_q_n) begin
      s3_write <= 1'b0;
      s3_zero <= 1'b0;
    end else begin
      s3_write <= s2_write;
      s3_zero <= s2_zero;
    end
    s3_word <= s2_word;
  end

  // storage and write pointer
  always_ff @(posedge wclk) begin
    if (s3_write) begin
      storage[wr_bin[2:0]] <= s3_word;
    end

    if (s3_zero) begin
      wr_bin <= 4'd0;
      wr_gray <= 4'd0;
    end else if (s3_write) begin
      wr_bin <= wr_bin + 4'd1;
      wr_gray <= to_gray(wr_bin + 4'd1);
    end
  end

  assign wr_empty = wr_idle & (wr_gray == rd_gray_w);
  assign wr_zero = wr_flush & zero_done & wr_idle;
  assign wr_ready = wr_idle & (wr_bin == 4'd0) & (rd_gray_w == 4'd0);

  // read side, every flop here is cleared synchronously or never reset
  logic        out_valid;
  logic [33:0] out_word;
  logic        rd_empty;
  logic        take;

  assign rd_empty = rd_gray == wr_gray_r;
  assign take = out_valid & bb_ready & rd_link_s & rrst_q_n;

  always_ff @(posedge rclk) begin
    if (!rrst_q_n || !rd_link_s) begin
      out_valid <= 1'b0;
    end else if (!out_valid && !rd_empty) begin
      out_valid <= 1'b1;
    end else if (take) begin
      out_valid <= 1'b0;
    end

    // the word is taken only once the synchronized write pointer shows it
    if (!out_valid && !rd_empty) begin
      out_word <= storage[rd_bin[2:0]];
    end

    if (rd_flush && !rd_link_s && rrst_q_n) begin
      rd_bin <= 4'd0;
      rd_gray <= 4'd0;
    end else if (take) begin
      rd_bin <= rd_bin + 4'd1;
      rd_gray <= to_gray(rd_bin + 4'd1);
    end
  end

  assign rd_ready = (rd_gray == 4'd0) & (wr_gray_r == 4'd0);

  assign bb_valid = out_valid & rd_link_a;
  // gated so that the flag never shows the unloaded output register
  assign bb_first = out_word[33] & bb_valid;
  assign bb_ovld = out_word[32];
  assign bb_data = out_word[31:0];

endmodule

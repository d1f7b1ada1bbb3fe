module dfe_est (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_q_n,

  input  logic        cfg_cal_en,
  input  logic [6:0]  cfg_cal_index,
  input  logic [11:0] cfg_tau_thr0,
  input  logic [11:0] cfg_tau_thr1,
  input  logic [11:0] cfg_tau_thr2,

  input  logic        lms_idle,
  input  logic        lms_busy,
  input  logic        store_req,
  input  logic        work_dirty,
  input  logic [31:0] work_g,
  input  logic [31:0] work_gc,
  input  logic [31:0] work_pt,
  input  logic [31:0] work_s,
  output logic        work_ready,
  output logic        load_word0,
  output logic        load_word1,
  output logic [31:0] load_data0,
  output logic [31:0] load_data1,

  input  logic        est_req,
  input  logic        est_we,
  input  logic        est_sel,
  input  logic [7:0]  est_addr,
  input  logic [31:0] est_wdata,
  output logic        est_ack,
  output logic [31:0] est_rdata,

  output logic        est0_csb0,
  output logic        est0_web0,
  output logic [3:0]  est0_wmask0_n,
  output logic [7:0]  est0_addr0_n,
  output logic [31:0] est0_din0,
  input  logic [31:0] est0_dout0,
  output logic        est0_csb1,
  output logic [7:0]  est0_addr1_n,
  output logic        est1_csb0,
  output logic        est1_web0,
  output logic [3:0]  est1_wmask0_n,
  output logic [7:0]  est1_addr0_n,
  output logic [31:0] est1_din0,
  input  logic [31:0] est1_dout0,
  output logic        est1_csb1,
  output logic [7:0]  est1_addr1_n,

  output logic [15:0] irc_gamma,
  output logic [15:0] irc_phi,
  output logic [1:0]  profile_est,
  output logic        slot_done,
  output logic        cal_busy
);

  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] STORE = 3'd1;
  localparam logic [2:0] LOAD = 3'd2;
  localparam logic [2:0] LOAD_WAIT = 3'd3;
  localparam logic [2:0] COMMAND = 3'd4;

  localparam logic [1:0] NONE = 2'd0;
  localparam logic [1:0] LOAD_FIRST = 2'd1;
  localparam logic [1:0] LOAD_SECOND = 2'd2;
  localparam logic [1:0] COMMAND_DONE = 2'd3;

  localparam logic [5:0] MAP_LAST = 6'd44;

  // port 1 is unused
  assign est0_csb1 = 1'b1;
  assign est1_csb1 = 1'b1;
  assign est0_addr1_n = 8'hff;
  assign est1_addr1_n = 8'hff;

  // port 0 sequencing
  logic       alive;
  logic [2:0] state;
  logic       valid;
  logic [6:0] entry;
  logic       map_req;
  logic       load_needed;
  logic [1:0] read_kind;
  logic       read_sel;

  assign load_needed = cfg_cal_en & (~valid | (entry != cfg_cal_index));
  assign work_ready = valid & (entry == cfg_cal_index) & (state == IDLE) & ~store_req;
  assign load_word0 = (read_kind == LOAD_FIRST);
  assign load_word1 = (read_kind == LOAD_SECOND);
  assign est_ack = (read_kind == COMMAND_DONE);

  // command issued this cycle, into the first register stage
  logic [1:0]  issue_csb;
  logic [1:0]  issue_web;
  logic [1:0][7:0] issue_addr;
  logic [1:0][31:0] issue_din;
  logic [1:0]  issue_kind;
  logic        issue_sel;
  logic        take_store;
  logic        take_load;
  logic        take_command;

  // The second word of a store is held in a reset-free register and issued at
  // the next edge whatever the state, so that a reset cannot split a store.
  logic             follow;
  logic [7:0]       follow_addr;
  logic [1:0][31:0] follow_din;
  logic             issue_first;

  assign take_store = alive & (state == IDLE) & ~follow & store_req;
  assign take_load = alive & (state == IDLE) & ~follow & ~store_req & load_needed & lms_idle;
  assign take_command = alive & (state == IDLE) & ~follow & ~store_req & ~(load_needed & lms_idle) & est_req & lms_idle;

  logic [1:0][7:0] stage1_addr;
  logic [1:0][31:0] stage1_din;

  always_comb begin
    issue_csb = 2'b11;
    issue_web = 2'b11;
    issue_addr = stage1_addr;
    issue_din = stage1_din;
    issue_kind = NONE;
    issue_sel = 1'b0;
    issue_first = 1'b0;
    if (follow) begin
      issue_csb = 2'b00;
      issue_web = 2'b00;
      issue_addr[0] = follow_addr;
      issue_addr[1] = follow_addr;
      issue_din = follow_din;
    end else if (take_store) begin
      issue_csb = 2'b00;
      issue_web = 2'b00;
      issue_addr[0] = {entry, 1'b0};
      issue_addr[1] = {entry, 1'b0};
      issue_din[0] = work_g;
      issue_din[1] = work_pt;
      issue_first = 1'b1;
    end else if (take_load) begin
      issue_csb = 2'b00;
      issue_addr[0] = {cfg_cal_index, 1'b0};
      issue_addr[1] = {cfg_cal_index, 1'b0};
      issue_kind = LOAD_FIRST;
    end else if (state == LOAD) begin
      issue_csb = 2'b00;
      issue_addr[0] = {entry, 1'b1};
      issue_addr[1] = {entry, 1'b1};
      issue_kind = LOAD_SECOND;
    end else if (take_command) begin
      issue_csb[est_sel] = 1'b0;
      issue_web[est_sel] = ~est_we;
      issue_addr[est_sel] = est_addr;
      if (est_we) begin
        issue_din[est_sel] = est_wdata;
      end
      issue_kind = COMMAND_DONE;
      issue_sel = est_sel;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alive <= 1'b0;
      state <= IDLE;
      valid <= 1'b0;
      entry <= '0;
      map_req <= 1'b0;
      slot_done <= 1'b0;
    end else begin
      alive <= 1'b1;
      map_req <= 1'b0;
      slot_done <= 1'b0;
      case (state)
        IDLE: begin
          if (take_store) begin
            state <= STORE;
          end else if (take_load) begin
            state <= LOAD;
            entry <= cfg_cal_index;
            valid <= 1'b0;
          end else if (take_command) begin
            state <= COMMAND;
            if (est_we && est_addr[7:1] == entry) begin
              valid <= 1'b0;
            end
          end
        end
        STORE: begin
          state <= IDLE;
          map_req <= 1'b1;
          slot_done <= 1'b1;
        end
        LOAD: begin
          state <= LOAD_WAIT;
        end
        LOAD_WAIT: begin
          if (load_word1) begin
            state <= IDLE;
            valid <= 1'b1;
            map_req <= 1'b1;
          end
        end
        default: begin
          if (est_ack) begin
            state <= IDLE;
          end
        end
      endcase
      if (work_dirty || !cfg_cal_en) begin
        valid <= 1'b0;
      end
    end
  end

  // three reset-free command stages, the last two cleared by the synchronized reset
  logic [1:0]  stage1_csb;
  logic [1:0]  stage1_web;
  logic [1:0]  stage1_kind;
  logic        stage1_sel;
  logic        stage1_first;
  logic        stage1_second;
  logic        stage2_first;
  logic        stage2_second;
  logic        stage3_first;
  logic [1:0]  stage2_csb;
  logic [1:0]  stage2_web;
  logic [1:0][7:0] stage2_addr;
  logic [1:0][31:0] stage2_din;
  logic [1:0]  stage2_kind;
  logic        stage2_sel;
  logic [1:0]  stage3_csb;
  logic [1:0]  stage3_web;
  logic [1:0][7:0] stage3_addr_n;
  logic [1:0][31:0] stage3_din;
  logic [1:0]  stage3_kind;
  logic        stage3_sel;

  always_ff @(posedge clk) begin
    stage1_csb <= issue_csb;
    stage1_web <= issue_web;
    stage1_addr <= issue_addr;
    stage1_din <= issue_din;
    stage1_kind <= issue_kind;
    stage1_sel <= issue_sel;
    stage1_first <= issue_first;
    stage1_second <= follow;
    follow <= take_store;
    if (take_store) begin
      follow_addr <= {entry, 1'b1};
      follow_din[0] <= work_gc;
      follow_din[1] <= work_s;
    end

    stage2_addr <= stage1_addr;
    stage2_din <= stage1_din;
    stage2_sel <= stage1_sel;
    if (!rst_q_n) begin
      stage2_csb <= 2'b11;
      stage2_web <= 2'b11;
      stage2_kind <= NONE;
      stage2_first <= 1'b0;
      stage2_second <= 1'b0;
    end else begin
      stage2_csb <= stage1_csb;
      stage2_web <= stage1_web;
      stage2_kind <= stage1_kind;
      stage2_first <= stage1_first;
      stage2_second <= stage1_second;
    end

    stage3_addr_n[0] <= ~stage2_addr[0];
    stage3_addr_n[1] <= ~stage2_addr[1];
    stage3_din <= stage2_din;
    stage3_sel <= stage2_sel;
    // the second word of a store follows a first word that the macro takes at this edge
    if (!rst_q_n && !(stage2_second && stage3_first)) begin
      stage3_csb <= 2'b11;
      stage3_web <= 2'b11;
      stage3_kind <= NONE;
      stage3_first <= 1'b0;
    end else begin
      stage3_csb <= stage2_csb;
      stage3_web <= stage2_web;
      stage3_kind <= stage2_kind;
      stage3_first <= stage2_first;
    end
  end

  assign est0_csb0 = stage3_csb[0];
  assign est0_web0 = stage3_web[0];
  assign est0_wmask0_n = 4'h0;
  assign est0_addr0_n = stage3_addr_n[0];
  assign est0_din0 = stage3_din[0];
  assign est1_csb0 = stage3_csb[1];
  assign est1_web0 = stage3_web[1];
  assign est1_wmask0_n = 4'h0;
  assign est1_addr0_n = stage3_addr_n[1];
  assign est1_din0 = stage3_din[1];

  // read return, taken from dout one edge after the macro took the read
  logic [1:0]  return_kind;
  logic        return_sel;
  logic [1:0]  return_read;
  logic [31:0] read_data0;
  logic [31:0] read_data1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_kind <= NONE;
      return_sel <= 1'b0;
      return_read <= '0;
      read_kind <= NONE;
      read_sel <= 1'b0;
      read_data0 <= '0;
      read_data1 <= '0;
    end else begin
      return_kind <= stage3_kind;
      return_sel <= stage3_sel;
      return_read <= ~stage3_csb & stage3_web;
      read_kind <= return_kind;
      read_sel <= return_sel;
      if (return_read[0]) begin
        read_data0 <= est0_dout0;
      end
      if (return_read[1]) begin
        read_data1 <= est1_dout0;
      end
    end
  end

  assign load_data0 = read_data0;
  assign load_data1 = read_data1;
  assign est_rdata = read_sel ? read_data1 : read_data0;

  // irc words, one shared multiplier and a restoring divider
  logic        [5:0]  map_count;
  logic signed [15:0] map_g_re;
  logic signed [15:0] map_g_im;
  logic signed [15:0] map_gc_re;
  logic signed [15:0] map_gc_im;
  logic        [11:0] map_tau;
  logic signed [15:0] factor_a;
  logic signed [15:0] factor_b;
  logic signed [15:0] operand_a;
  logic signed [15:0] operand_b;
  logic signed [31:0] product;
  logic signed [32:0] cross_re;
  logic signed [32:0] cross_im;
  logic        [31:0] power;
  logic        [48:0] remainder;
  logic        [48:0] divisor;
  logic        [16:0] quotient;
  logic               negative;
  logic signed [15:0] gamma_word;
  logic        [11:0] tau_word;
  logic signed [15:0] result;
  logic        [48:0] difference;

  // power first, so the gamma division can start at count 8 behind the operand stage
  always_comb begin
    case (map_count)
      6'd1: begin
        factor_a = map_g_re;
        factor_b = map_g_re;
      end
      6'd2: begin
        factor_a = map_g_im;
        factor_b = map_g_im;
      end
      6'd3: begin
        factor_a = map_gc_re;
        factor_b = map_g_re;
      end
      6'd4: begin
        factor_a = map_gc_im;
        factor_b = map_g_im;
      end
      6'd5: begin
        factor_a = map_gc_re;
        factor_b = map_g_im;
      end
      default: begin
        factor_a = map_gc_im;
        factor_b = map_g_re;
      end
    endcase
  end

  function automatic logic [48:0] dividend(input logic signed [32:0] numerator, input logic [31:0] denominator);
    logic [32:0] magnitude;
    magnitude = numerator[32] ? 33'(-numerator) : 33'(numerator);
    return {magnitude, 16'd0} + 49'(denominator[31:1]);
  endfunction

  always_comb begin
    if (power == '0) begin
      result = '0;
    end else if (negative) begin
      result = (quotient > 17'd32768) ? -16'sd32768 : 16'(-quotient);
    end else begin
      result = (quotient > 17'd32767) ? 16'sd32767 : 16'(quotient);
    end
  end

  assign difference = remainder - divisor;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      map_count <= '0;
      map_g_re <= '0;
      map_g_im <= '0;
      map_gc_re <= '0;
      map_gc_im <= '0;
      map_tau <= '0;
      operand_a <= '0;
      operand_b <= '0;
      product <= '0;
      cross_re <= '0;
      cross_im <= '0;
      power <= '0;
      remainder <= '0;
      divisor <= '0;
      quotient <= '0;
      negative <= 1'b0;
      gamma_word <= '0;
      irc_gamma <= '0;
      irc_phi <= '0;
      tau_word <= '0;
    end else if (map_req) begin
      map_g_re <= work_g[15:0];
      map_g_im <= work_g[31:16];
      map_gc_re <= work_gc[15:0];
      map_gc_im <= work_gc[31:16];
      map_tau <= work_pt[11:0];
      map_count <= 6'd1;
    end else if (map_count != '0) begin
      map_count <= (map_count == MAP_LAST) ? 6'd0 : map_count + 6'd1;
      if (map_count <= 6'd6) begin
        operand_a <= factor_a;
        operand_b <= factor_b;
      end
      if (map_count >= 6'd2 && map_count <= 6'd7) begin
        product <= operand_a * operand_b;
      end
      case (map_count)
        6'd3: power <= product;
        6'd4: power <= power + product;
        6'd5: cross_re <= 33'(product);
        6'd6: cross_re <= cross_re - 33'(product);
        6'd7: cross_im <= 33'(product);
        6'd8: cross_im <= cross_im + 33'(product);
        default: ;
      endcase
      if (map_count == 6'd8) begin
        remainder <= dividend(cross_re, power);
        divisor <= {power, 16'd0} + 49'd0;
        quotient <= '0;
        negative <= cross_re[32];
      end else if (map_count == 6'd26) begin
        gamma_word <= result;
        remainder <= dividend(cross_im, power);
        divisor <= {power, 16'd0} + 49'd0;
        quotient <= '0;
        negative <= ~cross_im[32];
      end else if (map_count == MAP_LAST) begin
        irc_gamma <= gamma_word;
        irc_phi <= result;
        tau_word <= map_tau;
      end else if (map_count >= 6'd9) begin
        if (remainder >= divisor) begin
          remainder <= difference;
          quotient <= {quotient[15:0], 1'b1};
        end else begin
          quotient <= {quotient[15:0], 1'b0};
        end
        divisor <= divisor >> 1;
      end
    end
  end

  assign profile_est = 2'(tau_word >= cfg_tau_thr0) + 2'(tau_word >= cfg_tau_thr1) + 2'(tau_word >= cfg_tau_thr2);

  // clock request, with the inputs that may rise while the clock is stopped
  assign cal_busy = lms_busy | (state != IDLE) | map_req | (map_count != '0) | slot_done
                  | load_needed | est_req;

endmodule

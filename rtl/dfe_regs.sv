module dfe_regs (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         reg_write,
  input  logic [3:0]   reg_index,
  input  logic [31:0]  reg_wdata,
  input  logic [3:0]   read_index,
  output logic [31:0]  read_data,
  input  logic         cfg_write_hold,
  output logic         cfg_busy,

  input  logic         cmd_start,
  input  logic [2:0]   cmd_op,
  input  logic [8:0]   cmd_addr,
  input  logic [31:0]  cmd_wdata,
  output logic         cmd_done,
  output logic         cmd_fail,
  output logic [31:0]  cmd_rdata,
  input  logic         ahb_error,

  output logic         ch_req,
  output logic [2:0]   ch_op,
  output logic [8:0]   ch_addr,
  output logic [31:0]  ch_wdata,
  output logic [118:0] ch_cfg,
  input  logic         ch_ack,
  input  logic         ch_err,
  input  logic [31:0]  ch_rdata,

  input  logic         mod_alive_h,
  input  logic         mod_avail,
  input  logic         settled,
  input  logic         ev_slot_done,
  input  logic         ev_word_dropped,
  input  logic [10:0]  pmc_status,
  output logic         chan_idle,
  output logic         cfg_applied,
  output logic         irq
);

  localparam logic [2:0] OP_APPLY = 3'd0;

  localparam logic [3:0] IDX_ID = 4'd0;
  localparam logic [3:0] IDX_CTRL = 4'd1;
  localparam logic [3:0] IDX_FIR_CFG = 4'd2;
  localparam logic [3:0] IDX_PROFILE_EN = 4'd3;
  localparam logic [3:0] IDX_IRC_GAMMA = 4'd4;
  localparam logic [3:0] IDX_IRC_PHI = 4'd5;
  localparam logic [3:0] IDX_CAL_CFG = 4'd6;
  localparam logic [3:0] IDX_CAL_INDEX = 4'd7;
  localparam logic [3:0] IDX_TAU_THR0 = 4'd8;
  localparam logic [3:0] IDX_TAU_THR1 = 4'd9;
  localparam logic [3:0] IDX_TAU_THR2 = 4'd10;
  localparam logic [3:0] IDX_STATUS = 4'd12;
  localparam logic [3:0] IDX_IRQ_STATUS = 4'd14;
  localparam logic [3:0] IDX_IRQ_EN = 4'd15;

  // one clock gate per register
  logic [15:0] gate_en;
  logic [15:0] gclk;
  logic [2:0]  irq_set;

  assign irq_set = {ahb_error, ev_word_dropped, ev_slot_done};

  always_comb begin
    gate_en = 16'h0000;
    if (reg_write) begin
      gate_en[reg_index] = 1'b1;
    end
    gate_en[IDX_IRQ_STATUS] = gate_en[IDX_IRQ_STATUS] | (|irq_set);
  end

  for (genvar i = 1; i < 16; i++) begin : g_gate
    if (i <= 10 || i >= 14) begin : g_reg
      dfe_icg u_icg (
        .clk(clk),
        .en(gate_en[i]),
        .test_en(scan_en),
        .gclk(gclk[i])
      );
    end else begin : g_none
      assign gclk[i] = 1'b0;
    end
  end

  assign gclk[0] = 1'b0;

  logic [4:0]  ctrl;
  logic [20:0] fir_cfg;
  logic [3:0]  profile_en;
  logic [15:0] irc_gamma;
  logic [15:0] irc_phi;
  logic [15:0] cal_cfg;
  logic [6:0]  cal_index;
  logic [11:0] tau_thr0;
  logic [11:0] tau_thr1;
  logic [11:0] tau_thr2;
  logic [2:0]  irq_status;
  logic [2:0]  irq_en;
  logic [118:0] cfg_word;

  always_ff @(posedge gclk[IDX_CTRL] or negedge rst_n) begin
    if (!rst_n) begin
      ctrl <= 5'd0;
    end else begin
      ctrl <= {reg_wdata[5:4], reg_wdata[2:0]};
    end
  end

  always_ff @(posedge gclk[IDX_FIR_CFG] or negedge rst_n) begin
    if (!rst_n) begin
      fir_cfg <= {5'd0, 1'b0, 7'd4, 1'b0, 7'd4};
    end else begin
      fir_cfg <= {reg_wdata[20:16], 1'b0, reg_wdata[14:8], 1'b0, reg_wdata[6:0]};
    end
  end

  always_ff @(posedge gclk[IDX_PROFILE_EN] or negedge rst_n) begin
    if (!rst_n) begin
      profile_en <= 4'd0;
    end else begin
      profile_en <= reg_wdata[3:0];
    end
  end

  always_ff @(posedge gclk[IDX_IRC_GAMMA] or negedge rst_n) begin
    if (!rst_n) begin
      irc_gamma <= 16'd0;
    end else begin
      irc_gamma <= reg_wdata[15:0];
    end
  end

  always_ff @(posedge gclk[IDX_IRC_PHI] or negedge rst_n) begin
    if (!rst_n) begin
      irc_phi <= 16'd0;
    end else begin
      irc_phi <= reg_wdata[15:0];
    end
  end

  always_ff @(posedge gclk[IDX_CAL_CFG] or negedge rst_n) begin
    if (!rst_n) begin
      cal_cfg <= 16'd0;
    end else begin
      cal_cfg <= reg_wdata[15:0];
    end
  end

  always_ff @(posedge gclk[IDX_CAL_INDEX] or negedge rst_n) begin
    if (!rst_n) begin
      cal_index <= 7'd0;
    end else begin
      cal_index <= reg_wdata[6:0];
    end
  end

  always_ff @(posedge gclk[IDX_TAU_THR0] or negedge rst_n) begin
    if (!rst_n) begin
      tau_thr0 <= 12'd0;
    end else begin
      tau_thr0 <= reg_wdata[11:0];
    end
  end

  always_ff @(posedge gclk[IDX_TAU_THR1] or negedge rst_n) begin
    if (!rst_n) begin
      tau_thr1 <= 12'd0;
    end else begin
      tau_thr1 <= reg_wdata[11:0];
    end
  end

  always_ff @(posedge gclk[IDX_TAU_THR2] or negedge rst_n) begin
    if (!rst_n) begin
      tau_thr2 <= 12'd0;
    end else begin
      tau_thr2 <= reg_wdata[11:0];
    end
  end

  // an event in the cycle of a clearing write sets its bit again
  always_ff @(posedge gclk[IDX_IRQ_STATUS] or negedge rst_n) begin
    if (!rst_n) begin
      irq_status <= 3'd0;
    end else if (reg_write && reg_index == IDX_IRQ_STATUS) begin
      irq_status <= (irq_status & ~reg_wdata[2:0]) | irq_set;
    end else begin
      irq_status <= irq_status | irq_set;
    end
  end

  always_ff @(posedge gclk[IDX_IRQ_EN] or negedge rst_n) begin
    if (!rst_n) begin
      irq_en <= 3'd0;
    end else begin
      irq_en <= reg_wdata[2:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= |(irq_status & irq_en);
    end
  end

  assign cfg_word = {
    fir_cfg[6:0],
    fir_cfg[14:8],
    fir_cfg[20:16],
    ctrl[2],
    ctrl[4:3],
    profile_en,
    ctrl[1],
    irc_gamma,
    irc_phi,
    ctrl[0],
    cal_cfg[3:0],
    cal_cfg[7:4],
    cal_cfg[11:8],
    cal_cfg[15:12],
    cal_index,
    tau_thr0,
    tau_thr1,
    tau_thr2
  };

  // channel to the mod domain
  typedef enum logic [1:0] {
    CH_IDLE,
    CH_WAIT,
    CH_RELEASE
  } ch_state_t;

  ch_state_t state;
  logic      ack_s;
  logic      dirty;
  logic      applying;
  logic      cmd_pending;
  logic      channel_open;
  logic      start_apply;
  logic      start_command;

  dfe_sync u_sync_ack (
    .clk(clk),
    .rst_n(rst_n),
    .d(ch_ack),
    .q(ack_s)
  );

  // a pending command was accepted while the mod domain was available, so it and the apply in
  // front of it go ahead while the domain is alive, even once a stop request is registered
  assign channel_open = settled & ~ack_s & (mod_avail | (cmd_pending & mod_alive_h));
  assign start_apply = (state == CH_IDLE) & channel_open & dirty & ~cfg_write_hold;
  assign start_command = (state == CH_IDLE) & channel_open & cmd_pending & ~dirty;

  // not reset, so the payload holds while dfe_cmd may still see ch_req after an hclk reset
  always_ff @(posedge clk) begin
    if (start_apply || start_command) begin
      ch_op <= start_apply ? OP_APPLY : cmd_op;
      ch_addr <= cmd_addr;
      ch_wdata <= cmd_wdata;
    end
  end

  // the configuration as applied, not reset, for the same reason
  logic apply_gclk;

  dfe_icg u_icg_apply (
    .clk(clk),
    .en(start_apply),
    .test_en(scan_en),
    .gclk(apply_gclk)
  );

  always_ff @(posedge apply_gclk) begin
    ch_cfg <= cfg_word;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= CH_IDLE;
      ch_req <= 1'b0;
      dirty <= 1'b1;
      applying <= 1'b0;
      cmd_pending <= 1'b0;
      cmd_done <= 1'b0;
      cmd_fail <= 1'b0;
      cmd_rdata <= 32'd0;
    end else begin
      cmd_done <= 1'b0;
      cmd_fail <= 1'b0;

      if (cmd_start) begin
        cmd_pending <= 1'b1;
      end

      case (state)
        CH_IDLE: begin
          if (cmd_pending && !mod_alive_h) begin
            cmd_pending <= 1'b0;
            cmd_done <= 1'b1;
            cmd_fail <= 1'b1;
          end else if (start_apply) begin
            applying <= 1'b1;
            ch_req <= 1'b1;
            state <= CH_WAIT;
          end else if (start_command) begin
            ch_req <= 1'b1;
            state <= CH_WAIT;
          end
        end
        CH_WAIT: begin
          if (ack_s) begin
            ch_req <= 1'b0;
            state <= CH_RELEASE;
            if (applying) begin
              applying <= 1'b0;
              dirty <= 1'b0;
            end else begin
              cmd_pending <= 1'b0;
              cmd_done <= 1'b1;
              cmd_fail <= ch_err;
              cmd_rdata <= ch_rdata;
            end
          end else if (!mod_alive_h) begin
            ch_req <= 1'b0;
            state <= CH_RELEASE;
            if (applying) begin
              applying <= 1'b0;
            end else begin
              cmd_pending <= 1'b0;
              cmd_done <= 1'b1;
              cmd_fail <= 1'b1;
            end
          end
        end
        CH_RELEASE: begin
          if (!ack_s) begin
            state <= CH_IDLE;
          end
        end
        default: begin
          state <= CH_IDLE;
          ch_req <= 1'b0;
        end
      endcase

      // a mod reset loses the copy, a write changes the source
      if (!mod_alive_h) begin
        dirty <= 1'b1;
      end else if (reg_write && reg_index >= IDX_CTRL && reg_index <= IDX_TAU_THR2) begin
        dirty <= 1'b1;
      end
    end
  end

  assign cfg_busy = applying;
  assign chan_idle = (state == CH_IDLE) & ~ack_s & ~ch_req & ~cmd_pending;
  assign cfg_applied = ~dirty & ~applying;

  // read multiplexer
  always_comb begin
    read_data = 32'd0;
    case (read_index)
      IDX_ID: read_data = {16'hDFE0, 8'h00, 4'(dfe_pkg::MACS_PER_RAIL), 4'd1};
      IDX_CTRL: read_data = {26'd0, ctrl[4:3], 1'b0, ctrl[2:0]};
      IDX_FIR_CFG: read_data = {11'd0, fir_cfg};
      IDX_PROFILE_EN: read_data = {28'd0, profile_en};
      IDX_IRC_GAMMA: read_data = {16'd0, irc_gamma};
      IDX_IRC_PHI: read_data = {16'd0, irc_phi};
      IDX_CAL_CFG: read_data = {16'd0, cal_cfg};
      IDX_CAL_INDEX: read_data = {25'd0, cal_index};
      IDX_TAU_THR0: read_data = {20'd0, tau_thr0};
      IDX_TAU_THR1: read_data = {20'd0, tau_thr1};
      IDX_TAU_THR2: read_data = {20'd0, tau_thr2};
      IDX_STATUS: read_data = {21'd0, pmc_status};
      IDX_IRQ_STATUS: read_data = {29'd0, irq_status};
      IDX_IRQ_EN: read_data = {29'd0, irq_en};
      default: read_data = 32'd0;
    endcase
  end

endmodule

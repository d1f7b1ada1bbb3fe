module dfe_pmc_hclk (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pm_mod_stop_req,
  input  logic        pm_bb_stop_req,
  output logic        pm_mod_stop_ack,
  output logic        pm_bb_stop_ack,
  output logic        stop_mod,
  output logic        stop_bb,
  output logic        link_en,
  output logic        flush_w,
  output logic        flush_r,
  input  logic        mod_alive,
  input  logic        mod_stop_seen,
  input  logic        mod_drained,
  input  logic        mod_link,
  input  logic        mod_zero,
  input  logic        mod_ready,
  input  logic        slot_toggle,
  input  logic        drop_toggle,
  input  logic        bb_alive,
  input  logic        bb_stop_seen,
  input  logic        bb_link,
  input  logic        bb_ready,
  input  logic        chan_idle,
  input  logic        cfg_applied,
  output logic        mod_alive_h,
  output logic        mod_avail,
  output logic        settled,
  output logic        ev_slot_done,
  output logic        ev_word_dropped,
  output logic [10:0] status
);

  typedef enum logic [2:0] {
    LINK_DOWN,
    LINK_FLUSH_W,
    LINK_FLUSH_R,
    LINK_RAISE,
    LINK_UP
  } link_state_t;

  logic mod_alive_s;
  logic mod_stop_seen_s;
  logic mod_drained_s;
  logic mod_link_s;
  logic mod_zero_s;
  logic mod_ready_s;
  logic slot_toggle_s;
  logic drop_toggle_s;
  logic bb_alive_s;
  logic bb_stop_seen_s;
  logic bb_link_s;
  logic bb_ready_s;

  dfe_sync u_sync_mod_alive (.clk(clk), .rst_n(rst_n), .d(mod_alive), .q(mod_alive_s));
  dfe_sync u_sync_mod_stop_seen (.clk(clk), .rst_n(rst_n), .d(mod_stop_seen), .q(mod_stop_seen_s));
  dfe_sync u_sync_mod_drained (.clk(clk), .rst_n(rst_n), .d(mod_drained), .q(mod_drained_s));
  dfe_sync u_sync_mod_link (.clk(clk), .rst_n(rst_n), .d(mod_link), .q(mod_link_s));
  dfe_sync u_sync_mod_zero (.clk(clk), .rst_n(rst_n), .d(mod_zero), .q(mod_zero_s));
  dfe_sync u_sync_mod_ready (.clk(clk), .rst_n(rst_n), .d(mod_ready), .q(mod_ready_s));
  dfe_sync u_sync_slot_toggle (.clk(clk), .rst_n(rst_n), .d(slot_toggle), .q(slot_toggle_s));
  dfe_sync u_sync_drop_toggle (.clk(clk), .rst_n(rst_n), .d(drop_toggle), .q(drop_toggle_s));
  dfe_sync u_sync_bb_alive (.clk(clk), .rst_n(rst_n), .d(bb_alive), .q(bb_alive_s));
  dfe_sync u_sync_bb_stop_seen (.clk(clk), .rst_n(rst_n), .d(bb_stop_seen), .q(bb_stop_seen_s));
  dfe_sync u_sync_bb_link (.clk(clk), .rst_n(rst_n), .d(bb_link), .q(bb_link_s));
  dfe_sync u_sync_bb_ready (.clk(clk), .rst_n(rst_n), .d(bb_ready), .q(bb_ready_s));

  link_state_t state;
  logic        req_mod_q;
  logic        req_bb_q;
  logic        req_mod_q2;
  logic        req_bb_q2;
  logic        released_mod;
  logic        released_bb;
  logic        released;
  logic        release_pending;
  logic [3:0]  dwell;
  logic        both_alive;
  logic        drained;
  logic [3:0]  settle_count;
  logic        slot_toggle_q1;
  logic        slot_toggle_q2;
  logic        drop_toggle_q1;
  logic        drop_toggle_q2;

  assign both_alive = mod_alive_s & bb_alive_s;
  // each pin is taken by one flop, and only that copy is used
  assign released_mod = req_mod_q2 & ~req_mod_q;
  assign released_bb = req_bb_q2 & ~req_bb_q;
  assign released = released_mod | released_bb;

  // a mod domain in reset holds no word, so it is drained once the bb link is down
  assign drained = mod_alive_s ? mod_drained_s : ~bb_link_s;

  // settle after reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle_count <= 4'd0;
      settled <= 1'b0;
    end else if (!settled) begin
      settle_count <= settle_count + 4'd1;
      settled <= settle_count == 4'd7;
    end
  end

  // stop requests and acknowledges
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_mod_q <= 1'b0;
      req_bb_q <= 1'b0;
      req_mod_q2 <= 1'b0;
      req_bb_q2 <= 1'b0;
      stop_mod <= 1'b0;
      stop_bb <= 1'b0;
      pm_mod_stop_ack <= 1'b0;
      pm_bb_stop_ack <= 1'b0;
    end else begin
      req_mod_q <= pm_mod_stop_req;
      req_bb_q <= pm_bb_stop_req;
      req_mod_q2 <= req_mod_q;
      req_bb_q2 <= req_bb_q;

      stop_mod <= req_mod_q;
      stop_bb <= req_bb_q;

      if (!pm_mod_stop_ack) begin
        if (req_mod_q && drained && chan_idle && (mod_stop_seen_s || !mod_alive_s)) begin
          pm_mod_stop_ack <= 1'b1;
        end
      end else if (!req_mod_q && (!mod_stop_seen_s || !mod_alive_s)) begin
        pm_mod_stop_ack <= 1'b0;
      end

      if (!pm_bb_stop_ack) begin
        if (req_bb_q && drained && (bb_stop_seen_s || !bb_alive_s)) begin
          pm_bb_stop_ack <= 1'b1;
        end
      end else if (!req_bb_q && (!bb_stop_seen_s || !bb_alive_s)) begin
        pm_bb_stop_ack <= 1'b0;
      end
    end
  end

  // link and flush sequence, link_en changes only after both reports answer it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= LINK_DOWN;
      link_en <= 1'b0;
      flush_w <= 1'b0;
      flush_r <= 1'b0;
      release_pending <= 1'b0;
      dwell <= 4'd0;
    end else if (!both_alive || (released && state != LINK_RAISE)) begin
      state <= LINK_DOWN;
      link_en <= 1'b0;
      flush_w <= 1'b0;
      flush_r <= 1'b0;
      release_pending <= 1'b0;
      dwell <= 4'd0;
    end else begin
      case (state)
        LINK_DOWN: begin
          if (dwell != 4'd12) begin
            dwell <= dwell + 4'd1;
          end else if (settled && !mod_link_s && !bb_link_s) begin
            state <= LINK_FLUSH_W;
            flush_w <= 1'b1;
          end
        end
        LINK_FLUSH_W: begin
          if (mod_zero_s) begin
            state <= LINK_FLUSH_R;
            flush_r <= 1'b1;
          end
        end
        LINK_FLUSH_R: begin
          if (mod_ready_s && bb_ready_s && cfg_applied) begin
            state <= LINK_RAISE;
            flush_w <= 1'b0;
            flush_r <= 1'b0;
            link_en <= 1'b1;
          end
        end
        LINK_RAISE: begin
          if (released) begin
            release_pending <= 1'b1;
          end
          if (mod_link_s && bb_link_s) begin
            if (release_pending || released) begin
              state <= LINK_DOWN;
              link_en <= 1'b0;
              release_pending <= 1'b0;
              dwell <= 4'd0;
            end else begin
              state <= LINK_UP;
            end
          end
        end
        LINK_UP: begin
          if (!mod_link_s || !bb_link_s) begin
            state <= LINK_DOWN;
            link_en <= 1'b0;
            dwell <= 4'd0;
          end
        end
        default: begin
          state <= LINK_DOWN;
          link_en <= 1'b0;
          flush_w <= 1'b0;
          flush_r <= 1'b0;
          dwell <= 4'd0;
        end
      endcase
    end
  end

  // interrupt events, taken one stage after the alive level so a reset sets none
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_toggle_q1 <= 1'b0;
      slot_toggle_q2 <= 1'b0;
      drop_toggle_q1 <= 1'b0;
      drop_toggle_q2 <= 1'b0;
    end else begin
      slot_toggle_q1 <= slot_toggle_s;
      slot_toggle_q2 <= slot_toggle_q1;
      drop_toggle_q1 <= drop_toggle_s;
      drop_toggle_q2 <= drop_toggle_q1;
    end
  end

  assign ev_slot_done = (slot_toggle_q1 ^ slot_toggle_q2) & mod_alive_s & settled;
  assign ev_word_dropped = (drop_toggle_q1 ^ drop_toggle_q2) & mod_alive_s & settled;

  assign mod_alive_h = mod_alive_s;
  assign mod_avail = mod_alive_s & ~req_mod_q & ~pm_mod_stop_ack & settled;

  assign status[0] = mod_alive_s;
  assign status[1] = bb_alive_s;
  assign status[2] = mod_link_s;
  assign status[3] = bb_link_s;
  assign status[4] = state == LINK_UP;
  assign status[5] = (state == LINK_FLUSH_W) | (state == LINK_FLUSH_R);
  assign status[6] = cfg_applied;
  assign status[7] = pm_mod_stop_ack;
  assign status[8] = pm_bb_stop_ack;
  assign status[9] = drained;
  assign status[10] = mod_avail;

endmodule

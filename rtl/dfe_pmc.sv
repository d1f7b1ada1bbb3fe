module dfe_pmc (
  input  logic        hclk,
  input  logic        rst_h_n,
  input  logic        pm_mod_stop_req,
  input  logic        pm_bb_stop_req,
  output logic        pm_mod_stop_ack,
  output logic        pm_bb_stop_ack,
  input  logic        chan_idle,
  input  logic        cfg_applied,
  output logic        mod_alive_h,
  output logic        mod_avail,
  output logic        settled,
  output logic        ev_slot_done,
  output logic        ev_word_dropped,
  output logic [10:0] status,

  input  logic        mod_clk,
  input  logic        rst_mod_n,
  input  logic        slot_done,
  output logic        mod_stop,
  input  logic        wr_idle,
  input  logic        wr_empty,
  input  logic        wr_zero,
  input  logic        wr_ready,
  input  logic        drop_toggle,
  output logic        wr_link,
  output logic        wr_stop,
  output logic        wr_flush,

  input  logic        bb_clk,
  input  logic        rst_bb_n,
  input  logic        rst_bb_q_n,
  input  logic        rd_ready,
  output logic        rd_link_a,
  output logic        rd_link_s,
  output logic        rd_flush
);

  logic stop_mod;
  logic stop_bb;
  logic link_en;
  logic flush_w;
  logic flush_r;
  logic mod_alive;
  logic mod_stop_seen;
  logic mod_drained;
  logic mod_link;
  logic mod_zero;
  logic mod_ready;
  logic slot_toggle;
  logic bb_alive;
  logic bb_stop_seen;
  logic bb_link;
  logic bb_ready;

  dfe_pmc_hclk u_hclk (
    .clk(hclk),
    .rst_n(rst_h_n),
    .pm_mod_stop_req(pm_mod_stop_req),
    .pm_bb_stop_req(pm_bb_stop_req),
    .pm_mod_stop_ack(pm_mod_stop_ack),
    .pm_bb_stop_ack(pm_bb_stop_ack),
    .stop_mod(stop_mod),
    .stop_bb(stop_bb),
    .link_en(link_en),
    .flush_w(flush_w),
    .flush_r(flush_r),
    .mod_alive(mod_alive),
    .mod_stop_seen(mod_stop_seen),
    .mod_drained(mod_drained),
    .mod_link(mod_link),
    .mod_zero(mod_zero),
    .mod_ready(mod_ready),
    .slot_toggle(slot_toggle),
    .drop_toggle(drop_toggle),
    .bb_alive(bb_alive),
    .bb_stop_seen(bb_stop_seen),
    .bb_link(bb_link),
    .bb_ready(bb_ready),
    .chan_idle(chan_idle),
    .cfg_applied(cfg_applied),
    .mod_alive_h(mod_alive_h),
    .mod_avail(mod_avail),
    .settled(settled),
    .ev_slot_done(ev_slot_done),
    .ev_word_dropped(ev_word_dropped),
    .status(status)
  );

  dfe_pmc_mod u_mod (
    .clk(mod_clk),
    .rst_n(rst_mod_n),
    .stop_mod(stop_mod),
    .stop_bb(stop_bb),
    .link_en(link_en),
    .flush_w(flush_w),
    .bb_link(bb_link),
    .slot_done(slot_done),
    .wr_idle(wr_idle),
    .wr_empty(wr_empty),
    .wr_zero(wr_zero),
    .wr_ready(wr_ready),
    .wr_link(wr_link),
    .wr_stop(wr_stop),
    .wr_flush(wr_flush),
    .mod_stop(mod_stop),
    .alive(mod_alive),
    .stop_seen(mod_stop_seen),
    .drained(mod_drained),
    .link_report(mod_link),
    .zero_report(mod_zero),
    .ready_report(mod_ready),
    .slot_toggle(slot_toggle)
  );

  dfe_pmc_bb u_bb (
    .clk(bb_clk),
    .rst_n(rst_bb_n),
    .rst_q_n(rst_bb_q_n),
    .stop_bb(stop_bb),
    .link_en(link_en),
    .flush_r(flush_r),
    .rd_ready(rd_ready),
    .rd_link_a(rd_link_a),
    .rd_link_s(rd_link_s),
    .rd_flush(rd_flush),
    .alive(bb_alive),
    .stop_seen(bb_stop_seen),
    .link_report(bb_link),
    .ready_report(bb_ready)
  );

endmodule

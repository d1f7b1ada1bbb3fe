module dfe_pmc_mod (
  input  logic clk,
  input  logic rst_n,
  input  logic stop_mod,
  input  logic stop_bb,
  input  logic link_en,
  input  logic flush_w,
  input  logic bb_link,
  input  logic slot_done,
  input  logic wr_idle,
  input  logic wr_empty,
  input  logic wr_zero,
  input  logic wr_ready,
  output logic wr_link,
  output logic wr_stop,
  output logic wr_flush,
  output logic mod_stop,
  output logic alive,
  output logic stop_seen,
  output logic drained,
  output logic link_report,
  output logic zero_report,
  output logic ready_report,
  output logic slot_toggle
);

  logic stop_mod_s;
  logic stop_bb_s;
  logic link_en_s;
  logic flush_w_s;
  logic bb_link_s;
  logic link_wait;
  logic link;
  logic fresh;
  logic stop_bb_q;
  logic release_seen;
  logic slot_done_q;

  dfe_sync u_sync_stop_mod (.clk(clk), .rst_n(rst_n), .d(stop_mod), .q(stop_mod_s));
  dfe_sync u_sync_stop_bb (.clk(clk), .rst_n(rst_n), .d(stop_bb), .q(stop_bb_s));
  dfe_sync u_sync_link_en (.clk(clk), .rst_n(rst_n), .d(link_en), .q(link_en_s));
  dfe_sync u_sync_flush_w (.clk(clk), .rst_n(rst_n), .d(flush_w), .q(flush_w_s));
  dfe_sync u_sync_bb_link (.clk(clk), .rst_n(rst_n), .d(bb_link), .q(bb_link_s));

  assign wr_stop = stop_mod_s | stop_bb_s;

  // after a release the write side emits nothing until its next link-up, which follows the flush
  assign release_seen = (stop_seen & ~stop_mod_s) | (stop_bb_q & ~stop_bb_s);
  assign wr_link = link & fresh & ~release_seen;
  assign wr_flush = flush_w_s;
  assign mod_stop = stop_mod_s;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alive <= 1'b0;
      link_wait <= 1'b0;
      link <= 1'b0;
      fresh <= 1'b0;
      stop_bb_q <= 1'b0;
      stop_seen <= 1'b0;
      drained <= 1'b0;
      link_report <= 1'b0;
      zero_report <= 1'b0;
      ready_report <= 1'b0;
      slot_toggle <= 1'b0;
      slot_done_q <= 1'b0;
    end else begin
      alive <= 1'b1;

      if (!link_en_s) begin
        link_wait <= 1'b1;
      end else if (link) begin
        link_wait <= 1'b0;
      end

      if (!link_en_s) begin
        link <= 1'b0;
      end else if (link_wait && wr_ready) begin
        link <= 1'b1;
      end

      if (release_seen) begin
        fresh <= 1'b0;
      end else if (!link_en_s) begin
        fresh <= 1'b1;
      end
      stop_bb_q <= stop_bb_s;

      stop_seen <= stop_mod_s;
      drained <= wr_stop & wr_idle & (wr_empty | ~bb_link_s);
      link_report <= link;
      zero_report <= wr_zero;
      ready_report <= wr_ready;

      slot_done_q <= slot_done;
      if (slot_done && !slot_done_q) begin
        slot_toggle <= ~slot_toggle;
      end
    end
  end

endmodule

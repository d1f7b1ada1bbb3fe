module dfe_pmc_bb (
  input  logic clk,
  input  logic rst_n,
  input  logic rst_q_n,
  input  logic stop_bb,
  input  logic link_en,
  input  logic flush_r,
  input  logic rd_ready,
  output logic rd_link_a,
  output logic rd_link_s,
  output logic rd_flush,
  output logic alive,
  output logic stop_seen,
  output logic link_report,
  output logic ready_report
);

  logic stop_bb_s;
  logic link_en_s;
  logic flush_r_s;
  logic link_wait;
  logic link_next;

  // reset-free, so no asynchronous assertion reaches the read pointer through them
  dfe_sync u_sync_stop_bb (.clk(clk), .rst_n(1'b1), .d(stop_bb), .q(stop_bb_s));
  dfe_sync u_sync_link_en (.clk(clk), .rst_n(1'b1), .d(link_en), .q(link_en_s));
  dfe_sync u_sync_flush_r (.clk(clk), .rst_n(1'b1), .d(flush_r), .q(flush_r_s));

  assign rd_flush = flush_r_s;

  always_comb begin
    link_next = rd_link_s;
    if (!rst_q_n || !link_en_s) begin
      link_next = 1'b0;
    end else if (link_wait && rd_ready) begin
      link_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_q_n) begin
      link_wait <= 1'b0;
      stop_seen <= 1'b0;
      ready_report <= 1'b0;
    end else begin
      if (!link_en_s) begin
        link_wait <= 1'b1;
      end else if (rd_link_s) begin
        link_wait <= 1'b0;
      end
      stop_seen <= stop_bb_s;
      ready_report <= rd_ready;
    end
    rd_link_s <= link_next;
    link_report <= link_next;
  end

  // the port copy of the link falls at once with the reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alive <= 1'b0;
      rd_link_a <= 1'b0;
    end else begin
      alive <= 1'b1;
      rd_link_a <= link_next;
    end
  end

endmodule

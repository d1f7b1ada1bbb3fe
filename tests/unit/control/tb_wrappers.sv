`timescale 1ns / 1ps
`default_nettype none

module tb_wrappers;

  logic clk = 1'b0;
  logic scan_clk = 1'b0;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;

  always #5 clk = ~clk;
  always #20 scan_clk = ~scan_clk;

  int failures = 0;
  int checks = 0;

  task automatic check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      failures++;
      $display("FAIL %0t: %s", $time, what);
    end
  endtask

  // clock mux
  logic root;

  dfe_clk_mux u_mux (.clk0(clk), .clk1(scan_clk), .sel(scan_mode), .clk_out(root));

  // clock gate
  logic en = 1'b0;
  logic gclk;
  int   gated_edges = 0;

  dfe_icg u_icg (.clk(root), .en(en), .test_en(scan_en), .gclk(gclk));

  always @(posedge gclk) begin
    gated_edges++;
  end

  // synchronizers
  logic d = 1'b0;
  logic q0;
  logic q1;
  logic sync_rst_n = 1'b0;

  dfe_sync u_sync0 (.clk(root), .rst_n(sync_rst_n), .d(d), .q(q0));
  dfe_sync #(.RESET_VALUE(1'b1)) u_sync1 (.clk(root), .rst_n(sync_rst_n), .d(d), .q(q1));

  logic arst_n = 1'b0;
  logic rst_n;

  dfe_rst_sync u_rst (.clk(root), .arst_n(arst_n), .scan_mode(scan_mode), .rst_n(rst_n));

  // SRAM wrapper
  logic        csb0 = 1'b1;
  logic        web0 = 1'b1;
  logic [3:0]  wmask0_n = 4'hF;
  logic [7:0]  addr0_n = 8'hFF;
  logic [31:0] din0 = 32'd0;
  logic [31:0] dout0;
  logic        csb1 = 1'b1;
  logic [7:0]  addr1_n = 8'hFF;
  logic [31:0] dout1;

  dfe_sram u_sram (
    .clk0(root),
    .csb0(csb0),
    .web0(web0),
    .wmask0_n(wmask0_n),
    .addr0_n(addr0_n),
    .din0(din0),
    .dout0(dout0),
    .clk1(root),
    .csb1(csb1),
    .addr1_n(addr1_n),
    .dout1(dout1),
    .scan_mode(scan_mode)
  );

  task automatic sram_cycle(input logic select_n, input logic write_n, input logic [3:0] mask,
                            input logic [7:0] address, input logic [31:0] data);
    @(negedge root);
    csb0 = select_n;
    web0 = write_n;
    wmask0_n = ~mask;
    addr0_n = ~address;
    din0 = data;
    @(negedge root);
    csb0 = 1'b1;
    web0 = 1'b1;
  endtask

  initial begin
    int edges_before;

    // reset synchronizer: asserted at once, released after two edges
    #12;
    check(rst_n === 1'b0, "domain reset asserted");
    @(negedge root);
    arst_n = 1'b1;
    @(posedge root);
    #1;
    check(rst_n === 1'b0, "released after one edge");
    @(posedge root);
    #1;
    check(rst_n === 1'b1, "not released after two edges");
    #2;
    arst_n = 1'b0;
    #1;
    check(rst_n === 1'b0, "assertion is not asynchronous");
    arst_n = 1'b1;

    // synchronizer latency and reset values
    #1;
    check(q0 === 1'b0 && q1 === 1'b1, "synchronizer reset values");
    sync_rst_n = 1'b1;
    @(negedge root);
    d = 1'b1;
    @(posedge root);
    #1;
    check(q0 === 1'b0, "synchronizer passed a level after one edge");
    @(posedge root);
    #1;
    check(q0 === 1'b1 && q1 === 1'b1, "synchronizer did not pass a level after two edges");

    // clock gate
    edges_before = gated_edges;
    repeat (4) @(posedge root);
    check(gated_edges == edges_before, "gated clock runs while disabled");
    @(negedge root);
    en = 1'b1;
    repeat (4) @(posedge root);
    #1;
    check(gated_edges == edges_before + 4, "gated clock missing edges while enabled");
    @(negedge root);
    en = 1'b0;
    scan_en = 1'b1;
    edges_before = gated_edges;
    repeat (3) @(posedge root);
    #1;
    check(gated_edges == edges_before + 3, "test enable does not open the gate");
    scan_en = 1'b0;

    // SRAM wrapper: inverted address and mask, read after the falling edge
    sram_cycle(1'b0, 1'b0, 4'hF, 8'h5A, 32'h1234_5678);
    sram_cycle(1'b0, 1'b0, 4'h2, 8'h5A, 32'hAAAA_BBBB);
    check(u_sram.u_macro.mem[8'h5A] === 32'h1234_BB78, "masked write at the true address");
    sram_cycle(1'b0, 1'b1, 4'h0, 8'h5A, 32'd0);
    #1;
    check(dout0 === 32'h1234_BB78, "port 0 read data");
    @(negedge root);
    csb1 = 1'b0;
    addr1_n = ~8'h5A;
    @(negedge root);
    csb1 = 1'b1;
    #1;
    check(dout1 === 32'h1234_BB78, "port 1 read data");

    // shift mode deselects both ports and selects scan_clk
    scan_mode = 1'b1;
    #1;
    check(rst_n === arst_n, "shift mode bypasses the reset synchronizer");
    check(u_sram.u_macro.csb0 === 1'b1 && u_sram.u_macro.csb1 === 1'b1, "macro selected in shift mode");
    sram_cycle(1'b0, 1'b0, 4'hF, 8'h5A, 32'hDEAD_DEAD);
    check(u_sram.u_macro.mem[8'h5A] === 32'h1234_BB78, "write performed in shift mode");
    check(root === scan_clk, "clock mux does not select scan_clk");
    scan_mode = 1'b0;
    #1;
    check(root === clk, "clock mux does not select the functional clock");

    $display("%0d checks, %0d failures", checks, failures);
    if (failures == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule

`timescale 1ns/1ps

module tb_xcheck;

  localparam real MOD_PERIOD = 12.121;
  localparam real BB_PERIOD = 16.0;
  localparam real HCLK_PERIOD = 20.0;

  // por_n minimum length from the interface description, then margin
  localparam real RESET_START = 1.0;
  localparam real RESET_MIN = 170.0;
  localparam real RESET_LENGTH = 250.0;
  localparam real RUN_LENGTH = 2000.0;

  localparam int CHIRP_CYCLES = 48;
  localparam int AHB_WAIT_LIMIT = 400;
  localparam int STATUS_POLL_LIMIT = 100;

  localparam logic [15:0] REG_ID = 16'h000;
  localparam logic [15:0] REG_FIR_CFG = 16'h008;
  localparam logic [15:0] REG_PROFILE_EN = 16'h00C;
  localparam logic [15:0] REG_STATUS = 16'h030;
  localparam logic [15:0] COEF0_ROW0 = 16'h1000;
  localparam logic [15:0] COEF1_ROW0 = 16'h1400;
  localparam int STATUS_LINK_UP = 4;
  localparam int STATUS_CFG_APPLIED = 6;

  logic        mod_clk;
  logic [31:0] mod_data;
  logic [1:0]  mod_ovld;
  logic        mod_chirp;
  logic        mod_cal;
  logic [1:0]  mod_dac_test;
  logic        mod_dac_test_en;
  logic        bb_clk;
  logic [31:0] bb_data;
  logic        bb_first;
  logic        bb_ovld;
  logic        bb_valid;
  logic        bb_ready;
  logic        hclk;
  logic        hresetn;
  logic        hsel;
  logic [15:0] haddr;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [2:0]  hsize;
  logic [2:0]  hburst;
  logic [3:0]  hprot;
  logic [31:0] hwdata;
  logic        hready;
  logic        hreadyout;
  logic [31:0] hrdata;
  logic        hresp;
  logic        pm_mod_stop_req;
  logic        pm_mod_stop_ack;
  logic        pm_bb_stop_req;
  logic        pm_bb_stop_ack;
  logic        irq;
  logic        por_n;
  logic        srst_mod_n;
  logic        srst_bb_n;
  logic        scan_clk;
  logic        scan_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  dfe dut (
    .mod_clk(mod_clk),
    .mod_data(mod_data),
    .mod_ovld(mod_ovld),
    .mod_chirp(mod_chirp),
    .mod_cal(mod_cal),
    .mod_dac_test(mod_dac_test),
    .mod_dac_test_en(mod_dac_test_en),
    .bb_clk(bb_clk),
    .bb_data(bb_data),
    .bb_first(bb_first),
    .bb_ovld(bb_ovld),
    .bb_valid(bb_valid),
    .bb_ready(bb_ready),
    .hclk(hclk),
    .hresetn(hresetn),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hburst(hburst),
    .hprot(hprot),
    .hwdata(hwdata),
    .hready(hready),
    .hreadyout(hreadyout),
    .hrdata(hrdata),
    .hresp(hresp),
    .pm_mod_stop_req(pm_mod_stop_req),
    .pm_mod_stop_ack(pm_mod_stop_ack),
    .pm_bb_stop_req(pm_bb_stop_req),
    .pm_bb_stop_ack(pm_bb_stop_ack),
    .irq(irq),
    .por_n(por_n),
    .srst_mod_n(srst_mod_n),
    .srst_bb_n(srst_bb_n),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // single slave on the bus
  assign hready = hreadyout;

  // clocks
  initial begin
    mod_clk = 1'b0;
    forever #(MOD_PERIOD / 2) mod_clk = ~mod_clk;
  end

  initial begin
    bb_clk = 1'b0;
    forever #(BB_PERIOD / 2) bb_clk = ~bb_clk;
  end

  initial begin
    hclk = 1'b0;
    forever #(HCLK_PERIOD / 2) hclk = ~hclk;
  end

  // static inputs
  initial begin
    mod_data = '0;
    mod_ovld = '0;
    mod_chirp = 1'b0;
    mod_cal = 1'b0;
    bb_ready = 1'b1;
    hsel = 1'b0;
    haddr = '0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize = 3'd2;
    hburst = 3'd0;
    hprot = 4'b0011;
    hwdata = '0;
    pm_mod_stop_req = 1'b0;
    pm_bb_stop_req = 1'b0;
    hresetn = 1'b1;
    srst_mod_n = 1'b1;
    srst_bb_n = 1'b1;
    scan_clk = 1'b0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
  end

  // macro contents unknown
  // The macro model fills its words and read registers at random. They are set to X
  // here, after that fill has run, so that no read of an unwritten word looks known.
  initial begin
    #0.001;
    for (int i = 0; i < 256; i++) begin
      dut.u_hist_i0.u_macro.mem[i] = 'x;
      dut.u_hist_i1.u_macro.mem[i] = 'x;
      dut.u_hist_q0.u_macro.mem[i] = 'x;
      dut.u_hist_q1.u_macro.mem[i] = 'x;
      dut.u_coef0.u_macro.mem[i] = 'x;
      dut.u_coef1.u_macro.mem[i] = 'x;
      dut.u_est0.u_macro.mem[i] = 'x;
      dut.u_est1.u_macro.mem[i] = 'x;
    end
    dut.u_hist_i0.u_macro.dout0 = 'x;
    dut.u_hist_i0.u_macro.dout1 = 'x;
    dut.u_hist_i1.u_macro.dout0 = 'x;
    dut.u_hist_i1.u_macro.dout1 = 'x;
    dut.u_hist_q0.u_macro.dout0 = 'x;
    dut.u_hist_q0.u_macro.dout1 = 'x;
    dut.u_hist_q1.u_macro.dout0 = 'x;
    dut.u_hist_q1.u_macro.dout1 = 'x;
    dut.u_coef0.u_macro.dout0 = 'x;
    dut.u_coef0.u_macro.dout1 = 'x;
    dut.u_coef1.u_macro.dout0 = 'x;
    dut.u_coef1.u_macro.dout1 = 'x;
    dut.u_est0.u_macro.dout0 = 'x;
    dut.u_est0.u_macro.dout1 = 'x;
    dut.u_est1.u_macro.dout0 = 'x;
    dut.u_est1.u_macro.dout1 = 'x;
  end

  // check bookkeeping
  localparam int MAX_CHECKS = 64;

  string check_names[MAX_CHECKS];
  int samples[MAX_CHECKS];
  int failures[MAX_CHECKS];
  real first_failure[MAX_CHECKS];
  real last_failure[MAX_CHECKS];
  string first_value[MAX_CHECKS];
  int check_count = 0;

  function automatic int check_index(input string name);
    for (int i = 0; i < check_count; i++) begin
      if (check_names[i] == name) begin
        return i;
      end
    end
    if (check_count == MAX_CHECKS) begin
      $fatal(1, "more than %0d checks", MAX_CHECKS);
    end
    check_names[check_count] = name;
    samples[check_count] = 0;
    failures[check_count] = 0;
    check_count++;
    return check_count - 1;
  endfunction

  function automatic void declare(input string name);
    int index;
    index = check_index(name);
  endfunction

  function automatic void record(input string name, input bit ok, input string value);
    int index;
    index = check_index(name);
    samples[index]++;
    if (!ok) begin
      if (failures[index] == 0) begin
        first_failure[index] = $realtime;
        first_value[index] = value;
      end
      last_failure[index] = $realtime;
      failures[index]++;
    end
  endfunction

  function automatic bit known(input logic [31:0] value);
    return (^value) !== 1'bx;
  endfunction

  // windows
  bit checking = 0;
  bit chirp_go = 0;
  bit chirp_done = 0;
  int words = 0;

  function automatic string phase();
    return (por_n === 1'b0) ? "during reset" : "after reset";
  endfunction

  // per-cycle samples, taken at the rising edge before the flops update
  always @(posedge mod_clk) begin
    if (checking) begin
      record({"mod_dac_test known ", phase()}, known(mod_dac_test), $sformatf("%b", mod_dac_test));
      record({"mod_dac_test_en known ", phase()}, known(mod_dac_test_en), $sformatf("%b", mod_dac_test_en));
    end
  end

  always @(posedge bb_clk) begin
    if (checking) begin
      record({"bb_valid known ", phase()}, known(bb_valid), $sformatf("%b", bb_valid));
      record({"bb_first known ", phase()}, known(bb_first), $sformatf("%b", bb_first));
      if (bb_valid === 1'b1) begin
        record("bb_data known while bb_valid", known(bb_data), $sformatf("%h", bb_data));
        record("bb_ovld known while bb_valid", known(bb_ovld), $sformatf("%b", bb_ovld));
        words++;
      end
    end
  end

  always @(posedge hclk) begin
    if (checking) begin
      record({"hreadyout known ", phase()}, known(hreadyout), $sformatf("%b", hreadyout));
      record({"hresp known ", phase()}, known(hresp), $sformatf("%b", hresp));
      record({"pm_mod_stop_ack known ", phase()}, known(pm_mod_stop_ack), $sformatf("%b", pm_mod_stop_ack));
      record({"pm_bb_stop_ack known ", phase()}, known(pm_bb_stop_ack), $sformatf("%b", pm_bb_stop_ack));
      record({"irq known ", phase()}, known(irq), $sformatf("%b", irq));
    end
  end

  // AHB-Lite master, inputs change on the falling edge
  task automatic ahb_transfer(input string name, input bit write, input logic [15:0] address,
                              input logic [31:0] wdata, output logic [31:0] rdata,
                              output logic error);
    int cycles;
    string outcome;

    @(negedge hclk);
    hsel = 1'b1;
    haddr = address;
    htrans = 2'b10;
    hwrite = write;
    cycles = 0;
    @(posedge hclk);
    while (hready !== 1'b1 && cycles < AHB_WAIT_LIMIT) begin
      @(posedge hclk);
      cycles++;
    end

    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hwdata = write ? wdata : 32'h0;
    @(posedge hclk);
    while (hready !== 1'b1 && cycles < AHB_WAIT_LIMIT) begin
      @(posedge hclk);
      cycles++;
    end
    rdata = hrdata;
    error = hresp;
    outcome = $sformatf("hresp %b", error);
    if (cycles == AHB_WAIT_LIMIT) begin
      outcome = "no end";
    end
    record({name, " ends with OKAY"}, cycles < AHB_WAIT_LIMIT && error === 1'b0, outcome);

    @(negedge hclk);
    hwdata = 32'h0;
  endtask

  // chirp on the mod_clk falling edge
  initial begin
    wait (chirp_go);
    @(negedge mod_clk);
    for (int cycle = 0; cycle < CHIRP_CYCLES; cycle++) begin
      mod_chirp = 1'b1;
      mod_data = {4'(cycle), 4'(cycle + 1), 4'(cycle + 2), 4'(cycle + 3),
                  4'(-cycle), 4'(1 - cycle), 4'(2 - cycle), 4'(3 - cycle)};
      mod_ovld = (cycle == 5) ? 2'b01 : 2'b00;
      @(negedge mod_clk);
    end
    mod_chirp = 1'b0;
    mod_data = '0;
    mod_ovld = '0;
    chirp_done = 1;
  end

  // watchdog, ends without a summary so that the run counts as failed
  initial begin
    #(20 * RUN_LENGTH);
    $display("FAIL watchdog: no end after %0.3f ns", $realtime);
    $finish(0);
  end

  initial begin
    logic [31:0] data;
    logic error;
    int polls;
    real release_time;

    declare("mod_dac_test known during reset");
    declare("mod_dac_test_en known during reset");
    declare("bb_valid known during reset");
    declare("bb_first known during reset");
    declare("hreadyout known during reset");
    declare("hresp known during reset");
    declare("pm_mod_stop_ack known during reset");
    declare("pm_bb_stop_ack known during reset");
    declare("irq known during reset");
    declare("mod_dac_test known after reset");
    declare("mod_dac_test_en known after reset");
    declare("bb_valid known after reset");
    declare("bb_first known after reset");
    declare("hreadyout known after reset");
    declare("hresp known after reset");
    declare("pm_mod_stop_ack known after reset");
    declare("pm_bb_stop_ack known after reset");
    declare("irq known after reset");
    declare("bb_data known while bb_valid");
    declare("bb_ovld known while bb_valid");

    // power-on reset alone
    #(RESET_START);
    por_n = 1'b0;
    #(RESET_MIN);
    checking = 1;
    record("outputs known at the minimum reset length",
           known({mod_dac_test, mod_dac_test_en, bb_valid, bb_first, hreadyout, hresp,
                  pm_mod_stop_ack, pm_bb_stop_ack, irq}),
           $sformatf("%b %b %b %b %b %b %b %b %b", mod_dac_test, mod_dac_test_en, bb_valid,
                     bb_first, hreadyout, hresp, pm_mod_stop_ack, pm_bb_stop_ack, irq));
    #(RESET_LENGTH - RESET_MIN);
    por_n = 1'b1;
    release_time = $realtime;

    // the hclk side starts no transfer in its first cycles after reset
    repeat (12) @(posedge hclk);

    // identity and status
    ahb_transfer("ID read", 1'b0, REG_ID, 32'h0, data, error);
    record("hrdata known in the ID data phase", known(data), $sformatf("%h", data));
    record("ID reads DFE00031 or DFE00041", data === 32'hDFE0_0031 || data === 32'hDFE0_0041,
           $sformatf("%h", data));
    ahb_transfer("STATUS read", 1'b0, REG_STATUS, 32'h0, data, error);
    record("hrdata known in the STATUS data phase", known(data), $sformatf("%h", data));

    // one tap of gain one in profile 0, decimation by 4
    ahb_transfer("FIR_CFG write", 1'b1, REG_FIR_CFG, 32'h0000_0104, data, error);
    ahb_transfer("coefficient write u_coef0", 1'b1, COEF0_ROW0, 32'h0000_0001, data, error);
    ahb_transfer("coefficient write u_coef1", 1'b1, COEF1_ROW0, 32'h0000_0000, data, error);
    ahb_transfer("PROFILE_EN write", 1'b1, REG_PROFILE_EN, 32'h0000_0001, data, error);

    // wait for the configuration and the links
    polls = 0;
    data = '0;
    while (!(data[STATUS_CFG_APPLIED] === 1'b1 && data[STATUS_LINK_UP] === 1'b1)
           && polls < STATUS_POLL_LIMIT) begin
      ahb_transfer("STATUS poll", 1'b0, REG_STATUS, 32'h0, data, error);
      polls++;
    end
    record("configuration applied and links up", polls < STATUS_POLL_LIMIT, $sformatf("%h", data));

    $display("links up at %0.3f ns, chirp of %0d mod_clk cycles follows", $realtime, CHIRP_CYCLES);
    chirp_go = 1;
    wait (chirp_done);
    while ($realtime < release_time + RUN_LENGTH) begin
      @(posedge bb_clk);
    end
    repeat (40) @(posedge bb_clk);
    checking = 0;

    // report
    $display("por_n low from %0.3f ns to %0.3f ns, checks from %0.3f ns to %0.3f ns",
             RESET_START, release_time, RESET_START + RESET_MIN, $realtime);
    $display("words seen on the baseband port: %0d", words);
    begin
      int passed;
      int failed;
      passed = 0;
      failed = 0;
      for (int i = 0; i < check_count; i++) begin
        if (samples[i] == 0) begin
          $display("FAIL %s: never sampled", check_names[i]);
          failed++;
        end else if (failures[i] != 0) begin
          $display("FAIL %s: %0d of %0d samples bad, first at %0.3f ns (%s), last at %0.3f ns",
                   check_names[i], failures[i], samples[i], first_failure[i], first_value[i],
                   last_failure[i]);
          failed++;
        end else begin
          $display("pass %s (%0d samples)", check_names[i], samples[i]);
          passed++;
        end
      end
      $display("%0d passed, %0d failed", passed, failed);
    end
    $finish(0);
  end

endmodule

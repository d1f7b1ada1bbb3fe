`timescale 1ns/1ps

// gated edges of every clock-gate cell, counted by the kit cell model that tb/run.sh writes
package gate_clock_log;
  localparam int CELLS = 32;

  int cells = 0;
  string name [CELLS];
  int unsigned edges [CELLS];

  function automatic int enrol(input string path);
    int index;
    index = cells;
    if (index < CELLS) begin
      name[index] = path;
      edges[index] = 0;
    end
    cells++;
    return index;
  endfunction

  function automatic void count_edge(input int index);
    if (index >= 0 && index < CELLS) begin
      edges[index]++;
    end
  endfunction
endpackage

module dfe_tb;

  localparam int STIM_MAX = 262144;
  localparam int REGS_MAX = 16384;
  localparam int WORDS_MAX = 65536;
  localparam int EST_MAX = 1024;
  localparam int CHIRP_MAX = 8192;
  localparam int WINDOW_MAX = 8192;
  localparam int LOG_MAX = 4096;
  localparam int FIFO_DEPTH = 8;
  localparam int ERROR_LIMIT = 20;
  localparam int NEVER = 32'h7fffffff;

  // mod_clk cycles from the capture of a block's last sample to its FIFO write
  localparam int LATENCY_MIN = 17;
  localparam int LATENCY_MAX = 24;

  // mod_clk cycles for a stop request to reach the write side
  localparam int STOP_SEEN_MAX = 10;

  // minimum reset lengths in cycles of hclk, mod_clk and bb_clk
  localparam int RESET_HCLK_CYCLES = 8;
  localparam int RESET_MOD_CYCLES = 14;
  localparam int RESET_BB_CYCLES = 10;

  // first reset offset of the store sweep, in mod_clk cycles after the last line of a slot
  localparam int STORE_OFFSET_FIRST = 5;

  localparam real BB_PERIOD = 16.0;
  localparam real HCLK_PERIOD = 20.0;

  // register map
  localparam logic [15:0] REG_ID = 16'h000;
  localparam logic [15:0] REG_CTRL = 16'h004;
  localparam logic [15:0] REG_FIR_CFG = 16'h008;
  localparam logic [15:0] REG_PROFILE_EN = 16'h00C;
  localparam logic [15:0] REG_IRC_GAMMA = 16'h010;
  localparam logic [15:0] REG_IRC_PHI = 16'h014;
  localparam logic [15:0] REG_CAL_CFG = 16'h018;
  localparam logic [15:0] REG_CAL_INDEX = 16'h01C;
  localparam logic [15:0] REG_TAU_THR0 = 16'h020;
  localparam logic [15:0] REG_TAU_THR1 = 16'h024;
  localparam logic [15:0] REG_TAU_THR2 = 16'h028;
  localparam logic [15:0] REG_STATUS = 16'h030;
  localparam logic [15:0] REG_DROP_COUNT = 16'h034;
  localparam logic [15:0] REG_IRQ_STATUS = 16'h038;
  localparam logic [15:0] REG_IRQ_EN = 16'h03C;
  localparam logic [15:0] COEF0_BASE = 16'h1000;
  localparam logic [15:0] COEF1_BASE = 16'h1400;
  localparam logic [15:0] EST0_BASE = 16'h2000;
  localparam logic [15:0] EST1_BASE = 16'h2400;

  localparam int STATUS_MOD_ALIVE = 0;
  localparam int STATUS_BB_ALIVE = 1;
  localparam int STATUS_LINK_UP = 4;
  localparam int STATUS_CFG_APPLIED = 6;
  localparam int STATUS_MOD_AVAILABLE = 10;

  // ports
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

  // single slave, so the bus ready is the slave's own
  assign hready = hreadyout;

  // run state
  string test_name;
  int errors = 0;
  bit checks_on = 0;
  bit trace = 0;
  realtime last_progress = 0;

  function automatic void fail(input string message);
    errors++;
    $display("BENCH FAIL: %0.1f ns %0s", $realtime, message);
  endfunction

  // the simulator still ends the time step after $finish, so the caller is parked here
  task automatic abort(input string message);
    $display("BENCH FAIL: %0.1f ns %0s", $realtime, message);
    $finish;
    forever #1000;
  endtask

  function automatic void note(input string message);
    $display("%0.1f ns %0s", $realtime, message);
  endfunction

  initial begin
    wait (errors >= ERROR_LIMIT);
    abort($sformatf("stopped after %0d errors", errors));
  end

  // clocks
  real mod_period = 12.121;
  bit mod_run = 1;
  bit bb_run = 1;

  initial begin
    mod_clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", mod_period)) begin
      mod_period = 12.121;
    end
    forever begin
      #(mod_period / 2.0);
      wait (mod_run);
      mod_clk = ~mod_clk;
    end
  end

  initial begin
    bb_clk = 1'b0;
    forever begin
      #(BB_PERIOD / 2.0);
      wait (bb_run);
      bb_clk = ~bb_clk;
    end
  end

  bit hclk_run = 1;

  initial begin
    hclk = 1'b0;
    forever begin
      #(HCLK_PERIOD / 2.0);
      wait (hclk_run);
      hclk = ~hclk;
    end
  end

  // scan_clk runs only in the scan test, and is low with scan off in every functional run
  localparam real SCAN_PERIOD = 40.0;
  bit scan_clk_run = 0;

  initial begin
    scan_clk = 1'b0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 8'h00;
    forever begin
      #(SCAN_PERIOD / 2.0);
      wait (scan_clk_run);
      scan_clk = ~scan_clk;
    end
  end

  // the bus master and its waits follow the clock that the hclk domain runs on
  logic bus_clk;
  assign bus_clk = scan_mode ? scan_clk : hclk;

  // case files
  logic [35:0] stim_mem [0:STIM_MAX-1];
  logic [31:0] len_mem [0:0];
  logic [31:0] regs_mem [0:REGS_MAX-1];
  logic [63:0] words_mem [0:WORDS_MAX-1];
  logic [63:0] est_mem [0:EST_MAX-1];
  int stim_len = 0;
  int regs_len = 0;
  int est_len = 0;

  // expected words, with the stim line of each word's last sample
  int word_count = 0;
  int word_chirp [0:WORDS_MAX-1];
  int word_block [0:WORDS_MAX-1];
  logic [31:0] word_data [0:WORDS_MAX-1];
  bit word_ovld [0:WORDS_MAX-1];
  int word_end [0:WORDS_MAX-1];
  int word_start [0:WORDS_MAX-1];
  int word_decim [0:WORDS_MAX-1];
  bit word_seen [0:WORDS_MAX-1];
  bit word_after_skip [0:WORDS_MAX-1];
  int skipped_blocks = 0;

  // chirps and slots found in the stim
  int chirp_count = 0;
  int chirp_start [0:CHIRP_MAX-1];
  int chirp_last [0:CHIRP_MAX-1];
  int chirp_decim [0:CHIRP_MAX-1];
  int chirp_taken [0:CHIRP_MAX-1];
  int slot_count = 0;
  int slot_start [0:CHIRP_MAX-1];
  int slot_last [0:CHIRP_MAX-1];

  function automatic bit file_exists(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      return 0;
    end
    $fclose(fd);
    return 1;
  endfunction

  task automatic load_case(input string name);
    string dir;
    int position;
    int wait_line;
    int decim;
    int change_count;
    int change_line [0:255];
    int change_decim [0:255];
    bit level;

    dir = {"tests/cases/", name, "/"};
    if (!file_exists({dir, "len.hex"}) || !file_exists({dir, "stim.hex"}) ||
        !file_exists({dir, "regs.hex"}) || !file_exists({dir, "words.hex"})) begin
      abort({"case files missing in ", dir});
    end

    for (int i = 0; i < REGS_MAX; i++) begin
      regs_mem[i] = 32'hFFFFFFFF;
    end
    for (int i = 0; i < WORDS_MAX; i++) begin
      words_mem[i] = '1;
    end
    for (int i = 0; i < EST_MAX; i++) begin
      est_mem[i] = '1;
    end
    $readmemh({dir, "len.hex"}, len_mem);
    stim_len = int'(len_mem[0]);
    if (stim_len <= 0 || stim_len > STIM_MAX) begin
      abort($sformatf("stim length %0d outside 1 to %0d", stim_len, STIM_MAX));
    end
    $readmemh({dir, "stim.hex"}, stim_mem, 0, stim_len - 1);
    $readmemh({dir, "regs.hex"}, regs_mem);
    $readmemh({dir, "words.hex"}, words_mem);
    if (file_exists({dir, "est.hex"})) begin
      $readmemh({dir, "est.hex"}, est_mem);
    end

    regs_len = 0;
    while (regs_len < REGS_MAX - 1 && regs_mem[regs_len] != 32'hFFFFFFFF) begin
      regs_len += 2;
    end
    est_len = 0;
    while (est_len < EST_MAX && est_mem[est_len] != '1) begin
      est_len++;
    end

    // decimation in force at each stim line, from the FIR_CFG writes
    change_count = 1;
    change_line[0] = -1;
    change_decim[0] = 4;
    wait_line = -1;
    for (int i = 0; i < regs_len; i += 2) begin
      if (regs_mem[i] == 32'hFFFFFFFE) begin
        wait_line = int'(regs_mem[i + 1]);
      end else if (regs_mem[i][15:0] == REG_FIR_CFG && change_count < 256) begin
        change_line[change_count] = wait_line;
        change_decim[change_count] = int'(regs_mem[i + 1][6:0]);
        change_count++;
      end
    end

    // chirps and slots
    chirp_count = 0;
    slot_count = 0;
    level = 0;
    for (int n = 0; n < stim_len; n++) begin
      if (stim_mem[n][33] && !level && chirp_count < CHIRP_MAX) begin
        decim = change_decim[0];
        for (int c = 0; c < change_count; c++) begin
          if (change_line[c] <= n) begin
            decim = change_decim[c];
          end
        end
        chirp_start[chirp_count] = n;
        chirp_decim[chirp_count] = decim;
        chirp_taken[chirp_count] = 0;
        chirp_count++;
      end
      if (stim_mem[n][33]) begin
        chirp_last[chirp_count - 1] = n;
      end
      level = stim_mem[n][33];
    end
    level = 0;
    for (int n = 0; n < stim_len; n++) begin
      if (stim_mem[n][32] && !stim_mem[n][33] && !level && slot_count < CHIRP_MAX) begin
        slot_start[slot_count] = n;
        slot_count++;
      end
      if (stim_mem[n][32] && !stim_mem[n][33]) begin
        slot_last[slot_count - 1] = n;
      end
      level = stim_mem[n][32] && !stim_mem[n][33];
    end

    // expected words
    word_count = 0;
    position = 0;
    while (position < WORDS_MAX && words_mem[position] != '1) begin
      word_chirp[position] = int'(words_mem[position][63:48]);
      word_block[position] = int'(words_mem[position][47:36]);
      word_ovld[position] = words_mem[position][32];
      word_data[position] = words_mem[position][31:0];
      word_seen[position] = 0;
      word_after_skip[position] = 0;
      if (word_chirp[position] >= chirp_count) begin
        abort($sformatf("words.hex line %0d names chirp %0d of %0d", position, word_chirp[position], chirp_count));
      end
      word_decim[position] = chirp_decim[word_chirp[position]];
      word_start[position] = chirp_start[word_chirp[position]];
      word_end[position] = word_start[position] + (word_block[position] + 1) * word_decim[position] - 1;
      position++;
    end
    word_count = position;

    // a chirp with complete blocks but no words ran without a profile, and each of its blocks
    // counts as a dropped word, so the next word carries bb_first
    skipped_blocks = 0;
    position = 0;
    for (int c = 0; c < chirp_count; c++) begin
      bit has_words;
      has_words = 0;
      while (position < word_count && word_chirp[position] == c) begin
        has_words = 1;
        position++;
      end
      if (!has_words && chirp_last[c] - chirp_start[c] + 1 >= chirp_decim[c]) begin
        skipped_blocks += (chirp_last[c] - chirp_start[c] + 1) / chirp_decim[c];
        if (position < word_count) begin
          word_after_skip[position] = 1;
        end
      end
    end
    note($sformatf("case %0s: %0d stim lines, %0d chirps, %0d slots, %0d words, %0d register items, %0d estimate words",
                   name, stim_len, chirp_count, slot_count, word_count, regs_len / 2, est_len));
  endtask

  // modulator stimulus, presented on the falling edge and captured on the rising one
  int stim_index = 0;
  bit stim_on = 0;
  longint mod_cycles = 0;

  initial begin
    mod_data = '0;
    mod_ovld = '0;
    mod_chirp = 1'b0;
    mod_cal = 1'b0;
  end

  // random levels and data for the random start state, in place of a case
  bit random_stim = 0;
  bit random_chirp = 0;
  bit random_cal = 0;

  always @(negedge mod_clk) begin
    mod_cycles++;
    if (random_stim) begin
      if ($urandom_range(0, 149) == 0) begin
        random_chirp = !random_chirp;
      end
      if ($urandom_range(0, 149) == 0) begin
        random_cal = !random_cal;
      end
      mod_chirp = random_chirp;
      mod_cal = random_cal;
      mod_ovld = ($urandom_range(0, 99) == 0) ? 2'($urandom_range(1, 3)) : 2'b00;
      mod_data = $urandom;
      last_progress = $realtime;
    end else if (stim_on && stim_index < stim_len) begin
      mod_ovld = stim_mem[stim_index][35:34];
      mod_chirp = stim_mem[stim_index][33];
      mod_cal = stim_mem[stim_index][32];
      mod_data = stim_mem[stim_index][31:0];
      stim_index++;
      last_progress = $realtime;
    end else begin
      mod_ovld = '0;
      mod_chirp = 1'b0;
      mod_cal = 1'b0;
      mod_data = '0;
    end
  end

  task automatic wait_stim(input int line);
    while (stim_index < line) begin
      @(negedge hclk);
    end
  endtask

  task automatic wait_mod_cycles(input int count);
    repeat (count) @(negedge mod_clk);
  endtask

  task automatic wait_hclk(input int count);
    repeat (count) @(negedge bus_clk);
  endtask

  function automatic int chirp_at(input int line);
    for (int c = chirp_count - 1; c >= 0; c--) begin
      if (chirp_start[c] <= line) begin
        return c;
      end
    end
    return -1;
  endfunction

  function automatic int decim_at(input int line);
    int c;
    c = chirp_at(line);
    return (c < 0) ? 64 : chirp_decim[c];
  endfunction

  // windows in which the rules let words go missing
  int window_count = 0;
  int window_low [0:WINDOW_MAX-1];
  int window_high [0:WINDOW_MAX-1];
  bit window_whole_chirp [0:WINDOW_MAX-1];
  int window_forbid_low [0:WINDOW_MAX-1];
  int window_forbid_release [0:WINDOW_MAX-1];
  bit window_forbid_by_start [0:WINDOW_MAX-1];
  int events_open = 0;
  bit need_first = 0;
  bit first_allowed = 0;

  // a window covers words ending at or after low, of chirps whose first word is made before
  // line high. An overflow window covers words ending between low and high only.
  function automatic int open_window(input int low, input bit whole_chirp);
    int w;
    if (window_count >= WINDOW_MAX) begin
      return WINDOW_MAX - 1;
    end
    w = window_count;
    window_low[w] = low;
    window_high[w] = NEVER;
    window_whole_chirp[w] = whole_chirp;
    window_forbid_low[w] = NEVER;
    window_forbid_release[w] = NEVER;
    window_forbid_by_start[w] = 0;
    window_count++;
    events_open++;
    first_allowed = 1;
    return w;
  endfunction

  function automatic void close_window(input int w, input int high);
    window_high[w] = high;
    events_open--;
  endfunction

  function automatic bit excused(input int j);
    for (int w = 0; w < window_count; w++) begin
      if (window_whole_chirp[w]) begin
        if (word_end[j] >= window_low[w] && word_start[j] + word_decim[j] - 1 + LATENCY_MIN < window_high[w]) begin
          return 1;
        end
      end else begin
        if (word_end[j] >= window_low[w] && word_end[j] <= window_high[w]) begin
          return 1;
        end
      end
    end
    return 0;
  endfunction

  function automatic int forbidden(input int j);
    for (int w = 0; w < window_count; w++) begin
      if (word_end[j] > window_forbid_low[w]) begin
        if (window_forbid_by_start[w]) begin
          if (word_start[j] < window_forbid_release[w]) begin
            return w;
          end
        end else if (word_start[j] + word_decim[j] - 1 + LATENCY_MAX < window_forbid_release[w]) begin
          return w;
        end
      end
    end
    return -1;
  endfunction

  // scoreboard
  int first_words = 0;
  int next_word = 0;
  int words_taken = 0;
  int words_missing = 0;

  task automatic take_word(input logic [31:0] data, input bit first, input bit ovld);
    int j;
    int gap;
    int w;

    if (pm_mod_stop_ack || pm_bb_stop_ack) begin
      fail($sformatf("word %08x taken while a stop acknowledge is high", data));
    end
    if (trace) begin
      note($sformatf("taken %08x first %0d ovld %0d at line %0d", data, first, ovld, stim_index));
    end
    j = next_word;
    while (j < word_count) begin
      if (word_data[j] == data && word_ovld[j] == ovld) begin
        break;
      end
      if (!excused(j)) begin
        fail($sformatf("word %08x ovld %0d taken, expected %08x ovld %0d (chirp %0d block %0d), which may not be missing",
                       data, ovld, word_data[j], word_ovld[j], word_chirp[j], word_block[j]));
        return;
      end
      j++;
    end
    if (j >= word_count) begin
      fail($sformatf("word %08x taken after the last expected word or matching none of them", data));
      return;
    end

    gap = j - next_word;
    w = forbidden(j);
    if (w >= 0) begin
      fail($sformatf("chirp %0d block %0d taken although window %0d (lines %0d to %0d) forbids it",
                     word_chirp[j], word_block[j], w, window_forbid_low[w], window_forbid_release[w]));
    end
    if (gap > 0 && !first) begin
      fail($sformatf("chirp %0d block %0d follows %0d lost words without bb_first", word_chirp[j], word_block[j], gap));
    end
    if (word_after_skip[j] && !first) begin
      fail($sformatf("chirp %0d block %0d follows a chirp without a profile but lacks bb_first",
                     word_chirp[j], word_block[j]));
    end
    if (need_first && !first) begin
      fail($sformatf("chirp %0d block %0d is the first word after a restart or reset but lacks bb_first",
                     word_chirp[j], word_block[j]));
    end
    if (first && gap == 0 && !need_first && !first_allowed && !word_after_skip[j] && next_word > 0) begin
      fail($sformatf("chirp %0d block %0d carries bb_first with no reset, restart or drop before it",
                     word_chirp[j], word_block[j]));
    end

    word_seen[j] = 1;
    first_words += (word_block[j] == 0);
    chirp_taken[word_chirp[j]]++;
    words_missing += gap;
    words_taken++;
    next_word = j + 1;
    need_first = 0;
    if (events_open == 0) begin
      first_allowed = 0;
    end
    last_progress = $realtime;
  endtask

  // every word of a complete block that ends before line must have been taken
  task automatic check_taken_before(input int line, input string reason);
    for (int j = next_word; j < word_count && word_end[j] < line; j++) begin
      if (!excused(j)) begin
        fail($sformatf("%0s: chirp %0d block %0d (last sample at line %0d) was not taken", reason,
                       word_chirp[j], word_block[j], word_end[j]));
        return;
      end
    end
  endtask

  // baseband side, sampled and driven on the falling edge
  int ready_mode = 0;
  bit ready_hold_low = 0;
  int force_ready = 0;
  int ready_low_run = 0;
  int ready_high_run = 0;
  bit bb_take = 0;
  // words the read pointer has moved past since the last flush
  int pointer_takes = 0;
  bit words_on = 1;
  bit bb_reset_hit = 0;
  logic [31:0] bb_take_data;
  bit bb_take_first;
  bit bb_take_ovld;

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;

  initial begin
    bb_ready = 1'b0;
  end

  always @(negedge por_n or negedge srst_bb_n) begin
    bb_reset_hit = 1;
  end

  always @(negedge bb_clk) begin
    bit ready_next;

    if (force_ready > 0) begin
      ready_next = 1;
      force_ready--;
    end else if (ready_hold_low) begin
      ready_next = 0;
    end else if (ready_mode == READY_RANDOM) begin
      // short low runs keep the baseband faster than one word in four mod_clk cycles
      if (ready_low_run >= 3 || ready_high_run < 2) begin
        ready_next = 1;
      end else begin
        ready_next = ($urandom_range(0, 99) >= 35);
      end
    end else begin
      ready_next = 1;
    end
    if (ready_next) begin
      ready_low_run = 0;
      ready_high_run++;
    end else begin
      ready_low_run++;
      ready_high_run = 0;
    end
    bb_ready = ready_next;

    bb_take = checks_on && words_on && bb_valid && ready_next;
    if (bb_valid === 1'b1 && ready_next) begin
      pointer_takes++;
    end
    bb_take_data = bb_data;
    bb_take_first = bb_first;
    bb_take_ovld = bb_ovld;
    bb_reset_hit = 0;
  end

  // a reset asserted at the falling edge itself has had 1 ns to act
  always @(negedge bb_clk) begin
    #1;
    if (checks_on && (!por_n || !srst_bb_n) && bb_valid) begin
      fail("bb_valid high while the bb domain is in reset");
    end
  end

  always @(posedge bb_clk) begin
    if (bb_take && !bb_reset_hit && por_n && srst_bb_n) begin
      take_word(bb_take_data, bb_take_first, bb_take_ovld);
    end
    bb_take = 0;
  end

  // modulator side checks

  always @(negedge mod_clk) begin
    #1;
    if (checks_on && (!por_n || !srst_mod_n) && mod_dac_test_en) begin
      fail("mod_dac_test_en high while the mod domain is in reset");
    end
    if (checks_on && mod_dac_test_en === 1'bx) begin
      fail("mod_dac_test_en unknown");
    end
  end

  // rising edges of the functional clocks, kept for the latency checks
  localparam int EDGE_RING = 4096;
  realtime hclk_edge [0:EDGE_RING-1];
  realtime mod_edge [0:EDGE_RING-1];
  realtime bb_edge [0:EDGE_RING-1];
  int hclk_edges = 0;
  int mod_edges = 0;
  int bb_edges = 0;

  // the request pins and resets as the hclk side samples them
  int mod_req_edge = 0;
  int bb_req_edge = 0;
  bit mod_req_sampled = 0;
  bit bb_req_sampled = 0;
  bit mod_req_before = 0;
  bit bb_req_before = 0;
  realtime mod_reset_seen = 0;
  realtime bb_reset_seen = 0;

  always @(posedge hclk) begin
    hclk_edge[hclk_edges % EDGE_RING] = $realtime;
    if (pm_mod_stop_req !== mod_req_sampled) begin
      mod_req_edge = hclk_edges;
    end
    if (pm_bb_stop_req !== bb_req_sampled) begin
      bb_req_edge = hclk_edges;
    end
    mod_req_before = mod_req_sampled;
    bb_req_before = bb_req_sampled;
    mod_req_sampled = pm_mod_stop_req;
    bb_req_sampled = pm_bb_stop_req;
    if (!por_n || !hresetn || !srst_mod_n) begin
      mod_reset_seen = $realtime;
    end
    if (!por_n || !hresetn || !srst_bb_n) begin
      bb_reset_seen = $realtime;
    end

    // every reset is followed by a flush, and no word is taken before it
    if (!por_n || !hresetn || !srst_bb_n || !srst_mod_n) begin
      pointer_takes = 0;
    end
    hclk_edges++;
  end

  always @(posedge mod_clk) begin
    mod_edge[mod_edges % EDGE_RING] = $realtime;
    mod_edges++;
  end

  always @(posedge bb_clk) begin
    bb_edge[bb_edges % EDGE_RING] = $realtime;
    bb_edges++;
  end

  // number of the first edge at or after time t, or the count so far when none has come yet
  function automatic int edge_from(input int clock, input realtime t, input bit inclusive = 1);
    int count;
    int k;
    count = (clock == 0) ? hclk_edges : (clock == 1) ? mod_edges : bb_edges;
    k = count;
    while (k > 0 && k > count - EDGE_RING + 1) begin
      realtime e;
      e = (clock == 0) ? hclk_edge[(k - 1) % EDGE_RING] : (clock == 1) ? mod_edge[(k - 1) % EDGE_RING] :
          bb_edge[(k - 1) % EDGE_RING];
      if (e < t || (!inclusive && e == t)) begin
        break;
      end
      k--;
    end
    return k;
  endfunction

  function automatic realtime edge_time(input int clock, input int number);
    if (clock == 0) begin
      return (number < hclk_edges) ? hclk_edge[number % EDGE_RING] : 1s;
    end else if (clock == 1) begin
      return (number < mod_edges) ? mod_edge[number % EDGE_RING] : 1s;
    end
    return (number < bb_edges) ? bb_edge[number % EDGE_RING] : 1s;
  endfunction

  // earliest acknowledge edge: the level leaves hclk one edge after the pin is taken, the far
  // side reports it from its third edge, and hclk sees the report two edges later. Edges at
  // the same instant count as seen, which keeps the bound on the early side.
  function automatic int earliest_ack_edge(input int clock, input int taken);
    int far_edge;
    far_edge = edge_from(clock, edge_time(0, taken + 1)) + 2;
    return edge_from(0, edge_time(clock, far_edge)) + 2;
  endfunction

  int ack_latency_checks = 0;

  // a reset of the domain or of hclk near the change lets the acknowledge follow other rules
  localparam realtime ACK_RESET_CLEAR = 3us;

  task automatic check_ack_latency(input bit mod_domain, input bit level);
    int taken;
    int earliest;
    int now_edge;
    realtime reset_seen;
    taken = mod_domain ? mod_req_edge : bb_req_edge;
    reset_seen = mod_domain ? mod_reset_seen : bb_reset_seen;
    if (scan_mode || reset_seen > edge_time(0, taken) - ACK_RESET_CLEAR) begin
      return;
    end
    earliest = earliest_ack_edge(mod_domain ? 1 : 2, taken);
    now_edge = hclk_edges - 1;
    ack_latency_checks++;
    if (now_edge < earliest) begin
      fail($sformatf("pm_%0s_stop_ack %0s %0d hclk edges after the request changed, before the %0s side can have seen the change (%0d edges)",
                     mod_domain ? "mod" : "bb", level ? "rose" : "fell", now_edge - taken, mod_domain ? "mod" : "bb",
                     earliest - taken));
    end
  endtask

  // stop handshake rules, on hclk
  bit mod_req_seen = 0;
  bit bb_req_seen = 0;
  bit mod_ack_seen = 0;
  bit bb_ack_seen = 0;

  always @(negedge hclk) begin
    if (checks_on && por_n && hresetn) begin
      // the acknowledge flop answers the request as the edge before took it, so an acknowledge
      // may still rise in the cycle in which the request falls
      if (pm_mod_stop_ack && !mod_ack_seen && !mod_req_before) begin
        fail("pm_mod_stop_ack rose with no request");
      end
      if (!pm_mod_stop_ack && mod_ack_seen && pm_mod_stop_req && mod_req_seen) begin
        fail("pm_mod_stop_ack fell while the request was high");
      end
      if (pm_bb_stop_ack && !bb_ack_seen && !bb_req_before) begin
        fail("pm_bb_stop_ack rose with no request");
      end
      if (!pm_bb_stop_ack && bb_ack_seen && pm_bb_stop_req && bb_req_seen) begin
        fail("pm_bb_stop_ack fell while the request was high");
      end
    end
    if (checks_on && pm_mod_stop_ack !== mod_ack_seen) begin
      check_ack_latency(1, pm_mod_stop_ack);
    end
    if (checks_on && pm_bb_stop_ack !== bb_ack_seen) begin
      check_ack_latency(0, pm_bb_stop_ack);
    end
    mod_req_seen = pm_mod_stop_req;
    bb_req_seen = pm_bb_stop_req;
    mod_ack_seen = pm_mod_stop_ack;
    bb_ack_seen = pm_bb_stop_ack;
  end

  // AHB-Lite master, one transfer at a time, driven on the falling edge of hclk
  bit ahb_lock = 0;
  int ahb_waits;
  realtime ahb_end;
  bit ahb_error;
  bit ahb_error_at_once;
  bit ahb_aborted;
  logic [31:0] ahb_rdata;

  initial begin
    hsel = 1'b0;
    haddr = '0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize = 3'd2;
    hburst = 3'd0;
    hprot = 4'b0011;
    hwdata = '0;
  end

  function automatic bit h_in_reset();
    return !por_n || !hresetn;
  endfunction

  // callers queue behind the lock and hand the transfer to the one bus process below
  bit ahb_start = 0;
  bit ahb_done = 0;
  bit ahb_write;
  logic [15:0] ahb_address;
  logic [31:0] ahb_wdata;
  logic [2:0] ahb_size;

  task automatic ahb_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            input logic [2:0] size);
    while (ahb_lock) begin
      @(negedge bus_clk);
    end
    ahb_lock = 1;
    ahb_write = write;
    ahb_address = address;
    ahb_wdata = data;
    ahb_size = size;
    ahb_done = 0;
    ahb_start = 1;
    wait (ahb_done);
    ahb_lock = 0;
  endtask

  initial begin
    int cycles;
    bit first_error;

    forever begin
      wait (ahb_start);
      ahb_start = 0;
      ahb_aborted = 0;
      ahb_error = 0;
      ahb_error_at_once = 0;
      ahb_waits = 0;
      ahb_rdata = '0;

      // address phase
      @(negedge bus_clk);
      hsel = 1'b1;
      haddr = ahb_address;
      htrans = 2'b10;
      hwrite = ahb_write;
      hsize = ahb_size;
      hburst = 3'd0;
      hprot = 4'b0011;
      #1;
      cycles = 0;
      while (!hreadyout) begin
        @(negedge bus_clk);
        #1;
        cycles++;
        if (cycles > 4000) begin
          fail($sformatf("AHB address phase at %04x never accepted", ahb_address));
          break;
        end
      end

      // data phase
      @(negedge bus_clk);
      hsel = 1'b0;
      htrans = 2'b00;
      hwrite = 1'b0;
      hwdata = ahb_write ? ahb_wdata : 32'h0;
      #1;
      cycles = 1;
      first_error = hresp;
      while (!hreadyout) begin
        if (h_in_reset()) begin
          ahb_aborted = 1;
          break;
        end
        @(negedge bus_clk);
        #1;
        cycles++;
        if (cycles > 4000) begin
          fail($sformatf("AHB data phase at %04x never ends", ahb_address));
          break;
        end
      end
      ahb_waits = cycles;
      ahb_end = $realtime;
      ahb_error = hresp;
      ahb_rdata = hrdata;
      ahb_error_at_once = ahb_error && first_error;
      if (ahb_error && cycles < 2 && !ahb_aborted) begin
        fail($sformatf("AHB ERROR at %04x without the first response cycle", ahb_address));
      end
      if (h_in_reset()) begin
        ahb_aborted = 1;
      end
      if (trace) begin
        note($sformatf("AHB %0s %04x wdata %08x rdata %08x %0s after %0d cycles%0s", ahb_write ? "write" : "read",
                       ahb_address, ahb_wdata, ahb_rdata, ahb_error ? "ERROR" : "OKAY", cycles,
                       ahb_aborted ? ", cut by reset" : ""));
      end
      @(negedge bus_clk);
      last_progress = $realtime;
      ahb_done = 1;
    end
  end

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
    ahb_access(1, address, data, 3'd2);
    if (ahb_error || ahb_aborted) begin
      fail($sformatf("write %08x to %04x ended with %0s", data, address, ahb_aborted ? "reset" : "ERROR"));
    end
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
    ahb_access(0, address, 32'h0, 3'd2);
    if (ahb_error || ahb_aborted) begin
      fail($sformatf("read of %04x ended with %0s", address, ahb_aborted ? "reset" : "ERROR"));
    end
    data = ahb_rdata;
  endtask

  task automatic expect_error(input bit write, input logic [15:0] address, input logic [31:0] data,
                              input logic [2:0] size, input bit at_once, input string reason);
    ahb_access(write, address, data, size);
    if (!ahb_error) begin
      fail($sformatf("%0s: %0s of %04x size %0d gave OKAY", reason, write ? "write" : "read", address, size));
    end else if (at_once && !ahb_error_at_once) begin
      fail($sformatf("%0s: ERROR at %04x came after %0d wait cycles, not at once", reason, address, ahb_waits - 2));
    end
  endtask

  task automatic expect_read(input logic [15:0] address, input logic [31:0] mask, input logic [31:0] value,
                             input string reason);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== (value & mask)) begin
      fail($sformatf("%0s: %04x reads %08x, expected %08x under mask %08x", reason, address, data, value, mask));
    end
  endtask

  // lines between the link coming up and STATUS showing it to a polling read
  localparam int LINK_SLACK = 4;

  task automatic wait_status(input int bit_index, input bit level, input int limit, input string reason);
    logic [31:0] data;
    int tries;
    tries = 0;
    forever begin
      ahb_access(0, REG_STATUS, 32'h0, 3'd2);
      data = ahb_rdata;
      if (!ahb_error && !ahb_aborted && data[bit_index] == level) begin
        break;
      end
      tries++;
      if (tries > limit) begin
        fail($sformatf("%0s: STATUS[%0d] not %0d after %0d reads (STATUS %08x)", reason, bit_index, level, tries, data));
        break;
      end
      wait_hclk(1);
    end
  endtask

  // register list of the case, with the writes kept for a replay after an hclk reset
  int regs_position = 0;
  bit regs_done = 0;
  int log_count = 0;
  logic [15:0] log_address [0:LOG_MAX-1];
  logic [31:0] log_data [0:LOG_MAX-1];
  logic [31:0] profile_en_value = 0;
  logic [31:0] ctrl_value = 0;
  logic [31:0] cal_index_value = 0;
  realtime disturbed_time = -1us;

  always @(negedge hclk) begin
    if (pm_mod_stop_req || pm_mod_stop_ack || !srst_mod_n || !por_n || !hresetn) begin
      disturbed_time = $realtime;
    end
  end

  // a stop or mod reset during the last few microseconds excuses a refused mod-domain access
  function automatic bit mod_unavailable();
    return $realtime - disturbed_time < 3us;
  endfunction

  task automatic case_write(input logic [15:0] address, input logic [31:0] data);
    int tries;
    tries = 0;
    forever begin
      while (h_in_reset()) begin
        @(negedge hclk);
      end
      ahb_access(1, address, data, 3'd2);
      if (!ahb_error && !ahb_aborted) begin
        break;
      end
      // a mod-domain write refused during a stop or reset, or cut by a reset, is tried again
      if (!ahb_aborted && !mod_unavailable()) begin
        fail($sformatf("case write %08x to %04x ended with ERROR", data, address));
        break;
      end
      tries++;
      if (tries > 2000) begin
        fail($sformatf("case write to %04x refused %0d times", address, tries));
        break;
      end
      wait_hclk(8);
    end
    if (address < 16'h1000 && log_count < LOG_MAX) begin
      log_address[log_count] = address;
      log_data[log_count] = data;
      log_count++;
    end
    case (address)
      REG_PROFILE_EN: profile_en_value = data;
      REG_CTRL: ctrl_value = data;
      REG_CAL_INDEX: cal_index_value = data;
      default: ;
    endcase
  endtask

  // apply the list up to the next wait marker, or all of it
  task automatic run_regs(input bit stop_at_wait);
    logic [31:0] address;
    logic [31:0] data;
    while (regs_position < regs_len) begin
      address = regs_mem[regs_position];
      data = regs_mem[regs_position + 1];
      if (address == 32'hFFFFFFFE) begin
        if (stop_at_wait) begin
          return;
        end
        wait_stim(int'(data));
      end else begin
        case_write(address[15:0], data);
      end
      regs_position += 2;
    end
    regs_done = 1;
  endtask

  // an hclk reset clears the registers, so they are written again with PROFILE_EN last
  int replay_line = 0;

  task automatic replay_registers();
    for (int i = 0; i < log_count; i++) begin
      if (log_address[i] != REG_PROFILE_EN && log_address[i] != REG_IRQ_STATUS) begin
        ahb_access(1, log_address[i], log_data[i], 3'd2);
        if (ahb_error) begin
          fail($sformatf("replay write %08x to %04x ended with ERROR", log_data[i], log_address[i]));
        end
      end
    end
    replay_line = stim_index;
    reg_write(REG_PROFILE_EN, profile_en_value);
  endtask

  // clock-gate enables, seen as gated edges at the SRAM clock pins (clk_fir and clk_cal). The
  // macro model counts the edges at its own pins, so the check runs unchanged on a netlist.
  // clk_front and clk_cmd reach no macro, and are seen only where the kit cell model of the
  // build counts the edges of each clock-gate cell.
  localparam int GATE_RING = 8192;
  localparam int FRONT_DRAIN = 6;
  localparam int FIR_DRAIN = 17;
  localparam int CAL_DRAIN = 6;
  localparam int CMD_DRAIN = 4;
  localparam int RESET_HOLD = 4;
  localparam int RESET_SETTLE = 8;
  localparam int MACROS = 8;
  localparam int EST_MACROS = 2;

  // room for the busy levels that the ports do not show: the FIR valid flags after a chirp,
  // the store, load and word computation after a slot, and the work that follows a command
  localparam int FIR_BUSY_EDGES = 3;
  localparam int CAL_WORK_EDGES = 200;
  localparam realtime CHANNEL_QUIET = 3us;

  // edges, numbered from the first rising edge of mod_clk
  int gate_edges = 0;
  realtime gate_time [0:GATE_RING-1];
  bit gate_reset [0:GATE_RING-1];
  bit gate_chirp [0:GATE_RING-1];
  bit gate_slot [0:GATE_RING-1];
  bit gate_chirp_sure [0:GATE_RING-1];
  bit gate_slot_sure [0:GATE_RING-1];
  bit fir_pulse [0:GATE_RING-1];
  bit cal_pulse [0:GATE_RING-1];
  bit front_pulse [0:GATE_RING-1];
  bit cmd_pulse [0:GATE_RING-1];

  // reset synchronizer of the mod domain, as the ports drive it
  int sync_count = 0;
  bit mod_arst = 1;
  realtime arst_change = -1s;
  realtime arst_rise = -1s;
  int last_reset_edge = -1;
  int release_edge = -1;
  int reset_edges = 0;
  int release_after = 0;
  int unsure_until = -1;

  // a chirp or slot start is certain once the configuration is known applied since the reset
  // and the level has then been seen low
  bit cfg_known = 0;
  bit chirp_armed = 0;
  bit slot_armed = 0;

  always @(por_n or srst_mod_n) begin
    if ((por_n && srst_mod_n) !== mod_arst) begin
      mod_arst = por_n && srst_mod_n;
      arst_change = $realtime;
      if (mod_arst) begin
        arst_rise = $realtime;
      end else begin
        sync_count = 0;
        cfg_known = 0;
      end
    end
  end

  always @(posedge mod_clk) begin
    int e;
    e = gate_edges % GATE_RING;
    gate_time[e] = $realtime;

    // a reset that changes at the edge itself may or may not be taken there
    if (arst_change == $realtime) begin
      unsure_until = gate_edges + RESET_HOLD + 4;
    end
    gate_reset[e] = (sync_count < 2);
    if (gate_reset[e]) begin
      last_reset_edge = gate_edges;
      reset_edges++;
      chirp_armed = 0;
      slot_armed = 0;
    end else if (gate_edges > 0 && gate_reset[(gate_edges - 1) % GATE_RING]) begin
      release_edge = gate_edges - 1;
      release_after = reset_edges;
      reset_edges = 0;
    end

    gate_chirp[e] = mod_chirp;
    gate_slot[e] = mod_cal && !mod_chirp;
    gate_chirp_sure[e] = chirp_armed && mod_chirp;
    gate_slot_sure[e] = slot_armed && mod_cal && !mod_chirp;
    if (!gate_reset[e] && cfg_known && !mod_chirp) begin
      chirp_armed = 1;
    end
    if (!gate_reset[e] && cfg_known && !mod_cal) begin
      slot_armed = 1;
    end
    if (mod_arst && sync_count < 2) begin
      sync_count++;
    end
    gate_edges++;
  end

  localparam int SEEN_RESET = 0;
  localparam int SEEN_CHIRP = 1;
  localparam int SEEN_SLOT = 2;
  localparam int SEEN_CHIRP_SURE = 3;
  localparam int SEEN_SLOT_SURE = 4;
  localparam int SEEN_FIR_PULSE = 5;
  localparam int SEEN_CAL_PULSE = 6;

  function automatic bit any_in(input int kind, input int low, input int high);
    if (low < 0) begin
      low = 0;
    end
    if (low < gate_edges - GATE_RING + 8) begin
      low = gate_edges - GATE_RING + 8;
    end
    for (int j = low; j <= high; j++) begin
      bit seen;
      case (kind)
        SEEN_RESET: seen = gate_reset[j % GATE_RING];
        SEEN_CHIRP: seen = gate_chirp[j % GATE_RING];
        SEEN_SLOT: seen = gate_slot[j % GATE_RING];
        SEEN_CHIRP_SURE: seen = gate_chirp_sure[j % GATE_RING];
        SEEN_SLOT_SURE: seen = gate_slot_sure[j % GATE_RING];
        SEEN_FIR_PULSE: seen = fir_pulse[j % GATE_RING];
        default: seen = cal_pulse[j % GATE_RING];
      endcase
      if (seen) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // ends of mod-domain accesses, each at the hclk edge at which the channel request falls
  localparam int COMMAND_MAX = 16;
  realtime command_end [0:COMMAND_MAX-1];
  int command_head = 0;
  int command_tail = 0;
  int command_windows = 0;

  // the bus as the slave sees it, sampled between the edges
  bit bus_active = 0;
  bit bus_write = 0;
  bit bus_waited = 0;
  bit bus_channel = 0;
  bit bus_idle = 0;
  logic [15:0] bus_address = '0;
  realtime bus_start = 0;
  bit channel_busy = 0;
  realtime channel_time = -1s;

  // accesses made with the datapath idle and the FIR and calibration gates closed
  int idle_coef_writes = 0;
  int idle_coef_reads = 0;
  int idle_est_writes = 0;
  int idle_est_reads = 0;
  int idle_index_writes = 0;

  function automatic bit gates_idle();
    int last;
    last = gate_edges - 1;
    return gate_edges > 64 && !any_in(SEEN_CHIRP, last - 64, last) && !any_in(SEEN_SLOT, last - 64, last) &&
           !any_in(SEEN_FIR_PULSE, last - 8, last - 1) && !any_in(SEEN_CAL_PULSE, last - 8, last - 1);
  endfunction

  always @(negedge hclk) begin
    #5;
    if (!scan_mode) begin
      if (bus_active && hreadyout) begin
        if (bus_channel) begin
          channel_time = $realtime;
        end

        // the request falls at the edge before the one that raises hreadyout
        if (!hresp && bus_waited && (bus_address >= COEF0_BASE || (bus_address == REG_DROP_COUNT && !bus_write)) &&
            $realtime - disturbed_time > CHANNEL_QUIET && hclk_edges >= 2 &&
            command_tail - command_head < COMMAND_MAX) begin
          command_end[command_tail % COMMAND_MAX] = hclk_edge[(hclk_edges - 2) % EDGE_RING];
          command_tail++;
        end
        if (!hresp && !bus_write && bus_address == REG_STATUS && hrdata[STATUS_CFG_APPLIED] && mod_arst &&
            bus_start > arst_rise) begin
          cfg_known = 1;
        end
        if (!hresp && bus_idle) begin
          if (bus_address >= COEF0_BASE && bus_address < EST0_BASE) begin
            idle_coef_writes += bus_write;
            idle_coef_reads += !bus_write;
          end else if (bus_address >= EST0_BASE) begin
            idle_est_writes += bus_write;
            idle_est_reads += !bus_write;
          end else if (bus_address == REG_CAL_INDEX && bus_write) begin
            idle_index_writes++;
          end
        end
        bus_active = 0;
        channel_busy = 0;
      end else if (bus_active) begin
        bus_waited = 1;
      end

      if (hsel && htrans[1] && hreadyout) begin
        bus_active = 1;
        bus_waited = 0;
        bus_write = hwrite;
        bus_address = haddr;
        bus_start = $realtime;
        bus_channel = hwrite || haddr >= COEF0_BASE || haddr == REG_DROP_COUNT;
        if (bus_channel) begin
          channel_busy = 1;
          channel_time = $realtime;
        end
        bus_idle = checks_on && gates_idle();
      end
    end
  end

  // macro index of each gated clock, from the instance names that the model logs
  bit gate_log_ready = 0;
  bit gate_log_bad = 0;
  int gate_log_edge = 0;
  bit macro_on_cal [0:MACROS-1];
  int unsigned clk0_before [0:MACROS-1];
  int unsigned clk1_before [0:MACROS-1];

  // clock-gate cells of the four mod_clk gates, from the instance names that the cell model logs
  bit cell_log_on = 0;
  int front_cell = -1;
  int fir_cell = -1;
  int cal_cell = -1;
  int cmd_cell = -1;
  int unsigned cell_before [0:gate_clock_log::CELLS-1];

  function automatic int find_cell(input string part);
    int found;
    int count;
    found = -1;
    count = 0;
    for (int g = 0; g < gate_clock_log::cells && g < gate_clock_log::CELLS; g++) begin
      for (int i = 0; i + part.len() <= gate_clock_log::name[g].len(); i++) begin
        if (gate_clock_log::name[g].substr(i, i + part.len() - 1) == part) begin
          found = g;
          count++;
          break;
        end
      end
    end
    return (count == 1) ? found : -1;
  endfunction

  task automatic gate_log_setup();
    int est;
    est = 0;
    for (int m = 0; m < sram_clock_log::macros && m < MACROS; m++) begin
      macro_on_cal[m] = 0;
      for (int i = 0; i + 3 <= sram_clock_log::name[m].len(); i++) begin
        if (sram_clock_log::name[m].substr(i, i + 2) == "est") begin
          macro_on_cal[m] = 1;
        end
      end
      est += macro_on_cal[m];
      clk0_before[m] = sram_clock_log::clk0_edges[m];
      clk1_before[m] = sram_clock_log::clk1_edges[m];
    end
    if (sram_clock_log::macros != MACROS || est != EST_MACROS) begin
      fail($sformatf("the SRAM model logged %0d macros, %0d of them estimate macros, where %0d and %0d were expected, so the clock gates are not checked",
                     sram_clock_log::macros, est, MACROS, EST_MACROS));
      gate_log_bad = 1;
    end

    // +clock_gate_log asks for the cell log, which tb/run.sh builds in. The sign-off tool's
    // own kit cell models log nothing, so its runs say so and check clk_fir and clk_cal alone.
    front_cell = find_cell("u_cg_front.");
    fir_cell = find_cell("u_cg_fir.");
    cal_cell = find_cell("u_cg_cal.");
    cmd_cell = find_cell("u_cg_cmd.");
    if (front_cell >= 0 && fir_cell >= 0 && cal_cell >= 0 && cmd_cell >= 0 &&
        gate_clock_log::cells <= gate_clock_log::CELLS) begin
      cell_log_on = 1;
      for (int g = 0; g < gate_clock_log::cells; g++) begin
        cell_before[g] = gate_clock_log::edges[g];
      end
    end else if ($test$plusargs("clock_gate_log") || gate_clock_log::cells != 0) begin
      fail($sformatf("the clock-gate model logged %0d cells, without exactly one of each of u_cg_front, u_cg_fir, u_cg_cal and u_cg_cmd, so clk_front and clk_cmd are not checked",
                     gate_clock_log::cells));
    end else begin
      note("clk_front and clk_cmd are not checked, because the kit cell models of this build log no gated edge");
    end
    gate_log_ready = 1;
    gate_log_edge = gate_edges - 1;
  endtask

  // figures of the gate checks
  int gate_open_checks = 0;
  int gate_closed_checks = 0;
  int gate_hold_checks = 0;
  int gate_release_checks = 0;
  int chirp_starts = 0;
  int chirp_starts_closed = 0;
  int front_open_checks = 0;
  int front_closed_checks = 0;
  int cmd_open_checks = 0;
  int cmd_closed_checks = 0;
  int cmd_release_checks = 0;
  int cmd_quiet_checks = 0;
  int cmd_quiet_windows = 0;

  function automatic void gate_expect(input string gate, input int edge_number, input bit pulse, input bit must,
                                      input bit may, input string why);
    if (must && !pulse) begin
      fail($sformatf("%0s gate closed at mod_clk edge %0d although %0s asks for it", gate, edge_number, why));
    end else if (!may && pulse) begin
      fail($sformatf("%0s gate open at mod_clk edge %0d with no chirp, slot, reset, command or drain to ask for it",
                     gate, edge_number));
    end
    case (gate)
      "front": begin
        front_open_checks += must;
        front_closed_checks += !may;
      end
      "command": begin
        cmd_open_checks += must;
        cmd_closed_checks += !may;
      end
      default: begin
        gate_open_checks += must;
        gate_closed_checks += !may;
      end
    endcase
  endfunction

  // ends of commands whose quiet edges are still to come
  realtime quiet_end [0:COMMAND_MAX-1];
  int quiet_level [0:COMMAND_MAX-1];
  int quiet_head = 0;
  int quiet_tail = 0;

  always @(negedge mod_clk) begin
    int e;
    int low;
    bit fir_now;
    bit cal_now;
    bit fir_must;
    bit cal_must;
    bit fir_may;
    bit cal_may;
    bit front_now;
    bit cmd_now;
    bit front_must;
    bit cmd_must;
    bit front_may;
    bit cmd_may;
    bit disturbed;
    string why_fir;
    string why_cal;
    string why_front;

    e = gate_edges - 1;

    // pulses at the last rising edge, equal on every macro of one gate
    if (checks_on && !gate_log_ready) begin
      gate_log_setup();
    end
    fir_now = 0;
    cal_now = 0;
    if (gate_log_ready && !gate_log_bad && e >= 0) begin
      bit seen [0:1][0:1];
      seen = '{'{0, 0}, '{0, 0}};
      for (int m = 0; m < MACROS; m++) begin
        bit edge0;
        bit edge1;
        edge0 = sram_clock_log::clk0_edges[m] != clk0_before[m];
        edge1 = sram_clock_log::clk1_edges[m] != clk1_before[m];
        clk0_before[m] = sram_clock_log::clk0_edges[m];
        clk1_before[m] = sram_clock_log::clk1_edges[m];
        seen[macro_on_cal[m]][edge0] = 1;
        seen[macro_on_cal[m]][edge1] = 1;
      end
      if (!scan_mode && checks_on && ((seen[0][0] && seen[0][1]) || (seen[1][0] && seen[1][1]))) begin
        fail($sformatf("the macros of one gated clock disagree at mod_clk edge %0d", e));
      end
      fir_now = seen[0][1];
      cal_now = seen[1][1];
    end
    if (e >= 0) begin
      fir_pulse[e % GATE_RING] = fir_now;
      cal_pulse[e % GATE_RING] = cal_now;
    end

    // pulses of the four gate cells, where the cell model logs them
    front_now = 0;
    cmd_now = 0;
    if (cell_log_on && e >= 0) begin
      bit fir_cell_now;
      bit cal_cell_now;
      front_now = gate_clock_log::edges[front_cell] != cell_before[front_cell];
      fir_cell_now = gate_clock_log::edges[fir_cell] != cell_before[fir_cell];
      cal_cell_now = gate_clock_log::edges[cal_cell] != cell_before[cal_cell];
      cmd_now = gate_clock_log::edges[cmd_cell] != cell_before[cmd_cell];
      for (int g = 0; g < gate_clock_log::cells; g++) begin
        cell_before[g] = gate_clock_log::edges[g];
      end
      if (checks_on && !scan_mode && !gate_log_bad && (fir_cell_now != fir_now || cal_cell_now != cal_now)) begin
        fail($sformatf("at mod_clk edge %0d u_cg_fir and u_cg_cal pulsed %0d and %0d, and their macros' clock pins %0d and %0d",
                       e, fir_cell_now, cal_cell_now, fir_now, cal_now));
      end
      front_pulse[e % GATE_RING] = front_now;
      cmd_pulse[e % GATE_RING] = cmd_now;
    end

    if (gate_log_ready && !gate_log_bad && checks_on && !scan_mode && e > gate_log_edge && e > unsure_until) begin
      // a pulse at edge e carries the enable loaded at edge e - 1, which sees the levels of the
      // cycle before it, the drain after them and the hold after the reset
      low = (last_reset_edge + 1 > e - FIR_DRAIN - 2) ? last_reset_edge + 1 : e - FIR_DRAIN - 2;
      why_fir = "";
      why_cal = "";
      if (any_in(SEEN_RESET, e - RESET_HOLD - 1, e - 1)) begin
        why_fir = "the reset or the hold after it";
        gate_hold_checks++;
      end else if (any_in(SEEN_CHIRP_SURE, low, e - 2)) begin
        why_fir = "a chirp or its drain";
      end
      low = (last_reset_edge + 1 > e - CAL_DRAIN - 2) ? last_reset_edge + 1 : e - CAL_DRAIN - 2;
      if (any_in(SEEN_RESET, e - RESET_HOLD - 1, e - 1)) begin
        why_cal = "the reset or the hold after it";
      end else if (any_in(SEEN_SLOT_SURE, low, e - 2)) begin
        why_cal = "a slot or its drain";
      end
      fir_must = why_fir != "";
      cal_must = why_cal != "";

      disturbed = channel_busy || gate_time[e % GATE_RING] - channel_time < CHANNEL_QUIET ||
                  gate_time[e % GATE_RING] - disturbed_time < CHANNEL_QUIET;
      fir_may = fir_must || disturbed || any_in(SEEN_CHIRP, e - FIR_DRAIN - 2 - FIR_BUSY_EDGES, e - 2);
      cal_may = cal_must || disturbed || any_in(SEEN_SLOT, e - CAL_DRAIN - 2 - CAL_WORK_EDGES, e - 2);

      // nothing can open the FIR gate in the two edges after the hold: no chirp is armed yet,
      // and the hclk side needs two of its edges to see the domain alive before a command. A
      // reset of fewer edges, as when mod_clk starts late, leaves the command stages' power-on
      // contents and their drain, so it is not judged here.
      if (release_edge >= 0 && release_after >= RESET_SETTLE && e > release_edge + RESET_HOLD + 1 &&
          e <= release_edge + RESET_HOLD + 3 && !any_in(SEEN_CHIRP_SURE, release_edge + 1, e - 2)) begin
        fir_may = 0;
        gate_release_checks++;
      end
      gate_expect("FIR", e, fir_now, fir_must, fir_may, why_fir);
      gate_expect("calibration", e, cal_now, cal_must, cal_may, why_cal);

      // front_busy covers the IRC stages of edges P + 4 to P + 6, inside the drain, so the front
      // gate gets no room after it. Bus traffic, stops and estimate loads do not reach en_front.
      if (cell_log_on) begin
        low = (last_reset_edge + 1 > e - FRONT_DRAIN - 2) ? last_reset_edge + 1 : e - FRONT_DRAIN - 2;
        why_front = "";
        if (any_in(SEEN_RESET, e - RESET_HOLD - 1, e - 1)) begin
          why_front = "the reset or the hold after it";
        end else if (any_in(SEEN_CHIRP_SURE, low, e - 2) || any_in(SEEN_SLOT_SURE, low, e - 2)) begin
          why_front = "a chirp or slot sample or its drain";
        end
        front_must = why_front != "";
        front_may = front_must || any_in(SEEN_CHIRP, e - FRONT_DRAIN - 2, e - 2) ||
                    any_in(SEEN_SLOT, e - FRONT_DRAIN - 2, e - 2);
        gate_expect("front", e, front_now, front_must, front_may, why_front);

        // the command gate opens for commands alone, so it gets the room of the bus traffic
        // but none for chirps and slots
        cmd_must = any_in(SEEN_RESET, e - RESET_HOLD - 1, e - 1);
        cmd_may = cmd_must || disturbed;
        if (release_edge >= 0 && release_after >= RESET_SETTLE && e > release_edge + RESET_HOLD + 1 &&
            e <= release_edge + RESET_HOLD + 3) begin
          cmd_may = 0;
          cmd_release_checks++;
        end
        gate_expect("command", e, cmd_now, cmd_must, cmd_may, "the reset or the hold after it");
      end

      // a chirp whose first sample was captured at edge e - 2 with the FIR gate closed
      if (e >= 3 && gate_chirp_sure[(e - 2) % GATE_RING] && !gate_chirp[(e - 3) % GATE_RING]) begin
        chirp_starts++;
        chirp_starts_closed += !fir_pulse[(e - 1) % GATE_RING];
      end
    end

    // each command holds both gates open up to the fourth edge after its level falls, which is
    // the cycle of the second mod_clk edge after the request falls
    while (gate_log_ready && command_head < command_tail) begin
      realtime ended;
      int first;
      int level_end;
      ended = command_end[command_head % COMMAND_MAX];
      first = e + 1;
      while (first > 0 && first > gate_edges - GATE_RING + 8 && gate_time[(first - 1) % GATE_RING] >= ended) begin
        first--;
      end
      level_end = first + 1;
      if (level_end + CMD_DRAIN + 2 > e) begin
        break;
      end
      if (!gate_log_bad && checks_on && !scan_mode && level_end > unsure_until &&
          !any_in(SEEN_RESET, first - 1, level_end + CMD_DRAIN + 2)) begin
        for (int j = level_end + 1; j <= level_end + CMD_DRAIN + 2; j++) begin
          gate_expect("FIR", j, fir_pulse[j % GATE_RING], 1, 1, "a command or its drain");
          gate_expect("calibration", j, cal_pulse[j % GATE_RING], 1, 1, "a command or its drain");
          if (cell_log_on) begin
            gate_expect("command", j, cmd_pulse[j % GATE_RING], 1, 1, "a command or its drain");
          end
        end
        command_windows++;
        if (cell_log_on && quiet_tail - quiet_head < COMMAND_MAX) begin
          quiet_end[quiet_tail % COMMAND_MAX] = ended;
          quiet_level[quiet_tail % COMMAND_MAX] = level_end;
          quiet_tail++;
        end
      end
      command_head++;
    end

    // After the drain the command gate stays closed until a new request can have reached its
    // enable. The acknowledge falls at edge M + 1, dfe_regs raises the next request three hclk
    // edges after the first that can see that, and the enable loads it at the second mod_clk
    // edge after the first that can take it. M is taken late for the first closed edge and
    // early for the last.
    while (quiet_head < quiet_tail) begin
      realtime ended;
      int level_end;
      int level_late;
      int next_request;
      int next_seen;
      ended = quiet_end[quiet_head % COMMAND_MAX];
      level_end = quiet_level[quiet_head % COMMAND_MAX];
      next_request = edge_from(0, edge_time(1, level_end + 1)) + 3;
      if (next_request >= hclk_edges) begin
        break;
      end
      next_seen = edge_from(1, edge_time(0, next_request));
      if (next_seen + 2 > e) begin
        break;
      end
      level_late = edge_from(1, ended, 0) + 1;
      if (checks_on && !scan_mode && disturbed_time < ended && level_late + CMD_DRAIN + 3 > unsure_until &&
          !any_in(SEEN_RESET, level_end, next_seen + 2)) begin
        for (int j = level_late + CMD_DRAIN + 3; j <= next_seen + 2; j++) begin
          if (cmd_pulse[j % GATE_RING]) begin
            fail($sformatf("command gate open at mod_clk edge %0d, M + %0d after the access whose request fell at %0.1f ns, before a new request can reach it",
                           j, j - level_end, ended));
          end
          cmd_closed_checks++;
          cmd_quiet_checks++;
        end
        cmd_quiet_windows++;
      end
      quiet_head++;
    end
  end

  // reset and start
  function automatic real min_reset_ns(input bit mod_domain, input bit bb_domain);
    real length;
    length = RESET_HCLK_CYCLES * HCLK_PERIOD;
    if (mod_domain && RESET_MOD_CYCLES * mod_period > length) begin
      length = RESET_MOD_CYCLES * mod_period;
    end
    if (bb_domain && RESET_BB_CYCLES * BB_PERIOD > length) begin
      length = RESET_BB_CYCLES * BB_PERIOD;
    end
    return length;
  endfunction

  task automatic power_on();
    pm_mod_stop_req = 1'b0;
    pm_bb_stop_req = 1'b0;

    // the resets start high so that every reset synchronizer output falls once, because a flop
    // whose gated clock is off during reset is only cleared by that edge in simulation
    por_n = 1'b1;
    hresetn = 1'b1;
    srst_mod_n = 1'b1;
    srst_bb_n = 1'b1;
    wait_hclk(4);
    por_n = 1'b0;
    hresetn = 1'b0;
    srst_mod_n = 1'b0;
    srst_bb_n = 1'b0;
    #(min_reset_ns(1, 1) + 1.0 * $urandom_range(0, 40));
    @(negedge hclk);
    por_n = 1'b1;
    hresetn = 1'b1;
    srst_mod_n = 1'b1;
    srst_bb_n = 1'b1;
    checks_on = 1;

    // with mod_clk not yet running, the mod domain ends its reset on the first edges after
    // the clock starts, from whatever its flops held at power-on
    if (!mod_run) begin
      wait_hclk($urandom_range(2, 6));
      #(1.0 * $urandom_range(1, 9));
      mod_run = 1;
    end
    wait_hclk(4);
  endtask

  task automatic check_id();
    logic [31:0] data;
    reg_read(REG_ID, data);
    if (data[31:16] !== 16'hDFE0 || data[3:0] !== 4'd1 || (data[7:4] !== 4'd3 && data[7:4] !== 4'd4)) begin
      fail($sformatf("ID reads %08x", data));
    end
  endtask

  task automatic start_case(input string name);
    load_case(name);
    power_on();
    begin_case();
  endtask

  task automatic begin_case();
    check_id();
    run_regs(1);
    wait_status(STATUS_CFG_APPLIED, 1, 200, "configuration apply before the stim");
    wait_status(STATUS_LINK_UP, 1, 200, "link after power-on");
    stim_on = 1;
    fork
      run_regs(0);
    join_none
  endtask

  // end of a case: drain, then every word still expected must be excused
  task automatic finish_case();
    wait (stim_index >= stim_len);
    while (!regs_done) begin
      @(negedge hclk);
    end
    wait_mod_cycles(LATENCY_MAX + 64 * (FIFO_DEPTH + 2));
    for (int j = next_word; j < word_count; j++) begin
      if (!word_seen[j] && !excused(j)) begin
        fail($sformatf("chirp %0d block %0d never taken (%0d words taken, %0d of %0d expected)",
                       word_chirp[j], word_block[j], words_taken, j, word_count));
        break;
      end
    end
    note($sformatf("%0d of %0d expected words taken, %0d missing inside allowed windows, %0d windows",
                   words_taken, word_count, words_missing + (word_count - next_word), window_count));
  endtask

  // in a run with no loss of its own, DROP_COUNT holds the blocks of the chirps without a profile
  task automatic check_drop_count();
    logic [31:0] data;
    reg_read(REG_DROP_COUNT, data);
    if (data[15:0] != 16'(skipped_blocks + words_missing + (word_count - next_word))) begin
      fail($sformatf("DROP_COUNT reads %0d, expected %0d blocks without a profile and %0d lost words",
                     data[15:0], skipped_blocks, words_missing + (word_count - next_word)));
    end
  endtask

  // back-to-back STATUS reads, each giving the state after the edge that took its address phase
  localparam int WATCH_MAX = 400;
  logic [10:0] watch_status [0:WATCH_MAX-1];
  int watch_edge [0:WATCH_MAX-1];
  int watch_count = 0;

  task automatic watch_link_up();
    int count;
    while (ahb_lock) begin
      @(negedge hclk);
    end
    ahb_lock = 1;
    watch_count = 0;
    @(negedge hclk);
    hsel = 1'b1;
    haddr = REG_STATUS;
    htrans = 2'b10;
    hwrite = 1'b0;
    hsize = 3'd2;
    while (watch_count < WATCH_MAX) begin
      // address phase taken at the next edge, data at the edge after
      @(negedge hclk);
      count = 0;
      while (!hreadyout && count < 100) begin
        @(negedge hclk);
        count++;
      end
      if (hresp) begin
        fail("STATUS read ended with ERROR");
        break;
      end
      watch_status[watch_count] = hrdata[10:0];
      watch_edge[watch_count] = hclk_edges - 2;
      watch_count++;
      if (hrdata[STATUS_LINK_UP] && watch_count > 1) begin
        htrans = 2'b00;
        hsel = 1'b0;
        break;
      end
    end
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    ahb_lock = 0;
    last_progress = $realtime;
  endtask

  // flush and link-up edges after a release, counted from the hclk edge that took it. The
  // samples must match the edges computed with coincident edges taken as seen, or all of them
  // with coincident edges taken as not seen.
  int link_checks = 0;

  function automatic bit link_sample_ok(input int released, input bit inclusive, input bit pointers_zero,
                                        input int i, output string expected);
    int flush_start;
    int write_edge;
    int flush_read;
    int read_edge;
    int pointer_edge;
    int link_edge;
    int bb_link_edge;
    int mod_link_edge;
    int link_up_edge;
    int a;
    logic [3:0] value;

    flush_start = released + 14;
    write_edge = edge_from(1, edge_time(0, flush_start), inclusive);
    flush_read = edge_from(0, edge_time(1, write_edge + 6), inclusive) + 2;
    read_edge = edge_from(2, edge_time(0, flush_read), inclusive);
    pointer_edge = edge_from(1, edge_time(2, read_edge + 2), inclusive);
    link_edge = edge_from(0, edge_time(2, read_edge + 3), inclusive);
    if (edge_from(0, edge_time(1, pointer_edge + 2), inclusive) > link_edge) begin
      link_edge = edge_from(0, edge_time(1, pointer_edge + 2), inclusive);
    end
    link_edge += 2;

    // pointers already at zero leave both sides ready once the write side has cleared its own
    if (pointers_zero) begin
      link_edge = flush_read + 1;
    end
    bb_link_edge = edge_from(0, edge_time(2, edge_from(2, edge_time(0, link_edge), inclusive) + 2), inclusive) + 1;
    mod_link_edge = edge_from(0, edge_time(1, edge_from(1, edge_time(0, link_edge), inclusive) + 3), inclusive) + 1;
    link_up_edge = ((bb_link_edge > mod_link_edge) ? bb_link_edge : mod_link_edge) + 1;

    a = watch_edge[i];
    value[0] = (a >= flush_start) ? (a >= mod_link_edge) : watch_status[i][2];
    value[1] = (a >= flush_start) ? (a >= bb_link_edge) : watch_status[i][3];
    value[2] = (a >= link_up_edge);
    value[3] = (a >= flush_start && a < link_edge);
    expected = $sformatf("flush %0d to %0d, MOD_LINK %0d, BB_LINK %0d, LINK_UP %0d", flush_start - released,
                         link_edge - released, mod_link_edge - released, bb_link_edge - released,
                         link_up_edge - released);
    if (a <= released) begin
      return 1;
    end
    return watch_status[i][2] == value[0] && watch_status[i][3] == value[1] &&
           watch_status[i][4] == value[2] && watch_status[i][5] == value[3];
  endfunction

  task automatic check_link_up(input bit mod_domain);
    int released;
    bit matched [0:1];
    int first_bad [0:1];
    string expected [0:1];
    int takes;
    takes = pointer_takes;
    pointer_takes = 0;
    watch_link_up();
    released = mod_domain ? mod_req_edge : bb_req_edge;
    if (!watch_status[watch_count - 1][STATUS_LINK_UP]) begin
      fail("link not up after a stop release");
    end
    if ($realtime - mod_reset_seen < ACK_RESET_CLEAR ||
        $realtime - bb_reset_seen < ACK_RESET_CLEAR || !mod_run || !bb_run) begin
      return;
    end
    link_checks++;
    for (int v = 0; v < 2; v++) begin
      matched[v] = 1;
      first_bad[v] = -1;
      for (int i = 0; i < watch_count; i++) begin
        string text;
        if (!link_sample_ok(released, v == 0, (takes % 16) == 0, i, text)) begin
          if (matched[v]) begin
            first_bad[v] = i;
          end
          matched[v] = 0;
        end
        expected[v] = text;
      end
    end
    if (!matched[0] && !matched[1]) begin
      fail($sformatf("STATUS reads %03x at hclk edge %0d after a stop release, expected %0s", watch_status[first_bad[0]],
                     watch_edge[first_bad[0]] - released, expected[0]));
    end
  endtask

  // stop and restart of one domain
  int stop_events = 0;
  int stops_between_chirps = 0;

  task automatic stop_event(input bit mod_domain, input int situation, input bit access_while_stopped);
    int w;
    int raise_line;
    int release_line;
    int count;
    real stop_ns;
    realtime raise_time;

    // situation 1 waits for mid-chirp, 2 holds bb_ready low in mid-block, 0 is any time
    if (situation == 1) begin
      count = 0;
      while (!mod_chirp && count < 4000 && stim_index < stim_len) begin
        @(negedge mod_clk);
        count++;
      end
      wait_mod_cycles($urandom_range(0, 40));
    end else if (situation == 2) begin
      ready_hold_low = 1;
      wait_mod_cycles($urandom_range(2, 12));
    end

    @(negedge hclk);
    if (mod_domain) begin
      pm_mod_stop_req = 1'b1;
    end else begin
      pm_bb_stop_req = 1'b1;
    end
    raise_line = stim_index;
    raise_time = $realtime;
    if (!mod_chirp) begin
      stops_between_chirps++;
    end
    w = open_window(raise_line - LATENCY_MAX - 2, 1);
    window_forbid_low[w] = raise_line + STOP_SEEN_MAX - LATENCY_MIN;
    if (situation == 2) begin
      wait_hclk($urandom_range(1, 6));
      ready_hold_low = 0;
    end

    // the acknowledge comes once every finished word reached the baseband
    count = 0;
    while (!(mod_domain ? pm_mod_stop_ack : pm_bb_stop_ack)) begin
      @(negedge hclk);
      count++;
      if (count > 2000) begin
        fail($sformatf("%0s stop acknowledge missing 40 us after the request", mod_domain ? "mod" : "bb"));
        break;
      end
    end
    check_taken_before(raise_line - LATENCY_MAX - 2, "stop acknowledged before the FIFO drained");
    if (mod_domain && mod_dac_test_en) begin
      fail("DAC test bits still driven when the mod stop is acknowledged");
    end
    need_first = 1;

    // stop the clock at a random phase for a random time
    #(1.0 * $urandom_range(0, 15));
    if (mod_domain) begin
      mod_run = 0;
    end else begin
      bb_run = 0;
    end
    stop_ns = 20.0 + 1.0 * $urandom_range(0, 600);
    if (access_while_stopped && mod_domain) begin
      expect_error(0, REG_DROP_COUNT, 0, 3'd2, 1, "DROP_COUNT read while mod_clk is stopped");
      expect_error(1, COEF1_BASE + 16'h3FC, 32'h0, 3'd2, 1, "coefficient write while mod_clk is stopped");
    end else begin
      #(stop_ns);
    end
    if (mod_domain) begin
      mod_run = 1;
    end else begin
      bb_run = 1;
    end
    wait_hclk($urandom_range(1, 4));

    // release and wait for the acknowledge to fall
    @(negedge hclk);
    if (mod_domain) begin
      pm_mod_stop_req = 1'b0;
    end else begin
      pm_bb_stop_req = 1'b0;
    end
    count = 0;
    while (mod_domain ? pm_mod_stop_ack : pm_bb_stop_ack) begin
      @(negedge hclk);
      count++;
      if (count > 2000) begin
        fail($sformatf("%0s stop acknowledge still high 40 us after the release", mod_domain ? "mod" : "bb"));
        break;
      end
    end
    release_line = stim_index;
    window_forbid_release[w] = release_line;

    // every release is followed by a flush, so the link goes down and comes up again. A reset
    // during the handshake may have taken it down already, and the release joins that flush.
    if ((mod_domain ? mod_reset_seen : bb_reset_seen) < raise_time) begin
      check_link_up(mod_domain);
    end else begin
      wait_status(STATUS_LINK_UP, 1, 400, "link after a stop release");
    end
    close_window(w, stim_index + LINK_SLACK);
    stop_events++;
  endtask

  task automatic stop_run(input bit mod_domain);
    int situation;
    start_case("chirps");
    ready_mode = READY_RANDOM;
    wait_mod_cycles(200);
    while (stop_events < 200 && stim_index + 400 < stim_len) begin
      situation = $urandom_range(0, 2);
      stop_event(mod_domain, situation, mod_domain && (stop_events % 10 == 7));
      wait_mod_cycles($urandom_range(10, 90));
    end
    note($sformatf("%0d %0s stop and restart events within %0d mod_clk cycles, %0d between chirps", stop_events,
                   mod_domain ? "mod" : "bb", stim_index, stops_between_chirps));
    if (stop_events < 200 || stim_index > 50000) begin
      fail($sformatf("%0d stop events in %0d mod_clk cycles, 200 are needed within 50000", stop_events, stim_index));
    end
    finish_case();
  endtask

  // resets
  localparam int RESET_HCLK = 0;
  localparam int RESET_MOD = 1;
  localparam int RESET_BB = 2;
  localparam int RESET_POR = 3;
  localparam int RESET_ALL = 4;

  function automatic bit covers_mod(input int kind);
    return kind == RESET_MOD || kind >= RESET_POR;
  endfunction

  function automatic bit covers_bb(input int kind);
    return kind == RESET_BB || kind >= RESET_POR;
  endfunction

  function automatic bit covers_hclk(input int kind);
    return kind == RESET_HCLK || kind >= RESET_POR;
  endfunction

  function automatic real kind_min_ns(input int kind);
    return min_reset_ns(covers_mod(kind), covers_bb(kind));
  endfunction

  function automatic string reset_name(input int kind);
    case (kind)
      RESET_HCLK: return "hresetn";
      RESET_MOD: return "srst_mod_n";
      RESET_BB: return "srst_bb_n";
      RESET_POR: return "por_n";
      default: return "all four resets";
    endcase
  endfunction

  task automatic drive_reset(input int kind, input logic level);
    case (kind)
      RESET_HCLK: hresetn = level;
      RESET_MOD: srst_mod_n = level;
      RESET_BB: srst_bb_n = level;
      RESET_POR: por_n = level;
      default: begin
        por_n = level;
        hresetn = level;
        srst_mod_n = level;
        srst_bb_n = level;
      end
    endcase
  endtask

  // assert one reset for length ns, release it, then an access and a transfer in the first cycle
  realtime reset_end = 0;
  int reset_release_line = 0;

  task automatic reset_event(input int kind, input real length, input bit first_cycle_access);
    int high;
    int w;
    int assert_line;
    int release_line;
    int low;

    assert_line = stim_index;
    low = assert_line - LATENCY_MAX - (FIFO_DEPTH + 2) * decim_at(assert_line);
    w = open_window(low, 1);
    if (covers_mod(kind)) begin
      window_forbid_low[w] = assert_line;
      window_forbid_by_start[w] = 1;
    end else begin
      window_forbid_low[w] = assert_line + 100;
    end
    drive_reset(kind, 1'b0);
    if (trace) begin
      note($sformatf("%0s asserted at line %0d for %0.1f ns", reset_name(kind), stim_index, length));
    end
    reset_end = $realtime + length;

    // no port takes a transfer while the logic behind it is in reset. hclk needs three
    // cycles to see the mod domain go down.
    if ((kind == RESET_MOD) && length > 300.0) begin
      wait_hclk(4);
      expect_error(0, REG_DROP_COUNT, 0, 3'd2, 1, "DROP_COUNT read while the mod domain is in reset");
    end
    if (covers_hclk(kind) && length > 300.0) begin
      ahb_access(1, REG_TAU_THR2, 32'h0000_0ABC, 3'd2);
    end
    if (reset_end > $realtime) begin
      #(reset_end - $realtime);
    end

    if (first_cycle_access) begin
      // released just after a rising edge, so the next edge of every clock is its first cycle
      @(posedge hclk);
      #1;
      force_ready = 4;
      drive_reset(kind, 1'b1);
      first_cycle_transfer(kind);
    end else begin
      drive_reset(kind, 1'b1);
    end
    release_line = stim_index;
    reset_release_line = release_line;
    if (kind != RESET_HCLK) begin
      need_first = 1;
    end

    high = 0;
    if (covers_hclk(kind)) begin
      wait_hclk(2);
      expect_read(REG_TAU_THR2, 32'hFFF, 32'h0, "TAU_THR2 after the hclk reset");
      expect_read(REG_PROFILE_EN, 32'hF, 32'h0, "PROFILE_EN after the hclk reset");
      replay_registers();
      release_line = replay_line;
      window_forbid_by_start[w] = 1;
      high = stim_index + decim_at(stim_index) + LATENCY_MIN + LINK_SLACK;
    end
    window_forbid_release[w] = release_line;
    wait_status(STATUS_LINK_UP, 1, 400, {"link after ", reset_name(kind)});

    // words lost to a mod reset are not counted. After an hclk reset PROFILE_EN is zero for a
    // while, so skipped blocks may count there.
    if (kind == RESET_MOD) begin
      expect_read(REG_DROP_COUNT, 32'hFFFF, 32'h0, {"DROP_COUNT after ", reset_name(kind)});
    end
    close_window(w, (high > stim_index + LINK_SLACK) ? high : stim_index + LINK_SLACK);
  endtask

  // the AHB access in the first hclk cycle after the release, and a ready baseband
  task automatic first_cycle_transfer(input int kind);
    ready_hold_low = 0;
    if (covers_hclk(kind)) begin
      ahb_access(1, REG_IRC_PHI, 32'h0000_1234, 3'd2);
      if (!ahb_error) begin
        ahb_access(0, REG_IRC_PHI, 32'h0, 3'd2);
        if (ahb_rdata[15:0] !== 16'h1234) begin
          fail($sformatf("write in the first cycle after %0s answered OKAY but IRC_PHI reads %08x",
                         reset_name(kind), ahb_rdata));
        end
      end
    end else if (kind == RESET_MOD) begin
      ahb_access(0, REG_DROP_COUNT, 32'h0, 3'd2);
      if (!ahb_error && ahb_rdata[15:0] !== 16'h0) begin
        fail($sformatf("DROP_COUNT read in the first cycle after srst_mod_n gave %08x", ahb_rdata));
      end
    end else begin
      ahb_access(0, REG_STATUS, 32'h0, 3'd2);
      if (ahb_error) begin
        fail("STATUS read in the first cycle after srst_bb_n ended with ERROR");
      end
    end
  endtask

  task automatic wait_mid_chirp();
    int count;
    count = 0;
    while (!mod_chirp && count < 20000 && stim_index < stim_len) begin
      @(negedge mod_clk);
      count++;
    end
    wait_mod_cycles($urandom_range(8, 60));
  endtask

  task automatic resets_run();
    int w;
    start_case("chirps");
    ready_mode = READY_RANDOM;
    wait_mod_cycles(300);

    // each reset alone in mid-traffic, longer than its minimum
    for (int kind = 0; kind < 4; kind++) begin
      wait_mid_chirp();
      reset_event(kind, min_reset_ns(1, 1) + 250.0 + 1.0 * $urandom_range(0, 200), 1);
      wait_mod_cycles(400);
    end

    // a bb reset in mid-chirp, then a mod stop before the link is up
    wait_mid_chirp();
    w = open_window(stim_index - LATENCY_MAX - (FIFO_DEPTH + 2) * decim_at(stim_index), 1);
    window_forbid_low[w] = stim_index + 100;
    srst_bb_n = 1'b0;
    #(min_reset_ns(0, 1));
    srst_bb_n = 1'b1;
    wait_bb_cycles(2);
    stop_event(1, 0, 1);
    need_first = 1;
    window_forbid_release[w] = stim_index;
    wait_status(STATUS_LINK_UP, 1, 400, "link after the bb reset and mod stop");
    close_window(w, stim_index + LINK_SLACK);

    // a stop requested and released while its domain is held in reset, mod then bb
    wait_mod_cycles(400);
    wait_mid_chirp();
    stop_in_reset(1);
    wait_mod_cycles(400);
    wait_mid_chirp();
    stop_in_reset(0);

    // a chirp whose first line comes in the first mod_clk cycle after srst_mod_n
    wait_mod_cycles(400);
    reset_before_start(1);

    finish_case();
  endtask

  // srst_mod_n released just after the falling edge that presents the first line of the next
  // chirp or slot, so the start is captured in the first mod_clk cycle after the reset. The
  // configuration is not applied again by then, so the chirp gives no word.
  localparam int START_RESET_LINES = 15;

  task automatic reset_before_start(input bit chirp);
    int k;
    int first;
    int last;
    k = -1;
    for (int i = (chirp ? chirp_count : slot_count) - 1; i >= 0; i--) begin
      if ((chirp ? chirp_start[i] : slot_start[i]) > stim_index + START_RESET_LINES + 20) begin
        k = i;
      end
    end
    if (k < 0) begin
      fail("no chirp or slot left for the reset before its start");
      return;
    end
    first = chirp ? chirp_start[k] : slot_start[k];
    last = chirp ? chirp_last[k] : slot_last[k];
    do begin
      @(negedge mod_clk);
      #1;
    end while (stim_index < first - START_RESET_LINES + 1);
    reset_event(RESET_MOD, START_RESET_LINES * mod_period, 0);
    if (reset_release_line != first + 1) begin
      fail($sformatf("srst_mod_n was released after line %0d, not just before the start at line %0d",
                     reset_release_line - 1, first));
    end
    if (!chirp) begin
      return;
    end
    wait_stim(last + LATENCY_MAX + 2);
    if (chirp_taken[k] != 0) begin
      fail($sformatf("chirp %0d, which started in the first cycle after srst_mod_n, gave %0d words", k, chirp_taken[k]));
    end
  endtask

  // hclk cycles allowed for an acknowledge to answer a request of a domain in reset
  localparam int RESET_ACK_LIMIT = 200;

  // the domain's alive level is low, so both edges of its acknowledge need no sight of the
  // request from that domain
  task automatic stop_in_reset(input bit mod_domain);
    int w;
    int kind;
    int count;
    string domain;

    kind = mod_domain ? RESET_MOD : RESET_BB;
    domain = mod_domain ? "mod" : "bb";
    w = open_window(stim_index - LATENCY_MAX - (FIFO_DEPTH + 2) * decim_at(stim_index), 1);
    if (mod_domain) begin
      window_forbid_low[w] = stim_index;
      window_forbid_by_start[w] = 1;
    end else begin
      window_forbid_low[w] = stim_index + 100;
    end
    drive_reset(kind, 1'b0);
    #(min_reset_ns(mod_domain, !mod_domain));

    @(negedge hclk);
    if (mod_domain) begin
      pm_mod_stop_req = 1'b1;
    end else begin
      pm_bb_stop_req = 1'b1;
    end
    count = 0;
    while (!(mod_domain ? pm_mod_stop_ack : pm_bb_stop_ack)) begin
      @(negedge hclk);
      count++;
      if (count > RESET_ACK_LIMIT) begin
        fail($sformatf("%0s stop requested during the %0s reset not acknowledged within %0d hclk cycles",
                       domain, domain, RESET_ACK_LIMIT));
        break;
      end
    end

    wait_hclk($urandom_range(4, 20));
    @(negedge hclk);
    if (mod_domain) begin
      pm_mod_stop_req = 1'b0;
    end else begin
      pm_bb_stop_req = 1'b0;
    end
    count = 0;
    while (mod_domain ? pm_mod_stop_ack : pm_bb_stop_ack) begin
      @(negedge hclk);
      count++;
      if (count > RESET_ACK_LIMIT) begin
        fail($sformatf("%0s stop released during the %0s reset still acknowledged after %0d hclk cycles",
                       domain, domain, RESET_ACK_LIMIT));
        break;
      end
    end

    wait_hclk($urandom_range(1, 8));
    drive_reset(kind, 1'b1);
    need_first = 1;
    window_forbid_release[w] = stim_index;
    wait_status(STATUS_LINK_UP, 1, 400, {"link after a stop during the ", domain, " reset"});
    close_window(w, stim_index + LINK_SLACK);
  endtask

  task automatic wait_bb_cycles(input int count);
    repeat (count) @(negedge bb_clk);
  endtask

  // resets at their minimum length, alone and together, and across transfers between clocks
  task automatic reset_together(input real length);
    int high;
    int w;
    int assert_line;
    assert_line = stim_index;
    w = open_window(assert_line - LATENCY_MAX - (FIFO_DEPTH + 2) * decim_at(assert_line), 1);
    window_forbid_low[w] = assert_line;
    window_forbid_by_start[w] = 1;
    por_n = 1'b0;
    hresetn = 1'b0;
    srst_mod_n = 1'b0;
    srst_bb_n = 1'b0;
    #(length);
    por_n = 1'b1;
    hresetn = 1'b1;
    srst_mod_n = 1'b1;
    srst_bb_n = 1'b1;
    need_first = 1;
    wait_hclk(2);
    replay_registers();
    window_forbid_release[w] = replay_line;
    high = stim_index + decim_at(stim_index) + LATENCY_MIN + LINK_SLACK;
    wait_status(STATUS_LINK_UP, 1, 400, "link after all resets together");
    close_window(w, (high > stim_index + LINK_SLACK) ? high : stim_index + LINK_SLACK);
  endtask

  // a coefficient row that no chirp of the case uses
  int spare_row = 255;

  task automatic reset_in_command(input int kind, input int offset, input logic [15:0] address);
    logic [31:0] earlier;
    logic [31:0] later;
    logic [31:0] value;

    reg_read(address, earlier);
    value = ~earlier;

    // the write and the reset race, offset hclk cycles after the address phase
    fork
      ahb_access(1, address, value, 3'd2);
      begin
        wait (hsel && htrans == 2'b10);
        wait_hclk(offset);
        reset_event(kind, kind_min_ns(kind), 0);
      end
    join
    while (ahb_lock) @(negedge hclk);
    wait_status(STATUS_MOD_AVAILABLE, 1, 400, "mod domain after a reset in a command");
    reg_read(address, later);
    if (later !== earlier && later !== value) begin
      fail($sformatf("memory word at %04x reads %08x after %0s at cycle %0d of its write, expected %08x or %08x",
                     address, later, reset_name(kind), offset, earlier, value));
    end
  endtask

  // a configuration write rewrites the value in force, so the words stay those of the case
  task automatic reset_in_apply(input int kind, input int offset);
    logic [31:0] value;
    value = 0;
    for (int i = 0; i < log_count; i++) begin
      if (log_address[i] == REG_IRC_PHI) begin
        value = log_data[i];
      end
    end
    fork
      ahb_access(1, REG_IRC_PHI, value, 3'd2);
      begin
        wait (hsel && htrans == 2'b10);
        wait_hclk(offset);
        reset_event(kind, kind_min_ns(kind), 0);
      end
    join
    while (ahb_lock) @(negedge hclk);
    wait_status(STATUS_CFG_APPLIED, 1, 400, "configuration apply after a reset in an apply");
    expect_read(REG_IRC_PHI, 32'hFFFF, value, {"IRC_PHI after ", reset_name(kind), " in an apply"});
  endtask

  // a bb stop handshake, with the reset asserted offset hclk cycles after the request
  task automatic reset_in_stop(input int kind, input int offset);
    fork
      stop_event(0, 0, 0);
      begin
        wait (pm_bb_stop_req);
        wait_hclk(offset);
        reset_event(kind, kind_min_ns(kind), 0);
      end
    join
  endtask

  // random inputs on every port, then each reset alone at its minimum length and all four
  // together, from a state that no case leads to
  task automatic random_start();
    int count;
    words_on = 0;
    ready_mode = READY_RANDOM;
    random_stim = 1;
    for (int step = 0; step < 60; step++) begin
      int choice;
      logic [15:0] address;
      choice = $urandom_range(0, 9);
      if (choice < 4) begin
        address = 16'(4 * $urandom_range(1, 10));
        ahb_access(1, address, $urandom, 3'd2);
      end else if (choice < 6) begin
        address = (choice == 4) ? COEF0_BASE + 16'(4 * $urandom_range(0, 511)) : EST0_BASE + 16'(4 * $urandom_range(0, 511));
        ahb_access($urandom_range(0, 1), address, $urandom, 3'd2);
      end else if (choice == 6) begin
        ahb_access(0, 16'(4 * $urandom_range(0, 15)), 32'h0, 3'd2);
      end else if (choice == 7) begin
        ready_hold_low = !ready_hold_low;
      end else begin
        @(negedge hclk);
        if (choice == 8) begin
          pm_mod_stop_req = !pm_mod_stop_req && !pm_mod_stop_ack;
        end else begin
          pm_bb_stop_req = !pm_bb_stop_req && !pm_bb_stop_ack;
        end
      end
      wait_mod_cycles($urandom_range(5, 60));
    end
    random_stim = 0;
    ready_hold_low = 0;
    pm_mod_stop_req = 1'b0;
    pm_bb_stop_req = 1'b0;
    count = 0;
    while ((pm_mod_stop_ack || pm_bb_stop_ack) && count < 2000) begin
      @(negedge hclk);
      count++;
    end
    wait_mod_cycles(40);

    for (int kind = 0; kind < 4; kind++) begin
      reset_event(kind, kind_min_ns(kind), 0);
      wait_mod_cycles($urandom_range(10, 100));
    end
    reset_event(RESET_ALL, kind_min_ns(RESET_ALL), 0);
    need_first = 0;
    words_on = 1;
  endtask

  task automatic reset_min_run();
    int kind;
    logic [31:0] profile_keep;

    load_case("chirps");
    power_on();
    random_start();
    begin_case();
    ready_mode = READY_RANDOM;
    wait_mod_cycles($urandom_range(50, 400));

    // each alone at its minimum, then all together, from random points of traffic
    for (int round = 0; round < 2; round++) begin
      for (kind = 0; kind < 4; kind++) begin
        wait_mod_cycles($urandom_range(20, 300));
        reset_event(kind, kind_min_ns(kind), 0);
      end
      wait_mod_cycles($urandom_range(20, 300));
      reset_together(min_reset_ns(1, 1));
    end

    // srst_mod_n in each mod_clk cycle around the FIFO write of a block
    for (int offset = LATENCY_MIN - 4; offset <= LATENCY_MAX + 4; offset++) begin
      wait_mid_chirp();
      wait_block_end(offset);
      reset_event(RESET_MOD, min_reset_ns(1, 0), 0);
    end

    // srst_bb_n in each bb_clk cycle around a FIFO read
    for (int offset = 0; offset < 6; offset++) begin
      wait_mid_chirp();
      wait (bb_valid);
      wait_bb_cycles(offset);
      reset_event(RESET_BB, min_reset_ns(0, 1), 0);
    end

    // srst_bb_n in each bb_clk cycle of a word's crossing, from its earliest FIFO write
    for (int offset = 0; offset < 8; offset++) begin
      wait_mid_chirp();
      wait_block_end(LATENCY_MIN);
      wait_bb_cycles(offset);
      reset_event(RESET_BB, kind_min_ns(RESET_BB), 0);
    end

    // mod and hclk resets in each hclk cycle of a configuration apply
    for (int offset = 0; offset < 12; offset++) begin
      reset_in_apply(RESET_MOD, offset);
      reset_in_apply(RESET_HCLK, offset);
    end

    // bb, mod and hclk resets in each hclk cycle of a bb stop handshake
    for (int offset = 0; offset < 12; offset++) begin
      reset_in_stop(RESET_BB, offset);
      reset_in_stop(RESET_MOD, offset);
      reset_in_stop(RESET_HCLK, offset);
    end

    // mod and hclk resets in each hclk cycle of a coefficient write, in a disabled profile
    profile_keep = profile_en_value;
    spare_row = 64 * (3 - int'(ctrl_value[5:4])) + 63;
    case_write(REG_PROFILE_EN, profile_en_value & ~(32'h1 << (spare_row / 64)));
    for (int offset = 0; offset < 14; offset++) begin
      reset_in_command(RESET_MOD, offset, COEF1_BASE + 16'(spare_row * 4));
    end
    for (int offset = 0; offset < 12; offset++) begin
      reset_in_command(RESET_HCLK, offset, COEF1_BASE + 16'(spare_row * 4));
    end
    for (int offset = 0; offset < 14; offset++) begin
      reset_in_command(RESET_POR, offset, COEF1_BASE + 16'(spare_row * 4));
      reset_in_command(RESET_ALL, offset, COEF1_BASE + 16'(spare_row * 4));
    end
    case_write(REG_PROFILE_EN, profile_keep);

    // mod, hclk and power-on resets in each hclk cycle of an estimate write
    for (int offset = 0; offset < 16; offset++) begin
      reset_in_command(RESET_MOD, offset, EST1_BASE + 16'h3FC);
      reset_in_command(RESET_HCLK, offset, EST1_BASE + 16'h3FC);
      reset_in_command(RESET_POR, offset, EST1_BASE + 16'h3FC);
    end

    finish_case();
  endtask

  // wait until offset mod_clk cycles after the last sample of a block
  task automatic wait_block_end(input int offset);
    int c;
    int line;
    c = chirp_at(stim_index);
    if (c < 0) begin
      return;
    end
    line = stim_index;
    while ((line - chirp_start[c] + 1) % chirp_decim[c] != 0) begin
      line++;
    end
    wait_stim(line + offset);
  endtask

  // workload figures
  int long_chirp = 0;
  realtime full_start_ns = 0;
  realtime full_end_ns = 0;

  task automatic workload_run();
    real per_word;
    int length;

    start_case("workload");
    ready_mode = READY_ALWAYS;

    for (int c = 1; c < chirp_count; c++) begin
      if (chirp_last[c] - chirp_start[c] > chirp_last[long_chirp] - chirp_start[long_chirp]) begin
        long_chirp = c;
      end
    end
    if (chirp_count == 0) begin
      fail("the workload case has no chirp");
      return;
    end

    // the full-load window leaves out the pipeline fill at each end
    wait_stim(chirp_start[long_chirp] + 64);
    full_start_ns = $realtime;
    wait_stim(chirp_last[long_chirp]);
    full_end_ns = $realtime;

    finish_case();

    length = chirp_last[long_chirp] - chirp_start[long_chirp] + 1;
    if (chirp_taken[long_chirp] == 0) begin
      fail("no word of the long chirp was taken");
    end else begin
      per_word = real'(length) / real'(chirp_taken[long_chirp]);
      $display("FIGURE mod_cycles_per_word %0.4f", per_word);
      if (per_word > 4.0) begin
        fail($sformatf("%0d mod_clk cycles for %0d words is more than 4 a word", length, chirp_taken[long_chirp]));
      end
    end
    check_drop_count();
    $display("FIGURE cycles %0d", mod_cycles);
    $display("FIGURE full_start_ns %0.1f", full_start_ns);
    $display("FIGURE full_end_ns %0.1f", full_end_ns);

    // idle, with mod_clk running and neither chirp nor slot nor bus traffic
    wait_mod_cycles(200);
    $display("FIGURE idle_start_ns %0.1f", $realtime);
    wait_mod_cycles(2000);
    $display("FIGURE idle_end_ns %0.1f", $realtime);
    if (bb_valid) begin
      fail("bb_valid high in the idle window");
    end
  endtask

  task automatic fir_run();
    start_case("fir");
    ready_mode = READY_RANDOM;
    finish_case();
    check_drop_count();
  endtask

  // profile switching, with the R7 write checks added between the case's own writes
  task automatic profiles_run();
    logic [31:0] row;
    int profile;
    int c;
    logic [31:0] keep;

    start_case("profiles");
    ready_mode = READY_RANDOM;

    // a write into an enabled profile is refused and leaves the row
    wait_stim(chirp_start[0] + 8);
    for (int p = 0; p < 4; p++) begin
      if (profile_en_value[p]) begin
        reg_read(COEF0_BASE + 16'(p * 256), row);
        expect_error(1, COEF0_BASE + 16'(p * 256), ~row, 3'd2, 0, "coefficient write into an enabled profile");
        expect_read(COEF0_BASE + 16'(p * 256), '1, row, "row after a refused write");
      end
    end

    // disable the running chirp's profile, then a write into it is refused until the chirp ends
    c = -1;
    for (int k = 0; k + 1 < chirp_count; k++) begin
      if (c < 0 && chirp_last[k] - chirp_start[k] > 300 && chirp_start[k + 1] - chirp_last[k] > 250 &&
          chirp_start[k] > stim_index + 50) begin
        c = k;
      end
    end
    if (c < 0 || ctrl_value[2]) begin
      fail("the profiles case has no long chirp with a fixed profile for the running-chirp write check");
    end else begin
      wait_stim(chirp_start[c] + 20);
      profile = int'(ctrl_value[5:4]);
      keep = profile_en_value;
      if (!keep[profile]) begin
        fail($sformatf("chirp %0d runs on profile %0d, which is not enabled", c, profile));
      end
      reg_write(REG_PROFILE_EN, keep & ~(32'h1 << profile));
      reg_read(COEF0_BASE + 16'(profile * 256 + 4), row);
      if (stim_index + 40 < chirp_last[c]) begin
        expect_error(1, COEF0_BASE + 16'(profile * 256 + 4), ~row, 3'd2, 0,
                     "coefficient write into the disabled profile of the running chirp");
      end else begin
        fail("the running-chirp write check came too late in its chirp");
      end
      expect_read(COEF0_BASE + 16'(profile * 256 + 4), '1, row, "row of the running chirp's profile");

      // once the chirp has drained, the same write is taken
      wait_stim(chirp_last[c] + LATENCY_MAX);
      reg_write(COEF0_BASE + 16'(profile * 256 + 4), row);
      reg_write(REG_PROFILE_EN, keep);
      if (stim_index + 60 > chirp_start[c + 1]) begin
        fail("PROFILE_EN was restored too close to the next chirp");
      end
    end

    finish_case();
    check_drop_count();
  endtask

  // register file, errors and interrupts
  task automatic register_checks();
    logic [31:0] data;
    logic [15:0] rw_address [0:10];
    logic [31:0] rw_mask [0:10];
    logic [31:0] rw_reset [0:10];
    logic [31:0] value;

    rw_address = '{REG_CTRL, REG_FIR_CFG, REG_PROFILE_EN, REG_IRC_GAMMA, REG_IRC_PHI, REG_CAL_CFG,
                   REG_CAL_INDEX, REG_TAU_THR0, REG_TAU_THR1, REG_TAU_THR2, REG_IRQ_EN};
    rw_mask = '{32'h37, 32'h1F7F7F, 32'hF, 32'hFFFF, 32'hFFFF, 32'hFFFF, 32'h7F, 32'hFFF, 32'hFFF, 32'hFFF, 32'h7};
    rw_reset = '{32'h0, 32'h404, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0};

    // reset values
    check_id();
    for (int i = 0; i < 11; i++) begin
      expect_read(rw_address[i], '1, rw_reset[i], "reset value");
    end
    expect_read(REG_DROP_COUNT, '1, 32'h0, "reset value");
    expect_read(REG_IRQ_STATUS, '1, 32'h0, "reset value");
    expect_read(REG_STATUS, 32'h1F, 32'h1F, "STATUS with both domains alive and the links up");
    if (irq !== 1'b0) begin
      fail("irq high after reset");
    end

    // read and write fields, reserved bits zero
    for (int i = 0; i < 11; i++) begin
      if (rw_address[i] == REG_FIR_CFG) begin
        value = 32'hFFE0_8020 | 32'h0015_0000 | 32'h0000_0A00;
      end else begin
        value = $urandom | 32'h1;
      end
      reg_write(rw_address[i], value);
      expect_read(rw_address[i], '1, value & rw_mask[i], "read back");
      reg_write(rw_address[i], rw_reset[i]);
      expect_read(rw_address[i], '1, rw_reset[i], "read back of the reset value");
    end

    // read-only registers refuse writes
    expect_error(1, REG_ID, 32'h0, 3'd2, 1, "write to ID");
    expect_error(1, REG_STATUS, 32'h0, 3'd2, 1, "write to STATUS");
    expect_error(1, REG_DROP_COUNT, 32'h0, 3'd2, 1, "write to DROP_COUNT");
    check_id();

    // addresses, sizes and alignment
    expect_error(0, 16'h002C, 0, 3'd2, 1, "hole in the register map");
    expect_error(0, 16'h0040, 0, 3'd2, 1, "past the registers");
    expect_error(1, 16'h0800, 0, 3'd2, 1, "unmapped address");
    expect_error(0, 16'h1800, 0, 3'd2, 1, "past the coefficient rows");
    expect_error(0, 16'h2800, 0, 3'd2, 1, "past the estimate words");
    expect_error(0, 16'hFFFC, 0, 3'd2, 1, "top of the address space");
    expect_error(0, REG_CTRL, 0, 3'd0, 1, "byte read");
    expect_error(1, REG_CTRL, 32'h1, 3'd1, 1, "halfword write");
    expect_error(0, REG_CTRL | 16'h2, 0, 3'd2, 1, "unaligned read");
    expect_read(REG_CTRL, '1, 32'h0, "CTRL after refused writes");

    // FIR_CFG outside its range
    expect_error(1, REG_FIR_CFG, 32'h0000_0303, 3'd2, 0, "DECIM 3");
    expect_error(1, REG_FIR_CFG, 32'h0000_0141, 3'd2, 0, "DECIM 65");
    expect_error(1, REG_FIR_CFG, 32'h0000_0008, 3'd2, 0, "TAPS 0");
    expect_error(1, REG_FIR_CFG, 32'h0000_0908, 3'd2, 0, "TAPS above DECIM");
    expect_read(REG_FIR_CFG, '1, 32'h404, "FIR_CFG after refused writes");

    // AHB_ERROR interrupt
    reg_read(REG_IRQ_STATUS, data);
    if (!data[2]) begin
      fail($sformatf("IRQ_STATUS %08x lacks AHB_ERROR after ERROR responses", data));
    end
    if (irq !== 1'b0) begin
      fail("irq high with IRQ_EN zero");
    end
    reg_write(REG_IRQ_EN, 32'h4);
    wait_hclk(2);
    if (irq !== 1'b1) begin
      fail("irq low with AHB_ERROR pending and enabled");
    end
    reg_write(REG_IRQ_STATUS, 32'h4);
    wait_hclk(2);
    if (irq !== 1'b0) begin
      fail("irq still high after AHB_ERROR was cleared");
    end
    expect_read(REG_IRQ_STATUS, 32'h4, 32'h0, "IRQ_STATUS after clearing");
    reg_write(REG_IRQ_EN, 32'h0);
  endtask

  // memory accesses with the datapath idle, each started once both gates have closed, so that
  // only the busy levels of the command logic can clock the macros
  task automatic wait_gates_closed();
    int count;
    count = 0;
    while (!gates_idle() && count < 4000) begin
      @(negedge mod_clk);
      count++;
    end
    if (!gates_idle()) begin
      fail("the FIR and calibration gates did not close for the idle accesses");
    end
  endtask

  task automatic idle_accesses();
    logic [15:0] address [0:3];
    logic [31:0] value [0:3];
    int counts [0:3];

    // profile 3 is disabled after reset and the workload case uses no estimate
    address = '{COEF0_BASE + 16'h3F4, COEF1_BASE + 16'h3F8, EST0_BASE + 16'h320, EST1_BASE + 16'h324};
    counts = '{idle_coef_writes, idle_coef_reads, idle_est_writes, idle_est_reads};
    for (int i = 0; i < 4; i++) begin
      value[i] = $urandom;
      wait_gates_closed();
      reg_write(address[i], value[i]);
    end
    for (int i = 0; i < 4; i++) begin
      wait_gates_closed();
      expect_read(address[i], '1, value[i], "memory word written and read with the datapath idle");
    end
    if (idle_coef_writes - counts[0] != 2 || idle_coef_reads - counts[1] != 2 ||
        idle_est_writes - counts[2] != 2 || idle_est_reads - counts[3] != 2) begin
      fail("an idle access started while a gate was still open");
    end
  endtask

  task automatic ahb_run();
    logic [31:0] earlier;
    logic [31:0] later;
    int missing_before;
    int w;
    int hold_line;
    int c;

    load_case("workload");
    power_on();
    register_checks();
    idle_accesses();

    run_regs(1);
    wait_status(STATUS_CFG_APPLIED, 1, 200, "configuration apply before the stim");
    wait_status(STATUS_LINK_UP, 1, 200, "link after power-on");
    stim_on = 1;
    fork
      run_regs(0);
    join_none
    ready_mode = READY_RANDOM;

    // FIFO overflow with bb_ready held low in mid-chirp
    c = (chirp_count > 1) ? 1 : 0;
    wait_stim(chirp_start[c] + 40);
    reg_write(REG_IRQ_EN, 32'h2);
    reg_read(REG_DROP_COUNT, earlier);
    ready_hold_low = 1;
    hold_line = stim_index;
    w = open_window(hold_line, 0);
    wait_mod_cycles(24 * decim_at(hold_line));
    if (irq !== 1'b1) begin
      fail("irq low while words are dropped with WORD_DROPPED enabled");
    end
    ready_hold_low = 0;
    close_window(w, stim_index + LATENCY_MAX);
    missing_before = words_missing;
    wait_mod_cycles(LATENCY_MAX + (FIFO_DEPTH + 4) * decim_at(hold_line));
    reg_read(REG_DROP_COUNT, later);
    if (words_missing == missing_before) begin
      fail("no word was dropped while bb_ready was held low");
    end
    if (later[15:0] - earlier[15:0] != 16'(words_missing - missing_before)) begin
      fail($sformatf("DROP_COUNT rose by %0d while %0d words were lost", later[15:0] - earlier[15:0],
                     words_missing - missing_before));
    end
    reg_write(REG_IRQ_STATUS, 32'h2);
    reg_write(REG_IRQ_EN, 32'h0);

    // mod-domain accesses end at once while stopping, stopped and in reset
    wait_mod_cycles(100);
    @(negedge hclk);
    pm_mod_stop_req = 1'b1;
    w = open_window(stim_index - LATENCY_MAX - 2, 1);
    window_forbid_low[w] = stim_index + STOP_SEEN_MAX - LATENCY_MIN;
    wait_hclk(2);
    expect_error(0, REG_DROP_COUNT, 0, 3'd2, 1, "DROP_COUNT read while the mod domain is stopping");
    wait (pm_mod_stop_ack);
    need_first = 1;
    mod_run = 0;
    expect_error(0, REG_DROP_COUNT, 0, 3'd2, 1, "DROP_COUNT read while mod_clk is stopped");
    expect_error(0, COEF0_BASE, 0, 3'd2, 1, "coefficient read while mod_clk is stopped");
    expect_error(1, EST1_BASE, 0, 3'd2, 1, "estimate write while mod_clk is stopped");
    expect_read(REG_CTRL, '1, ctrl_value, "CTRL read while mod_clk is stopped");
    mod_run = 1;
    wait_hclk(3);
    pm_mod_stop_req = 1'b0;
    wait (!pm_mod_stop_ack);
    window_forbid_release[w] = stim_index;
    wait_status(STATUS_LINK_UP, 0, 40, "link after a stop release");
    wait_status(STATUS_LINK_UP, 1, 400, "link after a stop release");
    close_window(w, stim_index + LINK_SLACK);

    wait_mod_cycles(100);
    reset_event(RESET_MOD, min_reset_ns(1, 0) + 300.0, 0);

    finish_case();
  endtask

  // edges that take an address phase and the first high level of the mod stop request
  realtime address_phase_time = 0;
  realtime mod_req_rise_time = 0;
  realtime mod_ack_rise_time = 0;
  bit mod_req_level = 0;

  always @(posedge hclk) begin
    if (hsel && htrans[1] && hready) begin
      address_phase_time = $realtime;
    end
    if (pm_mod_stop_req && !mod_req_level) begin
      mod_req_rise_time = $realtime;
    end
    mod_req_level = pm_mod_stop_req;
  end

  always @(posedge pm_mod_stop_ack) begin
    mod_ack_rise_time = $realtime;
  end

  // srst_mod_n at its minimum length, falling in hclk cycle offset after the address phase of
  // an access to a coefficient row that holds word
  task automatic reset_access_point(input bit write, input logic [15:0] address, input logic [31:0] word,
                                    input int offset, inout string outcomes);
    logic [31:0] later;
    string what;
    what = write ? "write into an enabled profile" : "coefficient read";
    fork
      ahb_access(write, address, ~word, 3'd2);
      begin
        wait (hsel && htrans == 2'b10);
        wait_hclk(offset + 1);
        srst_mod_n = 1'b0;
        #(min_reset_ns(1, 0));
        srst_mod_n = 1'b1;
      end
    join
    if (ahb_error) begin
      outcomes = {outcomes, "E"};
    end else begin
      outcomes = {outcomes, "O"};
      if (write) begin
        fail($sformatf("%0s at %04x answered OKAY with srst_mod_n from cycle %0d after its address phase",
                       what, address, offset));
      end else if (ahb_rdata !== word) begin
        fail($sformatf("%0s at %04x answered OKAY with %08x, the row holds %08x, srst_mod_n from cycle %0d after its address phase",
                       what, address, ahb_rdata, word, offset));
      end
    end
    wait_status(STATUS_LINK_UP, 1, 400, "link after a mod reset against an access");
    reg_read(address, later);
    if (later !== word) begin
      fail($sformatf("row at %04x reads %08x after a %0s with srst_mod_n from cycle %0d, expected %08x",
                     address, later, what, offset, word));
    end
  endtask

  task automatic mod_reset_access_run();
    logic [15:0] address;
    logic [31:0] word;
    int answer;
    string outcomes;

    power_on();
    wait_status(STATUS_LINK_UP, 1, 200, "link after power-on");

    // a row of profile 3, written while the profile is disabled and then enabled
    address = COEF1_BASE + 16'h320;
    word = $urandom | 32'h0100_0001;
    reg_write(address, word);
    reg_write(REG_PROFILE_EN, 32'h8);
    wait_status(STATUS_CFG_APPLIED, 1, 200, "apply of PROFILE_EN");
    expect_read(address, '1, word, "row before the mod resets");
    answer = ahb_waits - 1;
    note($sformatf("coefficient read answers OKAY after %0d wait states", answer));

    outcomes = "";
    for (int offset = 0; offset <= answer + 4; offset++) begin
      wait_hclk($urandom_range(2, 9));
      reset_access_point(0, address, word, offset, outcomes);
    end
    note($sformatf("srst_mod_n from cycle 0 to %0d after a coefficient read: %0s", answer + 4, outcomes));

    expect_error(1, address, ~word, 3'd2, 0, "coefficient write into an enabled profile");
    answer = ahb_waits - 2;
    note($sformatf("coefficient write into an enabled profile answers ERROR after %0d wait states", answer));
    outcomes = "";
    for (int offset = 0; offset <= answer + 4; offset++) begin
      wait_hclk($urandom_range(2, 9));
      reset_access_point(1, address, word, offset, outcomes);
    end
    note($sformatf("srst_mod_n from cycle 0 to %0d after a coefficient write into an enabled profile: %0s",
                   answer + 4, outcomes));
  endtask

  // a mod-domain access whose address phase is taken at hclk edge A, against a mod stop request
  // first taken at edge A + distance
  localparam int STOP_LEAD = 6;
  localparam int ACCESS_DROP_COUNT = 0;
  localparam int ACCESS_COEF_READ = 1;
  localparam int ACCESS_EST_WRITE = 2;
  localparam int ACCESS_COEF_WRITE = 3;
  localparam int ACCESS_AFTER_APPLY = 4;

  logic [31:0] stop_coef_word;
  logic [31:0] stop_row_word;
  logic [31:0] stop_est_word;

  task automatic stop_access_point(input int kind, input int distance, inout string outcomes);
    logic [15:0] address;
    logic [31:0] value;
    logic [31:0] expected;
    logic [31:0] later;
    bit write;
    int measured;
    int count;
    string what;

    case (kind)
      ACCESS_DROP_COUNT: begin
        what = "DROP_COUNT read";
        address = REG_DROP_COUNT;
        write = 0;
        expected = 32'h0;
      end
      ACCESS_COEF_READ: begin
        what = "coefficient read";
        address = COEF0_BASE + 16'h3E0;
        write = 0;
        expected = stop_coef_word;
      end
      ACCESS_EST_WRITE: begin
        what = "estimate write";
        address = EST1_BASE + 16'h2F0;
        write = 1;
        expected = stop_est_word;
      end
      default: begin
        what = (kind == ACCESS_COEF_WRITE) ? "coefficient write" : "coefficient write behind an apply";
        address = COEF1_BASE + 16'h3E4;
        write = 1;
        expected = stop_row_word;
      end
    endcase
    value = $urandom;

    // the access's address phase is driven at the falling edge STOP_LEAD cycles on, and the
    // request at the falling edge before A + distance
    @(negedge hclk);
    mod_ack_rise_time = 0;
    fork
      begin
        wait_hclk(STOP_LEAD + distance);
        pm_mod_stop_req = 1'b1;
      end
      begin
        if (kind == ACCESS_AFTER_APPLY) begin
          // a configuration write, whose apply the access then waits behind
          wait_hclk(STOP_LEAD - 5);
          #1;
          reg_write(REG_IRC_PHI, value & 32'hFFFF);
        end else begin
          wait_hclk(STOP_LEAD - 1);
          #1;
        end
        ahb_access(write, address, value, 3'd2);
      end
    join
    measured = int'((mod_req_rise_time - address_phase_time) / HCLK_PERIOD);
    if (measured != distance) begin
      fail($sformatf("%0s: stop request first taken at A %0s %0d, meant A %0s %0d", what, measured < 0 ? "-" : "+",
                     measured < 0 ? -measured : measured, distance < 0 ? "-" : "+", distance < 0 ? -distance : distance));
    end

    if (ahb_error) begin
      outcomes = {outcomes, $sformatf(" E%0d", ahb_waits - 2)};
    end else begin
      outcomes = {outcomes, $sformatf(" O%0d", ahb_waits - 1)};
    end
    if (distance < 0) begin
      if (!ahb_error || !ahb_error_at_once) begin
        fail($sformatf("%0s at %04x with the stop request taken %0d edges before its address phase gave %0s after %0d wait states, not ERROR at once",
                       what, address, -distance, ahb_error ? "ERROR" : "OKAY", ahb_error ? ahb_waits - 2 : ahb_waits - 1));
      end
    end else if (ahb_error) begin
      fail($sformatf("%0s at %04x with the stop request taken %0d edges after its address phase gave ERROR after %0d wait states",
                     what, address, distance, ahb_waits - 2));
    end else if (!write && ahb_rdata !== expected) begin
      fail($sformatf("%0s at %04x with the stop request taken %0d edges after its address phase gave %08x, expected %08x",
                     what, address, distance, ahb_rdata, expected));
    end

    // the acknowledge comes only after the accepted access, then mod_clk stops for a while
    count = 0;
    while (!pm_mod_stop_ack) begin
      @(negedge hclk);
      count++;
      if (count > 400) begin
        fail($sformatf("%0s: mod stop not acknowledged within 400 hclk cycles", what));
        break;
      end
    end
    if (!ahb_error && mod_ack_rise_time <= ahb_end) begin
      fail($sformatf("%0s: pm_mod_stop_ack rose at %0.1f ns, before the access completed (%0.1f ns)", what,
                     mod_ack_rise_time, ahb_end));
    end
    #(1.0 * $urandom_range(0, 15));
    mod_run = 0;
    #(20.0 + 1.0 * $urandom_range(0, 200));
    mod_run = 1;
    wait_hclk($urandom_range(1, 4));
    @(negedge hclk);
    pm_mod_stop_req = 1'b0;
    count = 0;
    while (pm_mod_stop_ack) begin
      @(negedge hclk);
      count++;
      if (count > 400) begin
        fail($sformatf("%0s: mod stop acknowledge still high 400 hclk cycles after the release", what));
        break;
      end
    end
    check_link_up(1);

    // a write is performed exactly when it ended with OKAY
    if (write) begin
      if (!ahb_error) begin
        expected = value;
      end
      reg_read(address, later);
      if (later !== expected) begin
        fail($sformatf("%0s at %04x, stop request taken at A %0s %0d: the word reads %08x after %0s, expected %08x",
                       what, address, distance < 0 ? "-" : "+", distance < 0 ? -distance : distance, later,
                       ahb_error ? "ERROR" : "OKAY", expected));
      end
      if (kind == ACCESS_EST_WRITE) begin
        stop_est_word = expected;
      end else begin
        stop_row_word = expected;
      end
    end
  endtask

  task automatic stop_access_run();
    string outcomes;
    string names [0:4];
    int last;

    names = '{"a DROP_COUNT read", "a coefficient read", "an estimate write", "a coefficient write",
              "a coefficient write behind an apply"};
    power_on();
    wait_status(STATUS_LINK_UP, 1, 200, "link after power-on");

    // words of profile 3, which stays disabled, and of u_est1
    stop_coef_word = $urandom | 32'h0100_0001;
    stop_row_word = $urandom;
    stop_est_word = $urandom;
    reg_write(COEF0_BASE + 16'h3E0, stop_coef_word);
    reg_write(COEF1_BASE + 16'h3E4, stop_row_word);
    reg_write(EST1_BASE + 16'h2F0, stop_est_word);

    for (int kind = ACCESS_DROP_COUNT; kind <= ACCESS_AFTER_APPLY; kind++) begin
      last = (kind == ACCESS_AFTER_APPLY) ? 12 : 4;
      outcomes = "";
      for (int distance = -3; distance <= last; distance++) begin
        wait_hclk($urandom_range(2, 9));
        stop_access_point(kind, distance, outcomes);
      end
      note($sformatf("stop request first taken at A - 3 to A + %0d against %0s (response and wait states):%0s",
                     last, names[kind], outcomes));
    end
  endtask

  // estimate store read back
  task automatic check_estimates(input string reason, input bit [127:0] skip);
    logic [31:0] data;
    logic [15:0] address;
    for (int i = 0; i < est_len; i++) begin
      if (skip[est_mem[i][39:33]]) begin
        continue;
      end
      address = (est_mem[i][63:48] == 0 ? EST0_BASE : EST1_BASE) + 16'(est_mem[i][47:32] * 4);
      reg_read(address, data);
      if (data !== est_mem[i][31:0]) begin
        fail($sformatf("%0s: u_est%0d word %0d reads %08x, expected %08x", reason, est_mem[i][63:48],
                       est_mem[i][47:32], data, est_mem[i][31:0]));
      end
    end
  endtask

  task automatic read_entry(input int entry, output logic [31:0] words [0:3]);
    reg_read(EST0_BASE + 16'(entry * 8), words[0]);
    reg_read(EST0_BASE + 16'(entry * 8 + 4), words[1]);
    reg_read(EST1_BASE + 16'(entry * 8), words[2]);
    reg_read(EST1_BASE + 16'(entry * 8 + 4), words[3]);
  endtask

  // the DAC bits of every calibrating slot follow the two LFSRs
  int prbs_slots = 0;

  always @(negedge mod_clk) begin
    if (checks_on && !mod_dac_test_en && mod_dac_test !== 2'b00) begin
      fail($sformatf("mod_dac_test %b with mod_dac_test_en low", mod_dac_test));
    end
  end

  always @(negedge mod_clk) begin
    if (trace && (mod_dac_test_en || mod_cal)) begin
      if (prbs_trace_count < 12) begin
        note($sformatf("line %0d mod_cal %0d mod_dac_test_en %0d mod_dac_test %b", stim_index, mod_cal,
                       mod_dac_test_en, mod_dac_test));
      end
      prbs_trace_count++;
    end else begin
      prbs_trace_count = 0;
    end
  end

  int prbs_trace_count = 0;

  bit prbs_watching = 0;

  task automatic prbs_watch();
    logic [14:0] lfsr_i;
    logic [16:0] lfsr_q;
    bit bit_i;
    bit bit_q;
    int m;
    // one watcher for the whole run, however many tests fork it
    if (prbs_watching) begin
      return;
    end
    prbs_watching = 1;
    forever begin
      @(posedge mod_dac_test_en);
      @(negedge mod_clk);
      lfsr_i = 15'h1D2B;
      lfsr_q = 17'h1A5E3;
      m = 0;
      while (mod_dac_test_en) begin
        bit_i = lfsr_i[14] ^ lfsr_i[13];
        lfsr_i = {lfsr_i[13:0], bit_i};
        bit_q = lfsr_q[16] ^ lfsr_q[13];
        lfsr_q = {lfsr_q[15:0], bit_q};
        if (mod_dac_test !== {bit_q, bit_i}) begin
          fail($sformatf("DAC bit %0d of a slot is %b, the LFSRs give %b", m, mod_dac_test, {bit_q, bit_i}));
          break;
        end
        m++;
        @(negedge mod_clk);
      end
      prbs_slots++;
    end
  endtask

  task automatic calib_run();
    start_case("calib");
    ready_mode = READY_RANDOM;
    fork
      prbs_watch();
    join_none
    finish_case();
    check_drop_count();
    if (prbs_slots == 0) begin
      fail("no calibrating slot drove the DAC bits");
    end
    check_estimates("estimate store after calibration", '0);
  endtask

  // the case's own writes into the estimate store, as they stand before any slot
  task automatic initial_entry(input int entry, output logic [31:0] words [0:3], output bit found);
    logic [15:0] address;
    found = 1;
    for (int i = 0; i < 4; i++) begin
      bit seen;
      seen = 0;
      address = (i < 2 ? EST0_BASE : EST1_BASE) + 16'(entry * 8 + (i % 2) * 4);
      for (int k = 0; k < regs_len; k += 2) begin
        if (regs_mem[k] == {16'h0, address}) begin
          words[i] = regs_mem[k + 1];
          seen = 1;
        end
      end
      found &= seen;
    end
  endtask

  task automatic cal_events_run();
    logic [31:0] earlier [0:3];
    logic [31:0] later [0:3];
    logic [31:0] written [0:3];
    logic [31:0] other_earlier [0:3];
    logic [31:0] other_later [0:3];
    bit found;
    bit [127:0] disturbed;
    int entry;
    int other;

    start_case("cal_events");
    ready_mode = READY_RANDOM;
    fork
      prbs_watch();
    join_none
    if (slot_count < 4) begin
      fail($sformatf("the cal_events case has %0d slots, 4 are needed", slot_count));
    end
    disturbed = '0;

    // a stop in slot 0 and a mod reset in slot 1 cancel the store, a CAL_INDEX write in slot 2 does
    // not, and slot 3 starts in the first cycle after a mod reset
    for (int s = 0; s < 4 && s < slot_count; s++) begin
      int slots_before;
      wait_stim(slot_start[s] - 250);
      entry = int'(cal_index_value[6:0]);
      other = (entry + 64) % 128;
      read_entry(entry, earlier);
      if (s == 2) begin
        read_entry(other, other_earlier);
      end
      if (stim_index >= slot_start[s]) begin
        fail($sformatf("entry %0d was read too late before slot %0d", entry, s));
      end
      slots_before = prbs_slots;
      if (s == 3) begin
        reset_before_start(0);
        disturbed[entry] = 1;
      end else begin
        wait_stim(slot_start[s] + (slot_last[s] - slot_start[s]) / 2);
      end
      if (s == 3) begin
      end else if (s == 0) begin
        stop_event(1, 0, 0);
        disturbed[entry] = 1;
      end else if (s == 1) begin
        reset_event(RESET_MOD, min_reset_ns(1, 0), 0);
        disturbed[entry] = 1;
      end else begin
        if (stim_index + 200 > slot_last[s]) begin
          fail("the CAL_INDEX write came too late in its slot");
        end
        reg_write(REG_CAL_INDEX, other);
      end
      wait_stim(slot_last[s] + 80);
      read_entry(entry, later);

      if (s == 3 && prbs_slots != slots_before) begin
        fail("a slot that started in the first cycle after srst_mod_n drove the DAC bits");
      end
      if (s != 2) begin
        initial_entry(entry, written, found);
        if (!found) begin
          fail($sformatf("the case does not write entry %0d before the run", entry));
        end
        for (int i = 0; i < 4; i++) begin
          if (later[i] !== earlier[i] || (found && later[i] !== written[i])) begin
            fail($sformatf("entry %0d word %0d reads %08x after a %0s in its slot, %08x before it, %08x written",
                           entry, i, later[i], s == 0 ? "stop" : "mod reset", earlier[i], written[i]));
          end
        end
      end else begin
        read_entry(other, other_later);
        for (int i = 0; i < 4; i++) begin
          if (other_later[i] !== other_earlier[i]) begin
            fail($sformatf("entry %0d word %0d changed from %08x to %08x after CAL_INDEX named it in a slot",
                           other, i, other_earlier[i], other_later[i]));
          end
        end
      end
    end

    finish_case();
    if (prbs_slots == 0) begin
      fail("no calibrating slot drove the DAC bits");
    end
    check_estimates("estimate store after the slots", disturbed);
    if (idle_index_writes == 0 || idle_est_reads == 0) begin
      fail("no CAL_INDEX write or estimate read was made with the datapath idle and both gates closed");
    end

    store_sweep();
  endtask

  // a second case in the same run starts from a fresh scoreboard and a power-on reset
  task automatic clear_case();
    stim_on = 0;
    stim_index = 0;
    window_count = 0;
    events_open = 0;
    need_first = 0;
    first_allowed = 0;
    next_word = 0;
    words_taken = 0;
    words_missing = 0;
    regs_position = 0;
    regs_done = 0;
    log_count = 0;
    profile_en_value = 0;
    ctrl_value = 0;
    cal_index_value = 0;
  endtask

  // srst_mod_n at its minimum length in each cycle around the store of a slot. The reset
  // follows the first slot of a pair, and the second slot must start from the words that the
  // entry then holds.
  localparam int STORE_MAX = 64;
  logic [31:0] store_mem [0:17*STORE_MAX];

  task automatic store_sweep();
    int pairs;
    int first;
    int second;
    int offset;
    int entry;
    int outcome;
    logic [31:0] words [0:3];
    logic [31:0] expected [0:3][0:3];
    string outcomes;

    clear_case();
    for (int i = 0; i <= 17 * STORE_MAX; i++) begin
      store_mem[i] = 32'hFFFFFFFF;
    end
    if (!file_exists("tests/cases/store_resets/store.hex")) begin
      abort("tests/cases/store_resets/store.hex missing");
    end
    $readmemh("tests/cases/store_resets/store.hex", store_mem);
    pairs = 0;
    while (pairs < STORE_MAX && store_mem[17 * pairs] != 32'hFFFFFFFF) begin
      pairs++;
    end
    start_case("store_resets");
    if (pairs < 2 || slot_count != 2 * pairs) begin
      fail($sformatf("store_resets has %0d slots for %0d pairs", slot_count, pairs));
      return;
    end

    outcomes = "";
    for (int p = 0; p < pairs; p++) begin
      entry = int'(store_mem[17 * p]);
      for (int g = 0; g < 4; g++) begin
        for (int i = 0; i < 4; i++) begin
          expected[g][i] = store_mem[17 * p + 1 + 4 * g + i];
        end
      end
      first = 2 * p;
      second = 2 * p + 1;
      offset = STORE_OFFSET_FIRST + p;

      // asserted in the cycle that ends at edge slot_last + offset
      do begin
        @(negedge mod_clk);
        #1;
      end while (stim_index < slot_last[first] + offset + 1);
      reset_event(RESET_MOD, min_reset_ns(1, 0), 0);

      // the entry holds the words from before the slot or the whole store, never a mix
      read_entry(entry, words);
      if (stim_index >= slot_start[second]) begin
        fail($sformatf("entry %0d was read after the next slot began", entry));
      end
      outcome = -1;
      for (int g = 0; g < 2; g++) begin
        if (words[0] === expected[g][0] && words[1] === expected[g][1] &&
            words[2] === expected[g][2] && words[3] === expected[g][3]) begin
          outcome = g;
        end
      end
      if (outcome < 0) begin
        fail($sformatf("entry %0d reads %08x %08x %08x %08x after srst_mod_n %0d cycles after its slot, neither the words before it (%08x %08x %08x %08x) nor its store (%08x %08x %08x %08x)",
                       entry, words[0], words[1], words[2], words[3], offset,
                       expected[0][0], expected[0][1], expected[0][2], expected[0][3],
                       expected[1][0], expected[1][1], expected[1][2], expected[1][3]));
        outcome = 0;
      end
      if (p == 0 && outcome != 0) begin
        fail($sformatf("srst_mod_n %0d cycles after a slot, before its store, let the store through", offset));
      end
      if (p == pairs - 1 && outcome != 1) begin
        fail($sformatf("srst_mod_n %0d cycles after a slot, after its store, left the entry unwritten", offset));
      end
      outcomes = {outcomes, outcome == 0 ? " before" : " stored"};

      // the next slot starts from the words reloaded from the entry
      wait_stim(slot_last[second] + 80);
      read_entry(entry, words);
      for (int i = 0; i < 4; i++) begin
        if (words[i] !== expected[2 + outcome][i]) begin
          fail($sformatf("entry %0d word %0d reads %08x after the slot that followed the reset, expected %08x from the %0s words",
                         entry, i, words[i], expected[2 + outcome][i], outcome == 0 ? "earlier" : "stored"));
        end
      end
    end
    note($sformatf("store sweep, srst_mod_n %0d to %0d cycles after a slot:%0s", STORE_OFFSET_FIRST,
                   STORE_OFFSET_FIRST + pairs - 1, outcomes));
    finish_case();
  endtask

  // tests that build their own stim from the slot data of a case, with no chirp and no word
  localparam int SOURCE_MAX = 4096;
  localparam int OWN_LEAD = 1000;
  localparam int OWN_MIDDLE = 600;
  logic [31:0] source_data [0:SOURCE_MAX-1];
  int source_len = 0;

  task automatic own_stim(input string name);
    clear_case();
    prbs_slots = 0;
    load_case(name);
    if (slot_count == 0) begin
      abort({"case ", name, " has no slot"});
    end
    source_len = 0;
    for (int n = slot_start[0]; n <= slot_last[0] && source_len < SOURCE_MAX; n++) begin
      source_data[source_len] = stim_mem[n][31:0];
      source_len++;
    end
    stim_len = 0;
    regs_len = 0;
    est_len = 0;
    word_count = 0;
    chirp_count = 0;
    slot_count = 0;
    skipped_blocks = 0;
  endtask

  task automatic add_idle(input int count);
    if (stim_len + count > STIM_MAX) begin
      abort("own stim longer than the stim memory");
    end
    for (int i = 0; i < count; i++) begin
      stim_mem[stim_len] = {4'b0000, 32'($urandom)};
      stim_len++;
    end
  endtask

  // source lines first to first + count - 1 as the samples of one slot
  task automatic add_slot(input int first, input int count);
    if (stim_len + count > STIM_MAX || slot_count >= CHIRP_MAX) begin
      abort("own stim longer than the stim memory");
    end
    slot_start[slot_count] = stim_len;
    for (int i = 0; i < count; i++) begin
      stim_mem[stim_len] = {4'b0001, source_data[(first + i) % source_len]};
      stim_len++;
    end
    slot_last[slot_count] = stim_len - 1;
    slot_count++;
  endtask

  function automatic logic [31:0] cal_cfg_value(input int loop_delay);
    return {16'h0, 4'd9, 4'd8, 4'd8, 4'(loop_delay)};
  endfunction

  function automatic string entry_word(input int i);
    case (i)
      0: return "G";
      1: return "GC";
      2: return "P and tau";
      default: return "s";
    endcase
  endfunction

  // estimates of a loop close to calibration, in the order of read_entry
  task automatic plausible_entry(output logic [3:0][31:0] words);
    words[0] = {16'(int'($urandom_range(0, 6000)) - 3000), 16'(int'($urandom_range(0, 6000)) - 3000)};
    words[1] = {16'(int'($urandom_range(0, 400)) - 200), 16'(int'($urandom_range(0, 400)) - 200)};
    words[2] = {10'(int'($urandom_range(0, 120)) - 60), 10'($urandom_range(300, 500)), 12'($urandom_range(200, 3000))};
    words[3] = {16'(int'($urandom_range(0, 4000)) - 2000), 16'(int'($urandom_range(0, 4000)) - 2000)};
  endtask

  task automatic write_words(input int entry, input logic [3:0][31:0] words);
    reg_write(EST0_BASE + 16'(entry * 8), words[0]);
    reg_write(EST0_BASE + 16'(entry * 8 + 4), words[1]);
    reg_write(EST1_BASE + 16'(entry * 8), words[2]);
    reg_write(EST1_BASE + 16'(entry * 8 + 4), words[3]);
  endtask

  task automatic read_words(input int entry, output logic [3:0][31:0] words);
    logic [31:0] read [0:3];
    read_entry(entry, read);
    for (int i = 0; i < 4; i++) begin
      words[i] = read[i];
    end
  endtask

  function automatic string words_text(input logic [3:0][31:0] words);
    return $sformatf("%08x %08x %08x %08x", words[0], words[1], words[2], words[3]);
  endfunction

  task automatic calibration_start(input int entry, input int loop_delay);
    reg_write(REG_CAL_CFG, cal_cfg_value(loop_delay));
    reg_write(REG_CAL_INDEX, entry);
    reg_write(REG_CTRL, 32'h1);
    wait_status(STATUS_CFG_APPLIED, 1, 200, "configuration apply before the stim");
    wait_status(STATUS_LINK_UP, 1, 200, "link after power-on");
    stim_on = 1;
  endtask

  // mod_clk cycles with the DAC bits driven
  int dac_cycles = 0;

  always @(negedge mod_clk) begin
    if (mod_dac_test_en === 1'b1) begin
      dac_cycles++;
    end
  end

  // a slot that starts 1 to 5 cycles after a calibrating slot falls into its drain and is
  // ignored. The same first slot runs alone on another entry with the same words, and both
  // entries must read the same after it and after a next slot of their own.
  localparam int GAP_MAX = 5;
  localparam int GAP_RUNS = 2 * (GAP_MAX + 1);
  localparam int GAP_ENTRY = 8;

  task automatic cal_gap_run();
    int loop_delay [0:1];
    int length_first [0:1];
    int length_next [0:1];
    logic [3:0][31:0] start [0:1];
    int run_begin [0:GAP_RUNS-1];
    int run_first [0:GAP_RUNS-1];
    int run_read [0:GAP_RUNS-1];
    int run_next [0:GAP_RUNS-1];
    int length_second [0:GAP_RUNS-1];
    logic [3:0][31:0] after_first [0:GAP_RUNS-1];
    logic [3:0][31:0] after_next [0:GAP_RUNS-1];
    int differing;

    own_stim("cal_events");
    for (int d = 0; d < 2; d++) begin
      loop_delay[d] = (d == 0) ? $urandom_range(0, 7) : $urandom_range(8, 15);
      length_first[d] = $urandom_range(60, 200);
      length_next[d] = $urandom_range(60, 200);
      plausible_entry(start[d]);
      for (int g = 0; g <= GAP_MAX; g++) begin
        int k;
        k = d * (GAP_MAX + 1) + g;
        run_begin[k] = stim_len;
        add_idle(OWN_LEAD);
        run_first[k] = slot_count;
        add_slot(0, length_first[d]);
        length_second[k] = 0;
        if (g > 0) begin
          add_idle(g);
          length_second[k] = $urandom_range(20, 100);
          add_slot(1024, length_second[k]);
        end
        run_read[k] = stim_len - 1 + 80;
        add_idle(OWN_MIDDLE);
        run_next[k] = slot_count;
        add_slot(2048, length_next[d]);
      end
    end
    add_idle(OWN_LEAD);
    note($sformatf("own stim: %0d lines, %0d slots", stim_len, slot_count));

    power_on();
    check_id();
    wait_status(STATUS_MOD_AVAILABLE, 1, 200, "mod domain after power-on");
    for (int k = 0; k < GAP_RUNS; k++) begin
      write_words(GAP_ENTRY + k, start[k / (GAP_MAX + 1)]);
    end
    calibration_start(GAP_ENTRY, loop_delay[0]);
    fork
      prbs_watch();
    join_none

    for (int k = 0; k < GAP_RUNS; k++) begin
      int d;
      int dac_before;
      d = k / (GAP_MAX + 1);
      wait_stim(run_begin[k] + 50);
      reg_write(REG_CAL_CFG, cal_cfg_value(loop_delay[d]));
      reg_write(REG_CAL_INDEX, GAP_ENTRY + k);
      if (stim_index + 300 > slot_start[run_first[k]]) begin
        fail($sformatf("CAL_INDEX %0d was written too late before its slot", GAP_ENTRY + k));
      end
      dac_before = dac_cycles;
      wait_stim(run_read[k]);
      read_words(GAP_ENTRY + k, after_first[k]);
      wait_stim(slot_last[run_next[k]] + 80);
      read_words(GAP_ENTRY + k, after_next[k]);
      if (dac_cycles - dac_before != length_first[d] + length_next[d]) begin
        fail($sformatf("entry %0d: the DAC bits were driven for %0d cycles over slots of %0d, %0d and %0d samples, expected %0d",
                       GAP_ENTRY + k, dac_cycles - dac_before, length_first[d], length_second[k], length_next[d],
                       length_first[d] + length_next[d]));
      end
    end

    differing = 0;
    for (int d = 0; d < 2; d++) begin
      int reference;
      reference = d * (GAP_MAX + 1);
      note($sformatf("cal_gap LOOP_DELAY %0d: entry %0d starts %0s, reads %0s after a slot of %0d samples alone and %0s after the next of %0d",
                     loop_delay[d], GAP_ENTRY + reference, words_text(start[d]), words_text(after_first[reference]),
                     length_first[d], words_text(after_next[reference]), length_next[d]));
      if (after_first[reference] === start[d] || after_next[reference] === after_first[reference]) begin
        fail($sformatf("entry %0d: a slot alone left the entry unchanged", GAP_ENTRY + reference));
      end
      for (int g = 1; g <= GAP_MAX; g++) begin
        int k;
        int equal_first;
        int equal_next;
        k = reference + g;
        equal_first = 0;
        equal_next = 0;
        for (int i = 0; i < 4; i++) begin
          if (after_first[k][i] === after_first[reference][i]) begin
            equal_first++;
          end else begin
            fail($sformatf("entry %0d: %0s reads %08x after a slot followed by another %0d cycles later, %08x after the same slot alone",
                           GAP_ENTRY + k, entry_word(i), after_first[k][i], g, after_first[reference][i]));
          end
          if (after_next[k][i] === after_next[reference][i]) begin
            equal_next++;
          end else begin
            fail($sformatf("entry %0d: %0s reads %08x after the next slot, %08x where the first slot ran alone",
                           GAP_ENTRY + k, entry_word(i), after_next[k][i], after_next[reference][i]));
          end
        end
        differing += 8 - equal_first - equal_next;
        note($sformatf("cal_gap LOOP_DELAY %0d gap %0d, second slot of %0d samples: entry %0d reads %0s after the slot (%0d of 4 words equal) and %0s after the next (%0d of 4 equal)",
                       loop_delay[d], g, length_second[k], GAP_ENTRY + k, words_text(after_first[k]), equal_first,
                       words_text(after_next[k]), equal_next));
      end
    end
    note($sformatf("cal_gap: %0d of %0d words differ from the slot alone, gaps 1 to %0d at LOOP_DELAY %0d and %0d",
                   differing, 2 * GAP_MAX * 8, GAP_MAX, loop_delay[0], loop_delay[1]));
    if (prbs_slots != 2 * GAP_RUNS) begin
      fail($sformatf("%0d slots drove the DAC bits, expected %0d", prbs_slots, 2 * GAP_RUNS));
    end
  endtask

  // hresetn at its minimum length in a calibrating slot, after which the hclk side applies the
  // reset configuration while the slot runs. The entry must then hold its words from before or
  // the slot's result under the configuration of its start, which the same slot gives without
  // the reset on another entry with the same words.
  localparam int HRESET_SLOT = 600;
  localparam int HRESET_POINTS = 3;
  localparam int HRESET_RUNS = 2 * (HRESET_POINTS + 1);
  localparam int HRESET_ENTRY = 40;

  task automatic cal_hreset_run();
    int loop_delay [0:1];
    logic [3:0][31:0] start [0:1];
    int run_begin [0:HRESET_RUNS-1];
    int run_slot [0:HRESET_RUNS-1];
    int sample [0:HRESET_RUNS-1];
    int applied [0:HRESET_RUNS-1];
    logic [3:0][31:0] after [0:HRESET_RUNS-1];
    int stored;
    int kept;

    own_stim("cal_events");
    for (int d = 0; d < 2; d++) begin
      loop_delay[d] = (d == 0) ? $urandom_range(0, 7) : $urandom_range(8, 15);
      plausible_entry(start[d]);
      for (int r = 0; r <= HRESET_POINTS; r++) begin
        int k;
        k = d * (HRESET_POINTS + 1) + r;
        run_begin[k] = stim_len;
        add_idle(OWN_LEAD);
        run_slot[k] = slot_count;
        add_slot(0, HRESET_SLOT);
        sample[k] = (r == 0) ? -1 : $urandom_range(100 + ((r - 1) * 201) / HRESET_POINTS, 99 + (r * 201) / HRESET_POINTS);
        applied[k] = -1;
      end
    end
    add_idle(OWN_LEAD);
    note($sformatf("own stim: %0d lines, %0d slots", stim_len, slot_count));

    power_on();
    check_id();
    wait_status(STATUS_MOD_AVAILABLE, 1, 200, "mod domain after power-on");
    for (int k = 0; k < HRESET_RUNS; k++) begin
      write_words(HRESET_ENTRY + k, start[k / (HRESET_POINTS + 1)]);
    end
    calibration_start(HRESET_ENTRY, loop_delay[0]);
    fork
      prbs_watch();
    join_none

    for (int k = 0; k < HRESET_RUNS; k++) begin
      int d;
      int first;
      int last;
      d = k / (HRESET_POINTS + 1);
      first = slot_start[run_slot[k]];
      last = slot_last[run_slot[k]];
      wait_stim(run_begin[k] + 50);
      reg_write(REG_CTRL, 32'h1);
      reg_write(REG_CAL_CFG, cal_cfg_value(loop_delay[d]));
      reg_write(REG_CAL_INDEX, HRESET_ENTRY + k);
      wait_status(STATUS_CFG_APPLIED, 1, 200, "configuration apply before a slot");
      if (stim_index + 300 > first) begin
        fail($sformatf("CAL_INDEX %0d was written too late before its slot", HRESET_ENTRY + k));
      end

      // the reset configuration must reach the mod domain while the slot still runs
      if (sample[k] >= 0) begin
        wait_stim(first + sample[k]);
        @(negedge hclk);
        hresetn = 1'b0;
        wait_hclk(RESET_HCLK_CYCLES);
        hresetn = 1'b1;
        wait_hclk(2);
        expect_read(REG_CAL_CFG, 32'hFFFF, 32'h0, "CAL_CFG after hresetn");
        expect_read(REG_CTRL, 32'h1, 32'h0, "CAL_EN after hresetn");
        wait_status(STATUS_CFG_APPLIED, 1, 200, "configuration apply after hresetn in a slot");
        applied[k] = stim_index - first;
        if (stim_index + 100 > last) begin
          fail($sformatf("the reset configuration was applied at sample %0d of a slot of %0d", applied[k], HRESET_SLOT));
        end
      end

      wait_stim(last + 80);
      if (sample[k] >= 0) begin
        reg_write(REG_CTRL, 32'h1);
        reg_write(REG_CAL_CFG, cal_cfg_value(loop_delay[d]));
        reg_write(REG_CAL_INDEX, HRESET_ENTRY + k);
        wait_status(STATUS_CFG_APPLIED, 1, 200, "configuration apply after a slot with hresetn");
      end
      read_words(HRESET_ENTRY + k, after[k]);
    end

    stored = 0;
    kept = 0;
    for (int d = 0; d < 2; d++) begin
      int reference;
      reference = d * (HRESET_POINTS + 1);
      note($sformatf("cal_hreset LOOP_DELAY %0d: entry %0d starts %0s and reads %0s after a slot of %0d samples without a reset",
                     loop_delay[d], HRESET_ENTRY + reference, words_text(start[d]), words_text(after[reference]), HRESET_SLOT));
      if (after[reference] === start[d]) begin
        fail($sformatf("entry %0d: a slot without a reset left the entry unchanged", HRESET_ENTRY + reference));
      end
      for (int r = 1; r <= HRESET_POINTS; r++) begin
        int k;
        string outcome;
        k = reference + r;
        if (after[k] === after[reference]) begin
          outcome = "the slot's result";
          stored++;
        end else if (after[k] === start[d]) begin
          outcome = "the words from before";
          kept++;
        end else begin
          outcome = "neither";
          fail($sformatf("entry %0d reads %0s after hresetn at sample %0d of its slot, neither the words from before nor the slot's result %0s",
                         HRESET_ENTRY + k, words_text(after[k]), sample[k], words_text(after[reference])));
        end
        note($sformatf("cal_hreset LOOP_DELAY %0d: hresetn at sample %0d, reset configuration applied by sample %0d, entry %0d reads %0s, %0s",
                       loop_delay[d], sample[k], applied[k], HRESET_ENTRY + k, words_text(after[k]), outcome));
      end
    end
    note($sformatf("cal_hreset: %0d slots with hresetn, %0d stored the slot's result, %0d kept the words from before, %0d neither",
                   2 * HRESET_POINTS, stored, kept, 2 * HRESET_POINTS - stored - kept));
    if (prbs_slots != HRESET_RUNS) begin
      fail($sformatf("%0d slots drove the DAC bits, expected %0d", prbs_slots, HRESET_RUNS));
    end
  endtask

  // shift-mode clocking with scan_en low, so the flops capture as in functional mode while
  // each clock mux selects scan_clk and the domain resets follow por_n alone
  task automatic scan_run();
    mod_run = 0;
    bb_run = 0;
    hclk_run = 0;
    scan_mode = 1'b1;
    scan_en = 1'b0;
    scan_clk_run = 1;
    pm_mod_stop_req = 1'b0;
    pm_bb_stop_req = 1'b0;

    por_n = 1'b1;
    hresetn = 1'b1;
    srst_mod_n = 1'b1;
    srst_bb_n = 1'b1;
    wait_hclk(4);
    por_n = 1'b0;
    wait_hclk(4);
    por_n = 1'b1;
    checks_on = 1;
    wait_hclk(2);

    // hclk domain
    check_id();
    reg_write(REG_CAL_CFG, 32'h0000_A5C3);
    expect_read(REG_CAL_CFG, 32'hFFFF_FFFF, 32'h0000_A5C3, "CAL_CFG written and read on scan_clk");

    // bb and mod domains, seen through STATUS and a mod-domain read
    wait_status(STATUS_BB_ALIVE, 1, 40, "bb domain alive on scan_clk");
    wait_status(STATUS_MOD_ALIVE, 1, 40, "mod domain alive on scan_clk");
    wait_status(STATUS_LINK_UP, 1, 200, "link on scan_clk");
    expect_read(REG_DROP_COUNT, 32'hFFFF, 32'h0, "DROP_COUNT on scan_clk");
    if (bb_valid !== 1'b0) begin
      fail("bb_valid high on scan_clk with no chirp");
    end
  endtask

  // watchdog: a run that stops making progress, or runs far too long, fails
  initial begin
    forever begin
      #(100us);
      if ($realtime - last_progress > 400us) begin
        abort("watchdog, no progress for 400 us");
      end
      if ($realtime > 30ms) begin
        abort("watchdog, run longer than 30 ms");
      end
    end
  end

  initial begin
    int seed;
    por_n = 1'b1;
    hresetn = 1'b1;
    srst_mod_n = 1'b1;
    srst_bb_n = 1'b1;
    pm_mod_stop_req = 1'b0;
    pm_bb_stop_req = 1'b0;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    trace = $test$plusargs("trace");
    if (!$value$plusargs("test=%0s", test_name)) begin
      test_name = "workload";
    end
    // the resets test starts with mod_clk stopped
    if (test_name == "resets") begin
      mod_run = 0;
    end
    #1;
    note($sformatf("test %0s, mod_clk period %0.3f ns", test_name, mod_period));

    case (test_name)
      "workload": workload_run();
      "stop_mod": stop_run(1);
      "stop_bb": stop_run(0);
      "resets": resets_run();
      "reset_min": reset_min_run();
      "fir": fir_run();
      "profiles": profiles_run();
      "ahb": ahb_run();
      "mod_reset_access": mod_reset_access_run();
      "stop_access": stop_access_run();
      "calib": calib_run();
      "cal_events": cal_events_run();
      "cal_gap": cal_gap_run();
      "cal_hreset": cal_hreset_run();
      // the four race tests in one run, each from its own power-on
      "races": begin
        mod_reset_access_run();
        stop_access_run();
        cal_gap_run();
        cal_hreset_run();
      end
      "scan": scan_run();
      default: fail({"unknown test ", test_name});
    endcase

    note($sformatf("%0d acknowledge edges checked against the far side's latency, %0d link-ups edge by edge",
                   ack_latency_checks, link_checks));
    note($sformatf("gated clocks: %0d edges checked open (%0d in a reset hold), %0d checked closed (%0d just after a hold), %0d command drains",
                   gate_open_checks, gate_hold_checks, gate_closed_checks, gate_release_checks, command_windows));
    note($sformatf("with both gates closed: %0d coefficient writes, %0d coefficient reads, %0d estimate writes, %0d estimate reads, %0d CAL_INDEX writes",
                   idle_coef_writes, idle_coef_reads, idle_est_writes, idle_est_reads, idle_index_writes));
    note($sformatf("%0d of %0d chirps started on a closed FIR gate, %0d first words of a chirp taken and equal to the model's",
                   chirp_starts_closed, chirp_starts, first_words));
    note($sformatf("front gate: %0d edges checked open, %0d checked closed; command gate: %0d edges checked open, %0d checked closed (%0d just after a hold, %0d in %0d quiet windows after a command)",
                   front_open_checks, front_closed_checks, cmd_open_checks, cmd_closed_checks, cmd_release_checks,
                   cmd_quiet_checks, cmd_quiet_windows));
    if (checks_on && !scan_mode && gate_open_checks + gate_closed_checks == 0) begin
      fail("no clock-gate edge was checked");
    end
    if (checks_on && !scan_mode && $test$plusargs("clock_gate_log") &&
        (!cell_log_on || front_open_checks == 0 || front_closed_checks == 0 || cmd_closed_checks == 0)) begin
      fail("the front and command gates were not checked");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule

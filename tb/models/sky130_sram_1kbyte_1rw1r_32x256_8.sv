`timescale 1ns/1ps

// clock pin edges of every macro, read by the testbench
package sram_clock_log;
  localparam int MACROS = 16;

  int macros = 0;
  string name [MACROS];
  int unsigned clk0_edges [MACROS];
  int unsigned clk1_edges [MACROS];

  function automatic int enrol(input string path);
    int index;
    index = macros;
    if (index < MACROS) begin
      name[index] = path;
      clk0_edges[index] = 0;
      clk1_edges[index] = 0;
    end
    macros++;
    return index;
  endfunction

  function automatic void count_edge(input int index, input bit port);
    if (index >= 0 && index < MACROS) begin
      if (port) begin
        clk1_edges[index]++;
      end else begin
        clk0_edges[index]++;
      end
    end
  endfunction
endpackage

module sky130_sram_1kbyte_1rw1r_32x256_8 (
  input  logic        clk0,
  input  logic        csb0,
  input  logic        web0,
  input  logic [3:0]  wmask0,
  input  logic [7:0]  addr0,
  input  logic [31:0] din0,
  output logic [31:0] dout0,
  input  logic        clk1,
  input  logic        csb1,
  input  logic [7:0]  addr1,
  output logic [31:0] dout1
);

  import sram_clock_log::*;

  logic [31:0] mem [0:255];

  logic        csb0_q;
  logic        web0_q;
  logic [7:0]  addr0_q;
  logic        csb1_q;
  logic [7:0]  addr1_q;
  int          log_index = -1;

  // random content at start, as a powered-up macro holds
  initial begin
    for (int i = 0; i < 256; i++) begin
      mem[i] = $urandom;
    end
    dout0 = $urandom;
    dout1 = $urandom;
    csb0_q = 1'b1;
    web0_q = 1'b1;
    addr0_q = '0;
    csb1_q = 1'b1;
    addr1_q = '0;
    log_index = enrol($sformatf("%m"));
  end

  always @(posedge clk0) begin
    count_edge(log_index, 1'b0);
  end

  always @(posedge clk1) begin
    count_edge(log_index, 1'b1);
  end

  // port 0, read and write
  always @(posedge clk0) begin
    csb0_q <= csb0;
    web0_q <= web0;
    addr0_q <= addr0;
    if (!csb0 && !web0) begin
      for (int b = 0; b < 4; b++) begin
        if (wmask0[b]) begin
          mem[addr0][8*b +: 8] <= din0[8*b +: 8];
        end
      end
    end
  end

  always @(negedge clk0) begin
    if (!csb0_q && web0_q) begin
      dout0 <= mem[addr0_q];
    end
  end

  // port 1, read only
  always @(posedge clk1) begin
    csb1_q <= csb1;
    addr1_q <= addr1;
  end

  always @(negedge clk1) begin
    if (!csb1_q) begin
      dout1 <= mem[addr1_q];
    end
  end

endmodule

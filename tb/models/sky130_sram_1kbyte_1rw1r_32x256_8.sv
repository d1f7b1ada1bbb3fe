`timescale 1ns/1ps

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

  logic [31:0] mem [0:255];

  logic        csb0_q;
  logic        web0_q;
  logic [7:0]  addr0_q;
  logic        csb1_q;
  logic [7:0]  addr1_q;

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

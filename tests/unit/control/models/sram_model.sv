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

  logic [31:0] mem [256];
  logic        read0;
  logic        read1;
  logic [7:0]  addr0_q;
  logic [7:0]  addr1_q;
  int          write_count;
  int          bad_cycles;

  initial begin
    write_count = 0;
    bad_cycles = 0;
  end

  // inputs are taken at the rising edge, data leaves after the falling edge
  always @(posedge clk0) begin
    read0 <= 1'b0;
    if (csb0 === 1'b0) begin
      addr0_q <= addr0;
      if (web0 === 1'b0) begin
        for (int b = 0; b < 4; b++) begin
          if (wmask0[b]) begin
            mem[addr0][8 * b +: 8] <= din0[8 * b +: 8];
          end
        end
        write_count <= write_count + 1;
      end else if (web0 === 1'b1) begin
        read0 <= 1'b1;
      end else begin
        bad_cycles <= bad_cycles + 1;
      end
    end else if (csb0 !== 1'b1) begin
      bad_cycles <= bad_cycles + 1;
    end
  end

  always @(negedge clk0) begin
    if (read0) begin
      dout0 <= mem[addr0_q];
    end else begin
      dout0 <= 32'hxxxxxxxx;
    end
  end

  always @(posedge clk1) begin
    read1 <= csb1 === 1'b0;
    addr1_q <= addr1;
  end

  always @(negedge clk1) begin
    dout1 <= read1 ? mem[addr1_q] : 32'hxxxxxxxx;
  end

endmodule

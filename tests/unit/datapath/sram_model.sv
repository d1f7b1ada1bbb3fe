module sram_model (
  input  logic        clk,
  input  logic        check,
  input  logic        csb0,
  input  logic        web0,
  input  logic [3:0]  wmask0_n,
  input  logic [7:0]  addr0_n,
  input  logic [31:0] din0,
  output logic [31:0] dout0,
  input  logic        csb1,
  input  logic [7:0]  addr1_n,
  output logic [31:0] dout1,
  output int          collisions
);

  logic [31:0] memory [256];
  logic        read0;
  logic        read1;
  logic [7:0]  address0;
  logic [7:0]  address1;

  // unwritten words hold junk, so a read before the write shows up in the words
  initial begin
    collisions = 0;
    for (int i = 0; i < 256; i++) begin
      memory[i] = $urandom;
    end
  end

  // ports sample at the rising edge
  always @(posedge clk) begin
    read0 <= !csb0 && web0;
    read1 <= !csb1;
    address0 <= ~addr0_n;
    address1 <= ~addr1_n;
    if (!csb0 && !web0) begin
      for (int b = 0; b < 4; b++) begin
        if (!wmask0_n[b]) begin
          memory[~addr0_n][8 * b +: 8] <= din0[8 * b +: 8];
        end
      end
      if (check && !csb1 && addr1_n == addr0_n) begin
        collisions <= collisions + 1;
        $display("%t sram %m: port 1 reads word %0d while port 0 writes it", $time, ~addr1_n);
      end
    end
  end

  // read data changes after the falling edge
  always @(negedge clk) begin
    dout0 <= read0 ? memory[address0] : 32'hdead_beef;
    dout1 <= read1 ? memory[address1] : 32'hdead_beef;
  end

endmodule

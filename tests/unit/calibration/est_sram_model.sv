module est_sram_model (
  input  logic        clk0,
  input  logic        csb0,
  input  logic        web0,
  input  logic [3:0]  wmask0_n,
  input  logic [7:0]  addr0_n,
  input  logic [31:0] din0,
  output logic [31:0] dout0
);

  logic [31:0] words [256];

  always_ff @(posedge clk0) begin
    if (!csb0) begin
      if (!web0) begin
        for (int i = 0; i < 4; i++) begin
          if (!wmask0_n[i]) begin
            words[~addr0_n][8*i +: 8] <= din0[8*i +: 8];
          end
        end
      end else begin
        dout0 <= words[~addr0_n];
      end
    end
  end

endmodule

module dfe_clk_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic sel,
  output logic clk_out
);

  sky130_fd_sc_hd__mux2_8 u_mux (
    .A0(clk0),
    .A1(clk1),
    .S(sel),
    .X(clk_out)
  );

endmodule

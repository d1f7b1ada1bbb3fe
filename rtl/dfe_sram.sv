module dfe_sram (
  input  logic        clk0,
  input  logic        csb0,
  input  logic        web0,
  input  logic [3:0]  wmask0_n,
  input  logic [7:0]  addr0_n,
  input  logic [31:0] din0,
  output logic [31:0] dout0,
  input  logic        clk1,
  input  logic        csb1,
  input  logic [7:0]  addr1_n,
  output logic [31:0] dout1,
  input  logic        scan_mode
);

  logic [3:0] wmask0;
  logic [7:0] addr0;
  logic [7:0] addr1;
  logic       csb0_macro;
  logic       csb1_macro;

  // one large inverter per pin, because the macro allows 0.04 ns of slew there
  for (genvar i = 0; i < 8; i++) begin : g_addr
    sky130_fd_sc_hd__clkinv_16 u_inv_addr0 (
      .A(addr0_n[i]),
      .Y(addr0[i])
    );

    sky130_fd_sc_hd__clkinv_16 u_inv_addr1 (
      .A(addr1_n[i]),
      .Y(addr1[i])
    );
  end

  for (genvar i = 0; i < 4; i++) begin : g_wmask
    sky130_fd_sc_hd__clkinv_16 u_inv_wmask0 (
      .A(wmask0_n[i]),
      .Y(wmask0[i])
    );
  end

  // deselected in shift mode
  assign csb0_macro = csb0 | scan_mode;
  assign csb1_macro = csb1 | scan_mode;

  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0(clk0),
    .csb0(csb0_macro),
    .web0(web0),
    .wmask0(wmask0),
    .addr0(addr0),
    .din0(din0),
    .dout0(dout0),
    .clk1(clk1),
    .csb1(csb1_macro),
    .addr1(addr1),
    .dout1(dout1)
  );

endmodule

Interface specification
=======================

This section gives what is seen at the block's ports and registers. Timing budgets and
the floorplan edges of the ports are in the specification.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 10 60

   * - port
     - dir
     - width
     - clock
     - function
   * - mod_clk
     - in
     - 1
     -
     - modulator clock, 82.5 MHz, forwarded with its data; may stop at any phase
   * - mod_data
     - in
     - 32
     - mod_clk
     - bits [4j+3:4j] are I-rail sample j and bits [16+4j+3:16+4j] Q-rail sample j,
       j = 0 the oldest, signed 4-bit
   * - mod_ovld
     - in
     - 2
     - mod_clk
     - modulator overload, [0] I rail, [1] Q rail
   * - mod_chirp
     - in
     - 1
     - mod_clk
     - chirp level; the first word of a chirp is captured with it
   * - mod_cal
     - in
     - 1
     - mod_clk
     - calibration slot level, taken only while mod_chirp is low
   * - mod_dac_test
     - out
     - 2
     - mod_clk
     - PRBS bits for the feedback DAC, [0] I, [1] Q (1 is +1, 0 is -1), low when unused
   * - mod_dac_test_en
     - out
     - 1
     - mod_clk
     - DAC test bits in use
   * - bb_clk
     - in
     - 1
     -
     - baseband clock, 62.5 MHz; may stop at any phase
   * - bb_data
     - out
     - 32
     - bb_clk
     - {Q, I}, 16 bits each
   * - bb_first
     - out
     - 1
     - bb_clk
     - the word is the first after a reset, a restart or a dropped word
   * - bb_ovld
     - out
     - 1
     - bb_clk
     - an overload flag was high during the word's block
   * - bb_valid
     - out
     - 1
     - bb_clk
     - a word is offered; low while the bb link is down
   * - bb_ready
     - in
     - 1
     - bb_clk
     - the word is taken at an edge where bb_valid and bb_ready are high
   * - hclk
     - in
     - 1
     -
     - fabric clock, 50 MHz, always running
   * - hresetn
     - in
     - 1
     - async
     - AHB reset, active low
   * - hsel, haddr[15:0], htrans[1:0], hwrite, hsize[2:0], hburst[2:0], hprot[3:0],
       hwdata[31:0], hready
     - in
     -
     - hclk
     - AHB-Lite slave inputs; hburst and hprot are not used
   * - hreadyout, hrdata[31:0], hresp
     - out
     -
     - hclk
     - AHB-Lite slave outputs (hresp 0 OKAY, 1 ERROR)
   * - pm_mod_stop_req, pm_bb_stop_req
     - in
     - 1
     - hclk
     - stop requests for mod_clk and bb_clk
   * - pm_mod_stop_ack, pm_bb_stop_ack
     - out
     - 1
     - hclk
     - stop acknowledges; the clock may stop only while its acknowledge is high
   * - irq
     - out
     - 1
     - hclk
     - interrupt, high while an enabled IRQ_STATUS bit is set
   * - por_n
     - in
     - 1
     - async
     - power-on reset of every domain, active low
   * - srst_mod_n, srst_bb_n
     - in
     - 1
     - async
     - soft resets of the mod_clk and bb_clk domains, active low
   * - scan_clk
     - in
     - 1
     -
     - scan shift clock, 25 MHz
   * - scan_mode, scan_en
     - in
     - 1
     - static
     - both high in shift mode, both low in functional mode
   * - scan_in
     - in
     - 8
     - scan_clk
     - chain inputs
   * - scan_out
     - out
     - 8
     - scan_clk
     - chain outputs

Registers and the control sequences
-----------------------------------

The register map, the AHB responses, the stop and flush handshakes, the word emission
rules and each reset's minimum length are given in the control unit's section of the
specification. The coefficient and estimate layouts are in the specification's memory and
calibration sections.

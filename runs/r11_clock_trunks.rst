Run 11: mod_clk taps and trunks
===============================

Run 08's mod_clk tree had the tree builder's five or six levels under each gate across the
whole die, and the flow then trimmed the early groups up to the latest one. Every register
sat 3.97 ns or more from the port with placement parasitics, and routed insertion came to
5.02 ns against 3.5 ns, with 1.28 ns of skew against 0.6 ns. This run built the tree of the
specification's insertion budget by script (flow/clock_trunk.tcl, sourced by cts_pre.tcl)
and timed it on run 08's placement (variant ck, 4 threads) and on the region placement of
run 09 (variant ck2).

Each branch, the ungated mux output and each of the four gates at the root, has its sinks
cut into taps by zone (channel, north, south), with the SRAM clock pins on taps of their own,
halved until a tap holds at most 200 sinks within 300 um. A clkbuf_16 stands at each tap, at
the group's centre, or at the channel's edge in line with the nearest gap between macros for
sinks north or south of the macro rows. The taps of one stretch of the channel, at most six
within 600 um, share a trunk with its own clkbuf_16 at the root and a repeater about every
1.2 mm. That gave 83 taps on 18 trunks with 10 repeaters, and the tree builder, given only
the tap nets, put one root buffer and one leaf level under each. After the tree, delay cells
ahead of each tap bring it within 80 ps of the latest sink, and the hclk leaf groups are
trimmed as the mod_clk ones were. -repair_clock_nets is left out, since in a trial it put
buf_16 repeaters on the trunks (RSZ-0048, 7 buffers in 3 nets) and added 0.6 to 1.2 ns.

.. list-table::
   :header-rows: 1

   * - figure, ss_100C_1v60, placement parasitics
     - run 08's tree
     - taps and trunks (ck)
   * - mod_clk registers, earliest to latest
     - 3.970 to 4.520 ns
     - 3.828 to 4.133 ns
   * - mod_clk insertion, SRAM clock pins included
     - 4.520 ns
     - 4.154 ns
   * - skew, mod_clk / hclk / bb_clk
     - 0.550 / 0.278 / 0.049 ns
     - 0.305 / 0.340 / 0.049 ns
   * - port registers (49), largest distance from their mean
     - 0.316 ns
     - 0.144 ns
   * - clock pins over 150 ps of slew at tt, worst
     - 23, 0.280 ns
     - 8, 0.179 ns
   * - setup / hold WNS after the tree (flow log)
     - -0.034 / +0.051 ns
     - -0.030 / +0.050 ns
   * - hold buffers
     - 103
     - 87

By stage, the latest sink now sees the port buffer and mux (0.43 ns), the gate (0.56), the
trunk driver (0.51), a repeater (0.75), a delay cell (0.77), the tap (0.38), the tree's root
(0.34) and a leaf (0.29). Insertion still misses 3.5 ns, for three reasons: the far FIR
trunk's repeater drives six taps (0.75 to 0.85 ns), each gate drives up to seven trunk
drivers (0.46 to 0.56 ns), and the tap is a stage that the budget does not have. A variant
that ran each tap straight from the root reached 3.80 ns but lost 0.25 ns of setup in the
loop model, whose registers then shared only 0.13 ns of clock path. Not yet tried: at most
four taps a trunk, the loop model's registers on one tap, and a second balance after
legalization. Not measured in this run: skew at ff, and power of the 127 delay cells in the tree. Routed in
run 14, 87 of the tree's nets had no or only partial parasitics in sign-off's extraction,
though they carry wires, and the flow went back to run 08's tree.

Run 08: the frozen RTL, routed
==============================

This run took the frozen RTL (commit 8c6c867) through `make flow VARIANT=r4` with 8
threads, on the flow of commit 3b94e10: no placement region, slew repaired again after hold
repair at global routing, and the shift-mode balance of the clock muxes. Two steps were
mended on the routed database before the final report, and the flow now does both itself
(commit 749e74d): global_connect after the slew repair, and no drop analysis in the final
report. Detailed routing took 61 minutes, with 0 violations and 0 antenna violations after
its repair rounds. `signoff run signoff/dfe.toml -D variant=r4 --record` then ran every
check.

The shift-mode balance gave bb_clk 18 and hclk 20 clkbuf_16 stages ahead of their muxes'
scan inputs, and the three domains' mean arrivals from scan_clk came to 7.58, 7.59 and
7.44 ns at the slow corner with placement parasitics. The scan_in hold and the shift-mode
output holds are gone, and the shift hold misses fell from 180 endpoints at -3.43 ns to
25 at -0.24 ns.

.. list-table::
   :header-rows: 1

   * - check
     - run 07
     - run 08
   * - setup, func, ss_100C_1v60
     - -0.488 ns, 12 endpoints
     - -1.634 ns, 39 endpoints
   * - hold, func, every corner
     - -0.599 ns, 5 to 7 endpoints
     - met
   * - hold, shift, ss
     - -3.430 ns, 180 endpoints
     - -0.241 ns, 25 endpoints
   * - output hold, shift
     - -2.150 ns, 74 outputs
     - met
   * - removal, shift, ss
     - -0.273 ns, 2 endpoints
     - -0.821 ns, 15 endpoints (hresetn)
   * - slew over 0.75 ns at ss
     - 1,285 pins, worst 3.19 ns
     - 1,098 pins, worst 5.89 ns (an antenna diode's net)
   * - capacitance at ss
     - 12 pins
     - 16 pins
   * - port-register skew, mod_clk
     - 0.628 ns
     - 0.694 ns (limit 0.5)
   * - clock-pin slew at tt
     - 11 pins, 443 ps
     - 10 pins, 493 ps
   * - grid and ir
     - pass, 0.50%
     - one cell cut off from both rails, so no drop was computed
   * - DRC
     - 0
     - 4 (via2.2 and via3.2 spacing at that cell)
   * - LVS
     - pass
     - 1 open and 1 short at that cell, 1 VPWR to VGND short at _16_ by the north edge
   * - rtl
     - 16 differences at cycle 0
     - the same 16 differences

The cut-off cell is u_lms/u_model/place15845, a sky130_fd_sc_hd__probec_p_8. That is a probe
cell with met5 pins, which the platform lists as dont-use; how it entered the netlist was not
found in this run. The sign-off run passed 21 checks and failed grid, ir, drc, lvs and record
(whose pending row had been removed); rtl, slack, clocks and electrical stay open. It
recorded its main figures in runs/signoff.csv: power 77.8 mW on the workload (43.8 mW of it
in the SRAMs' Liberty, an estimate), 87,081 synthesized cells, 48.5% placed utilization and
3.81 m of wire.

The loop model's recursion is worse than in run 07. The placer again split the calibration
unit between the north strip and the channel, and global routing read the recursion at
-3.36 ns before repair and -2.20 ns after. The rtl check still finds 16 differences on
u_hist_i1 din0 at cycle 0 with one history write register in the RTL, so the merged
registers were not the cause, and the cause is still open.

The project's checks on the same database: the four-state reset simulation passes (32
passed), all 8 chains shift on 6_final.v, idle power is 9.44 mW against 99.80 mW at full
load (9.46%), utilization at the floorplan is 45.97%, and the feed points sit at the straps'
ends. The clock check fails::

    mod_clk  register  rise    5420    7-10   3.734   4.045   5.018   1.284
    hclk     register  rise     375     5-7   3.242   3.440   3.710   0.468
    mod_clk insertion 5.018 ns, limit 3.5 ns FAIL

The latest mod_clk registers are again in the calibration unit (u_lms/part_d_re at
5.018 ns), and the window that read 0.55 ns with placement parasitics reads 1.28 ns routed.

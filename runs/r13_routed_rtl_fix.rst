Run 13: routed with the I rail's tie, the dont-use fix and the shift hold stage
===============================================================================

This run took the RTL of commit 310747f, whose I rail ties the four zero sample bits inside
the rail, through placement, tree, routing and GDS as variant r5 with 8 threads. Placement
used the flow of commit 30a18de: the dont-use list at the post-placement repair, supplies
joined after it, the cancel synchronizers beside the reset synchronizers, and 0.2 ns of
setup margin at every repair. The tree was run 08's (the taps and trunks of run 11 came
later and are routed in run 14). Routing added the hold repair over both modes
(flow/shift_hold.tcl, commit a392c75), which kept 65 cells:

.. code-block:: text

   shift hold repair, before
     func_slow   setup   -0.576 ns (total    -7.658)   hold   -0.061 ns (total    -0.136)
     shift_slow  setup   13.296 ns (total     0.000)   hold   -0.291 ns (total    -2.143)
     shift_fast  setup   16.981 ns (total     0.000)   hold   -0.192 ns (total    -3.613)
   shift hold repair, after repair
     func_slow   setup   -0.576 ns (total    -7.658)   hold    0.187 ns (total     0.000)
     shift_slow  setup   12.235 ns (total     0.000)   hold    0.187 ns (total     0.000)
     shift_fast  setup   16.703 ns (total     0.000)   hold    0.051 ns (total     0.000)
   shift hold repair kept: 65 cells

Global routing ended without overflow, and detailed routing with 0 violations after its
antenna rounds; the route stage took 57 minutes. The first sign-off then read -1.515 ns of
functional setup from scan_in[2], through one of the new dlygate4sd3_1 cells, against the
functional budget of 10 ns on that port. The flow's guard had not seen it, because the flow's
constraints give scan_in half the period. scan_in and scan_out carry no functional path, and
the functional constraints now cut them (commit 2525391). The figures below are from the
sign-off run with those constraints and the project checks.

.. list-table::
   :header-rows: 1

   * - figure
     - run 08
     - run 13
   * - setup, func, ss_100C_1v60
     - -1.634 ns, 39 endpoints
     - -0.498 ns, 15 endpoints, all in the loop model
   * - hold, func and shift, every corner
     - shift -0.241 ns, 25 endpoints
     - met, +0.018 ns at ff
   * - removal, shift
     - -0.821 ns, 15 endpoints
     - no check, resets held off in shift
   * - mod_clk port-register skew
     - 0.694 ns
     - met
   * - clock pins over 150 ps of slew at tt
     - 10, up to 493 ps
     - 9, up to 419 ps
   * - slew over 0.75 ns / capacitance, ss
     - 1,098 / 16 pins
     - 881 / 9 pins
   * - rtl check
     - 16 differences at cycle 0
     - pass
   * - grid, ir (VPWR / VGND)
     - cut off at a probe cell
     - pass, 0.39% / 0.50% (8.93 mV)
   * - DRC / LVS
     - 4 / 1 open and 2 shorts
     - 0 / pass
   * - mod_clk insertion, skew; hclk and bb_clk skew
     - 5.018, 1.284; 0.468, 0.072 ns
     - 5.054, 1.053; 0.491, 0.082 ns
   * - cancel synchronizers from their reset synchronizers, mod / bb
     - 300.8 / 151.6 um
     - 15.1 / 12.3 um
   * - idle over full-load power, typical corner
     - 9.46%
     - 10.03% (9.87 / 98.42 mW)
   * - power on the workload (SRAMs at their typical Liberty, an estimate)
     - 77.8 mW
     - 77.2 mW
   * - utilization at the floorplan / placed
     - 45.97% / 48.5%
     - 45.94% / 48.44%

The VPWR to VGND short that LVS named at cell _16_ in run 08 does not appear in run 13,
which has no probe cell. The probe cell's met5 shapes are the likely cause, but that was not
traced. The loop model's recursion is the one setup
miss left, and 881 slew violations remain, most of them on long nets from placement repair
and on nets with stacked antenna diodes (run 12).

Run 48: release 1.1, make signoff from a clean clone
=====================================================

A clean clone of commit f8daf4b, with an empty build folder, ran ``make signoff
NUM_CORES=8`` from 00:20. Its synthesis and placement equal run 26's (3_place.odb sha1
d60da867d89d, as variant p0). Run 45 then showed the leaves' clock-pin slew, and the run was
stopped during global routing, the clone was moved to commit 64e9112 (leaves of at most 20
sinks within 100 um) and the flow was run on from the clock tree stage (``make cts route
finish eco``). Before the ECO stage began, the clone was moved to commit e35c0f1 (two ECO
rounds, SRAM outputs above 95% of their capacitance limit buffered). No commit between
f8daf4b and e35c0f1 changes an input of synthesis, the floorplan or placement, so the
results are those of a clean ``make signoff`` of e35c0f1. The sign-off run used
``--record``, and the project checks and the hand-off views followed as in the make target.
Times: clock tree 3 min, global routing 15 min, detailed routing 40 min, two ECO rounds with
their finishes 111 min (the first round rerouted 2,072 nets), sign-off 27 min.

Clock tree stage, scripts/clock_tree.tcl with placement parasitics: mod_clk insertion
3.581 ns, skew at the registers 0.305 ns (run 35 0.374 ns), hclk skew 0.099 ns, 11 tree nets
over 0.5 ns (worst 0.714 ns) against run 35's 9. The smaller leaves raised the local roots'
load: routed, the loop model's local root, driving at least six leaves over 776 um, took
0.72 ns.

The smaller leaves cost the recursion. Global routing's repair ended at -0.735 ns against
run 45's -0.199 ns, and the ECO's first view read -0.533 ns and hold -0.066 ns at
ss_100C_1v60, with the loop model's path from u_lms/u_model/digits_im_neg[4] into state[20]
the worst. The first round's sizing and hold repair brought the view to -0.017 ns and
+0.050 ns. After it, sign-off's parasitics read -0.034 ns and 70 slew or capacitance pins at
ss, and the second round's view ended at -0.029 ns with 23 pins.

Sign-off:

.. code-block:: text

   OPEN  electrical   13 of 19 items passed
         fail slew/func/ss_100C_1v60: 52 pins over; worst mod_clk_gate_fir_28/CLK 1.084 ns (at most 0.75)
         fail capacitance/func/ss_100C_1v60: 1 pins over; worst u_hist_i0/u_macro/dout1[20] 27.84 fF (at most 27.56)
         fail slew/func/tt_025C_1v80: 3 pins over; worst mod_clk_gate_fir_28/CLK 0.7605 ns (at most 0.75)
   OPEN  slack        39 of 42 items passed
         fail output_hold/shift/ff_n40C_1v95: -0.057052 ns (at least 0), u_ofifo/out_word[20]$_DFFE_PP_/Q to bb_data[20]
         fail output_hold/shift/tt_025C_1v80: -0.030449 ns (at least 0), same path
         fail hold/shift/ff_n40C_1v95: -0.025025 ns (at least 0), haddr[0] to u_ahb/caught_haddr[0]$_DFF_P_/D;
              21 of 6405 endpoints miss
   PASS  clocks       16 of 16 items passed
   PASS  drc, lvs, equiv, rtl, gatesim (22 of 22), mutants, power, ir, routing, antenna, grid
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN dfe (not signed off): 27 passed; open: slack, electrical

.. list-table::
   :header-rows: 1

   * - figure (sign-off, ss_100C_1v60 unless named)
     - run 26
     - run 45
     - run 48
   * - setup WNS, func
     - -0.050 ns
     - -0.054 ns
     - +0.019 ns
   * - hold WNS, worst mode and corner
     - +0.047 ns
     - +0.012 ns
     - -0.057 ns (shift, ff, output bb_data[20])
   * - slew / capacitance pins over
     - 107 / 1
     - 83 / 1
     - 52 / 1
   * - clock pins over 150 ps at tt
     - 0
     - 202
     - 0 (worst 121.3 ps)
   * - mod_clk insertion, skew at the registers (scripts/clock_tree.tcl, sign-off's parasitics)
     - 5.228 ns, 0.796 ns
     - 3.663 ns, 0.685 ns
     - 4.144 ns, 0.928 ns
   * - hclk skew
     - 0.677 ns
     - 0.292 ns
     - 0.267 ns
   * - power (sign-off workload)
     - 77.47 mW
     - 74.62 mW
     - 75.50 mW

Of the 52 slew pins, 20 are on the mod_clk tree: 15 leaf inputs below local roots that now
drive more leaves (the loop model's local root, 0.87 ns at its leaves), the input of
mod_clk_gate_fir_28 and three balance cells on mod_clk_region_20, whose routed wire took
0.555 ns and made that SRAM pair branch the latest (4.144 ns at an SRAM pin's falling edge),
and one local root. 9 are antenna diodes and 23 logic pins. The capacitance pin was under 95%
of its limit when the second round looked, and its net was rerouted after.

Project checks (scripts/project_checks.sh): xcheck, scan_flush (8 of 8 chains), utilization
and the feed points pass. floorplan fails on the loop model's gate copy (776 x 615 um),
clock_tree on insertion, skew and 10 tree nets over 0.5 ns, and idle power cannot run: it
finds the simulated activity of 16 of the 76 clock gates, because the 60 gate copies have no
RTL instance. The hand-off views were written one corner a session and their check passes:
150 output slacks compared, the largest difference 0.176 ns (mod_dac_test_en setup, model
3.881 ns against sign-off's 4.057 ns).

Not done: the shift-mode hold misses were not traced. The leaves of 20 sinks met the clock-pin
slew but loaded the local roots and cost the recursion 0.5 ns before the ECO, and leaves
sized by their routed load rather than a fixed count were not tried.

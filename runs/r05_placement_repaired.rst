Run 05: placement with post-placement timing repair
===================================================

This run took the RTL of commit 5723234 (with run 04's dfe_est fix) through
``make place`` with 8 threads: the flow's synthesis, the floorplan, scan replacement and
stitching, timing-driven global placement, detailed placement and the flow's
post-placement repair_timing. scripts/placed_timing.tcl read the database before and
after the repair at ss_100C_1v60 (setup) and ff_n40C_1v95 (hold), with the 5% derates,
the uncertainties, ideal clocks and placement parasitics.

.. list-table::
   :header-rows: 1

   * - database
     - mod_clk WNS (ns)
     - mod_clk TNS (ns)
     - failing
     - bb_clk WNS
     - hclk WNS
     - hold WNS (fast)
   * - 3_5_place_dp (before repair)
     - -1.034
     - -20.54
     - 31
     - +3.627
     - +4.180
     - +0.122
   * - 3_6_place_repair_timing
     - -0.057
     - -0.18
     - 5
     - +3.627
     - +4.137
     - +0.122

The dfe_est mapping path of runs 03 and 04 no longer appears. Every failing endpoint is
now in the loop model's one-cycle recursion::

    SETUP mod_clk wns -0.057 from u_lms/u_model/digits_im_neg[6] to u_lms/u_model/state[25]

The repair upsized 108 cells and inserted 4 buffers, which is the headroom that run 02
found for this structure. The mod_clk figure is within the allowance for setup slack
after placement, 0.606 ns (5% of the period). The flow's own estimate after the repair read
+0.003 ns. The difference comes from the parasitics that the two reports use.

Open after this run:

- 90 pins in the calibration unit's Booth multipliers (u_term_re, u_term_im, u_tau_err_re,
  u_tau_err_im) and the recursion's carry-save tree remain above the 0.75 ns slew limit, up
  to 2.09 ns. repair_design of the placement step did not fix them. They must be cleared
  before the clock tree.
- Utilization is 46% at the floorplan after taps and 47% after placement (OpenROAD's
  design area over the core, 2665 x 1783 um die, 1.495:1). The flow's synthesis gave
  87,070 cells.
- No fences yet. The picture (runs/placement.png) shows the calibration unit in the west
  strip and the channel, the FIR to the east and the north strip nearly empty.
- Recovery at mod_clk has +5.4 ns before the reset tree is built.

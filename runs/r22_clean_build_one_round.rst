Run 22: make signoff from a clean checkout, one swap-free ECO round
====================================================================

A clean clone beside the project's folder, with an empty build folder and an empty HOME,
ran ``make signoff NUM_CORES=8``. It began at commit 7c80558 and was checked out to commit
9cde660 during global placement. The two commits differ only in flow/eco.tcl, which the
flow first reads at the post-route ECO, so every file the run read is that of 9cde660. It
took 8,488 s (2 h 21 min), with ECO variants of run 21 sharing the machine for the first
hour and a half. Every stage before the ECO gave the same figures as runs 16 to 21, and the
ECO round gave the figures of variant e2 of run 21 to the last digit:

.. code-block:: text

   eco, after setup sizing
     ss_100C_1v60  setup  -0.039 ns (total   -0.126)  hold   0.255 ns  slew or capacitance pins over  111
   eco_buffer_35 (sky130_fd_sc_hd__clkbuf_16) on clknet_1_1__leaf_u_regs\/gclk\[2\], 1 loads

   OPEN  electrical   13 of 19 items passed
         fail slew/func/ss_100C_1v60: 109 pins over; worst u_est1/u_macro/clk1 1.426 ns, clkbuf_leaf_25_clk_cmd/A 0.9165 ns
         fail capacitance/func/ss_100C_1v60: 1 pins over; worst u_est0/u_macro/dout0[20] 28.02 fF (at most 27.56)
         fail slew/func/tt_025C_1v80: 1 pins over; worst u_est1/u_macro/clk1 0.9914 ns
   OPEN  slack        41 of 42 items passed
         fail setup/func/ss_100C_1v60: -0.068004 ns, u_lms/u_model/state[22]$_DFFE_PN0P_/Q to
              u_lms/u_model/state[25]$_DFFE_PN0P_/D; 9 of 13321 endpoints miss, by 0.4286 ns in all
   PASS  clocks       16 of 16 items passed
   FAIL  record       20 of 21 items passed
         fail setup_slack_ns: -0.068004, recorded as -0.43823 (within 0.242)
   SIGNOFF FAIL dfe (not signed off): 27 passed; failed: record; open: slack, electrical; not applicable: frozen, rebuilt, levels, faults

The record check failed because setup moved by more than 2% of the period from run 16's
recorded figure. ``signoff run --only slack --record`` on the same layout then wrote run
22's setup and hold figures to runs/signoff.csv. With that file and the pending rows
renewed from this run, ``signoff run --only slack,electrical,clocks,record`` on the same
layout leaves slack and electrical open under their rows and passes clocks and record (4 of
4 items). The whole sign-off was not run again.

.. list-table::
   :header-rows: 1

   * - figure
     - run 20 (two rounds with swaps)
     - run 22 (one round without swaps)
   * - setup, func, ss_100C_1v60
     - -0.246 ns, 13 endpoints, 2.28 ns in all
     - -0.068 ns, 9 endpoints, 0.43 ns in all
   * - hold, both modes
     - +0.049 ns
     - +0.046 ns (shift, ff_n40C_1v95)
   * - clock pins over 150 ps at tt
     - 0 (146 ps)
     - 0 (144.7 ps)
   * - slew / capacitance pins over, ss
     - 126 / 3
     - 109 / 1
   * - slew / capacitance pins over, tt
     - 1 / 2
     - 1 / 0
   * - hclk skew at the registers
     - 0.671 ns
     - 1.000 ns
   * - mod_clk insertion and skew
     - 5.252 and 0.798 ns
     - 5.225 and 0.791 ns
   * - power on the workload (SRAMs estimated)
     - 77.4 mW
     - 77.4 mW
   * - IR drop, DRC, LVS, antennas, router
     - 0.50%, 0, pass, 0, 0
     - 0.50%, 0, pass, 0, 0

Of the 109 slew pins at ss, 70 are inputs of leaf buffers in the clk_cmd, mod_clk and
clk_fir_regs trees (0.8 to 0.92 ns) and 26 are antenna diodes, clock loads and tree buffer
inputs on the same trees, whose clkbuf_16 drivers are at their largest size. One is
u_est1's read clock, and 12 are logic and SRAM data pins.

The hclk skew rose because the ECO's repeater for u_regs/fir_cfg[0] brought its clock pin
under 150 ps at tt and made it the latest hclk register (3.285 ns, against 2.951 ns for the
next). Moving that register onto a nearer leaf of the same clock gate would keep its level
count; it is not written yet.

Project checks: 6 of 7 pass (floorplan, xcheck, scan_flush with 8 of 8 chains, idle power
9.95%, utilization, feed points); the clock tree fails on mod_clk insertion and skew and hclk
skew. The hand-off views were written with the min views, and the hand-off check passes:
150 output slacks within 0.226 ns of sign-off, output hold 0.059 to 0.203 ns pessimistic.

Runs 24 and 25: make signoff with leaf moves in the post-route ECO
====================================================================

Run 24: a clean clone of commit a41507c beside the project's folder, with an empty build
folder and an empty HOME, ran ``make signoff NUM_CORES=8`` from 03:44. Its top make was
stopped (SIGSTOP) during detailed routing at 05:19, while the ECO variants of run 23 were
judged, and resumed at 06:31 after the clone was checked out to commit 5f0d576. The
commits between change flow/eco.tcl, flow/eco_skew.tcl (new), a comment in the Makefile and
files in runs/; the finish stage after routing reads none of them, and the ECO, sign-off,
project checks and hand-off read those of 5f0d576. It took 13,955 s from start to end,
1 h 12 min of it stopped. Every stage before the ECO gave the database of runs 16 to 22
(5_2_route.odb sha1 7267a4854937234f8b7e, 5_route_before_eco.odb 5b69cc1a59ba34eddae2).

Run 25: a clean clone of commit 5f0d576, with an empty build folder and an empty HOME, ran
``make signoff NUM_CORES=8`` from 06:30 without a stop. Its session ended before the run
did, and its build folder was lost with the machine, so it left no figures. Run 26
(r26_clean_build.rst) repeats it.

The ECO round (flow/eco.tcl) in both: drivers sized for slew and capacitance, SRAM outputs
buffered, u_regs/fir_cfg[0] moved onto a nearer leaf of its clock gate
(clknet_1_0__leaf_u_regs/gclk[2]) instead of a repeater, wire estimates for the 35 new nets,
setup sizing, 4 leaf moves (state[25], state[24], state[18], state[16] of the loop model),
hold repair:

.. code-block:: text

   eco, after setup sizing
     ss_100C_1v60  setup  -0.039 ns (total   -0.126)  hold   0.255 ns  slew or capacitance pins over  111
   eco, after leaf moves
     ss_100C_1v60  setup  -0.023 ns (total   -0.048)  hold   0.255 ns  slew or capacitance pins over  111
   eco, after hold repair, the hold buffers' nets unestimated
     ff_n40C_1v95  setup   3.676 ns (total    0.000)  hold   0.050 ns  slew or capacitance pins over    1

Sign-off of run 24 (commit 5f0d576's files):

.. code-block:: text

   OPEN  electrical   13 of 19 items passed
         fail slew/func/ss_100C_1v60: 107 pins over; worst u_est1/u_macro/clk1 1.425 ns, clkbuf_leaf_25_clk_cmd/A 0.9157 ns
         fail capacitance/func/ss_100C_1v60: 1 pins over; worst u_est0/u_macro/dout0[20] 28.35 fF (at most 27.56)
         fail slew/func/tt_025C_1v80: 1 pins over; worst u_est1/u_macro/clk1 0.9904 ns
   OPEN  slack        41 of 42 items passed
         fail setup/func/ss_100C_1v60: -0.049655 ns, u_lms/u_model/state[22]$_DFFE_PN0P_/Q to
              u_lms/u_model/state[17]$_DFFE_PN0P_/D; 10 of 13321 endpoints miss, by 0.2995 ns in all
   PASS  clocks       16 of 16 items passed
   PASS  record       21 of 21 items passed
   SIGNOFF OPEN dfe (not signed off): 28 passed; open: slack, electrical; not applicable: frozen, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - figure
     - run 22
     - run 24
   * - setup, func, ss_100C_1v60
     - -0.068 ns, 9 endpoints, 0.429 ns in all
     - -0.050 ns, 10 endpoints, 0.300 ns in all
   * - hold, both modes
     - +0.046 ns
     - +0.047 ns
   * - clock pins over 150 ps at tt
     - 0 (144.7 ps)
     - 0 (144.7 ps)
   * - slew / capacitance pins over, ss
     - 109 / 1
     - 107 / 1
   * - slew / capacitance pins over, tt
     - 1 / 0
     - 1 / 0
   * - hclk skew at the registers
     - 1.000 ns
     - 0.677 ns
   * - mod_clk insertion and skew
     - 5.225 and 0.791 ns
     - 5.228 and 0.796 ns
   * - power on the workload (SRAMs estimated)
     - 77.4 mW
     - 77.4 mW
   * - IR drop, DRC, LVS, antennas, router
     - 0.50%, 0, pass, 0, 0
     - 0.50%, 0, pass, 0, 0

Setup reads -0.050 ns where variant f3a of run 23 read -0.044 ns: the two differ in the
new nets' wire estimates and in the nearer-leaf move of u_regs/fir_cfg[0]; the ECO's view
at ss_100C_1v60 is the same for both (-0.023 ns after the leaf moves), so the 6 ps come
from the reroute. The worst
path still starts at state[22], whose leaf (clknet_leaf_77_clk_cal_regs) clocks it 0.28 ns
after the other state registers; moving it ahead of the sizing made the sizing's reroute
cost more than it gained (run 23, f1), and after the sizing the search found no move of it
that raised the worst slack.

Of the 107 slew pins at ss, 68 are inputs of leaf buffers in the clk_cmd, mod_clk and
clk_fir_regs trees, 17 antenna diodes, 5 tree buffer inputs and 4 clock loads on the same
trees, whose clkbuf_16 drivers are at their largest size; one is u_est1's read clock
(1.425 ns), one an SRAM data input, and 11 are logic pins.

Project checks: 6 of 7 pass (floorplan, xcheck, scan_flush with 8 of 8 chains, idle power
9.95%, utilization, feed points); the clock tree fails on mod_clk insertion (5.228 ns) and
skew (0.796 ns) and hclk skew (0.677 ns). hclk's latest registers are now u_regs/irq_status
at 2.962 ns. The hand-off check passes: 150 output slacks within 0.226 ns of sign-off.

``signoff run --only slack --record`` on run 24's layout wrote its setup and hold figures
to runs/signoff.csv.

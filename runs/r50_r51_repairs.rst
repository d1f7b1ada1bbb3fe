Runs 50 and 51: the RTL repairs laid out
=========================================

Both runs are ``make signoff`` from clean clones, on the RTL with the calibration and control
repairs (tb/README.rst, tests ``races``). Synthesis and the floorplan are the same in both:
87,021 cells in the flow's synthesis report, 45.95% utilization at the floorplan (run 48:
45.94%).

Run 50: routability-driven placement
------------------------------------

Commit b5dfe5e, ``NUM_CORES=12``, from 11:59. Timing-driven global placement took 31 minutes.
The clock tree stage read +0.153 ns of setup on placement parasitics, but the repair at
global routing ended at -1.474 ns, and the shift hold stage then read -1.917 ns (run 48:
-0.735 ns), all in the loop model's recursion:

.. code-block:: text

   Startpoint: u_lms/u_model/digits_re[1]$_DFF_PN0_
   Endpoint: u_lms/u_model/state[11]$_DFFE_PN0P_
        1    0.319    0.493    0.623   16.204 ^ u_lms/u_model/place9642/X (sky130_fd_sc_hd__clkbuf_16)
        1    0.002    0.084    0.231   16.434 v u_lms/u_model/_2948_/Y (sky130_fd_sc_hd__nor2_4)
                                       -1.917   slack (VIOLATED)

The path holds 3.3 ns of wire buffers. Its net from place9642 (826, 1578 um) to _2948_ (828,
1156 um) has 421 um between its pins and was routed at 1,721 um, round the estimate SRAMs'
row (y = 1169.6 to 1567.1 um), because the loop model lay on both sides of that row: 4,636 of
its 10,443 cells above it after placement. The first, wirelength-only placement
(3_1_place_gp_skip_io) had held all of them below it. Routability mode inflates the cells in
dense areas during timing-driven placement, and the dense model was spread over the macro
row, although global routing used at most 36% of met1 with no overflow.

The ECO's first round read -1.842 ns and 639 slew or capacitance pins at ss before its
changes, and sign-off's parasitics after it read -1.336 ns and 100 pins. The run was stopped
in its second round, since no ECO closes that gap.

Run 51: placement without routability mode
------------------------------------------

Commit 707cba9 (``GPL_ROUTABILITY_DRIVEN = 0``), ``NUM_CORES=10``, from 13:44.

.. list-table::
   :header-rows: 1

   * - figure
     - run 50
     - run 51
   * - loop model cells above the estimate SRAMs' row after placement
     - 4,636 of 10,443
     - 2,190 of 9,996
   * - loop model, y of 10% to 90% of its cells
     - 919 to 1678 um
     - 876 to 1610 um
   * - setup at the clock tree stage, placement parasitics
     - +0.153 ns
     - +0.220 ns
   * - setup after the repair at global routing
     - -1.474 ns
     - -0.066 ns
   * - setup after the shift hold stage, global routing parasitics
     - -1.917 ns (total -46.9)
     - -0.322 ns (total -4.3)

Global routing of run 51 used at most 31.92% of met1 (run 50: 36.26%), with no overflow. Detailed
routing took 29 minutes and, with three antenna passes, the stage 52 minutes.

Before the ECO, sign-off ran on a copy of the routed database (variant pre, ``signoff run
-D variant=pre -j 4``, without ``--record``):

.. code-block:: text

   OPEN  slack        41 of 42 items passed
         fail setup/func/ss_100C_1v60: -0.2675 ns, u_lms/u_model/digits_re[9]$_DFF_PN0_/Q to
              u_lms/u_model/state[11]$_DFFE_PN0P_/D; 15 of 13716 endpoints miss, by 2.732 ns in all
   OPEN  electrical   7 of 19 items passed
         fail slew/func/ss_100C_1v60: 444 pins over; worst u_lms/u_model/u_tree_re/u_level2b/_252_/A1 7.631 ns
         fail capacitance/func/ss_100C_1v60: 4 pins over; worst u_cmd/addr[1]$_DFFE_PN0P_/Q 612.7 fF (at most 365.3)
   FAIL  record       16 of 21 items passed
         fail cell_area_um2, excepted_endpoints, setup_slack_ns against run 48's figures
   PASS  drc, lvs, rtl, equiv, gatesim (24 of 24), crossings (7 of 7), clocks, routing, antenna, power, ir, ...
   SIGNOFF FAIL dfe (not signed off): 27 passed; failed: record; open: slack, electrical

Hold was met in both modes at every corner (worst +0.008 ns, shift, ff). The hand-off views of
this variant were written and checked corner by corner (``make handoff-check VARIANT=pre``):
ff_n40C_1v95 passes (150 output slacks, output hold through the min view included, largest
difference 0.069 ns), tt_025C_1v80 passes (0.113 ns), and ss_100C_1v60 fails on 37 hclk
outputs, whose setup slack through the model is 0.20 to 0.215 ns below sign-off's against an
allowance of 0.182 ns. The model is pessimistic there, not optimistic.

The ECO's first round read -0.267 ns and 461 slew or capacitance pins at ss before its
changes, and +0.059 ns with 17 pins after its sizing (1 clock net split, 32 buffers, 38 cells
added, 211 resized or moved). Its reroute of 1,099 nets met DRT-1231 at
u_lms/history_valid[14], and the retry became a near-full reroute (about 40 minutes). The
round with its finish took 60 minutes, and the make was stopped as its second round began,
because a second round and a whole sign-off after it could not finish in the session. The
layout is therefore that of ``make signoff ECO_ROUNDS=1``.

Sign-off of the final database, by hand with ``--record -j 12``:

.. code-block:: text

   OPEN  electrical   17 of 19 items passed
         fail slew/func/ss_100C_1v60: 135 pins over; worst u_fir/u_rail_q/_4688_/A 0.8513 ns (at most 0.75)
         fail slew/shift/ss_100C_1v60: 135 pins over; same pins
   FAIL  slack        42 of 43 items passed
         fail pending/*: nothing fails under the pending row dfe:slack: remove the row
   PASS  lvs, rtl, ir, power, routing, equiv, gatesim (24 of 24), clocks, crossings, bench, mutants, antenna, grid, ...

The run's pending file still held a row for slack, written before the run from the ECO's
view, and sign-off failed the slack check on that row alone ("nothing fails under the pending
row dfe:slack: remove the row"): setup and hold are met in both modes at every corner. The
row was removed, and ``signoff run --only parasitics,slack,electrical -j 4`` on the same
database passed slack, 42 of 42 items (setup +0.082 ns func ss, hold +0.002 ns shift ff,
+0.048 ns func ff), and left electrical open.

Project checks (scripts/project_checks.sh base): 6 passed, 2 failed.

.. list-table::
   :header-rows: 1

   * - check
     - run 48
     - run 51
   * - floorplan, widest gate-copy span
     - 776 um, FAIL
     - 540 um, pass
   * - clock_tree: mod_clk insertion, skew; hclk, bb_clk skew
     - 4.144, 0.928; 0.267, 0.029 ns
     - 3.659, 0.533; 0.593, 0.069 ns
   * - clock_tree: mod_clk tree nets over 0.5 ns
     - 10
     - 7 (worst mod_clk_gate_fir_25_clk, 0.687 ns)
   * - clock_tree_shift: scan_clk skew over 5,953 registers
     - not measured
     - 0.978 ns, FAIL (6.889 ns at u_ofifo/rd_bin[3] to 7.867 ns at u_lms/u_model/state[26])
   * - idle power
     - could not annotate the gate copies
     - 10.93% (10.187 / 93.163 mW), 75 of 75 gates annotated, pass
   * - xcheck, scan_flush, utilization, feed points
     - pass
     - pass (8 of 8 chains, 45.95%)

The scan_clk skew comes from flow/cts_finish.tcl's shift balance, which brings each domain's
mean scan_clk arrival to within 0.15 ns of the mod_clk domain's. The bb_clk and hclk
registers then sit near the mod_clk mean, below the mod_clk registers' spread of 0.53 ns.

Not done: the second ECO round of ``make eco``; ``make eco-hold`` on this layout (tested only
on variant h1, a copy of run 50's routed database, where it read shift hold +0.048 ns at ff
before its repair and was stopped in its antenna passes); the hand-off views of the final
database, written only for variant pre.

Hand-off check of variant pre
-----------------------------

The check failed at ss_100C_1v60 on every hclk output, with the model pessimistic:

.. code-block:: text

   FAIL pm_bb_stop_ack setup: 7.859 ns through the model, 8.074 ns in sign-off, -0.215 apart, 0.182 allowed
   apart, output setup hclk       37 ports, -0.215 to -0.195 ns
   apart, output hold hclk        37 ports, -0.084 to -0.056 ns
   handoff_check: ss_100C_1v60, 37 failures

pm_bb_stop_ack was traced with ``report_checks -format full_clock_expanded`` through the
flat design under the mode SDC and sign-off's parasitics, and through the check's model
instance. The clock-to-output path agrees to 0.011 ns, so no derate is applied twice. The
whole gap is in the required time. Sign-off counts the port budget from the clock at
u_regs/tau_thr1[4], the register that it takes as nearest the mean, and OpenSTA takes that
clock arrival with the late derate for setup and the early derate for hold, with no
reconvergence credit. The check counted from the plain mean over all hclk registers.

.. list-table::
   :header-rows: 1

   * - pm_bb_stop_ack at ss_100C_1v60
     - flat design, as sign-off times it
     - check before the fix (model)
   * - arrival at the port from the hclk edge
     - 4.170 ns
     - 4.181 ns
   * - clock arrival that the budget counts from, setup
     - 2.843 ns (reference register, late)
     - 2.640 ns (mean)
   * - clock arrival that the budget counts from, hold
     - 2.570 ns (reference register, early)
     - 2.640 ns (mean)
   * - setup slack
     - 8.074 ns
     - 7.859 ns
   * - hold slack
     - 1.128 ns
     - 1.059 ns

The reference register's arrival is 2.706 ns midway between early and late, 0.066 ns later than
the mean of 2.640 ns, because no hclk register lies nearer. The late derate adds 0.137 ns,
and the two give the 0.20 ns on setup. On hold they work against each other (0.070 ns).
The same rule explains mod_clk (0.161 ns of derate, no offset) and bb_clk (0.072 ns), and
half the figures at tt_025C_1v80.

scripts/handoff_check.tcl now writes its copy of the hand-off SDC with each port delay
counted from sign-off's reference arrival, as sign-off's timing report lists it, with the
late derate for -max and the early derate for -min. The models, the hand-off SDCs and the
allowance are unchanged. ``make handoff handoff-check VARIANT=pre SIGNOFF_OUT=build/signoff/pre``
rebuilt the views and gave the following output slacks.

.. list-table::
   :header-rows: 1

   * - corner
     - before: largest difference, failures
     - after: largest difference, failures
   * - ss_100C_1v60
     - -0.215 ns (pm_bb_stop_ack setup), 37
     - -0.015 ns (irq hold), 0
   * - tt_025C_1v80
     - -0.113 ns (pm_bb_stop_ack setup), 0
     - -0.012 ns (pm_bb_stop_ack setup), 0
   * - ff_n40C_1v95
     - -0.069 ns (mod_dac_test_en setup), 0
     - -0.010 ns (pm_bb_stop_ack setup), 0

The fixed check still fails on bad models at ss_100C_1v60. A copy of the model with the
pm_bb_stop_ack rise table 0.3 ns slower fails on that port alone (-0.328 ns). A model
written with the SDC's derates in its session fails on 75 output hold slacks (up to
-0.538 ns at mod_dac_test[0]). Its max tables are the same as the nominal model's, since
write_timing_model writes no derate, but its min view is shortened by the derated spread
between the latest and earliest paths.

The allowance of 5% of the mean arrival and 50 ps was set to absorb the derate on the
reference arrival, which the check now reproduces. With the largest difference at 0.015 ns,
it has that margin spare. Input slacks remain for information only.

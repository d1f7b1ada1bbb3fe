Run 20: make signoff from a clean checkout, ECO in two rounds
==============================================================

A clean clone of commit f4dda28 beside the project's folder, with an empty build folder, ran
``make signoff NUM_CORES=8``: the flow of run 16, the post-route ECO of run 18 in two rounds,
the whole sign-off, the project checks and the hand-off views. It took 13,324 s (3 h 42 min);
runs 18 and 19 shared the machine for its first two hours. Every stage before the ECO wrote
the same database as runs 16 and 19 (5_2_route's sha1 7267a4854937234f8b7e in all three), and
each ECO round gave run 18's figures to the last digit, the DRT-1231 retry of the second round
included.

.. code-block:: text

   eco, before                                   (round 2: round 1's result, extracted)
     ss_100C_1v60  setup  -0.214 ns (total   -1.487)  hold   0.296 ns  slew or capacitance pins over  107
     tt_025C_1v80  setup   2.933 ns (total    0.000)  hold   0.114 ns  slew or capacitance pins over    1
     ff_n40C_1v95  setup   3.820 ns (total    0.000)  hold   0.051 ns  slew or capacitance pins over    0

   OPEN  electrical   11 of 19 items passed
         fail slew/func/ss_100C_1v60: 126 pins over; worst u_est1/u_macro/clk1 1.498 ns, clkbuf_leaf_25_clk_cmd/A 0.9077 ns
         fail capacitance/func/ss_100C_1v60: 3 pins over; worst u_hist_i1/u_macro/dout1[30] 30.3 fF (at most 27.56)
         fail slew/func/tt_025C_1v80: 1 pins over; worst u_est1/u_macro/clk1 1.039 ns
   OPEN  slack        41 of 42 items passed
         fail setup/func/ss_100C_1v60: -0.24621 ns, u_lms/u_model/state[26]$_DFFE_PN0P_/Q to
              u_lms/u_model/state[20]$_DFFE_PN0P_/D; 13 of 13321 endpoints miss, by 2.279 ns in all
   FAIL  clocks       16 of 17 items passed
         fail pending/*: nothing fails under the pending row dfe:clocks: remove the row
   PASS  lvs          10 of 10 items passed
   PASS  drc          3 of 3 items passed, 1702 s
   PASS  record       21 of 21 items passed
   SIGNOFF FAIL dfe (not signed off): 27 passed; failed: clocks; open: slack, electrical; not applicable: frozen, rebuilt, levels, faults

Hold is met in both modes at every corner (worst +0.049 ns, shift mode at ff_n40C_1v95), and
every clock item passes: the clock-pin slew at tt_025C_1v80 is at most 146 ps. The clocks
check fails on its pending row alone, which commit f4dda28 still held. Commit 4a9079c removed
it, and ``signoff run --only slack,clocks,electrical`` on this layout at that commit gave
PASS for clocks (16 of 16 items) and the same open slack and electrical items. The whole
sign-off was not run again at that commit.

Sign-off figures: power 77.4 mW on the workload (43.8 mW of it the SRAMs' typical view, an
estimate), IR drop 0.50% (8.91 mV on VGND), 0 DRC and router violations, 3.46 m of wire,
99,977 placed cells, 677,063 um2 of cells.

Project checks: 6 of 7 pass (floorplan, xcheck, scan_flush with 8 of 8 chains, idle power
9.92%, utilization, feed points); the clock tree fails:

.. code-block:: text

   mod_clk  register  rise    5376    8-11   3.947   4.253   4.746   0.798
   hclk     register  rise     375     5-7   2.284   2.582   2.956   0.671
   mod_clk insertion 5.252 ns, limit 3.5 ns FAIL
   mod_clk skew 0.798 ns at the registers (rise edge), limit 0.6 ns FAIL
   hclk skew 0.671 ns at the registers (rise edge), limit 0.6 ns FAIL

The hclk root repeater took 0.77 ns off every hclk register's arrival (2.284 to 2.956 ns,
against 3.045 to 3.821 ns in run 19) and 0.105 ns off hclk's skew.

The hand-off check fails on three output hold slacks: bb_first 0.358 ns apart (0.118
allowed), hreadyout 0.333 ns (0.176), bb_valid 0.183 ns (0.118), each more optimistic
through the ss_100C_1v60 model. The model holds one arc per output, written from the
longest path (cell_rise of bb_first from 3.44 ns at the smallest load); in sign-off,
bb_first's setup path starts at u_pmc/u_bb/rd_link_a and its hold path at
u_ofifo/out_word[33], a shorter one that the model does not carry. A model with the shortest
paths as well is not written yet.

Run 19: make signoff from a clean checkout, with the post-route ECO
====================================================================

A clean clone of commit 0fb3d6c beside the project's folder, with an empty build folder, ran
``make signoff NUM_CORES=8``: the flow of run 16 with the ECO stage (one round, the view of
run 17) at its end, the whole sign-off, the project checks and the hand-off views. It took
10,437 s (2 h 54 min) with two other runs sharing the machine for most of it; DRC alone took
52 minutes of the sign-off's.

Every stage up to global routing wrote the same database as run 16 (the sha1 of each stage's
.odb in the flow's summary, 1_synth to 5_1_grt, is the same), and the ECO gave run 17's
figures to the last digit, so the flow repeats exactly at 8 threads.

.. code-block:: text

   OPEN  electrical   13 of 19 items passed
         fail slew/func/ss_100C_1v60: 115 pins over; worst clkbuf_0_hclk_root/A 1.514 ns, u_est1/u_macro/clk1 1.442 ns
         fail capacitance/func/ss_100C_1v60: 1 pins over; worst u_est0/u_macro/dout0[20] 27.98 fF (at most 27.56)
   OPEN  slack        37 of 42 items passed
         fail setup/func/ss_100C_1v60: -0.20857 ns, u_lms/u_model/state[29]$_DFFE_PN0P_/Q to
              u_lms/u_model/state[25]$_DFFE_PN0P_/D; 11 of 13321 endpoints miss, by 1.598 ns in all
         fail hold/func/ff_n40C_1v95: -0.038932 ns, u_ahb/hrdata[7]$_DFFE_PN0P_/Q to u_regs/fir_cfg[18]$_DFF_PN0_/SCD
   OPEN  clocks       14 of 16 items passed
         fail slew/func/tt_025C_1v80: 185.64 ps (at most 150), u_regs/fir_cfg[20]$_DFF_PN0_/CLK; 7 of 5817 pins over
   PASS  drc          3 of 3 items passed, 3118 s
   PASS  record       21 of 21 items passed
   SIGNOFF OPEN dfe (not signed off): 27 passed; open: slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults

Lock, design, size, bench, structure, coverage, equivalence, crossings, placement, antennas,
grid, macros, gate-level simulation, mutants, parasitics, corners, power, exceptions,
constraints, IR drop, rtl, routing, LVS, DRC, goals and record pass. Every failing item is
under a pending row, so the verdict is OPEN, not FAIL.

Project checks: 6 of 7 pass (floorplan, xcheck, scan_flush with 8 of 8 chains, idle power
9.94%, utilization, feed points); the clock tree fails:

.. code-block:: text

   mod_clk  register  rise    5376    8-11   3.956   4.261   4.757   0.801
   hclk     register  rise     375     5-6   3.045   3.358   3.821   0.776
   mod_clk insertion 5.227 ns, limit 3.5 ns FAIL
   mod_clk skew 0.801 ns at the registers (rise edge), limit 0.6 ns FAIL
   hclk skew 0.776 ns at the registers (rise edge), limit 0.6 ns FAIL

The hand-off check fails on three output hold slacks, each more optimistic through the
ss_100C_1v60 model than in sign-off: bb_first 0.389 ns apart (0.118 allowed), hreadyout
0.315 ns (0.216), bb_valid 0.222 ns (0.118). Leaving the derates out of the model's SDC
(commit bb5b6dc) did not change bb_first on this layout (0.389 ns in run 16 as well); the
cause is open.

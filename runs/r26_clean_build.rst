Run 26: make signoff from a clean clone of the final ECO
=========================================================

A clean clone of commit 5f04fc9 (whose flow, ECO, constraints and checks are those of
commit 5f0d576; the commits between change only run records and the README) beside the
project's folder, with an empty build folder and an empty HOME, ran
``make signoff NUM_CORES=8`` from 09:13 to 11:46 without a stop: 9,204 s, on a newly set up
machine. Every stage before the ECO gave the database of runs 16 to 24 (5_2_route.odb sha1
7267a4854937234f8b7e). The ECO round's view equals run 24's (-0.039 ns after the sizing,
-0.023 ns after four leaf moves, hold +0.050 ns at ff_n40C_1v95).

Sign-off:

.. code-block:: text

   OPEN  electrical   13 of 19 items passed
         fail slew/func/ss_100C_1v60: 107 pins over; worst u_est1/u_macro/clk1 1.425 ns (at most 0.75), clkbuf_leaf_25_clk_cmd/A 0.9157 ns
         fail capacitance/func/ss_100C_1v60: 1 pins over; worst u_est0/u_macro/dout0[20] 28.35 fF (at most 27.56)
         fail slew/func/tt_025C_1v80: 1 pins over; worst u_est1/u_macro/clk1 0.9904 ns (at most 0.75)
   OPEN  slack        41 of 42 items passed
         fail setup/func/ss_100C_1v60: -0.049655 ns (at least 0), u_lms/u_model/state[22]$_DFFE_PN0P_/Q to
              u_lms/u_model/state[17]$_DFFE_PN0P_/D; 10 of 13321 endpoints miss, by 0.2995 ns in all
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          10 of 10 items passed
   PASS  record       21 of 21 items passed
   figures: ... power_mw=77.444 period_ns=12.121 setup_slack_ns=-0.049655 hold_slack_ns=0.047165 ...
   SIGNOFF OPEN dfe (not signed off): 28 passed; open: slack, electrical; not applicable: frozen, rebuilt, levels, faults

Every figure equals run 24's (r24_r25_clean_builds.rst), so runs/signoff.csv, recorded
from run 24, stands unchanged and the record check passes on it. Project checks: 6 of 7 pass
(floorplan, xcheck, scan_flush 8 of 8 chains, idle power 9.95%, utilization, feed points);
clock_tree fails on mod_clk insertion 5.228 ns, mod_clk skew 0.796 ns and hclk skew 0.677 ns
(bb_clk 0.021 ns). The hand-off views were written one corner a session and the hand-off
check passes: 150 output slacks, largest difference 0.226 ns (mod_dac_test_en, setup).
make signoff ends with status 2 for the open sign-off items and the clock_tree check.
The layout picture is runs/routed_r26.png.

ECO variants on run 26's routed layout
--------------------------------------

Both start from run 26's database before its ECO (6_final.odb of the first finish), run one
ECO round with ``NUM_CORES`` 4 and 3, and are judged by
``signoff run signoff/dfe.toml --only slack,electrical,clocks``.

.. list-table::
   :header-rows: 1

   * - variant
     - ECO settings
     - setup, func, ss
     - hold
     - slew / capacitance pins, ss
     - at tt
   * - run 26
     - default
     - -0.0497 ns, 10 endpoints, 0.300 ns
     - +0.047 ns
     - 107 / 1
     - 1 slew
   * - f5
     - DFE_ECO_MOD_CLK_COPIES=1
     - -0.0582 ns
     - +0.016 ns
     - 25 / 2
     - 1 capacitance
   * - f6
     - DFE_ECO_MOD_CLK_COPIES=1, HOLD_SLACK_MARGIN=0.08 on the eco-round's command line
     - -0.0504 ns, 10 endpoints, 0.288 ns
     - +0.027 ns
     - 35 / 2
     - 1 capacitance

f5 repeats run 23's f5 to the picosecond on the same pre-ECO layout. Its copies moved
some mod_clk capture clocks, and its hold repair, aimed at +0.05 ns in the ECO's view, left
+0.016 ns after extraction: the view misses 0.034 ns of hold. f6 aims hold repair at
+0.08 ns (view +0.081 ns at ff, sign-off +0.027 ns). Its 14 driver copies and 35 repeaters
took u_est1's read clock and every slew pin at tt off the list and left 35 slew pins at ss
(worst clkbuf_leaf_35_clk_cmd/A and ANTENNA_932/DIODE, 0.865 ns), with setup within 1 ps of
run 26's. Both copy variants add a capacitance pin: u_est0/u_macro/dout0[9] at 28.66 fF and
dout0[20] at 29.54 fF (limit 27.56), since their reroute lengthens those two SRAM outputs'
nets. f6 is the best balance measured, but it is not the flow's default: it came after run
26, and a clean-checkout run of it (about 2 h 35 min) did not fit before this record.
scripts/clock_tree.tcl on f6 (its sign-off ss parasitics) reads mod_clk insertion 4.959 ns
and skew 1.077 ns, hclk skew 0.708 ns and bb_clk 0.024 ns, against 5.228, 0.796, 0.677 and
0.021 ns in run 26: the copies shorten the mod_clk trees but spread them, as in run 23.

Run 16: release 1.0, one make signoff from a clean checkout
=============================================================

This run is the release build. A clean clone of commit 06bc78c, with an empty build folder,
ran ``make signoff NUM_CORES=8``: synthesis, floorplan, placement, tree, routing with the
shift hold stage, GDS, the whole sign-off run, the project checks, and the hand-off views
with their check. It took 6,498 s (1 h 48 min). The flow is run 13's, but run 13 was built
stage by stage across several commits, and this is the first time the flow ran in one
sequence from synthesis, so its figures differ from run 13's.

.. code-block:: text

   OPEN  slack        37 of 42 items passed
         fail setup/func/ss_100C_1v60: -0.43823 ns, u_lms/u_model/state[26]$_DFFE_PN0P_/Q to
              u_lms/u_model/state[25]$_DFFE_PN0P_/D; 15 of 13321 endpoints miss, by 4.553 ns in all
         fail hold/func/ff_n40C_1v95: -0.040131 ns, u_ahb/hrdata[7]$_DFFE_PN0P_/Q to
              u_regs/fir_cfg[18]$_DFF_PN0_/SCD; 4 of 13265 endpoints miss
   OPEN  clocks       14 of 16 items passed
         fail slew/func/tt_025C_1v80: 185.45 ps (at most 150), u_regs/fir_cfg[20]$_DFF_PN0_/CLK; 7 of 5817 pins over
   OPEN  electrical   7 of 19 items passed
         fail slew/func/ss_100C_1v60: 893 pins over; worst u_lms/u_model/u_tree_im/u_level2a/_260_/B1 3.644 ns
         fail capacitance/func/ss_100C_1v60: 10 pins over; worst u_ahb/place12317/X 396.5 fF (at most 353.4)
   FAIL  record       20 of 21 items passed
         fail excepted_endpoints: 7654, recorded as 7642 (within 0.02)
   SIGNOFF FAIL dfe (not signed off): 25 passed; failed: record; open: slack, clocks, electrical

The lock check reads not applicable in a clone outside the project's folder, where the
locked limits are not found beside it. The record check fails on one figure: runs/signoff.csv
holds run 13's figures, and this run's constraints except 12 endpoints more (7,654 against
7,642); the cause was not traced. The shift hold
stage kept 101 cells and met hold at both corners with global-route parasitics (+0.052 ns);
the extracted layout misses it by up to 40 ps at ff_n40C_1v95 and 27 ps at tt_025C_1v80 on
four endpoints, in both modes, the worst a scan data pin of the register file.

Of the project checks, six pass and the clock tree fails. hclk now fails its skew as well. Its
latest registers, u_regs/fir_cfg, arrive 0.46 ns after the mean.

.. code-block:: text

   mod_clk  register  rise    5376    8-11   3.960   4.263   4.756   0.797
   mod_clk  sram      fall      16    7-12   4.075   4.386   5.218   1.143
   bb_clk   register  rise      66     2-2   1.414   1.426   1.435   0.021
   hclk     register  rise     375     5-6   3.048   3.360   3.822   0.774
   mod_clk insertion 5.218 ns, limit 3.5 ns FAIL
   mod_clk skew 0.797 ns at the registers (rise edge), limit 0.6 ns FAIL
   hclk skew 0.774 ns at the registers (rise edge), limit 0.6 ns FAIL

The hand-off check fails on three output hold slacks (bb_first 0.389 ns, bb_valid 0.222 ns
and hreadyout 0.315 ns more optimistic through the ss_100C_1v60 model than in sign-off).
The cause is the model's SDC, which kept the derates, so write_timing_model wrote
late-derated arcs that the check derates a second time. Commit bb5b6dc leaves the derates
out of the model's SDC, which on run 13's layout brought the two worst from 0.41 and 0.45 ns
to 0.16 and 0.25 ns. The views of this release were built before that change.

.. list-table::
   :header-rows: 1

   * - figure
     - run 13
     - run 16
   * - setup, func, ss_100C_1v60
     - -0.498 ns, 15 endpoints (5.65 ns)
     - -0.438 ns, 15 endpoints (4.55 ns)
   * - hold, func and shift
     - met (+0.018 ns, ff)
     - -0.040 ns (ff), -0.027 ns (tt), 4 endpoints
   * - clock pins over 150 ps, tt_025C_1v80
     - 9, worst 419 ps
     - 7, worst 185 ps
   * - slew / capacitance pins over, ss_100C_1v60
     - 881 / 9
     - 893 / 10
   * - mod_clk insertion, skew at the registers
     - 5.054 / 1.053 ns
     - 5.218 / 0.797 ns
   * - hclk skew at the registers
     - 0.491 ns
     - 0.774 ns
   * - IR drop, VPWR / VGND
     - 0.39% / 0.50%
     - 0.39% / 0.50%
   * - DRC / LVS / antennas / routing
     - 0 / pass / 0 / 0
     - 0 / pass / 0 / 0
   * - power on the workload, tt (SRAMs estimated)
     - 77.2 mW
     - 77.5 mW
   * - idle over full-load standard-cell power
     - 10.03%
     - 9.92% (9.78 / 98.64 mW)
   * - utilization, floorplan / placed
     - 45.94% / 48.44%
     - 45.94% / 48.36%
   * - scan chains shifted on the final netlist
     - 8 of 8
     - 8 of 8 (5817 flops)

The stop and restart runs of run 10 were repeated on this run's final netlist
(tests/netlist/stop_restart.sh with seeds 1 to 5, zero delay). All 20 runs passed, with no
word lost outside the stop windows or duplicated.

.. list-table::
   :header-rows: 1

   * - design
     - domain
     - events per seed
     - mod_clk cycles
     - words compared
     - flushed in windows
     - lost or duplicated
   * - RTL
     - mod
     - 200
     - 25,879 to 26,932
     - 2,626 to 2,658
     - 2,708 to 2,740
     - 0
   * - RTL
     - bb
     - 200
     - 30,790 to 32,431
     - 2,021 to 2,260
     - 3,106 to 3,345
     - 0
   * - netlist
     - mod
     - 200
     - 25,476 to 26,592
     - 2,647 to 2,783
     - 2,583 to 2,719
     - 0
   * - netlist
     - bb
     - 200
     - 31,016 to 31,654
     - 2,117 to 2,147
     - 3,219 to 3,249
     - 0

The whole sign-off was then repeated on a copy of this run's layout with the files of commit
8f75ab6 and --record, so runs/signoff.csv now holds run 16's figures. It gave SIGNOFF OPEN,
26 checks passing, with the same slack, clock and electrical figures.

The layout picture of this run is runs/routed_r16.png.

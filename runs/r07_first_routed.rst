Run 07: the first routed run and the first whole sign-off
==========================================================

This run took the RTL of commit 5965970, whose rails still had two history write registers,
through the flow of commit 89e3e97 with 8 threads: the second placement, the project's
clock tree, and global routing with met2 reserved at 0.3, 60 rounds and the tree's
non-default rules taken off (commit 8c6c867). Detailed routing took 30 minutes and ended
with 0 violations and 0 antenna violations. `signoff run signoff/dfe.toml` then ran every
check on the routed database in 24 minutes, drc taking most of it.

Every layout and deck check passed: placement, macros, grid, routing, antenna, drc (0
violations, the SRAMs as black boxes), lvs, parasitics and corners. So did gatesim, size,
equiv, structure, crossings, power (77.4 mW on the workload, 43.8 mW of it in the SRAMs'
Liberty, an estimate), ir (0.50%, 9.0 mV, against 3%), sdc, constrained and exceptions.

.. list-table::
   :header-rows: 1

   * - check
     - worst
     - count
     - cause
   * - setup, func, ss_100C_1v60
     - -0.488 ns
     - 12 endpoints
     - loop model recursion; the placer had split the calibration unit over the north strip and the channel
   * - hold, func, ss to ff
     - -0.599 ns
     - 5 to 7 endpoints
     - scan_in[2] to the first flop of chain 2; the flow timed the port at 10 ns and left the hold
   * - hold, shift, ss
     - -3.430 ns
     - 180 endpoints
     - scan_clk reached the mod_clk mux 3.7 ns after the hclk mux, so paths between domains miss
   * - output hold, shift, ss
     - -2.150 ns
     - 74 of 83 outputs
     - the same: hclk outputs launch 3.4 ns before the mean scan_clk arrival
   * - removal, shift, ss
     - -0.273 ns
     - 2 endpoints
     - srst_mod_n at the reset synchronizer, against the late mod_clk tree
   * - clocks, port skew
     - 0.628 ns (0.5), shift 3.44 ns (1.2)
     - 2 and 423 port registers
     - first flop of chain 2 on the calibration branch; shift as above
   * - clocks, clock-pin slew at tt
     - 443 ps (150)
     - 11 pins
     - registers hung straight on inner tree buffers
   * - electrical, slew and capacitance
     - 3.19 ns (0.75)
     - 1,285 pins at ss, 12 over capacitance
     - dlygate4sd3_1 hold buffers on calibration nets, added after the slew repair
   * - rtl
     - 16 differences at cycle 0
     -
     - the two history write registers, merged by synthesis (the RTL now has one)

The project's checks on the same database (scripts/project_checks.sh): the four-state reset
simulation passes, all 8 chains shift on 6_final.v, idle power is 9.26 mW against 98.55 mW
at full load (9.4%, limit 15%), utilization is 45.98% at the floorplan, and the 40 feed
points sit at the met5 straps' ends. The clock check fails::

    mod_clk  register  rise    5420    7-12   3.857   4.237   4.989   1.131
    hclk     register  rise     375     5-7   3.113   3.281   3.846   0.733
    mod_clk insertion 5.306 ns, limit 3.5 ns FAIL

The mod_clk window widened from 0.55 ns with placement parasitics to 1.13 ns once routed,
the latest registers being in the loop model. The fixes for the next run went into commits
f749d68 and 3b94e10: the flow SDC times scan_in at half the period, slew is repaired again
after hold repair, and each clock mux's scan input is delayed until the three domains agree
in shift mode. A run with the calibration unit held in an exclusive region was stopped at
placement: the unit spread thinly over the region, and placed timing fell to -1.8 ns after
repair.

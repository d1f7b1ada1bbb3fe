Run 03 and 04: first placements
================================

The full RTL was taken through the flow's synthesis, the floorplan of the plan, the power
grid, scan replacement and stitching, and timing-driven global and detailed placement,
with 8 threads. Timing was read at ss_100C_1v60 with the 5% derates, the uncertainties and
ideal clocks by scripts/placed_timing.tcl (its first version). No timing repair ran after
placement.

.. list-table::
   :header-rows: 1

   * - run
     - MACS_PER_RAIL
     - mod_clk WNS (ns)
     - mod_clk TNS (ns)
     - failing endpoints
     - hold, fast corner (ns)
   * - 03
     - 4
     - -0.433
     - -2.53
     - 11
     - +0.165
   * - 04
     - 3
     - -0.825
     - -11.83
     - 33
     - +0.150

bb_clk and hclk met setup with +3.0 ns and +4.5 ns in both runs. Recovery had +5.5 ns on
the mod_clk reset tree.

In both runs the worst path ran from the IRC word mapping's step counter to its product
register in dfe_est: the counter selects one of six operand pairs, and the 16 x 16
product followed in the same cycle::

    Startpoint: u_est/map_count[3]
    Endpoint:   u_est/product[31]
    slack (VIOLATED)  -0.825

The second group was the loop model's recursion in dfe_lms (digits_re to state,
-0.655 ns), with 173 pins in its adder tree above the slew limit after repair_design.
Run 04 missed the allowance for setup slack after placement, 0.606 ns (5% of the mod_clk period).

Fix: the mapping's operands got a register stage of their own, with the power terms
formed first so the division still starts at the same count and the words keep their
latency (the calibration unit bench and every top-level run pass after it), and the
flow's post-placement timing repair was added to ``make place``. Run 05 measures both.

The placement picture of run 04 shows the calibration unit filling the west strip and
the channel beside the estimate SRAMs, the FIR spilling into the east strip, and the
north strip nearly empty. No fences hold the plan's regions yet.

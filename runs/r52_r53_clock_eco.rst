Runs 52 to 54: the second ECO round, and the clock ECO
======================================================

The runs continue run 51's build (a clean clone of 707cba9, ``NUM_CORES=10``), whose stages
up to the first ECO round are those of the current flow, since no flow input changed after
707cba9 up to the first ECO round. Every stage below ran at ``NUM_CORES=10`` in that build.

Run 52: the second round
------------------------

``make eco-round ECO_ROUND=2`` on run 51's final database, which completes ``make signoff``
of that flow. Its view sized 16 drivers and added 3 buffers (23 slew pins at ss after the
sizing, 34 with the new nets' estimates, setup +0.082 ns). The reroute of 235 nets met
DRT-1231 at u_est/power[6]$_DFFE_PN0P_/RESET_B, and the retry became a near-full reroute
again (46,341 violations in its first iteration). Sign-off with ``--record -j 6``:

.. code-block:: text

   OPEN  electrical   15 of 19 items passed
         fail slew/func/ss_100C_1v60: 33 pins over; worst u_fir/u_rail_i/operand[0][13]$_DFF_P_/D 0.8484 ns
         fail capacitance/func/ss_100C_1v60: 1 pins over; worst u_est1/u_macro/dout0[31] 27.76 fF (at most 27.56)
   FAIL  slack        41 of 42 items passed
         fail setup/func/ss_100C_1v60: -0.006356 ns, u_lms/u_model/digits_re[9]$_DFF_PN0_/Q to
              u_lms/u_model/state[5]$_DFFE_PN0P_/D; 1 of 13716 endpoints miss
   PASS  drc, lvs, rtl, equiv, gatesim (24 of 24), crossings, clocks, routing, antenna, power, ir, ...
   SIGNOFF FAIL dfe (not signed off): 27 passed; failed: slack; open: electrical

Hold was met in both modes (+0.001 ns, shift, ff). Project checks: 6 passed; clock_tree
failed as in run 51 (mod_clk insertion 3.660 ns, 7 tree nets over 0.5 ns, worst 0.688 ns) and
clock_tree_shift with scan_clk skew 1.003 ns.

Run 53: the clock ECO and a third round
---------------------------------------

``make eco-clock VARIANT=clk`` on a copy of run 52's final database, then ``make eco-round
ECO_ROUND=3 VARIANT=clk``, which is what ``make eco`` now runs after its two rounds
(flow/eco_clock.tcl, commit bd94497). The clock ECO, on sign-off's parasitics:

.. code-block:: text

   eco clock: 6 macro branch roots
   eco balance: 68 mod_clk branches, latest sinks 3.161 .. 3.701 ns, target 3.467 ns
   eco balance: target lowered to 3.400 ns
   eco balance: 22 swaps, 0 delay cells added, latest sinks 3.161 .. 3.678 ns
   eco scan, before: skew 1.077 ns
   eco scan: bb_clk +3 stages, hclk +2 stages, predicted skew 0.649 ns
   eco scan, after: skew 0.604 ns
   eco: 64 cells added, 94 resized or moved, 252 nets to reroute

The hold repair after the clock moves added 53 buffers for shift-mode hold at ff (-0.165 ns
before it, u_ahb/cmd_addr[8], +0.052 ns after). The reroute met no DRT-1231 and ended with 0
violations. The branch that stayed latest is the loop model's (mod_clk_gate_cal_19, 3.678 ns
on sign-off's parasitics). On run 51's first-round layout, moving it earlier by its one
available step (clkdlybuf4s50_2 to clkdlybuf4s25_2) took setup to -0.195 ns on the paths from
u_lms/u_model/pole_re into the state registers, whose launch branch does not move with it.
Here too the balance left that branch above its target, and with the overshoot bound (the
earliest register, 3.137 ns) out of reach, the setup floor is what refused the step.

After the clock ECO, setup was still -0.006 ns and 36 slew pins and one capacitance pin were
over at ss. The third round sized 9 drivers and 2 cells for setup, buffered
u_est1/u_macro/dout0[31], and rerouted 34 nets, again without DRT-1231.

.. list-table::
   :header-rows: 1

   * - figure
     - run 51 (one round)
     - run 52 (two rounds)
     - run 53
   * - setup, func, ss_100C_1v60
     - +0.082 ns
     - -0.006 ns
     - +0.012 ns
   * - hold, worst mode and corner
     - +0.002 ns
     - +0.001 ns
     - +0.053 ns
   * - slew / capacitance pins over at ss
     - 135 / 0
     - 33 / 1
     - 0 / 0
   * - mod_clk insertion (scripts/clock_tree.tcl)
     - 3.659 ns
     - 3.660 ns
     - 3.639 ns (SRAM clock pins at the fall edge; registers 3.586 ns)
   * - mod_clk tree nets over 0.5 ns of slew
     - 7 (worst 0.687 ns)
     - 7 (worst 0.688 ns)
     - 3 (worst 0.532 ns)
   * - skew at the registers: mod_clk / hclk / bb_clk
     - 0.533 / 0.593 / 0.069 ns
     - 0.537 / 0.595 / 0.066 ns
     - 0.532 / 0.595 / 0.066 ns
   * - scan_clk skew in shift mode
     - 0.978 ns
     - 1.003 ns
     - 0.746 ns

The clock ECO measures on sign-off's extraction, scripts/clock_tree.tcl on the flow's
(6_final.spef), and on the scan path they differ: the earliest mod_clk register in shift mode
reads 7.525 ns on the first and 7.333 ns on the second (u_fir/u_rail_q/operand[1][14]), so
the window that the ECO set at 0.604 ns reads 0.746 ns in the project check. The SRAM clock
pins' rising edge came 0.38 ns earlier with the macro roots (3.659 to 3.282 ns), but the ECO
times the rising edge alone, and the extra stage moved the falling edge later at five of the
six pairs that it rooted (mod_clk_gate_fir_30: 3.542 to 3.639 ns, now the latest mod_clk
sink; fir_29 3.362 to 3.478 ns; fir_28 alone earlier, 3.660 to 3.441 ns), while it took
their nets' slew from up to 0.688 ns to at most 0.234 ns. fir_30's branch has no balance cell
to trim.

Sign-off of run 53's final database, by hand with ``--record -j 12`` (29 minutes), with the
pending row for electrical removed, since nothing failed under it in ``signoff run --only
parasitics,slack,electrical,clocks`` before:

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed, 1756 s
   PASS  lvs, rtl, equiv, gatesim (24 of 24), crossings, routing, antenna, grid, power, ir, bench, mutants, ...
   figures: ... power_mw=75.104 period_ns=12.121 setup_slack_ns=0.012011 hold_slack_ns=0.053377
   SIGNOFF PASS dfe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Hold was +0.053 ns at ff in the functional mode and +0.072 ns in shift mode, the clock-pin
slew at tt 112.46 ps, IR drop 0.50% (8.98 mV, VGND), and power 75.1 mW on the workload
with the SRAMs on their typical Liberty (an estimate). runs/signoff.csv was renewed from run 53
and again from run 54.

Project checks (scripts/project_checks.sh clk): 6 passed (floorplan, xcheck, scan_flush, idle
power 10.91%, utilization, feed points), 2 failed (clock_tree and clock_tree_shift, with the
figures of the table above).

The clock ECO skipped two macro branches, mod_clk_gate_cal_18 and mod_clk_gate_fir_26,
because an antenna diode on each gate's net is a load that is not a macro leaf, so the
stage's test for a macro pair's net failed. mod_clk_gate_cal_18_clk is one of the three tree
nets still over 0.5 ns (0.530 ns).

The hand-off views of run 53 (``make handoff handoff-check VARIANT=clk
SIGNOFF_OUT=build/signoff/clk``, 15 views) pass the hand-off check at every corner, with port
delays counted from sign-off's reference register (commit 69b1f6a) and outputs held within
50 ps: 150 output slacks a corner, largest difference -0.015 ns at ss_100C_1v60 (irq hold),
0.011 ns at tt_025C_1v80 and 0.010 ns at ff_n40C_1v95.

Run 54: the clock ECO with two repairs
--------------------------------------

Run 53 showed two faults of the clock ECO. An antenna diode on a gate's net is a load that is
not a macro leaf, so the test for a macro pair's net failed at mod_clk_gate_cal_18 and
mod_clk_gate_fir_26, and cal_18's net stayed at 0.530 ns of slew. The ECO also timed the SRAM
clock pins at their rising edge alone, while scripts/clock_tree.tcl counts both edges. Both
were repaired (diodes stay on the gate's net; with ``eco_fall_edges`` an SRAM pin's latest
arrival includes its falling edge), and run 54 ran ``make eco-clock`` again on a copy of run
52's final database (variant clk2, in a clone of 62aa7f9 with the repair) and then the third
round, at ``NUM_CORES=10``.

.. code-block:: text

   eco clock: 8 macro branch roots
   eco balance: 68 mod_clk branches, latest sinks 3.191 .. 3.701 ns, target 3.673 ns
   eco balance: 26 swaps, 0 delay cells added, latest sinks 3.146 .. 3.678 ns
   eco scan, after: skew 0.604 ns
   eco: 66 cells added, 106 resized or moved, 267 nets to reroute
   (round 3) eco: 1 cells added, 11 resized or moved, 32 nets to reroute

The target of 3.673 ns is mod_clk_gate_fir_30's falling edge, a branch with no balance cell,
so the insertion stayed at 3.636 ns in scripts/clock_tree.tcl. The tree nets over 0.5 ns went
from 3 to 2 (mod_clk_region_11_clk 0.540 ns, a region driver's net, and the loop model's local
root mod_clk_local_root_450_clk 0.512 ns). Skews and the scan_clk window are as in run 53.

Sign-off of run 54's final database with ``--record -j 12`` (28 minutes):

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed, 1702 s
   figures: ... power_mw=75.111 period_ns=12.121 setup_slack_ns=0.00907 hold_slack_ns=0.051115
   SIGNOFF PASS dfe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Setup +0.009 ns at ss (the loop model's recursion, u_lms/u_model/state[31] to state[5]), hold
+0.051 ns in the functional mode and +0.072 ns in shift mode at ff, clock-pin slew 112.46 ps
at tt, IR drop 0.50% (8.98 mV, VGND), power 75.1 mW with the SRAMs on their typical Liberty
(an estimate). runs/signoff.csv holds run 54's figures. Project checks: 6 passed (idle power
10.90%), clock_tree and clock_tree_shift failed, with the figures above. Run 54 is the layout
of the flow as committed with the repair. Its hand-off views (``make handoff handoff-check
VARIANT=clk2 SIGNOFF_OUT=build/signoff/clk2``, 15 views) pass the hand-off check at every
corner, with the same largest differences as run 53's (-0.015, 0.011 and 0.010 ns).

Not done: a clean-checkout ``make signoff`` of the current flow, which would take about four
and a half hours on this machine with the three rounds and the clock ECO.

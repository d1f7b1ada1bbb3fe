Run 14: taps and trunks routed, and antennas ahead of the slew repair
=====================================================================

Variant r5b took run 13's placement through the taps-and-trunks tree of run 11 (commit
3af4754), routing with the shift hold stage, and GDS, with 6 threads. Variant r5c took r5b's
tree through a global routing with the antenna repair moved ahead of the slew repair, the
flow's own antenna round left out (SKIP_ANTENNA_REPAIR = 1), and margins of 30% on slew and
20% on capacitance (SLEW_MARGIN, CAP_MARGIN), as run 12 proposed.

r5c stopped 17 minutes into global routing:

.. code-block:: text

   [ERROR EST-0104] inconsistent parasitics state
   Error: global_route.tcl, 121 EST-0104

r5b routed with 0 violations, but lost on every count that the tree was meant to win. Its
global-route repair left the loop model at -0.841 ns against run 13's -0.318 ns (the
recursion's registers hang on taps that share little clock path, so the 5% derate bites on
more of it), and the shift hold stage refused its 60 cells, since they moved functional
setup by 3 ps in total:

.. code-block:: text

   shift hold repair refused: func_slow setup -0.871 ns (total -20.849) before, -0.871 ns (-20.852) after

Sign-off's extraction then gave 87 of the tree's own nets (mod_clk_tap_*, mod_clk_trunk_*)
no or partial parasitics, though the database shows wires on them, and scripts/clock_tree.tcl
stopped on 65 tree drivers without parasitics. Why was not traced.

.. list-table::
   :header-rows: 1

   * - figure, sign-off subset (parasitics, slack, clocks, electrical)
     - run 13
     - r5b
   * - setup, func, ss_100C_1v60
     - -0.498 ns, 15 endpoints
     - -0.641 ns, 26 endpoints
   * - hold, shift, ss
     - met
     - -0.857 ns, 45 endpoints (repair refused)
   * - mod_clk port-register skew
     - met
     - 0.647 ns, 32 of 41 registers over 0.5
   * - clock pins over 150 ps at tt
     - 9, up to 419 ps
     - 7, up to 178 ps
   * - slew over 0.75 ns / capacitance, ss
     - 881 / 9 pins
     - 989 / 11 pins
   * - parasitics
     - pass
     - 87 nets without full parasitics

With parasitics missing on those nets, r5b's clock figures are not a fair measure of the
tree. The flow went back to run 08's tree, which run 13 used. The taps and trunks stay in commit
3af4754 for a later attempt, which must first find why the trunk nets extract partly.

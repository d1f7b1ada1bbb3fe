Runs
====

Each row is a run that decided something. Figures are at ss_100C_1v60 for setup and
ff_n40C_1v95 for hold, with ideal clocks and placement parasitics until the tree is built.
SRAM timing rests on the macros' typical-only view, so every slack through a macro is an
estimate. From run 06 on, clocks are propagated through the built tree.

.. list-table::
   :header-rows: 1

   * - run
     - record
     - stage reached
     - mod_clk WNS (ns)
     - mod_clk TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - area
   * - 01
     - r01_trial_synthesis.rst
     - synthesis, MACS_PER_RAIL 3 and 4
     -
     -
     -
     -
     -
     - 0.371 and 0.403 mm2 of cells (typical Liberty, generic mapping)
   * - 02
     - r02_recursion_alone.rst
     - recursion alone, synthesis and sizing
     - -1.825 as mapped, +0.059 sized
     -
     -
     -
     -
     - 2,838 cells
   * - 03
     - r03_first_placement.rst
     - detailed placement, MACS_PER_RAIL 4
     - -0.433
     - -2.53
     - +0.165
     -
     -
     - 2.13 mm2 with macros (flow synthesis)
   * - 04
     - r03_first_placement.rst
     - detailed placement, MACS_PER_RAIL 3
     - -0.825
     - -11.83
     - +0.150
     -
     -
     - 2.05 mm2 with macros, 46% at the floorplan
   * - 05
     - r05_placement_repaired.rst
     - detailed placement and timing repair
     - -0.057
     - -0.18
     - +0.122
     -
     -
     - 2.20 mm2 with macros, 47%
   * - 06
     - r06_clock_tree.rst
     - clock tree on the second placement
     - -0.026
     -
     - -0.064
     - 1,978 gcells on run 05's placement, 0 on the second
     -
     - 2.20 mm2 with macros, 47.9%
   * - 07
     - r07_first_routed.rst
     - routed, GDS, whole sign-off
     - -0.488 (sign-off, func)
     -
     - -3.430 (sign-off, shift)
     - 0
     - 0 (router and deck)
     - 2.20 mm2 with macros, 48.4% placed
   * - 08
     - r08_frozen_rtl_routed.rst
     - frozen RTL, routed, GDS, whole sign-off
     - -1.634 (sign-off, func)
     -
     - -0.241 (sign-off, shift)
     - 0
     - 0 (router), 4 (deck)
     - 2.21 mm2 with macros, 48.5% placed
   * - 09
     - r09_loop_model_region.rst
     - global placement with a region for the loop model, stopped in repair
     - -8.128 before repair
     -
     -
     -
     -
     - frozen floorplan, 45.97%
   * - 10
     - r10_stop_restart.rst
     - stop and restart on the RTL and run 08's netlist
     -
     -
     -
     -
     -
     -
   * - 11
     - r11_clock_trunks.rst
     - mod_clk taps and trunks on run 08's placement
     - -0.030
     -
     - +0.050
     -
     -
     -
   * - 12
     - r12_electrical_classes.rst
     - run 08's slew violators by class; post-route ECO
     - -1.919 (sign-off, func, after the ECO)
     -
     -
     -
     - 0 (router)
     -
   * - 13
     - r13_routed_rtl_fix.rst
     - RTL with the I rail's tie, routed, GDS, whole sign-off
     - -0.498 (sign-off, func)
     - -5.65
     - +0.018 (sign-off)
     - 0
     - 0 (router and deck)
     - 2.20 mm2 with macros, 48.44% placed
   * - 14
     - r14_trunks_routed.rst
     - taps and trunks routed (r5b); antennas ahead of slew repair (r5c, stopped)
     - -0.641 (sign-off subset, partial parasitics)
     - -7.97
     - -0.857 (shift, repair refused)
     - 0
     - 0 (router)
     -
   * - 15
     - r17_post_route_eco.rst
     - post-route ECO on run 13's layout (r5e), stopped on unrouted nets
     - -0.316 (ECO's own view, before the reroute)
     - -0.36
     -
     -
     -
     -
   * - 16
     - r16_release_build.rst
     - release 1.0: clean-checkout make signoff at commit 06bc78c
     - -0.438 (sign-off, func)
     - -4.55
     - -0.040 (sign-off)
     - 0
     - 0 (router and deck)
     - 2.20 mm2 with macros, 48.36% placed
   * - 17
     - r17_post_route_eco.rst
     - post-route ECO on run 16's layout (v1e)
     - -0.209 (sign-off, func)
     - -1.60
     - -0.039 (sign-off)
     - 0
     - 0 (router)
     -
   * - 18
     - r18_eco_views_and_rounds.rst
     - post-route ECO in two rounds on run 16's layout (t2), hold view mended
     - -0.246 (sign-off, func)
     - -2.28
     - +0.049 (sign-off)
     - 0
     - 0 (router)
     -
   * - 19
     - r19_clean_build_with_eco.rst
     - clean-checkout make signoff at commit 0fb3d6c, ECO in one round
     - -0.209 (sign-off, func)
     - -1.60
     - -0.039 (sign-off)
     - 0
     - 0 (router and deck)
     -
   * - 20
     - r20_clean_build_two_rounds.rst
     - clean-checkout make signoff at commit f4dda28, ECO in two rounds
     - -0.246 (sign-off, func)
     - -2.28
     - +0.049 (sign-off)
     - 0
     - 0 (router and deck)
     - 48.41% placed
   * - 21
     - r21_eco_pin_swaps.rst
     - clean-checkout flow at commit ad48c8e to the ECO (stopped in its second round); ECO
       variants on its layout, without pin swaps (e1) and with far-load repeaters (e2)
     - -0.068 (e2, sign-off subset)
     - -0.43
     - +0.046 (e2, sign-off subset)
     - 0
     - 0 (router)
     -
   * - 22
     - r22_clean_build_one_round.rst
     - clean-checkout make signoff at commit 9cde660, ECO in one round without pin swaps
     - -0.068 (sign-off, func)
     - -0.43
     - +0.046 (sign-off)
     - 0
     - 0 (router and deck)
     -
   * - 23
     - r23_eco_leaf_moves.rst
     - ECO variants on run 21's layout: leaf moves before (f1) or after (f3a) the sizing,
       mod_clk copies (f2, f3b), new-net wire estimates (f4), copied driver's half on a new
       net (f5)
     - -0.044 (f3a, sign-off subset)
     - -0.25
     - +0.045 (f3a, sign-off subset)
     - 0
     - 0 (router)
     -
   * - 24
     - r24_r25_clean_builds.rst
     - clean clone of a41507c to the finish, held before the ECO and checked out to 5f0d576
       for the ECO and sign-off
     - -0.050 (sign-off, func)
     - -0.30
     - +0.047 (sign-off)
     - 0
     - 0 (router and deck)
     -
   * - 25
     - r24_r25_clean_builds.rst
     - clean-checkout make signoff at commit 5f0d576; its session ended before it did and
       its build folder was lost, so it left no figures
     -
     -
     -
     -
     -
     -
   * - 26
     - r26_clean_build.rst
     - clean-checkout make signoff at commit 5f04fc9 (the flow of 5f0d576), 9,204 s; ECO
       variants f5 and f6 on its layout
     - -0.050 (sign-off, func); f6 -0.050
     - -0.30; f6 -0.29
     - +0.047 (sign-off); f6 +0.027
     - 0
     - 0 (router and deck)
     -
   * - 27
     - r27_script_nets.rst
     - run 26's routed layout with nets built as run 14's trunk script built them (variants
       h3a, h3b); sign-off parasitics only
     -
     -
     -
     -
     - 0 (router)
     -
   * - 28 to 40, 42 to 44
     - r28_branch_trees_at_cts.rst
     - clock tree stage on run 26's placement, revision-2 mod_clk trees; run 35 best
       (insertion 3.581 ns, skew 0.374 ns; run 26's tree there 4.936 and 0.550 ns); none
       routed
     - run 35 +0.177, run 26's tree +0.183 (after the stage's repair, placement parasitics)
     -
     - run 35 +0.052, run 26's tree +0.053
     -
     -
     -
   * - 41
     - r28_branch_trees_at_cts.rst
     - global routing and its repair on run 35's clock tree database
     - -0.199 (global-route parasitics; run 26 there -0.579)
     - -1.4 endpoint TNS (run 26 -10.1)
     - +0.052
     - 0
     -
     -
   * - 45
     - r45_revision2_routed.rst
     - run 35's tree routed from run 26's placement, one ECO round, whole sign-off: SIGNOFF
       FAIL (clocks: 202 clock pins over 150 ps at tt on seven leaf nets; record), open slack
       and electrical (83 slew pins, 1 capacitance pin, none on a clock net)
     - -0.054 (sign-off, func)
     - -0.15
     - +0.012 (sign-off)
     - 0
     - 0 (router and deck)
     -
   * - 46, 47, 49
     - r45_revision2_routed.rst
     - a second ECO round on run 45 (46), the first round again with the branch balance
       (47), a third round with mod_clk leaf copies on run 46 (49: clocks pass, 27 slew and 1
       capacitance pins); slack, electrical and clocks only
     - 46 +0.033, 47 +0.012, 49 +0.019 (sign-off, func)
     - 0
     - +0.012 (sign-off)
     - 0
     -
     -
   * - 48
     - r48_release_1_1.rst
     - release 1.1: make signoff from a clean clone of e35c0f1 (leaves of 20 sinks, two ECO
       rounds): SIGNOFF OPEN (slack: shift-mode hold; electrical: 52 slew and 1 capacitance
       pins), clocks pass; clock_tree, floorplan and idle power project checks fail
     - +0.019 (sign-off, func)
     - 0
     - -0.057 (sign-off, shift, ff)
     - 0
     - 0 (router and deck)
     -
   * - 50
     - r50_r51_repairs.rst
     - make signoff of b5dfe5e (the RTL repairs): routability-driven placement spread the loop
       model over the estimate SRAMs' row; stopped in the second ECO round
     - -1.336 (sign-off parasitics after one ECO round)
     - -25.499
     - +0.053 (func)
     - 0
     - 0 (router)
     -
   * - 51
     - r50_r51_repairs.rst
     - make signoff of 707cba9 (placement without routability mode), stopped after the first
       ECO round; sign-off by hand: slack met in both modes, electrical open (135 slew pins at
       ss); clock_tree and clock_tree_shift project checks fail
     - +0.082 (sign-off, func)
     - 0
     - +0.002 (sign-off, shift, ff)
     - 0
     - 0 (router and deck)
     -
   * - 52
     - r52_r53_clock_eco.rst
     - the second ECO round on run 51's layout (make signoff of the same flow): SIGNOFF FAIL
       (slack: one endpoint; electrical: 33 slew and 1 capacitance pins); clock_tree and
       clock_tree_shift project checks fail
     - -0.006 (sign-off, func)
     - -0.006
     - +0.001 (sign-off, shift, ff)
     - 0
     - 0 (router and deck)
     -
   * - 53
     - r52_r53_clock_eco.rst
     - the clock ECO (flow/eco_clock.tcl) and a third round on run 52's layout: SIGNOFF PASS;
       clock_tree and clock_tree_shift project checks fail (mod_clk insertion 3.639 ns, 3 tree
       nets over 0.5 ns, scan_clk skew 0.746 ns)
     - +0.012 (sign-off, func)
     - 0
     - +0.053 (sign-off, func, ff)
     - 0
     - 0 (router and deck)
     - 0.652 mm2 of cells
   * - 54
     - r52_r53_clock_eco.rst
     - the clock ECO with diodes left out of the macro pair test and the SRAM falling edge
       counted, and a third round, on run 52's layout: SIGNOFF PASS; clock_tree and
       clock_tree_shift project checks fail (mod_clk insertion 3.636 ns, 2 tree nets over
       0.5 ns, scan_clk skew 0.746 ns)
     - +0.009 (sign-off, func)
     - 0
     - +0.051 (sign-off, func, ff)
     - 0
     - 0 (router and deck)
     - 0.652 mm2 of cells

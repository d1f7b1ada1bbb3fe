Runs 45 to 47 and 49: the revision-2 mod_clk tree routed and signed off
=========================================================================

Run 45 took run 26's placement (3_place.odb, the same database that a clean checkout gives)
through the clock tree stage with DFE_CLOCK_TREE = branches, routing, the finish and one ECO
round, with ``NUM_CORES`` 8, and then through the whole sign-off run (variant r2). Its clock
tree database equals run 35's. The stages took 195 s (clock tree), 62 min (global routing,
hold repair over both modes and detailed routing), 23 min (finish and ECO) and 28 min
(sign-off). The tree was routed although its insertion delay at the clock tree stage
(3.58 ns) is above the specification's 3.3 ns gate, because runs 28 to 44 found no structure
below it and run 41 had shown the gain for the logic at global routing.

Sign-off, against run 26:

.. code-block:: text

   OPEN  electrical   15 of 19 items passed
         fail slew/func/ss_100C_1v60: 83 pins over; worst ANTENNA_3505/DIODE 1.002 ns (at most 0.75)
         fail capacitance/func/ss_100C_1v60: 1 pins over; worst u_coef1/u_macro/dout0[3] 28.14 fF (at most 27.56)
   OPEN  slack        41 of 42 items passed
         fail setup/func/ss_100C_1v60: -0.053951 ns (at least 0), u_lms/u_model/digits_im_neg[4]$_DFF_PN0_/Q to
              u_lms/u_model/state[25]$_DFFE_PN0P_/D; 5 of 13365 endpoints miss, by 0.1502 ns in all
   FAIL  clocks       14 of 16 items passed
         fail slew/func/tt_025C_1v80: 183.7 ps (at most 150), u_est/product[30]$_DFFE_PN0P_/CLK; 202 of 5817 pins over
   PASS  drc, lvs, equiv, rtl, gatesim (22 of 22), mutants, power, ir, routing, antenna
   SIGNOFF FAIL dfe (not signed off): 26 passed; failed: clocks, record; open: slack, electrical

.. list-table::
   :header-rows: 1

   * - figure (sign-off, ss_100C_1v60 unless named)
     - run 26
     - run 45
   * - setup WNS, endpoints, total
     - -0.050 ns, 10, 0.300 ns
     - -0.054 ns, 5, 0.150 ns
   * - hold WNS (worst mode and corner)
     - +0.047 ns
     - +0.012 ns (shift, ff_n40C_1v95)
   * - slew pins over 0.75 ns
     - 107, 68 of them in the mod_clk, clk_cmd and clk_fir_regs trees
     - 83, none on a clock net
   * - clock pins over 150 ps at tt_025C_1v80
     - 0
     - 202, on seven leaf nets
   * - mod_clk insertion, skew at the registers (scripts/clock_tree.tcl)
     - 5.228 ns, 0.796 ns
     - 3.663 ns, 0.685 ns
   * - hclk skew
     - 0.677 ns
     - 0.292 ns
   * - power (sign-off workload)
     - 77.47 mW
     - 74.62 mW
   * - wire length
     - 3.477 m
     - 3.433 m

Every slew pin of run 45 sits on a few signal nets, none on the clock trees. 76 of the 83
are antenna diodes on two long nets that the ECO's reroute had given 10 and about 30 diodes
(u_cmd/net14656 from a buf_16 over 486 um, and the scan net into u_lms/part_d_re[8]), and
seven are logic pins. The clock pins over the clocks check's 150 ps at tt are the sinks of
seven leaf nets of 31 sinks over up to 120 um (worst mod_clk_leaf_320_clk, 184 ps), which
the clock tree stage's placement parasitics had put below the limit. The leaves are now
built with at most 20 sinks within 100 um (commit 64e9112).

The routed tree kept its stage delays but lost its balance. The extracted wires made most
stages faster than their placement estimates, while region drivers with long wires and the
balance cells behind them came out slower (region_21 0.645 + 0.084 ns against 0.563 +
0.026 ns at the clock tree stage). The branches' latest sinks then spread from 2.98 ns
(mod_clk_gate_fir_22, with no balance cell) to 3.66 ns (mod_clk_group_5, with two), so
the skew at the registers rose from 0.374 to 0.685 ns. The loop model's registers, on one
gate copy and one local root, still spanned 776 x 615 um, and the floorplan check failed on
that copy alone. The recursion's worst path did not cross branches: it starts and ends below
mod_clk_gate_cal_19.

Run 46 ran a second ECO round on run 45's final layout (variant r2b), and run 47 ran the
first round again from run 45's routed layout with the branch balance of
flow/eco_balance.tcl (DFE_ECO_BALANCE=1, variant r2c). Both were judged by
``signoff run signoff/dfe.toml --only parasitics,slack,electrical,clocks``. Their ECO sessions
stopped with a Tcl error after writing 5_4_eco.odb, because flow/eco.tcl was edited while
they ran and OpenROAD reads its script as it runs it; the finish was then run by hand on
that database.

.. list-table::
   :header-rows: 1

   * - run
     - ECO
     - setup, func, ss
     - hold
     - slew / capacitance pins, ss
     - clock pins over 150 ps, tt
   * - 45
     - one round
     - -0.054 ns, 5 endpoints
     - +0.012 ns
     - 83 / 1
     - 202
   * - 46
     - a second round on run 45's result
     - +0.033 ns
     - +0.012 ns
     - 0 / 1
     - 202
   * - 47
     - one round with the branch balance ahead of the setup sizing
     - +0.012 ns
     - +0.012 ns
     - 101 / 1
     - 202
   * - 49
     - a third round on run 46's result, with DFE_ECO_MOD_CLK_COPIES=1 and the SRAM output
       check of commit e35c0f1
     - +0.019 ns
     - +0.014 ns
     - 27 / 1
     - 0

The second round sized 2 drivers, buffered 7 nets and rerouted 94, so its own reroute was
small, and it cleared every slew pin and met setup. The capacitance pin that stayed,
u_coef1/u_macro/dout0[3] at 28.14 fF, was not in the ECO's violator report, although the
net's own capacitance check in the same session shows it over. The ECO now checks the net of
every SRAM output and buffers those above 95% of their limit (seven on run 46's layout), and
runs two rounds by default (commit e35c0f1).

The branch balance of run 47 measured the branches on sign-off's parasitics at 3.04 to
3.66 ns, took the latest branch without a balance cell as its target (3.417 ns), and made 13
swaps of balance cells and added 5 delay cells, which left 3.08 to 3.54 ns. Early branches
that have no balance cell to slow, and late ones whose cells are already the fastest, stay
outside the window. It met setup in one round but left more slew pins than run 45, and it is
not the default.

Run 49 (variant r2d) took run 46's layout through a third round that copied the slow leaf
drivers of the mod_clk tree beside themselves, each half of the loads on a new net (23 nets),
and buffered the seven SRAM outputs above 95% of their limit. The clocks check passed (16 of
16) and setup stayed met, but 749 cells were resized or moved and 1,896 nets were
rerouted, which left 27 slew pins (worst 0.780 ns, in u_fir/u_rail_i) and
u_est0/u_macro/dout0[9] at 28.16 fF, an output that had been under 95% before the reroute.
Run 49 is the nearest of these layouts to a pass, but it rests on three rounds with settings
that the default flow does not use.

Not done: the tree of runs 45 to 47 keeps the leaves of 31 sinks, so none of them could pass
the clocks check; the leaf change, the second round and the SRAM output check were first run
together in the release build.

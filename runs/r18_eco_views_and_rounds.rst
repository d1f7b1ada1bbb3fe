Run 18: the ECO's timing view, clock nets, and a second round
==============================================================

Run 17's ECO read hold at ff_n40C_1v95 as +0.050 ns on the path that sign-off reads at
-0.039 ns (u_ahb/hrdata[7] to the scan data pin of u_regs/fir_cfg[18]), so it repaired
nothing there. This run finds the cause, mends it, adds a pass for slow clock nets and clock
pins, and tries two ECO rounds in a row. All of it ran on copies of run 16's layout (variant
t2, 6 threads, with two other runs sharing the machine).

The view
--------

The ECO's log holds 1,217 warnings of this kind while it reads sign-off's SPEF:

.. code-block:: text

   [WARNING STA-1650] .../parasitics/ss_100C_1v60.spef line 569978, net clknet_1_1__leaf_u_regs/gclk\[8\] not found.
   [WARNING STA-1648] .../parasitics/ss_100C_1v60.spef line 3071130, instance clkbuf_0_u_regs/gclk\[10\]:A not found.

The tree builder names the buffers and nets under the register file's clock gates after the
gate's output net, u_regs/gclk[k], and escapes the slash (clkbuf_0_u_regs\/gclk\[9\] in the
database). Sign-off's SPEF writes the plain form, which the reader takes as a hierarchical
name and does not find. Those nets keep no parasitics, the registers behind them are
clocked early, and hold on their inputs reads optimistic. The hand-off model already renames
such names for the same reason (scripts/handoff_names.tcl).

The same layout (run 17's, variant v1e) and SPEF read in one OpenROAD session, without and
with the names in the plain form while the SPEF is read:

.. list-table::
   :header-rows: 1

   * - worst slack, ns
     - names as stored
     - plain form while reading
     - sign-off (run 17)
   * - setup, ss_100C_1v60
     - -0.209
     - -0.209
     - -0.209
   * - hold, tt_025C_1v80
     - +0.114
     - -0.024
     - -0.024
   * - hold, ff_n40C_1v95
     - +0.050
     - -0.039
     - -0.039

flow/eco.tcl now renames the 72 escaped names to the plain form, reads the three SPEF files,
and renames them back, so the database keeps its names. It then fails if any net with a load
has no parasitics in the annotation report. That check was run once on the bad input (the
same script with the renaming taken out) and stopped the ECO:

.. code-block:: text

   Error: eco_bad.tcl, 78 eco: 48 loaded nets have no parasitics, for example {u_regs/gclk\[10\]} ...

Clock nets and clock pins
-------------------------

Two passes are new. Clock pins over 140 ps at tt_025C_1v80 (sign-off's limit is 150 ps) get
their drivers sized up. Clock nets whose driver is at its largest size are split: a net of up
to three loads gets a clkbuf_16 repeater for its far loads, halfway to them or at a corner
clear of the SRAMs; a larger net gets a copy of its driver on the driver's input net, which
takes the half of the loads farther from the driver. Names are now the first free ones, so
that a later round does not clash with an earlier one.

First attempt, every clock tree. Round 1 split 17 clock nets (7 repeaters, 10 copies). Its
own view ended at +0.035 ns setup and +0.050 ns hold. The second round's reading of the
extracted result gave the true figures: setup -0.341 ns, hold -0.087 ns at ff_n40C_1v95 and
-0.109 ns at tt_025C_1v80, and 58 / 7 / 1 pins over slew or capacitance at ss / tt / ff. The
worst setup path had moved out of the loop model:

.. code-block:: text

   Startpoint: u_cmd/cfg_mu_g[2]$_DFFE_PN0P_     Endpoint: u_lms/gacc_im[21]$_DFFE_PN0P_
      0.929    3.251 ^ clkbuf_0_clk_cmd/X (sky130_fd_sc_hd__clkbuf_16)
      0.767    4.018 ^ clkbuf_2_0_0_clk_cmd/X (sky130_fd_sc_hd__clkbuf_16)
      ...
     -0.341   slack (VIOLATED)

The two copies in the clk_cmd tree loaded clkbuf_0_clk_cmd, which slowed every branch of
clk_cmd against the clk_cal_regs tree that captures the path. The second round stopped at
once: a buffer's net name was taken by the first round (odb returned no net).

Second attempt, the hclk and bb_clk trees only (the mod_clk trees hold the loop model and
the calibration paths, whose setup a moved latency shifts). Round 1 added the hclk root's
repeater and one copy under u_regs/gclk[2], 34 signal buffers and 124 sized drivers:

.. code-block:: text

   eco, before
     ss_100C_1v60  setup  -0.438 ns (total   -4.553)  hold   0.179 ns  slew or capacitance pins over  911
     tt_025C_1v80  setup   2.875 ns (total    0.000)  hold  -0.027 ns  slew or capacitance pins over  130
     ff_n40C_1v95  setup   3.750 ns (total    0.000)  hold  -0.040 ns  slew or capacitance pins over   48
   ...
   eco, before                                   (round 2: round 1's result, extracted)
     ss_100C_1v60  setup  -0.214 ns (total   -1.487)  hold   0.296 ns  slew or capacitance pins over  107
     tt_025C_1v80  setup   2.933 ns (total    0.000)  hold   0.114 ns  slew or capacitance pins over    1
     ff_n40C_1v95  setup   3.820 ns (total    0.000)  hold   0.051 ns  slew or capacitance pins over    0

Round 1 met hold at every corner. Round 2 sized 4 drivers, added 3 buffers and one more copy
under u_regs/gclk[2], and its view reached +0.044 ns of setup. Its routing stopped on a pin
without an access point (DRT-1231, u_lms/part_d_re[11] RESET_B), and the retry began at
45,589 violations where round 1's routing began at 4,567; it converged to 0. The two rounds
took 5,907 s. Sign-off (slack, clocks, electrical, routing, antenna) on the result:

.. list-table::
   :header-rows: 1

   * - figure, sign-off
     - run 17 (one round, old view)
     - run 18 (two rounds)
   * - setup, func, ss_100C_1v60
     - -0.209 ns, 11 endpoints (1.60 ns)
     - -0.246 ns, 13 endpoints (2.28 ns)
   * - hold, func and shift
     - -0.039 ns (ff), 3 endpoints
     - met, +0.049 ns
   * - clock pins over 150 ps, tt
     - 7, worst 186 ps
     - 0 (every clocks item passes)
   * - slew pins over, ss / tt
     - 115 / 2
     - 126 / 1
   * - capacitance pins over, ss / tt
     - 1 / 0
     - 3 / 2
   * - routing, antennas
     - pass
     - pass

The clocks check itself fails on this layout only because the pending row dfe:clocks has
nothing left to cover. The worst slew is now u_est1/u_macro/clk1 (1.498 ns at ss), a
mod_clk net that the ECO leaves alone. Round 2 lost setup and slew against round 1's
extracted figures (-0.214 ns, 107 pins); its view was 0.29 ns more optimistic than the
result, as round 1's was (+0.035 against -0.214 ns). The rerouted nets of the loop model are
the likely cause, since the view keeps the old extracted wires for a resized cell's nets;
not yet measured net by net.

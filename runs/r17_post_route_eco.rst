Runs 15 and 17: post-route ECO on sign-off's parasitics
=========================================================

Run 12 sorted the slew violators by cause and found most of them on nets whose driver is too
weak for the extracted load: long nets from placement repair, nets with stacked antenna
diodes, and the SRAM outputs. Its ECO repaired them with the resizer's own buffering, which
gave the new nets no parasitics (EST-0027), so buffers were sized for no wire and the
layout got worse. flow/eco.tcl takes another order. It reads the three SPEF files that
sign-off extracts from the routed layout and changes as few nets as it can:

1. each driver of a net over its slew or capacitance limit, at any corner, is sized up to
   the next drive strength of the same cell, in up to four rounds, so every net keeps its
   extracted parasitics;
2. SRAM outputs and drivers that are already at their largest size get a buffer, beside the
   driver for a net with fewer than eight loads, or one at the centre of each half of the
   loads for a larger net;
3. setup is repaired by sizing alone (0.05 ns margin), then hold;
4. only new and resized cells are legalized, and only the nets on cells that changed are
   routed again, then antennas and fill.

``make eco`` runs sign-off's extraction on the routed variant, the script, and the finish
again. It is the last stage of ``make flow``.

Run 15 tried it on run 13's layout (variant r5e, 6 threads). Sizing alone took the
violators from 900 to 277 at ss_100C_1v60 with setup unchanged, and the setup sizing reached
-0.316 ns. Three faults stopped it, each fixed in the script: insert_buffer crashed (signal
11), so buffers are made with database edits; detailed routing stopped on a pin with no
access point on a net the ECO had not touched (DRT-1231), so that net is routed again and
the routing repeated; and 14 nets stayed unrouted, because the buffers and hold cells were
made before the incremental global routing began and got no route guides. The global router
now follows every edit from the first sizing on.

Run 17 took the release layout of run 16 (variant v1e, 8 threads, 13 minutes from reading
the database to the written result).

.. code-block:: text

   eco, before
     ss_100C_1v60  setup  -0.438 ns (total   -4.553)  hold   0.255 ns  slew or capacitance pins over  911
     tt_025C_1v80  setup   2.875 ns (total    0.000)  hold   0.051 ns  slew or capacitance pins over  130
     ff_n40C_1v95  setup   3.750 ns (total    0.000)  hold   0.009 ns  slew or capacitance pins over   48
   eco: 124 drivers sized up, 30 at their largest size, 9 SRAM outputs over
   eco: 34 buffers added
   eco, after setup sizing
     ss_100C_1v60  setup   0.035 ns (total    0.000)  hold   0.255 ns  slew or capacitance pins over  111
   eco: 49 cells added, 389 resized or moved, 1493 nets to reroute

Routing ended with 0 violations and no antenna violation. Sign-off on the result:

.. list-table::
   :header-rows: 1

   * - figure, sign-off
     - run 16
     - run 17
   * - setup, func, ss_100C_1v60
     - -0.438 ns, 15 endpoints (4.55 ns)
     - -0.209 ns, 11 endpoints (1.60 ns)
   * - hold, ff_n40C_1v95
     - -0.040 ns, 4 endpoints
     - -0.039 ns, 3 endpoints
   * - slew pins over, ss / tt / ff
     - 893 / 124 / 45
     - 115 / 2 / 0
   * - capacitance pins over, ss / tt / ff
     - 10 / 6 / 3
     - 1 / 0 / 0
   * - clock pins over 150 ps, tt
     - 7, worst 185 ps
     - 7, worst 186 ps
   * - routing, antennas, placement
     - pass
     - pass

The whole sign-off on run 17's layout gives SIGNOFF FAIL with 26 checks passing, DRC (0),
LVS, grid, IR drop, gate-level simulation, the rtl and equivalence checks among them, open
slack, clocks and electrical, and a failed record check: setup moved from run 13's recorded
-0.498 ns to -0.209 ns, and the excepted endpoints from 7,642 to 7,654 as in run 16.
``make eco VARIANT=v1`` on a second copy of run 16's layout, through the Makefile's own
stage with sign-off's extraction and the finish, ran to the end and repeated the ECO's own
figures up to the reroute, with 6 threads against 8; its routed result was not signed off.

The ECO's own timing read +0.035 ns of setup before the reroute, and sign-off -0.209 ns
after it, so the rerouted nets of the loop model lost about 0.24 ns. Its hold view at
ff_n40C_1v95 read +0.050 ns after repair on the path that sign-off reads at -0.039 ns
(u_ahb/hrdata[7] to the scan data pin of u_regs/fir_cfg[18]), so it repaired nothing
there; the cause of the 0.09 ns between the two views was not traced. The worst slew left
is on clock nets, which the ECO leaves alone: the hclk root at clkbuf_0_hclk_root/A
(1.514 ns) and the SRAM read clocks (u_est1/u_macro/clk1, 1.442 ns). No clean-checkout
``make signoff`` has run the ECO yet.

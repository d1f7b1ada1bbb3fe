Run 21: the ECO's optimistic view, one round, and the min timing views
======================================================================

A clean clone of commit ad48c8e, with an empty build folder on a new machine, ran ``make
signoff NUM_CORES=8``. Every stage before the post-route ECO wrote the same database as runs
16, 19 and 20 (5_2_route's sha1 7267a4854937234f8b7e), and the ECO's first round read the
same figures as run 20's. The run was stopped in the second ECO round, once the first
round's result had shown the cause below, so it has no whole sign-off. Its routed database
before the ECO (variant p0) and after the first round (variant r1) were kept, and the
variants below start from p0.

Pin swaps in the ECO's view
---------------------------

The ECO's setup repair read +0.035 ns after sizing, and the extracted result of the same
round read -0.214 ns, as in run 18. The repair had resized 82 cells and swapped the inputs of
58:

.. code-block:: text

   final |       0 |      82 |        0 |      0 |    58 |    +0.0% |    0.035 | ... | u_lms/u_model/state\[25\]$_DFFE_PN0P_/D
   [INFO RSZ-0051] Resized 82 instances: 82 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0043] Swapped pins on 58 instances.

A swapped pin is no longer a node of its net's extracted network, and OpenSTA then gives it
no wire delay at all. On a two-gate example with a 5 kohm wire into pin A of an or2, the
wire delay read 0.108 ns into A and 0.000 ns into B once the two input nets were swapped.
To separate the swaps from the reroute, the sizes of r1 were put on p0's database and read
with p0's extraction, without the swaps, and r1 was read with its own extraction, in two
OpenROAD sessions at ss_100C_1v60:

.. list-table::
   :header-rows: 1

   * - worst setup slack, ns
     - ECO's view
     - r1's sizes on p0's wires, no swaps
     - r1 extracted
   * - whole design
     - +0.035
     - -0.243
     - -0.214
   * - state[23] to state[25]
     -
     - -0.221
     - -0.214
   * - state[26] to state[20]
     -
     - -0.217
     - -0.171

So the sizes alone gained about 0.2 ns, the reroute cost little on the whole, and the 0.25 ns
between view and result came from the swaps. One rerouted net did lose: the wire from
u_lms/u_model/place10011 into _2864_ went from 0.052 to 0.171 ns.

flow/eco.tcl now repairs setup with -skip_pin_swap. On p0, variant e1 (6 threads, one
round) then resized 209 cells and read -0.039 ns in its own view; the extracted result read
-0.084 ns.

One round or two
----------------

r1, the first round of the ECO as run 20 built it, against run 20's two rounds, with
``signoff run --only slack,clocks,electrical``:

.. list-table::
   :header-rows: 1

   * - figure, sign-off
     - one round (r1)
     - two rounds (run 20)
     - one round without swaps (e1)
     - e1 with far-load repeaters (e2)
   * - setup, func, ss_100C_1v60
     - -0.214 ns, 11 endpoints
     - -0.246 ns, 13 endpoints
     - -0.084 ns, 10 endpoints
     - -0.068 ns, 9 endpoints
   * - hold, both modes
     - +0.048 ns
     - +0.049 ns
     - +0.047 ns
     - +0.046 ns
   * - clock pins over 150 ps at tt
     - 0
     - 0
     - 1 (u_regs/fir_cfg[0], 153.9 ps)
     - 0
   * - slew / capacitance pins over, ss
     - 107 / 1
     - 126 / 3
     - 111 / 1
     - 109 / 1

The second round lost on every figure, so ``make eco`` now runs one round
(``ECO_ROUNDS = 1``). In e1 the clock pin u_regs/fir_cfg[0] broke the limit. Its clock net,
clknet_1_1__leaf_u_regs/gclk[2], had eight loads. The ECO copied the driver for the half of
the loads that lay farther along y, and fir_cfg[0], 450 um from the driver, stayed on it with
three near loads. Up to three far loads (beyond half the farthest load's distance) now get a
clkbuf_16 repeater on any hclk or bb_clk tree net, and only more far loads get a copy. In
e2 (the same round with that rule, 6 threads) the repeater took fir_cfg[0] alone, and every
clocks item passed. Routing and antennas passed in e1 and e2. e2 took 35
minutes with 6 threads, the finish and a sign-off subset included.

A second swap-free round on e2 (variant e3) reached +0.051 ns in its own view. Its routing
again stopped on the pin without an access point that run 18's second round met
(u_lms/part_d_re[11] RESET_B), and the retry routed most nets anew. The result read setup
-0.048 ns on 7 endpoints (0.109 ns in all), hold +0.047 ns and every clocks item passing,
but 135 slew and 3 capacitance pins over at ss_100C_1v60 and 3 capacitance pins at
tt_025C_1v80, the worst at SRAM outputs (u_hist_i1/u_macro/dout1[30], 30.3 fF). The second
round stays off: it trades 0.02 ns of setup for 26 more slew pins and new capacitance
misses at tt.

Min timing views
----------------

``make handoff`` on p0 with the min views (one for each corner, see the integration notes)
passes the hand-off check: 150 output slacks through the ss_100C_1v60 model lie within
0.226 ns of sign-off, and output hold reads 0.059 to 0.203 ns pessimistic. The same check
with the max tables copied into the min views fails as run 20 did:

.. code-block:: text

   FAIL bb_first hold: 1.932 ns through the model, 1.544 ns in sign-off, 0.389 apart, 0.118 allowed
   FAIL bb_valid hold: 1.834 ns through the model, 1.612 ns in sign-off, 0.222 apart, 0.118 allowed
   FAIL hreadyout hold: 1.535 ns through the model, 1.221 ns in sign-off, 0.315 apart, 0.216 allowed
   handoff_check: 3 failures

Not checked here: the whole sign-off on any variant of this run.

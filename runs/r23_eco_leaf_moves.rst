Run 23: ECO variants with leaf moves, mod_clk copies and new-net estimates
==========================================================================

Every variant starts from run 21's routed layout before its ECO (variant p0; the same
database as runs 16 to 22 up to detailed routing) and runs one ECO round (``make eco-round
ECO_ROUND=1 VARIANT=fN``, 4 threads), then ``signoff run --only slack,electrical,clocks`` on
the result. Run 22's ECO on the same layout is the reference.

Cause
-----

The worst path of run 22 (-0.068 ns at ss_100C_1v60) ran from u_lms/u_model/state[22] to
state[25]. Its launch clock arrived at 4.641 ns and its capture clock (early) at 3.929 ns,
and clock reconvergence gave back 0.339 ns, so the clock cost the path 0.373 ns. The
clock arrivals of the 32 state registers on run 22's layout (late, ss_100C_1v60):

.. code-block:: text

   state[25], state[9]                         clknet_leaf_17_clk_cal_regs   4.346 to 4.347 ns
   state[24,21,16,0,18,15]                     clknet_leaf_79_clk_cal_regs   4.363 to 4.366 ns
   state[28,29,31,30]                          clknet_leaf_78_clk_cal_regs   4.365 to 4.366 ns
   state[19,17,5]                              clknet_leaf_80_clk_cal_regs   4.377 ns
   state[27,23,14,12,20]                       clknet_leaf_81_clk_cal_regs   4.384 to 4.385 ns
   state[6,1,4,3]                              clknet_leaf_83_clk_cal_regs   4.397 to 4.398 ns
   state[2,10,13,8,11,7]                       clknet_leaf_82_clk_cal_regs   4.400 to 4.402 ns
   state[26], state[22]                        clknet_leaf_77_clk_cal_regs   4.641 ns

clknet_leaf_77 hangs under clkbuf_5_11_0_clk_cal_regs, which drives 0.37 pF over nine
loads and arrives 0.13 ns after its three sibling level-5 drivers; its leaves arrive at 4.60
to 4.64 ns. state[22]'s own input had 0.347 ns to spare and state[26]'s 0.298 ns. Moving
both onto clknet_leaf_78 (43 um from state[22]) in a timing session with sign-off's
parasitics raised the worst slack only to -0.062 ns: paths from state[21], state[29] and
digits_re[4,5,14] into state[25], state[17] and state[24] lie within 0.06 ns of it, so the
loop as a whole is short, and skew alone cannot close it. Moving all 50 loop registers
under one level-5 driver read -0.162 ns, since the digits registers then launch later.

flow/eco_skew.tcl moves register clock pins between leaf nets of the same clock gate
within 50 um, greedily, for the registers at both ends of the 20 worst setup paths, and
keeps a move when the worst slack at ss_100C_1v60 rises (or the total, at equal worst
slack) and hold stays at or above the smaller of its value and the hold margin. A pin
taken off its net leaves that net's extracted network for good: in a test on run 22's
layout state[22]'s clock arrived 6 ps earlier after it was moved away and back (4.6476 to
4.6416 ns), and its net lost 2.5 fF of wire and its annotation. The search therefore takes
each register off its net and puts it back before it judges the candidates, so that its
own net and every candidate read the pin without wire alike.

Variants
--------

.. list-table::
   :header-rows: 1

   * - variant
     - ECO
     - ECO view, ss, after sizing (moves)
     - setup, func, ss (sign-off)
     - hold (sign-off)
     - slew / cap pins, ss
     - slew / cap pins, tt
   * - run 22
     - sizing
     - -0.039 ns
     - -0.068 ns, 9 endpoints, 0.429 ns in all
     - +0.046 ns
     - 109 / 1
     - 1 / 0
   * - f1
     - 11 leaf moves, then sizing
     - +0.050 ns
     - -0.172 ns, 12 endpoints, 1.301 ns in all
     - +0.046 ns
     - 111 / 1
     - 1 / 0
   * - f2
     - as f1, and copies of slow mod_clk-tree drivers
     - +0.050 ns
     - -0.143 ns, 12 endpoints, 0.768 ns in all
     - -0.042 ns (ff, 9 endpoints; tt -0.014 ns)
     - 34 / 2
     - 0 / 1
   * - f3a
     - sizing, then 4 leaf moves
     - -0.039 (-0.023) ns
     - -0.044 ns, 9 endpoints, 0.252 ns in all
     - +0.045 ns
     - 105 / 1
     - 1 / 0
   * - f3b
     - as f3a, and copies of slow mod_clk-tree drivers
     - -0.039 (-0.023) ns
     - -0.049 ns, 8 endpoints, 0.256 ns in all
     - -0.042 ns (ff, 9 endpoints; tt -0.014 ns)
     - 40 / 1
     - 5 / 1
   * - f4
     - as f3b, with wire estimates for the new nets
     - -0.039 (-0.023) ns
     - -0.053 ns, 10 endpoints, 0.310 ns in all
     - -0.045 ns (ff, 14 endpoints; tt -0.020 ns)
     - 22 / 1
     - 0 / 1

   * - f5
     - as f4, with the copied driver's own half on a new net
     - -0.039 (-0.023) ns
     - -0.058 ns, 10 endpoints, 0.360 ns in all
     - +0.016 ns
     - 25 / 2
     - 0 / 1

Clocks passed in every variant (16 of 16 items).

f1: the ECO's view read +0.050 ns after the sizing, and sign-off -0.172 ns. The moves
made more paths critical, the sizing resized more cells in the loop model, and their
rerouted nets grew: on the new worst path (digits_im_neg[4] to state[20]) net15993 went
from 0.089 to 0.146 pF and u_lms/u_model/u_tree_im/u_level4/net10809 from 0.064 to
0.113 pF, and u_lms/u_model/_2170_ (now inv_8) took 0.330 ns where the view gave 0.161 ns.
The moves therefore follow the sizing (f3a), which leaves the sizing's work as in run 22
and gains 0.024 ns at sign-off.

f2, f3b: a copy of each slow clkbuf_16 in the mod_clk trees, placed beside its driver,
takes the half of the loads farther from it, and 34 to 40 slew pins remain at ss in place of
105 to 111. The worst slew pin is now clkbuf_leaf_21_clk_cmd/A (1.08 ns in f3b, against
0.92 ns for the worst leaf buffer input in run 22). Hold failed from u_ofifo/s1_word[3]
into u_fir/u_rail_i/half[3]/SCD (-0.042 ns at ff), which the ECO's view had at +0.050 ns:
the copies' nets carried no parasitics, so the clk_fir_regs copy branch read no wire.

f4: every new net (copies, SRAM output buffers, repeaters) gets a pi model on its driver
and an Elmore delay to each load in each corner, from the pins' places, before the sizing
and the hold repair. With the copies, hold at ff in the view went from -0.123 ns (no wire
on the copy nets) to -0.009 ns, which the hold repair then took to +0.050 ns, and 22 slew
pins remained at ss, the worst u_hist_i0/u_macro/din0[21] (0.854 ns). Sign-off still found
hold at -0.045 ns at ff on the same path as in f2 and f3b. Its launching register,
u_ofifo/s1_word[3], stays on the copied driver clkbuf_2_3_0_mod_clk_ungated18685, whose
old net kept the extracted wire to all 15 of its former loads: the view read its clock
late, and the rerouted net, with 7 loads and 123 fF, clocks it early (1.307 ns at ff, into a
capture clock at 1.571 ns through the clk_fir_regs tree and a trim buffer, with no hold
buffer on the 0.196 ns path).

f5: the copied driver's remaining loads move to a new net as well, which gets the same
estimate and drops the stale extracted wire. The ECO's view then read hold at ff -0.093 ns
before the hold repair (f4: -0.009 ns), and the repair took it to +0.050 ns; sign-off found
+0.016 ns. 25 slew pins remain at ss (antenna diodes first, 0.830 ns), 2 capacitance pins
at ss (u_est0/u_macro/dout0[20] 29.44 fF, dout0[9] 29.2 fF) and 1 at tt; setup is
-0.058 ns, 0.014 ns worse than f3a.

The flow leaves the mod_clk trees alone unless DFE_ECO_MOD_CLK_COPIES=1 (f5 with it). The
default round is f3a with the estimates and the nearer-leaf move: in the ECO's view it reads
as f3a (-0.039 ns after the sizing, -0.023 ns after 4 leaf moves, hold +0.050 ns at ff),
and it is the ECO of runs 24 and 25. f5 came back after run 25 had begun; it trades 82 slew
pins for 0.014 ns of setup and 0.03 ns of hold margin, and making it the default is the
next step for the electrical row, not taken in run 25.

u_regs/fir_cfg[0] joins clknet_1_0__leaf_u_regs/gclk[2] in f4 (a leaf of its own clock
gate whose clock arrives within 0.15 ns of its own) instead of taking a repeater, which in
run 22 made it the latest hclk register by 0.33 ns. f3a still had the repeater, since its
first bound compared the leaves with the far register's old driver, not with the register.

The clock tree check (scripts/clock_tree.tcl) on f4: mod_clk insertion 4.891 ns (run 22:
5.225 ns) and skew 0.992 ns (0.791 ns), hclk skew 0.652 ns (1.000 ns), bb_clk skew 0.021
ns; on f5: 4.880 ns, 1.004 ns, 0.668 ns. The copies shorten the mod_clk trees but spread
them, since only the slow branches get faster. On f3a, which still had the repeater, hclk
skew stayed at 1.000 ns (u_regs/fir_cfg[0] at 3.285 ns).

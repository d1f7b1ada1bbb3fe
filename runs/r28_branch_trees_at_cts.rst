Runs 28 to 44: revision-2 mod_clk trees judged at the clock tree stage
==========================================================================

Each run took run 26's placement (3_place.odb, the database of runs 16 to 26) through the
clock tree stage alone (variants t1 to t14, 4 or 8 threads), and was judged with placement
parasitics at ss_100C_1v60 with the SDC's derates. None reached the specification's gate for
routing (insertion under 3.3 ns, skew under 0.5 ns), so none was routed. The flow keeps the
revision-1 tree, and the revision-2 tree is built with DFE_CLOCK_TREE = branches (run 35's
structure, flow/mod_clk_tree.tcl; variant t7 rebuilt it from the committed files with the
same figures).

Every run copies each mod_clk gate once for each group of its sinks (registers by place, each
pair of SRAM clock pins on one macro face as a group of its own), places each copy at the
centre of its group and gives the ungated registers groups of their own behind a clkbuf_16.
The runs differ in how the spine reaches the branches and in what stands below a gate.

.. list-table::
   :header-rows: 1

   * - run
     - spine and branch drivers
     - below a gate
     - branches
     - as built, earliest .. latest sink (ns)
     - balanced (ns)
   * - 26 (reference)
     - four gates and a clkbuf_16 per branch at the root
     - tree builder
     - 5
     - see the table below
     -
   * - 28
     - clkbuf_16 root, repeaters at 1,000 and 2,000 um, each branch on its nearest stop
     - tree builder
     - 56
     - 1.63 .. 7.13
     - 6.61 .. 7.19
   * - 29
     - clkbuf_16 root line, 13 clkbuf_16 region drivers on it
     - tree builder
     - 56
     - 2.50 .. 3.94
     - 3.65 .. 3.99
   * - 30
     - as 29, with a clkbuf_16 repeater at 1,100 um
     - tree builder, groups of at most 300 sinks
     - 58
     - 2.06 .. 4.09
     - 3.72 .. 4.12
   * - 31
     - as 29, 32 region drivers
     - clkbuf_8 leaves built by the script, groups within 300 um and 120 sinks
     - 121
     - 2.80 .. 3.92
     - stopped (DPL-0033)
   * - 32
     - clkbuf_16 root and repeaters at 850 and 1,650 um, regions of at most 4 branches
     - clkbuf_16 leaves of at most 32 sinks, groups of 96
     - 128
     - .. 4.37
     -
   * - 33
     - clkinv_16 root and repeaters at 850 and 1,650 um, clkinv_8 or clkbuf_16 region drivers
     - clkbuf_16 leaves, groups within 300 um and 64 sinks
     - 128
     - 1.85 .. 3.90
     - 3.50 .. 3.94
   * - 34
     - as 33
     - none: one gate copy for every 24 sinks within 120 um
     - 361
     - 1.75 .. 4.39
     - 4.15 .. 4.46
   * - 35
     - as 33, 23 region drivers
     - a clkbuf_16 local root beside each gate copy, then clkbuf_16 leaves; groups within
       400 um and 200 sinks
     - 71
     - .. 3.41 (registers), 3.53 (SRAM pins)
     - 3.17 .. 3.58
   * - 36
     - as 35
     - a local root only above two leaves; one gate copy beside each SRAM clock pin,
       driving it directly
     - 79
     -
     - 3.23 .. 3.88
   * - 37
     - as 36, one repeater at 1,250 um
     - as 36
     - 79
     -
     - 3.25 .. 3.91
   * - 38
     - as 35
     - as 35, with one gate copy and one leaf for each SRAM clock pin
     - 79
     -
     - 3.23 .. 3.92

   * - 39
     - as 35
     - as 35, with the SRAM pair's local root driving both clock pins, no leaves
     - 71
     -
     - 3.12 .. 3.68
   * - 40
     - as 39 with a clkbuf_16 root, so the region drivers behind one repeater invert
     - as 39
     - 71
     -
     - .. 3.69 (registers)

   * - 42
     - as 35, 63 region drivers
     - no leaves: the local root drives the registers, groups within 150 um and 64 sinks
     - 205
     -
     - .. 4.26 (balance target), stopped afterwards (EST-0104)
   * - 43
     - as 35
     - as 35, two local roots for a gate with more than four leaves; the balance counts the
       SRAM pins' falling edges
     - 71
     -
     - .. 3.58 (balance target, an SRAM pin's falling edge), stopped afterwards (EST-0104)
   * - 44
     - as 35, with dfe_clk_mux's mux2_8 replaced by a mux2i_4 and the region drivers' parity
       turned round
     - as 35
     - 71
     -
     - 3.16 .. 3.74

The balanced columns of runs 35 to 40 are scripts/clock_tree.tcl's earliest register and its
insertion delay, which counts the SRAM pins at both edges.

Run 28 is the plan's structure. Each stop fed its branches at once, 21 and 24 of them, over
five to six millimetres of wire, and the stop nets slewed 1.86 and 1.70 ns, so each stop cost
about 2 ns. Run 29 put a region driver on the spine for each group of up to five nearby
branches, and every stop became a short tap on one line. That line, with its 13 taps, then
slewed 0.87 to 0.90 ns, and the tree builder's tree below each gate (a root buffer and two
levels) took 1.3 to 1.7 ns, gate included. A repeater in the line (run 30) took 0.74 ns with
0.42 ns at its input and gained less than it cost. Script-built leaves (run 31) removed the
tree builder's root buffer, but more branches meant 33 taps on the line (slew 1.2 ns), and a
sdlclkp_4 driving nine leaves took 0.95 ns.

At ss_100C_1v60 a clkbuf_16 takes 0.16 to 0.23 ns with no load and 0.38 ns at 0.18 pF, and a
clkinv_16 0.03 to 0.07 and 0.19 ns. Run 33 built the spine of inverters, with a clkinv_8 as
region driver behind an odd number of them, and reached the best figures. Its structure was
built after the tree builder, because the stage's clock inverter repair copies every inverter
of a clock net beside each of its loads. Run 34 moved the gates to the leaves, which tripled
the branches and loaded the spine with 26 to 28 taps a segment.

Run 35 gave every gate copy a clkbuf_16 beside it as the local root, which takes the
gate's load, and let the groups grow to 400 um and 200 sinks. The branches fell from 128 to
71 and the region drivers from 39 to 23, and every figure improved. Leaving the local root
out where a gate feeds only two leaves (run 36) slowed those gates again, and a gate copy at
each SRAM pin (runs 36 and 38) made the pin's falling edge, which the insertion delay counts,
0.3 ns later. One repeater in place of two (run 37) gave longer, slower stretches. A
local root driving the two pins of an SRAM pair (run 39) brought the latest register to
3.466 ns, the SRAM rising edges to 3.405 ns and the tree nets over 0.5 ns to one, but the
falling edge at the SRAM pins then came 0.28 ns after the rising one and set the insertion
at 3.681 ns. Most of that is dfe_clk_mux's falling edge (0.672 ns against 0.378 ns rising)
into the clkinv_16 root, and a clkbuf_16 root (run 40) made the rising edges later instead.
Run 35 stays the option's structure, since its insertion, counted at both edges, is the
lowest. Taking the leaf level out (run 42) saved a stage below each gate but tripled the
branches, and the spine with 63 region drivers lost more than that. Counting the SRAM
pins' falling edges in the balance (run 43) only made the SRAM pair branches, at 3.58 ns,
the target for every other branch. Runs 42 and 43 stopped after the balance with EST-0104:
they had the global_connect that joins the balance cells to the supplies ahead of the
stage's later buffer insertions, which then found the parasitics inconsistent. With that
step moved to the end of the stage, run 35's structure was built again from the committed
files (variant t13): the same balance target (3.501 ns) and no supply pin left open.

A mux2_8 takes 0.62 ns to fall at ss_100C_1v60 with almost no load, against 0.33 ns to
rise, and that falling edge reaches every SRAM pin's falling edge. Run 44 (variant t14) put
an inverting mux2i_4 in its place and gave the region drivers behind an even number of
inversions to clkbuf_16. The registers came 0.05 ns earlier (3.495 ns), but the mux2i_4's
rising edge took 0.57 ns and left the root inverter a slow input, which then took 0.51 ns
against 0.31, so the SRAM pins' falling edges came at 3.74 ns. The option keeps the mux2_8.

Run 35, scripts/clock_tree.tcl on its clock tree database:

.. code-block:: text

   mod_clk  register  rise    5376     5-8   3.167   3.405   3.540   0.374
   mod_clk  sram      rise      16     4-5   3.336   3.454   3.530   0.194
   mod_clk  sram      fall      16     4-5   3.375   3.482   3.581   0.206
   hclk     register  rise     375     4-5   2.287   2.343   2.384   0.097
   mod_clk insertion 3.581 ns, limit 3.5 ns FAIL
   mod_clk skew 0.374 ns at the registers (rise edge), limit 0.6 ns PASS
   mod_clk tree nets over 0.5 ns slew: 9 of 560, worst 0.602 ns FAIL

Its latest register that carries no balance cell, and its latest SRAM pin, by stage (cell
delay + wire, ns):

.. code-block:: text

   latest     3.406  u_fir/u_sched/coef_data[9]$_DFF_P_/CLK
     port +0.047  mux 0.378+0.002  root 0.332+0.038  spine_1 0.391+0.035  spine_2 0.414+0.013
     region_15 0.360+0.011  gate 0.391+0.000  tree1 0.509+0.009  tree2 0.473+0.003  = 3.406
   latest     3.581  u_hist_q0/u_macro/clk0 (falling edge)
     port +0.038  mux 0.672+0.002  root 0.306+0.040  spine_1 0.393+0.033  spine_2 0.411+0.012
     region_12 0.521+0.034  gate 0.755+0.004  tree1 0.359+0.000  = 3.581

The SRAM pair branches set the balance target (3.50 ns at the rising edge): each of their
gate copies drives two leaves 540 um apart (0.755 ns). Every register branch is then delayed
into the window below that target.

.. list-table::
   :header-rows: 1

   * - figure at the clock tree stage, placement parasitics
     - run 26
     - run 33
     - run 35
   * - mod_clk insertion
     - 4.936 ns
     - 3.938 ns
     - 3.581 ns
   * - mod_clk skew at the registers
     - 0.550 ns
     - 0.429 ns
     - 0.374 ns
   * - hclk skew at the registers
     - 0.367 ns
     - 0.214 ns
     - 0.097 ns
   * - mod_clk tree nets over 0.5 ns
     - 18, worst 0.891 ns
     - 20, worst 1.824 ns
     - 9, worst 0.602 ns
   * - mod_clk gate cells
     - 4, the largest sink span 2,322 x 1,602 um
     - 123
     - 76, register groups within 400 um

The plan's budget of 2.97 ns assumed 0.38 to 0.40 ns for every buffer stage with its loads.
Measured with the loads that the structure gives them, the stages take 0.45 to 0.95 ns, and
the gate copy, a sdlclkp_4, is the slowest unless a local root takes its load. The loop
model's registers sit 776 x 615 um apart after placement, so their one gate copy spans more
than the 700 um that the floorplan check allows. hclk met its 0.4 ns goal with its branches on
one root buffer beside the pin.

Equivalence: run 35's clock tree database, 76 mod_clk gate cells where the RTL has four,
was given to sign-off as the layout of a variant of its own (eq35) and compared with run 26's
synthesized netlist (equiv) and with the RTL (rtl):

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 48 s
           note: compared only with scan_en = 0
   PASS  rtl          7 of 7 items passed, 277 s
           note: not a full proof: 15 of 18425 compare points rest on 20000 random cycles

Run 41 took run 35's clock tree database (variant t4) through global routing and its timing
repair, the flow's 5_1_grt step, to judge the tree's effect on the logic before any
detailed routing. The last lines of the repair, against those of run 26's own global
routing (setup margin 0.2 ns, hold margin 0.05 ns, global-route parasitics):

.. code-block:: text

   run 26:
       final |       1 |     727 |       69 |      1 |   158 |    +0.1% |   -0.579 |     -151.3 |      -10.1 |     31 | u_lms/u_model/state\[25\]$_DFFE_PN0P_/D
   run 41:
       final |       0 |    2015 |      170 |      4 |   379 |    +0.4% |   -0.199 |     -119.1 |       -1.4 |     50 | u_lms/u_model/state\[25\]$_DFFE_PN0P_/D

.. list-table::
   :header-rows: 1

   * - global routing, after repair
     - run 26
     - run 41
   * - setup WNS, endpoint TNS
     - -0.579 ns, -10.1 ns
     - -0.199 ns, -1.4 ns
   * - hold WNS
     - +0.050 ns
     - +0.052 ns
   * - overflow
     - 0
     - 0
   * - wire length
     - 4.742 m
     - 4.679 m

The worst path is still the loop model's recursion into u_lms/u_model/state.

Not done: no run was routed in detail, so none was extracted or signed off; the balance window of run
35 is 0.37 ns, not 0.2; scan chains are still ordered by domain and place, not by branch; the
recursion's registers were not placed together, and no timing beyond the clock figures was
read.

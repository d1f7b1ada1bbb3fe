Run 01: trial synthesis and the sizing parameter
=================================================

The whole RTL was synthesized twice with Yosys (read_slang, ``synth -flatten``,
``dfflibmap`` and ``abc`` against the typical sky130_fd_sc_hd Liberty), once at each
accepted value of MACS_PER_RAIL, to set the sizing parameter from the first synthesis.
The script was a trial script in the uncommitted build folder at the time (generic ABC mapping,
no scan, no clock tree), so the counts are for comparison between the two settings only.

.. list-table::
   :header-rows: 1

   * - MACS_PER_RAIL
     - cells
     - flip-flops
     - cell area (um2, typical)
   * - 4
     - 44,483
     - 6,049
     - 403,257
   * - 3
     - 40,778
     - 5,618
     - 370,600

Three MACs per rail come nearest the planned 38,000 cells, so MACS_PER_RAIL is 3. A
profile then holds 3 T taps (at most 192), and the upper half of each u_coef1 row is
unused. The calibration unit is the largest part at about 21,000 cells (16,000 in
dfe_lms), against the plan's estimate of several thousand, because its recursion, the
error products and the variable-shift saturating accumulators are kept at full precision.

The flow's own synthesis (OpenROAD-flow-scripts, SYNTH_HIERARCHICAL = 1, SYNTH_ARGS =
-noabc, ABC_AREA = 1) maps adders without ABC and gives about twice as many cells. Its
count at MACS_PER_RAIL = 3 was 87,196 cells including the eight macros, with 2.05 mm2 of
cell and macro area (build/flow/reports/.../ci/synth_stat.txt). This is the netlist that
sign-off's size check reads, against 1.5 times the locked 76,000 cells.

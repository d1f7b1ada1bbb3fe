Run 02: the model recursion timed alone
========================================

The loop model's one-cycle recursion (dfe_lms_model with its carry-save tree and prefix
adder) was synthesized and timed alone at ss_100C_1v60 before the rest of the calibration
unit was written, with a 12.121 ns clock, 0.364 ns setup uncertainty, a 5% late derate,
ideal clocks and no wires::

    yosys -c tests/unit/calibration/recursion_synth.tcl
    sta -exit tests/unit/calibration/recursion_sta.tcl
    openroad -exit tests/unit/calibration/recursion_repair.tcl

.. list-table::
   :header-rows: 1

   * - netlist
     - cells
     - arrival (ns)
     - slack (ns)
   * - abc -D 12121, as mapped
     - 2,838
     - 13.402
     - -1.825
   * - after repair_design and repair_timing
     - 2,838 + 25 buffers
     - 11.541
     - +0.059
   * - the same with a 15% setup margin
     - 2,838 + 172 buffers
     - 9.904
     - +1.553

The mapped netlist has no buffers. Its worst path starts with 2.29 ns from the state flop
into its 40 partial-product loads and ends with 1.72 ns on the unbuffered saturation
select, with the Booth selection (0.75 ns), five carry-save levels (4.5 ns) and the 27-bit
prefix adder (3.4 ns) between them. Sizing and buffering recover about 1.5 ns and no more,
so the path was kept as planned and is read in every placed run. In the placed run 04 it
was the second-worst path at -0.655 ns before timing repair.

Run 06: clock trees and the second placement
============================================

The first global route, on run 05's placement with a stock tree, overflowed in 1,978
gcells, nearly all over the north macro row and in the 60 um channel between est1 and
coef0. The macro step had left the channels open beside the SRAMs' side pins, for their
drivers, and the placer had filled those windows with command and register logic, so the
wires from the north strip to the MAC channel had nowhere else to go. A soft blockage now
covers each of the six channels once the drivers are fixed (flow/place_pre.tcl), and the
placement was run again. The same hook holds the clock muxes and the mod_clk gates at
their pins through global placement; run 05 had left them 1.4 mm inside the die, at the
centre of their fanout.

The stock tree of the tree builder was measured on run 05's placement, and the project's
tree on the new one, both with placement parasitics by scripts/clock_tree.tcl (late arrival
at ss_100C_1v60 with the 5% derates, rising edge, registers only).

.. list-table::
   :header-rows: 1

   * - tree
     - mod_clk registers (ns)
     - mod_clk skew (ns)
     - bb_clk skew (ns)
     - hclk skew (ns)
   * - stock, run 05 placement
     - 5.040 to 5.839
     - 0.799
     - 0.063
     - 0.252
   * - project tree, new placement
     - 4.103 to 4.656
     - 0.553
     - 0.057
     - 0.308

The stock mod_clk path had three avoidable parts. The tree builder gave the four gates a
two-level tree of their own (0.46 ns), each gate drove its branch's first long wire
(1.26 ns at 1.3 ns of slew), and eleven delay buffers (2.6 ns) balanced the ungated branch
against the gated ones::

    u_mod_clk_mux/u_mux/X        0.374   0.420
    delaybuf_22_mod_clk/X ...    0.262   ... eleven stages
    clkbuf_2_1_0_mod_clk_root_regs/X  0.767  fanout 13, 0.475 pF

The project's tree (flow/cts_pre.tcl, flow/cts_post.tcl) puts a buf_16 beside each gate and
one beside the mux for the ungated registers, lets the tree builder build and balance the
five branches below them, removes the builder's tree on the gates, and trims the skew.
The trim gives each group of registers on one net that lies more than 0.45 ns before the
latest mod_clk register up to three clkbuf_16 stages, each kept only if the group's own
latest register stays within 20 ps of that one (99 stages on 97 of 587 groups).

Larger sink clusters were tried on run 05's placement and rejected. With up to 40 sinks
in 100 um the mod_clk window was 3.47 to 4.47 ns, with up to 60 in 150 um 3.38 to 4.43 ns:
a lower top, but a skew of 1.0 ns.

The insertion delay is 4.66 ns at the registers and 4.94 ns at the SRAMs' falling edge,
against the plan's 3.5 ns. The plan's budget counts four trunk buffers and two leaf levels
after the gate; the tree builder's H-tree puts five to six levels under each gate, each
0.33 to 0.45 ns at the slow corner, and no trunk along the MAC channel was built. This is
an open miss.

After the tree the SDC is read again with propagated clocks and scan_en free
(constraints/dfe_flow.sdc), and repair_timing runs on setup and hold::

    worst slack max -0.026
    worst slack min -0.064

Both remaining endpoints are repaired again after global routing.

Run 09: a placement region for the loop model
=============================================

Run 08 missed setup by 1.634 ns in the loop model's recursion (u_lms/u_model), whose two
Booth trees the placer had put on either side of the estimate SRAMs: u_tree_re in the west
strip (centre 198, 1459 um) and u_tree_im above the north macro row (centre 758, 1595 um,
spread from x = 172 to 1691 um). The worst path carried three long wires inside u_tree_im,
driven by a buf_12, a clkbuf_16 and a buf_16 at 221 to 298 fF each. This run tried to hold
the model in one place with a region for u_lms/u_model alone during global placement, taken
away again before legalization. It ran twice as variants p5a and p5b of the frozen floorplan
(4 threads each), p5b with a setup margin of 0.1 ns at repair.

The first box, 332 by 330 um in the west strip at about the placement density, made the
global placer diverge:

.. code-block:: text

   [INFO GPL-0015] Region area:                109593.000 um^2
   [INFO GPL-0017] Fixed instances area:       144319.664 um^2
   [INFO GPL-0019] Utilization:                  -148.607 %
   [WARNING GPL-0302] Target density 0.5500 is too low for the available free area.
   Automatically adjusting to uniform density -1.4800.
   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation

The placer counts the fixed cells of the whole die against the region, whatever the box.
Three boxes of 106,260, 162,000 and 285,520 um2 on the same database each read 62,298 um2 of
fixed cells. An inclusive and an exclusive region failed alike. A box of 332 by 860 um
(285,606 um2) then placed, but the placer spread the model over the whole box at a density of
about 0.36, since it sizes the region's fillers from the miscounted free area. The picture
(loop_model_region_p5a.png, the model in black) shows it after legalization.

.. list-table::
   :header-rows: 1

   * - figure, ss_100C_1v60, placement parasitics, ideal clocks
     - run 08 (no region)
     - p5a (region 332 x 860 um)
   * - worst setup ahead of the post-placement repair
     - -1.188 ns, 31 endpoints
     - -8.128 ns, 32 endpoints
   * - worst path
     - u_model/state[17]
     - u_model/pole_im[0] to state[3], with 7 wire buffers in u_tree_re

Both variants were stopped in the post-placement repair. The region was dropped, and the
flow keeps the free placement of run 08 with a setup margin of 0.2 ns at every repair stage.
A region that holds the model compactly needs a placer that counts only the fixed cells
inside it. Not tried: a soft blockage over the north strip, which would also push away the
estimate SRAMs' port 1 logic, whose dout1 pins face north.

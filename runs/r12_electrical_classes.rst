Run 12: slew and capacitance violations by class, and a first post-route ECO
============================================================================

Run 08 ended with 1,098 pins over the 0.75 ns slew limit and 16 over capacitance at
ss_100C_1v60. scripts/violators.py sorts sign-off's violators by the net and the cell that
drives it, and finds the stage that made each driver from the stage databases' cell names
(the split by stage is inferred from names, so it is approximate). It reproduces sign-off's
counts exactly. The SRAM address and mask pins are left out, since sign-off holds them to
the SDC's 0.75 ns and they meet it.

.. list-table::
   :header-rows: 1

   * - class
     - nets
     - slew pins over
     - worst slew
     - capacitance pins over
     - main drivers, and where they came from
   * - nets with antenna diodes
     - 52
     - 703 (584 diode pins)
     - 5.89 ns
     - 3
     - buf_4, buf_2 and buf_12, mostly from placement repair
   * - SRAM pins
     - 19
     - 29
     - 3.17 ns (u_est0 csb1)
     - 13 (dout, 68.7 fF against 27.56)
     - the macros' own dout, and synthesized drivers
   * - other long or high-fanout nets
     - 90
     - 347
     - 2.61 ns
     - 0
     - buf_4, buf_2 from placement repair, o21ai_1 between the Booth trees
   * - clock
     - 2
     - 19
     - 1.27 ns
     - 0
     - clkbuf_16 leaf nets of 3,165 and 1,786 um
   * - hold buffers
     - 0
     - 0
     -
     - 0
     -

Antennas were repaired twice at global routing, both times after the last slew repair: the
flow's own round added 2,049 diodes and the hook's round (-ratio_margin 30) 2,383 more, with
up to 67 on one net. The worst net is not mainly a diode net, though: an o21ai_1 at x = 188
um drives three loads at x = 986 um over 895 um of wire (186.6 fF), already 800 um long in the
global route, and no repair step flagged it. At global routing, with no margin, the slew
repair found 60 slew and 33 capacitance violations where sign-off finds 1,098 pins.

Repairing antennas once, ahead of the slew repair at global routing, with margins of 30% on
slew and 20% on capacitance, was tried in run 14 and stopped at global routing (EST-0104).

A post-route ECO on run 08's routed database (read with sign-off's SPEF per corner, slew,
setup and hold repair, legalization with unchanged cells locked, incremental routing of the
touched nets, three antenna rounds, fill) routed clean in 53 minutes with 4 threads, and made
things worse. The resizer had no wire estimate for the nets that it changed (EST-0027), so it
sized new buffers for no wire, and placed buf_1 cells driving up to 1.7 mm.

.. list-table::
   :header-rows: 1

   * - figure, func mode
     - run 08
     - after the ECO
   * - slew pins over 0.75 ns, ss / tt / ff
     - 1,098 / 153 / 79
     - 747 / 451 / 193
   * - capacitance pins over, ss
     - 16
     - 34
   * - setup, ss
     - -1.634 ns, 39 endpoints
     - -1.919 ns, 38 endpoints
   * - antenna nets
     - 0
     - 2

Giving the changed nets a global-route estimate first fixed the sizing, but the incremental
global route then stopped on congestion (GRT-0116), and with -allow_congestion the antenna
round's router stopped on congested guides (DRT-0352). The ECO is not part of the flow.

Integration notes
=================

.. |run| replace:: run 16

dfe is one flat hard block of 2665 x 1783 um in sky130hd, with eight
sky130_sram_1kbyte_1rw1r_32x256_8 macros inside. The chip places four copies, one for each
receive channel, all from the same GDS. Signals use met1 to met4 inside the block, and met5
holds only the block's supply straps, which the chip continues. The block is not signed off.
Its open items are listed at the end of this section with their figures.

Every figure below names the run that made it. The hand-off views and figures in this
section come from |run| (release 1.0), one ``make signoff`` from a clean checkout of commit
06bc78c, with the routed database of flow variant base and the sign-off run on it.

Release 1.1 (commit e35c0f1, run 48) keeps the block's outline, pins, supply straps, ports
and modes, and changes its mod_clk tree (revision 2, doc/specification.rst) and the
post-route ECO. Its views are written by the same ``make signoff``. The clock arrivals,
port budgets and model figures below have not been measured again on run 48, and the chip
must take them from run 48's own hand-off SDCs and models, not from the tables here. Run
48's sign-off figures and open items are in the README.

Run 51 lays out the RTL with the calibration and control repairs, with the same outline,
pins, supply straps, ports and modes. Its figures and open items are in the README, and its
views come from the same ``make signoff``.

Hand-off views
--------------

``make handoff VARIANT=NAME`` writes the views of one routed variant into
build/handoff/NAME/. The parasitics and the clock arrivals are taken from the sign-off run
on that variant (``SIGNOFF_OUT``, by default build/signoff/dfe), and the build stops when
that run judged another database or other mode SDCs. ``make handoff-check VARIANT=NAME``
reads the views back and, in one session for each corner, times one instance of that
corner's max and min models under the hand-off SDC and compares every output's setup and
hold slack with sign-off's at the same corner. Output hold at ff_n40C_1v95 is therefore
compared through the ff min view, which the chip uses to sign output hold.

Sign-off counts each port budget from the clock arrival at one register near the mean, and
OpenSTA takes that arrival with the late derate for setup and the early derate for hold. The
check therefore times the model with its port delays counted from that register's derated
arrival, as sign-off lists it, instead of the plain mean in the hand-off SDC. On variant
pre of run 51 at ss_100C_1v60, the clock reaches the hclk reference register 0.066 ns
later than the mean, and the late derate adds 0.137 ns, so an hclk output has 0.20 ns less
setup slack under the hand-off SDC than in sign-off. On that variant the hand-off SDC is
the stricter of the two for outputs at every corner, and sign-off for inputs, by the same
amounts. Counted that way, each output slack through the model must lie within 50 ps of
sign-off's (the release 1.0 table below gives the allowance of that time).

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - dfe.gds
     - the final layout, with the kit's layout of the SRAM macro in place of the
       flow's copy
   * - dfe.lef
     - abstract: outline, signal pins on their edges, VPWR and VGND pins on the met5
       straps, and an obstruction over the block on every layer up to met5
   * - dfe.v, dfe.pg.v
     - final netlist without supply pins (cells without signal pins left out) and with
       supply pins (every cell, for chip LVS)
   * - spef/dfe_CORNER.spef
     - sign-off's own extraction at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, with
       ``|`` as the hierarchy divider and the netlist's instance names
   * - lib/dfe_CORNER.lib
     - timing model of the functional mode at each corner, written in a session of its
       own from the routed design with these parasitics and the SRAMs' typical view
   * - lib/dfe_CORNER_min.lib
     - min view of the same model (library dfe_CORNER_min) for hold analysis, with each
       clock-to-output table set to the earliest arrival at the port (added after the
       release)
   * - sdc/dfe_func.sdc, sdc/dfe_shift.sdc
     - constraints of each mode for integration, sourcing nothing outside the file

The timing models were written without port drivers. write_timing_model leaves out the
SDC's derates, so the arcs hold nominal delays, and each arc has one table, which serves
setup and hold alike. VPWR and VGND appear as plain input pins, as write_timing_model
writes them.

The models are therefore optimistic at the ports. The table sets port slacks at
ss_100C_1v60 of one model instance under the hand-off SDC without its derates, and with
them as ``make handoff-check`` applies them, against the flat netlist with the same SDC
and parasitics, and against sign-off, whose budgets count from one register near the mean
arrival rather than from the mean itself.

.. list-table::
   :header-rows: 1

   * - port and check
     - model (ns)
     - model with the SDC's derates (ns)
     - flat, hand-off SDC (ns)
     - sign-off (ns)
   * - mod_data[0] setup
     - 5.195
     - 5.188
     - 4.871
     - 4.673
   * - mod_data[0] hold
     - 1.875
     - 1.866
     - 1.628
     - 1.431
   * - hwrite hold
     - 0.987
     - 0.983
     - 0.758
     - 0.572
   * - mod_dac_test[0] setup
     - 4.077
     - 3.707
     - 3.721
     - 3.918
   * - bb_data[0] hold
     - 1.091
     - 0.960
     - 0.952
     - 1.027
   * - bb_valid hold
     - 2.148
     - 1.964
     - 1.479
     - 1.554
   * - hreadyout hold
     - 2.172
     - 1.893
     - 1.517
     - 1.703

With the SDC's 5% late and early derates on the instance, the clock-to-output arcs agree
with the flat timing to within 0.02 ns in the two cases measured. The input constraint
arcs are not delays, so the derate leaves them 0.2 to 0.4 ns optimistic. Outputs with paths from several registers
(bb_valid, bb_first, hreadyout) stay up to 0.52 ns optimistic in hold, because their one
table holds the slowest path. Where the chip's margin at a port is below 0.7 ns, the chip
should be timed with the flat netlist, the SPEF and the hand-off SDC instead of the model.

Pins
----

The pins are placed by flow/pins.tcl from their names. The origin is the lower left corner
of the outline, and positions are pin centres in um.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - pins
     - ports
     - span along the edge
   * - west
     - met3, 0.8 x 0.3 um
     - 40
     - mod_data, mod_ovld, mod_clk (1.2 x 0.3 um), mod_chirp, mod_cal, mod_dac_test,
       mod_dac_test_en
     - y 581.06 to 1097.86, mod_clk at 891.82
   * - east
     - met3, 0.8 x 0.3 um
     - 37
     - bb_clk, bb_data, bb_first, bb_ovld, bb_valid, bb_ready
     - y 931.94 to 1036.66, bb_clk at 1010.82
   * - north
     - met2, 0.14 x 0.48 um
     - 126
     - AHB-Lite, pm_mod_stop_req and _ack, pm_bb_stop_req and _ack, irq, the four
       resets, scan_clk, scan_mode, scan_en, scan_in, scan_out
     - x 333.27 to 2662.71, hclk at 1689.35, scan_clk at 1690.27
   * - south
     -
     - 0
     -
     -

Every port is buffered inside the block next to its pin. The port budgets assume a
sky130_fd_sc_hd__buf_4 outside as the driver of each input and 10 fF of load on each
output.

Supply straps
-------------

The block's grid has met1 rails, met4 stripes of 1.6 um at a pitch of 27.14 um, and met5
straps of 5.0 um at a pitch of 180 um that run from the west edge to the east edge. VGND
lies 90 um below VPWR. The met5 straps are the block's VPWR and VGND pins. Each SRAM ring
is joined to the straps that cross it by via4.

.. list-table::
   :header-rows: 1

   * - net
     - straps
     - centres (y, um)
     - width
     - extent
   * - VGND
     - 10
     - 50.88 + 180 k, k = 0 to 9 (50.88 to 1670.88)
     - 5.0 um
     - x 0 to 2665
   * - VPWR
     - 10
     - 140.88 + 180 k, k = 0 to 9 (140.88 to 1760.88)
     - 5.0 um
     - x 0 to 2665

The VPWR pin also holds four short met5 pieces at y 60.4 to 65.4 um under the south row
of SRAMs (x 335.0 to 852.26, 877.8 to 1395.06, 1420.6 to 1910.72 and 1963.4 to 2453.52).
They lie inside the outline and take no connection from the chip. The chip must keep its
own met5 clear of the outline except where a strap continues one of the block's straps.

The chip continues each strap at both ends, on met5 at the same y and width. Sign-off feeds
each strap at x = 2.5 um and x = 2662.5 um, so the block's drop figure holds only when both
ends are fed. An instance continues the chip's pattern when its origin lies 50.88 um below
a VGND strap of the chip, modulo 180 um. The outline height of 1783 um is not a multiple
of the pitch, so copies stacked edge to edge lose the pattern, and a pitch of 1800 um
between their origins keeps it. A copy mirrored about the x axis has VGND at
1732.12 - 180 k and VPWR at 1642.12 - 180 k, with the order of the two nets swapped.

IR drop
~~~~~~~

The specification allows 3% static drop per rail, and the drops of the chip's grid and the
block's grid add. The block is signed off against the whole 3% (54 mV at 1.80 V), measured
from the strap ends, at the workload's power with each SRAM counted at 4 mW.

.. list-table::
   :header-rows: 1

   * - run
     - block drop from the strap ends
     - left for the chip grid up to the strap ends
   * - run 07
     - 0.50% (9.0 mV)
     - 2.50%
   * - |run|
     - 0.50% (8.91 mV, VGND), 0.39% (6.99 mV, VPWR)
     - 2.50%

The split of the 3% between the two levels is not fixed yet. Until it is, the chip should
hold its own drop to the strap ends within 2.5%.

Clocks
------

Every clock enters on its own pin and is propagated through the block's tree. The port
budgets count from the mean clock arrival at the block's registers, which sign-off measures
on the routed layout. The timing models give the earliest and latest arrival at a register
as min_clock_tree_path and max_clock_tree_path on each clock pin.

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - mean arrival (ns)
     - earliest, early derate (ns)
     - latest, late derate (ns)
   * - mod_clk
     - ss_100C_1v60
     - 4.149
     - 3.79
     - 5.06
   * - mod_clk
     - tt_025C_1v80
     - 2.318
     - 2.10
     - 2.89
   * - mod_clk
     - ff_n40C_1v95
     - 1.531
     - 1.40
     - 1.93
   * - bb_clk
     - ss_100C_1v60
     - 1.359
     - 1.29
     - 1.53
   * - bb_clk
     - tt_025C_1v80
     - 0.764
     - 0.72
     - 0.84
   * - bb_clk
     - ff_n40C_1v95
     - 0.508
     - 0.48
     - 0.54
   * - hclk
     - ss_100C_1v60
     - 3.318
     - 2.78
     - 3.86
   * - hclk
     - tt_025C_1v80
     - 1.812
     - 1.52
     - 2.22
   * - hclk
     - ff_n40C_1v95
     - 1.171
     - 1.00
     - 1.46
   * - scan_clk
     - ss_100C_1v60
     - 6.722
     -
     -
   * - scan_clk
     - tt_025C_1v80
     - 3.730
     -
     -
   * - scan_clk
     - ff_n40C_1v95
     - 2.446
     -
     -

Mean arrivals are sign-off's, and the earliest and latest arrivals are those of the timing
models, both from |run|. The models are of the functional mode, so scan_clk has no model
figure.

The skew at the registers, with the SDC's port driver and the late derate at
ss_100C_1v60 (scripts/clock_tree.tcl, |run|), is as follows.

.. list-table::
   :header-rows: 1

   * - clock
     - registers
     - earliest (ns)
     - mean (ns)
     - latest (ns)
     - skew (ns)
     - limit (ns)
   * - mod_clk
     - 5376
     - 3.960
     - 4.263
     - 4.756
     - 0.797
     - 0.6
   * - bb_clk
     - 66
     - 1.414
     - 1.426
     - 1.435
     - 0.021
     - 0.6
   * - hclk
     - 375
     - 3.048
     - 3.360
     - 3.822
     - 0.774
     - 0.6

The four copies are identical, so their internal insertion delays are equal to within
on-die variation. To balance the four channels, the chip delivers mod_clk to the four
mod_clk pins with equal arrival and budgets the block's insertion once, at the mean
arrival above. The specification's limit on mod_clk insertion is 3.5 ns, and |run| reads
4.756 ns at the latest register and 5.218 ns at the latest SRAM clock pin (falling edge), so the four channels balance only with the chip's own
tree built for the figures above. bb_clk and hclk are asynchronous to mod_clk and need no
balance between the copies beyond the port budgets.

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input and output delay, from the mean arrival
   * - mod_* (west)
     - mod_clk
     - 4.2 ns (35%)
   * - bb_* (east)
     - bb_clk
     - 7.2 ns (45%)
   * - h*, pm_*, irq, scan_in[6], scan_out[6] (north)
     - hclk
     - 10.0 ns (50%)
   * - scan_in[5:0], scan_out[5:0]
     - mod_clk
     - 10.0 ns
   * - scan_in[7], scan_out[7]
     - bb_clk
     - 10.0 ns
   * - every port in shift mode
     - scan_clk
     - 20.0 ns (50%)

The hand-off SDCs state each budget from the clock at the block's pin. An input delay is
the budget plus the mean arrival, and an output delay the budget minus the mean arrival,
both taken from a table in the file for the corner in ``::dfe_corner`` (ss_100C_1v60 when
unset). At ss_100C_1v60 in |run|, a mod_* input therefore carries 8.349 ns of input delay
against the mod_clk pin and a mod_* output 0.051 ns of output delay.

The resets carry a 6.0 ns maximum delay from their pins to the first stage of each
synchronizer, and no hold check. The crossings between the three functional clocks are
bounded at 6.0 ns inside the block, so the chip needs no constraint between them.

Reset
-----

por_n resets every domain. hresetn, srst_mod_n and srst_bb_n reset the hclk, mod_clk and
bb_clk domains alone. All four are active low, asserted asynchronously and released in each
domain through a two-flop synchronizer, so a domain leaves reset two of its clock edges
after the pin rises. A reset must be held low for at least the length below, in cycles of
every clock it names.

.. list-table::
   :header-rows: 1

   * - reset
     - hclk cycles
     - mod_clk cycles
     - bb_clk cycles
     - at nominal clocks
   * - hresetn
     - 8
     -
     -
     - 160 ns
   * - srst_mod_n
     - 8
     - 14
     -
     - 170 ns
   * - srst_bb_n
     - 8
     -
     - 10
     - 160 ns
   * - por_n
     - 8
     - 14
     - 10
     - 170 ns

If a domain's clock is stopped during its reset, only the hclk figure applies, and the
domain finishes its reset in its first cycles after the clock restarts. At power-on the
sequence is:

1. por_n low, with hclk running, for at least the length above.
2. por_n high. STATUS shows MOD_ALIVE and BB_ALIVE once the domains have left reset with
   their clocks running.
3. Software writes the configuration, with PROFILE_EN last. STATUS shows CFG_APPLIED once
   the mod domain holds it, and LINK_UP once the flush has brought both FIFO links up.
4. The modulator starts a chirp (mod_chirp high). The first word of the chirp carries
   bb_first.

hresetn is the AHB-Lite bus reset, so the master issues no transfer to the block while
hresetn or por_n is low, and a transfer in its data phase when hresetn falls is abandoned
with hreadyout high and hresp low. hreadyout is high during reset. An address phase
sampled in the two hclk edges after hresetn and por_n rise, while the AHB slave is still
in reset, is delayed, never lost. No port accepts a transfer while the logic behind it is
in reset.

Stop and restart
----------------

mod_clk and bb_clk may each be stopped at any phase, while the other clocks run, through a
four-phase handshake on hclk (pm_mod_stop_req and pm_mod_stop_ack, pm_bb_stop_req and
pm_bb_stop_ack).

1. The chip raises the request.
2. The block stops emitting words, drains what is in flight, and raises the acknowledge.
   With both links up, the acknowledge waits until the baseband has taken every word
   already in the FIFO.
3. The chip stops the clock, but only while the acknowledge is high.
4. The chip restarts the clock and then lowers the request.
5. The acknowledge falls. A new request must wait until it has.

Estimates and coefficients are held through the stop. A mod stop also freezes the
adaptation and drives mod_dac_test_en low. An AHB access to the mod domain whose address
phase comes after the request is registered ends with ERROR at once, and one that started
earlier completes before the acknowledge rises. The two requests are independent, and the
order of their acknowledges is free.

Every release takes both FIFO links down and is followed by a flush. The hclk side holds
link_en low for at least 12 hclk cycles and until both sides report their links down, sets
the write pointer and then the read pointer to zero, and raises link_en once both sides
report ready and the configuration is applied. STATUS shows FLUSHING during the flush and
LINK_UP after it. Unread words at the flush are added to DROP_COUNT. Emission resumes at
the next chirp start, and its first word carries bb_first, so the words of the chirp that
ran across the stop are not delivered after the release.

The testbench's stop and restart tests ran 200 events per domain within 25,476 to 32,431
mod_clk cycles, with five seeds each, on the RTL and on the final netlist of |run|
(runs/r16_release_build.rst). Every run passed. Every word taken was bit-exact to the
reference model, none was lost outside the windows that these rules allow and none was
duplicated. Between 2,021 and 2,783 of the 5,366 expected words of a run were taken, and
the rest fell inside the windows, nearly all because a stop discards the rest of the
running chirp.

Scan
----

Every flop is a muxed-D scan flop in one of eight chains, each inside one clock domain.

.. list-table::
   :header-rows: 1

   * - chain
     - ports
     - domain
     - flops (|run|)
   * - 0 to 5
     - scan_in[5:0], scan_out[5:0]
     - mod_clk
     - 896 each
   * - 6
     - scan_in[6], scan_out[6]
     - hclk
     - 375
   * - 7
     - scan_in[7], scan_out[7]
     - bb_clk
     - 66

Shift mode is scan_mode and scan_en high. scan_clk (25 MHz) then clocks every flop
through the clock muxes at the three roots, the clock gates are held open and the SRAMs are
deselected. During shift the tester holds these levels.

.. list-table::
   :header-rows: 1

   * - ports
     - level during shift
   * - scan_mode, scan_en
     - 1
   * - por_n, hresetn, srst_mod_n, srst_bb_n
     - 1, because the synchronizers are bypassed in shift mode and a low reset clears
       the chains of its domain at once
   * - scan_in[7:0]
     - changed only after the falling edge of scan_clk
   * - mod_clk, bb_clk, hclk and every other input
     - constant

Shifting every chain through takes 896 scan_clk cycles for the longest chain. All eight
chains shifted on the final netlist of |run| (scripts/scan_flush.sh, 5817 of 5817 flops).

Power
-----

The idle figure is the power of the standard cells with mod_clk running and no chirp,
calibration slot or bus traffic, against their power at full load (D = 4, bb_ready always
high). scripts/idle_power.sh measures both on the final layout at tt_025C_1v80 with the
activity of the testbench's workload run, in its full-load window (7.26 to 103.44 us) and
its idle window (2000 mod_clk cycles, 179.62 to 203.87 us). The SRAMs are left out of both,
as the specification's idle target counts standard cells alone.

.. list-table::
   :header-rows: 1

   * - figure
     - |run|
     - limit
   * - idle, standard cells
     - 9.78 mW
     -
   * - full load, standard cells
     - 98.64 mW
     -
   * - idle over full load
     - 9.92%
     - 15%
   * - SRAMs at full load and idle, from their Liberty (estimate)
     - 19.06 mW and 0.08 mW
     -
   * - whole workload, sign-off power check (SRAMs estimated)
     - 77.5 mW, 43.8 mW of it SRAM
     -

Estimates
---------

The SRAM macros have a typical view only. Every figure that rests on it is an estimate:

* the timing of every path into or out of a macro, and the macros' share of the timing
  models (the SRAM clock pins receive mod_clk 4.06 to 5.22 ns late at ss_100C_1v60, with the late
  derate);
* read data 0.34 to 0.48 ns after the falling edge of the macro clock, at the typical
  corner, on which the half-cycle read paths rest;
* the SRAMs' power, 43.8 mW of the workload's 77.5 mW in |run|, and the 4 mW each that the
  drop analysis counts.

Open items
----------

.. list-table::
   :header-rows: 1

   * - item
     - figure (|run|)
     - target
   * - setup in the loop model's recursion, ss_100C_1v60
     - -0.438 ns, 15 endpoints
     - 0
   * - hold at tt_025C_1v80 and ff_n40C_1v95, both modes
     - -0.040 ns (ff), 4 endpoints, the worst at u_regs/fir_cfg[18] (scan data)
     - 0
   * - clock-pin slew at tt_025C_1v80
     - 7 pins over 150 ps, worst 185 ps
     - 150 ps
   * - mod_clk insertion delay
     - 5.218 ns
     - 3.5 ns
   * - mod_clk and hclk skew at the registers
     - 0.797 ns and 0.774 ns
     - 0.6 ns
   * - slew and capacitance at ss_100C_1v60
     - 893 pins over 0.75 ns, 10 over capacitance
     - 0
   * - IR split between chip and block
     - not fixed, 0.50% in |run|
     - 3% in total
   * - output slacks through the ss_100C_1v60 model with the SDC's derates against
       sign-off
     - bb_first, bb_valid and hreadyout hold 0.389, 0.222 and 0.315 ns more optimistic,
       because the model's SDC kept the derates (changed after the release, see below)
     - within 5% of the clock's arrival and 50 ps
   * - input slacks through the ss_100C_1v60 model against sign-off
     - listed by the hand-off check for information: model minus sign-off from -2.843 to
       +0.559 ns (hclk setup), +0.481 to +0.547 ns (mod_clk setup) and +0.451 to +0.509 ns
       (mod_clk hold)
     - not judged
   * - timing model of shift mode
     - not written
     -

After the release, the model's SDC leaves the derates out, so that the models hold nominal
delays. On run 13's layout that brought the two worst output hold differences from 0.41 and
0.45 ns to 0.16 and 0.25 ns, still above the check's allowance.

Since the release, each corner also has a min view, lib/dfe_CORNER_min.lib, which an
OpenSTA session reads with ``read_liberty -min`` beside the model read with ``-max``.
write_timing_model gives each output one table for each clock edge, taken from its longest
path, so an output with a shorter path from another register was timed for hold through
the long one (bb_first: the longest path starts at u_pmc/u_bb/rd_link_a, the shortest at
u_ofifo/out_word[33]). In the min view each clock-to-output table is reduced by the
difference between the latest and the earliest arrival at the port, for that clock edge and
output edge, at the SDC's load. Both paths end in the port's own output buffer, so the
difference holds at every load. scan_out carries no path in the functional mode, and its
arcs are kept as written.

On run 21's routed layout before the post-route ECO, the hand-off check passes with the min
views. The 150 output slacks through the ss_100C_1v60 model lie within 0.226 ns of
sign-off, and output hold reads 0.059 to 0.203 ns pessimistic. Read with the max tables as
the min view, the same layout fails the check on bb_first, bb_valid and hreadyout hold
(0.389, 0.222 and 0.315 ns optimistic). Run 22's ``make signoff`` wrote the min views from
its own layout, and its hand-off check passed with the same largest difference (0.226 ns).

Domazlice-DFE specification
===========================

Domazlice-DFE is the digital back end of one receive channel of a continuous-time quadrature
sigma-delta ADC. It takes four 4-bit samples per rail in every mod_clk cycle (330 MS/s on I
and Q at 82.5 MHz), decimates them by 4 in a polyphase CIC filter, corrects the I/Q gain and
phase, and decimates by D (4 to 64) in a polyphase FIR filter. One complex 16-bit word
leaves every D cycles through an asynchronous FIFO to the baseband. Between chirps, the
block drives a PRBS into the modulator's feedback DAC and adapts a digital model of the
loop, whose estimates set the image-rejection words and select the FIR profile.

The block is hardened as one flat level named ``dfe`` in sky130hd, with eight
sky130_sram_1kbyte_1rw1r_32x256_8 macros. The chip places four copies. The ports and
registers are given in the interface specification, the review findings in the design
review.

Data path
---------

Every unit of the data path runs on mod_clk and takes one complex sample in every cycle of
a chirp or calibration slot. Nothing stalls the modulator stream.

.. list-table::
   :header-rows: 1

   * - unit
     - function
     - output
     - pipeline (cycles)
   * - dfe_input
     - port registers for mod_data, mod_ovld, mod_chirp, mod_cal, and the DAC test flops,
       on the ungated root
     - 4 x 4 bits per rail
     - 2
   * - dfe_cic (two)
     - fourth-order CIC, decimation by 4, one output per cycle
     - 12 bits
     - 2
   * - dfe_irc
     - Q' = Q + gamma Q + phi I, rounded and saturated
     - 16 bits
     - 3
   * - dfe_fir
     - MACS_PER_RAIL MACs per rail (16 x 16, 40-bit accumulator), decimation by D
     - 16 bits
     - 2 per MAC, 3 at the output
   * - dfe_ofifo
     - asynchronous FIFO to bb_clk, 8 words of 34 bits {first, ovld, Q, I}
     - 34 bits
     -
   * - dfe_lms, dfe_est
     - PRBS, loop model, LMS adaptation, estimate store
     - estimates
     -
   * - dfe_ahb, dfe_regs, dfe_cmd
     - AHB-Lite slave, registers, mod-domain configuration copy and memory commands
     -
     -
   * - dfe_pmc
     - reset, stop and link control
     -
     -

Wrappers hold every kit cell that the RTL names: dfe_sram (the SRAM macro and its pin
drivers), dfe_icg (sky130_fd_sc_hd__sdlclkp_4), dfe_clk_mux (sky130_fd_sc_hd__mux2_8),
dfe_sync and dfe_rst_sync.

Arithmetic
~~~~~~~~~~

Within a chirp, sample n = 0 is the word captured at the first rising edge of mod_clk at
which mod_chirp is 1. Sample j of word n on a rail is v[4n + j], with j = 0 the oldest. A
calibration slot is counted alike from mod_cal (taken only while mod_chirp is low).

The CIC output of a rail is

    y[n] = sum over k = 0..12 of h[k] v[4n + 3 - k],  h = 1, 4, 10, 20, 31, 40, 44, 40, 31, 20, 10, 4, 1

with v[i] = 0 before the chirp or slot start. y is a 12-bit signed value in
[-2048, 1792].

The image-rejection stage gives x_i = 16 y_i and
x_q = sat16((y_q (32768 + gamma) + y_i phi + 1024) >> 11), where gamma and phi are 16-bit
signed words latched at the chirp start and sat16 clamps to [-32768, 32767]. The words come
from the estimates when CTRL.IRC_AUTO is set, else from IRC_GAMMA and IRC_PHI.

The FIR filter has L = M T taps (M = MACS_PER_RAIL, T taps per MAC). M is 3, set from the
first synthesis as the value nearest the planned 38,000 cells (run 01 in runs/), so a
profile holds at most 192 taps and the upper half of each u_coef1 row is unused. Word k of a chirp is
made from samples kD to kD + D - 1 of each rail:

    acc = sum over j = 0..L-1 of h[j] x[kD + D - 1 - j],  x[i] = 0 for i < 0
    out = sat16((acc + r) >> FIR_SHIFT),  r = 2^(FIR_SHIFT-1), or 0 when FIR_SHIFT = 0

A block that the end of the chirp cuts short gives no word. The word is {Q, I}, and its
ovld flag is the OR of both overload flags over the input words kD to kD + D - 1. The
profile is latched at the chirp start: PROFILE_SEL, or the profile that the estimate tau
selects when CTRL.PROFILE_AUTO is set. A chirp whose profile is disabled in PROFILE_EN
gives no words, and each of its blocks counts as a dropped word.

Valid settings are 4 <= D <= 64 and 1 <= T <= D. A FIR_CFG write outside them ends with
an AHB ERROR and leaves the register unchanged.

Memories
--------

.. list-table::
   :header-rows: 1

   * - instance
     - content
     - port 0 (read and write)
     - port 1 (read)
   * - u_hist_i0, u_hist_i1
     - I-rail sample history, two samples a word ([15:0] even sample), both copies equal
     - writes every second cycle, extra reads between
     - steady reads of the history MACs
   * - u_hist_q0, u_hist_q1
     - Q-rail sample history, as above
     - as above
     - as above
   * - u_coef0
     - rows {h[T+i], h[i]}, row = profile x 64 + i
     - AHB writes and reads
     - one row a cycle during a block
   * - u_coef1
     - rows {h[3T+i], h[2T+i]}
     - as above
     - as above
   * - u_est0
     - gains g and gc of 128 entries (16 gain steps x 8 temperature bins)
     - LMS first, then AHB
     - deselected
   * - u_est1
     - pole, tau and model state of the same entries
     - as above
     - deselected

A rail's history holds 512 samples, against at most M T + D + 2 = 258 at M = 3 and
D = T = 64 (322 at M = 4). SRAM content is never cleared, so coefficients and estimates survive every
reset and every stop. History from before a chirp is never read, so its content after a
reset does not matter.

The macros give read data 0.34 to 0.48 ns after the falling edge of their clock at the
typical corner, which is their only Liberty view. Read data goes straight into a flop, and
address, data and selects come straight from flops. Address and mask pins are driven by a
clkinv_16 next to the pin from the inverted value held in the flop. Every figure that rests
on the macros' typical-only view is an estimate.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - setup uncertainty
     - hold uncertainty
     - domain
   * - mod_clk
     - 12.121 ns
     - 0.364 ns
     - 0.050 ns
     - input, CIC, IRC, FIR, LMS, estimate store, FIFO write side, all SRAMs
   * - bb_clk
     - 16.0 ns
     - 0.480 ns
     - 0.050 ns
     - FIFO read side, baseband port
   * - hclk
     - 20.0 ns
     - 0.600 ns
     - 0.050 ns
     - AHB slave, registers, dfe_pmc
   * - scan_clk
     - 40.0 ns
     - 1.200 ns
     - 0.050 ns
     - every flop, shift mode only

The functional clocks are asynchronous to each other. The modes are ``func``
(scan_mode = 0, scan_en = 0) and ``shift`` (scan_mode = 1, scan_en = 1). A dfe_clk_mux
at each functional root selects scan_clk in shift mode.

The RTL has one dfe_icg for each gated part of the mod_clk domain. u_cg_front gives
clk_front to the CIC and IRC, u_cg_fir gives clk_fir to the FIR with the history and
coefficient SRAMs, u_cg_cal gives clk_cal to dfe_lms and dfe_est with the estimate SRAMs,
and u_cg_cmd gives clk_cmd to dfe_cmd. dfe_input, the gate enable flops, the DAC flops,
the FIFO write side and the synchronizers stay on the ungated clock (mod_clk_root). A gate
opens one cycle after the registered chirp or slot level rises, which is why dfe_input has
a second register stage, and stays open for the pipeline's drain. The enables also include
the busy levels of the command unit and of the estimate-load sequencer one cycle ahead of
the edge that needs them, so coefficient and estimate accesses and estimate loads are
clocked while the datapath is idle. The signal path section gives the enables and their
drain counts. In the layout each gate is copied and placed beside its sinks, as the clock
tree section below describes.

Crossings use Gray pointers through dfe_sync (the FIFO), four-phase request and
acknowledge with the payload held from request to acknowledge (configuration apply, memory
commands, status), and dfe_sync on levels (stop, flush, link, alive, drained). Each
crossing is bounded by set_max_delay -ignore_clock_latency 6.0 ns with its hold check
removed. 6 ns is half the mod_clk period, so a Gray pointer moves by at most one step
within a sampling window.

Reset, stop and restart
-----------------------

The resets are por_n, hresetn, srst_mod_n and srst_bb_n, all active low and asserted
asynchronously. Each domain's reset is por_n AND its own soft reset, released by that
domain's dfe_rst_sync. A domain reset clears that domain's logic alone. In shift mode each
domain reset follows por_n AND its own reset port directly, without the synchronizer.

Writes into state that survives reset (coefficient and estimate SRAM writes, FIFO
storage and pointers) pass through three reset-free register stages. A two-flop
synchronized copy of the domain reset clears the last two stages, and the gate enables stay
on while the reset is low, so a write that an asynchronous assertion has damaged never
reaches the SRAM or the FIFO.

After a mod reset, dfe_input recognizes a chirp or slot start only once the configuration
has been applied to the mod domain again and the level has then been seen low. A reset
released in mid-chirp therefore starts no false chirp, and no chirp runs on the reset
values of the configuration. The rest of such a chirp gives no words.

The stop handshakes, the flush, the word emission rules and each reset's minimum length
are given in the control unit's section below.

Scan
----

Every flop is a muxed-D scan flop, and the flops are stitched by location after global
placement into eight chains. Each chain stays inside one clock domain, so no chain needs a
lockup latch.

.. list-table::
   :header-rows: 1

   * - chains
     - ports
     - domain
   * - 0 to 5
     - scan_in[5:0], scan_out[5:0]
     - mod_clk
   * - 6
     - scan_in[6], scan_out[6]
     - hclk
   * - 7
     - scan_in[7], scan_out[7]
     - bb_clk

Shift mode is entered with scan_mode and scan_en high. The three dfe_clk_mux cells then
pass scan_clk to every root, SCE holds each clock gate open, csb0 and csb1 keep the SRAMs
deselected, and each dfe_rst_sync passes por_n AND the domain's own reset port straight
to its domain. The tester drives the ports as follows for the whole of shift.

.. list-table::
   :header-rows: 1

   * - ports
     - level during shift
   * - scan_mode, scan_en
     - 1
   * - por_n, hresetn, srst_mod_n, srst_bb_n
     - 1 (deasserted)
   * - scan_in[7:0]
     - changed only after the falling edge of scan_clk
   * - every other input
     - constant

A reset must never be asserted during shift. The synchronizers are bypassed in this
mode, so a low level on a reset port clears the flops of its domain at once, and the
chains behind it lose their content. por_n clears every chain, srst_mod_n chains 0 to 5,
hresetn chain 6 and srst_bb_n chain 7. The shift constraints hold the four ports at 1 for
this reason, and they time no recovery or removal from them.

In shift mode every flop loads its scan input (SCD), so nothing that arrives at its
functional inputs (D and DE) is captured, and the shift constraints time no hold there.
The chains and the clock gates stay inside one domain, so every path from one domain to
another ends at such an input, and no hold check between domains remains in this mode.
The shift simulation shows every chain moving by exactly its length.

Every port is timed in shift mode against one mean scan_clk arrival over all registers.
Without added delay, scan_clk reaches the mod_clk registers about 4 ns after those of
bb_clk and hclk at the slow corner, so the scan inputs of the bb_clk and hclk muxes are
delayed at clock tree synthesis until the mean register arrivals of the three domains agree
within 0.15 ns.

Floorplan
---------

The outline is a landscape rectangle of at most 1.5:1. Utilization is standard-cell and
macro area over core area, as OpenROAD reports it at the floorplan before the tree and
repair, and starts at 46%. The outline is fixed at RTL freeze from the measured area.

::

                         north: h*, pm_*, irq, resets, scan_*
    +--------------------------------------------------------------------+
    |  AHB slave, registers, dfe_pmc          coefficient port 0 logic   |
    |          [ est0 R0 ][ est1 R0 ]   [ coef0 MX ][ coef1 MX ]         |
    | front    LMS engine      FIR MACs, I rail     FIR MACs, Q rail  out|
    | end                                                           FIFO |
    | (CIC,    [ hist_i0 R0 ][ hist_i1 R0 ][ hist_q0 R0 ][ hist_q1 R0 ] bb|
    |  IRC)           history write bus                                  |
    +--------------------------------------------------------------------+
    west: mod_*                                              east: bb_*

The diagram gives the units' order along the data flow, and no region holds them to it.
The placer follows the data flow: the calibration unit takes the west half of the MAC
channel and the north-west strip beside the estimate SRAMs, whose port 1 read data leave
from their north edge, and the FIR rails take the east half of the channel and spill into
the east strip beside the FIFO, where their registers stay on clk_fir. Regions were tried
for the calibration unit and for the loop model alone, and both placed worse than the free
placement, because the global placer counts every fixed cell of the die against a region
and then spreads the region's cells over all of it.

The macros stand in two rows of four with 60 um between neighbours. The history SRAMs
face port 1 up into the MAC channel. The coefficient SRAMs are mirrored, so port 1 faces
down into the channel. Pins are on met3 on the west and east edges and on met2 on the north
edge, with mod_clk at the middle of the west edge. Signals route on met1 to met4. The grid
has met1 rails and met4 stripes, and met5 carries the chip's straps, joined by via4 to
the SRAM rings. These straps are the block's supply pins.

hclk enters on the north edge. The AHB slave, the register file and the hclk side of
dfe_pmc stand in the north strip within about 800 um of the pin. A register whose field is
read in the MAC channel stays in the strip as well, and its output crosses to the reader as
a wire. That wire is a crossing, bounded by the 6 ns maximum delay, whereas a register
moved into the channel would lengthen the hclk tree. The bb_clk registers stand in the
east strip beside the FIFO.

Clock tree
~~~~~~~~~~

mod_clk is distributed by one ungated spine, and the clock gates stand beside their sinks.
With the gates at the root, every gated branch crossed the die and the routed insertion
delay reached 5.228 ns (run 26).

The root is u_mod_clk_mux, placed within 10 um of the mod_clk pin at the middle of the west
edge. The spine runs east along the middle of the MAC channel on met3, at the mux's height.
A clkinv_16 beside the mux drives its first stretch, and clkinv_16 repeaters at 850 and
1,650 um drive the next two. At ss_100C_1v60 a clkinv_16 takes 0.03 to 0.07 ns unloaded,
against 0.16 to 0.23 ns for a clkbuf_16, which makes the spine about 0.15 ns a stage faster
(run 33).

A branch is a gate copy or a group of ungated sinks. Gate copies are counted by where the
sinks sit, not by the size of the unit. The clock pins of a pair of SRAMs on one macro face
form a group of their own, and a copy's registers stay within 400 um and 200 sinks, so a
gate whose sinks spread over the die, such as u_cg_fir with its six SRAMs and the MACs, has
many copies. Each copy is placed at the centre of its sinks. The ungated sinks (dfe_input,
the DAC flops, the gate enable flops, the synchronizers and the FIFO write side) form
groups alike, each behind a clkbuf_16 at its centre.

Nearby branches share a region driver on the spine, at most four within 400 um. The region
driver alone carries the wire out to its branches, so each spine stretch carries only short
taps. A stop that fed its branches directly carried five to six millimetres of wire and
slewed 1.9 ns (run 28). A region driver behind an odd number of spine inverters is a
clkinv_8, and the others are clkbuf_16.

Each gate copy drives one clkbuf_16 beside it, the local root, and the local root or the
group buffer drives a clkbuf_16 leaf at the centre of each cluster of up to 20 sinks within
100 um. Routed leaves of 31 sinks over 120 um reached 184 ps of slew at tt_025C_1v80
against the 150 ps that sign-off allows at a clock pin (run 45). Each SRAM clock pin is driven by a clkbuf_8 on the same side of the macro as the pin.
The registers of the loop model's recursion in u_lms/u_model (the state, the Booth digits of
the pole and the input term) have one gate copy and one local root, so that launch and
capture share every stage of the tree but the leaf. The tree builder built a root buffer and
two levels below every gate, which took 1.3 to 1.7 ns with the gate (run 29), so the local
trees are built by the flow script.

The copies are made in the flow, and the RTL keeps its four dfe_icg instances.
flow/mod_clk_tree.tcl clones each u_cg_<unit>/u_gate (sky130_fd_sc_hd__sdlclkp_4) so that
each of its sink groups is driven by one gate cell. A copy is connected to the same CLK,
GATE and SCE nets as the original, so it carries the whole enable, including scan_en. The
sign-off equivalence and rtl checks compare the final netlist, which holds the copies, with
the synthesized netlist and with the RTL. The layout flow builds this tree by default
(DFE_CLOCK_TREE is branches). DFE_CLOCK_TREE = gates_at_root builds the revision-1 tree,
with the four gates at the root.

Skew is balanced at the branch inputs only. Delay cells are added between the region driver
and a branch until the branch's latency, taken at its latest sink, lies in a window that
ends at the latency of the farthest branch, which gets no added delay. Within each mod_clk
scan chain the flops are to be ordered by clock branch, so that few shift paths cross from
one branch to another. The scan stitch still orders them by domain and place.

The insertion delay is counted from the mod_clk pin to the latest register or SRAM clock
pin, late at ss_100C_1v60 with the 5% derate. The SRAM pins count at both edges, because
the macro samples on the rising edge and its read data follows the falling one. The stage
figures below are those of the latest register that carries no balance cell in run 35 (run
26's placement, placement parasitics).

.. list-table::
   :header-rows: 1

   * - stage
     - delay (ns)
   * - pin and dfe_clk_mux
     - 0.43
   * - spine root and two repeaters, wire included
     - 1.22
   * - region driver
     - 0.37
   * - gate copy, local root and leaf
     - 1.39
   * - total
     - 3.41

The SRAM pair branches are later. Each of their gate copies drives two leaves 540 um apart,
and the falling edge at the latest SRAM clock pin comes at 3.58 ns, against 3.5 ns. The
plan's budget of 2.97 ns took 0.38 to 0.40 ns for each buffer stage with its loads. With the
loads that the structure gives them, the stages take 0.37 to 0.76 ns, and no structure tried
so far (runs 28 to 44) meets 3.3 ns at clock tree synthesis.

Routed, the branches lose part of their balance. The extracted wires make most stages faster
than their placement estimates, while a region driver with a long wire and the balance cells
behind it come out slower. On run 45's layout the branches' latest sinks spread from 2.98 to
3.66 ns, and the skew at the registers rose from 0.37 ns at clock tree synthesis to 0.69 ns.

The post-route clock ECO (flow/eco_clock.tcl) corrects the routed trees on sign-off's
parasitics after the ECO rounds. It puts a clkbuf_16 root beside each SRAM pair's gate copy,
swaps the balance cells of every branch whose latest sink is later than 3.40 ns for faster
ones where setup allows, and adds or removes whole clkbuf_16 stages in the bb_clk and hclk
scan_clk delay chains, so that the three domains' shift-mode windows overlap. In runs 53 and
54 it left the loop model's branch at 3.59 ns, since moving it earlier fails setup on the paths
from the pole registers into the state registers.

The skew at the registers is the 0.2 ns branch window plus the spread within one local
tree, about 0.2 ns, which gives 0.4 ns against 0.6 ns. Between branches that part at the
root, the derates add 0.05 ns for each nanosecond of clock path that the two do not share.
Setup absorbs this, and hold repair at ff_n40C_1v95 covers it.

Verification holds the clock tree to these rules.

.. list-table::
   :header-rows: 1

   * - rule
     - limit
     - checked by
   * - sink span of each gate copy, in x and in y
     - 700 um
     - scripts/check_floorplan.py, on the final database
   * - slew of each clock tree net at ss_100C_1v60
     - below 0.5 ns
     - scripts/clock_tree.tcl
   * - latest sink of each mod_clk branch, earlier than that of the farthest branch
     - 0.2 ns
     - scripts/clock_tree.tcl
   * - mod_clk insertion delay at clock tree synthesis, placement parasitics
     - 3.3 ns
     - scripts/clock_tree.tcl
   * - mod_clk skew at the registers at clock tree synthesis, placement parasitics
     - 0.5 ns
     - scripts/clock_tree.tcl
   * - mod_clk insertion delay, routed
     - 3.5 ns
     - scripts/clock_tree.tcl
   * - skew at the registers of each clock, routed, scan_clk over every register it
       clocks in shift mode
     - 0.6 ns
     - scripts/clock_tree.tcl, run a second time with the shift-mode SDC for scan_clk

A run goes on to routing only when the clock tree meets the two limits at clock tree
synthesis, which leave room for the routed wires. scripts/clock_tree.tcl reports, at clock
tree synthesis and on every routed run, the latency of the earliest and latest sink of
each branch stage by stage, the skew with the derates on, and the slew of the tree nets at
ss_100C_1v60.

Port budgets
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input and output delay
   * - mod_* (west)
     - mod_clk
     - 4.2 ns (35%)
   * - bb_* (east)
     - bb_clk
     - 7.2 ns (45%)
   * - h*, pm_*, irq (north)
     - hclk
     - 10.0 ns (50%)
   * - every port in shift mode
     - scan_clk
     - 20.0 ns (50%)

Each port is driven by a sky130_fd_sc_hd__buf_4 and loaded with 10 fF.

.. include:: units/datapath.rst

.. include:: units/calibration.rst

.. include:: units/control.rst

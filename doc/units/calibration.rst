Calibration unit
================

The calibration unit measures the modulator loop between chirps. During a
calibration slot it drives a pseudo-random sequence into the modulator's
feedback DAC, runs a digital model of the loop on the same sequence, and adapts
the model's pole, gain, image gain and excess loop delay so that the model
follows the decimated modulator output. At the end of a slot the estimates and
the model state are written to the estimate store, and the image-rejection
words and the FIR profile are derived from them for the following chirps.

The unit consists of two modules on the gated clock ``clk_cal``. ``dfe_lms``
holds the PRBS source, the model recursion (``dfe_lms_model``), the error and
the adaptation, and the working estimates. ``dfe_est`` owns port 0 of the
estimate SRAMs ``u_est0`` and ``u_est1``, loads and stores the working
estimates, serves memory commands, and computes the IRC words and the profile.

Cycle numbering
---------------

A slot of N samples starts at the port edge that captures ``mod_cal`` = 1 with
``mod_chirp`` = 0. Call that edge k0. Slot sample n is the word captured at edge
k0 + n. The input registers deliver ``cal_valid`` for sample n in the cycle
that ends at edge k0 + n + 2, and this document calls that cycle c(n) and its
closing edge e(n). ``cal_start`` is high in c(0) only. e(0) is the first edge
of ``clk_cal`` in a slot. The CIC output y(n) of sample n is valid in c(n + 2),
two cycles after ``cal_valid`` for the same sample, as the two-stage CIC
pipeline gives it.

Every register of the unit changes only at edges of ``clk_cal``, and the unit
keeps ``cal_busy`` asserted for as long as any register still has to change.
A stopped clock therefore only delays work that starts from an idle unit (a
load after a change of CAL_INDEX or CAL_EN, a command) by the latency of the
gate enable.

PRBS and DAC bits
-----------------

Each rail has its own Fibonacci LFSR, restarted from its seed at e(0) of
every calibrating slot.

======  ====================  ======  =========  ==========================
rail    polynomial            length  seed       DAC bit
======  ====================  ======  =========  ==========================
I       x^15 + x^14 + 1       15      0x1D2B     ``mod_dac_test[0]``
Q       x^17 + x^14 + 1       17      0x1A5E3    ``mod_dac_test[1]``
======  ====================  ======  =========  ==========================

At each step the feedback bit f = r[W-1] xor r[T-1] (W the length, T = 14) is
shifted into bit 0, and f is the output bit. Bit m of a rail, b(m), is the
output of step m + 1 from the seed. The I sequence starts 0, 1, 0, 0, 1, 1, 1, 0
and the Q sequence starts 0, 1, 0, 0, 0, 1, 0, 1.

``dfe_lms`` registers b(m) and ``dac_en`` at e(m), and the DAC flops of the
input stage drive them at the port one edge later, so bit m is at the port in
the cycle after edge k0 + 3 + m. From the port edge that captures the first
``mod_cal`` = 1, the first DAC bit therefore appears after exactly three edges.
The DAC bits are driven for exactly N cycles, and ``dac_en`` falls at e(N).
A DAC bit that is at the port in the cycle after edge k0 + 3 + m can first
affect the word captured at edge k0 + 4 + m, that is sample m + 4 and the CIC
output y(m + 4).

The model input of bit m is u(m) = u_I(m) + j u_Q(m), with u = +1 for a 1 and
u = -1 for a 0. Before the first bit of a slot, u(m) = 0.

Model recursion
---------------

The loop delay register LOOP_DELAY (L, 0 to 15) and the excess delay estimate
tau (unsigned 12 bits, a fraction of a cycle in units of 2^-12) give the model
input of sample n:

    u_d(n) = (1 - tau) u(n - 4 - L) + tau u(n - 5 - L)

so L = 0 models a DAC bit that reaches the very first CIC output it can
affect. In integers, with v = u(n - 4 - L) and
Delta = u(n - 5 - L) - u(n - 4 - L), whose parts lie in {-1, 0, +1} and
[-2, 2], the scaled input is U = 4096 u_d = 4096 v + tau Delta for each part.

The estimates are integers with these scales:

=========  =====================  ================================  ==============================
name       width                  value                             register
=========  =====================  ================================  ==============================
P          10 bits signed a part  p = P / 512                       pole register
G          16 bits signed a part  g = G / 8 state units             ``gacc[23:8]``
GC         16 bits signed a part  gc = GC / 8 state units           ``gcacc[23:8]``
tau        12 bits unsigned       tau / 4096 cycles                 ``tacc[23:12]``
s          16 bits signed a part  state units (16 times y)          state register
=========  =====================  ================================  ==============================

The input term is formed from A1 = G_re + GC_re, A2 = GC_im - G_im,
A3 = G_im + GC_im and A4 = G_re - GC_re (17 bits each, registered from G and
GC in every cycle), so that g u_d + gc conj(u_d) = (4096 X + tau D) / 32768
with

    X_re = A1 v_re + A2 v_im        X_im = A3 v_re + A4 v_im
    D_re = A1 Delta_re + A2 Delta_im    D_im = A3 Delta_re + A4 Delta_im

The input term in units of 1/512 of a state unit is

    W = 64 X + 4 floor(tau / 4) floor(D / 64) + 256

for each part. It is 512 (g u_d + gc conj(u_d)) to within 4 units, plus the
rounding half. One step of the recursion is

    acc_re = P_re s_re - P_im s_im + W_re
    acc_im = P_re s_im + P_im s_re + W_im
    s = sat16(floor(acc / 512))

for each part, where sat16 clamps to [-32768, 32767]. The acc values fit in
27 bits. The error of sample n is

    e(n) = 16 y(n) - s(n)

with 17 bits a part.

Pipeline
--------

The table gives the edge at which each register takes the value that belongs
to sample n. The recursion steps at every edge where ``y_valid`` is high for
one of the calibrating slot's own samples, so y of a slot that starts during
the drain is ignored.

================================  ==========  ===============================================
register                          edge        content
================================  ==========  ===============================================
input parts v, Delta, tau         e(n - 2)    bit history positions 1 + L and 2 + L, read in c(n - 2)
X and D                           e(n - 1)    from the A registers
X and floor(tau/4) floor(D/64)    e(n)        two 10 x 14 bit products
input term W                      e(n + 1)    with the Booth sign offsets of the next pole
state s, sample y                 e(n + 2)    s(n), y(n); the previous state s(n - 1) is kept
error                             e(n + 3)    e(n), s(n - 1), v, Delta and tau of sample n
first product stage               e(n + 4)    pole gradient parts, floor(tau/16) floor(e/16), D(n)
second product stage              e(n + 5)    Gp, Gg, Gc, tau gradient parts
accumulators pacc, gacc, gcacc    e(n + 6)    tau gradient sum registered
rounded pole, tacc                e(n + 7)
pole register with Booth digits   e(n + 8)    used by the recursion from c(n + 9)
A1 to A4                          e(n + 7)    used for the input parts of sample n + 9
================================  ==========  ===============================================

The pole path has six register stages, from the error register to the pole
register. An error sample taken into the error register at edge t can move
the pole register at edge t + 5 and no other edge, and the recursion uses the
new pole in the cycle after that. Two assertions in ``dfe_lms`` check this
latency both ways: the pole register changes only five edges after a valid
error sample whose update changes the rounded pole (or three edges after a
load), and every such update changes it.

The tau regressor D(n) = G Delta + GC conj(Delta) is formed again at e(n + 4)
from the A registers of that edge (20 bits a part).

Adaptation
----------

The gradients and the accumulator updates are, with arithmetic (floor) right
shifts:

==========  ====================================================  ======================================================
estimate    gradient                                              update
==========  ====================================================  ======================================================
pole        Gp = (e >> 5) conj(s(n - 1) >> 6), 23 bits            pacc = sat24(pacc + ((Gp << 9) >> MU_P))
gain        Gg = e conj(U), 33 bits                               gacc = sat24(gacc + (Gg >> (MU_G + 2)))
image gain  Gc = e U, 33 bits                                     gcacc = sat24(gcacc + (Gc >> (MU_G + 2)))
delay       Gt = (e_re >> 5)(D_re >> 8) + (e_im >> 5)(D_im >> 8)  tacc = clamp(tacc + ((Gt << 11) >> MU_T), 0, 2^24 - 1)
==========  ====================================================  ======================================================

The shifts act on each part. In Gg and Gc, each real product of an error part
a with an input part is formed as 4096 a v + 256 (tau >> 4)(a >> 4) Delta from
the v, Delta and tau of that input part, which drops the low four bits of tau
and of a from the exact a U.

pacc, gacc and gcacc are 24-bit signed a part and sat24 clamps to
[-2^23, 2^23 - 1]. tacc is 24-bit unsigned. The rounded pole is
P = sat10(floor((pacc + 8192) / 16384)), clamped to [-512, 511]. G, GC and tau
are the upper bits of their accumulators without rounding. The updates of a
sample are made only while the slot is still calibrating at the edge of the
update.

At a state level of about 4000 rms, MU_P = 8, MU_G = 8 and MU_T = 9 give
normalized steps near 2^-9, 2^-8 and 2^-9, which settle within one slot of
4096 samples from a start 20% away. MU_G = 10 lowers the jitter of GC where the
IRC words need it.

Slot sequence
-------------

A slot calibrates when, at ``cal_start``, CAL_EN is set, the working estimates
are valid for the entry given by CAL_INDEX, no load, store or command is
pending or running, the previous slot has finished its store, the unit is not
blocked after a reset, and no mod stop is requested. Otherwise the slot is
ignored: no DAC bits are driven, nothing adapts and nothing is stored. A
command that is pending or running at ``cal_start`` therefore makes the slot
ignored, and one that reaches the unit after ``cal_start`` waits until the slot
and its store end (Memory commands). Which of the two occurs depends on their
timing and is free. The entry of a calibrating slot is the one its
working estimates were loaded from, which equals CAL_INDEX at slot start. A
slot uses the LOOP_DELAY, MU_P, MU_G and MU_T in force at ``cal_start`` until
the end of its drain, as it does CAL_INDEX, so a change of CAL_CFG during a
slot, the reset configuration applied after an hclk reset included, takes
effect from the next slot.

The working estimates live in the accumulators and the state register between
slots, so a slot starts from the state and estimates that the previous slot of
the same entry left, or from those loaded from the store. When ``cal_valid``
falls, the pipeline drains for seven edges (e(N + 1) to e(N + 7)) and
``store_req`` is high in c(N + 8). ``dfe_est`` writes word 2e of both SRAMs at
e(N + 8) and word 2e + 1 at e(N + 9), with the layout of the register map:

============  ===========================  ===========================
word          ``u_est0``                   ``u_est1``
============  ===========================  ===========================
2e            {G_im, G_re}                 {P_im, P_re, tau}
2e + 1        {GC_im, GC_re}               {s_im, s_re}
============  ===========================  ===========================

``slot_done`` pulses for one cycle after e(N + 9). Each SRAM command passes
three register stages before the macro pins, so a write reaches the macro
three edges after it is issued.

A load of entry e reads both words of both SRAMs at two consecutive edges t
and t + 1. The read data is taken from ``dout0`` into a flop four edges after
the issue, and the working registers take words 2e at t + 5 and 2e + 1 at
t + 6. The accumulators are loaded as pacc = P 2^14, gacc = G 2^8,
gcacc = GC 2^8 and tacc = tau 2^12. A load is started whenever CAL_EN is set,
no slot is active or draining, and the working estimates are not valid for
CAL_INDEX. This covers the first enable, a change of CAL_INDEX, a reset, and a
write by command into the entry in use. Clearing CAL_EN marks the working
estimates invalid, so every enable loads the entry again.

The SRAMs hold no defined value after power-up, so software writes an entry
by command before it sets CAL_EN with CAL_INDEX pointing at it. Otherwise the
first load brings unknown estimates, words and profile.

IRC words and profile
---------------------

The IRC corrects the Q rail relative to the I rail. A Q-rail gain error eps and
phase error phi (Q' = (1 + eps)(Q cos phi - I sin phi)) appear in the loop
response as g = alpha G0 and gc = beta conj(G0), with the true loop gain G0 and
alpha = (1 + d + jc)/2, beta = (1 - d + jc)/2, d = (1 + eps) cos phi,
c = -(1 + eps) sin phi. So k = gc / conj(g) = beta / conj(alpha) depends on the
mismatch alone, whatever the phase of the loop gain, and to first order the
correction that makes Q' equal Q is gamma = 2 Re(k) and phi = -2 Im(k). In the
IRC's Q15 scaling, with N = GC G (complex product) and D = ``|G|^2``, the words are::

    gamma = sat16(sign(N_re) floor((|N_re| 65536 + floor(D/2)) / D))
    phi   = sat16(-sign(N_im) floor((|N_im| 65536 + floor(D/2)) / D))

and both words are 0 when D = 0. Note that gc / g, without the conjugate, is
correct only for a real loop gain.

``profile_est`` is the number of the thresholds TAU_THR0, TAU_THR1 and TAU_THR2
that tau reaches (tau >= threshold), formed from the tau latched with the words
and the thresholds in force.

The words are computed by a sequential multiplier and divider. A computation
starts one edge after each store (edge e(N + 10)) and after each load (edge
t + 7), takes the estimates at that edge, and updates ``irc_gamma``,
``irc_phi`` and the latched tau together 44 edges later, at e(N + 54) after a
slot, which is port edge k0 + N + 56. A new start restarts it. The datapath
latches the words and the profile that are in force at the start of the next
chirp. A mod reset clears ``irc_gamma``, ``irc_phi`` and the latched tau to zero
until the next computation.

Stop, reset and index change
----------------------------

A mod stop request (``mod_stop``) sampled at an edge during a slot or its
drain ends the slot's calibration at that edge. ``dac_en`` falls at the same
edge, so the DAC bits are low at the port from the next edge, the estimate
updates made at that edge are the last, and no store is written. The working
estimates then differ from the store, so they are marked invalid and reloaded
from the same entry once the slot is over.

A mod reset clears the working estimates and marks them invalid. After the
reset the unit is blocked until it has seen ``cal_valid`` low, so a slot in
progress when the reset is released is ignored, including its store. The
working estimates are then reloaded from the entry of CAL_INDEX before the
next slot. Writes already in the SRAM command stages follow the reset-cancel
rule of the clock and reset section of the specification: the stages are
reset-free and the last two are cleared synchronously by the synchronized
reset. A store takes two cycles, so its second word is held in a reset-free
register from the issue of the first and issued at the next edge whatever the
state. When the first word reaches the macro at the edge where the clear
acts, the second word is exempt from the clear of the last stage. A reset
therefore writes either both words of a store or neither.

A change of CAL_INDEX during a slot has no effect on that slot, which stores
into the entry it was loaded from. The new entry is loaded after the store
has been written. A change between slots loads the new entry at once.

Memory commands
---------------

Commands from ``dfe_cmd`` are served only while no slot is active or draining
and no store or load is pending or running. A command accepted at edge t is
issued to the selected SRAM at t, ``est_ack`` is high in the cycle after
t + 4, and ``est_rdata`` is valid with it for a read. The read data flops
take ``dout0`` only for reads, so after a write ``est_rdata`` still holds the
last read word. ``est_req`` must be low in the cycle after the acknowledge. A
write into either word of the entry in
use marks the working estimates invalid, so the entry is reloaded before the
next slot.

Ports
-----

``dfe_lms`` and ``dfe_est`` both run on ``clk_cal`` with ``rst_n`` =
``rst_mod_n``.

============================  ===  =====  =================================================
``dfe_lms`` port              dir  width  function
============================  ===  =====  =================================================
clk, rst_n                    in   1      clock and reset
cal_valid, cal_start          in   1      slot sample and first slot sample
y_valid                       in   1      CIC output valid
y_i, y_q                      in   12     CIC outputs, signed
mod_stop                      in   1      synchronized mod stop request
cfg_cal_en                    in   1      CAL_EN
cfg_loop_delay                in   4      LOOP_DELAY
cfg_mu_p, cfg_mu_g, cfg_mu_t  in   4      MU_P, MU_G, MU_T
work_ready                    in   1      working estimates valid for CAL_INDEX, store idle
load_word0, load_word1        in   1      load the first or second word of an entry
load_data0, load_data1        in   32     words of ``u_est0`` and ``u_est1``
dac_bits                      out  2      [0] I bit, [1] Q bit
dac_en                        out  1      DAC bits valid
lms_idle                      out  1      no slot active or draining
lms_busy                      out  1      clock still needed
store_req                     out  1      store the working estimates (pulse)
work_dirty                    out  1      a stopped slot changed the estimates (pulse)
work_g, work_gc               out  32     {G_im, G_re}, {GC_im, GC_re}
work_pt                       out  32     {P_im, P_re, tau}
work_s                        out  32     {s_im, s_re}
============================  ===  =====  =================================================

========================================  ===  =====  ============================================
``dfe_est`` port                          dir  width  function
========================================  ===  =====  ============================================
clk, rst_n                                in   1      clock and reset
rst_q_n                                   in   1      synchronized reset for the command stages
cfg_cal_en                                in   1      CAL_EN
cfg_cal_index                             in   7      CAL_INDEX
cfg_tau_thr0, cfg_tau_thr1, cfg_tau_thr2  in   12     TAU_THR0 to TAU_THR2
lms_idle, lms_busy                        in   1      from ``dfe_lms``
store_req, work_dirty                     in   1      from ``dfe_lms``
work_g, work_gc, work_pt, work_s          in   32     from ``dfe_lms``
est_req, est_we, est_sel                  in   1      command request, write, SRAM (1: ``u_est1``)
est_addr                                  in   8      word address
est_wdata                                 in   32     write data
est0_dout0, est1_dout0                    in   32     SRAM read data
work_ready                                out  1      to ``dfe_lms``
load_word0, load_word1                    out  1      to ``dfe_lms``
load_data0, load_data1                    out  32     to ``dfe_lms``
est_ack                                   out  1      command done (pulse)
est_rdata                                 out  32     read data, valid with ``est_ack``
est0_csb0, est1_csb0                      out  1      select, active low
est0_web0, est1_web0                      out  1      write enable, active low
est0_wmask0_n, est1_wmask0_n              out  4      inverted byte mask, always 0
est0_addr0_n, est1_addr0_n                out  8      inverted address
est0_din0, est1_din0                      out  32     write data
est0_csb1, est1_csb1                      out  1      tied high, port 1 is unused
est0_addr1_n, est1_addr1_n                out  8      tied high
irc_gamma, irc_phi                        out  16     IRC words, signed Q15
profile_est                               out  2      FIR profile from tau
slot_done                                 out  1      a slot's estimates were stored (pulse)
cal_busy                                  out  1      to the clock gate control
========================================  ===  =====  ============================================

``cal_busy`` is high while a slot is active or draining, while the unit is
blocked after a reset, while a store, load, command or word computation is
pending or running, and while ``est_req`` is high. It includes ``est_req``
and the load condition without a register, because the clock may be stopped
when they rise.

Recursion timing
----------------

The recursion was synthesized alone and timed at the slow corner before the
rest of the unit was written::

    yosys -c tests/unit/calibration/recursion_synth.tcl
    sta -exit tests/unit/calibration/recursion_sta.tcl

The first script reads ``dfe_lms_model``, ``dfe_lms_tree``, ``dfe_lms_csa`` and
``dfe_lms_adder`` with ``read_slang``, runs ``synth -flatten``, ``dfflibmap``
and ``abc -D 12121`` against the sky130_fd_sc_hd ss_100C_1v60 library, and
OpenSTA times the netlist with a 12.121 ns clock, 0.364 ns setup uncertainty,
a 5% late derate, ideal clocks and no wires.

===============================  ==========  =========  =========
netlist                          cells       arrival    slack
===============================  ==========  =========  =========
abc -D 12121, as mapped          2838        13.402 ns  -1.825 ns
repair_design and repair_timing  2838 + 25   11.541 ns  +0.059 ns
the same with -setup_margin 15   2838 + 172  9.904 ns   +1.553 ns
===============================  ==========  =========  =========

The mapped netlist has no buffers, so the worst path starts with 2.29 ns from
the state flop into its 40 partial-product loads and ends with 1.72 ns on the
unbuffered saturation select. Between them lie the Booth selection (0.75 ns),
five carry-save levels (4.5 ns) and the 27-bit prefix adder (3.4 ns). The
second row comes from ``openroad -exit tests/unit/calibration/recursion_repair.tcl``,
which buffers and sizes the same netlist without placement and stops as soon
as the slack is positive. The third row is the same script with
``SETUP_MARGIN=15``. It upsizes 319 cells and reaches +1.553 ns, which is the
headroom that wires and placement may take. A 30% margin gives the same
figure, so 1.55 ns is the limit of sizing this structure. The prefix adder
carries a keep attribute on its internal signals, because abc otherwise folds
it into a carry chain and the as-mapped slack drops to -4.3 ns.

Size
----

The gradient and input-term products use ``dfe_lms_mult``, a radix-4 Booth
multiplier with the negation folded into an inversion and a carry bit, which
maps to about 30% fewer cells than a plain signed product in Yosys. Synthesis
of each module alone with ``abc -D 12121``
(``yosys -c tests/unit/calibration/unit_synth.tcl``) gives:

=========  ======  =============  ==================================================
module     cells   area (um2)     main contents
=========  ======  =============  ==================================================
dfe_lms    16065   129539         recursion 2838 cells, ten gradient and term products,
                                  seven saturating accumulators with variable shifts
dfe_est    4939    46735          command stages, 16 x 16 multiplier, 49-bit divider
=========  ======  =============  ==================================================

The variable shifts and saturations of pacc, gacc and gcacc take about 4,000
of the cells of ``dfe_lms``.

Verification
------------

The model in ``dfe_model.lms`` and ``dfe_model.est`` follows this document
register by register and assumes that the gated clock has an edge in every
cycle. A cycle with ``clock`` = 0 in its port values models a cycle without an
edge. ``model/tests/test_calibration.py`` checks the PRBS period and DAC bit
order, the convergence of the estimates against a loop of known pole, gains
and delay generated by ``dfe_model.plant``, the six-stage pole path, the image
suppression in the following chirp after a slot with a Q-rail gain error of
4% and a phase error of 0.03 rad, the IRC mapping with a complex loop gain,
and the stop, reset and index-change cases.

============================================  =================================================
test                                          pass condition
============================================  =================================================
estimates converge (three slots of 4096)      pole within 1 LSB, gain within 0.5%,
                                              image gain within 16, tau within 16
image suppression                             image below -50 dB after calibration,
                                              above -35 dB without correction
stop in mid-slot                              no store write, store and working estimates
                                              equal to those before the slot
CAL_INDEX change in mid-slot                  store writes only into the old entry, then
                                              the new entry is loaded
mod reset in mid-slot                         no DAC bit and no store write after the reset,
                                              reload before the next slot
mod reset in each cycle around a store        both words of the entry written, or neither
============================================  =================================================

The unit testbench ``tests/unit/calibration/run.sh`` generates about 8,800
cycles of stimulus from the model (commands that fill two entries, five slots
of 1024 samples with an index change, a stop and a reset among them, twelve
short slots with a reset in each cycle around their store, and read-back
commands) and runs ``tb_calibration`` under Verilator and under Icarus, once
with a free-running clock and once with a clock that has an edge only while
the slot level, ``cal_busy`` of the cycle before or a reset asks for it, with
no drain count. It compares the DAC bits, the command acknowledge and read
data, the IRC words, the profile, ``slot_done`` and ``cal_busy`` in every
cycle, and every SRAM write with its cycle, address and data, bit-exactly
with the model. The Icarus run is four-state, so an unknown compared output
fails it. The SRAM writes of the first three cycles are not compared, because
the reset-free command stages hold arbitrary values until the synchronized
reset has cleared them. The gated run must also store exactly the words of
the free-running run.

The pole latency assertions are immediate assertions on history registers,
so that Verilator and Icarus both evaluate them. Synthesis reads the unit with
``read_slang --ignore-assertions``, which also removes the history registers.

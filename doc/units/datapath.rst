Signal path
===========

The signal path takes the modulator's four 4-bit samples per rail in every mod_clk cycle and turns
them into one complex 16-bit word every D cycles. It consists of the input registers (dfe_input),
the clock-gate control (dfe_gate_ctl), two polyphase CIC filters (u_cic_i and u_cic_q, module
dfe_cic), the image-rejection stage (dfe_irc) and the decimation FIR (dfe_fir with dfe_fir_sched,
dfe_fir_rail and dfe_fir_mac). Nothing in the path stalls. Every unit accepts a sample in every
cycle of a chirp or calibration slot.

dfe_input, dfe_gate_ctl and the DAC output flops are clocked by the ungated root clock
(mod_clk_root). The CIC filters and dfe_irc run on clk_front, and dfe_fir with the history and
coefficient SRAMs runs on clk_fir.

Timing of one sample
--------------------

Edge P is the rising edge at which the input register captures a word from mod_data. The table
gives the edge at which each stage holds that word's data.

======  =================  ================================================================
edge    clock              register
======  =================  ================================================================
P       mod_clk_root       dfe_input stage 1 (chirp_q1, cal_q1)
P+1     mod_clk_root       dfe_input stage 2 (in_data, in_valid, in_start), gate enables
P+2     clk_front          CIC partial sums and delay line
P+3     clk_front          CIC output y (y_valid, y_start, y_chirp, cal_valid)
P+4     clk_front          IRC products
P+5     clk_front          IRC sums of the lower and upper halves
P+6     clk_front          IRC output x (x_valid, x_start, x_ovld)
P+7     clk_fir            FIR input register, slot counters (slot t, stage S0)
P+17    clk_fir            word_valid and word_data, for the last sample of a block
======  =================  ================================================================

The latency from the capture of a block's last sample to word_valid is therefore 17 cycles. The
gate enable that is loaded at edge P+1 lets the gated clocks pulse from edge P+2 on, which is the
first edge at which the CIC takes a sample. Because stage 1 and the enable flops sit on the
ungated root clock, the first sample of every chirp and slot is kept.

Input registers
---------------

Stage 1 captures mod_data, mod_ovld, mod_chirp and mod_cal. Stage 2 copies stage 1 and forms the
sample flags. A slot sample is one with mod_cal high and mod_chirp low.

============  ==========================================================================
signal        meaning
============  ==========================================================================
chirp_q1      stage 1, chirp level (only when armed)
cal_q1        stage 1, slot level (only when armed, and never while chirp)
in_chirp      stage 2 copy of chirp_q1
in_cal        stage 2 copy of cal_q1
in_valid      in_chirp or in_cal
in_start      first sample of a chirp or a slot (also when a chirp follows a slot directly)
============  ==========================================================================

A chirp is armed once mod_chirp has been seen low at a rising edge after rst_n was released, and a
slot is armed alike. A reset released in mid-chirp therefore gives no false chirp start, and the
rest of that chirp gives no words. The DAC output flops load mod_dac_test from dac_bits when
dac_en is high and drive it low otherwise, and mod_dac_test_en follows dac_en one cycle later.
Reset clears every flop of dfe_input.

Clock gates
-----------

Each enable is a flop on mod_clk_root. An enable loaded at edge c lets the gated clock pulse at
edge c+1, so a level seen during cycle c-1 opens the gate for edge c+1. Each enable is held for a
drain count after its level falls, which covers the pipeline behind the gate.

=========  ======================================================================  =======
enable     set while                                                               drain
=========  ======================================================================  =======
en_front   chirp_q1, cal_q1 or front_busy                                          6
en_fir     chirp_q1, fir_busy, cmd_req_seen or cmd_busy                            17
en_cal     cal_q1, cal_busy, cmd_req_seen or cmd_busy                              6
en_cmd     cmd_req_seen or cmd_busy                                                4
=========  ======================================================================  =======

The drain counts are derived from the table of sample timing. The last sample of a chirp is
captured at edge P, so chirp_q1 is low from P+1 on, and an enable with drain count N stays high up
to and including cycle P+1+N.

* The front end needs edges up to P+7, at which the IRC output valid returns to zero. That needs
  the enable up to cycle P+6, or N = 5. The count is 6.
* The FIR needs edges up to P+18, at which word_valid returns to zero after the last word. That
  needs the enable up to cycle P+17, or N = 16. The count is 17.
* The calibration unit takes its last slot sample from the CIC output at edge P+4, which needs
  N = 2. The count is 6, so the enable stays high up to cycle P+7, and cal_busy must be high by
  cycle P+7 to cover the unit's own work after the slot (the store write).
* The command unit's clock and the clocks of the SRAMs that it reaches (coefficient SRAMs on
  clk_fir, estimate SRAMs on clk_cal) run while a request is seen or the unit is busy, and for 4
  cycles after, so that its last select and acknowledge return to idle.

fir_busy and front_busy are the OR of the valid flags inside dfe_fir and dfe_irc. They keep the
gates open if a drain count ever falls short. While rst_n is low every enable is 1 from the
first edge on, and each
enable stays 1 for 4 cycles after rst_n is released, so that the gated flops see their reset and
a pending write into reset-free state is cancelled with a running clock. The enable flops take
rst_n synchronously.

CIC filter
----------

Each rail has its own fourth-order CIC filter with decimation by 4, written in polyphase form as
a 13-tap filter h = (1, 4, 10, 20, 31, 40, 44, 40, 31, 20, 10, 4, 1) over the input samples
v[4n+j] (sample j of word n, j = 0 oldest):

   y[n] = sum over k = 0..12 of h[k] * v[4n+3-k]

The delay line holds the previous two words and sample 3 of the word before them. It is cleared
at in_start, so v[i] is zero for every sample before the start. Stage 1 forms one partial sum per
word from the current word and the delay line, and stage 2 adds the partial sums. y is 12 bits
signed, with a range of -2048 to 1792, and never saturates.

The flags y_valid, y_start, y_chirp and y_ovld follow the sample. cal_valid and cal_start are the
slot view of the same flags (y_valid and y_start with y_chirp low), for the calibration unit.

Image-rejection stage
---------------------

The IRC corrects the Q rail for gain and phase:

   x_i[n] = 16 * y_i[n]

   x_q[n] = sat16((y_q[n] * (32768 + gamma) + y_i[n] * phi + 1024) >>> 11)

gamma and phi are 16-bit signed. sat16 clamps to -32768 and 32767. Stage 1 forms the four 12 by
8 bit partial products. Stage 2 adds them with the y_q term and the rounding constant, split at
bit 15 into two halves that are added side by side, and stage 3 adds the lower carry into the upper
half and saturates. Only chirp samples leave the IRC as x_valid. Slot samples end at the CIC,
where the calibration unit takes them.

gamma and phi are latched with the first sample of every chirp and hold for the whole chirp. The
latched pair is irc_gamma and irc_phi when cfg_irc_auto is 1, and cfg_irc_gamma and cfg_irc_phi
otherwise.

Decimation FIR
--------------

Each rail has M = MACS_PER_RAIL multiply-accumulate units (3 or 4), each with a 16 by 16 bit
multiplier and a 40-bit accumulator, and the rail's L = M * T taps are split so that MAC m holds
taps m*T to m*T+T-1. Word k of a chirp is

   acc = sum over j = 0..L-1 of h[j] * x[k*D+D-1-j]

   out = sat16((acc + r) >>> FIR_SHIFT)

with r = 2^(FIR_SHIFT-1), or zero when FIR_SHIFT is zero, and x[i] = 0 for i < 0. The word is
{Q, I}. A word is made only when sample k*D+D-1 belongs to the chirp, so a partial block at the
end of a chirp gives no word.

Slots and taps
~~~~~~~~~~~~~~

Slot t is the cycle in which chirp sample x[t] sits in the FIR input register. The slot counter is
chirp-relative. It is cleared at the first chirp sample and by reset, and it counts every chirp
sample. The block position is kept as rem = D-1 - (t mod D), which counts down to zero at the last
slot of each block.

Every MAC walks its taps in lockstep from i = T-1 down to i = 0 in the last T slots of a block,
and the tap index is simply i = rem in those slots. In slot t, MAC m multiplies h[m*T+i] by
x[t - m*T]. MAC 0 takes the live sample, and MAC m takes the sample m*T slots old, called its lag.
One coefficient row a cycle therefore serves every MAC of both rails. Port 1 of u_coef0 gives
{h[T+i], h[i]} and port 1 of u_coef1 gives {h[3T+i], h[2T+i]} from row profile*64 + i.

A history operand whose sample index t - m*T is negative is zero. This rule makes every word
depend on its own chirp alone. It is kept per MAC as a flag that is set at the chirp start and
cleared when the MAC's sample index reaches zero, so no SRAM word from before the chirp is ever
read.

Write pipeline and sample registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A rail's history is 512 samples in 256 words, with sample 2w in bits [15:0] and sample 2w+1 in
bits [31:16] of word w mod 256, indexed by the chirp-relative sample count. Both copies are
written together from one data register through port 0 at the end of every odd slot, so the
write flops hold word w in cycle
2w+2 and the SRAM writes it at edge 2w+3. Port 0 is therefore busy in even cycles and free in odd
cycles.

The input register is followed by a chain of eight sample registers that shifts in every cycle.
When the operands of slot t are formed, the chain holds x[t] and the four samples before it.
Since x_i = 16 y_i, the I rail's four low sample bits are always zero. The I rail ties them at
its own input register (parameter ZERO_BITS = 4), so that no register in the rail carries a
constant bit. Without the tie inside the rail, a flat reading of the RTL takes those registers
as constants while the hierarchical netlist keeps them, and the sign-off rtl check then finds
their start states different.
MAC 0 takes x[t] from the chain, and any MAC whose lag is 1 to 4 takes its sample from the chain
as well. These are the newest four samples, and they are never read
from the SRAM. This covers T = 1 (lags 1, 2 and 3), T = 2 (lags 2 and 4), T = 3 (lag 3) and
T = 4 (lag 4).

History reads
~~~~~~~~~~~~~

A MAC whose lag is 5 or more keeps the last word that it read in a word register and takes the
even sample from bits [15:0] and the odd sample from bits [31:16] in consecutive slots. It reads
a new word in slot t when all of the following hold:

* its sample index s = t - m*T is even and not negative,
* the slot lies in the extended window rem <= T, that is the last T slots of the block and the
  slot before them.

The extended window gives a segment that starts on an odd sample its extra read one slot early,
in a slot where the MAC is idle. When T = D the blocks join up, the samples of each MAC run on
without a gap, and the extra slot coincides with the last slot of the previous block, which reads
the same word anyway. Skipped chirps (no enabled profile) read neither history nor coefficients.

The address of a read is issued in cycle t+1 and its data reaches the read-data flop at edge
t+3. A read of word w is therefore taken by the SRAM at edge t+2 = s + lag + 2 >= 2w + 7, four
edges after the write of that word, so no read meets a write to the same word even at T = 1. A
word is rewritten 512 slots after its first write and is never read later than 192 slots after
it.

Port allocation
~~~~~~~~~~~~~~~

=====  =================================  ================================
MAC    port                               read slots
=====  =================================  ================================
1      port 1 of copy 0                   t - T even
2      port 1 of copy 1                   t even
3      port 1 of copy 1 when T is odd     t odd
3      port 0 of copy 0 when T is even    t even (issued in an odd cycle)
=====  =================================  ================================

With T odd, MAC 2 reads in even slots and MACs 1 and 3 in odd slots, so port 1 of the two copies
serves all three. With T even, all three read in even slots. Their addresses are issued in odd
cycles, in which port 0 carries no write, so MAC 3 takes port 0 of copy 0. Port 0 of copy 1 is
written but never read. With M = 3 there is no MAC 3, and port 0 carries only writes.

Port budget
~~~~~~~~~~~

A rail has two copies with two ports each, which is four accesses a cycle. The writes take one
access a cycle on average (both port 0s in every second cycle), so three free accesses a cycle
remain. A MAC that starts in mid-word needs ceil((T+1)/2) word reads in a block of T samples, so
at T = 4 three history MACs need at most nine reads in four cycles, or 2.25 a cycle. The
schedule above needs fewer, because a lag of 4 or less never reads the SRAM and because the
extra read of a mid-word segment falls in an idle slot before the window. The table gives the
schedule for M = 4 and every D from 4 to 64. The figures do not depend on D, because the read
slots are fixed by the parity of t and T alone.

=========  =================  ============================  =======================================
T          MACs that read     reads in one cycle, at most   ports used
=========  =================  ============================  =======================================
1          none               0                             none
2          3                  1                             copy 0 port 0
3          2, 3               1                             copy 1 port 1
4          2, 3               2                             copy 0 port 0, copy 1 port 1
odd >= 5   1, 2, 3            2                             copy 0 port 1, copy 1 port 1
even >= 6  1, 2, 3            3                             copy 0 port 0 and port 1, copy 1 port 1
=========  =================  ============================  =======================================

No port carries two accesses in one cycle, and the reads average at most 1.5 a cycle (T = D with
T >= 5), against the three free accesses. With M = 3 at most two reads fall in one cycle and they
average at most 1.0 a cycle. The unit test script port_budget.py repeats this schedule for every
D from 4 to 64 and every T from 1 to D and checks the port use, the read-after-write order and
that every operand is in its word register when it is used.

MAC and output pipeline
~~~~~~~~~~~~~~~~~~~~~~~

=====  ======  =========================================================================
stage  cycle   content
=====  ======  =========================================================================
S0     t       input register, slot counters, schedule decisions
S1     t+1     history address flops (port 1 and port 0), write flops for odd t
S3     t+3     history read-data flops, coefficient address flops
S4     t+4     word registers of the history MACs
S5     t+5     operands (sample register, coefficient read-data flop)
S6     t+6     product of each MAC as a sum and a carry vector
S7     t+7     accumulator in three segments (loaded at i = T-1)
S8     t+8     MAC sums and rounding constant reduced to two vectors
S9     t+9     final add, lower half and upper half for either carry in
S10    t+10    upper half chosen, shift by FIR_SHIFT, saturation, word_valid
=====  ======  =========================================================================

No carry runs across 40 bits in one cycle. Stage S6 forms the radix-4 Booth rows of the product
and reduces them to a sum and a carry vector without a carry-propagate add. The accumulator adds
these in three segments (bits 13:0, 26:14 and 39:27), and the two-bit carry out of a segment
enters the next segment one cycle later, so the sum of a MAC is its accumulator plus its carries
at bits 14 and 27. Stage S8 reduces the
accumulators, their carries and the rounding constant to a sum and a carry vector with carry-save
adders. Stage S9 adds the lower
halves and forms the upper half for a carry in of 0 and of 1, and S10 picks one by the lower
carry.

Read data from the SRAMs goes straight into a flop, and addresses, selects and write data come
straight from flops. The address and mask pins of the SRAM wrapper take inverted values, so those
flops hold the inverse. Flops that drive SRAM selects, write enables and addresses take rst_n
synchronously.

Word flags
~~~~~~~~~~

=============  ============================================================================
signal         meaning
=============  ============================================================================
word_valid     one-cycle pulse with a word for every complete block of a chirp
word_skip      the chirp has no enabled profile, and the word must be dropped
word_block0    the word is block 0 of its chirp
word_ovld      mod_ovld[0] or mod_ovld[1] was high during one of the block's input words
word_data      {Q[15:0], I[15:0]}, zero when word_skip is 1
=============  ============================================================================

Configuration and profile latch
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

D, T and FIR_SHIFT are latched with the first sample of a chirp (slot 0). The profile is latched
two cycles later, at the end of slot 1. The chosen profile is profile_est when cfg_profile_auto is
1, and cfg_profile_sel otherwise. When cfg_profile_en has that profile's bit clear, the chirp runs
without a profile and every block of it gives word_valid with word_skip set.

Counted from the edge P that captures a chirp's first sample, gamma and phi are sampled at edge
P+4, D, T and FIR_SHIFT at P+7, and the profile choice with cfg_profile_en at P+9. The
configuration must therefore stay unchanged from P to P+9. A change that is applied right after
a chirp ends is safe when the chirp lasted at least 10 samples.

fir_profile holds the latched profile and fir_active is high while a chirp that uses it runs or
drains. The command unit must refuse a coefficient write into profile fir_profile while fir_active
is 1, beside its rule that refuses writes into enabled profiles. A profile that is disabled during
a chirp is therefore not rewritten while the FIR uses it, and the running chirp finishes on its
original coefficients.

The two-cycle delay of the profile latch keeps this exact when chirps follow each other closely.
The last coefficient read of a chirp is taken by the SRAM at edge c+4, where c is the slot of
its last sample, and the next chirp's slot 0 is at c+2 or later. fir_profile changes at edge c+4
or later, so the old profile stays protected until its last read has been taken. fir_active falls
at edge c+5 when no new chirp has started. The new chirp's first coefficient read is taken at
edge 4 of that chirp or later, after the new profile is shown. A profile that is enabled at the
latch and disabled afterwards is protected from the latch on, because the command unit then reads
the same enable bits. The command unit must let its own coefficient writes finish before it
applies a change of cfg_profile_en.

Ports
-----

Every unit has clk and rst_n (the mod_clk domain reset). MACS_PER_RAIL sets the number of MACs
per rail and must be 3 or 4.

dfe_input (clk = mod_clk_root)

===============  ====  =====  ===============================================================
port             dir   width  function
===============  ====  =====  ===============================================================
mod_data         in    32     modulator samples, [4j+3:4j] I sample j, [16+4j+3:16+4j] Q
mod_ovld         in    2      overload flags, [0] I and [1] Q
mod_chirp        in    1      chirp level
mod_cal          in    1      calibration slot level
dac_bits         in    2      PRBS bits from the calibration unit
dac_en           in    1      PRBS valid
mod_dac_test     out   2      DAC test bits, low when dac_en is low
mod_dac_test_en  out   1      DAC test bits valid
in_data          out   32     stage 2 samples
in_ovld          out   2      stage 2 overload flags
in_chirp         out   1      stage 2 chirp sample
in_cal           out   1      stage 2 slot sample
in_valid         out   1      in_chirp or in_cal
in_start         out   1      first sample of a chirp or slot
chirp_q1         out   1      stage 1 chirp level, to dfe_gate_ctl
cal_q1           out   1      stage 1 slot level, to dfe_gate_ctl
===============  ====  =====  ===============================================================

dfe_gate_ctl (clk = mod_clk_root)

============  ====  =====  ======================================================================
port          dir   width  function
============  ====  =====  ======================================================================
chirp_q1      in    1      chirp level from dfe_input
cal_q1        in    1      slot level from dfe_input
front_busy    in    1      dfe_irc holds samples
fir_busy      in    1      dfe_fir holds slots or a word
cal_busy      in    1      the calibration unit needs its clock
cmd_busy      in    1      the command unit needs its clock
cmd_req_seen  in    1      a command request is pending
en_front      out   1      enable of the clk_front gate
en_fir        out   1      enable of the clk_fir gate
en_cal        out   1      enable of the clk_cal gate
en_cmd        out   1      enable of the clk_cmd gate
============  ====  =====  ======================================================================

dfe_cic (clk = clk_front, instances u_cic_i and u_cic_q)

==========  ====  =====  ==============================================================
port        dir   width  function
==========  ====  =====  ==============================================================
in_samples  in    16     four 4-bit signed samples of one rail, [3:0] oldest
in_valid    in    1      sample of a chirp or slot
in_start    in    1      first sample of a chirp or slot
in_chirp    in    1      the sample belongs to a chirp
in_ovld     in    1      overload flag of this rail
y           out   12     filter output, signed
y_valid     out   1      y is a chirp or slot sample
y_start     out   1      first sample of a chirp or slot
y_chirp     out   1      y belongs to a chirp
y_ovld      out   1      overload flag with y
cal_valid   out   1      y is a slot sample
cal_start   out   1      first slot sample
==========  ====  =====  ==============================================================

dfe_irc (clk = clk_front)

=============  ====  =====  ============================================================
port           dir   width  function
=============  ====  =====  ============================================================
y_i, y_q       in    12     CIC outputs of both rails
y_valid        in    1      from u_cic_i
y_start        in    1      from u_cic_i
y_chirp        in    1      from u_cic_i
y_ovld         in    2      {u_cic_q y_ovld, u_cic_i y_ovld}
cfg_irc_auto   in    1      take gamma and phi from the estimates
cfg_irc_gamma  in    16     register IRC_GAMMA
cfg_irc_phi    in    16     register IRC_PHI
irc_gamma      in    16     estimate-derived gamma
irc_phi        in    16     estimate-derived phi
x_i, x_q       out   16     corrected samples
x_valid        out   1      chirp sample
x_start        out   1      first chirp sample
x_ovld         out   1      overload flag of either rail
front_busy     out   1      a sample is in the IRC pipeline
=============  ====  =====  ============================================================

dfe_fir (clk = clk_fir)

====================  ====  =====  ====================================================
port                  dir   width  function
====================  ====  =====  ====================================================
x_i, x_q              in    16     samples from dfe_irc
x_valid               in    1      chirp sample
x_start               in    1      first chirp sample
x_ovld                in    1      overload flag
cfg_decim             in    7      D, 4 to 64
cfg_taps              in    7      T, 1 to D
cfg_fir_shift         in    5      FIR_SHIFT
cfg_profile_auto      in    1      profile from profile_est
cfg_profile_sel       in    2      profile when cfg_profile_auto is 0
cfg_profile_en        in    4      register PROFILE_EN
profile_est           in    2      profile chosen by the estimates
hist_R_csb0           out   1      port 0 select, R = i0, i1, q0, q1
hist_R_web0           out   1      port 0 write enable, active low
hist_R_addr0_n        out   8      port 0 address, inverted
hist_R_din0           out   32     port 0 write data
hist_R_dout0          in    32     port 0 read data (read on copy 0 only)
hist_R_csb1           out   1      port 1 select
hist_R_addr1_n        out   8      port 1 address, inverted
hist_R_dout1          in    32     port 1 read data
coefN_csb1            out   1      coefficient port 1 select, N = 0, 1
coefN_addr1_n         out   8      coefficient row, inverted
coefN_dout1           in    32     coefficient row data
word_valid            out   1      word pulse
word_skip             out   1      the chirp has no enabled profile
word_block0           out   1      block 0 of the chirp
word_ovld             out   1      overload during the block
word_data             out   32     {Q, I}
fir_busy              out   1      slots or a word in the pipeline
fir_active            out   1      a chirp that uses fir_profile runs or drains
fir_profile           out   2      profile latched for that chirp
====================  ====  =====  ====================================================

The history wmask0_n pins are tied to zero (all bytes written).

Reset
-----

rst_n clears all control state of the signal path. The slot counters, the sample flags and the
profile latch are cleared, so a reset in mid-chirp ends that chirp without a word. The data
registers (samples, partial sums, products and accumulators) have no reset. SRAM content is never
cleared and is never read before it is written in the current chirp.

The flops that drive the gate enables and the SRAM selects, write enables and addresses take
rst_n synchronously. The first mod_clk edge with rst_n low sets the enables, and the second edge
clears the SRAM controls behind the gates, so rst_n must stay low for at least three mod_clk
cycles. All other flops of the signal path are reset asynchronously.

Unit test
---------

tests/unit/datapath/run.sh builds a testbench of dfe_input, dfe_gate_ctl, dfe_cic, dfe_irc and
dfe_fir with behavioural clock gates and a behavioural model of the dual-port SRAM, and compares
every word with words computed by gen_vectors.py from the formulas above. The fixed case covers
D = 4, 16 and 64 with T = 1, 4 and D, random coefficients and samples, chirps of several lengths
with gaps of one and more cycles, slots between chirps, chirps without an enabled profile, a
full-scale chirp that saturates the IRC, values of FIR_SHIFT small enough to saturate the FIR, and
both rails. One chirp is cut by a reset of three cycles, and the chirp after it must again be
exact. A second case adds forty chirps with random D, T and lengths.

Because the clock gates are modelled, the drain counts and the capture of the first sample are
part of the test. The SRAM models start with random content and flag a read that meets a write
to the same word. Every coefficient read must be covered by fir_active and fir_profile in its
address cycle and in the cycle before. The script runs port_budget.py first and builds the
testbench for MACS_PER_RAIL 3 and 4 with Verilator, and the fixed case also with Icarus. The
Icarus run is four-state and fails when a control output is unknown after reset.

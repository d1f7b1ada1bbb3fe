Interface specification
=======================

This section gives what is seen at the block's ports and registers. Timing budgets and
the floorplan edges of the ports are in the specification.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 10 60

   * - port
     - dir
     - width
     - clock
     - function
   * - mod_clk
     - in
     - 1
     -
     - modulator clock, 82.5 MHz, forwarded with its data; may stop at any phase
   * - mod_data
     - in
     - 32
     - mod_clk
     - bits [4j+3:4j] are I-rail sample j and bits [16+4j+3:16+4j] Q-rail sample j,
       j = 0 the oldest, signed 4-bit
   * - mod_ovld
     - in
     - 2
     - mod_clk
     - modulator overload, [0] I rail, [1] Q rail
   * - mod_chirp
     - in
     - 1
     - mod_clk
     - chirp level; the first word of a chirp is captured with it
   * - mod_cal
     - in
     - 1
     - mod_clk
     - calibration slot level, taken only while mod_chirp is low
   * - mod_dac_test
     - out
     - 2
     - mod_clk
     - PRBS bits for the feedback DAC, [0] I, [1] Q (1 is +1, 0 is -1), low when unused
   * - mod_dac_test_en
     - out
     - 1
     - mod_clk
     - DAC test bits in use
   * - bb_clk
     - in
     - 1
     -
     - baseband clock, 62.5 MHz; may stop at any phase
   * - bb_data
     - out
     - 32
     - bb_clk
     - {Q, I}, 16 bits each
   * - bb_first
     - out
     - 1
     - bb_clk
     - the word is the first after a reset, a restart or a dropped word
   * - bb_ovld
     - out
     - 1
     - bb_clk
     - an overload flag was high during the word's block
   * - bb_valid
     - out
     - 1
     - bb_clk
     - a word is offered; low while the bb link is down
   * - bb_ready
     - in
     - 1
     - bb_clk
     - the word is taken at an edge where bb_valid and bb_ready are high
   * - hclk
     - in
     - 1
     -
     - fabric clock, 50 MHz, always running, never faster than bb_clk, whose
       synchronizers must see a request that lasts one hclk cycle
   * - hresetn
     - in
     - 1
     - async
     - AHB reset, active low
   * - hsel, haddr[15:0], htrans[1:0], hwrite, hsize[2:0], hburst[2:0], hprot[3:0],
       hwdata[31:0], hready
     - in
     -
     - hclk
     - AHB-Lite slave inputs; hburst and hprot are not used
   * - hreadyout, hrdata[31:0], hresp
     - out
     -
     - hclk
     - AHB-Lite slave outputs (hresp 0 OKAY, 1 ERROR)
   * - pm_mod_stop_req, pm_bb_stop_req
     - in
     - 1
     - hclk
     - stop requests for mod_clk and bb_clk
   * - pm_mod_stop_ack, pm_bb_stop_ack
     - out
     - 1
     - hclk
     - stop acknowledges; the clock may stop only while its acknowledge is high
   * - irq
     - out
     - 1
     - hclk
     - interrupt, high while an enabled IRQ_STATUS bit is set
   * - por_n
     - in
     - 1
     - async
     - power-on reset of every domain, active low
   * - srst_mod_n, srst_bb_n
     - in
     - 1
     - async
     - soft resets of the mod_clk and bb_clk domains, active low
   * - scan_clk
     - in
     - 1
     -
     - scan shift clock, 25 MHz
   * - scan_mode, scan_en
     - in
     - 1
     - static
     - both high in shift mode, both low in functional mode
   * - scan_in
     - in
     - 8
     - scan_clk
     - chain inputs
   * - scan_out
     - out
     - 8
     - scan_clk
     - chain outputs

Register map
------------

All registers are 32 bits wide at byte addresses. Only word accesses (hsize = 2) to
aligned addresses are accepted. Reserved bits read as zero and ignore writes. The
configuration registers are held in the hclk domain and copied to the mod domain by the
configuration apply described below, so a configuration write never needs the mod
domain.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ID
     - RO
     - 0xDFE0_00M1
     - [31:16] 0xDFE0, [7:4] MACS_PER_RAIL (M), [3:0] version 1
   * - 0x004
     - CTRL
     - RW
     - 0
     - [0] CAL_EN, [1] IRC_AUTO, [2] PROFILE_AUTO, [5:4] PROFILE_SEL
   * - 0x008
     - FIR_CFG
     - RW
     - 0x0000_0404
     - [6:0] DECIM, [14:8] TAPS, [20:16] FIR_SHIFT
   * - 0x00C
     - PROFILE_EN
     - RW
     - 0
     - [3:0] one enable bit per coefficient profile
   * - 0x010
     - IRC_GAMMA
     - RW
     - 0
     - [15:0] signed
   * - 0x014
     - IRC_PHI
     - RW
     - 0
     - [15:0] signed
   * - 0x018
     - CAL_CFG
     - RW
     - 0
     - [3:0] LOOP_DELAY, [7:4] MU_P, [11:8] MU_G, [15:12] MU_T
   * - 0x01C
     - CAL_INDEX
     - RW
     - 0
     - [6:0] entry, gain step * 8 + temperature bin
   * - 0x020
     - TAU_THR0
     - RW
     - 0
     - [11:0]
   * - 0x024
     - TAU_THR1
     - RW
     - 0
     - [11:0]
   * - 0x028
     - TAU_THR2
     - RW
     - 0
     - [11:0]
   * - 0x030
     - STATUS
     - RO
     - see below
     - link, stop and apply state
   * - 0x034
     - DROP_COUNT
     - RO, mod domain
     - 0
     - [15:0] dropped words, modulo 2^16
   * - 0x038
     - IRQ_STATUS
     - W1C
     - 0
     - [0] SLOT_DONE, [1] WORD_DROPPED, [2] AHB_ERROR
   * - 0x03C
     - IRQ_EN
     - RW
     - 0
     - [2:0] enables for IRQ_STATUS
   * - 0x1000 to 0x13FC
     - u_coef0 rows 0 to 255
     - RW, mod domain
     - not reset
     - row = (address - 0x1000) / 4
   * - 0x1400 to 0x17FC
     - u_coef1 rows 0 to 255
     - RW, mod domain
     - not reset
     - as above
   * - 0x2000 to 0x23FC
     - u_est0 words 0 to 255
     - RW, mod domain
     - not reset
     - as above
   * - 0x2400 to 0x27FC
     - u_est1 words 0 to 255
     - RW, mod domain
     - not reset
     - as above

The FIR_CFG reset value is DECIM = 4,
TAPS = 4 and FIR_SHIFT = 0. With PROFILE_EN = 0 after reset, a chirp that starts before
software has enabled a profile gives skipped words only.

STATUS holds hclk-domain copies of the controller's levels.

.. list-table::
   :header-rows: 1

   * - bit
     - name
     - meaning
   * - 0
     - MOD_ALIVE
     - the mod domain is out of reset and its clock has run since
   * - 1
     - BB_ALIVE
     - the bb domain is out of reset and its clock has run since
   * - 2
     - MOD_LINK
     - the write side reports its link up
   * - 3
     - BB_LINK
     - the read side reports its link up
   * - 4
     - LINK_UP
     - both links up, words can be emitted
   * - 5
     - FLUSHING
     - a flush is in progress
   * - 6
     - CFG_APPLIED
     - the mod-domain copy equals the configuration registers
   * - 7
     - MOD_STOP_ACK
     - copy of pm_mod_stop_ack
   * - 8
     - BB_STOP_ACK
     - copy of pm_bb_stop_ack
   * - 9
     - MOD_DRAINED
     - the drained level used for both acknowledges
   * - 10
     - MOD_AVAILABLE
     - an access to the mod domain would be started now

irq is the OR of IRQ_STATUS AND IRQ_EN, driven from a flop. SLOT_DONE is set by every
slot_done pulse of dfe_lms, WORD_DROPPED by every increment of DROP_COUNT and
AHB_ERROR by every ERROR response. Writing a one clears a bit. An event in the same
cycle as the clearing write sets the bit again. A reset of the mod domain sets neither
SLOT_DONE nor WORD_DROPPED. The hclk side detects these events one register stage
behind its copy of MOD_ALIVE, which falls with them, and ignores them while that copy
is low and in the 8 cycles after its own reset.

Error responses
---------------

Every ERROR is the two-cycle AHB response: one cycle with hreadyout low and hresp high,
then one with both high. An access that ends with ERROR changes no register and no
memory, except where the table says otherwise.

.. list-table::
   :header-rows: 1

   * - case
     - response
   * - hsize other than 2, haddr[1:0] not zero, an address outside the map
     - ERROR at once
   * - write to ID, STATUS or DROP_COUNT
     - ERROR at once
   * - FIR_CFG write with DECIM outside 4 to 64, or TAPS outside 1 to DECIM
     - one wait state, or the wait for an apply in flight, then ERROR, and FIR_CFG keeps
       its value
   * - access to DROP_COUNT, a coefficient or an estimate address while the mod domain is
       stopped, stopping or in reset, and for 10 hclk cycles after hresetn or por_n rises
       (MOD_AVAILABLE low)
     - ERROR at once
   * - coefficient write into an enabled profile, or into the profile that the running
       or draining chirp latched
     - wait states, then ERROR, and the row is not written
   * - estimate access while a calibration slot is active
     - wait states, then ERROR
   * - mod domain reset while an access to it waits
     - ERROR, and a write may or may not have been performed; OKAY with the access
       performed when dfe_cmd answered before the reset

The profile of coefficient row r is r[7:6] in both coefficient SRAMs. The profile check
uses the mod-domain copy of PROFILE_EN and dfe_fir's fir_active and fir_profile, in the
cycle in which dfe_cmd takes the command.

AHB timing
----------

The slave samples an address phase when hsel, hready and htrans[1] are high. hresp and
hrdata come straight from flops, and hreadyout from a flop through one gate, so that no
path runs from an input to an output inside one hclk cycle.

hreadyout is high during reset. dfe_rst_sync releases the hclk domain two edges after
hresetn and por_n rise, so a master can start a transfer while the slave is still in
reset. An address phase sampled in those two edges is kept in reset-free flops, and
hreadyout stays low until the slave runs and serves the transfer. Such a transfer is
therefore delayed, never lost. The master issues no transfer to the block while hresetn
or por_n is low, as the AHB-Lite bus reset requires.

.. list-table::
   :header-rows: 1

   * - access
     - data phase
   * - read or write of an hclk register
     - one wait state, then OKAY
   * - configuration write while a configuration apply is in flight
     - wait states until the apply has been acknowledged, then OKAY
   * - access to the mod domain
     - wait states until dfe_cmd answers, then OKAY or ERROR

A register write takes effect at the end of the second data-phase cycle, so a read
whose address phase is that cycle sees the new value. A mod-domain access needs a
round trip through two synchronizers, the opening of clk_cmd and the operation itself
(seven mod_clk cycles for a coefficient access). An estimate access waits in addition
for a store or load of dfe_est, and one taken just before a slot starts may wait until
that slot and its store end (Where requests meet). An apply that is needed first adds
one more round trip. At nominal clocks an apply takes at most 6 hclk cycles and a
coefficient access 14 hclk cycles of data phase. A mod-domain access whose address
phase follows a configuration write's data phase waits for that write's apply and for
the apply's handshake to return to idle, and takes at most 23 hclk cycles of data phase
(22 wait states).

Stop handshake
--------------

A stop is a handshake on pm_mod_stop_req and pm_mod_stop_ack, or on pm_bb_stop_req and
pm_bb_stop_ack, all on hclk. The hclk side registers each request once and passes it to
the mod side as a level, and the bb request also to the bb side. While either request
is seen, the write side emits no word after those already in its write pipeline, so a
partial block is dropped. The mod request is also passed to dfe_lms as mod_stop, which
freezes the adaptation, drives the DAC test bits low and cancels the end-of-slot store.

The mod side reports one drained level for both requests. It is high while the mod side
sees either request, its write pipeline is empty and either its synchronized copy of
the read pointer equals the write pointer or the bb link is down. With bb_ready held
low and the links up, drained stays low until the baseband has taken every word. For a
bb request while mod_clk is stopped, the last drained level stands.

.. list-table::
   :header-rows: 1

   * - acknowledge
     - rises when
     - falls when
   * - pm_mod_stop_ack
     - the request is high, the drained condition holds, the mod side has seen the
       request, and the command channel is idle
     - the request is low and the mod side has seen it low
   * - pm_bb_stop_ack
     - the request is high, the drained condition holds, and the bb side has seen the
       request
     - the request is low and the bb side has seen it low

The drained condition is the mod side's drained level while MOD_ALIVE is high. While
MOD_ALIVE is low, because the mod domain is in reset or mod_clk has not run since, the
hclk side drops the links, and the drained condition is that the bb side reports its
link down. A request of a domain whose alive level is low needs no sight of the
request from that domain. A stop therefore completes after a mod reset during a mod_clk
stop, and when mod_clk never started after power-on.

The chip may stop a clock only while its acknowledge is high, and releases the request
only after the clock runs again. A new request must wait until the acknowledge of the
previous one has fallen. Every release takes the links down and is followed by a
flush, and emission resumes at the next chirp start with a marked word. From the cycle
in which the write side sees a request fall, it emits nothing until it has seen
link_en low and raised its link again, so no word enters the FIFO between a release
and the flush. Each side passes its own view of the release back at once, so each
acknowledge falls whatever the other domain is doing.

Both requests together are independent. Each acknowledge follows its own row above,
and the order in which they rise is free. An access to the mod domain that was started
before the mod request was registered completes normally, with the clock still
running, and the acknowledge waits for it. An access whose address phase comes later
ends with ERROR at once.

Word emission
-------------

The write side takes dfe_fir's word_valid, word_skip, word_block0, word_ovld and
word_data at the rising edge of word_valid. Words are at least four mod_clk cycles
apart, and a level that a closed clock gate holds high is taken once.

* Emission is disarmed by a reset of the mod domain, by either stop request, and while
  the mod link is down.
* It is armed at the next word with word_block0 high while the link is up and no stop
  request is seen, and that word is marked first.
* A word is due while emission is armed. A due word is written to the FIFO unless it is
  skipped or the FIFO is full.
* A skipped or full-FIFO word adds one to DROP_COUNT, and the next written word is
  marked first.
* Words that are not due are neither written nor counted.

The FIFO holds 8 words of 34 bits ({first, ovld, Q, I}). Full is decided when the word
is due, from the written words, the words in the write pipeline and the synchronized
read pointer.

Minimum reset length
--------------------

A reset must stay low long enough for dfe_pmc to see the alive level fall, for the
hclk side to drop a channel request before the mod side leaves reset, and for the
synchronous clears and clock-gate holds to act. hclk sees an alive level fall within
3 cycles and drops the request at the 4th. The synchronous clears act 3 cycles after
the assertion, and dfe_gate_ctl keeps the mod_clk gates open for 4 more. An hclk reset
of 8 cycles lets the other domains see every level that it drops. The testbench
applies each reset at exactly these lengths.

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
domain finishes its reset in its first cycles after the clock restarts.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - AHB access and the LMS engine on an estimate SRAM
     - dfe_est serves the LMS engine first. An AHB access during a slot ends with ERROR.
       One taken before the slot either completes before the slot, or completes while
       the slot is ignored, or waits until the slot and its store end. Which of the three
       occurs depends on the timing of the two and is free.
   * - coefficient write and the chirp's profile selection
     - a chirp selects only enabled profiles and writes go only into disabled ones that
       no running chirp latched, so the two never meet on a row
   * - coefficient read and a chirp
     - both proceed, because port 0 and port 1 may read one row together
   * - configuration write and an apply in flight
     - the write waits until the apply ends, then a new apply follows
   * - both stop requests together
     - independent, order free
   * - stop request and an access in flight
     - the access completes, then the acknowledge can rise
   * - access while the mod domain is stopped, stopping or in reset
     - ERROR at once
   * - reset of any domain during a stop, flush, apply or access handshake
     - the handshake returns to idle before the hclk side starts another transfer, an
       access interrupted by a mod or bb reset ends with ERROR, or OKAY with the access
       performed when dfe_cmd answered before the reset, and the flush starts again.
       An access interrupted by the hclk reset (hresetn or por_n) is abandoned, and a
       mod-domain write may or may not have been performed.
   * - bb_ready and the bb reset
     - bb_valid falls at once, and the read side rule under Resets applies

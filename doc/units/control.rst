Control, crossings and wrappers
===============================

The control units connect the three functional clock domains. The AHB-Lite slave
(dfe_ahb) and the register file (dfe_regs) run on hclk. The reset, stop and link
controller (dfe_pmc) has one side in each domain. The command unit (dfe_cmd) runs on
the gated clock clk_cmd and holds the mod-domain copy of the configuration, serves the
coefficient SRAMs' port 0 and passes estimate accesses to dfe_est. The output FIFO
(dfe_ofifo) writes on mod_clk_root and reads on bb_clk_root. Every kit cell that the
RTL names sits in one of the wrappers dfe_sram, dfe_icg, dfe_clk_mux, dfe_sync and
dfe_rst_sync.

Every signal that crosses between hclk, mod_clk and bb_clk is either a level through
dfe_sync or data held stable under such a level. Levels are seen by the far side within
three of its clock cycles plus the 6 ns crossing limit, and this figure is used for
every latency below.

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
     - one wait state, then ERROR, and FIR_CFG keeps its value
   * - access to DROP_COUNT, a coefficient or an estimate address while the mod domain is
       stopped, stopping or in reset (MOD_AVAILABLE low)
     - ERROR at once
   * - coefficient write into an enabled profile, or into the profile that the running
       or draining chirp latched
     - wait states, then ERROR, and the row is not written
   * - estimate access while a calibration slot is active
     - wait states, then ERROR
   * - mod domain reset while an access to it waits
     - ERROR, and a write may or may not have been performed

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
therefore delayed, never lost.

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
for a store or load of dfe_est, and one taken just before a slot starts completes after
that slot ends. An apply that is needed first adds one more round trip. At nominal
clocks the unit testbench measured at most 6 hclk cycles for an apply and at most
20 hclk cycles for a mod-domain access, the latter including an apply.

Transfers between hclk and the mod domain
-----------------------------------------

All traffic from hclk to the mod domain uses one four-phase channel. dfe_regs raises
ch_req with the payload (ch_op, ch_addr, ch_wdata and the whole configuration on
ch_cfg) already stable, and holds the payload until it has seen ch_ack high and
ch_req has gone low again. dfe_cmd takes the payload when it sees the synchronized
request, does the operation, and raises ch_ack with ch_err and ch_rdata, which it holds
until it sees the request low. Every operation is idempotent, so a transfer that is repeated
after a reset does no harm. Reads have no side effect, and DROP_COUNT is not cleared
by a read for this reason.

.. list-table::
   :header-rows: 1

   * - operation
     - action in the mod domain
   * - apply
     - copy every configuration field to the cfg outputs at once
   * - coefficient read or write
     - one port 0 access to u_coef0 or u_coef1, the write after the profile check
   * - estimate read or write
     - one access through dfe_est's command port, refused while a slot is active
   * - status read
     - return DROP_COUNT

The hclk side starts an apply whenever the configuration is dirty and the mod domain is
available, and it always serves the apply before any waiting access. The configuration
is dirty after an hclk reset, while MOD_ALIVE is low, and after every configuration
write. A write into PROFILE_EN is therefore in the mod domain before a later
coefficient write is checked. A configuration write waits while an apply is in flight,
because the apply's payload is the register contents.

The hclk side starts no transfer while MOD_AVAILABLE is low (MOD_ALIVE low, the mod
stop request or acknowledge high), and none in the 8 hclk cycles after its own reset,
so the mod side sees the request low between any two transfers. If MOD_ALIVE falls
while a request is high, the hclk side drops the request, answers ERROR, and waits for
the acknowledge to fall before the channel is idle again. If the mod side sees the
request fall before it has answered, it finishes any SRAM or dfe_est operation that it
has started, does not raise the acknowledge, and returns to idle.

dfe_cmd runs on clk_cmd, whose gate opens on cmd_req_seen, the request synchronized on
mod_clk_root, and stays open while cmd_busy is high. Coefficient accesses also raise
cmd_fir_busy for clk_fir, which clocks the coefficient SRAMs, and estimate accesses
raise cmd_cal_busy for clk_cal, which clocks dfe_est.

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

Links and flush
---------------

The FIFO pointers are never reset. dfe_pmc sets them to zero with a flush whenever a
link is down and both domains are alive, even with a stop pending.

1. The hclk side holds link_en low for at least 12 cycles and until both sides report
   their links down.
2. It raises flush_w. The write side waits until its pipeline is empty, adds the unread
   words to DROP_COUNT, sets its write pointer to zero and reports it.
3. It raises flush_r. The read side sets its read pointer to zero.
4. Each side reports ready once its own pointer is zero and its synchronized copy of the
   far pointer reads zero.
5. When both are ready and the configuration is applied, the hclk side raises link_en,
   and each side raises its link.

link_en and the two link reports form a four-phase handshake. A side raises its link
only if it has seen link_en low since its last link-up, and drops it only when it sees
link_en low or is reset. The hclk side changes link_en only after both reports answer
its last change. A release while the links are coming up is therefore kept until both
links are up, and then takes them down. The hclk side returns to step 1 when a request
is released, when either side reports its link down, and at once when either alive
level falls. The 12 cycles let a report that answered an earlier link_en pass before
the next step reads it. Each side's link flag is cleared by its own reset. bb_valid is low while the bb link is down. The
pointers are Gray coded, registered before they leave their domain and synchronized by
dfe_sync.

The read pointer moves only when the baseband takes a word, so drained means that every
word reached the baseband. Unread words counted at a flush are those between the
pointers. They are counted only if the write side wrote a word since the previous
flush, so DROP_COUNT is zero after a reset of the mod domain and the random pointers
after power-on are never counted.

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

Resets
------

Each domain reset is por_n AND the domain's own reset, asserted asynchronously and
released by that domain's dfe_rst_sync after two clock edges. Flops that update state
which survives a reset (the FIFO storage and pointers, and the coefficient SRAM
selects, write enables, masks, addresses and data) are never reset asynchronously.

* Words into the FIFO and commands into u_coef0 and u_coef1 pass three reset-free
  register stages. The last two are cleared synchronously by the domain reset sampled
  through a reset-free two-flop dfe_sync, so a value that an asynchronous assertion
  disturbs in the first stage is cleared before it reaches the storage or the macro.
  The first flop of that synchronizer must be placed beside dfe_rst_sync, so that it
  sees the assertion before any disturbed value can reach the first stage.
* The read side takes its decisions from flops that are cleared synchronously, so no
  asynchronously reset flop reaches the read pointer. bb_valid is gated with a copy of
  the link flag that the bb reset clears at once, so the port offers no word from the
  assertion on. Until the synchronous clear acts, up to three bb_clk cycles later, the
  read pointer can still move past a word while bb_ready is high. Such a word is neither
  delivered nor counted.
* The alive flags are cleared asynchronously, so dfe_pmc sees a reset even while the
  domain's clock is stopped. So are the write side's link flag and the bb port's copy
  of the read side's link flag.
* est_req and its payload come from asynchronously reset flops of dfe_cmd, so dfe_est
  must pass estimate writes through its own three-stage write path.

A reset of one domain does the following.

.. list-table::
   :header-rows: 1

   * - reset
     - effect
   * - hclk (hresetn)
     - Registers return to their reset values, the acknowledges fall, the links go down
       and the channel request falls. The configuration is applied again before the
       links come up. An acknowledge rises again after the reset if its request is
       still high and its conditions hold.
   * - mod (srst_mod_n)
     - The configuration copy returns to its reset values, emission is disarmed,
       DROP_COUNT is zero and the links go down. A waiting access ends with ERROR. The
       configuration is applied again before the links come up.
   * - bb (srst_bb_n)
     - read side link down at once, bb_valid low, FIFO words dropped and counted at the
       next flush
   * - por_n
     - all three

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
       One taken before the slot waits until the slot and its store end.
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
       interrupted access ends with ERROR, and the flush starts again
   * - bb_ready and the bb reset
     - bb_valid falls at once, and the read side rule under Resets applies

Wrappers
--------

.. list-table::
   :header-rows: 1

   * - wrapper
     - kit cell
     - notes
   * - dfe_sram
     - sky130_sram_1kbyte_1rw1r_32x256_8 (u_macro)
     - addr0, addr1 and wmask0 each driven by its own sky130_fd_sc_hd__clkinv_16 from the
       inverted input, csb0 and csb1 forced high in scan_mode
   * - dfe_icg
     - sky130_fd_sc_hd__sdlclkp_4
     - test_en is scan_en
   * - dfe_clk_mux
     - sky130_fd_sc_hd__mux2_8
     - sel high selects clk1 (scan_clk)
   * - dfe_sync
     - none, two RTL flops
     - the first feeds only the second, RESET_VALUE sets the reset value, rst_n tied
       high gives a reset-free chain
   * - dfe_rst_sync
     - none, two RTL flops
     - asynchronous assertion, release after two edges, bypassed in scan_mode

The synchronizers are plain flops so that scan insertion treats them like every other
flop.

Signals to other units
----------------------

.. list-table::
   :header-rows: 1

   * - signal
     - from, to
     - meaning
   * - cmd_req_seen
     - dfe_cmd, dfe_gate_ctl
     - channel request synchronized on mod_clk_root, opens clk_cmd
   * - cmd_busy
     - dfe_cmd, dfe_gate_ctl
     - keep clk_cmd running (command, port 0 pipeline or acknowledge in progress)
   * - cmd_fir_busy
     - dfe_cmd, dfe_gate_ctl
     - keep clk_fir running for a coefficient access on port 0
   * - cmd_cal_busy
     - dfe_cmd, dfe_gate_ctl
     - keep clk_cal running while est_req is high
   * - mod_stop
     - dfe_pmc, dfe_lms
     - the mod stop request, synchronized on mod_clk_root
   * - slot_done
     - dfe_lms, dfe_pmc
     - end of a calibration slot, taken at its rising edge
   * - slot_active
     - dfe_lms or dfe_input, dfe_cmd
     - a calibration slot is active, estimate accesses end with ERROR
   * - fir_active, fir_profile
     - dfe_fir, dfe_cmd
     - the running or draining chirp and the profile it latched
   * - cfg_*
     - dfe_cmd, datapath and calibration units
     - the mod-domain configuration copy, reset to the register reset values

Each gate enable must include its busy signal at least one cycle ahead of the clock
edge that needs it. dfe_cmd raises cmd_fir_busy in the cycle after it takes a
coefficient command and issues the macro access three cycles later.

Unit tests
----------

The unit testbenches are in tests/unit/control/ and run with run.sh, with Icarus on
eight seeds and with Verilator on four. They use their own behavioural models of the
SRAM macro and of the kit cells, and stand-ins for dfe_gate_ctl, dfe_fir's word output
and dfe_est's command port. A scoreboard follows every word from the write pipeline to
the baseband, so a word that is lost, duplicated or reordered fails the run, and a
flush may drop words only after a reset. mutants.py plants eight faults in copies of
the RTL and checks that the testbench catches each.

.. list-table::
   :header-rows: 1

   * - group
     - covers
   * - registers
     - reset values, read and write, a transfer in the first cycle after hresetn, FIR_CFG limits, every decode error, IRQ set, enable
       and clear, configuration copy in the mod domain
   * - memories
     - coefficient read and write, writes into an enabled or a latched profile, estimate
       read and write, estimate access during a slot
   * - words
     - steady chirps with a random bb_ready, full FIFO with DROP_COUNT and marking
   * - stops
     - mod stop with mod_clk stopped and a bb stop during it, bb stop with bb_ready low
       and bb_clk stopped and a mod stop during it, both together, 60 releases against chirp starts, 80 releases
       while the links come up
   * - resets
     - each reset alone and all together at the minimum length, at eight points of
       traffic and of an estimate access, a reset at six points of each stop
       handshake, a mod reset at 48 points of a coefficient write with every row
       compared afterwards, an access in the first cycle after a reset, a mod reset
       while mod_clk is stopped followed by a bb stop, a bb stop with mod_clk never
       started
   * - random
     - 40 random stops, clock stops and resets under traffic

The testbench drives the stop requests away from the hclk edge, as an hclk-synchronous
source does, and releases por_n once before it asserts it. A two-state simulator starts
the reset synchronizers at zero, and a flop behind a closed clock gate then never sees
a falling reset edge.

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
and the apply sends the copy of the registers taken at its start (ch_cfg).

dfe_ahb accepts an access to the mod domain only while MOD_AVAILABLE is high (MOD_ALIVE
high, the mod stop request and acknowledge low). The hclk side starts an accepted access,
and the apply in front of it, while MOD_ALIVE is high, even if the stop request has been
registered since. Without a waiting access it starts an apply only while MOD_AVAILABLE is
high. It starts no transfer in the 8 hclk cycles after its own reset, so the mod side sees
the request low between any two transfers. A waiting access keeps the channel busy, so
the stop acknowledge rises only after it has ended. If MOD_ALIVE falls while an access
waits or a request is high, the hclk side drops the request, answers ERROR, and waits for
the acknowledge to fall before the channel is idle again. If the mod side sees the
request fall before it has answered, it finishes any SRAM or dfe_est operation that it
has started, does not raise the acknowledge, and returns to idle.

dfe_cmd runs on clk_cmd, whose gate opens on cmd_req_seen, the request synchronized on
mod_clk_root, and stays open while cmd_busy is high. Coefficient accesses also raise
cmd_fir_busy for clk_fir, which clocks the coefficient SRAMs, and estimate accesses
raise cmd_cal_busy for clk_cal, which clocks dfe_est.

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
* The channel payload (ch_op, ch_addr and ch_wdata in dfe_regs) and result (ch_err and
  ch_rdata in dfe_cmd) are not reset. A reset clears ch_req or ch_ack at once, but the far
  side can still act on the level for up to three of its edges, and then takes the payload
  or result as it was sent. A power-on value is never used, because each
  flop is loaded before its level rises and ch_rdata reaches hrdata only on a read, which
  loads it. An apply sends ch_cfg, a reset-free copy of the configuration registers taken
  when the apply starts, so an hclk reset during an apply leaves the mod-domain copy
  either as it was or holding the whole configuration that the apply sent. The apply
  that follows the reset brings the reset values before the links come up.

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
       DROP_COUNT is zero and the links go down. A waiting access ends with ERROR, or
       OKAY with the access performed when dfe_cmd answered before the reset. The
       configuration is applied again before the links come up.
   * - bb (srst_bb_n)
     - read side link down at once, bb_valid low, FIFO words dropped and counted at the
       next flush
   * - por_n
     - all three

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

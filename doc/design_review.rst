Design review
=============

The architecture plan was reviewed before any design work by reviewers who had no part in
it, with the requirements and the plan as their only input. A second reading of the plan
against the requirements added the cases S1 to S6. Revision 2 of the mod_clk clock
structure, one ungated spine with the clock gates beside their sinks, was reviewed in the
same way and added the cases C1 to C5. Every row below was fixed in the plan or in this
specification, and names the bench run or flow run that covers it. Bench runs are named by
their ``+test`` argument. Each bench run is made on the RTL by the sign-off bench check and
on the synthesized and final netlists by the gatesim check. No layout of revision 2 has
been routed yet, so the runs named for C1 to C5 have been made on it at clock tree
synthesis only, and the bench runs not at all.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - After a bb reset the bb link is down and the FIFO fills. A stop request then blocks
       the flush, so the FIFO never empties and the acknowledge never rises.
     - high
     - Drained also holds while the bb link is down (words left are dropped and counted).
       The flush runs whenever a link is down and both domains are alive, even with a stop
       pending.
     - ``resets``: bb reset in mid-chirp, then a mod stop before the link is up
   * - R2
     - The flush cleared a Gray pointer while the far side still read it. With both
       pointers at 13, clearing the write pointer first shows three stale words.
     - high
     - Pointers are never reset. The flush is sequenced: bb link down and reported, write
       pointer to zero, then read pointer to zero. Each side is ready once its own pointer
       and its copy of the far pointer read zero.
     - ``stop_mod``, ``stop_bb`` (200 events each, flush and link-up edge by edge after
       each release); crossing check
   * - R3
     - History from before a chirp entered its first words. At D = T = 64 after por_n,
       word 0 used 192 never-written SRAM words, and later chirps used old samples.
     - high
     - A per-rail sample count from the chirp start makes every pre-chirp history operand
       read as zero.
     - ``fir`` (first chirp after reset at D = T = 64), ``resets`` (first chirp after
       srst_mod_n from a random start state)
   * - R4
     - A bb stop reported drained while a word was in flight, and the restart flush lost it
       without a count.
     - high
     - Drained comes from the mod side for both stops, once it has stopped writing and
       sees the FIFO empty through its synchronized read pointer.
     - ``stop_bb``: 200 events, no lost word
   * - R5
     - The LMS kept adapting during a stop while the DAC test bits were low, so the
       estimates drifted and were stored.
     - medium
     - A mod stop freezes adaptation from the cycle the DAC bits go low and cancels that
       slot's store write.
     - ``cal_events``: stop in mid-slot, stored estimates unchanged
   * - R6
     - One complex gain cannot see I/Q mismatch, since E[u u] = 0 for the PRBS.
     - high
     - The loop model adds an image gain on conj(u). The IRC words come from the gain and
       the image gain between chirps.
     - ``calib``: Q-rail gain and phase error, image suppressed in the next chirp;
       model test ``test_calibration.py``
   * - R7
     - A profile rewrite could go live half written.
     - medium
     - PROFILE_EN. A disabled profile is never selected, and writes go only into disabled
       profiles.
     - ``profiles``
   * - R8
     - MACS_PER_RAIL = 5 cannot be built in this memory map.
     - medium
     - MACS_PER_RAIL is 3 or 4.
     - first synthesis, cell count in the run record
   * - R9
     - The first sample of each chirp and slot was lost behind the clock gate that its own
       level opened.
     - high
     - dfe_input and the DAC flops are on the ungated root. Gate enables come from the
       registered level and are held for the drain.
     - ``workload``, ``fir``: first word of each chirp equal to the model's
   * - R10
     - Enable flops on the early root branch sat about 2.5 ns from the balanced sinks.
     - medium
     - Enable flops sit at the balanced latency.
     - skew script on the routed run; gating checks in sign-off
   * - R11
     - The insertion budget left out the port buffer, the clock mux and the derate.
     - high
     - Budget from the pin with derate, 3.36 ns against 3.5 ns. No mod_clk sink east of
       the last macro column.
     - insertion-delay script on every routed run
   * - R12
     - Asynchronous reset of flops that feed reset-free state can corrupt a word or an
       SRAM write in flight.
     - medium
     - Those flops take the domain reset synchronously (see also S1).
     - ``reset_min``: srst_mod_n in each cycle of a word's FIFO write, srst_bb_n in each cycle
       of its crossing and after bb_valid rises, and resets in each cycle of a coefficient
       write and of an estimate write
   * - R13
     - The SRAMs' 0.04 ns slew limit on address and mask pins is met by no cell at ss.
     - medium
     - clkinv_16 drivers next to each pin, max_transition 0.12 ns in the SDC with its
       reason, pins listed under timing.macro_pin.
     - sign-off electrical check
   * - R14
     - The SRAM rings sit inside a met3 and met4 obstruction frame, so a met1 to met4 grid
       cannot reach them.
     - high
     - met5 straps of the chip's pattern, at most 200 um apart, joined by via4 to the
       rings and the met4 stripes. They are the supply pins.
     - check_power_grid at the floorplan; sign-off grid, lvs and ir
   * - S1
     - srst_mod_n falls just before the edge that loads an SRAM address and write enable.
       The write enable captures 1 while some address bits capture cleared values, and the
       next edge writes another entry. The FIFO write enable and pointer are exposed alike.
     - high
     - Writes into state that survives reset pass through three reset-free stages. A
       two-flop synchronized copy of the domain reset clears the last two, and the gate
       enables stay on while the reset is low, so the clear acts before the SRAM or FIFO.
     - ``reset_min``: srst_mod_n, hresetn, por_n and all resets together in each cycle of
       a coefficient write, and srst_mod_n, hresetn and por_n in each cycle of an estimate
       write, word read back old or new; ``cal_events``: srst_mod_n at its minimum length in
       each cycle of an estimate store write, entry read back whole or untouched and the next
       slot started from it; control unit bench: 48 reset points of a coefficient write;
       the flow places each cancel synchronizer's first flop beside its reset
       synchronizer, and the floorplan check holds it within 20 um (run 13: 15.1 um for
       mod, 12.3 um for bb)
   * - S2
     - A profile disabled during a chirp is rewritten while the FIR still reads it.
     - medium
     - Coefficient writes are checked in the mod domain. A write into the profile latched
       by a running or draining chirp, or into an enabled profile, ends with ERROR.
     - ``profiles``
   * - S3
     - A mod reset late in a slot clears the working estimates, and the end-of-slot write
       stores the values adapted from zero over the converged entry.
     - high
     - After a mod reset, PRBS, adaptation and the store write stay off until mod_cal has
       been seen low, and the working estimates are reloaded from the store.
     - ``cal_events``: srst_mod_n in mid-slot, entry unchanged; srst_mod_n in each cycle
       from a slot's drain to the end of its store, entry whole or untouched
   * - S4
     - mod_clk is stopped and the mod domain is reset during sleep. A bb stop request then
       waits for a drained level that no clock can set.
     - medium
     - While the mod alive level is low, dfe_pmc drops the bb link and, once the bb side
       reports it down, takes the mod side as drained.
     - control unit bench (tests/unit/control): bb stop with mod_clk stopped after
       srst_mod_n; ``resets``: each stop while its own domain is held in reset
   * - S5
     - A reset of one domain leaves the registers and the mod-domain configuration copy
       different.
     - medium
     - After a reset of either the hclk or the mod domain, the whole configuration is
       applied to the mod domain before the links come up.
     - ``resets``: after each reset alone, registers read back and the words equal the
       model's at the programmed D; ``reset_min``: srst_mod_n and hresetn in each cycle of a
       configuration apply
   * - S6
     - CAL_INDEX written during a slot makes the end-of-slot write go to the new entry.
     - medium
     - CAL_INDEX is latched at slot start. A new entry is loaded only after the write of
       the running slot has finished.
     - ``cal_events``: CAL_INDEX change in mid-slot
   * - C1
     - The first budget of the spine used stage delays below the measured ones (root and
       mux 0.75 ns against 0.43 + 0.38 ns, three spine repeaters 1.00 ns against
       3 x 0.38 ns), so the farthest sink came to 3.4 to 3.6 ns against 3.5 ns.
     - high
     - Two spine repeaters about 1,000 um apart, and each gate copy drives its local root
       directly. The budget is restated from the stage figures of run 11, 2.97 ns, and
       replaces that of R11.
     - scripts/clock_tree.tcl at clock tree synthesis and on every routed run, latency by
       stage of the earliest and latest sink of each branch; runs 28 to 43 at clock tree
       synthesis, where no structure met the budget (best 3.581 ns, run 35)
   * - C2
     - u_cg_fir also clocks the six history and coefficient SRAMs, so its sinks span about
       2,300 x 1,500 um. With two copies, one for each half of the unit, one copy stands
       about 2.1 mm from the clock pin of u_hist_i0, and the FIR branch, which sets the
       latency of every other branch, returns to about 4.5 ns. The command and front-end
       gates fail alike.
     - high
     - Gate copies are counted by where the sinks sit. The clock pins of an SRAM pair on one
       macro face form a group of their own, and no copy's sinks span more than 700 um.
     - scripts/check_floorplan.py, sink span of each gate copy on the final database;
       scripts/clock_tree.tcl by branch; run 35: every copy within 400 um but the loop
       model's (776 x 615 um)
   * - C3
     - Enables made from the registered chirp or slot level alone, held for the drain,
       would stop the coefficient and estimate SRAM clocks while the datapath is idle, so
       AHB profile writes, estimate reads and estimate loads would never complete.
     - high
     - Each enable includes the busy levels of the command unit and of the estimate-load
       sequencer one cycle ahead of the edge that needs them, as the signal path section
       already required. Every gate copy is on the same GATE net as its original, so it
       carries the whole enable.
     - ``ahb``: coefficient and estimate words written and read back through AHB with the
       FIR and calibration gates both closed; ``cal_events``: a CAL_INDEX write and an
       estimate read made with the gates closed, and the entry of slot 4 loaded from it read
       back as est.hex; ``profiles``: profile 1 rewritten between chirps, and the words of
       chirp 7 on the new taps equal to the model's; ``calib``: the words of chirp 0 on the
       profile that the loaded tau selects equal to the model's. In every run the bench
       checks, edge by edge on the SRAM clock pins, that the FIR and calibration gates
       pulse where the gate rule asks and stay closed otherwise
   * - C4
     - A 0.3 ns branch window plus the derates on paths that part at the root
       (0.05 x (2.05 + 2.35) = 0.22 ns) leaves almost nothing of the 0.6 ns skew limit for
       the spread inside a local tree, and about 0.3 ns of hold must be repaired on direct
       paths between branches at ff.
     - medium
     - Branches are balanced into a 0.2 ns window, for a skew budget of 0.2 + 0.2 ns against
       0.6 ns. Hold repair at ff_n40C_1v95 covers the derates, and the scan chains are
       ordered by clock branch.
     - scripts/clock_tree.tcl, skew with the derates on every routed run; sign-off slack,
       hold in both modes at ff_n40C_1v95
   * - C5
     - With the gate enable flop on the registered mod_chirp, the first gated edge comes one
       cycle after dfe_input captures the first sample, and the CIC would load the second
       sample first.
     - medium
     - dfe_input has a second register stage, as the signal path section already gave, so
       the first sample reaches the CIC at the first gated edge.
     - ``workload`` (two chirps at D = 4, bb_ready always high), ``fir`` (13 chirps at
       D = 64 to 5), ``profiles`` (the nine chirps that have a profile), ``calib`` (four chirps):
       every word taken equal to the model's in data and bb_ovld, and every listed word
       taken, so the first word of each chirp is checked with the others. mod_data is random
       between chirps, so a lost or extra sample changes the word.

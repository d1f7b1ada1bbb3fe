# Domazlice-DFE

Domazlice-DFE is the digital back end of one receive channel of a continuous-time
quadrature sigma-delta ADC, in sky130hd at 82.5 MHz. It decimates the modulator's four
4-bit samples per rail and cycle through a CIC filter, an image-rejection stage and a
polyphase FIR filter (decimation D = 4 to 64), sends one complex 16-bit word every D
cycles through an asynchronous FIFO to the baseband, and calibrates the modulator loop
between chirps with a PRBS and an LMS loop model. It has eight 256x32 SRAMs, four clocks
(mod_clk, bb_clk, hclk, scan_clk), per-domain reset and clock stop, and is hardened as
one flat level, `dfe`.

![Cells of the routed database of run 54: macros grey, channel blockages pale, calibration red, estimate store orange, FIR blue, IRC green, CIC purple, FIFO pink, AHB and registers cyan](runs/routed_r54.png)

## Status

The sign-off command passes: `signoff run signoff/dfe.toml --record -j 12` on run 54's
database gave SIGNOFF PASS dfe (29 checks passed), as it did on run 53's. The block is
still not signed off, because two of the project's own checks fail (clock_tree and
clock_tree_shift, below).

Run 54 (runs/r52_r53_clock_eco.rst) is the layout that `make signoff` builds with the
current flow, continued in one build at `NUM_CORES=10`. Synthesis to the first ECO round
ran from a clean clone of commit 707cba9 (run 51), whose flow inputs the later commits do
not change up to that round. The second round (run 52) then ran from the scripts of commit
bd94497, and the clock ECO and the third round on a copy of run 52's database from those of
commit d707301. flow/eco.tcl of bd94497 was checked to repeat round 2's decisions on round
1's layout. The figures below come from run 54. The layout is not yet the
result of one clean-checkout `make signoff`.

Setup and hold are met in both modes at every corner (setup +0.009 ns at ss_100C_1v60, in
the loop model's recursion; hold at ff_n40C_1v95 +0.051 ns in the functional mode and
+0.072 ns in shift mode). No pin is over its slew or capacitance limit, and the clocks
check passes (clock-pin slew 112.5 ps at tt). DRC, LVS, antennas, routing, grid, IR drop,
power, crossings, equivalence, the rtl check, gate-level simulation (24 of 24), coverage,
mutants and the bench pass. Of the project checks, the floorplan check, idle power
(10.90%), the four-state reset simulation, the scan shift of all eight chains, utilization
and the feed points pass. The hand-off views of run 54 were written and pass the hand-off
check at every corner (150 output slacks a corner, largest difference 0.015 ns).

| target | limit | release 1.0 (run 16) | release 1.1 (run 48) | run 54 | source |
|---|---|---|---|---|---|
| throughput, mod_clk cycles per word at D = 4 | 4.0 | 4.0 | 4.0 | 4.0 | sign-off bench |
| stop and restart, 200 events per domain, bit-exact | pass | pass | pass | pass | bench stop_mod, stop_bb |
| setup, func, ss_100C_1v60 | 0 | -0.438 ns | met (+0.019 ns) | met (+0.009 ns) | sign-off slack |
| hold, func and shift, every corner | 0 | -0.040 ns (ff), 4 endpoints | -0.057 ns (shift, ff), 21 endpoints and 3 outputs | met (+0.051 ns, func, ff; shift +0.072 ns) | sign-off slack |
| removal, shift | 0 | no check | no check | no check | sign-off slack |
| port-register skew | 0.5 ns | met | met | met | sign-off clocks |
| clock-pin slew at tt | 150 ps | 7 pins, 185 ps | met (121.3 ps) | met (112.5 ps) | sign-off clocks |
| mod_clk insertion delay, ss with derates | 3.5 ns | 5.218 ns | 4.144 ns | 3.636 ns (SRAM clock pins, fall edge; registers 3.586 ns) | scripts/clock_tree.tcl |
| clock skew at the registers: mod_clk / hclk / bb_clk / scan_clk (shift mode) | 0.6 ns | 0.797 / 0.774 / 0.021 ns / not measured | 0.928 / 0.267 / 0.029 ns / not measured | 0.532 / 0.595 / 0.066 / 0.746 ns | scripts/clock_tree.tcl |
| mod_clk tree nets over 0.5 ns of slew at ss | 0 |  | 10 | 2 (worst 0.540 ns) | scripts/clock_tree.tcl |
| slew / capacitance at ss_100C_1v60 | 0.75 ns | 893 / 10 pins over | 52 / 1 pins over | 0 / 0 pins over | sign-off electrical |
| idle power over full-load standard-cell power, typical corner | 15% | 9.92% (9.78 / 98.64 mW) | not measured: the check annotates 16 of 76 clock gates, since the 60 gate copies have no activity of their own | 10.90% (10.16 / 93.20 mW) | scripts/idle_power.sh |
| power on the workload, SRAMs at their Liberty (estimate) |  | 77.5 mW, 43.8 mW of it SRAM | 75.5 mW, 43.8 mW of it SRAM | 75.1 mW | sign-off power |
| static IR drop per rail | 3% | 0.50% (8.91 mV, VGND) | 0.49% (8.81 mV) | 0.50% (8.98 mV, VGND; VPWR 6.98 mV) | sign-off ir |
| DRC / LVS / antennas / router | 0 | 0 / pass / 0 / 0 | 0 / pass / 0 / 0 | 0 / pass / 0 / 0 | sign-off |
| rtl check | pass | pass | pass | pass | sign-off rtl |
| scan chains shifted on the final netlist | 8 of 8 | 8 of 8 | 8 of 8 | 8 of 8 | scripts/scan_flush.sh |
| utilization at the floorplan | 46% | 45.94% | 45.94% | 45.95% | scripts/utilization.py |
| die area | at most 4,751,700 um2 | 4,751,695 um2 | 4,751,695 um2 | 4,751,695 um2 | sign-off goals |
| synthesized cells (size check bar) | 114,000 | 87,009 | 87,009 | 87,013 | sign-off size |
| planned cells | about 38,000 | 40,778 (generic mapping, MACS_PER_RAIL = 3, run 01) |  |  |  |
| coverage, lines / branches | 90% | 98.4% / 97.9% | 98.4% / 97.9% | 98.4% / 97.8% | sign-off coverage |
| mutants caught, all / control | 85% / 70% | 93% / 85% | 97% / 95% | 97% / 95% | sign-off mutants |

Open in run 54, under the clock_tree row in signoff/pending:

- mod_clk insertion 3.636 ns against 3.5 ns. The latest sink is an SRAM clock pin's falling
  edge below mod_clk_gate_fir_30, whose branch has no balance cell to trim, and the latest
  register branch is the loop model's (3.586 ns), which the clock ECO cannot move earlier
  without failing setup on the paths from the pole registers into the state registers;
- two mod_clk tree nets over 0.5 ns of slew (mod_clk_region_11_clk 0.540 ns, a region
  driver's net, and the loop model's local root mod_clk_local_root_450_clk 0.512 ns);
- scan_clk skew 0.746 ns in shift mode against 0.6 ns. The clock ECO set the three
  domains' windows to 0.604 ns on sign-off's extraction, which the project check, on the
  flow's extraction, reads 0.142 ns wider.

The RTL was frozen at commit 8c6c867 and has changed since in three repairs, each with a
test of the bench (tb/README.rst): the I rail ties x_i's four constant low bits at its input
register (310747f); only a calibrating slot's own samples step the loop model, and a slot
keeps the CAL_CFG of its start (63ff174, test `races`); the command channel's payload and
result are not reset, an apply sends a copy of the configuration taken at its start, and an
access accepted before a mod stop request is registered completes (110b054, test `races`).
At the floorplan the standard cells and taps take 45.95% of the core with the eight SRAMs;
the outline stays 2665 x 1783 um (1.495:1), the locked die area.

Global placement runs without routability mode (flow/config.mk). In run 50, on the same
netlist, routability mode's inflation spread the loop model over the estimate SRAMs' row,
and the recursion's wires ran round the macros (setup -1.917 ns at global routing, against
-0.322 ns in run 51).

dfe is one flat level, so the sign-off command's own timing, on the flat routed layout with
freshly extracted parasitics, is the block's flat timing. No other timing view is made.

The post-route ECO (flow/eco.tcl, `make eco`) runs two rounds, each on sign-off's
parasitics of the layout that the round before left. A round sizes drivers for slew,
capacitance and clock-pin slew, buffers SRAM outputs that are over or above 95% of their
capacitance limit, splits slow hclk and bb_clk tree nets (a lone far register joins a nearer
leaf of its clock gate; otherwise a clkbuf_16 repeater for up to three far loads, else a copy
of the driver), gives each new net a wire estimate from its pins' places, repairs setup by
sizing alone, moves register clock pins between leaves of the same clock gate where that
raises the worst setup slack (flow/eco_skew.tcl), repairs hold in the functional mode, and
reroutes the touched nets. It swaps no pins, because a swapped pin falls outside its net's
extracted network and reads no wire delay. `DFE_ECO_MOD_CLK_COPIES=1` also copies slow
mod_clk tree drivers, and `DFE_ECO_BALANCE=1` balances the mod_clk branches again
(flow/eco_balance.tcl). After the two rounds, the clock ECO (flow/eco_clock.tcl, `make
eco-clock`) works on sign-off's parasitics in both modes: a clkbuf_16 root under each gate
copy that drives a macro pair's leaf buffers, the mod_clk branches' balance cells swapped for
faster ones where a branch's latest sink is over 3.40 ns and setup allows, the bb_clk and
hclk scan_clk delay chains set by whole stages to the narrowest shift-mode window, and hold
repaired in both modes. One more round then sizes for the slew and setup that its reroute
moved. `make eco-hold VARIANT=NAME` (flow/eco_hold.tcl) repairs hold with a scene for each
mode at every corner on sign-off's parasitics. It is not part of `make eco`, and no
signed-off layout has been through it.

The hand-off views have a max and a min timing model for each corner (doc/integration.rst).
write_timing_model writes one arc per output from the longest path, so the min view holds
the earliest arrival at each port. `make handoff-check` compares each corner's models with
sign-off's port slacks at that corner, with the port delays counted from sign-off's
reference register at its derated arrival, and holds each output within 50 ps.

OpenSTA does not accept set_max_transition on pins (STA-0100), so the SDC cannot state the
plan's 0.12 ns limit on the SRAM address and mask pins. The flow applies it through a
run-time copy of the SRAM Liberty, and sign-off holds those pins, listed under
timing.macro_pin, to the SDC's design limit of 0.75 ns.

## Release 1.1

Release 1.1 is commit e35c0f1. It is not signed off: run 48 gave SIGNOFF OPEN, with the
open items listed in its run record (runs/r48_release_1_1.rst). Its RTL lacks the
calibration and control repairs above. It differs from release 1.0 in the
mod_clk tree (revision 2), the ECO (two rounds, SRAM outputs near their capacitance limit
buffered), the bench's checks of all four mod_clk gates and the project's clock tree and
floorplan checks. To rebuild it:

    git checkout e35c0f1
    make signoff

gives run 48's layout. The commit that records run 48 (`git log --grep "Release 1.1 (run
48)"`) changes no flow file, and renews signoff/pending and runs/signoff.csv from that run,
so a sign-off of the rebuilt layout compares its figures with run 48's only with those two
files from that commit.

## Release 1.0

Release 1.0 is commit 06bc78c. It is not signed off: its one clean-checkout
`make signoff` (run 16) gave SIGNOFF FAIL, with the open items listed in its run record
(runs/r16_release_build.rst).

It contains the RTL (rtl/), the reference model and its cases (model/, tests/cases/), the
testbenches (tb/, tests/), the constraints of both modes (constraints/), the flow
(flow/, Makefile), the project's checks (scripts/), the sign-off configuration (signoff/),
the specification and integration notes (doc/), and the run records (runs/). No layout,
netlist or parasitics file is committed. To rebuild it:

    git checkout 06bc78c
    make signoff

which writes the GDS, netlists, SPEF, timing models and mode SDCs under build/handoff/base
(doc/integration.rst lists them) and the sign-off report under build/signoff/dfe. Its
hand-off check fails on three output hold slacks of the ss_100C_1v60 model. The model's SDC
kept the derates then (changed after the release), and the model carries only the longest
clock-to-output path of each output, which stays a cause after that change (run 20). Builds
after the release add a min view of each model for hold (run 22).

## Using the repository

The project needs the machine's tools on PATH: Yosys (with read_slang), OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), Verilator, Icarus Verilog, KLayout, Magic and
Netgen, the sky130A PDK in `$PDK_ROOT`, Python 3 with NumPy and pytest, and `signoff`,
the sign-off command that judges every result. Only a `signoff` verdict of SIGNOFF PASS
is signed off.

The test command, run by CI, is

    make ci

It runs `signoff run signoff/dfe.toml --only lock,design,bench,coverage,mutants`, the
testbench's own build (`tb/run.sh`, whose clock gate model checks the gated edges of all four
mod_clk gates), the flow through global placement, `signoff run --early` on the placed database, and the floorplan
and scan check `scripts/check_floorplan.py`. It takes about 20 minutes with 8 threads.

`make signoff` rebuilds every result from a clean checkout: synthesis, floorplan,
placement, clock tree, routing, GDS and the post-route ECO (two rounds, the clock ECO and a
third round, `make flow`), then the whole `signoff run signoff/dfe.toml`, the project's own
checks, and the hand-off views with their check. In runs 51 to 53, with 10 threads,
synthesis to the end of routing took 1 h 57 min, an ECO round with its finish 15 to 60 min
(60 min where the router's DRT-1231 retry reroutes nearly every net), and the clock ECO 20
min; a whole sign-off takes about 30 minutes with 12 threads. After a change that moves the sign-off figures,
`signoff run signoff/dfe.toml --record` (or `--only CHECKS --record`) renews
runs/signoff.csv, which the record check compares against. The project checks measure
what the sign-off command does not: the four-state reset simulation (tests/xcheck), the
scan shift of every chain on the final netlist (scripts/scan_flush.sh, tests/scan),
mod_clk insertion delay and the skew of every clock, scan_clk in shift mode included
(scripts/clock_tree.tcl), idle against
full-load power (scripts/idle_power.sh, tests/power), utilization as the plan defines it
(scripts/utilization.py), the IR feed points at the met5 straps' ends
(scripts/feed_points.py, tests/physcheck), and the floorplan check on the placed and final
databases (scripts/check_floorplan.py: no dont-use cell, the cancel synchronizers beside
the reset synchronizers, and on the final database each mod_clk gate's sink span). Each fails when it cannot run, and each was seen to fail once on
a bad input.

| command | what it does |
|---|---|
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make finish`, `make eco` | flow stages under build/flow; from placement on, each starts from the saved database of the one before |
| `make signoff` | the whole flow, the sign-off run, the project checks and the hand-off views |
| `make eco-clock VARIANT=NAME` | the clock ECO alone on a routed variant (flow/eco_clock.tcl), part of `make eco` |
| `make eco-hold VARIANT=NAME` | hold repair with both modes at every corner on a routed variant (flow/eco_hold.tcl), not part of `make eco` |
| `make cts VARIANT=NAME DFE_CLOCK_TREE=gates_at_root` | the clock tree stage with release 1.0's revision-1 tree, from NAME's 3_place.odb (the default builds the revision-2 tree, flow/mod_clk_tree.tcl) |
| `make handoff VARIANT=NAME HANDOFF_RUN="run NN"`, `make handoff-check` | the views for chip integration from a routed and signed-off variant, into build/handoff/NAME (doc/integration.rst) |
| `tests/netlist/stop_restart.sh NETLIST SEEDS` | the stop and restart runs on a routed netlist |
| `python3 model/gen_cases.py` | regenerates the test cases in tests/cases from the reference model |
| `python3 -m pytest model/tests` | model tests |
| `tb/run.sh [test]` | builds the top-level testbench with Verilator and runs it |
| `tests/unit/*/run.sh` | unit testbenches |

build/ is a link to a folder outside the checkout, so a clean checkout starts empty.

## Documents

- doc/specification.rst: the design, its arithmetic, memories, clocks, reset and floorplan,
  with the units' sections in doc/units/
- doc/interface.rst: ports and registers
- doc/integration.rst: notes for chip integration, with the hand-off views
- doc/design_review.rst: review findings and the tests that cover them
- runs/: the run table and a record of each run that decided something

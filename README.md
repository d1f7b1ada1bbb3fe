# Domazlice-DFE

Domazlice-DFE is the digital back end of one receive channel of a continuous-time
quadrature sigma-delta ADC, in sky130hd at 82.5 MHz. It decimates the modulator's four
4-bit samples per rail and cycle through a CIC filter, an image-rejection stage and a
polyphase FIR filter (decimation D = 4 to 64), sends one complex 16-bit word every D
cycles through an asynchronous FIFO to the baseband, and calibrates the modulator loop
between chirps with a PRBS and an LMS loop model. It has eight 256x32 SRAMs, four clocks
(mod_clk, bb_clk, hclk, scan_clk), per-domain reset and clock stop, and is hardened as
one flat level, `dfe`.

![Cells of the routed database of run 48 (release 1.1): macros grey, channel blockages pale, calibration red, estimate store orange, FIR blue, IRC green, CIC purple, FIFO pink, AHB and registers cyan](runs/routed_r48.png)

## Status

The block is not signed off. Release 1.1 is commit e35c0f1, and its figures come from run 48
(runs/r48_release_1_1.rst): `make signoff NUM_CORES=8` from a clean clone, moved from commit
f8daf4b to 64e9112 before the clock tree stage and to e35c0f1 before the ECO, with no change
to the inputs of synthesis, floorplan or placement between them. Sign-off gave
SIGNOFF OPEN: 27 checks passed, slack and electrical stayed open under their rows in
signoff/pending, and the record check renewed runs/signoff.csv from this run
(`--record`). Setup is met in both modes (+0.019 ns at ss_100C_1v60), the loop model's
recursion included, and the clocks check passes (clock-pin slew 121.3 ps at tt); DRC, LVS,
antennas, routing, grid, IR drop, equivalence, the rtl check and gate-level simulation pass.
Of the project checks, the four-state reset simulation, the scan shift of all eight chains,
utilization and the feed points pass; clock_tree, floorplan and idle power fail, each under
its row in signoff/pending. The hand-off views were written and their check passes.

What changed since run 26 (release 1.0's flow with its ECO):

- The flow builds the revision-2 mod_clk tree (doc/specification.rst, Clock tree;
  flow/mod_clk_tree.tcl): gate copies by sink group at their groups' centres, an inverter
  spine with region drivers, script-built local roots and leaves, and branch balance. At
  the clock tree stage on run 26's placement it gives mod_clk insertion 3.581 ns and skew
  0.374 ns against run 26's 4.936 and 0.550 ns there (run 35), above the specification's
  3.3 ns gate for routing, which no structure of runs 28 to 44 met. It was routed anyway,
  because run 41 showed the gain for the logic at global routing. `DFE_CLOCK_TREE=gates_at_root`
  still builds release 1.0's tree.
- Run 45 routed it from run 26's placement (runs/r45_revision2_routed.rst): no slew pin on a
  clock net, 83 on two long signal nets full of antenna diodes, setup -0.054 ns, but 202 clock
  pins over 150 ps at tt on seven leaf nets of 31 sinks. A second ECO round on that layout
  (run 46) met setup (+0.033 ns) and cleared every slew pin, leaving one SRAM output over its
  capacitance limit and the leaves' clock-pin slew. The leaves now take at most 20 sinks
  within 100 um, the ECO runs two rounds, and it buffers every SRAM output above 95% of its
  capacitance limit.
- The routed tree loses part of its balance: the branches' latest sinks spread from 2.98 to
  3.66 ns on run 45's layout, against 0.37 ns of skew at the clock tree stage. A branch
  balance on sign-off's parasitics in the ECO (`DFE_ECO_BALANCE=1`, run 47) narrowed the
  spread to 3.08 to 3.54 ns but left more slew pins, and is not the default.
- Run 27 (runs/r27_script_nets.rst) found why run 14's script-built clock nets extracted
  partly: a net named like an instance loses its resistors when the timer reads the SPEF.
  New nets now never take an instance's name.
- scripts/clock_tree.tcl reports every mod_clk and hclk branch and the latency by stage of
  each branch's earliest and latest sink, and fails on a mod_clk tree net over 0.5 ns of
  slew. scripts/check_floorplan.py fails on a mod_clk gate whose sinks span more than
  700 um.
- The bench checks all four mod_clk gates edge by edge: the FIR and calibration gates on the
  SRAM clock pins, and the front-end and command gates through the clock gate model that
  tb/run.sh writes, which `make ci` now runs. `signoff run signoff/dfe.toml --only
  bench,mutants` catches 29 of 30 drawn mutants and 19 of 20 in control logic; its own build
  uses Liberty cell models, so the front-end and command gate checks do not run there. The
  cmd_count reset mutant of dfe_gate_ctl survives, argued undetectable in tb/README.rst.

Open in run 48, each with its row in signoff/pending:

- hold in shift mode at ff_n40C_1v95: 21 endpoints from the AHB inputs miss by up to
  0.025 ns, and output hold at bb_data[20] by 0.057 ns (0.030 ns at tt); runs 45 and 46 met
  shift hold (+0.012 ns), and the cause in run 48 is not yet traced. Setup is met in both
  modes, the loop model's recursion included;
- slew and capacitance: 52 pins over 0.75 ns at ss_100C_1v60 and 3 at tt, 20 of them on the
  mod_clk tree (leaf inputs below local roots that drive more, smaller leaves, and one region
  net at 1.084 ns), and u_hist_i0/u_macro/dout1[20] at 27.84 fF against 27.56;
- the clock trees (scripts/clock_tree.tcl): mod_clk insertion 4.144 ns against 3.5 ns and
  skew 0.928 ns against 0.6 ns, because the branch balance made on placement parasitics
  spreads once routed and one region net took 0.555 ns of wire; hclk skew 0.267 ns and
  bb_clk 0.029 ns are met;
- the floorplan check's gate-copy span: the loop model's copy spans 776 x 615 um against
  700 um.
- idle power (scripts/idle_power.sh) fails to run on run 48's layout: it annotates gate
  activity from the RTL simulation by gate instance and finds 16 of 76 clock gates, because
  the flow's 60 gate copies have no instance in the RTL. Each copy must take the activity of
  the gate that it copies.

Run 46, a second ECO round on run 45's layout with leaves of up to 32 sinks, met setup and
hold and left one SRAM output over its capacitance limit, but failed the clock-pin slew at
tt on seven leaves; no run has yet met all of these at once.

Release 1.0 (commit 06bc78c, run 16) is unchanged; its figures stand in the table below, and
doc/integration.rst gives its port and model figures beside run 48's sign-off figures.

dfe is one flat level, so the sign-off command's own timing, on the flat routed layout with
freshly extracted parasitics, is the block's flat timing. No other timing view is made.

RTL: the RTL was frozen at commit 8c6c867. One change followed, with the sign-off rtl
check's report as its reason (commit 310747f): x_i's four low bits are always zero, and the
I rail now ties them at its own input register, so that no register carries a constant bit
that the check's flat reading of the RTL folds away. At the floorplan the standard cells and
taps take 612,419 um2 and the eight SRAMs 1,525,700 um2, 45.94% of the core; the outline
stays 2665 x 1783 um (1.495:1), the locked die area.

The post-route ECO (flow/eco.tcl, `make eco`) runs two rounds, each on sign-off's
parasitics of the layout that the round before left. A round sizes drivers for slew,
capacitance and clock-pin slew, buffers SRAM outputs that are over or above 95% of their
capacitance limit, splits slow hclk and bb_clk tree nets (a lone far register joins a nearer
leaf of its clock gate; otherwise a clkbuf_16 repeater for up to three far loads, else a copy
of the driver), gives each new net a wire estimate from its pins' places, repairs setup by
sizing alone, moves register clock pins between leaves of the same clock gate where that
raises the worst setup slack (flow/eco_skew.tcl), repairs hold, and reroutes the touched
nets. It swaps no pins: a swapped pin falls outside its net's extracted network and reads no
wire delay, which made the ECO's view about 0.25 ns better than the extracted result in runs
18 and 21. With the revision-1 tree a second round left more slew pins than it cleared (run
21), and with the revision-2 tree it cleared them (run 46). Of the ECO's clock edits, the
revision-2 tree still needs the copy of the hclk root buffer (in the first round of runs 45
and 48); no mod_clk net is split unless `DFE_ECO_MOD_CLK_COPIES=1`, and no register moved to
another leaf in those runs.

The hand-off timing models now have a min view for each corner (doc/integration.rst).
write_timing_model writes one arc per output from the longest path, which made output hold
through the model up to 0.39 ns optimistic in runs 16 to 20. The min view holds the
earliest arrival at each port.

OpenSTA does not accept set_max_transition on pins (STA-0100), so the SDC cannot state the
plan's 0.12 ns limit on the SRAM address and mask pins. The flow applies it through a
run-time copy of the SRAM Liberty, and sign-off holds those pins, listed under
timing.macro_pin, to the SDC's design limit of 0.75 ns.

| target | limit | run 16 (release 1.0) | run 26 (5f04fc9) | run 48 (release 1.1, e35c0f1) | source |
|---|---|---|---|---|---|
| throughput, mod_clk cycles per word at D = 4 | 4.0 | 4.0 | 4.0 | 4.0 | sign-off bench |
| stop and restart, 200 events per domain, bit-exact | pass | pass | pass | pass | bench stop_mod, stop_bb |
| setup, func, ss_100C_1v60 | 0 | -0.438 ns | -0.050 ns | met (+0.019 ns) | sign-off slack |
| hold, func and shift, every corner | 0 | -0.040 ns (ff), 4 endpoints | met (+0.047 ns) | -0.057 ns (shift, ff), 21 endpoints and 3 outputs | sign-off slack |
| removal, shift | 0 | no check | no check | no check | sign-off slack |
| port-register skew | 0.5 ns | met | met | met | sign-off clocks |
| clock-pin slew at tt | 150 ps | 7 pins, 185 ps | met (144.7 ps) | met (121.3 ps) | sign-off clocks |
| mod_clk insertion delay, ss with derates | 3.5 ns | 5.218 ns | 5.228 ns | 4.144 ns | scripts/clock_tree.tcl |
| clock skew at the registers: mod_clk / hclk / bb_clk | 0.6 ns | 0.797 / 0.774 / 0.021 ns | 0.796 / 0.677 / 0.021 ns | 0.928 / 0.267 / 0.029 ns | scripts/clock_tree.tcl |
| slew / capacitance at ss_100C_1v60 | 0.75 ns | 893 / 10 pins over | 107 / 1 pins over | 52 / 1 pins over | sign-off electrical |
| idle power over full-load standard-cell power, typical corner | 15% | 9.92% (9.78 / 98.64 mW) | 9.95% (9.82 / 98.68 mW) | not measured: the check annotates 16 of 76 clock gates, since the 60 gate copies have no activity of their own | scripts/idle_power.sh |
| power on the workload, SRAMs at their Liberty (estimate) |  | 77.5 mW, 43.8 mW of it SRAM | 77.4 mW, 43.8 mW of it SRAM | 75.5 mW, 43.8 mW of it SRAM | sign-off power |
| static IR drop per rail | 3% | 0.50% (8.91 mV, VGND) | 0.50% (8.91 mV, VGND) | 0.49% (8.81 mV) | sign-off ir |
| DRC / LVS / antennas / router | 0 | 0 / pass / 0 / 0 | 0 / pass / 0 / 0 | 0 / pass / 0 / 0 | sign-off |
| rtl check | pass | pass | pass | pass | sign-off rtl |
| scan chains shifted on the final netlist | 8 of 8 | 8 of 8 | 8 of 8 | 8 of 8 | scripts/scan_flush.sh |
| utilization at the floorplan | 46% | 45.94% | 45.94% | 45.94% | scripts/utilization.py |
| die area | at most 4,751,700 um2 | 4,751,695 um2 | 4,751,695 um2 | 4,751,695 um2 | sign-off goals |
| synthesized cells (size check bar) | 114,000 | 87,009 | 87,009 | 87,009 | sign-off size |
| planned cells | about 38,000 | 40,778 (generic mapping, MACS_PER_RAIL = 3, run 01) | |  | |
| coverage, lines / branches | 90% | 98.4% / 97.9% | 98.4% / 97.9% | 98.4% / 97.9% | sign-off coverage |
| mutants caught, all / control | 85% / 70% | 93% / 85% | 93% / 85% | 97% / 95% | sign-off mutants |

## Release 1.1

Release 1.1 is commit e35c0f1. It is not signed off: run 48 gave SIGNOFF OPEN, with the
open items listed under Status and in signoff/pending. It differs from release 1.0 in the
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
`make signoff` (run 16) gave SIGNOFF FAIL, with the open items listed under Status and in
signoff/pending.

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
placement, clock tree, routing, GDS and the post-route ECO in one round (`make flow`), then
the whole `signoff run signoff/dfe.toml`, the project's own checks, and the hand-off views
with their check. It took 2 h 21 min with 8 threads in run 22, with other runs sharing the
machine for its first hour and a half. After a change that moves the sign-off figures,
`signoff run signoff/dfe.toml --record` (or `--only CHECKS --record`) renews
runs/signoff.csv, which the record check compares against. The project checks measure
what the sign-off command does not: the four-state reset simulation (tests/xcheck), the
scan shift of every chain on the final netlist (scripts/scan_flush.sh, tests/scan),
mod_clk insertion delay and the skew of every clock (scripts/clock_tree.tcl), idle against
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

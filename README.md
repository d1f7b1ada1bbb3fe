# Domazlice-DFE

Domazlice-DFE is the digital back end of one receive channel of a continuous-time
quadrature sigma-delta ADC, in sky130hd at 82.5 MHz. It decimates the modulator's four
4-bit samples per rail and cycle through a CIC filter, an image-rejection stage and a
polyphase FIR filter (decimation D = 4 to 64), sends one complex 16-bit word every D
cycles through an asynchronous FIFO to the baseband, and calibrates the modulator loop
between chirps with a PRBS and an LMS loop model. It has eight 256x32 SRAMs, four clocks
(mod_clk, bb_clk, hclk, scan_clk), per-domain reset and clock stop, and is hardened as
one flat level, `dfe`.

![Cells of the routed database of run 26: macros grey, channel blockages pale, calibration red, estimate store orange, FIR blue, IRC green, CIC purple, FIFO pink, AHB and registers cyan](runs/routed_r26.png)

## Status

The block is not signed off. The current status is run 26 (runs/r26_clean_build.rst):
`make signoff NUM_CORES=8` from a clean clone of commit 5f04fc9 with an empty build folder
and an empty HOME, in 9,204 s without a stop. Its flow, ECO, constraints and checks are
those of commit 5f0d576. Sign-off gave SIGNOFF OPEN: 28 checks passed, and slack and
electrical stayed open under their rows in signoff/pending. Every figure equals run 24's,
whose run was stopped during routing and resumed at another commit
(runs/r24_r25_clean_builds.rst); run 25 left no figures.

The flow now builds the revision-2 mod_clk tree by default. Run 45 routed it from run 26's
placement, and release 1.1 is the clean-checkout `make signoff` with it. Until that run's
figures are entered here, the figures above are run 26's, with the revision-1 tree, which
`DFE_CLOCK_TREE=gates_at_root` still builds (its clock tree stage gives run 26's database
again, 4_1_cts.odb sha1 ebd29aabfdd3, checked at commit 86cd3c4). What changed since run 26:

- The revision-2 mod_clk tree (doc/specification.rst, Clock tree) is built by
  flow/mod_clk_tree.tcl when `DFE_CLOCK_TREE=branches` is given to make. On run 26's
  placement at the clock tree stage, with placement parasitics, it gives mod_clk insertion
  3.581 ns, mod_clk skew 0.374 ns, hclk skew 0.097 ns and 9 tree nets over 0.5 ns, against
  4.936, 0.550 and 0.367 ns and 18 nets for run 26's tree there (run 35,
  runs/r28_branch_trees_at_cts.rst). The insertion is above the 3.3 ns that the
  specification asks at that stage before routing. Through global routing and its repair (run 41)
  the worst setup slack is -0.199 ns against run 26's -0.579 ns there, with hold met and no
  overflow. Sign-off's equiv and rtl checks pass on its clock tree database, with 76 gate
  cells where the RTL has four.
- Run 27 (runs/r27_script_nets.rst) found why run 14's script-built clock nets extracted
  partly: a net named like an instance loses its resistors when the timer reads the SPEF.
  New nets now never take an instance's name.
- scripts/clock_tree.tcl reports every mod_clk and hclk branch and the latency by stage of
  each branch's earliest and latest sink, and fails on a mod_clk tree net over 0.5 ns of
  slew. scripts/check_floorplan.py fails on a mod_clk gate whose sinks span more than
  700 um, so the project's floorplan check now fails on the default flow's final database
  (its four gates at the root), as signoff/pending says.
- The bench checks the FIR and calibration gates edge by edge on the SRAM clock pins. With
  it, `signoff run signoff/dfe.toml --only bench,mutants` catches 29 of 30 drawn mutants and
  19 of 20 in control logic (run 26's bench: 28 and 17); the cmd_count reset mutant of
  dfe_gate_ctl still survives, and the front-end and command gates are not checked, since
  their clocks reach no SRAM and no port.

Release 1.0 (commit 06bc78c, run 16) is unchanged; its figures stand in the table below and
in doc/integration.rst.

dfe is one flat level, so the sign-off command's own timing, on the flat routed layout with
freshly extracted parasitics, is the block's flat timing. No other timing view is made.

RTL: the RTL was frozen at commit 8c6c867. One change followed, with the sign-off rtl
check's report as its reason (commit 310747f): x_i's four low bits are always zero, and the
I rail now ties them at its own input register, so that no register carries a constant bit
that the check's flat reading of the RTL folds away. At the floorplan the standard cells and
taps take 612,419 um2 and the eight SRAMs 1,525,700 um2, 45.94% of the core; the outline
stays 2665 x 1783 um (1.495:1), the locked die area.

Closed in run 26: hold in both modes at every corner (+0.047 ns), clock-pin slew at
tt_025C_1v80 (144.7 ps), setup in shift mode, DRC (0), LVS, grid and IR drop, antennas,
routing (0 violations), the rtl and equivalence checks, gate-level simulation, crossings,
port-register skew, power, placement and the record check. Of the project checks, the
floorplan check, the four-state reset simulation, the scan shift of all eight chains on the
final netlist, idle power (9.95%), utilization and the feed points pass, and the hand-off
check passes with the min timing views. Open, each with its row in signoff/pending and its
attempts:

- setup: -0.050 ns at ss_100C_1v60 on 10 endpoints, all in the loop model's one-cycle
  recursion, which is short by up to 0.06 ns on many paths at once; the ECO's sizing stops
  at -0.039 ns in its own view, and useful skew by leaf moves after it gains 0.018 ns at
  sign-off (runs 23 and 24);
- slew and capacitance: 107 pins over 0.75 ns and 1 over capacitance at ss_100C_1v60, 1 slew
  pin at tt_025C_1v80; the worst is the read clock of u_est1 (1.425 ns), then 68 leaf buffer
  inputs in the mod_clk trees, whose drivers are at their largest size. Copies of those
  drivers beside them left 25 slew and 2 capacitance pins with hold met in run 23 (variant
  f5), at 0.008 ns more setup. On run 26's layout the same copies with the ECO's hold repair
  aimed at +0.08 ns (variant f6: `DFE_ECO_MOD_CLK_COPIES=1` and `HOLD_SLACK_MARGIN=0.08` on
  `make eco-round`) left 35 slew pins and 2 capacitance pins at ss and 1 capacitance pin at
  tt, with setup -0.050 ns and hold +0.027 ns; it came after run 26 and is not yet the
  flow's default;
- the clock trees: mod_clk insertion 5.228 ns against 3.5 ns, mod_clk skew 0.796 ns and hclk
  skew 0.677 ns against 0.6 ns (scripts/clock_tree.tcl); hclk skew fell from 1.000 ns in run
  22 since the ECO now moves u_regs/fir_cfg[0] onto a nearer leaf of its clock gate.

The post-route ECO (flow/eco.tcl, `make eco`) runs one round on sign-off's parasitics of
the routed layout. It sizes drivers for slew, capacitance and clock-pin slew, buffers SRAM
outputs, splits slow hclk and bb_clk tree nets (a lone far register joins a nearer leaf of
its clock gate; otherwise a clkbuf_16 repeater for up to three far loads, else a copy of the
driver), gives each new net a wire estimate from its pins' places, repairs setup by sizing
alone, moves register clock pins between leaves of the same clock gate where that raises
the worst setup slack (flow/eco_skew.tcl), repairs hold, and reroutes the touched nets. It
swaps no pins: a swapped pin falls outside its net's extracted network and reads no wire
delay, which made the ECO's view about 0.25 ns better than the extracted result in runs 18
and 21. For the same reason a moved clock pin reads no wire from its new leaf buffer until
the sign-off extraction, and moves stay within 50 um. A second round gave -0.048 ns of setup
on run 21's layout, but 135 slew and 3 capacitance pins, because its routing stopped on a
pin without an access point and routed most nets again (run 21, variant e3), so it stays
off.

The hand-off timing models now have a min view for each corner (doc/integration.rst).
write_timing_model writes one arc per output from the longest path, which made output hold
through the model up to 0.39 ns optimistic in runs 16 to 20. The min view holds the
earliest arrival at each port.

OpenSTA does not accept set_max_transition on pins (STA-0100), so the SDC cannot state the
plan's 0.12 ns limit on the SRAM address and mask pins. The flow applies it through a
run-time copy of the SRAM Liberty, and sign-off holds those pins, listed under
timing.macro_pin, to the SDC's design limit of 0.75 ns.

| target | limit | run 16 (release 1.0) | run 26 (5f04fc9) | source |
|---|---|---|---|---|
| throughput, mod_clk cycles per word at D = 4 | 4.0 | 4.0 | 4.0 | sign-off bench |
| stop and restart, 200 events per domain, bit-exact | pass | pass | pass | bench stop_mod, stop_bb |
| setup, func, ss_100C_1v60 | 0 | -0.438 ns | -0.050 ns | sign-off slack |
| hold, func and shift, every corner | 0 | -0.040 ns (ff), 4 endpoints | met (+0.047 ns) | sign-off slack |
| removal, shift | 0 | no check | no check | sign-off slack |
| port-register skew | 0.5 ns | met | met | sign-off clocks |
| clock-pin slew at tt | 150 ps | 7 pins, 185 ps | met (144.7 ps) | sign-off clocks |
| mod_clk insertion delay, ss with derates | 3.5 ns | 5.218 ns | 5.228 ns | scripts/clock_tree.tcl |
| clock skew at the registers: mod_clk / hclk / bb_clk | 0.6 ns | 0.797 / 0.774 / 0.021 ns | 0.796 / 0.677 / 0.021 ns | scripts/clock_tree.tcl |
| slew / capacitance at ss_100C_1v60 | 0.75 ns | 893 / 10 pins over | 107 / 1 pins over | sign-off electrical |
| idle power over full-load standard-cell power, typical corner | 15% | 9.92% (9.78 / 98.64 mW) | 9.95% (9.82 / 98.68 mW) | scripts/idle_power.sh |
| power on the workload, SRAMs at their Liberty (estimate) |  | 77.5 mW, 43.8 mW of it SRAM | 77.4 mW, 43.8 mW of it SRAM | sign-off power |
| static IR drop per rail | 3% | 0.50% (8.91 mV, VGND) | 0.50% (8.91 mV, VGND) | sign-off ir |
| DRC / LVS / antennas / router | 0 | 0 / pass / 0 / 0 | 0 / pass / 0 / 0 | sign-off |
| rtl check | pass | pass | pass | sign-off rtl |
| scan chains shifted on the final netlist | 8 of 8 | 8 of 8 | 8 of 8 | scripts/scan_flush.sh |
| utilization at the floorplan | 46% | 45.94% | 45.94% | scripts/utilization.py |
| die area | at most 4,751,700 um2 | 4,751,695 um2 | 4,751,695 um2 | sign-off goals |
| synthesized cells (size check bar) | 114,000 | 87,009 | 87,009 | sign-off size |
| planned cells | about 38,000 | 40,778 (generic mapping, MACS_PER_RAIL = 3, run 01) | | |
| coverage, lines / branches | 90% | 98.4% / 97.9% | 98.4% / 97.9% | sign-off coverage |
| mutants caught, all / control | 85% / 70% | 93% / 85% | 93% / 85% | sign-off mutants |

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

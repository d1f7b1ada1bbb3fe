# Domazlice-DFE

Domazlice-DFE is the digital back end of one receive channel of a continuous-time
quadrature sigma-delta ADC, in sky130hd at 82.5 MHz. It decimates the modulator's four
4-bit samples per rail and cycle through a CIC filter, an image-rejection stage and a
polyphase FIR filter (decimation D = 4 to 64), sends one complex 16-bit word every D
cycles through an asynchronous FIFO to the baseband, and calibrates the modulator loop
between chirps with a PRBS and an LMS loop model. It has eight 256x32 SRAMs, four clocks
(mod_clk, bb_clk, hclk, scan_clk), per-domain reset and clock stop, and is hardened as
one flat level, `dfe`.

![Cells of the routed database of run 13: macros grey, channel blockages pale, calibration red, estimate store orange, FIR blue, IRC green, CIC purple, FIFO pink, AHB and registers cyan](runs/routed_r13.png)

## Status

The block is not signed off. The whole sign-off of run 13 (variant r5, recorded in
runs/signoff.csv) gives SIGNOFF OPEN: 26 checks pass, and slack, clocks and electrical stay
open under their pending rows. Of the project's checks, all pass but the clock tree's.
Run 13 used the RTL of commit 310747f, the placement flow of commit 30a18de, run 08's clock
tree, the routing of commit a392c75 with the shift hold repair, and the mode constraints of
commit 2525391; the whole sign-off was run again on the same layout with the files of commit
2936f44 and gave the same verdict and figures. The flow at the head of the repository is that flow. Its layout constraints
keep the scan ports' paths through a variable instead of by leaving them uncut, which times
the same paths, so `make signoff` should rebuild run 13; no clean-checkout run of it has been
made yet.

dfe is one flat level, so the sign-off command's own timing, on the flat routed layout with
freshly extracted parasitics, is the block's flat timing. No other timing view is made.

RTL: the RTL was frozen at commit 8c6c867. One change followed, with the sign-off rtl
check's report as its reason (commit 310747f): x_i's four low bits are always zero, and the
I rail now ties them at its own input register, so that no register carries a constant bit
that the check's flat reading of the RTL folds away. The rtl check passes since. At the
floorplan the standard cells and taps take 612,419 um2 and the eight SRAMs 1,525,700 um2,
45.94% of the core; the outline stays 2665 x 1783 um (1.495:1), the locked die area.

Closed in run 13: setup and hold in shift mode at every corner, hold in functional mode, DRC
(0), LVS, grid and IR drop (0.39% on VPWR, 0.50% on VGND), antennas, routing (0 violations),
the rtl and equivalence checks, gate-level simulation, crossings, port-register skew, power,
placement and the floorplan check (no dont-use cell, cancel synchronizers within 20 um of
their reset synchronizers), the scan shift of all eight chains on the final netlist, idle
power and utilization. Open, each with its row in signoff/pending and its attempts:

- setup: -0.498 ns at ss_100C_1v60 on 15 endpoints, all in the loop model's one-cycle
  recursion; the placer spreads its two Booth trees over the west and north strips, and a
  placement region for them is miscounted by the placer (run 09);
- clock-pin slew at tt_025C_1v80: 9 pins over 150 ps, worst 419 ps;
- slew and capacitance at ss_100C_1v60: 881 pins over 0.75 ns and 9 over capacitance, on
  long nets from placement repair and on nets with stacked antenna diodes (run 12);
- the mod_clk tree: insertion 5.054 ns against 3.5 ns and skew 1.053 ns against 0.6 ns
  (scripts/clock_tree.tcl). A tree of taps and trunks along the MAC channel reached 4.15 ns
  and 0.31 ns with placement parasitics (run 11), but routed in run 14 some of its nets had
  no full parasitics, and it was taken out again.

OpenSTA does not accept set_max_transition on pins (STA-0100), so the SDC cannot state the
plan's 0.12 ns limit on the SRAM address and mask pins. The flow applies it through a
run-time copy of the SRAM Liberty, and sign-off holds those pins, listed under
timing.macro_pin, to the SDC's design limit of 0.75 ns.

| target | limit | run 08 | run 13 | source |
|---|---|---|---|---|
| throughput, mod_clk cycles per word at D = 4 | 4.0 | 4.0 | 4.0 | sign-off bench |
| stop and restart, 200 events per domain, bit-exact | pass | pass | pass (also on run 08's netlist, run 10) | bench stop_mod, stop_bb |
| setup, func, ss_100C_1v60 | 0 | -1.634 ns | -0.498 ns | sign-off slack |
| hold, func and shift, every corner | 0 | shift -0.241 ns | met (+0.018 ns) | sign-off slack |
| removal, shift | 0 | -0.821 ns | no check (resets held high in shift) | sign-off slack |
| mod_clk port-register skew | 0.5 ns | 0.694 ns | met | sign-off clocks |
| clock-pin slew at tt | 150 ps | 10 pins, 493 ps | 9 pins, 419 ps | sign-off clocks |
| mod_clk insertion delay, ss with derates | 3.5 ns | 5.018 ns | 5.054 ns | scripts/clock_tree.tcl |
| clock skew at the registers: mod_clk / hclk / bb_clk | 0.6 ns | 1.284 / 0.468 / 0.072 ns | 1.053 / 0.491 / 0.082 ns | scripts/clock_tree.tcl |
| slew / capacitance at ss_100C_1v60 | 0.75 ns | 1,098 / 16 pins over | 881 / 9 pins over | sign-off electrical |
| idle power over full-load standard-cell power, typical corner | 15% | 9.46% | 10.03% (9.87 / 98.42 mW) | scripts/idle_power.sh |
| power on the workload, SRAMs at their Liberty (estimate) | | 77.8 mW | 77.2 mW, 43.8 mW of it SRAM | sign-off power |
| static IR drop per rail | 3% | not computed (grid cut) | 0.50% (8.93 mV, VGND) | sign-off ir |
| DRC / LVS / antennas / router | 0 | 4 / 1 open, 2 shorts / 0 / 0 | 0 / pass / 0 / 0 | sign-off |
| rtl check | pass | 16 differences | pass | sign-off rtl |
| scan chains shifted on the final netlist | 8 of 8 | 8 of 8 | 8 of 8 | scripts/scan_flush.sh |
| utilization at the floorplan | 46% | 45.97% | 45.94% | scripts/utilization.py |
| die area | at most 4,751,700 um2 | 4,751,695 um2 | 4,751,695 um2 | sign-off goals |
| synthesized cells (size check bar) | 114,000 | 87,081 | 87,009 | sign-off size |
| planned cells | about 38,000 | 40,778 (generic mapping, MACS_PER_RAIL = 3, run 01) | | |
| coverage, lines / branches | 90% | 97.6% / 96.6% | 98.4% / 97.9% | sign-off coverage |
| mutants caught, all / control | 85% / 70% | 87% / 80% | 93% / 85% | sign-off mutants |

## Using the repository

The project needs the machine's tools on PATH: Yosys (with read_slang), OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), Verilator, Icarus Verilog, KLayout, Magic and
Netgen, the sky130A PDK in `$PDK_ROOT`, Python 3 with NumPy and pytest, and `signoff`,
the sign-off command that judges every result. Only a `signoff` verdict of SIGNOFF PASS
is signed off.

The test command, run by CI, is

    make ci

It runs `signoff run signoff/dfe.toml --only lock,design,bench,coverage,mutants`, the flow
through global placement, `signoff run --early` on the placed database, and the floorplan
and scan check `scripts/check_floorplan.py`. It takes about 20 minutes with 8 threads.

`make signoff` rebuilds every result from a clean checkout: synthesis, floorplan,
placement, clock tree, routing and GDS (`make flow`, about 2 hours with 8 threads), then
the whole `signoff run signoff/dfe.toml` (about 25 minutes) and the project's own checks,
`scripts/project_checks.sh`. Those measure what the sign-off command does not: the
four-state reset simulation (tests/xcheck), the scan shift of every chain on the final
netlist (scripts/scan_flush.sh, tests/scan), mod_clk insertion delay and the skew of every
clock (scripts/clock_tree.tcl), idle against full-load power (scripts/idle_power.sh,
tests/power), utilization as the plan defines it (scripts/utilization.py), the IR feed
points at the met5 straps' ends (scripts/feed_points.py, tests/physcheck), and the
floorplan check on the placed and final databases (scripts/check_floorplan.py: no dont-use
cell, the cancel synchronizers beside the reset synchronizers). Each fails when
it cannot run, and each was seen to fail once on a bad input.

| command | what it does |
|---|---|
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make finish` | flow stages under build/flow; from placement on, each starts from the saved database of the one before |
| `make signoff` | the whole flow, the sign-off run and the project checks |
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

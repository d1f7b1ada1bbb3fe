# Domazlice-DFE

Domazlice-DFE is the digital back end of one receive channel of a continuous-time
quadrature sigma-delta ADC, in sky130hd at 82.5 MHz. It decimates the modulator's four
4-bit samples per rail and cycle through a CIC filter, an image-rejection stage and a
polyphase FIR filter (decimation D = 4 to 64), sends one complex 16-bit word every D
cycles through an asynchronous FIFO to the baseband, and calibrates the modulator loop
between chirps with a PRBS and an LMS loop model. It has eight 256x32 SRAMs, four clocks
(mod_clk, bb_clk, hclk, scan_clk), per-domain reset and clock stop, and is hardened as
one flat level, `dfe`.

![Cells of the routed database of run 07: macros grey, channel blockages pale, calibration red, estimate store orange, FIR blue, IRC green, CIC purple, FIFO pink, AHB and registers cyan](runs/routed_r07.png)

## Status

The block is not signed off. It has been placed, routed and streamed to GDS twice at full
size, and the whole sign-off has run on each routed design (runs 07 and 08 in runs/). Run 07
used the RTL of commit 5965970 and the flow of commit 89e3e97 with the global-routing
settings of 8c6c867. Run 08 used the frozen RTL and the flow of commit 3b94e10, with two
steps mended on the routed database that the flow now does itself (commit 749e74d). Every
check that fails stands in signoff/pending with run 08's figure, and runs/signoff.csv holds
run 08's main figures (written by --record).

dfe is one flat level, so the sign-off command's own timing, on the flat routed layout with
freshly extracted parasitics, is the block's flat timing. No other timing view is made.

RTL freeze: the RTL is frozen at commit 8c6c867. Its one change after the trial netlist
gives each FIR rail one history write register for both SRAM copies, which synthesis had
merged anyway. That change was meant to clear the rtl check's differences on u_hist_i1
din0, and run 08 shows that it did not: the cause of those differences is still open. At
the floorplan of the frozen RTL the standard cells and taps take 613,916 um2 (87,347 cells,
50,279 um2 of taps) and the eight SRAMs 1,525,700 um2. At the plan's 46% that gives a core
of 4.65 mm2, and the outline stays 2665 x 1783 um (1.495:1), at 45.97%.

Closed in both runs: detailed routing with 0 violations, antennas, placement, macros,
parasitics, corners, equivalence with the synthesized netlist, gate-level simulation,
size, structure, crossings, power, sdc, constrained and exceptions, and the project checks
except the clock tree. Run 07 also passed DRC (0, with the SRAMs as black boxes), LVS, grid
and ir. Open:

- setup in the loop model's recursion: -0.488 ns in run 07 and -1.634 ns in run 08 at
  ss_100C_1v60; in both the placer split the calibration unit between the north strip and
  the MAC channel, and an exclusive region to hold it was tried and dropped;
- shift mode: hold -0.241 ns (25 endpoints) and removal -0.821 ns (15, hresetn) in run 08,
  after the clock muxes were balanced for scan_clk (run 07: hold -3.43 ns, 180 endpoints);
- 1,098 pins over the 0.75 ns slew limit and 16 over capacitance at ss_100C_1v60 (run 08);
- the mod_clk tree: insertion 5.02 ns against 3.5 ns, skew 1.28 ns against 0.6 ns, and
  port-register skew 0.69 ns against 0.5 ns, all in run 08; 10 clock pins over 150 ps of
  slew at tt; no trunk along the MAC channel was built;
- run 08's layout: one cell, u_lms/u_model/place15845, is a sky130_fd_sc_hd__probec_p_8
  probe cell, which the platform lists as dont-use and whose pins are on met5. It is cut off
  from both rails, so grid and ir fail, and it gives LVS one open and one short and DRC 4
  via spacing errors. How it entered the netlist is not yet known. A VPWR to VGND short at
  cell _16_ by the north edge is open too;
- the rtl check: 16 differences at cycle 0 on u_hist_i1 din0 in random runs, in both runs;
- the placement regions of the plan: no fence holds them.

OpenSTA does not accept set_max_transition on pins (STA-0100), so the SDC cannot state the
plan's 0.12 ns limit on the SRAM address and mask pins. The flow applies it through a
run-time copy of the SRAM Liberty, and sign-off holds those pins, listed under
timing.macro_pin, to the SDC's design limit of 0.75 ns.

| target | limit | run 07 | run 08 (frozen RTL) | source |
|---|---|---|---|---|
| throughput, mod_clk cycles per word at D = 4 | 4.0 | 4.0 | 4.0 | sign-off bench |
| stop and restart, 200 events per domain, bit-exact | pass | pass | pass | bench stop_mod, stop_bb |
| setup, func, ss_100C_1v60 | 0 | -0.488 ns | -1.634 ns | sign-off slack |
| hold, func, worst corner | 0 | -0.599 ns | met | sign-off slack |
| hold, shift, ss | 0 | -3.430 ns | -0.241 ns | sign-off slack |
| removal, shift, ss | 0 | -0.273 ns | -0.821 ns | sign-off slack |
| mod_clk insertion delay, ss with derates | 3.5 ns | 5.306 ns | 5.018 ns | scripts/clock_tree.tcl |
| clock skew at the registers: mod_clk / hclk / bb_clk | 0.6 ns | 1.131 / 0.733 / 0.080 ns | 1.284 / 0.468 / 0.072 ns | scripts/clock_tree.tcl |
| slew at ss_100C_1v60 | 0.75 ns | 1,285 pins over | 1,098 pins over | sign-off electrical |
| idle power over full-load standard-cell power, typical corner | 15% | 9.4% | 9.46% (9.44 / 99.80 mW) | scripts/idle_power.sh |
| power on the workload, SRAMs at their Liberty (estimate) | | 77.4 mW | 77.8 mW, 43.8 mW of it SRAM | sign-off power |
| static IR drop per rail | 3% | 0.50% (9.0 mV) | not computed (grid cut) | sign-off ir |
| DRC / LVS / antennas / router | 0 | 0 / pass / 0 / 0 | 4 (via2.2, via3.2) / 1 open, 2 shorts / 0 / 0 | sign-off |
| scan chains shifted on the final netlist | 8 of 8 | 8 of 8 | 8 of 8 | scripts/scan_flush.sh |
| utilization at the floorplan | 46% | 45.98% | 45.97% | scripts/utilization.py |
| outline aspect ratio | at most 1.5:1 | 1.495:1 | 1.495:1 (2665 x 1783 um die) | scripts/utilization.py |
| synthesized cells (size check bar) | 114,000 | 87,062 | 87,081 | sign-off size |
| planned cells | about 38,000 | 40,778 (generic mapping, MACS_PER_RAIL = 3, run 01) | | |
| coverage, lines / branches | 90% | 97.6% / 96.6% | 97.6% / 96.6% | sign-off coverage |
| mutants caught, all / control | 85% / 70% | 87% / 80% | 87% / 80% | sign-off mutants |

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
tests/power), utilization as the plan defines it (scripts/utilization.py) and the IR feed
points at the met5 straps' ends (scripts/feed_points.py, tests/physcheck). Each fails when
it cannot run, and each was seen to fail once on a bad input.

| command | what it does |
|---|---|
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make finish` | flow stages under build/flow; from placement on, each starts from the saved database of the one before |
| `make signoff` | the whole flow, the sign-off run and the project checks |
| `python3 model/gen_cases.py` | regenerates the test cases in tests/cases from the reference model |
| `python3 -m pytest model/tests` | model tests |
| `tb/run.sh [test]` | builds the top-level testbench with Verilator and runs it |
| `tests/unit/*/run.sh` | unit testbenches |

build/ is a link to a folder outside the checkout, so a clean checkout starts empty.

## Documents

- doc/specification.rst: the design, its arithmetic, memories, clocks, reset and floorplan,
  with the units' sections in doc/units/
- doc/interface.rst: ports and registers
- doc/design_review.rst: review findings and the tests that cover them
- runs/: the run table and a record of each run that decided something

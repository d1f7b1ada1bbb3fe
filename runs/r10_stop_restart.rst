Run 10: stop and restart on the RTL and the final netlist
=========================================================

The specification asks for 200 random stop and restart events per functional domain within
50,000 cycles, with every word bit-exact to the reference model and none lost or
duplicated. This run took the testbench's own stop tests, stop_mod and stop_bb, five seeds
each, on the RTL and on the final netlist of run 08, with::

    tests/netlist/stop_restart.sh build/handoff/r4/dfe.v 1 2 3 4 5

The script builds the testbench twice with Verilator and two threads. The RTL build is the
testbench's own, with plain models of the three kit cells that the wrappers name. The
netlist build takes build/handoff/r4/dfe.v, the final netlist without supply pins written
from run 08's routed database, with the kit's cells as yosys writes them from the typical
Liberty and a latch model for sdlclkp_4, which has no Liberty function. The simulation has
zero delay. Each run passes ``+seed=N`` and ``+verilator+seed+N``, and on the netlist
``+verilator+rand+reset+2``, so that every flop without a reset starts from a random value.
The testbench needs no hook for the netlist, because it instantiates dfe by its ports alone.

The RTL and testbench were those of commit 5ea5bcc. The netlist comes from the frozen RTL
of commit 8c6c867, so the RTL and netlist differ by commit 310747f, in which the I rail
ties the four zero sample bits at its input register.

Results
-------

Every run passed. A word counts as compared when the testbench took it from the baseband
port and matched it, data and ovld, against the reference model's list. A word that the
flush after a release discards lies inside the window that the stop rules allow, and is
counted as flushed. A word lost outside a window, or taken twice, out of order or with no
match, fails the run with its own BENCH FAIL line.

.. list-table::
   :header-rows: 1

   * - design
     - domain
     - seed
     - events
     - mod_clk cycles
     - words compared
     - flushed in windows
     - lost outside windows
     - duplicated
     - verdict
   * - RTL
     - mod
     - 1, 2, 3, 4, 5
     - 200 each
     - 26932, 26806, 25879, 25974, 26701
     - 2626, 2640, 2658, 2635, 2637
     - 2740, 2726, 2708, 2731, 2729
     - 0
     - 0
     - pass
   * - RTL
     - bb
     - 1, 2, 3, 4, 5
     - 200 each
     - 31438, 32431, 30790, 31924, 31895
     - 2116, 2021, 2260, 2145, 2138
     - 3250, 3345, 3106, 3221, 3228
     - 0
     - 0
     - pass
   * - netlist
     - mod
     - 1, 2, 3, 4, 5
     - 200 each
     - 25972, 25627, 26592, 25476, 26564
     - 2647, 2783, 2690, 2767, 2652
     - 2719, 2583, 2676, 2599, 2714
     - 0
     - 0
     - pass
   * - netlist
     - bb
     - 1, 2, 3, 4, 5
     - 200 each
     - 31016, 31535, 31127, 31183, 31654
     - 2117, 2147, 2145, 2137, 2141
     - 3249, 3219, 3221, 3229, 3225
     - 0
     - 0
     - pass

Each run expects 5,366 words from 63 chirps of the case ``chirps``. In total 20 runs made
4,000 events, 1,000 per domain and design, and compared 48,102 words. Two lines of the
netlist's stop_mod run with seed 1::

    380036.8 ns 200 mod stop and restart events within 25972 mod_clk cycles, 24 between chirps
    710858.3 ns 2647 of 5366 expected words taken, 2719 missing inside allowed windows, 200 windows

The build took 277 s for the netlist and 60 s for the RTL, and each netlist run 9 to 11 s.
build/netlist_sim/stop_restart.rst holds the full table that the script writes.

The netlist build was seen to fail once on a bad input. With the output buffers of
bb_data[0] and bb_data[1] swapped in a copy of the netlist, stop_bb with seed 1 failed at
once::

    BENCH FAIL: 28207.0 ns word fa9adf79 taken after the last expected word or matching none of them

Random start of the RTL
-----------------------

A first pass started the RTL from random flop values as well. With seed 2 both stop tests
stopped at 30 ns, before the first reset::

    [30000] %Error: dfe_lms.sv:664: Assertion failed in dfe_tb.dut.u_lms: 'assert' failed.

That assertion in dfe_lms checks the pole against its registered copy whenever the domain
reset is high. Before the first assertion of por_n the reset synchronizer's flops are random
too, so the check can run on state that no reset has cleared. The RTL is therefore simulated
as the testbench's own build does it, from zeroed flops, and only the netlist starts from
random values. The assertion's guard is left as it is.

Not checked
-----------

The testbench does not check the timing of a loss inside a window, so a fault that drops
one or two words next to a stop or reset and marks the next word is not seen. Roughly half
of the expected words fall inside windows in these tests, because a stop discards the rest
of the running chirp. The netlist runs have zero delay, so they test the netlist's logic,
not its timing. Coverage and mutants were not run on the netlist. Stops with the other
domain in reset are tested by the resets test, which this run did not take.

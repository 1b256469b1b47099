# simulator of the scan and reset checks: four states, one call compiles and runs
SIMULATE = poppy sim --threads 2 --build-threads 2

# equivalence of the latest netlist with the RTL; hints come from synthesis, or from a second run of its
# script where synthesis wrote none
EQUIVALENCE = python3 tools/equiv_check.py --synth-script tools/synth.tcl

# the bench built once and run many times, from Verilator's options
BENCH_BUILD = poppy verilate

# ======================================================================
# tools.mk
# Command lines of the synthesis, layout, simulation and proof tools
# ======================================================================

THREADS ?= 8

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------
# The script takes the level, file list, SDC, output folder and threads,
# then the Liberty views of hardened partitions.
SYNTH        = gatesyn
SYNTH_SCRIPT = tools/synth.tcl
SYNTH_RUN    = $(SYNTH) $(SYNTH_SCRIPT)

# ----------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------
PNR     = laypnr
PNR_RUN = $(PNR) -exit -no_splash -threads $(THREADS)

# Pictures come from OpenROAD itself, which draws the DEF of a stage.
VIEWER     = openroad
VIEWER_RUN = QT_QPA_PLATFORM=offscreen $(VIEWER) -exit -no_splash -threads $(THREADS)

# KLayout merges a routed DEF with the kit's cell layouts into the GDS.
STREAM     = klayout
STREAM_RUN = $(STREAM) -zz -r

# ----------------------------------------------------------------------
# Simulation and equivalence
# ----------------------------------------------------------------------
SIM       = poppy
SIM_RUN   = $(SIM) sim
EQUIV     = eqcheck
EQUIV_RUN = $(EQUIV) --config

# The script takes the level, file list, netlist, stages folder of that
# synthesis, work folder and threads.
EQUIV_SCRIPT = tools/equivalence.sh

# Four-state start-up test of the top. The testbench's delays are below a
# nanosecond, so the time scale is given.
XCHECK_RUN = $(SIM_RUN) --timescale 1ns/1ps --top xcheck_tb

# What the simulator prints where an assertion of the RTL fails
SIM_ASSERTION_FAILED = \[ProcAssertFail\] concurrent assertion failed

# Long run of the top testbench, whose case memories are sized for the
# sign-off runs and are raised here for a case of up to 65,535 instants
LONG_BENCH_RUN = $(SIM_RUN) --timescale 1ns/1ps --top bwdet_top_tb --threads $(THREADS) \
                 --build-threads $(THREADS) -GMAX_INSTANTS=65536 -GMAX_SEARCHES=2048

# ----------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------
# Flat timing of a level with its blocks runs in OpenSTA. The layout tool
# drops a block's port nets from a SPEF read with -path (STA-7714), so the
# wires inside the block on those nets went untimed.
TIMER     = sta
TIMER_RUN = $(TIMER) -exit -no_splash -threads $(THREADS)

# Scan shift of a final netlist with cell models derived from Liberty
SCAN_SIM_RUN = $(SIM_RUN) --timescale 1ns/1ps --top scan_shift_tb --threads $(THREADS)

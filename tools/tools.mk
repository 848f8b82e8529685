# Tool command lines

THREADS ?= 4

# Synthesis
SYNTH_RUN = gatesyn tools/synth.tcl

# Floorplan, placement and the layout's own Tcl
PNR_RUN = laypnr -exit -no_splash -threads $(THREADS)

# Layout pictures; the router draws none, so the open tool reads the DEF
PICTURE_RUN = QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit

# Simulation in four states
SIM_RUN = poppy sim

# Equivalence of a netlist with the RTL
EQUIV_RUN = eqcheck

# Equivalence of a netlist with the RTL: tools/equiv.sh NETLIST OUT_DIR
EQUIV_JOB = tools/equiv.sh

# Simulation with the kit's cell models, their timing paths and checks left out: $(call SIM_CELLS_JOB,FILE_LIST,TOP)
SIM_CELLS_JOB = $(SIM_RUN) --threads $(THREADS) --build-threads $(THREADS) -nospecify -f $(1) --top $(2)

# The bench in the four-state simulator: $(call BENCH_SIM_JOB,PLUSARGS,DEFINES), with defines as NAME=VALUE
BENCH_SIM_JOB = poppy sim --threads 1 --build-threads $(THREADS) --timescale 1ns/1ps $(addprefix +define+,$(2)) -f tb/files.f --top gien_prs_tb --seed 1 $(1) +period_ns=$(CORE_PERIOD_NS)

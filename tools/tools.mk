# Tool commands

THREADS ?= 4

# Synthesis
SYNTH := gatesyn
SYNTH_RUN = $(SYNTH) tools/synth.tcl
SYNTH_REF = $(SYNTH) ref

# Place and route
PNR := laypnr
PNR_RUN = $(PNR) -threads $(THREADS) -no_splash -exit

# Simulation
SIM := poppy
SIM_RUN = $(SIM) sim --timescale 1ns/1ps --seed 1 --top

# Gate-level builds, which the checks complete with the top module, the
# build folder and the sources, and the options of the program built
SIM_VERILATE = $(SIM) verilate --binary --timing -j $(THREADS) --timescale 1ns/1ps \
	-Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD --x-initial unique --x-assign unique \
	--top-module {top} -Mdir {folder} -o {top}
SIM_VERILATE_OPTIONS = +verilator+rand+reset+2 +verilator+seed+7

# Timed gate-level runs, completed with the top module, the scope and file of
# the SDF, the table of timing check violations (which only report) and the
# sources. The pattern is the simulator's note when every SDF entry applied.
SIM_SDF_RUN = $(SIM) sim --timescale 1ns/1ps --seed 1 --threads $(THREADS) \
	-sdf max:{scope}={sdf} -tchk_report {checks} --top {top}
SIM_SDF_APPLIED := ^\[sdf\] .* cells ([0-9]+)/\1 matched \(0 not found, 0 CELLTYPE mismatch\); \
	IOPATH ([0-9]+) \(\2 applied\); INTERCONNECT/PORT [0-9]+ \([0-9]+ applied, 0 unresolved\); \
	TIMINGCHECK ([0-9]+) \(\3 applied\);.* parse errors 0;

# Equivalence
EQUIV := eqcheck
EQUIV_RUN = $(EQUIV) --config

# Open tools for pictures
IMAGE_RUN = QT_QPA_PLATFORM=offscreen openroad -no_splash -exit

# Open tools for the hand-off's parasitics
EXTRACT_RUN = openroad -threads $(THREADS) -no_splash -exit

# Log excerpts
LOG_EXCERPT = python3 tools/log_excerpt.py

# Messages that fail a stage: a constraint that matches nothing or is dropped
SYNTH_REFUSED := SDC-002,OUT-015
PNR_REFUSED := STA-0349,STA-0351,STA-0354,STA-0361,STA-0363,STA-0366,STA-0471,STA-0473,STA-3294

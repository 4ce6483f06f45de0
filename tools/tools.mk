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

# Equivalence
EQUIV := eqcheck
EQUIV_RUN = $(EQUIV) --config

# Open tools for pictures
IMAGE_RUN = QT_QPA_PLATFORM=offscreen openroad -no_splash -exit

# Log excerpts
LOG_EXCERPT = python3 tools/log_excerpt.py

# Messages that fail a stage: a constraint that matches nothing or is dropped
SYNTH_REFUSED := SDC-002,OUT-015
PNR_REFUSED := STA-0349,STA-0351,STA-0354,STA-0361,STA-0363,STA-0366,STA-0471,STA-0473,STA-3294

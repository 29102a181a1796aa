# Tool commands for every make target; the rest of the project uses only these variables

SIM ?= poppy sim
SIM_VERILATE ?= poppy verilate
SYNTH ?= gatesyn
PNR ?= laypnr
EQUIV ?= eqcheck
OPENROAD ?= openroad

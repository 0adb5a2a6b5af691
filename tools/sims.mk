# Simulator invocations for the simulation checks

SIM_THREADS ?= 1

# Four-state run that compiles and simulates at once; exits non-zero on $fatal or $error.
# $(call simulate,TOP,SOURCES,CELL_LIBRARIES,PLUSARGS,LOG)
# Cell models are read as libraries without their specify blocks, so the netlist runs with zero delay.
define simulate
	poppy sim --top $(1) --timescale 1ns/1ps --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) \
	  -nospecify $(2) $(addprefix -v ,$(3)) $(4) > $(5) 2>&1
endef

SIM_TOOL_VERSION = $(shell poppy --version)

# Design settings for the flow

DESIGN := rainy_avg
DIV_BITS ?= 16
RTL ?= $(sort $(wildcard rtl/*.sv))

# Synthesis
CLOCK_PERIOD_PS ?= 8695
CLOCK_GATE_MIN_FLOPS ?= 4

# Functional constraints for the stages
SDC_FILE ?= constraints/rainy_avg_func.sdc

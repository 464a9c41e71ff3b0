# Tool commands, kept here so that the rest of the build names none of them

SIMULATOR ?= poppy sim
SIMULATOR_FLAGS ?= --timescale 1ns/1ps
SYNTHESIS ?= gatesyn
PLACE_ROUTE ?= laypnr
EQUIVALENCE ?= eqcheck

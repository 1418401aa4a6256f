# tool commands and their options live here alone
SYNTH ?= gatesyn
PNR ?= laypnr
SIM ?= poppy sim
EQUIV ?= eqcheck
THREADS ?= 4

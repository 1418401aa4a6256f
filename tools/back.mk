# the router runs the stages after placement and the SRAM capture check, on a pinned thread count
BACK_THREADS ?= 8
BACK_RUN = $(PNR) -exit -no_init -no_splash -threads $(BACK_THREADS)

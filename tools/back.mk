# the router runs the stages after placement and the SRAM capture check, on a pinned thread count
BACK_THREADS ?= 8
BACK_RUN = $(PNR) -exit -no_init -no_splash -threads $(BACK_THREADS)

# global routing of each stage, from the router's log
.PHONY: route-log eco1-route-log revb-route-log
route-log:
	bash tools/route_log.sh $(PNR_DIR)/8_route.log
eco1-route-log:
	bash tools/route_log.sh $(ECO1_DIR)/pnr/eco.log
revb-route-log:
	bash tools/route_log.sh $(REVB_DIR)/pnr/eco.log

# the router runs every layout stage
PNR_THREADS ?= 8
PNR_RUN = $(PNR) -exit -no_init -no_splash -threads $(PNR_THREADS)
PICTURE_RUN = QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash -threads $(PNR_THREADS)

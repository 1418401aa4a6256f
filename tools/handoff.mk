# the router writes and checks the hand-off views, one corner a session
HANDOFF_THREADS ?= 4
HANDOFF_RUN = $(PNR) -exit -no_init -no_splash -threads $(HANDOFF_THREADS)

# the router's abstract keeps exact shapes within 20 um of the outline, where the chip's wires meet the
# signal pins and its supply wires meet the block's straps, and closes the interior on every layer
HANDOFF_ABSTRACT_OPTIONS = -bloat_factor 0 -edge_detail 20

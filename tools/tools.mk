THREADS ?= 4

# synthesis
SYNTH_RUN = gatesyn $(ROOT)/tools/synth.tcl

# floorplan to placement, OpenROAD scripts
PNR_RUN = laypnr -threads $(THREADS) -no_splash -exit

# synthesis
SYNTH_RUN = gatesyn tools/synth.tcl

# layout, run by the stock flow in place of OpenROAD
PNR_EXE = /usr/local/bin/laypnr
PNR_RUN = $(PNR_EXE) -exit -threads 8

# simulation of netlists: scan shift, four-state and power activity
SIM_RUN = poppy sim -nospecify --threads 4 --build-threads 4

# the top's own synthesis script and thread count
TOP_SYNTHESIZE = gatesyn tools/synth_top.tcl
TOP_PLACE_AND_ROUTE = laypnr -exit -threads $(TOP_THREADS)

# tools for every level, and the command lines that run them

# synthesis
SYNTHESIZE = gatesyn tools/synth.tcl

# floorplan, placement and routing take OpenROAD scripts; the tool's own
# commands stand in hooks under tools/hooks
PLACE_AND_ROUTE = laypnr -exit
PNR_HOOKS = tools/hooks

# pictures come from OpenROAD itself, which reads DEF only
DRAW = QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit

# simulation and equivalence
SIMULATE = poppy
PROVE = eqcheck

-include tools/top.mk
-include tools/simulation.mk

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
-include tools/equivalence.mk

# every tool that the flow, the bench and CI call must be on the path
REQUIRED_TOOLS = gatesyn laypnr poppy eqcheck openroad verilator signoff python3
.PHONY: tools-check
tools-check:
	@missing=0; \
	for tool in $(REQUIRED_TOOLS); do \
	  if command -v $$tool > /dev/null; then echo "found $$tool"; else echo "missing tool: $$tool"; missing=1; fi; \
	done; \
	exit $$missing

# the router's message for an incremental route that leaves gcell edges with
# more wires than free tracks; the first group is the count of edges
ROUTE_OVERFLOW_PATTERN = GRT-9014\] ([0-9]+) gcell edges have more wires than free tracks

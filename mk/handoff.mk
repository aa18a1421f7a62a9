# Hand-off views of each level: GDS, abstract LEF, Liberty per corner, netlist, SPEF and the
# constraints, copied from the final build
HANDOFF := build/handoff

.PHONY: handoff
handoff: final-tile views-tile final-top views-top
	for level in $(TILE) $(TOP); do \
	    rm -rf $(HANDOFF)/$$level && mkdir -p $(HANDOFF)/$$level && \
	    cp build/$$level/final/$$level.gds build/$$level/final/$$level.v build/$$level/final/$$level.spef \
	       build/$$level/final/$$level.def build/$$level/views/$$level.lef build/$$level/views/$${level}_*.lib \
	       constraints/$$level.sdc $(HANDOFF)/$$level/ || exit 1; \
	done
	ls -l $(HANDOFF)/*

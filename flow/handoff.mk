.PHONY: handoff

HANDOFF := build/handoff
HANDOFF_SOURCE ?= 6_final
HANDOFF_PARASITICS ?= spef

handoff: $(addprefix $(HANDOFF)/barasat_sq,.gds .lef _ss.lib _ff.lib .v .spef) \
  $(HANDOFF)/func.sdc $(HANDOFF)/shift.sdc

$(HANDOFF)/barasat_sq.gds $(HANDOFF)/barasat_sq.v $(HANDOFF)/barasat_sq.spef: $(HANDOFF)/barasat_sq.%: $(STAMPS)/final.done
	@mkdir -p $(HANDOFF)
	cp $(RESULTS)/6_final.$* $@

$(HANDOFF)/%.sdc: constraints/%.sdc
	@mkdir -p $(HANDOFF)
	cp $< $@

$(HANDOFF)/barasat_sq.lef: $(STAMPS)/final.done flow/tcl/abstract.tcl
	@mkdir -p $(HANDOFF)
	$(call ORFS_RUN,flow/tcl/abstract.tcl,6_handoff_lef) HANDOFF_SOURCE=$(HANDOFF_SOURCE) HANDOFF_LEF=$@

# one session for each corner, since with both loaded the fast view takes the slow
# clock-to-output
HANDOFF_CORNER_ss := slow
HANDOFF_CORNER_ff := fast

$(HANDOFF)/barasat_sq_%.lib: $(STAMPS)/final.done flow/tcl/timing_model.tcl constraints/func.sdc
	@mkdir -p $(HANDOFF)
	$(call ORFS_RUN,flow/tcl/timing_model.tcl,6_handoff_$*) HANDOFF_CORNER=$(HANDOFF_CORNER_$*) \
	  HANDOFF_SOURCE=$(HANDOFF_SOURCE) HANDOFF_PARASITICS=$(HANDOFF_PARASITICS) HANDOFF_LIB=$@

# Project checks that join make checks
.PHONY: check-loop

# State loop's reserve for the first change after freeze, on the slow views
check-loop: views
	STATE_LOOP_LIBS="$(SLOW_LIB) $(MACRO_SLOW_LIBS)" STATE_LOOP_ODB=$(BACK)/11_final.odb \
	  STATE_LOOP_SPEF=$(BACK)/views/$(DESIGN)_slow.spef STATE_LOOP_SDC=$(FUNC_SDC) \
	  $(BACK_OPENROAD) flow/checks/state_loop.tcl > $(BACK)/reports/state_loop.log 2>&1; \
	  status=$$?; grep -v '^\[' $(BACK)/reports/state_loop.log | sed -n '/^state loop:/,/^Startpoint/p;/^loop cells/,$$p'; exit $$status

checks: check-loop

# Hand-off views of the final layout for chip integration, in $(FLOW_WORK)/views

VIEWS = $(FLOW_WORK)/views
VIEW_CORNERS = SS TT FF
VIEW_MODES = func shift
VIEWS_GDS = $(VIEWS)/sardonyx_are.gds
VIEWS_NETLIST = $(VIEWS)/sardonyx_are.v
VIEWS_LEF = $(VIEWS)/sardonyx_are.lef
VIEWS_SPEF = $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/sardonyx_are_$(corner).spef)
VIEWS_SDC = $(foreach mode,$(VIEW_MODES),$(VIEWS)/sardonyx_are_$(mode).sdc)
VIEWS_LIBERTY = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/sardonyx_are_$(mode)_$(corner).lib))
VIEWS_FILES = $(VIEWS_GDS) $(VIEWS_NETLIST) $(VIEWS_LEF) $(VIEWS_SPEF) $(VIEWS_SDC) $(VIEWS_LIBERTY)

# Each view is written in an OpenROAD session of its own, from the final database
VIEWS_CORES = 4
VIEWS_RUN = $(ORFS) NUM_CORES=$(VIEWS_CORES) run VIEWS_DIR=$(VIEWS)
VIEWS_PYTHON = $(or $(PYTHON_EXE),python3)
GDS_STAMP = $(STAMPS)/gds-$(GDS_HASH)

.PHONY: views views-files views-check views-files-check views-clean

# views builds the flow's GDS first; views-files takes the GDS that GDS_STAMP names as it is, so that
# the ECO revision's views come from its own final database (eco/eco.mk)
views: gds views-files
views-files: $(VIEWS_FILES)

$(VIEWS_GDS): $(GDS_STAMP)
	mkdir -p $(VIEWS)
	cp $(FLOW_RESULTS)/6_final.gds $@

$(VIEWS_NETLIST): $(GDS_STAMP)
	mkdir -p $(VIEWS)
	cp $(FLOW_RESULTS)/6_final.v $@

$(VIEWS_LEF): $(GDS_STAMP) flow/views_lef.tcl
	mkdir -p $(VIEWS)
	rm -f $@
	$(VIEWS_RUN) RUN_SCRIPT=flow/views_lef.tcl RUN_LOG_NAME_STEM=views_lef
	test -s $@

$(VIEWS_SPEF) &: $(GDS_STAMP) flow/views_spef.tcl
	mkdir -p $(VIEWS)
	rm -f $(VIEWS_SPEF)
	$(VIEWS_RUN) RUN_SCRIPT=flow/views_spef.tcl RUN_LOG_NAME_STEM=views_spef
	for file in $(VIEWS_SPEF); do test -s $$file; done

# The SDC of each mode, as sign-off reads it, resolved on the final layout
$(VIEWS)/sardonyx_are_%.sdc: $(VIEWS_SPEF) constraints/sardonyx_are.sdc flow/views_sdc.tcl flow/views_liberty.tcl
	rm -f $@
	$(VIEWS_RUN) RUN_SCRIPT=flow/views_sdc.tcl RUN_LOG_NAME_STEM=views_sdc_$* VIEWS_MODE=$* \
		VIEWS_SDC=$(CURDIR)/constraints/sardonyx_are.sdc
	test -s $@

# Timing models, one session for each mode and corner
# The func models serve the top's functional timing, with scan_en held at 0. The top times its scan
# paths in shift mode at 10 ns, with scan_en free, so the shift models carry the scan ports' arcs,
# scan_en's among them.
$(VIEWS)/sardonyx_are_%.lib: $(VIEWS_SDC) $(VIEWS_SPEF) flow/views_model.tcl flow/views_liberty.tcl
	rm -f $@
	$(VIEWS_RUN) RUN_SCRIPT=flow/views_model.tcl RUN_LOG_NAME_STEM=views_model_$* \
		VIEWS_MODE=$(word 1,$(subst _, ,$*)) VIEWS_CORNER=$(word 2,$(subst _, ,$*))
	test -s $@

# Each view read back once by the tool that consumes it
views-check: views views-files-check
views-files-check: views-files
	$(VIEWS_PYTHON) scripts/check_views.py --views $(VIEWS) --results $(FLOW_RESULTS) --work $(FLOW_WORK)/views_check \
		--platform $(FLOW_HOME)/platforms/asap7 --design $(DESIGN_JSON)

views-clean:
	rm -rf $(VIEWS) $(FLOW_WORK)/views_check

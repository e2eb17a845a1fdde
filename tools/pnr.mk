# Layout stages of ec_band, run by laypnr

LAYPNR ?= laypnr
BAND_BUILD := $(BUILD)/ec_band
BAND_FLOW := flow/ec_band

# Inputs from synthesis, constraints and scan
BAND_NETLIST ?= $(BAND_BUILD)/synth/ec_band.v
BAND_SDC ?= constraints/ec_band_layout.sdc
BAND_SDC_FILES ?= $(BAND_SDC) constraints/ec_band.sdc
SCAN_SWAP_TCL ?= flow/scan_swap.tcl
SCAN_STITCH_TCL ?= flow/scan_stitch.tcl

BAND_COMMON = flow/common/libraries.tcl flow/common/constraints.tcl flow/common/rc.tcl flow/common/reports.tcl \
	$(BAND_FLOW)/settings.tcl $(BAND_SDC_FILES)

BAND_ENV = THREADS=$(THREADS) RESULTS=$(BAND_BUILD) NETLIST=$(BAND_NETLIST) SDC=$(BAND_SDC) \
	SCAN_SWAP_TCL=$(SCAN_SWAP_TCL) SCAN_STITCH_TCL=$(SCAN_STITCH_TCL)

# One stage: laypnr on its script, with its log and run time in the build folder
define band_stage
	@mkdir -p $(BAND_BUILD)/logs
	@echo "ec_band $(1)"
	@/usr/bin/time -f "$(1) %e s %M kB" -o $(BAND_BUILD)/logs/$(1).time \
		env $(BAND_ENV) $(LAYPNR) -threads $(THREADS) -exit -no_init $(BAND_FLOW)/$(1).tcl \
		> $(BAND_BUILD)/logs/$(1).log 2>&1 \
		|| { tail -20 $(BAND_BUILD)/logs/$(1).log; exit 1; }
	@cat $(BAND_BUILD)/logs/$(1).time
endef

# Stages, each redone when the content of its inputs changes
$(eval $(call content_stamp,$(BAND_BUILD)/floorplan.sha, \
	$(BAND_NETLIST) $(BAND_COMMON) flow/common/tracks.tcl \
	$(BAND_FLOW)/floorplan.tcl $(SCAN_SWAP_TCL),$(PDK_ROOT)))
$(BAND_BUILD)/floorplan.odb: $(BAND_BUILD)/floorplan.sha
	$(call band_stage,floorplan)

$(eval $(call content_stamp,$(BAND_BUILD)/pdn.sha, \
	$(BAND_BUILD)/floorplan.odb $(BAND_COMMON) $(BAND_FLOW)/pdn.tcl))
$(BAND_BUILD)/pdn.odb: $(BAND_BUILD)/pdn.sha
	$(call band_stage,pdn)

$(eval $(call content_stamp,$(BAND_BUILD)/place.sha, \
	$(BAND_BUILD)/pdn.odb $(BAND_COMMON) flow/common/layers.tcl $(BAND_FLOW)/place.tcl \
	$(SCAN_STITCH_TCL)))
$(BAND_BUILD)/place.odb: $(BAND_BUILD)/place.sha
	$(call band_stage,place)

# Partition outline and pins for the top
# Until the routed partition has its own views, the abstract of the placed one
# gives the top its outline, signal pins and TopMetal1 supply pins.
$(BAND_BUILD)/views/ec_band.lef: $(BAND_BUILD)/place.odb
	@mkdir -p $(@D)
	cp $(BAND_BUILD)/place.lef $@

.PHONY: band-floorplan band-pdn band-place band-clean
band-floorplan: $(BAND_BUILD)/floorplan.odb
band-pdn: $(BAND_BUILD)/pdn.odb
band-place: $(BAND_BUILD)/place.odb

band-clean:
	rm -rf $(BAND_BUILD)/floorplan.* $(BAND_BUILD)/pdn.* $(BAND_BUILD)/place.* \
		$(BAND_BUILD)/reports $(BAND_BUILD)/logs

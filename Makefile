SHELL := /bin/bash
.DELETE_ON_ERROR:
.PHONY: FORCE

include tools/tools.mk

json_files = $(shell python3 -c "import json; print(' '.join(json.load(open('$(1)'))['files']))")

# sink_pipe partition: synthesis, floorplan, scan swap, placement

PIPE := build/sink_pipe
PIPE_FLOW := flow/sink_pipe
PIPE_RTL := $(call json_files,designs/sink_pipe.json)
PIPE_UNITS := int_aligner stack_extract path_digest flow_state thr_shadow rpt_out
PIPE_MACRO_LIBS := $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
PIPE_SDC := $(PIPE_FLOW)/sink_pipe.sdc $(PIPE_FLOW)/sink_pipe_drive.sdc
PIPE_COMMON := $(PIPE_FLOW)/platform.tcl $(PIPE_FLOW)/settings.tcl $(PIPE_SDC)

.PHONY: synth-sink_pipe floorplan-sink_pipe scan-sink_pipe place-sink_pipe equiv-sink_pipe early-sink_pipe

synth-sink_pipe: $(PIPE)/1_synth.v
floorplan-sink_pipe: $(PIPE)/2_1_floorplan.odb
scan-sink_pipe: $(PIPE)/2_2_scan.odb
place-sink_pipe: $(PIPE)/3_place.odb

$(PIPE)/synth.stamp: FORCE
	$(call content_stamp,$(PIPE_RTL) $(PIPE_FLOW)/platform.tcl $(PIPE_SDC) tools/synth.tcl)

$(PIPE)/1_synth.v: $(PIPE)/synth.stamp
	$(call synthesize,sink_pipe,$(PIPE_FLOW)/sink_pipe.sdc,$(PIPE_RTL),$(PIPE_UNITS))

$(PIPE)/floorplan.stamp: $(PIPE)/1_synth.v FORCE
	$(call content_stamp,$< $(PIPE_COMMON) $(PIPE_FLOW)/floorplan.tcl $(PIPE_FLOW)/pdn.tcl \
	    $(PIPE_FLOW)/pins.cfg $(PIPE_FLOW)/scan_cells.tcl)

$(PIPE)/2_1_floorplan.odb: $(PIPE)/floorplan.stamp
	$(call layout_step,sink_pipe,$(PIPE_FLOW)/floorplan.tcl,2_1_floorplan)

$(PIPE)/scan.stamp: $(PIPE)/2_1_floorplan.odb FORCE
	$(call content_stamp,$< $(PIPE_COMMON) $(PIPE_FLOW)/scan.tcl $(PIPE_FLOW)/scan_cells.tcl)

$(PIPE)/2_2_scan.odb: $(PIPE)/scan.stamp
	$(call layout_step,sink_pipe,$(PIPE_FLOW)/scan.tcl,2_2_scan)

$(PIPE)/place.stamp: $(PIPE)/2_2_scan.odb FORCE
	$(call content_stamp,$< $(PIPE_COMMON) $(PIPE_FLOW)/place.tcl)

$(PIPE)/3_place.odb: $(PIPE)/place.stamp
	$(call layout_step,sink_pipe,$(PIPE_FLOW)/place.tcl,3_place)

equiv-sink_pipe: $(PIPE)/3_place.odb
	$(call equivalence,sink_pipe,$(PIPE_RTL),$(PIPE_MACRO_LIBS))

early-sink_pipe: $(PIPE)/3_place.odb
	$(call early_signoff,sink_pipe,$(PIPE)/3_place.def)

# floorplan and scan targets on the placed partition, and the check's own bad input

.PHONY: check-floorplan check-floorplan-bad ci-flow

check-floorplan: $(PIPE)/3_place.odb
	$(call check_floorplan,$(PIPE)/3_place.def,$(PIPE_FLOW),signoff/sink_pipe.limits.toml)

check-floorplan-bad:
	@if $(call check_floorplan,tests/cases/bad_floorplan.def,$(PIPE_FLOW),signoff/sink_pipe.limits.toml); then \
	    echo "the floorplan check passed a bad floorplan"; exit 1; fi
	@echo "the floorplan check rejects tests/cases/bad_floorplan.def, as it must"

# the flow through placement of the main partition, its equivalence and early sign-off
ci-flow: place-sink_pipe check-floorplan check-floorplan-bad equiv-sink_pipe early-sink_pipe

-include flow/int_sink/int_sink.mk

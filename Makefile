SHELL := /bin/bash
.DELETE_ON_ERROR:
.PHONY: FORCE

include tools/tools.mk

json_files = $(shell python3 -c "import json; print(' '.join(json.load(open('$(1)'))['files']))")

# sink_pipe partition: synthesis, floorplan, scan swap, placement with the chains, clock tree,
# routing, GDS, hand-off views and sign-off

PIPE := build/sink_pipe
PIPE_FLOW := flow/sink_pipe
PIPE_RTL := $(call json_files,designs/sink_pipe.json)
PIPE_UNITS := int_aligner stack_extract path_digest flow_state thr_shadow rpt_out
PIPE_MACRO_LIBS := $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
PIPE_SDC := $(PIPE_FLOW)/sink_pipe.sdc $(PIPE_FLOW)/sink_pipe_drive.sdc
PIPE_COMMON := $(PIPE_FLOW)/platform.tcl $(PIPE_FLOW)/settings.tcl $(PIPE_SDC)
PIPE_VIEW_CORNERS := slow typical fast
PIPE_VIEWS := $(foreach corner,$(PIPE_VIEW_CORNERS),$(PIPE)/views/sink_pipe_$(corner).lib)

.PHONY: synth-sink_pipe floorplan-sink_pipe scan-sink_pipe place-sink_pipe equiv-sink_pipe early-sink_pipe \
    cts-sink_pipe route-sink_pipe gds-sink_pipe views-sink_pipe signoff-sink_pipe picture-sink_pipe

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
	    $(PIPE_FLOW)/pins.cfg $(PIPE_FLOW)/scan_cells.tcl flow/common/scan_cells.tcl)

$(PIPE)/2_1_floorplan.odb: $(PIPE)/floorplan.stamp
	$(call layout_step,sink_pipe,$(PIPE_FLOW)/floorplan.tcl,2_1_floorplan)

$(PIPE)/scan.stamp: $(PIPE)/2_1_floorplan.odb FORCE
	$(call content_stamp,$< $(PIPE_COMMON) $(PIPE_FLOW)/scan.tcl $(PIPE_FLOW)/scan_cells.tcl \
	    flow/common/scan.tcl flow/common/scan_cells.tcl)

$(PIPE)/2_2_scan.odb: $(PIPE)/scan.stamp
	$(call layout_step,sink_pipe,$(PIPE_FLOW)/scan.tcl,2_2_scan)

$(PIPE)/place.stamp: $(PIPE)/2_2_scan.odb FORCE
	$(call content_stamp,$< $(PIPE_COMMON) $(PIPE_FLOW)/place.tcl $(PIPE_FLOW)/scan_stitch.tcl \
	    $(PIPE_FLOW)/scan_cells.tcl flow/common/scan_stitch.tcl flow/common/scan_cells.tcl)

$(PIPE)/3_place.odb: $(PIPE)/place.stamp
	$(call layout_step,sink_pipe,$(PIPE_FLOW)/place.tcl,3_place)

cts-sink_pipe: $(PIPE)/4_cts.odb
route-sink_pipe: $(PIPE)/6_final.def
gds-sink_pipe: $(PIPE)/6_final.gds
views-sink_pipe: $(PIPE_VIEWS)
picture-sink_pipe: doc/sink_pipe_layout.png

$(PIPE)/cts.stamp: $(PIPE)/3_place.odb FORCE
	$(call content_stamp,$< $(PIPE_COMMON) $(PIPE_FLOW)/cts.tcl $(PIPE_FLOW)/cts_repair.tcl)

$(PIPE)/4_cts.odb: $(PIPE)/cts.stamp
	$(call layout_step,sink_pipe,$(PIPE_FLOW)/cts.tcl,4_1_cts)
	$(call layout_step,sink_pipe,$(PIPE_FLOW)/cts_repair.tcl,4_2_repair)

$(PIPE)/route.stamp: $(PIPE)/4_cts.odb FORCE
	$(call content_stamp,$< $(PIPE_COMMON) $(PIPE_FLOW)/global_route.tcl $(PIPE_FLOW)/route.tcl \
	    $(PIPE_FLOW)/eco.tcl $(PIPE_FLOW)/final.tcl flow/common/final.tcl)

$(PIPE)/6_final.def: $(PIPE)/route.stamp
	$(call layout_step,sink_pipe,$(PIPE_FLOW)/global_route.tcl,5_1_grt)
	$(call layout_step,sink_pipe,$(PIPE_FLOW)/route.tcl,5_route)
	$(call layout_step,sink_pipe,$(PIPE_FLOW)/eco.tcl,5_3_eco)
	$(call layout_step,sink_pipe,$(PIPE_FLOW)/final.tcl,6_final)

$(PIPE)/gds.stamp: $(PIPE)/6_final.def FORCE
	$(call content_stamp,$< $(PIPE_FLOW)/stream_gds.py)

$(PIPE)/6_final.gds: $(PIPE)/gds.stamp
	$(call stream_gds,$(PIPE_FLOW)/stream_gds.py,$(PIPE)/6_final.def,$@)

$(PIPE)/picture.stamp: $(PIPE)/6_final.def FORCE
	$(call content_stamp,$< $(PIPE_FLOW)/picture.tcl)

doc/sink_pipe_layout.png: $(PIPE)/picture.stamp
	$(call layout_picture,$(PIPE_FLOW)/picture.tcl,$(PIPE)/6_final.def,$@,$(PIPE)/picture.log)

# Each timing view is written in a session with its corner alone, since with several loaded every
# view takes the slow corner's clock-to-output. The slow session also writes the abstract, the
# netlist and the constraints.
$(PIPE)/views.stamp: $(PIPE)/6_final.def FORCE
	$(call content_stamp,$< $(PIPE_COMMON) $(PIPE_FLOW)/views.tcl)

$(PIPE)/views/sink_pipe_%.lib: $(PIPE)/views.stamp
	@mkdir -p $(@D)
	$(call layout_step,sink_pipe,$(PIPE_FLOW)/views.tcl,views_$*,VIEW_CORNER=$*)

signoff-sink_pipe: $(PIPE)/6_final.gds $(PIPE_VIEWS)
	$(SIGNOFF) run -j $(THREADS) signoff/sink_pipe.toml --out build/signoff_pipe_full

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
-include flow/int_sink_eco1/eco1.mk
-include flow/int_sink_r2/r2.mk
-include flow/sink_pipe_r21/r21.mk
-include flow/int_sink_r21/r21.mk
-include flow/sink_pipe_eco2/eco2.mk
-include flow/int_sink_eco2/eco2.mk
-include flow/int_sink_eco3/eco3.mk
-include checks/checks.mk
-include checks/timing.mk
-include flow/handoff.mk

# checks on every landing: the function group with coverage and mutants, the same checks but
# coverage and mutants of ECO 1, ECO 2 and ECO 3 on their patched copies, the partition's flow through
# placement with its equivalence, floorplan and early checks, and the top's early check on its
# synthesized netlist

.PHONY: test function-checks function-checks-eco1 function-checks-eco2 function-checks-eco3 early-int_sink-synth

test: function-checks function-checks-eco1 function-checks-eco2 function-checks-eco3 ci-flow early-int_sink-synth

function-checks:
	$(SIGNOFF) run signoff/int_sink.toml --only lock,design,bench,coverage,mutants --out build/signoff_function

function-checks-eco1: source-eco1
	$(SIGNOFF) run signoff/int_sink_eco1.toml --only lock,design,bench --out build/signoff_function_eco1

function-checks-eco2: source-eco2
	$(SIGNOFF) run signoff/int_sink_eco2.toml --only lock,design,bench --out build/signoff_function_eco2

function-checks-eco3: source-eco3
	$(SIGNOFF) run signoff/int_sink_eco3.toml --only lock,design,bench --out build/signoff_function_eco3

# CI builds no partition views, so the top is judged with the partition as its RTL ports.
early-int_sink-synth: build/int_sink/1_synth.v
	$(SIGNOFF) run signoff/int_sink.toml --early $< -D pipe_views=build/no_views --out build/int_sink/signoff_early_synth

# Release 2.3: release 2.1's levels from a clean checkout to GDS, ECO 2 on each and ECO 3 on the
# top in metal alone, the sign-off command on release 2.2's partition and on ECO 3's top, the
# hand-off with its check of the views against one another, then the own checks on release 2.3.
# The top's sign-off reads the partition's report, so it comes last of the two. Every step runs
# even when an earlier one fails.
R23_CHECK_INPUTS := CLAMP_DEF=build/int_sink_eco3/6_final.def CLAMP_PIPE_LEF=build/sink_pipe_eco2/views/sink_pipe.lef \
    SCAN_PIPE_NETLIST=build/sink_pipe_eco2/6_final.v SCAN_PIPE_CHAINS=build/sink_pipe_r21/scan_chains.txt

signoff:
	@status=0; \
	$(MAKE) gds-sink_pipe_eco2 views-sink_pipe_eco2 synth-sink_pipe_eco2 || status=1; \
	$(SIGNOFF) run -j $(THREADS) signoff/sink_pipe_eco2.toml --out build/signoff_pipe_eco2_full \
	    > build/signoff_pipe_eco2.log 2>&1 & pipe=$$!; \
	$(MAKE) gds-int_sink_eco3 synth-int_sink_eco3 reset-delay-int_sink_eco3 || status=1; \
	wait $$pipe || status=1; cat build/signoff_pipe_eco2.log; \
	$(MAKE) signoff-int_sink_eco3 || status=1; \
	$(MAKE) handoff || status=1; \
	$(MAKE) -k own-checks-r23 own-checks-bad check-spares-bad check-spares-used-bad check-views check-views-bad check-reset-delay-bad \
	    checks-timing-r23 checks-timing-bad $(R23_CHECK_INPUTS) || status=1; \
	exit $$status

# Release 2.2, as make signoff built it before release 2.3, but for the hand-off and its check of
# the views, which are release 2.3's on main: release 2.1's levels from a clean checkout to GDS,
# ECO 2 on each in metal alone, the sign-off command on both ECO levels, then the own checks on
# release 2.2.
R22_CHECK_INPUTS := CLAMP_DEF=build/int_sink_eco2/6_final.def CLAMP_PIPE_LEF=build/sink_pipe_eco2/views/sink_pipe.lef \
    SCAN_PIPE_NETLIST=build/sink_pipe_eco2/6_final.v SCAN_PIPE_CHAINS=build/sink_pipe_r21/scan_chains.txt

.PHONY: signoff signoff-release-2.2 signoff-release-2.1 signoff-release-2.0 signoff-release-1.2
signoff-release-2.2:
	@status=0; \
	$(MAKE) gds-sink_pipe_eco2 views-sink_pipe_eco2 synth-sink_pipe_eco2 || status=1; \
	$(SIGNOFF) run -j $(THREADS) signoff/sink_pipe_eco2.toml --out build/signoff_pipe_eco2_full \
	    > build/signoff_pipe_eco2.log 2>&1 & pipe=$$!; \
	$(MAKE) gds-int_sink_eco2 synth-int_sink_eco2 || status=1; \
	wait $$pipe || status=1; cat build/signoff_pipe_eco2.log; \
	$(MAKE) signoff-int_sink_eco2 || status=1; \
	$(MAKE) -k own-checks-r22 own-checks-bad check-spares-bad check-spares-used-bad \
	    checks-timing-r22 checks-timing-bad $(R22_CHECK_INPUTS) || status=1; \
	exit $$status

# Release 2.1, as make signoff built it before release 2.2: both levels from a clean checkout to
# GDS, each with its spare islands, the sign-off command on each, then the own checks on both. The
# partition's sign-off runs beside the top's layout, which reads only the partition's views (the
# command itself, so that no second make touches the partition's stamps meanwhile).
R21_CHECK_INPUTS := CLAMP_DEF=build/int_sink_r21/6_final.def CLAMP_PIPE_LEF=build/sink_pipe_r21/views/sink_pipe.lef \
    SCAN_PIPE_NETLIST=build/sink_pipe_r21/6_final.v SCAN_PIPE_CHAINS=build/sink_pipe_r21/scan_chains.txt

signoff-release-2.1:
	@status=0; \
	$(MAKE) gds-sink_pipe_r21 views-sink_pipe_r21 || status=1; \
	$(SIGNOFF) run -j $(THREADS) signoff/sink_pipe_r21.toml --out build/signoff_pipe_r21_full \
	    > build/signoff_pipe_r21.log 2>&1 & pipe=$$!; \
	$(MAKE) gds-int_sink_r21 || status=1; \
	wait $$pipe || status=1; cat build/signoff_pipe_r21.log; \
	$(MAKE) signoff-int_sink_r21 || status=1; \
	$(MAKE) -k own-checks-r21 own-checks-bad check-spares-bad \
	    checks-timing-r21 checks-timing-bad $(R21_CHECK_INPUTS) || status=1; \
	exit $$status

# Release 2.0, as make signoff built it before release 2.1: release 1.1's partition and release
# 2.0's top, the sign-off command on each, and the own checks on the top.
signoff-release-2.0:
	@status=0; \
	$(MAKE) gds-int_sink_r2 || status=1; \
	$(MAKE) signoff-sink_pipe || status=1; \
	$(MAKE) signoff-int_sink_r2 || status=1; \
	$(MAKE) -k own-checks-r2 own-checks-bad checks-timing-r2 checks-timing-bad \
	    CLAMP_DEF=build/int_sink_r2/6_final.def || status=1; \
	exit $$status

# Release 1.2, as make signoff built it before release 2.0: release 1.1's levels, ECO 1 on that
# top, the sign-off command on each, and the own checks on both tops.
signoff-release-1.2:
	@status=0; \
	$(MAKE) signoff-sink_pipe || status=1; \
	$(MAKE) signoff-int_sink || status=1; \
	$(MAKE) signoff-int_sink_eco1 || status=1; \
	$(MAKE) -k own-checks own-checks-bad checks-timing checks-timing-bad || status=1; \
	$(MAKE) -k own-checks-eco1 checks-timing-eco1 || status=1; \
	exit $$status

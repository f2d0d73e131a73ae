# Release 2.0 of the top: release 1.2's function (the frozen RTL with ECO 1's patch, as
# source-eco1 makes it) in a new layout of the top around release 1.1's partition. Floorplan,
# scan, placement, routing and the final step are the release's scripts; the clock tree, the
# repairs and the last ECO stage are this folder's, and so are its settings and the list of
# flops off the chains.

R2 := build/int_sink_r2
R2_FLOW := flow/int_sink_r2
R2_RTL := $(ECO1_RTL)
R2_COMMON := $(TOP_COMMON) $(R2_FLOW)/settings.tcl
R2_STEP_ENV := $(TOP_VIEWS) TOP_SETTINGS=$(R2_FLOW)/settings.tcl

.PHONY: synth-int_sink_r2 floorplan-int_sink_r2 place-int_sink_r2 cts-int_sink_r2 grt-int_sink_r2 \
    route-int_sink_r2 gds-int_sink_r2 picture-int_sink_r2 timing-int_sink_r2 signoff-int_sink_r2

synth-int_sink_r2: $(R2)/1_synth.v
floorplan-int_sink_r2: $(R2)/2_floorplan.odb
place-int_sink_r2: $(R2)/3_place.odb
cts-int_sink_r2: $(R2)/4_cts.odb
grt-int_sink_r2: $(R2)/5_1_grt.odb
route-int_sink_r2: $(R2)/6_final.def
gds-int_sink_r2: $(R2)/6_final.gds
picture-int_sink_r2: doc/int_sink_r2_layout.png

# synthesis of the patched RTL with the release's script and constraints, as for ECO 1

$(R2)/synth.stamp: $(ECO1)/source.done FORCE
	$(call content_stamp,$(R2_RTL) $(TOP_FLOW)/platform.tcl $(TOP_SDC) tools/synth.tcl)

$(R2)/1_synth.v: $(R2)/synth.stamp
	$(call synthesize_into,int_sink,$(R2),$(TOP_FLOW)/int_sink.sdc,$(R2_RTL),$(TOP_UNITS))

$(R2)/floorplan.stamp: $(R2)/1_synth.v $(PIPE_ABSTRACT) $(PIPE_VIEWS) FORCE
	$(call content_stamp,$< $(PIPE_ABSTRACT) $(PIPE_VIEWS) $(R2_COMMON) $(TOP_FLOW)/floorplan.tcl \
	    $(TOP_FLOW)/pins.tcl $(TOP_FLOW)/pins.cfg $(TOP_FLOW)/pdn.tcl $(TOP_FLOW)/bumps.tcl $(TOP_FLOW)/bumps.csv)

$(R2)/2_floorplan.odb: $(R2)/floorplan.stamp
	$(call layout_step,int_sink_r2,$(TOP_FLOW)/floorplan.tcl,2_floorplan,$(R2_STEP_ENV))

$(R2)/scan.stamp: $(R2)/2_floorplan.odb FORCE
	$(call content_stamp,$< $(R2_COMMON) $(R2_FLOW)/scan_excluded.txt $(TOP_FLOW)/scan_cells.tcl \
	    $(TOP_FLOW)/scan.tcl flow/common/scan.tcl flow/common/scan_cells.tcl)

$(R2)/2_2_scan.odb: $(R2)/scan.stamp
	$(call layout_step,int_sink_r2,$(TOP_FLOW)/scan.tcl,2_2_scan,$(R2_STEP_ENV))

$(R2)/place.stamp: $(R2)/2_2_scan.odb FORCE
	$(call content_stamp,$< $(R2_COMMON) $(R2_FLOW)/scan_excluded.txt $(TOP_FLOW)/scan_cells.tcl \
	    $(TOP_FLOW)/place.tcl $(TOP_FLOW)/scan_stitch.tcl flow/common/scan_stitch.tcl flow/common/scan_cells.tcl \
	    $(PIPE)/scan_chains.txt)

$(R2)/3_place.odb: $(R2)/place.stamp
	$(call layout_step,int_sink_r2,$(TOP_FLOW)/place.tcl,3_place,$(R2_STEP_ENV))

R2_CLOCK := $(TOP_FLOW)/clock_procs.tcl $(R2_FLOW)/clock_procs.tcl tools/repair_options.tcl $(PIPE_INSERTION)

$(R2)/cts.stamp: $(R2)/3_place.odb FORCE
	$(call content_stamp,$< $(R2_COMMON) $(R2_CLOCK) $(TOP_FLOW)/cts.tcl $(R2_FLOW)/cts_repair.tcl)

$(R2)/4_cts.odb: $(R2)/cts.stamp
	$(call layout_step,int_sink_r2,$(TOP_FLOW)/cts.tcl,4_1_cts,$(R2_STEP_ENV))
	$(call layout_step,int_sink_r2,$(R2_FLOW)/cts_repair.tcl,4_2_repair,$(R2_STEP_ENV))

$(R2)/grt.stamp: $(R2)/4_cts.odb FORCE
	$(call content_stamp,$< $(R2_COMMON) $(R2_CLOCK) $(R2_FLOW)/global_route.tcl)

$(R2)/5_1_grt.odb: $(R2)/grt.stamp
	$(call layout_step,int_sink_r2,$(R2_FLOW)/global_route.tcl,5_1_grt,$(R2_STEP_ENV))

$(R2)/route.stamp: $(R2)/5_1_grt.odb FORCE
	$(call content_stamp,$< $(R2_COMMON) $(R2_CLOCK) $(TOP_FLOW)/route.tcl $(R2_FLOW)/eco.tcl $(R2_FLOW)/eco_hold.tcl $(R2_FLOW)/extract.tcl \
	    $(TOP_FLOW)/final.tcl flow/common/final.tcl)

$(R2)/6_final.def: $(R2)/route.stamp
	$(call layout_step,int_sink_r2,$(TOP_FLOW)/route.tcl,5_route,$(R2_STEP_ENV))
	$(call layout_step,int_sink_r2,$(R2_FLOW)/eco.tcl,5_2_eco,$(R2_STEP_ENV))
	$(call layout_step,int_sink_r2,$(R2_FLOW)/eco_hold.tcl,5_3_eco,$(R2_STEP_ENV))
	$(call layout_step,int_sink_r2,$(TOP_FLOW)/final.tcl,6_final,$(R2_STEP_ENV))

$(R2)/6_final.gds: export PIPE_GDS := $(PIPE)/6_final.gds
$(R2)/6_final.gds: $(R2)/6_final.def $(PIPE)/6_final.gds $(TOP_FLOW)/stream_gds.py
	$(call stream_gds,$(TOP_FLOW)/stream_gds.py,$<,$@)

doc/int_sink_r2_layout.png: export PIPE_LEF := $(PIPE_ABSTRACT)
doc/int_sink_r2_layout.png: $(R2)/6_final.def $(TOP_FLOW)/picture.tcl $(PIPE_ABSTRACT)
	$(call layout_picture,$(TOP_FLOW)/picture.tcl,$<,$@,$(R2)/picture.log)

# where the delay cells sit and what the header registers face, at each corner, on sign-off's
# export of the routed top
R2_SIGNOFF ?= build/signoff_r2_full
$(R2)/analysis_%.txt: $(R2)/6_final.def $(R2_FLOW)/hold_analysis.tcl FORCE
	$(call layout_step,int_sink_r2,$(R2_FLOW)/hold_analysis.tcl,analysis_$*,$(TOP_VIEWS) \
	    ANALYSIS_ODB=$(R2)/6_final.odb ANALYSIS_SPEF=$(R2_SIGNOFF)/parasitics/$(if $(filter slow,$*),SS,FF).spef \
	    ANALYSIS_CORNER=$* ANALYSIS_OUT=$@)

timing-int_sink_r2: $(R2)/6_final.def
	$(SIGNOFF) run signoff/int_sink_r2.toml -j $(TOP_THREADS) --only slack,electrical,clocks \
	    --out build/signoff_r2_timing

signoff-int_sink_r2: $(R2)/6_final.gds $(PIPE)/6_final.gds $(PIPE_VIEWS)
	$(SIGNOFF) run signoff/int_sink_r2.toml -j $(TOP_THREADS) --out build/signoff_r2_full

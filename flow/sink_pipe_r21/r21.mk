# Release 2.1 of the partition: release 1.1's partition laid out anew with spare islands. The
# function, scripts and constraints are release 1.1's (flow/sink_pipe); this folder adds the
# spare stage after placement.

PIPE21 := build/sink_pipe_r21
PIPE21_FLOW := flow/sink_pipe_r21
PIPE21_SPARES := flow/common/spares.tcl flow/common/spare_kinds.cfg $(PIPE21_FLOW)/spares.cfg $(PIPE21_FLOW)/spares.tcl
PIPE21_VIEWS := $(foreach corner,$(PIPE_VIEW_CORNERS),$(PIPE21)/views/sink_pipe_$(corner).lib)

.PHONY: synth-sink_pipe_r21 place-sink_pipe_r21 cts-sink_pipe_r21 route-sink_pipe_r21 gds-sink_pipe_r21 \
    views-sink_pipe_r21 signoff-sink_pipe_r21 picture-sink_pipe_r21 timing-sink_pipe_r21

synth-sink_pipe_r21: $(PIPE21)/1_synth.v
place-sink_pipe_r21: $(PIPE21)/3_place.odb
cts-sink_pipe_r21: $(PIPE21)/4_cts.odb
route-sink_pipe_r21: $(PIPE21)/6_final.def
gds-sink_pipe_r21: $(PIPE21)/6_final.gds
views-sink_pipe_r21: $(PIPE21_VIEWS)
picture-sink_pipe_r21: doc/sink_pipe_r21_layout.png

$(PIPE21)/synth.stamp: FORCE
	$(call content_stamp,$(PIPE_RTL) $(PIPE_FLOW)/platform.tcl $(PIPE_SDC) tools/synth.tcl)

$(PIPE21)/1_synth.v: $(PIPE21)/synth.stamp
	$(call synthesize_into,sink_pipe,$(PIPE21),$(PIPE_FLOW)/sink_pipe.sdc,$(PIPE_RTL),$(PIPE_UNITS))

$(PIPE21)/floorplan.stamp: $(PIPE21)/1_synth.v FORCE
	$(call content_stamp,$< $(PIPE_COMMON) $(PIPE_FLOW)/floorplan.tcl $(PIPE_FLOW)/pdn.tcl \
	    $(PIPE_FLOW)/pins.cfg $(PIPE_FLOW)/scan_cells.tcl flow/common/scan_cells.tcl)

$(PIPE21)/2_1_floorplan.odb: $(PIPE21)/floorplan.stamp
	$(call layout_step,sink_pipe_r21,$(PIPE_FLOW)/floorplan.tcl,2_1_floorplan)

$(PIPE21)/scan.stamp: $(PIPE21)/2_1_floorplan.odb FORCE
	$(call content_stamp,$< $(PIPE_COMMON) $(PIPE_FLOW)/scan.tcl $(PIPE_FLOW)/scan_cells.tcl \
	    flow/common/scan.tcl flow/common/scan_cells.tcl)

$(PIPE21)/2_2_scan.odb: $(PIPE21)/scan.stamp
	$(call layout_step,sink_pipe_r21,$(PIPE_FLOW)/scan.tcl,2_2_scan)

# placement as release 1.1's, then the spare islands on it
$(PIPE21)/place.stamp: $(PIPE21)/2_2_scan.odb FORCE
	$(call content_stamp,$< $(PIPE_COMMON) $(PIPE_FLOW)/place.tcl $(PIPE_FLOW)/scan_stitch.tcl \
	    $(PIPE_FLOW)/scan_cells.tcl flow/common/scan_stitch.tcl flow/common/scan_cells.tcl $(PIPE21_SPARES))

$(PIPE21)/3_place.odb: $(PIPE21)/place.stamp
	$(call layout_step,sink_pipe_r21,$(PIPE_FLOW)/place.tcl,3_1_place)
	mv $(PIPE21)/3_place.odb $(PIPE21)/3_1_place.odb
	$(call layout_step,sink_pipe_r21,$(PIPE21_FLOW)/spares.tcl,3_2_spares)

$(PIPE21)/cts.stamp: $(PIPE21)/3_place.odb FORCE
	$(call content_stamp,$< $(PIPE_COMMON) $(PIPE_FLOW)/cts.tcl $(PIPE_FLOW)/cts_repair.tcl)

$(PIPE21)/4_cts.odb: $(PIPE21)/cts.stamp
	$(call layout_step,sink_pipe_r21,$(PIPE_FLOW)/cts.tcl,4_1_cts)
	$(call layout_step,sink_pipe_r21,$(PIPE_FLOW)/cts_repair.tcl,4_2_repair)

$(PIPE21)/route.stamp: $(PIPE21)/4_cts.odb FORCE
	$(call content_stamp,$< $(PIPE_COMMON) $(PIPE_FLOW)/global_route.tcl $(PIPE_FLOW)/route.tcl \
	    $(PIPE_FLOW)/eco.tcl $(PIPE_FLOW)/final.tcl flow/common/final.tcl)

$(PIPE21)/6_final.def: $(PIPE21)/route.stamp
	$(call layout_step,sink_pipe_r21,$(PIPE_FLOW)/global_route.tcl,5_1_grt)
	$(call layout_step,sink_pipe_r21,$(PIPE_FLOW)/route.tcl,5_route)
	$(call layout_step,sink_pipe_r21,$(PIPE_FLOW)/eco.tcl,5_3_eco)
	$(call layout_step,sink_pipe_r21,$(PIPE_FLOW)/final.tcl,6_final)

$(PIPE21)/gds.stamp: $(PIPE21)/6_final.def FORCE
	$(call content_stamp,$< $(PIPE_FLOW)/stream_gds.py)

$(PIPE21)/6_final.gds: $(PIPE21)/gds.stamp
	$(call stream_gds,$(PIPE_FLOW)/stream_gds.py,$(PIPE21)/6_final.def,$@)

$(PIPE21)/picture.stamp: $(PIPE21)/6_final.def FORCE
	$(call content_stamp,$< $(PIPE_FLOW)/picture.tcl)

doc/sink_pipe_r21_layout.png: $(PIPE21)/picture.stamp
	$(call layout_picture,$(PIPE_FLOW)/picture.tcl,$(PIPE21)/6_final.def,$@,$(PIPE21)/picture.log)

# each timing view in a session of its own, as for release 1.1
$(PIPE21)/views.stamp: $(PIPE21)/6_final.def FORCE
	$(call content_stamp,$< $(PIPE_COMMON) $(PIPE_FLOW)/views.tcl)

$(PIPE21)/views/sink_pipe_%.lib: $(PIPE21)/views.stamp
	@mkdir -p $(@D)
	$(call layout_step,sink_pipe_r21,$(PIPE_FLOW)/views.tcl,views_$*,VIEW_CORNER=$*)

timing-sink_pipe_r21: $(PIPE21)/6_final.def
	$(SIGNOFF) run -j $(THREADS) signoff/sink_pipe_r21.toml --only slack,electrical,clocks --out build/signoff_pipe_r21_timing

signoff-sink_pipe_r21: $(PIPE21)/6_final.gds $(PIPE21_VIEWS)
	$(SIGNOFF) run -j $(THREADS) signoff/sink_pipe_r21.toml --out build/signoff_pipe_r21_full

# spare islands on the routed partition, drawn by KLayout
SPARE_PICTURE_LEF := $(foreach flavor,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef)

.PHONY: picture-spares-sink_pipe_r21
picture-spares-sink_pipe_r21: doc/sink_pipe_r21_spares.png

doc/sink_pipe_r21_spares.png: $(PIPE21)/6_final.def flow/common/spare_picture.py
	$(KLAYOUT_PYTHON) flow/common/spare_picture.py $< $@ 1000 $(SPARE_PICTURE_LEF) $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
	    > $(PIPE21)/spare_picture.log 2>&1 || { tail -20 $(PIPE21)/spare_picture.log; exit 1; }

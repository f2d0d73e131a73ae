# Release 2.1 of the top: release 2.0's function and flow around release 2.1's partition, with the
# top's own spare islands inserted after placement, and the partition's registers counted as the
# clock-offset check counts them (flow/int_sink_r21/clock_procs.tcl, through CLOCK_PROCS_EXTRA).

R21 := build/int_sink_r21
R21_FLOW := flow/int_sink_r21
R21_COMMON := $(TOP_COMMON) $(R2_FLOW)/settings.tcl $(R21_FLOW)/settings.tcl
R21_STEP_ENV := PIPE_VIEWS=$(PIPE21)/views TOP_SETTINGS=$(R21_FLOW)/settings.tcl \
    CLOCK_PROCS_EXTRA=$(R21_FLOW)/clock_procs.tcl
R21_SPARES := flow/common/spares.tcl flow/common/spare_kinds.cfg $(R21_FLOW)/spares.cfg $(R21_FLOW)/spares.tcl
PIPE21_ABSTRACT := $(PIPE21)/views/sink_pipe.lef
$(PIPE21_ABSTRACT): $(PIPE21_VIEWS) ;
PIPE21_INSERTION := $(foreach corner,slow fast,$(foreach kind,insertion pins slew,$(PIPE21)/views/sink_pipe_$(corner).$(kind)))
$(PIPE21_INSERTION): $(PIPE21_VIEWS) ;

.PHONY: synth-int_sink_r21 place-int_sink_r21 cts-int_sink_r21 grt-int_sink_r21 route-int_sink_r21 \
    gds-int_sink_r21 picture-int_sink_r21 timing-int_sink_r21 signoff-int_sink_r21

synth-int_sink_r21: $(R21)/1_synth.v
place-int_sink_r21: $(R21)/3_place.odb
cts-int_sink_r21: $(R21)/4_cts.odb
grt-int_sink_r21: $(R21)/5_1_grt.odb
route-int_sink_r21: $(R21)/6_final.def
gds-int_sink_r21: $(R21)/6_final.gds
picture-int_sink_r21: doc/int_sink_r21_layout.png

$(R21)/synth.stamp: $(ECO1)/source.done FORCE
	$(call content_stamp,$(R2_RTL) $(TOP_FLOW)/platform.tcl $(TOP_SDC) tools/synth.tcl)

$(R21)/1_synth.v: $(R21)/synth.stamp
	$(call synthesize_into,int_sink,$(R21),$(TOP_FLOW)/int_sink.sdc,$(R2_RTL),$(TOP_UNITS))

$(R21)/floorplan.stamp: $(R21)/1_synth.v $(PIPE21_ABSTRACT) $(PIPE21_VIEWS) FORCE
	$(call content_stamp,$< $(PIPE21_ABSTRACT) $(PIPE21_VIEWS) $(R21_COMMON) $(TOP_FLOW)/floorplan.tcl \
	    $(TOP_FLOW)/pins.tcl $(TOP_FLOW)/pins.cfg $(TOP_FLOW)/pdn.tcl $(TOP_FLOW)/bumps.tcl $(TOP_FLOW)/bumps.csv)

$(R21)/2_floorplan.odb: $(R21)/floorplan.stamp
	$(call layout_step,int_sink_r21,$(TOP_FLOW)/floorplan.tcl,2_floorplan,$(R21_STEP_ENV))

$(R21)/scan.stamp: $(R21)/2_floorplan.odb FORCE
	$(call content_stamp,$< $(R21_COMMON) $(R2_FLOW)/scan_excluded.txt $(TOP_FLOW)/scan_cells.tcl \
	    $(TOP_FLOW)/scan.tcl flow/common/scan.tcl flow/common/scan_cells.tcl $(R21_FLOW)/arbiter.tcl)

$(R21)/2_2_scan.odb: $(R21)/scan.stamp
	$(call layout_step,int_sink_r21,$(TOP_FLOW)/scan.tcl,2_2_scan,$(R21_STEP_ENV))
	mv $(R21)/2_2_scan.odb $(R21)/2_2_1_scan.odb
	$(call layout_step,int_sink_r21,$(R21_FLOW)/arbiter.tcl,2_3_arbiter,$(R21_STEP_ENV))

# placement as release 2.0's, then the spare islands on it
$(R21)/place.stamp: $(R21)/2_2_scan.odb FORCE
	$(call content_stamp,$< $(R21_COMMON) $(R2_FLOW)/scan_excluded.txt $(TOP_FLOW)/scan_cells.tcl \
	    $(TOP_FLOW)/place.tcl $(TOP_FLOW)/scan_stitch.tcl flow/common/scan_stitch.tcl flow/common/scan_cells.tcl \
	    $(PIPE21)/scan_chains.txt $(R21_SPARES))

$(R21)/3_place.odb: $(R21)/place.stamp
	$(call layout_step,int_sink_r21,$(TOP_FLOW)/place.tcl,3_1_place,$(R21_STEP_ENV))
	mv $(R21)/3_place.odb $(R21)/3_1_place.odb
	$(call layout_step,int_sink_r21,$(R21_FLOW)/spares.tcl,3_2_spares,$(R21_STEP_ENV))

R21_CLOCK := $(TOP_FLOW)/clock_procs.tcl $(R2_FLOW)/clock_procs.tcl $(R21_FLOW)/clock_procs.tcl \
    tools/repair_options.tcl $(PIPE21_INSERTION)

$(R21)/cts.stamp: $(R21)/3_place.odb FORCE
	$(call content_stamp,$< $(R21_COMMON) $(R21_CLOCK) $(TOP_FLOW)/cts.tcl $(R2_FLOW)/cts_repair.tcl)

$(R21)/4_cts.odb: $(R21)/cts.stamp
	$(call layout_step,int_sink_r21,$(TOP_FLOW)/cts.tcl,4_1_cts,$(R21_STEP_ENV))
	$(call layout_step,int_sink_r21,$(R2_FLOW)/cts_repair.tcl,4_2_repair,$(R21_STEP_ENV))

$(R21)/grt.stamp: $(R21)/4_cts.odb FORCE
	$(call content_stamp,$< $(R21_COMMON) $(R21_CLOCK) $(R2_FLOW)/global_route.tcl)

$(R21)/5_1_grt.odb: $(R21)/grt.stamp
	$(call layout_step,int_sink_r21,$(R2_FLOW)/global_route.tcl,5_1_grt,$(R21_STEP_ENV))

$(R21)/route.stamp: $(R21)/5_1_grt.odb FORCE
	$(call content_stamp,$< $(R21_COMMON) $(R21_CLOCK) $(TOP_FLOW)/route.tcl $(R2_FLOW)/eco.tcl $(R2_FLOW)/eco_hold.tcl \
	    $(R2_FLOW)/extract.tcl $(TOP_FLOW)/final.tcl flow/common/final.tcl)

$(R21)/6_final.def: $(R21)/route.stamp
	$(call layout_step,int_sink_r21,$(TOP_FLOW)/route.tcl,5_route,$(R21_STEP_ENV))
	$(call layout_step,int_sink_r21,$(R2_FLOW)/eco.tcl,5_2_eco,$(R21_STEP_ENV))
	$(call layout_step,int_sink_r21,$(R2_FLOW)/eco_hold.tcl,5_3_eco,$(R21_STEP_ENV))
	$(call layout_step,int_sink_r21,$(TOP_FLOW)/final.tcl,6_final,$(R21_STEP_ENV))

$(R21)/6_final.gds: export PIPE_GDS := $(PIPE21)/6_final.gds
$(R21)/6_final.gds: $(R21)/6_final.def $(PIPE21)/6_final.gds $(TOP_FLOW)/stream_gds.py
	$(call stream_gds,$(TOP_FLOW)/stream_gds.py,$<,$@)

doc/int_sink_r21_layout.png: export PIPE_LEF := $(PIPE21_ABSTRACT)
doc/int_sink_r21_layout.png: $(R21)/6_final.def $(TOP_FLOW)/picture.tcl $(PIPE21_ABSTRACT)
	$(call layout_picture,$(TOP_FLOW)/picture.tcl,$<,$@,$(R21)/picture.log)

timing-int_sink_r21: $(R21)/6_final.def
	$(SIGNOFF) run signoff/int_sink_r21.toml -j $(TOP_THREADS) --only slack,electrical,clocks \
	    --out build/signoff_r21_timing

signoff-int_sink_r21: $(R21)/6_final.gds $(PIPE21)/6_final.gds $(PIPE21_VIEWS)
	$(SIGNOFF) run signoff/int_sink_r21.toml -j $(TOP_THREADS) --out build/signoff_r21_full

# spare islands of the top on its routed layout, with the partitions as blocks
.PHONY: picture-spares-int_sink_r21
picture-spares-int_sink_r21: doc/int_sink_r21_spares.png

doc/int_sink_r21_spares.png: $(R21)/6_final.def flow/common/spare_picture.py $(PIPE21_ABSTRACT)
	$(KLAYOUT_PYTHON) flow/common/spare_picture.py $< $@ 1600 $(SPARE_PICTURE_LEF) \
	    $(PLATFORM_DIR)/lef/fakeram7_128x64.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PIPE21_ABSTRACT) \
	    > $(R21)/spare_picture.log 2>&1 || { tail -20 $(R21)/spare_picture.log; exit 1; }

# ECO 1's added cells at their places in release 1.2's top, mapped by kind and distance onto the
# spares of release 2.1's top; the run record is written by the script
.PHONY: map-eco1-spares-r21
map-eco1-spares-r21: $(R21)/6_final.def $(ECO1)/6_final.def
	python3 flow/int_sink_r21/eco1_spare_map.py $(ECO1)/6_final.def $(ECO1)/eco_netlist.txt $(R21)/6_final.def \
	    --kinds flow/common/spare_kinds.cfg --config $(R21_FLOW)/spares.cfg --lef $(SPARE_CELL_LEFS) \
	    --output runs/eco1_spare_mapping.rst

# the spare islands of both levels in doc/integration.rst, between its marker comments
.PHONY: integration-spares
integration-spares: $(PIPE21)/6_final.def $(R21)/6_final.def flow/common/spare_table.py
	@grep -q '^\.\. spare tables begin' $(INTEGRATION_DOC) && grep -q '^\.\. spare tables end' $(INTEGRATION_DOC) \
	    || { echo "$(INTEGRATION_DOC) lacks the spare tables' markers"; exit 1; }
	@{ sed -n '1,/^\.\. spare tables begin/p' $(INTEGRATION_DOC); \
	  echo; \
	  echo "The tables below are generated by \`\`make integration-spares\`\` from the routed layouts of both levels."; \
	  echo; \
	  python3 flow/common/spare_table.py $(PIPE21)/6_final.def --lef-dir $(PLATFORM_DIR)/lef \
	      --title "Spare islands of sink_pipe, release 2.1 (um from the partition's origin)" || exit 1; \
	  python3 flow/common/spare_table.py $(R21)/6_final.def --lef-dir $(PLATFORM_DIR)/lef \
	      --title "Spare islands of int_sink, release 2.1 (um from the die's origin)" || exit 1; \
	  sed -n '/^\.\. spare tables end/,$$p' $(INTEGRATION_DOC); } > $(INTEGRATION_DOC).new
	@mv $(INTEGRATION_DOC).new $(INTEGRATION_DOC)
	@echo "$(INTEGRATION_DOC): spare tables from $(PIPE21)/6_final.def and $(R21)/6_final.def"

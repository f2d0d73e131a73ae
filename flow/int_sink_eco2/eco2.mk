# ECO 2 on release 2.1's routed top (section ECO 2 of the plan), around release 2.2's partition,
# whose abstract is release 2.1's. The patched RTL copy is made by flow/sink_pipe_eco2/eco2.mk.

TE2 := build/int_sink_eco2
TE2_FLOW := flow/int_sink_eco2
TE2_RTL := $(addprefix $(ECO2_SOURCE)/,$(filter rtl/%,$(TOP_RTL))) $(filter-out rtl/%,$(TOP_RTL))
TE2_STEP_ENV := PIPE_VIEWS=$(PE2)/views TOP_SETTINGS=$(R21_FLOW)/settings.tcl RELEASE_DIR=$(R21)
TE2_COMMON := $(R21_COMMON) $(PE2_ABSTRACT) $(PE2_VIEWS)

$(TE2)/synth.stamp: $(ECO2)/source.done FORCE
	$(call content_stamp,$(TE2_RTL) $(TOP_FLOW)/platform.tcl $(TOP_SDC) tools/synth.tcl)

$(TE2)/1_synth.v: $(TE2)/synth.stamp
	$(call synthesize_into,int_sink,$(TE2),$(TOP_FLOW)/int_sink.sdc,$(TE2_RTL),$(TOP_UNITS))

TE2_ECO := $(TE2_FLOW)/spare_map.txt $(TE2_FLOW)/eco_netlist.tcl flow/common/eco_spares.tcl

$(TE2)/netlist.stamp: $(R21)/6_final.def $(PE2_VIEWS) FORCE
	$(call content_stamp,$< $(TE2_COMMON) $(TE2_ECO))

$(TE2)/1_eco_netlist.def: $(TE2)/netlist.stamp
	$(call layout_step,int_sink_eco2,$(TE2_FLOW)/eco_netlist.tcl,1_eco_netlist,$(TE2_STEP_ENV))
	@grep '^eco: .*nets to route' $(TE2)/1_eco_netlist.log

$(TE2)/route.stamp: $(TE2)/1_eco_netlist.def FORCE
	$(call content_stamp,$< $(TE2_COMMON) $(TE2_FLOW)/eco_route.tcl flow/common/eco_spares.tcl)

$(TE2)/5_eco_scratch.def: $(TE2)/route.stamp
	$(call layout_step,int_sink_eco2,$(TE2_FLOW)/eco_route.tcl,5_eco_route,$(TE2_STEP_ENV))
	@grep '^eco: .*nets held' $(TE2)/5_eco_route.log

# The final database is release 2.1's with the map applied again and the changed nets' wiring
# read in, so that everything else, the views too, stays as the release wrote it. Its DEF may
# differ from the release's only in the changed nets.
$(TE2)/final.stamp: $(TE2)/5_eco_scratch.def FORCE
	$(call content_stamp,$< $(R21)/6_final.odb $(TE2_COMMON) $(TE2_ECO) $(TE2_FLOW)/final.tcl flow/common/final.tcl)

$(TE2)/6_final.def: $(TE2)/final.stamp flow/common/eco_def_diff.py
	$(call layout_step,int_sink_eco2,$(TE2_FLOW)/final.tcl,6_final,$(TE2_STEP_ENV))
	python3 flow/common/eco_def_diff.py $(R21)/6_final.def $@ --nets $(TE2)/eco_nets.txt \
	    --removed $(TE2)/eco_removed_nets.txt > $(TE2)/eco_def_diff.txt || { cat $(TE2)/eco_def_diff.txt; rm -f $@; exit 1; }
	@tail -1 $(TE2)/eco_def_diff.txt

$(TE2)/6_final.gds: export PIPE_GDS := $(PE2)/6_final.gds
$(TE2)/6_final.gds: $(TE2)/6_final.def $(PE2)/6_final.gds $(TOP_FLOW)/stream_gds.py
	$(call stream_gds,$(TOP_FLOW)/stream_gds.py,$<,$@)

.PHONY: synth-int_sink_eco2 route-int_sink_eco2 gds-int_sink_eco2 timing-int_sink_eco2 signoff-int_sink_eco2
synth-int_sink_eco2: $(TE2)/1_synth.v
route-int_sink_eco2: $(TE2)/6_final.def
gds-int_sink_eco2: $(TE2)/6_final.gds

timing-int_sink_eco2: $(TE2)/6_final.def
	$(SIGNOFF) run signoff/int_sink_eco2.toml -j $(TOP_THREADS) --only slack,electrical,clocks \
	    --out build/signoff_eco2_timing

signoff-int_sink_eco2: $(TE2)/6_final.gds $(PE2)/6_final.gds $(PE2_VIEWS) $(TE2)/1_synth.v
	$(SIGNOFF) run signoff/int_sink_eco2.toml -j $(TOP_THREADS) --out build/signoff_eco2_full

# the top's islands on its routed layout, those that ECO 2 uses marked
.PHONY: picture-spares-int_sink_eco2
picture-spares-int_sink_eco2: doc/int_sink_eco2_spares.png

doc/int_sink_eco2_spares.png: $(TE2)/6_final.def $(TE2_FLOW)/spare_map.txt flow/common/spare_picture.py $(PE2_ABSTRACT)
	$(KLAYOUT_PYTHON) flow/common/spare_picture.py $< $@ 1600 $(SPARE_PICTURE_LEF) \
	    $(PLATFORM_DIR)/lef/fakeram7_128x64.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PE2_ABSTRACT) \
	    --used $(TE2_FLOW)/spare_map.txt > $(TE2)/spare_picture.log 2>&1 || { tail -20 $(TE2)/spare_picture.log; exit 1; }

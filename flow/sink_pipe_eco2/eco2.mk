# ECO 2 (release 2.2): a miss on a port with path enable reports, and every report carries the
# report format revision 1 in bits 255 to 248. The change is made in metal alone on release 2.1's
# routed layouts at both levels, by rewiring spare cells of release 2.1's islands (section ECO 2
# of the plan). Release 2.1's RTL, scripts and builds stay as they are: ECO 2's patches in eco/ are
# applied over ECO 1's to a copy of the RTL, the reference model and the testbench.

ECO2 := build/eco2
ECO2_SOURCE := $(ECO2)/source
ECO2_PATCHES := $(sort $(wildcard eco/eco1_*.patch)) $(sort $(wildcard eco/eco2_*.patch))
ECO2_COPIED := $(call json_files,design.json) model/int_sink_model.sv tb/int_sink_tb_pkg.sv tb/int_sink_tb.sv

.PHONY: source-eco2

source-eco2: $(ECO2)/source.done

# patched copy of the RTL, the model and the testbench
$(ECO2)/source.stamp: FORCE
	$(call content_stamp,$(ECO2_COPIED) $(ECO2_PATCHES))

$(ECO2)/source.done: $(ECO2)/source.stamp
	@rm -rf $(ECO2_SOURCE)
	@for file in $(ECO2_COPIED); do mkdir -p $(ECO2_SOURCE)/$$(dirname $$file); cp $$file $(ECO2_SOURCE)/$$file; done
	@for patch in $(ECO2_PATCHES); do patch -s -p1 -d $(ECO2_SOURCE) < $$patch || exit 1; echo "applied $$patch"; done
	@touch $@

# The partition's patched RTL, synthesized with release 2.1's script and constraints
PE2 := build/sink_pipe_eco2
PE2_FLOW := flow/sink_pipe_eco2
PE2_RTL := $(addprefix $(ECO2_SOURCE)/,$(PIPE_RTL))

$(PE2)/synth.stamp: $(ECO2)/source.done FORCE
	$(call content_stamp,$(PE2_RTL) $(PIPE_FLOW)/platform.tcl $(PIPE_SDC) tools/synth.tcl)

$(PE2)/1_synth.v: $(PE2)/synth.stamp
	$(call synthesize_into,sink_pipe,$(PE2),$(PIPE_FLOW)/sink_pipe.sdc,$(PE2_RTL),$(PIPE_UNITS))

.PHONY: synth-sink_pipe_eco2
synth-sink_pipe_eco2: $(PE2)/1_synth.v

# The changed logic on release 2.1's routed partition, by the committed table of spares. The map
# is checked against the patched RTL by the sign-off command's equivalence check (files.synth).
PE2_ECO := $(PE2_FLOW)/spare_map.txt $(PE2_FLOW)/eco_netlist.tcl flow/common/eco_spares.tcl

$(PE2)/netlist.stamp: $(PIPE21)/6_final.def FORCE
	$(call content_stamp,$< $(PIPE_COMMON) $(PE2_ECO))

$(PE2)/1_eco_netlist.def: $(PE2)/netlist.stamp
	$(call layout_step,sink_pipe_eco2,$(PE2_FLOW)/eco_netlist.tcl,1_eco_netlist,RELEASE_DIR=$(PIPE21))
	@grep '^eco: .*nets to route' $(PE2)/1_eco_netlist.log

# Only the changed nets are routed, in a scratch database that holds every other wire as fixed
# metal.
$(PE2)/route.stamp: $(PE2)/1_eco_netlist.def FORCE
	$(call content_stamp,$< $(PIPE_COMMON) $(PE2_FLOW)/eco_route.tcl flow/common/eco_spares.tcl)

$(PE2)/5_eco_scratch.def: $(PE2)/route.stamp
	$(call layout_step,sink_pipe_eco2,$(PE2_FLOW)/eco_route.tcl,5_eco_route)
	@grep '^eco: .*nets held' $(PE2)/5_eco_route.log

# The final database is release 2.1's with the map applied again and the changed nets' wiring
# read in, so that everything else, the views too, stays as the release wrote it. Its DEF may
# differ from the release's only in the changed nets.
$(PE2)/final.stamp: $(PE2)/5_eco_scratch.def FORCE
	$(call content_stamp,$< $(PIPE21)/6_final.odb $(PIPE_COMMON) $(PE2_ECO) $(PE2_FLOW)/final.tcl flow/common/final.tcl)

$(PE2)/6_final.def: $(PE2)/final.stamp flow/common/eco_def_diff.py
	$(call layout_step,sink_pipe_eco2,$(PE2_FLOW)/final.tcl,6_final,RELEASE_DIR=$(PIPE21))
	python3 flow/common/eco_def_diff.py $(PIPE21)/6_final.def $@ --nets $(PE2)/eco_nets.txt \
	    --removed $(PE2)/eco_removed_nets.txt > $(PE2)/eco_def_diff.txt || { cat $(PE2)/eco_def_diff.txt; rm -f $@; exit 1; }
	@tail -1 $(PE2)/eco_def_diff.txt

$(PE2)/gds.stamp: $(PE2)/6_final.def FORCE
	$(call content_stamp,$< $(PIPE_FLOW)/stream_gds.py)

$(PE2)/6_final.gds: $(PE2)/gds.stamp
	$(call stream_gds,$(PIPE_FLOW)/stream_gds.py,$(PE2)/6_final.def,$@)

# each timing view in a session of its own, as for release 2.1
PE2_VIEWS := $(foreach corner,$(PIPE_VIEW_CORNERS),$(PE2)/views/sink_pipe_$(corner).lib)
PE2_ABSTRACT := $(PE2)/views/sink_pipe.lef
$(PE2_ABSTRACT): $(PE2_VIEWS) ;
PE2_INSERTION := $(foreach corner,slow fast,$(foreach kind,insertion pins slew,$(PE2)/views/sink_pipe_$(corner).$(kind)))
$(PE2_INSERTION): $(PE2_VIEWS) ;

$(PE2)/views.stamp: $(PE2)/6_final.def FORCE
	$(call content_stamp,$< $(PIPE_COMMON) $(PIPE_FLOW)/views.tcl)

$(PE2)/views/sink_pipe_%.lib: $(PE2)/views.stamp
	@mkdir -p $(@D)
	$(call layout_step,sink_pipe_eco2,$(PIPE_FLOW)/views.tcl,views_$*,VIEW_CORNER=$*)

.PHONY: route-sink_pipe_eco2 gds-sink_pipe_eco2 views-sink_pipe_eco2 timing-sink_pipe_eco2 signoff-sink_pipe_eco2
route-sink_pipe_eco2: $(PE2)/6_final.def
gds-sink_pipe_eco2: $(PE2)/6_final.gds
views-sink_pipe_eco2: $(PE2_VIEWS)

timing-sink_pipe_eco2: $(PE2)/6_final.def
	$(SIGNOFF) run -j $(THREADS) signoff/sink_pipe_eco2.toml --only slack,electrical,clocks --out build/signoff_pipe_eco2_timing

signoff-sink_pipe_eco2: $(PE2)/6_final.gds $(PE2_VIEWS) $(PE2)/1_synth.v
	$(SIGNOFF) run -j $(THREADS) signoff/sink_pipe_eco2.toml --out build/signoff_pipe_eco2_full

# the islands on the routed partition, those that ECO 2 uses marked
.PHONY: picture-spares-sink_pipe_eco2
picture-spares-sink_pipe_eco2: doc/sink_pipe_eco2_spares.png

doc/sink_pipe_eco2_spares.png: $(PE2)/6_final.def $(PE2_FLOW)/spare_map.txt flow/common/spare_picture.py
	$(KLAYOUT_PYTHON) flow/common/spare_picture.py $< $@ 1000 $(SPARE_PICTURE_LEF) $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
	    --used $(PE2_FLOW)/spare_map.txt > $(PE2)/spare_picture.log 2>&1 || { tail -20 $(PE2)/spare_picture.log; exit 1; }

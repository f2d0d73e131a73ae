# ECO 1 on release 1.1: the report FIFO's write side takes its reset through a synchronizer. The
# release's RTL, testbench and scripts stay as they are. The patches in eco/ are applied to a copy
# of the RTL and the testbench, and the ECO works on the release's routed top.

ECO1 := build/int_sink_eco1
ECO1_SOURCE := $(ECO1)/source
ECO1_PATCHES := $(sort $(wildcard eco/eco1_*.patch))
ECO1_COPIED := $(call json_files,design.json) tb/int_sink_tb_pkg.sv tb/int_sink_tb.sv

.PHONY: source-eco1

source-eco1: $(ECO1)/source.done

# patched copy of the RTL and the testbench
$(ECO1)/source.stamp: FORCE
	$(call content_stamp,$(ECO1_COPIED) $(ECO1_PATCHES))

$(ECO1)/source.done: $(ECO1)/source.stamp
	@rm -rf $(ECO1_SOURCE)
	@for file in $(ECO1_COPIED); do mkdir -p $(ECO1_SOURCE)/$$(dirname $$file); cp $$file $(ECO1_SOURCE)/$$file; done
	@for patch in $(ECO1_PATCHES); do patch -s -p1 -d $(ECO1_SOURCE) < $$patch || exit 1; echo "applied $$patch"; done
	@touch $@

# synthesis of the patched RTL with the release's script and constraints
ECO1_RTL := $(addprefix $(ECO1_SOURCE)/,$(filter rtl/%,$(TOP_RTL))) $(filter-out rtl/%,$(TOP_RTL))

$(ECO1)/synth.stamp: $(ECO1)/source.done FORCE
	$(call content_stamp,$(ECO1_RTL) $(TOP_FLOW)/platform.tcl $(TOP_SDC) tools/synth.tcl)

$(ECO1)/1_synth.v: $(ECO1)/synth.stamp
	$(call synthesize_into,int_sink,$(ECO1),$(TOP_FLOW)/int_sink.sdc,$(ECO1_RTL),$(TOP_UNITS))

# The patch: cones whose value changed, from the release's routed netlist and the patched one.
# Scan and the clock gates' test pins are the layout's and are held at their functional values.
ECO1_FLOW := flow/int_sink_eco1
ECO1_LEF := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(PLATFORM_DIR)/lef/fakeram7_128x64.lef \
    $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PIPE_ABSTRACT)

$(ECO1)/cones.stamp: $(ECO1)/1_synth.v $(TOP)/6_final.def FORCE
	$(call content_stamp,$(ECO1)/1_synth.v $(TOP)/6_final.v $(ECO1_FLOW)/eco_cones.py $(PIPE_ABSTRACT))

$(ECO1)/eco_cones.tcl: $(ECO1)/cones.stamp
	python3 $(ECO1_FLOW)/eco_cones.py --routed $(TOP)/6_final.v --patched $(ECO1)/1_synth.v \
	    --lef $(ECO1_LEF) --liberty $(LIBERTY_SLOW) --held scan_en test_mode --inserted 'scan_out*' \
	    --output $@ > $(ECO1)/eco_cones.txt || { tail -5 $(ECO1)/eco_cones.txt; rm -f $@; exit 1; }
	@head -1 $(ECO1)/eco_cones.txt

# the release's routed top with the patch, the new cells placed with every other cell locked
$(ECO1)/netlist.stamp: $(ECO1)/eco_cones.tcl FORCE
	$(call content_stamp,$< $(TOP)/6_final.odb $(TOP_COMMON) $(ECO1_FLOW)/eco_netlist.tcl)

$(ECO1)/1_eco_netlist.odb: $(ECO1)/netlist.stamp
	$(call layout_step,int_sink_eco1,$(ECO1_FLOW)/eco_netlist.tcl,1_eco_netlist,$(TOP_VIEWS) RELEASE_DIR=$(TOP))
	@grep '^eco:' $(ECO1)/1_eco_netlist.log

# the changed nets routed again, timing, antennas and fill, then the final database and reports
$(ECO1)/route.stamp: $(ECO1)/1_eco_netlist.odb FORCE
	$(call content_stamp,$< $(TOP_COMMON) $(ECO1_FLOW)/eco_route.tcl $(ECO1_FLOW)/final.tcl flow/common/final.tcl)

$(ECO1)/6_final.def: $(ECO1)/route.stamp
	$(call layout_step,int_sink_eco1,$(ECO1_FLOW)/eco_route.tcl,5_eco,$(TOP_VIEWS))
	@grep '^eco:' $(ECO1)/5_eco.log
	$(call layout_step,int_sink_eco1,$(ECO1_FLOW)/final.tcl,6_final,$(TOP_VIEWS))

$(ECO1)/6_final.gds: export PIPE_GDS := $(PIPE)/6_final.gds
$(ECO1)/6_final.gds: $(ECO1)/6_final.def $(PIPE)/6_final.gds $(TOP_FLOW)/stream_gds.py
	$(call stream_gds,$(TOP_FLOW)/stream_gds.py,$<,$@)

.PHONY: route-eco1 gds-eco1 signoff-int_sink_eco1
route-eco1: $(ECO1)/6_final.def
gds-eco1: $(ECO1)/6_final.gds

signoff-int_sink_eco1: $(ECO1)/6_final.gds $(PIPE)/6_final.gds $(PIPE_VIEWS)
	$(SIGNOFF) run signoff/int_sink_eco1.toml -j $(TOP_THREADS) --out build/signoff_eco1_full

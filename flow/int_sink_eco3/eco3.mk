# ECO 3 (release 2.3): rpt_tvalid is low from the assertion of a management reset. The egress's
# valid register is cleared at the first management edge of the reset, so the pin is gated with
# the management reset synchronizer's output, whose assertion is asynchronous (section ECO 3 of the
# plan). The change is made in metal alone on release 2.2's routed top, on a spare cell of its
# islands; the partition is release 2.2's. Release 2.2's RTL copy, scripts and builds stay as they
# are: ECO 3's patches in eco/ are applied over ECO 1's and ECO 2's to a copy of the RTL and the
# testbench.

ECO3 := build/eco3
ECO3_SOURCE := $(ECO3)/source
ECO3_PATCHES := $(sort $(wildcard eco/eco1_*.patch)) $(sort $(wildcard eco/eco2_*.patch)) $(sort $(wildcard eco/eco3_*.patch))
ECO3_COPIED := $(ECO2_COPIED)

.PHONY: source-eco3

source-eco3: $(ECO3)/source.done

# patched copy of the RTL, the model and the testbench
$(ECO3)/source.stamp: FORCE
	$(call content_stamp,$(ECO3_COPIED) $(ECO3_PATCHES))

$(ECO3)/source.done: $(ECO3)/source.stamp
	@rm -rf $(ECO3_SOURCE)
	@for file in $(ECO3_COPIED); do mkdir -p $(ECO3_SOURCE)/$$(dirname $$file); cp $$file $(ECO3_SOURCE)/$$file; done
	@for patch in $(ECO3_PATCHES); do patch -s -p1 -d $(ECO3_SOURCE) < $$patch || exit 1; echo "applied $$patch"; done
	@touch $@

# The top's patched RTL, synthesized with release 2.1's script and constraints
TE3 := build/int_sink_eco3
TE3_FLOW := flow/int_sink_eco3
TE3_RTL := $(addprefix $(ECO3_SOURCE)/,$(filter rtl/%,$(TOP_RTL))) $(filter-out rtl/%,$(TOP_RTL))
TE3_STEP_ENV := PIPE_VIEWS=$(PE2)/views TOP_SETTINGS=$(R21_FLOW)/settings.tcl RELEASE_DIR=$(TE2)
TE3_COMMON := $(TE2_COMMON)

$(TE3)/synth.stamp: $(ECO3)/source.done FORCE
	$(call content_stamp,$(TE3_RTL) $(TOP_FLOW)/platform.tcl $(TOP_SDC) tools/synth.tcl)

$(TE3)/1_synth.v: $(TE3)/synth.stamp
	$(call synthesize_into,int_sink,$(TE3),$(TOP_FLOW)/int_sink.sdc,$(TE3_RTL),$(TOP_UNITS))

# The changed logic on release 2.2's routed top, by the committed table of spares. The map is
# checked against the patched RTL by the sign-off command's equivalence check (files.synth).
TE3_ECO := $(TE3_FLOW)/spare_map.txt $(TE3_FLOW)/eco_netlist.tcl flow/common/eco_spares.tcl

$(TE3)/netlist.stamp: $(TE2)/6_final.def $(PE2_VIEWS) FORCE
	$(call content_stamp,$< $(TE3_COMMON) $(TE3_ECO))

$(TE3)/1_eco_netlist.def: $(TE3)/netlist.stamp
	$(call layout_step,int_sink_eco3,$(TE3_FLOW)/eco_netlist.tcl,1_eco_netlist,$(TE3_STEP_ENV))
	@grep '^eco: .*nets to route' $(TE3)/1_eco_netlist.log

# Only the changed nets are routed, in a scratch database that holds every other wire as fixed
# metal.
$(TE3)/route.stamp: $(TE3)/1_eco_netlist.def FORCE
	$(call content_stamp,$< $(TE3_COMMON) $(TE3_FLOW)/eco_route.tcl flow/common/eco_spares.tcl)

$(TE3)/5_eco_scratch.def: $(TE3)/route.stamp
	$(call layout_step,int_sink_eco3,$(TE3_FLOW)/eco_route.tcl,5_eco_route,$(TE3_STEP_ENV))
	@grep '^eco: .*nets held' $(TE3)/5_eco_route.log

# The final database is release 2.2's with the map applied again and the changed nets' wiring
# read in, so that everything else, the views too, stays as the release wrote it. Its DEF may
# differ from the release's only in the changed nets.
$(TE3)/final.stamp: $(TE3)/5_eco_scratch.def FORCE
	$(call content_stamp,$< $(TE2)/6_final.odb $(TE3_COMMON) $(TE3_ECO) $(TE3_FLOW)/final.tcl flow/common/final.tcl)

$(TE3)/6_final.def: $(TE3)/final.stamp flow/common/eco_def_diff.py
	$(call layout_step,int_sink_eco3,$(TE3_FLOW)/final.tcl,6_final,$(TE3_STEP_ENV))
	python3 flow/common/eco_def_diff.py $(TE2)/6_final.def $@ --nets $(TE3)/eco_nets.txt \
	    --removed $(TE3)/eco_removed_nets.txt > $(TE3)/eco_def_diff.txt || { cat $(TE3)/eco_def_diff.txt; rm -f $@; exit 1; }
	@tail -1 $(TE3)/eco_def_diff.txt

$(TE3)/6_final.gds: export PIPE_GDS := $(PE2)/6_final.gds
$(TE3)/6_final.gds: $(TE3)/6_final.def $(PE2)/6_final.gds $(TOP_FLOW)/stream_gds.py
	$(call stream_gds,$(TOP_FLOW)/stream_gds.py,$<,$@)

.PHONY: synth-int_sink_eco3 route-int_sink_eco3 gds-int_sink_eco3 timing-int_sink_eco3 signoff-int_sink_eco3
synth-int_sink_eco3: $(TE3)/1_synth.v
route-int_sink_eco3: $(TE3)/6_final.def
gds-int_sink_eco3: $(TE3)/6_final.gds

timing-int_sink_eco3: $(TE3)/6_final.def
	$(SIGNOFF) run signoff/int_sink_eco3.toml -j $(TOP_THREADS) --only slack,electrical,clocks \
	    --out build/signoff_eco3_timing

signoff-int_sink_eco3: $(TE3)/6_final.gds $(PE2)/6_final.gds $(PE2_VIEWS) $(TE3)/1_synth.v
	$(SIGNOFF) run signoff/int_sink_eco3.toml -j $(TOP_THREADS) --out build/signoff_eco3_full

# the top's islands on its routed layout, those that ECO 2 and ECO 3 use marked
.PHONY: picture-spares-int_sink_eco3
picture-spares-int_sink_eco3: doc/int_sink_eco3_spares.png

doc/int_sink_eco3_spares.png: $(TE3)/6_final.def $(TE3_FLOW)/spare_map.txt $(TE2_FLOW)/spare_map.txt flow/common/spare_picture.py $(PE2_ABSTRACT)
	$(KLAYOUT_PYTHON) flow/common/spare_picture.py $< $@ 1600 $(SPARE_PICTURE_LEF) \
	    $(PLATFORM_DIR)/lef/fakeram7_128x64.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PE2_ABSTRACT) \
	    --used $(TE2_FLOW)/spare_map.txt --used $(TE3_FLOW)/spare_map.txt > $(TE3)/spare_picture.log 2>&1 || { tail -20 $(TE3)/spare_picture.log; exit 1; }

# Delay from the fall of mgmt_rst_n to the fall of rpt_tvalid at the pins, at each corner in a
# session of its own; the interface gives the slow corner's latest figure.
TE3_RESET_DELAY := $(foreach corner,slow fast,$(TE3)/reset_delay_$(corner).txt)

.PHONY: reset-delay-int_sink_eco3
reset-delay-int_sink_eco3: $(TE3)/reset_delay.txt

$(TE3_RESET_DELAY): $(TE3)/reset_delay_%.txt: $(TE3)/6_final.def $(TE3_FLOW)/reset_delay.tcl
	$(call layout_step,int_sink_eco3,$(TE3_FLOW)/reset_delay.tcl,reset_delay_$*,DELAY_CORNER=$* $(TE3_STEP_ENV))

$(TE3)/reset_delay.txt: $(TE3_RESET_DELAY)
	@for corner in slow fast; do \
	    awk -v corner=$$corner '/^Path Type:/ { kind = $$3 } /data arrival time/ { print "reset to rpt_tvalid:", corner, kind, $$1, "ps"; n++ } \
	        END { if (n != 2) { print "reset to rpt_tvalid: " corner ": no path found" > "/dev/stderr"; exit 1 } }' \
	        $(TE3)/reset_delay_$$corner.txt || exit 1; \
	done > $@.new && mv $@.new $@
	@cat $@

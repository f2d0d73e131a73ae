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
$(ECO1)/1_synth.v: GATESYN := taskset -c $(TOP_CPUS) gatesyn

$(ECO1)/synth.stamp: $(ECO1)/source.done FORCE
	$(call content_stamp,$(ECO1_RTL) $(TOP_FLOW)/platform.tcl $(TOP_SDC) tools/synth.tcl)

$(ECO1)/1_synth.v: $(ECO1)/synth.stamp
	$(call synthesize_into,int_sink,$(ECO1),$(TOP_FLOW)/int_sink.sdc,$(ECO1_RTL),$(TOP_UNITS))

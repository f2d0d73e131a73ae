# int_sink top: synthesis around the hardened partition, floorplan, placement

TOP := build/int_sink
TOP_FLOW := flow/int_sink
TOP_RTL := rtl/pkg/int_sink_pkg.sv \
    rtl/common/cell_clamp.sv rtl/common/cell_clock_gate.sv rtl/common/cell_reset_sync.sv rtl/common/cell_sync.sv \
    rtl/top/thr_ram.sv rtl/top/fifo_ram.sv rtl/top/hdr_fanout.sv rtl/top/cfg_decoder.sv rtl/top/thr_store.sv \
    rtl/top/rpt_merge.sv rtl/top/rpt_fifo.sv rtl/top/rpt_egress.sv rtl/top/pwr_seq.sv rtl/top/pipe_clamp.sv \
    rtl/top/int_sink.sv $(TOP_FLOW)/sink_pipe_box.v
# The units that hold synchronizers or clamps stay flat, so that the constraints name their
# registers and gates alike before and after synthesis.
TOP_UNITS := hdr_fanout cfg_decoder thr_store rpt_merge rpt_egress
TOP_SDC := $(TOP_FLOW)/int_sink.sdc $(TOP_FLOW)/int_sink_pipes_off.sdc $(TOP_FLOW)/int_sink_shift.sdc \
    $(TOP_FLOW)/int_sink_common.sdc $(TOP_FLOW)/int_sink_crossings.sdc
TOP_COMMON := $(TOP_FLOW)/platform.tcl $(TOP_SDC)

# The partition's hand-off views, which its flow writes from the routed database: the abstract
# and the slow-corner timing.
PIPE_ABSTRACT := $(PIPE)/views/sink_pipe.lef
PIPE_TIMING := $(PIPE)/views/sink_pipe_slow.lib
$(PIPE_ABSTRACT): $(PIPE_TIMING) ;

.PHONY: synth-int_sink floorplan-int_sink place-int_sink early-int_sink

synth-int_sink: $(TOP)/1_synth.v
floorplan-int_sink: $(TOP)/2_floorplan.odb
place-int_sink: $(TOP)/3_place.odb

$(TOP)/synth.stamp: FORCE
	$(call content_stamp,$(TOP_RTL) $(TOP_COMMON) tools/synth.tcl)

$(TOP)/1_synth.v: $(TOP)/synth.stamp
	$(call synthesize,int_sink,$(TOP_FLOW)/int_sink.sdc,$(TOP_RTL),$(TOP_UNITS))

$(TOP)/floorplan.stamp: $(TOP)/1_synth.v $(PIPE_ABSTRACT) $(PIPE_TIMING) FORCE
	$(call content_stamp,$< $(PIPE_ABSTRACT) $(PIPE_TIMING) $(TOP_COMMON) $(TOP_FLOW)/floorplan.tcl \
	    $(TOP_FLOW)/pins.tcl $(TOP_FLOW)/pins.cfg $(TOP_FLOW)/pdn.tcl $(TOP_FLOW)/bumps.tcl \
	    $(wildcard $(TOP_FLOW)/bumps.csv))

$(TOP)/2_floorplan.odb: export PIPE_LEF := $(PIPE_ABSTRACT)
$(TOP)/2_floorplan.odb $(TOP)/3_place.odb: export PIPE_LIB := $(PIPE_TIMING)
$(TOP)/2_floorplan.odb: $(TOP)/floorplan.stamp
	$(call layout_step,int_sink,$(TOP_FLOW)/floorplan.tcl,2_floorplan)

$(TOP)/place.stamp: $(TOP)/2_floorplan.odb FORCE
	$(call content_stamp,$< $(TOP_COMMON) $(TOP_FLOW)/place.tcl)

$(TOP)/3_place.odb: $(TOP)/place.stamp
	$(call layout_step,int_sink,$(TOP_FLOW)/place.tcl,3_place)

early-int_sink: $(TOP)/3_place.odb
	$(call early_signoff,int_sink,$(TOP)/3_place.def)

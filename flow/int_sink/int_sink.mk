# int_sink top: synthesis around the hardened partition, floorplan, scan, placement, clock tree,
# routing, GDS and sign-off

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
TOP_COMMON := $(TOP_FLOW)/platform.tcl $(TOP_FLOW)/settings.tcl $(TOP_SDC)
TOP_SCAN := $(TOP_FLOW)/scan_cells.tcl $(TOP_FLOW)/scan_excluded.txt

# The partition's hand-off views, which its flow writes from the routed database: the abstract
# and a timing view for each corner.
PIPE_ABSTRACT := $(PIPE)/views/sink_pipe.lef
$(PIPE_ABSTRACT): $(PIPE_VIEWS) ;
TOP_VIEWS := PIPE_VIEWS=$(PIPE)/views
# the partition's mean register insertion delay, and that of the registers behind each pin, which
# its view step writes beside each view
PIPE_INSERTION := $(PIPE)/views/sink_pipe_slow.insertion $(PIPE)/views/sink_pipe_fast.insertion \
    $(PIPE)/views/sink_pipe_slow.pins $(PIPE)/views/sink_pipe_fast.pins
$(filter %.insertion,$(PIPE_INSERTION)): $(PIPE)/views/sink_pipe_%.insertion: $(PIPE)/views/sink_pipe_%.lib ;
$(filter %.pins,$(PIPE_INSERTION)): $(PIPE)/views/sink_pipe_%.pins: $(PIPE)/views/sink_pipe_%.lib ;

.PHONY: synth-int_sink floorplan-int_sink scan-int_sink place-int_sink cts-int_sink route-int_sink \
    gds-int_sink picture-int_sink timing-int_sink signoff-int_sink early-int_sink

synth-int_sink: $(TOP)/1_synth.v
floorplan-int_sink: $(TOP)/2_floorplan.odb
scan-int_sink: $(TOP)/2_2_scan.odb
place-int_sink: $(TOP)/3_place.odb
cts-int_sink: $(TOP)/4_cts.odb
route-int_sink: $(TOP)/6_final.def
gds-int_sink: $(TOP)/6_final.gds
picture-int_sink: doc/int_sink_layout.png

$(TOP)/synth.stamp: FORCE
	$(call content_stamp,$(TOP_RTL) $(TOP_FLOW)/platform.tcl $(TOP_SDC) tools/synth.tcl)

$(TOP)/1_synth.v: $(TOP)/synth.stamp
	$(call synthesize,int_sink,$(TOP_FLOW)/int_sink.sdc,$(TOP_RTL),$(TOP_UNITS))

$(TOP)/floorplan.stamp: $(TOP)/1_synth.v $(PIPE_ABSTRACT) $(PIPE_VIEWS) FORCE
	$(call content_stamp,$< $(PIPE_ABSTRACT) $(PIPE_VIEWS) $(TOP_COMMON) $(TOP_FLOW)/floorplan.tcl \
	    $(TOP_FLOW)/pins.tcl $(TOP_FLOW)/pins.cfg $(TOP_FLOW)/pdn.tcl $(TOP_FLOW)/bumps.tcl \
	    $(wildcard $(TOP_FLOW)/bumps.csv))

$(TOP)/2_floorplan.odb: $(TOP)/floorplan.stamp
	$(call top_layout_step,$(TOP_FLOW)/floorplan.tcl,2_floorplan,$(TOP_VIEWS))

$(TOP)/scan.stamp: $(TOP)/2_floorplan.odb FORCE
	$(call content_stamp,$< $(TOP_COMMON) $(TOP_SCAN) $(TOP_FLOW)/scan.tcl flow/common/scan.tcl \
	    flow/common/scan_cells.tcl)

$(TOP)/2_2_scan.odb: $(TOP)/scan.stamp
	$(call top_layout_step,$(TOP_FLOW)/scan.tcl,2_2_scan,$(TOP_VIEWS))

$(TOP)/place.stamp: $(TOP)/2_2_scan.odb FORCE
	$(call content_stamp,$< $(TOP_COMMON) $(TOP_SCAN) $(TOP_FLOW)/place.tcl $(TOP_FLOW)/scan_stitch.tcl \
	    flow/common/scan_stitch.tcl flow/common/scan_cells.tcl $(PIPE)/scan_chains.txt)

$(TOP)/3_place.odb: $(TOP)/place.stamp
	$(call top_layout_step,$(TOP_FLOW)/place.tcl,3_place,$(TOP_VIEWS))

$(TOP)/cts.stamp: $(TOP)/3_place.odb FORCE
	$(call content_stamp,$< $(TOP_COMMON) $(TOP_FLOW)/cts.tcl $(TOP_FLOW)/cts_repair.tcl $(TOP_FLOW)/clock_procs.tcl \
	    $(PIPE_INSERTION))

$(TOP)/4_cts.odb: $(TOP)/cts.stamp
	$(call top_layout_step,$(TOP_FLOW)/cts.tcl,4_1_cts,$(TOP_VIEWS))
	$(call top_layout_step,$(TOP_FLOW)/cts_repair.tcl,4_2_repair,$(TOP_VIEWS))

$(TOP)/route.stamp: $(TOP)/4_cts.odb FORCE
	$(call content_stamp,$< $(TOP_COMMON) $(TOP_FLOW)/global_route.tcl $(TOP_FLOW)/route.tcl \
	    $(TOP_FLOW)/eco.tcl $(TOP_FLOW)/final.tcl flow/common/final.tcl $(TOP_FLOW)/clock_procs.tcl $(PIPE_INSERTION))

$(TOP)/6_final.def: $(TOP)/route.stamp
	$(call top_layout_step,$(TOP_FLOW)/global_route.tcl,5_1_grt,$(TOP_VIEWS))
	$(call top_layout_step,$(TOP_FLOW)/route.tcl,5_route,$(TOP_VIEWS))
	$(call top_layout_step,$(TOP_FLOW)/eco.tcl,5_3_eco,$(TOP_VIEWS))
	$(call top_layout_step,$(TOP_FLOW)/final.tcl,6_final,$(TOP_VIEWS))

# cells from the kit, the partition from its own GDS; the memories have no layout
$(TOP)/6_final.gds: export PIPE_GDS := $(PIPE)/6_final.gds
$(TOP)/6_final.gds: $(TOP)/6_final.def $(PIPE)/6_final.gds $(TOP_FLOW)/stream_gds.py
	$(call stream_gds,$(TOP_FLOW)/stream_gds.py,$<,$@)

doc/int_sink_layout.png: export PIPE_LEF := $(PIPE_ABSTRACT)
doc/int_sink_layout.png: $(TOP)/6_final.def $(TOP_FLOW)/picture.tcl $(PIPE_ABSTRACT)
	$(call layout_picture,$(TOP_FLOW)/picture.tcl,$<,$@,$(TOP)/picture.log)

# timing and electrical checks of the layout, between layouts
timing-int_sink: $(TOP)/6_final.def
	$(SIGNOFF) run signoff/int_sink.toml -j $(TOP_THREADS) --only slack,electrical,clocks \
	    --out build/signoff_top_timing

signoff-int_sink: $(TOP)/6_final.gds $(PIPE)/6_final.gds $(PIPE_VIEWS)
	$(SIGNOFF) run signoff/int_sink.toml -j $(TOP_THREADS) --out build/signoff_top_full

early-int_sink: $(TOP)/3_place.odb
	$(call early_signoff,int_sink,$(TOP)/3_place.def)

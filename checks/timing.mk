# None of these targets rebuilds a layout. Each reads what the last runs left, and fails where
# that is missing or older than its layout.

CHECKS_TIMING := build/checks_timing

# Sign-off exports of the two levels: the netlist in layout/ and each corner's parasitics in
# parasitics/. A run on another export names it, such as TOP_SIGNOFF=build/signoff_top_timing,
# or ECO1_SIGNOFF and R2_SIGNOFF for ECO 1's top and release 2.0's.
TOP_SIGNOFF ?= build/signoff_top_full
PIPE_SIGNOFF ?= build/signoff_pipe_full
ECO1_SIGNOFF ?= build/signoff_eco1_full
R2_SIGNOFF ?= build/signoff_r2_full
R2_LAYOUT ?= build/int_sink_r2/6_final.def
R21_SIGNOFF ?= build/signoff_r21_full
PIPE21_SIGNOFF ?= build/signoff_pipe_r21_full
R21_LAYOUT ?= build/int_sink_r21/6_final.def
TOP_LAYOUT := build/int_sink/6_final.def
PIPE_LAYOUT := build/sink_pipe/6_final.def
PIPE_LEF := build/sink_pipe/views/sink_pipe.lef
TOP_CHECKS_TIMING := $(CHECKS_TIMING)

FLAT_CORNERS := slow fast
FLAT_MODES := func=flow/int_sink/int_sink.sdc pipes_off=flow/int_sink/int_sink_pipes_off.sdc \
    shift=flow/int_sink/int_sink_shift.sdc
FLAT_DESIGN = FLAT_TOP=int_sink FLAT_INSTANCES="u_pipe0 u_pipe1 u_pipe2 u_pipe3" FLAT_CLOCK_PIN=clk \
    FLAT_TOP_NETLIST=$(TOP_SIGNOFF)/layout/final.v FLAT_TOP_LAYOUT=$(TOP_LAYOUT) \
    FLAT_TOP_SPEF=$(TOP_SIGNOFF)/parasitics/%CORNER%.spef \
    FLAT_PARTITION_NETLIST=$(PIPE_SIGNOFF)/layout/final.v FLAT_PARTITION_LAYOUT=$(PIPE_LAYOUT) \
    FLAT_PARTITION_SPEF=$(PIPE_SIGNOFF)/parasitics/%CORNER%.spef

# A boundary path is one cycle from a register at one level to a register at the other. The
# partition's budgets split that cycle at its pins, each side counted from its own level's mean
# clock arrival, and leave nothing for an offset between the levels' clocks but the setup
# uncertainty of 28 ps. The skew of every such pair is held to that, either way.
SKEW_MARGIN := 0
SKEW_SPARES :=
SKEW_SETTINGS = SKEW_BOUND=28 SKEW_MARGIN=$(SKEW_MARGIN) SKEW_EXCLUDED="scan_* pipe_id*" SKEW_SPARES="$(SKEW_SPARES)" \
    SKEW_GROUPS="header=hdr_* threshold=thr_wr_* credit=rpt_credit strip=strip_* report=rpt_valid,rpt_data* sequencer=rst_n,ready,idle"

# small two-level design of the failing cases, with one of its partition's parasitics, and the
# same partitions behind clamps
SMALL_CASE := tests/cases/hierarchy_small
small_design = FLAT_TOP=small_top FLAT_INSTANCES="u_part0 u_part1" FLAT_CLOCK_PIN=clk \
    FLAT_TOP_NETLIST=$(SMALL_CASE)/top.v FLAT_TOP_LAYOUT= FLAT_TOP_SPEF=$(SMALL_CASE)/top.spef \
    FLAT_PARTITION_NETLIST=$(SMALL_CASE)/partition.v FLAT_PARTITION_LAYOUT= \
    FLAT_PARTITION_SPEF=$(SMALL_CASE)/$(1).spef
SMALL_SLOW_WIRE = $(call small_design,partition_slow_wire)
SMALL_CLAMPED = FLAT_TOP=clamped_top FLAT_INSTANCES="u_part0 u_part1" FLAT_CLOCK_PIN=clk \
    FLAT_TOP_NETLIST=$(SMALL_CASE)/clamped_top.v FLAT_TOP_LAYOUT= FLAT_TOP_SPEF=$(SMALL_CASE)/clamped_top.spef \
    FLAT_PARTITION_NETLIST=$(SMALL_CASE)/partition.v FLAT_PARTITION_LAYOUT= \
    FLAT_PARTITION_SPEF=$(SMALL_CASE)/partition.spef FLAT_CLAMPED_MODES=pipes_off
SMALL_LATE_CLOCK = $(call small_design,partition_late_clock) SKEW_BOUND=28 SKEW_EXCLUDED= \
    SKEW_GROUPS="forward=data_in return=data_out"
# the same pairs inside a wider bound, but not by its margin
SMALL_LATE_CLOCK_MARGIN = $(call small_design,partition_late_clock) SKEW_BOUND=70 SKEW_MARGIN=10 SKEW_EXCLUDED= \
    SKEW_GROUPS="forward=data_in return=data_out"

MEMORIES := fakeram_256x64,fakeram7_128x64,fakeregfile_128x64

.PHONY: check-flat-timing check-flat-timing-bad check-vt check-vt-bad check-skew check-skew-bad \
    check-layout check-layout-bad checks-timing checks-timing-bad \
    checks-timing-eco1 check-flat-timing-eco1 check-vt-eco1 check-skew-eco1 check-layout-eco1 \
    checks-timing-r2 check-flat-timing-r2 check-vt-r2 check-skew-r2 check-layout-r2 \
    checks-timing-r21 check-flat-timing-r21 check-vt-r21 check-skew-r21 check-layout-r21 \
    checks-timing-r22 check-flat-timing-r22 check-vt-r22 check-skew-r22 check-layout-r22 \
    checks-timing-r23 check-flat-timing-r23 check-vt-r23 check-skew-r23 check-layout-r23

checks-timing: check-flat-timing check-vt check-skew check-layout
checks-timing-bad: check-flat-timing-bad check-vt-bad check-skew-bad check-layout-bad

# The same checks on ECO 1's layout and its sign-off export, with results of their own. These
# settings override the command line, like those of the ECO's other checks.
ECO1_TIMING_CHECKS := check-flat-timing-eco1 check-vt-eco1 check-skew-eco1 check-layout-eco1

checks-timing-eco1: $(ECO1_TIMING_CHECKS)

$(ECO1_TIMING_CHECKS): override TOP_SIGNOFF := $(ECO1_SIGNOFF)
$(ECO1_TIMING_CHECKS): override TOP_LAYOUT := build/int_sink_eco1/6_final.def
$(ECO1_TIMING_CHECKS): override TOP_CHECKS_TIMING := $(CHECKS_TIMING)/int_sink_eco1

# The same again on release 2.0's layout and export. A trial on another export names both, such
# as R2_SIGNOFF=build/signoff_eco1_full R2_LAYOUT=build/int_sink_eco1/6_final.def. Release 2.0
# also holds its top to release 1.2's SLVT share and every register pair 5 ps inside the bound
# of the clock offset, at both corners.
R2_TIMING_CHECKS := check-flat-timing-r2 check-vt-r2 check-skew-r2 check-layout-r2

checks-timing-r2: $(R2_TIMING_CHECKS)

$(R2_TIMING_CHECKS): override TOP_SIGNOFF := $(R2_SIGNOFF)
$(R2_TIMING_CHECKS): override TOP_LAYOUT := $(R2_LAYOUT)
$(R2_TIMING_CHECKS): override TOP_CHECKS_TIMING := $(CHECKS_TIMING)/int_sink_r2
check-vt-r2: override VT_TOP_LIMIT := 13.2
check-skew-r2: override SKEW_MARGIN := 5

# Release 2.1: both levels laid out anew, each with spare islands, read from their own sign-off
# exports. The spare flops' clocks are tied by plan, so the clock-offset check lists them apart
# from unclocked registers; the spare-cell check shows them tied.
R21_TIMING_CHECKS := check-flat-timing-r21 check-vt-r21 check-skew-r21 check-layout-r21

checks-timing-r21: $(R21_TIMING_CHECKS)

$(R21_TIMING_CHECKS): override TOP_SIGNOFF := $(R21_SIGNOFF)
$(R21_TIMING_CHECKS): override PIPE_SIGNOFF := $(PIPE21_SIGNOFF)
$(R21_TIMING_CHECKS): override TOP_LAYOUT := $(R21_LAYOUT)
$(R21_TIMING_CHECKS): override PIPE_LAYOUT := build/sink_pipe_r21/6_final.def
$(R21_TIMING_CHECKS): override PIPE_LEF := build/sink_pipe_r21/views/sink_pipe.lef
$(R21_TIMING_CHECKS): override TOP_CHECKS_TIMING := $(CHECKS_TIMING)/int_sink_r21
check-vt-r21: override VT_TOP_LIMIT := 13.2
check-skew-r21: override SKEW_MARGIN := 5
check-skew-r21: override SKEW_SPARES := spare_*

# Release 2.2: ECO 2 on both levels of release 2.1, read from their own sign-off exports, as for
# release 2.1.
R22_SIGNOFF ?= build/signoff_eco2_full
PIPE22_SIGNOFF ?= build/signoff_pipe_eco2_full
R22_TIMING_CHECKS := check-flat-timing-r22 check-vt-r22 check-skew-r22 check-layout-r22

checks-timing-r22: $(R22_TIMING_CHECKS)

$(R22_TIMING_CHECKS): override TOP_SIGNOFF := $(R22_SIGNOFF)
$(R22_TIMING_CHECKS): override PIPE_SIGNOFF := $(PIPE22_SIGNOFF)
$(R22_TIMING_CHECKS): override TOP_LAYOUT := build/int_sink_eco2/6_final.def
$(R22_TIMING_CHECKS): override PIPE_LAYOUT := build/sink_pipe_eco2/6_final.def
$(R22_TIMING_CHECKS): override PIPE_LEF := build/sink_pipe_eco2/views/sink_pipe.lef
$(R22_TIMING_CHECKS): override TOP_CHECKS_TIMING := $(CHECKS_TIMING)/int_sink_r22
check-vt-r22: override VT_TOP_LIMIT := 13.2
check-skew-r22: override SKEW_MARGIN := 5
check-skew-r22: override SKEW_SPARES := spare_*

# Release 2.3: ECO 3 on release 2.2's top, around release 2.2's partition and its export.
R23_SIGNOFF ?= build/signoff_eco3_full
R23_TIMING_CHECKS := check-flat-timing-r23 check-vt-r23 check-skew-r23 check-layout-r23

checks-timing-r23: $(R23_TIMING_CHECKS)

$(R23_TIMING_CHECKS): override TOP_SIGNOFF := $(R23_SIGNOFF)
$(R23_TIMING_CHECKS): override PIPE_SIGNOFF := $(PIPE22_SIGNOFF)
$(R23_TIMING_CHECKS): override TOP_LAYOUT := build/int_sink_eco3/6_final.def
$(R23_TIMING_CHECKS): override PIPE_LAYOUT := build/sink_pipe_eco2/6_final.def
$(R23_TIMING_CHECKS): override PIPE_LEF := build/sink_pipe_eco2/views/sink_pipe.lef
$(R23_TIMING_CHECKS): override TOP_CHECKS_TIMING := $(CHECKS_TIMING)/int_sink_r23
check-vt-r23: override VT_TOP_LIMIT := 13.2
check-skew-r23: override SKEW_MARGIN := 5
check-skew-r23: override SKEW_SPARES := spare_*

# With the pipes off, no path may leave a partition: every output must stop at a closed clamp.
check-flat-timing check-flat-timing-eco1 check-flat-timing-r2 check-flat-timing-r21 check-flat-timing-r22 check-flat-timing-r23:
	@$(call flat_timing,$(TOP_CHECKS_TIMING)/flat,$(FLAT_MODES),$(FLAT_CORNERS),$(FLAT_DESIGN) FLAT_CLAMPED_MODES=pipes_off)

# The clamped small design must pass with both clamps closed, so that its failure with one clamp
# left free comes from that clamp alone.
check-flat-timing-bad:
	@if $(call flat_timing,$(CHECKS_TIMING)/flat_bad,func=$(SMALL_CASE)/small.sdc,$(FLAT_CORNERS),$(SMALL_SLOW_WIRE) FLAT_CLAMPED_MODES=); then \
	    echo "the flat timing check passed a partition input too slow for the cycle"; exit 1; fi
	@echo "the flat timing check rejects $(SMALL_CASE)/partition_slow_wire.spef, as it must"
	@$(call flat_timing,$(CHECKS_TIMING)/flat_clamped,func=$(SMALL_CASE)/small.sdc pipes_off=$(SMALL_CASE)/clamped_off.sdc,$(FLAT_CORNERS),$(SMALL_CLAMPED)) \
	    || { echo "the flat timing check failed the small design with its clamps closed"; exit 1; }
	@if $(call flat_timing,$(CHECKS_TIMING)/flat_clamp_bad,pipes_off=$(SMALL_CASE)/clamped_one_free.sdc,$(FLAT_CORNERS),$(SMALL_CLAMPED)); then \
	    echo "the flat timing check passed a partition output behind an open clamp"; exit 1; fi
	@test $$(grep -l '^FLAT TIMING FAIL: .*closed clamp, such as u_part1/data_out timed on to capture1/D' \
	    $(CHECKS_TIMING)/flat_clamp_bad/*.log | wc -l) -eq $(words $(FLAT_CORNERS)) \
	    || { echo "the flat timing check failed $(SMALL_CASE)/clamped_one_free.sdc, but not on its open clamp"; exit 1; }
	@echo "the flat timing check rejects $(SMALL_CASE)/clamped_one_free.sdc, as it must"

VT_TOP_LIMIT :=

check-vt check-vt-eco1 check-vt-r2 check-vt-r21 check-vt-r22 check-vt-r23:
	@python3 checks/timing/vt_share.py --top $(TOP_SIGNOFF)/layout/final.v --top-module int_sink \
	    --partition $(PIPE_SIGNOFF)/layout/final.v --partition-module sink_pipe --macros $(MEMORIES) \
	    --top-layout $(TOP_LAYOUT) --partition-layout $(PIPE_LAYOUT) \
	    $(if $(VT_TOP_LIMIT),--top-limit $(VT_TOP_LIMIT))

check-vt-bad:
	@if python3 checks/timing/vt_share.py --top $(SMALL_CASE)/top.v --top-module small_top \
	    --partition tests/cases/vt_share_bad.v --partition-module small_partition; then \
	    echo "the SLVT check passed a partition of mostly SLVT cells"; exit 1; fi
	@echo "the SLVT check rejects tests/cases/vt_share_bad.v, as it must"
	@if python3 checks/timing/vt_share.py --top tests/cases/vt_share_top_bad.v --top-module small_top \
	    --partition $(SMALL_CASE)/partition.v --partition-module small_partition --top-limit 13.2; then \
	    echo "the SLVT check passed a top above its own limit"; exit 1; fi
	@echo "the SLVT check rejects tests/cases/vt_share_top_bad.v against the top's 13.2%, as it must"

check-skew check-skew-eco1 check-skew-r2 check-skew-r21 check-skew-r22 check-skew-r23:
	@$(call clock_skew,$(TOP_CHECKS_TIMING)/skew,flow/int_sink/int_sink.sdc,$(FLAT_CORNERS),$(FLAT_DESIGN) $(SKEW_SETTINGS))

check-skew-bad:
	@if $(call clock_skew,$(CHECKS_TIMING)/skew_bad,$(SMALL_CASE)/small.sdc,$(FLAT_CORNERS),$(SMALL_LATE_CLOCK)); then \
	    echo "the clock skew check passed a partition clocked late"; exit 1; fi
	@echo "the clock skew check rejects $(SMALL_CASE)/partition_late_clock.spef, as it must"
	@if $(call clock_skew,$(CHECKS_TIMING)/skew_margin_bad,$(SMALL_CASE)/small.sdc,$(FLAT_CORNERS),$(SMALL_LATE_CLOCK_MARGIN)); then \
	    echo "the clock skew check passed pairs less than its margin inside the bound"; exit 1; fi
	@test $$(grep -l '^RESULT .* 0 pairs over 70 ps, 4 more within 10 ps of it' $(CHECKS_TIMING)/skew_margin_bad/*.log | wc -l) \
	    -eq $(words $(FLAT_CORNERS)) || { echo "the clock skew check failed the wider bound, but not on its margin"; exit 1; }
	@echo "the clock skew check rejects $(SMALL_CASE)/partition_late_clock.spef held 10 ps inside a bound of 70 ps, as it must"

check-layout check-layout-eco1 check-layout-r2 check-layout-r21 check-layout-r22 check-layout-r23:
	@status=0; \
	$(call check_floorplan,--routed $(PIPE_LAYOUT),flow/sink_pipe,signoff/sink_pipe.limits.toml) \
	    || status=1; \
	$(call check_floorplan,--top $(TOP_LAYOUT),flow/int_sink,signoff/int_sink.limits.toml \
	    --partition-lef $(PIPE_LEF)) || status=1; \
	exit $$status

check-layout-bad:
	@if $(call check_floorplan,--routed tests/cases/bad_routed_partition.def,flow/sink_pipe,signoff/sink_pipe.limits.toml); then \
	    echo "the layout check passed a bad routed partition"; exit 1; fi
	@if $(call check_floorplan,--top tests/cases/bad_top.def,flow/int_sink,signoff/int_sink.limits.toml \
	    --partition-lef tests/cases/bad_top_partition.lef); then \
	    echo "the layout check passed a bad top"; exit 1; fi
	@echo "the layout check rejects tests/cases/bad_routed_partition.def and tests/cases/bad_top.def, as it must"

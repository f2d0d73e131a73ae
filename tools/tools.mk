THREADS := 6
GATESYN := gatesyn
LAYPNR := laypnr -threads $(THREADS) -no_splash -exit
EQCHECK := eqcheck
SIGNOFF := signoff
OPENROAD_PYTHON := openroad -python -no_splash -exit
OPENROAD_BATCH := openroad -threads $(THREADS) -no_splash -exit
KLAYOUT_PYTHON := $(or $(PYTHON_EXE),python3)

export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
export TMPDIR := /tmp

# slow corner of the three flavours, as flow/*/platform.tcl reads them
LIBERTY_SLOW := $(foreach flavor,LVT RVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,\
    $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(flavor)_SS_nldm_*.lib*)))

# A stamp holds the content hashes of a stage's inputs and is rewritten only when one of them
# changes, so a stage runs again for a new input and not for a new date.
# $(call content_stamp,FILES)
define content_stamp
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs changed: $@"; fi
endef

# messages of a constraint that names nothing, or that then does nothing
UNMATCHED_CONSTRAINT := \[WARNING (STA-036[3-8]|STA-0471)\]|Warning: \[SDC-002\]

# $(call check_constraints,LOG)
define check_constraints
	@if grep -E '$(UNMATCHED_CONSTRAINT)' $(1); then echo "$(1): a constraint matches nothing"; exit 1; fi
endef

# $(call synthesize,DESIGN,SDC,SOURCES,UNITS)
define synthesize
	@mkdir -p build/$(1)
	@rm -f build/$(1)/1_synth.v
	UNITS="$(4)" $(GATESYN) tools/synth.tcl $(1) build/$(1) $(2) $(3) > build/$(1)/synth.log 2>&1 \
	    || { tail -20 build/$(1)/synth.log; exit 1; }
	@grep -E 'FLOW-04[0-2]' build/$(1)/synth.log
	$(call check_constraints,build/$(1)/synth.log)
endef

# the same into another build folder, for an ECO of the design
# $(call synthesize_into,DESIGN,FOLDER,SDC,SOURCES,UNITS)
define synthesize_into
	@mkdir -p $(2)
	@rm -f $(2)/1_synth.v
	UNITS="$(5)" $(GATESYN) tools/synth.tcl $(1) $(2) $(3) $(4) > $(2)/synth.log 2>&1 \
	    || { tail -20 $(2)/synth.log; exit 1; }
	@grep -E 'FLOW-04[0-2]' $(2)/synth.log
	$(call check_constraints,$(2)/synth.log)
endef

# $(call layout_step,DESIGN,SCRIPT,NAME[,ENVIRONMENT])
define layout_step
	$(4) BUILD_DIR=build/$(1) $(LAYPNR) -log build/$(1)/$(3).log $(2) > /dev/null 2>&1 \
	    || { grep -E '^\[ERROR|^Error' build/$(1)/$(3).log | tail -20; exit 1; }
	$(call check_constraints,build/$(1)/$(3).log)
endef

# Equivalence of the last netlist of the flow with the RTL. The scan outputs leave both designs,
# since the chains will drive them; scan_en is held low. The checker refuses paths through a
# link, which build/ is, and inputs in its own folder, so it runs in the real folder with the
# inputs one level below.
# $(call equivalence,DESIGN,SOURCES,MACRO_LIBS)
define equivalence
	@rm -rf build/$(1)/eqcheck
	@mkdir -p build/$(1)/eqcheck/reference build/$(1)/eqcheck/netlist
	$(GATESYN) ref --top $(1) $(addprefix --lib ,$(LIBERTY_SLOW) $(3)) --remove-port scan_out \
	    --findings build/$(1)/eqcheck/reference/findings.txt -o build/$(1)/eqcheck/reference/reference.v $(2) \
	    > build/$(1)/eqcheck/reference.log 2>&1 || { tail -20 build/$(1)/eqcheck/reference.log; exit 1; }
	BUILD_DIR=build/$(1) $(LAYPNR) -log build/$(1)/eqcheck/netlist.log tools/eqcheck_netlist.tcl > /dev/null 2>&1 \
	    || { tail -20 build/$(1)/eqcheck/netlist.log; exit 1; }
	@cp -r build/$(1)/synth_hints build/$(1)/eqcheck/hints
	@{ echo "input_paths:"; \
	   echo "  - ['reference/reference.v', 'reference/reference.v.boxes']"; \
	   echo "  - ['netlist/netlist.v', 'reference/reference.v.boxes']"; \
	   echo "verilog_design1_top: $(1)"; \
	   echo "verilog_design2_top: $(1)"; \
	   echo "liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(LIBERTY_SLOW) $(3)))]"; \
	   echo "mode: replace"; \
	   echo "golden_x: free"; \
	   echo "coarse_cells: true"; \
	   echo "clock: ['clk']"; \
	   echo "constants: {scan_en: 0}"; \
	   echo "hints: ['hints']"; \
	   echo "threads: $(THREADS)"; \
	   echo "budget_wall_s: 3600"; \
	   echo "report_json: report.json"; \
	   echo "log_file: eqcheck.log"; } > build/$(1)/eqcheck/job.yaml
	cd $(realpath build)/$(1)/eqcheck && $(EQCHECK) --config job.yaml > run.log 2>&1; \
	    status=$$?; tail -5 run.log; exit $$status
endef
empty :=
space := $(empty) $(empty)
comma := ,

# $(call early_signoff,DESIGN,DEF)
define early_signoff
	$(SIGNOFF) run signoff/$(1).toml --early $(2) --out build/$(1)/signoff_early
endef

# $(call check_floorplan,DEF,FLOW_DIR,LIMITS)
define check_floorplan
	( $(OPENROAD_PYTHON) flow/check_floorplan.py $(1) $(2) $(3) 2>&1 | { grep -v '^\[INFO ODB\|ORD-0039' || true; }; \
	    exit $${PIPESTATUS[0]} )
endef

# GDS of a routed DEF, merged from the kit's cell layouts by KLayout
# $(call stream_gds,SCRIPT,DEF,GDS)
define stream_gds
	$(KLAYOUT_PYTHON) $(1) $(2) $(3) > $(3:.gds=_gds.log) 2>&1 || { tail -20 $(3:.gds=_gds.log); exit 1; }
endef

# picture of a routed DEF, drawn by OpenROAD's viewer without a display
# $(call layout_picture,SCRIPT,DEF,PNG,LOG)
define layout_picture
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(2) PICTURE=$(3) $(OPENROAD_BATCH) $(1) > $(4) 2>&1 \
	    || { tail -20 $(4); exit 1; }
endef

# Top level. Its steps run beside the partition's flow, so the router and the placer take four
# threads, and synthesis, whose script sets six, is held to four cores.
TOP_THREADS := 4
TOP_CPUS ?= 0-3
LAYPNR_TOP := laypnr -threads $(TOP_THREADS) -no_splash -exit
build/int_sink/1_synth.v build/int_sink_eco1/1_synth.v build/int_sink_r2/1_synth.v build/int_sink_r21/1_synth.v \
    build/int_sink_eco2/1_synth.v: \
    GATESYN := taskset -c $(TOP_CPUS) gatesyn

# $(call top_layout_step,SCRIPT,NAME[,ENVIRONMENT])
define top_layout_step
	$(3) TOP_SETTINGS= BUILD_DIR=$(TOP) $(LAYPNR_TOP) -log $(TOP)/$(2).log $(1) > /dev/null 2>&1 \
	    || { grep -E '^\[ERROR|^Error' $(TOP)/$(2).log | tail -20; exit 1; }
	$(call check_constraints,$(TOP)/$(2).log)
endef

# every tool the flow calls must be on PATH
.PHONY: tools-present
tools-present:
	@for tool in $(firstword $(GATESYN)) $(firstword $(LAYPNR)) $(EQCHECK) $(SIGNOFF) poppy openroad klayout; do \
	    command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; done

# The project's own checks simulate on two threads. A netlist runs from an unknown state with the
# kit's cell models and without their timing. The testbench decides, and the simulator exits 1 on
# its error or on a failed assertion.
CHECK_THREADS := 2
CHECK_SIMULATOR := poppy sim --seed 1 --threads $(CHECK_THREADS)

# $(call simulate_netlist,FILE_LIST,TOP,LOG)
define simulate_netlist
	( $(CHECK_SIMULATOR) -f $(1) --top $(2) -nospecify > $(3) 2>&1 )
endef

# $(call simulate_rtl,FILE_LIST,TOP,LOG[,PLUSARGS])
define simulate_rtl
	( $(CHECK_SIMULATOR) -f $(1) --top $(2) $(4) > $(3) 2>&1 )
endef

# $(call openroad_script,SCRIPT ARGUMENTS,LOG)
define openroad_script
	( $(OPENROAD_PYTHON) $(1) > $(2) 2>&1 )
endef

# Own checks across the hierarchy: flat timing and clock arrival in the router's timer, one session
# for each mode and corner, with the design named by FLAT_* variables in ENVIRONMENT. Each is a
# single command, so that a target can expect it to fail.
TIMING_CHECK_THREADS := 4
LAYPNR_CHECK := laypnr -threads $(TIMING_CHECK_THREADS) -no_splash -exit

# $(call flat_timing,OUT,MODE=SDC ...,CORNERS,ENVIRONMENT)
define flat_timing
	( rm -rf $(1) && mkdir -p $(1) && status=0 && \
	for entry in $(2); do for corner in $(3); do \
	    mode=$${entry%%=*}; \
	    $(4) FLAT_MODE=$$mode FLAT_SDC=$${entry#*=} FLAT_CORNER=$$corner FLAT_REPORT=$(1)/$${mode}_$$corner.rpt \
	        $(LAYPNR_CHECK) checks/timing/flat_timing.tcl > $(1)/$${mode}_$$corner.log 2>&1 || status=1; \
	    grep -h '^Error' $(1)/$${mode}_$$corner.log; \
	done; done; \
	{ echo "ps     mode       corner     setup  setup TNS      hold   hold TNS  in setup   in hold out setup  out hold"; \
	  cat $(1)/*.log | grep '^RESULT'; } > $(1)/summary.txt; cat $(1)/summary.txt; \
	test $$(grep -c '^RESULT' $(1)/summary.txt) -eq $$(( $(words $(2)) * $(words $(3)) )) -a $$status -eq 0 -a \
	    $(words $(2)) -gt 0 && echo "FLAT TIMING PASS" || { echo "FLAT TIMING FAIL"; exit 1; } )
endef

# $(call clock_skew,OUT,SDC,CORNERS,ENVIRONMENT)
define clock_skew
	( rm -rf $(1) && mkdir -p $(1) && status=0 && \
	for corner in $(3); do \
	    $(4) FLAT_SDC=$(2) FLAT_CORNER=$$corner SKEW_REPORT=$(1)/$$corner.rpt \
	        $(LAYPNR_CHECK) checks/timing/clock_skew.tcl > $(1)/$$corner.log 2>&1 || status=1; \
	    grep -h '^Error\|^RESULT' $(1)/$$corner.log; \
	done; \
	test $$(cat $(1)/*.log | grep -c '^RESULT') -eq $(words $(3)) -a $$status -eq 0 -a $(words $(3)) -gt 0 \
	    && echo "CLOCK SKEW PASS" || { echo "CLOCK SKEW FAIL"; exit 1; } )
endef

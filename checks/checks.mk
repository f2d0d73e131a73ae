# Each check has a target that runs it on its bad input from tests/cases. That target passes only
# when the check rejects the input with the finding that the input was made for.

CHECKS := build/checks
CELL_MODELS := $(CHECKS)/asap7_cells.v
MACRO_MODELS := model/macros/fakeram_256x64.sv model/macros/fakeram7_128x64.sv model/macros/fakeregfile_128x64.sv

# inputs, which the checks read but never build
SCAN_PIPE_NETLIST ?= build/sink_pipe/6_final.v
SCAN_PIPE_CHAINS ?= build/sink_pipe/scan_chains.txt
SCAN_TOP_NETLIST ?= build/int_sink/6_final.v
SCAN_TOP_CHAINS ?= build/int_sink/scan_chains.txt
CLAMP_DEF ?= build/int_sink/6_final.def
CLAMP_PIPE_LEF ?= build/sink_pipe/views/sink_pipe.lef
design_rtl = $(shell python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" $(1) 2> /dev/null)
XPROP_DESIGN := design.json
XPROP_RTL := $(call design_rtl,$(XPROP_DESIGN))
XPROP_PIPE_RTL := rtl/pipe/%
TOP_CHECKS := $(CHECKS)

.PHONY: own-checks own-checks-bad check-scan check-scan-pipe check-scan-top check-scan-bad \
    check-xprop check-xprop-bad check-clamps check-clamps-bad \
    own-checks-eco1 check-scan-top-eco1 check-xprop-eco1 check-clamps-eco1 \
    own-checks-r2 check-scan-top-r2 check-xprop-r2 check-clamps-r2 check-delay-cells-r2 check-delay-cells-bad \
    own-checks-r21 check-scan-pipe-r21 check-scan-top-r21 check-xprop-r21 check-clamps-r21 check-delay-cells-r21 \
    check-spares-pipe-r21 check-spares-top-r21 check-spares-bad \
    own-checks-r22 check-scan-pipe-r22 check-scan-top-r22 check-xprop-r22 check-clamps-r22 check-delay-cells-r22 \
    check-spares-pipe-r22 check-spares-top-r22 \
    own-checks-r23 check-scan-pipe-r23 check-scan-top-r23 check-xprop-r23 check-clamps-r23 check-delay-cells-r23 \
    check-spares-pipe-r23 check-spares-top-r23

own-checks: check-scan check-xprop check-clamps
own-checks-bad: check-scan-bad check-xprop-bad check-clamps-bad check-delay-cells-bad

# The top's checks also run on ECO 1's layout and patched RTL, with the release's partition and
# chain files, and write to a folder of their own. These settings override the command line, so
# that an input named there for the release's top never stands in for the ECO's.
ECO1_TOP := build/int_sink_eco1

own-checks-eco1: check-scan-top-eco1 check-xprop-eco1 check-clamps-eco1

check-scan-top-eco1 check-xprop-eco1 check-clamps-eco1: override TOP_CHECKS := $(CHECKS)/int_sink_eco1
check-scan-top-eco1: override SCAN_TOP_NETLIST := $(ECO1_TOP)/6_final.v
check-xprop-eco1: override XPROP_DESIGN := designs/int_sink_eco1.json
check-xprop-eco1: override XPROP_RTL := $(call design_rtl,designs/int_sink_eco1.json)
check-xprop-eco1: override XPROP_PIPE_RTL := $(ECO1_TOP)/source/rtl/pipe/%
check-clamps-eco1: override CLAMP_DEF := $(ECO1_TOP)/6_final.def

# Release 2.0 is ECO 1's function in a new layout of the top, so its four-state check reads the
# patched RTL as ECO 1's does, while scan and clamps read the new layout and its own chains.
R2_TOP := build/int_sink_r2

own-checks-r2: check-scan-top-r2 check-xprop-r2 check-clamps-r2 check-delay-cells-r2

check-scan-top-r2 check-xprop-r2 check-clamps-r2 check-delay-cells-r2: override TOP_CHECKS := $(CHECKS)/int_sink_r2
check-scan-top-r2: override SCAN_TOP_NETLIST := $(R2_TOP)/6_final.v
check-scan-top-r2: override SCAN_TOP_CHAINS := $(R2_TOP)/scan_chains.txt
check-xprop-r2: override XPROP_DESIGN := designs/int_sink_eco1.json
check-xprop-r2: override XPROP_RTL := $(call design_rtl,designs/int_sink_eco1.json)
check-xprop-r2: override XPROP_PIPE_RTL := $(ECO1_TOP)/source/rtl/pipe/%
check-clamps-r2: override CLAMP_DEF := $(R2_TOP)/6_final.def

# Release 2.1 lays both levels out anew: the partition's checks read its new layout alone and
# inside the top, and the top's read its own layout and chains. The four-state check reads the
# patched RTL as for release 2.0, since the function is the same.
R21_TOP := build/int_sink_r21
R21_PIPE := build/sink_pipe_r21

own-checks-r21: check-scan-pipe-r21 check-scan-top-r21 check-xprop-r21 check-clamps-r21 check-delay-cells-r21 \
    check-spares-pipe-r21 check-spares-top-r21

check-scan-pipe-r21 check-scan-top-r21 check-xprop-r21 check-clamps-r21 check-delay-cells-r21: \
    override TOP_CHECKS := $(CHECKS)/int_sink_r21
check-scan-pipe-r21 check-scan-top-r21: override SCAN_PIPE_NETLIST := $(R21_PIPE)/6_final.v
check-scan-pipe-r21 check-scan-top-r21: override SCAN_PIPE_CHAINS := $(R21_PIPE)/scan_chains.txt
check-scan-top-r21: override SCAN_TOP_NETLIST := $(R21_TOP)/6_final.v
check-scan-top-r21: override SCAN_TOP_CHAINS := $(R21_TOP)/scan_chains.txt
check-xprop-r21: override XPROP_DESIGN := designs/int_sink_eco1.json
check-xprop-r21: override XPROP_RTL := $(call design_rtl,designs/int_sink_eco1.json)
check-xprop-r21: override XPROP_PIPE_RTL := $(ECO1_TOP)/source/rtl/pipe/%
check-clamps-r21: override CLAMP_DEF := $(R21_TOP)/6_final.def
check-clamps-r21: override CLAMP_PIPE_LEF := $(R21_PIPE)/views/sink_pipe.lef

# Release 2.2 is ECO 2 on release 2.1's levels in metal alone: scan, clamps and delay cells read
# the ECO's layouts and release 2.1's chains, which the ECO keeps, the four-state check reads ECO
# 2's patched RTL, and the spare check holds each level to its table of used spares.
R22_TOP := build/int_sink_eco2
R22_PIPE := build/sink_pipe_eco2

own-checks-r22: check-scan-pipe-r22 check-scan-top-r22 check-xprop-r22 check-clamps-r22 check-delay-cells-r22 \
    check-spares-pipe-r22 check-spares-top-r22

check-scan-pipe-r22 check-scan-top-r22 check-xprop-r22 check-clamps-r22 check-delay-cells-r22: \
    override TOP_CHECKS := $(CHECKS)/int_sink_r22
check-scan-pipe-r22 check-scan-top-r22: override SCAN_PIPE_NETLIST := $(R22_PIPE)/6_final.v
check-scan-pipe-r22 check-scan-top-r22: override SCAN_PIPE_CHAINS := $(R21_PIPE)/scan_chains.txt
check-scan-top-r22: override SCAN_TOP_NETLIST := $(R22_TOP)/6_final.v
check-scan-top-r22: override SCAN_TOP_CHAINS := $(R21_TOP)/scan_chains.txt
check-xprop-r22: override XPROP_DESIGN := designs/int_sink_eco2.json
check-xprop-r22: override XPROP_RTL := $(call design_rtl,designs/int_sink_eco2.json)
check-xprop-r22: override XPROP_PIPE_RTL := build/eco2/source/rtl/pipe/%
check-clamps-r22: override CLAMP_DEF := $(R22_TOP)/6_final.def
check-clamps-r22: override CLAMP_PIPE_LEF := $(R22_PIPE)/views/sink_pipe.lef

# Release 2.3 is ECO 3 on release 2.2's top in metal alone, around release 2.2's partition: the
# same checks as for release 2.2, the top's on ECO 3's layout and patched RTL, and the top's
# spares held to the tables of ECO 2 and ECO 3 together.
R23_TOP := build/int_sink_eco3
R23_PIPE := $(R22_PIPE)

own-checks-r23: check-scan-pipe-r23 check-scan-top-r23 check-xprop-r23 check-clamps-r23 check-delay-cells-r23 \
    check-spares-pipe-r23 check-spares-top-r23 check-reset-delay-r23

check-scan-pipe-r23 check-scan-top-r23 check-xprop-r23 check-clamps-r23 check-delay-cells-r23: \
    override TOP_CHECKS := $(CHECKS)/int_sink_r23
check-scan-pipe-r23 check-scan-top-r23: override SCAN_PIPE_NETLIST := $(R23_PIPE)/6_final.v
check-scan-pipe-r23 check-scan-top-r23: override SCAN_PIPE_CHAINS := $(R21_PIPE)/scan_chains.txt
check-scan-top-r23: override SCAN_TOP_NETLIST := $(R23_TOP)/6_final.v
check-scan-top-r23: override SCAN_TOP_CHAINS := $(R21_TOP)/scan_chains.txt
check-xprop-r23: override XPROP_DESIGN := designs/int_sink_eco3.json
check-xprop-r23: override XPROP_RTL := $(call design_rtl,designs/int_sink_eco3.json)
check-xprop-r23: override XPROP_PIPE_RTL := build/eco3/source/rtl/pipe/%
check-clamps-r23: override CLAMP_DEF := $(R23_TOP)/6_final.def
check-clamps-r23: override CLAMP_PIPE_LEF := $(R23_PIPE)/views/sink_pipe.lef

# $(call require,FILES)
define require
	@for file in $(1); do test -s $$file || { echo "missing input: $$file"; exit 1; }; done
endef

$(CELL_MODELS): checks/cell_models.py
	@mkdir -p $(@D)
	python3 checks/cell_models.py $(PLATFORM_DIR)/verilog/stdcell $@

# scan shift through every chain

# $(call scan_bench,FOLDER,TESTBENCH,NETLISTS,CHAIN_FILE_OPTIONS)
define scan_bench
	@rm -rf $(1)
	@mkdir -p $(1)
	python3 checks/scan_chains.py $(4) --output $(1)/scan_chains.svh
	@printf '%s\n' +incdir+$(1) $(CELL_MODELS) $(MACRO_MODELS) $(3) tests/scan/scan_chain_check.sv \
	    tests/scan/$(2).sv > $(1)/files.f
endef

# $(call scan_shift,FOLDER,TESTBENCH)
define scan_shift
	$(call simulate_netlist,$(1)/files.f,$(2),$(1)/shift.log) || { tail -20 $(1)/shift.log; exit 1; }
	@grep '^scan ' $(1)/shift.log
	@grep -qE '^scan shift: ([0-9]+) chains, \1 pass$$' $(1)/shift.log || { echo "$(1)/shift.log: no pass"; exit 1; }
endef

check-scan: check-scan-pipe check-scan-top

check-scan-pipe check-scan-pipe-r21 check-scan-pipe-r22 check-scan-pipe-r23: $(CELL_MODELS)
	$(call require,$(SCAN_PIPE_NETLIST) $(SCAN_PIPE_CHAINS))
	@echo "scan shift of $(SCAN_PIPE_NETLIST) alone"
	$(call scan_bench,$(TOP_CHECKS)/scan/pipe,sink_pipe_scan_tb,$(SCAN_PIPE_NETLIST),--pipe $(SCAN_PIPE_CHAINS))
	$(call scan_shift,$(TOP_CHECKS)/scan/pipe,sink_pipe_scan_tb)

check-scan-top check-scan-top-eco1 check-scan-top-r2 check-scan-top-r21 check-scan-top-r22 check-scan-top-r23: $(CELL_MODELS)
	$(call require,$(SCAN_PIPE_NETLIST) $(SCAN_PIPE_CHAINS) $(SCAN_TOP_NETLIST) $(SCAN_TOP_CHAINS))
	@echo "scan shift of $(SCAN_TOP_NETLIST) with $(SCAN_PIPE_NETLIST) in its partitions"
	$(call scan_bench,$(TOP_CHECKS)/scan/top,int_sink_scan_tb,$(SCAN_PIPE_NETLIST) $(SCAN_TOP_NETLIST),\
	    --pipe $(SCAN_PIPE_CHAINS) --top $(SCAN_TOP_CHAINS))
	$(call scan_shift,$(TOP_CHECKS)/scan/top,int_sink_scan_tb)

SCAN_BAD_CASE := tests/cases/scan_skipped_flop.txt
SCAN_BAD_CHAIN = $(shell awk '$$1 == "chain" {print $$2}' $(SCAN_BAD_CASE))

check-scan-bad: $(CELL_MODELS)
	$(call require,$(SCAN_PIPE_NETLIST) $(SCAN_PIPE_CHAINS) $(SCAN_BAD_CASE))
	$(call scan_bench,$(CHECKS)/scan/bad,sink_pipe_scan_tb,$(CHECKS)/scan/bad/sink_pipe.v,--pipe $(SCAN_PIPE_CHAINS))
	python3 checks/scan_skip_link.py $(SCAN_PIPE_NETLIST) $(SCAN_PIPE_CHAINS) $(SCAN_BAD_CASE) \
	    $(CHECKS)/scan/bad/sink_pipe.v
	@if $(call simulate_netlist,$(CHECKS)/scan/bad/files.f,sink_pipe_scan_tb,$(CHECKS)/scan/bad/shift.log); then \
	    grep '^scan ' $(CHECKS)/scan/bad/shift.log; echo "the scan shift passed $(SCAN_BAD_CASE)"; exit 1; fi
	@grep '^scan ' $(CHECKS)/scan/bad/shift.log || tail -20 $(CHECKS)/scan/bad/shift.log
	@grep -q '^scan chain $(SCAN_BAD_CHAIN): FAIL' $(CHECKS)/scan/bad/shift.log \
	    || { echo "the scan shift did not name chain $(SCAN_BAD_CHAIN)"; exit 1; }
	@echo "the scan shift rejects $(SCAN_BAD_CASE), as it must"

# four-state simulation from reset, and with the pipes unknown behind closed clamps

XPROP_BENCH := tests/xprop/int_sink_xprop_tb.sv
XPROP_STUB := tests/xprop/sink_pipe_unknown.sv

# $(call xprop_lists,FOLDER,RTL_PREFIX)
define xprop_lists
	@test -n "$(XPROP_RTL)" || { echo "$(XPROP_DESIGN) lists no RTL"; exit 1; }
	@mkdir -p $(1)
	@printf '%s\n' $(CELL_MODELS) $(MACRO_MODELS) $(addprefix $(2),$(XPROP_RTL)) $(XPROP_BENCH) > $(1)/reset.f
	@printf '%s\n' $(CELL_MODELS) $(MACRO_MODELS) $(addprefix $(2),$(filter-out $(XPROP_PIPE_RTL),$(XPROP_RTL))) \
	    $(XPROP_STUB) $(XPROP_BENCH) > $(1)/clamped.f
endef

check-xprop check-xprop-eco1 check-xprop-r2 check-xprop-r21 check-xprop-r22 check-xprop-r23: $(CELL_MODELS)
	$(call xprop_lists,$(TOP_CHECKS)/xprop/design,)
	$(call simulate_rtl,$(TOP_CHECKS)/xprop/design/reset.f,int_sink_xprop_tb,$(TOP_CHECKS)/xprop/design/reset.log) \
	    || { tail -20 $(TOP_CHECKS)/xprop/design/reset.log; exit 1; }
	@grep '^xprop' $(TOP_CHECKS)/xprop/design/reset.log
	@grep -q '^xprop: design from an unknown state, .*, 0 unknown$$' $(TOP_CHECKS)/xprop/design/reset.log \
	    || { echo "$(TOP_CHECKS)/xprop/design/reset.log: no pass"; exit 1; }
	$(call simulate_rtl,$(TOP_CHECKS)/xprop/design/clamped.f,int_sink_xprop_tb,$(TOP_CHECKS)/xprop/design/clamped.log,\
	    +pipes_unknown) || { tail -20 $(TOP_CHECKS)/xprop/design/clamped.log; exit 1; }
	@grep '^xprop' $(TOP_CHECKS)/xprop/design/clamped.log
	@grep -q '^xprop: pipes unknown and clamped, .*, 0 unknown$$' $(TOP_CHECKS)/xprop/design/clamped.log \
	    || { echo "$(TOP_CHECKS)/xprop/design/clamped.log: no pass"; exit 1; }

# Each bad input is a patch that is applied to a copy of the RTL. Its line "Expected: TEXT"
# gives the finding that the check must report.
XPROP_BAD_CASES := $(patsubst tests/cases/%.patch,%,$(wildcard tests/cases/xprop_*.patch))
XPROP_BAD_TARGETS := $(addprefix check-,$(XPROP_BAD_CASES))
.PHONY: $(XPROP_BAD_TARGETS)

check-xprop-bad: $(XPROP_BAD_TARGETS)
	@test -n "$(XPROP_BAD_CASES)" || { echo "no tests/cases/xprop_*.patch"; exit 1; }

$(XPROP_BAD_TARGETS): check-%: $(CELL_MODELS)
	@rm -rf $(CHECKS)/xprop/$*
	@for file in $(XPROP_RTL); do mkdir -p $(CHECKS)/xprop/$*/$$(dirname $$file); cp $$file $(CHECKS)/xprop/$*/$$file; done
	patch -s -p1 -d $(CHECKS)/xprop/$* < tests/cases/$*.patch
	$(call xprop_lists,$(CHECKS)/xprop/$*,$(CHECKS)/xprop/$*/)
	@status=0; \
	$(call simulate_rtl,$(CHECKS)/xprop/$*/reset.f,int_sink_xprop_tb,$(CHECKS)/xprop/$*/reset.log) || status=1; \
	$(call simulate_rtl,$(CHECKS)/xprop/$*/clamped.f,int_sink_xprop_tb,$(CHECKS)/xprop/$*/clamped.log,+pipes_unknown) \
	    || status=1; \
	grep -h '^xprop' $(CHECKS)/xprop/$*/reset.log $(CHECKS)/xprop/$*/clamped.log; \
	if [ $$status = 0 ]; then echo "the four-state check passed tests/cases/$*.patch"; exit 1; fi
	@expected="$$(sed -n 's/^Expected: //p' tests/cases/$*.patch)"; \
	test -n "$$expected" && grep -qF "$$expected" $(CHECKS)/xprop/$*/reset.log $(CHECKS)/xprop/$*/clamped.log \
	    || { echo "the four-state check did not report: $$expected"; exit 1; }
	@echo "the four-state check rejects tests/cases/$*.patch, as it must"

# clamp coverage of the top's layout

# $(call clamp_coverage,DEF,LOG)
define clamp_coverage
	$(call openroad_script,checks/clamp_coverage.py $(1) $(CLAMP_PIPE_LEF),$(2))
endef

check-clamps check-clamps-eco1 check-clamps-r2 check-clamps-r21 check-clamps-r22 check-clamps-r23:
	$(call require,$(CLAMP_DEF) $(CLAMP_PIPE_LEF))
	@echo "clamp coverage of $(CLAMP_DEF)"
	@mkdir -p $(TOP_CHECKS)/clamps
	@$(call clamp_coverage,$(CLAMP_DEF),$(TOP_CHECKS)/clamps/coverage.log); status=$$?; \
	grep '^clamps: FAIL' $(TOP_CHECKS)/clamps/coverage.log | head -20; \
	grep -E '^clamps: ([0-9]+ output pins|pass|FAIL,)' $(TOP_CHECKS)/clamps/coverage.log || tail -20 $(TOP_CHECKS)/clamps/coverage.log; \
	echo "all findings in $(TOP_CHECKS)/clamps/coverage.log"; \
	[ $$status = 0 ] && grep -qx 'clamps: pass' $(TOP_CHECKS)/clamps/coverage.log

CLAMP_BAD_CASE := tests/cases/clamp_bypassed.txt
CLAMP_BAD_PIN = $(shell awk '$$1 == "pin" {print $$2}' $(CLAMP_BAD_CASE))

# The real layout may have findings of its own, so the bypassed pin must bring a new one.
check-clamps-bad:
	$(call require,$(CLAMP_DEF) $(CLAMP_PIPE_LEF) $(CLAMP_BAD_CASE))
	@mkdir -p $(CHECKS)/clamps
	$(call openroad_script,checks/clamp_bypass.py $(CLAMP_DEF) $(CLAMP_PIPE_LEF) $(CLAMP_BAD_CASE) \
	    $(CHECKS)/clamps/bypassed.def,$(CHECKS)/clamps/bypass.log) || { tail -20 $(CHECKS)/clamps/bypass.log; exit 1; }
	@grep '^clamp_bypass' $(CHECKS)/clamps/bypass.log
	@$(call clamp_coverage,$(CLAMP_DEF),$(CHECKS)/clamps/coverage.log); \
	grep -q '^clamps: [0-9]* output pins' $(CHECKS)/clamps/coverage.log || { tail -20 $(CHECKS)/clamps/coverage.log; exit 1; }
	@if $(call clamp_coverage,$(CHECKS)/clamps/bypassed.def,$(CHECKS)/clamps/bypassed.log); then \
	    echo "the clamp check passed $(CLAMP_BAD_CASE)"; exit 1; fi
	@grep '^clamps: FAIL' $(CHECKS)/clamps/bypassed.log | grep -vxF -f <(grep '^clamps: FAIL' $(CHECKS)/clamps/coverage.log) \
	    | grep -F 'FAIL $(CLAMP_BAD_PIN) ' || { echo "the clamp check found nothing new on $(CLAMP_BAD_PIN)"; exit 1; }
	@echo "the clamp check rejects $(CLAMP_BAD_CASE), as it must"

# delay cells in the top's own module

# The hold repair of release 2.0 must leave at most this many delay cells in the top.
R2_DELAY_CELLS := 3700

DELAY_TOP = $(if $(filter check-delay-cells-r23,$@),$(R23_TOP),$(if $(filter check-delay-cells-r22,$@),$(R22_TOP),$(if $(filter check-delay-cells-r21,$@),$(R21_TOP),$(R2_TOP))))

check-delay-cells-r2 check-delay-cells-r21 check-delay-cells-r22 check-delay-cells-r23:
	$(call require,$(DELAY_TOP)/6_final.v $(DELAY_TOP)/6_final.def)
	@mkdir -p $(TOP_CHECKS)
	@python3 checks/delay_cells.py $(DELAY_TOP)/6_final.v --module int_sink --max $(R2_DELAY_CELLS) \
	    --layout $(DELAY_TOP)/6_final.def > $(TOP_CHECKS)/delay_cells.txt; status=$$?; \
	cat $(TOP_CHECKS)/delay_cells.txt; exit $$status

# The bad input gives its bound on a line "Max: N" and its finding on a line "Expected: TEXT".
DELAY_BAD_CASE := tests/cases/delay_cells_over_max.v

check-delay-cells-bad:
	$(call require,$(DELAY_BAD_CASE))
	@mkdir -p $(CHECKS)/delay_cells
	@maximum="$$(sed -n 's|^// Max: ||p' $(DELAY_BAD_CASE))"; \
	test -n "$$maximum" || { echo "$(DELAY_BAD_CASE) gives no Max"; exit 1; }; \
	python3 checks/delay_cells.py $(DELAY_BAD_CASE) --module int_sink --max $$maximum \
	    > $(CHECKS)/delay_cells/bad.txt; status=$$?; \
	cat $(CHECKS)/delay_cells/bad.txt; \
	if [ $$status = 0 ]; then echo "the delay cell check passed $(DELAY_BAD_CASE)"; exit 1; fi; \
	if [ $$status != 1 ]; then echo "the delay cell check could not read $(DELAY_BAD_CASE)"; exit 1; fi
	@expected="$$(sed -n 's|^// Expected: ||p' $(DELAY_BAD_CASE))"; \
	test -n "$$expected" && grep -qxF "$$expected" $(CHECKS)/delay_cells/bad.txt \
	    || { echo "the delay cell check did not report: $$expected"; exit 1; }
	@echo "the delay cell check rejects $(DELAY_BAD_CASE), as it must"

# spare cells of release 2.1

SPARE_KINDS := flow/common/spare_kinds.cfg
SPARE_CELL_LEFS = $(foreach flavor,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef)
SPARE_PIPE_DEF ?= $(R21_PIPE)/6_final.def
SPARE_PIPE_CHAINS ?= $(R21_PIPE)/scan_chains.txt
SPARE_PIPE_LEFS = $(SPARE_CELL_LEFS) $(PLATFORM_DIR)/lef/fakeram_256x64.lef
SPARE_TOP_DEF ?= $(R21_TOP)/6_final.def
SPARE_TOP_CHAINS ?= $(R21_TOP)/scan_chains.txt
SPARE_TOP_PIPE_LEF ?= $(R21_PIPE)/views/sink_pipe.lef
SPARE_TOP_LEFS = $(SPARE_CELL_LEFS) $(PLATFORM_DIR)/lef/fakeram7_128x64.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
    $(SPARE_TOP_PIPE_LEF)

# $(call spare_check,DEF,CONFIG,CHAINS,LEFS,REPORT[,OPTIONS])
define spare_check
	python3 checks/spare_cells.py $(1) --kinds $(SPARE_KINDS) --config $(2) --chains $(3) --lef $(4) $(6) > $(5)
endef

check-spares-pipe-r21:
	$(call require,$(SPARE_PIPE_DEF) $(SPARE_PIPE_CHAINS))
	@mkdir -p $(CHECKS)/spares
	@$(call spare_check,$(SPARE_PIPE_DEF),flow/sink_pipe_r21/spares.cfg,$(SPARE_PIPE_CHAINS),$(SPARE_PIPE_LEFS),\
	    $(CHECKS)/spares/sink_pipe_r21.txt); status=$$?; cat $(CHECKS)/spares/sink_pipe_r21.txt; exit $$status

# The top's spares must be on the always-on supply, which the partitions are not.
check-spares-top-r21:
	$(call require,$(SPARE_TOP_DEF) $(SPARE_TOP_CHAINS) $(SPARE_TOP_PIPE_LEF))
	@mkdir -p $(CHECKS)/spares
	@$(call spare_check,$(SPARE_TOP_DEF),flow/int_sink_r21/spares.cfg,$(SPARE_TOP_CHAINS),$(SPARE_TOP_LEFS),\
	    $(CHECKS)/spares/int_sink_r21.txt,--supply VDD); status=$$?; cat $(CHECKS)/spares/int_sink_r21.txt; exit $$status

# Each bad input is the routed partition changed as its case file says, and the case's line
# "Expected: TEXT" gives the finding. The real layout may have findings of its own, so the
# finding must be a new one.
SPARE_BAD_CASES := $(patsubst tests/cases/%.txt,%,$(wildcard tests/cases/spare_*.txt))
SPARE_BAD_TARGETS := $(addprefix check-,$(SPARE_BAD_CASES))
.PHONY: $(SPARE_BAD_TARGETS)

check-spares-bad: $(SPARE_BAD_TARGETS)
	@test -n "$(SPARE_BAD_CASES)" || { echo "no tests/cases/spare_*.txt"; exit 1; }

$(SPARE_BAD_TARGETS): check-%:
	$(call require,$(SPARE_PIPE_DEF) $(SPARE_PIPE_CHAINS) tests/cases/$*.txt)
	@rm -rf $(CHECKS)/spares/$*
	@mkdir -p $(CHECKS)/spares/$*
	python3 checks/spare_mutate.py $(SPARE_PIPE_DEF) $(CHECKS)/spares/$*/layout.def --case tests/cases/$*.txt --lef $(SPARE_PIPE_LEFS)
	@$(call spare_check,$(SPARE_PIPE_DEF),flow/sink_pipe_r21/spares.cfg,$(SPARE_PIPE_CHAINS),$(SPARE_PIPE_LEFS),\
	    $(CHECKS)/spares/$*/real.txt); \
	if [ $$? = 2 ]; then tail -1 $(CHECKS)/spares/$*/real.txt; exit 1; fi
	@$(call spare_check,$(CHECKS)/spares/$*/layout.def,flow/sink_pipe_r21/spares.cfg,$(SPARE_PIPE_CHAINS),\
	    $(SPARE_PIPE_LEFS),$(CHECKS)/spares/$*/bad.txt); status=$$?; \
	grep '^spares: FAIL' $(CHECKS)/spares/$*/bad.txt; \
	if [ $$status = 0 ]; then echo "the spare check passed tests/cases/$*.txt"; exit 1; fi; \
	if [ $$status != 1 ]; then tail -1 $(CHECKS)/spares/$*/bad.txt; exit 1; fi
	@expected="$$(sed -n 's/^Expected: //p' tests/cases/$*.txt)"; \
	test -n "$$expected" || { echo "tests/cases/$*.txt gives no Expected line"; exit 1; }; \
	grep '^spares: FAIL' $(CHECKS)/spares/$*/bad.txt | grep -vxF -f <(grep '^spares: FAIL' $(CHECKS)/spares/$*/real.txt) \
	    | grep -qF "$$expected" || { echo "the spare check did not report: $$expected"; exit 1; }
	@echo "the spare check rejects tests/cases/$*.txt, as it must"

# spare cells used by ECO 2

# With --used the spare check holds a layout to an ECO's table of used spares and rewired cells,
# and measures the distance over the spares left free. Until release 2.2's layouts are routed,
# release 2.1's layouts rewired as the tables say stand in for them, at both levels.
SPARE_USED := $(CHECKS)/spares_used
SPARE_USED_PIPE_TABLE := flow/sink_pipe_eco2/spare_map.txt
SPARE_USED_TOP_TABLE := flow/int_sink_eco2/spare_map.txt

# $(call spare_check_pipe,DEF,REPORT,TABLE), $(call spare_check_top,DEF,REPORT,TABLE)
spare_check_pipe = $(call spare_check,$(1),flow/sink_pipe_r21/spares.cfg,$(SPARE_PIPE_CHAINS),$(SPARE_PIPE_LEFS),$(2),\
    --used $(3))
spare_check_top = $(call spare_check,$(1),flow/int_sink_r21/spares.cfg,$(SPARE_TOP_CHAINS),$(SPARE_TOP_LEFS),$(2),\
    --supply VDD --used $(3))

# release 2.2's layouts, each held to its table
check-spares-pipe-r22:
	$(call require,$(R22_PIPE)/6_final.def $(SPARE_PIPE_CHAINS))
	@mkdir -p $(CHECKS)/spares
	@$(call spare_check_pipe,$(R22_PIPE)/6_final.def,$(CHECKS)/spares/sink_pipe_r22.txt,$(SPARE_USED_PIPE_TABLE)); \
	status=$$?; cat $(CHECKS)/spares/sink_pipe_r22.txt; exit $$status

check-spares-top-r22: override SPARE_TOP_PIPE_LEF := $(R22_PIPE)/views/sink_pipe.lef
check-spares-top-r22:
	$(call require,$(R22_TOP)/6_final.def $(SPARE_TOP_CHAINS) $(SPARE_TOP_PIPE_LEF))
	@mkdir -p $(CHECKS)/spares
	@$(call spare_check_top,$(R22_TOP)/6_final.def,$(CHECKS)/spares/int_sink_r22.txt,$(SPARE_USED_TOP_TABLE)); \
	status=$$?; cat $(CHECKS)/spares/int_sink_r22.txt; exit $$status

# release 2.3's layouts: the partition is release 2.2's, and the top holds the spares of ECO 2 and
# ECO 3, whose tables are read as one
SPARE_USED_TOP_TABLE_R23 := $(CHECKS)/spares/int_sink_r23_table.txt

$(SPARE_USED_TOP_TABLE_R23): $(SPARE_USED_TOP_TABLE) flow/int_sink_eco3/spare_map.txt
	@mkdir -p $(@D)
	cat $^ > $@

check-spares-pipe-r23:
	$(call require,$(R23_PIPE)/6_final.def $(SPARE_PIPE_CHAINS))
	@mkdir -p $(CHECKS)/spares
	@$(call spare_check_pipe,$(R23_PIPE)/6_final.def,$(CHECKS)/spares/sink_pipe_r23.txt,$(SPARE_USED_PIPE_TABLE)); \
	status=$$?; cat $(CHECKS)/spares/sink_pipe_r23.txt; exit $$status

check-spares-top-r23: override SPARE_TOP_PIPE_LEF := $(R23_PIPE)/views/sink_pipe.lef
check-spares-top-r23: $(SPARE_USED_TOP_TABLE_R23)
	$(call require,$(R23_TOP)/6_final.def $(SPARE_TOP_CHAINS) $(SPARE_TOP_PIPE_LEF))
	@mkdir -p $(CHECKS)/spares
	@$(call spare_check_top,$(R23_TOP)/6_final.def,$(CHECKS)/spares/int_sink_r23.txt,$(SPARE_USED_TOP_TABLE_R23)); \
	status=$$?; cat $(CHECKS)/spares/int_sink_r23.txt; exit $$status

# The fall of rpt_tvalid after mgmt_rst_n, at every corner's latest path, against the interface's
# bound. The bad input is the same report held to a bound below its slow corner.
RESET_DELAY_REPORT := build/int_sink_eco3/reset_delay.txt
RESET_DELAY_LIMIT_PS := 610
RESET_DELAY_BAD_LIMIT_PS := 500

# $(call reset_delay_check,REPORT,LIMIT)
define reset_delay_check
	awk -v limit=$(2) '$$1 == "reset" && $$5 == "max" { n++; print; if ($$6 + 0 > limit) { print "reset delay: FAIL " $$4 " " $$6 " ps over " limit " ps"; bad++ } } \
	    END { if (n != 2) { print "reset delay: cannot check: " n + 0 " corners in $(1), 2 expected"; exit 2 } \
	    if (bad) exit 1; print "reset delay: pass, every corner within " limit " ps" }' $(1)
endef

.PHONY: check-reset-delay-r23 check-reset-delay-bad

check-reset-delay-r23:
	$(call require,$(RESET_DELAY_REPORT))
	@$(call reset_delay_check,$(RESET_DELAY_REPORT),$(RESET_DELAY_LIMIT_PS))

check-reset-delay-bad:
	$(call require,$(RESET_DELAY_REPORT))
	@$(call reset_delay_check,$(RESET_DELAY_REPORT),$(RESET_DELAY_BAD_LIMIT_PS)) > $(CHECKS)/reset_delay_bad.txt; status=$$?; \
	cat $(CHECKS)/reset_delay_bad.txt; \
	if [ $$status = 0 ]; then echo "the reset delay check passed a bound of $(RESET_DELAY_BAD_LIMIT_PS) ps"; exit 1; fi; \
	if [ $$status != 1 ]; then echo "the reset delay check could not read $(RESET_DELAY_REPORT)"; exit 1; fi
	@grep -q '^reset delay: FAIL slow .* ps over $(RESET_DELAY_BAD_LIMIT_PS) ps$$' $(CHECKS)/reset_delay_bad.txt \
	    || { echo "the reset delay check did not name the slow corner"; exit 1; }
	@echo "the reset delay check rejects a bound of $(RESET_DELAY_BAD_LIMIT_PS) ps, as it must"

.PHONY: check-spares-used-r21 check-spares-used-pipe-r21 check-spares-used-top-r21

check-spares-used-r21: check-spares-used-pipe-r21 check-spares-used-top-r21

$(SPARE_USED)/sink_pipe_r21.def: $(SPARE_PIPE_DEF) $(SPARE_USED_PIPE_TABLE) checks/spare_mutate.py checks/spare_cells.py
	@mkdir -p $(@D)
	python3 checks/spare_mutate.py $(SPARE_PIPE_DEF) $@ --used $(SPARE_USED_PIPE_TABLE) --lef $(SPARE_PIPE_LEFS) \
	    > $(@D)/sink_pipe_r21_rewired.txt || { cat $(@D)/sink_pipe_r21_rewired.txt; exit 1; }

$(SPARE_USED)/int_sink_r21.def: $(SPARE_TOP_DEF) $(SPARE_USED_TOP_TABLE) checks/spare_mutate.py checks/spare_cells.py
	$(call require,$(SPARE_TOP_PIPE_LEF))
	@mkdir -p $(@D)
	python3 checks/spare_mutate.py $(SPARE_TOP_DEF) $@ --used $(SPARE_USED_TOP_TABLE) --lef $(SPARE_TOP_LEFS) \
	    > $(@D)/int_sink_r21_rewired.txt || { cat $(@D)/int_sink_r21_rewired.txt; exit 1; }

$(SPARE_USED)/sink_pipe_r21.txt: $(SPARE_USED)/sink_pipe_r21.def FORCE
	$(call require,$(SPARE_PIPE_CHAINS))
	@$(call spare_check_pipe,$<,$@,$(SPARE_USED_PIPE_TABLE)); echo $$? > $@.status

$(SPARE_USED)/int_sink_r21.txt: $(SPARE_USED)/int_sink_r21.def FORCE
	$(call require,$(SPARE_TOP_CHAINS))
	@$(call spare_check_top,$<,$@,$(SPARE_USED_TOP_TABLE)); echo $$? > $@.status

check-spares-used-pipe-r21: $(SPARE_USED)/sink_pipe_r21.txt
check-spares-used-top-r21: $(SPARE_USED)/int_sink_r21.txt
check-spares-used-pipe-r21 check-spares-used-top-r21:
	@cat $<; exit $$(cat $<.status)

# Each bad input is a level's table, changed by SPARE_USED_BAD_CHANGE, against a layout: release
# 2.1's routed layout, where every spare is still tied, or the one rewired as the whole table
# says. The check must end with SPARE_USED_BAD_STATUS (1 for a finding, 2 for an input that it
# cannot read) and report SPARE_USED_BAD_EXPECTED, which the rewired layout with the whole
# table must not give.
SPARE_USED_BAD := $(SPARE_USED)/bad
SPARE_USED_BAD_CASES := left_tied_pipe left_tied_top unlisted unlisted_inverter unlisted_rewire distance unparsed
SPARE_USED_BAD_TARGETS := $(addprefix check-spares-used-bad-,$(SPARE_USED_BAD_CASES))

.PHONY: check-spares-used-bad $(SPARE_USED_BAD_TARGETS)

check-spares-used-bad: $(SPARE_USED_BAD_TARGETS)

$(SPARE_USED_BAD_TARGETS): SPARE_USED_BAD_LEVEL = pipe
$(SPARE_USED_BAD_TARGETS): SPARE_USED_BAD_TABLE = $(SPARE_USED_PIPE_TABLE)
$(SPARE_USED_BAD_TARGETS): SPARE_USED_BAD_LAYOUT = $(SPARE_USED)/sink_pipe_r21.def
$(SPARE_USED_BAD_TARGETS): SPARE_USED_BAD_REAL = $(SPARE_USED)/sink_pipe_r21.txt
$(SPARE_USED_BAD_TARGETS): SPARE_USED_BAD_CHANGE = true
$(SPARE_USED_BAD_TARGETS): SPARE_USED_BAD_STATUS := 1

check-spares-used-bad-left_tied_pipe: $(SPARE_USED)/sink_pipe_r21.txt
check-spares-used-bad-left_tied_pipe: SPARE_USED_BAD_LAYOUT = $(SPARE_PIPE_DEF)
check-spares-used-bad-left_tied_pipe: SPARE_USED_BAD_EXPECTED := spares: FAIL used: spare_flow_2_andor1: A1 is on \
    spare_flow_2_tielo_net, the table has u_flow_state._1180_

check-spares-used-bad-left_tied_top: $(SPARE_USED)/int_sink_r21.txt
check-spares-used-bad-left_tied_top: SPARE_USED_BAD_LEVEL = top
check-spares-used-bad-left_tied_top: SPARE_USED_BAD_TABLE = $(SPARE_USED_TOP_TABLE)
check-spares-used-bad-left_tied_top: SPARE_USED_BAD_LAYOUT = $(SPARE_TOP_DEF)
check-spares-used-bad-left_tied_top: SPARE_USED_BAD_REAL = $(SPARE_USED)/int_sink_r21.txt
check-spares-used-bad-left_tied_top: SPARE_USED_BAD_EXPECTED := spares: FAIL used: spare_fifo_0_inv0: Y is on no net, \
    the table has eco2_format_revision

# the rewired NAND gate's row is dropped from the table
check-spares-used-bad-unlisted: $(SPARE_USED)/sink_pipe_r21.txt
check-spares-used-bad-unlisted: SPARE_USED_BAD_CHANGE = sed -i '/^spare  *spare_flow_2_nand0 /d' $(SPARE_USED_BAD)/$*/table.txt
check-spares-used-bad-unlisted: SPARE_USED_BAD_EXPECTED := spares: FAIL input: spare_flow_2_nand0/B is on a functional net \
    u_flow_state._1157_, driven by u_flow_state._2269_/Y, and the table of used spares does not list it

# the inverter that gives andor3 its 1s loses its row
check-spares-used-bad-unlisted_inverter: $(SPARE_USED)/sink_pipe_r21.txt
check-spares-used-bad-unlisted_inverter: SPARE_USED_BAD_CHANGE = sed -i '/^spare  *spare_flow_2_inv0 /d' $(SPARE_USED_BAD)/$*/table.txt
check-spares-used-bad-unlisted_inverter: SPARE_USED_BAD_EXPECTED := spares: FAIL output: spare_flow_2_inv0/Y drives net \
    eco2_flow_2_one with 2 other pins (spare_flow_2_andor3/B2), and the table of used spares does not list it

# the path-change gate's new input is no longer in the table
check-spares-used-bad-unlisted_rewire: $(SPARE_USED)/sink_pipe_r21.txt
check-spares-used-bad-unlisted_rewire: SPARE_USED_BAD_CHANGE = sed -i '/^rewire  *u_flow_state\._2763_ /d' $(SPARE_USED_BAD)/$*/table.txt
check-spares-used-bad-unlisted_rewire: SPARE_USED_BAD_EXPECTED := spares: FAIL used: net eco2_miss_or_way1_change of \
    spare_flow_2_andor3/Y also reaches u_flow_state._2763_/B3, which the table does not give

check-spares-used-bad-distance: $(SPARE_USED)/sink_pipe_r21.txt
check-spares-used-bad-distance: SPARE_USED_BAD_CHANGE = sed -i 's/^\(spare  *spare_flow_2_mux0  *flow_2  *\)23\.2 /\115.0 /' \
    $(SPARE_USED_BAD)/$*/table.txt
check-spares-used-bad-distance: SPARE_USED_BAD_EXPECTED := spares: FAIL used: spare_flow_2_mux0 is 23.2 um from \
    u_flow_state._2294_, the table has 15 um

check-spares-used-bad-unparsed: $(SPARE_USED)/sink_pipe_r21.txt
check-spares-used-bad-unparsed: SPARE_USED_BAD_CHANGE = echo 'spare spare_flow_2_nor0 flow_2 3.0 A=@low B=@low Y=eco2_spare' \
    >> $(SPARE_USED_BAD)/$*/table.txt
check-spares-used-bad-unparsed: SPARE_USED_BAD_STATUS := 2
check-spares-used-bad-unparsed: SPARE_USED_BAD_EXPECTED = spares: cannot check: $(SPARE_USED_BAD)/$*/table.txt:$(SPARE_USED_BAD_LINE): \
    unparsed line: spare spare_flow_2_nor0 flow_2 3.0 A=@low B=@low Y=eco2_spare
check-spares-used-bad-unparsed: SPARE_USED_BAD_LINE = $(shell awk 'END { print NR + 1 }' $(SPARE_USED_PIPE_TABLE))

$(SPARE_USED_BAD_TARGETS): check-spares-used-bad-%:
	$(call require,$(SPARE_USED_BAD_LAYOUT) $(SPARE_USED_BAD_REAL))
	@test "$$(cat $(SPARE_USED_BAD_REAL).status)" != 2 || { tail -1 $(SPARE_USED_BAD_REAL); exit 1; }
	@rm -rf $(SPARE_USED_BAD)/$*
	@mkdir -p $(SPARE_USED_BAD)/$*
	@cp $(SPARE_USED_BAD_TABLE) $(SPARE_USED_BAD)/$*/table.txt
	@$(SPARE_USED_BAD_CHANGE)
	@$(if $(filter-out true,$(SPARE_USED_BAD_CHANGE)),! cmp -s $(SPARE_USED_BAD_TABLE) $(SPARE_USED_BAD)/$*/table.txt \
	    || { echo "case $* changed nothing"; exit 1; })
	@$(call spare_check_$(SPARE_USED_BAD_LEVEL),$(SPARE_USED_BAD_LAYOUT),$(SPARE_USED_BAD)/$*.txt,\
	    $(SPARE_USED_BAD)/$*/table.txt); status=$$?; \
	grep -E '^spares: (FAIL|cannot check)' $(SPARE_USED_BAD)/$*.txt; \
	if [ $$status = 0 ]; then echo "the spare check passed the bad input $*"; exit 1; fi; \
	if [ $$status != $(SPARE_USED_BAD_STATUS) ]; then echo "the spare check ended with $$status on $*, not $(SPARE_USED_BAD_STATUS)"; exit 1; fi
	@grep -qxF "$(SPARE_USED_BAD_EXPECTED)" $(SPARE_USED_BAD)/$*.txt || { echo "the spare check did not report: $(SPARE_USED_BAD_EXPECTED)"; exit 1; }
	@! grep -qxF "$(SPARE_USED_BAD_EXPECTED)" $(SPARE_USED_BAD_REAL) || { echo "the whole table gives it too: $(SPARE_USED_BAD_EXPECTED)"; exit 1; }
	@echo "the spare check rejects the bad input $*, as it must"

# pins of the hand-off views

# Each level's netlist, abstract, timing view of every corner and pin order must list the same
# ports with the same directions and widths. The variables point at the hand-off that make handoff
# builds unless they are set, and a % in the timing view's name stands for the corner.
VIEWS_CHECKS := build/checks_views
VIEWS_REPORTS := $(VIEWS_CHECKS)
VIEWS_CORNERS := slow typical fast
VIEWS_PIPE_DIR ?= build/handoff/sink_pipe
VIEWS_PIPE_NETLIST ?= $(VIEWS_PIPE_DIR)/sink_pipe.v
VIEWS_PIPE_LEF ?= $(VIEWS_PIPE_DIR)/sink_pipe.lef
VIEWS_PIPE_LIBERTY ?= $(VIEWS_PIPE_DIR)/sink_pipe_%.lib
VIEWS_PIPE_PINS ?= $(VIEWS_PIPE_DIR)/pins.cfg
VIEWS_TOP_DIR ?= build/handoff/int_sink
VIEWS_TOP_NETLIST ?= $(VIEWS_TOP_DIR)/int_sink.v
VIEWS_TOP_PG_NETLIST ?= $(VIEWS_TOP_DIR)/int_sink_pg.v
VIEWS_TOP_LEF ?= $(VIEWS_TOP_DIR)/int_sink.lef
VIEWS_TOP_LIBERTY ?= $(VIEWS_TOP_DIR)/int_sink_%.lib
VIEWS_TOP_PINS ?= $(VIEWS_TOP_DIR)/pins.cfg

# $(call view_pins_options,CELL,NETLIST,LEF,LIBERTY,PIN_ORDER)
view_pins_options = --cell $(strip $(1)) --netlist $(strip $(2)) --lef $(strip $(3)) \
    $(foreach corner,$(VIEWS_CORNERS),--liberty $(corner)=$(subst %,$(corner),$(strip $(4)))) --pin-order $(strip $(5))

# $(call view_pins,OPTIONS,REPORT)
define view_pins
	@mkdir -p $(dir $(2))
	@python3 checks/view_pins.py $(1) > $(2); status=$$?; cat $(2); exit $$status
endef

.PHONY: check-views check-views-pipe check-views-top

check-views: check-views-pipe check-views-top

check-views-pipe:
	$(call view_pins,$(call view_pins_options,sink_pipe,$(VIEWS_PIPE_NETLIST),$(VIEWS_PIPE_LEF),$(VIEWS_PIPE_LIBERTY),\
	    $(VIEWS_PIPE_PINS)),$(VIEWS_REPORTS)/sink_pipe.txt)

check-views-top:
	$(call view_pins,$(call view_pins_options,int_sink,$(VIEWS_TOP_NETLIST),$(VIEWS_TOP_LEF),$(VIEWS_TOP_LIBERTY),\
	    $(VIEWS_TOP_PINS)) --pg-netlist $(VIEWS_TOP_PG_NETLIST),$(VIEWS_REPORTS)/int_sink.txt)

# Each bad input is a copy of the partition's abstract, timing views and pin order with one
# change, made by VIEWS_BAD_CHANGE below. The check must end with VIEWS_BAD_STATUS (1 for a
# difference, 2 for an input it cannot read) and report the line VIEWS_BAD_EXPECTED, which the
# real views must not give.
VIEWS_BAD := $(VIEWS_CHECKS)/bad
VIEWS_BAD_CASES := direction lef_bit liberty_bit pin_dropped unparsed truncated corner_missing
VIEWS_BAD_TARGETS := $(addprefix check-views-bad-,$(VIEWS_BAD_CASES))
VIEWS_BAD_OPTIONS = $(call view_pins_options,sink_pipe,$(VIEWS_PIPE_NETLIST),$(VIEWS_BAD)/$*/sink_pipe.lef,\
    $(VIEWS_BAD)/$*/sink_pipe_%.lib,$(VIEWS_BAD)/$*/pins.cfg)

.PHONY: check-views-bad $(VIEWS_BAD_TARGETS)

check-views-bad: $(VIEWS_BAD_TARGETS)

$(VIEWS_BAD)/real.txt: FORCE
	@mkdir -p $(@D)
	@python3 checks/view_pins.py $(call view_pins_options,sink_pipe,$(VIEWS_PIPE_NETLIST),$(VIEWS_PIPE_LEF),\
	    $(VIEWS_PIPE_LIBERTY),$(VIEWS_PIPE_PINS)) > $@; status=$$?; \
	if [ $$status = 2 ]; then tail -2 $@; exit 1; fi

check-views-bad-direction: VIEWS_BAD_CHANGE = sed -i '/^  PIN strip_valid$$/,/^  END strip_valid$$/s/DIRECTION OUTPUT ;/DIRECTION INPUT ;/' \
    $(VIEWS_BAD)/$*/sink_pipe.lef
check-views-bad-direction: VIEWS_BAD_STATUS := 1
check-views-bad-direction: VIEWS_BAD_EXPECTED := view pins: FAIL lef: strip_valid: direction input, the netlist output

check-views-bad-lef_bit: VIEWS_BAD_CHANGE = sed -i '/^  PIN hdr_empty\[5\]$$/,/^  END hdr_empty\[5\]$$/d' $(VIEWS_BAD)/$*/sink_pipe.lef
check-views-bad-lef_bit: VIEWS_BAD_STATUS := 1
check-views-bad-lef_bit: VIEWS_BAD_EXPECTED := view pins: FAIL lef: hdr_empty: 5 bits of [4:0], the netlist 6 bits [5:0], lacks bits 5

# strip_len[9] leaves the fast view, and its bus type is narrowed to match
check-views-bad-liberty_bit: VIEWS_BAD_CHANGE = sed -i -e '/^  type ("strip_len") {$$/,/^  }$$/{s/bit_width : 10;/bit_width : 9;/;s/bit_from : 9;/bit_from : 8;/}' \
    -e '/^    pin("strip_len\[9\]") {$$/,/^    }$$/d' $(VIEWS_BAD)/$*/sink_pipe_fast.lib
check-views-bad-liberty_bit: VIEWS_BAD_STATUS := 1
check-views-bad-liberty_bit: VIEWS_BAD_EXPECTED := view pins: FAIL liberty fast: strip_len: 9 bits [8:0], the netlist 10 bits [9:0], lacks bits 9

check-views-bad-pin_dropped: VIEWS_BAD_CHANGE = sed -i 's/ pipe_id / /' $(VIEWS_BAD)/$*/pins.cfg
check-views-bad-pin_dropped: VIEWS_BAD_STATUS := 1
check-views-bad-pin_dropped: VIEWS_BAD_EXPECTED := view pins: FAIL pin order: pipe_id: missing, the netlist has input 2 bits [1:0]

check-views-bad-unparsed: VIEWS_BAD_CHANGE = sed -i '/^  PIN clk$$/a\    DIRECTON INPUT ;' $(VIEWS_BAD)/$*/sink_pipe.lef
check-views-bad-unparsed: VIEWS_BAD_STATUS := 2
check-views-bad-unparsed: VIEWS_BAD_EXPECTED = view pins: $(VIEWS_BAD)/$*/sink_pipe.lef:$(VIEWS_BAD_LINE): unparsed statement DIRECTON in PIN
check-views-bad-unparsed: VIEWS_BAD_LINE = $(shell grep -n '^  PIN clk$$' $(VIEWS_PIPE_LEF) | awk -F: '{print $$1 + 1}')

check-views-bad-truncated: VIEWS_BAD_CHANGE = sed -i '$$d' $(VIEWS_BAD)/$*/sink_pipe_typical.lib
check-views-bad-truncated: VIEWS_BAD_STATUS := 2
check-views-bad-truncated: VIEWS_BAD_EXPECTED = view pins: $(VIEWS_BAD)/$*/sink_pipe_typical.lib:2: group library is not closed

check-views-bad-corner_missing: VIEWS_BAD_CHANGE = rm $(VIEWS_BAD)/$*/sink_pipe_fast.lib
check-views-bad-corner_missing: VIEWS_BAD_STATUS := 2
check-views-bad-corner_missing: VIEWS_BAD_EXPECTED = view pins: $(VIEWS_BAD)/$*/sink_pipe_fast.lib can't be read (No such file or directory)

$(VIEWS_BAD_TARGETS): check-views-bad-%: $(VIEWS_BAD)/real.txt
	@rm -rf $(VIEWS_BAD)/$*
	@mkdir -p $(VIEWS_BAD)/$*
	@cp -L $(VIEWS_PIPE_LEF) $(VIEWS_BAD)/$*/sink_pipe.lef
	@cp -L $(VIEWS_PIPE_PINS) $(VIEWS_BAD)/$*/pins.cfg
	@for corner in $(VIEWS_CORNERS); do cp -L $(subst %,$$corner,$(VIEWS_PIPE_LIBERTY)) $(VIEWS_BAD)/$*/sink_pipe_$$corner.lib; done
	@before=$$(cat $(VIEWS_BAD)/$*/* | sha256sum); \
	$(VIEWS_BAD_CHANGE); \
	test "$$(cat $(VIEWS_BAD)/$*/* | sha256sum)" != "$$before" || { echo "case $* changed nothing"; exit 1; }
	@python3 checks/view_pins.py $(VIEWS_BAD_OPTIONS) > $(VIEWS_BAD)/$*.txt; status=$$?; \
	grep '^view pins: ' $(VIEWS_BAD)/$*.txt; \
	if [ $$status = 0 ]; then echo "the view pin check passed the bad input $*"; exit 1; fi; \
	if [ $$status != $(VIEWS_BAD_STATUS) ]; then echo "the view pin check ended with $$status on $*, not $(VIEWS_BAD_STATUS)"; exit 1; fi
	@grep -qxF "$(VIEWS_BAD_EXPECTED)" $(VIEWS_BAD)/$*.txt || { echo "the view pin check did not report: $(VIEWS_BAD_EXPECTED)"; exit 1; }
	@! grep -qxF "$(VIEWS_BAD_EXPECTED)" $(VIEWS_BAD)/real.txt || { echo "the real views give it too: $(VIEWS_BAD_EXPECTED)"; exit 1; }
	@echo "the view pin check rejects the bad input $*, as it must"

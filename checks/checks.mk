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
    check-spares-pipe-r21 check-spares-top-r21 check-spares-bad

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

check-scan-pipe check-scan-pipe-r21: $(CELL_MODELS)
	$(call require,$(SCAN_PIPE_NETLIST) $(SCAN_PIPE_CHAINS))
	@echo "scan shift of $(SCAN_PIPE_NETLIST) alone"
	$(call scan_bench,$(TOP_CHECKS)/scan/pipe,sink_pipe_scan_tb,$(SCAN_PIPE_NETLIST),--pipe $(SCAN_PIPE_CHAINS))
	$(call scan_shift,$(TOP_CHECKS)/scan/pipe,sink_pipe_scan_tb)

check-scan-top check-scan-top-eco1 check-scan-top-r2 check-scan-top-r21: $(CELL_MODELS)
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

check-xprop check-xprop-eco1 check-xprop-r2 check-xprop-r21: $(CELL_MODELS)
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

check-clamps check-clamps-eco1 check-clamps-r2 check-clamps-r21:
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

DELAY_TOP = $(if $(filter check-delay-cells-r21,$@),$(R21_TOP),$(R2_TOP))

check-delay-cells-r2 check-delay-cells-r21:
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
	python3 checks/spare_mutate.py $(SPARE_PIPE_DEF) tests/cases/$*.txt $(CHECKS)/spares/$*/layout.def --lef $(SPARE_PIPE_LEFS)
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

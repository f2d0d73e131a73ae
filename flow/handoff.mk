# Release 2.3: ECO 3 in metal alone on release 2.2's top, around release 2.2's partition, the
# partition in build/sink_pipe_eco2 and the top in build/int_sink_eco3. The top's views, abstract,
# netlists, GDS, scan chains and list of flops off the chains come from the top's database.
# Earlier releases' hand-offs are this target at the commits that name those releases in the
# README.

# The partition's abstract, timing views, parasitics, view constraints and clock tables stand in
# build/handoff as links to build/sink_pipe_eco2/views, the files that the top's ECOs and views
# read, so that both levels hand off the same files. Everything else is copied or written there.

HO_PIPE := $(PE2)
HO_TOP := $(TE3)
HO_PIPE_ABSTRACT := $(PE2_ABSTRACT)
HO_PIPE_VIEWS := $(PE2_VIEWS)
HO_PIPE_INSERTION := $(PE2_INSERTION)
HO_STEP_ENV := $(TE3_STEP_ENV)
HO_COMMON := $(TE3_COMMON)
# the ECOs keep release 2.1's scan chains at both levels
HO_PIPE_CHAINS := $(PIPE21)/scan_chains.txt
HO_TOP_CHAINS := $(R21)/scan_chains.txt

HANDOFF := build/handoff
HANDOFF_PIPE := $(HANDOFF)/sink_pipe
HANDOFF_TOP := $(HANDOFF)/int_sink

# outputs of flow steps that write more than their target
PIPE_VIEW_SPEFS := $(foreach corner,$(PIPE_VIEW_CORNERS),$(HO_PIPE)/views/sink_pipe_$(corner).spef)
$(PIPE_VIEW_SPEFS): $(HO_PIPE)/views/sink_pipe_%.spef: $(HO_PIPE)/views/sink_pipe_%.lib ;
PIPE_VIEW_INSERTIONS := $(foreach corner,$(PIPE_VIEW_CORNERS),$(HO_PIPE)/views/sink_pipe_$(corner).insertion \
    $(HO_PIPE)/views/sink_pipe_$(corner).pins $(HO_PIPE)/views/sink_pipe_$(corner).slew)
$(filter-out $(HO_PIPE_INSERTION),$(filter %.insertion,$(PIPE_VIEW_INSERTIONS))): $(HO_PIPE)/views/sink_pipe_%.insertion: \
    $(HO_PIPE)/views/sink_pipe_%.lib ;
$(filter-out $(HO_PIPE_INSERTION),$(filter %.pins,$(PIPE_VIEW_INSERTIONS))): $(HO_PIPE)/views/sink_pipe_%.pins: \
    $(HO_PIPE)/views/sink_pipe_%.lib ;
$(filter-out $(HO_PIPE_INSERTION),$(filter %.slew,$(PIPE_VIEW_INSERTIONS))): $(HO_PIPE)/views/sink_pipe_%.slew: \
    $(HO_PIPE)/views/sink_pipe_%.lib ;
$(HO_PIPE)/views/sink_pipe.sdc: $(HO_PIPE)/views/sink_pipe_slow.lib ;
$(HO_PIPE)/6_final.v: $(HO_PIPE)/6_final.def ;
$(HO_PIPE_CHAINS): $(PIPE21)/3_place.odb ;
$(TOP)/6_final.v: $(TOP)/6_final.def ;
$(TOP)/scan_chains.txt: $(TOP)/3_place.odb ;
$(HO_TOP)/6_final.v $(HO_TOP)/6_final.odb: $(HO_TOP)/6_final.def ;
$(HO_TOP_CHAINS): $(R21)/3_place.odb ;

# views of the top, one session for each corner with only that corner loaded, each reading
# the partition's view of its corner
TOP_VIEW_LIBS := $(foreach corner,$(PIPE_VIEW_CORNERS),$(HANDOFF_TOP)/int_sink_$(corner).lib)
TOP_VIEW_SPEFS := $(TOP_VIEW_LIBS:.lib=.spef)
TOP_VIEW_CLOCKS := $(TOP_VIEW_LIBS:.lib=_clocks.txt)
TOP_VIEW_SLOW := $(HANDOFF_TOP)/int_sink.lef $(HANDOFF_TOP)/int_sink_pg.v $(HANDOFF_TOP)/int_sink_view.sdc

$(HANDOFF_TOP)/views.stamp: $(HO_TOP)/6_final.def $(HO_TOP)/6_final.odb $(HO_PIPE_ABSTRACT) $(HO_PIPE_VIEWS) FORCE
	$(call content_stamp,$< $(HO_TOP)/6_final.odb $(HO_PIPE_ABSTRACT) $(HO_PIPE_VIEWS) $(HO_COMMON) $(TOP_FLOW)/views.tcl)

$(TOP_VIEW_LIBS): $(HANDOFF_TOP)/int_sink_%.lib: $(HANDOFF_TOP)/views.stamp
	$(call layout_step,$(HANDOFF_TOP:build/%=%),$(TOP_FLOW)/views.tcl,views_$*,VIEW_CORNER=$* LAYOUT_DIR=$(HO_TOP) \
	    $(HO_STEP_ENV))

$(TOP_VIEW_SPEFS): $(HANDOFF_TOP)/int_sink_%.spef: $(HANDOFF_TOP)/int_sink_%.lib ;
$(TOP_VIEW_CLOCKS): $(HANDOFF_TOP)/int_sink_%_clocks.txt: $(HANDOFF_TOP)/int_sink_%.lib ;
$(TOP_VIEW_SLOW): $(HANDOFF_TOP)/int_sink_slow.lib ;

# Partition views, linked. The links are made again on every run: make compares the dates of
# the files that a link points to, so a link to an older release's view can look up to date.
PIPE_VIEW_LINKS := $(patsubst $(HO_PIPE)/views/%,$(HANDOFF_PIPE)/%,$(HO_PIPE_ABSTRACT) $(HO_PIPE_VIEWS) $(PIPE_VIEW_SPEFS) \
    $(PIPE_VIEW_INSERTIONS))

$(PIPE_VIEW_LINKS): $(HANDOFF_PIPE)/%: $(HO_PIPE)/views/% FORCE
	@mkdir -p $(@D)
	ln -sfr $< $@

$(HANDOFF_PIPE)/sink_pipe_view.sdc: $(HO_PIPE)/views/sink_pipe.sdc FORCE
	@mkdir -p $(@D)
	ln -sfr $< $@

# layouts, netlists, constraints by mode, power intent, pin orders, bumps and scan orders, copied
define handoff_copy
	@mkdir -p $(@D)
	cp $< $@
endef

$(HANDOFF_PIPE)/sink_pipe.gds: $(HO_PIPE)/6_final.gds
	$(handoff_copy)
$(HANDOFF_PIPE)/sink_pipe.v: $(HO_PIPE)/6_final.v
	$(handoff_copy)
$(HANDOFF_PIPE)/pins.cfg: $(PIPE_FLOW)/pins.cfg
	$(handoff_copy)
$(HANDOFF_PIPE)/scan_chains.txt: $(HO_PIPE_CHAINS)
	$(handoff_copy)

$(HANDOFF_TOP)/int_sink.gds: $(HO_TOP)/6_final.gds
	$(handoff_copy)
$(HANDOFF_TOP)/int_sink.v: $(HO_TOP)/6_final.v
	$(handoff_copy)
$(HANDOFF_TOP)/int_sink.upf: $(TOP_FLOW)/int_sink.upf
	$(handoff_copy)
$(HANDOFF_TOP)/pins.cfg: $(TOP_FLOW)/pins.cfg
	$(handoff_copy)
$(HANDOFF_TOP)/bumps.csv: $(TOP_FLOW)/bumps.csv
	$(handoff_copy)
$(HANDOFF_TOP)/scan_chains.txt: $(HO_TOP_CHAINS)
	$(handoff_copy)

# The flops off the chains are read from each level's netlist: those with a plain master, since the
# scan step gave every other flop its scan twin, and the spare flops, scan flops that the spare
# stage placed after the chains were stitched and that hold no state of the design.
define flops_off_chains
	@mkdir -p $(@D)
	{ echo "# flop master reason"; \
	  awk '($$1 ~ /^DFF/ || ($$1 ~ /^SDF/ && $$2 ~ /^spare_/)) { name = $$2; sub(/^\\/, "", name); \
	      print name, $$1, (name ~ /^spare_/ ? "spare" : "synchronizer"); }' $< | LC_ALL=C sort -k1,1; } > $@
endef

$(HANDOFF_TOP)/scan_excluded.txt: $(HO_TOP)/6_final.v
	$(flops_off_chains)
$(HANDOFF_PIPE)/scan_excluded.txt: $(HO_PIPE)/6_final.v
	$(flops_off_chains)

# Every mode's constraints with the files that they source. They also source the sign-off
# command's helper for the mean clock arrival, which stays where it is installed.
PIPE_MODE_SDC := $(patsubst $(PIPE_FLOW)/%,$(HANDOFF_PIPE)/sdc/%,$(wildcard $(PIPE_FLOW)/sink_pipe*.sdc))
TOP_MODE_SDC := $(patsubst $(TOP_FLOW)/%,$(HANDOFF_TOP)/sdc/%,$(wildcard $(TOP_FLOW)/int_sink*.sdc))

$(PIPE_MODE_SDC): $(HANDOFF_PIPE)/sdc/%: $(PIPE_FLOW)/%
	$(handoff_copy)
$(TOP_MODE_SDC): $(HANDOFF_TOP)/sdc/%: $(TOP_FLOW)/%
	$(handoff_copy)

HANDOFF_FILES := $(PIPE_VIEW_LINKS) $(HANDOFF_PIPE)/sink_pipe_view.sdc \
    $(addprefix $(HANDOFF_PIPE)/,sink_pipe.gds sink_pipe.v pins.cfg scan_chains.txt scan_excluded.txt) $(PIPE_MODE_SDC) \
    $(TOP_VIEW_LIBS) $(TOP_VIEW_SPEFS) $(TOP_VIEW_CLOCKS) $(TOP_VIEW_SLOW) \
    $(addprefix $(HANDOFF_TOP)/,int_sink.gds int_sink.v int_sink.upf pins.cfg bumps.csv scan_chains.txt \
        scan_excluded.txt) $(TOP_MODE_SDC)

# The levels must match: the partition's GDS and views from one routed database, the top's ECO
# timed on those views, its clock tree built on release 2.1's partition clock tables, which must
# equal release 2.2's, and the top's views and GDS from the top's database and the partition's GDS.
# A level rebuilt on its own, or a make run with -o, can leave them apart, and the hand-off then
# stops before its hashes are written.
PIPE_VIEW_HASHES := $(words $(HO_PIPE_ABSTRACT) $(HO_PIPE_VIEWS))

define check_levels
	@grep -h ' $(HO_PIPE)/6_final.def$$' $(HO_PIPE)/views.stamp $(HO_PIPE)/gds.stamp | sha256sum --check --status \
	    || { echo "hand-off: the partition's views or GDS come from another $(HO_PIPE)/6_final.def"; exit 1; }
	@test $$(grep -c ' $(HO_PIPE)/views/' $(HO_TOP)/final.stamp) -eq $(PIPE_VIEW_HASHES) \
	    && grep ' $(HO_PIPE)/views/' $(HO_TOP)/final.stamp | sha256sum --check --status \
	    || { echo "hand-off: the top's ECO was timed on other partition views than those in $(HO_PIPE)/views"; exit 1; }
	@test $$(grep -cE ' $(PIPE21)/views/.*[.]insertion$$' $(R21)/cts.stamp) -eq $(words $(filter %.insertion,$(HO_PIPE_INSERTION))) \
	    && grep -E ' $(PIPE21)/views/.*[.]insertion$$' $(R21)/cts.stamp | sed 's| $(PIPE21)/| $(HO_PIPE)/|' \
	        | sha256sum --check --status \
	    || { echo "hand-off: the top's clock tree was built on other partition insertion delays than those in $(HO_PIPE)/views"; exit 1; }
	@test $$(grep -cE ' $(HO_TOP)/6_final[.](def|odb)$$' $(HANDOFF_TOP)/views.stamp) -eq 2 \
	    && grep -E ' $(HO_TOP)/6_final[.](def|odb)$$' $(HANDOFF_TOP)/views.stamp | sha256sum --check --status \
	    || { echo "hand-off: the top's views come from another $(HO_TOP)/6_final.def"; exit 1; }
	@test $(HO_TOP)/6_final.gds -nt $(HO_PIPE)/6_final.gds \
	    || { echo "hand-off: $(HO_TOP)/6_final.gds is older than the partition's GDS that it holds"; exit 1; }
endef

# content hashes of the hand-off, through the links
$(HANDOFF)/SHA256SUMS: $(HANDOFF_FILES)
	@rm -f $@
	$(check_levels)
	cd $(HANDOFF) && sha256sum $(patsubst $(HANDOFF)/%,%,$^) > SHA256SUMS.new && mv SHA256SUMS.new SHA256SUMS
	@echo "hand-off: $(words $^) files in $(HANDOFF)"

.PHONY: handoff integration-bumps
handoff: $(HANDOFF)/SHA256SUMS

# The bump table of doc/integration.rst, between its two marker comments, from the committed bump
# plan. A plan with changes that are not committed is refused, since the table names its commit.
BUMP_PLAN := $(TOP_FLOW)/bumps.csv
INTEGRATION_DOC := doc/integration.rst

integration-bumps:
	@git diff --quiet HEAD -- $(BUMP_PLAN) || { echo "$(BUMP_PLAN) has changes that are not committed"; exit 1; }
	@grep -q '^\.\. bump table begins' $(INTEGRATION_DOC) && grep -q '^\.\. bump table ends' $(INTEGRATION_DOC) \
	    || { echo "$(INTEGRATION_DOC) lacks the bump table's markers"; exit 1; }
	@mkdir -p $(HANDOFF)
	@git show HEAD:$(BUMP_PLAN) | awk -F, '/^B/ && !seen[$$1]++ { print $$2 ", " $$1 ", " $$3 ", " $$4 }' \
	    | sort -s -t, -k1,1 > $(HANDOFF)/bumps_by_rail.txt
	@test -s $(HANDOFF)/bumps_by_rail.txt || { echo "$(BUMP_PLAN) of HEAD holds no bump"; exit 1; }
	@commit=$$(git log -1 --format=%h -- $(BUMP_PLAN)); \
	{ sed -n '1,/^\.\. bump table begins/p' $(INTEGRATION_DOC); \
	  echo; \
	  echo "The table below is generated by \`\`make integration-bumps\`\` from \`\`$(BUMP_PLAN)\`\` of commit $$commit. It holds" \
	      "$$(grep -c '^VDD,' $(HANDOFF)/bumps_by_rail.txt) VDD, $$(grep -c '^VDD_SW,' $(HANDOFF)/bumps_by_rail.txt) VDD_SW" \
	      "and $$(grep -c '^VSS,' $(HANDOFF)/bumps_by_rail.txt) VSS bumps. Coordinates are bump centres in um from the" \
	      "die's southwest corner."; \
	  echo; \
	  echo ".. csv-table::"; \
	  echo "   :header: Rail, Bump, x (um), y (um)"; \
	  echo; \
	  sed 's/^/   /' $(HANDOFF)/bumps_by_rail.txt; \
	  echo; \
	  sed -n '/^\.\. bump table ends/,$$p' $(INTEGRATION_DOC); } > $(INTEGRATION_DOC).new
	@mv $(INTEGRATION_DOC).new $(INTEGRATION_DOC)
	@echo "$(INTEGRATION_DOC): bump table from $(BUMP_PLAN) of commit $$(git log -1 --format=%h -- $(BUMP_PLAN))"

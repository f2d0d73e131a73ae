# Release 2.0: the new layout of the top in build/int_sink_r2, and the partition of release 1.1.
# The top's views, abstract, netlists, GDS, scan chains and list of flops off the chains come from
# the top's database. Release 1.2's hand-off is this target at the commit that names that release
# in the README.

# The partition's abstract, timing views, parasitics and view constraints stand in build/handoff as
# links to build/sink_pipe/views, the files that the top's flow and views read, so that both
# levels hand off the same files. Everything else is copied or written there.

HANDOFF := build/handoff
HANDOFF_PIPE := $(HANDOFF)/sink_pipe
HANDOFF_TOP := $(HANDOFF)/int_sink

# outputs of flow steps that write more than their target
PIPE_VIEW_SPEFS := $(foreach corner,$(PIPE_VIEW_CORNERS),$(PIPE)/views/sink_pipe_$(corner).spef)
$(PIPE_VIEW_SPEFS): $(PIPE)/views/sink_pipe_%.spef: $(PIPE)/views/sink_pipe_%.lib ;
PIPE_VIEW_INSERTIONS := $(foreach corner,$(PIPE_VIEW_CORNERS),$(PIPE)/views/sink_pipe_$(corner).insertion \
    $(PIPE)/views/sink_pipe_$(corner).pins)
$(filter-out $(PIPE_INSERTION),$(filter %.insertion,$(PIPE_VIEW_INSERTIONS))): $(PIPE)/views/sink_pipe_%.insertion: \
    $(PIPE)/views/sink_pipe_%.lib ;
$(filter-out $(PIPE_INSERTION),$(filter %.pins,$(PIPE_VIEW_INSERTIONS))): $(PIPE)/views/sink_pipe_%.pins: \
    $(PIPE)/views/sink_pipe_%.lib ;
$(PIPE)/views/sink_pipe.sdc: $(PIPE)/views/sink_pipe_slow.lib ;
$(PIPE)/6_final.v: $(PIPE)/6_final.def ;
$(PIPE)/scan_chains.txt: $(PIPE)/3_place.odb ;
$(TOP)/6_final.v: $(TOP)/6_final.def ;
$(TOP)/scan_chains.txt: $(TOP)/3_place.odb ;
$(R2)/6_final.v $(R2)/6_final.odb: $(R2)/6_final.def ;
$(R2)/scan_chains.txt: $(R2)/3_place.odb ;

# views of the top, one session for each corner with only that corner loaded, each reading
# the partition's view of its corner
TOP_VIEW_LIBS := $(foreach corner,$(PIPE_VIEW_CORNERS),$(HANDOFF_TOP)/int_sink_$(corner).lib)
TOP_VIEW_SPEFS := $(TOP_VIEW_LIBS:.lib=.spef)
TOP_VIEW_CLOCKS := $(TOP_VIEW_LIBS:.lib=_clocks.txt)
TOP_VIEW_SLOW := $(HANDOFF_TOP)/int_sink.lef $(HANDOFF_TOP)/int_sink_pg.v $(HANDOFF_TOP)/int_sink_view.sdc

$(HANDOFF_TOP)/views.stamp: $(R2)/6_final.def $(R2)/6_final.odb $(PIPE_ABSTRACT) $(PIPE_VIEWS) FORCE
	$(call content_stamp,$< $(R2)/6_final.odb $(PIPE_ABSTRACT) $(PIPE_VIEWS) $(R2_COMMON) $(TOP_FLOW)/views.tcl)

$(TOP_VIEW_LIBS): $(HANDOFF_TOP)/int_sink_%.lib: $(HANDOFF_TOP)/views.stamp
	$(call layout_step,$(HANDOFF_TOP:build/%=%),$(TOP_FLOW)/views.tcl,views_$*,VIEW_CORNER=$* LAYOUT_DIR=$(R2) \
	    $(R2_STEP_ENV))

$(TOP_VIEW_SPEFS): $(HANDOFF_TOP)/int_sink_%.spef: $(HANDOFF_TOP)/int_sink_%.lib ;
$(TOP_VIEW_CLOCKS): $(HANDOFF_TOP)/int_sink_%_clocks.txt: $(HANDOFF_TOP)/int_sink_%.lib ;
$(TOP_VIEW_SLOW): $(HANDOFF_TOP)/int_sink_slow.lib ;

# partition views, linked
PIPE_VIEW_LINKS := $(patsubst $(PIPE)/views/%,$(HANDOFF_PIPE)/%,$(PIPE_ABSTRACT) $(PIPE_VIEWS) $(PIPE_VIEW_SPEFS) \
    $(PIPE_VIEW_INSERTIONS))

$(PIPE_VIEW_LINKS): $(HANDOFF_PIPE)/%: $(PIPE)/views/%
	@mkdir -p $(@D)
	ln -sfr $< $@

$(HANDOFF_PIPE)/sink_pipe_view.sdc: $(PIPE)/views/sink_pipe.sdc
	@mkdir -p $(@D)
	ln -sfr $< $@

# layouts, netlists, constraints by mode, power intent, pin orders, bumps and scan orders, copied
define handoff_copy
	@mkdir -p $(@D)
	cp $< $@
endef

$(HANDOFF_PIPE)/sink_pipe.gds: $(PIPE)/6_final.gds
	$(handoff_copy)
$(HANDOFF_PIPE)/sink_pipe.v: $(PIPE)/6_final.v
	$(handoff_copy)
$(HANDOFF_PIPE)/pins.cfg: $(PIPE_FLOW)/pins.cfg
	$(handoff_copy)
$(HANDOFF_PIPE)/scan_chains.txt: $(PIPE)/scan_chains.txt
	$(handoff_copy)

$(HANDOFF_TOP)/int_sink.gds: $(R2)/6_final.gds
	$(handoff_copy)
$(HANDOFF_TOP)/int_sink.v: $(R2)/6_final.v
	$(handoff_copy)
$(HANDOFF_TOP)/int_sink.upf: $(TOP_FLOW)/int_sink.upf
	$(handoff_copy)
$(HANDOFF_TOP)/pins.cfg: $(TOP_FLOW)/pins.cfg
	$(handoff_copy)
$(HANDOFF_TOP)/bumps.csv: $(TOP_FLOW)/bumps.csv
	$(handoff_copy)
$(HANDOFF_TOP)/scan_chains.txt: $(R2)/scan_chains.txt
	$(handoff_copy)

# The flops off the chains are read from the top's netlist as those with a plain master, since the
# scan step gave every other flop its scan twin.
$(HANDOFF_TOP)/scan_excluded.txt: $(R2)/6_final.v
	@mkdir -p $(@D)
	{ echo "# flop master"; \
	  awk '$$1 ~ /^DFF/ { name = $$2; sub(/^\\/, "", name); print name, $$1 }' $< | LC_ALL=C sort -k1,1; } > $@

# Every mode's constraints with the files that they source. They also source the sign-off
# command's helper for the mean clock arrival, which stays where it is installed.
PIPE_MODE_SDC := $(patsubst $(PIPE_FLOW)/%,$(HANDOFF_PIPE)/sdc/%,$(wildcard $(PIPE_FLOW)/sink_pipe*.sdc))
TOP_MODE_SDC := $(patsubst $(TOP_FLOW)/%,$(HANDOFF_TOP)/sdc/%,$(wildcard $(TOP_FLOW)/int_sink*.sdc))

$(PIPE_MODE_SDC): $(HANDOFF_PIPE)/sdc/%: $(PIPE_FLOW)/%
	$(handoff_copy)
$(TOP_MODE_SDC): $(HANDOFF_TOP)/sdc/%: $(TOP_FLOW)/%
	$(handoff_copy)

HANDOFF_FILES := $(PIPE_VIEW_LINKS) $(HANDOFF_PIPE)/sink_pipe_view.sdc \
    $(addprefix $(HANDOFF_PIPE)/,sink_pipe.gds sink_pipe.v pins.cfg scan_chains.txt) $(PIPE_MODE_SDC) \
    $(TOP_VIEW_LIBS) $(TOP_VIEW_SPEFS) $(TOP_VIEW_CLOCKS) $(TOP_VIEW_SLOW) \
    $(addprefix $(HANDOFF_TOP)/,int_sink.gds int_sink.v int_sink.upf pins.cfg bumps.csv scan_chains.txt \
        scan_excluded.txt) $(TOP_MODE_SDC)

# The levels must match: the partition's GDS and views from one routed database, the top laid out
# on those views, and the top's views and GDS from the top's database and the partition's GDS. A
# partition or a top rebuilt on its own, or a make run with -o, can leave them apart, and the
# hand-off then stops before its hashes are written.
PIPE_VIEW_HASHES := $(words $(PIPE_ABSTRACT) $(PIPE_VIEWS))

define check_levels
	@grep -h ' $(PIPE)/6_final.def$$' $(PIPE)/views.stamp $(PIPE)/gds.stamp | sha256sum --check --status \
	    || { echo "hand-off: the partition's views or GDS come from another $(PIPE)/6_final.def"; exit 1; }
	@test $$(grep -c ' $(PIPE)/views/' $(R2)/floorplan.stamp) -eq $(PIPE_VIEW_HASHES) \
	    && grep ' $(PIPE)/views/' $(R2)/floorplan.stamp | sha256sum --check --status \
	    || { echo "hand-off: the top was laid out on other partition views than those in $(PIPE)/views"; exit 1; }
	@test $$(grep -cE ' $(PIPE)/views/.*[.](insertion|pins)$$' $(R2)/cts.stamp) -eq $(words $(PIPE_INSERTION)) \
	    && grep -E ' $(PIPE)/views/.*[.](insertion|pins)$$' $(R2)/cts.stamp | sha256sum --check --status \
	    || { echo "hand-off: the top's clock tree was built on other partition insertion delays than those in $(PIPE)/views"; exit 1; }
	@test $$(grep -cE ' $(R2)/6_final[.](def|odb)$$' $(HANDOFF_TOP)/views.stamp) -eq 2 \
	    && grep -E ' $(R2)/6_final[.](def|odb)$$' $(HANDOFF_TOP)/views.stamp | sha256sum --check --status \
	    || { echo "hand-off: the top's views come from another $(R2)/6_final.def"; exit 1; }
	@test $(R2)/6_final.gds -nt $(PIPE)/6_final.gds \
	    || { echo "hand-off: $(R2)/6_final.gds is older than the partition's GDS that it holds"; exit 1; }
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

# Hand-off views of both levels
#
# Every view is made from a level's final routed database, one corner and mode a session. The
# level folders under build/handoff hold only the views and their manifests. Logs, derived
# constraints and the read-back checks go to build/handoff/work.

HANDOFF := build/handoff
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_THREADS ?= 3
HANDOFF_CORNERS := SS TT FF
HANDOFF_PAIR := $(HANDOFF)/vault_pair
HANDOFF_TOP := $(HANDOFF)/xbar

HANDOFF_PAIR_FILES := vault_pair.gds vault_pair.lef vault_pair.v vault_pair_func.sdc vault_pair_shift.sdc \
	$(foreach corner,$(HANDOFF_CORNERS),vault_pair_func_$(corner).lib vault_pair_shift_$(corner).lib vault_pair_$(corner).spef)
HANDOFF_TOP_FILES := xbar.gds xbar.lef xbar.v xbar_func.sdc xbar_shift.sdc \
	$(foreach corner,$(HANDOFF_CORNERS),xbar_func_$(corner).lib xbar_shift_$(corner).lib xbar_$(corner).spef)

.PHONY: handoff handoff-vault_pair handoff-xbar handoff-check-view handoff-check-view-catch handoff-check-partition \
	handoff-check-partition-catch

# The top takes the partition's views, so the partition goes first
handoff:
	$(MAKE) --no-print-directory handoff-vault_pair
	$(MAKE) --no-print-directory handoff-xbar

handoff-vault_pair: $(HANDOFF_PAIR)/manifest.txt
handoff-xbar: $(HANDOFF_TOP)/manifest.txt

# Run one hand-off session with its log, and show the log's end if it fails
define handoff_run
	@mkdir -p $(HANDOFF_WORK)/logs $(@D)
	@echo "handoff: $(1)"
	@$(2) > $(HANDOFF_WORK)/logs/$(1).log 2>&1 || { tail -30 $(HANDOFF_WORK)/logs/$(1).log; exit 1; }
endef

# Partition: layout, abstract, netlist and functional views as the flow wrote them
$(HANDOFF_PAIR)/vault_pair.gds: $(VAULT_PAIR_BUILD)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@
$(HANDOFF_PAIR)/vault_pair.lef: $(VAULT_PAIR_BUILD)/vault_pair.lef
	@mkdir -p $(@D)
	cp $< $@
$(HANDOFF_PAIR)/vault_pair.v: $(VAULT_PAIR_BUILD)/6_final.def
	@mkdir -p $(@D)
	cp $(VAULT_PAIR_BUILD)/6_final.v $@
$(HANDOFF_PAIR)/vault_pair_func_%.lib: $(VAULT_PAIR_BUILD)/vault_pair_%.lib
	@mkdir -p $(@D)
	cp $< $@

# Partition: shift views, and the parasitics of each corner from the same session
$(HANDOFF_PAIR)/vault_pair_shift_%.lib $(HANDOFF_PAIR)/vault_pair_%.spef: $(VAULT_PAIR_BUILD)/6_final.def \
		$(VAULT_PAIR_LIB_TCL) constraints/vault_pair_shift.sdc constraints/vault_pair_ports.sdc \
		flow/vault_pair/setup.tcl flow/vault_pair/views.tcl
	$(call handoff_run,vault_pair_shift_$*,PLATFORM_DIR=$(PLATFORM_DIR) FLOW_OUT=$(VAULT_PAIR_BUILD) \
		FLOW_THREADS=$(HANDOFF_THREADS) FLOW_CORNER=$* FLOW_MODE=shift \
		FLOW_VIEW=$(HANDOFF_PAIR)/vault_pair_shift_$*.lib FLOW_SPEF=$(HANDOFF_PAIR)/vault_pair_$*.spef \
		$(LAYOUT) flow/vault_pair/views.tcl)

# Top: layout, netlist and abstract
$(HANDOFF_TOP)/xbar.gds: $(XBAR_BUILD)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@
$(HANDOFF_TOP)/xbar.v: $(XBAR_BUILD)/6_final.def
	@mkdir -p $(@D)
	cp $(XBAR_BUILD)/6_final.v $@

XBAR_HANDOFF_ENV = PLATFORM_DIR=$(PLATFORM_DIR) FLOW_OUT=$(XBAR_BUILD) FLOW_THREADS=$(HANDOFF_THREADS) \
	XBAR_PAIR_LEF=$(XBAR_PAIR_LEF)
XBAR_HANDOFF_INPUTS := $(XBAR_BUILD)/6_final.def $(XBAR_LIB_TCL) $(XBAR_PAIR_FILES)

$(HANDOFF_TOP)/xbar.lef: $(XBAR_HANDOFF_INPUTS) flow/xbar/abstract.tcl
	$(call handoff_run,xbar_abstract,$(XBAR_HANDOFF_ENV) FLOW_LEF=$@ $(LAYOUT) flow/xbar/abstract.tcl)

# Top: functional views with the parasitics of each corner, then shift views
$(HANDOFF_TOP)/xbar_func_%.lib $(HANDOFF_TOP)/xbar_%.spef: $(XBAR_HANDOFF_INPUTS) constraints/xbar_func.sdc \
		flow/xbar/views.tcl
	$(call handoff_run,xbar_func_$*,$(XBAR_HANDOFF_ENV) FLOW_CORNER=$* FLOW_MODE=func \
		FLOW_VIEW=$(HANDOFF_TOP)/xbar_func_$*.lib FLOW_VIEW_SDC=$(HANDOFF_WORK)/xbar_func_$*.sdc \
		FLOW_SPEF=$(HANDOFF_TOP)/xbar_$*.spef $(LAYOUT) flow/xbar/views.tcl)

$(HANDOFF_TOP)/xbar_shift_%.lib: $(XBAR_HANDOFF_INPUTS) constraints/xbar_shift.sdc flow/xbar/views.tcl
	$(call handoff_run,xbar_shift_$*,$(XBAR_HANDOFF_ENV) FLOW_CORNER=$* FLOW_MODE=shift \
		FLOW_VIEW=$@ FLOW_VIEW_SDC=$(HANDOFF_WORK)/xbar_shift_$*.sdc $(LAYOUT) flow/xbar/views.tcl)

# Constraints of each mode as signed off, with what they source written in place
$(HANDOFF)/%.sdc: signoff/vault_pair.toml signoff/xbar.toml constraints/vault_pair_func.sdc \
		constraints/vault_pair_shift.sdc constraints/vault_pair_ports.sdc $(XBAR_SDC) scripts/handoff_sdc.py
	@mkdir -p $(@D)
	scripts/handoff_sdc.py signoff/$(word 1,$(subst /, ,$*)).toml $(lastword $(subst _, ,$*)) $@

# Manifests: every file of a level's folder with its size and checksum
$(HANDOFF_PAIR)/manifest.txt: $(addprefix $(HANDOFF_PAIR)/,$(HANDOFF_PAIR_FILES)) scripts/handoff_manifest.py
	scripts/handoff_manifest.py vault_pair $(HANDOFF_PAIR) $(HANDOFF_PAIR_FILES)
	@cat $@

$(HANDOFF_TOP)/manifest.txt: $(addprefix $(HANDOFF_TOP)/,$(HANDOFF_TOP_FILES)) scripts/handoff_manifest.py
	scripts/handoff_manifest.py xbar $(HANDOFF_TOP) $(HANDOFF_TOP_FILES)
	@cat $@

# Read-back of the top's view: port slacks of the view, wrapped in a netlist of its own, against
# those of the routed top at one corner, both under the signed-off constraints. The reset pins
# are listed apart, because their bounds ignore clock latency, which a view's arcs carry.
HANDOFF_CHECKS := $(HANDOFF_WORK)/checks
HANDOFF_CORNER ?= SS
# A view holds each input pin's wire as one capacitance, so the driver ahead of it reads up to
# 11 ps away from its delay into the routed wire, and 12 ps is allowed.
HANDOFF_TOLERANCE ?= 12
HANDOFF_APART := crst_n rrst_n 'lrst*_n' 'vrst*_n'
HANDOFF_VIEW ?= $(HANDOFF_TOP)/xbar_func_$(HANDOFF_CORNER).lib
HANDOFF_VIEW_TABLE ?= $(HANDOFF_CHECKS)/ports_view_$(HANDOFF_CORNER).tsv

$(HANDOFF_CHECKS)/ports_layout_%.tsv: $(XBAR_HANDOFF_INPUTS) constraints/xbar_func.sdc scripts/handoff_port_slack.tcl
	$(call handoff_run,ports_layout_$*,$(XBAR_HANDOFF_ENV) FLOW_CORNER=$* HANDOFF_SOURCE=layout \
		HANDOFF_TABLE=$@ $(LAYOUT) scripts/handoff_port_slack.tcl)

handoff-check-view: $(HANDOFF_CHECKS)/ports_layout_$(HANDOFF_CORNER).tsv $(HANDOFF_TOP)/manifest.txt
	$(call handoff_run,ports_view_$(HANDOFF_CORNER),PLATFORM_DIR=$(PLATFORM_DIR) FLOW_THREADS=$(HANDOFF_THREADS) \
		FLOW_CORNER=$(HANDOFF_CORNER) HANDOFF_SOURCE=view HANDOFF_DIR=$(HANDOFF_TOP) HANDOFF_VIEW=$(HANDOFF_VIEW) \
		HANDOFF_TABLE=$(HANDOFF_VIEW_TABLE) $(LAYOUT) scripts/handoff_port_slack.tcl)
	scripts/handoff_compare.py ports $(HANDOFF_CHECKS)/ports_layout_$(HANDOFF_CORNER).tsv $(HANDOFF_VIEW_TABLE) \
		--tolerance $(HANDOFF_TOLERANCE) --apart $(HANDOFF_APART)

# Add a delay to every table of the given timing types in a Liberty view
handoff_shift_view = awk '/timing_type :/ { check = /$(1)/ } \
	check && /^ *(values\(|")/ { n = split($$0, part, "\""); line = part[1]; \
		for (i = 2; i <= n; i++) { if (i % 2 == 0) { m = split(part[i], v, ","); s = ""; \
			for (j = 1; j <= m; j++) s = s (j > 1 ? "," : "") (v[j] + $(2)); part[i] = s } \
			line = line "\"" part[i] } \
		$$0 = line } { print }' $(3) > $(4)

# The read-back must fail on a view whose setup and hold checks are 40 ps larger
handoff-check-view-catch: $(HANDOFF_CHECKS)/ports_layout_SS.tsv $(HANDOFF_TOP)/manifest.txt
	@mkdir -p $(HANDOFF_CHECKS)/catch
	$(call handoff_shift_view,(setup|hold)_rising,40,$(HANDOFF_TOP)/xbar_func_SS.lib,$(HANDOFF_CHECKS)/catch/xbar_func_SS_shifted.lib)
	scripts/expect_failure.sh "differ by more than" $(MAKE) --no-print-directory handoff-check-view HANDOFF_CORNER=SS \
		HANDOFF_VIEW=$(HANDOFF_CHECKS)/catch/xbar_func_SS_shifted.lib \
		HANDOFF_VIEW_TABLE=$(HANDOFF_CHECKS)/catch/ports_view_SS_shifted.tsv

# Top timed on the partition's hand-off abstract and views, as the flow's final stage times it,
# against that stage's own figures
HANDOFF_PARTITION_OUT ?= $(HANDOFF_CHECKS)/partition
HANDOFF_PAIR_VIEW_SS ?= $(abspath $(HANDOFF_PAIR))/vault_pair_func_SS.lib

handoff-check-partition: $(HANDOFF_PAIR)/manifest.txt $(XBAR_BUILD)/6_final.def
	@rm -rf $(HANDOFF_PARTITION_OUT) && mkdir -p $(HANDOFF_PARTITION_OUT)/views
	ln -s $(abspath $(HANDOFF_PAIR))/vault_pair.lef $(HANDOFF_PARTITION_OUT)/views/vault_pair.lef
	ln -s $(HANDOFF_PAIR_VIEW_SS) $(HANDOFF_PARTITION_OUT)/views/vault_pair_SS.lib
	ln -s $(abspath $(HANDOFF_PAIR))/vault_pair_func_FF.lib $(HANDOFF_PARTITION_OUT)/views/vault_pair_FF.lib
	$(call handoff_run,partition_views,$(XBAR_HANDOFF_ENV) XBAR_PAIR_LEF=$(HANDOFF_PARTITION_OUT)/views/vault_pair.lef \
		HANDOFF_REPORTS=$(HANDOFF_PARTITION_OUT) $(LAYOUT) scripts/handoff_top_timing.tcl)
	scripts/handoff_compare.py corners $(XBAR_BUILD)/reports/6_final_corners.txt \
		$(HANDOFF_PARTITION_OUT)/handoff_corners.txt --tolerance 0.05

# The comparison must fail when the partition's slow view has every check and clock-to-output arc
# 100 ps longer
handoff-check-partition-catch: $(HANDOFF_PAIR)/manifest.txt
	@mkdir -p $(HANDOFF_CHECKS)/catch
	$(call handoff_shift_view,(setup|hold)_rising|rising_edge,100,$(HANDOFF_PAIR)/vault_pair_func_SS.lib,$(HANDOFF_CHECKS)/catch/vault_pair_SS_slow.lib)
	scripts/expect_failure.sh "FAIL: SS" $(MAKE) --no-print-directory handoff-check-partition \
		HANDOFF_PAIR_VIEW_SS=$(abspath $(HANDOFF_CHECKS))/catch/vault_pair_SS_slow.lib \
		HANDOFF_PARTITION_OUT=$(HANDOFF_CHECKS)/catch/partition

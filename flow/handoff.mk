# Hand-off views of both levels
#
# Every view is made from a level's final routed database, one corner and mode a session. The
# folders under build/handoff hold the views and their manifest only; logs and the derived
# constraints go to build/handoff/work.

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

.PHONY: handoff handoff-vault_pair handoff-xbar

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

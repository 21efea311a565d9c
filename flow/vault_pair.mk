# vault_pair stages
#
# Each stage saves its database under VAULT_PAIR_BUILD. A stage reruns when the content of its
# inputs changes, not their dates: a key file holds the hash of the inputs and is rewritten only
# when that hash changes.

VAULT_PAIR_BUILD ?= build/vault_pair
VAULT_PAIR_THREADS ?= 6
PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7
VAULT_PAIR_RTL ?= rtl/xbar_pkg.sv rtl/lib/bit_sync.sv rtl/lib/gray_sync.sv rtl/lib/reset_sync.sv \
	rtl/lib/clock_gate.sv rtl/lib/buffer_handshake.sv rtl/vault_queue.sv rtl/vault_lane_select.sv \
	rtl/vault_write.sv rtl/vault_read.sv rtl/vault_port.sv rtl/ring_counter.sv rtl/ring_node.sv \
	rtl/vault_pair.sv
VAULT_PAIR_SDC := constraints/vault_pair_func.sdc constraints/vault_pair_ports.sdc
VAULT_PAIR_LIB_TCL := flow/lib/kit.tcl flow/lib/setup.tcl
VAULT_PAIR_ENV = PLATFORM_DIR=$(PLATFORM_DIR) FLOW_OUT=$(VAULT_PAIR_BUILD) FLOW_THREADS=$(VAULT_PAIR_THREADS)
VAULT_PAIR_LOGS := $(VAULT_PAIR_BUILD)/logs
VAULT_PAIR_KEYS := $(VAULT_PAIR_BUILD)/keys

.PHONY: vault_pair vault_pair-synth vault_pair-floorplan vault_pair-place vault_pair-abstract \
	vault_pair-views vault_pair-picture vault_pair-check vault_pair-early FORCE

vault_pair: vault_pair-place vault_pair-abstract vault_pair-views vault_pair-check
vault_pair-synth: $(VAULT_PAIR_BUILD)/synth.v
vault_pair-floorplan: $(VAULT_PAIR_BUILD)/2_floorplan.odb
vault_pair-place: $(VAULT_PAIR_BUILD)/3_place.def
vault_pair-abstract: $(VAULT_PAIR_BUILD)/vault_pair.lef
vault_pair-picture: doc/img/vault_pair_place.png

# Rewrite a key only when the hash of its inputs and of the tools' versions changes
define vault_pair_key
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); $(TOOL_VERSIONS); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F) changed"; fi
endef

# Run one stage with its log, and show the log's end if it fails
define vault_pair_run
	@mkdir -p $(VAULT_PAIR_LOGS)
	@echo "vault_pair: $(1)"
	@$(VAULT_PAIR_ENV) $(2) > $(VAULT_PAIR_LOGS)/$(1).log 2>&1 || { tail -30 $(VAULT_PAIR_LOGS)/$(1).log; exit 1; }
endef

$(VAULT_PAIR_KEYS)/synth.key: $(VAULT_PAIR_RTL) $(VAULT_PAIR_SDC) tools/synth.tcl flow/lib/kit.tcl FORCE
	$(vault_pair_key)

$(VAULT_PAIR_BUILD)/synth.v: $(VAULT_PAIR_KEYS)/synth.key
	$(call vault_pair_run,1_synth,FLOW_DESIGN=vault_pair FLOW_VTS="LVT RVT SLVT" \
		FLOW_MACROS=fakeregfile_64x64 FLOW_RTL="$(VAULT_PAIR_RTL)" \
		FLOW_SDC=constraints/vault_pair_func.sdc $(SYNTHESIS))

$(VAULT_PAIR_KEYS)/floorplan.key: $(VAULT_PAIR_BUILD)/synth.v $(VAULT_PAIR_SDC) $(VAULT_PAIR_LIB_TCL) \
		flow/lib/floorplan.tcl flow/lib/pins.tcl flow/lib/power.tcl flow/lib/scan.tcl flow/lib/report.tcl \
		flow/vault_pair/setup.tcl flow/vault_pair/floorplan.tcl flow/vault_pair/pins.tcl FORCE
	$(vault_pair_key)

$(VAULT_PAIR_BUILD)/2_floorplan.odb: $(VAULT_PAIR_KEYS)/floorplan.key
	$(call vault_pair_run,2_floorplan,$(LAYOUT) flow/vault_pair/floorplan.tcl)

$(VAULT_PAIR_KEYS)/place.key: $(VAULT_PAIR_BUILD)/2_floorplan.odb $(VAULT_PAIR_SDC) $(VAULT_PAIR_LIB_TCL) \
		flow/lib/scan.tcl flow/lib/report.tcl flow/vault_pair/setup.tcl flow/vault_pair/place.tcl FORCE
	$(vault_pair_key)

$(VAULT_PAIR_BUILD)/3_place.def: $(VAULT_PAIR_KEYS)/place.key
	$(call vault_pair_run,3_place,$(LAYOUT) flow/vault_pair/place.tcl)

$(VAULT_PAIR_KEYS)/abstract.key: $(VAULT_PAIR_BUILD)/3_place.def $(VAULT_PAIR_LIB_TCL) \
		flow/vault_pair/setup.tcl flow/vault_pair/abstract.tcl FORCE
	$(vault_pair_key)

$(VAULT_PAIR_BUILD)/vault_pair.lef: $(VAULT_PAIR_KEYS)/abstract.key
	$(call vault_pair_run,abstract,$(LAYOUT) flow/vault_pair/abstract.tcl)

# Timing views, each corner in a session of its own
VAULT_PAIR_VIEWS := $(foreach corner,SS TT FF,$(VAULT_PAIR_BUILD)/vault_pair_$(corner).lib)
vault_pair-views: $(VAULT_PAIR_VIEWS)

$(VAULT_PAIR_KEYS)/views.key: $(VAULT_PAIR_BUILD)/3_place.def $(VAULT_PAIR_SDC) $(VAULT_PAIR_LIB_TCL) \
		flow/vault_pair/setup.tcl flow/vault_pair/views.tcl FORCE
	$(vault_pair_key)

$(VAULT_PAIR_BUILD)/vault_pair_%.lib: $(VAULT_PAIR_KEYS)/views.key
	$(call vault_pair_run,views_$*,FLOW_CORNER=$* $(LAYOUT) flow/vault_pair/views.tcl)

doc/img/vault_pair_place.png: $(VAULT_PAIR_BUILD)/3_place.def flow/lib/picture.tcl
	$(call vault_pair_run,picture,FLOW_DEF=$< FLOW_IMAGE=$@ FLOW_MACROS=fakeregfile_64x64 \
		$(PICTURE) flow/lib/picture.tcl)

# Hold the placed layout to the floorplan and scan rules
vault_pair-check: $(VAULT_PAIR_BUILD)/3_place.def
	$(call vault_pair_run,check,FLOW_DEF=$< $(LAYOUT_CHECK) scripts/vault_pair_floorplan_check.tcl)
	@tail -3 $(VAULT_PAIR_LOGS)/check.log

# Sign-off's early checks on the placed layout
vault_pair-early: $(VAULT_PAIR_BUILD)/3_place.def
	signoff run signoff/vault_pair.toml --early $<

FORCE:

# xbar stages
#
# SYNTHESIS, LAYOUT, PICTURE and LAYOUT_CHECK are the tools' commands from tools/tools.mk. A stage
# reruns when the hash of its inputs changes, as in the partition's stages.

XBAR_BUILD ?= build/xbar
XBAR_THREADS ?= 4
PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7
XBAR_RTL ?= rtl/xbar_pkg.sv rtl/lib/bit_sync.sv rtl/lib/gray_sync.sv rtl/lib/reset_sync.sv \
	rtl/lib/clock_gate.sv rtl/lib/clock_mux.sv rtl/lib/buffer_handshake.sv rtl/input_buffer.sv \
	rtl/ring_counter.sv rtl/ring_node.sv rtl/link_crc_check.sv rtl/link_receive.sv rtl/link_read.sv \
	rtl/link_unit.sv rtl/allocator.sv rtl/spine_lane.sv rtl/spine.sv rtl/vault_strip.sv \
	rtl/vault_queue.sv rtl/vault_lane_select.sv rtl/vault_write.sv rtl/vault_read.sv rtl/vault_port.sv \
	rtl/vault_pair.sv rtl/xbar.sv
XBAR_SDC := constraints/xbar_func.sdc constraints/xbar_shift.sdc
XBAR_LOGS := $(XBAR_BUILD)/logs
XBAR_KEYS := $(XBAR_BUILD)/keys

# Take the partition's abstract and slow view once its flow has written them, else the planned outline
XBAR_PAIR_BUILT := $(wildcard build/vault_pair/vault_pair.lef)
XBAR_PAIR_LEF ?= $(if $(XBAR_PAIR_BUILT),$(XBAR_PAIR_BUILT),$(XBAR_BUILD)/vault_pair_outline.lef)
XBAR_PAIR_LIB ?= $(wildcard build/vault_pair/vault_pair_SS.lib)

XBAR_ENV = PLATFORM_DIR=$(PLATFORM_DIR) FLOW_OUT=$(XBAR_BUILD) FLOW_THREADS=$(XBAR_THREADS) \
	XBAR_PAIR_LEF=$(XBAR_PAIR_LEF) XBAR_PAIR_LIB=$(XBAR_PAIR_LIB)

.PHONY: xbar xbar-synth xbar-place xbar-picture xbar-check xbar-early

xbar: xbar-place xbar-check
xbar-synth: $(XBAR_BUILD)/synth.v
xbar-place: $(XBAR_BUILD)/placed.def
xbar-picture: doc/img/xbar_place.png

# Rewrite a key only when the hash of its inputs and of the tools' versions changes
define xbar_key
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); $(TOOL_VERSIONS); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F) changed"; fi
endef

# Run one stage with its log, and show the log's end if it fails
define xbar_run
	@mkdir -p $(XBAR_LOGS)
	@echo "xbar: $(1)"
	@$(XBAR_ENV) $(2) > $(XBAR_LOGS)/$(1).log 2>&1 || { tail -30 $(XBAR_LOGS)/$(1).log; exit 1; }
endef

$(XBAR_BUILD)/vault_pair_outline.lef: flow/xbar/partition_stub.tcl
	mkdir -p $(@D)
	tclsh $< $@

$(XBAR_KEYS)/synth.key: $(XBAR_RTL) constraints/xbar_func.sdc tools/synth.tcl flow/lib/kit.tcl FORCE
	$(xbar_key)

# Synthesize with the partition as a box
$(XBAR_BUILD)/synth.v: $(XBAR_KEYS)/synth.key
	$(call xbar_run,1_synth,FLOW_DESIGN=xbar FLOW_VTS="LVT RVT SLVT" FLOW_MACROS=fakeregfile_128x64 \
		FLOW_BLACKBOX=vault_pair FLOW_RTL="$(XBAR_RTL)" FLOW_SDC=constraints/xbar_func.sdc $(SYNTHESIS))

$(XBAR_KEYS)/place.key: $(XBAR_BUILD)/synth.v $(XBAR_PAIR_LEF) $(XBAR_PAIR_LIB) $(XBAR_SDC) \
		flow/lib/kit.tcl flow/lib/setup.tcl $(wildcard flow/xbar/*.tcl) FORCE
	$(xbar_key)

# Floorplan and place in one session
$(XBAR_BUILD)/placed.def: $(XBAR_KEYS)/place.key
	$(call xbar_run,2_place,$(LAYOUT) flow/xbar/place.tcl)

doc/img/xbar_place.png: $(XBAR_BUILD)/placed.def flow/xbar/picture.tcl
	$(call xbar_run,picture,XBAR_DEF=$< XBAR_IMAGE=$@ $(PICTURE) flow/xbar/picture.tcl)

# Hold the placed layout to the floorplan rules
xbar-check: $(XBAR_BUILD)/placed.def
	$(call xbar_run,check,XBAR_DEF=$< $(LAYOUT_CHECK) scripts/xbar_floorplan_check.tcl)
	@tail -3 $(XBAR_LOGS)/check.log

# Sign-off's early checks on the placed layout
xbar-early: $(XBAR_BUILD)/placed.def
	signoff run signoff/xbar.toml --early $<

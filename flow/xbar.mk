# xbar stages
# SYNTHESIS, LAYOUT, PICTURE and LAYOUT_CHECK are the tools' commands from tools/tools.mk.

XBAR_BUILD ?= build/xbar
XBAR_THREADS ?= 4
XBAR_RTL ?= rtl/xbar_pkg.sv $(filter-out rtl/xbar_pkg.sv rtl/vault_pair.sv rtl/vault_%.sv,$(wildcard rtl/*.sv rtl/lib/*.sv))
PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7

# Take the partition's abstract once its flow has written it, else the planned outline
XBAR_PAIR_BUILT := $(wildcard build/vault_pair/vault_pair.lef)
XBAR_PAIR_LEF ?= $(if $(XBAR_PAIR_BUILT),$(XBAR_PAIR_BUILT),$(XBAR_BUILD)/vault_pair_outline.lef)
XBAR_PAIR_LIB ?= $(wildcard build/vault_pair/vault_pair_SS.lib)

XBAR_ENV = PLATFORM_DIR=$(PLATFORM_DIR) FLOW_OUT=$(XBAR_BUILD) FLOW_THREADS=$(XBAR_THREADS) \
	XBAR_PAIR_LEF=$(XBAR_PAIR_LEF) XBAR_PAIR_LIB=$(XBAR_PAIR_LIB)

.PHONY: xbar-synth xbar-place xbar-picture xbar-check

$(XBAR_BUILD)/vault_pair_outline.lef: flow/xbar/partition_stub.tcl
	mkdir -p $(@D)
	tclsh $< $@

xbar-synth: $(XBAR_BUILD)/synth.v

$(XBAR_BUILD)/synth.v: $(XBAR_RTL) constraints/xbar_func.sdc
	mkdir -p $(@D)
	PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DESIGN=xbar FLOW_OUT=$(XBAR_BUILD) FLOW_THREADS=$(XBAR_THREADS) \
	FLOW_VTS="LVT RVT SLVT" FLOW_MACROS=fakeregfile_128x64 FLOW_BLACKBOX=vault_pair \
	FLOW_RTL="$(XBAR_RTL)" FLOW_SDC=constraints/xbar_func.sdc \
	$(SYNTHESIS) > $(XBAR_BUILD)/synth.log 2>&1

xbar-place: $(XBAR_BUILD)/placed.def

$(XBAR_BUILD)/placed.def: $(XBAR_BUILD)/synth.v $(XBAR_PAIR_LEF) constraints/xbar_func.sdc \
		$(wildcard flow/xbar/*.tcl flow/lib/*.tcl)
	$(XBAR_ENV) $(LAYOUT) flow/xbar/place.tcl > $(XBAR_BUILD)/place.log 2>&1

xbar-picture: $(XBAR_BUILD)/placed.png

$(XBAR_BUILD)/placed.png: $(XBAR_BUILD)/placed.def
	XBAR_PAIR_LEF=$(XBAR_PAIR_LEF) XBAR_DEF=$< XBAR_IMAGE=$@ PLATFORM_DIR=$(PLATFORM_DIR) \
	$(PICTURE) flow/xbar/picture.tcl > $(XBAR_BUILD)/picture.log 2>&1

xbar-check: $(XBAR_BUILD)/placed.def
	XBAR_PAIR_LEF=$(XBAR_PAIR_LEF) XBAR_DEF=$< PLATFORM_DIR=$(PLATFORM_DIR) \
	$(LAYOUT_CHECK) scripts/xbar_floorplan_check.tcl

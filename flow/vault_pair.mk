# vault_pair stages
#
# Each stage saves its database under VAULT_PAIR_BUILD. A stage reruns when the content of its
# inputs changes, not their dates: a key file holds the hash of the inputs and is rewritten only
# when that hash changes.

VAULT_PAIR_BUILD ?= build/vault_pair
VAULT_PAIR_THREADS ?= 8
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

.PHONY: vault_pair vault_pair-synth vault_pair-floorplan vault_pair-place vault_pair-clock \
	vault_pair-grt vault_pair-route vault_pair-eco vault_pair-leakage vault_pair-final vault_pair-gds \
	vault_pair-abstract vault_pair-views vault_pair-picture vault_pair-check vault_pair-early vault_pair-layout FORCE

vault_pair: vault_pair-check vault_pair-layout vault_pair-scripts
vault_pair-layout: vault_pair-gds vault_pair-abstract vault_pair-views
vault_pair-synth: $(VAULT_PAIR_BUILD)/synth.v
vault_pair-floorplan: $(VAULT_PAIR_BUILD)/2_floorplan.odb
vault_pair-place: $(VAULT_PAIR_BUILD)/3_place.def
vault_pair-clock: $(VAULT_PAIR_BUILD)/4_cts.odb
vault_pair-grt: $(VAULT_PAIR_BUILD)/5_1_grt.odb
vault_pair-route: $(VAULT_PAIR_BUILD)/5_2_route.odb
vault_pair-eco: $(VAULT_PAIR_BUILD)/5_3_eco.odb
vault_pair-leakage: $(VAULT_PAIR_BUILD)/5_4_leakage.odb
vault_pair-final: $(VAULT_PAIR_BUILD)/6_final.def
vault_pair-gds: $(VAULT_PAIR_BUILD)/6_final.gds
vault_pair-abstract: $(VAULT_PAIR_BUILD)/vault_pair.lef
vault_pair-picture: doc/img/vault_pair_place.png doc/img/vault_pair_route.png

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

# Clock trees and timing repair at both corners
VAULT_PAIR_LAYOUT_TCL := $(VAULT_PAIR_LIB_TCL) flow/lib/clock.tcl flow/lib/tree.tcl flow/lib/report.tcl flow/vault_pair/setup.tcl

$(VAULT_PAIR_KEYS)/clock.key: $(VAULT_PAIR_BUILD)/3_place.def $(VAULT_PAIR_SDC) $(VAULT_PAIR_LAYOUT_TCL) \
		flow/vault_pair/clock.tcl FORCE
	$(vault_pair_key)

$(VAULT_PAIR_BUILD)/4_cts.odb: $(VAULT_PAIR_KEYS)/clock.key
	$(call vault_pair_run,4_cts,$(LAYOUT) flow/vault_pair/clock.tcl)

# Global route, with repair on its wires
$(VAULT_PAIR_KEYS)/grt.key: $(VAULT_PAIR_BUILD)/4_cts.odb $(VAULT_PAIR_SDC) $(VAULT_PAIR_LAYOUT_TCL) \
		flow/lib/keepouts.tcl flow/vault_pair/grt.tcl FORCE
	$(vault_pair_key)

$(VAULT_PAIR_BUILD)/5_1_grt.odb: $(VAULT_PAIR_KEYS)/grt.key
	$(call vault_pair_run,5_1_grt,$(LAYOUT) flow/vault_pair/grt.tcl)

# Detailed route and antennas
$(VAULT_PAIR_KEYS)/route.key: $(VAULT_PAIR_BUILD)/5_1_grt.odb $(VAULT_PAIR_SDC) $(VAULT_PAIR_LAYOUT_TCL) \
		flow/vault_pair/route.tcl FORCE
	$(vault_pair_key)

$(VAULT_PAIR_BUILD)/5_2_route.odb: $(VAULT_PAIR_KEYS)/route.key
	$(call vault_pair_run,5_2_route,$(LAYOUT) flow/vault_pair/route.tcl)

# Shift-mode hold of the routed layout with the window of the top's clock pins, one corner a
# session, for the routed repair's delay cells
VAULT_PAIR_SHIFT_CORNERS := SS TT FF
VAULT_PAIR_SHIFT_TABLES := $(foreach corner,$(VAULT_PAIR_SHIFT_CORNERS),$(VAULT_PAIR_BUILD)/reports/shift_hold_$(corner).tsv)
$(VAULT_PAIR_KEYS)/shift_hold.key: $(VAULT_PAIR_BUILD)/5_2_route.odb constraints/vault_pair_shift.sdc constraints/vault_pair_shift_window.tcl \
		constraints/vault_pair_ports.sdc $(VAULT_PAIR_LIB_TCL) flow/vault_pair/setup.tcl flow/vault_pair/shift_hold.tcl FORCE
	$(vault_pair_key)

$(VAULT_PAIR_BUILD)/reports/shift_hold_%.tsv: $(VAULT_PAIR_KEYS)/shift_hold.key
	$(call vault_pair_run,shift_hold_$*,FLOW_CORNER=$* $(LAYOUT) flow/vault_pair/shift_hold.tcl)

# Last repairs on the routed database
$(VAULT_PAIR_KEYS)/eco.key: $(VAULT_PAIR_BUILD)/5_2_route.odb $(VAULT_PAIR_SHIFT_TABLES) $(VAULT_PAIR_SDC) \
		$(VAULT_PAIR_LAYOUT_TCL) flow/lib/shift_pad.tcl flow/vault_pair/eco.tcl FORCE
	$(vault_pair_key)

$(VAULT_PAIR_BUILD)/5_3_eco.odb: $(VAULT_PAIR_KEYS)/eco.key
	$(call vault_pair_run,5_3_eco,$(LAYOUT) flow/vault_pair/eco.tcl)

# Threshold recovery on the routed database
$(VAULT_PAIR_KEYS)/leakage.key: $(VAULT_PAIR_BUILD)/5_3_eco.odb $(VAULT_PAIR_SHIFT_TABLES) $(VAULT_PAIR_SDC) \
		$(VAULT_PAIR_LAYOUT_TCL) flow/lib/shift_pad.tcl flow/lib/vt_recover.tcl flow/vault_pair/leakage.tcl FORCE
	$(vault_pair_key)

$(VAULT_PAIR_BUILD)/5_4_leakage.odb: $(VAULT_PAIR_KEYS)/leakage.key
	$(call vault_pair_run,5_4_leakage,$(LAYOUT) flow/vault_pair/leakage.tcl)

# Filler, final layout, DEF and netlist
$(VAULT_PAIR_KEYS)/final.key: $(VAULT_PAIR_BUILD)/5_4_leakage.odb $(VAULT_PAIR_SDC) $(VAULT_PAIR_LAYOUT_TCL) \
		flow/lib/keepouts.tcl flow/vault_pair/finish.tcl FORCE
	$(vault_pair_key)

$(VAULT_PAIR_BUILD)/6_final.def: $(VAULT_PAIR_KEYS)/final.key
	$(call vault_pair_run,6_final,$(LAYOUT) flow/vault_pair/finish.tcl)

# GDS: the cells' layouts merged into the final DEF by KLayout. The queue macros have no
# layout in the kit and stay empty cells.
VAULT_PAIR_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
VAULT_PAIR_GDS_CELLS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
FLOW_HOME ?= /opt/orfs/flow
KLAYOUT_TECH = python3 $(FLOW_HOME)/util/generate_klayout_tech.py
GDS_MERGE = QT_QPA_PLATFORM=offscreen klayout -zz

$(VAULT_PAIR_BUILD)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	$(KLAYOUT_TECH) --template $< --output $@ --lef-files $(VAULT_PAIR_LEFS) --reference-dir $(VAULT_PAIR_BUILD)

$(VAULT_PAIR_BUILD)/6_final.gds: $(VAULT_PAIR_BUILD)/6_final.def $(VAULT_PAIR_BUILD)/klayout.lyt
	$(call vault_pair_run,6_gds,GDS_ALLOW_EMPTY='fake.*' $(GDS_MERGE) -rd design_name=vault_pair \
		-rd in_def=$< -rd in_files="$(VAULT_PAIR_GDS_CELLS)" -rd seal_file="" -rd layer_map="" \
		-rd out_file=$@ -rd tech_file=$(VAULT_PAIR_BUILD)/klayout.lyt -r $(FLOW_HOME)/util/def2stream.py)

# Routed abstract: the LEF, and a timing view of each corner in a session of its own
$(VAULT_PAIR_KEYS)/abstract.key: $(VAULT_PAIR_BUILD)/6_final.def $(VAULT_PAIR_LIB_TCL) \
		flow/vault_pair/setup.tcl flow/vault_pair/abstract.tcl flow/lib/abstract.tcl FORCE
	$(vault_pair_key)

$(VAULT_PAIR_BUILD)/vault_pair.lef: $(VAULT_PAIR_KEYS)/abstract.key
	$(call vault_pair_run,abstract,$(LAYOUT) flow/vault_pair/abstract.tcl)

VAULT_PAIR_VIEWS := $(foreach corner,SS TT FF,$(VAULT_PAIR_BUILD)/vault_pair_$(corner).lib)
vault_pair-views: $(VAULT_PAIR_VIEWS)

$(VAULT_PAIR_KEYS)/views.key: $(VAULT_PAIR_BUILD)/6_final.def $(VAULT_PAIR_SDC) $(VAULT_PAIR_LIB_TCL) \
		flow/vault_pair/setup.tcl flow/vault_pair/views.tcl FORCE
	$(vault_pair_key)

$(VAULT_PAIR_BUILD)/vault_pair_%.lib: $(VAULT_PAIR_KEYS)/views.key
	$(call vault_pair_run,views_$*,FLOW_CORNER=$* $(LAYOUT) flow/vault_pair/views.tcl)

doc/img/vault_pair_place.png: $(VAULT_PAIR_BUILD)/3_place.def flow/lib/picture.tcl
	$(call vault_pair_run,picture,FLOW_DEF=$< FLOW_IMAGE=$@ FLOW_MACROS=fakeregfile_64x64 \
		$(PICTURE) flow/lib/picture.tcl)

doc/img/vault_pair_route.png: $(VAULT_PAIR_BUILD)/6_final.def flow/lib/picture.tcl
	$(call vault_pair_run,picture_route,FLOW_DEF=$< FLOW_IMAGE=$@ FLOW_MACROS=fakeregfile_64x64 \
		$(PICTURE) flow/lib/picture.tcl)

# Hold the placed layout to the floorplan and scan rules
vault_pair-check: $(VAULT_PAIR_BUILD)/3_place.def
	$(call vault_pair_run,check,FLOW_DEF=$< $(LAYOUT_CHECK) scripts/vault_pair_floorplan_check.tcl)
	@tail -3 $(VAULT_PAIR_LOGS)/check.log

# Hold the routed layout to the hold-buffer, threshold and clock targets
.PHONY: vault_pair-scripts vault_pair-hold-share vault_pair-slvt-share vault_pair-clock-check
vault_pair-scripts: vault_pair-hold-share vault_pair-slvt-share vault_pair-clock-check

vault_pair-hold-share: $(VAULT_PAIR_BUILD)/6_final.def
	$(call vault_pair_run,hold_share,FLOW_DEF=$< FLOW_SHARE=hold $(LAYOUT_CHECK) scripts/vault_pair_cell_share.tcl)
	@grep -E "^(pass|FAIL)" $(VAULT_PAIR_LOGS)/hold_share.log

vault_pair-slvt-share: $(VAULT_PAIR_BUILD)/6_final.def
	$(call vault_pair_run,slvt_share,FLOW_DEF=$< FLOW_SHARE=slvt $(LAYOUT_CHECK) scripts/vault_pair_cell_share.tcl)
	@grep -E "^(pass|FAIL)" $(VAULT_PAIR_LOGS)/slvt_share.log

# The share checks must fail on a copy of the layout whose buffers are hold buffers and whose RVT
# cells are SLVT
.PHONY: vault_pair-share-catch
vault_pair-share-catch: $(VAULT_PAIR_BUILD)/6_final.def
	@mkdir -p $(VAULT_PAIR_BUILD)/catch
	sed -E 's/ BUFx[0-9a-z]+_ASAP7_75t_(L|R|SL) / HB4xp67_ASAP7_75t_\1 /; s/_ASAP7_75t_R /_ASAP7_75t_SL /' $< \
		> $(VAULT_PAIR_BUILD)/catch/shares.def
	FLOW_DEF=$(VAULT_PAIR_BUILD)/catch/shares.def FLOW_SHARE=hold $(VAULT_PAIR_ENV) \
		scripts/expect_failure.sh "FAIL: hold buffers" $(LAYOUT_CHECK) scripts/vault_pair_cell_share.tcl
	FLOW_DEF=$(VAULT_PAIR_BUILD)/catch/shares.def FLOW_SHARE=slvt $(VAULT_PAIR_ENV) \
		scripts/expect_failure.sh "FAIL: SLVT" $(LAYOUT_CHECK) scripts/vault_pair_cell_share.tcl

# Skew and insertion delay of each clock, at each corner and mode
VAULT_PAIR_CLOCK_RUNS := $(foreach mode,func shift,$(foreach corner,SS FF,clock_$(mode)_$(corner)))
vault_pair-clock-check: $(VAULT_PAIR_BUILD)/6_final.def
	@status=0; for run in $(VAULT_PAIR_CLOCK_RUNS); do \
		set -- $$(echo $$run | tr _ ' '); \
		$(VAULT_PAIR_ENV) FLOW_MODE=$$2 FLOW_CORNER=$$3 $(LAYOUT) scripts/vault_pair_clock_check.tcl \
			> $(VAULT_PAIR_LOGS)/$$run.log 2>&1 || status=1; \
		grep -E "^(pass|FAIL)" $(VAULT_PAIR_LOGS)/$$run.log || { tail -5 $(VAULT_PAIR_LOGS)/$$run.log; status=1; }; \
	done; exit $$status

# The floorplan check must fail on a macro turned the wrong way, and the clock check on the placed
# layout, which has no clock trees yet
.PHONY: vault_pair-check-catch
vault_pair-check-catch: $(VAULT_PAIR_BUILD)/3_place.def
	@mkdir -p $(VAULT_PAIR_BUILD)/catch
	sed '0,/fakeregfile_64x64 + FIXED \(.*\) FN ;/s//fakeregfile_64x64 + FIXED \1 N ;/' $< \
		> $(VAULT_PAIR_BUILD)/catch/turned_macro.def
	FLOW_DEF=$(VAULT_PAIR_BUILD)/catch/turned_macro.def $(VAULT_PAIR_ENV) \
		scripts/expect_failure.sh "FAIL: u_port0.u_queue.g_macro.*u_macro is" \
		$(LAYOUT_CHECK) scripts/vault_pair_floorplan_check.tcl
	FLOW_DATABASE=$(VAULT_PAIR_BUILD)/3_place.odb FLOW_MODE=func FLOW_CORNER=SS $(VAULT_PAIR_ENV) \
		scripts/expect_failure.sh "FAIL: CCLK" env $(LAYOUT) scripts/vault_pair_clock_check.tcl

# Sign-off's early checks on the placed layout
vault_pair-early: $(VAULT_PAIR_BUILD)/3_place.def
	signoff run signoff/vault_pair.toml --early $<

FORCE:

# xbar stages
#
# SYNTHESIS, LAYOUT, PICTURE, LAYOUT_CHECK and OUTLINE_CHECK are the tools' commands from
# tools/tools.mk. A stage reruns when the hash of its inputs changes, as in the partition's stages.

XBAR_BUILD ?= build/xbar
XBAR_THREADS ?= 8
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

# The partition's routed abstract, its timing views of each corner and its GDS. The top's keys hash
# them, but they are no prerequisites, so that the top's stages never start the partition's flow:
# make vault_pair builds them first.
XBAR_PAIR_LEF ?= build/vault_pair/vault_pair.lef
XBAR_PAIR_VIEWS := $(foreach corner,SS TT FF,$(dir $(XBAR_PAIR_LEF))vault_pair_$(corner).lib)
XBAR_PAIR_GDS ?= $(dir $(XBAR_PAIR_LEF))6_final.gds
XBAR_PAIR_FILES := $(XBAR_PAIR_LEF) $(XBAR_PAIR_VIEWS) $(XBAR_PAIR_GDS)

XBAR_ENV = PLATFORM_DIR=$(PLATFORM_DIR) FLOW_OUT=$(XBAR_BUILD) FLOW_THREADS=$(XBAR_THREADS) \
	XBAR_PAIR_LEF=$(XBAR_PAIR_LEF)
XBAR_LIB_TCL := flow/lib/kit.tcl flow/lib/setup.tcl flow/lib/report.tcl flow/xbar/setup.tcl
XBAR_LAYOUT_INPUTS := $(XBAR_SDC) $(XBAR_LIB_TCL)

.PHONY: xbar xbar-synth xbar-floorplan xbar-place xbar-clock xbar-grt xbar-route xbar-eco xbar-leakage xbar-final xbar-gds \
	xbar-picture xbar-check xbar-early xbar-layout

xbar: xbar-check xbar-layout xbar-scripts
xbar-layout: xbar-gds
xbar-synth: $(XBAR_BUILD)/synth.v
xbar-floorplan: $(XBAR_BUILD)/2_floorplan.odb
xbar-place: $(XBAR_BUILD)/placed.def
xbar-clock: $(XBAR_BUILD)/4_cts.odb
xbar-grt: $(XBAR_BUILD)/5_1_grt.odb
xbar-route: $(XBAR_BUILD)/5_2_route.odb
xbar-eco: $(XBAR_BUILD)/5_3_eco.odb
xbar-leakage: $(XBAR_BUILD)/5_4_leakage.odb
xbar-final: $(XBAR_BUILD)/6_final.def
xbar-gds: $(XBAR_BUILD)/6_final.gds
xbar-picture: doc/img/xbar_place.png doc/img/xbar_route.png

# Rewrite a key only when the hash of its inputs and of the tools' versions changes
define xbar_key
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^) $(XBAR_PAIR_FILES); $(TOOL_VERSIONS); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F) changed"; fi
endef

# Run one stage with its log, and show the log's end if it fails
define xbar_run
	@mkdir -p $(XBAR_LOGS)
	@echo "xbar: $(1)"
	@$(XBAR_ENV) $(2) > $(XBAR_LOGS)/$(1).log 2>&1 || { tail -30 $(XBAR_LOGS)/$(1).log; exit 1; }
endef

$(XBAR_KEYS)/synth.key: $(XBAR_RTL) constraints/xbar_func.sdc tools/synth.tcl flow/lib/kit.tcl FORCE
	$(xbar_key)

# Synthesize with the partition as a box
$(XBAR_BUILD)/synth.v: $(XBAR_KEYS)/synth.key
	$(call xbar_run,1_synth,FLOW_DESIGN=xbar FLOW_VTS="LVT RVT SLVT" FLOW_MACROS=fakeregfile_128x64 \
		FLOW_BLACKBOX=vault_pair FLOW_RTL="$(XBAR_RTL)" FLOW_SDC=constraints/xbar_func.sdc $(SYNTHESIS))

# Floorplan, pins, power grid and scan flops
$(XBAR_KEYS)/floorplan.key: $(XBAR_BUILD)/synth.v $(XBAR_LAYOUT_INPUTS) flow/lib/scan.tcl \
		flow/xbar/floorplan.tcl flow/xbar/pins.tcl flow/xbar/power_grid.tcl FORCE
	$(xbar_key)

$(XBAR_BUILD)/2_floorplan.odb: $(XBAR_KEYS)/floorplan.key
	$(call xbar_run,2_floorplan,$(LAYOUT) flow/xbar/floorplan.tcl)

# Placement with the scan chains stitched by place
$(XBAR_KEYS)/place.key: $(XBAR_BUILD)/2_floorplan.odb $(XBAR_LAYOUT_INPUTS) flow/lib/scan.tcl \
		flow/xbar/scan.tcl flow/xbar/place.tcl FORCE
	$(xbar_key)

$(XBAR_BUILD)/placed.def: $(XBAR_KEYS)/place.key
	$(call xbar_run,3_place,$(LAYOUT) flow/xbar/place.tcl)

# Clock trees and timing repair at both corners
$(XBAR_KEYS)/clock.key: $(XBAR_BUILD)/placed.def $(XBAR_LAYOUT_INPUTS) flow/lib/clock.tcl flow/lib/tree.tcl flow/lib/scan.tcl \
		flow/xbar/clock.tcl FORCE
	$(xbar_key)

$(XBAR_BUILD)/4_cts.odb: $(XBAR_KEYS)/clock.key
	$(call xbar_run,4_cts,$(LAYOUT) flow/xbar/clock.tcl)

# Global route, with repair on its wires
$(XBAR_KEYS)/grt.key: $(XBAR_BUILD)/4_cts.odb $(XBAR_LAYOUT_INPUTS) flow/lib/clock.tcl flow/lib/tree.tcl flow/lib/slew.tcl \
		flow/xbar/grt.tcl FORCE
	$(xbar_key)

$(XBAR_BUILD)/5_1_grt.odb: $(XBAR_KEYS)/grt.key
	$(call xbar_run,5_1_grt,$(LAYOUT) flow/xbar/grt.tcl)

# Detailed route and antennas
$(XBAR_KEYS)/route.key: $(XBAR_BUILD)/5_1_grt.odb $(XBAR_LAYOUT_INPUTS) flow/lib/clock.tcl flow/lib/tree.tcl flow/lib/slew.tcl \
		flow/lib/scan.tcl flow/xbar/scan_fix.tcl flow/xbar/route.tcl FORCE
	$(xbar_key)

$(XBAR_BUILD)/5_2_route.odb: $(XBAR_KEYS)/route.key
	$(call xbar_run,5_2_route,$(LAYOUT) flow/xbar/route.tcl)

# Shift-mode hold of the routed layout, one corner a session, for the routed repair's delay cells
XBAR_SHIFT_CORNERS := SS TT FF
XBAR_SHIFT_TABLES := $(foreach corner,$(XBAR_SHIFT_CORNERS),$(XBAR_BUILD)/reports/shift_hold_$(corner).tsv)
XBAR_WINDOW_TABLES := $(foreach corner,$(XBAR_SHIFT_CORNERS),$(XBAR_BUILD)/reports/shift_window_$(corner).tsv)
$(XBAR_KEYS)/shift_hold.key: $(XBAR_BUILD)/5_2_route.odb $(XBAR_LAYOUT_INPUTS) flow/xbar/shift_hold.tcl \
		flow/lib/clock.tcl flow/lib/shift_window.tcl constraints/vault_pair_shift_window.tcl FORCE
	$(xbar_key)

# The same session writes the partition pins' window table
$(XBAR_BUILD)/reports/shift_hold_%.tsv $(XBAR_BUILD)/reports/shift_window_%.tsv: $(XBAR_KEYS)/shift_hold.key
	$(call xbar_run,shift_hold_$*,FLOW_CORNER=$* $(LAYOUT) flow/xbar/shift_hold.tcl)

# Repair on extracted wires, routing what it changes
$(XBAR_KEYS)/eco.key: $(XBAR_BUILD)/5_2_route.odb $(XBAR_SHIFT_TABLES) $(XBAR_WINDOW_TABLES) $(XBAR_LAYOUT_INPUTS) \
		flow/lib/clock.tcl flow/lib/tree.tcl flow/lib/shift_pad.tcl flow/xbar/window_pad.tcl flow/xbar/eco.tcl FORCE
	$(xbar_key)

$(XBAR_BUILD)/5_3_eco.odb: $(XBAR_KEYS)/eco.key
	$(call xbar_run,5_3_eco,$(LAYOUT) flow/xbar/eco.tcl)

# Threshold recovery on the routed database
$(XBAR_KEYS)/leakage.key: $(XBAR_BUILD)/5_3_eco.odb $(XBAR_SHIFT_TABLES) $(XBAR_LAYOUT_INPUTS) flow/lib/clock.tcl \
		flow/lib/shift_pad.tcl flow/lib/vt_recover.tcl flow/xbar/leakage.tcl FORCE
	$(xbar_key)

$(XBAR_BUILD)/5_4_leakage.odb: $(XBAR_KEYS)/leakage.key
	$(call xbar_run,5_4_leakage,$(LAYOUT) flow/xbar/leakage.tcl)

# Filler, final layout, DEF and netlist
$(XBAR_KEYS)/final.key: $(XBAR_BUILD)/5_4_leakage.odb $(XBAR_LAYOUT_INPUTS) flow/lib/clock.tcl flow/xbar/finish.tcl FORCE
	$(xbar_key)

$(XBAR_BUILD)/6_final.def: $(XBAR_KEYS)/final.key
	$(call xbar_run,6_final,$(LAYOUT) flow/xbar/finish.tcl)

# GDS: the cells' layouts and the partition's GDS merged into the final DEF by KLayout. The
# register-file macros have no layout in the kit and stay empty cells.
XBAR_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(abspath $(XBAR_PAIR_LEF))
XBAR_GDS_CELLS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
	$(abspath $(XBAR_PAIR_GDS))

$(XBAR_BUILD)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt $(XBAR_KEYS)/final.key
	$(KLAYOUT_TECH) --template $< --output $@ --lef-files $(XBAR_LEFS) --reference-dir $(XBAR_BUILD)

$(XBAR_BUILD)/6_final.gds: $(XBAR_BUILD)/6_final.def $(XBAR_BUILD)/klayout.lyt
	$(call xbar_run,6_gds,GDS_ALLOW_EMPTY='fake.*' $(GDS_MERGE) -rd design_name=xbar \
		-rd in_def=$< -rd in_files="$(XBAR_GDS_CELLS)" -rd seal_file="" -rd layer_map="" \
		-rd out_file=$@ -rd tech_file=$(XBAR_BUILD)/klayout.lyt -r $(FLOW_HOME)/util/def2stream.py)

doc/img/xbar_place.png: $(XBAR_BUILD)/placed.def flow/xbar/picture.tcl
	$(call xbar_run,picture,XBAR_DEF=$< XBAR_IMAGE=$@ $(PICTURE) flow/xbar/picture.tcl)

doc/img/xbar_route.png: $(XBAR_BUILD)/6_final.def flow/xbar/picture.tcl
	$(call xbar_run,picture_route,XBAR_DEF=$< XBAR_IMAGE=$@ $(PICTURE) flow/xbar/picture.tcl)

# Hold the floorplan to the starting utilization, and the placed layout to the floorplan and scan rules
xbar-check: $(XBAR_BUILD)/placed.def
	$(call xbar_run,check_floorplan,XBAR_STAGE=floorplan XBAR_DEF=$(XBAR_BUILD)/floorplan.def \
		$(OUTLINE_CHECK) scripts/xbar_floorplan_check.tcl)
	@grep -E "^(FAIL|utilization|xbar)" $(XBAR_LOGS)/check_floorplan.log
	$(call xbar_run,check,XBAR_DEF=$< $(OUTLINE_CHECK) scripts/xbar_floorplan_check.tcl)
	@grep -E "^(FAIL|utilization|xbar)" $(XBAR_LOGS)/check.log

# The floorplan check must fail on a buffer macro turned the wrong way
.PHONY: xbar-check-catch
xbar-check-catch: $(XBAR_BUILD)/placed.def
	@mkdir -p $(XBAR_BUILD)/catch
	sed '0,/fakeregfile_128x64 + FIXED \(.*\) N ;/s//fakeregfile_128x64 + FIXED \1 FS ;/' $< \
		> $(XBAR_BUILD)/catch/turned_macro.def
	XBAR_DEF=$(XBAR_BUILD)/catch/turned_macro.def $(XBAR_ENV) \
		scripts/expect_failure.sh "FAIL: u_link0.u_buffer.g_macro.*u_macro is" \
		$(OUTLINE_CHECK) scripts/xbar_floorplan_check.tcl

# Sign-off's early checks on the placed layout
xbar-early: $(XBAR_BUILD)/placed.def
	signoff run signoff/xbar.toml --early $<

# Shift-mode hold of the final layout at each corner, which the flow gate also judges
XBAR_SHIFT_FINAL := $(foreach corner,$(XBAR_SHIFT_CORNERS),$(XBAR_BUILD)/reports/shift_hold_final_$(corner).tsv)
.PHONY: xbar-shift-check xbar-shift-check-catch
xbar-shift-check: $(XBAR_SHIFT_FINAL)
	scripts/shift_hold_check.sh $^

$(XBAR_BUILD)/reports/shift_hold_final_%.tsv: $(XBAR_BUILD)/6_final.def flow/xbar/shift_hold.tcl flow/lib/shift_window.tcl
	$(call xbar_run,shift_hold_final_$*,FLOW_CORNER=$* FLOW_DATABASE=$(XBAR_BUILD)/6_final.odb \
		SHIFT_HOLD_TABLE=$@ $(LAYOUT) flow/xbar/shift_hold.tcl)
	@tail -n 1 $(XBAR_LOGS)/shift_hold_final_$*.log

# The shift-hold check must fail on a copy of the slow table with one register pin 3 ps short
xbar-shift-check-catch: $(XBAR_BUILD)/reports/shift_hold_final_SS.tsv
	@mkdir -p $(XBAR_BUILD)/catch
	{ cat $<; printf 'u_allocator.ready_q[0]$$_DFF_P_/SI\tu_allocator.ready_q[1]$$_DFF_P_/QN\t-3.00\n'; } \
		> $(XBAR_BUILD)/catch/shift_hold_short_SS.tsv
	scripts/expect_failure.sh "FAIL: shift hold SS" scripts/shift_hold_check.sh $(XBAR_BUILD)/catch/shift_hold_short_SS.tsv

# Skew and insertion delay of each functional clock at both corners, flat across the partitions
XBAR_CLOCK_RUNS := clock_SS clock_FF
.PHONY: xbar-scripts xbar-clock-check xbar-clock-check-catch xbar-hold-share xbar-slvt-share
xbar-scripts: xbar-clock-check xbar-hold-share xbar-slvt-share $(XBAR_SHIFT_FINAL)

xbar-clock-check: $(XBAR_BUILD)/6_final.def
	@status=0; for corner in SS FF; do \
		$(XBAR_ENV) FLOW_MODE=func FLOW_CORNER=$$corner $(LAYOUT) scripts/xbar_clock_check.tcl \
			> $(XBAR_LOGS)/clock_$$corner.log 2>&1 || status=1; \
		grep -E "^(pass|FAIL)" $(XBAR_LOGS)/clock_$$corner.log || { tail -5 $(XBAR_LOGS)/clock_$$corner.log; status=1; }; \
	done; exit $$status

# The clock check must fail when the partition's own tree is 200 ps later than its view says
xbar-clock-check-catch: $(XBAR_BUILD)/6_final.def
	@mkdir -p $(XBAR_BUILD)/catch
	awk '/timing_type : (min|max)_clock_tree_path/ { late = 1 } \
		late && /values\(/ { n = split($$0, part, "\""); m = split(part[2], v, ","); s = ""; \
			for (i = 1; i <= m; i++) s = s (i > 1 ? "," : "") (v[i] + 200); \
			$$0 = part[1] "\"" s "\"" part[3]; late = 0 } { print }' \
		$(dir $(XBAR_PAIR_LEF))vault_pair_SS.lib > $(XBAR_BUILD)/catch/vault_pair_SS_late.lib
	$(XBAR_ENV) XBAR_PAIR_VIEW=$(XBAR_BUILD)/catch/vault_pair_SS_late.lib FLOW_CORNER=SS \
		scripts/expect_failure.sh "FAIL: CCLK" env $(LAYOUT) scripts/xbar_clock_check.tcl

# Shift-clock arrival at each partition's three clock pins against the window that the
# partition's shift constraints allow, at each corner
.PHONY: xbar-shift-window xbar-shift-window-catch
xbar-shift-window: $(XBAR_BUILD)/6_final.def
	@status=0; for corner in SS TT FF; do \
		$(XBAR_ENV) FLOW_CORNER=$$corner $(LAYOUT) scripts/xbar_shift_window.tcl \
			> $(XBAR_LOGS)/shift_window_$$corner.log 2>&1 || status=1; \
		grep -E "^(pass|FAIL)" $(XBAR_LOGS)/shift_window_$$corner.log || { tail -5 $(XBAR_LOGS)/shift_window_$$corner.log; status=1; }; \
	done; exit $$status

# The window check must fail on a window of 5 ps at every pin
xbar-shift-window-catch: $(XBAR_BUILD)/6_final.def
	@mkdir -p $(XBAR_BUILD)/catch
	sed -E 's/(cclk|vclk|rclk) [0-9.]+/\1 5/g' constraints/vault_pair_shift_window.tcl > $(XBAR_BUILD)/catch/shift_window_5ps.tcl
	$(XBAR_ENV) XBAR_SHIFT_WINDOW=$(XBAR_BUILD)/catch/shift_window_5ps.tcl FLOW_CORNER=SS \
		scripts/expect_failure.sh "FAIL: u_pair" env $(LAYOUT) scripts/xbar_shift_window.tcl

# Hold-buffer and SLVT shares of the routed layout
xbar-hold-share: $(XBAR_BUILD)/6_final.def
	$(call xbar_run,hold_share,FLOW_DEF=$< FLOW_SHARE=hold $(LAYOUT_CHECK) scripts/xbar_cell_share.tcl)
	@grep -E "^(pass|FAIL)" $(XBAR_LOGS)/hold_share.log

xbar-slvt-share: $(XBAR_BUILD)/6_final.def
	$(call xbar_run,slvt_share,FLOW_DEF=$< FLOW_SHARE=slvt $(LAYOUT_CHECK) scripts/xbar_cell_share.tcl)
	@grep -E "^(pass|FAIL)" $(XBAR_LOGS)/slvt_share.log

# The share checks must fail on a copy of the layout whose buffers are hold buffers and whose RVT
# cells are SLVT
.PHONY: xbar-share-catch
xbar-share-catch: $(XBAR_BUILD)/6_final.def
	@mkdir -p $(XBAR_BUILD)/catch
	sed -E 's/ BUFx[0-9a-z]+_ASAP7_75t_(L|R|SL) / HB4xp67_ASAP7_75t_\1 /; s/_ASAP7_75t_R /_ASAP7_75t_SL /' $< \
		> $(XBAR_BUILD)/catch/shares.def
	FLOW_DEF=$(XBAR_BUILD)/catch/shares.def FLOW_SHARE=hold $(XBAR_ENV) \
		scripts/expect_failure.sh "FAIL: hold buffers" $(LAYOUT_CHECK) scripts/xbar_cell_share.tcl
	FLOW_DEF=$(XBAR_BUILD)/catch/shares.def FLOW_SHARE=slvt $(XBAR_ENV) \
		scripts/expect_failure.sh "FAIL: SLVT" $(LAYOUT_CHECK) scripts/xbar_cell_share.tcl

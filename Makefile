# Chuxiong-CFR build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

FLOW_DIR ?= build/flow
DESIGN_JSON ?= design.json
export FLOW_DIR DESIGN_JSON

# Yosys's abc hangs on a long TMPDIR
export TMPDIR := /tmp

RTL := $(wildcard rtl/*.sv)
SETUP := flow/setup.tcl
OPENROAD := openroad -no_init -exit

.PHONY: synth floorplan pdn place cts route finish all check-floorplan early vectors test ci-flow

synth: $(FLOW_DIR)/1_synth.v
floorplan: $(FLOW_DIR)/2_floorplan.odb
pdn: $(FLOW_DIR)/3_pdn.odb
place: $(FLOW_DIR)/4_place.odb
cts: $(FLOW_DIR)/5_cts.odb
route: $(FLOW_DIR)/6_route.odb
finish: $(FLOW_DIR)/7_final.gds
all: finish

$(FLOW_DIR)/1_synth.v: flow/synth.tcl $(SETUP) $(DESIGN_JSON) $(RTL)
	mkdir -p $(FLOW_DIR)/logs
	yosys -q -l $(FLOW_DIR)/logs/1_synth.log -c flow/synth.tcl
	grep -E 'cells$$|Chip area' $(FLOW_DIR)/reports/synth_stat.txt

$(FLOW_DIR)/2_floorplan.odb: $(FLOW_DIR)/1_synth.v flow/floorplan.tcl $(SETUP) constraints/func.sdc
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(FLOW_DIR)/logs/2_floorplan.log

$(FLOW_DIR)/3_pdn.odb: $(FLOW_DIR)/2_floorplan.odb flow/pdn.tcl $(SETUP)
	$(OPENROAD) flow/pdn.tcl 2>&1 | tee $(FLOW_DIR)/logs/3_pdn.log

$(FLOW_DIR)/4_place.odb: $(FLOW_DIR)/3_pdn.odb flow/place.tcl flow/scan.tcl flow/spare.tcl $(SETUP) constraints/func.sdc
	$(OPENROAD) flow/place.tcl 2>&1 | tee $(FLOW_DIR)/logs/4_place.log
	STAGE=4_place $(OPENROAD) flow/check_setup.tcl 2>&1 | tee $(FLOW_DIR)/logs/4_check_setup.log || { rm -f $@; exit 1; }

# The clock tree report measures the tree as built, before routing
$(FLOW_DIR)/5_cts.odb: $(FLOW_DIR)/4_place.odb flow/cts.tcl flow/clock.tcl flow/backend.tcl $(SETUP) constraints/func.sdc
	$(OPENROAD) flow/cts.tcl 2>&1 | tee $(FLOW_DIR)/logs/5_cts.log
	$(OPENROAD) scripts/report_clock_tree.tcl 2>&1 | tee $(FLOW_DIR)/logs/5_clock_tree.log

$(FLOW_DIR)/6_route.odb: $(FLOW_DIR)/5_cts.odb flow/route.tcl flow/clock.tcl flow/backend.tcl $(SETUP) constraints/func.sdc
	$(OPENROAD) flow/route.tcl 2>&1 | tee $(FLOW_DIR)/logs/6_route.log

# Timing and electrical ECO on the routed database, as explicit edits at the cells that the routed
# report names. With nothing to fix it writes 6_route.odb unchanged as 6_eco.odb and says so.
.PHONY: eco
eco: $(FLOW_DIR)/6_eco.odb
$(FLOW_DIR)/6_eco.odb: $(FLOW_DIR)/6_route.odb flow/eco.tcl flow/backend.tcl $(SETUP) constraints/func.sdc
	$(OPENROAD) flow/eco.tcl 2>&1 | tee $(FLOW_DIR)/logs/6_eco.log
	test -f $(FLOW_DIR)/6_eco.spef || { rm -f $@; exit 1; }

# The final tree is measured again with extracted wires
$(FLOW_DIR)/7_final.gds: $(FLOW_DIR)/6_eco.odb flow/finish.tcl flow/stream.py flow/picture.py $(SETUP)
	$(OPENROAD) flow/finish.tcl 2>&1 | tee $(FLOW_DIR)/logs/7_finish.log
	CHECK_DB=$(FLOW_DIR)/7_final.odb CLOCK_REPORT=$(FLOW_DIR)/reports/7_clock_tree.txt \
		$(OPENROAD) scripts/report_clock_tree.tcl 2>&1 | tee $(FLOW_DIR)/logs/7_clock_tree.log

# Clock tree over the floorplan, from the final database (tree buffers blue, clock gates red)
.PHONY: clock-picture
clock-picture: $(FLOW_DIR)/7_clock_tree.png
$(FLOW_DIR)/7_clock_tree.png: $(FLOW_DIR)/7_final.gds flow/clock_picture.tcl flow/clock_picture.py
	PICTURE_DB=$(FLOW_DIR)/7_final.odb PICTURE_DATA=$(FLOW_DIR)/reports/7_clock_picture.txt \
	    $(OPENROAD) flow/clock_picture.tcl 2>&1 | tee $(FLOW_DIR)/logs/7_clock_picture.log
	klayout -zz -r flow/clock_picture.py -rd data_file=$(FLOW_DIR)/reports/7_clock_picture.txt -rd out_file=$@

# Placement of the final database by unit, with the macros and the pin groups labeled
.PHONY: unit-picture
unit-picture: $(FLOW_DIR)/7_unit_placement.png
$(FLOW_DIR)/7_unit_placement.png: $(FLOW_DIR)/7_final.odb flow/unit_picture.tcl flow/unit_picture.py
	mkdir -p $(FLOW_DIR)/reports $(FLOW_DIR)/logs
	PICTURE_DB=$(FLOW_DIR)/7_final.odb PICTURE_DATA=$(FLOW_DIR)/reports/7_unit_picture.txt \
	    $(OPENROAD) flow/unit_picture.tcl 2>&1 | tee $(FLOW_DIR)/logs/7_unit_picture.log
	klayout -zz -r flow/unit_picture.py -rd data_file=$(FLOW_DIR)/reports/7_unit_picture.txt -rd out_file=$@

# Floorplan and scan rules on the placed design
check-floorplan: $(FLOW_DIR)/4_place.odb
	$(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(FLOW_DIR)/logs/check_floorplan.log

# Constraints and taps before routing
early: build/flow/4_place.odb
	signoff run signoff/chuxiong_cfr.toml --early build/flow/4_place.odb --out build/signoff/early

# Testbench vectors from the reference model
vectors:
	python3 model/gen_vectors.py --out build/vectors

# The test command: RTL against the model, then the mutants and coverage of the bench, and the
# project's own bench of table writes cut by rst_dsp_n
test: vectors
	status=0; \
	signoff run signoff/chuxiong_cfr.toml --only lock,design,bench,coverage,mutants --out build/signoff/test || status=$$?; \
	$(MAKE) reset-race || status=1; \
	scripts/test_summary build/signoff/test/report.json || status=1; \
	exit $$status

# What CI runs after the test: the flow through global placement and its checks
ci-flow: place check-floorplan early reset-polarity

# Scan shift of every chain, on the final netlist once there is one
.PHONY: scan-sim
scan-sim:
	scripts/scan_shift_sim $(if $(wildcard $(FLOW_DIR)/7_final.v),$(FLOW_DIR)/7_final.v,$(FLOW_DIR)/4_place.odb) \
	    --report $(FLOW_DIR)/reports/scan_chains.rpt --work $(FLOW_DIR)/scan_sim

# Project checks
.PHONY: four-state reset-race gating-share utilization power-ratios

four-state:
	scripts/four_state_sim

reset-race:
	scripts/reset_race_sim

# The synthesized netlist, or the final one with RESET_NETLIST=$(FLOW_DIR)/7_final.v
RESET_NETLIST ?= $(FLOW_DIR)/1_synth.v
.PHONY: reset-polarity
reset-polarity: $(RESET_NETLIST)
	scripts/reset_polarity $(RESET_NETLIST)

# The synthesized netlist, or the final one with GATING_NETLIST=$(FLOW_DIR)/7_final.v
GATING_NETLIST ?= $(FLOW_DIR)/1_synth.v
gating-share: $(GATING_NETLIST)
	scripts/clock_gating_share $(GATING_NETLIST)

# The final layout is held to 70%, and the placed one is only reported.
UTILIZATION_DB ?= $(if $(wildcard $(FLOW_DIR)/7_final.odb),$(FLOW_DIR)/7_final.odb,$(FLOW_DIR)/4_place.odb)
utilization: $(UTILIZATION_DB)
	scripts/utilization $(UTILIZATION_DB) $(if $(findstring 7_final,$(UTILIZATION_DB)),--max 70)

# On the final netlist with the ECO stage's extracted typical wires, else on the placed database
# with estimated parasitics. The report is written whatever its verdict, since the power view
# states the verdict; power-ratios fails on a miss.
POWER_DB ?= $(if $(wildcard $(FLOW_DIR)/7_final.odb),$(FLOW_DIR)/7_final.odb,$(FLOW_DIR)/4_place.odb)
POWER_NETLIST ?= $(if $(wildcard $(FLOW_DIR)/7_final.odb),$(FLOW_DIR)/7_final.v)
POWER_SPEF ?= $(if $(wildcard $(FLOW_DIR)/7_final.odb),$(FLOW_DIR)/6_eco.spef)
POWER_REPORT := $(FLOW_DIR)/reports/power_ratios.txt
.PHONY: power-report
power-report: $(POWER_REPORT)
$(POWER_REPORT): $(POWER_DB) scripts/power_ratios scripts/power_ratios.tcl | vectors
	mkdir -p $(dir $@)
	scripts/power_ratios $(POWER_DB) $(if $(POWER_NETLIST),--netlist $(POWER_NETLIST)) \
	    $(if $(POWER_SPEF),--spef $(POWER_SPEF)) --work $(FLOW_DIR)/power > $@.new 2>&1 || true
	cat $@.new
	grep -q '^power_ratios: \(PASS\|FAIL\)' $@.new || { echo "power_ratios ended without a verdict"; exit 1; }
	mv $@.new $@
power-ratios: $(POWER_REPORT)
	cat $(POWER_REPORT)
	grep -q '^power_ratios: PASS$$' $(POWER_REPORT)

# Clock-path slew of the final layout in each mode, against the limit that the mode's constraints set.
# A mode takes about 2.5 minutes on route-6, and one that has not ended after CLOCK_SLEW_TIMEOUT
# seconds is stopped and fails.
CLOCK_SLEW_TIMEOUT ?= 1200
.PHONY: clock-slew
clock-slew: $(FLOW_DIR)/7_final.odb
	mkdir -p $(FLOW_DIR)/reports $(FLOW_DIR)/logs
	status=0; \
	for mode in func shift; do \
	    report=$(FLOW_DIR)/reports/7_clock_slew_$$mode.txt; \
	    rm -f $$report; \
	    CHECK_DB=$(FLOW_DIR)/7_final.odb CLOCK_MODE=$$mode CLOCK_REPORT=$$report timeout -k 30 $(CLOCK_SLEW_TIMEOUT) \
	        $(OPENROAD) scripts/report_clock_tree.tcl 2>&1 | tee $(FLOW_DIR)/logs/7_clock_slew_$$mode.log; \
	    code=$${PIPESTATUS[0]}; \
	    if [ $$code -eq 124 ] || [ $$code -eq 137 ]; then \
	        echo "clock_slew: FAIL: $$mode mode did not finish in $(CLOCK_SLEW_TIMEOUT) s"; status=1; continue; \
	    fi; \
	    [ $$code -eq 0 ] || status=1; \
	    grep -q '^clock_slew: PASS$$' $$report || { echo "clock_slew: $$mode mode did not pass"; status=1; }; \
	done; \
	exit $$status

# Spare cells of the final layout against the placed one: count, reach and sameness
.PHONY: spare-report
spare-report: $(FLOW_DIR)/7_final.odb
	mkdir -p $(FLOW_DIR)/reports
	scripts/report_spares $(FLOW_DIR)/7_final.odb --placed $(FLOW_DIR)/4_place.odb --report $(FLOW_DIR)/reports/spares.rpt

# Hand-off views of the final layout, built into build/views. The small text views are committed
# in views/ (make update-views copies them there), and sign-off compares them with these.
VIEWS_DIR := build/views
FINAL_DB := $(FLOW_DIR)/7_final.odb
FINAL_SPEF := $(FLOW_DIR)/6_eco
COMMITTED_VIEWS := chuxiong_cfr.lef chuxiong_cfr_slow_1p08V_125C.lib chuxiong_cfr_fast_1p32V_m40C.lib \
	chuxiong_cfr_slow_1p08V_125C_clocks.txt chuxiong_cfr_fast_1p32V_m40C_clocks.txt \
	chuxiong_cfr_func.sdc chuxiong_cfr_shift.sdc chuxiong_cfr_power.txt
.PHONY: views check-views update-views
views: $(VIEWS_DIR)/views.done
$(VIEWS_DIR)/views.done: $(FLOW_DIR)/7_final.gds $(POWER_REPORT) $(wildcard flow/views*.tcl) constraints/func.sdc constraints/shift.sdc $(SETUP)
	rm -rf $(VIEWS_DIR)
	mkdir -p $(VIEWS_DIR)/logs
	VIEWS_DB=$(FINAL_DB) VIEWS_DIR=$(VIEWS_DIR) $(OPENROAD) flow/views.tcl 2>&1 | tee $(VIEWS_DIR)/logs/views.log
	VIEWS_CORNER=slow VIEWS_DB=$(FINAL_DB) VIEWS_SPEF=$(FINAL_SPEF)_slow.spef VIEWS_DIR=$(VIEWS_DIR) \
	    $(OPENROAD) flow/views_liberty.tcl 2>&1 | tee $(VIEWS_DIR)/logs/liberty_slow.log
	VIEWS_CORNER=fast VIEWS_DB=$(FINAL_DB) VIEWS_SPEF=$(FINAL_SPEF)_fast.spef VIEWS_DIR=$(VIEWS_DIR) \
	    $(OPENROAD) flow/views_liberty.tcl 2>&1 | tee $(VIEWS_DIR)/logs/liberty_fast.log
	for mode in func shift; do \
	    VIEWS_MODE=$$mode VIEWS_DB=$(FINAL_DB) VIEWS_SPEF_SLOW=$(FINAL_SPEF)_slow.spef \
	    VIEWS_SPEF_FAST=$(FINAL_SPEF)_fast.spef VIEWS_DIR=$(VIEWS_DIR) \
	    $(OPENROAD) flow/views_sdc.tcl 2>&1 | tee $(VIEWS_DIR)/logs/sdc_$$mode.log || exit 1; \
	done
	cp $(FLOW_DIR)/7_final.gds $(VIEWS_DIR)/chuxiong_cfr.gds
	cp $(FINAL_SPEF)_slow.spef $(VIEWS_DIR)/chuxiong_cfr_slow_1p08V_125C.spef
	cp $(FINAL_SPEF)_fast.spef $(VIEWS_DIR)/chuxiong_cfr_fast_1p32V_m40C.spef
	tclsh flow/views_power.tcl $(POWER_REPORT) $(VIEWS_DIR)/chuxiong_cfr_power.txt
	tclsh flow/views_pins.tcl $(VIEWS_DIR)/chuxiong_cfr.lef > $(VIEWS_DIR)/pin_map.rst
	for view in $(COMMITTED_VIEWS) chuxiong_cfr.gds chuxiong_cfr.v chuxiong_cfr_pg.v \
	    chuxiong_cfr_slow_1p08V_125C.spef chuxiong_cfr_fast_1p32V_m40C.spef; do \
	    test -s $(VIEWS_DIR)/$$view || { echo "views: $$view was not built"; exit 1; }; done
	cd $(VIEWS_DIR) && sha256sum $(COMMITTED_VIEWS) chuxiong_cfr.gds chuxiong_cfr.v chuxiong_cfr_pg.v \
	    chuxiong_cfr_slow_1p08V_125C.spef chuxiong_cfr_fast_1p32V_m40C.spef > SHA256SUMS
	touch $@

# Block views against the routed block's own timing, at both corners
check-views: views
	scripts/check_views $(VIEWS_DIR)

# Copies the committed views from a build of make views
update-views: views
	cd $(VIEWS_DIR) && cp $(COMMITTED_VIEWS) $(CURDIR)/views/

# Metal-only ECO of the final layout from a change list of connections, written to $(ECO_DIR).
# A change list names the cells of the one build that it was written for, so there is no default:
# give ECO_CHANGES on the command line.
ECO_DIR := $(FLOW_DIR)/eco
.PHONY: metal-eco base-layer-check
metal-eco: $(ECO_DIR)/7_eco.gds
$(ECO_DIR)/7_eco.gds: $(FLOW_DIR)/7_final.gds $(ECO_CHANGES) flow/metal_eco.tcl flow/stream.py $(SETUP) constraints/func.sdc
	@test -n "$(ECO_CHANGES)" || { echo "metal-eco: give ECO_CHANGES, the change list for this build" >&2; exit 1; }
	mkdir -p $(ECO_DIR)
	ECO_CHANGES=$(ECO_CHANGES) ECO_DIR=$(ECO_DIR) $(OPENROAD) flow/metal_eco.tcl 2>&1 | tee $(ECO_DIR)/metal_eco.log \
	    || { rm -f $@; exit 1; }

# Every layer below Metal1 of the ECO'd GDS must equal the final one's. Two 78 MB files of one
# placement take 3 to 4 minutes, and files of two different placements about 25.
BASE_LAYER_TIMEOUT ?= 2400
base-layer-check: $(ECO_DIR)/7_eco.gds
	scripts/compare_base_layers --timeout $(BASE_LAYER_TIMEOUT) $(ECO_DIR)/7_eco.gds $(FLOW_DIR)/7_final.gds \
	    2>&1 | tee $(ECO_DIR)/base_layers.txt

# Whole sign-off from a clean checkout: the flow to GDS, every check of the signoff command, then
# the project's own checks. Every part runs, and the target fails if any part failed.
.PHONY: signoff
signoff: vectors finish
	status=0; \
	$(MAKE) check-views || status=1; \
	signoff run signoff/chuxiong_cfr.toml -j 8 $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) scan-sim || status=1; \
	$(MAKE) four-state || status=1; \
	$(MAKE) reset-race || status=1; \
	$(MAKE) reset-polarity RESET_NETLIST=$(FLOW_DIR)/7_final.v || status=1; \
	$(MAKE) gating-share GATING_NETLIST=$(FLOW_DIR)/7_final.v || status=1; \
	$(MAKE) utilization || status=1; \
	$(MAKE) power-ratios || status=1; \
	$(MAKE) clock-slew || status=1; \
	$(MAKE) spare-report || status=1; \
	exit $$status

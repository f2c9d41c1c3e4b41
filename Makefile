BUILD ?= build/fde
NUM_CORES ?= 8
export FLOW_HOME ?= /opt/orfs/flow
export BUILD_DIR = $(BUILD)
PYTHON_EXE ?= python3

RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FUNC_SDC = flow/fde_func.sdc
SHIFT_SDC = flow/fde_shift.sdc
SDC_FILES = $(FUNC_SDC) $(SHIFT_SDC) flow/fde_ports.sdc
OPENROAD = SDC_FILE=$(FUNC_SDC) openroad -no_init -exit -threads $(NUM_CORES)

# A stage runs again only when the content of one of its inputs or settings has changed. The digest is kept
# beside the output, so that a fresh checkout or a touched file alone causes no rerun.
define stage
	@mkdir -p $(BUILD)
	@digest=$$( (cat $(2); echo '$(4)') | sha256sum | cut -d' ' -f1); \
	if [ -f $(1) ] && [ "$$(cat $(1).digest 2>/dev/null)" = "$$digest" ]; then \
	  echo "$(1) is current"; \
	else \
	  rm -f $(1).digest; \
	  echo "making $(1)"; \
	  start=$$(date +%s); \
	  $(3) || { echo "$(1) failed, see its log in $(BUILD)"; exit 1; }; \
	  echo $$digest > $(1).digest; \
	  echo "$(1) took $$(( $$(date +%s) - start )) s"; \
	fi
endef

.PHONY: signoff-earlier eco3 eco3-bench-bad crossing-unit crossing-unit-bad eco3-src check-eco3 check-eco3-margins-bad eco2 eco2-src eco2-model check-eco2 check-eco2-margins-bad rehearsal signoff-rehearsal check-chains-bad stage-digests levinson-unit levinson-unit-bad all synth place cts route final views unit-sizes stall-report test signoff release check-routed check-clock-tree-bad check-liberty-arcs check-liberty-arcs-bad check-xprop check-xprop-bad check-xprop-netlist check-xprop-netlist-bad check-release check-floorplan check-floorplan-bad early-check early-check-func early-check-shift early-signoff clean FORCE
all: final

# synthesis
# ORFS runs only yosys here. DFFHQx4 has no scan twin, so it is barred on the command line, where the platform
# cannot overwrite the list.
SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4*

synth: $(BUILD)/1_synth.v
$(BUILD)/1_synth.v: FORCE
	$(call stage,$@,flow/config.mk flow/synth_canonicalize.tcl flow/synth_canonical.py $(SDC_FILES) $(RTL),\
	  $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath flow/config.mk) \
	    WORK_HOME=$(abspath $(BUILD))/orfs VERILOG_FILES="$(abspath $(RTL))" NUM_CORES=$(NUM_CORES) \
	    DONT_USE_CELLS='$(SYNTH_DONT_USE)' do-yosys-canonicalize do-yosys > $(BUILD)/1_synth.log 2>&1 && \
	  python3 flow/synth_canonical.py $(BUILD)/orfs/results/asap7/fde/base/1_2_yosys.v $@ >> $(BUILD)/1_synth.log && \
	  cp $(BUILD)/orfs/reports/asap7/fde/base/synth_stat.txt $(BUILD)/1_synth_stat.txt,$(SYNTH_DONT_USE))

# floorplan, macros, pins, taps and grid
$(BUILD)/2_1_scan.odb: $(BUILD)/1_synth.v FORCE
	$(call stage,$@,flow/setup.tcl flow/scan_swap.tcl $<,$(OPENROAD) -log $(BUILD)/2_1_scan.log flow/scan_swap.tcl > /dev/null)

$(BUILD)/2_2_floorplan.odb: $(BUILD)/2_1_scan.odb FORCE
	$(call stage,$@,flow/setup.tcl flow/floorplan.tcl $<,$(OPENROAD) -log $(BUILD)/2_2_floorplan.log flow/floorplan.tcl > /dev/null)

$(BUILD)/2_3_macros.odb: $(BUILD)/2_2_floorplan.odb FORCE
	$(call stage,$@,flow/setup.tcl flow/macros.tcl $<,$(OPENROAD) -log $(BUILD)/2_3_macros.log flow/macros.tcl > /dev/null)

$(BUILD)/2_4_pins.odb: $(BUILD)/2_3_macros.odb FORCE
	$(call stage,$@,flow/setup.tcl flow/pins.tcl $<,$(OPENROAD) -log $(BUILD)/2_4_pins.log flow/pins.tcl > /dev/null)

$(BUILD)/2_5_grid.odb: $(BUILD)/2_4_pins.odb FORCE
	$(call stage,$@,flow/setup.tcl flow/grid.tcl $<,$(OPENROAD) -log $(BUILD)/2_5_grid.log flow/grid.tcl > /dev/null)

# placement
$(BUILD)/3_1_global.odb: $(BUILD)/2_5_grid.odb FORCE
	$(call stage,$@,flow/setup.tcl flow/global_place.tcl $(SDC_FILES) $<,$(OPENROAD) -log $(BUILD)/3_1_global.log flow/global_place.tcl > /dev/null)

# spare gates and flops for later metal-only changes, legalized with the logic
$(BUILD)/3_1_spares.odb: $(BUILD)/3_1_global.odb FORCE
	$(call stage,$@,flow/setup.tcl flow/spares.tcl $<,$(OPENROAD) -log $(BUILD)/3_1_spares.log flow/spares.tcl > /dev/null)

$(BUILD)/3_2_stitched.odb: $(BUILD)/3_1_spares.odb FORCE
	$(call stage,$@,flow/setup.tcl flow/scan_stitch.tcl $<,$(OPENROAD) -log $(BUILD)/3_2_stitched.log flow/scan_stitch.tcl > /dev/null)

$(BUILD)/3_3_repaired.odb: $(BUILD)/3_2_stitched.odb FORCE
	$(call stage,$@,flow/setup.tcl flow/repair.tcl $(SDC_FILES) $<,$(OPENROAD) -log $(BUILD)/3_3_repaired.log flow/repair.tcl > /dev/null)

$(BUILD)/3_4_placed.odb: $(BUILD)/3_3_repaired.odb FORCE
	$(call stage,$@,flow/setup.tcl flow/detail_place.tcl flow/layout_image.py flow/unit_boxes.py flow/unit_picture.py $(SDC_FILES) $<,\
	  $(OPENROAD) -log $(BUILD)/3_4_placed.log flow/detail_place.tcl > /dev/null && \
	  $(PYTHON_EXE) flow/layout_image.py $(BUILD)/3_4_placed.def $(BUILD)/3_4_placed.png && \
	  openroad -no_init -exit -python flow/unit_boxes.py $@ $(BUILD)/3_4_units.json > /dev/null && \
	  $(PYTHON_EXE) flow/unit_picture.py $(BUILD)/3_4_units.json $(BUILD)/3_4_units.png)

place: $(BUILD)/3_4_placed.odb

# clock tree, and hold in shift mode
$(BUILD)/4_1_cts.odb: $(BUILD)/3_4_placed.odb FORCE
	$(call stage,$@,flow/setup.tcl flow/clock_balance.tcl flow/cts.tcl $(SDC_FILES) $<,$(OPENROAD) -log $(BUILD)/4_1_cts.log flow/cts.tcl > /dev/null)

$(BUILD)/4_2_cts_shift.odb: $(BUILD)/4_1_cts.odb FORCE
	$(call stage,$@,flow/setup.tcl flow/shift_hold.tcl $(SDC_FILES) $<,\
	  STAGE_IN=4_1_cts STAGE_OUT=4_2_cts_shift SHIFT_SDC=$(SHIFT_SDC) $(OPENROAD) -log $(BUILD)/4_2_cts_shift.log flow/shift_hold.tcl > /dev/null)

cts: $(BUILD)/4_2_cts_shift.odb

# routing
$(BUILD)/5_1_grt.odb: $(BUILD)/4_2_cts_shift.odb FORCE
	$(call stage,$@,flow/setup.tcl flow/timing_session.tcl flow/global_route.tcl $(SDC_FILES) $<,$(OPENROAD) -log $(BUILD)/5_1_grt.log flow/global_route.tcl > /dev/null)

$(BUILD)/5_2_grt_shift.odb: $(BUILD)/5_1_grt.odb FORCE
	$(call stage,$@,flow/setup.tcl flow/shift_hold.tcl $(SDC_FILES) $<,\
	  STAGE_IN=5_1_grt STAGE_OUT=5_2_grt_shift STAGE_ROUTED=1 SHIFT_SDC=$(SHIFT_SDC) $(OPENROAD) -log $(BUILD)/5_2_grt_shift.log flow/shift_hold.tcl > /dev/null)

$(BUILD)/5_3_route.odb: $(BUILD)/5_2_grt_shift.odb FORCE
	$(call stage,$@,flow/setup.tcl flow/detail_route.tcl $<,$(OPENROAD) -log $(BUILD)/5_3_route.log flow/detail_route.tcl > /dev/null)

route: $(BUILD)/5_3_route.odb

# extraction of a routed database, in a session of its own, with its setup and hold in the log
$(BUILD)/%.spef: $(BUILD)/%.odb FORCE
	$(call stage,$@,flow/setup.tcl flow/timing_session.tcl flow/extract.tcl $(SDC_FILES) $<,\
	  STAGE_IN=$* $(OPENROAD) -log $(BUILD)/$*_extract.log flow/extract.tcl > /dev/null)

# timing ECO on the routed database, against its extraction

$(BUILD)/5_4_clock.odb: $(BUILD)/5_3_route.spef FORCE
	$(call stage,$@,flow/setup.tcl flow/timing_session.tcl flow/clock_balance.tcl flow/flavor_swap.tcl flow/clock_flavor.tcl $(SDC_FILES) $(BUILD)/5_3_route.odb $<,\
	  $(OPENROAD) -log $(BUILD)/5_4_clock.log flow/clock_flavor.tcl > /dev/null)

$(BUILD)/5_4_eco.odb: $(BUILD)/5_4_clock.odb FORCE
	$(call stage,$@,flow/setup.tcl flow/timing_session.tcl flow/flavor_swap.tcl flow/route_touched.tcl flow/route_scratch.tcl \
	  flow/route_check.tcl flow/eco.tcl $(SDC_FILES) $< $(BUILD)/5_3_route.spef,\
	  $(OPENROAD) -log $(BUILD)/5_4_eco.log flow/eco.tcl > /dev/null)

# flavor swaps on the ECO's database, timed on its own extraction, since the ECO's insertion branch routes again
$(BUILD)/5_5_trim.odb: $(BUILD)/5_4_eco.spef FORCE
	$(call stage,$@,flow/setup.tcl flow/timing_session.tcl flow/flavor_swap.tcl flow/eco_trim.tcl $(SDC_FILES) $(BUILD)/5_4_eco.odb $<,\
	  STAGE_IN=5_4_eco STAGE_OUT=5_5_trim $(OPENROAD) -log $(BUILD)/5_5_trim.log flow/eco_trim.tcl > /dev/null)

# fill, the hand-off database and the GDS
# the GDS is streamed from the DEF; klayout finds the LEFs relative to the DEF's folder, so the technology file is
# written there.
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
GDS_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach f,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(f)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
GDS_CELLS = $(foreach f,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(f)_220121a.gds)

# ECO = 0 takes the routed database to fill without the timing ECO. Trial 4's ECO stopped in its detailed route
# (DRT-1231 on a pin of an untouched net), so its first whole sign-off run was made that way.
ECO ?= 1
FINAL_IN = $(if $(filter 0,$(ECO)),5_3_route,5_5_trim)

# the hand-off databases of releases 1.3 and 1.4 are their route stages', and a make in their folders must never build
# one from synthesis
ifeq ($(filter build/fde_eco2 build/fde_eco3,$(BUILD)),)
$(BUILD)/6_final.odb: $(BUILD)/$(FINAL_IN).odb FORCE
	$(call stage,$@,flow/setup.tcl flow/final.tcl $<,\
	  FINAL_IN=$(FINAL_IN) $(OPENROAD) -log $(BUILD)/6_final.log flow/final.tcl > /dev/null)
endif

# the fakeram macros have no layout in the kit, so their cells stay empty in the GDS
$(BUILD)/6_final.gds: $(BUILD)/6_final.odb FORCE
	$(call stage,$@,$(BUILD)/6_final.def flow/gds_canonical.py flow/routed_image.py,\
	  $(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --output $(BUILD)/klayout.lyt --lef-files $(GDS_LEFS) --reference-dir $(BUILD) > $(BUILD)/6_gds.log 2>&1 && \
	  GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=fde -rd in_def=$(BUILD)/6_final.def \
	    -rd in_files="$(GDS_CELLS)" -rd seal_file= -rd out_file=$@ -rd tech_file=$(BUILD)/klayout.lyt \
	    -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py >> $(BUILD)/6_gds.log 2>&1 && \
	  python3 flow/gds_canonical.py $@ >> $(BUILD)/6_gds.log && \
	  $(PYTHON_EXE) flow/routed_image.py $(BUILD)/6_final.def $(BUILD)/6_final.png)

final: $(BUILD)/6_final.gds $(BUILD)/6_final.spef

# hand-off timing models and abstract, one corner a session
$(BUILD)/6_final_%.lib: $(BUILD)/6_final.spef FORCE
	$(call stage,$@,flow/setup.tcl flow/views.tcl $(SDC_FILES) $(BUILD)/6_final.odb $<,\
	  VIEW_CORNER=$* $(OPENROAD) -log $(BUILD)/6_views_$*.log flow/views.tcl > /dev/null)

$(BUILD)/6_final_func.sdc: $(BUILD)/6_final.spef FORCE
	$(call stage,$@,flow/setup.tcl flow/write_sdc.tcl $(SDC_FILES) $(BUILD)/6_final.odb $<,\
	  VIEW_MODE=func $(OPENROAD) -log $(BUILD)/6_sdc_func.log flow/write_sdc.tcl > /dev/null)

$(BUILD)/6_final_shift.sdc: $(BUILD)/6_final.spef FORCE
	$(call stage,$@,flow/setup.tcl flow/write_sdc.tcl $(SDC_FILES) $(BUILD)/6_final.odb $<,\
	  VIEW_MODE=shift SDC_FILE=$(SHIFT_SDC) openroad -no_init -exit -threads $(NUM_CORES) \
	    -log $(BUILD)/6_sdc_shift.log flow/write_sdc.tcl > /dev/null)

# the hand-off block with its registers coloured by unit, for the README
$(BUILD)/6_final_units.png: $(BUILD)/6_final.odb FORCE
	$(call stage,$@,flow/unit_boxes.py flow/unit_picture.py $<,\
	  openroad -no_init -exit -python flow/unit_boxes.py $< $(BUILD)/6_final_units.json > /dev/null && \
	  $(PYTHON_EXE) flow/unit_picture.py $(BUILD)/6_final_units.json $@ > /dev/null)

# the hand-off list of spare cells; those of releases 1.3 and 1.4 mark the spares in use instead
ifeq ($(filter build/fde_eco2 build/fde_eco3,$(BUILD)),)
$(BUILD)/6_final_spares.csv: $(BUILD)/6_final.odb FORCE
	$(call stage,$@,flow/spare_list.py $<,\
	  openroad -no_init -exit -python flow/spare_list.py $< $@ > $(BUILD)/6_final_spares.log)
endif

views: $(BUILD)/6_final_spares.csv $(BUILD)/6_final_SS.lib $(BUILD)/6_final_FF.lib $(BUILD)/6_final_func.sdc $(BUILD)/6_final_shift.sdc \
  $(BUILD)/6_final_units.png

# cells of each unit, from a hierarchical synthesis of the same RTL (specification, Cell budget)
unit-sizes: FORCE
	$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath flow/config.mk) \
	  WORK_HOME=$(abspath $(BUILD))/hierarchy VERILOG_FILES="$(abspath $(RTL))" NUM_CORES=$(NUM_CORES) \
	  SYNTH_HIERARCHICAL=1 SYNTH_MINIMUM_KEEP_SIZE=0 DONT_USE_CELLS='$(SYNTH_DONT_USE)' \
	  do-yosys-canonicalize do-yosys > $(BUILD)/unit_sizes.log 2>&1
	python3 flow/unit_sizes.py $(BUILD)/hierarchy/reports/asap7/fde/base/synth_stat.txt | tee $(BUILD)/unit_sizes.txt

# checks on the globally placed design
# A constraint that matches nothing is only a warning in OpenSTA, so the logs are searched for it. The three parts
# are independent and run side by side in CI.
early-check: early-check-func early-check-shift early-signoff

early-check-func: $(BUILD)/3_2_stitched.odb
	$(OPENROAD) -log $(BUILD)/3_2_check_func.log flow/check_global.tcl > /dev/null
	! grep -E 'WARNING STA-[0-9]+.*(not found|no valid objects)' $(BUILD)/3_2_check_func.log

early-check-shift: $(BUILD)/3_2_stitched.odb
	SDC_FILE=$(SHIFT_SDC) openroad -no_init -exit -threads $(NUM_CORES) -log $(BUILD)/3_2_check_shift.log \
	  flow/check_global.tcl > /dev/null
	! grep -E 'WARNING STA-[0-9]+.*(not found|no valid objects)' $(BUILD)/3_2_check_shift.log

early-signoff: $(BUILD)/3_2_stitched.odb
	signoff run signoff/fde.toml --early $(BUILD)/3_2_stitched.odb --out $(BUILD)/signoff_early -j $(NUM_CORES)

check-floorplan: $(BUILD)/3_2_stitched.odb
	openroad -no_init -exit -python flow/check_floorplan.py $(BUILD)/3_2_stitched.odb $(BUILD)/2_2_floorplan.odb

# the bad case widens the die, lowers a coefficient bank off the north edge, turns it, and moves a decoder pin to the
# south edge.
# the check must fail on it.
check-floorplan-bad: $(BUILD)/3_2_stitched.odb
	if openroad -no_init -exit -python flow/check_floorplan.py $(BUILD)/3_2_stitched.odb $(BUILD)/2_2_floorplan.odb \
	  tests/cases/floorplan_bad.json; then echo "the floorplan check passed a bad floorplan"; exit 1; fi
	@echo "the floorplan check failed on the bad case, as it must"

# the floorplan check and the scan check must fail on a stitched database whose chains 3 and 15 mix clocks
check-chains-bad: $(BUILD)/3_2_stitched.odb
	@mkdir -p $(BUILD)/checks
	openroad -no_init -exit -python tests/cases/checks/scan_mixed_chains.py $< $(BUILD)/checks/mixed_chains.odb > /dev/null
	if openroad -no_init -exit -python flow/check_floorplan.py $(BUILD)/checks/mixed_chains.odb $(BUILD)/2_2_floorplan.odb \
	  > $(BUILD)/checks/mixed_chains.txt 2>&1; then echo "the floorplan check passed mixed chains"; exit 1; fi
	grep -q 'chain 3 mixes clocks' $(BUILD)/checks/mixed_chains.txt
	@echo "the floorplan check failed on mixed chains, as it must"

# the bench, coverage and mutants run beside the flow, which is mostly global placement; the checks on the placed
# design then run side by side. The test fails if any part does.
test: eco3-src
	@mkdir -p $(BUILD)
	@signoff run signoff/fde.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff_bench -j 6 \
	  > $(BUILD)/signoff_bench.log 2>&1 & bench=$$!; \
	signoff run signoff/fde_eco3.toml --only lock,design,bench --out $(ECO3_BUILD)/signoff_bench -j 2 \
	  > $(ECO3_BUILD)/signoff_bench.log 2>&1 & eco3_bench=$$!; \
	status=0; \
	$(MAKE) --no-print-directory eco2-model || status=1; \
	$(MAKE) $(BUILD)/3_2_stitched.odb || status=1; \
	[ $$status = 1 ] || $(MAKE) -j5 -k --output-sync=target early-check check-floorplan check-floorplan-bad check-chains-bad || status=1; \
	$(MAKE) --no-print-directory levinson-unit levinson-unit-bad || status=1; \
	$(MAKE) --no-print-directory check-xprop check-xprop-bad || status=1; \
	$(MAKE) --no-print-directory BUILD=$(ECO3_BUILD) check-xprop XPROP_RTL=$(ECO3_SRC)/rtl || status=1; \
	$(MAKE) --no-print-directory eco3-bench-bad || status=1; \
	$(MAKE) --no-print-directory crossing-unit crossing-unit-bad || status=1; \
	wait $$bench || status=1; \
	wait $$eco3_bench || status=1; \
	cat $(BUILD)/signoff_bench.log $(ECO3_BUILD)/signoff_bench.log; \
	exit $$status

# own checks on the hand-off database ('checks/README.rst'); each runs even when an earlier one fails, and the
# target fails if any did
FLOORPLAN_ODB = $(BUILD)/2_2_floorplan.odb
check-routed: $(BUILD)/6_final.gds $(BUILD)/6_final.spef $(BUILD)/6_final_SS.lib $(BUILD)/6_final_FF.lib
	@mkdir -p $(BUILD)/checks; failed=0; \
	CHECK_SPEF=$(BUILD)/6_final.spef python3 checks/clock_tree.py $(BUILD)/6_final.odb --build $(BUILD)/checks/clock_tree \
	  || failed=1; \
	CHECK_DESIGN=$(BUILD)/6_final.odb CHECK_SPEF=$(BUILD)/6_final.spef openroad -no_init -exit -threads 2 \
	  checks/stall_net.tcl 2>&1 | tee $(BUILD)/checks/stall_net.log | grep -E '^(CHECK|stall|dec_|prod_)' ; \
	  grep -q '^CHECK stall_net PASS' $(BUILD)/checks/stall_net.log || failed=1; \
	CHECK_CORNER=FF CHECK_DESIGN=$(BUILD)/6_final.odb CHECK_SPEF=$(BUILD)/6_final.spef openroad -no_init -exit -threads 2 \
	  checks/stall_net.tcl 2>&1 | tee $(BUILD)/checks/stall_net_FF.log | grep -E '^(CHECK|stall|dec_|prod_)' ; \
	  grep -q '^CHECK stall_net PASS' $(BUILD)/checks/stall_net_FF.log || failed=1; \
	CHECK_DESIGN=$(BUILD)/6_final.odb CHECK_SPEF=$(BUILD)/6_final.spef openroad -no_init -exit -threads 2 \
	  checks/clock_share.tcl > $(BUILD)/checks/clock_share.log 2>&1 || failed=1; \
	  grep '^CHECK clock_share' $(BUILD)/checks/clock_share.log; \
	python3 checks/scan/scan_chains.py $(BUILD)/6_final.odb || failed=1; \
	python3 checks/slvt_share.py $(BUILD)/6_final.odb || failed=1; \
	python3 checks/utilization.py $(FLOORPLAN_ODB) $(BUILD)/6_final.odb || failed=1; \
	$(MAKE) --no-print-directory check-liberty-arcs || failed=1; \
	exit $$failed

# the Liberty models against the block's own timing, one corner a run; the full tables stay in the build folder
LIBERTY_ARCS = python3 checks/liberty_arcs.py $(BUILD)/6_final.odb --spef $(BUILD)/6_final.spef
LIBERTY_FIGURES = grep -E '^(setup|hold|clock-to-output|set_max_delay|miss|CHECK)'

check-liberty-arcs: $(BUILD)/6_final_SS.lib $(BUILD)/6_final_FF.lib
	@mkdir -p $(BUILD)/checks/liberty_arcs; failed=0; \
	for corner in SS FF; do \
	  $(LIBERTY_ARCS) --corner $$corner --model $(BUILD)/6_final_$$corner.lib --build $(BUILD)/checks/liberty_arcs \
	    > $(BUILD)/checks/liberty_arcs/$$corner.txt 2>&1 || failed=1; \
	  $(LIBERTY_FIGURES) $(BUILD)/checks/liberty_arcs/$$corner.txt; \
	done; \
	exit $$failed

# the stall net's page in doc/, from the hand-off database at SS and FF
stall-report: $(BUILD)/6_final.spef
	@mkdir -p $(BUILD)/checks
	python3 checks/stall_report.py $(BUILD)/6_final.odb --spef $(BUILD)/6_final.spef --build $(BUILD)/checks \
	  $(if $(RUN),--run "$(RUN)")

# the clock tree check must fail on a tree whose port register is clocked late
check-clock-tree-bad: $(BUILD)/4_2_cts_shift.odb
	@mkdir -p $(BUILD)/checks
	CHECK_DESIGN=$(BUILD)/4_2_cts_shift.odb CHECK_OUT=$(BUILD)/checks/clock_tree_late_port.odb \
	  openroad -no_init -exit tests/cases/checks/clock_tree_late_port.tcl > /dev/null
	if python3 checks/clock_tree.py $(BUILD)/checks/clock_tree_late_port.odb --build $(BUILD)/checks/clock_tree_bad; then \
	  echo "the clock tree check passed a late port register"; exit 1; fi
	@echo "the clock tree check failed on the bad case, as it must"

# the Liberty check must fail on an SS model whose dec_valid rises 50 ps late, and name that arc
check-liberty-arcs-bad: $(BUILD)/6_final_SS.lib
	@mkdir -p $(BUILD)/checks/liberty_arcs_bad
	python3 tests/cases/checks/liberty_arcs_shifted.py $(BUILD)/6_final_SS.lib $(BUILD)/checks/liberty_arcs_bad/6_final_SS.lib
	if $(LIBERTY_ARCS) --corner SS --model $(BUILD)/checks/liberty_arcs_bad/6_final_SS.lib \
	  --build $(BUILD)/checks/liberty_arcs_bad > $(BUILD)/checks/liberty_arcs_bad/SS.txt 2>&1; then \
	  $(LIBERTY_FIGURES) $(BUILD)/checks/liberty_arcs_bad/SS.txt; \
	  echo "the Liberty arc check passed a shifted model"; exit 1; fi
	$(LIBERTY_FIGURES) $(BUILD)/checks/liberty_arcs_bad/SS.txt
	grep -q '^miss: dec_valid clock-to-output rise' $(BUILD)/checks/liberty_arcs_bad/SS.txt || \
	  { echo "the Liberty arc check failed, but not on the shifted arc"; exit 1; }
	@echo "the Liberty arc check failed on the bad case, as it must"

# the four-state check on the RTL
XPROP_RTL ?= rtl

check-xprop:
	python3 checks/xprop/xprop.py --rtl $(XPROP_RTL) --build $(BUILD)/checks/xprop

# the four-state check must fail on a copy of the RTL whose reg_ack has neither a reset nor a clear before the first
# access, naming reg_ack, and on one whose scan_out comes from a register with no reset, naming scan_out
check-xprop-bad:
	@mkdir -p $(BUILD)/checks/xprop_bad; failed=0; \
	for case in unreset_ack:reg_ack unreset_output:scan_out; do \
	  patch=$${case%%:*}; port=$${case##*:}; out=$(BUILD)/checks/xprop_bad/$$patch.txt; \
	  if python3 checks/xprop/xprop.py --patch tests/cases/checks/xprop_$$patch.patch \
	    --build $(BUILD)/checks/xprop_bad/$$patch > $$out 2>&1; then \
	    cat $$out; echo "the four-state check passed xprop_$$patch.patch"; failed=1; continue; fi; \
	  grep '^CHECK' $$out; \
	  grep -q "^unknown $$port " $$out || { echo "the four-state check failed xprop_$$patch.patch, but not on $$port"; \
	    failed=1; }; \
	done; \
	[ $$failed = 0 ] && echo "the four-state check failed on both bad copies of the RTL, as it must"; exit $$failed

# the four-state check on a netlist or database of fde, by default the hand-off netlist
NETLIST ?= $(BUILD)/6_final.v

check-xprop-netlist:
	python3 checks/xprop/xprop.py --netlist $(NETLIST) --build $(BUILD)/checks/xprop_netlist

# the four-state check must fail on three copies of the netlist, each with a refuted reg_ack sample: one whose reg_ack
# register has an undriven D pin, one whose reg_ack register keeps the state it starts with, and one whose reg_ack
# passes through an XOR with a register that has no reset and is never loaded. NETLIST must be a Verilog netlist.
check-xprop-netlist-bad:
	@mkdir -p $(BUILD)/checks/xprop_netlist_bad; failed=0; \
	for case in undriven hold gate; do \
	  copy=$(BUILD)/checks/xprop_netlist_bad/$$case.v; out=$(BUILD)/checks/xprop_netlist_bad/$$case.txt; \
	  case $$case in \
	    undriven) python3 tests/cases/checks/xprop_undriven_ack.py $(NETLIST) $$copy ;; \
	    hold) python3 tests/cases/checks/xprop_undriven_ack.py --hold $(NETLIST) $$copy ;; \
	    gate) python3 tests/cases/checks/xprop_unreset_gate.py $(NETLIST) $$copy ;; \
	  esac || { failed=1; continue; }; \
	  if python3 checks/xprop/xprop.py --netlist $$copy --build $(BUILD)/checks/xprop_netlist_bad/$$case \
	    > $$out 2>&1; then cat $$out; echo "the four-state check passed the $$case copy"; failed=1; continue; fi; \
	  grep -E '^(CHECK|proof)' $$out; \
	  grep -q '^refuted reg_ack at ' $$out || { echo "the four-state check failed the $$case copy, but not on reg_ack"; \
	    failed=1; }; \
	  if [ $$case = gate ] && ! grep -q 'u_feedforward.skid_data\[0\]' $$out; then \
	    echo "the four-state check did not name the unreset register of the gate copy"; failed=1; fi; \
	done; \
	[ $$failed = 0 ] && echo "the four-state check failed on all three bad copies of the netlist, as it must"; \
	exit $$failed

# the own checks of the release: the hand-off database's checks, and the four-state check on the RTL and the
# hand-off netlist
check-release:
	@failed=0; \
	$(MAKE) --no-print-directory check-routed || failed=1; \
	$(MAKE) --no-print-directory check-xprop || failed=1; \
	$(MAKE) --no-print-directory check-xprop-netlist || failed=1; \
	exit $$failed

# every stage from the committed files to release 1.2's GDS, release 1.3's stage on it and release 1.4's on that,
# then the sign-off command on release 1.4, recorded, and its own checks. Each metal-only stage first checks its
# base's DEF and GDS against the released digests.
signoff: final views eco3
	@failed=0; \
	$(MAKE) --no-print-directory $(ECO3_BUILD)/1_synth.v || failed=1; \
	signoff run signoff/fde_eco3.toml --record -j $(NUM_CORES) || failed=1; \
	$(MAKE) --no-print-directory check-eco3 || failed=1; \
	exit $$failed

# the sign-off runs and own checks of releases 1.2 and 1.3 on the same build
signoff-earlier: eco2
	@failed=0; \
	signoff run signoff/fde.toml -j $(NUM_CORES) || failed=1; \
	signoff run signoff/fde_eco2.toml -j $(NUM_CORES) || failed=1; \
	$(MAKE) --no-print-directory check-release || failed=1; \
	$(MAKE) --no-print-directory check-eco2 || failed=1; \
	exit $$failed

# the release run of release 1.4, with every bar and nothing open, on the build that make signoff left; its own
# folder keeps the whole sign-off run's reports beside it
release:
	signoff run signoff/fde_eco3.toml --release --out build/signoff/fde_eco3_release -j $(NUM_CORES)

# the order that the recursion reaches, at unit level, for every order and both stops; the port-level bench sees
# only orders 0 and 8 (Verification in the specification)
levinson-unit:
	sh tests/unit/levinson/run.sh

levinson-unit-bad:
	@mkdir -p $(BUILD); for bad in order stuck; do \
	  if sh tests/unit/levinson/run.sh --bad $$bad > $(BUILD)/levinson_bad_$$bad.log 2>&1; then \
	    echo "the levinson unit bench passed the bad copy $$bad"; exit 1; fi; \
	  tail -1 $(BUILD)/levinson_bad_$$bad.log; \
	done
	@echo "the levinson unit bench failed on both bad copies, as it must"

# the metal-only rehearsal on the release's hand-off database: a few buffers replaced by pairs of spare inverters,
# routed with every other wire held, in a scratch variant that is not a release. The stage first checks the base's
# DEF and GDS against the digests of the release notes.
REHEARSAL_BUILD = build/fde_rehearsal
REHEARSAL_BASE ?= build/fde
export BASE_DIGESTS ?= eco/release_1_2.sha256

ifneq ($(BUILD),$(REHEARSAL_BUILD))
$(REHEARSAL_BUILD)/6_1_rewired.odb: $(REHEARSAL_BASE)/6_final.gds $(REHEARSAL_BASE)/6_final.spef FORCE
	$(call stage,$@,flow/setup.tcl flow/timing_session.tcl eco/base_digest.py eco/rehearsal.tcl $(BASE_DIGESTS) \
	  $(SDC_FILES) $(REHEARSAL_BASE)/6_final.odb $(REHEARSAL_BASE)/6_final.spef,\
	  BUILD_DIR=$(REHEARSAL_BUILD) REHEARSAL_BASE=$(REHEARSAL_BASE) $(OPENROAD) -log $(REHEARSAL_BUILD)/6_1_rewired.log \
	    eco/rehearsal.tcl > /dev/null)

$(REHEARSAL_BUILD)/6_final.odb: $(REHEARSAL_BUILD)/6_1_rewired.odb FORCE
	$(call stage,$@,flow/setup.tcl flow/timing_session.tcl flow/route_touched.tcl flow/route_scratch.tcl \
	  flow/route_check.tcl eco/rehearsal_route.tcl $(SDC_FILES) $< $(REHEARSAL_BUILD)/6_1_rewired_pairs.txt,\
	  BUILD_DIR=$(REHEARSAL_BUILD) $(OPENROAD) -log $(REHEARSAL_BUILD)/6_2_route.log eco/rehearsal_route.tcl > /dev/null)
endif

# GDS and SPEF by the release's own rules; the variant's hand-off database is the route stage's, not flow/final.tcl's
rehearsal: $(REHEARSAL_BUILD)/6_final.odb
	$(MAKE) --no-print-directory BUILD=$(REHEARSAL_BUILD) -o $(REHEARSAL_BUILD)/6_final.odb \
	  $(REHEARSAL_BUILD)/6_final.gds $(REHEARSAL_BUILD)/6_final.spef
	cat $(REHEARSAL_BUILD)/6_2_route_cost.txt

signoff-rehearsal: rehearsal
	signoff run signoff/fde_rehearsal.toml -j $(NUM_CORES)

# release 1.3: the decoder stall flag, made in metal alone on release 1.2's hand-off database (Release 1.3 in the
# documents). The patches in eco/eco2 are applied to copies of the released sources in the ECO's own build folder;
# rtl/, tb/, model/ and tests/ stay as released.
ECO2_BUILD = build/fde_eco2
ECO2_SRC = $(ECO2_BUILD)/src
ECO2_BASE ?= build/fde
ECO2_SOURCES = $(sort $(shell find rtl tb model tests -type f -not -name '*.pyc') $(wildcard eco/eco2/*.patch))
ECO2_RTL = $(addprefix $(ECO2_SRC)/,$(RTL))

eco2-src: $(ECO2_SRC)/patched
$(ECO2_SRC)/patched: FORCE
	$(call stage,$@,$(ECO2_SOURCES),\
	  rm -rf $(ECO2_SRC) && mkdir -p $(ECO2_SRC) && cp -r rtl tb model tests $(ECO2_SRC)/ && \
	  for p in $(sort $(wildcard eco/eco2/*.patch)); do \
	    patch -s -d $(ECO2_SRC) -p1 --no-backup-if-mismatch < $$p || exit 1; done && \
	  echo $(sort $(wildcard eco/eco2/*.patch)) > $@)

# the stall flag's rule in the patched model, against its cycle tables
eco2-model: eco2-src
	python3 $(ECO2_SRC)/model/test_stall.py

ifneq ($(BUILD),$(ECO2_BUILD))
# the patched RTL, synthesized with release 1.2's settings and rule: the reference of equivalence
$(ECO2_BUILD)/1_synth.v: $(ECO2_SRC)/patched FORCE
	$(MAKE) --no-print-directory BUILD=$(ECO2_BUILD) RTL="$(ECO2_RTL)" $@

# the new and changed registers' cones in that synthesis, which the allocation below maps to spares
$(ECO2_BUILD)/6_0_cones.txt: $(ECO2_BUILD)/1_synth.v FORCE
	$(call stage,$@,eco/eco2/cones.py $<,python3 eco/eco2/cones.py $< $@)

# the spares reconnected on the base's hand-off database, after its DEF and GDS digests are checked; the allocation
# is printed before routing
ECO2_SESSION = BUILD_DIR=$(ECO2_BUILD) ECO2_BASE=$(ECO2_BASE) $(OPENROAD)

$(ECO2_BUILD)/6_1_rewired.odb: $(ECO2_BASE)/6_final.gds $(ECO2_BASE)/6_final.spef $(ECO2_BASE)/6_final_spares.csv \
  $(ECO2_BUILD)/6_0_cones.txt FORCE
	$(call stage,$@,flow/setup.tcl flow/timing_session.tcl flow/route_touched.tcl eco/base_digest.py eco/eco2/metal.tcl \
	  eco/eco2/signals.tcl $(BASE_DIGESTS) $(SDC_FILES) $(ECO2_BASE)/6_final.odb $(ECO2_BASE)/6_final.spef \
	  $(ECO2_BASE)/6_final_spares.csv,\
	  $(ECO2_SESSION) -log $(ECO2_BUILD)/6_1_rewired.log eco/eco2/metal.tcl > /dev/null && \
	  cat $(ECO2_BUILD)/6_0_cones.txt $(ECO2_BUILD)/6_1_allocation.txt)

# the touched nets routed with every other wire held, then the new paths' margins
$(ECO2_BUILD)/6_final.odb: $(ECO2_BUILD)/6_1_rewired.odb FORCE
	$(call stage,$@,flow/setup.tcl flow/timing_session.tcl flow/route_touched.tcl flow/route_scratch.tcl \
	  flow/route_check.tcl eco/eco2/route.tcl eco/eco2/margins.tcl $(SDC_FILES) $< $(ECO2_BUILD)/6_1_rewired_nets.txt,\
	  $(ECO2_SESSION) -log $(ECO2_BUILD)/6_2_route.log eco/eco2/route.tcl > /dev/null && \
	  $(ECO2_SESSION) -log $(ECO2_BUILD)/6_2_margins.log eco/eco2/margins.tcl > /dev/null && \
	  cat $(ECO2_BUILD)/6_2_margins.txt)
endif

# the margin check must fail with 400 ps more setup uncertainty on clk, and name a setup miss
check-eco2-margins-bad: $(ECO2_BUILD)/6_final.odb
	@mkdir -p $(ECO2_BUILD)/checks
	SDC_FILE=eco/eco2/margins_tight.sdc MARGINS_REPORT=$(ECO2_BUILD)/checks/margins_tight.txt BUILD_DIR=$(ECO2_BUILD) \
	  openroad -no_init -exit -threads $(NUM_CORES) -log $(ECO2_BUILD)/checks/margins_tight.log eco/eco2/margins.tcl \
	  > /dev/null
	@grep '^CHECK' $(ECO2_BUILD)/checks/margins_tight.txt
	@if grep -q '^CHECK eco2_margins PASS' $(ECO2_BUILD)/checks/margins_tight.txt; then \
	  echo "the margin check passed with 400 ps more setup uncertainty"; exit 1; fi
	@grep -q '^CHECK eco2_margins FAIL.*setup' $(ECO2_BUILD)/checks/margins_tight.txt || \
	  { echo "the margin check failed, but named no setup miss"; exit 1; }
	@echo "the margin check failed on the bad case, as it must"

# GDS, SPEF and views by release 1.2's rules; the hand-off database is the route stage's, not flow/final.tcl's
ECO2_MAKE = $(MAKE) --no-print-directory BUILD=$(ECO2_BUILD) RTL="$(ECO2_RTL)" -o $(ECO2_BUILD)/6_final.odb

# the hand-off spare list with the spares now in use marked, the mask layers whose shapes differ from the base's,
# and the picture with the change's cells and wires marked
$(ECO2_BUILD)/6_final_spares.csv: $(ECO2_BUILD)/6_final.odb FORCE
	$(call stage,$@,eco/eco2/spares_used.py $(ECO2_BASE)/6_final_spares.csv $(ECO2_BUILD)/6_1_allocation.txt,\
	  python3 eco/eco2/spares_used.py $(ECO2_BASE)/6_final_spares.csv $(ECO2_BUILD)/6_1_allocation.txt $@)

$(ECO2_BUILD)/6_final_masks.txt: $(ECO2_BUILD)/6_final.gds FORCE
	$(call stage,$@,eco/eco2/mask_layers.py $(ECO2_BASE)/6_final.gds $<,\
	  $(PYTHON_EXE) eco/eco2/mask_layers.py $(ECO2_BASE)/6_final.gds $< $@)

$(ECO2_BUILD)/6_final_eco.png: $(ECO2_BUILD)/6_final.gds FORCE
	$(call stage,$@,eco/eco2/picture.py $(ECO2_BUILD)/6_final.def $(ECO2_BUILD)/6_1_rewired_nets.txt \
	  $(ECO2_BUILD)/6_1_rewired_cells.txt,\
	  $(PYTHON_EXE) eco/eco2/picture.py $(ECO2_BUILD)/6_final.def $(ECO2_BUILD)/6_1_rewired_nets.txt \
	    $(ECO2_BUILD)/6_1_rewired_cells.txt $@)

ECO2_VIEWS = $(addprefix $(ECO2_BUILD)/6_final,.gds .spef _SS.lib _FF.lib _func.sdc _shift.sdc _spares.csv _masks.txt \
  _eco.png)

eco2: $(ECO2_BUILD)/6_final.odb
	$(ECO2_MAKE) $(ECO2_VIEWS)

# the own checks of release 1.3 on its database: the new paths' margins from the route stage, scan flush with the
# spares in use, the four-state check on the patched RTL and on its netlist, the stall nets, the clock tree and port
# registers, SLVT and utilization
check-eco2:
	@failed=0; \
	grep '^CHECK eco2_margins' $(ECO2_BUILD)/6_2_margins.txt; \
	grep -q '^CHECK eco2_margins PASS' $(ECO2_BUILD)/6_2_margins.txt || failed=1; \
	$(MAKE) --no-print-directory check-eco2-margins-bad || failed=1; \
	$(ECO2_MAKE) check-routed FLOORPLAN_ODB=$(ECO2_BASE)/2_2_floorplan.odb || failed=1; \
	$(ECO2_MAKE) check-xprop XPROP_RTL=$(ECO2_SRC)/rtl || failed=1; \
	$(ECO2_MAKE) check-xprop-netlist || failed=1; \
	exit $$failed

# release 1.4: the status acknowledge raised by the register reset, made in metal alone on release 1.3's hand-off
# database (Release 1.4 in the documents). The patches of eco/eco2 and then those of eco/eco3 are applied to copies
# of the released sources in the ECO's own build folder; rtl/, tb/, model/ and tests/ stay as released.
ECO3_BUILD = build/fde_eco3
ECO3_SRC = $(ECO3_BUILD)/src
ECO3_BASE ?= $(ECO2_BUILD)
ECO3_PATCHES = $(sort $(wildcard eco/eco2/*.patch)) $(sort $(wildcard eco/eco3/*.patch))
ECO3_RTL = $(addprefix $(ECO3_SRC)/,$(RTL))

eco3-src: $(ECO3_SRC)/patched
$(ECO3_SRC)/patched: FORCE
	$(call stage,$@,$(ECO2_SOURCES) $(wildcard eco/eco3/*.patch),\
	  rm -rf $(ECO3_SRC) && mkdir -p $(ECO3_SRC) && cp -r rtl tb model tests $(ECO3_SRC)/ && \
	  for p in $(ECO3_PATCHES); do \
	    patch -s -d $(ECO3_SRC) -p1 --no-backup-if-mismatch < $$p || exit 1; done && \
	  echo $(ECO3_PATCHES) > $@)

ifneq ($(BUILD),$(ECO3_BUILD))
# the patched RTL, synthesized with release 1.2's settings and rule: the reference of equivalence
$(ECO3_BUILD)/1_synth.v: $(ECO3_SRC)/patched FORCE
	$(MAKE) --no-print-directory BUILD=$(ECO3_BUILD) RTL="$(ECO3_RTL)" $@

# the base gate and the spare rewired on release 1.3's hand-off database, after its DEF and GDS digests are checked
ECO3_SESSION = BUILD_DIR=$(ECO3_BUILD) ECO3_BASE=$(ECO3_BASE) BASE_DIGESTS=eco/release_1_3.sha256 $(OPENROAD)

$(ECO3_BUILD)/6_1_rewired.odb: FORCE
	@test -f $(ECO3_BASE)/6_final.gds -a -f $(ECO3_BASE)/6_final_spares.csv || \
	  { echo "release 1.3's hand-off files are missing in $(ECO3_BASE): make eco2 first"; exit 1; }
	$(call stage,$@,flow/setup.tcl flow/timing_session.tcl flow/route_touched.tcl eco/base_digest.py eco/eco3/metal.tcl \
	  eco/release_1_3.sha256 $(SDC_FILES) $(ECO3_BASE)/6_final.odb $(ECO3_BASE)/6_final_spares.csv,\
	  $(ECO3_SESSION) -log $(ECO3_BUILD)/6_1_rewired.log eco/eco3/metal.tcl > /dev/null && \
	  cat $(ECO3_BUILD)/6_1_allocation.txt)

# the touched nets routed with every other wire held, by release 1.3's route script, then the changed path's margins
$(ECO3_BUILD)/6_final.odb: $(ECO3_BUILD)/6_1_rewired.odb FORCE
	$(call stage,$@,flow/setup.tcl flow/timing_session.tcl flow/route_touched.tcl flow/route_scratch.tcl \
	  flow/route_check.tcl eco/eco2/route.tcl eco/eco3/margins.tcl $(SDC_FILES) $< $(ECO3_BUILD)/6_1_rewired_nets.txt,\
	  $(ECO3_SESSION) -log $(ECO3_BUILD)/6_2_route.log eco/eco2/route.tcl > /dev/null && \
	  $(ECO3_SESSION) -log $(ECO3_BUILD)/6_2_margins.log eco/eco3/margins.tcl > /dev/null && \
	  cat $(ECO3_BUILD)/6_2_margins.txt)
endif

# the crossing's unit bench on release 1.4's RTL, with random resets of both domains, also with clk stopped across the
# register reset; it must fail on release 1.3's status receiver, and on one without the wait for the synchronizer
crossing-unit: eco3-src
	BUILD=$(abspath $(ECO3_BUILD))/crossing sh $(ECO3_SRC)/tests/unit/crossing/run.sh

crossing-unit-bad: eco3-src
	@for bad in release_1_3 no_settle; do \
	  if BUILD=$(abspath $(ECO3_BUILD))/crossing sh $(ECO3_SRC)/tests/unit/crossing/run.sh --bad $$bad \
	    > $(ECO3_BUILD)/crossing_bad_$$bad.log 2>&1; then \
	    cat $(ECO3_BUILD)/crossing_bad_$$bad.log; echo "the crossing unit bench passed the bad copy $$bad"; exit 1; fi; \
	  grep -m 1 '^    FAIL' $(ECO3_BUILD)/crossing_bad_$$bad.log; tail -1 $(ECO3_BUILD)/crossing_bad_$$bad.log; \
	done
	@echo "the crossing unit bench failed on both bad copies, as it must"

# release 1.4's reset tests must fail on release 1.3's RTL, with release 1.4's bench, naming a stale STATUS read
ECO3_BAD = $(ECO3_BUILD)/bench_release_1_3
eco3-bench-bad: eco3-src
	@rm -rf $(ECO3_BAD) && mkdir -p $(ECO3_BAD) && cp -r $(ECO3_SRC)/rtl $(ECO3_SRC)/tb $(ECO3_SRC)/tests $(ECO3_BAD)/
	@patch -s -R -d $(ECO3_BAD) -p1 --no-backup-if-mismatch < eco/eco3/rtl.patch
	@if sh $(ECO3_BAD)/tb/run.sh register_reset_status register_reset_status_random > $(ECO3_BAD)/run.txt 2>&1; then \
	  cat $(ECO3_BAD)/run.txt; echo "release 1.4's reset tests passed on release 1.3's RTL"; exit 1; fi
	@cat $(ECO3_BAD)/run.txt
	@test $$(grep -c '^register_reset_status.*BENCH FAIL' $(ECO3_BAD)/run.txt) = 2 || \
	  { echo "not both of release 1.4's reset tests failed on release 1.3's RTL"; exit 1; }
	@grep -h -m 1 'BENCH FAIL.*STATUS read .* after rst_reg_n rose' $(ECO3_BAD)/build/bench/register_reset_status*.log || \
	  { echo "the reset tests failed on release 1.3's RTL, but on no STATUS read"; exit 1; }
	@echo "release 1.4's reset tests failed on release 1.3's RTL, as they must"

# the margin check must fail with 500 ps more hold uncertainty on clk_reg, and name a hold miss
check-eco3-margins-bad: $(ECO3_BUILD)/6_final.odb
	@mkdir -p $(ECO3_BUILD)/checks
	SDC_FILE=eco/eco3/margins_tight.sdc MARGINS_REPORT=$(ECO3_BUILD)/checks/margins_tight.txt BUILD_DIR=$(ECO3_BUILD) \
	  openroad -no_init -exit -threads $(NUM_CORES) -log $(ECO3_BUILD)/checks/margins_tight.log eco/eco3/margins.tcl \
	  > /dev/null
	@grep '^CHECK' $(ECO3_BUILD)/checks/margins_tight.txt
	@if grep -q '^CHECK eco3_margins PASS' $(ECO3_BUILD)/checks/margins_tight.txt; then \
	  echo "the margin check passed with 500 ps more hold uncertainty"; exit 1; fi
	@grep -q '^CHECK eco3_margins FAIL.*hold' $(ECO3_BUILD)/checks/margins_tight.txt || \
	  { echo "the margin check failed, but named no hold miss"; exit 1; }
	@echo "the margin check failed on the bad case, as it must"

# GDS, SPEF and views by release 1.2's rules, the spare list with release 1.4's spares marked as well, the mask
# layers that differ from release 1.3's and the picture, by release 1.3's scripts
ECO3_MAKE = $(MAKE) --no-print-directory BUILD=$(ECO3_BUILD) RTL="$(ECO3_RTL)" -o $(ECO3_BUILD)/6_final.odb

$(ECO3_BUILD)/6_final_spares.csv: $(ECO3_BUILD)/6_final.odb FORCE
	$(call stage,$@,eco/eco3/spares_used.py $(ECO3_BASE)/6_final_spares.csv $(ECO3_BUILD)/6_1_allocation.txt,\
	  python3 eco/eco3/spares_used.py $(ECO3_BASE)/6_final_spares.csv $(ECO3_BUILD)/6_1_allocation.txt $@)

$(ECO3_BUILD)/6_final_masks.txt: $(ECO3_BUILD)/6_final.gds FORCE
	$(call stage,$@,eco/eco2/mask_layers.py $(ECO3_BASE)/6_final.gds $<,\
	  $(PYTHON_EXE) eco/eco2/mask_layers.py $(ECO3_BASE)/6_final.gds $< $@)

$(ECO3_BUILD)/6_final_eco.png: $(ECO3_BUILD)/6_final.gds FORCE
	$(call stage,$@,eco/eco2/picture.py $(ECO3_BUILD)/6_final.def $(ECO3_BUILD)/6_1_rewired_nets.txt \
	  $(ECO3_BUILD)/6_1_rewired_cells.txt,\
	  $(PYTHON_EXE) eco/eco2/picture.py $(ECO3_BUILD)/6_final.def $(ECO3_BUILD)/6_1_rewired_nets.txt \
	    $(ECO3_BUILD)/6_1_rewired_cells.txt $@)

ECO3_VIEWS = $(addprefix $(ECO3_BUILD)/6_final,.gds .spef _SS.lib _FF.lib _func.sdc _shift.sdc _spares.csv _masks.txt \
  _eco.png)

eco3: eco2
	$(MAKE) --no-print-directory $(ECO3_BUILD)/1_synth.v $(ECO3_BUILD)/6_final.odb
	$(ECO3_MAKE) $(ECO3_VIEWS)

# the own checks of release 1.4 on its database: the changed path's margins from the route stage and their bad
# case, and release 1.2's checks of the hand-off database and the four-state check on the patched RTL and netlist
check-eco3:
	@failed=0; \
	grep '^CHECK eco3_margins' $(ECO3_BUILD)/6_2_margins.txt; \
	grep -q '^CHECK eco3_margins PASS' $(ECO3_BUILD)/6_2_margins.txt || failed=1; \
	$(MAKE) --no-print-directory check-eco3-margins-bad || failed=1; \
	$(ECO3_MAKE) check-routed FLOORPLAN_ODB=$(ECO2_BASE)/2_2_floorplan.odb || failed=1; \
	$(ECO3_MAKE) check-xprop XPROP_RTL=$(ECO3_SRC)/rtl || failed=1; \
	$(ECO3_MAKE) check-xprop-netlist || failed=1; \
	exit $$failed

# digests of every stage's output up to the hand-off database, to compare two builds; the SPEF's date line is left
# out, since it is the only line that changes from one extraction of a database to the next
STAGE_OUTPUTS = 1_synth.v 2_1_scan.odb 2_2_floorplan.odb 2_3_macros.odb 2_4_pins.odb 2_5_grid.odb 3_1_global.odb \
  3_1_spares.odb 3_2_stitched.odb 3_3_repaired.odb 3_4_placed.odb 4_1_cts.odb 4_2_cts_shift.odb 5_1_grt.odb \
  5_2_grt_shift.odb 5_3_route.odb 5_3_route.spef 5_4_clock.odb 5_4_eco.odb 5_4_eco.spef 5_5_trim.odb 6_final.odb \
  6_final.def 6_final.v 6_final.gds 6_final.spef

stage-digests:
	@for file in $(STAGE_OUTPUTS); do \
	  path=$(BUILD)/$$file; \
	  if [ ! -f $$path ]; then echo "missing $$file"; continue; fi; \
	  case $$file in \
	    *.spef) digest=$$(grep -v '^\*DATE ' $$path | sha256sum | cut -c1-16) ;; \
	    *) digest=$$(sha256sum < $$path | cut -c1-16) ;; \
	  esac; \
	  echo "$$digest $$file"; \
	done | tee $(BUILD)/stage_digests.txt

clean:
	rm -rf $(BUILD)

FORCE:

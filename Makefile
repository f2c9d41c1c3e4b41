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

.PHONY: all synth place test signoff check-floorplan check-floorplan-bad early-check clean FORCE
all: place

# synthesis
# ORFS runs only yosys here. DFFHQx4 has no scan twin, so it is barred on the command line, where the platform
# cannot overwrite the list.
SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4*

synth: $(BUILD)/1_synth.v
$(BUILD)/1_synth.v: FORCE
	$(call stage,$@,flow/config.mk $(SDC_FILES) $(RTL),\
	  $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath flow/config.mk) \
	    WORK_HOME=$(abspath $(BUILD))/orfs VERILOG_FILES="$(abspath $(RTL))" NUM_CORES=$(NUM_CORES) \
	    DONT_USE_CELLS='$(SYNTH_DONT_USE)' do-yosys-canonicalize do-yosys > $(BUILD)/1_synth.log 2>&1 && \
	  cp $(BUILD)/orfs/results/asap7/fde/base/1_2_yosys.v $@ && \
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

$(BUILD)/3_2_stitched.odb: $(BUILD)/3_1_global.odb FORCE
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

# checks on the globally placed design
# A constraint that matches nothing is only a warning in OpenSTA, so the logs are searched for it.
early-check: $(BUILD)/3_2_stitched.odb
	$(OPENROAD) -log $(BUILD)/3_2_check_func.log flow/check_global.tcl > /dev/null
	SDC_FILE=$(SHIFT_SDC) openroad -no_init -exit -threads $(NUM_CORES) -log $(BUILD)/3_2_check_shift.log \
	  flow/check_global.tcl > /dev/null
	! grep -E 'WARNING STA-[0-9]+.*(not found|no valid objects)' $(BUILD)/3_2_check_func.log $(BUILD)/3_2_check_shift.log
	signoff run signoff/fde.toml --early $(BUILD)/3_2_stitched.odb --out $(BUILD)/signoff_early -j $(NUM_CORES)

check-floorplan: $(BUILD)/3_2_stitched.odb
	openroad -no_init -exit -python flow/check_floorplan.py $(BUILD)/3_2_stitched.odb $(BUILD)/2_2_floorplan.odb

# the bad case lowers a coefficient bank off the north edge, turns it, and moves a decoder pin to the south edge.
# the check must fail on it.
check-floorplan-bad: $(BUILD)/3_2_stitched.odb
	if openroad -no_init -exit -python flow/check_floorplan.py $(BUILD)/3_2_stitched.odb $(BUILD)/2_2_floorplan.odb \
	  tests/cases/floorplan_bad.json; then echo "the floorplan check passed a bad floorplan"; exit 1; fi
	@echo "the floorplan check failed on the bad case, as it must"

test:
	signoff run signoff/fde.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff_bench -j $(NUM_CORES)
	$(MAKE) early-check
	$(MAKE) check-floorplan
	$(MAKE) check-floorplan-bad

signoff: place
	signoff run signoff/fde.toml

clean:
	rm -rf $(BUILD)

FORCE:

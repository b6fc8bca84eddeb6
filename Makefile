include tools/tools.mk

LEVEL ?= pfc_antenna
THREADS ?= 4
PLATFORM_DIR := build/platform/asap7
TIME := /usr/bin/time -f "%e s, %M kB"

export PLATFORM_DIR

design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)
cell_lefs = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach flavour,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
	$(foreach macro,fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64,$(PLATFORM_DIR)/lef/$(macro).lef)

.PHONY: synth floorplan place abstract equivalence check-floorplan test-check-floorplan early ci-flow ci hierarchy clean FORCE
.DELETE_ON_ERROR:

synth: build/$(LEVEL)/synth.v
floorplan: build/$(LEVEL)/floorplan.odb
place: build/$(LEVEL)/place.odb
abstract: build/pfc_antenna/abstract/pfc_antenna.lef
hierarchy:
	$(MAKE) place LEVEL=pfc_antenna
	$(MAKE) place LEVEL=yass_pfc

# CONTENT STAMPS
# A stage's stamp holds the sums of its inputs and is rewritten only when they change, so a stage is
# redone when the content of an input changes and never for a date alone.
build/%.sums: FORCE
	@mkdir -p $(@D)
	@sha256sum $(INPUTS_$*) > $@.$$$$ && if cmp -s $@.$$$$ $@; then rm -f $@.$$$$; else mv -f $@.$$$$ $@; fi

build/tools.version: FORCE
	@mkdir -p $(@D)
	@($(TOOL_VERSIONS)) > $@.$$$$ 2>&1 && if cmp -s $@.$$$$ $@; then rm -f $@.$$$$; else mv -f $@.$$$$ $@; fi

# PLATFORM
INPUTS_platform = flow/platform.sh
build/platform/done: build/platform.sums
	sh flow/platform.sh $(PLATFORM_DIR)
	cp $< $@

# SYNTHESIS
SYNTH_pfc_antenna =
SYNTH_yass_pfc = blackbox pfc_antenna macro_lib build/pfc_antenna/abstract/pfc_antenna_slow.lib
RESETS_pfc_antenna = core_rst_n
RESETS_yass_pfc = core_rst_n mac_rst_n

INPUTS_pfc_antenna/synth = $(call design_files,pfc_antenna) designs/pfc_antenna.json tools/synth.tcl \
	constraints/pfc_antenna_flow.sdc constraints/pfc_antenna_ports.sdc build/platform/done build/tools.version
INPUTS_yass_pfc/synth = $(call design_files,yass_pfc) designs/yass_pfc.json tools/synth.tcl \
	constraints/yass_pfc_flow.sdc constraints/yass_pfc_ports.sdc build/platform/done build/tools.version \
	build/pfc_antenna/abstract/pfc_antenna_slow.lib

build/%/synth.v: build/%/synth.sums
	$(TIME) $(SYNTH) top $* platform $(PLATFORM_DIR) sdc constraints/$*_flow.sdc out $@ \
		files "$(call design_files,$*)" resets "$(RESETS_$*)" stages build/$*/stages $(SYNTH_$*) > build/$*/synth.log 2>&1 \
		|| (tail -20 build/$*/synth.log; exit 1)
	@grep -E "^(cells|registers|area|worst slack)" build/$*/synth.log
	sh scripts/check_withdrawn_macro.sh $@

# LAYOUT
LAYOUT_ENV = DESIGN_NAME=$* RESULTS_DIR=build/$* SYNTH_NETLIST=build/$*/synth.v SDC_FILE=constraints/$*_flow.sdc
BLOCK_ENV_yass_pfc = BLOCK_LEFS=build/pfc_antenna/abstract/pfc_antenna.lef BLOCK_LIBS=build/pfc_antenna/abstract/pfc_antenna_slow.lib

FLOORPLAN_FILES = flow/common/libraries.tcl flow/common/constraints.tcl flow/common/scan_swap.tcl
PLACE_FILES = flow/common/libraries.tcl flow/common/constraints.tcl flow/common/scan_stitch.tcl flow/common/checks.tcl \
	flow/common/report_placed.tcl
INPUTS_pfc_antenna/floorplan = build/pfc_antenna/synth.v $(FLOORPLAN_FILES) \
	$(addprefix flow/pfc_antenna/,settings.tcl floorplan.tcl pdn.tcl) constraints/pfc_antenna_flow.sdc constraints/pfc_antenna_ports.sdc
INPUTS_yass_pfc/floorplan = build/yass_pfc/synth.v $(FLOORPLAN_FILES) build/pfc_antenna/abstract/pfc_antenna.lef \
	$(addprefix flow/yass_pfc/,settings.tcl floorplan.tcl pdn.tcl) constraints/yass_pfc_flow.sdc constraints/yass_pfc_ports.sdc
INPUTS_pfc_antenna/place = build/pfc_antenna/floorplan.odb $(PLACE_FILES) \
	$(addprefix flow/pfc_antenna/,settings.tcl place.tcl) constraints/pfc_antenna_flow.sdc constraints/pfc_antenna_ports.sdc
INPUTS_yass_pfc/place = build/yass_pfc/floorplan.odb $(PLACE_FILES) build/pfc_antenna/abstract/pfc_antenna.lef \
	$(addprefix flow/yass_pfc/,settings.tcl place.tcl scan.tcl) constraints/yass_pfc_flow.sdc constraints/yass_pfc_ports.sdc

define stage_order
build/$(1)/synth.sums: build/platform/done build/tools.version
build/$(1)/floorplan.sums: build/$(1)/synth.v
build/$(1)/place.sums: build/$(1)/floorplan.odb
endef
$(foreach level,pfc_antenna yass_pfc,$(eval $(call stage_order,$(level))))
build/yass_pfc/synth.sums: build/pfc_antenna/abstract/pfc_antenna.lef

build/%/floorplan.odb: build/%/floorplan.sums
	$(TIME) env $(LAYOUT_ENV) $(BLOCK_ENV_$*) $(LAYOUT) flow/$*/floorplan.tcl > build/$*/floorplan.log 2>&1 \
		|| (tail -20 build/$*/floorplan.log; exit 1)
	@tail -1 build/$*/floorplan.log

build/%/place.odb: build/%/place.sums
	$(TIME) env $(LAYOUT_ENV) $(BLOCK_ENV_$*) $(LAYOUT) flow/$*/place.tcl > build/$*/place.log 2>&1 \
		|| (tail -20 build/$*/place.log; exit 1)
	@tail -1 build/$*/place.log
	sh scripts/check_withdrawn_macro.sh build/$*/place.v
	grep -E "^(wns|tns|cells|Design area)" build/$*/place.log

# PARTITION ABSTRACT
INPUTS_pfc_antenna/abstract = build/pfc_antenna/place.odb flow/pfc_antenna/abstract.tcl flow/common/libraries.tcl \
	constraints/pfc_antenna_flow.sdc constraints/pfc_antenna_ports.sdc
build/pfc_antenna/abstract.sums: build/pfc_antenna/place.odb

# One session a corner, so that each view keeps its own corner's clock-to-output.
ABSTRACT_VIEWS = $(foreach view,slow typical fast,build/pfc_antenna/abstract/pfc_antenna_$(view).lib)
build/pfc_antenna/abstract/pfc_antenna.lef $(ABSTRACT_VIEWS) &: build/pfc_antenna/abstract.sums
	for corner in SS TT FF; do \
		$(TIME) env CORNER=$$corner DESIGN_NAME=pfc_antenna RESULTS_DIR=build/pfc_antenna SDC_FILE=constraints/pfc_antenna_flow.sdc \
			$(LAYOUT) flow/pfc_antenna/abstract.tcl > build/pfc_antenna/abstract_$$corner.log 2>&1 \
			|| { tail -20 build/pfc_antenna/abstract_$$corner.log; exit 1; }; \
	done

# CHECKS
CLOCKS_pfc_antenna = core_clk
CLOCKS_yass_pfc = core_clk mac_clk
BLACKBOX_yass_pfc = pfc_antenna build/pfc_antenna/abstract/pfc_antenna_slow.lib
equivalence: build/$(LEVEL)/place.odb
	$(TIME) $(EQUIVALENCE) $(LEVEL) build/$(LEVEL)/place.v "$(CLOCKS_$(LEVEL))" $(BLACKBOX_$(LEVEL)) > build/$(LEVEL)/equivalence.log 2>&1 \
		|| (tail -5 build/$(LEVEL)/equivalence.log; exit 1)
	@grep -h "Verdict" build/$(LEVEL)/equivalence.log

check-floorplan: build/$(LEVEL)/place.odb
	python3 scripts/check_floorplan.py --level $(LEVEL) --def build/$(LEVEL)/place.def \
		--settings flow/$(LEVEL)/settings.tcl --lef $(cell_lefs) $(if $(filter yass_pfc,$(LEVEL)),build/pfc_antenna/abstract/pfc_antenna.lef)

test-check-floorplan: build/platform/done
	! python3 scripts/check_floorplan.py --level pfc_antenna --def tests/cases/floorplan/pin_wrong_side.def \
		--settings flow/pfc_antenna/settings.tcl --lef $(cell_lefs) > build/check_floorplan_case.log
	grep -q "^FAIL pins: fft_valid on the north edge" build/check_floorplan_case.log
	test "$$(grep -c '^FAIL' build/check_floorplan_case.log)" = 1
	@echo "check_floorplan fails the case with a pin on the wrong side, and on that pin alone"

# The top is held early on its synthesized netlist, the partition on its placed DEF.
EARLY_pfc_antenna = build/pfc_antenna/place.def
EARLY_yass_pfc = build/yass_pfc/synth.v
early: $(if $(filter pfc_antenna,$(LEVEL)),build/pfc_antenna/place.odb,build/$(LEVEL)/synth.v)
	signoff run signoff/$(LEVEL).toml --early $(EARLY_$(LEVEL)) --out build/signoff-early/$(LEVEL)

# The flow's part of continuous integration: the partition through placement with its checks and
# equivalence, the floorplan check's own failing case, and the early sign-off of both levels.
ci-flow:
	$(MAKE) place check-floorplan equivalence early LEVEL=pfc_antenna
	$(MAKE) test-check-floorplan
	$(MAKE) early LEVEL=yass_pfc

# Continuous integration: every step of scripts/ci.sh, ending with the count of passed and failed steps.
ci:
	bash scripts/ci.sh

clean:
	rm -rf build/pfc_antenna build/yass_pfc build/platform build/*.sums build/tools.version

FORCE:

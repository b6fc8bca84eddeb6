include tools/tools.mk

LEVEL ?= pfc_antenna

# Every level is built at the thread count that the base record names for it, since a layout repeats
# exactly only at a fixed count. A level with no record yet is built at four.
BASE_DIGEST ?= runs/base_digest.txt
record_field = $(shell awk '$$1 == "$(1)" && $$2 == "$(2)" { print $$3 }' $(BASE_DIGEST))
RECORD_THREADS := $(call record_field,$(LEVEL),threads)
THREADS ?= $(or $(RECORD_THREADS),4)
PLATFORM_DIR := build/platform/asap7
TIME := /usr/bin/time -f "%e s, %M kB"

export PLATFORM_DIR

# LEVELS
# Every partition is the module pfc_antenna and every top the module yass_pfc, each built from its own
# design file and settings file under flow/ on its family's scripts. The 1 GHz grade has constraints of
# its own; the one-lane top shares the two-lane top's. Each top holds the partition of its grade.
PARTITIONS = pfc_antenna pfc_antenna_1ghz
TOPS = yass_pfc yass_pfc_one_lane yass_pfc_1ghz
LEVELS = $(PARTITIONS) $(TOPS)
flow_of = $(if $(filter $(TOPS),$(1)),yass_pfc,pfc_antenna)
constraints_of = $(if $(filter yass_pfc_one_lane,$(1)),yass_pfc,$(1))
partition_of = $(if $(filter yass_pfc_1ghz,$(1)),pfc_antenna_1ghz,pfc_antenna)
# The hand-off views of a top's partition, as a path less its ending (.lef, _slow.lib and so on).
partition_views = build/$(call partition_of,$(1))/views/$(call partition_of,$(1))
partition_abstract = build/$(call partition_of,$(1))/abstract/$(call partition_of,$(1))

design_field = $(shell python3 -c 'import json, sys; value = json.load(open(sys.argv[1])).get(sys.argv[2], ""); \
	print(" ".join(value) if isinstance(value, list) else value)' designs/$(1).json $(2))
design_files = $(call design_field,$(1),files)
design_top = $(call design_field,$(1),top)
design_defines = $(call design_field,$(1),defines)
cell_lefs = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach flavour,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
	$(foreach macro,fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64,$(PLATFORM_DIR)/lef/$(macro).lef)

.PHONY: synth floorplan place abstract cts route eco final views signoff equivalence equivalence-release check-floorplan test-check-floorplan early ci-flow ci \
	hierarchy clean FORCE
.DELETE_ON_ERROR:

synth: build/$(LEVEL)/synth.v
floorplan: build/$(LEVEL)/floorplan.odb
place: build/$(LEVEL)/place.odb
abstract: build/$(LEVEL)/abstract/$(LEVEL).lef
cts: build/$(LEVEL)/cts.odb
route: build/$(LEVEL)/route.odb
eco: build/$(LEVEL)/eco.odb
final: build/$(LEVEL)/final.odb build/$(LEVEL)/final.gds
views: build/$(LEVEL)/views/$(LEVEL).lef
hierarchy:
	$(foreach partition,$(PARTITIONS),$(MAKE) place LEVEL=$(partition) &&) true
	$(foreach top,$(TOPS),$(MAKE) place LEVEL=$(top) &&) true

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
# The top module comes from the level's design file, and so do the defines it is read with.
synth_blackbox = $(if $(filter $(TOPS),$(1)),blackbox pfc_antenna macro_lib $(call partition_abstract,$(1))_slow.lib)
RESETS_pfc_antenna = core_rst_n
RESETS_yass_pfc = core_rst_n mac_rst_n

define partition_synth
INPUTS_$(1)/synth = $$(call design_files,$(1)) designs/$(1).json tools/synth.tcl \
	constraints/$(1)_flow.sdc constraints/$(1)_ports.sdc build/platform/done build/tools.version
endef
$(foreach partition,$(PARTITIONS),$(eval $(call partition_synth,$(partition))))
define top_synth
INPUTS_$(1)/synth = $$(call design_files,$(1)) designs/$(1).json tools/synth.tcl \
	constraints/$(call constraints_of,$(1))_flow.sdc constraints/$(call constraints_of,$(1))_ports.sdc build/platform/done \
	build/tools.version $(call partition_abstract,$(1))_slow.lib
endef
$(foreach top,$(TOPS),$(eval $(call top_synth,$(top))))

build/%/synth.v: build/%/synth.sums
	$(TIME) $(SYNTH) top $(call design_top,$*) platform $(PLATFORM_DIR) sdc constraints/$(call constraints_of,$*)_flow.sdc out $@ \
		files "$(call design_files,$*)" defines "$(call design_defines,$*)" resets "$(RESETS_$(call flow_of,$*))" \
		stages build/$*/stages $(call synth_blackbox,$*) > build/$*/synth.log 2>&1 \
		|| (tail -20 build/$*/synth.log; exit 1)
	@grep -E "^(cells|registers|area|worst slack)" build/$*/synth.log
	sh scripts/check_withdrawn_macro.sh $@

# LAYOUT
# A stage runs its family's script on the level's own settings file.
LAYOUT_ENV = DESIGN_NAME=$(call design_top,$*) RESULTS_DIR=build/$* SYNTH_NETLIST=build/$*/synth.v \
	SDC_FILE=constraints/$(call constraints_of,$*)_flow.sdc LAYOUT_SETTINGS=$(LAYOUT_SETTINGS) LEVEL_SETTINGS=flow/$*/settings.tcl
# A top is laid out on its partition's hand-off views: the LEF, GDS and the Liberty of each corner.
PARTITION_VIEWS = build/pfc_antenna/views
block_env = $(if $(filter $(TOPS),$(1)),BLOCK_LEFS=$(call partition_views,$(1)).lef \
	BLOCK_LIBS=$(call partition_views,$(1))_slow.lib BLOCK_GDS=$(call partition_views,$(1)).gds \
	$(if $(call port_latency,$(1)),PARTITION_PORT_LATENCY=$(call port_latency,$(1))))

FLOORPLAN_FILES = flow/common/libraries.tcl flow/common/constraints.tcl flow/common/scan_swap.tcl
PLACE_FILES = flow/common/libraries.tcl flow/common/constraints.tcl flow/common/scan_stitch.tcl flow/common/checks.tcl \
	flow/common/report_placed.tcl flow/common/spare_cells.tcl flow/common/spare_sites.py $(LAYOUT_SETTINGS)

# A level's settings file sources its family's, so both are inputs of each of its stages.
level_settings = $(sort flow/$(call flow_of,$(1))/settings.tcl flow/$(1)/settings.tcl)
level_constraints = $(addprefix constraints/$(call constraints_of,$(1)),_flow.sdc _ports.sdc)
define partition_placement
INPUTS_$(1)/floorplan = build/$(1)/synth.v $$(FLOORPLAN_FILES) \
	$(call level_settings,$(1)) $$(addprefix flow/pfc_antenna/,floorplan.tcl pdn.tcl) $(call level_constraints,$(1))
INPUTS_$(1)/place = build/$(1)/floorplan.odb $$(PLACE_FILES) \
	$(call level_settings,$(1)) $$(addprefix flow/pfc_antenna/,place.tcl) $(call level_constraints,$(1))
endef
$(foreach partition,$(PARTITIONS),$(eval $(call partition_placement,$(partition))))

top_settings = $(call level_settings,$(1))
define top_placement
INPUTS_$(1)/floorplan = build/$(1)/synth.v $$(FLOORPLAN_FILES) $(call partition_views,$(1)).lef $(call level_settings,$(1)) \
	$$(addprefix flow/yass_pfc/,floorplan.tcl pdn.tcl) $(call level_constraints,$(1))
INPUTS_$(1)/place = build/$(1)/floorplan.odb $$(PLACE_FILES) $(call partition_views,$(1)).lef $(call level_settings,$(1)) \
	$$(addprefix flow/yass_pfc/,place.tcl scan.tcl) $(call level_constraints,$(1))
build/$(1)/synth.sums: $(call partition_abstract,$(1)).lef
endef
$(foreach top,$(TOPS),$(eval $(call top_placement,$(top))))

define stage_order
build/$(1)/synth.sums: build/platform/done build/tools.version
build/$(1)/floorplan.sums: build/$(1)/synth.v
build/$(1)/place.sums: build/$(1)/floorplan.odb
endef
$(foreach level,$(LEVELS),$(eval $(call stage_order,$(level))))

build/%/floorplan.odb: build/%/floorplan.sums
	$(TIME) env $(LAYOUT_ENV) $(call block_env,$*) $(LAYOUT) flow/$(call flow_of,$*)/floorplan.tcl > build/$*/floorplan.log 2>&1 \
		|| (tail -20 build/$*/floorplan.log; exit 1)
	@tail -1 build/$*/floorplan.log

build/%/place.odb: build/%/place.sums
	$(TIME) env $(LAYOUT_ENV) $(call block_env,$*) $(LAYOUT) flow/$(call flow_of,$*)/place.tcl > build/$*/place.log 2>&1 \
		|| (tail -20 build/$*/place.log; exit 1)
	@tail -1 build/$*/place.log
	sh scripts/check_withdrawn_macro.sh build/$*/place.v
	grep -E "^(wns|tns|cells|Design area)" build/$*/place.log

# PARTITION ABSTRACT
# One session a corner, so that each view keeps its own corner's clock-to-output. The views are named
# after the level and hold the cell pfc_antenna.
define partition_abstract_rules
INPUTS_$(1)/abstract = build/$(1)/place.odb flow/pfc_antenna/abstract.tcl flow/common/libraries.tcl $(call level_constraints,$(1))
build/$(1)/abstract.sums: build/$(1)/place.odb

build/$(1)/abstract/$(1).lef $(foreach view,slow typical fast,build/$(1)/abstract/$(1)_$(view).lib) &: build/$(1)/abstract.sums
	for corner in SS TT FF; do \
		$$(TIME) env CORNER=$$$$corner LEVEL=$(1) DESIGN_NAME=pfc_antenna RESULTS_DIR=build/$(1) \
			SDC_FILE=constraints/$(1)_flow.sdc $$(LAYOUT) flow/pfc_antenna/abstract.tcl > build/$(1)/abstract_$$$$corner.log 2>&1 \
			|| { tail -20 build/$(1)/abstract_$$$$corner.log; exit 1; }; \
	done
endef
$(foreach partition,$(PARTITIONS),$(eval $(call partition_abstract_rules,$(partition))))

# PARTITION CLOCK TREE, ROUTING AND FINISH
# Each stage reads the database of the one before and saves its own, so a run restarts from the
# first stage whose inputs changed.
timing_files = $(LAYOUT_SETTINGS) flow/common/corners.tcl flow/common/constraints.tcl flow/common/report_stage.tcl \
	$(call level_constraints,$(1))
define partition_timing
INPUTS_$(1)/cts = build/$(1)/place.odb $(call timing_files,$(1)) flow/common/macro_clock.tcl flow/common/plain_names.tcl \
	flow/common/scan_stitch.tcl flow/common/scan_reorder.tcl flow/common/spare_cells.tcl $(call level_settings,$(1)) \
	flow/pfc_antenna/cts.tcl
INPUTS_$(1)/route = build/$(1)/cts.odb $(call timing_files,$(1)) $(call level_settings,$(1)) flow/pfc_antenna/route.tcl
INPUTS_$(1)/eco = build/$(1)/route.odb $(call timing_files,$(1)) $(call level_settings,$(1)) flow/pfc_antenna/eco.tcl
INPUTS_$(1)/final = build/$(1)/eco.odb build/$(1)/eco.spef $(call timing_files,$(1)) flow/common/checks.tcl \
	$(call level_settings,$(1)) flow/pfc_antenna/final.tcl
INPUTS_$(1)/gds = build/$(1)/final.def flow/common/stream_gds.sh build/platform/done
build/$(1)/cts.sums: build/$(1)/place.odb
build/$(1)/route.sums: build/$(1)/cts.odb
build/$(1)/eco.sums: build/$(1)/route.odb
build/$(1)/final.sums: build/$(1)/eco.odb
build/$(1)/gds.sums: build/$(1)/final.odb
endef
$(foreach partition,$(PARTITIONS),$(eval $(call partition_timing,$(partition))))

define layout_stage
build/%/$(1).odb: build/%/$(1).sums
	$$(TIME) env $$(LAYOUT_ENV) $$(call block_env,$$*) $$(LAYOUT) flow/$$(call flow_of,$$*)/$(1).tcl > build/$$*/$(1).log 2>&1 \
		|| (tail -20 build/$$*/$(1).log; exit 1)
	@grep -E "^[a-z_]+ +(slow|fast) +setup|slvt share|^Design area|GRT-9011|antenna violations" build/$$*/$(1).log || true
endef
$(foreach stage,cts route eco,$(eval $(call layout_stage,$(stage))))

build/%/final.odb build/%/final.def build/%/final.v build/%/final.spef &: build/%/final.sums
	$(TIME) env $(LAYOUT_ENV) $(call block_env,$*) $(LAYOUT) flow/$(call flow_of,$*)/final.tcl > build/$*/final.log 2>&1 \
		|| (tail -20 build/$*/final.log; exit 1)
	@grep -E "^final +(slow|fast) +setup|slvt share|^Design area" build/$*/final.log

build/%/final.gds: build/%/gds.sums
	$(TIME) env $(call block_env,$*) sh flow/common/stream_gds.sh $(call design_top,$*) build/$*/final.def $@ \
		> build/$*/gds.log 2>&1 \
		|| (tail -20 build/$*/gds.log; exit 1)

# VIEWS
# Each level hands over its views from its final database. Each corner's Liberty is written in a
# session of its own, from the flow's constraints without the port drivers, on the parasitics that
# sign-off extracts and with the timer set to time as sign-off's does, and the top's over the
# partition's Liberty of that corner. Each mode's constraints are written in another, with the
# budgets resolved against the routed tree.
# The parasitics are extracted in OpenROAD from the DEF, as sign-off extracts them, because the layout
# tool's own extraction moved the partition's worst setup by 10.6 ps.
EXTRACTION = openroad -no_init -no_splash -exit -threads $(THREADS)
VIEW_NAMES = .lef .gds .v _SS.spef _TT.spef _FF.spef _slow.lib _typical.lib _fast.lib _func.sdc _shift.sdc \
	$(foreach mode,func shift,$(foreach corner,SS TT FF,_$(mode)_$(corner).sdc))
views_of = $(addprefix build/$(1)/views/$(1),$(VIEW_NAMES))
view_inputs = $(if $(filter $(TOPS),$(1)),$(addprefix $(call partition_views,$(1)),.lef _slow.lib _typical.lib _fast.lib))
view_blocks = $(if $(filter $(TOPS),$(1)),BLOCK_LEFS=$(call partition_views,$(1)).lef BLOCK_LIBS=$(call partition_views,$(1))_$(2).lib)
# A level's views are named after it and hold the module pfc_antenna or yass_pfc.
views_session = $(TIME) env LEVEL=$(1) DESIGN_NAME=$(call design_top,$(1)) RESULTS_DIR=build/$(1) TIMER_SETTINGS=$(TIMER_SETTINGS) \
	$(call view_blocks,$(1),$(2)) $(3) flow/$(call flow_of,$(1))/views.tcl \
	> build/$(1)/views_$(4).log 2>&1 || { tail -20 build/$(1)/views_$(4).log; exit 1; }

# Each mode's constraints are also written for each corner alone, in a session of their own, so that
# their budgets count from the register that sign-off picks at that corner.
corner_constraints = $(foreach mode,func shift,$(foreach corner,SS TT FF,$(call views_session,$(1),slow,VIEW=constraints \
	MODE=$(mode) CORNER=$(corner) SDC_FILE=constraints/$(2)$(if $(filter shift,$(mode)),_shift).sdc $(LAYOUT),$(mode)_$(corner));))

define level_views
INPUTS_$(1)/views = $(addprefix build/$(1)/final,.odb .def .spef .v .gds) flow/$(2)/views.tcl flow/common/libraries.tcl \
	flow/common/view_corners.tcl $(TIMER_SETTINGS) \
	flow/common/constraints.tcl $(addprefix constraints/$(3),.sdc _shift.sdc _flow.sdc _ports.sdc) /opt/signoff/sdc.tcl \
	build/platform/done $(call view_inputs,$(1))
build/$(1)/views.sums: build/$(1)/final.odb build/$(1)/final.gds $(call view_inputs,$(1))

$(call views_of,$(1)) &: build/$(1)/views.sums
	$$(call views_session,$(1),slow,VIEW=parasitics $$(EXTRACTION),parasitics)
	$$(call views_session,$(1),slow,VIEW=timing CORNER=SS SDC_FILE=constraints/$(3)_flow.sdc $$(LAYOUT),SS)
	$$(call views_session,$(1),typical,VIEW=timing CORNER=TT SDC_FILE=constraints/$(3)_flow.sdc $$(LAYOUT),TT)
	$$(call views_session,$(1),fast,VIEW=timing CORNER=FF SDC_FILE=constraints/$(3)_flow.sdc $$(LAYOUT),FF)
	$$(call views_session,$(1),slow,VIEW=constraints MODE=func SDC_FILE=constraints/$(3).sdc $$(LAYOUT),func)
	$$(call views_session,$(1),slow,VIEW=constraints MODE=shift SDC_FILE=constraints/$(3)_shift.sdc $$(LAYOUT),shift)
	$$(call corner_constraints,$(1),$(3))
	cp build/$(1)/final.gds build/$(1)/views/$(1).gds
	cp build/$(1)/final.v build/$(1)/views/$(1).v
endef
$(foreach level,$(LEVELS),$(eval $(call level_views,$(level),$(call flow_of,$(level)),$(call constraints_of,$(level)))))

# PORT REGISTER LATENCY
# Each partition also hands over the latency of the registers that launch its outputs, on which the
# two-lane tops balance each partition's clock pin (flow/pfc_antenna/port_latency.tcl). The one-lane
# top keeps the midpoint of the view's register latency: on its layout of the mended RTL the output
# registers' balance took its partition-output hold cells from 263 to 83 but its macro-pin cells from
# 197 to 739 (R49a).
PORT_LATENCY_TOPS = yass_pfc yass_pfc_1ghz
PORT_LATENCY_PARTITIONS = $(sort $(foreach top,$(PORT_LATENCY_TOPS),$(call partition_of,$(top))))
port_latency = $(if $(filter $(PORT_LATENCY_TOPS),$(1)),$(call partition_views,$(1))_port_latency.txt)
define partition_port_latency
INPUTS_$(1)/port_latency = $(addprefix build/$(1)/views/$(1),.v _FF.spef _SS.spef _func_FF.sdc _func_SS.sdc) \
	flow/pfc_antenna/port_latency.tcl build/platform/done
build/$(1)/port_latency.sums: $(call views_of,$(1))
build/$(1)/views/$(1)_port_latency.txt: build/$(1)/port_latency.sums
	rm -f $$@.part
	for corner in FF SS; do \
		env LEVEL=$(1) CORNER=$$$$corner RESULTS_DIR=build/$(1) PLATFORM_DIR=$$(PLATFORM_DIR) OUT=$$@.part \
			$$(TIMER) flow/pfc_antenna/port_latency.tcl > build/$(1)/port_latency_$$$$corner.log 2>&1 \
			|| { tail -5 build/$(1)/port_latency_$$$$corner.log; exit 1; }; \
		grep "^port_latency" build/$(1)/port_latency_$$$$corner.log; \
	done
	mv $$@.part $$@
endef
$(foreach partition,$(PORT_LATENCY_PARTITIONS),$(eval $(call partition_port_latency,$(partition))))

# TOP CLOCK TREE, ROUTING AND FINISH
# The same stage rules as the partition's, with the partition's views in place of its layout.
top_timing_files = $(LAYOUT_SETTINGS) flow/common/corners.tcl flow/common/constraints.tcl flow/common/report_stage.tcl \
	$(addprefix flow/yass_pfc/,corners.tcl clock_report.tcl) $(call level_constraints,$(1)) \
	$(addprefix $(call partition_views,$(1)),.lef _slow.lib _fast.lib)
TOP_TIMING_FILES = $(call top_timing_files,yass_pfc)
define top_timing
INPUTS_$(1)/cts = build/$(1)/place.odb $(call top_timing_files,$(1)) $(call level_settings,$(1)) flow/common/macro_clock.tcl \
	flow/common/plain_names.tcl flow/common/scan_stitch.tcl flow/common/scan_reorder.tcl flow/common/spare_cells.tcl \
	$$(addprefix flow/yass_pfc/,cts.tcl partition_clocks.tcl) $(call partition_views,$(1))_fast.lib $(call port_latency,$(1))
INPUTS_$(1)/route = build/$(1)/cts.odb $(call top_timing_files,$(1)) $(call level_settings,$(1)) flow/yass_pfc/route.tcl
INPUTS_$(1)/eco = build/$(1)/route.odb $(call top_timing_files,$(1)) $(call level_settings,$(1)) \
	$$(addprefix flow/yass_pfc/,eco.tcl partition_clocks.tcl) $(call port_latency,$(1))
INPUTS_$(1)/final = build/$(1)/eco.odb build/$(1)/eco.spef $(call top_timing_files,$(1)) $(call level_settings,$(1)) \
	flow/common/checks.tcl flow/yass_pfc/final.tcl
INPUTS_$(1)/gds = build/$(1)/final.def flow/common/stream_gds.sh build/platform/done \
	$(addprefix $(call partition_views,$(1)),.lef .gds)
build/$(1)/cts.sums: build/$(1)/place.odb
build/$(1)/route.sums: build/$(1)/cts.odb
build/$(1)/eco.sums: build/$(1)/route.odb
build/$(1)/final.sums: build/$(1)/eco.odb
build/$(1)/gds.sums: build/$(1)/final.odb
endef
$(foreach top,$(TOPS),$(eval $(call top_timing,$(top))))

# SIGN-OFF
# Without LEVEL, every level from the committed files to GDS with its views, each compared with the
# base record and signed off whole, then the project's own checks. With LEVEL, that level to GDS and
# its sign-off alone.
# SIGNOFF_FLAGS=--record renews the level's rows of runs/signoff.csv after a change that moves its figures.
.PHONY: signoff-level signoff-all bump-sources pictures $(addprefix signoff-partition-,$(PARTITIONS)) \
	$(addprefix signoff-top-,$(TOPS))
ifeq ($(origin LEVEL),file)
signoff: signoff-all
else
signoff: signoff-level
endif

signoff-level: build/$(LEVEL)/final.def build/$(LEVEL)/final.gds
	signoff run signoff/$(LEVEL).toml -j $(THREADS) $(SIGNOFF_FLAGS)

# The partitions of both grades go side by side, then the tops, which depend only on their
# partition's views. Every level must be recorded at one thread count, since one make builds them
# all (record-threads). The platform copy is made first, because two makes that each found it
# missing both wrote it and one stopped.
signoff-all: record-threads
	$(MAKE) build/platform/done build/tools.version
	$(MAKE) -j 2 $(addprefix signoff-partition-,$(PARTITIONS))
	$(MAKE) -j 2 $(addprefix signoff-top-,$(TOPS))
	$(MAKE) own-checks

# A static pattern, since make looks for no implicit rule of a phony target.
$(addprefix signoff-partition-,$(PARTITIONS)): signoff-partition-%:
	$(MAKE) final LEVEL=$*
	$(MAKE) base-check LEVEL=$*
	$(MAKE) signoff LEVEL=$*
	$(MAKE) views LEVEL=$*
	$(if $(filter $(PORT_LATENCY_PARTITIONS),$*),$(MAKE) build/$*/views/$*_port_latency.txt)

$(addprefix signoff-top-,$(TOPS)): signoff-top-%:
	$(MAKE) final LEVEL=$*
	$(MAKE) base-check LEVEL=$*
	$(MAKE) signoff LEVEL=$*
	$(MAKE) views LEVEL=$*

# The release bars on a built tree (after `make signoff`): the partitions first, under build/signoff/
# where a top's `levels` check and its chip power look for its partition's run, then the tops side
# by side, each in its own folder. In a clone beside the specification's lock, `lock` is judged too.
.PHONY: release $(addprefix release-partition-,$(PARTITIONS)) $(addprefix release-top-,$(TOPS))
release:
	$(MAKE) -j 2 $(addprefix release-partition-,$(PARTITIONS))
	$(MAKE) -j 2 $(addprefix release-top-,$(TOPS))

$(addprefix release-partition-,$(PARTITIONS)): release-partition-%:
	signoff run signoff/$*.toml --release -j $(THREADS)

$(addprefix release-top-,$(TOPS)): release-top-%:
	signoff run signoff/$*.toml --release -j $(THREADS) --out build/release/$*

# The bump feed points of a top's sign-off configuration, from the M9 straps of its floorplan.
bump-sources: build/$(LEVEL)/floorplan.odb
	python3 scripts/bump_sources.py --def build/$(LEVEL)/floorplan.def --toml signoff/$(LEVEL).toml

PYTHON_EXE ?= python3

# Small layout pictures for the documents, from the final DEFs, with the spare clusters marked in red.
PICTURE_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach flavour,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
PICTURE_LEVELS ?= $(LEVELS)
pictures: $(foreach level,$(PICTURE_LEVELS),build/$(level)/final.def)
	$(foreach partition,$(filter $(PARTITIONS),$(PICTURE_LEVELS)),\
		$(PYTHON_EXE) scripts/layout_picture.py --def build/$(partition)/final.def --out doc/$(partition)_final.png \
		--width 480 --height 400 --mark spare_ --mark-grow 1.0 --lef $(abspath $(PICTURE_LEFS) $(PLATFORM_DIR)/lef/fakeram_256x64.lef) &&) true
	$(foreach top,$(filter $(TOPS),$(PICTURE_LEVELS)),\
		$(PYTHON_EXE) scripts/layout_picture.py --def build/$(top)/final.def --out doc/$(top)_final.png \
			--width 640 --height 320 --mark spare_ --lef $(abspath $(PICTURE_LEFS) $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
			$(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(call partition_views,$(top)).lef) &&) true

# CHECKS
CLOCKS_pfc_antenna = core_clk
CLOCKS_yass_pfc = core_clk mac_clk
equivalence_blackbox = $(if $(filter $(TOPS),$(1)),pfc_antenna $(call partition_abstract,$(1))_slow.lib)
FAMILY = $(call flow_of,$(LEVEL))
equivalence: build/$(LEVEL)/place.odb
	$(TIME) $(EQUIVALENCE) $(LEVEL) build/$(LEVEL)/place.v "$(CLOCKS_$(FAMILY))" $(call equivalence_blackbox,$(LEVEL)) \
		> build/$(LEVEL)/equivalence.log 2>&1 || (tail -5 build/$(LEVEL)/equivalence.log; exit 1)
	@grep -h "Verdict" build/$(LEVEL)/equivalence.log

# The macro clock gates against the RTL frozen before them (runs/equivalence_rtl.rst).
equivalence-rtl: build/platform/done
	$(EQUIVALENCE_RTL) $(LEVEL)

# The two-lane RTL against release 1.1's (runs/equivalence_release.rst).
equivalence-release: build/platform/done build/pfc_antenna/views/pfc_antenna.lef
	$(EQUIVALENCE_RELEASE)

# The 1 GHz partition is laid out on the 850 MHz partition's outline, so it is held to that die and
# core, and its larger netlist's starting utilization is reported without the 54% rule.
OUTLINE_OF_pfc_antenna_1ghz = pfc_antenna
outline_of = $(if $(OUTLINE_OF_$(1)), --outline-of $(OUTLINE_OF_$(1)))
check-floorplan: build/$(LEVEL)/place.odb
	python3 scripts/check_floorplan.py --level $(LEVEL)$(call outline_of,$(LEVEL)) --def build/$(LEVEL)/place.def --netlist build/$(LEVEL)/synth.v \
		--settings flow/$(LEVEL)/settings.tcl --lef $(cell_lefs) $(if $(filter $(TOPS),$(LEVEL)),$(call partition_views,$(LEVEL)).lef)

test-check-floorplan: build/platform/done build/pfc_antenna/synth.v
	! python3 scripts/check_floorplan.py --level pfc_antenna --def tests/cases/floorplan/pin_wrong_side.def \
		--netlist build/pfc_antenna/synth.v --settings flow/pfc_antenna/settings.tcl --lef $(cell_lefs) > build/check_floorplan_case.log
	grep -q "^FAIL pins: fft_valid on the north edge" build/check_floorplan_case.log
	test "$$(grep -c '^FAIL' build/check_floorplan_case.log)" = 1
	@echo "check_floorplan fails the case with a pin on the wrong side, and on that pin alone"
	! python3 scripts/check_floorplan.py --level pfc_antenna --def tests/cases/floorplan/pin_wrong_side.def \
		--netlist tests/cases/floorplan/shrunk_netlist.v --settings flow/pfc_antenna/settings.tcl --lef $(cell_lefs) \
		> build/check_floorplan_netlist_case.log
	grep -q "^FAIL netlist: starting utilization 33.5%" build/check_floorplan_netlist_case.log
	@echo "check_floorplan fails the netlist that leaves the frozen core at 33.5% against 54%"
	mkdir -p build/checks
	sed -e 's/^DIEAREA ( 0 0 ) ( 73140 61310 ) ;$$/DIEAREA ( 0 0 ) ( 74000 62000 ) ;/' \
		-e 's/+ PLACED ( 40020 61298 ) S ;$$/+ PLACED ( 40020 12 ) N ;/' tests/cases/floorplan/pin_wrong_side.def \
		> build/checks/die_grown_1ghz.def
	test "$$(diff tests/cases/floorplan/pin_wrong_side.def build/checks/die_grown_1ghz.def | grep -c '^>')" = 2
	! python3 scripts/check_floorplan.py --level pfc_antenna_1ghz --outline-of pfc_antenna --def build/checks/die_grown_1ghz.def \
		--netlist tests/cases/floorplan/shrunk_netlist.v --settings flow/pfc_antenna_1ghz/settings.tcl --lef $(cell_lefs) \
		> build/check_floorplan_outline_case.log
	grep -q "^FAIL outline: die 74.000 x 62.000 um (fixed by pfc_antenna at 0 0 73.14 61.31)$$" build/check_floorplan_outline_case.log
	grep -q "^     netlist: starting utilization 33.5% .*, not judged" build/check_floorplan_outline_case.log
	test "$$(grep -c '^FAIL' build/check_floorplan_outline_case.log)" = 1
	@echo "check_floorplan fails the 1 GHz partition on a die other than the 850 MHz partition's, on the die alone, and reports its starting utilization without judging it"

# OWN CHECKS
# Each check reads the latest stage that a level has reached, and each has a test- target that shows
# it failing on its bad input.
.PHONY: scan-shift fourstate slvt-share check-keepout clock-report flat-estimates flat-timing check-views own-checks \
	test-scan-shift test-fourstate test-slvt-share test-check-keepout test-clock-report test-flat-timing test-check-views

CHECKS = build/checks
latest = $(firstword $(wildcard $(foreach stage,final eco route cts place,build/$(1)/$(stage).$(2))) build/$(1)/place.$(2))
# A top's partition by its views, or by its abstract before the views are written.
check_partition_lef = $(firstword $(wildcard $(call partition_views,$(1)).lef) $(call partition_abstract,$(1)).lef)

# The keep-out, flat timing and view checks read LEVEL when it is a top, and otherwise the first top
# that holds LEVEL as its partition, or the two-lane top, each with its own partition.
top_of = $(firstword $(foreach top,$(TOPS),$(if $(filter $(1),$(call partition_of,$(top))),$(top))))
TOP_LEVEL = $(if $(filter $(TOPS),$(LEVEL)),$(LEVEL),$(or $(call top_of,$(LEVEL)),yass_pfc))
TOP_PARTITION = $(call partition_of,$(TOP_LEVEL))

# Scan shift
CELL_MODELS = $(CHECKS)/cells/asap7_cells.v
CELL_LIBERTY = $(foreach flavour,LVT RVT SLVT,$(foreach group,SEQ INVBUF SIMPLE AO OA,\
	$(firstword $(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(flavour)_SS_nldm_2*.lib*)))))
SCAN_CHAINS_pfc_antenna = 2
SCAN_CHAINS_yass_pfc = 11
scan_block = $(if $(filter $(TOPS),$(1)),--block $(call latest,$(call partition_of,$(1)),v))
scan_shift = python3 scripts/scan_shift.py --cells $(CELL_MODELS) --simulate "$(SIMULATE)" --options tools/checks.f

$(CELL_MODELS): scripts/liberty_models.py build/platform/done
	python3 scripts/liberty_models.py --out $@ $(CELL_LIBERTY)

scan-shift: $(CELL_MODELS)
	$(scan_shift) --level $(LEVEL) --top $(call design_top,$(LEVEL)) --netlist $(call latest,$(LEVEL),v) $(call scan_block,$(LEVEL)) \
		--chains $(SCAN_CHAINS_$(FAMILY)) --work $(CHECKS)/scan_shift/$(LEVEL)

test-scan-shift: $(CELL_MODELS)
	for mode in clock stitch; do \
		python3 tests/cases/checks/break_scan_chain.py --mode $$mode $(call latest,pfc_antenna,v) $(CHECKS)/scan_shift_case/$$mode.v \
		&& ! $(scan_shift) --level pfc_antenna --netlist $(CHECKS)/scan_shift_case/$$mode.v --chains 2 \
			--work $(CHECKS)/scan_shift_case/$$mode > $(CHECKS)/scan_shift_case/$$mode.log || exit 1; \
	done
	grep -q "^FAIL shift scan_in\[.\]: 48 bits judged after [0-9]* cycles, [1-9]" $(CHECKS)/scan_shift_case/clock.log
	test "$$(grep -c '^FAIL shift' $(CHECKS)/scan_shift_case/clock.log)" = 1
	grep -q "^FAIL chain scan_in\[.\]: .* 0 scan loads after net" $(CHECKS)/scan_shift_case/stitch.log
	grep -q "^PASS shift scan_in\[.\]: 48 bits judged after [0-9]* cycles, 0 wrong" $(CHECKS)/scan_shift_case/stitch.log
	@echo "scan_shift fails the partition with one flop's clock tied low (in simulation) and with one flop's scan input tied low (in the trace), on that chain alone"

# Four-state simulation
FOURSTATE_BENCH_pfc_antenna = fourstate_antenna_tb
FOURSTATE_BENCH_yass_pfc = fourstate_top_tb
fourstate_run = timeout 600 $(SIMULATE) -f tools/checks.f -y models +libext+.v $(addprefix +define+,$(call design_defines,$(1))) \
	$(addprefix $(2)/,$(call design_files,$(1))) tb/fourstate_tb.sv --top $(FOURSTATE_BENCH_$(call flow_of,$(1))) > $(3) 2>&1

fourstate:
	@mkdir -p $(CHECKS)/fourstate
	$(foreach level,$(LEVELS),$(call fourstate_run,$(level),.,$(CHECKS)/fourstate/$(level).log) \
		|| { tail -20 $(CHECKS)/fourstate/$(level).log; exit 1; };)
	$(foreach level,$(LEVELS),grep -q "^FOURSTATE PASS$$" $(CHECKS)/fourstate/$(level).log &&) true
	@grep -h "^FOURSTATE [a-z]" $(foreach level,$(LEVELS),$(CHECKS)/fourstate/$(level).log)

test-fourstate:
	rm -rf $(CHECKS)/fourstate_case
	mkdir -p $(CHECKS)/fourstate_case
	cp -r rtl $(CHECKS)/fourstate_case/
	patch -d $(CHECKS)/fourstate_case -p1 < tests/cases/checks/staging_full_no_reset.patch
	! $(call fourstate_run,yass_pfc,$(CHECKS)/fourstate_case,$(CHECKS)/fourstate_case/run.log)
	grep -q "^FOURSTATE UNKNOWN yass_pfc .* s_axis_tready x$$" $(CHECKS)/fourstate_case/run.log
	! grep -q "m_axis_tvalid x\|m_axis_tlast x" $(CHECKS)/fourstate_case/run.log
	@echo "fourstate fails the top without the reset of the staging register, on s_axis_tready alone"

# SLVT share
slvt-share:
	python3 scripts/slvt_share.py build/$(LEVEL)/synth.v \
		$(wildcard $(foreach stage,floorplan place cts route eco final,build/$(LEVEL)/$(stage).def))

test-slvt-share:
	@mkdir -p $(CHECKS)
	! python3 scripts/slvt_share.py tests/cases/checks/slvt_heavy.v > $(CHECKS)/slvt_share_case.log
	grep -q "^FAIL slvt_heavy: SLVT 40.0% of 5 standard cells" $(CHECKS)/slvt_share_case.log
	@echo "slvt_share fails the netlist with two SLVT cells in five"

# Keep-out
KEEPOUT_DEF = $(call latest,$(TOP_LEVEL),def)
check-keepout:
	python3 scripts/check_floorplan.py --level $(TOP_LEVEL) --keepout-only --def $(KEEPOUT_DEF) \
		$(if $(filter %/route.def %/eco.def %/final.def,$(KEEPOUT_DEF)),--routed) --lef $(cell_lefs) $(call check_partition_lef,$(TOP_LEVEL))

test-check-keepout: build/platform/done
	@mkdir -p $(CHECKS)
	! python3 scripts/check_floorplan.py --level yass_pfc --keepout-only --routed --def tests/cases/checks/keepout_violations.def \
		--lef $(cell_lefs) > $(CHECKS)/keepout_case.log
	grep -q "^FAIL keep-out: 1 cells inside it \['u_inside'\]" $(CHECKS)/keepout_case.log
	grep -q "^FAIL keep-out: 1 signal wires on M1 to M5 inside it \[('west_to_inside', 'M3')\]" $(CHECKS)/keepout_case.log
	test "$$(grep -c '^FAIL' $(CHECKS)/keepout_case.log)" = 2
	@echo "check_keepout fails the case with a cell and an M3 wire in the keep-out, and on those alone"

# Clock report
# The partition's report of the same corner gives the top its flat figures, so the partition goes first.
CLOCK_DB = $(call latest,$(LEVEL),odb)
CLOCK_LIBRARY_SS = slow
CLOCK_LIBRARY_FF = fast
clock_env = $(if $(filter $(TOPS),$(1)),BLOCK_LEFS=$(call check_partition_lef,$(1)) \
	BLOCK_LIBS=$(basename $(call check_partition_lef,$(1)))_$(CLOCK_LIBRARY_$(2)).lib \
	PARTITION_REPORT=$(CHECKS)/clock_report/$(call partition_of,$(1))_$(2).txt)
clock_report = env CORNER=$(2) LEVEL=$(1) DB=$(3) SPEF=$(wildcard $(basename $(3)).spef) SDC=constraints/$(call constraints_of,$(1)).sdc \
	REPORT=$(4).txt $(call clock_env,$(1),$(2)) $(LAYOUT) scripts/clock_report.tcl > $(4).log 2>&1 \
	|| { grep "^FAIL" $(4).log || tail -20 $(4).log; exit 1; }

clock-report:
	@mkdir -p $(CHECKS)/clock_report
	$(call clock_report,$(LEVEL),SS,$(CLOCK_DB),$(CHECKS)/clock_report/$(LEVEL)_SS)
	$(call clock_report,$(LEVEL),FF,$(CLOCK_DB),$(CHECKS)/clock_report/$(LEVEL)_FF)
	@cat $(CHECKS)/clock_report/$(LEVEL)_SS.txt $(CHECKS)/clock_report/$(LEVEL)_FF.txt

test-clock-report:
	@mkdir -p $(CHECKS)/clock_report_case
	env DB=$(call latest,pfc_antenna,odb) OUT=$(CHECKS)/clock_report_case/no_tree.odb \
		$(LAYOUT) tests/cases/checks/strip_clock_tree.tcl > $(CHECKS)/clock_report_case/strip.log 2>&1
	! ( $(call clock_report,pfc_antenna,SS,$(CHECKS)/clock_report_case/no_tree.odb,$(CHECKS)/clock_report_case/run) )
	grep -q "^FAIL clock_report pfc_antenna: no clock tree on core_clk" $(CHECKS)/clock_report_case/run.txt
	@echo "clock_report fails the partition's database with its clock buffers taken out"

# Flat timing
# Each level is read at its last stage with parasitics: the final netlist with sign-off's extraction
# from the views (the flow's own before the views are written), else the placed netlist with
# parasitics estimated from placement. Clocks propagate only when both levels have their trees. The
# timer is set to time as sign-off's does. Each corner's worst hold and setup paths, classed and with
# the hold cells on them, are written to hold_paths_<corner>.rpt and setup_paths_<corner>.rpt in the
# top's own folder.
flat_final = $(wildcard build/$(1)/final.v build/$(1)/final.spef)
flat_netlist = $(if $(word 2,$(call flat_final,$(1))),build/$(1)/final.v,build/$(1)/place.v)
flat_extracted = $(firstword $(wildcard build/$(1)/views/$(1)_SS.spef) build/$(1)/final.spef)
flat_spef = $(if $(word 2,$(call flat_final,$(1))),$(call flat_extracted,$(1)),$(CHECKS)/flat_timing/$(1)_estimated.spef)
FLAT_CLOCKS = $(if $(filter 2,$(words $(filter %/final.v,$(call flat_netlist,$(TOP_PARTITION)) $(call flat_netlist,$(TOP_LEVEL))))),propagated,ideal)
FLAT_SDC = constraints/$(call constraints_of,$(TOP_LEVEL)).sdc
FLAT_DIR = $(CHECKS)/flat_timing/$(TOP_LEVEL)
# Behind both trees the port budgets count from the registers that sign-off picks at each corner. A
# session reads the top as sign-off does, on the hand-off SPEF, which is made again first if the
# top's layout has changed since, and names them for flat timing.
FLAT_REFERENCE = $(if $(filter propagated,$(FLAT_CLOCKS)),build/$(TOP_LEVEL)/views/$(TOP_LEVEL)_SS.spef)
reference_run = env CORNER=$(1) DESIGN_NAME=$(call design_top,$(TOP_LEVEL)) PLATFORM_DIR=$(PLATFORM_DIR) \
	PARTITION_LEF=$(call check_partition_lef,$(TOP_LEVEL)) PARTITION_LIB=$(basename $(call check_partition_lef,$(TOP_LEVEL)))_slow.lib \
	TOP_NETLIST=build/$(TOP_LEVEL)/final.v TOP_SPEF=$(FLAT_REFERENCE) SDC=$(FLAT_SDC) \
	REFERENCE_FILE=$(FLAT_DIR)/reference_$(1).txt $(EXTRACTION) scripts/reference_pins.tcl > $(FLAT_DIR)/reference_$(1).log 2>&1 \
	|| { grep "^FAIL" $(FLAT_DIR)/reference_$(1).log || tail -20 $(FLAT_DIR)/reference_$(1).log; false; }
flat_run = env CORNER=$(1) DESIGN_NAME=$(call design_top,$(TOP_LEVEL)) PARTITION_NETLIST=$(call flat_netlist,$(TOP_PARTITION)) \
	TOP_NETLIST=$(call flat_netlist,$(TOP_LEVEL)) PARTITION_SPEF=$(call flat_spef,$(TOP_PARTITION)) TOP_SPEF=$(call flat_spef,$(TOP_LEVEL)) \
	CLOCKS=$(FLAT_CLOCKS) SDC=$(2) REPORT_DIR=$(4) TIMER_SETTINGS=$(TIMER_SETTINGS) \
	$(if $(FLAT_REFERENCE),REFERENCE_FILE=$(FLAT_DIR)/reference_$(1).txt) $(LAYOUT) scripts/flat_timing.tcl > $(3) 2>&1

flat-estimates:
	@mkdir -p $(FLAT_DIR)
	for level in $(TOP_PARTITION) $(TOP_LEVEL); do \
		if [ ! -f build/$$level/final.spef ] || [ ! -f build/$$level/final.v ]; then \
			env DB=build/$$level/place.odb SPEF=$(CHECKS)/flat_timing/$${level}_estimated.spef \
				$(LAYOUT) scripts/estimate_spef.tcl > $(CHECKS)/flat_timing/estimate_$$level.log 2>&1 || exit 1; \
		fi; \
	done

flat-timing: flat-estimates $(FLAT_REFERENCE)
	for corner in SS FF; do \
		$(if $(FLAT_REFERENCE),$(call reference_run,$$corner) &&) \
		$(call flat_run,$$corner,$(FLAT_SDC),$(FLAT_DIR)/$$corner.log,$(FLAT_DIR)); status=$$?; \
		grep -h "^flat \|^FAIL" $(FLAT_DIR)/$$corner.log || tail -20 $(FLAT_DIR)/$$corner.log; \
		[ $$status -eq 0 ] || failed=1; \
	done; [ -z "$$failed" ]

test-flat-timing: flat-estimates $(FLAT_REFERENCE)
	$(if $(FLAT_REFERENCE),$(call reference_run,SS))
	! $(call flat_run,SS,tests/cases/checks/short_period.sdc,$(FLAT_DIR)/case.log,$(FLAT_DIR)/case)
	grep -q "^FAIL flat_timing SS: negative slack" $(FLAT_DIR)/case.log
	grep -q "^1 .* VIOLATED" $(FLAT_DIR)/case/setup_paths_SS.rpt
	@echo "flat_timing fails the hierarchy with core_clk shortened to 900 ps"

# Hand-off views
# The views of the partition and a top are read alone in bare timing sessions: their worst slack against
# the sign-off runs' at every mode and corner, and at each corner every port of each level's Liberty
# against timing of its netlist (the partition's own, the top's flat with every copy). The top's abstract
# is held to the keep-out and the planned pin spans. The views are read as they stand and never made here.
TIMER = sta -no_init -no_splash -exit
SIGNOFF_DIR = build/signoff
check_views = python3 scripts/check_views.py --jobs $(THREADS) --timer "$(TIMER)" --platform $(PLATFORM_DIR) --signoff $(SIGNOFF_DIR)

check-views: build/platform/done
	$(check_views) --level $(TOP_PARTITION) --level $(TOP_LEVEL) --work $(CHECKS)/views/$(TOP_LEVEL)

test-check-views: build/platform/done
	rm -rf $(CHECKS)/views_case
	mkdir -p $(CHECKS)/views_case
	for corner in SS TT FF; do \
		sed -E -f tests/cases/views/scan_out_budget.sed build/pfc_antenna/views/pfc_antenna_func_$$corner.sdc \
			> $(CHECKS)/views_case/pfc_antenna_func_$$corner.sdc && \
		test "$$(diff build/pfc_antenna/views/pfc_antenna_func_$$corner.sdc $(CHECKS)/views_case/pfc_antenna_func_$$corner.sdc \
			| grep -c '^>')" = 1 || exit 1; \
	done
	! $(check_views) --level pfc_antenna --only slack \
		$(foreach corner,SS TT FF,--replace pfc_antenna_func_$(corner).sdc=$(CHECKS)/views_case/pfc_antenna_func_$(corner).sdc) \
		--work $(CHECKS)/views_case > $(CHECKS)/views_case/run.log
	grep -q "^FAIL slack pfc_antenna func TT setup: .* at scan_out\[0\]$$" $(CHECKS)/views_case/run.log
	grep -q "^FAIL slack pfc_antenna func FF setup: .* at scan_out\[0\]$$" $(CHECKS)/views_case/run.log
	test "$$(grep -c '^FAIL' $(CHECKS)/views_case/run.log)" = 2
	@echo "check_views fails the partition's functional constraints of each corner with the late budget of scan_out[0] 20 ps longer, at TT and FF setup alone"
	for view in slow typical fast; do \
		awk -f tests/cases/views/prod_valid_delay.awk build/pfc_antenna/views/pfc_antenna_$$view.lib > $(CHECKS)/views_case/pfc_antenna_$$view.lib; \
	done
	! $(check_views) --level pfc_antenna --only liberty --work $(CHECKS)/views_case/liberty \
		$(foreach view,slow typical fast,--replace pfc_antenna_$(view).lib=$(CHECKS)/views_case/pfc_antenna_$(view).lib) \
		> $(CHECKS)/views_case/liberty.log
	for corner in SS TT FF; do \
		grep -q "^FAIL liberty pfc_antenna $$corner setup: 146 of 147 timed ports .*, not \['prod_valid -[0-9.]*'\]$$" $(CHECKS)/views_case/liberty.log && \
		grep -q "^FAIL liberty pfc_antenna $$corner hold: 146 of 147 timed ports .*, not \['prod_valid +[0-9.]*'\]$$" $(CHECKS)/views_case/liberty.log || exit 1; \
	done
	test "$$(grep -c '^FAIL' $(CHECKS)/views_case/liberty.log)" = 6
	@echo "check_views fails the partition's Liberty with every clock-to-output delay of prod_valid 20 ps longer, at each corner"

# SPARE REACH
# Every register and gate of a level's netlist against the complete spare clusters of its latest
# layout. The failing cases are the partition's layout with one cluster left, and with one cell of a
# cluster taken out.
.PHONY: spare-reach test-spare-reach
SPARE_CASE = $(CHECKS)/spare_reach_case
spare_reach = python3 scripts/spare_reach.py --level $(1) --def $(2) --netlist build/$(1)/synth.v \
	--lef $(cell_lefs) $(if $(filter $(TOPS),$(1)),$(call check_partition_lef,$(1)))

spare-reach: build/platform/done
	$(call spare_reach,$(LEVEL),$(call latest,$(LEVEL),def))

test-spare-reach: build/platform/done
	rm -rf $(SPARE_CASE) && mkdir -p $(SPARE_CASE)
	python3 scripts/cases/strip_spares.py --clusters 1 $(call latest,pfc_antenna,def) $(SPARE_CASE)/one_cluster.def
	! $(call spare_reach,pfc_antenna,$(SPARE_CASE)/one_cluster.def) > $(SPARE_CASE)/one_cluster.log
	grep -q "^FAIL spare_reach pfc_antenna: [0-9,]* targets beyond 25 um, farthest [0-9.]* um (.*)$$" $(SPARE_CASE)/one_cluster.log
	grep -q "^spares pfc_antenna: 1 clusters, 14 cells, 1.60 um2$$" $(SPARE_CASE)/one_cluster.log
	test "$$(grep -c '^FAIL' $(SPARE_CASE)/one_cluster.log)" = 1
	python3 scripts/cases/strip_spares.py --drop spare_00_xor2 $(call latest,pfc_antenna,def) $(SPARE_CASE)/no_xor2.def
	! $(call spare_reach,pfc_antenna,$(SPARE_CASE)/no_xor2.def) > $(SPARE_CASE)/no_xor2.log
	grep -q "^FAIL spare_reach pfc_antenna: cluster spare_00 incomplete, missing xor2$$" $(SPARE_CASE)/no_xor2.log
	@echo "spare_reach fails the partition with one spare cluster left, and with the XOR2 of spare_00 taken out"

# SPARE CELL CASES
# The scan shift check on the partition with spare flops added: a free one beside one in use, linked
# into a chain in front of a flop on its clock and scan enable nets, which both pass; one on no chain
# with its clock on another cluster's tie-low net; one on a chain with its clock still tied. The clock
# report on its database with one register's clock pin tied low, beside the same three spare flops.
SPARE_CELLS_CASE = $(CHECKS)/spare_cells_case
spare_case_shift = $(scan_shift) --level pfc_antenna --netlist $(SPARE_CELLS_CASE)/$(1).v --chains 2 \
	--work $(SPARE_CELLS_CASE)/$(1) > $(SPARE_CELLS_CASE)/$(1).log
.PHONY: test-spare-cells
test-spare-cells: $(CELL_MODELS)
	@mkdir -p $(SPARE_CELLS_CASE)
	for case in in_use foreign_clock tied_on_chain; do \
		python3 scripts/cases/spare_flops.py --case $$case $(call latest,pfc_antenna,v) \
			$(SPARE_CELLS_CASE)/$$case.v || exit 1; \
	done
	$(call spare_case_shift,in_use)
	grep -q "^PASS [0-9]* free spare flops, on no chain, clock on their own cluster's tie-low net$$" $(SPARE_CELLS_CASE)/in_use.log
	grep -q "^PASS 1 spare flops on a chain, none with its clock tied (spare_96_flop)$$" $(SPARE_CELLS_CASE)/in_use.log
	grep -q "^PASS \([0-9]*\) of \1 scan flops of pfc_antenna on a chain, 0 on more than one$$" $(SPARE_CELLS_CASE)/in_use.log
	grep -q "^     spares in use: 1 (spare_96_flop), 1 of them flops$$" $(SPARE_CELLS_CASE)/in_use.log
	test "$$(grep -c '^FAIL' $(SPARE_CELLS_CASE)/in_use.log)" = 0
	@echo "scan_shift passes the free spare flop, and the spare flop in use as a scan flop of its chain"
	! $(call spare_case_shift,foreign_clock)
	grep -q "^FAIL [0-9]* free spare flops, 1 other on no chain with the clock off its own cluster's tie-low net (spare_99_flop on spare_98_low)$$" \
		$(SPARE_CELLS_CASE)/foreign_clock.log
	grep -q "^FAIL \([0-9]*\) of [0-9]* scan flops of pfc_antenna on a chain, 0 on more than one$$" $(SPARE_CELLS_CASE)/foreign_clock.log
	test "$$(grep -c '^FAIL' $(SPARE_CELLS_CASE)/foreign_clock.log)" = 2
	! $(call spare_case_shift,tied_on_chain)
	grep -q "^FAIL 1 spare flops on a chain with the clock still tied (spare_98_flop on spare_98_low)$$" $(SPARE_CELLS_CASE)/tied_on_chain.log
	grep -q "^FAIL shift scan_in\[.\]: 48 bits judged after [0-9]* cycles, [1-9]" $(SPARE_CELLS_CASE)/tied_on_chain.log
	@echo "scan_shift fails the spare flop with its clock on another cluster's tie net, and the spare flop on a chain with its clock tied"
	env DB=$(call latest,pfc_antenna,odb) OUT=$(SPARE_CELLS_CASE)/unclocked.odb $(LAYOUT) scripts/cases/unclock_register.tcl \
		> $(SPARE_CELLS_CASE)/unclock.log 2>&1
	! ( $(call clock_report,pfc_antenna,SS,$(SPARE_CELLS_CASE)/unclocked.odb,$(SPARE_CELLS_CASE)/clock) )
	grep -q "^spare flops [1-9][0-9]*, on no clock network" $(SPARE_CELLS_CASE)/clock.txt
	grep -q "^spares in use 2 (spare_96_flop, spare_98_flop), 2 of them flops, 1 on a clock network$$" $(SPARE_CELLS_CASE)/clock.txt
	grep -q "^FAIL clock_report pfc_antenna: 2 registers without a clock, such as .*spare_98_flop" $(SPARE_CELLS_CASE)/clock.txt
	@echo "clock_report counts the free spare flop apart and the spare flop in use as a sink, and fails the register and the spare flop without a clock"

# HOLD TRACE
# Every hold cell of each level classed by the path it pads and by its cause, with the stage that
# added it (runs/hold_trace.rst): a timing session of the final and of the routed database of each
# level, read as the ECO and finish stages read them, then the tables of every level, and where each
# partition's registers that drive or capture its ports stand against its views' latency at FF and
# SS. A report, not a check: it judges nothing, and a session that fails stops it.
HOLD_TRACE = $(CHECKS)/hold_trace
hold_trace_session = env LEVEL=$(1) OUT_DIR=$(HOLD_TRACE)/$(2) PLATFORM_DIR=$(PLATFORM_DIR) DESIGN_NAME=$(call design_top,$(1)) \
	DB=build/$(1)/$(2).odb SPEF=build/$(1)/$(2).spef SDC_FILE=constraints/$(call constraints_of,$(1))_flow.sdc \
	LEVEL_SETTINGS=flow/$(1)/settings.tcl LAYOUT_SETTINGS=$(LAYOUT_SETTINGS) $(call block_env,$(1)) \
	$(LAYOUT) scripts/hold_trace.tcl > $(HOLD_TRACE)/$(1)_$(2).log 2>&1 || { tail -20 $(HOLD_TRACE)/$(1)_$(2).log; exit 1; }
.PHONY: hold-trace
HOLD_TRACE_LEVELS ?= $(LEVELS)
HOLD_TRACE_PARTITIONS = $(filter $(PARTITIONS),$(HOLD_TRACE_LEVELS))
hold-trace: $(foreach level,$(HOLD_TRACE_LEVELS),$(addprefix build/$(level)/,final.odb final.spef route.odb)) \
	$(foreach partition,$(HOLD_TRACE_PARTITIONS),build/$(partition)/views/$(partition).lef)
	rm -rf $(HOLD_TRACE) && mkdir -p $(HOLD_TRACE)/final $(HOLD_TRACE)/route
	$(foreach level,$(HOLD_TRACE_LEVELS),$(call hold_trace_session,$(level),final) && $(call hold_trace_session,$(level),route) && ) true
	python3 scripts/hold_trace.py classes --layout build=$(HOLD_TRACE)/final --before build=$(HOLD_TRACE)/route \
		--build build=build > $(HOLD_TRACE)/classes.rst
	python3 scripts/hold_trace.py captures --layout build=$(HOLD_TRACE)/final >> $(HOLD_TRACE)/classes.rst
	cat $(HOLD_TRACE)/classes.rst
	for partition in $(HOLD_TRACE_PARTITIONS); do \
		for corner in FF SS; do \
			env PLATFORM_DIR=$(PLATFORM_DIR) CORNER=$$corner VIEWS=build/$$partition/views/$$partition $(TIMER) \
				scripts/partition_latency.tcl > $(HOLD_TRACE)/partition_latency_$${partition}_$$corner.log 2>&1 \
				|| { tail -20 $(HOLD_TRACE)/partition_latency_$${partition}_$$corner.log; exit 1; }; \
			sed -n -E "s/^(outputs|inputs|all|view) /$$partition &/p" $(HOLD_TRACE)/partition_latency_$${partition}_$$corner.log; \
		done; \
	done

# BASE DIGEST
# Every level rebuilt from the committed files must match the digests of its released layout
# (scripts/base_digest.py). The record (runs/base_digest.txt) holds for each level the lines
# `<level> commit <hash>` and `<level> threads <count>`, which name the commit whose flow built the
# released layout and the thread count of its layouts, `<level> placement|gds_base|grid_metal
# <sha256>` and `<level> layer <name> <sha256>` for every metal and via layer of its GDS.
# base-digest prints the digests of LEVEL's build and writes its lines to build/<level>/base_digest.txt.
.PHONY: base-digest test-base-digest record-threads
BASE_CASE = $(CHECKS)/base_digest_case
base_digest = $(PYTHON_EXE) scripts/base_digest.py
base_compare = $(base_digest) compare --level $(1) --def $(2) --gds $(3) --record $(4)

LAYER_JOBS = 4
base-digest:
	$(base_digest) digest --layers --jobs $(LAYER_JOBS) --level $(LEVEL) --def build/$(LEVEL)/final.def \
		--gds build/$(LEVEL)/final.gds --out build/$(LEVEL)/base_digest.txt

# base-check compares a level's final layout with the record, every kind and layer. The level's
# recorded commit must also be in the repository and hold the level's design file or settings file.
base-check:
	$(call base_compare,$(LEVEL),build/$(LEVEL)/final.def,build/$(LEVEL)/final.gds,$(BASE_DIGEST)) --jobs $(LAYER_JOBS) \
		--repository . --layers \
		--out build/$(LEVEL)/base_digest.txt > build/$(LEVEL)/base_check.log; status=$$?; cat build/$(LEVEL)/base_check.log; exit $$status

# record-threads passes when every level that make signoff builds has one recorded thread count and
# THREADS is that count.
SIGNOFF_THREADS = $(sort $(foreach level,$(LEVELS),$(call record_field,$(level),threads)))
UNRECORDED_THREADS = $(strip $(foreach level,$(LEVELS),$(if $(call record_field,$(level),threads),,$(level))))
RECORDED_THREADS = $(foreach level,$(LEVELS),$(level)=$(call record_field,$(level),threads))
record-threads:
	@test -z "$(UNRECORDED_THREADS)" || { echo "FAIL record_threads: $(BASE_DIGEST) names no thread count for $(UNRECORDED_THREADS)"; exit 1; }
	@test "$(words $(SIGNOFF_THREADS))" = 1 || { echo "FAIL record_threads: the levels are recorded at different thread counts ($(RECORDED_THREADS)), and make signoff builds them all at one"; exit 1; }
	@test "$(THREADS)" = "$(SIGNOFF_THREADS)" || { echo "THREADS=$(THREADS), but the base record's layouts were built at $(SIGNOFF_THREADS)"; exit 1; }
	@echo "PASS record_threads: $(LEVELS) recorded at $(SIGNOFF_THREADS) threads"

test-base-digest:
	rm -rf $(BASE_CASE) && mkdir -p $(BASE_CASE)
	$(base_digest) digest --level pfc_antenna --def build/pfc_antenna/final.def --gds build/pfc_antenna/final.gds \
		--out $(BASE_CASE)/record.txt > $(BASE_CASE)/record.log
	$(call base_compare,pfc_antenna,build/pfc_antenna/final.def,build/pfc_antenna/final.gds,$(BASE_CASE)/record.txt) \
		> $(BASE_CASE)/same.log
	test "$$(grep -c '^PASS base_digest pfc_antenna' $(BASE_CASE)/same.log)" = 3
	! $(call base_compare,yass_pfc,build/pfc_antenna/final.def,build/pfc_antenna/final.gds,$(BASE_CASE)/record.txt) \
		> $(BASE_CASE)/missing.log
	grep -q "^FAIL base_digest yass_pfc placement: no record in $(BASE_CASE)/record.txt$$" $(BASE_CASE)/missing.log
	for change in move master filler; do \
		$(PYTHON_EXE) scripts/cases/change_base.py $$change build/pfc_antenna/final.def $(BASE_CASE)/$$change.def && \
		$(PYTHON_EXE) scripts/cases/change_base.py $$change build/pfc_antenna/final.gds $(BASE_CASE)/$$change.gds && \
		! $(call base_compare,pfc_antenna,$(BASE_CASE)/$$change.def,build/pfc_antenna/final.gds,$(BASE_CASE)/record.txt) \
			> $(BASE_CASE)/$${change}_def.log && \
		grep -q "^FAIL base_digest pfc_antenna placement: [0-9a-f]* against the recorded [0-9a-f]*$$" $(BASE_CASE)/$${change}_def.log && \
		grep -q "^PASS base_digest pfc_antenna gds_base: equal to the record$$" $(BASE_CASE)/$${change}_def.log && \
		! $(call base_compare,pfc_antenna,build/pfc_antenna/final.def,$(BASE_CASE)/$$change.gds,$(BASE_CASE)/record.txt) \
			> $(BASE_CASE)/$${change}_gds.log && \
		grep -q "^FAIL base_digest pfc_antenna gds_base: [0-9a-f]* against the recorded [0-9a-f]*$$" $(BASE_CASE)/$${change}_gds.log && \
		grep -q "^PASS base_digest pfc_antenna placement: equal to the record$$" $(BASE_CASE)/$${change}_gds.log || exit 1; \
	done
	$(base_digest) digest --level yass_pfc --def build/yass_pfc/final.def --gds build/yass_pfc/final.gds \
		--out $(BASE_CASE)/top_record.txt > $(BASE_CASE)/top_record.log
	$(PYTHON_EXE) scripts/cases/change_base.py grid build/yass_pfc/final.gds $(BASE_CASE)/grid.gds
	! $(call base_compare,yass_pfc,build/yass_pfc/final.def,$(BASE_CASE)/grid.gds,$(BASE_CASE)/top_record.txt) \
		> $(BASE_CASE)/grid.log
	grep -q "^FAIL base_digest yass_pfc grid_metal: [0-9a-f]* against the recorded [0-9a-f]*$$" $(BASE_CASE)/grid.log
	test "$$(grep -c '^PASS base_digest yass_pfc' $(BASE_CASE)/grid.log)" = 2

	{ grep -v "^yass_pfc_1ghz " $(BASE_DIGEST) && echo "yass_pfc_1ghz commit $(call record_field,pfc_antenna,commit)" && \
		echo "yass_pfc_1ghz threads 6" && \
		sed -n 's/^pfc_antenna /yass_pfc_1ghz /p' $(BASE_CASE)/record.txt; } > $(BASE_CASE)/new_level.txt
	! $(call base_compare,yass_pfc_1ghz,build/pfc_antenna/final.def,build/pfc_antenna/final.gds,$(BASE_CASE)/new_level.txt) \
		--repository . > $(BASE_CASE)/new_level.log
	grep -q "^FAIL base_digest yass_pfc_1ghz commit: 8b8a44772d0c holds neither designs/yass_pfc_1ghz.json nor flow/yass_pfc_1ghz/settings.tcl$$" \
		$(BASE_CASE)/new_level.log
	test "$$(grep -c '^FAIL' $(BASE_CASE)/new_level.log)" = 1
	test "$$(grep -c '^PASS base_digest yass_pfc_1ghz' $(BASE_CASE)/new_level.log)" = 3
	sed 's/^yass_pfc_1ghz commit .*/yass_pfc_1ghz commit 0123456789abcdef0123456789abcdef01234567/' $(BASE_CASE)/new_level.txt \
		> $(BASE_CASE)/no_commit.txt
	! $(base_digest) commit --level yass_pfc_1ghz --record $(BASE_CASE)/no_commit.txt --repository . > $(BASE_CASE)/no_commit.log
	grep -q "^FAIL base_digest yass_pfc_1ghz commit: 0123456789ab is no commit of .$$" $(BASE_CASE)/no_commit.log
	grep -v "^yass_pfc_1ghz threads " $(BASE_CASE)/new_level.txt > $(BASE_CASE)/no_threads.txt
	! $(base_digest) commit --level yass_pfc_1ghz --record $(BASE_CASE)/no_threads.txt --repository . > $(BASE_CASE)/no_threads.log
	grep -q "^FAIL base_digest yass_pfc_1ghz threads: no .yass_pfc_1ghz threads. line in $(BASE_CASE)/no_threads.txt$$" $(BASE_CASE)/no_threads.log
	$(base_digest) commit --level pfc_antenna --record $(BASE_DIGEST) --repository . > $(BASE_CASE)/commit.log
	grep -q "^PASS base_digest pfc_antenna commit: 8b8a44772d0c holds designs/pfc_antenna.json and flow/pfc_antenna/settings.tcl$$" $(BASE_CASE)/commit.log

	$(foreach level,$(LEVELS),echo "$(level) threads $(if $(filter yass_pfc_one_lane,$(level)),4,6)" >> $(BASE_CASE)/threads.txt;)
	! $(MAKE) --no-print-directory record-threads BASE_DIGEST=$(BASE_CASE)/threads.txt THREADS=6 > $(BASE_CASE)/threads.log 2>&1
	grep -q "^FAIL record_threads: the levels are recorded at different thread counts (.*yass_pfc_one_lane=4.*)" $(BASE_CASE)/threads.log
	grep -v "^yass_pfc_one_lane " $(BASE_CASE)/threads.txt > $(BASE_CASE)/one_lane_threads.txt
	! $(MAKE) --no-print-directory record-threads BASE_DIGEST=$(BASE_CASE)/one_lane_threads.txt THREADS=6 > $(BASE_CASE)/one_lane_threads.log 2>&1
	grep -q "^FAIL record_threads: $(BASE_CASE)/one_lane_threads.txt names no thread count for yass_pfc_one_lane$$" $(BASE_CASE)/one_lane_threads.log
	sed 's/ 4$$/ 6/' $(BASE_CASE)/threads.txt > $(BASE_CASE)/six_threads.txt
	$(MAKE) --no-print-directory record-threads BASE_DIGEST=$(BASE_CASE)/six_threads.txt THREADS=6 > $(BASE_CASE)/six_threads.log
	! $(MAKE) --no-print-directory record-threads BASE_DIGEST=$(BASE_CASE)/six_threads.txt THREADS=4 > $(BASE_CASE)/four_threads.log 2>&1
	grep -q "^THREADS=4, but the base record's layouts were built at 6$$" $(BASE_CASE)/four_threads.log
	@echo "base_digest fails the partition's final DEF and GDS with a filler moved by one site, made SL or removed, each on its own digest alone, the two-lane top's GDS with one M9 shape moved on its grid digest alone, a level whose recorded commit 8b8a447 does not hold it on the commit alone, a commit that is not in the repository and a level with no thread count; record-threads stops make signoff on levels recorded at 6 and 4 threads, on a level with no count and at THREADS=4"

# LAYER DIGEST CASES
# Each metal and via layer has a digest of its own (base_digest.py --layers). The partition's cases run
# on a record made from its own build: one M3 wire moved fails M3 alone, which --patched lists as
# changed, a missing layer record and a missing GDS fail, and --patched still fails a filler moved in
# the GDS. The top's case moves an M3 wire inside the partition's cell, which must fail the top's M3,
# since the partition's GDS counts there.
.PHONY: test-layer-digest
LAYER_CASE = $(CHECKS)/layer_digest_case
layer_compare = $(call base_compare,$(1),$(2),$(3),$(4)) --layers --jobs $(LAYER_JOBS)
layer_record = $(base_digest) digest --layers --jobs $(LAYER_JOBS) --level $(1) --def build/$(1)/final.def \
	--gds build/$(1)/final.gds --out $(2)
ALL_BUT_M3 = layers = ["M1", "M2", "M4", "M5", "M6", "M7", "M8", "M9", "V0", "V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8"]

test-layer-digest:
	rm -rf $(LAYER_CASE) && mkdir -p $(LAYER_CASE)
	$(call layer_record,pfc_antenna,$(LAYER_CASE)/record.txt) > $(LAYER_CASE)/record.log
	$(call layer_compare,pfc_antenna,build/pfc_antenna/final.def,build/pfc_antenna/final.gds,$(LAYER_CASE)/record.txt) \
		> $(LAYER_CASE)/same.log
	test "$$(grep -c '^PASS base_digest pfc_antenna layer [MV][0-9]: equal to the record$$' $(LAYER_CASE)/same.log)" = 18
	test "$$(grep -c '^PASS base_digest pfc_antenna' $(LAYER_CASE)/same.log)" = 21

	grep -v "^pfc_antenna layer M3 " $(LAYER_CASE)/record.txt > $(LAYER_CASE)/no_m3.txt
	! $(call layer_compare,pfc_antenna,build/pfc_antenna/final.def,build/pfc_antenna/final.gds,$(LAYER_CASE)/no_m3.txt) \
		> $(LAYER_CASE)/no_m3.log
	grep -q "^FAIL base_digest pfc_antenna layer M3: no record in $(LAYER_CASE)/no_m3.txt$$" $(LAYER_CASE)/no_m3.log
	! $(call layer_compare,pfc_antenna,build/pfc_antenna/final.def,$(LAYER_CASE)/none.gds,$(LAYER_CASE)/record.txt) \
		> $(LAYER_CASE)/no_gds.log
	grep -q "^FAIL base_digest pfc_antenna layers: $(LAYER_CASE)/none.gds not read: " $(LAYER_CASE)/no_gds.log

	$(PYTHON_EXE) scripts/cases/change_base.py wire build/pfc_antenna/final.gds $(LAYER_CASE)/wire.gds
	! $(call layer_compare,pfc_antenna,build/pfc_antenna/final.def,$(LAYER_CASE)/wire.gds,$(LAYER_CASE)/record.txt) \
		> $(LAYER_CASE)/wire.log
	grep -q "^FAIL base_digest pfc_antenna layer M3: [0-9a-f]* against the recorded [0-9a-f]*$$" $(LAYER_CASE)/wire.log
	test "$$(grep -c '^FAIL' $(LAYER_CASE)/wire.log)" = 1
	test "$$(grep -c '^PASS base_digest pfc_antenna' $(LAYER_CASE)/wire.log)" = 20
	$(call layer_compare,pfc_antenna,build/pfc_antenna/final.def,$(LAYER_CASE)/wire.gds,$(LAYER_CASE)/record.txt) \
		--patched --equal-list > $(LAYER_CASE)/wire_patched.log
	grep -q "^CHANGED base_digest pfc_antenna layer M3: [0-9a-f]* against the recorded [0-9a-f]*$$" $(LAYER_CASE)/wire_patched.log
	test "$$(grep -c '^EQUAL base_digest pfc_antenna layer' $(LAYER_CASE)/wire_patched.log)" = 17
	test "$$(grep -c '^PASS base_digest pfc_antenna' $(LAYER_CASE)/wire_patched.log)" = 3
	grep -qxF '$(ALL_BUT_M3)' $(LAYER_CASE)/wire_patched.log

	$(PYTHON_EXE) scripts/cases/change_base.py move build/pfc_antenna/final.gds $(LAYER_CASE)/move.gds
	! $(call layer_compare,pfc_antenna,build/pfc_antenna/final.def,$(LAYER_CASE)/move.gds,$(LAYER_CASE)/record.txt) \
		--patched > $(LAYER_CASE)/move_patched.log
	grep -q "^FAIL base_digest pfc_antenna gds_base: [0-9a-f]* against the recorded [0-9a-f]*$$" $(LAYER_CASE)/move_patched.log
	test "$$(grep -c '^FAIL' $(LAYER_CASE)/move_patched.log)" = 1

	$(call layer_record,yass_pfc,$(LAYER_CASE)/top_record.txt) > $(LAYER_CASE)/top_record.log
	$(PYTHON_EXE) scripts/cases/change_base.py wire --cell pfc_antenna build/yass_pfc/final.gds $(LAYER_CASE)/block_wire.gds
	! $(call layer_compare,yass_pfc,build/yass_pfc/final.def,$(LAYER_CASE)/block_wire.gds,$(LAYER_CASE)/top_record.txt) \
		> $(LAYER_CASE)/block_wire.log
	grep -q "^FAIL base_digest yass_pfc layer M3: [0-9a-f]* against the recorded [0-9a-f]*$$" $(LAYER_CASE)/block_wire.log
	test "$$(grep -c '^FAIL' $(LAYER_CASE)/block_wire.log)" = 1
	test "$$(grep -c '^PASS base_digest yass_pfc' $(LAYER_CASE)/block_wire.log)" = 20
	@echo "base_digest --layers fails the partition's GDS with one M3 wire moved on its M3 digest alone, which --patched lists as changed, a missing layer record and a missing GDS, --patched still fails a filler moved in the GDS, and the two-lane top fails its M3 alone with an M3 wire of the partition's cell moved"

# SPARE DONT_TOUCH
# Every free spare but the flops, every tie cell and every tie net of the clusters must be dont_touch
# in a level's final database, and no free spare flop may be (scripts/check_dont_touch.tcl). The
# failing cases clear it on one free NOR and on one tie-high net of the two-lane top, and set it on
# one free flop.
.PHONY: check-dont-touch test-dont-touch
DONT_TOUCH_CASE = $(CHECKS)/dont_touch_case
DONT_TOUCH_DB ?= build/$(LEVEL)/final.odb
check_dont_touch = env LEVEL=$(1) DB=$(2) $(LAYOUT) scripts/check_dont_touch.tcl
clear_dont_touch = env DB=$(1) CLEAR=$(2) OUT=$(3) $(LAYOUT) scripts/cases/clear_dont_touch.tcl

check-dont-touch:
	$(call check_dont_touch,$(LEVEL),$(DONT_TOUCH_DB))

test-dont-touch:
	rm -rf $(DONT_TOUCH_CASE) && mkdir -p $(DONT_TOUCH_CASE)
	$(call check_dont_touch,yass_pfc,build/yass_pfc/final.odb) > $(DONT_TOUCH_CASE)/final.log
	grep -q "^PASS dont_touch yass_pfc: [0-9]* free spares, \([0-9]*\) tie cells and \1 tie nets, all dont_touch, and [0-9]* free spare flops without it$$" $(DONT_TOUCH_CASE)/final.log
	$(call clear_dont_touch,build/yass_pfc/final.odb,spare_10_nor2,$(DONT_TOUCH_CASE)/spare.odb) > $(DONT_TOUCH_CASE)/spare_case.log
	! $(call check_dont_touch,yass_pfc,$(DONT_TOUCH_CASE)/spare.odb) > $(DONT_TOUCH_CASE)/spare.log
	grep -q "^FAIL dont_touch yass_pfc: 1 free spares without dont_touch (spare_10_nor2)$$" $(DONT_TOUCH_CASE)/spare.log
	test "$$(grep -c '^FAIL' $(DONT_TOUCH_CASE)/spare.log)" = 1
	$(call clear_dont_touch,build/yass_pfc/final.odb,spare_10_high,$(DONT_TOUCH_CASE)/net.odb) > $(DONT_TOUCH_CASE)/net_case.log
	! $(call check_dont_touch,yass_pfc,$(DONT_TOUCH_CASE)/net.odb) > $(DONT_TOUCH_CASE)/net.log
	grep -q "^FAIL dont_touch yass_pfc: 1 tie nets without dont_touch (spare_10_high)$$" $(DONT_TOUCH_CASE)/net.log
	test "$$(grep -c '^FAIL' $(DONT_TOUCH_CASE)/net.log)" = 1
	$(call clear_dont_touch,build/yass_pfc/final.odb,spare_10_flop,$(DONT_TOUCH_CASE)/flop.odb) > $(DONT_TOUCH_CASE)/flop_case.log
	! $(call check_dont_touch,yass_pfc,$(DONT_TOUCH_CASE)/flop.odb) > $(DONT_TOUCH_CASE)/flop.log
	grep -q "^FAIL dont_touch yass_pfc: 1 free spare flops with dont_touch (spare_10_flop)$$" $(DONT_TOUCH_CASE)/flop.log
	test "$$(grep -c '^FAIL' $(DONT_TOUCH_CASE)/flop.log)" = 1
	@echo "check_dont_touch fails the two-lane top's final database with dont_touch cleared on the free spare spare_10_nor2, and on the tie net spare_10_high, and set on the free spare flop spare_10_flop"

# RELEASE 1.4.1, VITERBI LANE READ END
# Release 1.4's RTL is taken from its commit at run time, into build/rtlwork alone.
RELEASE_COMMIT = bec8003
RTL_WORK = build/rtlwork
.PHONY: rtl-unit test-lane-read-end release-compare test-release-compare equivalence-read-end

# Unit benches
# scripts/run_unit.sh as CI runs it, one bench at a time, in a tree under build/rtlwork whose build
# folder is its own. The tree holds a copy of rtl/ because the script's broken cases copy rtl/
# recursively and patch the copy, and a link would take the patch into the work tree.
UNIT_TREE = $(RTL_WORK)/unit_tree
rtl-unit:
	rm -rf $(UNIT_TREE) && mkdir -p $(UNIT_TREE)/scripts $(UNIT_TREE)/build
	cp -r rtl $(UNIT_TREE)/rtl
	ln -s $(abspath models) $(abspath tb) $(abspath tests) $(UNIT_TREE)/
	ln -s $(abspath scripts/run_unit.sh) $(UNIT_TREE)/scripts/run_unit.sh
	UNIT_JOBS=1 bash $(UNIT_TREE)/scripts/run_unit.sh > $(RTL_WORK)/unit.txt; status=$$?; cat $(RTL_WORK)/unit.txt; exit $$status

# Lane read end on release 1.4
# The lane bench, built as scripts/run_unit.sh builds it, on release 1.4's lane must fail on the
# read-end check with every traceback end read, and on nothing else.
LANE_CASE = $(RTL_WORK)/lane_read_end
LANE_READ_END_MESSAGE = survivor memory read in the last traceback step
test-lane-read-end:
	rm -rf $(LANE_CASE) && mkdir -p $(LANE_CASE)/release
	git show $(RELEASE_COMMIT):rtl/pfc_viterbi_lane.v > $(LANE_CASE)/release/pfc_viterbi_lane.v
	! cmp -s rtl/pfc_viterbi_lane.v $(LANE_CASE)/release/pfc_viterbi_lane.v
	verilator --binary --timing -j 4 --timescale 1ns/1ps --assert \
		-Wno-fatal -Wno-lint -Wno-style -Wno-LATCH -Wno-TIMESCALEMOD \
		-y $(LANE_CASE)/release -y rtl -y models +libext+.v+.sv --top-module pfc_viterbi_lane_tb \
		--Mdir $(LANE_CASE)/obj -o pfc_viterbi_lane_tb tb/unit/pfc_viterbi_lane_tb.sv > $(LANE_CASE)/build.log 2>&1
	for seed in 1 7; do \
		! $(LANE_CASE)/obj/pfc_viterbi_lane_tb +seed=$$seed > $(LANE_CASE)/seed$$seed.log 2>&1 || exit 1; \
		grep -q "^BENCH FAIL" $(LANE_CASE)/seed$$seed.log || exit 1; \
		grep -q "^ERROR cycle [0-9]*: $(LANE_READ_END_MESSAGE): u_survivor_memory.ren_in high$$" $(LANE_CASE)/seed$$seed.log || exit 1; \
		grep -q "^ERROR cycle [0-9]*: $(LANE_READ_END_MESSAGE): macro clock u_survivor_memory.rclk rose$$" $(LANE_CASE)/seed$$seed.log || exit 1; \
		! grep "^ERROR" $(LANE_CASE)/seed$$seed.log | grep -v "$(LANE_READ_END_MESSAGE)" || exit 1; \
		ends=$$(sed -n 's/^last traceback steps \([1-9][0-9]*\), survivor reads in them \1$$/\1/p' $(LANE_CASE)/seed$$seed.log); \
		test -n "$$ends" && grep -q "^BENCH FAIL ($$((2 * ends)) errors)$$" $(LANE_CASE)/seed$$seed.log || exit 1; \
		echo "seed $$seed: $$ends traceback ends, each read, $$((2 * ends)) errors"; \
	done
	@echo "the lane bench fails on release 1.4's lane with '$(LANE_READ_END_MESSAGE)' at every traceback end, and on nothing else"

# Transcript compare
# Every lane run of scripts/run_unit.sh and every top run of the design file, on release 1.4's RTL and
# on the work tree's, each with the ports of every lane and of the top written at every clock edge.
COMPARE = $(RTL_WORK)/release_compare
release_compare = python3 scripts/release_compare.py --simulate "$(SIMULATE)" --options tools/checks.f \
	--release $(RELEASE_COMMIT)
release-compare:
	mkdir -p $(RTL_WORK)
	$(release_compare) --work $(COMPARE) > $(RTL_WORK)/release_compare.txt; status=$$?; cat $(RTL_WORK)/release_compare.txt; \
		exit $$status

# The compare on a copy of the RTL whose lane raises result_valid a cycle late, which the top bench
# still passes, must fail on the lane's and the top's ports.
COMPARE_CASE = $(RTL_WORK)/release_compare_case
test-release-compare:
	rm -rf $(COMPARE_CASE) && mkdir -p $(COMPARE_CASE)
	python3 scripts/cases/late_lane_result.py rtl $(COMPARE_CASE)/rtl
	! $(release_compare) --rtl $(COMPARE_CASE)/rtl --work $(COMPARE_CASE)/work \
		--only lane:+seed=1 top:+test=workload > $(COMPARE_CASE)/compare.txt
	grep "^FAIL" $(COMPARE_CASE)/compare.txt
	grep -q "^FAIL compare lane +seed=1 pfc_viterbi_lane_tb.dut: first difference at core edge [0-9]* .*result_valid" $(COMPARE_CASE)/compare.txt
	grep -q "^FAIL compare top +test=workload yass_pfc_tb.dut.u_decoder.two_lanes.u_lane0: first difference at core edge [0-9]* .*result_valid" $(COMPARE_CASE)/compare.txt
	grep -q "^FAIL compare top +test=workload ports: first difference at core edge [0-9]*, mac edge [0-9]* .*m_axis_tvalid" $(COMPARE_CASE)/compare.txt
	grep -q "^top +test=workload: release 1.4 BENCH PASS (exit 0), candidate BENCH PASS (exit 0)" $(COMPARE_CASE)/compare.txt
	@echo "release_compare fails the lane whose result is a cycle late on the lane's and the top's ports, where the top bench passes"

# Equivalence with release 1.4
# The work tree's RTL against release 1.4's (build/rtlwork/equivalence_read_end/summary.txt).
equivalence-read-end: build/platform/done build/pfc_antenna/views/pfc_antenna.lef
	THREADS=$(THREADS) $(EQUIVALENCE_READ_END)

# TIMING AT A PERIOD
# The partition alone, the two-lane top alone over the partition's slow Liberty view, and both flat with
# every copy's parasitics, at SS from a build folder's final netlists and hand-off SS parasitics, with
# propagated clocks, at a core period of PERIOD ps. Every failing setup endpoint is classed by unit, and
# its worst path split into clock latency, cells and wires (build/checks/timing_at_period/PERIOD). A
# report, not a check: it fails only where a session or the classifier cannot run, and at the sign-off
# record's period where the partition's or the top's worst slack is not the record's.
.PHONY: timing-at-period test-timing-at-period
PERIOD ?= 1000
PERIOD_BUILD ?= build
PERIOD_DIR = $(CHECKS)/timing_at_period/$(PERIOD)
PERIOD_FLAT = $(PERIOD_DIR)/flat
timing_at_period = python3 scripts/timing_at_period.py
period_views = $(PERIOD_BUILD)/$(1)/views/$(1)

# Each level's functional sign-off constraints are copied into PERIOD_DIR with core_clk's period, and at
# the top the 1176 ps max_delay bounds on the resets and the clock crossings, set to PERIOD.
period_level = env TIMING=$(1) PATHS_REPORT=$(PERIOD_DIR)/$(1).rpt DESIGN=$(2) NETLIST=$(PERIOD_BUILD)/$(2)/final.v \
	SPEF=$(call period_views,$(2))_SS.spef SDC=$(PERIOD_DIR)/$(2).sdc $(3) $(TIMER) scripts/timing_at_period.tcl \
	> $(PERIOD_DIR)/$(1).log 2>&1 || { tail -20 $(PERIOD_DIR)/$(1).log; exit 1; }
period_flat = CORNER=SS DESIGN_NAME=yass_pfc SDC=$(PERIOD_DIR)/yass_pfc.sdc TOP_NETLIST=$(PERIOD_BUILD)/yass_pfc/final.v \
	TOP_SPEF=$(call period_views,yass_pfc)_SS.spef REFERENCE_FILE=$(PERIOD_FLAT)/reference_SS.txt

# Flat timing exits failed on negative slack, which is expected below the record's period, so that
# failure alone is let through. Its paths are written before the verdict.
timing-at-period: build/platform/done
	rm -rf $(PERIOD_DIR) && mkdir -p $(PERIOD_FLAT)
	$(timing_at_period) constraints --period $(PERIOD) --out $(PERIOD_DIR)
	$(call period_level,partition,pfc_antenna)
	$(call period_level,top,yass_pfc,BLOCK_LIB=$(call period_views,pfc_antenna)_slow.lib)
	env $(period_flat) PARTITION_LEF=$(call period_views,pfc_antenna).lef PARTITION_LIB=$(call period_views,pfc_antenna)_slow.lib \
		$(EXTRACTION) scripts/reference_pins.tcl > $(PERIOD_FLAT)/reference_SS.log 2>&1 \
		|| { grep "^FAIL" $(PERIOD_FLAT)/reference_SS.log || tail -20 $(PERIOD_FLAT)/reference_SS.log; exit 1; }
	env $(period_flat) PARTITION_NETLIST=$(PERIOD_BUILD)/pfc_antenna/final.v PARTITION_SPEF=$(call period_views,pfc_antenna)_SS.spef \
		CLOCKS=propagated REPORT_DIR=$(PERIOD_FLAT) TIMER_SETTINGS=$(TIMER_SETTINGS) EXTRA_REPORTS=scripts/failing_paths.tcl \
		TIMING=flat PATHS_REPORT=$(PERIOD_DIR)/flat.rpt $(LAYOUT) scripts/flat_timing.tcl > $(PERIOD_FLAT)/SS.log 2>&1 \
		|| grep -q "^FAIL flat_timing SS: negative slack$$" $(PERIOD_FLAT)/SS.log || { tail -20 $(PERIOD_FLAT)/SS.log; exit 1; }
	$(timing_at_period) classify --period $(PERIOD) --record runs/signoff.csv --out $(PERIOD_DIR) \
		$(foreach timing,partition top flat,--paths $(timing)=$(PERIOD_DIR)/$(timing).rpt)

# The classifier on the partition's report at 1000 ps, cut to its worst path, which has lost its capture
# clock section.
# The case is the 850 MHz partition's own report at 1000 ps, where it fails, with the capture clock
# section of its first failing path taken out (scripts/cases/drop_capture.py).
# The partition alone, for the failing case.
.PHONY: period-partition
period-partition: build/platform/done
	rm -rf $(PERIOD_DIR) && mkdir -p $(PERIOD_DIR)
	$(timing_at_period) constraints --period $(PERIOD) --out $(PERIOD_DIR)
	$(call period_level,partition,pfc_antenna)

PERIOD_CASE = $(CHECKS)/timing_at_period_case
test-timing-at-period: build/platform/done
	rm -rf $(PERIOD_CASE) && mkdir -p $(PERIOD_CASE)
	$(MAKE) --no-print-directory PERIOD=1000 PERIOD_DIR=$(PERIOD_CASE)/1000 period-partition
	python3 scripts/cases/drop_capture.py $(PERIOD_CASE)/1000/partition.rpt $(PERIOD_CASE)/no_capture.rpt
	! $(timing_at_period) classify --period 1000 --paths partition=$(PERIOD_CASE)/no_capture.rpt \
		--out $(PERIOD_CASE) > $(PERIOD_CASE)/run.log
	grep -q "^FAIL timing_at_period partition: path 1 to .*: no capture clock section" $(PERIOD_CASE)/run.log
	! grep -q "^path (start unit" $(PERIOD_CASE)/run.log
	@echo "timing_at_period fails the path report whose worst path has no capture clock section, and prints no table"

# Every check for the levels that exist, then every failing case, ending with the counts.
own-checks:
	bash scripts/own_checks.sh

# A top is held early on its synthesized netlist, the partition on its placed DEF.
EARLY = $(if $(filter $(PARTITIONS),$(LEVEL)),build/$(LEVEL)/place.def,build/$(LEVEL)/synth.v)
early: $(if $(filter $(PARTITIONS),$(LEVEL)),build/$(LEVEL)/place.odb,build/$(LEVEL)/synth.v)
	signoff run signoff/$(LEVEL).toml --early $(EARLY) --out build/signoff-early/$(LEVEL)

# The flow's part of continuous integration: the partition through placement with its checks and
# equivalence, the floorplan check's own failing case, and the early sign-off of both levels.
ci-flow:
	$(MAKE) THREADS=4 place check-floorplan equivalence early LEVEL=pfc_antenna
	$(MAKE) THREADS=4 test-check-floorplan
	$(MAKE) THREADS=4 early LEVEL=yass_pfc

# Continuous integration: every step of scripts/ci.sh, ending with the count of passed and failed steps.
# The preinstalled tools are tried first, so that a runner that lacks one, or cannot start the
# sign-off command, stops at once with its name.
CI_TOOLS = $(SYNTH_TOOL) $(LAYOUT_TOOL) $(SIMULATOR_TOOL) $(EQUIVALENCE_TOOL) signoff verilator
ci:
	@for tool in $(CI_TOOLS); do \
		command -v $$tool > /dev/null || { echo "$$tool is not installed" >&2; exit 1; }; \
	done
	@signoff help > /dev/null || { echo "signoff is installed but does not start for user $$(id -un)" >&2; exit 1; }
	bash scripts/ci.sh

clean:
	rm -rf $(addprefix build/,$(LEVELS)) build/platform build/*.sums build/tools.version

FORCE:

# ENPING-HPS build

THREADS ?= 4
VARIANT ?= base
STAGE ?= 3_place
VIEW ?= placement
BLOCKS := enping_group enping_packer enping_top
PARTITIONS := enping_group enping_packer

export FLOW_HOME ?= /opt/orfs/flow
KIT := $(FLOW_HOME)/platforms/asap7
PYTHON_EXE ?= python3
export TMPDIR := /tmp

OPENROAD := openroad -no_init -exit -threads $(THREADS)
YOSYS := yosys -q
SIGNOFF := signoff run -j $(THREADS)
PYTHON_ODB := openroad -python -no_init -exit -threads $(THREADS)

.PHONY: all ci bench mutants coverage coverage-mutants model signoff clean-% FORCE
.DELETE_ON_ERROR:

all: $(foreach block,$(PARTITIONS),place-$(block)) synth-enping_top

# Build folder of one block and variant
block_dir = build/$(1)/$(VARIANT)

# Content stamps
# A stamp holds the hash of its inputs and is rewritten only when that hash changes, so a stage reruns when what it reads has changed, not when a file was merely touched. Of the block's setup.tcl only the sections that the stage reads are hashed, named by $(1) as a pattern of their headings.
define write_stamp
	@mkdir -p $(dir $@)
	@hash=$$( { echo "$(STAMP_SETTINGS)"; cat $(filter-out FORCE %/setup.tcl,$^); \
	  awk 'previous == "" && /^# / { keep = /^# ($(1))$$/ } { previous = $$0 } keep' $(filter %/setup.tcl,$^); } | sha256sum | cut -d' ' -f1); \
	if [ ! -f $@ ] || [ "$$(cat $@)" != "$$hash" ]; then echo $$hash > $@; fi
endef

STAMP_SETTINGS = $(VARIANT)

# Stage runner: log, time and stop with the tail of the log on failure
# $(1) block, $(2) stage name, $(3) command
define run_stage
	@mkdir -p $(call block_dir,$(1))/logs
	@echo "[$(1)] $(2)"
	@start=$$(date +%s); \
	if BLOCK=$(1) VARIANT=$(VARIANT) $(3) > $(call block_dir,$(1))/logs/$(2).log 2>&1; then \
	  echo "$(2) $$(( $$(date +%s) - start )) s" >> $(call block_dir,$(1))/logs/times.txt; \
	else \
	  grep -v '^  \|STA-1212' $(call block_dir,$(1))/logs/$(2).log | tail -25; echo "[$(1)] $(2) failed"; exit 1; \
	fi
endef

# Unpacked kit Liberty
KIT_LIBS := $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_[LRS]*VT_[SFT][SFT]_nldm_*.lib.gz)

build/platform/lib.stamp: $(KIT_LIBS)
	@mkdir -p build/platform/lib
	@for lib in $(KIT_LIBS); do gunzip -c $$lib > build/platform/lib/$$(basename $$lib .gz); done
	@touch $@

FLOW_COMMON := flow/lib/platform.tcl flow/lib/common.tcl

# A block's own copy of a stage, kept under flow/NAME/stages, runs in place of the shared script
stage_script = $(or $(wildcard flow/$(1)/stages/$(2).tcl),flow/lib/$(2).tcl)

# Stages of one block
define block_rules
RTL_$(1) := $$(shell python3 -c 'import json; print(" ".join(json.load(open("designs/$(1).json"))["files"]))')
D_$(1) := $(call block_dir,$(1))

$$(D_$(1))/stamps/synth: designs/$(1).json $$(RTL_$(1)) flow/lib/synth.tcl flow/lib/platform.tcl flow/$(1)/setup.tcl build/platform/lib.stamp FORCE
	$$(call write_stamp,Synthesis)
$$(D_$(1))/1_synth.v: $$(D_$(1))/stamps/synth
	$$(call run_stage,$(1),synth,$(YOSYS) -l $$(D_$(1))/logs/synth.yosys.log -c flow/lib/synth.tcl)

$$(D_$(1))/stamps/scan: $$(D_$(1))/1_synth.v flow/lib/scan.tcl $(FLOW_COMMON) flow/$(1)/setup.tcl FORCE
	$$(call write_stamp,Scan)
$$(D_$(1))/2_1_scan.odb: $$(D_$(1))/stamps/scan
	$$(call run_stage,$(1),scan,$(OPENROAD) flow/lib/scan.tcl)

$$(D_$(1))/stamps/floorplan: $$(D_$(1))/2_1_scan.odb flow/lib/floorplan.tcl flow/lib/checks.tcl flow/lib/pins.tcl flow/$(1)/floorplan.tcl $(FLOW_COMMON) flow/$(1)/setup.tcl constraints/$(1).func.sdc FORCE
	$$(call write_stamp,Floorplan)
$$(D_$(1))/2_2_floorplan.odb: $$(D_$(1))/stamps/floorplan
	$$(call run_stage,$(1),floorplan,$(OPENROAD) flow/lib/floorplan.tcl)

$$(D_$(1))/stamps/tapcell: $$(D_$(1))/2_2_floorplan.odb flow/lib/tapcell.tcl $(FLOW_COMMON) flow/$(1)/setup.tcl FORCE
	$$(call write_stamp,Floorplan)
$$(D_$(1))/2_3_tapcell.odb: $$(D_$(1))/stamps/tapcell
	$$(call run_stage,$(1),tapcell,$(OPENROAD) flow/lib/tapcell.tcl)

$$(D_$(1))/stamps/pdn: $$(D_$(1))/2_3_tapcell.odb $(call stage_script,$(1),pdn) flow/lib/checks.tcl $(wildcard flow/lib/grid_*.tcl) $(FLOW_COMMON) flow/$(1)/setup.tcl FORCE
	$$(call write_stamp,Floorplan|Power grid)
$$(D_$(1))/2_floorplan.odb: $$(D_$(1))/stamps/pdn
	$$(call run_stage,$(1),pdn,$(OPENROAD) $(call stage_script,$(1),pdn))

$$(D_$(1))/stamps/global_place: $$(D_$(1))/2_floorplan.odb $(call stage_script,$(1),global_place) flow/lib/scan_stitch.tcl $(FLOW_COMMON) flow/$(1)/setup.tcl constraints/$(1).func.sdc FORCE
	$$(call write_stamp,Scan|Placement)
$$(D_$(1))/3_1_gplace.odb: $$(D_$(1))/stamps/global_place
	$$(call run_stage,$(1),global_place,$(OPENROAD) $(call stage_script,$(1),global_place))

$$(D_$(1))/stamps/place: $$(D_$(1))/3_1_gplace.odb $(call stage_script,$(1),place) flow/lib/checks.tcl flow/lib/reports.tcl $(FLOW_COMMON) flow/$(1)/setup.tcl constraints/$(1).func.sdc FORCE
	$$(call write_stamp,Placement)
$$(D_$(1))/3_place.odb: $$(D_$(1))/stamps/place
	$$(call run_stage,$(1),place,$(OPENROAD) $(call stage_script,$(1),place))

$$(D_$(1))/stamps/cts: $$(D_$(1))/3_place.odb $(call stage_script,$(1),cts) flow/lib/macro_taps.tcl flow/lib/clock_skew.tcl flow/lib/repair.tcl flow/lib/checks.tcl flow/lib/reports.tcl $(FLOW_COMMON) flow/$(1)/setup.tcl constraints/$(1).func.sdc FORCE
	$$(call write_stamp,Placement|Clock tree)
$$(D_$(1))/4_cts.odb: $$(D_$(1))/stamps/cts
	$$(call run_stage,$(1),cts,$(OPENROAD) $(call stage_script,$(1),cts))

$$(D_$(1))/stamps/global_route: $$(D_$(1))/4_cts.odb $(call stage_script,$(1),global_route) flow/lib/pins.tcl flow/lib/clock_skew.tcl flow/lib/routing_layers.tcl flow/lib/repair.tcl flow/lib/checks.tcl flow/lib/reports.tcl $(FLOW_COMMON) flow/$(1)/setup.tcl constraints/$(1).func.sdc FORCE
	$$(call write_stamp,Placement|Clock tree|Routing)
$$(D_$(1))/5_1_grt.odb: $$(D_$(1))/stamps/global_route
	$$(call run_stage,$(1),global_route,$(OPENROAD) $(call stage_script,$(1),global_route))

$$(D_$(1))/stamps/detail_route: $$(D_$(1))/5_1_grt.odb $(call stage_script,$(1),detail_route) flow/lib/route_gate.tcl flow/lib/repair.tcl flow/lib/routing_layers.tcl flow/lib/checks.tcl flow/lib/reports.tcl $(FLOW_COMMON) flow/$(1)/setup.tcl constraints/$(1).func.sdc FORCE
	$$(call write_stamp,Placement|Routing|Detailed routing)
$$(D_$(1))/5_2_route.odb: $$(D_$(1))/stamps/detail_route
	$$(call run_stage,$(1),detail_route,$(OPENROAD) $(call stage_script,$(1),detail_route))

$$(D_$(1))/stamps/eco: $$(D_$(1))/5_2_route.odb $(call stage_script,$(1),eco) flow/lib/pins.tcl flow/lib/route_gate.tcl flow/lib/routing_layers.tcl flow/lib/repair.tcl flow/lib/checks.tcl flow/lib/reports.tcl $(FLOW_COMMON) flow/$(1)/setup.tcl constraints/$(1).func.sdc constraints/$(1).shift.sdc FORCE
	$$(call write_stamp,Placement|Routing|ECO)
# An ECO whose round routes the whole block again saves it as 5_3_1_eco and leaves its hold pass to a second session.
$$(D_$(1))/5_3_eco.odb: $$(D_$(1))/stamps/eco
	@rm -f $$(D_$(1))/5_3_1_eco.odb
	$$(call run_stage,$(1),eco,$(OPENROAD) $(call stage_script,$(1),eco))
	$$(call run_stage,$(1),eco_hold,sh -c 'if [ -f $$(D_$(1))/5_3_1_eco.odb ]; then ECO_SOURCE=5_3_1_eco ECO_PASS=hold $(OPENROAD) $(call stage_script,$(1),eco); fi')

$$(D_$(1))/stamps/final: $$(D_$(1))/5_3_eco.odb $(call stage_script,$(1),final) flow/lib/checks.tcl flow/lib/reports.tcl $(FLOW_COMMON) flow/$(1)/setup.tcl constraints/$(1).func.sdc FORCE
	$$(call write_stamp,Floorplan)
$$(D_$(1))/6_final.odb: $$(D_$(1))/stamps/final
	$$(call run_stage,$(1),final,$(OPENROAD) $(call stage_script,$(1),final))

# GDS from the final DEF and the kit's cell layouts, through the flow installation's stream writer
# A level with hardened partitions merges their own GDS, which must be there.
# The writer exits cleanly without writing anything when one of its variables is missing, seal_file among them, so the rule checks that the file exists.
$$(D_$(1))/6_final.gds: $$(D_$(1))/6_final.odb
	@for layout in $$(PARTITION_GDS_$(1)); do [ -f $$$$layout ] || { echo "[$(1)] no partition layout $$$$layout"; exit 1; }; done
	@mkdir -p $$(D_$(1))/klayout
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KIT)/KLayout/asap7.lyt \
	  --output $$(D_$(1))/klayout/asap7.lyt --reference-dir $$(abspath $$(D_$(1))) \
	  --lef-files $(KIT)/lef/asap7_tech_1x_201209.lef $(KIT)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	    $(KIT)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(KIT)/lef/fakeram_256x128.lef $(KIT)/lef/fakeregfile_128x64.lef $$(PARTITION_LEF_$(1)) \
	  > $$(D_$(1))/logs/gds.log 2>&1
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(1) -rd in_def=$$(D_$(1))/6_final.def \
	  -rd in_files="$(KIT)/gds/asap7sc7p5t_28_L_220121a.gds $(KIT)/gds/asap7sc7p5t_28_SL_220121a.gds $$(PARTITION_GDS_$(1))" \
	  -rd out_file=$$@ -rd tech_file=$$(D_$(1))/klayout/asap7.lyt -rd layer_map= -rd seal_file= \
	  -r $(FLOW_HOME)/util/def2stream.py >> $$(D_$(1))/logs/gds.log 2>&1 && test -s $$@ || { tail -20 $$(D_$(1))/logs/gds.log; rm -f $$@; exit 1; }
	@echo "[$(1)] gds"

# Views, the timing models each in a session of its own
# The abstract is not a target here, because the top's provisional abstract rule owns that path and keeps what this writes.
$$(D_$(1))/$(1)_fast.lib: $$(D_$(1))/6_final.odb flow/lib/views.tcl flow/lib/view_limits.tcl constraints/$(1).func.sdc
	$$(call run_stage,$(1),views,$(OPENROAD) flow/lib/views.tcl)
	$$(call run_stage,$(1),views_slow,VIEW_CORNER=slow $(OPENROAD) flow/lib/views.tcl)
	$$(call run_stage,$(1),views_typical,VIEW_CORNER=typical $(OPENROAD) flow/lib/views.tcl)
	$$(call run_stage,$(1),views_fast,VIEW_CORNER=fast $(OPENROAD) flow/lib/views.tcl)

.PHONY: synth-$(1) scan-$(1) floorplan-$(1) pdn-$(1) place-$(1) cts-$(1) global_route-$(1) route-$(1) final-$(1) views-$(1) early-$(1) bench-$(1) signoff-$(1)
synth-$(1): $$(D_$(1))/1_synth.v
scan-$(1): $$(D_$(1))/2_1_scan.odb
floorplan-$(1): $$(D_$(1))/2_floorplan.odb
pdn-$(1): $$(D_$(1))/2_floorplan.odb
place-$(1): $$(D_$(1))/3_place.odb
cts-$(1): $$(D_$(1))/4_cts.odb
global_route-$(1): $$(D_$(1))/5_1_grt.odb
route-$(1): $$(D_$(1))/5_3_eco.odb
final-$(1): $$(D_$(1))/6_final.gds
views-$(1): $$(D_$(1))/$(1)_fast.lib

# Layout picture of a built stage, for example make picture-$(1) STAGE=3_place VIEW=congestion
picture-$(1):
	@mkdir -p $$(D_$(1))/logs
	BLOCK=$(1) VARIANT=$(VARIANT) STAGE=$(STAGE) VIEW=$(VIEW) QT_QPA_PLATFORM=offscreen \
	  openroad -gui -no_init -threads $(THREADS) flow/lib/picture.tcl > $$(D_$(1))/logs/picture_$(STAGE)_$(VIEW).log 2>&1
	@tail -1 $$(D_$(1))/logs/picture_$(STAGE)_$(VIEW).log

# Static IR drop of a built stage at the typical corner, for example make ir-$(1) STAGE=4_cts
ir-$(1): build/platform/lib.stamp
	@mkdir -p $$(D_$(1))/logs
	BLOCK=$(1) VARIANT=$(VARIANT) STAGE=$(STAGE) $(OPENROAD) flow/lib/ir_drop.tcl > $$(D_$(1))/logs/ir_$(STAGE).log 2>&1
	@grep '^ir:' $$(D_$(1))/logs/ir_$(STAGE).log

bench-$(1):
	$(SIGNOFF) signoff/$(1).toml --only lock,design,bench --out build/signoff/$(1).bench

coverage-$(1):
	$(SIGNOFF) signoff/$(1).toml --only lock,design,bench,coverage --out build/signoff/$(1).coverage

signoff-$(1):
	$(SIGNOFF) signoff/$(1).toml -D variant=$(VARIANT) --out build/signoff/$(1)$$(if $$(filter base,$(VARIANT)),,-$(VARIANT))

clean-$(1):
	rm -rf $$(D_$(1))
endef

$(foreach block,$(BLOCKS),$(eval $(call block_rules,$(block))))

# Early sign-off
# A partition is judged on its placed database. The top is judged on its synthesized netlist.
$(foreach block,$(PARTITIONS),$(eval early-$(block): $(call block_dir,$(block))/3_place.odb))
$(foreach block,$(PARTITIONS),early-$(block)):
	$(SIGNOFF) signoff/$(@:early-%=%).toml -D variant=$(VARIANT) --early $< --out build/signoff/$(@:early-%=%).early
early-enping_top: $(call block_dir,enping_top)/1_synth.v $(call block_dir,enping_top)/stamps/block_params
	$(SIGNOFF) signoff/enping_top.toml -D variant=$(VARIANT) --early $< --out build/signoff/enping_top.early

# Flow checks
# Each of the flow's own checks must stop a stage on a damaged copy of the placed group.
.PHONY: check-flow-fails check-floorplan check-floorplan-fails
check-flow-fails: $(call block_dir,enping_group)/3_place.odb
	$(call run_stage,enping_group,checks_fail,$(OPENROAD) tests/flow/checks_fail.tcl)
	@grep -E '^(PASS|FAIL) ' $(call block_dir,enping_group)/logs/checks_fail.log

# Top level
# Synthesis writes the partitions' default parameters on their instances, where OpenROAD and OpenSTA cannot read them, so the netlist is cleaned in place before any stage reads it.
D_TOP := $(call block_dir,enping_top)

$(D_TOP)/stamps/block_params: $(D_TOP)/1_synth.v flow/enping_top/block_params.py
	python3 flow/enping_top/block_params.py $< enping_group.BUFFER_WORDS=512
	@touch $@

# Provisional partition abstracts
# Until a partition writes its own abstract, the top plans with one drawn from the partition's own floorplan outline and the planned pin sides. The script keeps a partition's own abstract, which views-NAME writes at the same path.
# The top reads the packer's base views in every variant, as its sign-off configuration does.
partition_dir = $(if $(filter enping_packer,$(1)),build/$(1)/base,$(call block_dir,$(1)))
TOP_ABSTRACTS := $(foreach block,$(PARTITIONS),$(call partition_dir,$(block))/$(block).lef)
PARTITION_LEF_enping_top := $(abspath $(TOP_ABSTRACTS))
PARTITION_GDS_enping_top := $(foreach block,$(PARTITIONS),$(call partition_dir,$(block))/6_final.gds)

$(D_TOP)/partition_ports.v: designs/enping_top.json $(RTL_enping_top) flow/enping_top/partition_ports.tcl flow/enping_top/setup.tcl build/platform/lib.stamp
	@mkdir -p $(dir $@)
	VARIANT=$(VARIANT) $(YOSYS) -c flow/enping_top/partition_ports.tcl

define write_abstract
	@mkdir -p $(D_TOP)/logs
	@PARTITION=$* VARIANT=$(VARIANT) $(OPENROAD) flow/enping_top/abstract.tcl > $(D_TOP)/logs/abstract_$*.log 2>&1 || \
	  { tail -5 $(D_TOP)/logs/abstract_$*.log; exit 1; }
	@tail -1 $(D_TOP)/logs/abstract_$*.log
endef

$(call partition_dir,enping_group)/%.lef: $(D_TOP)/partition_ports.v $(call partition_dir,enping_group)/2_2_floorplan.odb flow/enping_top/abstract.tcl flow/enping_top/setup.tcl FORCE
	$(write_abstract)
$(call partition_dir,enping_packer)/%.lef: $(D_TOP)/partition_ports.v $(call partition_dir,enping_packer)/2_2_floorplan.odb flow/enping_top/abstract.tcl flow/enping_top/setup.tcl FORCE
	$(write_abstract)

$(D_TOP)/stamps/scan: $(D_TOP)/stamps/block_params $(TOP_ABSTRACTS)
$(D_TOP)/stamps/pdn: flow/enping_top/partitions.tcl

# Budget views of the partitions
# Until a partition writes its own timing views, the top times its pins from the specification's port budgets.
$(D_TOP)/budget/stamp: $(D_TOP)/partition_ports.v flow/enping_top/budget_views.py
	python3 flow/enping_top/budget_views.py $< $(dir $@)
	@touch $@

TOP_VIEWS := $(D_TOP)/budget/stamp $(wildcard $(foreach block,$(PARTITIONS),$(call partition_dir,$(block))/$(block)_*.lib))
$(D_TOP)/stamps/global_place $(D_TOP)/stamps/place $(D_TOP)/stamps/cts $(D_TOP)/stamps/global_route: flow/enping_top/views.tcl $(TOP_VIEWS)
$(D_TOP)/stamps/place: flow/enping_top/partitions.tcl
$(D_TOP)/stamps/global_place: flow/enping_top/buses.tcl flow/enping_top/scan.tcl
$(D_TOP)/stamps/cts $(D_TOP)/stamps/global_route: flow/enping_top/trunk.tcl
$(D_TOP)/stamps/global_route: flow/enping_top/partitions.tcl flow/enping_top/routing_layers.tcl flow/enping_top/route_plan.tcl
$(D_TOP)/stamps/detail_route $(D_TOP)/stamps/eco $(D_TOP)/stamps/final: flow/enping_top/views.tcl flow/enping_top/trunk.tcl $(TOP_VIEWS)
$(D_TOP)/stamps/detail_route $(D_TOP)/stamps/eco: flow/enping_top/routing_layers.tcl flow/enping_top/route_plan.tcl
$(D_TOP)/stamps/final: flow/enping_top/partitions.tcl

# Final timing of the top, each corner in a session of its own, with the partitions' pins reported by interface
.PHONY: timing-enping_top
timing-enping_top: $(D_TOP)/6_final.odb flow/enping_top/corner_timing.tcl
	$(call run_stage,enping_top,timing_slow,CORNER=slow $(OPENROAD) flow/enping_top/corner_timing.tcl)
	$(call run_stage,enping_top,timing_typical,CORNER=typical $(OPENROAD) flow/enping_top/corner_timing.tcl)
	$(call run_stage,enping_top,timing_fast,CORNER=fast $(OPENROAD) flow/enping_top/corner_timing.tcl)
	@grep -h '^[a-z].*: worst setup' $(foreach corner,slow typical fast,$(D_TOP)/6_final.$(corner).timing.txt)

# A grid that misses a partition's straps must stop the top's supply check.
.PHONY: check-top-grid-fails
check-top-grid-fails: $(D_TOP)/2_floorplan.odb
	@VARIANT=$(VARIANT) $(OPENROAD) tests/flow/top_supplies_fail.tcl > $(D_TOP)/logs/top_supplies_fail.log 2>&1 || true
	@grep -E '^(PASS|FAIL) ' $(D_TOP)/logs/top_supplies_fail.log && grep -q '^PASS ' $(D_TOP)/logs/top_supplies_fail.log

# Short global route of a built top stage with overflow allowed, for example make route-probe-enping_top STAGE=4_cts
.PHONY: route-probe-enping_top
route-probe-enping_top:
	@BLOCK=enping_top VARIANT=$(VARIANT) PROBE_STAGE=$(STAGE) $(OPENROAD) flow/enping_top/route_probe.tcl > $(D_TOP)/logs/route_probe_$(STAGE).log 2>&1 || \
	  { tail -20 $(D_TOP)/logs/route_probe_$(STAGE).log; exit 1; }
	@sed -n '/Final congestion report/,/^Total/p' $(D_TOP)/logs/route_probe_$(STAGE).log; grep '^probe:\|^route plan:' $(D_TOP)/logs/route_probe_$(STAGE).log

# Congestion picture of a top stage on the top's routing layers, for example make congestion-picture-enping_top STAGE=5_1_grt
.PHONY: congestion-picture-enping_top
congestion-picture-enping_top:
	@BLOCK=enping_top VARIANT=$(VARIANT) STAGE=$(STAGE) QT_QPA_PLATFORM=offscreen openroad -gui -no_init -threads $(THREADS) \
	  flow/enping_top/congestion_picture.tcl > $(D_TOP)/logs/congestion_picture_$(STAGE).log 2>&1 || { tail -5 $(D_TOP)/logs/congestion_picture_$(STAGE).log; exit 1; }
	@tail -1 $(D_TOP)/logs/congestion_picture_$(STAGE).log

# Bump feed points for sign-off's IR check, generated from the grid and committed
.PHONY: bumps-enping_top
bumps-enping_top: $(D_TOP)/2_floorplan.odb flow/enping_top/bumps.py flow/enping_top/setup.tcl
	$(PYTHON_ODB) flow/enping_top/bumps.py $< signoff/enping_top.bumps.toml \
	  $$(sed -n 's/^set bump_size //p' flow/enping_top/setup.tcl) $$(sed -n 's/^set bump_row_pitch //p' flow/enping_top/setup.tcl) $$(sed -n 's/^set bump_column_pitch //p' flow/enping_top/setup.tcl)

# Floorplan and scan targets
check-floorplan: $(call block_dir,enping_group)/3_place.odb
	$(PYTHON_ODB) tools/check_floorplan.py --block enping_group --odb $< --settings flow/enping_group/setup.tcl --pending signoff/pending

# A placed group held to a setup with the wrong layers, chain count and orientation must fail.
check-floorplan-fails: $(call block_dir,enping_group)/3_place.odb
	@if $(PYTHON_ODB) tools/check_floorplan.py --block enping_group --odb $< \
	    --settings tests/cases/check_floorplan_bad/setup.tcl > $(call block_dir,enping_group)/logs/check_floorplan_bad.log 2>&1; then \
	  cat $(call block_dir,enping_group)/logs/check_floorplan_bad.log; echo "check_floorplan.py passed a bad floorplan"; exit 1; \
	else \
	  grep FAIL $(call block_dir,enping_group)/logs/check_floorplan_bad.log; echo "check_floorplan.py rejects the bad case as it should"; \
	fi

# Scan outputs of the groups
# The group's functional constraints give its scan outputs a second cycle, which holds only while they reach nothing but the top's scan_out pins.
.PHONY: check-scan-out check-scan-out-fails
check-scan-out:
	@$(YOSYS) -c flow/enping_group/scan_out_readers.tcl

check-scan-out-fails:
	@mkdir -p build/targets
	$(call expect_failure,scan_out_readers_bad,a cell of the top reads its scan_out wire,CASE=tests/cases/scan_out_readers_bad/enping_top.sv $(YOSYS) -c flow/enping_group/scan_out_readers.tcl)

# Scan inputs in functional mode
# The top's functional constraints make its scan inputs a false path, which holds while no cell of the chip's final netlists reads them with scan enable and test mode low.
.PHONY: check-scan-in check-scan-in-fails
check-scan-in: build/platform/lib.stamp
	@mkdir -p build/targets
	NETLISTS="$(D_TOP)/6_final.v $(call partition_dir,enping_group)/enping_group.v $(call partition_dir,enping_packer)/enping_packer.v" \
	  $(YOSYS) -c flow/enping_top/scan_in_readers.tcl > build/targets/scan_in_readers.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL)|^scan inputs:' build/targets/scan_in_readers.log; exit $$status

check-scan-in-fails: build/platform/lib.stamp
	@mkdir -p build/targets
	$(call expect_failure,scan_in_readers_bad,1 cells read a scan input,NETLISTS=tests/cases/scan_in_readers_bad/netlist.v $(YOSYS) -c flow/enping_top/scan_in_readers.tcl)

# Flat timing
# The chip is timed in OpenSTA with the top's final netlist and each partition copy's own, each with its own parasitics, one corner a run.
# The FLAT_ variables name other inputs, for example a layout still at global route. CORNER in a partition's SPEF stands for the corner.
.PHONY: flat-timing
FLAT_CORNERS := slow fast
FLAT_TOP_NETLIST ?= $(D_TOP)/6_final.v
FLAT_TOP_SPEF ?= $(D_TOP)/6_final.spef
FLAT_GROUP_NETLIST ?= $(call partition_dir,enping_group)/enping_group.v
FLAT_GROUP_SPEF ?= $(call partition_dir,enping_group)/enping_group_CORNER.spef
FLAT_PACKER_NETLIST ?= $(call partition_dir,enping_packer)/enping_packer.v
FLAT_PACKER_SPEF ?= $(call partition_dir,enping_packer)/enping_packer_CORNER.spef

flat-timing: build/platform/lib.stamp
	@failed=0; \
	for corner in $(FLAT_CORNERS); do \
	  echo "== flat timing at $$corner"; \
	  python3 tools/flat_timing.py --corner $$corner --out build/flat_timing/$$corner --threads $(THREADS) --pending signoff/pending \
	    --top $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF) \
	    --partition enping_group $(FLAT_GROUP_NETLIST) $(subst CORNER,$$corner,$(FLAT_GROUP_SPEF)) \
	    --partition enping_packer $(FLAT_PACKER_NETLIST) $(subst CORNER,$$corner,$(FLAT_PACKER_SPEF)) \
	    --copies enping_group=4 --copies enping_packer=1 || failed=1; \
	done; \
	exit $$failed

# Project targets
# Each check reads the final results of every level, and the clock check the arrivals of the last make flat-timing. An input that is not built yet fails its check.
# The register skew of each partition is timed on the netlist and parasitics that flat timing reads for it.
# A miss listed in signoff/pending, under a key without a colon, is shown and does not fail the rule.
.PHONY: targets targets-fails
KIT_LEF := $(FLOW_HOME)/platforms/asap7/lef

# $(1) label, $(2) log name, $(3) command, with only the verdict lines shown, or the log's tail when there are none
define target_check
	echo "== $(1)"; \
	$(3) > build/targets/$(2).log 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL|MISS)' build/targets/$(2).log || tail -5 build/targets/$(2).log; \
	[ $$status -eq 0 ] || failed=1;
endef

targets: build/platform/lib.stamp
	@mkdir -p build/targets
	@failed=0; \
	$(call target_check,clock insertion and skew across the hierarchy,clock_tree,python3 tools/check_clock_tree.py --pending signoff/pending \
	  $(foreach corner,$(FLAT_CORNERS),--corner $(corner)=build/flat_timing/$(corner)/clock_arrivals.tsv)) \
	$(call target_check,enping_group register skew,register_skew_enping_group,python3 tools/check_register_skew.py --block enping_group \
	  --netlist $(FLAT_GROUP_NETLIST) $(foreach corner,$(FLAT_CORNERS),--corner $(corner)=$(subst CORNER,$(corner),$(FLAT_GROUP_SPEF))) \
	  --out build/register_skew/enping_group --threads $(THREADS) --pending signoff/pending) \
	$(call target_check,enping_packer register skew,register_skew_enping_packer,python3 tools/check_register_skew.py --block enping_packer \
	  --netlist $(FLAT_PACKER_NETLIST) $(foreach corner,$(FLAT_CORNERS),--corner $(corner)=$(subst CORNER,$(corner),$(FLAT_PACKER_SPEF))) \
	  --out build/register_skew/enping_packer --threads $(THREADS) --pending signoff/pending) \
	$(call target_check,SLVT share,vt_share,python3 tools/check_vt_share.py --pending signoff/pending \
	  $(foreach block,$(BLOCKS),$(call block_dir,$(block))/6_final.v)) \
	$(foreach block,$(PARTITIONS),$(call target_check,$(block) starting utilization,utilization_$(block),$(PYTHON_ODB) tools/check_utilization.py \
	  --block $(block) --odb $(call block_dir,$(block))/3_1_gplace.odb --pending signoff/pending)) \
	$(call target_check,top outline and channels,top_outline,$(PYTHON_ODB) tools/check_top_outline.py --odb $(D_TOP)/6_final.odb --pending signoff/pending) \
	exit $$failed

# $(1) log name, $(2) the failure expected, $(3) command that must fail on its bad case
# A failure for another reason, such as a missing file, does not count.
define expect_failure
	@if $(3) > build/targets/$(1).log 2>&1; then \
	  cat build/targets/$(1).log; echo "$(1): a bad case passed"; exit 1; \
	elif ! grep -q -E '^FAIL $(2)' build/targets/$(1).log; then \
	  cat build/targets/$(1).log; echo "$(1): failed without the expected 'FAIL $(2)'"; exit 1; \
	else \
	  grep -E '^FAIL' build/targets/$(1).log | head -3; \
	fi
endef

# The small flat case: a retiming register, two group copies and the packer, each with its own hand-made parasitics. Its bad case reads the packer's parasitics for the groups.
FLAT_CASE_DIR := tests/cases/flat_timing
FLAT_CASE = --sdc $(FLAT_CASE_DIR)/top.sdc --top $(FLAT_CASE_DIR)/top.v $(FLAT_CASE_DIR)/top.spef --copies enping_group=2 \
  --partition enping_packer $(FLAT_CASE_DIR)/packer.v $(FLAT_CASE_DIR)/packer.spef

# The small partition case: a group with two branches of its register tree and a memory tapped ahead of them, under the group's own
# functional constraints. Its bad case reads parasitics that slow one branch by about 50 ps at SS.
SKEW_CASE_DIR := tests/cases/register_skew_bad

targets-fails: build/platform/lib.stamp
	@mkdir -p build/targets
	python3 tools/check_clock_tree.py --corner slow=tests/cases/clock_tree_good/slow.tsv --corner fast=tests/cases/clock_tree_good/fast.tsv
	$(call expect_failure,clock_tree_bad,slow insertion 634,python3 tools/check_clock_tree.py \
	  --corner slow=tests/cases/clock_tree_bad/slow.tsv --corner fast=tests/cases/clock_tree_bad/fast.tsv)
	$(call expect_failure,vt_share_bad,enping_group: SLVT 2 of 5,python3 tools/check_vt_share.py tests/cases/vt_share_bad/top.v tests/cases/vt_share_bad/group.v)
	$(call expect_failure,vt_share_unparsed,.*statement not understood,python3 tools/check_vt_share.py tests/cases/vt_share_bad/unparsed.v)
	$(call expect_failure,utilization_bad,enping_packer: utilization 75.0%,$(PYTHON_ODB) tools/check_utilization.py --block enping_packer \
	  --def tests/cases/utilization_bad/packer.def --lef $(KIT_LEF)/asap7_tech_1x_201209.lef --lef $(KIT_LEF)/asap7sc7p5t_28_L_1x_220121a.lef)
	$(call expect_failure,top_outline_bad,channel between u_group1 and u_packer 15.000,$(PYTHON_ODB) tools/check_top_outline.py --def tests/cases/top_outline_bad/top.def \
	  --lef $(KIT_LEF)/asap7_tech_1x_201209.lef --lef tests/cases/top_outline_bad/partitions.lef)
	$(call expect_failure,pending_passes,.*listed in the pending file as open,python3 tools/check_clock_tree.py \
	  --corner slow=tests/cases/clock_tree_good/slow.tsv --pending tests/cases/clock_tree_bad/pending)
	python3 tools/flat_timing.py --corner slow --out build/targets/flat_timing_good $(FLAT_CASE) --partition enping_group $(FLAT_CASE_DIR)/group.v $(FLAT_CASE_DIR)/group.spef
	$(call expect_failure,flat_timing_bad,slow: 4 drivers without parasitics,python3 tools/flat_timing.py --corner slow --out build/targets/flat_timing_bad \
	  $(FLAT_CASE) --partition enping_group $(FLAT_CASE_DIR)/group.v $(FLAT_CASE_DIR)/packer.spef)
	python3 tools/check_register_skew.py --block enping_group --netlist $(SKEW_CASE_DIR)/group.v \
	  --corner slow=$(SKEW_CASE_DIR)/balanced.spef --corner fast=$(SKEW_CASE_DIR)/balanced.spef --out build/targets/register_skew_good
	$(call expect_failure,register_skew_bad,enping_group register skew 52,python3 tools/check_register_skew.py --block enping_group \
	  --netlist $(SKEW_CASE_DIR)/group.v --corner slow=$(SKEW_CASE_DIR)/group.spef --corner fast=$(SKEW_CASE_DIR)/group.spef --out build/targets/register_skew_bad)
	$(call expect_failure,register_skew_pending,.*listed in the pending file as open,python3 tools/check_register_skew.py --block enping_group \
	  --netlist $(SKEW_CASE_DIR)/group.v --corner slow=$(SKEW_CASE_DIR)/balanced.spef --corner fast=$(SKEW_CASE_DIR)/balanced.spef \
	  --out build/targets/register_skew_pending --pending $(SKEW_CASE_DIR)/pending)
	$(call expect_failure,register_skew_missing,enping_group: inputs missing,python3 tools/check_register_skew.py --block enping_group \
	  --netlist $(SKEW_CASE_DIR)/group.v --corner slow=$(SKEW_CASE_DIR)/group_slow.spef --out build/targets/register_skew_missing)
	@echo "targets-fails: every target check rejects its bad case"

# Four-state check
# Icarus simulates the RTL as Yosys elaborates it, since it cannot read the package's array parameters. The bad case takes the reset out of the egress clock-gate enables.
XCHECK_SOURCES := designs/enping_top.json $(RTL_enping_top) $(wildcard rtl/macros/*.sv) tools/rtl_verilog.tcl build/platform/lib.stamp
XCHECK_BENCH := tb/enping_xcheck_tb.v tb/asap7_icg_model.v
.PHONY: xcheck xcheck-fails

$(D_TOP)/xsim/enping_top_rtl.v: $(XCHECK_SOURCES)
	@mkdir -p $(dir $@)
	OUTPUT=$@ $(YOSYS) -l $(D_TOP)/xsim/rtl_verilog.log -c tools/rtl_verilog.tcl

$(D_TOP)/xsim/bad/enping_top_rtl.v: $(XCHECK_SOURCES) tests/cases/xcheck_bad/egress_gate_without_reset.patch
	@rm -rf $(D_TOP)/xsim/bad && mkdir -p $(D_TOP)/xsim/bad
	cp -r rtl $(D_TOP)/xsim/bad/rtl
	patch -s -d $(D_TOP)/xsim/bad -p1 < tests/cases/xcheck_bad/egress_gate_without_reset.patch
	RTL_ROOT=$(D_TOP)/xsim/bad OUTPUT=$@ $(YOSYS) -l $(D_TOP)/xsim/bad/rtl_verilog.log -c tools/rtl_verilog.tcl

define xcheck_run
	iverilog -g2012 -DICG_UNKNOWN_ENABLE=enping_xcheck_tb.unknown_enable -o $(@D)/xcheck.vvp -s enping_xcheck_tb \
	  $(XCHECK_BENCH) $< 2> $(@D)/iverilog.log || { cat $(@D)/iverilog.log; exit 1; }
	vvp -n $(@D)/xcheck.vvp > $@
endef

$(D_TOP)/xsim/xcheck.log: $(D_TOP)/xsim/enping_top_rtl.v $(XCHECK_BENCH)
	$(xcheck_run)
$(D_TOP)/xsim/bad/xcheck.log: $(D_TOP)/xsim/bad/enping_top_rtl.v $(XCHECK_BENCH)
	$(xcheck_run)

xcheck: $(D_TOP)/xsim/xcheck.log
	@grep -E '^xcheck|^(PASS|FAIL)' $<; grep -q '^PASS xcheck' $<

xcheck-fails: $(D_TOP)/xsim/bad/xcheck.log
	@grep -E '^xcheck|^(PASS|FAIL)' $< | tail -3
	@if grep -q '^FAIL xcheck' $<; then echo "xcheck rejects the bad case as it should"; else echo "xcheck passed the bad case"; exit 1; fi

# Scan shift
# A pattern is shifted through every chain of a partition's netlist once its chains are stitched at global placement.
.PHONY: scan-shift scan-shift-fails
.SECONDARY: $(foreach block,$(PARTITIONS),$(call block_dir,$(block))/3_1_gplace.v)

$(call block_dir,%)/3_1_gplace.v: $(call block_dir,%)/3_1_gplace.odb
	echo "read_db $<; write_verilog $@" | $(OPENROAD) > $(call block_dir,$*)/logs/write_gplace_netlist.log 2>&1

scan-shift-%: $(call block_dir,%)/3_1_gplace.v
	python3 tools/scan_shift.py --netlist $< --chains $(call block_dir,$*)/scan_chains.txt --work $(call block_dir,$*)/scan_shift

scan-shift: $(foreach block,$(PARTITIONS),scan-shift-$(block))

# The top's scan ports carry its own chains first, then each group copy's and the packer's, so the chip is shifted whole with the partitions' netlists in place.
# The SCAN_ variables name other netlists, for example a top still at global route.
.PHONY: scan-shift-top scan-shift-final
SCAN_TOP_NETLIST ?= $(D_TOP)/6_final.v
SCAN_GROUP_NETLIST ?= $(call partition_dir,enping_group)/enping_group.v
SCAN_PACKER_NETLIST ?= $(call partition_dir,enping_packer)/enping_packer.v

scan-shift-top: build/platform/lib.stamp
	python3 tools/scan_shift.py --netlist $(SCAN_TOP_NETLIST) --netlist $(SCAN_GROUP_NETLIST) --netlist $(SCAN_PACKER_NETLIST) \
	  --chains $(D_TOP)/scan_chains.txt $(foreach copy,0 1 2 3,--chains $(call partition_dir,enping_group)/scan_chains.txt) \
	  --chains $(call partition_dir,enping_packer)/scan_chains.txt --work $(D_TOP)/scan_shift

# Each partition alone on its final netlist, then the chip
scan-shift-final: $(foreach block,$(PARTITIONS),scan-shift-final-$(block)) scan-shift-top

scan-shift-final-%: build/platform/lib.stamp
	python3 tools/scan_shift.py --netlist $(call partition_dir,$*)/$*.v --chains $(call partition_dir,$*)/scan_chains.txt \
	  --work $(call partition_dir,$*)/scan_shift_final

scan-shift-fails: build/platform/lib.stamp
	@mkdir -p build/targets
	$(call expect_failure,scan_shift_bad,chain 1 ,python3 tools/scan_shift.py --netlist tests/cases/scan_shift_bad/netlist.v \
	  --chains tests/cases/scan_shift_bad/chains.txt --work build/scan_shift/bad)

# Groups of runs
bench: $(foreach block,$(BLOCKS),bench-$(block))

# Mutants run on the top's bench, which holds every module of the RTL
mutants:
	$(SIGNOFF) signoff/enping_top.toml --only lock,design,bench,mutants --out build/signoff/enping_top.mutants

# The top's coverage and mutants in one run, so that the design and bench checks are made once for both
coverage-mutants:
	$(SIGNOFF) signoff/enping_top.toml --only lock,design,bench,coverage,mutants --out build/signoff/enping_top.function

# Line and branch coverage of each level's RTL by the bench
coverage: $(foreach block,$(BLOCKS),coverage-$(block))

# Sign-off of the chip from a clean checkout
# The partitions are built to GDS and views first. The top is built in a make of its own, which only then finds the partitions' views.
# Every run goes on after a failure, so that each level and run gets its row in runs/signoff.csv, and the rule fails at the end.
signoff:
	$(MAKE) --no-print-directory $(foreach block,$(PARTITIONS),final-$(block) views-$(block))
	$(MAKE) --no-print-directory final-enping_top
	@rm -rf build/signoff_steps
	-mkdir -p build/signoff_steps; $(MAKE) --no-print-directory signoff-enping_group; echo $$? > build/signoff_steps/signoff-enping_group
	-$(MAKE) --no-print-directory signoff-enping_packer; echo $$? > build/signoff_steps/signoff-enping_packer
	-$(MAKE) --no-print-directory signoff-enping_top; echo $$? > build/signoff_steps/signoff-enping_top
	-$(MAKE) --no-print-directory flat-timing; echo $$? > build/signoff_steps/flat-timing
	-$(MAKE) --no-print-directory targets; echo $$? > build/signoff_steps/targets
	-$(MAKE) --no-print-directory -k scan-shift-final; echo $$? > build/signoff_steps/scan-shift-final
	-$(MAKE) --no-print-directory xcheck check-scan-out check-scan-in; echo $$? > build/signoff_steps/rtl-checks
	python3 tools/signoff_summary.py --csv runs/signoff.csv --commit $$(git rev-parse --short=12 HEAD)$$(git diff --quiet HEAD || echo +) \
	  $(foreach block,$(BLOCKS),--report build/signoff/$(block)$(if $(filter base,$(VARIANT)),,-$(VARIANT))/report.json) \
	  $(foreach corner,$(FLAT_CORNERS),--flat build/flat_timing/$(corner)/summary.tsv) \
	  $(foreach step,targets scan-shift-final rtl-checks,--own $(step)=$$(cat build/signoff_steps/$(step)))
	@failed=$$(grep -L -x 0 build/signoff_steps/*); [ -z "$$failed" ] || { echo "failed: $$(basename -a $$failed | tr '\n' ' ')"; exit 1; }

model:
	$(MAKE) -C formal

# Continuous integration
# Three lanes run side by side: the function checks, the group's flow with its checks, and the packer's flow with the top's netlist and
# the four-state, scan and target checks. The flows are mostly serial, so they take a thread each and the function lane the rest.
# Each step writes its log to build/ci and prints its time.
CI_LANES := ci-lane-function ci-lane-group ci-lane-packer
.PHONY: $(CI_LANES)
CI_FUNCTION_THREADS = $(if $(filter 1 2 3,$(THREADS)),1,$(shell echo $$(( $(THREADS) - 2 ))))
CI_JOBS = $(if $(filter 1 2,$(THREADS)),$(THREADS),3)

# $(1) threads, $(2) steps, run in order, each a make target
define ci_lane
	@mkdir -p build/ci
	@for step in $(2); do \
	  start=$$(date +%s); \
	  $(MAKE) -j1 --no-print-directory $$step THREADS=$(1) > build/ci/$$step.log 2>&1; status=$$?; \
	  echo "ci: $$step $$(( $$(date +%s) - start )) s$$([ $$status -eq 0 ] || echo ', failed')"; \
	  [ $$status -eq 0 ] || { grep -v '^  ' build/ci/$$step.log | tail -30; exit 1; }; \
	done
endef

ci:
	@start=$$(date +%s); \
	$(MAKE) -j1 --no-print-directory build/platform/lib.stamp && \
	$(MAKE) -j$(CI_JOBS) --no-print-directory $(CI_LANES) || exit 1; \
	echo "ci: $$(( $$(date +%s) - start )) s"

ci-lane-function:
	$(call ci_lane,$(CI_FUNCTION_THREADS),coverage-mutants coverage-enping_group coverage-enping_packer model-test)

ci-lane-group:
	$(call ci_lane,1,place-enping_group early-enping_group check-flow-fails check-floorplan check-floorplan-fails)

ci-lane-packer:
	$(call ci_lane,1,place-enping_packer early-enping_packer early-enping_top scan-shift-enping_packer targets-fails xcheck xcheck-fails \
	  scan-shift-fails check-scan-out check-scan-out-fails check-scan-in-fails)

model-test:
	python3 -m unittest tests/test_model.py

FORCE:

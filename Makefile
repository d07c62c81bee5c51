# ENPING-HPS build

THREADS ?= 4
VARIANT ?= base
BLOCKS := enping_group enping_packer enping_top
PARTITIONS := enping_group enping_packer

export FLOW_HOME ?= /opt/orfs/flow
export TMPDIR := /tmp

OPENROAD := openroad -no_init -exit -threads $(THREADS)
YOSYS := yosys -q
SIGNOFF := signoff run -j $(THREADS)
PYTHON_ODB := openroad -python -no_init -exit -threads $(THREADS)

.PHONY: all ci bench model signoff clean-% FORCE
.DELETE_ON_ERROR:

all: $(foreach block,$(PARTITIONS),place-$(block)) synth-enping_top

# Content stamps
# A stamp holds the hash of its inputs and of the stage's settings, and is rewritten only when that hash changes, so a stage reruns when what it reads has changed, not when a file was merely touched.
define write_stamp
	@mkdir -p $(dir $@)
	@hash=$$( { echo "$(STAMP_SETTINGS)"; cat $(filter-out FORCE,$^); } | sha256sum | cut -d' ' -f1); \
	if [ ! -f $@ ] || [ "$$(cat $@)" != "$$hash" ]; then echo $$hash > $@; fi
endef

STAMP_SETTINGS = $(VARIANT)

# Stage runner: log, time and stop with the tail of the log on failure
# $(1) block, $(2) stage name, $(3) command
define run_stage
	@mkdir -p build/$(1)/logs
	@echo "[$(1)] $(2)"
	@start=$$(date +%s); \
	if BLOCK=$(1) VARIANT=$(VARIANT) $(3) > build/$(1)/logs/$(2).log 2>&1; then \
	  echo "$(2) $$(( $$(date +%s) - start )) s" >> build/$(1)/logs/times.txt; \
	else \
	  grep -v '^  \|STA-1212' build/$(1)/logs/$(2).log | tail -25; echo "[$(1)] $(2) failed"; exit 1; \
	fi
endef

# Unpacked kit Liberty
KIT_LIBS := $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_[LRS]*VT_[SFT][SFT]_nldm_*.lib.gz)

build/platform/lib.stamp: $(KIT_LIBS)
	@mkdir -p build/platform/lib
	@for lib in $(KIT_LIBS); do gunzip -c $$lib > build/platform/lib/$$(basename $$lib .gz); done
	@touch $@

FLOW_COMMON := flow/lib/platform.tcl flow/lib/common.tcl

# Stages of one block
define block_rules
RTL_$(1) := $$(shell python3 -c 'import json; print(" ".join(json.load(open("designs/$(1).json"))["files"]))')

build/$(1)/stamps/synth: designs/$(1).json $$(RTL_$(1)) flow/lib/synth.tcl flow/lib/platform.tcl flow/$(1)/setup.tcl build/platform/lib.stamp FORCE
	$$(write_stamp)
build/$(1)/1_synth.v: build/$(1)/stamps/synth
	$$(call run_stage,$(1),synth,$(YOSYS) -l build/$(1)/logs/synth.yosys.log -c flow/lib/synth.tcl)

build/$(1)/stamps/scan: build/$(1)/1_synth.v flow/lib/scan.tcl $(FLOW_COMMON) flow/$(1)/setup.tcl FORCE
	$$(write_stamp)
build/$(1)/2_1_scan.odb: build/$(1)/stamps/scan
	$$(call run_stage,$(1),scan,$(OPENROAD) flow/lib/scan.tcl)

build/$(1)/stamps/floorplan: build/$(1)/2_1_scan.odb flow/lib/floorplan.tcl flow/lib/pins.tcl flow/$(1)/floorplan.tcl $(FLOW_COMMON) flow/$(1)/setup.tcl constraints/$(1).func.sdc FORCE
	$$(write_stamp)
build/$(1)/2_2_floorplan.odb: build/$(1)/stamps/floorplan
	$$(call run_stage,$(1),floorplan,$(OPENROAD) flow/lib/floorplan.tcl)

build/$(1)/stamps/tapcell: build/$(1)/2_2_floorplan.odb flow/lib/tapcell.tcl $(FLOW_COMMON) flow/$(1)/setup.tcl FORCE
	$$(write_stamp)
build/$(1)/2_3_tapcell.odb: build/$(1)/stamps/tapcell
	$$(call run_stage,$(1),tapcell,$(OPENROAD) flow/lib/tapcell.tcl)

build/$(1)/stamps/pdn: build/$(1)/2_3_tapcell.odb flow/lib/pdn.tcl $(wildcard flow/lib/grid_*.tcl) $(FLOW_COMMON) flow/$(1)/setup.tcl FORCE
	$$(write_stamp)
build/$(1)/2_floorplan.odb: build/$(1)/stamps/pdn
	$$(call run_stage,$(1),pdn,$(OPENROAD) flow/lib/pdn.tcl)

build/$(1)/stamps/global_place: build/$(1)/2_floorplan.odb flow/lib/global_place.tcl flow/lib/scan_stitch.tcl $(FLOW_COMMON) flow/$(1)/setup.tcl constraints/$(1).func.sdc FORCE
	$$(write_stamp)
build/$(1)/3_1_gplace.odb: build/$(1)/stamps/global_place
	$$(call run_stage,$(1),global_place,$(OPENROAD) flow/lib/global_place.tcl)

build/$(1)/stamps/place: build/$(1)/3_1_gplace.odb flow/lib/place.tcl $(FLOW_COMMON) flow/$(1)/setup.tcl constraints/$(1).func.sdc FORCE
	$$(write_stamp)
build/$(1)/3_place.odb: build/$(1)/stamps/place
	$$(call run_stage,$(1),place,$(OPENROAD) flow/lib/place.tcl)

.PHONY: synth-$(1) scan-$(1) floorplan-$(1) pdn-$(1) place-$(1) early-$(1) bench-$(1) signoff-$(1)
synth-$(1): build/$(1)/1_synth.v
scan-$(1): build/$(1)/2_1_scan.odb
floorplan-$(1): build/$(1)/2_floorplan.odb
pdn-$(1): build/$(1)/2_floorplan.odb
place-$(1): build/$(1)/3_place.odb

bench-$(1):
	$(SIGNOFF) signoff/$(1).toml --only lock,design,bench --out build/signoff/$(1).bench

signoff-$(1):
	$(SIGNOFF) signoff/$(1).toml --out build/signoff/$(1)

clean-$(1):
	rm -rf build/$(1)
endef

$(foreach block,$(BLOCKS),$(eval $(call block_rules,$(block))))

# Early sign-off
# The group is judged on its placed database. The packer and the top are judged on their synthesized netlists, which CI does not place.
early-enping_group: build/enping_group/3_place.odb
	$(SIGNOFF) signoff/enping_group.toml --early $< --out build/signoff/enping_group.early
early-enping_packer: build/enping_packer/3_place.odb
	$(SIGNOFF) signoff/enping_packer.toml --early $< --out build/signoff/enping_packer.early
early-enping_top: build/enping_top/1_synth.v build/enping_top/stamps/block_params
	$(SIGNOFF) signoff/enping_top.toml --early $< --out build/signoff/enping_top.early

# Top level
# Synthesis writes the partitions' default parameters on their instances, where OpenROAD and OpenSTA cannot read them, so the netlist is cleaned in place before any stage reads it.
build/enping_top/stamps/block_params: build/enping_top/1_synth.v flow/enping_top/block_params.py
	python3 flow/enping_top/block_params.py $< enping_group.BUFFER_WORDS=512
	@touch $@

# Provisional partition abstracts
# Until a partition writes its own abstract, the top plans with one drawn from the planned outline and pin sides. The script keeps a partition's own abstract, and an explicit rule for it takes precedence over these pattern rules.
TOP_ABSTRACTS := $(foreach block,$(PARTITIONS),build/$(block)/abstract/$(block).lef)

build/enping_top/partition_ports.v: designs/enping_top.json $(RTL_enping_top) flow/enping_top/partition_ports.tcl flow/enping_top/setup.tcl build/platform/lib.stamp
	@mkdir -p $(dir $@)
	$(YOSYS) -c flow/enping_top/partition_ports.tcl

define write_abstract
	@mkdir -p build/enping_top/logs
	@PARTITION=$* $(OPENROAD) flow/enping_top/abstract.tcl > build/enping_top/logs/abstract_$*.log 2>&1 || \
	  { tail -5 build/enping_top/logs/abstract_$*.log; exit 1; }
	@tail -1 build/enping_top/logs/abstract_$*.log
endef

build/enping_group/abstract/%.lef: build/enping_top/partition_ports.v flow/enping_top/abstract.tcl flow/enping_top/setup.tcl FORCE
	$(write_abstract)
build/enping_packer/abstract/%.lef: build/enping_top/partition_ports.v flow/enping_top/abstract.tcl flow/enping_top/setup.tcl FORCE
	$(write_abstract)

build/enping_top/stamps/scan: build/enping_top/stamps/block_params $(TOP_ABSTRACTS)

# Floorplan and scan targets
.PHONY: check-floorplan check-floorplan-fails
check-floorplan: build/enping_group/3_place.odb
	$(PYTHON_ODB) tools/check_floorplan.py --block enping_group --odb $< --settings flow/enping_group/setup.tcl

# A placed group held to a setup with the wrong layers, chain count and orientation must fail.
check-floorplan-fails: build/enping_group/3_place.odb
	@if $(PYTHON_ODB) tools/check_floorplan.py --block enping_group --odb $< \
	    --settings tests/cases/check_floorplan_bad/setup.tcl > build/enping_group/logs/check_floorplan_bad.log 2>&1; then \
	  cat build/enping_group/logs/check_floorplan_bad.log; echo "check_floorplan.py passed a bad floorplan"; exit 1; \
	else \
	  grep FAIL build/enping_group/logs/check_floorplan_bad.log; echo "check_floorplan.py rejects the bad case as it should"; \
	fi

# Project targets
# Each check runs on the newest input of each level. An input that is not built yet fails its check, so the rule fails until every level has its clock tree.
.PHONY: targets targets-fails
KIT_LEF := $(FLOW_HOME)/platforms/asap7/lef
newest = $(firstword $(wildcard $(addprefix build/$(1)/,$(2))) build/$(1)/$(lastword $(2)))

# $(1) label, $(2) log name, $(3) command, with only the verdict lines shown, or the log's tail when there are none
define target_check
	echo "== $(1)"; \
	$(3) > build/targets/$(2).log 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL)' build/targets/$(2).log || tail -5 build/targets/$(2).log; \
	[ $$status -eq 0 ] || failed=1;
endef

build/%/clock_arrivals.tsv: build/%/4_cts.odb tools/clock_arrivals.tcl $(FLOW_COMMON) flow/%/setup.tcl constraints/%.func.sdc
	BLOCK=$* $(OPENROAD) tools/clock_arrivals.tcl > build/$*/logs/clock_arrivals.log 2>&1

targets:
	@mkdir -p build/targets
	@failed=0; \
	for level in $(BLOCKS); do \
	  if [ -f build/$$level/4_cts.odb ]; then $(MAKE) --no-print-directory build/$$level/clock_arrivals.tsv || failed=1; \
	  else rm -f build/$$level/clock_arrivals.tsv; fi; \
	done; \
	$(call target_check,clock insertion and skew across the hierarchy,clock_tree,python3 tools/check_clock_tree.py build/enping_top/clock_arrivals.tsv \
	  --level enping_group=build/enping_group/clock_arrivals.tsv --level enping_packer=build/enping_packer/clock_arrivals.tsv) \
	$(call target_check,SLVT share,vt_share,python3 tools/check_vt_share.py $(foreach block,$(BLOCKS),$(call newest,$(block),3_place.v 1_synth.v))) \
	$(foreach block,$(PARTITIONS),$(call target_check,$(block) starting utilization,utilization_$(block),$(PYTHON_ODB) tools/check_utilization.py \
	  --block $(block) --odb build/$(block)/3_1_gplace.odb)) \
	$(call target_check,top outline and channels,top_outline,$(PYTHON_ODB) tools/check_top_outline.py \
	  --odb $(call newest,enping_top,3_place.odb 3_1_gplace.odb 2_floorplan.odb 2_3_tapcell.odb 2_2_floorplan.odb)) \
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

targets-fails:
	@mkdir -p build/targets
	python3 tools/check_clock_tree.py tests/cases/clock_tree_good/top.tsv \
	  --level enping_group=tests/cases/clock_tree_good/group.tsv --level enping_packer=tests/cases/clock_tree_good/packer.tsv
	$(call expect_failure,clock_tree_bad,SS insertion 634,python3 tools/check_clock_tree.py tests/cases/clock_tree_bad/top.tsv \
	  --level enping_group=tests/cases/clock_tree_bad/group.tsv --level enping_packer=tests/cases/clock_tree_bad/packer.tsv)
	$(call expect_failure,vt_share_bad,enping_group: SLVT 2 of 5,python3 tools/check_vt_share.py tests/cases/vt_share_bad/top.v tests/cases/vt_share_bad/group.v)
	$(call expect_failure,vt_share_unparsed,.*statement not understood,python3 tools/check_vt_share.py tests/cases/vt_share_bad/unparsed.v)
	$(call expect_failure,utilization_bad,enping_packer: utilization 75.0%,$(PYTHON_ODB) tools/check_utilization.py --block enping_packer \
	  --def tests/cases/utilization_bad/packer.def --lef $(KIT_LEF)/asap7_tech_1x_201209.lef --lef $(KIT_LEF)/asap7sc7p5t_28_L_1x_220121a.lef)
	$(call expect_failure,top_outline_bad,channel between u_group1 and u_packer 15.000,$(PYTHON_ODB) tools/check_top_outline.py --def tests/cases/top_outline_bad/top.def \
	  --lef $(KIT_LEF)/asap7_tech_1x_201209.lef --lef tests/cases/top_outline_bad/partitions.lef)
	@echo "targets-fails: every target check rejects its bad case"

# Four-state check
# Icarus simulates the RTL as Yosys elaborates it, since it cannot read the package's array parameters. The bad case takes the reset out of the egress clock-gate enables.
XCHECK_SOURCES := designs/enping_top.json $(RTL_enping_top) $(wildcard rtl/macros/*.sv) tools/rtl_verilog.tcl build/platform/lib.stamp
XCHECK_BENCH := tb/enping_xcheck_tb.v tb/asap7_icg_model.v
.PHONY: xcheck xcheck-fails

build/xsim/enping_top_rtl.v: $(XCHECK_SOURCES)
	@mkdir -p $(dir $@)
	OUTPUT=$@ $(YOSYS) -l build/xsim/rtl_verilog.log -c tools/rtl_verilog.tcl

build/xsim/bad/enping_top_rtl.v: $(XCHECK_SOURCES) tests/cases/xcheck_bad/egress_gate_without_reset.patch
	@rm -rf build/xsim/bad && mkdir -p build/xsim/bad
	cp -r rtl build/xsim/bad/rtl
	patch -s -d build/xsim/bad -p1 < tests/cases/xcheck_bad/egress_gate_without_reset.patch
	RTL_ROOT=build/xsim/bad OUTPUT=$@ $(YOSYS) -l build/xsim/bad/rtl_verilog.log -c tools/rtl_verilog.tcl

define xcheck_run
	iverilog -g2012 -DICG_UNKNOWN_ENABLE=enping_xcheck_tb.unknown_enable -o $(@D)/xcheck.vvp -s enping_xcheck_tb \
	  $(XCHECK_BENCH) $< 2> $(@D)/iverilog.log || { cat $(@D)/iverilog.log; exit 1; }
	vvp -n $(@D)/xcheck.vvp > $@
endef

build/xsim/xcheck.log: build/xsim/enping_top_rtl.v $(XCHECK_BENCH)
	$(xcheck_run)
build/xsim/bad/xcheck.log: build/xsim/bad/enping_top_rtl.v $(XCHECK_BENCH)
	$(xcheck_run)

xcheck: build/xsim/xcheck.log
	@grep -E '^xcheck|^(PASS|FAIL)' $<; grep -q '^PASS xcheck' $<

xcheck-fails: build/xsim/bad/xcheck.log
	@grep -E '^xcheck|^(PASS|FAIL)' $< | tail -3
	@if grep -q '^FAIL xcheck' $<; then echo "xcheck rejects the bad case as it should"; else echo "xcheck passed the bad case"; exit 1; fi

# Scan shift
# A pattern is shifted through every chain of a partition's netlist once its chains are stitched at global placement.
.PHONY: scan-shift scan-shift-fails
.SECONDARY: $(foreach block,$(PARTITIONS),build/$(block)/3_1_gplace.v)

build/%/3_1_gplace.v: build/%/3_1_gplace.odb
	echo "read_db $<; write_verilog $@" | $(OPENROAD) > build/$*/logs/write_gplace_netlist.log 2>&1

scan-shift-%: build/%/3_1_gplace.v
	python3 tools/scan_shift.py --netlist $< --chains build/$*/scan_chains.txt --work build/scan_shift/$*

scan-shift: $(foreach block,$(PARTITIONS),scan-shift-$(block))

scan-shift-fails: build/platform/lib.stamp
	@mkdir -p build/targets
	$(call expect_failure,scan_shift_bad,chain 1 ,python3 tools/scan_shift.py --netlist tests/cases/scan_shift_bad/netlist.v \
	  --chains tests/cases/scan_shift_bad/chains.txt --work build/scan_shift/bad)

# Groups of runs
bench: $(foreach block,$(BLOCKS),bench-$(block))

signoff: $(foreach block,$(BLOCKS),signoff-$(block))

model:
	$(MAKE) -C formal

ci:
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory bench model-test place-enping_packer early-enping_packer early-enping_top targets-fails xcheck xcheck-fails scan-shift-enping_packer scan-shift-fails || exit 1; \
	echo "ci: $$(( $$(date +%s) - start )) s"

# The group's flow, early sign-off and floorplan check join ci once rtl/enping_group.sv exists.
ci-group:
	$(MAKE) --no-print-directory place-enping_group early-enping_group check-floorplan check-floorplan-fails

model-test:
	python3 -m unittest tests/test_model.py

FORCE:

# Protocol models, checked with rumur outside CI

THREADS ?= 2
LIMIT := 480
BUILD := ../build/formal

RUMUR := rumur --quiet --threads $(THREADS) --deadlock-detection stuck
CC := cc -O2 -mcx16

MAKEFLAGS += --keep-going --no-print-directory

.PHONY: all specification replaced broken clean
.DELETE_ON_ERROR:

all: specification replaced broken

# Run settings
RULES := HEADER_RULE=2 STANDBY_RULE=2 WRAP_RULE=1 GUARD_RULE=1
COPIES_QUIET :=
COPIES_ERRORS := ERRORS=1 LONG_PACKETS=0
COPIES_CUTS := CUTS=1 LONG_PACKETS=0
COPIES_LANES := LANE_DROPS=1 LONG_PACKETS=0
PIPELINE_ERRORS :=
PIPELINE_CUTS := ERRORS=0 CUTS=1
PIPELINE_LANES := ERRORS=0 LANE_DROPS=1
PIPELINE_LONG := WORDS=3

# One run: $(1) name, $(2) model, $(3) constants as NAME=VALUE, $(4) the
# property it must fail on, empty when it must pass. The threads can meet
# the failures in any order, so a run that shows one hole in two ways lists
# both.
define check
$(BUILD)/$(1).result: $(2).m Makefile
	@mkdir -p $(BUILD)
	@cp $(2).m $(BUILD)/$(1).m
	@for setting in $(3); do \
	  name=$$$${setting%%=*}; value=$$$${setting#*=}; \
	  sed -i "s/^\(  $$$$name: \)[^;]*;/\1$$$$value;/" $(BUILD)/$(1).m; \
	  grep -q "^  $$$$name: $$$$value;" $(BUILD)/$(1).m || { echo "FAIL $(1): no constant $$$$name"; exit 1; }; \
	done
	@$(RUMUR) --output $(BUILD)/$(1).c $(BUILD)/$(1).m
	@$(CC) -o $(BUILD)/$(1) $(BUILD)/$(1).c -lpthread
	@start=$$$$(date +%s); \
	timeout $(LIMIT) $(BUILD)/$(1) > $(BUILD)/$(1).log 2>&1; status=$$$$?; \
	seconds=$$$$(( $$$$(date +%s) - start )); \
	states=$$$$(grep -o '[0-9]* states, ' $(BUILD)/$(1).log | tail -1 | cut -d' ' -f1); \
	failed=$$$$(grep -m1 -A2 'error trace for the error' $(BUILD)/$(1).log | tail -1 | sed 's/^[[:space:]]*//'); \
	if [ $$$$status -eq 124 ]; then \
	  echo "FAIL $(1): ran past $(LIMIT) s"; exit 1; \
	elif [ -z "$(4)" ] && [ $$$$status -eq 0 ]; then \
	  echo "PASS $(1): $$$$states states in $$$$seconds s" | tee $$@; \
	elif [ -n "$(4)" ] && [ $$$$status -ne 0 ] && echo "$$$$failed" | grep -q "$(4)"; then \
	  echo "PASS $(1): fails as it should ($$$$failed)" | tee $$@; \
	else \
	  grep 'not hit' $(BUILD)/$(1).log; \
	  echo "FAIL $(1): $$$${failed:-exit status $$$$status}, trace in $(BUILD)/$(1).log"; exit 1; \
	fi
endef

# The specification's rules, both compares
SPECIFICATION_RUNS :=
define specification_runs
SPECIFICATION_RUNS += copies-$(1)-quiet copies-$(1)-errors copies-$(1)-cuts copies-$(1)-lanes
SPECIFICATION_RUNS += pipeline-$(1)-errors pipeline-$(1)-cuts pipeline-$(1)-lanes
$$(eval $$(call check,copies-$(1)-quiet,copies,ECO=$(2) $(RULES) $(COPIES_QUIET)))
$$(eval $$(call check,copies-$(1)-errors,copies,ECO=$(2) $(RULES) $(COPIES_ERRORS)))
$$(eval $$(call check,copies-$(1)-cuts,copies,ECO=$(2) $(RULES) $(COPIES_CUTS)))
$$(eval $$(call check,copies-$(1)-lanes,copies,ECO=$(2) $(RULES) $(COPIES_LANES)))
$$(eval $$(call check,pipeline-$(1)-errors,pipeline,ECO=$(2) WRAP_RULE=1 GUARD_RULE=1 $(PIPELINE_ERRORS)))
$$(eval $$(call check,pipeline-$(1)-cuts,pipeline,ECO=$(2) WRAP_RULE=1 GUARD_RULE=1 $(PIPELINE_CUTS)))
$$(eval $$(call check,pipeline-$(1)-lanes,pipeline,ECO=$(2) WRAP_RULE=1 GUARD_RULE=1 $(PIPELINE_LANES)))
endef
$(eval $(call specification_runs,base,0))
$(eval $(call specification_runs,eco1,1))

# Three-word packets, where a word in error can come before the EOP and a
# packet can be taken over ahead of the new copy's written words
SPECIFICATION_RUNS += pipeline-base-long
$(eval $(call check,pipeline-base-long,pipeline,ECO=0 WRAP_RULE=1 GUARD_RULE=1 $(PIPELINE_LONG)))

# The rules they replaced, one per run with the others kept, must fail
REPLACED_RUNS := copies-header-commits-base copies-header-commits-eco1 copies-header-matched \
  copies-header-standby copies-header-search copies-wrap-duplicates pipeline-wrap-duplicates \
  copies-guard-received-words
$(eval $(call check,copies-header-commits-base,copies,ECO=0 HEADER_RULE=0 STANDBY_RULE=2 WRAP_RULE=1 GUARD_RULE=1 $(COPIES_ERRORS),new packet discarded as a duplicate))
$(eval $(call check,copies-header-commits-eco1,copies,ECO=1 HEADER_RULE=0 STANDBY_RULE=2 WRAP_RULE=1 GUARD_RULE=1 $(COPIES_ERRORS),new packet discarded as a duplicate))
$(eval $(call check,copies-header-matched,copies,ECO=1 HEADER_RULE=1 STANDBY_RULE=2 WRAP_RULE=1 GUARD_RULE=1 $(COPIES_ERRORS),every packet delivered or its loss counted))
$(eval $(call check,copies-header-standby,copies,ECO=0 HEADER_RULE=2 STANDBY_RULE=0 WRAP_RULE=1 GUARD_RULE=1 $(COPIES_ERRORS),closed a packet that arrived whole))
$(eval $(call check,copies-header-search,copies,ECO=0 HEADER_RULE=2 STANDBY_RULE=1 WRAP_RULE=1 GUARD_RULE=1 $(COPIES_ERRORS),closed a packet that arrived whole))
$(eval $(call check,copies-wrap-duplicates,copies,ECO=0 HEADER_RULE=2 STANDBY_RULE=2 WRAP_RULE=0 GUARD_RULE=1 $(COPIES_QUIET),new packet discarded as a duplicate))
$(eval $(call check,pipeline-wrap-duplicates,pipeline,ECO=0 WRAP_RULE=0 GUARD_RULE=1 $(PIPELINE_CUTS),new packet discarded as a duplicate))
$(eval $(call check,copies-guard-received-words,copies,ECO=0 HEADER_RULE=2 STANDBY_RULE=2 WRAP_RULE=1 GUARD_RULE=0 $(COPIES_QUIET),delivered twice\|delivered out of order))

# A base compare without its equality term must be caught
BROKEN_RUNS := copies-broken pipeline-broken
$(BUILD)/copies-mutant.m: copies.m
	@mkdir -p $(BUILD)
	@sed 's/^    return s > d;/    return s >= d;/' $< > $@
	@! cmp -s $< $@ || { echo "FAIL copies-broken: compare not found"; exit 1; }
$(BUILD)/pipeline-mutant.m: pipeline.m
	@mkdir -p $(BUILD)
	@sed 's/^    return s > d;/    return s >= d;/' $< > $@
	@! cmp -s $< $@ || { echo "FAIL pipeline-broken: compare not found"; exit 1; }
$(eval $(call check,copies-broken,$(BUILD)/copies-mutant,ECO=0 $(RULES),packet delivered twice))
$(eval $(call check,pipeline-broken,$(BUILD)/pipeline-mutant,ECO=0 WRAP_RULE=1 GUARD_RULE=1 $(PIPELINE_CUTS),packet delivered twice))

specification: $(foreach run,$(SPECIFICATION_RUNS),$(BUILD)/$(run).result)
replaced: $(foreach run,$(REPLACED_RUNS),$(BUILD)/$(run).result)
broken: $(foreach run,$(BROKEN_RUNS),$(BUILD)/$(run).result)

clean:
	rm -rf $(BUILD)

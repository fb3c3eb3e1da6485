# ==========================================================================
# Makefile
# Implementation flow of rfe_shard and rfe, synthesis to placement
# ==========================================================================

LEVEL   ?= rfe_shard
THREADS ?= 4
RTL_DIR ?= rtl

KIT     ?= /opt/orfs/flow/platforms/asap7
BUILD   ?= build/$(LEVEL)
KIT_DIR  = build/kit

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

export LEVEL THREADS KIT
export TMPDIR = /tmp
export QT_QPA_PLATFORM = offscreen
export BUILD_DIR = $(BUILD)

# --------------------------------------------------------------------------
# Kit
# --------------------------------------------------------------------------

VT_LIST  ?= LVT RVT SLVT
VT_TAGS   = $(patsubst %VT,%,$(VT_LIST))
PRIMARY   = $(word 1,$(VT_TAGS))
CORNER   ?= SS

LIB_KINDS = AO_%s_$(CORNER)_nldm_211120 INVBUF_%s_$(CORNER)_nldm_220122 \
            OA_%s_$(CORNER)_nldm_211120 SIMPLE_%s_$(CORNER)_nldm_211120
lib_names = $(foreach vt,$(VT_LIST),$(foreach kind,$(LIB_KINDS),$(subst %s,$(vt),$(kind))))

export TECH_LEF  = $(KIT)/lef/asap7_tech_1x_201209.lef
export STD_LEFS  = $(foreach tag,$(VT_TAGS),$(KIT)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef)
export STD_LIBS  = $(foreach name,$(call lib_names),$(KIT_DIR)/asap7sc7p5t_$(name).lib) \
                   $(foreach vt,$(VT_LIST),$(KIT)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_$(CORNER)_nldm_220123.lib)
export FLOP_LIB  = $(KIT)/lib/NLDM/asap7sc7p5t_SEQ_$(word 1,$(VT_LIST))_$(CORNER)_nldm_220123.lib

# The platform's list, plus DFFHQx4, which has no scan twin
export DONT_USE  = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFLQ* DFFASRHQN*

export TIE_HIGH      = TIEHIx1_ASAP7_75t_$(PRIMARY) H
export TIE_LOW       = TIELOx1_ASAP7_75t_$(PRIMARY) L
export PASS_BUFFER   = BUFx2_ASAP7_75t_$(PRIMARY) A Y
export ABC_DRIVER    = BUFx2_ASAP7_75t_$(PRIMARY)
export ABC_LOAD_FF   = 3.9
export TAP_CELL      = TAPCELL_ASAP7_75t_$(PRIMARY)
export SCAN_OUT_BUFFER = BUFx2_ASAP7_75t_$(PRIMARY)
export CLOCK_BUFFERS = BUFx4_ASAP7_75t_$(PRIMARY) BUFx8_ASAP7_75t_$(PRIMARY) BUFx12_ASAP7_75t_$(PRIMARY)
export CLOCK_PERIOD_PS = 941.17

$(KIT_DIR)/%.lib: $(KIT)/lib/NLDM/%.lib.gz
	@mkdir -p $(KIT_DIR)
	gzip -dc $< > $@

kit: $(filter $(KIT_DIR)/%,$(STD_LIBS))

# --------------------------------------------------------------------------
# Levels
# --------------------------------------------------------------------------

rfe_shard_MACROS     = fakeregfile_64x64 fakeram_256x128
rfe_shard_BLACKBOXES =
rfe_MACROS           = fakeram7_64x256 fakeram_256x64
rfe_BLACKBOXES       = rfe_shard

export TOP        = $(LEVEL)
export BLACKBOXES = $($(LEVEL)_BLACKBOXES)
export MACRO_LEFS = $(foreach m,$($(LEVEL)_MACROS),$(KIT)/lef/$(m).lef)
export MACRO_LIBS = $(foreach m,$($(LEVEL)_MACROS),$(KIT)/lib/NLDM/$(m).lib)

# Placed partitions enter the top as abstracts: LEF and a timing view a corner
rfe_PARTITIONS = rfe_shard
export PARTITION_LEFS = $(foreach p,$($(LEVEL)_PARTITIONS),build/$(p)/6_abstract.lef)
export PARTITION_LIBS = $(foreach p,$($(LEVEL)_PARTITIONS),build/$(p)/6_abstract_$(CORNER).lib)

# The parser checks a black box's body, so its macros must be known too
export CHILD_MACRO_LIBS = $(foreach b,$(BLACKBOXES),$(foreach m,$($(b)_MACROS),$(KIT)/lib/NLDM/$(m).lib))
export RTL_FILES  = $(shell python3 scripts/flow_rtl_files.py $(LEVEL) --rtl $(RTL_DIR))
export SDC        = constraints/$(LEVEL).flow.sdc

CONFIG   = flow/$(LEVEL).cfg.tcl flow/common.tcl
OPENROAD = openroad -no_splash -exit -threads $(THREADS)
STAMP    = python3 scripts/flow_stamp.py

# --------------------------------------------------------------------------
# Stages
# --------------------------------------------------------------------------

.PHONY: FORCE kit synth floorplan pdn scan place abstract abstract_corner all rfe_shard rfe
.PHONY: check check_floorplan check_floorplan_test clean_level run_script

synth:     $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
pdn:       $(BUILD)/3_pdn.odb
scan:      $(BUILD)/4_scan.odb
place:     $(BUILD)/5_place.odb $(BUILD)/5_place.png
abstract:  $(BUILD)/6_abstract.lef
all:       place

rfe_shard:
	$(MAKE) LEVEL=rfe_shard place abstract
rfe: rfe_shard
	$(MAKE) LEVEL=rfe place

# Each stamp holds the hash of its stage's inputs and is rewritten only when
# that changes, so a stage reruns on new content and never on a new date.
$(BUILD)/1.hash: FORCE | kit
	@$(STAMP) $@ --files flow/synth.tcl scripts/flow_cell_count.py $(RTL_FILES) \
	  --settings "$(VT_LIST) $(CORNER) $(DONT_USE) $(BLACKBOXES) $(MACRO_LIBS) $(CLOCK_PERIOD_PS)"
$(BUILD)/2.hash: $(BUILD)/1_synth.v FORCE
	@$(STAMP) $@ --files $< flow/floorplan.tcl $(CONFIG) $(SDC) $(PARTITION_LEFS) $(PARTITION_LIBS) \
	  --settings "$(VT_LIST) $(MACRO_LEFS)"
$(BUILD)/3.hash: $(BUILD)/2_floorplan.odb FORCE
	@$(STAMP) $@ --files $< flow/pdn.tcl flow/$(LEVEL).pdn.tcl $(CONFIG)
$(BUILD)/4.hash: $(BUILD)/3_pdn.odb FORCE
	@$(STAMP) $@ --files $< flow/scan.tcl $(CONFIG)
$(BUILD)/5.hash: $(BUILD)/4_scan.odb FORCE
	@$(STAMP) $@ --files $< flow/place.tcl flow/stitch.tcl $(CONFIG) $(SDC) $(PARTITION_LIBS) --settings "$(THREADS)"
$(BUILD)/6.hash: $(BUILD)/5_place.odb FORCE
	@$(STAMP) $@ --files $< flow/abstract.tcl $(CONFIG) $(SDC) --settings "$(ABSTRACT_CORNERS)"

$(BUILD)/1_synth.v: $(BUILD)/1.hash
	@mkdir -p $(BUILD)
	OUT_DIR=$(BUILD) yosys -q -c flow/synth.tcl -l $(BUILD)/1_synth.log > /dev/null || { tail -20 $(BUILD)/1_synth.log; exit 1; }
	python3 scripts/flow_cell_count.py $(BUILD)/1_synth.stat.json | tee $(BUILD)/1_synth.cells.txt

$(BUILD)/2_floorplan.odb: $(BUILD)/2.hash
	$(OPENROAD) flow/floorplan.tcl > $(BUILD)/2_floorplan.log 2>&1 || { tail -30 $(BUILD)/2_floorplan.log; exit 1; }
	@grep '^flow:' $(BUILD)/2_floorplan.log

$(BUILD)/3_pdn.odb: $(BUILD)/3.hash
	$(OPENROAD) flow/pdn.tcl > $(BUILD)/3_pdn.log 2>&1 || { tail -30 $(BUILD)/3_pdn.log; exit 1; }
	@grep '^flow:' $(BUILD)/3_pdn.log

$(BUILD)/4_scan.odb: $(BUILD)/4.hash
	$(OPENROAD) flow/scan.tcl > $(BUILD)/4_scan.log 2>&1 || { tail -30 $(BUILD)/4_scan.log; exit 1; }
	@grep '^flow:' $(BUILD)/4_scan.log

$(BUILD)/5_place.odb: $(BUILD)/5.hash
	$(OPENROAD) flow/place.tcl > $(BUILD)/5_place.log 2>&1 || { tail -30 $(BUILD)/5_place.log; exit 1; }
	@grep '^flow:' $(BUILD)/5_place.log

# Picture of the placed level, drawn off screen
$(BUILD)/5_place.png: $(BUILD)/5_place.odb flow/image.tcl
	$(OPENROAD) flow/image.tcl > $(BUILD)/5_place.image.log 2>&1 || { tail -30 $(BUILD)/5_place.image.log; exit 1; }

# Timing views, one session a corner
ABSTRACT_CORNERS = SS TT FF

$(BUILD)/6_abstract.lef: $(BUILD)/6.hash
	for corner in $(ABSTRACT_CORNERS); do \
	  $(MAKE) --no-print-directory CORNER=$$corner abstract_corner || exit 1; \
	done

abstract_corner: kit
	$(OPENROAD) flow/abstract.tcl > $(BUILD)/6_abstract_$(CORNER).log 2>&1 || { tail -30 $(BUILD)/6_abstract_$(CORNER).log; exit 1; }
	@grep '^flow:' $(BUILD)/6_abstract_$(CORNER).log

clean_level:
	rm -rf $(BUILD)

# --------------------------------------------------------------------------
# Checks
# --------------------------------------------------------------------------

check_floorplan:
	$(OPENROAD) scripts/check_floorplan.tcl

# The check must reject a database that breaks one rule
check_floorplan_test:
	@if CHECK_MUTATION=tests/cases/floorplan_bank_facing_edge.tcl $(OPENROAD) scripts/check_floorplan.tcl \
	    > $(BUILD)/check_floorplan_test.log 2>&1; then \
	  echo "check_floorplan_test: the damaged database passed"; exit 1; \
	fi
	@grep -q '^FAIL macro_orientation' $(BUILD)/check_floorplan_test.log || \
	  { echo "check_floorplan_test: failed for another reason"; tail -20 $(BUILD)/check_floorplan_test.log; exit 1; }
	@echo "check_floorplan_test: damaged database rejected on macro_orientation"

check: check_floorplan check_floorplan_test

# Any OpenROAD script in the level's environment, for inspection
run_script:
	$(OPENROAD) $(SCRIPT)

# --------------------------------------------------------------------------
# Gate on the placed level
# --------------------------------------------------------------------------

# Each mode's SDC, and the flow's, on the placed database: a constraint that
# matches nothing, an unconstrained endpoint, an illegal macro or an open
# supply pin stops the flow
GATE_MODES = func shift flow

gate: $(BUILD)/5_place.odb
	@for mode in $(GATE_MODES); do \
	  GATE_SDC=constraints/$(LEVEL).$$mode.sdc $(OPENROAD) flow/gate.tcl > $(BUILD)/gate_$$mode.log 2>&1; \
	  status=$$?; \
	  echo "gate $(LEVEL) $$mode:"; grep -E '^(PASS|FAIL|GATE|  )' $(BUILD)/gate_$$mode.log; \
	  [ $$status -eq 0 ] || exit 1; \
	done

# The gate must reject a damaged database and an unmatched constraint
gate_test: $(BUILD)/5_place.odb
	@if GATE_SDC=constraints/$(LEVEL).func.sdc GATE_EXTRA_SDC=tests/cases/gate_unmatched.sdc \
	    GATE_MUTATION=tests/cases/gate_damage.tcl $(OPENROAD) flow/gate.tcl \
	    > $(BUILD)/gate_test.log 2>&1; then \
	  echo "gate_test: the damaged database passed"; exit 1; \
	fi
	@for rule in sdc_objects constrained macros supply_pins; do \
	  grep -q "^FAIL $$rule" $(BUILD)/gate_test.log || \
	    { echo "gate_test: $$rule not caught"; tail -20 $(BUILD)/gate_test.log; exit 1; }; \
	done
	@echo "gate_test: damaged database rejected on sdc_objects, constrained, macros and supply_pins"

# --------------------------------------------------------------------------
# Tests and continuous integration
# --------------------------------------------------------------------------

.PHONY: gate gate_test test ci

test:
	python3 model/rfe_model.py --selftest
	python3 model/rfe_model.py check
	bash tests/unit/shard_tb.sh
	bash tests/unit/top_run.sh
	scripts/tb_bench.sh
	scripts/tb_test.sh latency sweep_loss
	tests/xprop/run.sh

ci:
	scripts/ci.sh $(THREADS)

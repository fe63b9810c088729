# ===========================================================================
# Makefile : build, checks and sign-off of the analytics engine
# ===========================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:
.SUFFIXES:

include tools/tools.mk

THREADS  := 8
TECH_DIR := build/tech

# The installed flow folder that holds the kit's platform
export FLOW_HOME ?= /opt/orfs/flow
STAMPS   := build/stamps

PE  := analytics_pe
TOP := analytics_engine

# Layout stages in order; each reads the database of the one before
STAGES := floorplan pdn scan_swap global_place scan_stitch detail_place \
          cts route eco final

# CI runs the partition's flow through global placement, the scan stitch
# and the legalizing detailed placement, since its checks want stitched
# chains and no cell in a keep-out.
CI_STAGE := detail_place

# Stage whose database gives the partition's abstract at the top; the top
# can start from an earlier one (make place-top PE_ABSTRACT_FROM=detail_place)
PE_ABSTRACT_FROM := final

.PHONY: merge-probe merge-misses merge-streaks pe-merge clock-report all tech synth-pe synth-top place-pe place-top abstract-pe abstract-top equiv-pe pictures \
        equiv-pe-placed equiv-top ci ci-flow ci-function-pe ci-function-top ci-early-pe \
        ci-early-top ci-floorplan signoff clean design-files FORCE \
        checks xcheck scan-shift-pe scan-shift-top vt-share gated-share withdrawn flat-timing \
        idle-power idle-power-pe idle-power-top floorplan-check root-gate count-instances stall-lines handoff memory-release cycle-counts

all: place-pe

# ---------------------------------------------------------------------------
# Content stamps
# ---------------------------------------------------------------------------

# A stage is redone when what it reads changes in content, not in date.
# The stamp of a stage holds the hashes of its inputs and its command
# words; it is rewritten only when they differ, and the stage depends on it.
#   $(call stamp,NAME,FILES,WORDS)
define stamp
$(STAMPS)/$(1).sha: FORCE $(2)
	@mkdir -p $$(@D)
	@{ printf '%s\n' $$(strip $(3)); sha256sum $(2); } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

FORCE:

# ---------------------------------------------------------------------------
# Technology
# ---------------------------------------------------------------------------

tech: $(TECH_DIR)/tech.tcl

$(eval $(call stamp,tech,scripts/tech_setup.tcl,'$(FLOW_HOME)'))

$(TECH_DIR)/tech.tcl: $(STAMPS)/tech.sha
	tclsh scripts/tech_setup.tcl $(TECH_DIR)

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

# RTL of each level, in the order of its design file
design_files = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)

PE_FILES  := $(call design_files,$(PE))
TOP_FILES := $(call design_files,$(TOP))

# The top is built with the partition as a black box
SYNTH_BLACKBOX_$(PE)  :=
SYNTH_BLACKBOX_$(TOP) := $(PE)

synth-pe: build/$(PE)/synth/netlist.v
synth-top: build/$(TOP)/synth/netlist.v

# $(call synthesis,DESIGN,FILES)
define synthesis
$(call stamp,synth-$(1),$(2) designs/$(1).json constraints/$(1).func.sdc \
    $(SYNTH_SCRIPT) tools/tools.mk $(TECH_DIR)/tech.tcl,\
    '$$(SYNTH_VERSION)' $(THREADS) '$(SYNTH_BLACKBOX_$(1))')

build/$(1)/synth/netlist.v: $(STAMPS)/synth-$(1).sha
	@mkdir -p build/$(1)/synth
	printf '%s\n' $(2) > build/$(1)/synth/files.txt
	DESIGN=$(1) TECH_DIR=$(TECH_DIR) THREADS=$(THREADS) \
	SYNTH_OUT=build/$(1)/synth SYNTH_FILES=build/$(1)/synth/files.txt \
	SYNTH_SDC=constraints/$(1).func.sdc SYNTH_BLACKBOX='$(SYNTH_BLACKBOX_$(1))' \
	    $$(SYNTH_RUN) > build/$(1)/synth/synth.log 2>&1 \
	    || { tail -30 build/$(1)/synth/synth.log; exit 1; }
	grep -h -e FLOW-040 -e "^synthesis:" build/$(1)/synth/synth.log
endef

$(eval $(call synthesis,$(PE),$(PE_FILES)))
$(eval $(call synthesis,$(TOP),$(TOP_FILES)))

# Every RTL file of a level is named in its design file
design-files:
	@for file in $(wildcard rtl/common/*.sv rtl/pe/*.sv); do \
	    grep -q "\"$$file\"" designs/$(PE).json || { echo "designs/$(PE).json lacks $$file"; exit 1; }; \
	done
	@for file in $(wildcard rtl/common/*.sv rtl/pe/*.sv rtl/top/*.sv); do \
	    grep -q "\"$$file\"" designs/$(TOP).json || { echo "designs/$(TOP).json lacks $$file"; exit 1; }; \
	done

# ---------------------------------------------------------------------------
# Layout
# ---------------------------------------------------------------------------

# The first stage reads the netlist, every later one the stage before it.
$(foreach index,$(shell seq 2 $(words $(STAGES))),\
    $(eval before_$(word $(index),$(STAGES)) := $(word $(shell expr $(index) - 1),$(STAGES))))

stage_input = $(if $(before_$(2)),build/$(1)/$(before_$(2)).odb,build/$(1)/synth/netlist.v)

# Views of the partition that the top's stages read
PE_ABSTRACT := build/$(PE)/abstract/$(PE).lef build/$(PE)/abstract/$(PE).ss.lib
PE_VIEWS := $(PE_ABSTRACT) build/$(PE)/abstract/$(PE).tt.lib build/$(PE)/abstract/$(PE).ff.lib
BLOCK_VIEWS_$(PE)  :=
BLOCK_VIEWS_$(TOP) := $(PE_VIEWS)

# Scripts that a stage sources beside its own
STAGE_FILES_cts   := flow/corners.tcl flow/clock_nets.tcl
STAGE_FILES_route := flow/corners.tcl
STAGE_FILES_eco   := flow/corners.tcl flow/clock_nets.tcl
STAGE_FILES_final := flow/corners.tcl flow/stream_gds.py

# $(call layout_stage,DESIGN,STAGE)
define layout_stage
$(call stamp,$(2)-$(1),$(call stage_input,$(1),$(2)) flow/$(2).tcl flow/common.tcl $(PNR_OPTIONS) \
    flow/settings/$(1).tcl constraints/$(1).func.sdc $(TECH_DIR)/tech.tcl \
    $(BLOCK_VIEWS_$(1)) $(STAGE_FILES_$(2)),'$$(PNR_VERSION)' $(THREADS))

build/$(1)/$(2).odb: $(STAMPS)/$(2)-$(1).sha
	@mkdir -p build/$(1)/logs
	DESIGN=$(1) BUILD_DIR=build/$(1) TECH_DIR=$(TECH_DIR) THREADS=$(THREADS) \
	SDC_FILE=constraints/$(1).func.sdc \
	    $$(PNR_RUN) flow/$(2).tcl > build/$(1)/logs/$(2).log 2>&1 \
	    || { tail -30 build/$(1)/logs/$(2).log; exit 1; }
	@test -s build/$(1)/$(2).def || { echo "flow/$(2).tcl wrote no build/$(1)/$(2).def"; exit 1; }
endef

$(foreach design,$(PE) $(TOP),$(foreach stage,$(STAGES),\
    $(eval $(call layout_stage,$(design),$(stage)))))

place-pe: build/$(PE)/detail_place.odb
place-top: build/$(TOP)/detail_place.odb

# A small picture of each level's final layout; the router draws none, so
# OpenROAD reads the DEF
pictures: build/$(PE)/final.png build/$(TOP)/final.png

# $(call picture,DESIGN)
define picture
build/$(1)/final.png: build/$(1)/final.odb flow/picture.tcl flow/settings/$(1).tcl
	QT_QPA_PLATFORM=offscreen DESIGN=$(1) BUILD_DIR=build/$(1) TECH_DIR=$(TECH_DIR) PICTURE=$$@ \
	    openroad -exit -no_init flow/picture.tcl > build/$(1)/logs/picture.log 2>&1 \
	    || { tail -20 build/$(1)/logs/picture.log; exit 1; }
endef

$(foreach design,$(PE) $(TOP),$(eval $(call picture,$(design))))

# Abstract of the partition for the top: its LEF and one timing view for
# each corner, each written in a session of its own

view_files_ss = build/$(PE)/abstract/$(PE).lef build/$(PE)/abstract/$(PE).ss.lib
view_files_tt = build/$(PE)/abstract/$(PE).tt.lib
view_files_ff = build/$(PE)/abstract/$(PE).ff.lib

# $(call abstract_view,CORNER)
define abstract_view
$(call stamp,abstract-$(1)-$(PE),build/$(PE)/$(PE_ABSTRACT_FROM).odb flow/abstract.tcl $(PNR_OPTIONS) \
    flow/common.tcl flow/settings/$(PE).tcl constraints/$(PE).func.sdc $(TECH_DIR)/tech.tcl,\
    '$$(PNR_VERSION)' $(THREADS) $(PE_ABSTRACT_FROM))

$(view_files_$(1)) &: $(STAMPS)/abstract-$(1)-$(PE).sha
	@mkdir -p build/$(PE)/abstract build/$(PE)/logs
	DESIGN=$(PE) BUILD_DIR=build/$(PE) TECH_DIR=$(TECH_DIR) THREADS=$(THREADS) \
	SDC_FILE=constraints/$(PE).func.sdc CORNER=$(1) ABSTRACT_FROM=$(PE_ABSTRACT_FROM) \
	    $$(PNR_RUN) flow/abstract.tcl > build/$(PE)/logs/abstract_$(1).log 2>&1 \
	    || { tail -30 build/$(PE)/logs/abstract_$(1).log; exit 1; }
endef

$(foreach corner,ss tt ff,$(eval $(call abstract_view,$(corner))))

abstract-pe: $(PE_VIEWS)

# Hand-off views of the engine: the routed top's LEF and one timing view for
# each corner, each written in a session of its own, from the final stage
TOP_VIEWS := $(foreach corner,ss tt ff,build/$(TOP)/abstract/$(TOP).$(corner).lib) \
             build/$(TOP)/abstract/$(TOP).lef

top_view_files_ss = build/$(TOP)/abstract/$(TOP).lef build/$(TOP)/abstract/$(TOP).ss.lib
top_view_files_tt = build/$(TOP)/abstract/$(TOP).tt.lib
top_view_files_ff = build/$(TOP)/abstract/$(TOP).ff.lib

# $(call top_view,CORNER)
define top_view
$(call stamp,abstract-$(1)-$(TOP),build/$(TOP)/final.odb flow/abstract.tcl $(PNR_OPTIONS) \
    flow/common.tcl flow/settings/$(TOP).tcl constraints/$(TOP).func.sdc $(TECH_DIR)/tech.tcl \
    $(PE_VIEWS),'$$(PNR_VERSION)' $(THREADS) final)

$(top_view_files_$(1)) &: $(STAMPS)/abstract-$(1)-$(TOP).sha
	@mkdir -p build/$(TOP)/abstract build/$(TOP)/logs
	DESIGN=$(TOP) BUILD_DIR=build/$(TOP) TECH_DIR=$(TECH_DIR) THREADS=$(THREADS) \
	SDC_FILE=constraints/$(TOP).func.sdc CORNER=$(1) ABSTRACT_FROM=final \
	    $$(PNR_RUN) flow/abstract.tcl > build/$(TOP)/logs/abstract_$(1).log 2>&1 \
	    || { tail -30 build/$(TOP)/logs/abstract_$(1).log; exit 1; }
endef

$(foreach corner,ss tt ff,$(eval $(call top_view,$(corner))))

abstract-top: $(TOP_VIEWS)

# ---------------------------------------------------------------------------
# Equivalence with the RTL
# ---------------------------------------------------------------------------

EQUIV_INPUTS = $(call EQUIV_FILES,$(1)) build/$(1)/synth/netlist.v $(TECH_DIR)/tech.tcl

equiv-pe: build/$(PE)/equiv/synth/PASS
# The scan chains must be stitched first: open scan inputs are refused.
equiv-pe-placed: build/$(PE)/equiv/$(CI_STAGE)/PASS
equiv-top: build/$(TOP)/equiv/synth/PASS

# $(call equivalence_synth,DESIGN)
define equivalence_synth
$(call stamp,equiv-synth-$(1),$(call EQUIV_INPUTS,$(1)),'$$(EQUIV_VERSION)' $(THREADS))

build/$(1)/equiv/synth/PASS: $(STAMPS)/equiv-synth-$(1).sha
	rm -f $$@
	DESIGN=$(1) TECH_DIR=$(TECH_DIR) THREADS=$(THREADS) SYNTH_BLACKBOX='$(SYNTH_BLACKBOX_$(1))' \
	    $$(EQUIV_RUN) $(1) synth build/$(1)/synth/netlist.v build/$(1)/equiv/synth
	touch $$@
endef

# $(call equivalence_layout,DESIGN,STAGE)
define equivalence_layout
build/$(1)/$(2).v: build/$(1)/$(2).odb $(NETLIST_FROM_DB_FILES)
	DB=build/$(1)/$(2).odb NETLIST=$$@ $$(NETLIST_FROM_DB) > build/$(1)/logs/$(2).netlist.log 2>&1 \
	    || { tail -20 build/$(1)/logs/$(2).netlist.log; exit 1; }

$(call stamp,equiv-$(2)-$(1),$(call EQUIV_INPUTS,$(1)) build/$(1)/$(2).v,'$$(EQUIV_VERSION)' $(THREADS))

build/$(1)/equiv/$(2)/PASS: $(STAMPS)/equiv-$(2)-$(1).sha
	rm -f $$@
	DESIGN=$(1) TECH_DIR=$(TECH_DIR) THREADS=$(THREADS) SYNTH_BLACKBOX='$(SYNTH_BLACKBOX_$(1))' \
	    $$(EQUIV_RUN) $(1) layout build/$(1)/$(2).v build/$(1)/equiv/$(2)
	touch $$@
endef

$(eval $(call equivalence_synth,$(PE)))
$(eval $(call equivalence_synth,$(TOP)))
$(eval $(call equivalence_layout,$(PE),detail_place))
$(eval $(call equivalence_layout,$(PE),final))
$(eval $(call equivalence_layout,$(TOP),final))

# ---------------------------------------------------------------------------
# Continuous integration
# ---------------------------------------------------------------------------

SIGNOFF_OUT := build/signoff

# Every step runs even when an earlier one fails, and ci fails if any did.
# The two function checks run beside the flow, so CI stays near 15 minutes.
CI_CHECKS := lock,design,bench,mutants,coverage

ci:
	$(MAKE) -k -j3 design-files ci-function-pe ci-function-top ci-flow root-gate pe-merge

ci-flow:
	$(MAKE) -k equiv-pe-placed ci-early-pe ci-early-top ci-floorplan

ci-function-pe ci-function-top: ci-function-%:
	signoff run signoff/$(LEVEL_$*).toml --only $(CI_CHECKS) --out $(SIGNOFF_OUT)/ci-$(LEVEL_$*)

LEVEL_pe  := $(PE)
LEVEL_top := $(TOP)

ci-early-pe: build/$(PE)/$(CI_STAGE).odb
	signoff run signoff/$(PE).toml --early build/$(PE)/$(CI_STAGE).def --out $(SIGNOFF_OUT)/$(PE).early

# The partition's views from the same placement let the top's early run
# judge the paths across its pins.
ci-early-top: build/$(TOP)/synth/netlist.v
	$(MAKE) abstract-pe PE_ABSTRACT_FROM=$(CI_STAGE)
	signoff run signoff/$(TOP).toml --early build/$(TOP)/synth/netlist.v --out $(SIGNOFF_OUT)/$(TOP).early

ci-floorplan: build/$(PE)/$(CI_STAGE).odb
	python3 flow/check_floorplan.py $(PE) --build build/$(PE) --stage $(CI_STAGE) --tech $(TECH_DIR)

# ---------------------------------------------------------------------------
# Project checks of the targets that sign-off does not measure
# ---------------------------------------------------------------------------

checks: xcheck root-gate scan-shift-pe scan-shift-top vt-share gated-share withdrawn flat-timing \
        idle-power floorplan-check count-instances stall-lines cycle-counts merge-probe merge-misses \
        merge-streaks

# Outline, utilization, aspect, channels, keep-outs, pins, layers and scan
# stitch of each routed level
floorplan-check: build/$(PE)/final.odb build/$(TOP)/final.odb
	python3 flow/check_floorplan.py $(PE) --build build/$(PE) --stage final --tech $(TECH_DIR)
	python3 flow/check_floorplan.py $(TOP) --build build/$(TOP) --stage final --tech $(TECH_DIR)

xcheck:
	SIM_RUN='$(SIM_RUN)' tools/xcheck.sh

# Placed instances of each level by origin, and the engine's total
count-instances: build/$(PE)/final.odb build/$(TOP)/final.odb $(PE_ABSTRACT)
	python3 scripts/count_instances.py --stage final

# Results of the memory release: the withdrawn shape in no built netlist,
# DEF or GDS, and every task's cycle count as the reference model gives it
memory-release: withdrawn cycle-counts

cycle-counts:
	signoff run signoff/$(TOP).toml --only bench --out $(SIGNOFF_OUT)/cycles
	python3 scripts/check_cycles.py $(SIGNOFF_OUT)/cycles/bench

# Lines held at a write stall in the bench's reorder run
stall-lines:
	scripts/check_stall_lines.sh build/checks/stall_lines

# 160 uneven MERGEs of the probe, each held to the plan's bound
merge-probe:
	scripts/merge_probe.sh build/checks/merge_probe

# The 30 probe data sets at L = 1 that release 1.7 took above the bound,
# each held to it
merge-misses:
	PROBE_SELECT=tests/probe/misses_l1.txt scripts/merge_probe.sh build/checks/merge_misses

# Four runs of 6,000 records in streaks of 1 to 9 at five latencies, each
# held to the bound
merge-streaks:
	PROBE_LONG=1 scripts/merge_probe.sh build/checks/merge_streaks

# Lone MERGE on PEs of 4, 8 and 12 query entries against the uneven bound
pe-merge:
	scripts/check_pe_merge.sh build/checks/pe_merge

# The top's ports with its root clock gate and with the gate held open
root-gate:
	scripts/check_root_gate.sh build/checks/root_gate

# Both on the routed layouts, whose chains the clock-tree stage reordered
scan-shift-pe: build/$(PE)/final.odb
	SIM_RUN='$(SIM_RUN)' python3 scripts/scan_shift.py $(PE) --stage final

scan-shift-top: build/$(TOP)/final.odb build/$(PE)/$(PE_ABSTRACT_FROM).odb $(PE_ABSTRACT)
	SIM_RUN='$(SIM_RUN)' python3 scripts/scan_shift.py $(TOP) --stage final --block-stage $(PE_ABSTRACT_FROM)

vt-share: build/$(PE)/synth/netlist.v build/$(PE)/detail_place.odb build/$(TOP)/synth/netlist.v
	python3 scripts/check_vt.py build/$(PE)/synth/netlist.v build/$(PE)/detail_place.def \
	    build/$(TOP)/synth/netlist.v

gated-share: build/$(PE)/synth/netlist.v build/$(PE)/detail_place.odb build/$(TOP)/synth/netlist.v $(PE_ABSTRACT)
	scripts/check_gating.sh $(PE)=build/$(PE)/synth/netlist.v $(PE)=build/$(PE)/detail_place.def \
	    $(TOP)=build/$(TOP)/synth/netlist.v

# Every netlist, DEF and GDS of both levels, once all are built
withdrawn: build/$(PE)/final.odb build/$(PE)/equiv/final/PASS $(PE_VIEWS) \
           build/$(TOP)/final.odb build/$(TOP)/equiv/final/PASS $(TOP_VIEWS)
	scripts/check_withdrawn.sh

# Idle against full-load cell power, from sign-off's power check on the
# bench's two windows (signoff/<level>-load.toml and -idle.toml)
idle-power: idle-power-pe idle-power-top

# The top's power reads the partition's, so its runs follow the partition's
# sign-off.
idle-power-pe: build/$(PE)/final.odb $(PE_VIEWS)
idle-power-top: build/$(TOP)/final.odb $(PE_VIEWS) | $(SIGNOFF_OUT)/$(PE)/report.json

idle-power-pe idle-power-top: idle-power-%:
	signoff run signoff/$(LEVEL_$*)-load.toml --only power --out $(SIGNOFF_OUT)/$(LEVEL_$*)-load
	signoff run signoff/$(LEVEL_$*)-idle.toml --only power --out $(SIGNOFF_OUT)/$(LEVEL_$*)-idle
	python3 scripts/idle_power.py $(LEVEL_$*) $(SIGNOFF_OUT)/$(LEVEL_$*)-load/report.json \
	    $(SIGNOFF_OUT)/$(LEVEL_$*)-idle/report.json

# Clock tree above the clock gates of each routed level, by master, level
# and sink, with the ungated flops by module (a report, not a check)
clock-report: build/reports/clock_tree.$(PE).txt build/reports/clock_tree.$(TOP).txt

build/reports/clock_tree.%.txt: build/%/final.odb scripts/clock_tree_report.tcl
	@mkdir -p build/reports
	REPORT_DESIGN=$* REPORT_INPUT=$< $(PNR_RUN) scripts/clock_tree_report.tcl > $@.log 2>&1 \
	    || { tail -5 $@.log; exit 1; }
	grep -h -e "^CLOCK" -e "^  " $@.log > $@
	cat $@

# Flat timing of the whole engine, each partition copy with its own
# parasitics, in both modes at SS and FF
FLAT_RUNS := $(foreach mode,func shift,$(foreach corner,ss ff,$(mode).$(corner)))

flat-timing: $(foreach run,$(FLAT_RUNS),build/flat/$(run).rpt)

build/flat/%.rpt: build/$(TOP)/final.odb build/$(PE)/final.odb scripts/flat_timing.tcl
	@mkdir -p build/flat
	TECH_DIR=$(TECH_DIR) MODE=$(word 1,$(subst ., ,$*)) CORNER=$(word 2,$(subst ., ,$*)) REPORT=$@.new \
	    $(PNR_RUN) -no_init scripts/flat_timing.tcl > build/flat/$*.log 2>&1 \
	    || { grep -h "FLAT" build/flat/$*.log; tail -5 build/flat/$*.log; exit 1; }
	grep -h "^FLAT" build/flat/$*.log
	mv $@.new $@

# ---------------------------------------------------------------------------
# Hand-off views
# ---------------------------------------------------------------------------

# Every view that chip integration takes, in one folder with a manifest
HANDOFF := build/handoff
CORNERS := ss tt ff

# $(call handoff_copy,TARGET,SOURCE,PREREQUISITE)
define handoff_copy
$(HANDOFF)/$(1): $(3)
	@mkdir -p $$(@D)
	cp $(2) $$@
HANDOFF_FILES += $(HANDOFF)/$(1)
endef

# $(call handoff_timing,DESIGN,MODE,CORNER)
define handoff_timing
$(HANDOFF)/timing/$(1).$(2).$(3).rpt: build/$(1)/final.odb scripts/handoff_views.tcl \
        constraints/$(1).$(2).sdc $(BLOCK_VIEWS_$(1))
	@mkdir -p $$(@D) build/$(1)/logs
	DESIGN=$(1) TECH_DIR=$(TECH_DIR) MODE=$(2) CORNER=$(3) REPORT=$$@.new \
	    $$(PNR_RUN) scripts/handoff_views.tcl > build/$(1)/logs/handoff.$(2).$(3).log 2>&1 \
	    || { tail -20 build/$(1)/logs/handoff.$(2).$(3).log; exit 1; }
	mv $$@.new $$@
HANDOFF_FILES += $(HANDOFF)/timing/$(1).$(2).$(3).rpt
endef

# $(call handoff_netlist,DESIGN)
define handoff_netlist
$(HANDOFF)/netlist/$(1).lvs.v: build/$(1)/final.odb scripts/handoff_views.tcl
	@mkdir -p $$(@D) build/$(1)/logs
	DESIGN=$(1) TECH_DIR=$(TECH_DIR) NETLIST=$$@ \
	    $$(PNR_RUN) scripts/handoff_views.tcl > build/$(1)/logs/handoff.netlist.log 2>&1 \
	    || { tail -20 build/$(1)/logs/handoff.netlist.log; rm -f $$@; exit 1; }
HANDOFF_FILES += $(HANDOFF)/netlist/$(1).lvs.v
endef

HANDOFF_FILES :=
VIEWS_$(PE)  := $(PE_VIEWS)
VIEWS_$(TOP) := $(TOP_VIEWS)

$(foreach design,$(PE) $(TOP),\
    $(eval $(call handoff_netlist,$(design)))\
    $(eval $(call handoff_copy,gds/$(design).gds,build/$(design)/final.gds,build/$(design)/final.odb))\
    $(eval $(call handoff_copy,netlist/$(design).v,build/$(design)/final.v,build/$(design)/final.odb))\
    $(eval $(call handoff_copy,scan/$(design).scan_chains.txt,build/$(design)/scan_chains.cts.txt,\
        build/$(design)/final.odb))\
    $(eval $(call handoff_copy,equiv/$(design).final.json,build/$(design)/equiv/final/report.json,\
        build/$(design)/equiv/final/PASS))\
    $(eval $(call handoff_copy,lef/$(design).lef,build/$(design)/abstract/$(design).lef,$(VIEWS_$(design))))\
    $(foreach corner,$(CORNERS),\
        $(eval $(call handoff_copy,spef/$(design).$(corner).spef,\
            build/$(design)/parasitics/final.$(corner).spef,build/$(design)/final.odb))\
        $(eval $(call handoff_copy,lib/$(design).$(corner).lib,\
            build/$(design)/abstract/$(design).$(corner).lib,$(VIEWS_$(design)))))\
    $(foreach mode,func shift,\
        $(eval $(call handoff_copy,sdc/$(design).$(mode).sdc,constraints/$(design).$(mode).sdc,\
            constraints/$(design).$(mode).sdc))\
        $(foreach corner,ss ff,$(eval $(call handoff_timing,$(design),$(mode),$(corner))))))
$(eval $(call handoff_copy,memories.txt,$(TECH_DIR)/memories.txt,$(TECH_DIR)/tech.tcl))

handoff: $(HANDOFF)/MANIFEST.txt

# Each file with its size and SHA-256, and the commit it was built from
$(HANDOFF)/MANIFEST.txt: $(HANDOFF_FILES)
	{ echo "# hand-off views of the analytics engine, commit $$(git describe --always --dirty)"; \
	  echo "# bytes  sha256  file"; \
	  cd $(HANDOFF) && find . -type f ! -name 'MANIFEST.txt*' -printf '%P\n' | sort \
	    | while read -r file; do \
	          printf '%s  %s  %s\n' "$$(stat -c %s "$$file")" "$$(sha256sum "$$file" | cut -d' ' -f1)" "$$file"; \
	      done; } > $@.new
	mv $@.new $@
	@echo "handoff: $$(grep -vc '^#' $@) files in $(HANDOFF)"

# ---------------------------------------------------------------------------
# Sign-off
# ---------------------------------------------------------------------------

# Every level to GDS, then the full sign-off, partition first. A release
# run records its figures: make -j3 signoff checks SIGNOFF_ARGS='--record -j 10'
SIGNOFF_ARGS :=
SIGNOFF_INPUTS := $(wildcard signoff/*.toml) signoff/pending $(wildcard constraints/*.sdc) \
                  $(wildcard tb/*.sv) $(wildcard tests/cases/*.case) $(wildcard rtl/*/*.sv)

# The partition's run is redone when its layout, views, RTL, bench or
# configuration change; the top's run reads its verdict.
$(SIGNOFF_OUT)/$(PE)/report.json: build/$(PE)/final.odb build/$(PE)/equiv/final/PASS $(PE_VIEWS) \
                                  $(SIGNOFF_INPUTS)
	signoff run $(SIGNOFF_ARGS) signoff/$(PE).toml

signoff: $(SIGNOFF_OUT)/$(PE)/report.json withdrawn handoff \
         build/$(TOP)/final.odb build/$(TOP)/equiv/final/PASS $(TOP_VIEWS)
	signoff run $(SIGNOFF_ARGS) signoff/$(TOP).toml

# ---------------------------------------------------------------------------
# Clean
# ---------------------------------------------------------------------------

clean:
	rm -rf $(TECH_DIR) $(STAMPS) build/$(PE) build/$(TOP) $(SIGNOFF_OUT)

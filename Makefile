# Maipo-CSIR: synthesis and layout of the slice and the top
#
# make synth-slice floorplan-slice place-slice cts-slice grt-slice route-slice abstract-slice
# make synth-top floorplan-top place-top cts-top grt-top route-top
# make images

include tools/tools.mk
include tools/equiv.mk
include flow/kit.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

RTL = $(sort $(wildcard rtl/*.v))
LANES ?=

# The slice view that the top reads: the routed slice after its ECO stage
SLICE_VIEW_FROM ?= eco
SLICE_VIEWS = build/csir_slice/views/csir_slice.lef $(foreach corner,ss tt ff,build/csir_slice/views/csir_slice_$(corner).lib \
  build/csir_slice/views/csir_slice_$(corner).insertion)

# The views that the top reads. Another folder holds a copy taken at one
# moment, so that the top can be laid out while the slice is rebuilt.
SLICE_VIEW_DIR ?= build/csir_slice/views
TOP_SLICE_VIEWS = $(addprefix $(SLICE_VIEW_DIR)/,$(notdir $(SLICE_VIEWS)))

# The register file's view leaves a 76 nm gap between its pins and its M4
# obstruction, beside its own M4 power rails. The router leads pins into that
# gap and breaks spacing there on about a thousand pins, so the layout reads a
# copy whose M4 obstruction covers the pins as the other memories' views do.
REGFILE_LEF = build/views/fakeregfile_128x64.lef
MACRO_LEFS := $(filter-out %/fakeregfile_128x64.lef,$(MACRO_LEFS)) $(REGFILE_LEF)

$(REGFILE_LEF): $(LEF_DIR)/fakeregfile_128x64.lef
	@mkdir -p $(@D)
	sed '/^ *OBS/,/^ *END/ s/^\( *\)RECT 0\.1 0 8\.260 33\.600 ;/\1RECT 0 0 8.360 33.600 ;/' $< > $@.new
	@test "$$(sed -n '/^ *OBS/,/^ *END/p' $@.new | grep -c 'RECT 0 0 8.360 33.600')" = 4 \
	  || { echo "$@: the M4 obstruction was not found in $<"; rm -f $@.new; exit 1; }
	mv $@.new $@

export FLOW_HOME PLATFORM_DIR LIB_DIR TECH_LEF CELL_LEFS MACRO_LEFS MACRO_LIBS MEMORIES
export LIBS_SS LIBS_TT LIBS_FF
export FLOW_DIR = flow
export CONSTRAINTS_DIR = constraints
export SIGNOFF_SDC_DIR = /opt/signoff

comma := ,

.PHONY: handoff all slice top images versions equiv-slice equiv-top clean-slice clean-top FORCE
.DELETE_ON_ERROR:

all: place-slice place-top

versions:
	@$(TOOL_VERSIONS)

# Stamps
# A stage's stamp holds one hash of the contents of its inputs and of its
# settings, and is rewritten only when that hash changes. The stage depends
# on the stamp, so make reruns it for a change of content, never for a date.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new.$$PPID
	@if cmp -s $@.new.$$PPID $@; then rm $@.new.$$PPID; else mv $@.new.$$PPID $@; echo "$(notdir $@): inputs changed"; fi
endef

# Layout stage $(2) of block $(1): its stamp, its run and its database
lib_scripts = flow/lib/common.tcl flow/lib/scan.tcl
define stage_rules
build/$(1)/stamps/$(2): $$($(1)_$(2)_inputs) FORCE
	$$(call stamp,$$($(1)_$(2)_inputs) $(lib_scripts) flow/lib/$(2).tcl flow/$(1)/setup.tcl tools/tools.mk,$(1) $(2))

build/$(1)/$(2).odb: build/$(1)/stamps/$(2)
	@mkdir -p build/$(1)/logs
	BLOCK=$(1) BUILD_DIR=build/$(1) NETLIST=build/$(1)/synth/$(1).v \
	BLOCK_LEFS="$$($(1)_block_lefs)" BLOCK_LIBS_SS="$$($(1)_block_libs_ss)" BLOCK_LIBS_FF="$$($(1)_block_libs_ff)" \
	$$(PNR) $$(PNR_LOG) build/$(1)/logs/$(2).log flow/lib/$(2).tcl
	$$($(1)_$(2)_after)
endef

# csir_slice
csir_slice_synth_inputs = $(RTL) $(SYNTH_SCRIPT) constraints/csir_slice.func.sdc
csir_slice_floorplan_inputs = build/csir_slice/synth/csir_slice.v $(REGFILE_LEF) flow/csir_slice/floorplan.tcl constraints/csir_slice.func.sdc
csir_slice_place_inputs = build/csir_slice/floorplan.odb constraints/csir_slice.func.sdc flow/csir_slice/column_file.tcl
csir_slice_cts_inputs = build/csir_slice/place.odb flow/csir_slice/clock.tcl constraints/csir_slice.func.sdc
csir_slice_grt_inputs = build/csir_slice/cts.odb constraints/csir_slice.func.sdc
csir_slice_route_inputs = build/csir_slice/grt.odb constraints/csir_slice.func.sdc
csir_slice_eco_inputs = build/csir_slice/route.odb flow/csir_slice/eco.tcl constraints/csir_slice.func.sdc
csir_slice_abstract_inputs = build/csir_slice/$(SLICE_VIEW_FROM).odb $(wildcard constraints/csir_slice.*.sdc)

# csir_top, with the slice as a hardened block
csir_top_synth_inputs = $(RTL) $(SYNTH_SCRIPT) constraints/csir_top.func.sdc
csir_top_block_lefs = $(SLICE_VIEW_DIR)/csir_slice.lef
csir_top_block_libs_ss = $(SLICE_VIEW_DIR)/csir_slice_ss.lib
csir_top_block_libs_ff = $(SLICE_VIEW_DIR)/csir_slice_ff.lib
# Every stage times the slices by their views, and the tree balances to their
# insertion delay, so each stage is redone when the views change.
csir_top_floorplan_inputs = build/csir_top/synth/csir_top.v flow/csir_top/floorplan.tcl constraints/csir_top.func.sdc \
  $(TOP_SLICE_VIEWS)
csir_top_place_inputs = build/csir_top/floorplan.odb constraints/csir_top.func.sdc $(TOP_SLICE_VIEWS)
csir_top_cts_inputs = build/csir_top/place.odb flow/csir_top/clock.tcl constraints/csir_top.func.sdc $(TOP_SLICE_VIEWS)
csir_top_grt_inputs = build/csir_top/cts.odb constraints/csir_top.func.sdc $(TOP_SLICE_VIEWS)
csir_top_route_inputs = build/csir_top/grt.odb constraints/csir_top.func.sdc $(TOP_SLICE_VIEWS)
csir_top_eco_inputs = build/csir_top/route.odb flow/csir_top/eco.tcl flow/csir_top/ports.tcl flow/csir_top/extract.tcl \
  flow/csir_top/report.tcl \
  constraints/csir_top.func.sdc constraints/csir_top.shift.sdc $(TOP_SLICE_VIEWS)
# After the ECO stage, the ingest port tree and hold at the ports in one
# session a corner and mode, then the stage's figures again, each on
# parasitics that OpenROAD extracts afresh from the stage's DEF
port_sessions = tree.ss.func hold.ss.func hold.ss.shift hold.tt.func hold.tt.shift hold.ff.func hold.ff.shift
port_extract = BLOCK_LEFS="$(csir_top_block_lefs)" EXTRACT_DEF=build/csir_top/eco.def EXTRACT_SPEF=build/csir_top/eco.ports.spef \
  openroad -no_splash -no_init -exit -threads $(THREADS) flow/csir_top/extract.tcl > build/csir_top/logs/eco_extract.log 2>&1
define csir_top_eco_after
for session in $(port_sessions); do \
	  step=$${session%%.*}; rest=$${session#*.}; \
	  $(port_extract) || exit 1; \
	  BLOCK=csir_top BUILD_DIR=build/csir_top PORT_STEP=$$step PORT_CORNER=$${rest%.*} PORT_MODE=$${rest#*.} \
	    PORT_SPEF=build/csir_top/eco.ports.spef BLOCK_LEFS="$(csir_top_block_lefs)" BLOCK_LIBS_SS="$(csir_top_block_libs_ss)" \
	    BLOCK_LIBS_TT="$(SLICE_VIEW_DIR)/csir_slice_tt.lib" BLOCK_LIBS_FF="$(csir_top_block_libs_ff)" \
	    $(PNR) $(PNR_LOG) build/csir_top/logs/eco_ports_$$session.log flow/csir_top/ports.tcl || exit 1; \
	  cat build/csir_top/reports/eco.ports.$$session.txt; \
	done
	$(port_extract)
	BLOCK=csir_top BUILD_DIR=build/csir_top PORT_SPEF=build/csir_top/eco.ports.spef BLOCK_LEFS="$(csir_top_block_lefs)" \
	  BLOCK_LIBS_SS="$(csir_top_block_libs_ss)" BLOCK_LIBS_FF="$(csir_top_block_libs_ff)" \
	  $(PNR) $(PNR_LOG) build/csir_top/logs/eco_report.log flow/csir_top/report.tcl
endef

# synthesis
define synth_rules
build/$(1)/stamps/synth: $$($(1)_synth_inputs) FORCE
	$$(call stamp,$$($(1)_synth_inputs) tools/tools.mk flow/kit.mk,$(1) $(LANES) $(SYNTH_EFFORT) $$($(1)_blackboxes))

build/$(1)/synth/$(1).v: build/$(1)/stamps/synth
	@mkdir -p build/$(1)/logs
	SYNTH_TOP=$(1) SYNTH_OUT=build/$(1)/synth SYNTH_THREADS=$(THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	SYNTH_SOURCES=rtl/$(1).v SYNTH_LIBRARY_DIR=rtl SYNTH_SDC=constraints/$(1).func.sdc \
	SYNTH_PARAMS="$(if $(LANES),LANES=$(LANES))" SYNTH_BLACKBOXES="$$($(1)_blackboxes)" \
	$$(SYNTH) $$(SYNTH_SCRIPT) > build/$(1)/logs/synth.log 2>&1 || { tail -20 build/$(1)/logs/synth.log; exit 1; }
	@cat build/$(1)/synth/cells_by_unit.txt
endef
csir_top_blackboxes = csir_slice

$(eval $(call synth_rules,csir_slice))
$(eval $(call synth_rules,csir_top))
$(eval $(call equiv_rules,csir_slice,slice,clk))
$(eval $(call equiv_rules,csir_top,top,clk$(comma) clk_reg,two clocks))
$(eval $(call equiv_unit_rules,csir_slice,slice,clk))
$(foreach unit,$(EQUIV_RTL_UNITS),$(eval $(call equiv_rtl_rules,$(unit))))
$(foreach block,csir_slice csir_top,$(foreach stage,floorplan place cts grt route eco,$(eval $(call stage_rules,$(block),$(stage)))))

# Views of the slice for the top: its abstract and one timing model a corner,
# each corner in a session of its own
build/csir_slice/stamps/abstract: $(csir_slice_abstract_inputs) FORCE
	$(call stamp,$(csir_slice_abstract_inputs) $(lib_scripts) flow/lib/abstract.tcl tools/tools.mk,csir_slice abstract $(SLICE_VIEW_FROM))

$(SLICE_VIEWS) &: build/csir_slice/stamps/abstract
	@mkdir -p build/csir_slice/logs
	for corner in ss tt ff; do \
	  BLOCK=csir_slice BUILD_DIR=build/csir_slice VIEW_FROM=$(SLICE_VIEW_FROM) VIEW_CORNER=$$corner \
	  $(PNR) $(PNR_LOG) build/csir_slice/logs/abstract_$$corner.log flow/lib/abstract.tcl || exit 1; \
	done

# GDS of a level's last stage: the kit's cells and each hardened block's own
# GDS as instances, the memories as black boxes
PYTHON_KLAYOUT ?= $(or $(PYTHON_EXE),python3)
csir_slice_final = eco
csir_top_final = eco
csir_top_gds_blocks = build/csir_slice/csir_slice.gds
# The memories have no layout, so they stand in the slice's GDS as its black
# boxes, and the top finds none of its own.
csir_slice_gds_blackbox = --blackbox 'fake*'
csir_top_gds_blackbox =

define gds_rules
build/$(1)/$(1).gds: build/$(1)/$$($(1)_final).odb scripts/gds_merge.py $$($(1)_gds_blocks)
	$(PYTHON_KLAYOUT) scripts/gds_merge.py --lyt $(LAYER_MAP) --def build/$(1)/$$($(1)_final).def \
	  $$(foreach lef,$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $$($(1)_block_lefs),--lef $$(lef)) \
	  $$(foreach gds,$(CELL_GDS) $$($(1)_gds_blocks),--gds $$(gds)) $$($(1)_gds_blackbox) --out $$@ \
	  > build/$(1)/logs/gds.log 2>&1 || { tail -5 build/$(1)/logs/gds.log; exit 1; }
endef
$(eval $(call gds_rules,csir_slice))
$(eval $(call gds_rules,csir_top))

# Hand-off views of the top for chip integration: abstract, one timing model
# a corner, netlist and SPEF of its last stage, beside its GDS
TOP_VIEWS = build/csir_top/views/csir_top.lef $(foreach corner,ss tt ff,build/csir_top/views/csir_top_$(corner).lib)
$(TOP_VIEWS) &: build/csir_top/$(csir_top_final).odb flow/lib/abstract.tcl
	@mkdir -p build/csir_top/logs
	for corner in ss tt ff; do \
	  BLOCK=csir_top BUILD_DIR=build/csir_top VIEW_FROM=$(csir_top_final) VIEW_CORNER=$$corner \
	  BLOCK_LEFS="$(csir_top_block_lefs)" BLOCK_LIBS_SS="$(csir_top_block_libs_ss)" \
	  BLOCK_LIBS_TT="$(SLICE_VIEW_DIR)/csir_slice_tt.lib" BLOCK_LIBS_FF="$(csir_top_block_libs_ff)" \
	  $(PNR) $(PNR_LOG) build/csir_top/logs/abstract_$$corner.log flow/lib/abstract.tcl || exit 1; \
	done

# Everything chip integration takes, gathered in build/handoff with a list of
# checksums: each level's GDS, abstract, timing model a corner, netlist and
# SPEF of its last stage, and its SDC a mode. The top's GDS holds the slices'
# layouts.
HANDOFF = build/handoff
HANDOFF_FILES = build/csir_slice/csir_slice.gds $(SLICE_VIEWS) build/csir_slice/views/csir_slice.v \
  build/csir_slice/views/csir_slice.spef constraints/csir_slice.func.sdc constraints/csir_slice.shift.sdc \
  build/csir_top/csir_top.gds $(TOP_VIEWS) build/csir_top/views/csir_top.v build/csir_top/views/csir_top.spef \
  constraints/csir_top.func.sdc constraints/csir_top.shift.sdc

handoff: gds-slice gds-top $(SLICE_VIEWS) $(TOP_VIEWS)
	@rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)/csir_slice $(HANDOFF)/csir_top
	@for file in $(HANDOFF_FILES); do \
	  test -s $$file || { echo "handoff: $$file is missing or empty"; exit 1; }; \
	  case $$(basename $$file) in csir_slice*) level=csir_slice;; *) level=csir_top;; esac; \
	  cp $$file $(HANDOFF)/$$level/; \
	done
	@cd $(HANDOFF) && sha256sum */* > SHA256SUMS && cat SHA256SUMS

# Generated tables of the integration notes: pins and supplies from both
# abstracts, and the top's clock arrivals at each corner timed on
# the hand-off netlist and SPEF with the slice's models. The slack of the
# slice's port groups comes from the flat timing of make signoff. The views
# are taken as they stand, so run it after make handoff.
INTEGRATION_VIEWS ?= build
INTEGRATION_DIR ?= build/integration
INTEGRATION_SOURCE ?= $(INTEGRATION_VIEWS)
INTEGRATION_FLAT_TIMING ?= build/checks/flat_timing.txt
INTEGRATION_FLAT_SOURCE ?= $(INTEGRATION_SOURCE)
.PHONY: integration-tables
integration-tables:
	@test -s $(INTEGRATION_FLAT_TIMING) || { echo "integration-tables: no flat timing in $(INTEGRATION_FLAT_TIMING)"; exit 1; }
	@mkdir -p $(INTEGRATION_DIR)
	for corner in ss tt ff; do \
	  ARRIVAL_CORNER=$$corner ARRIVAL_OUT=$(INTEGRATION_DIR)/arrival_$$corner.txt \
	  ARRIVAL_NETLIST=$(INTEGRATION_VIEWS)/csir_top/views/csir_top.v ARRIVAL_SPEF=$(INTEGRATION_VIEWS)/csir_top/views/csir_top.spef \
	  ARRIVAL_SLICE_LIB=$(INTEGRATION_VIEWS)/csir_slice/views/csir_slice_$$corner.lib ARRIVAL_SDC=constraints/csir_top.func.sdc \
	  $(PNR) scripts/clock_arrival.tcl > $(INTEGRATION_DIR)/arrival_$$corner.log 2>&1 \
	    || { tail -5 $(INTEGRATION_DIR)/arrival_$$corner.log; exit 1; }; \
	done
	python3 scripts/integration_tables.py --source "$(INTEGRATION_SOURCE)" \
	  --slice-lef $(INTEGRATION_VIEWS)/csir_slice/views/csir_slice.lef --top-lef $(INTEGRATION_VIEWS)/csir_top/views/csir_top.lef \
	  --arrivals $(foreach corner,ss tt ff,$(INTEGRATION_DIR)/arrival_$(corner).txt) \
	  --slice-libs $(foreach corner,ss tt ff,$(INTEGRATION_VIEWS)/csir_slice/views/csir_slice_$(corner).lib) \
	  --slice-insertions $(foreach corner,ss tt ff,$(INTEGRATION_VIEWS)/csir_slice/views/csir_slice_$(corner).insertion) \
	  --top-libs $(foreach corner,ss tt ff,$(INTEGRATION_VIEWS)/csir_top/views/csir_top_$(corner).lib) \
	  --top-insertions $(foreach corner,ss tt ff,$(INTEGRATION_VIEWS)/csir_top/views/csir_top_$(corner).insertion) \
	  --flat-timing $(INTEGRATION_FLAT_TIMING) --flat-source "$(INTEGRATION_FLAT_SOURCE)" \
	  > $(INTEGRATION_DIR)/integration_tables.inc
	cp $(INTEGRATION_DIR)/integration_tables.inc doc/integration_tables.inc

# targets by level and stage
synth-slice: build/csir_slice/synth/csir_slice.v
floorplan-slice: build/csir_slice/floorplan.odb
place-slice: build/csir_slice/place.odb
cts-slice: build/csir_slice/cts.odb
grt-slice: build/csir_slice/grt.odb
route-slice: build/csir_slice/route.odb
gds-slice: build/csir_slice/csir_slice.gds
eco-slice: build/csir_slice/eco.odb
abstract-slice: $(SLICE_VIEWS)
synth-top: build/csir_top/synth/csir_top.v
floorplan-top: build/csir_top/floorplan.odb
place-top: build/csir_top/place.odb
cts-top: build/csir_top/cts.odb
grt-top: build/csir_top/grt.odb
route-top: build/csir_top/route.odb
gds-top: build/csir_top/csir_top.gds
eco-top: build/csir_top/eco.odb
slice: route-slice
top: route-top

# Landing gate of a level at a stage, one session a mode; every session runs
# and the target fails if any failed.
GATE_STAGE ?= eco
.PHONY: gate-slice gate-top
gate-slice gate-top: gate-%:
	@failed=0; for mode in func shift; do \
	  BLOCK=csir_$* BUILD_DIR=build/csir_$* GATE_STAGE=$(GATE_STAGE) GATE_MODE=$$mode GATE_PENDING=tb/pending \
	  BLOCK_LEFS="$(csir_$*_block_lefs)" BLOCK_LIBS_SS="$(csir_$*_block_libs_ss)" BLOCK_LIBS_FF="$(csir_$*_block_libs_ff)" \
	    $(PNR) $(PNR_LOG) build/csir_$*/logs/gate_$(GATE_STAGE)_$$mode.log flow/lib/gate.tcl > /dev/null || failed=1; \
	  cat build/csir_$*/reports/$(GATE_STAGE).gate.$$mode.txt 2>/dev/null || { echo "gate: no report in $$mode mode"; failed=1; }; \
	done; exit $$failed

# pictures of the placed and routed layouts, drawn by OpenROAD from the DEF
# without the power grid, which would hide the cells, then scaled down for
# the documents
IMAGES = doc/images/csir_slice_place.png doc/images/csir_top_place.png doc/images/csir_slice_eco.png doc/images/csir_top_eco.png
images: $(IMAGES)

define image_rule
doc/images/$(1)_$(2).png: build/$(1)/$(2).odb flow/lib/image.tcl flow/lib/picture.awk
	@mkdir -p $$(@D)
	awk -f flow/lib/picture.awk build/$(1)/$(2).def > build/$(1)/$(2).image.def
	BLOCK=$(1) DEF=build/$(1)/$(2).image.def IMAGE=build/$(1)/$(2).png BLOCK_LEFS="$$($(1)_block_lefs)" \
	QT_QPA_PLATFORM=offscreen openroad -no_splash -no_init -exit flow/lib/image.tcl > build/$(1)/logs/image_$(2).log 2>&1
	convert build/$(1)/$(2).png -resize 600x -colors 64 $$@
endef
$(foreach block,csir_slice csir_top,$(foreach stage,place eco,$(eval $(call image_rule,$(block),$(stage)))))

clean-slice:
	rm -rf build/csir_slice
clean-top:
	rm -rf build/csir_top

# The landing checks: every step of ci.mk in order, each with its time
ci:
	$(MAKE) --no-print-directory -f Makefile -f ci.mk ci-all

# checks beside sign-off: scan shift, reset, layout figures, flat timing
include checks.mk

# Whole sign-off from the committed files: both levels to GDS with their ECO
# stages, the slice's whole sign-off run, then the top's (one at a time, as
# the machine's memory allows), then our own checks on the ECO stages with
# extracted parasitics. Every step runs; the target fails unless both runs
# end SIGNOFF PASS and every check passes.
SIGNOFF_THREADS ?= 4
SIGNOFF_ARGS ?=
SIGNOFF_LOGS = build/logs

.PHONY: signoff
signoff:
	@mkdir -p $(SIGNOFF_LOGS)
	$(MAKE) --no-print-directory gds-slice abstract-slice gds-top THREADS=$(SIGNOFF_THREADS)
	@failed=0; \
	for level in csir_slice csir_top; do \
	  echo "signoff: $$level"; \
	  signoff run signoff/$$level.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS) > $(SIGNOFF_LOGS)/signoff_$$level.log 2>&1; \
	  verdict=$$(grep '^SIGNOFF ' $(SIGNOFF_LOGS)/signoff_$$level.log | tail -1); \
	  grep -E '^(FAIL|OPEN|ERROR) ' $(SIGNOFF_LOGS)/signoff_$$level.log; \
	  echo "signoff: $$level: $${verdict:-no verdict}"; \
	  case "$$verdict" in "SIGNOFF PASS "*) ;; *) failed=1 ;; esac; \
	done; \
	$(MAKE) --no-print-directory spef-slice spef-top CHECK_STAGE=eco THREADS=$(SIGNOFF_THREADS) || failed=1; \
	$(MAKE) --no-print-directory -k checks CHECK_STAGE=eco THREADS=$(SIGNOFF_THREADS) \
	  CHECK_SLICE_SPEF=build/csir_slice/eco.spef CHECK_TOP_SPEF=build/csir_top/eco.spef || failed=1; \
	if [ $$failed = 0 ]; then echo "signoff: both levels SIGNOFF PASS, every check passed"; \
	else echo "signoff: FAILED (logs in $(SIGNOFF_LOGS))"; fi; \
	exit $$failed

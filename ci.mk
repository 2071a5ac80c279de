# Landing checks, run by .ci/run as `make ci`

UNITS = csir_mac_lane csir_rsqrt csir_sequencer csir_fit csir_align csir_cov csir_subspace \
  csir_gram_schmidt csir_ref_update csir_slice csir_spine

# Steps in the order that fails fastest: the quick checks first, then each
# level's layout with its checks as soon as their input exists. The slice
# runs through detailed routing and the ECO stage, then its landing gate, and
# its views from the ECO stage go to the top, which runs through detailed
# routing, its ECO stage and its own landing gate. Each level's last netlist
# is then proved equal to its RTL, the slice's unit by unit, and the hand-off
# views are built last.
CI_STEPS = ci-model ci-lint ci-gate-proofs ci-lane-shift ci-static ci-lock ci-units ci-function-slice ci-function-top \
  ci-place-slice ci-early-slice ci-floorplan-slice ci-mutants-slice \
  ci-cts-slice ci-grt-slice ci-route-slice ci-eco-slice ci-gate-slice ci-equiv-slice \
  ci-place-top ci-early-top ci-mutants-top ci-floorplan-top ci-cts-top \
  ci-grt-top ci-route-top ci-eco-top ci-gate-top ci-equiv-top ci-handoff

# The steps that build nothing that make tracks, and only read what earlier
# steps built, start in their turn and run beside the steps that follow them,
# each with its own sign-off folder and at most CI_BESIDE_JOBS cores. They
# have no make prerequisites, since the order of CI_STEPS builds their inputs
# and a second make must not judge the layout's stamps while the first
# rebuilds them. The RTL equivalence with release 1.1 spends most of its time
# in one single-threaded proof, so it runs beside the others from the start.
# scripts/ci_steps.sh waits for all of them, and the first failure of any
# step ends the run.
CI_BESIDE = ci-gate-proofs ci-units ci-function-slice ci-function-top ci-early-slice ci-mutants-slice \
  ci-early-top ci-mutants-top
CI_START = ci-equiv-rtl
CI_BESIDE_JOBS = 4
CI_SIGNOFF = build/ci/signoff

CI_MAKE = $(MAKE) --no-print-directory -f Makefile -f ci.mk

.PHONY: ci-all $(CI_STEPS) $(CI_START)

ci-all:
	@mkdir -p build/ci
	CI_STEPS="$(CI_STEPS)" CI_BESIDE="$(CI_BESIDE)" CI_START="$(CI_START)" CI_LOG_DIR=build/ci \
	  scripts/ci_steps.sh "$(CI_MAKE)"

# reference model
ci-model:
	python3 -m pytest -q -p no:cacheprovider tests/model

# coding rule on part-selects
ci-lint:
	$(MAKE) check-selects

# the units changed since release 1.1, proved equal to their release RTL
ci-equiv-rtl:
	$(MAKE) equiv-rtl EQUIV_RTL_JOBS=$(CI_BESIDE_JOBS)

# the clock gates' hold proofs with their failing cases
ci-gate-proofs:
	$(MAKE) check-gate-proofs GATE_JOBS=$(CI_BESIDE_JOBS)

# the MAC lane without its product shift against the release 1.1 lane
ci-lane-shift:
	$(MAKE) check-lane-shift

# Static channels: every static case must stitch in the model and in the
# testbench.
ci-static:
	$(MAKE) check-static

# unit testbenches at the planned lane count, the Gram-Schmidt passes held to
# the schedule's longest (plan, "Schedule of one hop")
GS_PASS_CYCLES = 5858

ci-units:
	@for unit in $(UNITS); do \
	  args=; \
	  if [ $$unit = csir_gram_schmidt ]; then args=+max_pass_cycles=$(GS_PASS_CYCLES); fi; \
	  BUILD=build/unit/$$unit scripts/run_unit.sh $$unit $$args > build/unit.$$unit.log 2>&1 \
	    && echo "unit $$unit: pass" \
	    || { tail -20 build/unit.$$unit.log; echo "unit $$unit: FAIL"; exit 1; }; \
	done

# sign-off: lock, design, the top-level bench and its coverage of the RTL at
# both levels
ci-lock:
	signoff lock

ci-function-top:
	signoff run signoff/csir_top.toml --only lock,design,bench,coverage -j $(CI_BESIDE_JOBS) \
	  --out $(CI_SIGNOFF)/function-top

ci-function-slice:
	signoff run signoff/csir_slice.toml --only lock,design,bench,coverage -j $(CI_BESIDE_JOBS) \
	  --out $(CI_SIGNOFF)/function-slice

# mutants of each level's synthesized netlist against the sign-off bench; a
# score that tb/pending lists ends the check open, which passes here
ci-mutants-slice:
	signoff run signoff/csir_slice.toml --only mutants -j $(CI_BESIDE_JOBS) --out $(CI_SIGNOFF)/mutants-slice

ci-mutants-top:
	signoff run signoff/csir_top.toml --only mutants -j $(CI_BESIDE_JOBS) --out $(CI_SIGNOFF)/mutants-top

# layout at full size, as far as each level goes today
ci-place-slice: place-slice
ci-cts-slice: cts-slice
ci-grt-slice: grt-slice
ci-route-slice: route-slice
ci-eco-slice: eco-slice
ci-place-top: place-top
ci-cts-top: cts-top
ci-grt-top: grt-top
ci-route-top: route-top
ci-eco-top: eco-top

# Landing gate of the slice's last stage: constraints, unconstrained
# endpoints, macros, supplies, unrouted nets, router violations and slack in
# both modes, failing on a miss that tb/pending does not list
ci-gate-slice: ci-eco-slice
	$(MAKE) gate-slice GATE_STAGE=eco

ci-gate-top: ci-eco-top
	$(MAKE) gate-top GATE_STAGE=eco

# constraints and taps of each placed level
ci-early-slice:
	signoff run signoff/csir_slice.toml --early build/csir_slice/place.def -j $(CI_BESIDE_JOBS) \
	  --out $(CI_SIGNOFF)/early-slice

ci-early-top:
	signoff run signoff/csir_top.toml --early build/csir_top/place.def -j $(CI_BESIDE_JOBS) \
	  --out $(CI_SIGNOFF)/early-top

# floorplan, pin and scan targets of each placed level
ci-floorplan-slice: ci-place-slice
	CHECK_LEVEL=slice $(PNR) $(PNR_LOG) build/floorplan_check_slice.log scripts/check_floorplan.tcl

ci-floorplan-top: ci-place-top
	CHECK_LEVEL=top $(PNR) $(PNR_LOG) build/floorplan_check_top.log scripts/check_floorplan.tcl

# equivalence of each level's last netlist with its RTL
# The whole slice gave no answer within an hour, so it is proved one unit of
# registers at a time.
ci-equiv-slice: ci-eco-slice
	$(MAKE) equiv-slice-units EQUIV_LAYOUT_STAGE=eco

ci-equiv-top: ci-eco-top
	$(MAKE) equiv-top-layout EQUIV_LAYOUT_STAGE=eco

# every view that chip integration takes, from this checkout
ci-handoff: ci-eco-top
	$(MAKE) handoff

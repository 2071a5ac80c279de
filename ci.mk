# Landing checks, run by .ci/run as `make ci`

UNITS = csir_mac_lane csir_rsqrt csir_fit csir_align csir_cov csir_subspace \
  csir_gram_schmidt csir_ref_update csir_slice csir_spine

CI_STEPS = ci-model ci-units ci-lock ci-function-top ci-function-slice

.PHONY: ci $(CI_STEPS)

ci: $(CI_STEPS)
	@echo "ci: $(words $(CI_STEPS)) passed, 0 failed"

# reference model
ci-model:
	python3 -m pytest -q -p no:cacheprovider tests/model

# unit testbenches at the planned lane count
ci-units:
	@for unit in $(UNITS); do \
	  BUILD=build/unit/$$unit scripts/run_unit.sh $$unit > build/unit.$$unit.log 2>&1 \
	    && echo "unit $$unit: pass" \
	    || { tail -20 build/unit.$$unit.log; echo "unit $$unit: FAIL"; exit 1; }; \
	done

# sign-off: lock, design and the top-level bench at both levels
ci-lock:
	signoff lock

ci-function-top:
	signoff run signoff/csir_top.toml --only lock,design,bench

ci-function-slice:
	signoff run signoff/csir_slice.toml --only lock,design,bench

# layout at full size, as far as each level goes today
ci-flow-slice: place-slice
ci-flow-top: place-top

# constraints and taps of each placed level
ci-early-slice: ci-flow-slice
	signoff run signoff/csir_slice.toml --early build/csir_slice/place.def

ci-early-top: ci-flow-top
	signoff run signoff/csir_top.toml --early build/csir_top/place.def

# equivalence of the slice netlist with its RTL
ci-equiv-slice: ci-flow-slice
	$(MAKE) equiv-slice

# floorplan, pin and scan targets of the placed levels
ci-floorplan-check: ci-flow-slice ci-flow-top
	CHECK_LEVEL=slice $(PNR) $(PNR_LOG) build/floorplan_check_slice.log scripts/check_floorplan.tcl
	CHECK_LEVEL=top $(PNR) $(PNR_LOG) build/floorplan_check_top.log scripts/check_floorplan.tcl

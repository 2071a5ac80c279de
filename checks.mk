# Checks of our own beside sign-off, with their reports in build/checks/

# Layout stage and folders read. Flat timing takes the SPEFs where given and
# otherwise times the netlists with pin loads only.
CHECK_STAGE ?= cts
CHECK_SLICE_STAGE ?= $(CHECK_STAGE)
CHECK_TOP_STAGE ?= $(CHECK_STAGE)
CHECK_SLICE_DIR ?= build/csir_slice
CHECK_TOP_DIR ?= build/csir_top
CHECK_TOP_SPEF ?=
CHECK_SLICE_SPEF ?=
CHECK_DIR = build/checks
# seconds for one session of the router before it counts as failed
CHECK_TIMEOUT ?= 3600

CHECKS = check-scan-slice check-scan-top check-reset-x check-negative-select check-selects check-figures \
  check-flat-timing check-equiv-bounds check-survivor-proofs check-lane-shift check-gate-proofs check-static

.PHONY: checks $(CHECKS) spef-slice spef-top

checks: $(CHECKS)

# The levels' layouts are rebuilt in place, so each check first takes its
# own copy of what it reads.
check_copy = mkdir -p $(CHECK_DIR)/inputs && cp -p $(1) $(CHECK_DIR)/inputs/$(2)

# A command whose output is kept as the check's report, with its exit status
check_report = $(1) > $(2) 2>&1; status=$$?; cat $(2); exit $$status

# scan shift through every chain, per level
check-scan-slice:
	$(call check_copy,$(CHECK_SLICE_DIR)/$(CHECK_SLICE_STAGE).v,csir_slice.scan.v)
	@$(call check_report,python3 scripts/scan_shift.py --level slice --netlist $(CHECK_DIR)/inputs/csir_slice.scan.v \
	  --build $(CHECK_DIR)/scan_slice,$(CHECK_DIR)/scan_slice.txt)

check-scan-top:
	$(call check_copy,$(CHECK_SLICE_DIR)/$(CHECK_SLICE_STAGE).v,csir_slice.scan_top.v)
	$(call check_copy,$(CHECK_TOP_DIR)/$(CHECK_TOP_STAGE).v,csir_top.scan.v)
	@$(call check_report,python3 scripts/scan_shift.py --level top --netlist $(CHECK_DIR)/inputs/csir_top.scan.v \
	  --slice-netlist $(CHECK_DIR)/inputs/csir_slice.scan_top.v --build $(CHECK_DIR)/scan_top,$(CHECK_DIR)/scan_top.txt)

# four-state reset simulation of the RTL
check-reset-x:
	@mkdir -p $(CHECK_DIR)
	@$(call check_report,scripts/reset_x.sh --build $(CHECK_DIR)/reset_x,$(CHECK_DIR)/reset_x.txt)

# Verilator's misreading of the mutant flow's negative part-selects, which
# keeps five slice units out of the mutant draw; this fails once a Verilator
# reads them right
check-negative-select:
	@mkdir -p $(CHECK_DIR)
	@$(call check_report,scripts/negative_select.sh --build $(CHECK_DIR)/negative_select,$(CHECK_DIR)/negative_select.txt)

# coding rule on part-selects: none at a variable index on the left-hand
# side in rtl/, and none at a negative offset in the mutant flow's Verilog of
# either level
check-selects:
	@mkdir -p $(CHECK_DIR)
	@$(call check_report,python3 scripts/check_selects.py --build $(CHECK_DIR)/selects,$(CHECK_DIR)/selects.txt)

# bounds on the cut registers of the unit-by-unit equivalence, proved on the
# RTL; every proof runs, and the target fails if any failed
BOUND_PROOFS = csir_fit_bound csir_gram_schmidt_bound

check-equiv-bounds:
	@mkdir -p $(CHECK_DIR)/bounds
	@failed=0; for proof in $(BOUND_PROOFS); do \
	  sby -f -d $(CHECK_DIR)/bounds/$$proof formal/$$proof.sby > $(CHECK_DIR)/bounds/$$proof.log 2>&1 || failed=1; \
	  tail -n 1 $(CHECK_DIR)/bounds/$$proof.log | sed "s|^|$$proof: |"; \
	done; exit $$failed

# Proofs behind the written reasons of mutant survivors, with the cases in
# tests/cases/ that must make each proof fail
SURVIVOR_PROOFS = csir_gram_schmidt_compare csir_hop_writer_pending csir_align_release csir_fit_start \
  csir_cov_row csir_align_record_index csir_align_record_write csir_gram_schmidt_preload csir_mem_est_enable
SURVIVOR_CASES = survivor_compare_constant:csir_gram_schmidt_compare \
  survivor_pending_end_twice:csir_hop_writer_pending \
  survivor_pending_release_twice:csir_hop_writer_pending \
  survivor_pending_no_reset:csir_hop_writer_pending \
  survivor_release_no_reset:csir_align_release \
  survivor_start_no_reset:csir_fit_start \
  survivor_start_no_wait:csir_fit_start \
  survivor_row_no_reset:csir_cov_row \
  survivor_row_late_write:csir_cov_row \
  survivor_row_field_2:csir_cov_row \
  survivor_record_index_field_1:csir_align_record_index \
  survivor_record_index_stride_2:csir_align_record_index \
  survivor_record_write_field_6:csir_align_record_write \
  survivor_record_write_stride_3:csir_align_record_write \
  survivor_preload_held:csir_gram_schmidt_preload \
  survivor_preload_command_held:csir_gram_schmidt_preload \
  survivor_est_enable_scan:csir_mem_est_enable \
  survivor_est_enable_write:csir_mem_est_enable

check-survivor-proofs:
	@mkdir -p $(CHECK_DIR)
	@$(call check_report,scripts/survivor_proofs.sh --build $(CHECK_DIR)/survivors $(SURVIVOR_PROOFS) \
	  --cases $(SURVIVOR_CASES),$(CHECK_DIR)/survivor_proofs.txt)

# Hold proofs of the clock gates, each unit's with the cases that must fail it
GATE_UNITS = csir_fit csir_align csir_cov csir_ref_update csir_operand_router csir_subspace csir_rsqrt
GATE_CASES = \
  gate_csir_align_busy:csir_align \
  gate_csir_align_flush:csir_align \
  gate_csir_align_front_start:csir_align \
  gate_csir_align_front_turn:csir_align \
  gate_csir_align_start:csir_align \
  gate_csir_cov_buffer_last:csir_cov \
  gate_csir_cov_exp_no_reset:csir_cov \
  gate_csir_cov_hold_power:csir_cov \
  gate_csir_cov_no_reset:csir_cov \
  gate_csir_cov_no_settle:csir_cov \
  gate_csir_cov_no_start:csir_cov \
  gate_csir_cov_short_settle:csir_cov \
  gate_csir_fit_no_gram:csir_fit \
  gate_csir_fit_no_half:csir_fit \
  gate_csir_fit_no_move:csir_fit \
  gate_csir_fit_no_reset:csir_fit \
  gate_csir_fit_no_start:csir_fit \
  gate_csir_fit_short_reset:csir_fit \
  gate_csir_fit_no_turn:csir_fit \
  gate_csir_operand_router_bas_last:csir_operand_router \
  gate_csir_operand_router_cov_hop:csir_operand_router \
  gate_csir_operand_router_est_last:csir_operand_router \
  gate_csir_operand_router_reset:csir_operand_router \
  gate_csir_operand_router_write:csir_operand_router \
  gate_csir_ref_update_no_reset:csir_ref_update \
  gate_csir_ref_update_no_settle:csir_ref_update \
  gate_csir_ref_update_no_start:csir_ref_update \
  gate_csir_ref_update_short_settle:csir_ref_update \
  gate_rsqrt_no_pipeline:csir_rsqrt \
  gate_rsqrt_no_settle:csir_rsqrt \
  gate_subspace_no_settle:csir_subspace \
  gate_subspace_no_start:csir_subspace
GATE_JOBS ?= 4

check-gate-proofs:
	@mkdir -p $(CHECK_DIR)
	@$(call check_report,scripts/gate_proofs.sh --build $(CHECK_DIR)/gates --jobs $(GATE_JOBS) $(GATE_UNITS) \
	  --cases $(GATE_CASES),$(CHECK_DIR)/gate_proofs.txt)

# the MAC lane without its product shift against the release 1.1 lane, with
# the case in tests/cases/ that must make the proof fail
LANE_SHIFT_CASES = lane_shift_carry

check-lane-shift:
	@mkdir -p $(CHECK_DIR)
	@$(call check_report,scripts/lane_shift_equiv.sh --build $(CHECK_DIR)/lane_shift $(LANE_SHIFT_CASES),$(CHECK_DIR)/lane_shift.txt)

# Static channels: the model tests of the static cases, then one testbench
# run a case, which must match its records and meet the stitch bounds.
# STATIC_CASES_DIR points the runs at another folder.
STATIC_CASES = static_flat static_multipath static_early_path static_turned static_turned_order \
  static_four_paths static_four_paths_order
STATIC_CASES_DIR ?= tests/cases

check-static:
	@mkdir -p $(CHECK_DIR)
	@$(call check_report,scripts/static_check.sh --build $(CHECK_DIR)/static --cases $(STATIC_CASES_DIR) $(STATIC_CASES),$(CHECK_DIR)/static.txt)

# Utilization and SLVT share per level and flat, then clock-tree slew at
# each corner and mode, one session each; every session runs, and the target
# fails if any failed.
figure_sessions = $(foreach corner,ss ff,$(foreach mode,func shift,$(corner).$(mode)))

check-figures:
	$(call check_copy,$(CHECK_SLICE_DIR)/$(CHECK_SLICE_STAGE).odb,csir_slice.odb)
	$(call check_copy,$(CHECK_TOP_DIR)/$(CHECK_TOP_STAGE).odb,csir_top.odb)
	@rm -rf $(CHECK_DIR)/figures $(CHECK_DIR)/figures.txt
	@mkdir -p $(CHECK_DIR)/figures
	@failed=0; \
	FIGURES_LEVEL=csir_slice FIGURES_DB=$(CHECK_DIR)/inputs/csir_slice.odb FIGURES_OUT=$(CHECK_DIR)/figures/csir_slice.area.txt \
	  timeout $(CHECK_TIMEOUT) $(PNR) $(PNR_LOG) $(CHECK_DIR)/figures/csir_slice.area.log scripts/layout_figures.tcl > /dev/null || failed=1; \
	FIGURES_LEVEL=csir_top FIGURES_DB=$(CHECK_DIR)/inputs/csir_top.odb FIGURES_OUT=$(CHECK_DIR)/figures/csir_top.area.txt \
	  FIGURES_SLICE=$(CHECK_DIR)/figures/csir_slice.area.txt \
	  timeout $(CHECK_TIMEOUT) $(PNR) $(PNR_LOG) $(CHECK_DIR)/figures/csir_top.area.log scripts/layout_figures.tcl > /dev/null || failed=1; \
	for session in $(figure_sessions); do \
	  corner=$${session%.*}; mode=$${session#*.}; \
	  FIGURES_LEVEL=csir_slice FIGURES_DB=$(CHECK_DIR)/inputs/csir_slice.odb FIGURES_CORNER=$$corner FIGURES_MODE=$$mode \
	    FIGURES_OUT=$(CHECK_DIR)/figures/csir_slice.$$session.txt \
	    timeout $(CHECK_TIMEOUT) $(PNR) $(PNR_LOG) $(CHECK_DIR)/figures/csir_slice.$$session.log scripts/layout_figures.tcl > /dev/null || failed=1; \
	  FIGURES_LEVEL=csir_top FIGURES_DB=$(CHECK_DIR)/inputs/csir_top.odb FIGURES_CORNER=$$corner FIGURES_MODE=$$mode \
	    BLOCK_LIBS_SS="$(csir_top_block_libs_ss)" BLOCK_LIBS_FF="$(csir_top_block_libs_ff)" \
	    FIGURES_OUT=$(CHECK_DIR)/figures/csir_top.$$session.txt \
	    timeout $(CHECK_TIMEOUT) $(PNR) $(PNR_LOG) $(CHECK_DIR)/figures/csir_top.$$session.log scripts/layout_figures.tcl > /dev/null || failed=1; \
	done; \
	cat $(CHECK_DIR)/figures/csir_slice.area.txt $(CHECK_DIR)/figures/csir_top.area.txt \
	  $(foreach session,$(figure_sessions),$(CHECK_DIR)/figures/csir_slice.$(session).txt $(CHECK_DIR)/figures/csir_top.$(session).txt) \
	  > $(CHECK_DIR)/figures.txt || failed=1; \
	grep -v '^layout figures:' $(CHECK_DIR)/figures.txt; \
	echo "layout figures: $$(grep -c '^pass' $(CHECK_DIR)/figures.txt) passed, $$(grep -c '^FAIL' $(CHECK_DIR)/figures.txt) failed"; \
	exit $$failed

# Power of a slice layout before routing. The stage's netlist runs the
# workload in every slice of the top-level testbench, and OpenROAD takes
# u_slice0's activity with wires estimated from placement, or read from
# POWER_SPEF where given. Not one of CHECKS: it judges a change and passes
# no bar.
POWER_STAGE ?= cts
POWER_SPEF ?=
POWER_SCOPE = csir_tb/dut/u_slice0
power_dir = $(CHECK_DIR)/power_slice_$(POWER_STAGE)
power_input = $(CHECK_DIR)/inputs/csir_slice.power_$(POWER_STAGE)

.PHONY: power-estimate-slice
power-estimate-slice: $(REGFILE_LEF)
	$(call check_copy,$(CHECK_SLICE_DIR)/$(POWER_STAGE).v,csir_slice.power_$(POWER_STAGE).v)
	$(call check_copy,$(CHECK_SLICE_DIR)/$(POWER_STAGE).def,csir_slice.power_$(POWER_STAGE).def)
	@rm -rf $(power_dir) && mkdir -p $(power_dir)
	scripts/power_activity.sh $(power_input).v $(power_dir)
	python3 scripts/saif_pins.py --netlist $(power_input).v --saif $(power_dir)/activity.saif --scope $(POWER_SCOPE) \
	  --out $(power_dir)/pins.saif
	@POWER_DEF=$(power_input).def POWER_SPEF=$(POWER_SPEF) POWER_SAIF=$(power_dir)/pins.saif POWER_SCOPE=$(POWER_SCOPE) \
	  POWER_SDC=constraints/csir_slice.func.sdc POWER_SETUP=flow/csir_slice/setup.tcl \
	  POWER_LIMITS=signoff/csir_slice.limits.toml POWER_INSTANCES=$(power_dir)/instances.tsv \
	  POWER_OUT=$(CHECK_DIR)/power_slice_$(POWER_STAGE).txt \
	  timeout $(CHECK_TIMEOUT) openroad -no_splash -no_init -exit -threads $(THREADS) scripts/power_estimate.tcl \
	  > $(power_dir)/power.log 2>&1 || { tail -5 $(power_dir)/power.log; exit 1; }
	@cat $(CHECK_DIR)/power_slice_$(POWER_STAGE).txt

# flat timing, setup and hold at each corner in both modes; clocks are ideal
# until both levels have their tree
flat_sessions = $(foreach corner,ss tt ff,$(foreach mode,func shift,$(corner).$(mode)))
flat_clocks = $(if $(filter synth floorplan place,$(CHECK_TOP_STAGE) $(CHECK_SLICE_STAGE)),ideal,propagated)

# extracted parasitics of each level's routed stage, for flat timing
spef-slice spef-top: spef-%:
	BLOCK=csir_$* BUILD_DIR=build/csir_$* SPEF_STAGE=$(CHECK_STAGE) BLOCK_LEFS="$(csir_$*_block_lefs)" \
	  BLOCK_LIBS_SS="$(csir_$*_block_libs_ss)" BLOCK_LIBS_FF="$(csir_$*_block_libs_ff)" \
	  $(PNR) $(PNR_LOG) build/csir_$*/logs/spef_$(CHECK_STAGE).log flow/lib/spef.tcl > /dev/null

check-flat-timing:
	$(call check_copy,$(CHECK_SLICE_DIR)/$(CHECK_SLICE_STAGE).v,csir_slice.$(CHECK_SLICE_STAGE).v)
	$(call check_copy,$(CHECK_TOP_DIR)/$(CHECK_TOP_STAGE).v,csir_top.$(CHECK_TOP_STAGE).v)
	@rm -rf $(CHECK_DIR)/flat $(CHECK_DIR)/flat_timing.txt
	@mkdir -p $(CHECK_DIR)/flat
	@failed=0; \
	for session in $(flat_sessions); do \
	  FLAT_CORNER=$${session%.*} FLAT_MODE=$${session#*.} FLAT_CLOCKS=$(flat_clocks) FLAT_TIMER=$(PNR_FLAT_TIMER) \
	    FLAT_TOP_NETLIST=$(CHECK_DIR)/inputs/csir_top.$(CHECK_TOP_STAGE).v \
	    FLAT_SLICE_NETLIST=$(CHECK_DIR)/inputs/csir_slice.$(CHECK_SLICE_STAGE).v \
	    FLAT_TOP_SPEF="$(CHECK_TOP_SPEF)" FLAT_SLICE_SPEF="$(CHECK_SLICE_SPEF)" \
	    FLAT_OUT=$(CHECK_DIR)/flat/$$session.txt \
	    timeout $(CHECK_TIMEOUT) $(PNR) $(PNR_LOG) $(CHECK_DIR)/flat/$$session.log scripts/flat_timing.tcl > /dev/null || failed=1; \
	done; \
	cat $(foreach session,$(flat_sessions),$(CHECK_DIR)/flat/$(session).txt) > $(CHECK_DIR)/flat_timing.txt || failed=1; \
	grep -v '^flat timing: [0-9]' $(CHECK_DIR)/flat_timing.txt; \
	echo "flat timing: $$(grep -c '^pass' $(CHECK_DIR)/flat_timing.txt) passed, $$(grep -c '^FAIL' $(CHECK_DIR)/flat_timing.txt) failed"; \
	exit $$failed

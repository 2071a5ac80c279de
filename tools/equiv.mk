# Equivalence of a level's netlists to its RTL
#
# The checker refuses paths through links and inputs in its own folder, so
# each job runs in the real build folder with its inputs one folder below.
# Every clock of the level is listed; with two clocks the pulse rule is off,
# and the crossings are left to the timing of the two synchronous clocks.
# Any answer but equivalent (exit 0) fails the rule, no answer included.

EQUIV_WALL ?= 1800
EQUIV_RSS_GB ?= 16

# Synthesis takes the reset as asserted at power-up, so each check starts
# from the specification's shortest reset too.
csir_slice_equiv_reset = rst_n: 0
csir_slice_equiv_reset_cycles = 8
csir_top_equiv_reset = rst_n: 0, rst_reg_n: 0
csir_top_equiv_reset_cycles = 16

# The layout netlist that the second job of a level checks: the last stage
# that the flow has written. Its scan flops take their functional input with
# scan_en held at 0.
EQUIV_LAYOUT_STAGE ?= grt
csir_slice_layout_netlist ?= build/csir_slice/$(EQUIV_LAYOUT_STAGE).v
csir_top_layout_netlist ?= build/csir_top/$(EQUIV_LAYOUT_STAGE).v

# Cells of the layout without logic or timing views
# in every threshold flavour, since the ECO stage fills with all three
equiv_physical_cells = $(foreach flavour,L R SL,$(foreach cell,TAPCELL TAPCELL_WITH_FILLER FILLER FILLERxp5 \
  DECAPx1 DECAPx2 DECAPx2b DECAPx4 DECAPx6 DECAPx10,$(cell)_ASAP7_75t_$(flavour)))
equiv_ignored_cells = printf "ignored_cells: ["; printf "'%s', " $(equiv_physical_cells) | sed 's/, $$//'; echo "]";

# The scan outputs carry the chains in the layout and not in the RTL, so
# they go from the reference, and the copy of the layout netlist keeps them
# as inner nets.
equiv_drop_scan_out = sed -i -z -E -e 's/\n *scan_out,\n/\n/' -e 's/,\n *scan_out\);/);/' \
  -e 's/\n( *)output (\[[0-9]+:0\]) scan_out;/\n\1wire \2 scan_out;/'

# Job file of one check: block, clocks, two clocks (any word), layout (any
# word), one unit of a cut netlist (any word)
define equiv_job
	  { echo "input_paths:"; \
	    echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	    echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	    echo "verilog_design1_top: '$(1)'"; \
	    echo "verilog_design2_top: '$(1)'"; \
	    printf "liberty_files: ["; printf "'%s', " $(LIBS_SS) $(MACRO_LIBS) | sed 's/, $$$$//'; echo "]"; \
	    echo "mode: replace"; \
	    echo "reset: {$($(1)_equiv_reset)}"; \
	    echo "reset_cycles: $($(1)_equiv_reset_cycles)"; \
	    echo "golden_x: $(if $(5),dont_care,free)"; \
	    echo "coarse_cells: true"; \
	    echo "clock: [$(2)]"; \
	    $(if $(3),echo "control_rule: off";) \
	    $(if $(4),echo "constants: {scan_en: 0}"; $$(equiv_ignored_cells)) \
	    $(if $(5),,echo "hints: ['in/stages']";) \
	    echo "threads: $(if $(5),$(EQUIV_UNIT_THREADS),$(THREADS))"; \
	    echo "budget_wall_s: $(if $(5),$(EQUIV_UNIT_WALL),$(EQUIV_WALL))"; \
	    echo "budget_rss_gb: $(EQUIV_RSS_GB)"; \
	    echo "report_json: report.json"; \
	    echo "log_file: equiv.log"; } > job.yaml
endef

# Reference of one check: block, work folder, extra options
define equiv_reference
	cd $(2) && cd "$$$$(pwd -P)" && \
	$(SYNTH) ref --top $(1) -y $(CURDIR)/rtl $(foreach box,$($(1)_blackboxes),--blackbox $(box)) $(3) \
	  $(foreach lib,$(LIBS_SS) $(MACRO_LIBS),--lib $(lib)) -o in/ref.v $(CURDIR)/rtl/$(1).v > ref.log 2>&1
endef

# Rules of one level: block, short name, clocks, two clocks (any word)
define equiv_rules
equiv-$(2): build/$(1)/synth/$(1).v
	@rm -rf build/$(1)/equiv/synth
	@mkdir -p build/$(1)/equiv/synth/in
	$(call equiv_reference,$(1),build/$(1)/equiv/synth) && \
	cp $(CURDIR)/build/$(1)/synth/$(1).v in/net.v && \
	cp -r $(CURDIR)/build/$(1)/synth/stages in/stages && \
	$(call equiv_job,$(1),$(3),$(4)) && \
	$(EQUIV) job.yaml

equiv-$(2)-layout: $$($(1)_layout_netlist) build/$(1)/synth/$(1).v
	@rm -rf build/$(1)/equiv/layout
	@mkdir -p build/$(1)/equiv/layout/in
	$(call equiv_reference,$(1),build/$(1)/equiv/layout,--remove-port scan_out) && \
	cp $$(abspath $$($(1)_layout_netlist)) in/net.v && \
	$$(equiv_drop_scan_out) in/net.v && \
	cp -r $(CURDIR)/build/$(1)/synth/stages in/stages && \
	$(call equiv_job,$(1),$(3),$(4),layout) && \
	$(EQUIV) job.yaml
endef

# Unit by unit
# Synthesis optimises across unit borders and writes one flat module, so no
# unit of the layout netlist keeps the ports of its RTL. Every register keeps
# its name and its polarity, though, so the level is split at its registers:
# the job of a unit keeps that unit's registers in both designs, makes every
# other register an input, and compares the unit's registers, the level's
# outputs and the memories' pins. The stages of synthesis cannot guide such a
# job, whose ports they lack.
# A register that becomes an input can take any value, so the reads past the
# end of an array that the reference writes as x (listed by its findings) are
# reached there, and an x of the reference lets any value pass (dont_care).
# A unit without an answer within EQUIV_UNIT_FIRST_WALL is split into groups
# of registers of one name, and such a group into single registers, which get
# EQUIV_UNIT_WALL.
EQUIV_UNIT_FIRST_WALL ?= 60
EQUIV_UNIT_WALL ?= 300
EQUIV_UNIT_THREADS ?= 1
EQUIV_UNIT_PARALLEL ?= 4
# all units unless named, such as EQUIV_UNITS='u_fit g_lane[0]', in a work
# folder below build/BLOCK/equiv/
EQUIV_UNITS ?=
EQUIV_UNITS_DIR ?= units
# A cut index register can point past the end of its array, where the
# reference reads x. The bounds in this table hold such registers in range in
# every job that cuts them, on both sides, and check-equiv-bounds proves on
# the RTL that each bound passes every value that the register reaches.
EQUIV_BOUNDS = formal/equiv_bounds.tsv

define equiv_unit_rules
equiv-$(2)-units: $$($(1)_layout_netlist) check-equiv-bounds
	@rm -rf build/$(1)/equiv/$(EQUIV_UNITS_DIR)
	@mkdir -p build/$(1)/equiv/$(EQUIV_UNITS_DIR)/in
	$(call equiv_reference,$(1),build/$(1)/equiv/$(EQUIV_UNITS_DIR),--remove-port scan_out) && \
	mv in/ref.v ref.v && mv in/ref.v.boxes ref.v.boxes && \
	cp $$(abspath $$($(1)_layout_netlist)) net.v && \
	$$(equiv_drop_scan_out) net.v && \
	$(call equiv_job,$(1),$(3),$(4),layout,unit) && \
	python3 $(CURDIR)/tools/equiv_units.py --work . --parallel $(EQUIV_UNIT_PARALLEL) \
	  --first-wall $(EQUIV_UNIT_FIRST_WALL) --wall $(EQUIV_UNIT_WALL) --bounds $(CURDIR)/$(EQUIV_BOUNDS) \
	  $(if $(EQUIV_UNITS),--units $(foreach unit,$(EQUIV_UNITS),'$(unit)'))
endef

# RTL against the release RTL
# Each unit that changed since release 1.1 is read from the release RTL and
# from the RTL now, with its clock gates held open, and Yosys proves the two
# equal register by register (scripts/rtl_equal.sh). The hold proofs of the
# gates (make check-gate-proofs) show that holding them open changes no
# register. The candidate of a check of the equivalence checker must be a
# netlist, so each changed unit with logic of its own is also synthesized on
# its own from its RTL now, with every register kept by name, and proved
# equal to that RTL, gates included, one group of registers at a time as for
# the slice. An x of the reference lets any value pass there, and the rows
# of the bounds table for the unit's instance in the slice hold its cut index
# registers in range. The base is the RTL now with the patch taken back.
# The fit is not in the list. Its own netlist gave no answer whole within
# 900 s, and cut by registers the groups op1_a, op1_b, op1_aslot, op1_bslot,
# op1_row and op1_col each ended INCONCLUSIVE, since the fit's bound is left
# out of a job that keeps any of its registers. The fit of the slice's last
# netlist is proved equal to its RTL whole by equiv-slice-units instead.
EQUIV_RTL_UNITS = csir_align csir_cov csir_ref_update csir_operand_router csir_subspace csir_rsqrt
# The fit, align, covariance and subspace engines compute the mended hop
# arithmetic since release 1.2, the Gram-Schmidt engine shifts the arriving
# columns, and the reference transform makes the revised target, so they are
# left out of the base proof and their unit benches hold them to the
# reference model instead.
EQUIV_RTL_EQUAL = csir_operand_router csir_rsqrt csir_mac_lane csir_dft_rom \
  csir_mem_hop csir_mem_est csir_mem_cov csir_mem_basis
EQUIV_RTL_PATCH = tests/cases/equiv_rtl/since_9f39ff6.patch
# modules below a unit, besides its clock gates
csir_rsqrt_equiv_modules = csir_rsqrt_seed
EQUIV_RTL_DIR = build/equiv_rtl
# The units are proved side by side, each within a wall of its own.
EQUIV_RTL_JOBS ?= $(THREADS)
EQUIV_RTL_WALL ?= 3600

equiv-rtl-base:
	@scripts/rtl_equal.sh --build $(EQUIV_RTL_DIR)/equal --patch $(EQUIV_RTL_PATCH) \
	  --jobs $(EQUIV_RTL_JOBS) --wall $(EQUIV_RTL_WALL) $(EQUIV_RTL_EQUAL)

# Unit, side, RTL folder
define equiv_rtl_side
	@mkdir -p $(EQUIV_RTL_DIR)/$(1)/$(2)
	@cd $(EQUIV_RTL_DIR)/$(1)/$(2) && cd "$$$$(pwd -P)" && \
	$(SYNTH) ref --top $(1) $$(foreach lib,$$(LIBS_SS),--lib $$(lib)) -o ref.v $(3)/$(1).v $(3)/csir_clock_gate.v \
	  $(foreach module,$($(1)_equiv_modules),$(3)/$(module).v) > ref.log 2>&1 && \
	cp ../synth/net.v net.v && \
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(1)'"; \
	  echo "verilog_design2_top: '$(1)'"; \
	  printf "liberty_files: ["; printf "'%s', " $$(LIBS_SS) | sed 's/, $$$$//'; echo "]"; \
	  echo "mode: replace"; \
	  echo "reset: {rst_n: 0}"; \
	  echo "reset_cycles: 8"; \
	  echo "golden_x: dont_care"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk']"; \
	  echo "threads: $(EQUIV_UNIT_THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_UNIT_WALL)"; \
	  echo "budget_rss_gb: $(EQUIV_RSS_GB)"; \
	  echo "report_json: report.json"; \
	  echo "log_file: equiv.log"; } > job.yaml && \
	awk '!/^#/ && $$$$3 ~ /^u_$(1:csir_%=%)\./ {sub(/^u_$(1:csir_%=%)\./, "", $$$$3); print $$$$1, $$$$2, $$$$3}' \
	  $(CURDIR)/$(EQUIV_BOUNDS) > bounds.tsv && \
	for module in $$$$(awk '{print $$$$1}' bounds.tsv | sort -u); do cp $(CURDIR)/formal/$$$$module.v .; done && \
	python3 $(CURDIR)/tools/equiv_units.py --work . --parallel $(EQUIV_UNIT_PARALLEL) \
	  --first-wall $(EQUIV_UNIT_FIRST_WALL) --wall $(EQUIV_UNIT_WALL) $$$$(test -s bounds.tsv && echo --bounds bounds.tsv) \
	  > units.txt 2>&1; status=$$$$?; \
	tail -n 1 units.txt | sed 's/^/$(1) netlist against the $(2) RTL: /'; exit $$$$status
endef

define equiv_rtl_rules
equiv-rtl-$(1):
	@rm -rf $(EQUIV_RTL_DIR)/$(1)
	@mkdir -p $(EQUIV_RTL_DIR)/$(1)/synth
	@cd $(EQUIV_RTL_DIR)/$(1)/synth && \
	SYNTH_TOP=$(1) SYNTH_OUT=. SYNTH_THREADS=$(THREADS) LIBS_SS="$$(LIBS_SS)" SYNTH_SOURCES="$(CURDIR)/rtl/$(1).v $(CURDIR)/rtl/csir_clock_gate.v $(foreach module,$($(1)_equiv_modules),$(CURDIR)/rtl/$(module).v)" \
	  $(SYNTH) $(CURDIR)/tools/synth_unit.tcl > synth.log 2>&1
	$(call equiv_rtl_side,$(1),rtl,$(CURDIR)/rtl)
endef

.PHONY: equiv-rtl equiv-rtl-base $(foreach unit,$(EQUIV_RTL_UNITS),equiv-rtl-$(unit))
equiv-rtl: equiv-rtl-base $(foreach unit,$(EQUIV_RTL_UNITS),equiv-rtl-$(unit))

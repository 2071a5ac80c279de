# Equivalence of a level's synthesized netlist to its RTL
#
# The checker refuses paths through links and inputs in its own folder, so
# each job runs in the real build folder with its inputs one folder below.
# Every clock of the level is listed; with two clocks the pulse rule is off,
# and the crossings are left to the timing of the two synchronous clocks.

EQUIV_WALL ?= 1800

define equiv_rules
equiv-$(2): build/$(1)/synth/$(1).v
	@rm -rf build/$(1)/equiv
	@mkdir -p build/$(1)/equiv/in
	cd build/$(1)/equiv && cd "$$$$(pwd -P)" && \
	$(SYNTH) ref --top $(1) -y $(CURDIR)/rtl $(foreach box,$($(1)_blackboxes),--blackbox $(box)) \
	  $(foreach lib,$(LIBS_SS) $(MACRO_LIBS),--lib $(lib)) -o in/ref.v $(CURDIR)/rtl/$(1).v > ref.log 2>&1 && \
	cp $(CURDIR)/build/$(1)/synth/$(1).v in/net.v && \
	cp -r $(CURDIR)/build/$(1)/synth/stages in/stages && \
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(1)'"; \
	  echo "verilog_design2_top: '$(1)'"; \
	  printf "liberty_files: ["; printf "'%s', " $(LIBS_SS) $(MACRO_LIBS) | sed 's/, $$$$//'; echo "]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(3)]"; \
	  $(if $(4),echo "control_rule: off";) \
	  echo "hints: ['in/stages']"; \
	  echo "budget_wall_s: $(EQUIV_WALL)"; \
	  echo "report_json: report.json"; \
	  echo "log_file: equiv.log"; } > job.yaml && \
	$(EQUIV) job.yaml
endef

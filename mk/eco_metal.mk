# ------------------------------------------------------------------
# eco_metal.mk
# Metal-only ECO on spare and revision cells
# ------------------------------------------------------------------

# A change list of connections on the spare and revision cells is
# applied to a routed database, and only the touched nets are routed
# again. The revision that the change gives is set in a copy of the RTL,
# whose netlist the ECO's sign-off proves equal to the layout.
ECO_METAL_DIR           = build/eco_metal
ECO_METAL_CHANGES      ?= eco/revision_0x02.txt
ECO_METAL_REVISION     ?= 0x02
ECO_METAL_NAMES        ?= $(basename $(notdir $(ECO_METAL_CHANGES)))
ECO_METAL_SIGNOFF      ?= $(basename $(GRADE_SIGNOFF))_metal.toml
ECO_METAL_THREADS      ?= $(FLOW_THREADS)
ECO_METAL_FROM_RESULTS ?= $(FLOW_RESULTS)
$(eval $(call eco_paths,ECO_METAL,$(ECO_METAL_DIR)))

# A start layout from another tree is taken as it stands.
ECO_METAL_FROM_FINISHED ?= $(if $(filter $(FLOW_RESULTS),$(ECO_METAL_FROM_RESULTS)),$(STAMPS)/finish.done)

ECO_METAL_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) \
                 WORK_HOME=$(ECO_METAL_WORK) NUM_CORES=$(ECO_METAL_THREADS)

ECO_METAL_DESIGNS   = design.json $(GRADE_DESIGNS)
ECO_METAL_RTL_FILES = $(sort $(shell find rtl -type f)) $(ECO_METAL_DESIGNS)
ECO_METAL_LOG       = $(ECO_METAL_LOGS)/eco_metal.log

# ==================================================================
# RTL of the new revision
# ==================================================================

.PHONY: eco-metal-source
eco-metal-source: $(ECO_METAL_STAMPS)/source.done

$(ECO_METAL_STAMPS)/source.inputs: FORCE
	$(call eco_input_stamp,$(ECO_METAL_STAMPS),source,$(ECO_METAL_RTL_FILES),$(ECO_METAL_REVISION) $(ECO_METAL_SOURCE))

$(ECO_METAL_STAMPS)/source.done: $(ECO_METAL_STAMPS)/source.inputs
	@value=$$(printf '%02x' $$(( $(ECO_METAL_REVISION) )) 2>/dev/null); \
	  [ $${#value} -eq 2 ] || { echo "eco-metal: ECO_METAL_REVISION $(ECO_METAL_REVISION) is not a byte"; exit 1; }; \
	  rm -rf $(ECO_METAL_SOURCE) && mkdir -p $(ECO_METAL_SOURCE) && cp -r rtl $(ECO_METAL_SOURCE)/rtl && \
	  sed -i 's|^rtl/|$(ECO_METAL_SOURCE)/rtl/|' $(ECO_METAL_SOURCE)/rtl/files.f && \
	  sed -i -E "s/^(\s*localparam logic \[7:0\]\s+REVISION\s+=\s+)8'h[0-9A-Fa-f]+;/\18'h$$value;/" \
	    $(ECO_METAL_SOURCE)/rtl/ring_registers.sv && \
	  test "$$(grep -c -E "^\s*localparam logic \[7:0\]\s+REVISION\s+=\s+8'h$$value;" $(ECO_METAL_SOURCE)/rtl/ring_registers.sv)" = 1 || \
	    { echo "eco-metal: REVISION is not set in $(ECO_METAL_SOURCE)/rtl/ring_registers.sv"; exit 1; }; \
	  echo "eco-metal: REVISION = 8'h$$value in $(ECO_METAL_SOURCE)/rtl"
	python3 -c 'import json, os, sys; copy = sys.argv[1]; \
	  [(design := json.load(open(name)), \
	    design.update(files=[f"{copy}/{path}" if path.startswith("rtl/") else path for path in design["files"]]), \
	    os.makedirs(os.path.dirname(f"{copy}/{name}") or copy, exist_ok=True), \
	    open(f"{copy}/{name}", "w").write(json.dumps(design, indent=2) + "\n")) for name in sys.argv[2:]]' \
	  $(ECO_METAL_SOURCE) $(ECO_METAL_DESIGNS)
	@touch $@

.PHONY: eco-metal-synth
eco-metal-synth: eco-metal-source
	@$(MAKE) --no-print-directory synth FLOW_BUILD=$(ECO_METAL_BUILD) RTL_FILE_LIST=$(ECO_METAL_SOURCE)/rtl/files.f

# ==================================================================
# Layout change and final report
# ==================================================================

.PHONY: eco-metal
eco-metal: $(ECO_METAL_STAMPS)/layout.done

$(ECO_METAL_STAMPS)/layout.inputs: $(ECO_METAL_FROM_FINISHED) FORCE
	$(call eco_input_stamp,$(ECO_METAL_STAMPS),layout,$(ECO_METAL_FROM_RESULTS)/6_final.odb $(ECO_METAL_FROM_RESULTS)/6_final.sdc \
	  $(ECO_METAL_CHANGES) $(FLOW_CONFIG) flow/eco_metal.tcl flow/fastroute.tcl,$(ECO_METAL_THREADS) $(ECO_METAL_NAMES))

# The router writes the changed database as the fill stage's, so that
# the flow's final report and GDS steps run on it unchanged.
$(ECO_METAL_STAMPS)/layout.done: $(ECO_METAL_STAMPS)/layout.inputs
	@rm -rf $(ECO_METAL_RESULTS) $(ECO_METAL_REPORTS) $(ECO_METAL_LOGS)
	@mkdir -p $(ECO_METAL_RESULTS) $(ECO_METAL_REPORTS) $(ECO_METAL_LOGS)
	ECO_START=$(ECO_METAL_FROM_RESULTS)/6_final.odb ECO_SDC=$(ECO_METAL_FROM_RESULTS)/6_final.sdc \
	  ECO_CHANGES=$(abspath $(ECO_METAL_CHANGES)) ECO_NAMES=$(ECO_METAL_NAMES) \
	  ECO_REPORTS=$(ECO_METAL_REPORTS) ECO_OUT=$(ECO_METAL_RESULTS)/6_1_fill.odb \
	  $(call run_layout_script,-threads $(ECO_METAL_THREADS) flow/eco_metal.tcl) > $(ECO_METAL_LOG) 2>&1 || \
	  { grep "^eco_metal:" $(ECO_METAL_LOG); tail -5 $(ECO_METAL_LOG); exit 1; }
	cp $(ECO_METAL_FROM_RESULTS)/6_final.sdc $(ECO_METAL_RESULTS)/6_1_fill.sdc
	cp $(ECO_METAL_FROM_RESULTS)/6_final.sdc $(ECO_METAL_RESULTS)/6_final.sdc
	$(ECO_METAL_ORFS) do-6_report
	@grep "^eco_metal:" $(ECO_METAL_LOG)
	@cat $(ECO_METAL_REPORTS)/eco_metal_summary.rpt $(ECO_METAL_REPORTS)/final_summary.rpt
	@touch $@

# ==================================================================
# GDS and changed layers
# ==================================================================

.PHONY: eco-metal-gds
eco-metal-gds: $(ECO_METAL_STAMPS)/gds.done

$(ECO_METAL_STAMPS)/gds.done: $(ECO_METAL_STAMPS)/layout.done
	$(ECO_METAL_ORFS) do-gds
	python3 flow/eco_layers.py $(ECO_METAL_FROM_RESULTS)/6_final.def $(ECO_METAL_RESULTS)/6_final.def \
	  --lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef > $(ECO_METAL_REPORTS)/eco_layers.rpt
	@grep -v "^    " $(ECO_METAL_REPORTS)/eco_layers.rpt
	@touch $@

# ==================================================================
# Sign-off
# ==================================================================

.PHONY: signoff-run-eco-metal
signoff-run-eco-metal: $(ECO_METAL_STAMPS)/gds.done eco-metal-synth
	signoff run $(ECO_METAL_SIGNOFF) -j $(THREADS) --out build/signoff/eco-metal \
	  -D start=$(ECO_METAL_FROM_RESULTS) $(SIGNOFF_FLAGS)

# The rehearsal in make signoff: the stage on the flow's layout, which
# it reads and leaves as it is, and the checks that a metal-only change
# bears on, with the configuration of the flow's grade.
ECO_METAL_REHEARSAL_CHECKS = frozen,routing,antenna,drc,lvs,equiv

.PHONY: signoff-rehearsal
signoff-rehearsal: $(ECO_METAL_STAMPS)/gds.done eco-metal-synth
	signoff run $(ECO_METAL_SIGNOFF) -j $(THREADS) --only $(ECO_METAL_REHEARSAL_CHECKS) \
	  --out build/signoff/rehearsal -D start=$(ECO_METAL_FROM_RESULTS)

# ==================================================================
# Bad change lists
# ==================================================================

# Each case must stop the stage with the message that its expect line
# gives, before anything is routed or written.
ECO_METAL_BAD_CASES = $(sort $(wildcard tests/cases/eco_metal_bad_*.txt))
ECO_METAL_BAD_DIR   = $(abspath $(ECO_METAL_DIR))/bad

.PHONY: eco-metal-bad
eco-metal-bad: $(ECO_METAL_FROM_FINISHED)
	@rm -rf $(ECO_METAL_BAD_DIR) && mkdir -p $(ECO_METAL_BAD_DIR)
	@failed=0; \
	for case in $(ECO_METAL_BAD_CASES); do \
	  name=$$(basename $$case .txt); \
	  expect=$$(sed -n 's/^# expect: //p' $$case); \
	  log=$(ECO_METAL_BAD_DIR)/$$name.log; \
	  if ECO_START=$(ECO_METAL_FROM_RESULTS)/6_final.odb ECO_SDC=$(ECO_METAL_FROM_RESULTS)/6_final.sdc \
	       ECO_CHANGES=$(abspath $$case) ECO_NAMES=$$name ECO_REPORTS=$(ECO_METAL_BAD_DIR) \
	       ECO_OUT=$(ECO_METAL_BAD_DIR)/$$name.odb \
	       $(call run_layout_script,-threads $(ECO_METAL_THREADS) flow/eco_metal.tcl) > $$log 2>&1; then \
	    echo "FAIL $$name: the stage accepted a bad change list"; failed=1; \
	  elif [ -z "$$expect" ] || ! grep -F -q "eco_metal: FAIL" $$log || ! grep "eco_metal: FAIL" $$log | grep -F -q -- "$$expect"; then \
	    echo "FAIL $$name: not found: $$expect"; grep "eco_metal: FAIL" $$log; failed=1; \
	  elif [ -e $(ECO_METAL_BAD_DIR)/$$name.odb ]; then \
	    echo "FAIL $$name: a database was written"; failed=1; \
	  else \
	    echo "PASS $$name: $$(grep -m1 'eco_metal: FAIL' $$log)"; \
	  fi; \
	done; \
	[ $$failed = 0 ] || exit 1; \
	echo "eco-metal-bad: every bad change list stopped the stage"

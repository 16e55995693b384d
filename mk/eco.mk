# ------------------------------------------------------------------
# eco.mk
# Functional ECO of the routed release database
# ------------------------------------------------------------------

# The frozen design builds as before in FLOW_BUILD. The ECO takes its
# routed database, the patches in eco/ applied to a copy of the design
# in ECO_SOURCE, and writes its own layout to ECO_BUILD.

ECO_DIR       = build/eco
ECO_SOURCE    = $(ECO_DIR)/src
ECO_BUILD     = $(ECO_DIR)/flow
ECO_WORK      = $(abspath $(ECO_BUILD))
ECO_STAMPS    = $(ECO_WORK)/stamps
ECO_RESULTS   = $(ECO_WORK)/results/$(PLATFORM)/$(DESIGN)/base
ECO_REPORTS   = $(ECO_WORK)/reports/$(PLATFORM)/$(DESIGN)/base
ECO_LOGS      = $(ECO_WORK)/logs/$(PLATFORM)/$(DESIGN)/base
ECO_PATCHES   = $(sort $(wildcard eco/*.patch))
ECO_ENDPOINTS = eco/cones.txt
RELEASE_BUILD   = build/flow
RELEASE_RESULTS = $(abspath $(RELEASE_BUILD))/results/$(PLATFORM)/$(DESIGN)/base
ECO_START     = $(RELEASE_RESULTS)/6_final.odb
ECO_CONES     = $(ECO_WORK)/eco/cones.tcl
ECO_SIGNOFF   = signoff/$(DESIGN)_eco.toml

# Register, latch, clock gate and macro cells end a cone.
ECO_SEQUENTIAL = sg13g2_dfr* sg13g2_sdfr* sg13g2_dll* sg13g2_dlh* sg13g2_slgcp* sg13g2_lgcp* RM_*

ECO_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
           DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) WORK_HOME=$(ECO_WORK) NUM_CORES=$(FLOW_THREADS)

# $(call eco_input_stamp,STAGE,FILES,SETTINGS), as input_stamp
define eco_input_stamp
	@mkdir -p $(ECO_STAMPS)
	@for file in $(2); do test -f $$file || { echo "eco $(1): missing input $$file"; exit 1; }; done
	@{ sha256sum $(2) && echo '$(3)'; } | sha256sum > $(ECO_STAMPS)/$(1).inputs.new
	@if cmp -s $(ECO_STAMPS)/$(1).inputs.new $(ECO_STAMPS)/$(1).inputs; \
	  then rm $(ECO_STAMPS)/$(1).inputs.new; \
	  else mv $(ECO_STAMPS)/$(1).inputs.new $(ECO_STAMPS)/$(1).inputs; echo "eco $(1): inputs changed"; fi
endef

# ==================================================================
# Patched copy
# ==================================================================

ECO_COPIED_FILES = $(sort $(shell find rtl tb model tests -type f -not -name '*.pyc') design.json)

.PHONY: eco-source
eco-source: $(ECO_STAMPS)/source.done

$(ECO_STAMPS)/source.inputs: FORCE
	$(call eco_input_stamp,source,$(ECO_PATCHES) $(ECO_COPIED_FILES) flow/eco_source.py,$(ECO_SOURCE))

$(ECO_STAMPS)/source.done: $(ECO_STAMPS)/source.inputs
	python3 flow/eco_source.py --copy $(ECO_SOURCE) $(ECO_PATCHES)
	@touch $@

# ==================================================================
# Synthesis of the patched RTL
# ==================================================================

.PHONY: eco-synth
eco-synth: eco-source
	@$(MAKE) --no-print-directory synth FLOW_BUILD=$(ECO_BUILD) RTL_FILE_LIST=$(ECO_SOURCE)/rtl/files.f

# ==================================================================
# Cones and the layout change
# ==================================================================

.PHONY: eco-layout
eco-layout: $(ECO_STAMPS)/layout.done

$(ECO_STAMPS)/cones.inputs: eco-synth $(STAMPS)/synth.done FORCE
	$(call eco_input_stamp,cones,$(ECO_WORK)/synth/$(DESIGN).v $(SYNTH_DIR)/$(DESIGN).v $(ECO_ENDPOINTS) flow/eco_cones.py,$(ECO_SEQUENTIAL))

$(ECO_STAMPS)/cones.done: $(ECO_STAMPS)/cones.inputs
	@mkdir -p $(dir $(ECO_CONES))
	python3 flow/eco_cones.py --netlist $(ECO_WORK)/synth/$(DESIGN).v --old-netlist $(SYNTH_DIR)/$(DESIGN).v \
	  --liberty $(SLOW_LIB_FILES) \
	  --endpoints $(ECO_ENDPOINTS) --sequential "$(ECO_SEQUENTIAL)" --out $(ECO_CONES)
	@touch $@

$(ECO_STAMPS)/layout.inputs: $(STAMPS)/finish.done $(ECO_STAMPS)/cones.done FORCE
	$(call eco_input_stamp,layout,$(ECO_START) $(FLOW_RESULTS)/6_final.sdc $(ECO_CONES) $(FLOW_CONFIG) \
	  $(FLOW_RESULTS)/scan_chains.txt $(FLOW_REPORTS)/scan_chains.rpt \
	  flow/eco.tcl flow/fastroute.tcl,$(ECO_SEQUENTIAL) $(FLOW_THREADS))

$(ECO_STAMPS)/layout.done: $(ECO_STAMPS)/layout.inputs
	@rm -rf $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_LOGS)
	@mkdir -p $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_LOGS)
	ECO_START=$(ECO_START) ECO_SDC=$(FLOW_RESULTS)/6_final.sdc ECO_CONES=$(ECO_CONES) \
	  ECO_SEQUENTIAL="$(ECO_SEQUENTIAL)" ECO_REPORTS=$(ECO_REPORTS) ECO_RESULTS=$(ECO_RESULTS) \
	  ECO_SCAN_ORDER=$(FLOW_RESULTS)/scan_chains.txt ECO_SCAN_REPORT_START=$(FLOW_REPORTS)/scan_chains.rpt \
	  ECO_OUT=$(ECO_RESULTS)/5_route.odb ECO_MAX_FANOUT=$(CTS_CLUSTER_SIZE) \
	  ECO_CLOCK_BUFFER=$(CTS_LEAF_PAD_BUFFER) \
	  $(call run_layout_script,-threads $(FLOW_THREADS) flow/eco.tcl) > $(ECO_LOGS)/eco.log 2>&1 || \
	  { tail -20 $(ECO_LOGS)/eco.log; exit 1; }
	cp $(FLOW_RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	@grep "^eco:" $(ECO_LOGS)/eco.log
	@cat $(ECO_REPORTS)/eco_summary.rpt
	@touch $@

# ==================================================================
# Final report and GDS
# ==================================================================

.PHONY: eco-finish eco-gds eco
eco-finish: $(ECO_STAMPS)/finish.done
eco-gds eco: $(ECO_STAMPS)/gds.done

$(ECO_STAMPS)/finish.done: $(ECO_STAMPS)/layout.done
	$(ECO_ORFS) do-finish
	@cat $(ECO_REPORTS)/final_summary.rpt
	@touch $@

# The layers whose shapes the ECO changed, against the release layout
$(ECO_STAMPS)/gds.done: $(ECO_STAMPS)/finish.done
	$(ECO_ORFS) do-gds
	python3 flow/eco_layers.py $(FLOW_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.def \
	  --lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef > $(ECO_REPORTS)/eco_layers.rpt
	@cat $(ECO_REPORTS)/eco_layers.rpt
	@touch $@

# ==================================================================
# Frozen table of the ECO's sign-off
# ==================================================================

# The dead gates that the ECO removes are the only start cells that
# may change, so the sign-off configuration names each of them. This
# target writes that table from the ECO's list; it is committed, and
# the frozen check fails when it no longer matches the layout.
ECO_FROZEN = signoff/$(DESIGN)_eco.frozen.toml

.PHONY: eco-frozen
eco-frozen: $(ECO_STAMPS)/layout.done
	python3 flow/eco_frozen.py --removed $(ECO_REPORTS)/eco_removed.txt \
	  --start $(patsubst $(CURDIR)/%,%,$(FLOW_RESULTS))/6_final.def --out $(ECO_FROZEN)

# ==================================================================
# Sign-off of the ECO
# ==================================================================

ECO_SIGNOFF_OUT ?= build/signoff/eco

.PHONY: signoff-run-eco
signoff-run-eco: $(ECO_STAMPS)/gds.done
	signoff run $(ECO_SIGNOFF) -j $(THREADS) --out $(ECO_SIGNOFF_OUT) $(SIGNOFF_FLAGS)

# ==================================================================
# Patched bench on the release RTL
# ==================================================================

# The cases of the patch run on the frozen RTL. The runs that fail are
# the reason for the ECO, so this target reports them and does not stop.
ECO_RELEASE_BENCH = $(abspath $(ECO_DIR))/release_bench

.PHONY: eco-bench-release
eco-bench-release: eco-source
	@rm -rf $(ECO_RELEASE_BENCH) && mkdir -p $(ECO_RELEASE_BENCH)
	@grep -v '^-f ' $(ECO_SOURCE)/tb/files.f > $(ECO_RELEASE_BENCH)/bench.f
	$(BENCH_BUILD) -Mdir $(ECO_RELEASE_BENCH)/obj -f rtl/files.f -f $(ECO_RELEASE_BENCH)/bench.f \
	  -f tb/kit_models.f > $(ECO_RELEASE_BENCH)/build.log 2>&1 || { tail -20 $(ECO_RELEASE_BENCH)/build.log; exit 1; }
	@python3 -c 'import json; [print(entry) for entry in json.load(open("$(ECO_SOURCE)/design.json"))["bench"]["plusargs"]]' | \
	while read -r plusargs; do \
	  name=$$(echo $$plusargs | sed 's/+cases=[^ ]*//; s/+test=//; s/ +then=/+/; s/ //g'); \
	  $(ECO_RELEASE_BENCH)/obj/Vsprt_verifier_tb $$plusargs > $(ECO_RELEASE_BENCH)/$$name.log 2>&1; \
	  if [ "$$(grep -E '^BENCH (PASS|FAIL)' $(ECO_RELEASE_BENCH)/$$name.log | tail -1)" = "BENCH PASS" ]; \
	  then echo "PASS $$name"; else echo "FAIL $$name: $$(grep -m1 'BENCH FAIL' $(ECO_RELEASE_BENCH)/$$name.log)"; fi; \
	done

# ==================================================================
# Picture of the new cells
# ==================================================================

ECO_IMAGE = $(ECO_REPORTS)/eco_cells.png

.PHONY: eco-image
eco-image: $(ECO_STAMPS)/gds.done
	@awk '/^COMPONENTS/ { inside = 1; next } /^END COMPONENTS/ { inside = 0 } inside && $$1 == "-" { print $$2 }' \
	  $(RELEASE_RESULTS)/6_final.def > $(ECO_REPORTS)/start_cells.txt
	ECO_DEF=$(ECO_RESULTS)/6_final.def ECO_START_CELLS=$(ECO_REPORTS)/start_cells.txt ECO_IMAGE=$(ECO_IMAGE) \
	  $(call draw_layout,flow/eco_image.tcl)
	convert $(ECO_IMAGE) -resize 800x -colors 32 PNG8:$(ECO_IMAGE:.png=_small.png)
	@ls -l $(ECO_IMAGE:.png=_small.png)

# ------------------------------------------------------------------
# eco.mk
# Functional ECOs of the routed release databases
# ------------------------------------------------------------------

# The frozen design builds as before in FLOW_BUILD. A later release is
# a copy of the design with the patches in eco/ up to its own applied,
# and its ECO takes the routed database of the release before it and
# writes its own layout. Release 1.1 (targets eco-*) starts from
# release 1.0's database, and release 1.2 (targets eco2-*) from release
# 1.1's.

RELEASE_BUILD   = build/flow
RELEASE_RESULTS = $(abspath $(RELEASE_BUILD))/results/$(PLATFORM)/$(DESIGN)/base

# Register, latch, clock gate and macro cells end a cone.
ECO_SEQUENTIAL = sg13g2_dfr* sg13g2_sdfr* sg13g2_dll* sg13g2_dlh* sg13g2_slgcp* sg13g2_lgcp* RM_*

# $(call eco_paths,PREFIX,DIR), the folders of one ECO
define eco_paths
$(1)_SOURCE  = $(2)/src
$(1)_BUILD   = $(2)/flow
$(1)_WORK    = $(abspath $(2))/flow
$(1)_STAMPS  = $(abspath $(2))/flow/stamps
$(1)_RESULTS = $(abspath $(2))/flow/results/$(PLATFORM)/$(DESIGN)/base
$(1)_REPORTS = $(abspath $(2))/flow/reports/$(PLATFORM)/$(DESIGN)/base
$(1)_LOGS    = $(abspath $(2))/flow/logs/$(PLATFORM)/$(DESIGN)/base
$(1)_CONES   = $(abspath $(2))/flow/eco/cones.tcl
endef

# Release 1.1
ECO_DIR            = build/eco
ECO_PATCHES        = eco/release_1_1.patch
ECO_ENDPOINTS      = eco/cones.txt
ECO_NAMES          = eco
ECO_SIGNOFF        = signoff/$(DESIGN)_eco.toml
ECO_FROZEN         = signoff/$(DESIGN)_eco.frozen.toml
ECO_FROM_RESULTS   = $(FLOW_RESULTS)
ECO_FROM_REPORTS   = $(FLOW_REPORTS)
ECO_FROM_NETLIST   = $(SYNTH_DIR)/$(DESIGN).v
ECO_FROM_SYNTH     = $(STAMPS)/synth.done
ECO_FROM_FINISHED  = $(STAMPS)/finish.done
$(eval $(call eco_paths,ECO,$(ECO_DIR)))

# Release 1.2
ECO2_DIR           = build/eco2
ECO2_PATCHES       = eco/release_1_1.patch eco/release_1_2.patch
ECO2_ENDPOINTS     = eco/cones_1_2.txt
ECO2_NAMES         = eco2
ECO2_SIGNOFF       = signoff/$(DESIGN)_eco2.toml
ECO2_FROZEN        = signoff/$(DESIGN)_eco2.frozen.toml
$(eval $(call eco_paths,ECO2,$(ECO2_DIR)))
ECO2_FROM_RESULTS  = $(ECO_RESULTS)
ECO2_FROM_REPORTS  = $(ECO_REPORTS)
ECO2_FROM_NETLIST  = $(ECO_WORK)/synth/$(DESIGN).v
ECO2_FROM_SYNTH    = eco-synth
ECO2_FROM_FINISHED = $(ECO_STAMPS)/gds.done

# $(call eco_input_stamp,STAMPS,STAGE,FILES,SETTINGS), as input_stamp
define eco_input_stamp
	@mkdir -p $(1)
	@for file in $(3); do test -f $$file || { echo "eco $(2): missing input $$file"; exit 1; }; done
	@{ sha256sum $(3) && echo '$(4)'; } | sha256sum > $(1)/$(2).inputs.new
	@if cmp -s $(1)/$(2).inputs.new $(1)/$(2).inputs; \
	  then rm $(1)/$(2).inputs.new; \
	  else mv $(1)/$(2).inputs.new $(1)/$(2).inputs; echo "eco $(2): inputs changed"; fi
endef

ECO_COPIED_FILES = $(sort $(shell find rtl tb model tests -type f -not -name '*.pyc') design.json)

# ==================================================================
# Rules of one ECO
# ==================================================================

# $(call copy_rules,PREFIX,TARGET), the patched copy of a release and
# the run of its bench on the RTL of the release before
define copy_rules
.PHONY: $(2)-source
$(2)-source: $$($(1)_STAMPS)/source.done

$$($(1)_STAMPS)/source.inputs: FORCE
	$$(call eco_input_stamp,$$($(1)_STAMPS),source,$$($(1)_PATCHES) $$(ECO_COPIED_FILES) flow/eco_source.py,$$($(1)_SOURCE))

$$($(1)_STAMPS)/source.done: $$($(1)_STAMPS)/source.inputs
	python3 flow/eco_source.py --copy $$($(1)_SOURCE) $$($(1)_PATCHES)
	@touch $$@

# The runs that fail on the RTL of the release before are the reason
# for an RTL change, so this target reports them and does not stop.
.PHONY: $(2)-bench-release
$(2)-bench-release: $(2)-source
	@rm -rf $$(abspath $$($(1)_DIR))/release_bench && mkdir -p $$(abspath $$($(1)_DIR))/release_bench
	@grep -v '^-f ' $$($(1)_SOURCE)/tb/files.f > $$(abspath $$($(1)_DIR))/release_bench/bench.f
	$$(BENCH_BUILD) -Mdir $$(abspath $$($(1)_DIR))/release_bench/obj -f $$($(1)_FROM_RTL) \
	  -f $$(abspath $$($(1)_DIR))/release_bench/bench.f -f tb/kit_models.f \
	  > $$(abspath $$($(1)_DIR))/release_bench/build.log 2>&1 || { tail -20 $$(abspath $$($(1)_DIR))/release_bench/build.log; exit 1; }
	@python3 -c 'import json; [print(entry) for entry in json.load(open("$$($(1)_SOURCE)/design.json"))["bench"]["plusargs"]]' | \
	while read -r plusargs; do \
	  name=$$$$(echo $$$$plusargs | sed 's/+cases=[^ ]*//; s/+test=//; s/ +then=.*//; s/ //g'); \
	  $$(abspath $$($(1)_DIR))/release_bench/obj/Vsprt_verifier_tb $$$$plusargs > $$(abspath $$($(1)_DIR))/release_bench/$$$$name.log 2>&1; \
	  if [ "$$$$(grep -E '^BENCH (PASS|FAIL)' $$(abspath $$($(1)_DIR))/release_bench/$$$$name.log | tail -1)" = "BENCH PASS" ]; \
	  then echo "PASS $$$$name"; else echo "FAIL $$$$name: $$$$(grep -m1 'BENCH FAIL' $$(abspath $$($(1)_DIR))/release_bench/$$$$name.log)"; fi; \
	done
endef

# $(call eco_rules,PREFIX,TARGET), the layout rules of the ECO whose
# variables start with PREFIX, as targets TARGET-synth and so on
define eco_rules

# Synthesis of the patched RTL
.PHONY: $(2)-synth
$(2)-synth: $(2)-source
	@$$(MAKE) --no-print-directory synth FLOW_BUILD=$$($(1)_BUILD) RTL_FILE_LIST=$$($(1)_SOURCE)/rtl/files.f

# Cones and the layout change
.PHONY: $(2)-layout
$(2)-layout: $$($(1)_STAMPS)/layout.done

$$($(1)_STAMPS)/cones.inputs: $(2)-synth $$($(1)_FROM_SYNTH) FORCE
	$$(call eco_input_stamp,$$($(1)_STAMPS),cones,$$($(1)_WORK)/synth/$$(DESIGN).v $$($(1)_FROM_NETLIST) $$($(1)_ENDPOINTS) flow/eco_cones.py,$$(ECO_SEQUENTIAL))

$$($(1)_STAMPS)/cones.done: $$($(1)_STAMPS)/cones.inputs
	@mkdir -p $$(dir $$($(1)_CONES))
	python3 flow/eco_cones.py --netlist $$($(1)_WORK)/synth/$$(DESIGN).v --old-netlist $$($(1)_FROM_NETLIST) \
	  --liberty $$(SLOW_LIB_FILES) \
	  --endpoints $$($(1)_ENDPOINTS) --sequential "$$(ECO_SEQUENTIAL)" --out $$($(1)_CONES)
	@touch $$@

$$($(1)_STAMPS)/layout.inputs: $$($(1)_FROM_FINISHED) $$($(1)_STAMPS)/cones.done FORCE
	$$(call eco_input_stamp,$$($(1)_STAMPS),layout,$$($(1)_FROM_RESULTS)/6_final.odb $$($(1)_FROM_RESULTS)/6_final.sdc $$($(1)_CONES) $$(FLOW_CONFIG) \
	  $$($(1)_FROM_RESULTS)/scan_chains.txt $$($(1)_FROM_REPORTS)/scan_chains.rpt \
	  flow/eco.tcl flow/fastroute.tcl,$$(ECO_SEQUENTIAL) $$(FLOW_THREADS) $$($(1)_NAMES))

$$($(1)_STAMPS)/layout.done: $$($(1)_STAMPS)/layout.inputs
	@rm -rf $$($(1)_RESULTS) $$($(1)_REPORTS) $$($(1)_LOGS)
	@mkdir -p $$($(1)_RESULTS) $$($(1)_REPORTS) $$($(1)_LOGS)
	ECO_START=$$($(1)_FROM_RESULTS)/6_final.odb ECO_SDC=$$($(1)_FROM_RESULTS)/6_final.sdc ECO_CONES=$$($(1)_CONES) \
	  ECO_SEQUENTIAL="$$(ECO_SEQUENTIAL)" ECO_REPORTS=$$($(1)_REPORTS) ECO_RESULTS=$$($(1)_RESULTS) \
	  ECO_SCAN_ORDER=$$($(1)_FROM_RESULTS)/scan_chains.txt ECO_SCAN_REPORT_START=$$($(1)_FROM_REPORTS)/scan_chains.rpt \
	  ECO_OUT=$$($(1)_RESULTS)/5_route.odb ECO_MAX_FANOUT=$$(CTS_CLUSTER_SIZE) \
	  ECO_CLOCK_BUFFER=$$(CTS_LEAF_PAD_BUFFER) ECO_NAMES=$$($(1)_NAMES) \
	  $$(call run_layout_script,-threads $$(FLOW_THREADS) flow/eco.tcl) > $$($(1)_LOGS)/eco.log 2>&1 || \
	  { tail -20 $$($(1)_LOGS)/eco.log; exit 1; }
	cp $$($(1)_FROM_RESULTS)/5_route.sdc $$($(1)_RESULTS)/5_route.sdc
	@grep "^eco:" $$($(1)_LOGS)/eco.log
	@cat $$($(1)_REPORTS)/eco_summary.rpt
	@touch $$@

# Final report and GDS
.PHONY: $(2)-finish $(2)-gds $(2)
$(2)-finish: $$($(1)_STAMPS)/finish.done
$(2)-gds $(2): $$($(1)_STAMPS)/gds.done

$$($(1)_STAMPS)/finish.done: $$($(1)_STAMPS)/layout.done
	$$(MAKE) --no-print-directory -f $$(FLOW_HOME)/Makefile DESIGN_CONFIG=$$(abspath $$(FLOW_CONFIG)) \
	  WORK_HOME=$$($(1)_WORK) NUM_CORES=$$(FLOW_THREADS) do-finish
	@cat $$($(1)_REPORTS)/final_summary.rpt
	@touch $$@

# The layers whose shapes the ECO changed, against the database it starts from
$$($(1)_STAMPS)/gds.done: $$($(1)_STAMPS)/finish.done
	$$(MAKE) --no-print-directory -f $$(FLOW_HOME)/Makefile DESIGN_CONFIG=$$(abspath $$(FLOW_CONFIG)) \
	  WORK_HOME=$$($(1)_WORK) NUM_CORES=$$(FLOW_THREADS) do-gds
	python3 flow/eco_layers.py $$($(1)_FROM_RESULTS)/6_final.def $$($(1)_RESULTS)/6_final.def \
	  --lef $$(PLATFORM_DIR)/lef/sg13g2_tech.lef > $$($(1)_REPORTS)/eco_layers.rpt
	@cat $$($(1)_REPORTS)/eco_layers.rpt
	@touch $$@

# The dead gates that the ECO removes are the only start cells that
# may change, so the sign-off configuration names each of them. This
# target writes that table from the ECO's list; it is committed, and
# the frozen check fails when it no longer matches the layout.
.PHONY: $(2)-frozen
$(2)-frozen: $$($(1)_STAMPS)/layout.done
	python3 flow/eco_frozen.py --removed $$($(1)_REPORTS)/eco_removed.txt \
	  --start $$(patsubst $$(CURDIR)/%,%,$$($(1)_FROM_RESULTS))/6_final.def --out $$($(1)_FROZEN)

# Sign-off of the ECO
.PHONY: signoff-run-$(2)
signoff-run-$(2): $$($(1)_STAMPS)/gds.done
	signoff run $$($(1)_SIGNOFF) -j $$(THREADS) --out build/signoff/$(2) $$(SIGNOFF_FLAGS)

# Picture of the new cells
.PHONY: $(2)-image
$(2)-image: $$($(1)_STAMPS)/gds.done
	@awk '/^COMPONENTS/ { inside = 1; next } /^END COMPONENTS/ { inside = 0 } inside && $$$$1 == "-" { print $$$$2 }' \
	  $$($(1)_FROM_RESULTS)/6_final.def > $$($(1)_REPORTS)/start_cells.txt
	ECO_DEF=$$($(1)_RESULTS)/6_final.def ECO_START_CELLS=$$($(1)_REPORTS)/start_cells.txt ECO_IMAGE=$$($(1)_REPORTS)/eco_cells.png \
	  $$(call draw_layout,flow/eco_image.tcl)
	convert $$($(1)_REPORTS)/eco_cells.png -resize 800x -colors 32 PNG8:$$($(1)_REPORTS)/eco_cells_small.png
	@ls -l $$($(1)_REPORTS)/eco_cells_small.png
endef

# The RTL that each patched bench runs against: release 1.0's for
# release 1.1, and release 1.1's patched copy for release 1.2
ECO_FROM_RTL  = rtl/files.f
ECO2_FROM_RTL = $(ECO_SOURCE)/rtl/files.f

$(eval $(call copy_rules,ECO,eco))
$(eval $(call eco_rules,ECO,eco))
$(eval $(call copy_rules,ECO2,eco2))
$(eval $(call eco_rules,ECO2,eco2))

# Release 1.2's bench on release 1.1's RTL needs that patched copy
eco2-bench-release: eco-source

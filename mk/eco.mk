# ------------------------------------------------------------------
# eco.mk
# ECO stage on a routed database
# ------------------------------------------------------------------

# The block's ECO stage, for a functional or metal-only change on a
# routed database. The tree is copied with the change's patches
# applied and its cases generated again, the patched RTL is
# synthesized, the fan-in cones of the named registers are copied into
# the routed database, and the changed nets are routed again (targets
# eco-*). The releases handed over so far (1.0, 1.1 and 1.2) are built
# from their own commits (README).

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

# One ECO: the patches in ECO_PATCHES (none for a metal-only change)
# applied to a copy of the tree, the cones of the registers named in
# ECO_ENDPOINTS, and the layout change on the routed database in
# ECO_FROM_RESULTS (by default this tree's own layout). ECO_SIGNOFF and
# ECO_FROZEN name the change's own sign-off configuration and its table
# of removed cells, which the change brings with it.
ECO_DIR            = build/eco
ECO_PATCHES       ?=
ECO_ENDPOINTS     ?=
ECO_NAMES         ?= eco
ECO_SIGNOFF       ?= signoff/$(DESIGN)_eco.toml
ECO_FROZEN        ?= signoff/$(DESIGN)_eco.frozen.toml
ECO_FROM_RESULTS  ?= $(FLOW_RESULTS)
ECO_FROM_REPORTS  ?= $(FLOW_REPORTS)
ECO_FROM_NETLIST  ?= $(SYNTH_DIR)/$(DESIGN).v
ECO_FROM_SYNTH    ?= $(STAMPS)/synth.done
ECO_FROM_FINISHED ?= $(STAMPS)/finish.done
ECO_FROM_RTL      ?= rtl/files.f
$(eval $(call eco_paths,ECO,$(ECO_DIR)))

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

$(eval $(call copy_rules,ECO,eco))
$(eval $(call eco_rules,ECO,eco))

# The endpoint list is required: without it no cone is copied.
$(ECO_STAMPS)/cones.inputs: eco-endpoints
.PHONY: eco-endpoints
eco-endpoints:
	@test -n "$(ECO_ENDPOINTS)" || { echo "eco: ECO_ENDPOINTS names no endpoint list"; exit 1; }

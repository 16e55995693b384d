# ------------------------------------------------------------------
# equivalence.mk
# Placed netlist proved equal to the RTL
# ------------------------------------------------------------------

EQUIV_DIR      = $(FLOW_WORK)/equivalence
EQUIV_INPUTS   = $(EQUIV_DIR)/inputs
EQUIV_THREADS ?= 2
EQUIV_BUDGET  ?= 600
EQUIV_HINTS    = $(SYNTH_DIR)/stages
PLACED_NETLIST = $(FLOW_RESULTS)/3_place.v

# The checker refuses inputs in its working folder and any path through
# a symbolic link, and build/ may be one. It therefore runs in the real
# path of EQUIV_DIR, with every input one folder below.

.PHONY: equivalence
equivalence: place
	@rm -rf $(EQUIV_DIR)
	@mkdir -p $(EQUIV_INPUTS)

	@echo "equivalence: netlist of the placed design"
	@EQUIV_DATABASE=$(FLOW_RESULTS)/3_place.odb EQUIV_NETLIST=$(PLACED_NETLIST) \
	 EQUIV_NETLIST_COPY=$(EQUIV_INPUTS)/netlist.v EQUIV_REMOVED_PORTS='scan_out*' \
	 $(call run_layout_script,$(TOOLS_DIR)/equivalence_netlist.tcl) > $(EQUIV_DIR)/netlist.log 2>&1 || \
	  { tail -20 $(EQUIV_DIR)/netlist.log; exit 1; }
	@test -s $(EQUIV_INPUTS)/netlist.v || { echo "equivalence: no netlist written"; exit 1; }

	@echo "equivalence: hints from the synthesis stages"
	@test $(EQUIV_HINTS)/hints.lec -nt $(STAMPS)/synth.inputs || \
	  { echo "equivalence: no stages of the last synthesis in $(EQUIV_HINTS), which must write them"; exit 1; }
	@cp -r $(EQUIV_HINTS) $(EQUIV_INPUTS)/stages

	@echo "equivalence: reference from the RTL"
	@$(SYNTH_EXE) ref --top $(DESIGN) $(addprefix --lib ,$(SLOW_LIB_FILES)) --remove-port scan_out \
	  --findings $(EQUIV_INPUTS)/reference.findings -o $(EQUIV_INPUTS)/reference.v $(RTL_SOURCES) \
	  > $(EQUIV_DIR)/reference.log 2>&1 || { tail -20 $(EQUIV_DIR)/reference.log; exit 1; }

	@libraries=$$(printf "'%s', " $(SLOW_LIB_FILES)); \
	 sed -e 's|@TOP@|$(DESIGN)|g' -e "s|@LIBERTY@|$${libraries%, }|" \
	     -e 's|@THREADS@|$(EQUIV_THREADS)|' -e 's|@BUDGET@|$(EQUIV_BUDGET)|' \
	     $(TOOLS_DIR)/equivalence.yaml > $(EQUIV_DIR)/job.yaml
	@! grep -n '@[A-Z]*@' $(EQUIV_DIR)/job.yaml || { echo "equivalence: job template not filled"; exit 1; }

	@echo "equivalence: proof, at most $(EQUIV_BUDGET) s"
	@cd $$(realpath $(EQUIV_DIR)) && $(EQUIV_EXE) --config job.yaml > run.log 2>&1; status=$$?; \
	  grep -E 'Verdict|diagnosis' run.log || tail -20 run.log; \
	  echo "equivalence: exit code $$status"; \
	  exit $$status

# ------------------------------------------------------------------
# outline.mk
# Outline, spare grid and growth in placement
# ------------------------------------------------------------------

OUTLINE_DIR    := $(abspath $(FLOW_BUILD))/outline
OUTLINE_LEFS    = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(ADDITIONAL_LEFS)
OUTLINE_LIMITS  = signoff/$(DESIGN).limits.toml

# ==================================================================
# Outline of the synthesized netlist
# ==================================================================

# Prints the derivation of the outline and the settings that give it.
# OUTLINE_CELLS sizes a provisional outline for a netlist of that many
# cells from this one's area.
OUTLINE_CELLS ?=

# Placed cells besides the spares over the netlist's cells: release 2.1
# placed 63,871 from 56,895.
OUTLINE_CELL_GROWTH = 1.12

.PHONY: outline
outline: $(STAMPS)/synth.done
	@mkdir -p $(OUTLINE_DIR)
	@OUTLINE_LEFS="$(OUTLINE_LEFS)" OUTLINE_NETLIST=$(SYNTH_DIR)/$(DESIGN).v OUTLINE_DESIGN=$(DESIGN) \
	  OUTLINE_CELLS=$(OUTLINE_CELLS) OUTLINE_CELL_GROWTH=$(OUTLINE_CELL_GROWTH) OUTLINE_LIMITS=$(OUTLINE_LIMITS) OUTLINE_MACRO_SCRIPT=$(abspath flow/macros.tcl) \
	  OUTLINE_REPORT=$(OUTLINE_DIR)/outline$(if $(OUTLINE_CELLS),_$(OUTLINE_CELLS)).txt \
	  $(call run_layout_script,scripts/outline.tcl) > $(OUTLINE_DIR)/outline.log 2>&1; \
	  status=$$?; \
	  if test -f $(OUTLINE_DIR)/outline$(if $(OUTLINE_CELLS),_$(OUTLINE_CELLS)).txt && grep -q "^outline:" $(OUTLINE_DIR)/outline.log; \
	    then sed -n '/^outline:/,$$p' $(OUTLINE_DIR)/outline.log; else tail -20 $(OUTLINE_DIR)/outline.log; fi; \
	  test $$status -eq 0

# ==================================================================
# Spare grid of the flow's floorplan
# ==================================================================

.PHONY: spare-grid
spare-grid: floorplan
	@mkdir -p $(OUTLINE_DIR)
	@SPARE_GRID_LAYOUT=$(FLOW_RESULTS)/2_floorplan.odb $(call run_layout_script,scripts/spare_grid.tcl) \
	  > $(OUTLINE_DIR)/spare_grid.log 2>&1; \
	  status=$$?; grep "^spare_grid" $(OUTLINE_DIR)/spare_grid.log || tail -20 $(OUTLINE_DIR)/spare_grid.log; \
	  test $$status -eq 0

# ==================================================================
# Growth in placement of a finished layout
# ==================================================================

# GROWTH_RESULTS names the results folder of a layout that reached
# placement, by default this tree's.
GROWTH_RESULTS ?= $(FLOW_RESULTS)

.PHONY: placement-growth
placement-growth:
	@mkdir -p $(OUTLINE_DIR)
	@for stage in 1_synth 3_place; do \
	  test -f $(GROWTH_RESULTS)/$$stage.odb || { echo "placement-growth: no $(GROWTH_RESULTS)/$$stage.odb"; exit 1; }; \
	done
	@GROWTH_STAGE=netlist GROWTH_LAYOUT=$(GROWTH_RESULTS)/1_synth.odb $(call run_layout_script,scripts/placement_growth.tcl) \
	  > $(OUTLINE_DIR)/growth_netlist.log 2>&1 || { tail -20 $(OUTLINE_DIR)/growth_netlist.log; exit 1; }
	@GROWTH_STAGE=placed GROWTH_LAYOUT=$(GROWTH_RESULTS)/3_place.odb $(call run_layout_script,scripts/placement_growth.tcl) \
	  > $(OUTLINE_DIR)/growth_placed.log 2>&1 || { tail -20 $(OUTLINE_DIR)/growth_placed.log; exit 1; }
	@grep -h "^placement_growth:" $(OUTLINE_DIR)/growth_netlist.log $(OUTLINE_DIR)/growth_placed.log | \
	  awk '$$2 == "netlist" { cells = $$3; area = $$4 } \
	       $$2 == "placed" { printf "placement-growth: %s\n", "$(GROWTH_RESULTS)"; \
	         printf "  netlist, flops as scan twins  %6d cells  %12.1f um2\n", cells, area; \
	         printf "  placed, without spares        %6d cells  %12.1f um2\n", $$3, $$4; \
	         printf "  spares and revision ties      %6d cells  %12.1f um2\n", $$5, $$6; \
	         printf "  growth in placement           %.4f (%.2f%%)\n", $$4 / area, 100 * ($$4 / area - 1) }'

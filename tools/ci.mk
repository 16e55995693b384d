# ------------------------------------------------------------------
# ci.mk
# Team tools that continuous integration needs
# ------------------------------------------------------------------

CI_TOOLS += $(SYNTH_EXE) laypnr $(SIM_EXE) $(EQUIV_EXE)

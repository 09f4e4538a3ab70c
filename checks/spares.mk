# spare groups in the delivered layouts (specification, Spare cells)
SPARE_CHECK_BUILD = $(CHECK_BUILD)/spares
SPARE_CHECK_LEVELS := rvq_stage rvq_front rvq_top
SPARE_CHECK_RADIUS := 25
# spares that a metal fix has used at a level (SPARE_CHECK_USED_LEVEL), which keep no tie and may drive loads
SPARE_CHECK_RELEASE ?= build/eco

# groups of each level
# the top takes as many groups as the distance bound needs, so its count is left open and only the bound
# and the area are checked there
SPARE_CHECK_GROUPS_rvq_stage := 50
SPARE_CHECK_GROUPS_rvq_front := 20
SPARE_CHECK_GROUPS_rvq_top :=

# spare area in percent of the level's other standard cells
SPARE_CHECK_AREA_rvq_stage := 0.9 1.1
SPARE_CHECK_AREA_rvq_front := 0.9 1.1
SPARE_CHECK_AREA_rvq_top := 0 1.4

# masters without a cell LEF
SPARE_CHECK_BLOCKS_rvq_stage := $(SRAM_1P) $(SRAM_2P)
SPARE_CHECK_BLOCKS_rvq_front := $(SRAM_1P) $(SRAM_2P)
SPARE_CHECK_BLOCKS_rvq_top := $(SRAM_1P) $(SRAM_2P) rvq_stage rvq_front

# $(1) level, $(2) layout, $(3) report, $(4) spare cell map if one is wanted
spare_check = $(PYTHON) checks/spares.py --level $(1) --def $(2) --lefs $(CELL_LEFS) --cells '$(SPARE_CELLS)' \
  --groups '$(SPARE_CHECK_GROUPS_$(1))' --radius $(SPARE_CHECK_RADIUS) --area-percent $(SPARE_CHECK_AREA_$(1)) \
  --blocks $(SPARE_CHECK_BLOCKS_$(1)) --report $(3)$(if $(4), --map $(4))$(if $(SPARE_CHECK_USED_$(1)), --used $(SPARE_CHECK_USED_$(1)))

.PHONY: check-spares

check-spares:
	@mkdir -p $(SPARE_CHECK_BUILD)
	@failed=0; $(foreach level,$(SPARE_CHECK_LEVELS),\
	  $(call spare_check,$(level),$(SPARE_CHECK_RELEASE)/$(level)/final.def,$(SPARE_CHECK_BUILD)/$(level).txt) || failed=1;) \
	  test $$failed -eq 0

# fault cases on a copy of the delivered stage
# the generic rule compares the copy with the placed stage only, so the copy is compared here with its own source
SPARE_FAULT_DEF := build/eco/rvq_stage/final.def
fault_spares = sed -f tests/faults/$(1).sed $(SPARE_FAULT_DEF) > $(FAULT_DIR)/$(1).def && \
  ! cmp -s $(SPARE_FAULT_DEF) $(FAULT_DIR)/$(1).def
check_spares_fault = $(call spare_check,rvq_stage,$(FAULT_DIR)/$(1).def,$(FAULT_DIR)/$(1).txt)

CHECK_FAULTS += spares_input_untied spares_cell_uncovered

FAULT_MAKE_spares_input_untied = $(call fault_spares,spares_input_untied)
FAULT_CHECK_spares_input_untied = $(call check_spares_fault,spares_input_untied)
FAULT_EXPECT_spares_input_untied = FAIL spare_g07_sdfh_0 SE: not on spare_g07_tie_lo, on no net

FAULT_MAKE_spares_cell_uncovered = $(call fault_spares,spares_cell_uncovered)
FAULT_CHECK_spares_cell_uncovered = $(call check_spares_fault,spares_cell_uncovered)
FAULT_EXPECT_spares_cell_uncovered = FAIL u_codebook.u_even_a.eco_ce_in_gate: logic cell at (130.162, 60.135)

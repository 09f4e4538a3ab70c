METAL_EQUIV_DIR ?= $(METAL_DIR)/equiv

# metal-only ECO's top against release 1.5's top
# both netlists are what the final stage writes, without physical cells, and both sit on the ECO partitions
METAL_BASE_REFERENCE ?= $(ECO_DIR)/$(ECO_TOP)/final.v
METAL_BASE_CANDIDATE ?= $(METAL_DIR)/$(ECO_TOP)/final.v
METAL_EQUIV_LIBS = $(SLOW_LIBS) $(foreach level,$(ECO_LEVELS),$(ECO_DIR)/$(level)/views/$(level)_slow.lib)

# left out of the comparison
# bit 17 of beat 2 carries the vector's codebook set after the ECO, so that output bit and the two packer
# registers that load it (the output register and the skid register) have a new next state. entry_set[0]
# and entry_set[1] are the spare flops of groups 34 and 36, tied off in release 1.5 and loaded in the ECO.
METAL_LEFT_OUT_OUTPUTS := m_axis_tdata[17]
METAL_LEFT_OUT_REGISTERS := u_packer.m_axis_tdata[17]$$_DFFE_PP_ u_packer.skid_data[17]$$_DFFE_PP_ spare_g34_sdfh_0 spare_g36_sdfh_0

# the checker cannot leave compare points out, so both netlists are cut the same way before the job is
# written: a left-out output bit leaves the port list (its bus is split into single bits of the same names),
# and a left-out register is removed, with each of its output pins replaced by a new input of both sides
# that the register's loads read as before

# $(1) working folder, $(2) fault script with its options, or nothing, $(3) left-out outputs, $(4) left-out
# registers, $(5) exit code that passes, $(6) point at which a fault case must differ, or nothing, $(7) name of
# the run, $(8) summary file
# scan_out stays on both sides: the ECO's flops are cut into two chain links, but scan_en is held at 0
define metal_base_run
	@test "$(LEVEL)" = "$(ECO_TOP)" || { echo "FAIL $(7): only for LEVEL=$(ECO_TOP)"; exit 1; }
	@test -f "$(METAL_BASE_REFERENCE)" || { echo "FAIL $(7): no netlist $(METAL_BASE_REFERENCE)"; exit 1; }
	@test -f "$(METAL_BASE_CANDIDATE)" || { echo "FAIL $(7): no netlist $(METAL_BASE_CANDIDATE)"; exit 1; }
	@rm -rf $(1) && mkdir -p $(1)/in && date +%s > $(1)/start

	@cp $(METAL_BASE_REFERENCE) $(1)/in/reference.v
	@$(if $(2),$(PYTHON) $(2) $(METAL_BASE_CANDIDATE) $(1)/in/candidate.v > $(1)/fault.log,cp $(METAL_BASE_CANDIDATE) $(1)/in/candidate.v) \
	  || { cat $(1)/fault.log 2>/dev/null; echo "FAIL $(7): no candidate netlist"; exit 1; }
	@$(if $(2),cat $(1)/fault.log)

	@$(PYTHON) tools/equiv.py netlist-job --folder $(1) --top $(TOP) --reference in/reference.v --candidate in/candidate.v \
	  --libs $(METAL_EQUIV_LIBS) --sdc $(SDC_FUNC) $(SDC_SHIFT) --hold $(EQUIV_HOLD) --wall $(EQUIV_WALL) --threads $(EQUIV_THREADS) \
	  --leave-out-outputs $(foreach name,$(3),'$(name)') --leave-out-registers $(foreach name,$(4),'$(name)') \
	  || { echo "FAIL $(7): no job"; exit 1; }

	@cd $$(realpath $(1)) && { $(EQUIV_EXE) --config job.yaml > check.log 2>&1; echo $$? > exit_code; }
	@$(PYTHON) tools/equiv.py summary --folder $(1) --name "$(7)" --expect $(5) $(if $(6),--difference '$(6)') \
	  --left-out --record $(8)
endef

.PHONY: metal-equiv-base metal-equiv-base-fault metal-equiv-base-fault-whole metal-equiv-base-fault-swapped

metal-equiv-base:
	$(call metal_base_run,$(METAL_EQUIV_DIR)/$(LEVEL)/base,,$(METAL_LEFT_OUT_OUTPUTS),$(METAL_LEFT_OUT_REGISTERS),0,,$(LEVEL) metal ECO against release 1.5,$(METAL_EQUIV_DIR)/$(LEVEL).base.txt)

# fault cases
# with nothing left out the ECO itself must be found at the output register of bit 17, and a swap of two
# inputs of the gate in front of bit 16's output register must be found there
METAL_FAULT_REGISTER := u_packer.m_axis_tdata[16]$$_DFFE_PP_

metal-equiv-base-fault: metal-equiv-base-fault-whole metal-equiv-base-fault-swapped

metal-equiv-base-fault-whole:
	$(call metal_base_run,$(METAL_EQUIV_DIR)/$(LEVEL)/base_whole,,,,1,u_packer.m_axis_tdata[17]$$_DFFE_PP_:data,$(LEVEL) metal ECO against release 1.5 with nothing left out,$(METAL_EQUIV_DIR)/$(LEVEL).base_whole.txt)

metal-equiv-base-fault-swapped:
	$(call metal_base_run,$(METAL_EQUIV_DIR)/$(LEVEL)/base_swapped,tests/faults/metal_packer_inputs_swapped.py --register '$(METAL_FAULT_REGISTER)',$(METAL_LEFT_OUT_OUTPUTS),$(METAL_LEFT_OUT_REGISTERS),1,$(METAL_FAULT_REGISTER):data,fault metal_packer_inputs_swapped on the $(LEVEL) metal ECO,$(METAL_EQUIV_DIR)/$(LEVEL).base_swapped.txt)

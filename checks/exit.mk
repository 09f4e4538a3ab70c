# leaving scan test with the codebooks kept
# on the unit with the ECO's partitions, whose shift leaves every memory as it was
EXIT_NETLISTS ?= $(ECO_DIR)/rvq_top/final.v $(ECO_DIR)/rvq_stage/final.v $(ECO_DIR)/rvq_front/final.v
EXIT_PRELOAD ?= start

EXIT_DIR ?= $(CHECK_BUILD)/exit
EXIT_SHIFT_LOG ?= $(ECO_DIR)/checks/shift/rvq_top/scan_shift.log
EXIT_SHOW := *rst_n* *reset_n* *port_release* *write_enable_*
EXIT_SEEDS ?= 1 2
EXIT_FAULT_SEEDS ?= 1 2 3 4
EXIT_IDLE_CYCLES ?= 64

.PHONY: scan-chains check-scan-exit check-scan-exit-fault

# chain map
scan-chains:
	@$(PYTHON) checks/scan_chains.py --netlists $(EXIT_NETLISTS) --cell-models $(CHECK_CELL_MODELS) \
	  --macro-models $(CHECK_MACRO_MODELS) --scan-flop '$(CHECK_SCAN_FLOP)' --spare-flops '$(CHECK_SPARE_FLOPS)' \
	  --shift-log $(EXIT_SHIFT_LOG) \
	  --map $(EXIT_DIR)/chains.tsv --show $(foreach pattern,$(EXIT_SHOW),'$(pattern)')

# exit sequence
EXIT_SIM_ARGS = --netlists $(EXIT_NETLISTS) --cell-models $(CHECK_CELL_MODELS) --macro-models $(CHECK_MACRO_MODELS) \
  --simulator '$(GATE_SIM)' --scan-flop '$(CHECK_SCAN_FLOP)' --spare-flops '$(CHECK_SPARE_FLOPS)' \
  --map $(EXIT_DIR)/chains.tsv --preload $(EXIT_PRELOAD) \
  --reset-cycles $(CHECK_RESET_CYCLES) --idle-cycles $(EXIT_IDLE_CYCLES)

check-scan-exit: scan-chains
	@$(PYTHON) checks/scan_exit.py $(EXIT_SIM_ARGS) --seeds $(EXIT_SEEDS) --work $(EXIT_DIR)/kept

# the same with the last load left random, which must fail
check-scan-exit-fault: scan-chains
	@$(PYTHON) checks/scan_exit.py $(EXIT_SIM_ARGS) --zero none --expect written --seeds $(EXIT_FAULT_SEEDS) \
	  --work $(EXIT_DIR)/fault

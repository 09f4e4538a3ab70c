SIM_EXE ?= poppy
THREADS ?= 4

# gate-level checks
# four states from an unknown start and without the cells' timing; the checks fill in {top} and {files}
GATE_SIM = $(SIM_EXE) sim -nospecify --threads $(THREADS) --build-threads $(THREADS) --top {top} -f {files}

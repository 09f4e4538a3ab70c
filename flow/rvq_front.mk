TOP := rvq_front
SRAM := $(SRAM_2P)
SCAN_CHAINS := 8

include flow/partition.mk

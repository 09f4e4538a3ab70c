TOP := rvq_stage
SRAM := $(SRAM_1P)
SCAN_CHAINS := 16

# setup margin
# in the unit a stage's clock pin can see a slower edge than alone, which cost one lane path
# 23 ps in flat timing, so the stage is repaired with 15 ps to spare
SETUP_MARGIN := 15

include flow/partition.mk

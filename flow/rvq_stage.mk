TOP := rvq_stage
SRAM := $(SRAM_1P)
SCAN_CHAINS := 16

# slots
# the first slot's inputs from the front end hold constants that slow its pre-sort gates, so repair
# meets setup in that context too; no other difference between a slot and the stage alone was measured,
# so the stage keeps no setup margin of its own (specification, Clocks and constraints)
REPAIR_CONTEXTS := constraints/rvq_stage.slot1.sdc
SETUP_MARGIN := 0

include flow/partition.mk

TOP := rvq_front
SRAM := $(SRAM_2P)
SCAN_CHAINS := 8

# slots
# the front end has one slot and no context of its own; both are set here, since a make of another
# level exports its own values to this one
REPAIR_CONTEXTS :=
SETUP_MARGIN := 0

include flow/partition.mk

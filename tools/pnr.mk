# Place-and-route commands

LAYPNR ?= laypnr

# Run one flow script in a fresh session with a fixed thread count
PNR = $(LAYPNR) -no_init -no_splash -threads $(THREADS) -exit

# Stage log lines that give density overflow, utilization and routing overflow
PNR_EXCERPT := 'GPL-1019|DPL-0009|GRT-9038|GRT-9011|GRT-0018|GRT-0096'

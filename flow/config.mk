# Flow settings

# Core clock period in ns for the functional SDC, the 80 MHz grade's when empty
export CORE_PERIOD ?=

# Floorplan
export CORE_UTILIZATION ?= 45
export CORE_ASPECT_RATIO ?= 0.5
# Least margin round the core; the die is then made exactly twice as wide as
# tall, so the margins come out between 6 and 15 um
export CORE_MARGIN ?= 7
# Core fixed at RTL freeze (width and height in um), from the synthesized area
# at 45% starting utilization
export FROZEN_CORE ?= 3269.22 1634.72
export MACRO_ROW_START ?= 560
# Orientation of the north (lane 0) and south (lane 1) SRAM rows
export MACRO_ORIENT ?= R0 MX
export MACRO_GAP ?= 60
export MACRO_CHANNEL ?= 50
export MACRO_HALO ?= 2
export MACRO_TOP_PITCH ?= 6.9
export MACRO_TOP_OFFSET ?= 0.8
export GAP_MOUTH ?= 20
# Strip along each SRAM pin face and its highest cell density in percent
export FACE_DEPTH ?= 40
export FACE_DENSITY ?= 35
# Highest cell density in percent in the channels beyond the SRAM rows, 100
# for no screen
export CHANNEL_DENSITY ?= 100
export MIN_ROUTING_LAYER ?= met1
export MAX_ROUTING_LAYER ?= met4
export TAP_CELL_NAME ?= sky130_fd_sc_hd__tapvpwrvgnd_1
export TAP_DISTANCE ?= 14
export SRAM_DRIVER ?= sky130_fd_sc_hd__clkinv_16
export SRAM_PREDRIVER ?= sky130_fd_sc_hd__inv_16
export SRAM_BUFFER ?= sky130_fd_sc_hd__buf_4
export SRAM_DRIVER_REACH ?= 30

# Power grid
export PDN_STRAP_WIDTH ?= 1.6
export PDN_MET4_PITCH ?= 27.6
export PDN_MET5_PITCH ?= 27.2

# Placement
# Below the stock target, so that the rows along the SRAM faces keep routing
# room
export PLACE_DENSITY ?= 0.45
export SCAN_CHAINS ?= 8
export SCAN_ENABLE_FANOUT ?= 32
export SCAN_ENABLE_BUFFER ?= sky130_fd_sc_hd__buf_8

# Place-and-route options after placement

# Options that only this router takes, given to detailed_route
export DETAILED_ROUTE_OPTIONS ?=
# Options that only this router takes, given to hold repair in the ECO stage
# Without it the router's hold repair also pads ends that already meet the
# margin (1,050 buffers where 37 were needed on the old outline).
export ECO_HOLD_OPTIONS ?= -hold_missed_only

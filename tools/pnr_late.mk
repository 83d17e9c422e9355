# Place-and-route options after placement

# Options that only this router takes, given to detailed_route
export DETAILED_ROUTE_OPTIONS ?=

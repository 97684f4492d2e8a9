export MAX_ROUTING_LAYER = Metal4
export SCAN_CHAINS = 4

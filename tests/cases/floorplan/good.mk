export MAX_ROUTING_LAYER = Metal5

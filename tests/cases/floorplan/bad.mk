# top signals allowed up to TopMetal1, above the plan
export MAX_ROUTING_LAYER = TopMetal1

# Partition settings with the wrong routing layer
export MAX_ROUTING_LAYER = TopMetal1

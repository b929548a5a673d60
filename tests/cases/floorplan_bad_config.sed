# Stitches seven scan chains and lets signals onto TopMetal1
s/^export SCAN_CHAINS *=.*/export SCAN_CHAINS = 7/
s/^export MAX_ROUTING_LAYER *=.*/export MAX_ROUTING_LAYER = TopMetal1/

# settings of the functional ECO stage on the data partition's routed layout

# routing layers as the base flow has them
ECO_LEVEL_CONFIG := $(ROOT)/flow/slc_data/config.mk
ECO_LAYER = $(shell sed -n 's/^export $(1) = //p' $(ECO_LEVEL_CONFIG))
ECO_ROUTING_LAYERS := $(foreach name,MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER,\
  $(name)=$(call ECO_LAYER,$(name)))

# the base flow's fillers and decaps, at every threshold that the layout uses
ECO_FILL_CELLS := $(foreach vt,L R SL,$(foreach cell,FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10,\
  $(cell)_ASAP7_75t_$(vt)))

# setup is repaired to the base flow's routed margin and hold to its hold margin, on the new cells alone. Base
# paths inside the setup margin are held with dont_touch, and the repair still reached the margin on the new
# paths (the wake and sleep paths keep their 6.2 ps).
ECO_SETUP_MARGIN := 5
ECO_HOLD_MARGIN := 8
ECO_ROUTED_ROUNDS := 2

# cells that join a new net to an old one, where one pin of an old cone is mended
ECO_INVERTER := INVx1_ASAP7_75t_R
ECO_OR_GATE := OR2x2_ASAP7_75t_R
ECO_AND_GATE := AND2x2_ASAP7_75t_R

# registers that stay plain flops, as in the base flow's scan swap
ECO_SCAN_EXCLUDE := $(shell sed -n 's/^export SCAN_EXCLUDE = //p' $(ECO_LEVEL_CONFIG))

# settings of the functional ECO stage on the data partition's routed layout

# routing layers as the base flow has them
ECO_LEVEL_CONFIG := $(ROOT)/flow/slc_data/config.mk
ECO_LAYER = $(shell sed -n 's/^export $(1) = //p' $(ECO_LEVEL_CONFIG))
ECO_ROUTING_LAYERS := $(foreach name,MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER,\
  $(name)=$(call ECO_LAYER,$(name)))

# the base flow's fillers and decaps, at every threshold that the layout uses
ECO_FILL_CELLS := $(foreach vt,L R SL,$(foreach cell,FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10,\
  $(cell)_ASAP7_75t_$(vt)))

# setup margin of the touched endpoints alone, and the base flow's hold margin. The router's extraction read a new
# path from the command register 15 ps better than sign-off did, which failed it by 10 ps at a margin of 5.
ECO_SETUP_MARGIN := 20
ECO_HOLD_MARGIN := 8
ECO_ROUTED_ROUNDS := 2

# cells that join a new net to an old one, where one pin of an old cone is mended
ECO_INVERTER := INVx1_ASAP7_75t_R
ECO_OR_GATE := OR2x2_ASAP7_75t_R
ECO_AND_GATE := AND2x2_ASAP7_75t_R

# registers that stay plain flops, as in the base flow's scan swap
ECO_SCAN_EXCLUDE := $(shell sed -n 's/^export SCAN_EXCLUDE = //p' $(ECO_LEVEL_CONFIG))

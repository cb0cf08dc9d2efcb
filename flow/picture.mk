# Overview picture of the routed top

OVERVIEW_TOP_DB   ?= $(CURDIR)/build/flow/zfb_top/results/asap7/zfb_top/eco/6_final.odb
OVERVIEW_TILE_DB  ?= $(CURDIR)/build/flow/zfb_tile/results/asap7/zfb_tile/eco/6_final.odb
OVERVIEW_BLEND_DB ?= $(CURDIR)/build/flow/zfb_blend/results/asap7/zfb_blend/eco/6_final.odb
OVERVIEW_SHAPES   ?= $(CURDIR)/build/flow/zfb_top/overview_shapes.txt
PICTURE           ?= runs/pictures/zfb_top_overview.png

# Write the shapes from the top's and the partitions' final databases, then draw them
.PHONY: top-overview-picture
top-overview-picture:
	mkdir -p $(dir $(OVERVIEW_SHAPES)) $(dir $(PICTURE))
	PICTURE_TOP_DB=$(OVERVIEW_TOP_DB) PICTURE_TILE_DB=$(OVERVIEW_TILE_DB) PICTURE_BLEND_DB=$(OVERVIEW_BLEND_DB) \
		PICTURE_SHAPES=$(OVERVIEW_SHAPES) openroad -exit -no_splash -threads 2 flow/zfb_top/overview_picture.tcl
	klayout -b -r flow/zfb_top/overview_picture.py -rd shapes=$(OVERVIEW_SHAPES) -rd picture=$(PICTURE) \
		-rd width=900 -rd height=620

# Clock tree, routing, ECO and hand-off layout

FINAL_DIR := $(BUILD)/final
FINAL_DEF := $(FINAL_DIR)/$(DESIGN).def
FINAL_ODB := $(FINAL_DIR)/$(DESIGN).odb
FINAL_GDS := $(FINAL_DIR)/$(DESIGN).gds
CORNERS_TCL := flow/corners.tcl

export FINAL_DIR

.PHONY: cts global-route congestion-map detail-route eco final-layout gds final final-image wiring-check

cts: place
	$(call layout_stage,clock-tree,clock_tree,$(CORNERS_TCL) $(LAYOUT_DIR)/8_detail_place.odb,9_clock_tree)

global-route: cts
	$(call layout_stage,global-route,global_route,$(CORNERS_TCL) $(LAYOUT_DIR)/9_clock_tree.odb $(MARGIN_INPUTS),10_global_route)

# Picture of the global routes' use of each layer
congestion-map: global-route
	python3 scripts/congestion_map.py --guides $(LAYOUT_DIR)/10_global_route.guide \
	  --def $(LAYOUT_DIR)/10_global_route.def --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	  --png $(LAYOUT_DIR)/reports/congestion.png

detail-route: global-route
	$(call layout_stage,detail-route,detail_route,$(CORNERS_TCL) $(LAYOUT_DIR)/10_global_route.odb $(MARGIN_INPUTS),11_detail_route)

eco: detail-route
	$(call layout_stage,eco,eco,$(CORNERS_TCL) $(LAYOUT_DIR)/11_detail_route.odb,12_eco)

final-layout: eco
	$(STAGE) --name final --log $(LAYOUT_DIR)/logs/final.log \
	  --inputs $(LAYOUT_COMMON) $(CORNERS_TCL) flow/final.tcl $(LAYOUT_DIR)/12_eco.odb \
	  --outputs $(FINAL_ODB) $(FINAL_DEF) $(LAYOUT_DIR)/reports/final.txt -- \
	  $(LAYOUT) flow/final.tcl

# GDS with the cells kept as instances of the kit's layouts
gds: final-layout
	$(STAGE) --name gds --log $(LAYOUT_DIR)/logs/gds.log \
	  --inputs scripts/stream_gds.py $(FINAL_DEF) \
	  --outputs $(FINAL_GDS) -- \
	  klayout -b -r scripts/stream_gds.py -rd def_file=$(FINAL_DEF) -rd gds_file=$(FINAL_GDS) \
	    -rd platform_dir=$(PLATFORM_DIR)

# Routed database, DEF and GDS
final: gds
	cat $(LAYOUT_DIR)/reports/final.txt

# Picture of the final layout
final-image: final-layout
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(abspath $(FINAL_DEF)) \
	  IMAGE_PNG=$(abspath $(FINAL_DIR)/$(DESIGN).png) IMAGE_LAYERS="M4 M5 M6 M7" IMAGE_RESOLUTION=0.25 \
	  openroad -exit scripts/layout_image.tcl

# The layout tool's own check of the final layout's wiring for opens, dead ends, rings and overlapping joints
wiring-check:
	mkdir -p $(LAYOUT_DIR)/reports
	WIRING_DB=$(FINAL_ODB) $(WIRING_CHECK) 2>&1 | tee $(LAYOUT_DIR)/reports/wiring_check.log \
	  | grep -E "^wiring faults|^Error"
